# Clock tree and timing repair
source [file dirname [info script]]/common.tcl
read_stage 3_place
source $flow_root/flow/floorplan/$level.tcl
set_parasitic_model
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, against 19 on M5 where the tree is routed.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets
# The tree builder would put them on a macro tree of their own, ahead of the registers they talk to.
# Each is hung beside the leaf buffer of the nearest register of its old net once the tree is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $sram_masters} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set nearest_distance inf
    foreach sink [$net getITerms] {
      set sink_inst [$sink getInst]
      if {[[$sink_inst getMaster] isBlock] || ![$sink isInputSignal]} continue
      if {![string match SDF* [[$sink_inst getMaster] getName]]} continue
      lassign [$sink getAvgXY] found sink_x sink_y
      set distance [expr {abs($sink_x - $pin_x) + abs($sink_y - $pin_y)}]
      if {$distance < $nearest_distance} {
        set nearest $sink
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      puts "Clock: [$inst getName]/[[$iterm getMTerm] getName] has no register on [$net getName] and stays on it"
      continue
    }
    lappend sram_clock_pins [list $iterm $nearest]
    $iterm disconnect
  }
}
puts "Clock: [llength $sram_clock_pins] SRAM clock pins taken off for the tree"

# Build the tree
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# Reconnect clock gates that the tree builder dropped
# The builder left the clock pin of one of the port's 343 gates unconnected, so its 39 registers took
# no clock (run L-19). Such a gate joins the clock net of the nearest gate that kept its pin.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set rejoined 0
foreach gate $gates {
  set pin [$gate findITerm CLK]
  if {[$pin getNet] ne "NULL"} continue
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance inf
  foreach other $gates {
    set other_net [[$other findITerm CLK] getNet]
    if {$other_net eq "NULL"} continue
    lassign [[$other findITerm CLK] getAvgXY] found other_x other_y
    set distance [expr {abs($other_x - $pin_x) + abs($other_y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $other_net
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "[$gate getName] lost its clock pin in the tree and no gate is left to copy"
  }
  $pin connect $nearest
  puts "Clock: [$gate getName]/CLK reconnected to [$nearest getName]"
  incr rejoined
}
puts "Clock: $rejoined clock gates reconnected after the tree"

# Hang each SRAM on a clock buffer beside its register's leaf buffer
# The new buffer takes the leaf buffer's input, so the SRAM clock has the register's depth without
# loading the register's leaf net.
set clock_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set sram_buffers {}
foreach pair $sram_clock_pins {
  lassign $pair iterm register_pin
  set sram [$iterm getInst]
  if {![dict exists $sram_buffers [$sram getName]]} {
    set leaf_driver [[$register_pin getNet] getFirstOutput]
    set leaf_input [[$leaf_driver getInst] findITerm A]
    if {$leaf_input eq "NULL"} {
      error "[$sram getName] has no clock buffer beside it to copy"
    }
    set parent [$leaf_input getNet]
    set index [dict size $sram_buffers]
    set buffer [odb::dbInst_create $block $clock_buffer_master clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    lassign [$iterm getAvgXY] found pin_x pin_y
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    dict set sram_buffers [$sram getName] $net
  }
  set net [dict get $sram_buffers [$sram getName]]
  $iterm connect $net
  puts "Clock: [$sram getName]/[[$iterm getMTerm] getName] on [$net getName] beside [[[[$register_pin getNet] getFirstOutput] getInst] getName]"
}

# Collapse the trees below small clock gates
# The tree builder gives every gated net at least two levels of BUFx12f and balances them with dummy
# loads: in the port, 250 gates that clock 2 to 10 registers each had three such buffers, and the clock
# buffers took a fifth of the cell area in the densest tiles, where detailed routing did not converge
# (run L-08). A gate with at most 48 registers within 45 um (half perimeter) keeps one buffer at its
# registers' centroid, a BUFx4 up to 12 registers, a BUFx8 up to 24 and a BUFx12f above, which drives
# them all. Its registers clock one buffer level earlier. A buffer that remove_buffers declines (a dummy
# load, mostly) stays and is counted. Wider gates keep their trees, because the scheduler's slots spread
# their registers over 60 to 100 um, and their single buffers, all at nearly one centroid, overflowed
# one gcell 12 times over at global route.
proc clock_subtree {net} {
  set buffers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {([string match clkbuf_* $name] && ![string match clkbuf_sram_* $name]) || [string match clkload* $name]} {
      lappend buffers $inst
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lassign [clock_subtree [$output getNet]] below_buffers below_sinks
        lappend buffers {*}$below_buffers
        lappend sinks {*}$below_sinks
      }
    } else {
      lappend sinks $iterm
    }
  }
  return [list $buffers $sinks]
}
set sta_cells [dict create]
foreach cell [get_cells {clk*}] {
  dict set sta_cells [[sta::sta_to_db_inst $cell] getName] $cell
}
set removed {}
set removed_names {}
set kept {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  lassign [clock_subtree $gated] buffers sinks
  if {[llength $sinks] > 48 || [llength $buffers] < 2} continue
  set low_x inf
  set low_y inf
  set high_x -inf
  set high_y -inf
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set low_x [expr {min($low_x, $pin_x)}]
    set low_y [expr {min($low_y, $pin_y)}]
    set high_x [expr {max($high_x, $pin_x)}]
    set high_y [expr {max($high_y, $pin_y)}]
  }
  if {[ord::dbu_to_microns [expr {round($high_x - $low_x + $high_y - $low_y)}]] > 45.0} continue
  set keep ""
  foreach iterm [$gated getITerms] {
    set name [[$iterm getInst] getName]
    if {[string match clkbuf_* $name] && ![string match clkbuf_sram_* $name]} {
      set keep [$iterm getInst]
      break
    }
  }
  if {$keep eq ""} continue
  foreach buffer $buffers {
    if {$buffer ne $keep} {
      lappend removed [dict get $sta_cells [$buffer getName]]
      lappend removed_names [$buffer getName]
    }
  }
  lappend kept [list $keep [llength $sinks]]
}
# remove_buffers with no argument would take out every buffer, the tree too.
if {[llength $removed] > 0} {
  remove_buffers {*}$removed
}
foreach pair $kept {
  lassign $pair keep count
  set size [expr {$count > 24 ? "BUFx12f_ASAP7_75t_L" : $count > 12 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
  replace_cell [dict get $sta_cells [$keep getName]] [lindex [get_lib_cells */$size] 0]
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[[$keep findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr sum_x $pin_x
    incr sum_y $pin_y
    incr loads
  }
  $keep setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
}
set left 0
foreach name $removed_names {
  if {[$block findInst $name] ne "NULL"} {
    incr left
  }
}
puts "Clock: [llength $kept] gated trees collapsed to one buffer, [llength $removed_names] buffers removed, $left left in place"

# Route the gated trees at the default width and spacing
# The tree builder gives each gated net's root the double-spacing rule, and with 343 gates that made
# 700 such nets, most of them now leaves. They took part in 1,341 of the port's 4,426 markers after the
# router's second iteration, and its iterations took 26 to 52 minutes (run L-15). From the same global
# routes without the rule, the first two iterations took 13 and 11 minutes on six threads, where eight
# had taken 34 and 52, and left 13,240 and 1,595 markers against 21,129 and 4,426.
set plain_nets 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pending [list [[$inst findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr plain_nets
    }
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && [string match clkbuf_* $name]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
}
puts "Clock: $plain_nets gated clock nets routed without the tree's spacing rule"

# Run the level's own clock step, where its floorplan file defines one
if {[info procs level_after_tree] ne ""} {
  level_after_tree
}

# Legalize the tree buffers
detailed_placement

# Time with the built tree
# The SDC is read again so that port budgets count from the mean clock arrival at the registers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints_on_tree {estimate_parasitics -placement}

# Mean clock arrival at the registers of a clock
proc mean_register_arrival {clock_name} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# The two chain buffers nearest a partition's clock pin, the pin's driver first
proc chain_tail {inst clock_iterm} {
  set tail {}
  set net [$clock_iterm getNet]
  while {[llength $tail] < 2} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    if {![string match "[$inst getName]_clk_delay_*" [$buffer getName]]} break
    lappend tail $buffer
    set net [[$buffer findITerm A] getNet]
  }
  return $tail
}

# Sizes of the chain's last two buffers that land nearest the aim, as {gap pin_cell ahead_cell}
proc trim_chain {inst clock_iterm clock_pin inside_mean offset} {
  set tail [chain_tail $inst $clock_iterm]
  set pin_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  set ahead_cells [list {}]
  if {[llength $tail] > 1} {
    set ahead_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
  }
  set best [list inf BUFx4_ASAP7_75t_L {}]
  foreach pin_cell $pin_cells {
    foreach ahead_cell $ahead_cells {
      [lindex $tail 0] swapMaster [[ord::get_db] findMaster $pin_cell]
      if {$ahead_cell ne ""} {
        [lindex $tail 1] swapMaster [[ord::get_db] findMaster $ahead_cell]
      }
      estimate_parasitics -placement
      set aim [expr {[mean_register_arrival clk] + $offset}]
      set gap [expr {abs([get_property $clock_pin arrival_max_rise] + $inside_mean - $aim)}]
      if {$gap < [lindex $best 0]} {
        set best [list $gap $pin_cell $ahead_cell]
      }
    }
  }
  return $best
}

# Delay each partition's clock pin to the top's registers
# The tree is balanced to the partitions' greatest insertion delay, so their registers would clock ahead
# of the top's by the difference to their mean, and the port budgets count from the mean at each level.
# A level may set partition_clock_offset, a dict from instance to ps, to aim a partition earlier or
# later than the top's mean. A buffer stays only where it brings the mean nearer the aim.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni $partitions} continue
  set channel [open $::env(FLOW_OUT)/$master_name/abstract/${master_name}_ss_clock.txt]
  set inside_mean [string trim [read $channel]]
  close $channel
  set clock_pin [get_pins [$inst getName]/clk]
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set location [list [expr {[ord::dbu_to_microns $pin_x] - 2.0}] [ord::dbu_to_microns $pin_y]]
  set offset 0.0
  if {[info exists partition_clock_offset] && [dict exists $partition_clock_offset [$inst getName]]} {
    set offset [dict get $partition_clock_offset [$inst getName]]
  }
  set clock_iterm [$inst findITerm clk]

  # Give the pin a buffer of its own, and tap the tree higher while that lands after the aim
  # The partition's mean was measured behind a BUFx4, and a pin hung straight on a tree net gets
  # another slew and load: on L-50 the route table's aim lay before its tree net's arrival, its pin got
  # no buffer, and its SRAM write data read -6.0 ps of hold at FF in flat timing, against +8.2 ps for
  # the route table alone. The buffer's input moves up, so an upper net takes a BUFx4 input, not the pin.
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $clock_pin -location $location \
    -buffer_name [$inst getName]_clk_delay_0 -net_name [$inst getName]_clk_delay_0
  estimate_parasitics -placement
  set chain_input [[[[$clock_iterm getNet] getFirstOutput] getInst] findITerm A]
  for {set level_up 0} {$level_up < 4} {incr level_up} {
    set top_arrival [expr {[mean_register_arrival clk] + $offset}]
    set inside_arrival [expr {[get_property $clock_pin arrival_max_rise] + $inside_mean}]
    if {$inside_arrival <= $top_arrival} break
    set tree_driver [[$chain_input getNet] getFirstOutput]
    if {$tree_driver eq "NULL" || ![string match BUF* [[[$tree_driver getInst] getMaster] getName]]} break
    set upper_net [[[$tree_driver getInst] findITerm A] getNet]
    $chain_input disconnect
    $chain_input connect $upper_net
    estimate_parasitics -placement
    puts [format "Clock: %s tapped from %s, registers from %.1f to %.1f ps against an aim of %.1f ps" \
      [$inst getName] [$upper_net getName] $inside_arrival \
      [expr {[get_property $clock_pin arrival_max_rise] + $inside_mean}] $top_arrival]
  }

  for {set step 1} {$step < 50} {incr step} {
    set top_arrival [expr {[mean_register_arrival clk] + $offset}]
    set inside_arrival [expr {[get_property $clock_pin arrival_max_rise] + $inside_mean}]
    if {$top_arrival - $inside_arrival <= 0.0} break
    set upstream [$clock_iterm getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $clock_pin -location $location \
      -buffer_name [$inst getName]_clk_delay_$step -net_name [$inst getName]_clk_delay_$step
    estimate_parasitics -placement

    # Take the buffer out again where it lands the mean further from the aim
    set later [expr {[get_property $clock_pin arrival_max_rise] + $inside_mean}]
    if {$later - $top_arrival > $top_arrival - $inside_arrival} {
      set added_net [$clock_iterm getNet]
      set added [[$added_net getFirstOutput] getInst]
      $clock_iterm disconnect
      $clock_iterm connect $upstream
      odb::dbInst_destroy $added
      odb::dbNet_destroy $added_net
      estimate_parasitics -placement
      break
    }
  }

  # Trim with one more buffer and the sizes of the two nearest the pin
  # A BUFx4 step is about 26 ps on the estimate, and the buffer that drives the pin takes about 60, so
  # whole steps leave the mean up to 13 ps off its aim. Sized pairs at the pin move the landing by 8 to
  # 45 ps in finer steps. The pin keeps a driver of at least BUFx4, since the partition's mean was
  # measured behind one.
  if {$step > 0} {
    set best [trim_chain $inst $clock_iterm $clock_pin $inside_mean $offset]
    foreach buffer [chain_tail $inst $clock_iterm] {
      $buffer swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    }
    estimate_parasitics -placement
    set upstream [$clock_iterm getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $clock_pin -location $location \
      -buffer_name [$inst getName]_clk_delay_$step -net_name [$inst getName]_clk_delay_$step
    set longer [trim_chain $inst $clock_iterm $clock_pin $inside_mean $offset]
    if {[lindex $longer 0] < [lindex $best 0]} {
      set best $longer
      incr step
    } else {
      set added_net [$clock_iterm getNet]
      set added [[$added_net getFirstOutput] getInst]
      $clock_iterm disconnect
      $clock_iterm connect $upstream
      odb::dbInst_destroy $added
      odb::dbNet_destroy $added_net
      estimate_parasitics -placement
    }
    lassign $best gap pin_cell ahead_cell
    set chain_tail [chain_tail $inst $clock_iterm]
    [lindex $chain_tail 0] swapMaster [[ord::get_db] findMaster $pin_cell]
    if {$ahead_cell ne ""} {
      [lindex $chain_tail 1] swapMaster [[ord::get_db] findMaster $ahead_cell]
    }
    estimate_parasitics -placement
  }
  set top_arrival [expr {[mean_register_arrival clk] + $offset}]
  set inside_arrival [expr {[get_property $clock_pin arrival_max_rise] + $inside_mean}]
  puts [format "Clock: %d buffers put the registers of %s at %.1f ps against an aim of %.1f ps, the last two %s" \
    $step [$inst getName] $inside_arrival $top_arrival [lmap buffer [chain_tail $inst $clock_iterm] {[$buffer getMaster] getName}]]
}

# Delay the AXI clock tree to the core clock tree
# The bridge crosses between the two clocks with timed single-register paths, and the core tree is
# balanced to the partitions' insertion delay, so the AXI registers would clock hundreds of ps early.
# A chain of buffers at the axi_clk port makes up the difference.
set axi_port [$block findBTerm axi_clk]
if {$axi_port ne "NULL"} {
  set axi_net [[$axi_port getNet] getName]
  lassign [$axi_port getFirstPinLocation] found port_x port_y
  for {set step 0} {$step < 200} {incr step} {
    set core_arrival [mean_register_arrival clk]
    set axi_arrival [mean_register_arrival axi_clk]
    if {$core_arrival - $axi_arrival < 10.0} break
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $axi_net \
      -location [list [ord::dbu_to_microns $port_x] [ord::dbu_to_microns [expr {$port_y - 2000}]]] \
      -buffer_name axi_clk_delay_$step -net_name axi_clk_delay_$step
    estimate_parasitics -placement
  }
  puts [format "Clock: %d buffers put axi_clk registers at %.1f ps against %.1f ps on clk" \
    $step $axi_arrival $core_arrival]
  detailed_placement
  estimate_parasitics -placement
}
report_clock_skew -digits 1
report_clock_latency -digits 1 > $out/4_cts_latency.rpt

# Repair setup, then hold at both corners
# The test controls are freed for hold repair, so that shift paths through SI are repaired too.
# Hold buffers may cost setup on paths that have slack to spare, so setup is repaired again after them.
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
# Free the kit's hold buffers, which the platform bars with the other fractional-drive cells.
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
# Hold repair may not break setup, because an HB cell is about 3.6 times slower at SS than at FF: one
# HB4xp67 on a link input (50 ps at FF, 181 ps at SS) left the port 50 ps short after routing (run L-05).
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use $hold_cells
set_case_analysis 0 $test_controls
repair_timing -setup -repair_tns 100 -verbose

# Legalize and check
detailed_placement
check_placement -verbose
puts "Placement: legal after the tree"

# Report timing after the tree
estimate_parasitics -placement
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
report_design_area

write_db $out/4_cts.odb
