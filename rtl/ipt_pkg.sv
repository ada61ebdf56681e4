// Shared sizes
package ipt_pkg;

  localparam int BUF_DEPTH = 64;
  localparam int HQ_DEPTH = 56;
  localparam int NUM_VC = 8;
  localparam int PRIVATE_CREDITS = 3;
  localparam int XB_CREDITS = 16;
  localparam int FBK_CREDITS = 4;
  localparam int TIME_BITS = 16;

endpackage
