// Route-table update engine
module ipt_rtab_update (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       feedback_valid,
  input  logic [3:0][16:0] feedback_record,
  output logic [3:0]       feedback_credit,
  input  logic             software_request,
  input  logic             software_read,
  input  logic [7:0]       software_index,
  input  logic [127:0]     staged_entry,
  output logic             software_taken,
  output logic             software_done,
  output logic             read_load,
  output logic             feedback_applied,
  output logic [3:0]       access_request,
  output logic             access_write,
  output logic [7:0]       access_index,
  output logic [127:0]     access_entry,
  input  logic [3:0]       access_grant,
  input  logic [127:0]     bank_entry
);

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    READ_WAIT,
    CAPTURE,
    WRITE
  } state_t;

  logic [3:0]                        record_valid_q;
  logic [3:0][16:0]                  record_q;
  logic [3:0][ipt_pkg::FBK_CREDITS-1:0][16:0] channel_data;
  logic [3:0][1:0]                   channel_write_ptr;
  logic [3:0][1:0]                   channel_read_ptr;
  logic [3:0][2:0]                   channel_count;
  logic [3:0]                        channel_ready;
  logic [3:0][16:0]                  channel_head;
  logic [3:0]                        channel_pop;
  logic [1:0]                        last_channel_q;
  logic                              pick_valid;
  logic [1:0]                        pick;
  logic [1:0]                        candidate;
  logic                              queue_space;
  logic                              queue_push;
  logic                              channel_take;
  logic [18:0]                       push_data;
  logic [QUEUE_DEPTH-1:0][18:0]      queue_data;
  logic [1:0]                        queue_write_ptr;
  logic [1:0]                        queue_read_ptr;
  logic [2:0]                        queue_count;
  logic [18:0]                       queue_head;
  logic                              queue_pop;
  state_t                            state_q;
  logic                              op_software_q;
  logic                              op_read_q;
  logic [5:0]                        op_port_q;
  logic [2:0]                        op_weight_q;
  logic [7:0]                        op_index_q;
  logic [3:0]                        write_pending_q;
  logic [3:0]                        write_left;
  logic                              commit_start;
  logic                              entry_load;
  logic [127:0]                      modified_entry;
  logic                              entry_clk;

  // Register the channels at the partition edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid_q <= '0;
    end
    else begin
      record_valid_q <= feedback_valid;
    end
  end

  always_ff @(posedge clk) begin
    record_q <= feedback_record;
  end

  // Channel FIFOs
  for (genvar c = 0; c < 4; c++) begin : g_channel
    for (genvar e = 0; e < ipt_pkg::FBK_CREDITS; e++) begin : g_entry
      logic        slot_clk;
      logic [16:0] slot_q;

      ipt_clock_gate u_slot_gate (
        .clk(clk),
        .enable(record_valid_q[c] && channel_write_ptr[c] == 2'(e)),
        .scan_en(scan_en),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_q <= record_q[c];
      end

      assign channel_data[c][e] = slot_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        channel_write_ptr[c] <= '0;
        channel_read_ptr[c] <= '0;
        channel_count[c] <= '0;
      end
      else begin
        channel_write_ptr[c] <= channel_write_ptr[c] + 2'(record_valid_q[c]);
        channel_read_ptr[c] <= channel_read_ptr[c] + 2'(channel_pop[c]);
        channel_count[c] <= channel_count[c] + 3'(record_valid_q[c]) - 3'(channel_pop[c]);
      end
    end

    assign channel_ready[c] = channel_count[c] != 3'd0;
    assign channel_head[c] = channel_data[c][channel_read_ptr[c]];

`ifndef SYNTHESIS
    // Arm the check at the first reset, because the state before it is arbitrary
    // verilator lint_off PROCASSINIT
    logic check_armed = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        check_armed <= 1'b1;
      end
    end
    // verilator lint_on PROCASSINIT

    // Credits bound every channel to its depth
    always_ff @(posedge clk) begin
      if (check_armed & rst_n) begin
        assert (!(record_valid_q[c] && channel_count[c] == 3'(ipt_pkg::FBK_CREDITS) && !channel_pop[c]));
      end
    end
`endif
  end

  // Pick the next channel round robin
  always_comb begin
    pick_valid = 1'b0;
    pick = last_channel_q;
    candidate = last_channel_q;
    for (int step = 4; step >= 1; step--) begin
      candidate = last_channel_q + 2'(step);
      if (channel_ready[candidate]) begin
        pick_valid = 1'b1;
        pick = candidate;
      end
    end
  end

  // Merge software operations ahead of feedback
  assign queue_space = queue_count != 3'(QUEUE_DEPTH);
  assign software_taken = queue_space & software_request;
  assign channel_take = queue_space & ~software_request & pick_valid;
  assign queue_push = software_taken | channel_take;

  always_comb begin
    if (software_request) begin
      push_data = {1'b1, software_read, 9'd0, software_index};
    end
    else begin
      push_data = {2'b00, channel_head[pick]};
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_pop
    assign channel_pop[c] = channel_take && pick == 2'(c);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_channel_q <= '0;
      feedback_credit <= '0;
    end
    else begin
      if (channel_take) begin
        last_channel_q <= pick;
      end
      feedback_credit <= channel_pop;
    end
  end

  // Merged queue
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic        queue_clk;
    logic [18:0] slot_q;

    ipt_clock_gate u_queue_gate (
      .clk(clk),
      .enable(queue_push && queue_write_ptr == 2'(e)),
      .scan_en(scan_en),
      .gated_clk(queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      slot_q <= push_data;
    end

    assign queue_data[e] = slot_q;
  end

  assign queue_head = queue_data[queue_read_ptr];
  assign queue_pop = state_q == IDLE && queue_count != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      queue_count <= '0;
    end
    else begin
      queue_write_ptr <= queue_write_ptr + 2'(queue_push);
      queue_read_ptr <= queue_read_ptr + 2'(queue_pop);
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // Take the next operation
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      op_software_q <= queue_head[18];
      op_read_q <= queue_head[17];
      op_weight_q <= queue_head[16:14];
      op_port_q <= queue_head[13:8];
      op_index_q <= queue_head[7:0];
    end
  end

  // Replace the weight of every candidate on the record's port
  always_comb begin
    modified_entry = bank_entry;
    for (int k = 0; k < 12; k++) begin
      if (bank_entry[10*k+3 +: 6] == op_port_q) begin
        modified_entry[10*k +: 3] = op_weight_q;
      end
    end
  end

  // Load the entry to write
  assign commit_start = queue_pop & queue_head[18] & ~queue_head[17];
  assign entry_load = commit_start | (state_q == CAPTURE & ~op_read_q);

  ipt_clock_gate u_entry_gate (
    .clk(clk),
    .enable(entry_load),
    .scan_en(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (commit_start) begin
      access_entry <= staged_entry;
    end
    else begin
      access_entry <= modified_entry;
    end
  end

  // Drive the bank ports
  assign access_index = op_index_q;
  assign access_write = state_q == WRITE;
  assign write_left = write_pending_q & ~access_grant;

  always_comb begin
    access_request = '0;
    if (state_q == READ) begin
      access_request = 4'b0001;
    end
    else if (state_q == WRITE) begin
      access_request = write_pending_q;
    end
  end

  // Step one operation at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      write_pending_q <= '0;
    end
    else begin
      case (state_q)
        IDLE: begin
          if (commit_start) begin
            write_pending_q <= 4'b1111;
            state_q <= WRITE;
          end
          else if (queue_pop) begin
            state_q <= READ;
          end
        end
        READ: begin
          if (access_grant[0]) begin
            state_q <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          state_q <= CAPTURE;
        end
        CAPTURE: begin
          if (op_read_q) begin
            state_q <= IDLE;
          end
          else begin
            write_pending_q <= 4'b1111;
            state_q <= WRITE;
          end
        end
        WRITE: begin
          write_pending_q <= write_left;
          if (write_left == 4'b0000) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Report finished operations
  assign read_load = state_q == CAPTURE & op_read_q;
  assign software_done = read_load | (state_q == WRITE & write_left == 4'b0000 & op_software_q);
  assign feedback_applied = state_q == WRITE & write_left == 4'b0000 & ~op_software_q;

endmodule
