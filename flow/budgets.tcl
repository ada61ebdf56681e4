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
set budget(lnk_rx,in,revised) {}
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
# Partition ports take no credit for a launch register or wire on the far side.
set budget(min) 0

# Boundary slack of each instance after flat timing
# Worst setup and hold slack in ps over the interface's ports and over both modes at SS and FF, as a
# pair. The lines below were written by checks/flat_summary.py (make flat-timing) from run L-18, the
# tile on the L-15 port's final views, and are data only: no constraint reads them.
set slack(cfg,u_port0) {102.9 70.5}
set slack(cgb,u_port0) {285.5 61.6}
set slack(fbk,u_port0) {216.8 132.3}
set slack(fbk_credit,u_port0) {489.4 132.1}
set slack(lkq,u_port0) {238.8 176.3}
set slack(lkr,u_port0) {247.6 96.3}
set slack(lnk_cr,u_port0) {296.2 105.3}
set slack(lnk_rx,u_port0) {78.5 26.0}
set slack(rbo,u_port0) {435.6 25.8}
set slack(rst,u_port0) {481.5 115.9}
set slack(scan,u_port0) {301.8 47.8}
set slack(test,u_port0) {{} {}}
set slack(xbc,u_port0) {426.3 96.1}
set slack(cfg,u_port1) {121.9 42.0}
set slack(cgb,u_port1) {302.9 53.0}
set slack(fbk,u_port1) {275.5 112.6}
set slack(fbk_credit,u_port1) {450.4 145.7}
set slack(lkq,u_port1) {370.8 147.8}
set slack(lkr,u_port1) {428.9 77.0}
set slack(lnk_cr,u_port1) {207.7 146.8}
set slack(lnk_rx,u_port1) {103.9 22.3}
set slack(rbo,u_port1) {480.6 26.3}
set slack(rst,u_port1) {566.6 62.7}
set slack(scan,u_port1) {297.3 118.4}
set slack(test,u_port1) {{} {}}
set slack(xbc,u_port1) {484.8 57.8}
set slack(cfg,u_port2) {117.9 37.0}
set slack(cgb,u_port2) {341.0 36.9}
set slack(fbk,u_port2) {104.6 140.0}
set slack(fbk_credit,u_port2) {406.4 181.7}
set slack(lkq,u_port2) {167.8 181.8}
set slack(lkr,u_port2) {274.5 113.9}
set slack(lnk_cr,u_port2) {94.0 190.1}
set slack(lnk_rx,u_port2) {68.3 17.4}
set slack(rbo,u_port2) {446.4 25.6}
set slack(rst,u_port2) {486.4 115.7}
set slack(scan,u_port2) {266.9 118.4}
set slack(test,u_port2) {{} {}}
set slack(xbc,u_port2) {461.9 106.2}
set slack(cfg,u_port3) {98.7 47.8}
set slack(cgb,u_port3) {388.2 49.4}
set slack(fbk,u_port3) {147.4 167.6}
set slack(fbk_credit,u_port3) {377.0 209.1}
set slack(lkq,u_port3) {32.9 252.3}
set slack(lkr,u_port3) {106.1 190.1}
set slack(lnk_cr,u_port3) {54.7 236.2}
set slack(lnk_rx,u_port3) {-35.2 63.2}
set slack(rbo,u_port3) {409.3 17.6}
set slack(rst,u_port3) {493.1 115.0}
set slack(scan,u_port3) {59.5 121.1}
set slack(test,u_port3) {{} {}}
set slack(xbc,u_port3) {469.9 95.1}
set slack(cfg,u_rtab) {-36.1 146.7}
set slack(fbk,u_rtab) {104.6 112.6}
set slack(fbk_credit,u_rtab) {377.0 132.1}
set slack(lkq,u_rtab) {32.9 147.8}
set slack(lkr,u_rtab) {106.1 77.0}
set slack(rst,u_rtab) {455.7 110.0}
set slack(scan,u_rtab) {59.5 194.3}
set slack(test,u_rtab) {{} {}}
