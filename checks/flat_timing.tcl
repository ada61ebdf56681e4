# Flat tile timing
source [file dirname [info script]]/flat_load.tcl
set result $::env(FLAT_RESULT)
file mkdir [file dirname $result]

# Slack in ps, or an empty string where no path is timed
proc worst_slack_through {pins min_max} {
  set ends [find_timing_paths -through $pins -path_delay $min_max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {abs($slack) > 1e20} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Time the whole tile
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
set channel [open $result w]
foreach min_max {max min} check {setup hold} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
  puts $channel [format "tile\t%s\t%s\t%s\twns\t%.1f" $mode $corner $check $wns]
  puts $channel [format "tile\t%s\t%s\t%s\ttns\t%.1f" $mode $corner $check $tns]
  puts [format "flat: %s %s %s WNS %.1f ps, TNS %.1f ps" $mode $corner $check $wns $tns]
}

# Worst slack through each boundary
# A pattern that matches no pin stops the run, because the partition's ports have changed.
foreach {master names} $instances {
  foreach name $names {
    foreach {interface patterns} [dict get $interfaces $master] {
      set pins [get_pins -quiet [lmap pattern $patterns {string cat $name/ $pattern}]]
      if {[llength $pins] == 0} {
        puts "flat: no pin of $name matches $patterns"
        exit 2
      }
      foreach min_max {max min} check {setup hold} {
        set slack [worst_slack_through $pins $min_max]
        if {$slack eq ""} {
          puts $channel [format "%s\t%s\t%s\t%s\t%s\t-" $name $mode $corner $check $interface]
        } else {
          puts $channel [format "%s\t%s\t%s\t%s\t%s\t%.1f" $name $mode $corner $check $interface $slack]
        }
      }
    }
    puts "flat: $mode $corner boundary of $name done"
  }
}
close $channel
puts "flat: wrote $result"
