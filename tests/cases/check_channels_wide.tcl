# Wide channel case

# Move the route table 10 um away from the ports in a copy of the top
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set table [$block findInst u_rtab]
if {$table eq "NULL"} {
  error "no u_rtab in $::env(CASE_SOURCE)"
}
lassign [$table getLocation] x y
$table setPlacementStatus PLACED
$table setLocation [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
file mkdir [file dirname $::env(CASE_DB)]
write_db $::env(CASE_DB)
puts "channels case: moved u_rtab 10 um right, wrote $::env(CASE_DB)"
