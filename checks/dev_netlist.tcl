# Development netlist and estimated parasitics
source [file dirname [info script]]/../flow/scripts/common.tcl
set database $::env(CHECK_DB)
set destination $::env(CHECK_OUT)
file mkdir $destination

# Load the placed database
puts "dev netlist: $level from $database"
read_db $database
set ::mode func
read_sdc $::env(SDC_FILE)
source $flow_root/flow/floorplan/$level.tcl
set_parasitic_model
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# Write the netlist and the placement estimate of its parasitics
write_verilog $destination/$level.v
puts "dev netlist: wrote $destination/$level.v"
estimate_parasitics -placement -spef_file $destination/$level.spef
puts "dev netlist: wrote $destination/$level.spef (placement estimate, not extracted)"
