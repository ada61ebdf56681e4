# Scan replacement
source [file dirname [info script]]/common.tcl

# Read netlist
read_verilog $out/1_synth.v
link_design $level
set block [ord::get_db_block]
set db [ord::get_db]

# Pair each flop with its scan twin, by edge, drive and threshold voltage
set twins {}
foreach vt {R L SL} {
  foreach drive {1 2 3} {
    dict set twins DFFHQNx${drive}_ASAP7_75t_$vt SDFHx${drive}_ASAP7_75t_$vt
    dict set twins DFFLQNx${drive}_ASAP7_75t_$vt SDFLx${drive}_ASAP7_75t_$vt
  }
}

# Find the scan enable
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "$level has no scan_en port net"
}
set enable_net [$enable_port getNet]

# Tie scan inputs low until the chains are stitched
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block $tie_master scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_low]
[$tie findITerm L] connect $tie_net

# Swap flops for their twins under the same name
set swapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} continue
  set twin [$db findMaster [dict get $twins $master_name]]
  if {$twin eq "NULL"} {
    error "No master [dict get $twins $master_name] for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set replacement [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$replacement findITerm $pin] connect $net
    }
  }
  [$replacement findITerm SE] connect $enable_net
  [$replacement findITerm SI] connect $tie_net
  dict incr swapped $master_name
}
# Keep repair off the tie net, because the stitching replaces it
$tie_net setDoNotTouch 1

# Report swaps by master
set total 0
dict for {master_name count} $swapped {
  puts "Scan: $count $master_name swapped for [dict get $twins $master_name]"
  incr total $count
}
puts "Scan: $total flops swapped"

# Fail on a register without scan
# Clock gates keep their own test enable, and SRAMs are not scanned.
set scan_flops 0
set unscanned {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set master_name [$master getName]
  if {[string match ICG* $master_name]} continue
  if {[string match SDF* $master_name] && [[$inst findITerm SE] getNet] eq $enable_net} {
    incr scan_flops
  } else {
    lappend unscanned "[$inst getName] ($master_name)"
  }
}
if {[llength $unscanned] > 0} {
  error "[llength $unscanned] registers without scan: [lrange $unscanned 0 9]"
}
if {$scan_flops != $total} {
  error "Timing sees $scan_flops scan flops for $total swapped"
}
puts "Scan: every one of $scan_flops registers has scan, SE on scan_en and SI tied low"

write_db $out/2_0_scan.odb
