read_db $::env(GRID_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# LAYER STACK
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend routing [$layer getName] }
}

# Cut layers between two routing layers, bottom first
proc cuts_between {lower upper} {
  global tech routing
  set cuts {}
  set from [lsearch $routing $lower]
  set to [lsearch $routing $upper]
  if {$from < 0 || $to <= $from} {
    error "no routing layers $lower to $upper"
  }
  for {set index $from} {$index < $to} {incr index} {
    lappend cuts [[$tech findLayer [lindex $routing $index]] getUpperLayer]
  }
  return [lmap cut $cuts {$cut getName}]
}

# Cut layers of a via box, with its bounds
proc via_cuts {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  set names {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} { lappend names [$layer getName] }
  }
  return [lsort -unique $names]
}

# STRAPS AND VIAS OF EACH NET
# Vias go into buckets of 10 um by their centre, for each cut layer.
set bucket [ord::microns_to_dbu 10.0]
set pairs [split $::env(GRID_PAIRS) ","]
set missing_total 0
set crossing_total 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set shapes [dict create]
  set vias [dict create]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        foreach cut [via_cuts $sbox] {
          dict lappend vias "$cut [expr {$x / $bucket}] [expr {$y / $bucket}]" [list $x $y]
        }
        continue
      }
      dict lappend shapes [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }

  # CROSSINGS
  # A crossing is the overlap of a lower and an upper shape of the net. It has its stack when
  # every cut layer between them has a via centred inside the overlap.
  foreach pair $pairs {
    lassign [split $pair " "] lower upper
    set cuts [cuts_between $lower $upper]
    set crossings 0
    set missing {}
    set lower_shapes [expr {[dict exists $shapes $lower] ? [dict get $shapes $lower] : {}}]
    set upper_shapes [expr {[dict exists $shapes $upper] ? [dict get $shapes $upper] : {}}]
    foreach top_shape $upper_shapes {
      lassign $top_shape ux0 uy0 ux1 uy1
      foreach bottom_shape $lower_shapes {
        lassign $bottom_shape lx0 ly0 lx1 ly1
        set x0 [expr {max($ux0, $lx0)}]
        set x1 [expr {min($ux1, $lx1)}]
        set y0 [expr {max($uy0, $ly0)}]
        set y1 [expr {min($uy1, $ly1)}]
        if {$x0 >= $x1 || $y0 >= $y1} continue
        # A crossing takes the whole width of each shape: a rail that ends under a strap, as at a
        # macro's halo, or shapes that run along each other, make none.
        set across [expr {($x0 == $ux0 && $x1 == $ux1 && $y0 == $ly0 && $y1 == $ly1)
                          || ($x0 == $lx0 && $x1 == $lx1 && $y0 == $uy0 && $y1 == $uy1)}]
        if {!$across} continue
        incr crossings
        set absent {}
        foreach cut $cuts {
          set found 0
          for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket && !$found} {incr bx} {
            for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket && !$found} {incr by} {
              if {![dict exists $vias "$cut $bx $by"]} continue
              foreach centre [dict get $vias "$cut $bx $by"] {
                lassign $centre x y
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                  set found 1
                  break
                }
              }
            }
          }
          if {!$found} { lappend absent $cut }
        }
        if {[llength $absent]} {
          lappend missing [format "%.2f %.2f %s" [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] \
                             [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]] [join $absent ,]]
        }
      }
    }
    puts [format "%s %s to %s: %d crossings, %d with the full stack (%s), %d missing" \
      $net_name $lower $upper $crossings [expr {$crossings - [llength $missing]}] [join $cuts " "] [llength $missing]]
    foreach line [lrange $missing 0 19] {
      puts "  missing at $line"
    }
    if {$crossings == 0} {
      error "$net_name: no $lower to $upper crossing found"
    }
    incr crossing_total $crossings
    incr missing_total [llength $missing]
  }
}
puts "grid stacks: $crossing_total crossings, $missing_total missing"
if {$missing_total > 0} {
  error "$missing_total strap crossings without their via stack"
}
