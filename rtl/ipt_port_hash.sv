// Flow hash
module ipt_port_hash (
  input  logic [47:0] flow,
  input  logic [7:0]  seed,
  output logic [7:0]  flow_index
);

  // Each CRC-8 bit (polynomial 0x07, zero start, top flow bit first) is the parity of the
  // flow bits in its mask. The masks are the CRC of every single flow bit, which gives a
  // balanced XOR tree instead of the 48-step serial chain.
  localparam logic [8*48-1:0] MASK = {
    48'h94C66856A8E0,
    48'hCA63342B5470,
    48'hE5319A15AA38,
    48'h7298CD0AD51C,
    48'hB94C66856A8E,
    48'hDCA63342B547,
    48'h7A9571F7F243,
    48'h298CD0AD51C1
  };

  // Fold in the seed
  for (genvar i = 0; i < 8; i++) begin : g_bit
    assign flow_index[i] = (^(flow & MASK[48*i +: 48])) ^ seed[i];
  end

endmodule
