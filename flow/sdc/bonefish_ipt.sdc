# Tile constraints

# Select the mode
if {![info exists ::mode]} {
  set ::mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}

# Core clock
set clk_period [expr {$::mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $clk_period [get_ports clk]

# AXI clock
# The switch divides axi_clk from clk with rising edges aligned, so both clocks start at 0 and the
# bridge's crossings are timed as ordinary single-cycle paths.
set axi_period [expr {$::mode eq "shift" ? 10000 : 2000}]
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports axi_clk]

# Uncertainty and propagation
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold test controls
if {$::mode eq "shift"} {
  # Shift mode selects the scan path of every flop and opens every clock gate.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode holds every SRAM enable low.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional mode runs with the scan path deselected.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode runs with test_mode low, so the SRAM enables follow the logic.
  set_case_analysis 0 [get_ports test_mode]
}

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive inputs and load outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Link receive and credit return
set ports [get_ports lnk*_rx_*]
set_input_delay {*}$core -max 450 $ports
set_input_delay {*}$core -min 0 $ports
set ports [get_ports lnk*_cr_*]
set_output_delay {*}$core -max 400 $ports
set_output_delay {*}$core -min 0 $ports

# Row bus and crossbar credits
set ports [get_ports rb*_*]
set_output_delay {*}$core -max 550 $ports
set_output_delay {*}$core -min 0 $ports
set ports [get_ports xb*_cr_*]
set_input_delay {*}$core -max 500 $ports
set_input_delay {*}$core -min 0 $ports

# Egress congestion
set ports [get_ports egr_*]
set_input_delay {*}$core -max 500 $ports
set_input_delay {*}$core -min 0 $ports

# AXI4-Lite
set ports [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi -max 900 $ports
set_input_delay {*}$axi -min 0 $ports
set ports [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi -max 900 $ports
set_output_delay {*}$axi -min 0 $ports

# Test controls
set ports [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 500 $ports
set_input_delay {*}$core -min 0 $ports

# Scan chains
# Chains 0 to 10 hold clk flops and chain 11 the axi_clk flops.
set axi_scan_in [get_ports {scan_in[11]}]
set axi_scan_out [get_ports {scan_out[11]}]
set ports [delete_from_list [get_ports scan_in*] $axi_scan_in]
set_input_delay {*}$core -max 500 $ports
set_input_delay {*}$core -min 0 $ports
# In func mode nothing reads scan_out, so its budget shrinks to 100 ps there. A chain that ends in a
# partition crosses about 300 um of the tile to reach its pin, and 500 ps left it 60 ps short.
set scan_out_delay [expr {$::mode eq "shift" ? 500 : 100}]
set ports [delete_from_list [get_ports scan_out*] $axi_scan_out]
set_output_delay {*}$core -max $scan_out_delay $ports
set_output_delay {*}$core -min 0 $ports
set_input_delay {*}$axi -max 500 $axi_scan_in
set_input_delay {*}$axi -min 0 $axi_scan_in
set_output_delay {*}$axi -max $scan_out_delay $axi_scan_out
set_output_delay {*}$axi -min 0 $axi_scan_out

# Scan hops outside shift mode
if {$::mode eq "func"} {
  # Skip setup from scan_in in functional mode, because scan_en holds every scan flop on its
  # functional input there, so no value from scan_in reaches a register. The equivalence checks
  # compare the layout with the RTL at scan_en = 0.
  set_false_path -setup -from [get_ports scan_in*]
}

# Asynchronous resets
# Bound rst_n to one core cycle from pin to its synchronizer, because the reset is asynchronous to clk.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# Skip hold on rst_n, because the two-flop synchronizer resolves any arrival.
set_false_path -hold -from [get_ports rst_n]
# Bound axi_rst_n to one core cycle from pin to its synchronizer and to the AXI front end, because the
# reset is asynchronous to axi_clk. The pin also clears the front end directly, so that it stops at the
# first edge that samples the pin low, while the synchronizer holds it until the release.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports axi_rst_n]
# Skip hold on axi_rst_n, because the two-flop synchronizer resolves any arrival, and an early or late
# assertion at the front end only moves its first cleared edge by one.
set_false_path -hold -from [get_ports axi_rst_n]
