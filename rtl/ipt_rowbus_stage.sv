// Row-bus output stage
module ipt_rowbus_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rbo_valid,
  input  logic         rbo_head,
  input  logic         rbo_tail,
  input  logic [2:0]   rbo_vc,
  input  logic [5:0]   rbo_dest,
  input  logic [127:0] rbo_flit,
  output logic         rb_valid,
  output logic         rb_head,
  output logic         rb_tail,
  output logic [2:0]   rb_vc,
  output logic [5:0]   rb_dest,
  output logic [127:0] rb_flit,
  input  logic         xb_cr_valid,
  input  logic [2:0]   xb_cr_vc,
  output logic         xbc_cr_valid,
  output logic [2:0]   xbc_cr_vc
);

  logic flit_clk;
  logic valid_q;

  // Register the row bus toward the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      rb_head <= 1'b0;
      rb_tail <= 1'b0;
      rb_vc <= '0;
      rb_dest <= '0;
    end
    else begin
      valid_q <= rbo_valid;
      rb_head <= rbo_head;
      rb_tail <= rbo_tail;
      rb_vc <= rbo_vc;
      rb_dest <= rbo_dest;
    end
  end

  // Drop the valid as soon as the reset reaches the stage
  // The register clears only at the next edge, and no flit may leave while the reset is asserted.
  assign rb_valid = valid_q & rst_n;

  // Load the flit only when one is sent
  ipt_clock_gate u_flit_gate (
    .clk(clk),
    .enable(rbo_valid),
    .scan_en(scan_en),
    .gated_clk(flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    rb_flit <= rbo_flit;
  end

  // Register the crossbar credits toward the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbc_cr_valid <= 1'b0;
    end
    else begin
      xbc_cr_valid <= xb_cr_valid;
    end
  end

  always_ff @(posedge clk) begin
    xbc_cr_vc <= xb_cr_vc;
  end

endmodule
