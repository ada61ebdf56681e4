# Repair and legalization
source [file dirname [info script]]/common.tcl
read_stage 3_1_gplace
source $flow_root/flow/floorplan/$level.tcl
set_parasitic_model
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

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
