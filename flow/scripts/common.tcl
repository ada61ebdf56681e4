# Platform setup

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set out $::env(OUT)
set flow_root [file normalize [file dirname [info script]]/../..]
set partitions {ipt_port ipt_rtab}
set sram_masters {fakeregfile_128x64 fakeram7_256x32 fakeram_256x128}

# Hold margin of the flow's repairs, in ps
# The port keeps more, since hold inside a block reads a few ps worse in flat timing than alone. The
# route table keeps 8 ps: at 14 ps its hold buffers crowded the few rows near its left-edge pins, and
# legalizing them cost up to 240 ps of setup (run L-06).
set hold_margin [dict get {ipt_port 14 ipt_rtab 8 bonefish_ipt 8} $level]

# Pin the thread count so that runs repeat exactly
set_thread_count $::env(FLOW_THREADS)

# Read technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}

# Read the timing of one corner, the slow one unless CORNER names another, or of every corner in CORNERS
# Stages that repair hold load the slow and the fast corner together.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : [list $corner]}]
source $platform/liberty_suppressions.tcl
if {[llength $corners] > 1} {
  define_corners {*}[string tolower $corners]
}
foreach corner_name $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner [string tolower $corner_name]] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE INVBUF SEQ} {
      # Take the platform's release where the kit ships two of a library.
      set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_name}_nldm_2*.lib*]]
      read_liberty {*}$corner_option [lindex $files 0]
    }
  }
  foreach master $sram_masters {
    read_liberty {*}$corner_option $platform/lib/NLDM/$master.lib
  }

  # Read partition abstracts at the top
  if {$level eq "bonefish_ipt"} {
    foreach partition $partitions {
      read_liberty {*}$corner_option $::env(FLOW_OUT)/$partition/abstract/${partition}_[string tolower $corner_name].lib
    }
  }
}
if {$level eq "bonefish_ipt"} {
  foreach partition $partitions {
    read_lef $::env(FLOW_OUT)/$partition/abstract/$partition.lef
  }
}

# Load a checkpoint with the functional constraints
proc read_stage {name} {
  global out
  read_db $out/$name.odb
  set ::mode func
  run_strict STA {read_sdc $::env(SDC_FILE)}
  apply_dont_use
}

# Read the constraints again for the built tree, once the parasitics are in place
# Each port budget counts from the register whose clock arrival is nearest the mean, and the SDC picks
# that register when it is read. A stage that times the built tree therefore loads its checkpoint with
# the ideal-clock constraints, which name no register, and calls this after estimating or reading the
# parasitics. Read ahead of them, the tile's pick on L-47 was a register 42 ps after the extracted mean,
# so the flow timed every tile output 42 ps looser than sign-off did (lnk3_cr_shared +13.7 ps in the
# final stage, -28.5 ps in sign-off). The parasitics script runs again afterwards, because a load that
# the SDC sets is timed wrongly until they are.
proc read_constraints_on_tree {parasitics} {
  set ::clock_tree_built 1
  run_strict STA {read_sdc $::env(SDC_FILE)}
  set_propagated_clock [all_clocks]
  uplevel #0 $parasitics
}

# Fail on a message of the given kinds from a command
proc run_strict {pattern script} {
  tee -variable log -quiet [list uplevel 2 $script]
  puts -nonewline $log
  set hits [regexp -all -inline -line "^\\\[(?:WARNING|ERROR) (?:$pattern)-\[0-9\]+\\\].*$" $log]
  if {[llength $hits] > 0} {
    error "[llength $hits] message(s) treated as fatal:\n[join $hits \n]"
  }
}

# Set wire parasitics
# M8 and M9 get a resistance too, because they carry only power and the drop analysis stops without one.
proc set_parasitic_model {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 1.0E-02 -capacitance 1.3E-01
  set_layer_rc -layer M9 -resistance 1.0E-02 -capacitance 1.3E-01
}

# Keep repair off unusable cells
proc apply_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# Instances of a master, in name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}

# Side of the master that holds its signal pins, in R0
proc signal_pin_side {master} {
  set width [$master getWidth]
  set height [$master getHeight]
  set sums {left 0 right 0 bottom 0 top 0}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set distances [list left [$box xMin] right [expr {$width - [$box xMax]}] \
          bottom [$box yMin] top [expr {$height - [$box yMax]}]]
        set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        dict incr sums $nearest
      }
    }
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sums] 0]
}

# Orientation that turns the pins of a master toward a side
proc orientation_facing {master side} {
  set native [signal_pin_side $master]
  if {$native eq $side} {
    return R0
  }
  set mirrored [dict get {left right right left bottom bottom top top} $native]
  if {$mirrored eq $side} {
    return MY
  }
  error "[$master getName] has its pins on the $native side and cannot face $side with R0 or MY"
}

# Block pins of a bus or scalar, bits in ascending order
proc bus_bterms {name} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set pin_name [$bterm getName]
    if {$pin_name eq $name} {
      lappend found [list -1 $bterm]
    } elseif {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]\$" $pin_name -> bit]} {
      lappend found [list $bit $bterm]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

# Keep each pin group on its side
proc constrain_pin_sides {pin_sides} {
  set_pin_length -hor_length 0.24 -ver_length 0.24
  foreach {side patterns} $pin_sides {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          lappend names [$bterm getName]
          break
        }
      }
    }
    if {[llength $names] == 0} {
      error "No pin matches the $side side patterns $patterns"
    }
    set_io_pin_constraint -region $side:* -pin_names $names
    puts "Pins: [llength $names] on the $side side"
  }
}
