# Floorplan and scan targets

set level $::env(LEVEL)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(OUT)/3_place.odb"}]
set flow_root [file normalize [file dirname [info script]]/..]

# Targets of each level
# A partition starts at 54% and its placed figure includes the repair and port buffers, hence the range.
# The route table has 725 signal pins, and a buffer on each adds about 4 points to its placed figure. The
# starting figure itself is judged on the floorplan database by checks/utilization.tcl. The top's
# strips and channels are sized by wiring, so its utilization has only an upper limit.
set targets {
  ipt_port {
    utilization {0.50 0.66}
    halo_max 8.0
    max_layer M6
    power_pin_layer M6
    pin_sides {
      bottom {lnk_*}
      left   {rbo_* xbc_*}
      right  {lkq_* lkr_* fbk_*}
      top    {cgb_* cfg_*}
    }
  }
  ipt_rtab {
    utilization {0.50 0.66}
    halo_max 5.0
    max_layer M6
    power_pin_layer M6
    pin_sides {
      left {lkq0_* lkr0_* fbk0_* lkq1_* lkr1_* fbk1_*}
      top  {lkq2_* lkr2_* fbk2_* lkq3_* lkr3_* fbk3_* cfg_*}
    }
  }
  bonefish_ipt {
    utilization {0.0 0.60}
    halo_max 0.0
    channel_max 12.0
    quarter_notch 1
    lower_right {ipt_rtab}
    max_layer M7
    power_pin_layer M9
    pin_sides {
      bottom {lnk?_rx_* lnk?_cr_*}
      left   {rb?_* xb?_cr_* clk rst_n scan_* test_mode}
      top    {egr_* s_axi_* axi_clk axi_rst_n}
    }
  }
}
set target [dict get $targets $level]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

puts "floorplan check: $level from $database"
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
source $flow_root/flow/floorplan/$level.tcl

# Separate macros and cells
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE}} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}

# Utilization over the row area
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {$cell_area / $row_area}]
lassign [dict get $target utilization] low high
set text [format "utilization %.3f (cells %.1f um2 over rows %.1f um2, core %.1f x %.1f um), target %.2f to %.2f" \
  $utilization $cell_area $row_area [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $low $high]
if {$utilization < $low || $utilization > $high} {
  fail $text
} else {
  pass $text
}

# Macros inside the core, on the grid, apart
set grid [[$block getTech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  } elseif {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  } else {
    pass "macro $name inside the core, on the grid, fixed"
  }
  foreach other $macros {
    if {[$other getName] <= $name} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# Die outline from the DEF beside the database, for an L-shaped die
proc inside_outline {points x y} {
  set inside 0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
    if {($y1 > $y) != ($y2 > $y) && $x < $x1 + double($x2 - $x1) * ($y - $y1) / ($y2 - $y1)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}
set definition [file rootname $database].def
if {[file exists $definition]} {
  set channel [open $definition]
  set text [read $channel]
  close $channel
  regexp {DIEAREA([^;]*);} $text -> outline
  set points [lmap {x y} [regexp -all -inline {\-?[0-9]+} $outline] {list $x $y}]
  if {[llength $points] == 2} {
    lassign $points low high
    set points [list $low [list [lindex $high 0] [lindex $low 1]] $high [list [lindex $low 0] [lindex $high 1]]]
  }
  puts "note die outline has [llength $points] corners"
  foreach inst $macros {
    set box [$inst getBBox]
    set inside 1
    foreach {x y} [list [expr {[$box xMin] + 1}] [expr {[$box yMin] + 1}] [expr {[$box xMax] - 1}] [expr {[$box yMin] + 1}] \
      [expr {[$box xMax] - 1}] [expr {[$box yMax] - 1}] [expr {[$box xMin] + 1}] [expr {[$box yMax] - 1}]] {
      if {![inside_outline $points $x $y]} {
        set inside 0
      }
    }
    if {$inside} {
      pass "macro [$inst getName] inside the die outline"
    } else {
      fail "macro [$inst getName] reaches outside the die outline"
    }
  }
} else {
  fail "no DEF beside $database to read the die outline from"
}

# Upper-right quarter notched
# The switch floorplan takes exactly that quarter, so the notch may differ from half the die by one site
# in width and one row in height, and nothing placed may reach into it.
if {[dict exists $target quarter_notch]} {
  set corners {}
  set polygon [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$polygon size]} {incr i} {
    set point [$polygon get $i]
    lappend corners [list [$point getX] [$point getY]]
  }
  set corners [lsort -unique $corners]
  set die [$block getDieArea]
  set left [$die xMin]
  set bottom [$die yMin]
  set right [$die xMax]
  set top [$die yMax]
  set notch_x ""
  set notch_y ""
  foreach corner $corners {
    lassign $corner x y
    if {$y == $top && $x > $left && $x < $right} {
      set notch_x $x
    }
    if {$x == $right && $y > $bottom && $y < $top} {
      set notch_y $y
    }
  }
  set expected [lsort [list [list $left $bottom] [list $right $bottom] [list $right $notch_y] \
    [list $notch_x $notch_y] [list $notch_x $top] [list $left $top]]]
  if {$notch_x eq "" || $notch_y eq "" || $corners ne $expected} {
    fail "die is not an L notched at the upper right: corners $corners"
  } else {
    set site [[lindex [$block getRows] 0] getSite]
    set width [expr {($right - $left) / $dbu}]
    set height [expr {($top - $bottom) / $dbu}]
    set notch_width [expr {($right - $notch_x) / $dbu}]
    set notch_height [expr {($top - $notch_y) / $dbu}]
    set text [format "notch %.3f x %.3f um on a die of %.3f x %.3f um, quarter %.3f x %.3f um" \
      $notch_width $notch_height $width $height [expr {$width / 2}] [expr {$height / 2}]]
    if {abs($notch_width - $width / 2) > [$site getWidth] / $dbu || abs($notch_height - $height / 2) > [$site getHeight] / $dbu} {
      fail $text
    } else {
      pass $text
    }

    # Nothing placed in the notch
    set intruders {}
    foreach inst [$block getInsts] {
      if {![$inst isPlaced]} continue
      set box [$inst getBBox]
      if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        lappend intruders [$inst getName]
      }
    }
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        lappend intruders [$row getName]
      }
    }
    if {[llength $intruders] > 0} {
      fail "[llength $intruders] instances or rows inside the notch: [lrange $intruders 0 4]"
    } else {
      pass "no instance or row inside the notch"
    }

    # Partitions held to the lower-right quarter
    set quarter_x [expr {($left + $right) / 2}]
    set quarter_y [expr {($bottom + $top) / 2}]
    foreach master_name [dict get $target lower_right] {
      set found 0
      foreach inst $macros {
        if {[[$inst getMaster] getName] ne $master_name} continue
        incr found
        set box [$inst getBBox]
        set text [format "partition %s at %.3f %.3f to %.3f %.3f, lower-right quarter from x %.3f, below y %.3f" \
          [$inst getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] \
          [expr {[$box yMax] / $dbu}] [expr {$quarter_x / $dbu}] [expr {$quarter_y / $dbu}]]
        if {[$box xMin] < $quarter_x || [$box yMax] > $quarter_y} {
          fail $text
        } else {
          pass $text
        }
      }
      if {$found == 0} {
        fail "no $master_name partition to hold to the lower-right quarter"
      }
    }
  }
}

# Side of a macro that its signal pins face, after orientation
proc facing_side {inst} {
  set box [$inst getBBox]
  set sums {left 0 right 0 bottom 0 top 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set distances [list left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}] \
      bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}]]
    dict incr sums [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sums] 0]
}

# Side, left or right, where most cells on a macro's own signal nets lie
# Nets shared with another macro, such as common write data, belong to no single macro and are left out.
proc logic_side {inst} {
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set votes {left 0 right 0}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    set shared 0
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[[$other getInst] getMaster] isBlock]} {
        set shared 1
      }
    }
    if {$shared || [llength [$net getITerms]] > 64} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} continue
      set cell_box [$cell getBBox]
      dict incr votes [expr {([$cell_box xMin] + [$cell_box xMax]) / 2.0 < $center_x ? "left" : "right"}]
    }
  }
  if {[dict get $votes left] + [dict get $votes right] == 0} {
    return none
  }
  return [expr {[dict get $votes left] > [dict get $votes right] ? "left" : "right"}]
}

# Macro pins toward their logic, SRAMs upright
foreach inst $macros {
  set master [$inst getMaster]
  set name [$inst getName]
  set orientation [$inst getOrient]
  if {$level ne "bonefish_ipt"} {
    set facing [facing_side $inst]
    set logic [logic_side $inst]
    set text "macro $name ([$master getName]) $orientation, pins face $facing, its logic lies $logic"
    if {$orientation ni {R0 MY}} {
      fail "$text: orientation must be R0 or MY"
    } elseif {$facing ne $logic} {
      fail $text
    } else {
      pass $text
    }
  } elseif {$orientation ne "R0"} {
    fail "partition $name placed $orientation, not R0"
  } else {
    pass "partition $name placed R0"
  }
}

# Keep-out at the pin side of each SRAM
set halo_max [dict get $target halo_max]
if {$level ne "bonefish_ipt"} {
  foreach inst $macros {
    set box [$inst getBBox]
    set side [facing_side $inst]
    set nearest ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
      switch $side {
        left {set gap [expr {[$row_box xMax] <= [$box xMin] ? [$box xMin] - [$row_box xMax] : ""}]}
        right {set gap [expr {[$row_box xMin] >= [$box xMax] ? [$row_box xMin] - [$box xMax] : ""}]}
        default {set gap ""}
      }
      if {$gap ne "" && ($nearest eq "" || $gap < $nearest)} {
        set nearest $gap
      }
    }
    if {$nearest eq ""} {
      fail "macro [$inst getName]: no rows beside its pins ($side side)"
    } elseif {$nearest / $dbu > $halo_max} {
      fail [format "macro %s: keep-out %.2f um at its pins, limit %.1f" [$inst getName] [expr {$nearest / $dbu}] $halo_max]
    } else {
      pass [format "macro %s: keep-out %.2f um at its pins, limit %.1f" [$inst getName] [expr {$nearest / $dbu}] $halo_max]
    }
  }
  lassign $macro_halo halo_x halo_y
  if {$halo_x > $halo_max || $halo_y > $halo_max} {
    fail "flow halo $macro_halo exceeds $halo_max um"
  } else {
    pass "flow halo $macro_halo within $halo_max um"
  }
}

# Channels between partitions at the top
if {[dict exists $target channel_max]} {
  set channel_max [dict get $target channel_max]
  foreach inst $macros {
    set box [$inst getBBox]
    foreach direction {above right} {
      set nearest ""
      foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {$direction eq "above" && [$second xMin] < [$box xMax] && [$box xMin] < [$second xMax] && [$second yMin] >= [$box yMax]} {
          set gap [expr {([$second yMin] - [$box yMax]) / $dbu}]
        } elseif {$direction eq "right" && [$second yMin] < [$box yMax] && [$box yMin] < [$second yMax] && [$second xMin] >= [$box xMax]} {
          set gap [expr {([$second xMin] - [$box xMax]) / $dbu}]
        } else {
          continue
        }
        if {$nearest eq "" || $gap < $nearest} {
          set nearest $gap
        }
      }
      if {$nearest eq ""} continue
      set text [format "channel %s %s: %.2f um, limit %.1f" $direction [$inst getName] $nearest $channel_max]
      if {$nearest > $channel_max} {
        fail $text
      } else {
        pass $text
      }
    }
  }
}

# Pin sides
set die [$block getDieArea]
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}
foreach {side patterns} [dict get $target pin_sides] {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr count
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
          lappend wrong "$name unplaced"
        } elseif {[pin_side $bterm] ne $side} {
          lappend wrong "$name on [pin_side $bterm]"
        }
        break
      }
    }
  }
  if {$count == 0} {
    fail "no pin matches the $side group $patterns"
  } elseif {[llength $wrong] > 0} {
    fail "[llength $wrong] of $count $side pins misplaced: [lrange $wrong 0 4]"
  } else {
    pass "$count pins of $patterns on the $side side"
  }
}

# Routing layers in the flow settings and on the pins
set max_target [dict get $target max_layer]
set tech [$block getTech]
set max_number [[$tech findLayer $max_target] getRoutingLevel]
if {$max_layer ne $max_target} {
  fail "flow routes signals up to $max_layer, target $max_target"
} else {
  pass "flow routes signals up to $max_layer"
}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $max_number} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
if {[llength $high_pins] > 0} {
  fail "[llength $high_pins] signal pins above $max_target: [lrange $high_pins 0 4]"
} else {
  pass "every signal pin at or below $max_target"
}
set supply_layer [dict get $target power_pin_layer]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne [list $supply_layer]} {
    fail "$net_name pins on {$layers}, target $supply_layer"
  } else {
    pass "$net_name pins on $supply_layer"
  }
}

# Scan flops
set scan_cells 0
set plain_flops {}
set open_pins {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    incr scan_cells
    foreach pin {SE SI} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        lappend open_pins [$inst getName]/$pin
      }
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops] > 0} {
  fail "[llength $plain_flops] flops without scan: [lrange $plain_flops 0 4]"
} else {
  pass "every flop of $scan_cells has scan"
}
if {[llength $open_pins] > 0} {
  fail "[llength $open_pins] unconnected scan pins: [lrange $open_pins 0 4]"
}

# Scan chains from scan_in to scan_out
# Each hop is the one scan input or partition scan input that a net reaches through buffers, and a
# chain passes through a partition from its scan_in[i] to its scan_out[i].
proc scan_successors {net chain} {
  set next {}
  set at_end 0
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[lsearch -exact [lmap term [$net getBTerms] {$term getName}] "scan_out\[$chain\]"] >= 0} {
      set at_end 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set mterm_name [[$iterm getMTerm] getName]
      set master [[$iterm getInst] getMaster]
      if {$mterm_name eq "SI" && [string match SDF* [$master getName]]} {
        lappend next [list flop [[[$iterm getInst] findITerm QN] getNet]]
      } elseif {[$master isBlock] && $mterm_name eq "scan_in\[$chain\]"} {
        lappend next [list block [[[$iterm getInst] findITerm "scan_out\[$chain\]"] getNet]]
      } elseif {[string match BUF* [$master getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return [list $next $at_end]
}
set chain_count [expr {$level eq "bonefish_ipt" ? 12 : 8}]
set chained 0
set crossings 0
set broken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend broken "scan_in\[$chain\] missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended 0
  while {$length <= $scan_cells} {
    lassign [scan_successors $net $chain] next at_end
    if {$at_end} {
      set ended 1
      break
    }
    if {[llength $next] != 1 || [lindex $next 0 1] eq "NULL"} {
      break
    }
    lassign [lindex $next 0] kind net
    if {$kind eq "block"} {
      incr crossings
    }
    incr length
  }
  if {$ended} {
    incr chained $length
  } else {
    lappend broken "chain $chain stops after $length hops at [$net getName]"
  }
}
set tied 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set driver [[[$inst findITerm SI] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      incr tied
    }
  }
}
if {[llength $broken] > 0} {
  fail "scan chains broken: [lrange $broken 0 3]"
} elseif {$tied > 0} {
  fail "$tied scan inputs tied off"
} elseif {$chained - $crossings != $scan_cells} {
  fail "[expr {$chained - $crossings}] of $scan_cells scan flops on the chains"
} else {
  pass "$chain_count scan chains hold all $scan_cells scan flops and cross partitions $crossings times"
}

if {$failures > 0} {
  puts "floorplan check: $level FAILED ($failures)"
  exit 1
}
puts "floorplan check: $level passed"
