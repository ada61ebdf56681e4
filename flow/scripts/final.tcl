# Final views
source [file dirname [info script]]/common.tcl
set ::clock_tree_built 0
read_stage 5_3_eco
source $flow_root/flow/floorplan/$level.tcl
set_propagated_clock [all_clocks]

global_connect
check_placement -verbose
puts "Placement: legal"

# Write the views
# They are written ahead of extraction, which drops the router's patches from the database.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_pg.v

# Extract parasitics and read them at every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
set read_parasitics {
  foreach corner_name [string tolower $corners] {
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner_name] : {}}] $out/6_final.spef
  }
}
eval $read_parasitics
read_constraints_on_tree $read_parasitics

# Report timing on extracted parasitics
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner_name [string tolower $corners] {
  puts "Corner $corner_name"
  report_checks -corner $corner_name -path_delay max -format end -digits 1
  report_checks -corner $corner_name -path_delay min -format end -digits 1
}
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 1
report_design_area
