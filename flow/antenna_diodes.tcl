# DIODES AT MACRO PINS
# check_antennas sees neither the metal nor the gates inside a macro, and in the GDS a driver or
# diode counts only from the metal that joins it to the gate. Each level puts a diode beside its
# own side of every macro pin, for a short route to it on the low metals:
#   slice  each port pin, each gate that an input port drives, each SRAM input
#   top    each slice input pin, each top gate that a slice output drives, each SRAM input
# SRAM inputs driven by a tie cell are left out, since the tie cell beside the pin is a diffusion
# of its own. Legalization puts a diode beyond the SRAM halo or the core margin, commonly 10 to
# 20 um from its pin, so a pin with a diode of its net within 30 um gets no other. The ECO passes
# run this again for the loads that their buffers moved.
proc diode_beside {net x y} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 30]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    set box [$inst getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2 - $x}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2 - $y}]
    if {abs($dx) <= $reach && abs($dy) <= $reach} {
      return 0
    }
  }

  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set index [incr ::macro_pin_diode_index]
  while {[$block findInst macro_pin_diode_$index] ne "NULL"} {
    set index [incr ::macro_pin_diode_index]
  }
  set diode [odb::dbInst_create $block $master macro_pin_diode_$index]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  return 1
}

proc guarded_net {net} {
  expr {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}}
}

proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc guard_gate {iterm} {
  if {![$iterm isInputSignal]} {
    return 0
  }
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
    return 0
  }
  lassign [$iterm getAvgXY] valid x y
  diode_beside [$iterm getNet] $x $y
}

proc guard_macro_pins {level} {
  set block [ord::get_db_block]
  set added 0

  # PORTS OR SLICE PINS
  if {$level eq "slice"} {
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {![guarded_net $net]} continue
      lassign [$bterm getFirstPinLocation] valid x y
      incr added [diode_beside $net $x $y]
      if {[$bterm getIoType] ne "INPUT"} continue
      foreach iterm [$net getITerms] {
        incr added [guard_gate $iterm]
      }
    }
  } else {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "rib_slice"} continue
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {![guarded_net $net] || [$net getSigType] ne "SIGNAL"} continue
        if {[$pin isInputSignal]} {
          lassign [$pin getAvgXY] valid x y
          incr added [diode_beside $net $x $y]
          continue
        }
        foreach iterm [$net getITerms] {
          if {[[[$iterm getInst] getMaster] getName] eq "rib_slice"} continue
          incr added [guard_gate $iterm]
        }
      }
    }
  }

  # SRAM INPUTS
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {![$pin isInputSignal] || ![guarded_net $net] || [tie_driven $net]} continue
      lassign [$pin getAvgXY] valid x y
      incr added [diode_beside $net $x $y]
    }
  }
  puts "macro pin diodes added: $added"
  return $added
}
