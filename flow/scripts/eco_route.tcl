# ECO detailed route
source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
read_stage [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "5_3_eco_edit"}]
source $flow_root/flow/floorplan/$level.tcl
if {[file exists $flow_root/flow/eco/$level.tcl]} {
  source $flow_root/flow/eco/$level.tcl
}
set block [ord::get_db_block]

# Take up the named nets: those of pins that had no access point, or those of the last markers
set take_up $::env(ECO_TAKE_UP)
if {[info exists ::env(ECO_TAKE_UP_FILE)]} {
  set channel [open $::env(ECO_TAKE_UP_FILE)]
  set take_up [split [string trim [read $channel]] \n]
  close $channel
}
foreach name $take_up {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    error "ECO: no net $name to take up"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ECO: $name taken up"
}

# Route the taken-up nets around the kept wiring
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set result [expr {[info exists ::env(ECO_RESULT)] ? $::env(ECO_RESULT) : "5_3_eco"}]
detailed_route -output_drc $out/${result}_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $eco_route_iterations -verbose 1
if {[check_antennas -report_file $out/${result}_antenna.rpt] > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_route -output_drc $out/${result}_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
  check_antennas -report_file $out/${result}_antenna.rpt
}

write_db $out/${result}.odb
