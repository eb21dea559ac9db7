# SRAM CLOCK PINS ON REGISTER LEAVES
# The tree builder gives macros a tree of their own, which clocks an SRAM well apart from the
# registers that capture its data. Each level takes the SRAM clock pins off before the tree is
# built and hangs them here on the leaf of the earliest capture register.

set ::sram_clock_pins {A_CLK A_BIST_CLK B_CLK B_BIST_CLK}
set ::leaf_fanout 8

proc detach_sram_clocks {srams} {
  foreach sram $srams {
    foreach pin $::sram_clock_pins {
      [$sram findITerm $pin] disconnect
    }
  }
}

proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sink_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      return $iterm
    }
  }
  return ""
}

proc late_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [$path arrival]
}

proc output_arrival {net} {
  return [late_arrival [driver_of $net]]
}

# Registers reached from the read data within depth cells, through cells whose master matches
# through (four buffers by default)
proc capture_registers {sram {through "sg13g2_buf*"} {depth_limit 4}} {
  set found {}
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[string match "A_DOUT*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < $depth_limit && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net [by_name [lsort -unique $nets]] {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {$inst eq $sram} continue
        if {[is_register $inst]} {
          lappend found $inst
        } elseif {[string match $through [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [by_name [lsort -unique $found]]
}

# Objects in the order of their names. Tcl handles of database objects are memory addresses,
# which change from one session to the next, so a list sorted by handle gave other leaves to
# the capture registers in each run (two slice builds from the same placement differed).
proc by_name {objects} {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $objects]
}

# The net at the head of a tree: the first net upwards whose driver is not a buffer, such as a
# clock port or a clock gate's output
proc tree_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Leaf nets of the tree: clock nets driven by a tree buffer that drives no other tree buffer.
# Trees of clocks that the SDC does not time in this mode carry no arrival and are left out.
# Each leaf's root is kept, because a sink may move only within its own tree: a leaf below a
# clock gate would clock it only when the gate is open.
proc tree_leaves {} {
  set ::leaf_roots [dict create]
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![string match "clkbuf*" [[$driver getInst] getName]]} continue
    set trunk 0
    foreach iterm [$net getITerms] {
      if {[string match "clkbuf*" [[$iterm getInst] getName]] && $iterm ne $driver} {
        set trunk 1
      }
    }
    if {!$trunk && ![catch {output_arrival $net} arrival]} {
      dict set leaves $net $arrival
      dict set ::leaf_roots $net [tree_root $net]
    }
  }
  return $leaves
}

# Moves a sink to the nearest leaf with room whose arrival is at least floor
proc move_sink {iterm from floor} {
  lassign [$iterm getAvgXY] valid x y
  set root [tree_root $from]
  set nearest ""
  set best ""
  dict for {candidate arrival} $::leaves {
    if {$candidate eq $from || [dict get $::leaf_roots $candidate] ne $root} continue
    if {[sink_count $candidate] >= $::leaf_fanout || $arrival < $floor} continue
    lassign [[driver_of $candidate] getAvgXY] valid cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $candidate
    }
  }
  # Where no leaf with room is late enough, the latest of the ten nearest leaves with room is
  # taken, and the repair that follows sees the register a few picoseconds ahead of its SRAM.
  if {$nearest eq ""} {
    set near {}
    dict for {candidate arrival} $::leaves {
      if {$candidate eq $from || [dict get $::leaf_roots $candidate] ne $root} continue
      if {[sink_count $candidate] >= $::leaf_fanout} continue
      lassign [[driver_of $candidate] getAvgXY] valid cx cy
      lappend near [list [expr {abs($cx - $x) + abs($cy - $y)}] $arrival $candidate]
    }
    if {[llength $near] == 0} {
      error "no leaf with room for [[$iterm getInst] getName]"
    }
    set near [lrange [lsort -integer -index 0 $near] 0 9]
    lassign [lindex [lsort -real -index 1 -decreasing $near] 0] distance latest nearest
    puts [format "%s on the latest leaf with room, %.1f ps short of its floor" \
      [[$iterm getInst] getName] [expr {($floor - $latest) * 1e12}]]
  }
  $iterm disconnect
  $iterm connect $nearest
}

# Each SRAM goes on the earliest leaf among those of its capture registers, so that none of
# them is clocked before the SRAM. Sinks beyond the fanout limit then move to the nearest leaf
# with room, a capture register only to a leaf that is no earlier.
#
# With reach (microns), only the leaves whose driver lies within reach of the SRAM's A_CLK pin
# are taken, the earliest of them, or else the nearest leaf of the tree: the top's store reads
# through a multiplexer into registers 840 to 1,020 um from the SRAMs, and the earliest of their
# leaves had put one SRAM 1,100 um from its leaf driver, with 0.38 ns of slew at its clock pins.
proc hang_sram_clocks {srams {through "sg13g2_buf*"} {depth_limit 4} {reach ""}} {
  set ::leaves [tree_leaves]
  set moved_sinks 0
  foreach sram $srams {
    set registers [capture_registers $sram $through $depth_limit]
    lassign [[$sram findITerm A_CLK] getAvgXY] valid pin_x pin_y
    set leaf ""
    set earliest ""
    set nearest ""
    set nearest_distance ""
    foreach register $registers {
      set clock [clock_iterm $register]
      if {$clock eq "" || [$clock getNet] eq "NULL"} continue
      set net [$clock getNet]
      if {![dict exists $::leaves $net]} continue
      lassign [[driver_of $net] getAvgXY] valid driver_x driver_y
      set distance [ord::dbu_to_microns [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
      }
      if {$reach ne "" && $distance > $reach} continue
      set arrival [late_arrival $clock]
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
        set leaf $net
      }
    }
    # With no capture register's leaf within reach, the SRAM takes the earliest leaf of the same
    # tree within reach (the nearest leaf of the tree if none is), and follow_sram_clocks then
    # moves the capture registers clocked ahead of it. The nearest leaf alone had clocked the
    # SRAMs so late that their capture registers moved to leaves at 5.19 ns (5.1 allowed).
    if {$leaf eq "" && $reach ne "" && $nearest ne ""} {
      set root [dict get $::leaf_roots $nearest]
      dict for {candidate arrival} $::leaves {
        if {[dict get $::leaf_roots $candidate] ne $root} continue
        lassign [[driver_of $candidate] getAvgXY] valid driver_x driver_y
        set distance [ord::dbu_to_microns [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]]
        if {$distance < $nearest_distance} {
          set nearest $candidate
          set nearest_distance $distance
        }
        if {$distance <= $reach && ($earliest eq "" || $arrival < $earliest)} {
          set earliest $arrival
          set leaf $candidate
        }
      }
      if {$leaf eq ""} {
        set leaf $nearest
      }
    }
    if {$leaf eq ""} {
      set example ""
      if {[llength $registers] > 0} {
        set clock [clock_iterm [lindex $registers 0]]
        set example " ([[lindex $registers 0] getName] on [[$clock getNet] getName])"
      }
      error "no capture register on a tree leaf for [$sram getName]: [llength $registers] found$example"
    }
    set captures [dict create]
    foreach register $registers {
      dict set captures $register 1
    }

    set excess [expr {[sink_count $leaf] + [llength $::sram_clock_pins] - $::leaf_fanout}]
    set sinks {}
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend sinks [list [dict exists $captures [$iterm getInst]] $iterm]
    }
    foreach entry [lrange [lsort -integer -index 0 $sinks] 0 [expr {$excess - 1}]] {
      lassign $entry is_capture iterm
      set floor [expr {$is_capture ? [output_arrival $leaf] : -1.0}]
      move_sink $iterm $leaf $floor
      incr moved_sinks
    }
    foreach pin $::sram_clock_pins {
      [$sram findITerm $pin] connect $leaf
    }
    lassign [[driver_of $leaf] getAvgXY] valid driver_x driver_y
    puts [format "%s on %s with %d capture registers, %d sinks, driver %.0f um from A_CLK" \
      [$sram getName] [$leaf getName] [llength $registers] [sink_count $leaf] \
      [ord::dbu_to_microns [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]]]
  }
  puts "sinks moved for room $moved_sinks"
}

# The SRAM's pins slow its leaf, so capture registers on the other leaves can now be clocked
# ahead of it. Each of those moves to the nearest leaf with room that is no earlier. A margin
# of 10 ps covers the legalisation and repair that follow.
proc follow_sram_clocks {srams {through "sg13g2_buf*"} {depth_limit 4}} {
  dict for {net arrival} $::leaves {
    dict set ::leaves $net [output_arrival $net]
  }
  set moved_captures 0
  foreach sram $srams {
    set sram_leaf [[$sram findITerm A_CLK] getNet]
    set sram_arrival [late_arrival [$sram findITerm A_CLK]]
    foreach register [capture_registers $sram $through $depth_limit] {
      set iterm [clock_iterm $register]
      if {[late_arrival $iterm] >= $sram_arrival + 10e-12} continue
      move_sink $iterm $sram_leaf [expr {[output_arrival $sram_leaf] + 10e-12}]
      incr moved_captures
    }
  }
  puts "capture registers moved behind their SRAM $moved_captures"
}
