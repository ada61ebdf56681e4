# Scan chain stitching
source [file dirname [info script]]/common.tcl
read_stage 3_1_gplace
set block [ord::get_db_block]

# Chains by level
# Partitions stitch all flops on eight chains. At the top, chains 0 to 7 pass through the partitions
# as the RTL wires them, and the top's own flops fill chains 8 to 11 by clock.
if {$level eq "bonefish_ipt"} {
  set block_chains {0 1 2 3 4 5 6 7}
  set clock_chains {clk {8 9 10} axi_clk {11}}
  set async_reset_ports {rst_n axi_rst_n}
} else {
  set block_chains {}
  set clock_chains {clk {0 1 2 3 4 5 6 7}}
  # The partition's rst_n comes from a top register on the same clock, so it is not a crossing.
  set async_reset_ports {}
}

# Look up a block pin or fail
proc port_bterm {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Scan: port $name is missing"
  }
  return $bterm
}

# Driver of a net, as an output pin or an input port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|HB|CKBUF)} $master_name]
}

proc is_inverter {master_name} {
  return [regexp {^(INV|CKINV)} $master_name]
}

# Signal input pin of a buffer or inverter
proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Output pin of a buffer or inverter
proc single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace a pin back through buffers and inverters to its source
proc trace_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {![is_buffer $master_name] && ![is_inverter $master_name]} {
      return $driver
    }
    set net [[single_input $inst] getNet]
  }
  return NULL
}

# Trace a net forward through buffers and inverters to its loads, with the inversions on the way
proc trace_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[is_buffer $master_name] || [is_inverter $master_name]} {
      set output_net [[single_output $inst] getNet]
      if {$output_net eq "NULL"} continue
      set step [is_inverter $master_name]
      foreach {load inversions} [trace_loads $output_net] {
        lappend loads $load [expr {$inversions + $step}]
      }
    } else {
      lappend loads $iterm 0
    }
  }
  return $loads
}

# Trace a clock pin back through buffers and clock gates to a port
# An odd number of inverters on the way marks the port as inverted, so such a flop joins no chain.
proc clock_port {iterm} {
  global clock_of_net
  set net [$iterm getNet]
  set visited {}
  set inversions 0
  set port ""
  while {$net ne "NULL"} {
    if {[info exists clock_of_net($net)]} {
      lassign $clock_of_net($net) port rest
      incr inversions $rest
      break
    }
    lappend visited $net $inversions
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    if {[string match *dbBTerm* $driver]} {
      set port [$driver getName]
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $master_name] || [is_inverter $master_name]} {
      incr inversions [is_inverter $master_name]
      set net [[single_input $inst] getNet]
    } else {
      break
    }
  }
  foreach {net before} $visited {
    set clock_of_net($net) [list $port [expr {$inversions - $before}]]
  }
  if {$port eq ""} {
    return ""
  }
  return [expr {$inversions % 2 ? "$port inverted" : $port}]
}

# Nearest clock gate on a clock pin's path, or an empty string for a register on an ungated clock
proc clock_gate {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      return [$inst getName]
    }
    if {![is_buffer $master_name] && ![is_inverter $master_name]} {
      return ""
    }
    set net [[single_input $inst] getNet]
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Position along a Hilbert curve over a square grid of 2^order cells
proc hilbert_index {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Shorten a chain by reversing any run of units whose ends cross, within a window of 100 units
# A unit enters the chain at its first register and leaves it at its last. A reversed run turns each
# unit in it too, except one that holds a synchronizer pair, which keeps its own order.
proc shorten_chain {units} {
  global second_of
  set entries {}
  set exits {}
  set turnable {}
  foreach unit $units {
    lappend entries [center [lindex $unit 0]]
    lappend exits [center [lindex $unit end]]
    set pairs [llength [lmap inst $unit {expr {[dict exists $second_of $inst] ? 1 : [continue]}}]]
    lappend turnable [expr {$pairs == 0}]
  }
  set count [llength $units]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      lassign [lindex $exits $i] ax ay
      lassign [lindex $entries $i+1] bx by
      set last [expr {min($count - 2, $i + 99)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        lassign [lindex $exits $j] cx cy
        lassign [lindex $entries $j+1] dx dy
        if {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy)
            < abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)} {
          set run_units {}
          set run_entries {}
          set run_exits {}
          for {set k $j} {$k > $i} {incr k -1} {
            if {[lindex $turnable $k]} {
              lappend run_units [lreverse [lindex $units $k]]
              lappend run_entries [lindex $exits $k]
              lappend run_exits [lindex $entries $k]
            } else {
              lappend run_units [lindex $units $k]
              lappend run_entries [lindex $entries $k]
              lappend run_exits [lindex $exits $k]
            }
          }
          set units [lreplace $units $i+1 $j {*}$run_units]
          set entries [lreplace $entries $i+1 $j {*}$run_entries]
          set exits [lreplace $exits $i+1 $j {*}$run_exits]
          set turnable [lreplace $turnable $i+1 $j {*}[lreverse [lrange $turnable $i+1 $j]]]
          lassign [lindex $entries $i+1] bx by
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $units
}

# Find the scan enable and the temporary tie
set enable_net [[port_bterm scan_en] getNet]
if {$enable_net eq "NULL"} {
  error "Scan: scan_en has no net"
}
set tie_net [$block findNet scan_si_low]
set tie [$block findInst scan_si_tie]
if {$tie_net ne "NULL"} {
  $tie_net setDoNotTouch 0
}

# Collect scan flops and their clocks
set flops {}
set flop_clock [dict create]
set mixed {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name]} continue
  if {[[$inst findITerm SE] getNet] ne $enable_net} {
    error "Scan: [$inst getName] has SE off scan_en"
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {[string match SDFL* $master_name]} {
    set clock "$clock falling"
  }
  if {![dict exists $clock_chains $clock]} {
    lappend mixed "[$inst getName] ([expr {$clock eq "" ? "no port" : $clock}])"
    continue
  }
  lappend flops $inst
  dict set flop_clock $inst $clock
}
if {[llength $mixed] > 0} {
  error "Scan: [llength $mixed] flops on no chain clock: [lrange $mixed 0 9]"
}
puts "Scan: [llength $flops] scan flops"
dict for {clock chains} $clock_chains {
  set count [llength [lsearch -all [dict values $flop_clock] $clock]]
  puts "Scan: $count flops on $clock for chains [join $chains {, }]"
}

# Find synchronizer first stages and their second stages
# A first stage samples an asynchronous reset port, or is the first register of a synchronizer
# module. It is kept directly ahead of its second stage, so that its scan output reaches only
# the flop that its functional output already reaches.
set second_of [dict create]
foreach inst $flops {
  set source [trace_source [$inst findITerm D]]
  set from_port [expr {$source ne "NULL" && [string match *dbBTerm* $source]
    && [$source getName] in $async_reset_ports}]
  set by_name [regexp {(^|\.)u_[A-Za-z0-9_]*(reset|sync)[A-Za-z0-9_]*\.stage_q} [$inst getName]]
  if {!$from_port && !$by_name} continue
  set output_net [[$inst findITerm QN] getNet]
  set stages {}
  if {$output_net ne "NULL"} {
    foreach {load inversions} [trace_loads $output_net] {
      set load_inst [$load getInst]
      if {[string match SDF* [[$load_inst getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
        lappend stages $load_inst
      }
    }
  }
  if {[llength $stages] != 1} {
    error "Scan: synchronizer first stage [$inst getName] drives [llength $stages] flops, not one"
  }
  set second [lindex $stages 0]
  if {[dict get $flop_clock $inst] ne [dict get $flop_clock $second]} {
    error "Scan: synchronizer [$inst getName] and [$second getName] are on different clocks"
  }
  dict set second_of $inst $second
  puts "Scan: synchronizer [$inst getName] kept ahead of [$second getName]"
}
set seconds [dict values $second_of]

# Group flops into units, a synchronizer pair counting as one
# The registers behind one clock gate form one unit, in curve order, placed on the curve at their
# centroid. Each gate gets a clock subtree of its own, and a shift path between two gates' registers
# carries the skew between their subtrees: with the chains in plain curve order, 3,423 of the port's
# 3,466 shift paths that took hold buffers ran between registers of different gates (run L-09), and
# those buffers crowded the buffer slots' corner, where detailed routing converged slowest. The top
# keeps plain curve order: its gated registers lie far apart in narrow strips, and a hop out of such a
# unit took a 31 um net on a 300 um detour at global route, 812 ps late (run L-16).
set die [$block getDieArea]
set span [expr {max([$die dx], [$die dy])}]
set order 10
set cell [expr {double($span) / (1 << $order)}]
proc curve_index {x y} {
  global die order cell
  set grid_x [expr {max(0, min(int(($x - [$die xMin]) / $cell), (1 << $order) - 1))}]
  set grid_y [expr {max(0, min(int(($y - [$die yMin]) / $cell), (1 << $order) - 1))}]
  return [hilbert_index $order $grid_x $grid_y]
}
set units [dict create]
set gated [dict create]
foreach inst $flops {
  if {$inst in $seconds} continue
  lassign [center $inst] x y
  set members [list $inst]
  if {[dict exists $second_of $inst]} {
    lappend members [dict get $second_of $inst]
  }
  set unit [list [curve_index $x $y] [$inst getName] $members]
  set gate [expr {$level in $partitions ? [clock_gate [$inst findITerm CLK]] : ""}]
  if {$gate eq ""} {
    dict lappend units [dict get $flop_clock $inst] $unit
  } else {
    dict lappend gated [list [dict get $flop_clock $inst] $gate] $unit
  }
}
dict for {key gate_units} $gated {
  lassign $key clock gate
  set gate_units [lsort -integer -index 0 [lsort -index 1 $gate_units]]
  set sum_x 0.0
  set sum_y 0.0
  set members {}
  foreach unit $gate_units {
    foreach inst [lindex $unit 2] {
      lassign [center $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend members $inst
    }
  }
  set count [llength $members]
  set index [curve_index [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  dict lappend units $clock [list $index $gate $members]
}
puts "Scan: [dict size $gated] clock gates keep their registers together on the chains"

# Cut each clock's curve into chains of near-equal length
set chains [dict create]
dict for {clock chain_list} $clock_chains {
  set sorted [expr {[dict exists $units $clock] ? [lsort -index 1 [dict get $units $clock]] : {}}]
  set sorted [lsort -integer -index 0 $sorted]
  set total 0
  foreach unit $sorted {
    incr total [llength [lindex $unit 2]]
  }
  set count [llength $chain_list]
  set position 0
  set taken 0
  for {set part 0} {$part < $count} {incr part} {
    set target [expr {round(double($total) * ($part + 1) / $count)}]
    set chain_units {}
    while {$position < [llength $sorted] && ($taken < $target || $part == $count - 1)} {
      set members [lindex $sorted $position 2]
      lappend chain_units $members
      incr taken [llength $members]
      incr position
    }
    dict set chains [lindex $chain_list $part] [shorten_chain $chain_units]
  }
}

# Turn each chain to start near its scan input and end near its scan output
set chain_flops [dict create]
dict for {index chain_units} $chains {
  set in_port [port_bterm "scan_in\[$index\]"]
  set out_port [port_bterm "scan_out\[$index\]"]
  if {[llength $chain_units] == 0} {
    error "Scan: chain $index has no flops"
  }
  set first [center [lindex $chain_units 0 0]]
  set last [center [lindex $chain_units end end]]
  set forward [expr {[distance [port_center $in_port] $first] + [distance $last [port_center $out_port]]}]
  set backward [expr {[distance [port_center $in_port] $last] + [distance $first [port_center $out_port]]}]
  if {$backward < $forward} {
    set chain_units [lreverse $chain_units]
  }
  dict set chain_flops $index [concat {*}$chain_units]
}

# Check chain ends before any edit
dict for {index members} $chain_flops {
  if {[dict exists $second_of [lindex $members end]]} {
    error "Scan: chain $index ends on synchronizer first stage [[lindex $members end] getName]"
  }
  set clocks [lsort -unique [lmap inst $members {dict get $flop_clock $inst}]]
  if {[llength $clocks] != 1} {
    error "Scan: chain $index mixes clocks [join $clocks {, }]"
  }
}

# Connect a scan output port to a chain end
proc drive_scan_out {bterm net} {
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    set driver [net_driver $old_net]
    if {$driver ne "NULL" && !([string match *dbITerm* $driver]
        && [string match TIE* [[[$driver getInst] getMaster] getName]])} {
      error "Scan: [$bterm getName] is driven by logic, not by a tie"
    }
    $bterm disconnect
    if {[$old_net getBTermCount] == 0 && [$old_net getITermCount] <= 1} {
      if {$driver ne "NULL"} {
        set tie_inst [$driver getInst]
        puts "Scan: tie [$tie_inst getName] on [$old_net getName] removed"
        odb::dbInst_destroy $tie_inst
      }
      odb::dbNet_destroy $old_net
    }
  }
  $bterm connect $net
}

# Output net of a flop, made if the flop drives nothing
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# Stitch the top's own chains
set chain_file [open $out/scan_chains.txt w]
set dbu [$block getDefUnits]
set total_wire 0
set lengths {}
dict for {index members} $chain_flops {
  set in_port [port_bterm "scan_in\[$index\]"]
  set out_port [port_bterm "scan_out\[$index\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $in_net
  }
  set previous_net $in_net
  set si_wire [distance [port_center $in_port] [center [lindex $members 0]]]
  set previous ""
  set longest 0
  foreach inst $members {
    if {$previous ne ""} {
      set hop [distance [center $previous] [center $inst]]
      set si_wire [expr {$si_wire + $hop}]
      set longest [expr {max($longest, $hop)}]
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    set previous_net [output_net $inst]
    set previous $inst
  }
  set si_wire [expr {$si_wire + [distance [center $previous] [port_center $out_port]]}]
  drive_scan_out $out_port $previous_net
  set length [llength $members]
  set clock [dict get $flop_clock [lindex $members 0]]
  set total_wire [expr {$total_wire + $si_wire}]
  lappend lengths $length
  puts $chain_file "chain $index scan_in\[$index\] scan_out\[$index\] $clock length $length inversions $length"
  foreach inst $members {
    puts $chain_file "flop [$inst getName]"
  }
  puts [format "Scan: chain %d on %s, %d flops, %d inversions (%s), SI wire %.0f um, longest hop %.1f um" \
    $index $clock $length $length [expr {$length % 2 ? "odd" : "even"}] [expr {double($si_wire) / $dbu}] \
    [expr {double($longest) / $dbu}]]
}

# Follow the partition chains at the top and connect their last scan outputs
foreach index $block_chains {
  set in_port [port_bterm "scan_in\[$index\]"]
  set out_port [port_bterm "scan_out\[$index\]"]
  set net [$in_port getNet]
  set path {}
  set length 0
  set inversions 0
  while {1} {
    if {$net eq "NULL"} {
      error "Scan: chain $index is cut after [llength $path] blocks"
    }
    set loads [trace_loads $net]
    if {[llength $loads] != 2} {
      break
    }
    lassign $loads load step
    set inst [$load getInst]
    set master [$inst getMaster]
    if {![$master isBlock] || [[$load getMTerm] getName] ne "scan_in\[$index\]"} {
      break
    }
    set partition [$master getName]
    set description $::env(FLOW_OUT)/$partition/scan_chains.txt
    if {![file exists $description]} {
      error "Scan: $description is missing"
    }
    set partition_file [open $description]
    set found 0
    while {[gets $partition_file line] >= 0} {
      if {[regexp {^chain ([0-9]+) .* length ([0-9]+) inversions ([0-9]+)$} $line -> chain_index part_length part_inversions]
          && $chain_index == $index} {
        set found 1
        break
      }
    }
    close $partition_file
    if {!$found} {
      error "Scan: $description has no chain $index"
    }
    incr length $part_length
    incr inversions [expr {$step + $part_inversions}]
    lappend path [list [$inst getName] $partition $part_length]
    set net [[$inst findITerm "scan_out\[$index\]"] getNet]
  }
  if {[llength $path] == 0} {
    error "Scan: scan_in\[$index\] reaches no partition"
  }
  if {[llength [trace_loads $net]] != 0} {
    error "Scan: chain $index leaves [lindex $path end 0] into logic"
  }
  drive_scan_out $out_port $net
  lappend lengths $length
  puts $chain_file "chain $index scan_in\[$index\] scan_out\[$index\] clk length $length inversions $inversions"
  foreach step $path {
    puts $chain_file "block [join $step { }]"
  }
  puts [format "Scan: chain %d through %s, %d flops, %d inversions (%s)" $index \
    [join [lmap step $path {lindex $step 0}] { > }] $length $inversions [expr {$inversions % 2 ? "odd" : "even"}]]
}
close $chain_file

# Remove the temporary tie once no scan input is left on it
if {$tie_net ne "NULL"} {
  set left [lmap iterm [$tie_net getITerms] {expr {[[$iterm getMTerm] getName] eq "SI" ? [$iterm getInst] : [continue]}}]
  if {[llength $left] > 0} {
    error "Scan: [llength $left] flops left unstitched, such as [[lindex $left 0] getName]"
  }
  odb::dbNet_destroy $tie_net
  if {$tie ne "NULL"} {
    odb::dbInst_destroy $tie
  }
  puts "Scan: scan_si_low and scan_si_tie removed"
}

# Check every scan flop is on exactly one chain
set stitched [dict create]
dict for {index members} $chain_flops {
  foreach inst $members {
    dict incr stitched $inst
  }
}
set missing {}
foreach inst $flops {
  if {![dict exists $stitched $inst] || [dict get $stitched $inst] != 1} {
    lappend missing [$inst getName]
  }
}
if {[llength $missing] > 0 || [dict size $stitched] != [llength $flops]} {
  error "Scan: [llength $missing] flops left unstitched: [lrange $missing 0 9]"
}

# Report lengths
set sorted_lengths [lsort -integer $lengths]
puts "Scan: [llength $lengths] chains, shortest [lindex $sorted_lengths 0], longest [lindex $sorted_lengths end]"
puts [format "Scan: SI wire estimate %.0f um for %d stitched flops" [expr {double($total_wire) / $dbu}] [llength $flops]]

write_db $out/3_2_stitch.odb
