# Power grid
source [file dirname [info script]]/common.tcl
read_stage 2_floorplan

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build cell rails and lower straps
if {$level in $partitions} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins M9
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pitch is half the kit's, because at 5.4 um the rails beside the SRAM pins dropped over 1%.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
# The port takes M6 at half the pitch. At the slow corner its drop at the buffer SRAMs, whose power is
# fixed, rises by a fifth against the typical one, and an IR probe on the placed port of commit b100ca3
# put the SRAM supply nodes a third lower with straps every 2.7 um.
set m6_pitch [dict get {ipt_port 2.7 ipt_rtab 5.4 bonefish_ipt 5.4} $level]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Build the top mesh over the partitions
# M7 feeds the partitions' M6 pins at every crossing. M8 and M9 spread the current of the feed points
# on M9, whose pitch is set together with these straps.
if {$level ni $partitions} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
  define_pdn_grid -name partition -macro -cells $partitions -voltage_domains CORE -halo {0 0.54 0 0.54}
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
}

# Reach the SRAM supply pins from the M5 straps
set present {}
foreach master $sram_masters {
  if {[llength [instances_of $master]] > 0} {
    lappend present $master
  }
}
if {[llength $present] > 0} {
  define_pdn_grid -name sram -macro -cells $present -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_connect -grid sram -layers {M4 M5}
}

pdngen

# Fail on unconnected supply pins
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins left unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "Supplies: every supply pin connected, VDD and VSS grids pass"

write_db $out/2_pdn.odb
