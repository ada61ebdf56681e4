include = "signoff/ipt_rtab.limits.toml"
design = "designs/ipt_rtab.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/ipt_rtab/1_synth.v"
odb = "$flow/ipt_rtab/6_final.odb"
gds = "$flow/ipt_rtab/6_final.gds"

# Take static IR drop and the power behind it at the slow corner (0.63 V), as the specification does
[power]
corner = "SS"

[[mode]]
name = "func"
sdc = ["flow/sdc/ipt_rtab.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ipt_rtab.sdc"]

# Port budgets, equal to the revised values of flow/budgets.tcl where it has them and to the first
# ones elsewhere
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lkq*"
input_ns = [0.05, 0.591]

[[timing.port]]
name = "lkr*"
output_ns = [0.0, 0.591]

[[timing.port]]
name = "fbk*_valid"
input_ns = [0.05, 0.591]

[[timing.port]]
name = "fbk*_record*"
input_ns = [0.05, 0.591]

[[timing.port]]
name = "fbk*_credit"
output_ns = [0.0, 0.591]

[[timing.port]]
name = "cfg_req"
input_ns = [0.05, 0.36]

[[timing.port]]
name = "cfg_write"
input_ns = [0.05, 0.36]

[[timing.port]]
name = "cfg_addr*"
input_ns = [0.05, 0.36]

[[timing.port]]
name = "cfg_wdata*"
input_ns = [0.05, 0.36]

[[timing.port]]
name = "cfg_ack"
output_ns = [0.0, 0.36]

[[timing.port]]
name = "cfg_rdata*"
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
input_ns = [0.05, 0.591]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.591]

# Route-table SRAM
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# Buffer SRAM of the ports around this partition: the kit's model has single-port pins
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Flowlet SRAM of the ports around this partition
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the RTL ties scan_out low"
