# repair_design buffers nets that cross a slice over the slice itself, where there is no row
# within the legalizer's reach (DPL-0036). Each such buffer is moved to the nearest edge of its
# slice first.
proc move_off_slices {} {
  set block [ord::get_db_block]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rib_slice"} { lappend slices [$inst getBBox] }
  }
  set margin [ord::microns_to_dbu 6]
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    lassign [$inst getLocation] x y
    foreach box $slices {
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
      set choices [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
      set core [$block getCoreArea]
      set inside {}
      foreach choice $choices {
        lassign $choice distance cx cy
        if {$cx > [$core xMin] && $cx < [$core xMax] && $cy > [$core yMin] && $cy < [$core yMax]} {
          lappend inside $choice
        }
      }
      lassign [lindex [lsort -integer -index 0 $inside] 0] distance new_x new_y
      $inst setLocation $new_x $new_y
      incr moved
    }
  }
  puts "cells moved off the slices: $moved"
}
