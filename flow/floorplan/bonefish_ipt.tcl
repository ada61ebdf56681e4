# Tile floorplan

# Routing layers and placement target
set max_layer M7
set utilization_target 0.54

# Hold margin of the tile's repairs, in ps, in place of the common one
# The tile's trees are about 800 ps deep, and from the global-route estimate to extraction its hold went
# from -0.6 to -25.6 ps on the AXI registers and on scan hops near them (run L-07), before the ECO stage
# existed. The ECO stage now repairs hold on the extracted parasitics, so the earlier repairs keep
# 10 ps. At 30 ps the repair on the global routes of L-32 added 330 buffers in 20 minutes and stood at
# +9.2 ps on one row-bus scan input for the last 100 iterations.
set hold_margin 10

# Leave the test controls' own hold to the tester
# The repairs release scan_en and test_mode so that shift paths into the scan inputs are repaired,
# which also times hold from the scan_en pin, with no minimum budget, to every scan-enable pin. Sign-off
# holds both controls constant in each mode and never times that hold, and the hold repair spent 2,150
# iterations after the tree and stalled on the global routes at -95 and -78 ps on one row-bus
# register's SE pin (run L-32). The flow alone therefore drops hold checks from both ports.
set_false_path -hold -from [get_ports {scan_en test_mode}]

# Aims of the partitions' clock pins against the top's mean, in ps
# An aim is the mean clock arrival at a partition's registers, less that at the top's own registers, at
# SS. The tree stage lands each partition at its aim on the placement estimate, and the ECO trims each
# partition's clock chain to land it there again on the route stage's extracted parasitics
# (flow/eco/bonefish_ipt.tcl). Each port's eight scan-hop registers clock about 10 ps after its own
# boundary mean at SS and 4 ps at FF, so the two directions of one hop between two ports sum to about
# 20 ps at SS and 8 ps at FF whatever the aims are (L-75's route stage), and the aims can only share that
# out. The aims are those that flow/scripts/clock_aims.py gives for the smallest worst pair in the clock
# check at the partition boundaries, with each landing up to 4 ps off at random, from a check of a
# routed tile whose landings on the extraction were measured (L-75's route stage: -12.8, +2.5, +5.8,
# -1.1 and -23.6 ps, moved by +11, +3, -4, +4 and +2 ps and rounded to whole picoseconds).
set partition_clock_offset [dict create u_port0 -2.0 u_port1 5.0 u_port2 2.0 u_port3 3.0 u_rtab -22.0]

# Slew limit of the tile's design repairs, in ps
# The partitions were closed with a BUFx4 driving each input pin. The kit's 320 ps limit holds only
# at the top's own cell pins, and a partition's pin in its timing view has none, so on L-32 the top
# left 1,012 of 1,571 partition input pins above 100 ps of slew at SS and 406 above 200, up to 542 ps
# on port 3's link inputs and 493 ps on its lookup responses. Flat timing then read -17.6 ps on port
# 3's link inputs, 125 ps of it in the first buffer inside the port, where the timing view gave
# +50.8 ps. The flow alone sets a limit for the whole top, which its design repairs keep at every
# pin, partition pins among them. Sign-off keeps the kit's limit.
set_max_transition 150 [current_design]

# Setup margin of the tile's repairs at global route, in ps
# From the global-route estimate to extraction, port 3's link credit outputs lost 51 ps (+20.3 to -31.2):
# 34 ps on their 240 um of M7 repeaters and 17 ps in the clock, whose delay chain to the top's registers
# came out 63 ps faster where port 3's clock pin came out 46 ps faster.
set setup_margin 60

# Slew and capacitance margins of the tile's design repairs at global route, in percent
# With the common 10%, seven pins of repeaters on long top wires came out over the 320 ps slew limit
# after extraction, by up to 43 ps (run L-10): 363 ps where the repair had aimed at 288, a rise of a
# quarter from the global-route estimate. A margin of 25% aims at 240 ps.
set slew_margin 25
set cap_margin 25

# Strips, channels and margins around the partitions
# Rows stop 1.08 um short of each partition's top and bottom edges, so that every M5 pin on those
# edges keeps room for a stub and a via to M6. The grid's M5 straps end about half a micron inside
# their 0.54 um halo, and at 0.54 um the outer rail of each channel row got no via: run L-18 read a
# VSS drop of 26.8% (188 mV) on such a row. Rows stop 1.08 um short of the side edges as well: on L-32,
# L-35 and L-38 the router left spacing markers on M4 and M6 between port 1's obstruction and the input
# wires of buffers that placement had put 0.14 um from its right edge.
set macro_halo {1.08 1.08}
set margin 1.08
set site_width 0.054
set row_height 0.27
set left_strip 5.4
set bottom_strip 2.7
set port_channel 5.4
set table_channel 10.8
set table_clearance 10.8
set channel_max 12.0

# Derive the L outline from the partition abstracts and the top's own cells
# The four ports stack in the left arm with the row-bus strip on their left and the link buffer strip
# under port 0. The switch floorplan takes the upper-right quarter of the tile, so the die is twice the
# arm wide and the notch is half the die in each direction. The route table stands in the lower-right
# quarter, across the channel from ports 0 and 1.
if {[llength [[ord::get_db_block] getRows]] == 0} {
  set block [ord::get_db_block]
  set port_master [[ord::get_db] findMaster ipt_port]
  set table_master [[ord::get_db] findMaster ipt_rtab]
  set port_width [ord::dbu_to_microns [$port_master getWidth]]
  set port_height [ord::dbu_to_microns [$port_master getHeight]]
  set table_width [ord::dbu_to_microns [$table_master getWidth]]
  set table_height [ord::dbu_to_microns [$table_master getHeight]]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }

  # Size the arm from the strip, a port and the channel to the route table
  # The arm's right edge is the quarter line, so the channel right of ports 2 and 3 is as wide as the
  # one to the route table, of which the outer 1.08 um is core margin without rows. The lookup and
  # feedback buses of ports 1 to 3 run down that channel, and at 5.4 um they overflowed it by about
  # 6,000 tracks, so it takes 10.8 um.
  set arm_width [expr {$margin + ceil(($left_strip + $port_width + $table_channel) / $site_width - 1e-6) * $site_width}]
  set arm_channel [expr {$arm_width - $margin - $left_strip - $port_width - $margin}]

  # Size the AXI and congestion region at the top of the arm from what the strips leave
  set arm_core_width [expr {$arm_width - 2 * $margin}]
  set stack_height [expr {$bottom_strip + 4 * $port_height + 3 * $port_channel}]
  set strip_rows [expr {$left_strip * $stack_height + $port_width * ($bottom_strip + 3 * $port_channel) + $arm_channel * $stack_height}]
  set region_height [expr {max(10.8, ($cell_area / $utilization_target - $strip_rows) / $arm_core_width)}]

  # Round the arm to an even row count so that the notch edge falls on a row boundary
  set arm_height [expr {ceil(($stack_height + $region_height) / (2 * $row_height) - 1e-6) * 2 * $row_height}]

  # Outline as an L with its upper-right quarter notched
  set die_width [expr {2 * $arm_width}]
  set die_height [expr {$arm_height + 2 * $margin}]
  set notch_x $arm_width
  set notch_y [expr {$die_height / 2.0}]
  set die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
  set core_area [list $margin $margin [expr {$die_width - $margin}] $margin [expr {$die_width - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$die_height - $margin}] $margin [expr {$die_height - $margin}]]
  set die_area [lmap value $die_area {format %.3f $value}]
  set core_area [lmap value $core_area {format %.3f $value}]
  puts [format "Outline: ports %.2f x %.2f, route table %.2f x %.2f, top cells %.1f um2, AXI region %.2f um high" \
    $port_width $port_height $table_width $table_height $cell_area $region_height]
  puts [format "Outline: L of %.3f x %.3f um, upper right %.3f x %.3f um notched, area %.1f um2" \
    $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] \
    [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]]

  # Stack the ports in the arm
  set port_x [expr {$margin + $left_strip}]
  set port_y [lmap index {0 1 2 3} {expr {$margin + $bottom_strip + $index * ($port_height + $port_channel)}}]

  # Centre the route table on the channel between ports 0 and 1
  # It stays low enough to leave rows above it, where the lookup routes of ports 2 and 3 come down the
  # arm's right side and turn onto its top pins.
  set table_x $notch_x
  set table_y [expr {[lindex $port_y 1] - $port_channel / 2.0 - $table_height / 2.0}]
  set table_top_limit [expr {$notch_y - $margin - $table_clearance - $table_height}]
  set table_y [expr {max($margin, min($table_y, $table_top_limit))}]
  set table_y [expr {$margin + round(($table_y - $margin) / $row_height) * $row_height}]
  puts [format "Outline: route table at %.3f %.3f, %.2f um right of the ports, %.2f um under the notch" \
    $table_x $table_y [expr {$table_x - $port_x - $port_width}] [expr {$notch_y - $table_y - $table_height}]]

  # Hold the partitions to the quarters
  if {$port_x + $port_width > $notch_x - $margin} {
    error "Ports reach past the arm into the notch"
  }
  if {$table_x - ($port_x + $port_width) > $channel_max} {
    error "Route table channel [expr {$table_x - $port_x - $port_width}] um exceeds $channel_max um"
  }
  if {$table_x + $table_width > $die_width - $margin || $table_y < $margin || $table_y + $table_height > $notch_y - $margin} {
    error "Route table does not fit the lower-right quarter"
  }

  # Partitions by master, upright
  set macro_sites [list \
    ipt_port R0 [lmap y $port_y {list [format %.3f $port_x] [format %.3f $y]}] \
    ipt_rtab R0 [list [list [format %.3f $table_x] [format %.3f $table_y]]] \
  ]
}

# Pin sides
# Tile pins are the switch's contract, so they are placed here by rule and stay where they are. The pin
# placer takes an L-shaped die for its bounding box, so every pin gets an explicit slot.
set pin_layers {M4 M5}
set pin_sides {}
set ordered_pins {}
set repin_after_placement 0

# Spread pins in name order over part of one edge
proc spread_pins {names side from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [expr {$side in {top bottom} ? "M5" : "M4"}]
  set step [expr {($to - $from) / double([llength $names] + 1)}]
  set index 1
  foreach name [lsort -dictionary $names] {
    set offset [expr {$from + $index * $step}]
    switch $side {
      left {set location [list 0 $offset]}
      top {set location [list $offset [ord::dbu_to_microns [$die yMax]]]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts "Pins: [llength $names] on the $side side, $from to $to um"
}

# Block pins whose names match any of the patterns
proc pins_matching {patterns} {
  lmap bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set found 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found 1
      }
    }
    expr {$found ? $name : [continue]}
  }
}

# Place the pins that follow the partitions
proc level_pins {} {
  set block [ord::get_db_block]
  set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
  set ports [instances_of ipt_port]

  # Row bus and crossbar credits beside their own port, and the port chains' scan inputs beside port 0
  # The port chains enter port 0 through scan_in[7:0]. From the test pins above port 2, two of them
  # crossed 154 um of the tile to their first repeater and came out at 332 and 340 ps of slew (run L-11).
  set chain_inputs [lmap bit {0 1 2 3 4 5 6 7} {format {scan_in[%d]} $bit}]
  foreach inst $ports index {0 1 2 3} {
    set box [$inst getBBox]
    set names [pins_matching [list rb${index}_* xb${index}_cr_*]]
    if {$index == 0} {
      lappend names {*}$chain_inputs
    }
    spread_pins $names left [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
  }

  # Core clock and reset in the channel at mid-height, test pins in the channel above
  set channel_low [ord::dbu_to_microns [[[lindex $ports 1] getBBox] yMax]]
  set channel_high [ord::dbu_to_microns [[[lindex $ports 2] getBBox] yMin]]
  spread_pins {clk rst_n} left $channel_low $channel_high
  set channel_low [ord::dbu_to_microns [[[lindex $ports 2] getBBox] yMax]]
  set channel_high [ord::dbu_to_microns [[[lindex $ports 3] getBBox] yMin]]
  set test_pins [lmap name [pins_matching {scan_* test_mode}] {expr {$name in $chain_inputs ? [continue] : $name}}]
  spread_pins $test_pins left $channel_low $channel_high

  # AXI and egress congestion on top of the left arm
  set arm_right [ord::dbu_to_microns [[[lindex $ports 0] getBBox] xMax]]
  spread_pins [pins_matching {egr_* s_axi_* axi_clk axi_rst_n}] top 0 $arm_right

  # Link pins under the left arm, the ports' bits interleaved two M7 pitches apart
  # Each port's bit then rises on M7 close to the same bit of its partition. A pin that would fall under
  # a pair of M7 power straps (flow/scripts/pdn.tcl: 0.544 um wide, 0.64 apart, every 10.8 um from 2.0 um
  # into the core) moves sideways to the nearest free slot, since a gcell column under the straps has no
  # M7 capacity (run G-03).
  set stride 0.128
  set strap_low [expr {[ord::dbu_to_microns [[$block getCoreArea] xMin]] + 2.0 - 0.128}]
  set strap_width [expr {0.544 + 0.64 + 0.544 + 2 * 0.128}]
  set used {}
  set moved 0
  foreach inst $ports index {0 1 2 3} {
    set origin [ord::dbu_to_microns [[$inst getBBox] xMin]]
    set count 0
    foreach mterm [[$inst getMaster] getMTerms] {
      set name [$mterm getName]
      if {![string match lnk_* $name]} continue
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set x [expr {$origin + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] + $index * $stride}]
      set free_x [free_link_slot $x $stride $strap_low $strap_width 10.8 $used]
      if {$free_x != $x} {
        incr moved
      }
      lappend used $free_x
      place_pin -pin_name [string map [list lnk_ lnk${index}_] $name] -layer M5 -location [list $free_x 0] -force_to_die_boundary
      incr count
    }
    puts "Pins: $count link pins of port $index under its partition's own link pins"
  }
  puts "Pins: $moved link pins moved off the M7 strap columns"
}

# Nearest slot to x, in steps of the stride, that is clear of the strap columns and of the used slots
proc free_link_slot {x stride strap_low strap_width strap_pitch used} {
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$x + $step * $stride}] [expr {$x - $step * $stride}]] {
      set phase [expr {fmod($candidate - $strap_low, $strap_pitch)}]
      if {$phase < 0} {
        set phase [expr {$phase + $strap_pitch}]
      }
      if {$phase < $strap_width} continue
      set clash 0
      foreach other $used {
        if {abs($other - $candidate) < $stride - 1e-6} {
          set clash 1
          break
        }
      }
      if {!$clash} {
        return $candidate
      }
    }
  }
  error "No free link pin slot near $x um"
}

# Clock steps of the tile after the tree
# The tile's registers are sparse, so the tree builder's leaf buffers drive registers up to 140 um apart,
# and after routing 66 clock pins in the left strip had 121 ps of slew against 60 (run L-07). A leaf net
# whose registers spread further is split on a 30 um grid: the registers of each grid cell other than the
# driver's own get a BUFx4 at their centroid.
# The input registers of the row buses clocked 61 ps ahead of the mean of the registers on port paths,
# against 50 allowed (run L-07). A port register more than 20 ps ahead of that mean gets a delay buffer
# in front of it, shared by the early registers of its leaf net, up to five times, and one more than
# 25 ps after it moves to an on-time leaf nearby. The AXI registers are left to the stage's own chain.
proc level_after_tree {} {
  set block [ord::get_db_block]

  # Map the tree's pins from the database to the timer
  set timer_pins [dict create]
  foreach pin [concat [get_pins -of_objects [get_nets clknet_*]] [all_registers -clock_pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      dict set timer_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $pin
    }
  }

  # Split far-spread leaf nets, and move far leaf drivers to their registers
  # A leaf whose registers spread over 50 um is split. A leaf whose registers lie closer together but
  # far from their driver, as behind the repeaters that repair_clock_nets puts on long clock nets, gets
  # its driver moved to their centroid instead. Such leaves, up to 150 um from their driver, had up to
  # 141 ps of slew at TT (run L-11), and split buffers there put the registers up to 83 ps after the
  # mean of the port registers (run L-12). A repeater's leaf is split by the same rule, since a
  # repeater moved to the centroid of registers 96 um apart still stood 73 um from two of them (run L-16).
  set grid 30.0
  set limit 50.0
  set splits 0
  set moves 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    set repeater [string match wire* [$driver_inst getName]]
    if {![string match clkbuf_* [$driver_inst getName]] && !$repeater} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set driver_x [ord::dbu_to_microns $driver_x]
    set driver_y [ord::dbu_to_microns $driver_y]
    set driver_cell [list [expr {int($driver_x / $grid)}] [expr {int($driver_y / $grid)}]]
    set groups [dict create]
    set low_x inf
    set low_y inf
    set high_x -inf
    set high_y -inf
    set sum_x 0.0
    set sum_y 0.0
    set registers 0
    set others 0
    set dummies {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkload* [$inst getName]]} {
        lappend dummies $inst
        continue
      }
      if {[[$inst getMaster] isBlock] || [string match clk* [$inst getName]]} {
        incr others
        continue
      }
      if {![dict exists $timer_pins [$inst getName]/[[$iterm getMTerm] getName]]} {
        set registers 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      set x [ord::dbu_to_microns $x]
      set y [ord::dbu_to_microns $y]
      set low_x [expr {min($low_x, $x)}]
      set low_y [expr {min($low_y, $y)}]
      set high_x [expr {max($high_x, $x)}]
      set high_y [expr {max($high_y, $y)}]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr registers
      dict lappend groups [list [expr {int($x / $grid)}] [expr {int($y / $grid)}]] [list $iterm $x $y]
    }
    if {$registers == 0} continue
    set spread [expr {($high_x - $low_x) + ($high_y - $low_y)}]
    set reach [expr {(max($high_x, $driver_x) - min($low_x, $driver_x)) + (max($high_y, $driver_y) - min($low_y, $driver_y))}]

    # Move a far driver whose only loads are registers and the tree's dummy loads
    # A dummy load balances the driver's delay by its input capacitance, so it moves with the driver.
    # Left behind, it kept two far drivers in place, whose registers, 70 um off, had 156 ps of clock
    # slew at TT (run L-14).
    if {$spread <= $limit && $reach > $limit} {
      if {$others == 0 && ![$driver_inst isFixed]} {
        set site_x [ord::microns_to_dbu [expr {$sum_x / $registers}]]
        set site_y [ord::microns_to_dbu [expr {$sum_y / $registers}]]
        $driver_inst setLocation $site_x $site_y
        foreach dummy $dummies {
          if {![$dummy isFixed]} {
            $dummy setLocation $site_x $site_y
          }
        }
        incr moves
      }
      continue
    }
    if {$spread <= $limit || [dict size $groups] < 2} continue

    # Split the registers of every other grid cell off to a buffer at their centroid
    # The buffer takes the leaf driver's input, beside the driver and not below it. Below it, each split
    # buffer added a stage at the far end of a long wire, and the congestion, register-bus and row-bus
    # registers on them clocked 45 to 54 ps after sign-off's mean on L-32's tree database.
    set parent ""
    set driver_input [$driver_inst findITerm A]
    if {$driver_input ne "NULL"} {
      set parent [$driver_input getNet]
    }
    dict for {cell members} $groups {
      if {$cell eq $driver_cell} continue
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach member $members {
        lassign $member iterm x y
        lappend pins [dict get $timer_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $members]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
        -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
        -buffer_name clksplit_$splits -net_name clksplit_net_$splits
      # The tool appends a number to the name given, so the buffer is found from its loads.
      if {$parent ne "" && $parent ne "NULL"} {
        set split_input [[[[[lindex $members 0 0] getNet] getFirstOutput] getInst] findITerm A]
        $split_input disconnect
        $split_input connect $parent
      }
      incr splits
    }
  }
  puts "Clock: $moves leaf drivers moved to their registers, more than $limit um away"
  puts "Clock: $splits leaf buffers added where a leaf net spread over $limit um"
  set_propagated_clock [all_clocks]
  balance_port_registers -placement clkdelay
}

# Balance the port registers' clock arrivals
# Sign-off holds every register on a port path within 50 ps of the mean of all the level's registers,
# each taken midway between early and late latency at the slow corner. Run L-27 balanced only the
# registers next to a port, against their own mean, which lay 40 ps after sign-off's, and so kept the
# congestion registers behind their clock gates 64 ps late. Here a port register more than 25 ps after
# sign-off's mean moves to the nearest leaf within 40 um that lands it within 10 ps of the mean, at most
# six to a leaf. Behind a clock gate, the gate's clock pin moves instead, to a leaf earlier by the gate's
# own delay. Where no such leaf is near, the pin moves one level up the tree, or the leaf's driver does
# when every register on the leaf is late, as long as no port register below it then clocks more than
# 25 ps ahead of the mean. Then a port register more than 20 ps ahead of the mean gets a delay buffer,
# named with the prefix given. The estimate is the placement's after the tree and the global routes'
# ahead of detailed routing. The ECO passes none, to time on the extracted parasitics.
proc balance_port_registers {estimate prefix} {
  if {$estimate ne ""} {
    estimate_parasitics $estimate
  }
  set floor [expr {$estimate eq "-placement" ? 50.0 : 25.0}]
  set taken [dict create]
  for {set round 0} {$round < 4} {incr round} {
    lassign [signoff_arrivals] mean arrival pins
    set port_pins [port_clock_pins $pins]

    # Note the ungated leaves and their arrivals
    set leaves {}
    dict for {name time} $arrival {
      set iterm [sta::sta_to_db_pin [dict get $pins $name]]
      if {$iterm eq "NULL" || [behind_gate $iterm]} continue
      lassign [$iterm getAvgXY] found x y
      lappend leaves [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$iterm getNet] $time]
    }

    # Take the late port registers, latest first
    set late {}
    dict for {name pin} $port_pins {
      set time [dict get $arrival $name]
      if {$time > $mean + 25.0} {
        lappend late [list $name $time]
      }
    }
    set late [lsort -real -decreasing -index 1 $late]
    set done [dict create]
    set raised [dict create]
    set moved 0
    set hoisted 0
    foreach entry $late {
      lassign $entry name time
      set register [sta::sta_to_db_pin [dict get $port_pins $name]]
      set iterm $register
      set lead 0.0
      if {[behind_gate $iterm]} {
        set gate [gate_of $iterm]
        if {$gate eq ""} continue
        set lead [expr {[get_property [dict get $port_pins $name] arrival_max_rise]
          - [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]}]
        set iterm [$gate findITerm CLK]
      }
      set key [[$iterm getInst] getName]
      set best ""
      if {![dict exists $done $key]} {
        dict set done $key 1
        set best [nearest_leaf $iterm $leaves $taken $port_pins $arrival $mean $lead $time $floor]
      }
      if {$best ne ""} {
        set old_net [$iterm getNet]
        lappend ::balance_nets [$old_net getName] [$best getName]
        $iterm disconnect
        $iterm connect $best
        drop_unloaded_split $old_net
        dict incr taken [$best getName]
        incr moved
        continue
      }

      # Move one level up the tree
      # A gate's clock pin moves up first, once a round, since the tree builder balances the gate as a
      # sink and the gate's own tree then comes on top. Its other registers move up inside the gate's
      # tree. The leaf's driver moves when every register on the leaf is late, so that the parent net takes one
      # load where it would take many. The parent net must be a buffer's and its driver within 50 um,
      # since an ICGx1 output so loaded reached 318 ps of slew, and a pin joined to the far end of a
      # 240 um net clocked 240 ps later (trials on L-32's tree database). Each move is timed again and
      # undone unless its registers clock at least 5 ps earlier and the parent net's other loads at most
      # 5 ps later. Moves up are made on the placement estimate after the tree only, since the global
      # routes would need routing again for each, and on the routed tile such a move took up whole upper
      # nets of the tree (the ECO router of run L-27's trial stood at 1,047 markers after one iteration).
      if {$estimate ne "-placement"} continue
      set iterm $register
      if {$lead > 0.0 && ![dict exists $raised [$gate getName]]} {
        dict set raised [$gate getName] 1
        set iterm [$gate findITerm CLK]
      }
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set driver_inst [$driver getInst]
      if {![string match BUF* [[$driver_inst getMaster] getName]] || [string match *_clk_delay_* [$driver_inst getName]]} continue
      set all_late 1
      foreach sink [$net getITerms] {
        if {[$sink isOutputSignal]} continue
        set sink_name [timer_name [[$sink getInst] getName]/[[$sink getMTerm] getName]]
        if {![dict exists $arrival $sink_name] || [dict get $arrival $sink_name] <= $mean + 25.0} {
          set all_late 0
          break
        }
      }
      if {$all_late && ![dict exists $done [$driver_inst getName]]} {
        set iterm [$driver_inst findITerm A]
        set net [$iterm getNet]
        dict set done [$driver_inst getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_inst [$driver getInst]
        if {![string match BUF* [[$driver_inst getMaster] getName]] || [string match *_clk_delay_* [$driver_inst getName]]} continue
      }
      set upper [[$driver_inst findITerm A] getNet]
      if {$upper eq "NULL" || ([dict exists $taken [$upper getName]] && [dict get $taken [$upper getName]] >= 2)} continue
      set upper_driver [$upper getFirstOutput]
      if {$upper_driver eq "NULL" || ![string match BUF* [[[$upper_driver getInst] getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      lassign [$upper_driver getAvgXY] found upper_x upper_y
      if {[ord::dbu_to_microns [expr {abs($upper_x - $pin_x) + abs($upper_y - $pin_y)}]] > 50.0} continue

      # Try the move and keep it only where it helps
      set below [registers_below $iterm]
      set others [parent_loads $upper]
      set before [latest_arrival $below]
      set others_before [latest_arrival $others]
      $iterm disconnect
      $iterm connect $upper
      estimate_parasitics $estimate
      set after [latest_arrival $below]
      set earliest inf
      foreach sink_name $below {
        if {[dict exists $port_pins $sink_name]} {
          set earliest [expr {min($earliest, [dict get $arrival $sink_name] + $after - $before)}]
        }
      }
      if {$after > $before - 5.0 || [latest_arrival $others] > $others_before + 5.0 || $earliest < $mean - $floor} {
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics $estimate
        continue
      }
      lappend ::balance_nets [$net getName] [$upper getName]
      drop_unloaded_split $net
      dict incr taken [$upper getName]
      incr hoisted
    }
    puts [format "Clock: round %d, %d port registers on clk, mean %.1f ps, %d late, %d moved to on-time leaves, %d moved up a level" \
      $round [dict size $port_pins] $mean [llength $late] $moved $hoisted]
    if {$moved + $hoisted == 0} break
    if {$estimate ne ""} {
      estimate_parasitics $estimate
    }
  }

  # Keep the delay buffers to the placement estimate
  # On the global routes, an estimate after insert_buffer stops with EST-0104 (inconsistent parasitics
  # state), so there and on the routed tile only the late registers are moved.
  if {$estimate ne "-placement"} return

  # Delay the early port registers
  set delays 0
  for {set round 0} {$round < 5} {incr round} {
    lassign [signoff_arrivals] mean arrival pins
    set port_pins [port_clock_pins $pins]
    set early [dict create]
    set earliest $mean
    dict for {name pin} $port_pins {
      set time [dict get $arrival $name]
      set earliest [expr {min($earliest, $time)}]
      if {$time < $mean - 20.0} {
        dict lappend early [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
      }
    }
    puts [format "Clock: round %d, %d port registers on clk, mean %.1f ps, earliest %.1f ps, %d leaf nets with early ones" \
      $round [dict size $port_pins] $mean $earliest [dict size $early]]
    if {[dict size $early] == 0} break
    # A delay buffer stands at its registers' centroid and is sized by their count as a collapsed gate's
    # buffer is, since one BUFx4 at one end of 31 congestion registers 42 um apart gave them 65 ps of
    # clock slew at TT (run L-17).
    dict for {net_name pins} $early {
      set x 0
      set y 0
      foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
      }
      set count [llength $pins]
      set x [expr {$x / $count}]
      set y [expr {$y / $count}]
      set size [expr {$count > 24 ? "BUFx12f_ASAP7_75t_L" : $count > 12 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
      insert_buffer -buffer_cell $size -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${prefix}_$delays -net_name ${prefix}_net_$delays
      incr delays
    }
    estimate_parasitics $estimate
  }
  puts "Clock: $delays delay buffers put in front of early port registers"
}

# Nearest leaf within 40 um that lands a pin within 10 ps of the mean, less its lead, or ""
# A gate's other port registers move by as much, and none may then clock more than the floor ahead of
# the mean.
proc nearest_leaf {iterm leaves taken port_pins arrival mean lead time floor} {
  set target [expr {$mean - $lead}]
  set below {}
  foreach sink_name [registers_below $iterm] {
    if {[dict exists $port_pins $sink_name]} {
      lappend below [dict get $arrival $sink_name]
    }
  }
  set earliest [expr {[llength $below] > 0 ? [tcl::mathfunc::min {*}$below] : $time}]
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set best ""
  set best_distance 40.0
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net leaf_time
    if {abs($leaf_time - $target) > 10.0 || $net eq [$iterm getNet]} continue
    if {$earliest + $leaf_time - $target - ($time - $mean) < $mean - $floor} continue
    if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 6} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Remove a clock buffer whose last load moved away, and the buffers ahead that it leaves unloaded
# The detailed router stops on a driver whose net has no global route (DRT-0222), as two split buffers
# left so did on L-32's global routes. On L-62 the moves emptied a split buffer whose only driver was a
# repair buffer (wire10274), and that one stopped the router in turn.
proc drop_unloaded_split {net} {
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0} return
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} return
  set split [$driver getInst]
  set input [[$split findITerm A] getNet]
  foreach iterm [$split getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $split
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    drop_unloaded_split $input
  }
}

# Latest late clock arrival over register clock pins given by timer name, in ps
proc latest_arrival {names} {
  set latest -inf
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latest
}

# Timer names of the register clock pins below the loads of a clock net
proc parent_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found {*}[registers_below $iterm]
    }
  }
  return $found
}

# Sign-off's mean clock arrival on clk, and each register's arrival in ps at the slow corner and its pin
# Each register counts midway between its early and late latency, and the partitions are left out.
proc signoff_arrivals {} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set totals [dict create]
  dict for {pin corners} $latencies {
    dict for {corner time} $corners {
      dict lappend totals $corner $time
    }
  }
  set mean -inf
  dict for {corner times} $totals {
    set corner_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$corner_mean > $mean} {
      set mean $corner_mean
      set slow $corner
    }
  }
  set arrival [dict create]
  set pins [dict create]
  dict for {pin corners} $latencies {
    dict set arrival [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners $slow]]
    dict set pins [sta::get_full_name $pin] $pin
  }
  return [list [sta::time_sta_ui $mean] $arrival $pins]
}

# Clock pins of the registers on the tile's port paths, on clk, by full name
# As sign-off takes them, these are the first registers behind the data inputs and the last ones ahead
# of the outputs, through any logic. The scan enable and test mode are held constant in both modes.
proc port_clock_pins {pins} {
  set data_inputs [delete_from_list [all_inputs] [get_ports -quiet {clk axi_clk scan_en test_mode}]]
  set ends [sta::get_fanout -from $data_inputs -endpoints_only -flat -only_cells]
  set starts [sta::get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]
  set found [dict create]
  foreach instance [concat $ends $starts] {
    set name [sta::get_full_name $instance]/CLK
    if {[dict exists $pins $name]} {
      dict set found $name [dict get $pins $name]
    }
  }
  return $found
}

# Full names of the register clock pins below a clock pin, through buffers and clock gates
proc registers_below {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|ICG)} $master]} {
    return [list [timer_name [$inst getName]/[[$iterm getMTerm] getName]]]
  }
  set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
  set found {}
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return $found
  }
  foreach sink [[$output getNet] getITerms] {
    if {[$sink isInputSignal]} {
      lappend found {*}[registers_below $sink]
    }
  }
  return $found
}

# Timer's name of a database pin or instance, whose brackets the database escapes
proc timer_name {name} {
  return [string map {\\ ""} $name]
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

# Whether a clock gate stands between a clock pin and its root
proc behind_gate {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Repair hold once more ahead of detailed routing
# The setup repairs at global route keep 60 ps and run after the hold repair, so on the crossbar credit
# inputs, whose registers clock earlier than the mean at SS and later at FF, they took back what the hold
# repair had added. Those inputs ended at +2.5 ps of hold at global route and -6.2 ps extracted at FF
# (run L-11). This round may spend their setup slack down to zero.
# The supply connections of the fill leave the estimator with stale nets, on which repair_timing stops
# (EST-0104) until a placement estimate clears them, so global routing is run again after one.
proc level_before_detail_route {} {
  global hold_margin slew_margin cap_margin fill_masters
  remove_fillers
  estimate_parasitics -placement
  global_route -congestion_report_file $::out/5_congestion_hold.rpt

  # Balance the port registers again on the global routes, ahead of the hold round
  # After routing, the row-bus 2 registers and port 3's crossbar credit registers clocked up to 88.9 ps
  # after the mean of the port registers, against 50 allowed, where the placement estimate after the
  # tree had put them within 25 ps (run L-21, review row RV-18). The global routes show most of that.
  # The moves add no cells, and the nets are routed again from a placement estimate, because an
  # incremental global route here stopped with EST-0104 (inconsistent parasitics state).
  balance_port_registers -global_routing clkdelay_route
  estimate_parasitics -placement
  global_route -congestion_report_file $::out/5_congestion_balance.rpt
  estimate_parasitics -global_routing
  set test_controls [get_ports {scan_en test_mode}]
  unset_case_analysis $test_controls
  repair_timing -hold -hold_margin $hold_margin -verbose
  set_case_analysis 0 $test_controls
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::out/5_congestion_hold_repair.rpt

  # Repair slew and negative setup after the round
  # The round resizes cells down, and alone it left port 3's link inputs at -17.2 ps of setup at global
  # route and four pins over the slew limit after extraction, one at 446 ps (run L-13).
  # The test controls are freed for the slew repair. Held at 0 they carry no slew, so the repairs after
  # placement never saw the scan-enable net, and run L-21 ended with 58 scan-enable pins of the row-bus 2
  # registers at 496 ps against 320 in the shift mode.
  estimate_parasitics -global_routing
  unset_case_analysis $test_controls
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set_case_analysis 0 $test_controls
  repair_timing -setup -skip_buffer_removal -repair_tns 100 -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::out/5_congestion_hold_final.rpt

  # Report timing after the round
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay min -group_path_count 5 -format end -digits 1

  # Repair antennas and fill again
  repair_antennas -iterations 5 -ratio_margin 20
  filler_placement $fill_masters
  global_connect
  check_placement

}


# Keep routes off the notch edges
# On L-55 the ECO's router left an M6 wire within spacing of the notch at the inner corner of the L
# (204.3, 209.8 um), and that marker was the only one left on L-59. Bands of blockage 0.25 um wide
# inside both notch edges, on every signal layer, hold wires clear of the notch. The bands lie in the
# core margin, which has no rows, and the top pins stop at the ports' right edges, well short of them.
proc level_before_pin_access {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set notch_x [expr {[$die xMax] / 2}]
  set notch_y [expr {[$die yMax] / 2}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $notch_y && [$box xMax] > $notch_x} {
      error "Notch: row [$row getName] reaches into the notch"
    }
  }
  set band [ord::microns_to_dbu 0.25]
  foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    odb::dbObstruction_create $block $layer [expr {$notch_x - $band}] [expr {$notch_y - $band}] [$die xMax] $notch_y
    odb::dbObstruction_create $block $layer [expr {$notch_x - $band}] $notch_y $notch_x [$die yMax]
  }
  puts [format "Notch: routing bands along the notch edges from %.3f %.3f um on M2 to M7" \
    [ord::dbu_to_microns $notch_x] [ord::dbu_to_microns $notch_y]]
}
