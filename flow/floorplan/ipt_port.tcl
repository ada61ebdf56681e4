# Port partition floorplan

# Routing layers and placement target
set max_layer M6
set utilization_target 0.54

# Keep a site free right of each cell
# Abutted cells crowd the pin access on M2 and M3: in run L-09 the router began with 19,212 markers,
# mostly M2 end-of-line keep-outs and M3 spacing, where local cell density reached 83%, and it took
# over four hours to reach 120. The density is that of the padded cells, which fill about 64% at
# global placement, so the placer spreads them nearly evenly.
set place_padding 1
set place_density 0.68
set_placement_padding -global -right $place_padding

# Keep-out around each SRAM and the margin that holds the outer rails
set macro_halo {2.16 1.08}
set margin 1.08
set site_width 0.054
set row_height 0.27

# Size the core from the netlist's cell area
# The height holds the two buffer SRAMs stacked at the left edge, the width follows from the area.
# The outline and macro sites are derived only before the floorplan exists.
if {[llength [[ord::get_db_block] getRows]] == 0} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set keepout_area 0.0
  lassign $macro_halo halo_x halo_y
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {[$master isBlock]} {
      set keepout_area [expr {$keepout_area + ($width + 2 * $halo_x) * ($height + 2 * $halo_y)}]
    } else {
      set cell_area [expr {$cell_area + $width * $height}]
    }
  }
  set core_height [expr {252 * $row_height}]
  set core_width [expr {($cell_area / $utilization_target + $keepout_area) / $core_height}]
  set core_width [expr {ceil($core_width / (4 * $site_width)) * 4 * $site_width}]
  set die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
  set core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
  puts [format "Outline: cells %.1f um2 at %.2f plus SRAM keep-out %.1f um2 gives a core of %.2f x %.2f um" \
    $cell_area $utilization_target $keepout_area $core_width $core_height]

  # Macros by master, lower-left corners in instance-name order, pins toward their logic
  # The buffer SRAMs stand at the left edge, under the row-bus pins, and face the logic to their right.
  # They stand off the edge so that the left pins can leave on M4 and cross them on M6.
  # The flowlet SRAM stands at the top edge near the lookup pins and faces them, since the placer
  # gathers the flowlet logic between the macro and the lookup pins on the right edge.
  set core_right [expr {$core_width + $margin}]
  set core_top [expr {$core_height + $margin}]
  set pin_escape 1.08
  set buffer_x [expr {$margin + $pin_escape}]
  set buffer_low [expr {$margin + $row_height}]
  # The upper one stands a row higher, because each moves up to a track pitch to put its pins on tracks.
  set buffer_high [expr {$buffer_low + 33.6 + $row_height}]
  set flowlet_x [expr {round(($core_right - 40.0) / $site_width) * $site_width}]
  set flowlet_y [expr {$core_top - 42.0 - 0.12}]
  set macro_sites [list \
    fakeregfile_128x64 right [list [list $buffer_x $buffer_low] [list $buffer_x $buffer_high]] \
    fakeram7_256x32 right [list [list [format %.3f $flowlet_x] [format %.3f $flowlet_y]]] \
  ]
}

# Pin sides
set pin_layers {M4 M5}
set repin_after_placement 1
set pin_sides {
  bottom {lnk_*}
  left   {rbo_* xbc_* clk rst_n scan_en test_mode scan_in* scan_out*}
  right  {lkq_* lkr_* fbk_*}
  top    {cgb_* cfg_* init_done}
}

# Keep the top and bottom pins out from under the tile's M7 straps
# At the tile, the ports stand 6.48 um into the die and each pair of M7 straps (1.728 um, every 10.8 um
# from 3.08 um) leaves its gcell columns without vertical capacity, so a pin there cannot be reached
# (run G-04). The window takes one 0.57 um gcell more on each side.
set pin_keepout {6.83 2.868 10.8}

# Spread the link pins and the configuration pins in bit order
# At the tile, the bits of the ports above cross the lower ports on M7 beside the lower ports' own
# bits, so an even spread keeps each M7 gcell column to a few nets (a 0.512 um slot put three or four
# in one column and overflowed, run G-03). The configuration pins stop short of the flowlet SRAM, which
# stands at the top edge.
set ordered_pins {
  bottom 14.0 -2.0 {
    lnk_rx_valid lnk_rx_head lnk_rx_tail lnk_rx_shared lnk_rx_vc lnk_rx_flit
    lnk_cr_valid lnk_cr_shared lnk_cr_vc
  }
  top 14.0 141.0 {
    cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata init_done cgb_valid cgb_group cgb_level
  }
}

# Repair the routed database and route the marker nets again
# Extraction put 81 pins over the slew limit and setup at -107.9 ps, where global route read -2.8: a
# BUFx24 drives 135 selector inputs of the head queue in a 17 x 10 um box, and their wires gave 409 ps
# of slew at the far pins (run L-15). The router stops with markers in the link-pin strip (route stage).
set eco_route_iterations 10
