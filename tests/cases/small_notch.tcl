# Small notch case
# Moves the inner corner of the placed tile's notch up and right by a quarter of the notch, so that the
# notch is smaller than the upper-right quarter and the floorplan check must fail on the copy.
read_db $::env(OUT)/3_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# Find the inner corner of the notch
set notch_x ""
set notch_y ""
set polygon [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$polygon size]} {incr i} {
  set point [$polygon get $i]
  if {[$point getY] == [$die yMax] && [$point getX] > [$die xMin] && [$point getX] < [$die xMax]} {
    set notch_x [$point getX]
  }
  if {[$point getX] == [$die xMax] && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
    set notch_y [$point getY]
  }
}
if {$notch_x eq "" || $notch_y eq ""} {
  error "case: the placed die has no notch at the upper right"
}

# Move it and write the copy
set notch_x [expr {$notch_x + ([$die xMax] - $notch_x) / 4}]
set notch_y [expr {$notch_y + ([$die yMax] - $notch_y) / 4}]
set points [odb::new_Points]
foreach {x y} [list [$die xMin] [$die yMin] [$die xMax] [$die yMin] [$die xMax] $notch_y $notch_x $notch_y \
  $notch_x [$die yMax] [$die xMin] [$die yMax]] {
  $points push [odb::new_Point $x $y]
}
$block setDieArea [odb::new_Polygon $points]
file mkdir $::env(OUT)/cases
write_db $::env(OUT)/cases/small_notch.odb
write_def $::env(OUT)/cases/small_notch.def
puts [format "case: notch corner moved to %.3f %.3f um in %s" [ord::dbu_to_microns $notch_x] [ord::dbu_to_microns $notch_y] \
  $::env(OUT)/cases/small_notch.odb]
