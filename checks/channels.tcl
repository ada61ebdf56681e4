# Channels between partitions
set limit $::env(CHECK_CHANNEL_MAX)
set open_ratio $::env(CHECK_CHANNEL_OPEN_RATIO)
set partition_masters $::env(CHECK_PARTITIONS)
set path $::env(CHECK_DB)

# Stop on a check that cannot run
proc stop {message} {
  puts "check-channels: $message"
  puts "check-channels: FAIL (could not run)"
  exit 2
}

# Load the top database
if {![file readable $path]} {
  stop "missing database $path"
}
read_db $path
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "check-channels: read $path"

# Collect partition outlines and row segments
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partition_masters} {
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set partitions [lsort -index 0 $partitions]
if {[llength $partitions] < 2} {
  stop "found [llength $partitions] partition instances of $partition_masters"
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $rows] == 0} {
  stop "the database has no rows"
}
puts "check-channels: [llength $partitions] partitions, [llength $rows] row segments"

# Nearest obstacle on a ray leaving a side at one point
# The core edge at that point is the farthest row reach along the ray, so an L-shaped core is followed.
proc obstacle {name side position edge} {
  global partitions rows
  set nearest ""
  set found ""
  foreach other $partitions {
    lassign $other other_name x1 y1 x2 y2
    if {$other_name eq $name} continue
    switch $side {
      right {set hit [expr {$y1 <= $position && $position < $y2 && $x1 >= $edge}]; set gap [expr {$x1 - $edge}]}
      left {set hit [expr {$y1 <= $position && $position < $y2 && $x2 <= $edge}]; set gap [expr {$edge - $x2}]}
      top {set hit [expr {$x1 <= $position && $position < $x2 && $y1 >= $edge}]; set gap [expr {$y1 - $edge}]}
      bottom {set hit [expr {$x1 <= $position && $position < $x2 && $y2 <= $edge}]; set gap [expr {$edge - $y2}]}
    }
    if {$hit && ($nearest eq "" || $gap < $nearest)} {
      set nearest $gap
      set found $other_name
    }
  }
  if {$found ne ""} {
    return [list $found $nearest]
  }
  set reach ""
  foreach row $rows {
    lassign $row x1 y1 x2 y2
    switch $side {
      right {if {$y1 <= $position && $position < $y2 && $x2 > $edge} {set value $x2} else continue}
      left {if {$y1 <= $position && $position < $y2 && $x1 < $edge} {set value $x1} else continue}
      top {if {$x1 <= $position && $position < $x2 && $y2 > $edge} {set value $y2} else continue}
      bottom {if {$x1 <= $position && $position < $x2 && $y1 < $edge} {set value $y1} else continue}
    }
    if {$reach eq "" || ($side in {right top} && $value > $reach) || ($side in {left bottom} && $value < $reach)} {
      set reach $value
    }
  }
  if {$reach eq ""} {
    return {}
  }
  return [list core [expr {abs($reach - $edge)}]]
}

# Sample every side and keep the narrowest gap to each obstacle
set failures 0
set widest 0.0
set samples 40
foreach partition $partitions {
  lassign $partition name x1 y1 x2 y2
  foreach side {left right bottom top} {
    switch $side {
      left {set edge $x1; set from $y1; set to $y2}
      right {set edge $x2; set from $y1; set to $y2}
      bottom {set edge $y1; set from $x1; set to $x2}
      top {set edge $y2; set from $x1; set to $x2}
    }
    set length [expr {($to - $from) / $dbu}]
    set gaps {}
    for {set i 0} {$i < $samples} {incr i} {
      set position [expr {$from + ($to - $from) * ($i + 0.5) / $samples}]
      set hit [obstacle $name $side $position $edge]
      if {[llength $hit] == 0} continue
      lassign $hit other gap
      if {![dict exists $gaps $other] || $gap < [dict get $gaps $other]} {
        dict set gaps $other $gap
      }
    }

    # Judge partition pairs always, and the core edge where the gap is a strip
    # A gap to the core edge wider than the open ratio of the side is open floor, such as the empty
    # rows around the route table, and is listed without a verdict.
    dict for {other gap} $gaps {
      set width [expr {$gap / $dbu}]
      if {$width <= 0} continue
      set text [format "%s %s to %s: %.2f um" $name $side $other $width]
      if {$other eq "core" && $width > $open_ratio * $length} {
        puts [format "check-channels: open    %s, side %.1f um, not a channel" $text $length]
        continue
      }
      set widest [expr {max($widest, $width)}]
      if {$width > $limit} {
        puts "check-channels: fail    $text, limit $limit um"
        incr failures
      } else {
        puts "check-channels: ok      $text"
      }
    }
  }
}

if {$failures > 0} {
  puts [format "check-channels: FAIL %d channels over %.1f um, widest %.2f um" $failures $limit $widest]
  exit 1
}
puts [format "check-channels: %s widest channel %.2f um, limit %.1f um" \
  [expr {[info exists ::env(CHECK_DEV)] && $::env(CHECK_DEV) eq "1" ? "DEV (placed database, not a pass)" : "PASS"}] $widest $limit]
