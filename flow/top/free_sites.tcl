# FREE SITES FOR THE ECO'S CHANGED CELLS
# Sourced by flow/top/eco.tcl, which settles every pass's new, resized or moved cells into free
# row sites before it legalizes (settle_changed_cells). First written for the finishing pass:
# The closing pass's trials let the legalizer make room for new cells in the spine's channels:
# it moved their neighbours, 400 to 700 nets were routed again there, and the router stalled
# (runs/top_route.rst, Closing pass). Here every new or changed cell is put into free sites of a
# row near where it was asked for, so the legalizer moves no other cell and only the nets of the
# changed cells are routed again. The rows are those of the floorplan (cut around the macros), so
# a free site is a legal one.
proc free_sites_init {unchanged} {
  global free_rows free_used free_ys
  set block [ord::get_db_block]
  array unset free_rows
  array unset free_used
  set index 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend free_rows([$box yMin]) [list $index [$box xMin] [$box xMax] [[$row getSite] getWidth] \
      [expr {[$box yMax] - [$box yMin]}] [$row getOrient]]
    set free_used($index) {}
    incr index
  }
  set free_ys [lsort -integer [array names free_rows]]
  set count 0
  foreach inst [$block getInsts] {
    if {![dict exists $unchanged [$inst getName]]} continue
    free_occupy [$inst getBBox]
    incr count
  }
  puts "free sites: [llength $free_ys] row heights, $count cells in place"
}

proc free_occupy {box} {
  global free_rows free_used free_ys
  foreach y $free_ys {
    if {$y >= [$box yMax]} break
    foreach row $free_rows($y) {
      lassign $row index x0 x1 site height orient
      if {$y + $height <= [$box yMin] || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
      lappend free_used($index) [list [$box xMin] [$box xMax]]
    }
  }
}

# The free stretch nearest to (x, y), in dbu, for a cell of the given width: returns
# {x y orient} of its lower left corner, or {} if none lies within reach.
proc free_find {x y width reach} {
  global free_rows free_used free_ys
  set best {}
  set best_distance [expr {2 * $reach + 1}]
  foreach row_y $free_ys {
    if {$row_y < $y - $reach} continue
    if {$row_y > $y + $reach} break
    foreach row $free_rows($row_y) {
      lassign $row index x0 x1 site height orient
      if {$x1 < $x - $reach || $x0 > $x + $reach} continue
      set used [lsort -integer -index 0 [lmap span $free_used($index) {
        if {[lindex $span 1] < $x - $reach - $width || [lindex $span 0] > $x + $reach + $width} continue
        set span
      }]]
      set start $x0
      foreach span [concat $used [list [list $x1 $x1]]] {
        lassign $span a b
        if {$a - $start >= $width} {
          # The stretch from start to a is free: the site nearest to x within it.
          set want [expr {$x - $width / 2}]
          set cx [expr {$want < $start ? $start : ($want > $a - $width ? $a - $width : $want)}]
          set cx [expr {$x0 + (($cx - $x0 + $site - 1) / $site) * $site}]
          if {$cx + $width > $a} { set cx [expr {$cx - $site}] }
          if {$cx >= $start} {
            set distance [expr {abs($cx + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set best [list $cx $row_y $orient]
            }
          }
        }
        if {$b > $start} { set start $b }
      }
    }
  }
  return $best
}

# Puts the instance into the free stretch nearest to the point, in microns, and marks it used.
# The search widens from 80 to 320 um: on the rebuilt top the both-corner pass put a buffer at
# the arm's east edge beside u_slice1, between a store SRAM and the slice, with no free site
# within 80 um.
proc free_place {inst x y} {
  set width [[$inst getMaster] getWidth]
  set spot ""
  foreach reach {80 160 320} {
    set spot [free_find [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] $width [ord::microns_to_dbu $reach]]
    if {$spot ne ""} break
  }
  if {$spot eq ""} {
    error "free sites: no room within 320 um of ($x, $y) for [$inst getName]"
  }
  lassign $spot cx cy orient
  $inst setOrient $orient
  $inst setLocation $cx $cy
  $inst setPlacementStatus PLACED
  free_occupy [$inst getBBox]
}

# Every cell that the pass added, resized or moved goes into free sites nearest its present
# place, in the order of the database.
proc settle_changed_cells {before} {
  set block [ord::get_db_block]
  set unchanged [dict create]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      dict set unchanged $name 1
    } elseif {[[$inst getMaster] isCore]} {
      lappend changed $inst
    }
  }
  free_sites_init $unchanged
  foreach inst $changed {
    set box [$inst getBBox]
    free_place $inst [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  puts "settled in free sites: [llength $changed] cells"
}
