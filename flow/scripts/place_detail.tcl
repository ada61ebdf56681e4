# Repair and legalization
source [file dirname [info script]]/common.tcl
read_stage 3_2_stitch
source $flow_root/flow/floorplan/$level.tcl
set_parasitic_model
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# Buffer the ports, then repair slew, capacitance and fanout
# The functional constraints hold scan_en and test_mode at 0, so repair_design would leave their
# nets, which reach every scan flop and clock gate, unbuffered. Lift the case analysis for the
# repair and restore it for the reports.
estimate_parasitics -placement
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 $test_controls

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
puts "Placement: legal"

# Report placed timing
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {slew capacitance fanout}

write_db $out/3_place.odb
write_def $out/3_place.def
