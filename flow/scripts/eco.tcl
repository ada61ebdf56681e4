# Routed-database ECO
source [file dirname [info script]]/common.tcl
set ::clock_tree_built 0
read_stage 5_route
source $flow_root/flow/floorplan/$level.tcl
if {[file exists $flow_root/flow/eco/$level.tcl]} {
  source $flow_root/flow/eco/$level.tcl
}
set_parasitic_model
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Keep the routing of a level without an ECO
# A level takes part when its floorplan file sets eco_route_iterations.
if {![info exists eco_route_iterations]} {
  puts "ECO: none for $level, routing kept"
  write_db $out/5_3_eco.odb
  exit
}

# Extract the routed database in a session of its own and read its parasitics
set ::env(EXTRACT_STAGE) 5_route
exec openroad -no_init -no_splash -exit [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr
set read_parasitics {
  foreach corner_name [string tolower $corners] {
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner_name] : {}}] $out/5_route.spef
  }
}
eval $read_parasitics
read_constraints_on_tree $read_parasitics

# Report the extracted timing and slew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# Nets named by the detailed router's last markers
# Power nets are never rerouted, and a marker between a power net and a signal net names the signal.
# The report writes a name as the database keeps it, with a bus index's brackets escaped.
proc marker_nets {report} {
  set names {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS} && $name ni $names} {
        lappend names $name
      }
    }
  }
  close $channel
  return $names
}
set marker_nets [dict create]
foreach name [marker_nets $out/5_route_drc.rpt] {
  dict set marker_nets $name 1
}
puts "ECO: [dict size $marker_nets] nets named in the router's last markers"

# Note every cell's master and place, and the nets on its pins
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Repair slew and load, then setup and hold, on the extracted parasitics
# The hold and slew repairs still add buffers, whose new nets carry no parasitics until they are routed.
foreach name {slew_margin cap_margin} {
  if {![info exists $name]} {
    set $name 10
  }
}
global_route -start_incremental

# Run the level's own edits first, where its floorplan file defines them
# They return the nets whose wires must be taken up, because a moved pin or a barred layer leaves the
# cells in place.
set edited_nets {}
if {[info procs level_eco_edits] ne ""} {
  set edited_nets [level_eco_edits]
}

# Use the level's ECO margins where it sets them
# Its other margins are for the estimates ahead of routing.
foreach name {setup_margin hold_margin} {
  if {[info exists eco_$name]} {
    set $name [set eco_$name]
  }
}
# Free the test controls for the slew repairs, since held at 0 they carry no slew
# On L-49 a hold buffer on the route table's scan-enable net drove 41 SE pins at 360 ps against 320,
# which the ECO's repair never saw.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 $test_controls
if {![info exists setup_margin]} {
  set setup_margin 0
}
# Repair setup by sizing alone
# A net that the repair makes here has no parasitics (EST-0027), so a clone or a new buffer looks free.
# On L-60 the repair cloned the loads of an x1 scan register seven times, expected +10.1 ps, and the
# routed result read -26.7 ps with the register driving 17.4 fF.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_gate_cloning -skip_buffering \
  -repair_tns 100 -verbose
unset_case_analysis $test_controls
repair_timing -hold -hold_margin $hold_margin -verbose

# Repair the slew of nets that took hold buffers
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 $test_controls

# Legalize only the new and resized cells
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}

detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# Route again every net on a cell that is new, resized, moved or removed, and every marker net
# A swap to another threshold voltage keeps the cell's pins, so its nets, clock nets among them, keep
# their wires.
set reroute $marker_nets
foreach name $edited_nets {
  dict set reroute $name 1
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    regsub {_ASAP7_75t_(R|L|SL)$} $master "" old_cell
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] "" new_cell
    if {$old_cell eq $new_cell && $location eq [$inst getLocation]} continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] 1
    }
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] ne "NULL"} continue
  incr changed
  foreach net_name [lindex [dict get $before $name] 2] {
    dict set reroute $net_name 1
  }
}
set destroyed 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} continue
  set net_wire [$net getWire]
  if {$net_wire ne "NULL"} {
    odb::dbWire_destroy $net_wire
    incr destroyed
  }
}
puts "ECO: $changed cells new, resized, moved or removed; $destroyed nets' wires taken up"

# Global routes for the changed nets, with the route stage's layers and adjustments
# The top's range takes in M8 with no capacity, as in the route stage, because without it the router
# takes M7 as blocked over every partition and a net that crosses one has no route. The detailed router
# is held to the level's layers again below.
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
if {$level in $partitions} {
  set_global_routing_layer_adjustment M2 0.6
  set_global_routing_layer_adjustment M3 0.6
  set_global_routing_layer_adjustment M4 0.4
  set_global_routing_layer_adjustment M5 0.0
  set_global_routing_layer_adjustment M6 0.0
} else {
  set_routing_layers -signal M2-M8 -clock M4-M8
  set_global_routing_layer_adjustment M2-$max_layer 0.25
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  set_global_routing_layer_adjustment M7 0.0
  set_global_routing_layer_adjustment M8 1.0
}
global_route -end_incremental -congestion_report_file $out/5_3_eco_congestion.rpt
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# Fill the rows again, as the route stage does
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

# Route the taken-up nets in detail, in a session of its own
# The router can stop with DRT-1231 on a pin that has no access point past the kept wires of an
# untouched net (the port on the direct-fill RTL, at an SE pin). The net so named is then taken up as
# well and the route starts again from the edited database in a new session, because a second
# detailed_route in the session that stopped left 232 markers that no iteration cleared (run L-47).
write_db $out/5_3_eco_edit.odb
set take_up {}
for {set attempt 0} {1} {incr attempt} {
  set log_start [file size $::env(STAGE_LOG)]
  set ::env(ECO_TAKE_UP) $take_up
  if {![catch {exec openroad -no_init -no_splash -exit [file dirname [info script]]/eco_route.tcl \
      >@ stdout 2>@ stderr} message]} {
    break
  }
  set channel [open $::env(STAGE_LOG)]
  seek $channel $log_start
  set text [read $channel]
  close $channel
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$attempt >= 3 || [llength $pins] == 0} {
    error "ECO: the detailed route failed: $message"
  }
  foreach {match pin_name} $pins {
    set inst_name [file dirname $pin_name]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "ECO: no instance $inst_name for pin $pin_name"
    }
    set name [[$inst findITerm [file tail $pin_name]] getNet]
    set name [$name getName]
    if {$name in $take_up} {
      error "ECO: the router stopped on DRT-1231 at $pin_name again, with its net taken up"
    }
    lappend take_up $name
    puts "ECO: $name will be taken up for $pin_name, which had no access point"
  }
}

# Take up the nets of the last markers and route them again, in two more sessions at most
# A marker between a kept wire and a rerouted one leaves the kept wire fixed for the router, as in the
# ECO test on a copy of L-47's database: its last 8 markers were one rerouted net shorted against a
# port's edge and the kept wire of a port pin's net. A pass is kept only when it leaves fewer markers,
# and one that stops is dropped, so sign-off's routing check judges the best route.
proc marker_count {report} {
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}
set markers [marker_count $out/5_3_eco_drc.rpt]
for {set pass 1} {$pass <= 2 && $markers > 0} {incr pass} {
  set names [marker_nets $out/5_3_eco_drc.rpt]
  if {[llength $names] == 0} {
    puts "ECO: $markers markers name no signal net, no marker pass"
    break
  }
  puts "ECO: marker pass $pass takes up [llength $names] nets for $markers markers"
  set channel [open $out/5_3_eco_take_up.txt w]
  puts $channel [join $names \n]
  close $channel
  set ::env(ECO_START) 5_3_eco
  set ::env(ECO_RESULT) 5_3_eco_pass
  set ::env(ECO_TAKE_UP_FILE) $out/5_3_eco_take_up.txt
  if {[catch {exec openroad -no_init -no_splash -exit [file dirname [info script]]/eco_route.tcl \
      >@ stdout 2>@ stderr} message]} {
    puts "ECO: marker pass $pass stopped and is dropped: $message"
    break
  }
  set pass_markers [marker_count $out/5_3_eco_pass_drc.rpt]
  if {$pass_markers >= $markers} {
    puts "ECO: marker pass $pass left $pass_markers markers against $markers and is dropped"
    break
  }
  puts "ECO: marker pass $pass left $pass_markers markers against $markers"
  foreach suffix {.odb _drc.rpt _antenna.rpt} {
    file rename -force $out/5_3_eco_pass$suffix $out/5_3_eco$suffix
  }
  set markers $pass_markers
}
puts "ECO: $markers markers left"
