# Sparse floorplan case

# Remove every third standard cell from a copy of the floorplan
# Scan tie nets are dont_touch, which would stop the removal, so the copy releases them first.
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set count 0
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  incr count
  if {$count % 3 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
file mkdir [file dirname $::env(CASE_DB)]
write_db $::env(CASE_DB)
puts "util case: removed $removed of $count cells, wrote $::env(CASE_DB)"
