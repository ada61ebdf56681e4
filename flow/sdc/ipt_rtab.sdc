# Route-table partition constraints

# Select the mode
if {![info exists ::mode]} {
  set ::mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
if {![info exists ::views]} {
  set ::views [expr {[info exists ::env(SDC_VIEWS)] ? $::env(SDC_VIEWS) : 0}]
}

# Core clock
set clk_period [expr {$::mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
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

# Derate the table SRAMs by 10%, because the kit gives them a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
# Derate the table SRAMs late by 10% for the same reason.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drive inputs and load outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports clk]]
if {!$::views} {
  # Drive the clock port only outside view writing, because write_timing_model adds the driver's
  # delay to every arc.
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

# Port budgets from the budget file
source /opt/signoff/sdc.tcl
source flow/budgets.tcl
set outside [at_mean_arrival clk]

# Lookup requests and responses of the four ports
set ports [get_ports lkq*]
set_input_delay {*}$outside -max [port_budget lkq in] $ports
set_input_delay {*}$outside -min [port_min_budget ipt_rtab lkq] $ports
set ports [get_ports lkr*]
set_output_delay {*}$outside -max [port_budget lkr out] $ports
set_output_delay {*}$outside -min $budget(min) $ports

# Feedback records and credits
set ports [get_ports {fbk*_valid fbk*_record*}]
set_input_delay {*}$outside -max [port_budget fbk in] $ports
set_input_delay {*}$outside -min [port_min_budget ipt_rtab fbk] $ports
set ports [get_ports fbk*_credit]
set_output_delay {*}$outside -max [port_budget fbk_credit out] $ports
set_output_delay {*}$outside -min $budget(min) $ports

# Register bus
set ports [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -max [port_budget cfg in] $ports
set_input_delay {*}$outside -min [port_min_budget ipt_rtab cfg] $ports
set ports [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$outside -max [port_budget cfg out] $ports
set_output_delay {*}$outside -min $budget(min) $ports

# Reset and test controls
set ports [get_ports rst_n]
set_input_delay {*}$outside -max [port_budget rst in] $ports
set_input_delay {*}$outside -min $budget(min) $ports
set ports [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max [port_budget test in] $ports
set_input_delay {*}$outside -min $budget(min) $ports

# Scan chains
set ports [get_ports scan_in*]
set_input_delay {*}$outside -max [port_budget scan in] $ports
set_input_delay {*}$outside -min [port_min_budget ipt_rtab scan] $ports
set ports [get_ports scan_out*]
set_output_delay {*}$outside -max [port_budget scan out] $ports
set_output_delay {*}$outside -min $budget(min) $ports
