# Global and detailed routing
source [file dirname [info script]]/common.tcl
set ::clock_tree_built 0
read_stage 4_cts
source $flow_root/flow/floorplan/$level.tcl
set_parasitic_model
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Route on M2 up to the level's top layer
# M1 carries the cell rails, and the layer adjustment keeps room on the lower layers for pin access.
# In a partition the adjustment pushes routes up: with a quarter held back everywhere, M2 to M4
# carried 80% of the port's wire and M2 and M3 three quarters of the markers left after three
# detailed-routing iterations (run L-05), while M5 and M6 were 16% and 23% used. These values move a
# quarter of the M2 and M3 demand to M4, M5 and M6 at global route, with no overflow.
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
if {$level in $partitions} {
  set_global_routing_layer_adjustment M2 0.6
  set_global_routing_layer_adjustment M3 0.6
  set_global_routing_layer_adjustment M4 0.4
  set_global_routing_layer_adjustment M5 0.0
  set_global_routing_layer_adjustment M6 0.0
} else {
  set_global_routing_layer_adjustment M2-$max_layer 0.25
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
}

# Let the global router cross the partitions on M7
# The router takes a top layer with a blocked layer under it as blocked over a macro, so the top would
# reach no partition pin over another partition. M8 joins the range with no capacity, so no route is
# put on it, and the detailed router is held to M7 again below.
if {$level eq "bonefish_ipt"} {
  set_routing_layers -signal M2-M8 -clock M4-M8
  set_global_routing_layer_adjustment M8 1.0
}

# Give the top all of M7
# Over a partition M7 carries only routes that cross it, with no pin to reach, and with a quarter held
# back a gcell column over a port takes three routes where the congestion broadcast to the four ports
# stacks four (run G-04).
if {$level eq "bonefish_ipt"} {
  set_global_routing_layer_adjustment M7 0.0
}
# Run the level's own step ahead of pin access, where its floorplan file defines one
# The detailed router reads the design once, at pin access, so a layer bar set later never reaches it.
if {[info procs level_before_pin_access] ne ""} {
  level_before_pin_access
}
pin_access
global_route -congestion_report_file $out/5_congestion.rpt -verbose

# Repair with global-route parasitics
# The margins cover the rise in slew and load from global-route estimates to extraction: 10% unless
# the level's floorplan file sets others.
foreach name {slew_margin cap_margin} {
  if {![info exists $name]} {
    set $name 10
  }
}
estimate_parasitics -global_routing
read_constraints_on_tree {estimate_parasitics -global_routing}

# Split the port's nets of more than 64 loads
# On L-60 a BUFx24 from placement drove 92 loads of one lookup response bit over 40 um (86 fF). Its far
# pins saw 266 ps of slew and 88 ps of wire delay, and they set the port's worst setup path (-26.7 ps).
if {$level eq "ipt_port"} {
  set_max_fanout 64 [current_design]
}
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 $test_controls
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_congestion_repair.rpt

# Repair setup with the level's margin, none unless its floorplan file sets one
if {![info exists setup_margin]} {
  set setup_margin 0
}
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
unset_case_analysis $test_controls

# Repair hold with plain buffers
# The kit's HB delay cells stay barred here, since one HB4xp67 (227 ps) on a net that also feeds the
# flow hash took the port from -5.6 to -143 ps (run L-05). What is left after the tree is small.
repair_timing -hold -hold_margin $hold_margin -verbose
set_case_analysis 0 $test_controls

# Repair setup again, keeping the hold buffers
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_congestion_timing.rpt

# Repair what legalization moved
# Legalizing the repairs moved cells up to 28 um among the route table's dense edge pins, which left an
# INVx1 on a long wire and the output paths 60 ps worse than repaired. A second, smaller round settles.
estimate_parasitics -global_routing
unset_case_analysis $test_controls
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 $test_controls
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_congestion_final.rpt

# Report timing at global route
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner_name [string tolower $corners] {
  puts "Corner $corner_name"
  report_checks -corner $corner_name -path_delay max -format end -digits 1
  report_checks -corner $corner_name -path_delay min -format end -digits 1
}
report_checks -path_delay max -group_path_count 5 -format end -digits 1
write_db $out/5_1_grt.odb

# Repair antennas on the global routes
repair_antennas -iterations 5 -ratio_margin 20

# Fill the rows with decaps and fillers of each threshold voltage
# Fill goes in ahead of detailed routing, so the router sees it. Fill closes the gaps that a level's
# placement padding keeps, so the padding is dropped first, or the placement check fails on them.
set_placement_padding -global -left 0 -right 0
set fill_masters {}
foreach vt {R L SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_placement

# Run the level's own step ahead of detailed routing, where its floorplan file defines one
if {[info procs level_before_detail_route] ne ""} {
  level_before_detail_route
}

# Route in detail
# The port stops after iteration 20, the 21st, since the router counts from 0. With the tree's spacing
# rule on its gated clock nets, its first three iterations each rerouted the whole block and took 32,
# 57 and 45 minutes on eight threads (run L-09), so it was stopped after six with markers left (run
# L-15). The cap keeps a slow run to a machine session.
set route_iterations [dict get {ipt_port 20 ipt_rtab 64 bonefish_ipt 64} $level]
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
# The marker file is written after every iteration, so that a slow run shows where its markers lie.
detailed_route -output_drc $out/5_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $route_iterations -verbose 1

# Repair antennas left after detailed routing
if {[check_antennas -report_file $out/5_antenna.rpt] > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_route -output_drc $out/5_route_drc.rpt \
    -droute_end_iter $route_iterations -verbose 1
  check_antennas -report_file $out/5_antenna.rpt
}

write_db $out/5_route.odb
