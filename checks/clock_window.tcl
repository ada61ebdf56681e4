# Clock pin window and insertion delays of the tile
source $::env(FLOW_ROOT)/flow/scripts/common.tcl
set ::clock_tree_built 0
read_db $out/6_final.odb
set ::mode func
set read_parasitics {read_spef $out/6_final.spef}
eval $read_parasitics
read_constraints_on_tree $read_parasitics
puts "clock-window: $level at $corner from $out/6_final.odb"

# Worst slack from one clock's registers to the other's, in ps
proc crossing_slack {from to min_max} {
  set worst ""
  foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $min_max \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    puts "clock-window: FAIL no path from $from to $to"
    exit 2
  }
  return $worst
}

# Report the crossing slacks and the mean register arrivals
set result [open $::env(WINDOW_RESULT) w]
foreach {from to} {clk axi_clk axi_clk clk} {
  foreach min_max {max min} check {setup hold} {
    set slack [crossing_slack $from $to $min_max]
    puts $result [format "%s\t%s\t%s\t%s\t%.1f" $corner $from $to $check $slack]
    puts [format "clock-window: %s %s to %s %s slack %.1f ps" $corner $from $to $check $slack]
  }
}
foreach clock {clk axi_clk} {
  set mean [mean_clock_arrival $clock]
  puts $result [format "%s\t%s\tmean_arrival\t-\t%.1f" $corner $clock $mean]
  puts [format "clock-window: %s %s mean register arrival %.1f ps" $corner $clock $mean]
}
close $result
