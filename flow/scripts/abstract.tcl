# Partition abstract
source [file dirname [info script]]/common.tcl

# Load without the clock port's driver, which write_timing_model would add to every arc
set ::views 1
read_stage 3_place
set_parasitic_model
estimate_parasitics -placement

# Write this corner's timing view and the layout view
# Each corner runs in a session of its own, because with several loaded every view gets the slow
# clock-to-output.
set view ${level}_[string tolower $corner]
write_timing_model -library_name $view -cell_name $level $out/abstract/$view.lib
write_abstract_lef -bloat_occupied_layers $out/abstract/$level.lef
puts "Abstract: $out/abstract/$level.lef and $view.lib"
