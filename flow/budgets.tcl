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
# Worst setup and hold slack in ps over the interface's ports, as a pair, empty until the flat run.
foreach instance {u_port0 u_port1 u_port2 u_port3} {
  foreach name {lnk_rx lnk_cr rbo xbc lkq lkr fbk fbk_credit cgb cfg rst} {
    set slack($name,$instance) {}
  }
}
foreach name {lkq lkr fbk fbk_credit cfg rst} {
  set slack($name,u_rtab) {}
}
