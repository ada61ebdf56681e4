# Flat tile loader

set flow_root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set development [expr {[info exists ::env(FLAT_DEV)] && $::env(FLAT_DEV) eq "1"}]
set levels {bonefish_ipt ipt_port ipt_rtab}
set instances {
  ipt_port {u_port0 u_port1 u_port2 u_port3}
  ipt_rtab {u_rtab}
}

# Interfaces of each partition by pin pattern
set interfaces {
  ipt_port {
    lnk_rx {lnk_rx_*}
    lnk_cr {lnk_cr_*}
    rbo {rbo_*}
    xbc {xbc_cr_*}
    lkq {lkq_*}
    lkr {lkr_*}
    fbk {fbk_valid fbk_record*}
    fbk_credit {fbk_credit}
    cgb {cgb_*}
    cfg {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata* init_done}
    rst {rst_n}
    test {scan_en test_mode}
    scan {scan_in* scan_out*}
  }
  ipt_rtab {
    lkq {lkq*}
    lkr {lkr*}
    fbk {fbk?_valid fbk?_record*}
    fbk_credit {fbk?_credit}
    cfg {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}
    rst {rst_n}
    test {scan_en test_mode}
    scan {scan_in* scan_out*}
  }
}

set sram_masters {fakeregfile_128x64 fakeram7_256x32 fakeram_256x128}

# Stop on a missing input
proc need_file {kind path} {
  if {![file readable $path]} {
    puts "flat: missing $kind $path"
    exit 2
  }
}

# Expand a {level} and {corner} pattern
proc input_path {pattern level} {
  string map [list "{level}" $level "{corner}" $::corner] $pattern
}

# Read one corner's cells and the SRAM views
# The files are the platform's dated set, because the kit also holds a later SIMPLE RVT FF file
# whose library has the same name.
puts "flat: $mode at $corner"
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib] {
    need_file "cell Liberty" $platform/lib/NLDM/asap7sc7p5t_$file
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
foreach master $sram_masters {
  need_file "SRAM Liberty" $platform/lib/NLDM/$master.lib
  read_liberty $platform/lib/NLDM/$master.lib
}

# Read the netlists and link the tile
foreach level $levels {
  set netlist [input_path $::env(FLAT_NETLIST) $level]
  need_file "netlist of $level" $netlist
  read_verilog $netlist
  puts "flat: read $netlist"
}
if {![link_design bonefish_ipt]} {
  puts "flat: bonefish_ipt did not link"
  exit 2
}
foreach {master names} $instances {
  foreach name $names {
    set found [get_cells -quiet $name]
    if {[llength $found] != 1 || [get_property $found ref_name] ne $master} {
      puts "flat: instance $name of $master not found in the linked tile"
      exit 2
    }
    if {[llength [get_cells -quiet $name/*]] == 0} {
      puts "flat: instance $name is empty, so $master was linked as a black box"
      exit 2
    }
  }
}
puts "flat: linked bonefish_ipt with [llength [get_cells -hierarchical *]] instances"

# Hold every partition pin but the clock to one interface
# A port that no pattern covers would leave its paths out of the boundary figures.
foreach {master names} $instances {
  set patterns [concat {*}[dict values [dict get $interfaces $master]]]
  set uncovered {}
  foreach pin [get_pins [lindex $names 0]/*] {
    set pin_name [string range [get_full_name $pin] [string length [lindex $names 0]/] end]
    if {$pin_name eq "clk"} continue
    set covered 0
    foreach pattern $patterns {
      if {[string match $pattern $pin_name]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend uncovered $pin_name
    }
  }
  if {[llength $uncovered] > 0} {
    puts "flat: [llength $uncovered] pins of $master belong to no interface: [lrange $uncovered 0 9]"
    exit 2
  }
  puts "flat: [llength [get_pins [lindex $names 0]/*]] pins of $master in [dict size [dict get $interfaces $master]] interfaces"
}

# Read parasitics, each partition's once for each copy
# An empty pattern leaves the nets unannotated, which only a development run accepts.
if {$::env(FLAT_SPEF) eq ""} {
  if {!$development} {
    puts "flat: no parasitics given, and only a development run (FLAT_DEV=1) goes without"
    exit 2
  }
  puts "flat: DEV no parasitics read, wires count as zero"
} else {
  set spef [input_path $::env(FLAT_SPEF) bonefish_ipt]
  need_file "parasitics of bonefish_ipt" $spef
  if {![read_spef $spef]} {
    puts "flat: could not read $spef"
    exit 2
  }
  puts "flat: read $spef"
  foreach {master names} $instances {
    set spef [input_path $::env(FLAT_SPEF) $master]
    need_file "parasitics of $master" $spef
    foreach name $names {
      if {![read_spef -path $name $spef]} {
        puts "flat: could not read $spef for $name"
        exit 2
      }
      puts "flat: read $spef for $name"
    }
  }
  if {$development} {
    puts "flat: DEV parasitics are placement estimates, not extraction"
  }

  # Fail on a loaded net that no file annotated, outside a development run
  # The report also lists drivers of unloaded nets, such as unused tile inputs, which need no parasitics.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found ([0-9]+) unannotated drivers\.\n(.*)Found ([0-9]+) partially unannotated drivers} \
    $annotation -> unannotated listed partial]} {
    puts "flat: could not read the parasitic annotation report"
    exit 2
  }
  set loaded {}
  foreach line [split [string trim $listed] \n] {
    set name [string trim $line]
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {[llength $net] == 0} {
      set net [get_nets -quiet $name]
    }
    if {[llength $net] == 0} {
      puts "flat: unannotated driver $name not found"
      exit 2
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads] > 0} {
      lappend loaded $name
    }
  }
  puts "flat: $unannotated drivers without parasitics, [llength $loaded] of them loaded, $partial partly annotated"
  if {[llength $loaded] > 0} {
    puts "flat: first loaded ones: [lrange $loaded 0 9]"
  }
  if {$partial > 0} {
    regexp {partially unannotated drivers\.\n(.*)$} $annotation -> partial_listed
    puts "flat: partly annotated: [lrange [string trim $partial_listed] 0 19]"
  }
  if {([llength $loaded] > 0 || $partial > 0) && !$development} {
    exit 2
  }
}

# Read the tile constraints
# A routed tile has its clock tree, so clocks are propagated, and a placed one stays ideal.
set ::clock_tree_built [expr {!$development || ([info exists ::env(FLAT_PROPAGATED)] && $::env(FLAT_PROPAGATED) eq "1")}]
set ::env(SIGNOFF_MODE) $mode
cd $flow_root

# Pick each budget's reference register among the tile's own registers
# Sign-off reads the partitions as macros, so at_mean_arrival leaves their registers out of the mean.
# The flat netlist has them, and the clock aims put them 22 to 42 ps before the top's own registers,
# so the plain call would move every tile input and output of the flat run against sign-off's. This
# takes the mean over the registers outside the partitions and the register nearest it, as sign-off
# does, and prints both means.
proc flat_reference {clock_name} {
  sta::worst_slack_cmd max
  set clock [sta::find_clock $clock_name]
  if {$clock eq "NULL" || ![$clock is_propagated]} {
    return [list -clock $clock_name]
  }
  set own {}
  set all_times {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set arrivals [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $arrivals $clock_name]} continue
    set corners [dict get $arrivals $clock_name]
    lappend all_times [lindex [dict values $corners] 0]
    if {[regexp {^u_(port[0-3]|rtab)/} [get_full_name $pin]]} continue
    dict set own $pin $corners
  }
  if {[dict size $own] == 0} {
    puts "flat: no register of the tile's own on $clock_name"
    exit 2
  }
  set sums {}
  dict for {pin corners} $own {
    dict for {corner time} $corners {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
  }
  set means [dict map {corner sum} $sums {expr {$sum / [dict size $own]}}]
  set ranked {}
  dict for {pin corners} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock_name]} continue
    set off 0.0
    dict for {corner time} [dict get $rising $clock_name] {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  set all_mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
  puts [format "flat: %s reference %s, mean of %d own registers %.1f ps, of all %d registers %.1f ps" \
    $clock_name $label [dict size $own] [expr {[lindex [dict values $means] 0] * 1e12}] \
    [llength $all_times] [expr {$all_mean * 1e12}]]
  return [list -clock $clock_name -reference_pin $pin]
}

# Read the tile constraints with that pick
# A case file that sources the tile's constraints gets them inline, so that they take the pick too.
proc file_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
set text [string map [list "source flow/sdc/bonefish_ipt.sdc" [file_text flow/sdc/bonefish_ipt.sdc]] \
  [file_text $::env(FLAT_SDC)]]
set picks [regsub -all {\[at_mean_arrival } $text {[flat_reference } text]
if {$picks == 0} {
  puts "flat: $::env(FLAT_SDC) calls at_mean_arrival nowhere"
  exit 2
}
set flat_sdc [file normalize [file rootname $::env(FLAT_RESULT)]_tile.sdc]
set channel [open $flat_sdc w]
puts -nonewline $channel $text
close $channel
read_sdc $flat_sdc
puts "flat: read $::env(FLAT_SDC) in $mode mode, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}], $picks references among the top's own registers"

# Apply the partitions' own constraints
# Only commands that name library cells carry over unchanged, so any other kind of internal
# constraint in a partition file stops the run until it is mapped onto the instance paths.
foreach master [dict keys $instances] {
  set file $flow_root/flow/sdc/$master.sdc
  need_file "constraints of $master" $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set applied 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^set_timing_derate .*\[get_lib_cells } $line]} {
      eval $line
      puts "flat: $master: $line"
      incr applied
    } elseif {[regexp {^(set_disable_timing|set_false_path|set_multicycle_path|set_max_delay|set_min_delay|create_generated_clock|set_clock_latency|set_clock_groups)\M} $line]} {
      puts "flat: $master: internal constraint not carried over: $line"
      exit 2
    }
  }
  if {$applied == 0} {
    puts "flat: $master: no SRAM derate found in $file"
    exit 2
  }
}
