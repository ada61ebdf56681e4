// Buffer SRAM wrapper
module ipt_sram_128x64_2p (
  input  logic        clk,
  input  logic        test_mode,

  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,

  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic macro_read_enable;
  logic macro_write_enable;

  // Block the macro in test mode
  assign macro_read_enable = read_enable & ~test_mode;
  assign macro_write_enable = write_enable & ~test_mode;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_read_enable),
    .wen_in    (macro_write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
