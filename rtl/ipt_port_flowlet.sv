// Flowlet table
module ipt_port_flowlet
  import ipt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic [14:0] cfg_timeout,
  input  logic [15:0] cfg_prescale,
  output logic [15:0] tick_time,
  output logic        init_done,

  input  logic        issue_valid,
  input  logic [7:0]  issue_flow,
  input  logic [15:0] issue_time,
  output logic        flowlet_ready,

  input  logic        flow_pop,
  output logic        flow_young,
  output logic [5:0]  flow_port,
  output logic [3:0]  flow_slot,

  input  logic        dec_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [6:0]  dec_slot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        dec_writeback,
  input  logic [5:0]  dec_flow_port,
  input  logic [3:0]  dec_flow_slot,

  input  logic        wb_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [6:0]  wb_slot,
  // verilator lint_on UNUSEDSIGNAL
  output logic        wb_ready
);

  // Six packets fit between head issue and the selector's second stage: four lookups in
  // flight, the response register and stage one.
  localparam int FLIGHT = 6;
  localparam int WB_DEPTH = 4;
  localparam int SLOT_BITS = $clog2(BUF_DEPTH);

  // Compute prefix carries
  function automatic logic [15:0] carries(
    input logic [15:0] a,
    input logic [15:0] b,
    input logic        carry_in
  );
    logic [15:0] generate_bits;
    logic [15:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int distance = 1; distance < 16; distance = distance * 2) begin
      for (int bit_index = 15; bit_index >= distance; bit_index--) begin
        generate_bits[bit_index] = generate_bits[bit_index] | (propagate_bits[bit_index] & generate_bits[bit_index-distance]);
        propagate_bits[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index-distance];
      end
    end
    return generate_bits;
  endfunction

  // Judge the age of an entry. An age of 2^15 or more means the entry was stamped after the
  // head arrived, and it counts as young.
  function automatic logic is_young(
    input logic        valid,
    input logic [15:0] arrival,
    input logic [15:0] stamp,
    input logic [14:0] timeout
  );
    logic [15:0] age_carry;
    logic [15:0] age;
    // verilator lint_off UNUSEDSIGNAL
    logic [15:0] limit_carry;
    // verilator lint_on UNUSEDSIGNAL
    age_carry = carries(arrival, ~stamp, 1'b1);
    age = arrival ^ ~stamp ^ 16'({age_carry, 1'b1});
    limit_carry = carries({1'b0, age[14:0]}, {1'b0, ~timeout}, 1'b1);
    return valid && (age[15] || !limit_carry[14]);
  endfunction

  // Count prescaler ticks
  logic [15:0] prescale_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale_count <= 16'd0;
      tick_time <= 16'd0;
    end else if (prescale_count >= cfg_prescale) begin
      prescale_count <= 16'd0;
      tick_time <= tick_time + 16'd1;
    end else begin
      prescale_count <= prescale_count + 16'd1;
    end
  end

  // Clear the table after reset
  logic [7:0] clear_index;
  logic       clearing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_index <= 8'd0;
      clearing <= 1'b1;
      init_done <= 1'b0;
    end else if (clearing) begin
      clear_index <= clear_index + 8'd1;
      clearing <= (clear_index != 8'hFF);
      init_done <= (clear_index == 8'hFF);
    end
  end

  // Write-back queue storage
  logic [WB_DEPTH-1:0] queue_valid;
  logic [7:0]          queue_flow [WB_DEPTH];
  logic [5:0]          queue_port [WB_DEPTH];
  logic [3:0]          queue_slot [WB_DEPTH];
  logic [15:0]         queue_time [WB_DEPTH];
  logic [1:0]          queue_head;
  logic [1:0]          queue_tail;
  logic                queue_pop;

  // Register the departure on entry
  // The scheduler raises wb_valid late in its grant cycle, so the departure is taken one cycle
  // later with its tick. Its record stays open meanwhile, and wb_ready counts the held
  // departure as a queue entry so that the push never meets a full queue.
  logic                 depart_valid;
  logic [SLOT_BITS-1:0] depart_slot;
  logic [TIME_BITS-1:0] depart_time;
  logic [2:0]           queue_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depart_valid <= 1'b0;
    end else begin
      depart_valid <= wb_valid;
    end
  end

  always_ff @(posedge clk) begin
    depart_slot <= wb_slot[SLOT_BITS-1:0];
    depart_time <= tick_time;
  end

  assign queue_used = 3'(queue_valid[0]) + 3'(queue_valid[1]) + 3'(queue_valid[2]) + 3'(queue_valid[3]) + 3'(depart_valid);
  assign wb_ready = (queue_used < 3'(WB_DEPTH));

  // Drive the SRAM pins from registers
  // A read at head issue takes the port. A queued write-back drains in any other cycle.
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] memory_read_data;
  // verilator lint_on UNUSEDSIGNAL

  assign queue_pop = !clearing && !issue_valid && queue_valid[queue_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= clearing || issue_valid || queue_pop;
      memory_write <= clearing || !issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      memory_address <= clear_index;
    end else if (issue_valid) begin
      memory_address <= issue_flow;
    end else begin
      memory_address <= queue_flow[queue_head];
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      memory_data <= 32'd0;
    end else if (queue_pop) begin
      memory_data <= {1'b1, queue_port[queue_head], queue_slot[queue_head], 5'd0, queue_time[queue_head]};
    end
  end

  ipt_sram_256x32 u_sram (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (memory_data),
    .read_data    (memory_read_data)
  );

  logic memory_store;

  assign memory_store = memory_enable && memory_write;

  // Track the read through the SRAM
  logic                      read_launch;
  logic                      read_return;
  logic [$clog2(FLIGHT)-1:0] read_launch_tag;
  logic [$clog2(FLIGHT)-1:0] read_return_tag;
  logic [$clog2(FLIGHT)-1:0] flight_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_launch <= 1'b0;
      read_return <= 1'b0;
    end else begin
      read_launch <= issue_valid;
      read_return <= read_launch;
    end
  end

  always_ff @(posedge clk) begin
    read_launch_tag <= flight_tail;
    read_return_tag <= read_launch_tag;
  end

  // Track packets in flight
  logic [FLIGHT-1:0]         flight_valid;
  logic [7:0]                flight_flow  [FLIGHT];
  logic [15:0]               flight_time  [FLIGHT];
  logic                      flight_entry_valid [FLIGHT];
  logic [5:0]                flight_entry_port  [FLIGHT];
  logic [3:0]                flight_entry_slot  [FLIGHT];
  logic [15:0]               flight_entry_time  [FLIGHT];
  logic [$clog2(FLIGHT)-1:0] flight_head;
  logic [2:0]                flight_count;

  assign flowlet_ready = init_done && (flight_count < 3'(FLIGHT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_head <= '0;
      flight_tail <= '0;
      flight_count <= 3'd0;
    end else begin
      if (issue_valid) begin
        flight_valid[flight_tail] <= 1'b1;
        flight_tail <= (flight_tail == 3'(FLIGHT - 1)) ? '0 : flight_tail + 1'b1;
      end
      if (flow_pop) begin
        flight_valid[flight_head] <= 1'b0;
        flight_head <= (flight_head == 3'(FLIGHT - 1)) ? '0 : flight_head + 1'b1;
      end
      flight_count <= flight_count + 3'(issue_valid) - 3'(flow_pop);
    end
  end

  for (genvar f = 0; f < FLIGHT; f++) begin : g_flight
    logic capture;
    logic forward;

    assign capture = read_return && (read_return_tag == f);
    assign forward = flight_valid[f] && memory_store && (memory_address == flight_flow[f]);

    always_ff @(posedge clk) begin
      if (issue_valid && (flight_tail == f)) begin
        flight_flow[f] <= issue_flow;
        flight_time[f] <= issue_time;
      end
    end

    // Take a write that lands after the read, else the read data
    always_ff @(posedge clk) begin
      if (forward) begin
        flight_entry_valid[f] <= memory_data[31];
        flight_entry_port[f] <= memory_data[30:25];
        flight_entry_slot[f] <= memory_data[24:21];
        flight_entry_time[f] <= memory_data[15:0];
      end else if (capture) begin
        flight_entry_valid[f] <= memory_read_data[31];
        flight_entry_port[f] <= memory_read_data[30:25];
        flight_entry_slot[f] <= memory_read_data[24:21];
        flight_entry_time[f] <= memory_read_data[15:0];
      end
    end
  end

  // Register the oldest packet's index and arrival
  logic [7:0]                head_flow;
  logic [15:0]               head_arrival;
  logic [$clog2(FLIGHT)-1:0] head_next;
  logic                      head_bypass;

  assign head_next = flow_pop ? ((flight_head == 3'(FLIGHT - 1)) ? '0 : flight_head + 1'b1) : flight_head;
  assign head_bypass = issue_valid && (flight_count == 3'(flow_pop));

  always_ff @(posedge clk) begin
    if (head_bypass) begin
      head_flow <= issue_flow;
      head_arrival <= issue_time;
    end else begin
      head_flow <= flight_flow[head_next];
      head_arrival <= flight_time[head_next];
    end
  end

  // Judge the oldest packet's copy and the write on the pins
  logic head_young;
  logic landing_young;

  assign head_young = is_young(flight_entry_valid[flight_head], head_arrival, flight_entry_time[flight_head], cfg_timeout);
  assign landing_young = is_young(memory_data[31], head_arrival, memory_data[15:0], cfg_timeout);

  // Apply the write that lands before the decision
  // The write on the pins now lands on the next edge, before the decision cycle, so the
  // oldest packet sees it in place of its own copy.
  logic       head_forward;
  logic       table_young;
  logic [5:0] view_port;
  logic [3:0] view_slot;

  assign head_forward = memory_store && (memory_address == head_flow);

  always_comb begin
    if (head_forward) begin
      table_young = landing_young;
      view_port = memory_data[30:25];
      view_slot = memory_data[24:21];
    end else begin
      table_young = head_young;
      view_port = flight_entry_port[flight_head];
      view_slot = flight_entry_slot[flight_head];
    end
  end

  // Open packet records by head slot
  logic [BUF_DEPTH-1:0] record_open;
  logic [7:0]           record_flow [BUF_DEPTH];
  logic [5:0]           record_port [BUF_DEPTH];
  logic [3:0]           record_slot [BUF_DEPTH];

  // Hold the decided packet's index
  logic [7:0] decided_flow;
  logic       decided_open;

  assign decided_open = dec_valid && dec_writeback;

  // Hold the decision for one cycle before it opens a record
  // Writing the records straight from the decision registers would load them with every
  // record, and they also feed the selector's last stage. The held copy is matched as an open
  // packet meanwhile.
  logic                 held_open;
  logic [SLOT_BITS-1:0] held_slot;
  logic [7:0]           held_flow;
  logic [5:0]           held_flow_port;
  logic [3:0]           held_flow_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_open <= 1'b0;
    end else begin
      held_open <= decided_open;
    end
  end

  always_ff @(posedge clk) begin
    held_slot <= dec_slot[SLOT_BITS-1:0];
    held_flow <= decided_flow;
    held_flow_port <= dec_flow_port;
    held_flow_slot <= dec_flow_slot;
  end

  // Match open packets
  // Records, queued write-backs, the held decision and the decision on the outputs are open
  // until their write reaches the pins. All open packets of one index carry the same port and
  // slot, so the matches are simply ORed.
  logic                 open_hit;
  logic [5:0]           open_port;
  logic [3:0]           open_slot;
  logic [BUF_DEPTH-1:0] record_hit;
  logic [WB_DEPTH-1:0]  queue_hit;
  logic                 decided_hit;
  logic                 held_hit;

  for (genvar s = 0; s < BUF_DEPTH; s++) begin : g_record_match
    assign record_hit[s] = record_open[s] && (record_flow[s] == head_flow);
  end

  for (genvar q = 0; q < WB_DEPTH; q++) begin : g_queue_match
    assign queue_hit[q] = queue_valid[q] && (queue_flow[q] == head_flow);
  end

  assign decided_hit = decided_open && (decided_flow == head_flow);
  assign held_hit = held_open && (held_flow == head_flow);

  always_comb begin
    open_port = (decided_hit ? dec_flow_port : 6'd0) | (held_hit ? held_flow_port : 6'd0);
    open_slot = (decided_hit ? dec_flow_slot : 4'd0) | (held_hit ? held_flow_slot : 4'd0);
    for (int s = 0; s < BUF_DEPTH; s++) begin
      open_port = open_port | (record_hit[s] ? record_port[s] : 6'd0);
      open_slot = open_slot | (record_hit[s] ? record_slot[s] : 4'd0);
    end
    for (int q = 0; q < WB_DEPTH; q++) begin
      open_port = open_port | (queue_hit[q] ? queue_port[q] : 6'd0);
      open_slot = open_slot | (queue_hit[q] ? queue_slot[q] : 4'd0);
    end
  end

  assign open_hit = decided_hit || held_hit || (|record_hit) || (|queue_hit);

  // Register the flowlet view for the selector's last stage
  logic       final_valid;
  logic [7:0] final_flow;
  logic       final_young;
  logic [5:0] final_port;
  logic [3:0] final_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= flow_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (flow_pop) begin
      final_flow <= head_flow;
      final_young <= open_hit || table_young;
      final_port <= open_hit ? open_port : view_port;
      final_slot <= open_hit ? open_slot : view_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (final_valid) begin
      decided_flow <= final_flow;
    end
  end

  // Compare with the previous packet early
  // The comparison is registered one cycle ahead to keep it out of the selector's last stage.
  logic same_flow;

  always_ff @(posedge clk) begin
    if (flow_pop) begin
      same_flow <= (head_flow == (final_valid ? final_flow : decided_flow));
    end
  end

  // Forward a decision taken in the previous cycle on the same index
  logic late_hit;

  assign late_hit = decided_open && same_flow;
  assign flow_young = final_young || late_hit;
  assign flow_port = late_hit ? dec_flow_port : final_port;
  assign flow_slot = late_hit ? dec_flow_slot : final_slot;

  // Open a record from the held decision and close it when the tail has left
  // A tail that leaves in its decision cycle meets the held decision, which then goes to the
  // queue and opens no record.
  logic       close_decided;
  logic       close_record;
  logic       queue_push;
  logic [7:0] push_flow;
  logic [5:0] push_port;
  logic [3:0] push_slot;

  assign close_decided = depart_valid && held_open && (held_slot == depart_slot);
  assign close_record = depart_valid && record_open[depart_slot];
  assign queue_push = close_decided || close_record;

  always_comb begin
    if (close_decided) begin
      push_flow = held_flow;
      push_port = held_flow_port;
      push_slot = held_flow_slot;
    end else begin
      push_flow = record_flow[depart_slot];
      push_port = record_port[depart_slot];
      push_slot = record_slot[depart_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_open <= '0;
    end else begin
      if (held_open && !close_decided) begin
        record_open[held_slot] <= 1'b1;
      end
      if (close_record) begin
        record_open[depart_slot] <= 1'b0;
      end
    end
  end

  for (genvar s = 0; s < BUF_DEPTH; s++) begin : g_record
    logic       record_write;
    logic       record_clk;
    logic [7:0] stored_flow;
    logic [5:0] stored_port;
    logic [3:0] stored_slot;

    assign record_write = held_open && (held_slot == SLOT_BITS'(s));

    ipt_clock_gate u_record_gate (
      .clk       (clk),
      .enable    (record_write),
      .scan_en   (scan_en),
      .gated_clk (record_clk)
    );

    always_ff @(posedge record_clk) begin
      stored_flow <= held_flow;
      stored_port <= held_flow_port;
      stored_slot <= held_flow_slot;
    end

    assign record_flow[s] = stored_flow;
    assign record_port[s] = stored_port;
    assign record_slot[s] = stored_slot;
  end

  // Queue the write-back, stamped with the departure time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
    end else begin
      if (queue_push) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= queue_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_flow[queue_tail] <= push_flow;
      queue_port[queue_tail] <= push_port;
      queue_slot[queue_tail] <= push_slot;
      queue_time[queue_tail] <= depart_time;
    end
  end

endmodule
