# Tile ECO edits

# Route iterations and margins
# The tile's ECO trims the partitions' clock chains to their aims and clocks late port registers
# earlier, both on the extracted arrivals, and routes again every signal net that reached M8.
# Extraction is close to sign-off, so its margins are small. After 10 iterations the router left one
# M4 spacing marker on L-32, so it gets 20.
set eco_route_iterations 20
set eco_setup_margin 10
set eco_hold_margin 10

# Give the global router the top's range before its incremental routes start
# The stage sets M2 to M8, with M8 at no capacity, ahead of the end of the incremental routes, and
# FastRoute aborted in layer assignment when the range changed between their start and end (L-32).
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0

proc level_eco_edits {} {
  set block [ord::get_db_block]
  set nets [dict create]

  # Trim the partitions' clock chains first, while every net still has its extracted parasitics
  foreach name [trim_partition_clocks] {
    dict set nets $name 1
  }

  # Keep M7 off the partitions' side edges
  # The lookup responses run up the ports' right edges, and the ECO's router took M7 just inside an
  # edge and dropped to M6 there, so the via's M6 pad lay in the port's obstruction (3 markers on L-50,
  # 4 on L-55). A strip of M7 blockage from 0.3 um inside each side edge to 0.1 um outside keeps those
  # vias out. On L-50's routed tile the ECO left 16 markers at the ports' right edges without the strip
  # (L-58) and none with it (L-57).
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set strips {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::partitions} continue
    set box [$inst getBBox]
    foreach edge_x [list [$box xMin] [$box xMax]] {
      odb::dbObstruction_create $block $m7 [expr {$edge_x - [ord::microns_to_dbu 0.3]}] [$box yMin] \
        [expr {$edge_x + [ord::microns_to_dbu 0.1]}] [$box yMax]
      lappend strips [list [expr {$edge_x - [ord::microns_to_dbu 0.4]}] [$box yMin] \
        [expr {$edge_x + [ord::microns_to_dbu 0.2]}] [$box yMax]]
    }
  }
  if {[llength $strips] == 0} {
    error "ECO: no partition found for the M7 edge strips"
  }
  puts "ECO: [llength $strips] M7 strips at the partitions' side edges"

  # Take up every signal wire on M8, and every M7 wire in or beside a strip
  # Given M2 to M7, the route stage's detailed router still put short pieces of 15 to 30 nets on M8
  # (runs L-18 to L-21, L-27), and one of them broke M8.S.5. It reads the design and its layers once, at
  # the pin access ahead of the global route, which needs M8 in its range to reach partition pins. These
  # nets are routed again here, in a session whose router starts with M2 to M7. The route stage also
  # runs M7 wires along the partitions' edges, and on L-62 the ECO's router left 9 markers on four
  # such wires that it kept, at and beside the new strips, so nets with an M7 point within 0.1 um of a
  # strip are routed again too.
  set decoder [odb::dbWireDecoder]
  set high 0
  set beside 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    # Opcodes 4 and 5 are wire points, 12 ends the wire.
    while {[set opcode [$decoder next]] != 12} {
      if {$opcode ni {4 5}} continue
      set layer [[$decoder getLayer] getName]
      if {$layer eq "M8"} {
        dict set nets [$net getName] 1
        incr high
        break
      }
      if {$layer ne "M7"} continue
      lassign [$decoder getPoint] x y
      set found 0
      foreach strip $strips {
        lassign $strip x_low y_low x_high y_high
        if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
          set found 1
          break
        }
      }
      if {$found} {
        dict set nets [$net getName] 1
        incr beside
        break
      }
    }
  }
  puts "ECO: $high signal nets with wire on M8, $beside with M7 wire at a strip"

  # Clock late port registers earlier, on the extracted arrivals
  set ::balance_nets {}
  refeed_late_drivers
  balance_port_registers {} {}
  pad_partition_capture_hold
  pad_partition_input_hold
  foreach name $::balance_nets {
    dict set nets $name 1
  }
  return [dict keys $nets]
}

# Trim each partition's clock chain to its aim on the extracted parasitics
# The tree stage lands each partition's register mean at its aim (partition_clock_offset) on the
# placement estimate, but extraction moves that landing by a different amount in each build, with the
# tree net that the chain hangs on: by -18.9 to +24.0 ps on L-75's route stage. Here the buffers between
# the chain's first buffer and the partition's clock pin are built again, from none to four BUFx4 with
# the last two sized, and the build that lands the registers' mean nearest the aim is kept. The pin's
# driver is BUFx6f to BUFx12f, so that the slew at the pin, which moves the partition's registers, stays
# within a few picoseconds of the routed chains' whose landings set the aims. The chain's first buffer
# and the tree net that feeds it stay as routed, so the tree's other loads keep their wires. Each build
# is timed with the tree net's extracted parasitics and none on the chain's own nets, which lie within
# a few microns of the pin, so the routed chain, built again and timed so, gives the bias of each such
# net. A chain already within 1.5 ps of its aim is kept as routed.
set ::clock_pin_cells [lmap size {6f 8 10 12 12f} {string cat BUFx $size _ASAP7_75t_L}]
set ::clock_ahead_cells [lmap size {2 3 4 4f 5 6f 8 10 12} {string cat BUFx $size _ASAP7_75t_L}]
proc trim_partition_clocks {} {
  set block [ord::get_db_block]
  set nets {}
  set top [top_register_mean]
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name ni $::partitions} continue
    set name [$inst getName]
    if {![dict exists $::partition_clock_offset $name]} {
      error "ECO: no clock aim for $name in partition_clock_offset"
    }
    set channel [open $::env(FLOW_OUT)/$master_name/abstract/${master_name}_ss_clock.txt]
    set inside [string trim [read $channel]]
    close $channel
    set aim [expr {$top + [dict get $::partition_clock_offset $name]}]
    set clock_iterm [$inst findITerm clk]
    set clock_pin [get_pins $name/clk]
    set chain [clock_chain $inst]
    if {[llength $chain] == 0} {
      error "ECO: $name has no clock chain"
    }
    set landing [expr {[get_property $clock_pin arrival_max_rise] + $inside}]
    set routed_cells [lmap buffer $chain {[$buffer getMaster] getName}]
    if {abs($landing - $aim) <= 1.5} {
      puts [format "Clock: %s kept, registers at %.1f ps against an aim of %.1f ps, %d buffers" \
        $name $landing $aim [llength $chain]]
      continue
    }

    # Time the routed chain again without its nets' parasitics, for the bias of the builds below
    set head [lindex $chain end]
    set routed_length [expr {[llength $chain] - 1}]
    build_chain $inst $head $routed_length
    size_chain $inst [expr {$routed_length >= 1 ? [lindex $routed_cells 0] : ""}] \
      [expr {$routed_length >= 2 ? [lindex $routed_cells 1] : ""}]
    set net_bias [expr {($landing - [get_property $clock_pin arrival_max_rise] - $inside) / ($routed_length + 1)}]

    # Try every length and pair of sizes, then build the best again
    # The first buffer keeps its size unless no build lands within 3 ps, because a new size takes up
    # the tree net that feeds it.
    set head_cell [[$head getMaster] getName]
    set best [list inf 0 {} {} $head_cell]
    foreach first_cell [concat [list $head_cell] [lsearch -all -inline -exact -not $::clock_pin_cells $head_cell]] {
      if {[lindex $best 0] <= 3.0} break
      $head swapMaster [[ord::get_db] findMaster $first_cell]
      set shortest [expr {$first_cell in $::clock_pin_cells ? 0 : 1}]
      for {set length $shortest} {$length <= max(4, $routed_length)} {incr length} {
        build_chain $inst $head $length
        set pin_cells {{}}
        set ahead_cells {{}}
        if {$length >= 1} {
          set pin_cells $::clock_pin_cells
        }
        if {$length >= 2} {
          set ahead_cells $::clock_ahead_cells
        }
        foreach pin_cell $pin_cells {
          foreach ahead_cell $ahead_cells {
            size_chain $inst $pin_cell $ahead_cell
            set gap [expr {abs([get_property $clock_pin arrival_max_rise] + $inside + $net_bias * ($length + 1) - $aim)}]
            if {$gap < [lindex $best 0] - 0.05} {
              set best [list $gap $length $pin_cell $ahead_cell $first_cell]
            }
          }
        }
      }
    }
    lassign $best gap length pin_cell ahead_cell first_cell
    $head swapMaster [[ord::get_db] findMaster $first_cell]
    build_chain $inst $head $length
    size_chain $inst $pin_cell $ahead_cell
    if {$first_cell ne $head_cell} {
      lappend nets [[[$head findITerm A] getNet] getName]
    }
    set built [clock_chain $inst]
    foreach buffer $built {
      lappend nets [[[$buffer findITerm Y] getNet] getName]
    }
    puts [format "Clock: %s trimmed from %.1f to %.1f ps against an aim of %.1f ps, %d buffers (%s) for %d (%s), %+.1f ps of bias a net" \
      $name $landing [expr {[get_property $clock_pin arrival_max_rise] + $inside + $net_bias * ($length + 1)}] $aim \
      [llength $built] [join [lmap buffer $built {[$buffer getMaster] getName}] " "] \
      [llength $chain] [join $routed_cells " "] $net_bias]
    if {$gap > 10.0} {
      error [format "ECO: the trim leaves %s %.1f ps off its aim" $name $gap]
    }
  }
  return $nets
}

# Mean clock arrival at the top's own registers on clk, as the tree stage takes it
proc top_register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "ECO: no top register on clk"
  }
  return [expr {$total / $count}]
}

# Buffers of a partition's clock chain, the pin's driver first and the chain's first buffer last
proc clock_chain {inst} {
  set chain {}
  set net [[$inst findITerm clk] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    if {![string match "[$inst getName]_clk_delay_*" [$buffer getName]]} break
    lappend chain $buffer
    set net [[$buffer findITerm A] getNet]
  }
  return $chain
}

# Leave the given number of BUFx4 between a chain's first buffer and the partition's clock pin
# Buffers are taken out at the pin, and added there at the place where the tree stage put them.
proc build_chain {inst head length} {
  set block [ord::get_db_block]
  set clock_iterm [$inst findITerm clk]
  while {[lindex [clock_chain $inst] 0] ne $head} {
    set buffer [lindex [clock_chain $inst] 0]
    set input_net [[$buffer findITerm A] getNet]
    set output_net [$clock_iterm getNet]
    $clock_iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    $clock_iterm connect $input_net
  }

  # Give the first buffer a new output net, so that no build keeps the routed net's parasitics
  # A load connected to a net that has extracted parasitics is left out of them.
  set head_output [$head findITerm Y]
  set old_net [$head_output getNet]
  set index 0
  while {[$block findNet [$inst getName]_clk_delay_eco_net_$index] ne "NULL"} {
    incr index
  }
  set new_net [odb::dbNet_create $block [$inst getName]_clk_delay_eco_net_$index]
  $new_net setSigType CLOCK
  $head_output disconnect
  $clock_iterm disconnect
  $head_output connect $new_net
  $clock_iterm connect $new_net
  if {[llength [$old_net getITerms]] > 0 || [llength [$old_net getBTerms]] > 0} {
    error "ECO: the output net of [$head getName] feeds more than the chain"
  }
  odb::dbNet_destroy $old_net
  lassign [$clock_iterm getAvgXY] found pin_x pin_y
  set location [list [expr {[ord::dbu_to_microns $pin_x] - 2.0}] [ord::dbu_to_microns $pin_y]]
  for {set step 0} {$step < $length} {incr step} {
    set index 0
    while {[$block findInst [$inst getName]_clk_delay_eco_$index] ne "NULL"} {
      incr index
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$inst getName]/clk] -location $location \
      -buffer_name [$inst getName]_clk_delay_eco_$index -net_name [$inst getName]_clk_delay_eco_$index
  }
}

# Size the pin's driver and the buffer ahead of it, where the chain has them below its first buffer
proc size_chain {inst pin_cell ahead_cell} {
  set chain [clock_chain $inst]
  if {$pin_cell ne ""} {
    [lindex $chain 0] swapMaster [[ord::get_db] findMaster $pin_cell]
  }
  if {$ahead_cell ne ""} {
    [lindex $chain 1] swapMaster [[ord::get_db] findMaster $ahead_cell]
  }
}

# Feed late clock leaves from an earlier point of the ungated tree
# Row-bus 0's destination registers stand at the bottom-left corner on split buffers fed over about
# 100 um from their level-4 buffer, and after routing they clocked 53 to 59 ps after sign-off's mean
# (run L-32), where the tree stage's estimate had them within 34 ps. No on-time leaf lies within 40 um
# of them, and neither resizing the split buffers nor their parents moved them by more than 1 ps (trial
# on L-32's routed tile). The ungated clock nets there are the tree builder's delay chains, 120 to
# 260 ps earlier. So a buffer whose latest port register clocks more than 40 ps after the mean takes its
# input from the latest ungated clock net within 40 um that is at least 20 ps early enough, through
# BUFx4 delay buffers beside it, added one at a time until its input arrives within 5 ps of the time
# that puts its latest port register 10 ps after the mean. No port register below it may then clock
# more than 25 ps ahead of the mean. A net that feeds a partition's clock-pin chain is no tap. Arrivals
# are read once from the extracted parasitics, and each chain is timed from its tap, whose net is then
# unextracted and so reads up to a few ps early.
proc refeed_late_drivers {} {
  set block [ord::get_db_block]
  lassign [signoff_arrivals] mean arrival pins
  set port_pins [port_clock_pins $pins]

  # Ungated clock buffers, by a walk down from the clock port through buffers only
  # The partitions' clock-pin chains are left out, since their delay matches the partitions to the top.
  set taps {}
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set inst [$sink getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match *_clk_delay_* [$inst getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} continue
      set feeds_chain 0
      foreach load [[$output getNet] getITerms] {
        if {[string match *_clk_delay_* [[$load getInst] getName]]} {
          set feeds_chain 1
        }
      }
      lappend nets [$output getNet]
      if {$feeds_chain} continue
      lassign [$inst getLocation] x y
      lappend taps [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
        [get_property [get_pins [timer_name [$inst getName]]/Y] arrival_max_rise]]
    }
  }

  # Drivers of late ungated port registers, with their port registers' offsets from the mean
  set drivers [dict create]
  dict for {name pin} $port_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[behind_gate $iterm]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    dict lappend drivers [[$driver getInst] getName] [expr {[dict get $arrival $name] - $mean}]
  }
  set fed 0
  set delays 0
  dict for {driver_name offsets} $drivers {
    set latest [tcl::mathfunc::max {*}$offsets]
    set earliest [tcl::mathfunc::min {*}$offsets]
    if {$latest <= 40.0} continue
    set inst [$block findInst $driver_name]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set shift [expr {$latest - 10.0}]
    if {$earliest - $shift < -25.0} continue
    set input_pin [get_pins [timer_name $driver_name]/A]
    set need [expr {[get_property $input_pin arrival_max_rise] - $shift}]
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set best ""
    set best_time -inf
    foreach tap $taps {
      lassign $tap tap_inst tap_x tap_y time
      if {$tap_inst eq $inst || abs($tap_x - $x) + abs($tap_y - $y) > 40.0} continue
      if {$time <= $need - 20.0 && $time > $best_time} {
        set best $tap_inst
        set best_time $time
      }
    }
    if {$best eq ""} {
      puts [format "Clock: no tap for %s, %d port registers from %+.1f to %+.1f ps" $driver_name \
        [llength $offsets] $earliest $latest]
      continue
    }
    set input [$inst findITerm A]
    set old_net [$input getNet]
    set tap_net [[$best findITerm Y] getNet]
    $input disconnect
    $input connect $tap_net
    lappend ::balance_nets [$old_net getName] [$tap_net getName]
    drop_unloaded_split $old_net
    set count 0
    while {[get_property $input_pin arrival_max_rise] < $need - 5.0 && $count < 12} {
      set net_name eco_refeed_net_${fed}_$count
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $input_pin -location [list $x $y] \
        -buffer_name eco_refeed_${fed}_$count -net_name $net_name
      incr count
    }
    lappend ::balance_nets [[$input getNet] getName]
    foreach net [$block getNets] {
      if {[string match eco_refeed_net_${fed}_* [$net getName]]} {
        lappend ::balance_nets [$net getName]
      }
    }
    puts [format "Clock: %s fed from %s (%.1f ps) through %d buffers, input at %.1f ps against %.1f, %d port registers from %+.1f to %+.1f ps" \
      $driver_name [$best getName] $best_time $count [get_property $input_pin arrival_max_rise] $need \
      [llength $offsets] $earliest $latest]
    incr fed
    incr delays $count
  }
  puts "Clock: $fed late drivers fed from earlier taps through $delays delay buffers"
}


# Pad hold on the top registers that capture partition outputs
# The port's timing view gave its row-bus outputs a clock-to-output 13.5 ps longer at FF than the flat
# netlist did (port 2's rbo_tail on L-32), so the tile passed hold at +3.9 ps and flat timing read
# -3.7 ps on port 2's row-bus outputs and -0.6 ps on port 1's. A register's data pin behind a partition
# output with less than 20 ps of hold slack and more than 100 ps of setup slack gets a BUFx2 ahead of
# it, up to three, until it has 20 ps. Only the data pins are padded, so the scan hops into these
# registers keep the common margin.
proc pad_partition_capture_hold {} {
  set block [ord::get_db_block]
  set outputs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::partitions} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [get_pins [timer_name [$inst getName]/[[$iterm getMTerm] getName]]]
      }
    }
  }
  set padded 0
  set buffers 0
  foreach cell [sta::get_fanout -from $outputs -endpoints_only -flat -only_cells] {
    set data_pin [get_pins -quiet [sta::get_full_name $cell]/D]
    if {$data_pin eq ""} continue
    set hold [get_property $data_pin slack_min]
    if {$hold >= 20.0 || [get_property $data_pin slack_max] < 100.0} continue
    set before $hold
    set db_pin [sta::sta_to_db_pin $data_pin]
    lassign [$db_pin getAvgXY] found x y
    lappend ::balance_nets [[$db_pin getNet] getName]
    set count 0
    while {$hold < 20.0 && $count < 3} {
      set name eco_hold_pad_${padded}_$count
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $data_pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
      set hold [get_property $data_pin slack_min]
      incr count
    }
    foreach net [$block getNets] {
      if {[string match eco_hold_pad_${padded}_* [$net getName]]} {
        lappend ::balance_nets [$net getName]
      }
    }
    puts [format "Hold: %s padded by %d buffers, %.1f to %.1f ps" [sta::get_full_name $data_pin] $count $before $hold]
    incr padded
    incr buffers $count
  }
  puts "Hold: $padded capture registers of partition outputs padded with $buffers buffers"
}

# Pad hold at the partitions' data inputs for the views' driving cell
# The partitions' views are written with a BUFx4 driving every input, and write_timing_model counts
# that cell into each input's arcs, so the tile reads hold at a partition input about 25 ps better than
# flat timing does. On L-78 port 0's link inputs read 18.9 to 32.1 ps of hold at FF through the view
# and -2.7 to +1.5 ps flat. A partition data input with less than 35 ps of hold and more than 100 ps of
# setup gets a BUFx2 ahead of it, up to three, until it has 35 ps.
proc pad_partition_input_hold {} {
  set block [ord::get_db_block]
  set padded 0
  set buffers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::partitions} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set mterm [[$iterm getMTerm] getName]
      if {$mterm in {clk scan_en test_mode}} continue
      set pin [get_pins [timer_name [$inst getName]/$mterm]]
      set hold [get_property $pin slack_min]
      if {$hold >= 35.0 || [get_property $pin slack_max] < 100.0} continue
      set before $hold
      lassign [$iterm getAvgXY] found x y
      lappend ::balance_nets [[$iterm getNet] getName]
      set count 0
      while {$hold < 35.0 && $count < 3} {
        set name eco_input_pad_${padded}_$count
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
        set hold [get_property $pin slack_min]
        incr count
      }
      foreach net [$block getNets] {
        if {[string match eco_input_pad_${padded}_* [$net getName]]} {
          lappend ::balance_nets [$net getName]
        }
      }
      puts [format "Hold: %s padded by %d buffers, %.1f to %.1f ps" [sta::get_full_name $pin] $count $before $hold]
      incr padded
      incr buffers $count
    }
  }
  puts "Hold: $padded partition inputs padded with $buffers buffers"
}
