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

# Metal2 to Metal4 closed to top signals over the slices, 1.5 um inside their edges, for a
# global route. flow/top/grt.tcl writes the same obstructions inline; the ECO's global route
# needs them too, and both remove them before detailed routing.
proc close_slices {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set inset [ord::microns_to_dbu 1.5]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rib_slice"} continue
    set box [$inst getBBox]
    foreach layer {Metal2 Metal3 Metal4} {
      odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
        [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
    }
  }
}

proc open_slices {} {
  foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
}
