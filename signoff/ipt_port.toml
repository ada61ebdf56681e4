include = "signoff/ipt_port.limits.toml"
design = "designs/ipt_port.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/ipt_port/1_synth.v"
odb = "$flow/ipt_port/6_final.odb"
gds = "$flow/ipt_port/6_final.gds"

# Take static IR drop and the power behind it at the slow corner (0.63 V), as the specification does
[power]
corner = "SS"

[[mode]]
name = "func"
sdc = ["flow/sdc/ipt_port.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ipt_port.sdc"]

# Port budgets, equal to the revised values of flow/budgets.tcl where it has them and to the first
# ones elsewhere
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lnk_rx_*"
input_ns = [0.0, 0.714]

[[timing.port]]
name = "lnk_cr_*"
output_ns = [0.0, 0.634]

[[timing.port]]
name = "rbo_*"
output_ns = [0.0, 0.136]

[[timing.port]]
name = "xbc_cr_*"
input_ns = [0.0, 0.136]

[[timing.port]]
name = "lkq_*"
output_ns = [0.0, 0.591]

[[timing.port]]
name = "lkr_*"
input_ns = [0.0, 0.591]

[[timing.port]]
name = "fbk_valid"
output_ns = [0.0, 0.591]

[[timing.port]]
name = "fbk_record*"
output_ns = [0.0, 0.591]

[[timing.port]]
name = "fbk_credit"
input_ns = [0.0, 0.591]

[[timing.port]]
name = "cgb_*"
input_ns = [0.0, 0.36]

[[timing.port]]
name = "cfg_req"
input_ns = [0.0, 0.36]

[[timing.port]]
name = "cfg_write"
input_ns = [0.0, 0.36]

[[timing.port]]
name = "cfg_addr*"
input_ns = [0.0, 0.36]

[[timing.port]]
name = "cfg_wdata*"
input_ns = [0.0, 0.36]

[[timing.port]]
name = "cfg_ack"
output_ns = [0.0, 0.36]

[[timing.port]]
name = "cfg_rdata*"
output_ns = [0.0, 0.36]

[[timing.port]]
name = "init_done"
output_ns = [0.0, 0.36]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.36]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.36]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.36]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.591]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.591]

# Buffer SRAM: the kit's model has single-port pins
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Flowlet SRAM
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# Route-table SRAM, simulated in the route-table partition around this one
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the RTL ties scan_out low"

# Register bus and route-table entry bits that the port does not use
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "every port register holds at most 16 bits (the interface document's port register table), so write data bits 31:16 are not decoded"

[[allow]]
what = "unread_input"
names = ["lkr_entry[120]", "lkr_entry[121]", "lkr_entry[122]", "lkr_entry[123]", "lkr_entry[124]", "lkr_entry[125]", "lkr_entry[126]", "lkr_entry[127]"]
reason = "route-table entry bits 127:120 are reserved: the route table stores them and reads them back, and the port uses only the twelve candidates in bits 119:0"
