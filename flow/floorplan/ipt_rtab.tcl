# Route-table partition floorplan

# Routing layers and placement target
set max_layer M6
set utilization_target 0.54

# Slew margin of the design repairs at global route, in percent
# With the common 10%, one pin came out at 323.5 ps after extraction at SS, against the limit of 320.
set slew_margin 20

# Setup margin of the repairs at global route, in ps, and a repair of the routed database
# The entry outputs lost about 11 ps from the global-route estimate to extraction: lkr0_entry[96] went
# from +0.9 ps to -9.8 ps in the flow and -7.0 ps in sign-off (run L-24), behind a scan flop whose QN
# drives its inverter, the next scan input and 17 fF of wire. The ECO stage repairs what extraction
# still shows.
set setup_margin 15
set eco_route_iterations 10

# Keep-out around each SRAM and the margin that holds the outer rails
set macro_halo {1.08 1.08}
set margin 1.08
set site_width 0.054
set row_height 0.27

# Size the core from the netlist's cell area
# The four table SRAMs stand in one row on the bottom edge as two facing pairs, each pair sharing a
# channel of rows between its pins, with a band of rows above them under the top-edge pins. The SRAMs
# fix the height, and the channel width follows from the area.
if {[llength [[ord::get_db_block] getRows]] == 0} {
  set block [ord::get_db_block]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set sram_width [ord::dbu_to_microns [$master getWidth]]
      set sram_height [ord::dbu_to_microns [$master getHeight]]
    } else {
      set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  lassign $macro_halo halo_x halo_y
  set band_height [expr {12 * $row_height}]
  set channel_height [expr {$sram_height + $halo_y}]
  set rows_needed [expr {$cell_area / $utilization_target}]
  set channel [expr {($rows_needed - $band_height * 4 * $sram_width + 4 * $halo_x * $channel_height) / (2 * ($band_height + $channel_height))}]
  set channel [expr {ceil($channel / (2 * $site_width)) * 2 * $site_width}]
  set pin_escape 1.08
  set core_width [expr {$pin_escape + 4 * $sram_width + 2 * $channel}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set core_height [expr {ceil($channel_height / $row_height) * $row_height + $band_height}]
  set die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
  set core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
  puts [format "Outline: cells %.1f um2 at %.2f need %.1f um2 of rows, two channels of %.2f um, core %.2f x %.2f um" \
    $cell_area $utilization_target $rows_needed $channel $core_width $core_height]

  # Macros in instance-name order: banks 0 and 1 face each other across the first channel, banks 2 and 3
  # across the second. Bank 0 stands off the left edge so that the left pins can leave on M4.
  set x0 [expr {$margin + $pin_escape}]
  set x1 [expr {$x0 + $sram_width + $channel}]
  set x2 [expr {$x1 + $sram_width}]
  set x3 [expr {$x2 + $sram_width + $channel}]
  set macro_sites [list fakeram_256x128 {right left right left} \
    [lmap x [list $x0 $x1 $x2 $x3] {list [format %.3f $x] $margin}]]
}

# Pin sides
set pin_layers {M4 M5}
set repin_after_placement 1
set pin_sides {
  left {lkq0_* lkr0_* fbk0_* lkq1_* lkr1_* fbk1_* clk rst_n scan_en test_mode scan_in* scan_out*}
  top  {lkq2_* lkr2_* fbk2_* lkq3_* lkr3_* fbk3_* cfg_*}
}
set ordered_pins {}
