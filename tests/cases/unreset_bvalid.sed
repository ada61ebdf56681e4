# Unreset write response valid case
# File: ipt_axil_bridge.sv
# Drops the reset of s_axi_bvalid in the AXI front end, so the write response valid stays unknown
# after reset until the first write, and the X check must fail on the copy.
/if (!axi_rst_n) begin/,/^ *end$/{
  /s_axi_bvalid <= 1'b0;/d
}
