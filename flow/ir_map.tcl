# HOT SPOTS
# The cells are binned into squares of a quarter of the radius. A square is a peak when no
# square within the radius holds a larger drop, and its worst cell stands for it. Where the map
# has fewer peaks than asked for, the worst squares at least a radius from every spot taken so
# far make up the count, marked as a slope.
proc ir_hot_spots {cells radius count} {
  set bin [expr {$radius / 4.0}]
  foreach cell $cells {
    lassign $cell drop instance x y
    set key "[expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]"
    if {![info exists worst($key)] || $drop > [lindex $worst($key) 0]} {
      set worst($key) $cell
    }
  }

  set squares {}
  foreach key [array names worst] {
    lassign $key i j
    set drop [lindex $worst($key) 0]
    set peak 1
    for {set di -4} {$di <= 4 && $peak} {incr di} {
      for {set dj -4} {$dj <= 4} {incr dj} {
        set other "[expr {$i + $di}] [expr {$j + $dj}]"
        if {$di * $di + $dj * $dj <= 16 && [info exists worst($other)] && [lindex $worst($other) 0] > $drop} {
          set peak 0
          break
        }
      }
    }
    lappend squares [concat $worst($key) [expr {$peak ? "peak" : "slope"}]]
  }

  set spots {}
  foreach kind {peak slope} {
    foreach square [lsort -real -decreasing -index 0 $squares] {
      if {[llength $spots] == $count} {
        return $spots
      }
      if {[lindex $square 4] ne $kind && $kind eq "peak"} {
        continue
      }
      set apart 1
      foreach spot $spots {
        if {hypot([lindex $spot 2] - [lindex $square 2], [lindex $spot 3] - [lindex $square 3]) < $radius} {
          set apart 0
        }
      }
      if {$apart} {
        lappend spots $square
      }
    }
  }
  return $spots
}

# LOADS NEAR A SPOT
# Every instance whose outline lies within the reach of the spot, with its power at the virus
# load from the timing session. The slices at the top have no power in their views, so the
# caller sets theirs in the array.
proc ir_box_distance {box x y} {
  set dx [expr {max(0.0, max([ord::dbu_to_microns [$box xMin]] - $x, $x - [ord::dbu_to_microns [$box xMax]]))}]
  set dy [expr {max(0.0, max([ord::dbu_to_microns [$box yMin]] - $y, $y - [ord::dbu_to_microns [$box yMax]]))}]
  return [expr {hypot($dx, $dy)}]
}

proc ir_cell_kind {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  set cell [$master getName]
  if {[$master getType] eq "BLOCK"} {
    return [expr {[string match *u_macro $name] ? "SRAM" : "slice"}]
  }
  if {[regexp {^input\d+$} $name]} {
    return "input buffer"
  }
  if {[regexp {^output\d+$} $name]} {
    return "output buffer"
  }
  if {[string match sg13g2_lgcp* $cell] || [string match sg13g2_slgcp* $cell]} {
    return "clock gate"
  }
  if {[$master isSequential]} {
    return "register"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return "clock buffer"
    }
  }
  if {[regexp {^clk(buf|load|inv)} $name]} {
    return "clock buffer"
  }
  if {[string match sg13g2_dlygate* $cell]} {
    return "hold delay"
  }
  if {[string match sg13g2_buf* $cell] || [string match sg13g2_inv* $cell]} {
    return "buffer"
  }
  return "logic"
}

proc ir_powers {block powers_name} {
  upvar $powers_name powers
  set scene [sta::cmd_scene]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set power [sta::instance_power [sta::find_instance $name] $scene]
    set powers($name) [lindex $power 3]
  }
}

proc ir_loads {block spot reach powers_name} {
  upvar $powers_name powers
  lassign $spot - - x y
  set near {}
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
      continue
    }
    if {[ir_box_distance [$inst getBBox] $x $y] <= $reach} {
      lappend near $inst
    }
  }

  set loads {}
  foreach inst $near {
    set name [$inst getName]
    if {![info exists powers($name)]} {
      fail "no power for $name near ($x, $y) um"
    }
    lappend loads [list $powers($name) [string map {\\ {}} $name] [[$inst getMaster] getName] [ir_cell_kind $inst] \
      [ir_box_distance [$inst getBBox] $x $y]]
  }
  return [lsort -real -decreasing -index 0 $loads]
}

# GRID NEAR A SPOT
# Wires and vias of the rail's special wiring, as layer or via name and outline in um
proc ir_grid_shapes {block net_name} {
  set shapes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        set name "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
      } else {
        set name [[$sbox getTechLayer] getName]
      }
      lappend shapes [list $name [ord::dbu_to_microns [$sbox xMin]] [ord::dbu_to_microns [$sbox yMin]] \
        [ord::dbu_to_microns [$sbox xMax]] [ord::dbu_to_microns [$sbox yMax]]]
    }
  }
  return $shapes
}

# The nearest shape of each named layer or via, its distance, and the count within the reach
proc ir_grid_near {shapes spot names reach} {
  lassign $spot - - x y
  foreach name $names {
    set nearest($name) {}
    set count($name) 0
  }
  foreach shape $shapes {
    lassign $shape name x0 y0 x1 y1
    if {![info exists nearest($name)]} {
      continue
    }
    set distance [expr {hypot(max(0.0, max($x0 - $x, $x - $x1)), max(0.0, max($y0 - $y, $y - $y1)))}]
    if {$distance <= $reach} {
      incr count($name)
    }
    if {![llength $nearest($name)] || $distance < [lindex $nearest($name) 0]} {
      set nearest($name) [list $distance $x0 $y0 $x1 $y1]
    }
  }
  set lines {}
  foreach name $names {
    if {![llength $nearest($name)]} {
      lappend lines "$name none on this rail"
      continue
    }
    lassign $nearest($name) distance x0 y0 x1 y1
    if {[string match *-* $name]} {
      lappend lines [format "%s via nearest at (%.1f, %.1f) um, %.1f um away, %d within %.0f um" \
        $name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $distance $count($name) $reach]
    } elseif {$x1 - $x0 < $y1 - $y0} {
      lappend lines [format "%s strap nearest x %.1f to %.1f um (%.1f um wide, north-south), %.1f um away, %d shapes within %.0f um" \
        $name $x0 $x1 [expr {$x1 - $x0}] $distance $count($name) $reach]
    } else {
      lappend lines [format "%s strap nearest y %.1f to %.1f um (%.1f um wide, east-west), %.1f um away, %d shapes within %.0f um" \
        $name $y0 $y1 [expr {$y1 - $y0}] $distance $count($name) $reach]
    }
  }
  return $lines
}

# SPOT REPORT
# One block of lines for a hot spot: its drop, the loads within the reach ranked by power with
# their sum by kind, and the grid around it.
proc ir_spot_lines {index spot supply scale loads grid_lines} {
  lassign $spot drop instance x y kind
  set lines {}
  lappend lines [format "hot spot %d (%s): %.2f mV, %.3f%% at (%.1f, %.1f) um, worst cell %s" $index $kind \
    $drop [expr {$drop / ($supply * 10)}] $x $y [string map {\\ {}} $instance]]
  set total 0.0
  foreach load $loads {
    lassign $load power - - kind
    set total [expr {$total + $power}]
    if {![info exists by_kind($kind)]} {
      set by_kind($kind) {0 0.0}
    }
    lassign $by_kind($kind) number sum
    set by_kind($kind) [list [incr number] [expr {$sum + $power}]]
  }
  lappend lines [format "  loads within 50 um: %d instances, %.3f mW at 1.0x, %.3f mA at 1.25x" \
    [llength $loads] [expr {1e3 * $total}] [expr {1e3 * $scale * $total / $supply}]]
  set kinds {}
  foreach kind [array names by_kind] {
    lappend kinds [list [lindex $by_kind($kind) 1] $kind [lindex $by_kind($kind) 0]]
  }
  foreach entry [lsort -real -decreasing -index 0 $kinds] {
    lassign $entry sum kind number
    lappend lines [format "    %-14s %5d  %8.3f mW  %5.1f%%" $kind $number [expr {1e3 * $sum}] \
      [expr {$total > 0 ? 100.0 * $sum / $total : 0.0}]]
  }
  lappend lines "  largest loads (power at 1.0x, distance from the spot):"
  foreach load [lrange $loads 0 11] {
    lassign $load power name master kind distance
    lappend lines [format "    %9.1f uW  %5.1f um  %-14s %-18s %s" [expr {1e6 * $power}] $distance $kind $master $name]
  }
  lappend lines "  grid:"
  foreach line $grid_lines {
    lappend lines "    $line"
  }
  return $lines
}

# PICTURE
# The drop at every cell of the voltage file, fillers too, as the colour of its square of at
# least 8 um and 3 pixels, so that every square holds two rows (the worst in each square), blue at no drop to red at the scale's top. Macros are
# filled in the colour of their supply pins. Outlines, taps and hot spots are drawn over it, and the scale is written
# under the map in a small built-in font.
array set ir_glyphs {
  0 {111 101 101 101 111} 1 {010 110 010 010 111} 2 {111 001 111 100 111} 3 {111 001 111 001 111}
  4 {101 101 111 001 001} 5 {111 100 111 001 111} 6 {111 100 111 101 111} 7 {111 001 001 001 001}
  8 {111 101 111 101 111} 9 {111 101 111 001 111} . {000 000 000 000 010} " " {000 000 000 000 000}
  m {000 000 111 111 101} b {100 100 111 101 111} _ {000 000 000 000 111}
  k {100 101 110 101 101} d {001 001 111 101 111} f {011 100 110 100 100} V {101 101 101 101 010} S {111 100 111 001 111} D {110 101 101 101 110}
  % {101 001 010 100 101} - {000 000 111 000 000} x {000 101 010 101 000} t {010 111 010 010 011}
  o {000 111 101 101 111} p {000 111 101 111 100} r {000 111 100 100 100} c {000 111 100 100 111}
  e {000 111 111 100 111} s {000 111 110 011 111} l {110 010 010 010 111} i {010 000 010 010 010}
  a {000 111 011 101 111} n {000 110 101 101 101} R {110 101 110 101 101} T {111 010 010 010 010}
  O {111 101 101 101 111} P {111 101 111 100 100} I {111 010 010 010 111} E {111 100 110 100 111}
}

proc ir_colour {fraction} {
  set f [expr {max(0.0, min(1.0, $fraction))}]
  set stops {{0.0 40 60 200} {0.25 40 170 230} {0.5 60 200 80} {0.75 240 220 40} {1.0 220 30 30}}
  for {set k 1} {$k < [llength $stops]} {incr k} {
    lassign [lindex $stops [expr {$k - 1}]] f0 r0 g0 b0
    lassign [lindex $stops $k] f1 r1 g1 b1
    if {$f <= $f1} {
      set t [expr {($f - $f0) / ($f1 - $f0)}]
      return [list [expr {round($r0 + $t * ($r1 - $r0))}] [expr {round($g0 + $t * ($g1 - $g0))}] \
        [expr {round($b0 + $t * ($b1 - $b0))}]]
    }
  }
}

proc ir_text {pixels_name width x y text colour} {
  upvar $pixels_name pixels
  foreach char [split $text ""] {
    if {[info exists ::ir_glyphs($char)]} {
      set row 0
      foreach bits $::ir_glyphs($char) {
        for {set column 0} {$column < 3} {incr column} {
          if {[string index $bits $column]} {
            foreach {dx dy} {0 0 1 0 0 1 1 1} {
              set pixels([expr {$x + 2 * $column + $dx}],[expr {$y + 2 * $row + $dy}]) $colour
            }
          }
        }
        incr row
      }
    }
    incr x 8
  }
}

proc ir_pixel {geometry x y} {
  lassign $geometry x0 y0 um width height
  set column [expr {min($width - 1, max(0, int(($x - $x0) / $um)))}]
  set row [expr {min($height - 1, max(0, $height - 1 - int(($y - $y0) / $um)))}]
  return [list $column $row]
}

proc ir_picture {file points boxes taps spots die top_mv title} {
  lassign $die die_x0 die_y0 die_x1 die_y1
  set width 720
  set map_height [expr {int(round($width * ($die_y1 - $die_y0) / ($die_x1 - $die_x0)))}]
  set height [expr {$map_height + 40}]
  set um [expr {($die_x1 - $die_x0) / double($width)}]
  set geometry [list $die_x0 $die_y0 $um $width $map_height]

  # Macros first, then the cells over them
  foreach box $boxes {
    lassign $box x0 y0 x1 y1 drop
    if {$drop eq ""} {
      continue
    }
    lassign [ir_pixel $geometry $x0 $y0] c0 r1
    lassign [ir_pixel $geometry $x1 $y1] c1 r0
    for {set r $r0} {$r <= $r1} {incr r} {
      for {set c $c0} {$c <= $c1} {incr c} {
        set worst($c,$r) $drop
      }
    }
  }
  set square [expr {max(3, int(ceil(8.0 / $um)))}]
  foreach point $points {
    lassign $point drop x y
    lassign [ir_pixel $geometry $x $y] c r
    set key "[expr {$c / $square}],[expr {$r / $square}]"
    if {![info exists point_worst($key)] || $drop > $point_worst($key)} {
      set point_worst($key) $drop
    }
  }
  foreach key [array names point_worst] {
    lassign [split $key ,] c r
    for {set dr 0} {$dr < $square} {incr dr} {
      for {set dc 0} {$dc < $square} {incr dc} {
        set worst([expr {$square * $c + $dc}],[expr {$square * $r + $dr}]) $point_worst($key)
      }
    }
  }
  foreach key [array names worst] {
    set pixels($key) [ir_colour [expr {$worst($key) / $top_mv}]]
  }

  # Outlines, taps and spots
  set black {0 0 0}
  set white {255 255 255}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lassign [ir_pixel $geometry $x0 $y0] c0 r1
    lassign [ir_pixel $geometry $x1 $y1] c1 r0
    for {set c $c0} {$c <= $c1} {incr c} {
      set pixels($c,$r0) $black
      set pixels($c,$r1) $black
    }
    for {set r $r0} {$r <= $r1} {incr r} {
      set pixels($c0,$r) $black
      set pixels($c1,$r) $black
    }
  }
  foreach tap $taps {
    lassign [ir_pixel $geometry {*}$tap] c r
    for {set dr -4} {$dr <= 4} {incr dr} {
      for {set dc -4} {$dc <= 4} {incr dc} {
        set edge [expr {abs($dr) == 4 || abs($dc) == 4}]
        set pixels([expr {$c + $dc}],[expr {$r + $dr}]) [expr {$edge ? $black : $white}]
      }
    }
  }
  set index 0
  foreach spot $spots {
    lassign [ir_pixel $geometry [lindex $spot 2] [lindex $spot 3]] c r
    for {set d -6} {$d <= 6} {incr d} {
      foreach {dc dr} [list $d 0 0 $d] {
        set pixels([expr {$c + $dc}],[expr {$r + $dr}]) $black
      }
    }
    ir_text pixels $width [expr {$c + 4}] [expr {$r + 3}] [incr index] $black
  }

  # Scale bar and its figures
  set bar_row [expr {$map_height + 8}]
  for {set c 10} {$c < $width - 10} {incr c} {
    set colour [ir_colour [expr {($c - 10.0) / ($width - 21)}]]
    for {set r $bar_row} {$r < $bar_row + 10} {incr r} {
      set pixels($c,$r) $colour
    }
  }
  ir_text pixels $width 10 [expr {$bar_row + 14}] "0 mV" $black
  set label [format "%.2f mV" $top_mv]
  ir_text pixels $width [expr {$width - 10 - 8 * [string length $label]}] [expr {$bar_row + 14}] $label $black
  ir_text pixels $width [expr {$width / 2 - 4 * [string length $title]}] [expr {$bar_row + 14}] $title $black

  # Rows of filter byte and RGB, compressed into one IDAT
  set grey [binary format c3 {220 220 220}]
  set raw ""
  for {set r 0} {$r < $height} {incr r} {
    append raw [binary format c 0]
    for {set c 0} {$c < $width} {incr c} {
      if {[info exists pixels($c,$r)]} {
        append raw [binary format c3 $pixels($c,$r)]
      } elseif {$r < $map_height} {
        append raw $grey
      } else {
        append raw [binary format c3 {255 255 255}]
      }
    }
  }
  set channel [open $file wb]
  puts -nonewline $channel [binary format H* 89504e470d0a1a0a]
  foreach {type data} [list IHDR [binary format IIccccc $width $height 8 2 0 0 0] IDAT [zlib compress $raw 9] IEND ""] {
    puts -nonewline $channel [binary format I [string length $data]]
    puts -nonewline $channel $type$data
    puts -nonewline $channel [binary format I [zlib crc32 $type$data]]
  }
  close $channel
}
