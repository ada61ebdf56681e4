// Reset synchronizer
module ipt_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage_q;

  // Sample the pin twice. No scan flop has an asynchronous reset, so the
  // reset asserts only while the clock runs.
  always_ff @(posedge clk) begin
    stage_q <= rst_n_in;
    rst_n_out <= stage_q;
  end

endmodule
