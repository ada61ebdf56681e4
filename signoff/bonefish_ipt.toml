include = "signoff/bonefish_ipt.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

# Flow output folder; -D flow=FOLDER reads another build
[vars]
flow = "build/flow"

[files]
synth = "$flow/bonefish_ipt/1_synth.v"
odb = "$flow/bonefish_ipt/6_final.odb"
gds = "$flow/bonefish_ipt/6_final.gds"

# Take static IR drop and the power behind it at the slow corner (0.63 V), as the specification does
[power]
corner = "SS"

[[mode]]
name = "func"
sdc = ["flow/sdc/bonefish_ipt.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/bonefish_ipt.sdc"]

# Drivers and loads at the tile pins
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Shift mode keeps the functional port delays of the 1 ns cycle
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Test pins, whose budgets the specification leaves open
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.5]

# In func mode nothing reads scan_out, so its budget is 100 ps there
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

# Port partition, placed four times
[[macro]]
name = "ipt_port"
lef = "$flow/ipt_port/abstract/ipt_port.lef"
gds = "$flow/ipt_port/6_final.gds"
lib = { slow = "$flow/ipt_port/abstract/ipt_port_ss.lib", typical = "$flow/ipt_port/abstract/ipt_port_tt.lib", fast = "$flow/ipt_port/abstract/ipt_port_ff.lib" }

# Route-table partition
[[macro]]
name = "ipt_rtab"
lef = "$flow/ipt_rtab/abstract/ipt_rtab.lef"
gds = "$flow/ipt_rtab/6_final.gds"
lib = { slow = "$flow/ipt_rtab/abstract/ipt_rtab_ss.lib", typical = "$flow/ipt_rtab/abstract/ipt_rtab_tt.lib", fast = "$flow/ipt_rtab/abstract/ipt_rtab_ff.lib" }

# Buffer SRAM inside the ports: the kit's model has single-port pins
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Flowlet SRAM inside the ports
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# Route-table SRAM inside the route-table partition
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, sampled as a level by the two-flop synchronizer in ipt_reset_sync"

[[crossing]]
scheme = "other"
from = ["axi_rst_n"]
modes = ["func"]
reason = "asynchronous AXI reset pin, sampled as a level by the two-flop synchronizer in ipt_reset_sync, whose output ANDed with the pin clears the AXI front end: assertion reaches the front end at the first edge that samples the pin low, and release comes only from the synchronizer, so the pin's rise is never sampled there; the pin must stay low across at least one axi_clk edge"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "in func mode scan_en holds every scan flop on its functional input, so scan_in reaches no register's data; every bench run drives noise on scan_in"

# AXI4-Lite inputs that the bridge ignores
[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit and word-aligned, so address bits 1:0 are not decoded, and the interface ignores awprot and arprot"
