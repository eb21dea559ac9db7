proc fail {message} {
  puts "IR VIRUS rib_slice FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# SETTINGS
set odb_file [setting VIRUS_SLICE_ODB build/rib_slice/final.odb]
set spef_file [setting VIRUS_SLICE_SPEF build/rib_slice/final.spef]
set vcd_file [setting VIRUS_VCD build/virus/activity/virus.vcd]
set scope [setting VIRUS_SCOPE rib_virus_dump/bench/dut]
set work [setting VIRUS_WORK build/virus/rib_slice]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
set supply 1.2
set scale 1.25
set limit_pct 2.0
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

set inputs [list $odb_file $vcd_file $sram_lib $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
if {$spef_file ne "placement"} {
  lappend inputs $spef_file
}
foreach input $inputs {
  if {![file exists $input]} {
    fail "$input not found"
  }
}
file mkdir $work

# DATABASE AND VIEWS
read_db $odb_file
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_lib
set ::clock_tree_built 1
read_sdc constraints/rib_slice.func.sdc
set block [ord::get_db_block]

# DUMP NAMES
# Where a slash is part of a cell's name and no hierarchy divider, the database escapes it, but
# the dump has it plain, and read_vcd would take it for a divider. The dump's header is copied
# with the database's names for those cells.
set renames [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first "\\/" $name] >= 0} {
    dict set renames [string map {\\ {}} $name] [string map {\\[ [ \\] ]} $name]
  }
}
if {[dict size $renames]} {
  set input [open $vcd_file r]
  set output [open $work/virus.vcd w]
  while {[gets $input line] >= 0} {
    if {[regexp {^(\s*\$scope module )(\S+)( \$end)$} $line - head name tail] && [dict exists $renames $name]} {
      set line $head[dict get $renames $name]$tail
    }
    puts $output $line
    if {[string match {$enddefinitions*} $line]} {
      break
    }
  }
  fcopy $input $output
  close $input
  close $output
  set vcd_file $work/virus.vcd
  puts "dump names: [dict size $renames] cells with a slash in their name"
}

# PARASITICS
# A database before routing takes the placement estimate.
if {$spef_file eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: placement estimate of $odb_file"
} else {
  read_spef $spef_file
  puts "parasitics: $spef_file"
}

# Pins that the activity must reach
set signal_pins [llength [$block getBTerms]]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
}

# GRID RESISTANCES
# The flow's databases keep the signal-wire correlation of setRC.tcl as their layer resistances
# (Metal1 1.37 ohm per square, vias 2 ohm), and the grid solver would take those. The estimator's
# values are cleared and every layer gets the kit's own resistance from its technology LEF.
set tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
if {![file exists $tech_lef]} {
  fail "$tech_lef not found"
}
set file [open $tech_lef r]
set layer ""
set kit_resistance [dict create]
foreach line [split [read $file] \n] {
  if {[regexp {^LAYER (\S+)} $line - name]} {
    set layer $name
  } elseif {[regexp {^END (\S+)} $line - name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE (RPERSQ )?([0-9.]+) ;} $line - - value]} {
    dict set kit_resistance $layer $value
  }
}
close $file
set grid_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
foreach name $grid_layers {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || ![dict exists $kit_resistance $name]} {
    fail "no resistance of $name in $tech_lef"
  }
  if {[$layer getType] eq "CUT"} {
    set_layer_rc -via $name -resistance 0
  } else {
    set_layer_rc -layer $name -resistance 0 -capacitance 0
  }
  $layer setResistance [dict get $kit_resistance $name]
}
puts "grid resistances: [join [lmap name $grid_layers {format {%s %s} $name [dict get $kit_resistance $name]}] {, }] (ohm per square or cut)"

source flow/ir_map.tcl

# POWER AND DROP OF EACH SLICE
# Every slice of the top is taken with its own activity, since the drain and the crossbar do
# not load the four alike. The drop is solved at the virus power and scaled to 1.25 times it
# afterwards: the grid is a linear network with fixed sources, so every node's drop is
# proportional to the load currents.
set results [open $work/slices.txt w]
array set worst {VDD {0.0 none} VSS {0.0 none}}
foreach slice $slices {
  tee -variable vcd_log -quiet [list read_vcd -scope $scope/$slice $vcd_file]
  if {![regexp {Annotated (\d+) pin activities} $vcd_log - annotated]} {
    fail "no annotation count from read_vcd for $slice"
  }
  set coverage [expr {100.0 * $annotated / $signal_pins}]
  puts [format "activity %s: %d of %d pins annotated (%.1f%%)" $slice $annotated $signal_pins $coverage]
  if {$coverage < 95.0} {
    fail "activity of $slice covers only [format %.1f $coverage]% of the pins"
  }
  puts $results "$slice pins_annotated $annotated $signal_pins"

  tee -variable power_log -quiet {report_power -digits 4}
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_log - internal switching leakage total]} {
    fail "no total in report_power for $slice"
  }
  puts [format "power %s: %.1f mW (internal %.1f, switching %.2f, leakage %.4f)" $slice \
    [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
  puts $results "$slice power_w $total"
  set slice_power($slice) $total
  ir_powers $block powers_$slice
  if {$slice eq [lindex $slices 0]} {
    puts $power_log
  }

  foreach net {VDD VSS} {
    set voltage_file $work/${slice}_$net.csv
    tee -variable grid_log -quiet [list analyze_power_grid -net $net -voltage_file $voltage_file]
    if {![regexp {Worstcase IR drop:\s+(\S+) V} $grid_log - drop_v]
        || ![regexp {Total power\s+:\s+(\S+) W} $grid_log - grid_power]} {
      fail "no worst drop for $net of $slice in the grid report"
    }
    set drop_mv [expr {1e3 * $drop_v}]
    puts [format "grid %s %s: %.3g mV at %.3g mW" $slice $net $drop_mv [expr {$grid_power * 1e3}]]
    puts $results "$slice ${net}_drop_v $drop_v"
    set slice_drop($slice,$net) $drop_v
    if {$drop_mv > [lindex $worst($net) 0]} {
      set worst($net) [list $drop_mv $slice]
    }
  }
}
close $results

# SLICES FOR THE FLAT SOLVE
# The top solves the two levels together once with every slice's grid and loaded cells in place
# of its supply pins. It takes the grid's vias, wires and via placements from here, and each
# slice's cells with their power, in the slice's own coordinates.
set file [open $work/flat_grid.txt w]
foreach via [$block getVias] {
  set params [$via getViaParams]
  puts $file [list via_rule [$via getName] [[$params getBottomLayer] getName] [[$params getCutLayer] getName] \
    [[$params getTopLayer] getName] [$params getXCutSize] [$params getYCutSize] [$params getXCutSpacing] \
    [$params getYCutSpacing] [$params getNumCutRows] [$params getNumCutCols] [$params getXBottomEnclosure] \
    [$params getYBottomEnclosure] [$params getXTopEnclosure] [$params getYTopEnclosure] [$params getXOrigin] \
    [$params getYOrigin] [$params getXTopOffset] [$params getYTopOffset] [$params getXBottomOffset] \
    [$params getYBottomOffset]]
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        if {[$sbox getBlockVia] eq "NULL"} {
          fail "grid via of $net without a block via"
        }
        puts $file [list via $net [[$sbox getBlockVia] getName] {*}[$sbox getViaXY]]
      } else {
        puts $file [list wire $net [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] \
          [$sbox getWireShapeType]]
      }
    }
  }
}
close $file
set area [$block getDieArea]
if {[$area xMin] != 0 || [$area yMin] != 0} {
  fail "the slice's die does not start at the origin"
}
foreach slice $slices {
  set file [open $work/${slice}_cells.txt w]
  foreach inst [$block getInsts] {
    set power [set powers_${slice}([$inst getName])]
    if {$power > 0} {
      set box [$inst getBBox]
      puts $file [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$box xMin] [$box yMin] $power]
    }
  }
  close $file
}

# HOT SPOTS AND REPORTS
# The three worst separate peaks of each rail's drop in the slice with the worst drop, with the
# loads within 50 um of each and the grid around it, go to a report per rail with a picture of
# the drop map. The slice is fed at its TopMetal1 supply pins, so the nearest TopMetal1 strap of
# the rail is its nearest source.
set reports [setting VIRUS_REPORTS $work]
file mkdir $reports
set area [$block getDieArea]
set die [lmap value [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] {ord::dbu_to_microns $value}]
set reach 50.0
set unloaded {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams $inst
  }
}

set status 0
foreach net {VDD VSS} {
  lassign $worst($net) drop_mv slice
  set file [open $work/${slice}_$net.csv r]
  gets $file
  set cells {}
  set points {}
  array unset macro_drop
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance - - x y voltage
    set drop [expr {1e3 * $scale * ($net eq "VDD" ? $supply - $voltage : $voltage)}]
    set type [[[$block findInst $instance] getMaster] getType]
    lappend points [list $drop $x $y]
    if {$type eq "BLOCK"} {
      if {![info exists macro_drop($instance)] || $drop > $macro_drop($instance)} {
        set macro_drop($instance) $drop
      }
    } elseif {$type ni $unloaded} {
      lappend cells [list $drop $instance $x $y]
    }
  }
  close $file
  if {![llength $cells]} {
    fail "no cell voltages in $work/${slice}_$net.csv"
  }

  # The solver prints its worst drop to three figures, so the worst cell of the voltage file can
  # lie just above it, and the larger of the two is taken.
  set spots [ir_hot_spots $cells 100.0 3]
  set scaled_mv [expr {max($scale * $drop_mv, [lindex $spots 0 0])}]
  set pct [expr {$scaled_mv / ($supply * 10)}]
  set verdict [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set status 1
  }
  set lines {}
  lappend lines [format "rib_slice %s at 1.25 times the virus power, worst of the four slices: %s (%.1f mW at 1.0x)" \
    $net $slice [expr {1e3 * $slice_power($slice)}]]
  lappend lines [format "worst drop %.2f mV, %.3f%% of %.2f V (solver and voltage file, from the slice's supply pins)" \
    $scaled_mv $pct $supply]
  lassign [lindex $spots 0] worst_mv worst_cell worst_x worst_y
  lappend lines [format "worst cell %.2f mV at (%.1f, %.1f) um, %s" $worst_mv $worst_x $worst_y [string map {\\ {}} $worst_cell]]
  lappend lines "limit 2% per rail through both levels, of which the slice's share is 0.75% (0.6% at the virus power)"
  foreach other $slices {
    lappend lines [format "  %s: %.2f mV at 1.25x, %.1f mW at 1.0x" $other \
      [expr {$scale * 1e3 * $slice_drop($other,$net)}] [expr {1e3 * $slice_power($other)}]]
  }
  lappend lines ""

  set shapes [ir_grid_shapes $block $net]
  set index 0
  foreach spot $spots {
    lassign $spot drop instance x y
    set grid_lines [ir_grid_near $shapes $spot {TopMetal1 Metal5 Metal5-TopMetal1 Metal4-Metal5 Metal1-Metal2} $reach]
    set loads [ir_loads $block $spot $reach powers_$slice]
    lappend lines {*}[ir_spot_lines [incr index] $spot $supply $scale $loads $grid_lines] ""
    set master [[[$block findInst $instance] getMaster] getName]
    puts [format "hot spot %s %s: %.2f mV at 1.25x, (%.0f, %.0f) um, %s (%s), %d loads within 50 um" $net $slice \
      $drop $x $y [string map {\\ {}} $instance] $master [llength $loads]]
  }

  set boxes {}
  foreach inst $srams {
    set box [$inst getBBox]
    set name [$inst getName]
    lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] \
      [expr {[info exists macro_drop($name)] ? $macro_drop($name) : ""}]]
  }
  ir_picture $reports/rib_slice_$net.png $points $boxes {} $spots $die $scaled_mv "rib_slice $net"
  lappend lines "picture $reports/rib_slice_$net.png: $slice, worst drop of the cells in each pixel, SRAMs in the colour of their supply pins, hot spots numbered, scale 0 to [format %.2f $scaled_mv] mV"

  set line [format "IR VIRUS rib_slice %s drop %.2f %.3f%% limit 2%% %s" $net $scaled_mv $pct $verdict]
  puts $line
  lappend lines "" $line
  set file [open $reports/rib_slice_$net.txt w]
  puts $file [join $lines \n]
  close $file
}
exit $status
