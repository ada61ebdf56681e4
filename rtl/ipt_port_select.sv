// Route selection
module ipt_port_select (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cgb_valid,
  input  logic [2:0]   cgb_group,
  input  logic [23:0]  cgb_level,

  input  logic [3:0]   cfg_nm_bias,
  input  logic [15:0]  cfg_lfsr_seed,
  input  logic         cfg_lfsr_load,

  input  logic         resp_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] resp_entry,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         resp_mark,
  input  logic [6:0]   resp_slot,

  output logic         flow_pop,
  input  logic         flow_young,
  input  logic [5:0]   flow_port,
  input  logic [3:0]   flow_slot,

  output logic         dec_valid,
  output logic [6:0]   dec_slot,
  output logic [5:0]   dec_dest,
  output logic         dec_discard,
  output logic         dec_nonmin,
  output logic         dec_writeback,
  output logic [5:0]   dec_flow_port,
  output logic [3:0]   dec_flow_slot,

  output logic         ev_decision,
  output logic         ev_flowlet_hit,
  output logic         ev_route_drop
);

  localparam int CANDIDATES = 12;
  localparam int MINIMAL = 4;

  // Register the congestion broadcast
  logic        broadcast_valid;
  logic [2:0]  broadcast_group;
  logic [23:0] broadcast_level;
  logic        broadcast_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= cgb_valid;
    end
  end

  ipt_clock_gate u_broadcast_gate (
    .clk       (clk),
    .enable    (cgb_valid),
    .scan_en   (scan_en),
    .gated_clk (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast_group <= cgb_group;
    broadcast_level <= cgb_level;
  end

  // Write the congestion table
  logic [191:0] congestion;

  for (genvar group = 0; group < 8; group++) begin : g_table
    logic        group_write;
    logic        group_clk;
    logic [23:0] group_level;

    assign group_write = broadcast_valid && (broadcast_group == 3'(group));

    ipt_clock_gate u_group_gate (
      .clk       (clk),
      .enable    (group_write),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_level <= broadcast_level;
    end

    assign congestion[24*group +: 24] = group_level;
  end

  typedef logic [11:0][26:0] rows_t;

  // Compress rows with carry-save adders
  // Every sum here is a non-negative total below 2^27, so the carries shifted out are zero.
  function automatic rows_t compress(
    input rows_t rows_in,
    input int    count_in,
    input int    levels
  );
    rows_t       rows;
    logic [26:0] a;
    logic [26:0] b;
    logic [26:0] c;
    int          count;
    int          next;
    rows = rows_in;
    count = count_in;
    for (int level = 0; level < 6; level++) begin
      if (level < levels && count > 2) begin
        next = 0;
        for (int group = 0; group < 4; group++) begin
          if (3 * group + 2 < count) begin
            a = rows[3*group];
            b = rows[3*group+1];
            c = rows[3*group+2];
            rows[next] = a ^ b ^ c;
            rows[next+1] = ((a & b) | (a & c) | (b & c)) << 1;
            next = next + 2;
          end
        end
        for (int row = 0; row < 12; row++) begin
          if (row >= 3 * (count / 3) && row < count) begin
            rows[next] = rows[row];
            next = next + 1;
          end
        end
        for (int row = 0; row < 12; row++) begin
          if (row >= next) begin
            rows[row] = 27'd0;
          end
        end
        count = next;
      end
    end
    return rows;
  endfunction

  // Compute prefix carries
  function automatic logic [19:0] carries(
    input logic [19:0] a,
    input logic [19:0] b,
    input logic        carry_in
  );
    logic [19:0] generate_bits;
    logic [19:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int distance = 1; distance < 20; distance = distance * 2) begin
      for (int bit_index = 19; bit_index >= distance; bit_index--) begin
        generate_bits[bit_index] = generate_bits[bit_index] | (propagate_bits[bit_index] & generate_bits[bit_index-distance]);
        propagate_bits[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index-distance];
      end
    end
    return generate_bits;
  endfunction

  // Add with prefix carries
  function automatic logic [19:0] add(
    input logic [19:0] a,
    input logic [19:0] b,
    input logic        carry_in
  );
    logic [19:0] carry_vector;
    carry_vector = carries(a, b, carry_in);
    return a ^ b ^ 20'({carry_vector, carry_in});
  endfunction

  // Split the route entry into candidates
  logic [5:0] entry_port   [CANDIDATES];
  logic [2:0] entry_weight [CANDIDATES];
  logic       entry_allowed [CANDIDATES];

  for (genvar k = 0; k < CANDIDATES; k++) begin : g_candidate
    assign entry_port[k] = resp_entry[10*k+3 +: 6];
    assign entry_weight[k] = resp_entry[10*k +: 3];
    if (k < MINIMAL) begin : g_minimal
      assign entry_allowed[k] = resp_entry[10*k+9];
    end else begin : g_nonminimal
      assign entry_allowed[k] = resp_entry[10*k+9] && !resp_mark;
    end
  end

  // Score each candidate
  logic [7:0] score [CANDIDATES];

  for (genvar k = 0; k < CANDIDATES; k++) begin : g_score
    logic [2:0] level;
    logic [2:0] free;
    logic [2:0] weight;

    assign level = congestion[3*entry_port[k] +: 3];
    assign free = ~level;
    assign weight = entry_allowed[k] ? entry_weight[k] : 3'd0;

    if (k < MINIMAL) begin : g_minimal
      assign score[k] = 8'(weight) * 8'(free);
    end else begin : g_nonminimal
      logic [6:0] biased;
      logic [9:0] product;
      assign biased = 7'(weight) * 7'(cfg_nm_bias);
      assign product = 10'(biased) * 10'(free);
      assign score[k] = 8'(product >> 2);
    end
  end

  // Start the score total
  // Stage one takes the twelve scores down to six carry-save rows and stage two finishes them.
  rows_t score_rows;
  rows_t total_rows;

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      score_rows[k] = 27'(score[k]);
    end
    total_rows = compress(score_rows, CANDIDATES, 2);
  end

  // Register stage one
  logic        one_valid;
  logic        one_clk;
  logic [7:0]  one_score   [CANDIDATES];
  logic [5:0]  one_port    [CANDIDATES];
  logic        one_allowed [CANDIDATES];
  logic [10:0] one_total   [6];
  logic [6:0]  one_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      one_valid <= 1'b0;
    end else begin
      one_valid <= resp_valid;
    end
  end

  ipt_clock_gate u_one_gate (
    .clk       (clk),
    .enable    (resp_valid),
    .scan_en   (scan_en),
    .gated_clk (one_clk)
  );

  always_ff @(posedge one_clk) begin
    for (int k = 0; k < CANDIDATES; k++) begin
      one_score[k] <= score[k];
      one_port[k] <= entry_port[k];
      one_allowed[k] <= entry_allowed[k];
    end
    for (int row = 0; row < 6; row++) begin
      one_total[row] <= 11'(total_rows[row]);
    end
    one_slot <= resp_slot;
  end

  assign flow_pop = one_valid;

  // Advance the random number
  // The LFSR steps once per packet leaving stage one, which is once per decision and in
  // order. Its odd multiples up to 15 are kept in registers for the radix-16 product.
  logic [15:0] lfsr;
  logic [15:0] lfsr_next;
  logic [7:0][19:0] lfsr_odd;
  logic [7:0][19:0] lfsr_odd_next;
  logic [19:0] eleven_sum;
  logic [19:0] eleven_carry;
  logic [19:0] thirteen_sum;
  logic [19:0] thirteen_carry;

  always_comb begin
    if (cfg_lfsr_load) begin
      lfsr_next = (cfg_lfsr_seed == 16'd0) ? 16'd1 : cfg_lfsr_seed;
    end else begin
      lfsr_next = lfsr[0] ? ((lfsr >> 1) ^ 16'hB400) : (lfsr >> 1);
    end

    // Form 11 and 13 times the value from three terms, so each needs one adder
    eleven_sum = 20'(lfsr_next) ^ (20'(lfsr_next) << 1) ^ (20'(lfsr_next) << 3);
    eleven_carry = ((20'(lfsr_next) & (20'(lfsr_next) << 1)) | (20'(lfsr_next) & (20'(lfsr_next) << 3)) | ((20'(lfsr_next) << 1) & (20'(lfsr_next) << 3))) << 1;
    thirteen_sum = 20'(lfsr_next) ^ (20'(lfsr_next) << 2) ^ (20'(lfsr_next) << 3);
    thirteen_carry = ((20'(lfsr_next) & (20'(lfsr_next) << 2)) | (20'(lfsr_next) & (20'(lfsr_next) << 3)) | ((20'(lfsr_next) << 2) & (20'(lfsr_next) << 3))) << 1;

    // Form the odd multiples
    lfsr_odd_next[0] = 20'(lfsr_next);
    lfsr_odd_next[1] = add(20'(lfsr_next), 20'(lfsr_next) << 1, 1'b0);
    lfsr_odd_next[2] = add(20'(lfsr_next), 20'(lfsr_next) << 2, 1'b0);
    lfsr_odd_next[3] = add(20'(lfsr_next) << 3, ~20'(lfsr_next), 1'b1);
    lfsr_odd_next[4] = add(20'(lfsr_next), 20'(lfsr_next) << 3, 1'b0);
    lfsr_odd_next[5] = add(eleven_sum, eleven_carry, 1'b0);
    lfsr_odd_next[6] = add(thirteen_sum, thirteen_carry, 1'b0);
    lfsr_odd_next[7] = add(20'(lfsr_next) << 4, ~20'(lfsr_next), 1'b1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= 16'hACE1;
      for (int m = 0; m < 8; m++) begin
        lfsr_odd[m] <= 20'(16'hACE1) * 20'(2 * m + 1);
      end
    end else if (cfg_lfsr_load || one_valid) begin
      lfsr <= lfsr_next;
      lfsr_odd <= lfsr_odd_next;
    end
  end

  // Pick a digit multiple
  function automatic logic [19:0] multiple(input logic [3:0] digit, input logic [7:0][19:0] odd);
    logic [19:0] value;
    if (digit == 4'd0) begin
      value = 20'd0;
    end else if (digit[0]) begin
      value = odd[digit[3:1]];
    end else if (digit[1]) begin
      value = odd[{1'b0, digit[3:2]}] << 1;
    end else if (digit[2]) begin
      value = odd[{2'b0, digit[3]}] << 2;
    end else begin
      value = odd[0] << 3;
    end
    return value;
  endfunction

  // Build the prefix sums
  // Each prefix sum is its own carry-save tree, so no adder chain forms.
  logic [10:0] prefix_sum   [CANDIDATES];
  logic [10:0] prefix_carry [CANDIDATES];

  always_comb begin
    rows_t rows;
    // verilator lint_off UNUSEDSIGNAL
    rows_t reduced;
    // verilator lint_on UNUSEDSIGNAL
    for (int k = 0; k < CANDIDATES; k++) begin
      for (int row = 0; row < 12; row++) begin
        rows[row] = (row <= k) ? 27'(one_score[row]) : 27'd0;
      end
      reduced = compress(rows, k + 1, 6);
      prefix_sum[k] = reduced[0][10:0];
      prefix_carry[k] = reduced[1][10:0];
    end
  end

  // Scale the random number
  // The product of the LFSR and the score total stays in two rows until the compare.
  logic [26:0] scaled_sum;
  logic [26:0] scaled_carry;

  always_comb begin
    rows_t rows;
    rows_t reduced;
    for (int row = 0; row < 12; row++) begin
      rows[row] = (row < 6) ? 27'(one_total[row]) : 27'd0;
    end
    reduced = compress(rows, 6, 6);
    for (int row = 0; row < 12; row++) begin
      rows[row] = 27'd0;
    end
    for (int operand = 0; operand < 2; operand++) begin
      for (int digit = 0; digit < 3; digit++) begin
        rows[3*operand+digit] = 27'(multiple(4'(reduced[operand] >> (4 * digit)), lfsr_odd)) << (4 * digit);
      end
    end
    reduced = compress(rows, 6, 6);
    scaled_sum = reduced[0];
    scaled_carry = reduced[1];
  end

  // Register stage two
  logic        two_valid;
  logic        two_clk;
  logic [10:0] two_prefix_sum   [CANDIDATES];
  logic [10:0] two_prefix_carry [CANDIDATES];
  logic [5:0]  two_port    [CANDIDATES];
  logic        two_allowed [CANDIDATES];
  logic [26:0] two_scaled_sum;
  logic [26:0] two_scaled_carry;
  logic [6:0]  two_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      two_valid <= 1'b0;
    end else begin
      two_valid <= one_valid;
    end
  end

  ipt_clock_gate u_two_gate (
    .clk       (clk),
    .enable    (one_valid),
    .scan_en   (scan_en),
    .gated_clk (two_clk)
  );

  always_ff @(posedge two_clk) begin
    for (int k = 0; k < CANDIDATES; k++) begin
      two_prefix_sum[k] <= prefix_sum[k];
      two_prefix_carry[k] <= prefix_carry[k];
      two_port[k] <= one_port[k];
      two_allowed[k] <= one_allowed[k];
    end
    two_scaled_sum <= scaled_sum;
    two_scaled_carry <= scaled_carry;
    two_slot <= one_slot;
  end

  // Compare the prefix sums with the threshold
  // P > (X >> 16) holds exactly when P * 2^16 - X - 1 is not negative. The low 16 bits of X
  // only give a carry into the upper part.
  // verilator lint_off UNUSEDSIGNAL
  logic [19:0]           low_carries;
  // verilator lint_on UNUSEDSIGNAL
  logic                  low_carry;
  logic [CANDIDATES-1:0] above;

  assign low_carries = carries(20'(~two_scaled_sum[15:0]), 20'(~two_scaled_carry[15:0]), 1'b1);
  assign low_carry = low_carries[15];

  always_comb begin
    rows_t rows;
    // verilator lint_off UNUSEDSIGNAL
    rows_t reduced;
    // verilator lint_on UNUSEDSIGNAL
    logic [11:0] first;
    logic [11:0] second;
    // verilator lint_off UNUSEDSIGNAL
    logic [19:0] top_carries;
    // verilator lint_on UNUSEDSIGNAL
    for (int k = 0; k < CANDIDATES; k++) begin
      for (int row = 0; row < 12; row++) begin
        rows[row] = 27'd0;
      end
      rows[0] = 27'({1'b0, two_prefix_sum[k]});
      rows[1] = 27'({1'b0, two_prefix_carry[k]});
      rows[2] = 27'(~{1'b0, two_scaled_sum[26:16]});
      rows[3] = 27'(~{1'b0, two_scaled_carry[26:16]});
      reduced = compress(rows, 4, 6);
      first = reduced[0][11:0];
      second = reduced[1][11:0];
      top_carries = carries(20'(first[10:0]), 20'(second[10:0]), low_carry);
      above[k] = !(first[11] ^ second[11] ^ top_carries[10]);
    end
  end

  // Find the candidates
  logic [CANDIDATES-1:0] allowed;
  logic [CANDIDATES-1:0] port_match;
  logic                  any_allowed;

  for (genvar k = 0; k < CANDIDATES; k++) begin : g_compare
    assign allowed[k] = two_allowed[k];
    assign port_match[k] = two_allowed[k] && (two_port[k] == flow_port);
  end

  assign any_allowed = |allowed;

  // Encode the weighted choice, or the lowest allowed candidate when every score is zero
  logic [CANDIDATES-1:0] lowest_pick;
  logic [CANDIDATES-1:0] fresh_pick;
  logic [5:0]            fresh_port;
  logic [3:0]            fresh_slot;
  logic [5:0]            lowest_port;

  assign lowest_pick = allowed & ~(allowed - 12'd1);
  assign fresh_pick = (|above) ? (above & ~(above << 1)) : lowest_pick;

  always_comb begin
    fresh_port = 6'd0;
    fresh_slot = 4'd0;
    lowest_port = 6'd0;
    for (int k = 0; k < CANDIDATES; k++) begin
      fresh_port = fresh_port | (fresh_pick[k] ? two_port[k] : 6'd0);
      fresh_slot = fresh_slot | (fresh_pick[k] ? 4'(k) : 4'd0);
      lowest_port = lowest_port | (lowest_pick[k] ? two_port[k] : 6'd0);
    end
  end

  // Apply the flowlet rule
  // The stored slot wins when it still names the stored port, then the lowest candidate with
  // the stored port, then the stored slot, then the lowest allowed candidate. The flowlet view
  // arrives late, so the young result is built apart and selected last.
  logic       slot_allowed;
  logic       slot_match;
  logic [5:0] young_port;
  logic       young_nonmin;

  assign slot_allowed = (flow_slot < 4'(CANDIDATES)) && allowed[flow_slot];
  assign slot_match = slot_allowed && port_match[flow_slot];

  always_comb begin
    if (slot_match) begin
      young_port = flow_port;
      young_nonmin = (flow_slot >= 4'(MINIMAL));
    end else if (|port_match) begin
      young_port = flow_port;
      young_nonmin = !(|port_match[MINIMAL-1:0]);
    end else if (slot_allowed) begin
      young_port = two_port[flow_slot];
      young_nonmin = (flow_slot >= 4'(MINIMAL));
    end else begin
      young_port = lowest_port;
      young_nonmin = !(|allowed[MINIMAL-1:0]);
    end
  end

  // Register the decision
  logic dec_young;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= two_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (two_valid) begin
      dec_slot <= two_slot;
      dec_dest <= flow_young ? young_port : fresh_port;
      dec_discard <= !any_allowed;
      dec_nonmin <= any_allowed && (flow_young ? young_nonmin : (fresh_slot >= 4'(MINIMAL)));
      dec_writeback <= flow_young || any_allowed;
      dec_flow_port <= flow_young ? flow_port : fresh_port;
      dec_flow_slot <= flow_young ? flow_slot : fresh_slot;
      dec_young <= flow_young;
    end
  end

  assign ev_decision = dec_valid;
  assign ev_flowlet_hit = dec_valid && dec_young;
  assign ev_route_drop = dec_valid && dec_discard;

endmodule
