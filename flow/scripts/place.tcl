# Global placement
source [file dirname [info script]]/common.tcl
read_stage 2_pdn
source $flow_root/flow/floorplan/$level.tcl
set_parasitic_model
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# Spread cells with pins held, then place a partition's pins by connectivity
# A level's floorplan file may set its own density and a padding in sites right of each cell.
if {![info exists place_density]} {
  set place_density [expr {$utilization_target + 0.10}]
}
set padding [expr {[info exists place_padding] ? [list -pad_right $place_padding] : {}}]
if {$repin_after_placement} {
  global_placement -skip_io -density $place_density {*}$padding
  constrain_pin_sides $pin_sides
  lassign $pin_layers hor_layer ver_layer
  place_pins -hor_layers $hor_layer -ver_layers $ver_layer -min_distance 2 -min_distance_in_tracks
}

# Place timing-driven
global_placement -timing_driven -routability_driven -density $place_density {*}$padding

# Report placed timing
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $out/3_1_gplace.odb
