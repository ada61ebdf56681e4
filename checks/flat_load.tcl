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
read_sdc $::env(FLAT_SDC)
puts "flat: read $::env(FLAT_SDC) in $mode mode, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"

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
