# Tile ECO edits

# Route iterations and margins
# The tile's ECO routes again every signal net that reached M8, and clocks late port registers earlier
# by their extracted arrivals. Extraction is close to sign-off, so its margins are small.
set eco_route_iterations 10
set eco_setup_margin 10
set eco_hold_margin 10

proc level_eco_edits {} {
  set block [ord::get_db_block]
  set nets [dict create]

  # Take up every signal wire on M8
  # Given M2 to M7, the route stage's detailed router still put short pieces of 15 to 30 nets on M8
  # (runs L-18 to L-21, L-27), and one of them broke M8.S.5. It reads the design and its layers once, at
  # the pin access ahead of the global route, which needs M8 in its range to reach partition pins. These
  # nets are routed again here, in a session whose router starts with M2 to M7.
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    # Opcodes 4 and 5 are wire points, 12 ends the wire.
    while {[set opcode [$decoder next]] != 12} {
      if {$opcode in {4 5} && [[$decoder getLayer] getName] eq "M8"} {
        dict set nets [$net getName] 1
        break
      }
    }
  }
  puts "ECO: [dict size $nets] signal nets with wire on M8"

  # Clock late port registers earlier, on the extracted arrivals
  set ::balance_nets {}
  move_late_port_registers
  foreach name $::balance_nets {
    dict set nets $name 1
  }
  return [dict keys $nets]
}

# Clock late port registers earlier
# After routing, the congestion registers at the top of the arm and the register-bus requests came 40 to
# 64 ps after the mean at SS (run L-27), against 50 allowed, where the estimates had them on time. The
# mean here is the one that sign-off and the SDC take: every register of the level, midway between early
# and late latency, at the slow corner. A port register more than 30 ps after it moves to the nearest
# leaf within 40 um whose ungated registers clock within 10 ps of the mean, and a leaf takes at most six.
# Behind a clock gate, the gate's clock pin moves instead, so that the gating stays. Moving to the input
# net of the leaf's buffer was tried first on L-27, and took up whole upper nets of the tree. This rule
# moved none of L-27's 91 late port registers, because the leaves near them are all late.
proc move_late_port_registers {} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set totals [dict create]
  dict for {pin corners} $latencies {
    dict for {corner time} $corners {
      dict lappend totals $corner $time
    }
  }
  set mean 0.0
  dict for {corner times} $totals {
    set corner_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$corner_mean > $mean} {
      set mean $corner_mean
      set slow $corner
    }
  }
  set arrival [dict create]
  dict for {pin corners} $latencies {
    dict set arrival [sta::get_full_name $pin] [dict get $corners $slow]
  }
  set mean [sta::time_sta_ui $mean]

  # Take the registers on port paths as sign-off does, through any logic
  set data_inputs [delete_from_list [all_inputs] [get_ports {clk axi_clk}]]
  set port_path [dict create]
  set ends [sta::get_fanout -from $data_inputs -endpoints_only -flat -only_cells]
  set starts [sta::get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]
  foreach instance [concat $ends $starts] {
    dict set port_path [sta::get_full_name $instance]/CLK 1
  }

  # Note each ungated register's leaf net, place and arrival
  set leaves {}
  dict for {full_name time} $arrival {
    set iterm [sta::sta_to_db_pin [get_pins $full_name]]
    if {$iterm eq "NULL" || [behind_gate $iterm]} continue
    lassign [$iterm getAvgXY] found x y
    lappend leaves [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$iterm getNet] \
      [sta::time_sta_ui $time]]
  }

  # Move each late register, or its clock gate, to the nearest leaf that lands it near the mean
  # A gate's registers keep the delay from the gate's clock pin to theirs, so the gate looks for a leaf
  # that much earlier.
  set moved [dict create]
  set taken [dict create]
  set late_count 0
  set hops 0
  foreach full_name [dict keys $port_path] {
    if {![dict exists $arrival $full_name]} continue
    set register_arrival [sta::time_sta_ui [dict get $arrival $full_name]]
    if {$register_arrival - $mean <= 30.0} continue
    incr late_count
    set clock_pin [sta::sta_to_db_pin [get_pins $full_name]]
    set lead 0.0
    if {[behind_gate $clock_pin]} {
      set gate [gate_of $clock_pin]
      if {$gate eq ""} continue
      set lead [expr {[get_property [get_pins $full_name] arrival_max_rise]
        - [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]}]
      set clock_pin [$gate findITerm CLK]
    }
    set key [[$clock_pin getInst] getName]
    if {[dict exists $moved $key]} continue
    set target [expr {$mean - $lead}]
    lassign [$clock_pin getAvgXY] found x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set best ""
    set best_distance 40.0
    foreach leaf $leaves {
      lassign $leaf leaf_x leaf_y net time
      if {abs($time - $target) > 10.0 || $net eq [$clock_pin getNet]} continue
      if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 6} continue
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} continue
    lappend ::balance_nets [[$clock_pin getNet] getName] [$best getName]
    $clock_pin disconnect
    $clock_pin connect $best
    dict set moved $key 1
    dict incr taken [$best getName]
    incr hops
  }
  puts [format "Clock: %d late port registers, %d registers or clock gates moved to leaves near the mean, mean %.1f ps at %s" \
    $late_count $hops $mean $slow]
}

# Clock gate that drives a clock pin through buffers
proc gate_of {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

