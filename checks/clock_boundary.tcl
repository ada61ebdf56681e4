# Clock arrival at the partition boundaries
source [file dirname [info script]]/flat_load.tcl
set limit $::env(CHECK_SKEW_MAX)
set path_count 20000
set result $::env(FLAT_RESULT)
file mkdir [file dirname $result]
if {!$::clock_tree_built} {
  puts "clock-boundary: DEV clocks are ideal, so arrivals show only set latencies"
}

# Clock pin of the register that launches a path
# The path's pins run from the endpoint back to the clock source, so the first register clock pin met
# belongs to the launching register, and a path from an input port has none.
proc launch_clock {end} {
  foreach pin [[$end path] pins] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Clock arrival at a register, as the capture clock of its worst data input
# OpenSTA keeps no network latency for a launch clock, so every register is read as a capture.
set arrival_cache [dict create]
proc clock_arrival {cell_name} {
  global arrival_cache
  if {[dict exists $arrival_cache $cell_name]} {
    return [dict get $arrival_cache $cell_name]
  }
  set inputs [get_pins -quiet -of_objects [get_cells $cell_name] -filter "direction==input"]
  set arrival ""
  if {[llength $inputs] > 0} {
    foreach end [find_timing_paths -to $inputs -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      if {[$end is_check]} {
        set arrival [sta::time_sta_ui [$end target_clk_delay]]
      }
    }
  }
  dict set arrival_cache $cell_name $arrival
  return $arrival
}

# Owner of a register: the partition instance around it, or the top
proc owner {name} {
  foreach {master names} $::instances {
    foreach instance $names {
      if {[string first $instance/ $name] == 0} {
        return $instance
      }
    }
  }
  return top
}

# Mean, least and greatest of a list
proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set channel [open $result w]
set failures 0
set worst 0.0
foreach {master names} $instances {
  foreach name $names {
    # Collect the registers on every path across the boundary, one path for each endpoint
    # Path ends last only until the next timing query, so only names are kept here.
    set pairs {}
    foreach {interface patterns} [dict get $interfaces $master] {
      set pins [get_pins -quiet [lmap pattern $patterns {string cat $name/ $pattern}]]
      if {[llength $pins] == 0} {
        puts "clock-boundary: no pin of $name matches $patterns"
        exit 2
      }
      foreach end [find_timing_paths -through $pins -path_delay max -group_path_count $path_count -endpoint_path_count 1] {
        set launch [launch_clock $end]
        if {$launch eq "" || ![$end is_check]} continue
        lappend pairs [get_full_name $launch] [get_full_name [$end pin]]
      }
    }
    if {[llength $pairs] == 0} {
      puts "clock-boundary: no register-to-register path crosses the boundary of $name"
      exit 2
    }

    # Read the clock arrival at both registers of each crossing
    set arrivals [dict create]
    set pair_skew 0.0
    set unclocked 0
    foreach {launch endpoint} $pairs {
      set launch_cell [file dirname $launch]
      set capture_cell [file dirname $endpoint]
      set launch_owner [owner $launch_cell]
      set capture_owner [owner $capture_cell]
      if {($launch_owner eq $name) == ($capture_owner eq $name)} continue
      set launch_arrival [clock_arrival $launch_cell]
      set capture_arrival [clock_arrival $capture_cell]
      if {$launch_arrival eq "" || $capture_arrival eq ""} {
        incr unclocked
        continue
      }
      dict set arrivals $launch_owner $launch_cell $launch_arrival
      dict set arrivals $capture_owner $capture_cell $capture_arrival
      set pair_skew [expr {max($pair_skew, abs($capture_arrival - $launch_arrival))}]
    }
    if {$unclocked > 0} {
      puts "clock-boundary: $name: $unclocked crossings left out, a register there has no timed data input"
    }
    if {![dict exists $arrivals $name]} {
      puts "clock-boundary: no register of $name on a crossing path"
      exit 2
    }

    # Compare each far side with the partition's boundary registers
    lassign [spread [dict values [dict get $arrivals $name]]] mean least greatest
    puts [format "clock-boundary: %s %s boundary registers %d, insertion mean %.1f ps (%.1f to %.1f)" \
      $corner $name [dict size [dict get $arrivals $name]] $mean $least $greatest]
    puts $channel [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $corner $name $name [dict size [dict get $arrivals $name]] $mean $least $greatest]
    dict for {side registers} $arrivals {
      if {$side eq $name} continue
      lassign [spread [dict values $registers]] far_mean far_least far_greatest
      set skew [expr {$far_mean - $mean}]
      set worst [expr {max($worst, abs($skew))}]
      set verdict [expr {abs($skew) > $limit ? "fail" : "ok  "}]
      if {abs($skew) > $limit} {
        incr failures
      }
      puts [format "clock-boundary: %s %s %s: %d registers, mean %.1f ps (%.1f to %.1f), %+.1f ps from %s" \
        $verdict $corner $side [dict size $registers] $far_mean $far_least $far_greatest $skew $name]
      puts $channel [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $corner $name $side [dict size $registers] $far_mean $far_least $far_greatest]
    }
    puts [format "clock-boundary: %s %s worst skew of one crossing path %.1f ps" $corner $name $pair_skew]
  }
}
close $channel

set figure [format "worst mean offset %.1f ps at %s, limit %.1f ps" $worst $corner $limit]
if {$failures > 0} {
  puts "clock-boundary: FAIL $figure"
  exit 1
}
if {$development} {
  puts "clock-boundary: DEV (placed netlists, not a pass) $figure"
} else {
  puts "clock-boundary: PASS $figure"
}
