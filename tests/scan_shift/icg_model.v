// Clock gate model
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // Open the latch while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// Other threshold voltages
// The port's ECO swaps a clock gate with a late enable to its SLVT twin.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  ICGx1_ASAP7_75t_R gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

endmodule

module ICGx1_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  ICGx1_ASAP7_75t_R gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

endmodule
