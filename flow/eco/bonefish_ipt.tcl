# Tile ECO edits

# Route iterations and margins
# The tile's ECO routes again every signal net that reached M8, and clocks late port registers earlier
# by their extracted arrivals. Extraction is close to sign-off, so its margins are small.
set eco_route_iterations 10
set eco_setup_margin 10
set eco_hold_margin 10

# Give the global router the top's range before its incremental routes start
# The stage sets M2 to M8, with M8 at no capacity, ahead of the end of the incremental routes, and
# FastRoute aborted in layer assignment when the range changed between their start and end (L-32).
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0

proc level_eco_edits {} {
  set block [ord::get_db_block]
  set nets [dict create]

  # Take up every signal wire on M8
  # Given M2 to M7, the route stage's detailed router still put short pieces of 15 to 30 nets on M8
  # (runs L-18 to L-21, L-27), and one of them broke M8.S.5. It reads the design and its layers once, at
  # the pin access ahead of the global route, which needs M8 in its range to reach partition pins. These
  # nets are routed again here, in a session whose router starts with M2 to M7.
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    # Opcodes 4 and 5 are wire points, 12 ends the wire.
    while {[set opcode [$decoder next]] != 12} {
      if {$opcode in {4 5} && [[$decoder getLayer] getName] eq "M8"} {
        dict set nets [$net getName] 1
        break
      }
    }
  }
  puts "ECO: [dict size $nets] signal nets with wire on M8"

  # Clock late port registers earlier, on the extracted arrivals
  set ::balance_nets {}
  balance_port_registers {} {}
  foreach name $::balance_nets {
    dict set nets $name 1
  }
  return [dict keys $nets]
}
