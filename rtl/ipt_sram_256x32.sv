// Flowlet SRAM wrapper
module ipt_sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic macro_enable;
  logic macro_write;

  // Hold the macro idle in test mode
  assign macro_enable = enable & ~test_mode;
  assign macro_write = write_enable & ~test_mode;

  fakeram7_256x32 u_macro (
    .clk(clk),
    .ce_in(macro_enable),
    .we_in(macro_write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
