# Synthesis
yosys -import
package require json

set level $::env(LEVEL)
set out $::env(OUT)
file mkdir $out

# Read the level's description
if {$level eq "bonefish_ipt"} {
  set description design.json
} else {
  set description designs/$level.json
}
set channel [open $description]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
puts "synth: $level, top $top, from $description"

# Unpack the slow-corner libraries
# Mapping starts from RVT with LVT allowed. SLVT is left to timing repair after placement.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set vt_list {RVT LVT}
file mkdir $out/lib
set cell_libs {}
foreach vt $vt_list {
  foreach pattern [list AO_${vt}_SS INVBUF_${vt}_SS OA_${vt}_SS SIMPLE_${vt}_SS SEQ_${vt}_SS] {
    set packed [glob $lib_dir/asap7sc7p5t_${pattern}_nldm_*.lib*]
    set unpacked $out/lib/[file tail [string map {.gz ""} $packed]]
    if {[file extension $packed] eq ".gz"} {
      exec gzip -dc $packed > $unpacked
    } else {
      file copy -force $packed $unpacked
    }
    lappend cell_libs $unpacked
  }
}
set flop_lib $out/lib/[file tail [glob $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_list 0]_SS_nldm_*.lib]]

# Keep cells without a scan twin, sub-minimum sizes and test cells out of mapping
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# Read cells and SRAM macros as black boxes
set macro_names {fakeregfile_128x64 fakeram7_256x32 fakeram_256x128}
set macro_libs {}
foreach name $macro_names {
  lappend macro_libs $lib_dir/$name.lib
}
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# Take a partition at the top from its Liberty view once it has one, else from its RTL ports
set flow_out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set blackboxes $macro_names
set partition_libs {}
if {$level eq "bonefish_ipt"} {
  foreach partition {ipt_port ipt_rtab} {
    set view $flow_out/$partition/abstract/${partition}_ss.lib
    if {[file exists $view]} {
      puts "synth: $partition from $view"
      read_liberty -lib -overwrite $view
      lappend partition_libs $view
    } else {
      puts "synth: $partition as a black box from its RTL ports"
    }
    lappend blackboxes $partition
  }
}

# Read the RTL
# The SRAM models under rtl/macros serve simulation only.
set slang_args [list --top $top --ignore-assertions -j 4]
foreach name $blackboxes {
  lappend slang_args --blackboxed-module $name
}
foreach file [dict get $design files] {
  if {[string match rtl/macros/* $file]} continue
  lappend slang_args $file
}
puts "synth: reading [llength [dict get $design files]] files"
read_slang {*}$slang_args
setattr -unset init

# Strip parameters from black-box instances
# The reader copies a black box's generate variables onto its instances, which no view has.
set dump [tee -q -s result.string dump {*}[lmap name $blackboxes {string cat t:$name}]]
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
  setparam -unset $name {*}[lmap box $blackboxes {string cat t:$box}]
}

hierarchy -check -top $top

# Map register arrays to flops ahead of synth
# The memory pass of synth joins an array's words into wider ones, and the flops then take names that
# point at other RTL bits (two_prefix_carry[4][21] for bit [9][10]), so the rtl check paired 5,072 of
# the port's registers wrongly (run L-15).
memory -nowiden -nordff

# Elaborate and flatten below the black boxes
# No FSM recoding, so that every register keeps its RTL name.
synth -top $top -flatten -nofsm -noabc
delete t:\$print
opt -purge

# Name registers after their RTL signals
splitnets
yosys rename -wire t:*DFF*

# Map flops to DFFHQN, which has a scan twin
puts "synth: mapping flops"
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Replace undefined bits by zeros
setundef -zero

# Drive each cone from a BUFx2 and load it with four BUFx2 inputs
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.9"
close $constraints

# Map logic to plain gates, with no adder cells
# One round of delay-oriented restructuring follows the first mapping, which shortens the port's
# worst paths for a few percent of area. The target of 800 ps leaves a fifth of the cycle for
# wires, setup and clock uncertainty.
set target 800
set script [open $out/abc.script w]
foreach command [list strash "&get -n" "&fraig -x" "&put" scorr dc2 strash "&get -n" "&dch -f" \
    "&nf -D $target" "&put" "&get -n" "&st" "&syn2" "&if -g -K 6" "&synch2" "&nf -D $target" "&put" \
    "buffer -c" topo "stime -c" "upsize -c" "dnsize -c"] {
  puts $script $command
}
close $script
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
puts "synth: mapping logic"
abc -script $out/abc.script {*}$liberty_args {*}$dont_use_args -constr $out/abc.constr
splitnets
opt_clean -purge

# Tie constants
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L

# Report and write
tee -o $out/1_synth.check.txt check
set stat_args {}
foreach lib [concat $cell_libs $macro_libs $partition_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out/1_synth.stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
set cells [llength [tee -q -s result.string select -list $top/c:*]]
set flops [llength [tee -q -s result.string select -list $top/t:DFFHQN*]]
puts "synth: wrote $out/1_synth.v with $cells cells, $flops of them flops"
