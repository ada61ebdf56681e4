// Egress congestion distribution
module ipt_cong_dist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [191:0] egr_cong_lvl,
  input  logic [63:0]  egr_cong_thr,
  input  logic [63:0]  port_disable,
  output logic         cgb_valid,
  output logic [2:0]   cgb_group,
  output logic [23:0]  cgb_level
);

  logic [2:0]       group_q;
  logic [2:0]       send_group_q;
  logic             send_valid_q;
  logic [7:0][23:0] level_q;
  logic [7:0][7:0]  throttle_q;
  logic [23:0]      group_level;
  logic [7:0]       group_full;
  logic [23:0]      masked_level;

  // Sweep the eight groups
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_q <= '0;
      send_valid_q <= 1'b0;
      cgb_valid <= 1'b0;
    end
    else begin
      group_q <= group_q + 3'd1;
      send_valid_q <= 1'b1;
      cgb_valid <= send_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    send_group_q <= group_q;
    cgb_group <= send_group_q;
  end

  // Register each group of pins in the cycle before it is sent
  for (genvar g = 0; g < 8; g++) begin : g_group
    logic        group_clk;
    logic [23:0] group_level_q;
    logic [7:0]  group_throttle_q;

    ipt_clock_gate u_group_gate (
      .clk(clk),
      .enable(group_q == 3'(g)),
      .scan_en(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_level_q <= egr_cong_lvl[24*g +: 24];
      group_throttle_q <= egr_cong_thr[8*g +: 8];
    end

    assign level_q[g] = group_level_q;
    assign throttle_q[g] = group_throttle_q;
  end

  // Force level 7 on disabled or throttled ports
  assign group_level = level_q[send_group_q];
  assign group_full = throttle_q[send_group_q] | port_disable[8*send_group_q +: 8];

  for (genvar j = 0; j < 8; j++) begin : g_mask
    assign masked_level[3*j +: 3] = group_full[j] ? 3'd7 : group_level[3*j +: 3];
  end

  always_ff @(posedge clk) begin
    cgb_level <= masked_level;
  end

endmodule
