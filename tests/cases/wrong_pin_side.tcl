# Wrong pin side case
# Moves the register-bus acknowledge of a placed partition from its top edge to the bottom edge, so that
# the floorplan check must fail on the copy.
read_db $::env(OUT)/3_place.odb
set die [[ord::get_db_block] getDieArea]
set middle [expr {[ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]}]
place_pin -pin_name cfg_ack -layer M5 -location [list $middle 0] -force_to_die_boundary
file mkdir $::env(OUT)/cases
write_db $::env(OUT)/cases/wrong_pin_side.odb
write_def $::env(OUT)/cases/wrong_pin_side.def
puts "case: cfg_ack moved to the bottom edge in $::env(OUT)/cases/wrong_pin_side.odb"
