// Head queue
module ipt_port_headq
  import ipt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        hd_valid,
  input  logic [7:0]  hd_route,
  input  logic        hd_mark,
  input  logic [6:0]  hd_slot,
  input  logic [7:0]  hd_flow,
  input  logic [15:0] tick_time,

  input  logic        lookup_ready,
  input  logic        flowlet_ready,
  output logic        issue_valid,
  output logic [7:0]  issue_route,
  output logic [7:0]  issue_flow,
  output logic        issue_mark,
  output logic [6:0]  issue_slot,
  output logic [15:0] issue_time,

  output logic [5:0]  hq_count
);

  localparam int POINTER = $clog2(HQ_DEPTH);

  // Hold the descriptors
  logic [7:0]  entry_route [HQ_DEPTH];
  logic [7:0]  entry_flow  [HQ_DEPTH];
  logic        entry_mark  [HQ_DEPTH];
  logic [6:0]  entry_slot  [HQ_DEPTH];
  logic [15:0] entry_time  [HQ_DEPTH];

  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [5:0]         queue_count;
  logic               issued_last;
  logic               empty;
  logic               can_issue;
  logic               push;
  logic               pop;

  // Issue a head
  // Issue is limited to every other cycle so that flowlet write-backs get the free SRAM
  // cycles. An empty queue passes the arriving head straight on.
  assign empty = (queue_count == 6'd0);
  assign can_issue = !issued_last && lookup_ready && flowlet_ready;
  assign issue_valid = can_issue && (hd_valid || !empty);
  assign pop = can_issue && !empty;
  assign push = hd_valid && !(can_issue && empty);

  // Count a head waiting in the receive register with the queued ones for the credit bound
  assign hq_count = queue_count + 6'(push);

  always_comb begin
    if (empty) begin
      issue_route = hd_route;
      issue_flow = hd_flow;
      issue_mark = hd_mark;
      issue_slot = hd_slot;
      issue_time = tick_time;
    end else begin
      issue_route = entry_route[read_pointer];
      issue_flow = entry_flow[read_pointer];
      issue_mark = entry_mark[read_pointer];
      issue_slot = entry_slot[read_pointer];
      issue_time = entry_time[read_pointer];
    end
  end

  // Move the pointers and the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= 6'd0;
      issued_last <= 1'b0;
    end else begin
      issued_last <= issue_valid;
      queue_count <= queue_count + 6'(push) - 6'(pop);
      if (push) begin
        write_pointer <= (write_pointer == POINTER'(HQ_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER'(HQ_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // Store the head with its arrival time
  for (genvar e = 0; e < HQ_DEPTH; e++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [7:0]  stored_route;
    logic [7:0]  stored_flow;
    logic        stored_mark;
    logic [6:0]  stored_slot;
    logic [15:0] stored_time;

    assign entry_write = push && (write_pointer == POINTER'(e));

    ipt_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_route <= hd_route;
      stored_flow <= hd_flow;
      stored_mark <= hd_mark;
      stored_slot <= hd_slot;
      stored_time <= tick_time;
    end

    assign entry_route[e] = stored_route;
    assign entry_flow[e] = stored_flow;
    assign entry_mark[e] = stored_mark;
    assign entry_slot[e] = stored_slot;
    assign entry_time[e] = stored_time;
  end

endmodule
