// Route lookup
module ipt_port_lookup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         issue_valid,
  input  logic [7:0]   issue_route,
  input  logic         issue_mark,
  input  logic [6:0]   issue_slot,
  output logic         lookup_ready,

  output logic         lkq_valid,
  output logic [7:0]   lkq_index,
  input  logic         lkr_valid,
  input  logic [127:0] lkr_entry,

  output logic         resp_valid,
  output logic [127:0] resp_entry,
  output logic         resp_mark,
  output logic [6:0]   resp_slot
);

  // Four lookups in flight cover a round trip of eight cycles at one issue every two cycles.
  localparam int PENDING = 4;

  // Register the request at the partition edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkq_valid <= 1'b0;
    end else begin
      lkq_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      lkq_index <= issue_route;
    end
  end

  // Keep the issued descriptors in request order
  logic [6:0] pending_slot [PENDING];
  logic       pending_mark [PENDING];
  logic [1:0] pending_head;
  logic [1:0] pending_tail;
  logic [2:0] pending_count;

  assign lookup_ready = (pending_count != 3'(PENDING));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_head <= 2'd0;
      pending_tail <= 2'd0;
      pending_count <= 3'd0;
    end else begin
      pending_count <= pending_count + 3'(issue_valid) - 3'(lkr_valid);
      if (issue_valid) begin
        pending_tail <= pending_tail + 2'd1;
      end
      if (lkr_valid) begin
        pending_head <= pending_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      pending_slot[pending_tail] <= issue_slot;
      pending_mark[pending_tail] <= issue_mark;
    end
  end

  // Register the response with its descriptor
  logic entry_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= lkr_valid;
    end
  end

  ipt_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (lkr_valid),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    resp_entry <= lkr_entry;
    resp_slot <= pending_slot[pending_head];
    resp_mark <= pending_mark[pending_head];
  end

endmodule
