# Partition port budgets

# Top-level wire model
# A repeated route at SS with BUFx4 to BUFx8 every 100 to 150 um costs 0.65 to 0.9 ps/um (OpenSTA on
# the kit's SS Liberty, with the platform's signal wire RC). Use 0.8 ps/um plus 30 ps for the driver at
# the boundary and the receiving pin.
set wire(per_um) 0.8
set wire(fixed) 30

# Route lengths from the floorplan, worst site
# lnk: tile bottom pins up to the bottom edge of port 3, about 255 um on M7.
# rbo, xbc: port left edge to its row-bus stage in the left strip, about 20 um at every site.
# lookup: port 3 right edge down the right side of the left arm to the route-table partition's
# left edge, about 170 um, plus 10% for detours.
# cfg: top-logic region at the top of the left arm to the top edge of port 0, or to the route-table
# partition, about 300 um.
set route(lnk) 255
set route(rowbus) 20
set route(lookup) 190
set route(cfg) 300
foreach name [array names route] {
  set wire($name) [expr {round($wire(fixed) + $wire(per_um) * $route($name))}]
}

# Share of a top-level register at the far end of a wire
# Clock to output on launch, or setup and skew on capture, each with the 30 ps uncertainty.
set top_register 90

# Pick the revised budget where there is one
# A budget is a port delay in ps from the mean clock arrival at the partition's registers. The first
# value comes from the floorplan, the revised one from flat timing of the assembled tile.
proc port_budget {name direction} {
  global budget
  if {$budget($name,$direction,revised) ne ""} {
    return $budget($name,$direction,revised)
  }
  return $budget($name,$direction,first)
}

# Link receive and credit return
# The tile budget at the pins plus the wire up to the port.
set budget(lnk_rx,in,first) [expr {450 + $wire(lnk)}]
# Flat timing of L-27 read -17.6 ps at port 3, whose link-data registers clock 98 ps before the tile's
# mean, and 44.4 to 70.7 ps at the other sites. The port takes the deficit and 12 ps of margin.
set budget(lnk_rx,in,revised) [expr {$budget(lnk_rx,in,first) + 30}]
set budget(lnk_cr,out,first) [expr {400 + $wire(lnk)}]
set budget(lnk_cr,out,revised) {}

# Row bus and crossbar credits
# Only a register of the row-bus stage sits beyond the wire, so the port keeps the rest. The buffer
# SRAM read data needs it, because rbo_flit leaves the port unregistered.
set budget(rbo,out,first) [expr {$wire(rowbus) + $top_register}]
set budget(rbo,out,revised) {}
set budget(xbc,in,first) [expr {$top_register + $wire(rowbus)}]
set budget(xbc,in,revised) {}

# Lookup, response and feedback
# Both ends are partition registers, so they share what the wire leaves equally.
set period 1000
set lookup_share [expr {($period - $wire(lookup)) / 2}]
foreach name {lkq lkr fbk fbk_credit} {
  set budget($name,out,first) [expr {$period - $lookup_share}]
  set budget($name,out,revised) {}
  set budget($name,in,first) [expr {$period - $lookup_share}]
  set budget($name,in,revised) {}
}

# Scan chain hops
# Chains run from partition to partition, so they take the lookup figure in both modes.
set budget(scan,in,first) $budget(lkq,in,first)
set budget(scan,in,revised) {}
set budget(scan,out,first) $budget(lkq,out,first)
set budget(scan,out,revised) {}

# Register bus, congestion broadcast, reset and test controls
# Launched or captured by top-logic registers at the top of the left arm.
foreach name {cfg cgb rst test} {
  set budget($name,in,first) [expr {$top_register + $wire(cfg)}]
  set budget($name,in,revised) {}
}
set budget(cfg,out,first) [expr {$top_register + $wire(cfg)}]
set budget(cfg,out,revised) {}

# Hold side
# Partition ports take no credit for a launch register or wire on the far side at first.
set budget(min) 0

# Revised hold budgets of the route table's inputs
# Flat timing of L-27 read at least 92 ps of hold slack at every route-table input at FF (feedback 92.0,
# lookup 114.7, register bus 172.1, scan 217.2), while the hold chains that a zero budget put behind
# those inputs cost up to 414 ps at SS, and the scan hop from port 3 missed setup by 18.0 ps behind one.
# The route table credits 50 ps at FF to the far register and its wire, which keeps 42 ps of that
# slack.
foreach name {lkq fbk cfg scan} {
  set budget(ipt_rtab,$name,min,revised) 50
}

# Pick the revised hold budget of a partition's input where there is one
proc port_min_budget {level name} {
  global budget
  if {[info exists budget($level,$name,min,revised)]} {
    return $budget($level,$name,min,revised)
  }
  return $budget(min)
}

# Boundary slack of each instance before the rebudget
# Worst setup and hold slack in ps over the interface's ports and over both modes at SS and FF, as a
# pair. The lines below were written by checks/flat_summary.py (make flat-timing) from run L-27, the
# tile on the L-25 port and L-26 route table, built on the first values, and are data only: no
# constraint reads them. Run L-18 on the L-15 port's views read -35.2 ps at port 3's link inputs and
# -36.1 ps on the route table's register bus.
set slack_first(cfg,u_port0) {89.4 77.1}
set slack_first(cgb,u_port0) {178.8 145.2}
set slack_first(fbk,u_port0) {250.3 105.7}
set slack_first(fbk_credit,u_port0) {479.0 134.5}
set slack_first(lkq,u_port0) {341.1 177.5}
set slack_first(lkr,u_port0) {265.2 90.3}
set slack_first(lnk_cr,u_port0) {282.0 103.9}
set slack_first(lnk_rx,u_port0) {59.1 24.5}
set slack_first(rbo,u_port0) {461.3 25.4}
set slack_first(rst,u_port0) {487.4 56.0}
set slack_first(scan,u_port0) {278.5 31.4}
set slack_first(test,u_port0) {{} {}}
set slack_first(xbc,u_port0) {462.2 38.9}
set slack_first(cfg,u_port1) {104.4 48.8}
set slack_first(cgb,u_port1) {193.2 146.9}
set slack_first(fbk,u_port1) {292.9 92.0}
set slack_first(fbk_credit,u_port1) {503.3 114.2}
set slack_first(lkq,u_port1) {411.9 114.7}
set slack_first(lkr,u_port1) {417.5 84.7}
set slack_first(lnk_cr,u_port1) {195.9 144.7}
set slack_first(lnk_rx,u_port1) {70.7 26.8}
set slack_first(rbo,u_port1) {482.0 26.3}
set slack_first(rst,u_port1) {531.0 39.7}
set slack_first(scan,u_port1) {250.4 105.1}
set slack_first(test,u_port1) {{} {}}
set slack_first(xbc,u_port1) {363.7 64.6}
set slack_first(cfg,u_port2) {128.7 55.5}
set slack_first(cgb,u_port2) {222.1 135.4}
set slack_first(fbk,u_port2) {211.7 131.0}
set slack_first(fbk_credit,u_port2) {448.1 154.4}
set slack_first(lkq,u_port2) {190.2 202.8}
set slack_first(lkr,u_port2) {246.1 132.0}
set slack_first(lnk_cr,u_port2) {113.8 182.5}
set slack_first(lnk_rx,u_port2) {44.4 33.4}
set slack_first(rbo,u_port2) {480.5 24.0}
set slack_first(rst,u_port2) {563.0 49.6}
set slack_first(scan,u_port2) {250.4 102.5}
set slack_first(test,u_port2) {{} {}}
set slack_first(xbc,u_port2) {461.3 61.0}
set slack_first(cfg,u_port3) {112.8 47.3}
set slack_first(cgb,u_port3) {346.6 100.1}
set slack_first(fbk,u_port3) {10.1 176.1}
set slack_first(fbk_credit,u_port3) {333.7 218.4}
set slack_first(lkq,u_port3) {30.8 251.9}
set slack_first(lkr,u_port3) {121.3 206.9}
set slack_first(lnk_cr,u_port3) {52.9 233.3}
set slack_first(lnk_rx,u_port3) {-17.6 52.9}
set slack_first(rbo,u_port3) {469.2 31.3}
set slack_first(rst,u_port3) {609.3 25.6}
set slack_first(scan,u_port3) {-18.0 102.5}
set slack_first(test,u_port3) {{} {}}
set slack_first(xbc,u_port3) {448.0 40.3}
set slack_first(cfg,u_rtab) {45.4 172.1}
set slack_first(fbk,u_rtab) {10.1 92.0}
set slack_first(fbk_credit,u_rtab) {333.7 114.2}
set slack_first(lkq,u_rtab) {30.8 114.7}
set slack_first(lkr,u_rtab) {121.3 84.7}
set slack_first(rst,u_rtab) {256.8 193.0}
set slack_first(scan,u_rtab) {-18.0 217.2}
set slack_first(test,u_rtab) {{} {}}

# Boundary slack of each instance after the rebudget
# Worst setup and hold slack in ps, as above, written by checks/flat_summary.py from run L-79: the tile
# of commit 360d64f on the L-76 port and L-77 route table, all three built on the revised values.
# Every instance is non-negative at SS and FF in both modes.
set slack_revised(cfg,u_port0) {145.9 85.5}
set slack_revised(cgb,u_port0) {242.3 105.6}
set slack_revised(fbk,u_port0) {413.6 84.4}
set slack_revised(fbk_credit,u_port0) {474.2 141.3}
set slack_revised(lkq,u_port0) {500.0 105.3}
set slack_revised(lkr,u_port0) {221.8 96.2}
set slack_revised(lnk_cr,u_port0) {277.6 121.8}
set slack_revised(lnk_rx,u_port0) {111.6 9.4}
set slack_revised(rbo,u_port0) {479.3 24.4}
set slack_revised(rst,u_port0) {533.4 55.3}
set slack_revised(scan,u_port0) {319.2 23.5}
set slack_revised(test,u_port0) {{} {}}
set slack_revised(xbc,u_port0) {508.1 32.6}
set slack_revised(cfg,u_port1) {262.2 40.0}
set slack_revised(cgb,u_port1) {287.1 104.6}
set slack_revised(fbk,u_port1) {419.9 65.4}
set slack_revised(fbk_credit,u_port1) {493.2 124.8}
set slack_revised(lkq,u_port1) {531.6 61.0}
set slack_revised(lkr,u_port1) {390.6 87.9}
set slack_revised(lnk_cr,u_port1) {190.5 134.8}
set slack_revised(lnk_rx,u_port1) {89.2 21.0}
set slack_revised(rbo,u_port1) {479.4 10.7}
set slack_revised(rst,u_port1) {577.1 45.5}
set slack_revised(scan,u_port1) {299.6 115.0}
set slack_revised(test,u_port1) {{} {}}
set slack_revised(xbc,u_port1) {502.7 45.3}
set slack_revised(cfg,u_port2) {300.6 36.7}
set slack_revised(cgb,u_port2) {337.0 83.9}
set slack_revised(fbk,u_port2) {351.1 54.4}
set slack_revised(fbk_credit,u_port2) {415.5 181.9}
set slack_revised(lkq,u_port2) {329.4 123.1}
set slack_revised(lkr,u_port2) {267.2 146.7}
set slack_revised(lnk_cr,u_port2) {91.2 188.6}
set slack_revised(lnk_rx,u_port2) {78.2 27.4}
set slack_revised(rbo,u_port2) {466.6 16.1}
set slack_revised(rst,u_port2) {556.1 62.4}
set slack_revised(scan,u_port2) {299.6 115.0}
set slack_revised(test,u_port2) {{} {}}
set slack_revised(xbc,u_port2) {551.0 46.8}
set slack_revised(cfg,u_port3) {242.1 80.2}
set slack_revised(cgb,u_port3) {377.7 58.7}
set slack_revised(fbk,u_port3) {201.2 124.9}
set slack_revised(fbk_credit,u_port3) {291.1 236.3}
set slack_revised(lkq,u_port3) {253.5 152.8}
set slack_revised(lkr,u_port3) {157.5 171.4}
set slack_revised(lnk_cr,u_port3) {58.8 178.0}
set slack_revised(lnk_rx,u_port3) {59.6 41.1}
set slack_revised(rbo,u_port3) {458.6 24.7}
set slack_revised(rst,u_port3) {525.8 73.1}
set slack_revised(scan,u_port3) {118.2 126.7}
set slack_revised(test,u_port3) {{} {}}
set slack_revised(xbc,u_port3) {556.2 74.0}
set slack_revised(cfg,u_rtab) {89.1 113.8}
set slack_revised(fbk,u_rtab) {201.2 54.4}
set slack_revised(fbk_credit,u_rtab) {291.1 124.8}
set slack_revised(lkq,u_rtab) {253.5 61.0}
set slack_revised(lkr,u_rtab) {157.5 87.9}
set slack_revised(rst,u_rtab) {409.7 122.7}
set slack_revised(scan,u_rtab) {118.2 204.5}
set slack_revised(test,u_rtab) {{} {}}
