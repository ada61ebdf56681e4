# Port ECO edits

# Keep setup slack in the ECO's repair
# Routing the ECO's changes moves the slack of paths whose cells it leaves alone. The repair reached
# +0.2 ps on its estimate, and after 72 hold buffers, legalization and the reroute, extraction read
# -6.0 ps on a link input and sign-off -2.9 ps (run L-48). On L-67 u_select.one_total[4][6] read
# +9.0 ps before the ECO and -1.7 ps after it, with the same cells on its path.
set eco_setup_margin 20

# Repair hold in the ECO to 8 ps
# A hold buffer's new net has no parasitics until it is routed, so the repair takes it for nearly free.
# On L-67 the repair put a BUFx2 ahead of u_buf.write_pool, whose hold was about 12 ps against the
# flow's 14. Routed, the buffer drove 6.1 fF in 64.6 ps at SS and left that link input at -9.6 ps of
# setup, with its hold at 42.6 ps. At 8 ps the port still keeps the few ps that flat timing reads worse.
set eco_hold_margin 8

# Mend late clock-gate enables
# The link's valid input reaches the enable of the link register's clock gate, which sits at a leaf
# of the tree and so clocks about 120 ps before the mean, and the RVT gate needs 60 ps of enable setup
# at SS. With the revised link budget that path read -26.6 ps after extraction, which resizing cannot
# mend (run L-29). Such a gate becomes the SLVT cell of its size, which needs 35 ps (the kit's tables)
# and keeps the footprint and wires. On the tree stage's estimate this took the link gate from -24.3 to
# +19.1 ps. Moving the gate later instead is bounded by the link inputs' hold, 9 ps on that estimate.
set eco_gate_margin 10
proc level_eco_edits {} {
  global eco_gate_margin
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regsub {^(ICG.*)_ASAP7_75t_(R|L)$} $master {\1_ASAP7_75t_SL} faster]} continue
    set name [$inst getName]
    set enable [get_pins $name/ENA]
    set before [get_property $enable slack_max]
    if {$before >= $eco_gate_margin} continue
    replace_cell [get_cells $name] [lindex [get_lib_cells */$faster] 0]
    incr swapped
    puts [format "ECO: %s from %s to %s, enable from %.1f to %.1f ps" $name $master $faster \
      $before [get_property $enable slack_max]]
  }
  puts "ECO: $swapped clock gates swapped to SLVT"

  # Delay the clock of a gate whose enable still misses
  # The link gate's enable is driven by lnk_rx_valid through the input buffer alone, and the gate clocks
  # 186 ps before the register that the budget counts from, so after the swap it still read -0.2 ps in
  # sign-off (run L-52). Only a later gate clock mends that. A buffer ahead of CLK moves the 140 gated
  # link registers with it, whose link inputs held 13.5 ps at FF and 55 ps at SS. The fastest buffer
  # that clears the margin is kept, and the hold repair that follows restores the registers' margin.
  set delayed 0
  set delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set enable [get_pins $name/ENA]
    set before [get_property $enable slack_max]
    if {$before >= $eco_gate_margin} continue
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $name/CLK] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_gate_delay_$delayed -net_name eco_gate_delay_net_$delayed
    set buffer [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    foreach cell $delay_cells {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      if {[get_property $enable slack_max] >= $eco_gate_margin} break
    }
    incr delayed
    puts [format "ECO: %s clock delayed by %s, enable from %.1f to %.1f ps" $name $cell $before \
      [get_property $enable slack_max]]
  }
  puts "ECO: $delayed clock gates delayed"

  # Size up input buffers with a slow far end
  # A link input buffer drives its register across the port, and on the direct-fill RTL one BUFx4f
  # left 228 ps of slew at its register and -7.4 ps of setup in sign-off (run L-42), which the repair
  # on the flow's estimate did not reach.
  set sized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match input* $name]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master -> vt]} continue
    set output [get_pins $name/Y]
    if {[get_property $output slack_max] >= $eco_gate_margin} continue
    set worst_slew 0.0
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set worst_slew [expr {max($worst_slew, [get_property $load slew_max])}]
    }
    if {$worst_slew < 150.0} continue
    set before [get_property $output slack_max]
    replace_cell [get_cells $name] [lindex [get_lib_cells */BUFx12f_ASAP7_75t_$vt] 0]
    incr sized
    puts [format "ECO: %s from %s to BUFx12f, %.1f ps of slew at its loads, slack from %.1f to %.1f ps" \
      $name $master $worst_slew $before [get_property $output slack_max]]
  }
  puts "ECO: $sized input buffers sized up"
  return {}
}
