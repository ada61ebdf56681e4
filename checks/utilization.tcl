# Partition utilization
set flow_root [file normalize [file dirname [info script]]/..]
set level $::env(CHECK_LEVEL)
set target $::env(CHECK_UTIL_TARGET)
set tolerance $::env(CHECK_UTIL_TOLERANCE)
set development [expr {[info exists ::env(CHECK_DEV)] && $::env(CHECK_DEV) eq "1"}]

# Stop on a check that cannot run
proc stop {message} {
  puts "check-util: $::level: $message"
  puts "check-util: $::level FAIL (could not run)"
  exit 2
}

# Load a database of its own
proc load_block {path} {
  if {![file readable $path]} {
    stop "missing database $path"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  if {$block eq "NULL"} {
    stop "no block in $path"
  }
  puts "check-util: $::level: read $path"
  return $block
}

# Area in um2 covered by a list of rectangles, overlaps counted once
proc union_area {boxes dbu} {
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x1 <= $left && $x2 >= $right} {
        lappend spans [list $y1 $y2]
      }
    }
    set covered 0
    set reach ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y1 y2
      if {$reach eq "" || $y1 > $reach} {
        incr covered [expr {$y2 - $y1}]
        set reach $y2
      } elseif {$y2 > $reach} {
        incr covered [expr {$y2 - $reach}]
        set reach $y2
      }
    }
    set area [expr {$area + double($right - $left) * $covered / $dbu / $dbu}]
  }
  return $area
}

# Core area less macros with their halos and placement blockages
# This is the free area that the floorplan sizes the core by, clipped to the core.
proc free_area {block halo_x halo_y} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
      [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set clipped {}
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    set x1 [expr {max($x1, [$core xMin])}]
    set y1 [expr {max($y1, [$core yMin])}]
    set x2 [expr {min($x2, [$core xMax])}]
    set y2 [expr {min($y2, [$core yMax])}]
    if {$x2 > $x1 && $y2 > $y1} {
      lappend clipped [list $x1 $y1 $x2 $y2]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [list $core_area [union_area $clipped $dbu]]
}

# Standard-cell area without taps, fill and decap
proc cell_area {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] ne "CORE" && ![string match CORE_TIE* [$master getType]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
  }
  return [list $count $area]
}

# Read the flow's halo
# The floorplan file sizes the outline only with a design loaded, so the halo is taken from its text.
set channel [open $flow_root/flow/floorplan/$level.tcl]
set text [read $channel]
close $channel
if {![regexp -line {^set macro_halo \{([0-9.]+ [0-9.]+)\}$} $text -> macro_halo]} {
  stop "flow/floorplan/$level.tcl sets no macro_halo"
}
lassign $macro_halo halo_x halo_y

# Starting utilization from the floorplan database
set start [load_block $::env(CHECK_FLOORPLAN_DB)]
lassign [free_area $start $halo_x $halo_y] core_area keepout_area
lassign [cell_area $start] start_count start_area
if {$start_count == 0} {
  stop "no standard cells in the floorplan database"
}
set free [expr {$core_area - $keepout_area}]
set start_utilization [expr {100.0 * $start_area / $free}]
puts [format "check-util: %s: core %.1f um2, macros and halos %.1f um2 (halo %s um), free %.1f um2" \
  $level $core_area $keepout_area $macro_halo $free]
puts [format "check-util: %s: start %d cells, %.1f um2, utilization %.2f%%" $level $start_count $start_area $start_utilization]

# Final utilization from the placed or routed database, on the same floorplan
set final [load_block $::env(CHECK_DB)]
lassign [free_area $final $halo_x $halo_y] final_core final_keepout
if {abs($final_core - $core_area) > 0.01 || abs($final_keepout - $keepout_area) > 0.01} {
  stop [format "the floorplan changed after %s: core %.1f against %.1f um2, keep-out %.1f against %.1f um2" \
    $::env(CHECK_FLOORPLAN_DB) $final_core $core_area $final_keepout $keepout_area]
}
lassign [cell_area $final] final_count final_area
set final_utilization [expr {100.0 * $final_area / $free}]
puts [format "check-util: %s: final %d cells, %.1f um2, utilization %.2f%% (%s)" \
  $level $final_count $final_area $final_utilization [file tail $::env(CHECK_DB)]]

# Judge the starting figure
set figure [format "start %.2f%%, target %.1f%% +- %.1f, final %.2f%%" $start_utilization $target $tolerance $final_utilization]
if {abs($start_utilization - $target) > $tolerance} {
  puts "check-util: $level FAIL $figure"
  exit 1
}
if {$development} {
  puts "check-util: $level DEV (final figure from a placed database, not a pass) $figure"
} else {
  puts "check-util: $level PASS $figure"
}
