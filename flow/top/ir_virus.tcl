proc fail {message} {
  puts "IR VIRUS rib_top FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# SETTINGS
set odb_file [setting VIRUS_TOP_ODB build/rib_top/final.odb]
set spef_file [setting VIRUS_TOP_SPEF build/rib_top/final.spef]
set vcd_file [setting VIRUS_VCD build/virus/activity/virus.vcd]
set scope [setting VIRUS_SCOPE rib_virus_dump/bench/dut]
set slice_views [setting VIRUS_SLICE_VIEWS build/rib_slice/views]
set slice_results [setting VIRUS_SLICE_RESULTS build/virus/rib_slice/slices.txt]
set tap_file [setting VIRUS_TAPS signoff/rib_top.toml]
set work [setting VIRUS_WORK build/virus/rib_top]
set case_file [setting VIRUS_CASE ""]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set store_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
set supply 1.2
set scale 1.25
set limit_pct 2.0
set tap_size 10.0
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

set inputs [list $odb_file $vcd_file $slice_results $tap_file $store_lib $slice_views/rib_slice_typ.lib \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
if {$spef_file ne "placement"} {
  lappend inputs $spef_file
}
foreach input $inputs {
  if {![file exists $input]} {
    fail "$input not found"
  }
}
file mkdir $work

# SLICE RESULTS
# Power and internal drop of each slice, at the virus power, from the slice's own run
set file [open $slice_results r]
foreach line [split [read $file] \n] {
  if {[regexp {^(u_slice\d) (power_w|VDD_drop_v|VSS_drop_v) (\S+)$} $line - slice key value]
      && [string is double -strict $value]} {
    set slice_figure($slice,$key) $value
  }
}
close $file
foreach slice $slices {
  foreach key {power_w VDD_drop_v VSS_drop_v} {
    if {![info exists slice_figure($slice,$key)]} {
      fail "no $key for $slice in $slice_results"
    }
  }
}

# TAPS
# Feed points as layer, x and y in um, one list per rail, each taken as a 10 um square source.
set file [open $tap_file r]
set text [read $file]
close $file
foreach net {VDD VSS} {
  if {![regexp -line "^sources\\.$net = (.*)$" $text - list]} {
    fail "no sources.$net in $tap_file"
  }
  set taps($net) {}
  foreach {- layer x y} [regexp -all -inline {\["(\w+)",\s*([0-9.]+),\s*([0-9.]+)\]} $list] {
    if {$layer ne "TopMetal2"} {
      fail "tap of $net on $layer, not on TopMetal2"
    }
    lappend taps($net) [list $x $y]
  }
  if {![llength $taps($net)]} {
    fail "no taps parsed for $net from $tap_file"
  }
}

# DATABASE AND VIEWS
read_db $odb_file
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $store_lib
read_liberty $slice_views/rib_slice_typ.lib
set ::clock_tree_built 1
read_sdc constraints/rib_top.func.sdc
set block [ord::get_db_block]

if {$case_file ne ""} {
  if {![file exists $case_file]} {
    fail "case $case_file not found"
  }
  puts "applying $case_file"
  source $case_file
}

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

# ACTIVITY
set signal_pins [llength [$block getBTerms]]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
}
tee -variable vcd_log -quiet [list read_vcd -scope $scope $vcd_file]
if {![regexp {Annotated (\d+) pin activities} $vcd_log - annotated]} {
  fail "no annotation count from read_vcd"
}
set coverage [expr {100.0 * $annotated / $signal_pins}]
puts [format "activity: %d of %d pins annotated (%.1f%%)" $annotated $signal_pins $coverage]
if {$coverage < 95.0} {
  fail "activity covers only [format %.1f $coverage]% of the pins"
}

# POWER
# The slices' Liberty views carry no power, so the grid solver would give them none. Each slice
# gets its own run's power instead, which the solver spreads over its TopMetal1 supply pins.
tee -variable power_log -quiet {report_power -digits 4}
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_log - internal switching leakage total]} {
  fail "no total in report_power"
}
puts $power_log
set slices_w 0.0
foreach slice $slices {
  set inst [$block findInst $slice]
  if {$inst eq "NULL"} {
    fail "$slice not in $odb_file"
  }
  set_pdnsim_inst_power -inst $slice -power $slice_figure($slice,power_w)
  set slices_w [expr {$slices_w + $slice_figure($slice,power_w)}]
  puts [format "power %s: %.1f mW from the slice run" $slice [expr {1e3 * $slice_figure($slice,power_w)}]]
}
puts [format "power rib_top: %.1f mW in the top's cells and store SRAMs, %.1f mW in the slices, %.1f mW in all" \
  [expr {1e3 * $total}] [expr {1e3 * $slices_w}] [expr {1e3 * ($total + $slices_w)}]]

# DROP
# Solved at the virus power and scaled to 1.25 times it afterwards, since every node's drop is
# proportional to the load currents of the linear grid.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  puts "taps $net: [llength $taps($net)] at [join $taps($net) {, }] um"
  set vsrc [open $work/$net.vsrc w]
  foreach tap $taps($net) {
    puts $vsrc "[lindex $tap 0], [lindex $tap 1], $tap_size, $voltage"
  }
  close $vsrc
  tee -variable grid_log -quiet [list analyze_power_grid -net $net -vsrc $work/$net.vsrc -voltage_file $work/$net.csv]
  if {![regexp {Worstcase IR drop:\s+(\S+) V} $grid_log - drop_v]
      || ![regexp {Total power\s+:\s+(\S+) W} $grid_log - grid_power]} {
    fail "no worst drop for $net in the grid report"
  }
  set drop_mv($net) [expr {1e3 * $drop_v}]
  puts [format "grid %s: %.3g mV at %.4g mW" $net $drop_mv($net) [expr {$grid_power * 1e3}]]
}

# HOT SPOTS AND REPORTS
# The three worst separate peaks of each rail's drop, with the loads within 50 um of each and the
# grid around it, go to a report per rail with a picture of the drop map.
source flow/ir_map.tcl
set reports [setting VIRUS_REPORTS $work]
file mkdir $reports
set area [$block getDieArea]
set die [lmap value [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] {ord::dbu_to_microns $value}]
set reach 50.0
set unloaded {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}
ir_powers $block powers
foreach slice $slices {
  set powers($slice) $slice_figure($slice,power_w)
}
set top_w [expr {$total + $slices_w}]

set status 0
foreach net {VDD VSS} {
  set file [open $work/$net.csv r]
  gets $file
  set cells {}
  set points {}
  array unset macro_drop
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance - - x y voltage
    set drop [expr {1e3 * $scale * ($net eq "VDD" ? $supply - $voltage : $voltage)}]
    set inst [$block findInst $instance]
    set type [[$inst getMaster] getType]
    if {$type eq "BLOCK"} {
      if {![info exists macro_drop($instance)] || $drop > $macro_drop($instance)} {
        set macro_drop($instance) $drop
      }
      continue
    }
    lappend points [list $drop $x $y]
    if {$type ni $unloaded} {
      lappend cells [list $drop $instance $x $y]
    }
  }
  close $file
  if {![llength $cells]} {
    fail "no cell voltages in $work/$net.csv"
  }
  foreach slice $slices {
    if {![info exists macro_drop($slice)]} {
      fail "no voltage at the $net pin of $slice"
    }
    set pin_drop($slice,$net) [expr {$macro_drop($slice) / $scale}]
  }

  # The solver prints its worst drop to three figures, so the worst cell of the voltage file can
  # lie just above it, and the larger of the two is taken.
  set spots [ir_hot_spots $cells 200.0 3]
  set scaled_mv [expr {max($scale * $drop_mv($net), [lindex $spots 0 0])}]
  set pct [expr {$scaled_mv / ($supply * 10)}]
  set verdict [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set status 1
  }
  set lines {}
  lappend lines [format "rib_top %s at 1.25 times the virus power (%.1f mW at 1.0x, %.1f mW at 1.25x)" $net \
    [expr {1e3 * $top_w}] [expr {1e3 * $scale * $top_w}]]
  lappend lines [format "worst drop %.2f mV, %.3f%% of %.2f V (solver and voltage file)" $scaled_mv $pct $supply]
  lassign [lindex $spots 0] worst_mv worst_cell worst_x worst_y
  lappend lines [format "worst cell %.2f mV at (%.1f, %.1f) um, %s" $worst_mv $worst_x $worst_y [string map {\\ {}} $worst_cell]]
  lappend lines "limit 2% per rail through both levels, of which the top's share is 1.25% (1.0% at the virus power)"
  lappend lines "taps: [join [lmap tap $taps($net) {format (%.1f,%.1f) {*}$tap}] { }] um on TopMetal2"
  lappend lines ""

  set shapes [ir_grid_shapes $block $net]
  set index 0
  foreach spot $spots {
    lassign $spot drop instance x y
    set nearest {}
    foreach tap $taps($net) {
      set distance [expr {hypot([lindex $tap 0] - $x, [lindex $tap 1] - $y)}]
      if {![llength $nearest] || $distance < [lindex $nearest 0]} {
        set nearest [list $distance {*}$tap]
      }
    }
    set grid_lines [ir_grid_near $shapes $spot {TopMetal1 TopMetal2 TopMetal1-TopMetal2 Metal5-TopMetal1} $reach]
    lappend grid_lines [format "nearest tap (%.1f, %.1f) um, %.0f um away" {*}[lrange $nearest 1 2] [lindex $nearest 0]]
    set loads [ir_loads $block $spot $reach powers]
    set spot_lines [ir_spot_lines [incr index] $spot $supply $scale $loads $grid_lines]
    lappend lines {*}$spot_lines ""
    set master [[[$block findInst $instance] getMaster] getName]
    puts [format "hot spot %s: %.2f mV at 1.25x, (%.0f, %.0f) um, %s (%s), %d loads within 50 um, %.0f um from the nearest tap" \
      $net $drop $x $y [string map {\\ {}} $instance] $master [llength $loads] [lindex $nearest 0]]
  }

  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      set name [$inst getName]
      lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] \
        [expr {[info exists macro_drop($name)] ? $macro_drop($name) : ""}]]
    }
  }
  ir_picture $reports/rib_top_$net.png $points $boxes $taps($net) $spots $die $scaled_mv "rib_top $net"
  lappend lines "picture $reports/rib_top_$net.png: worst drop of the cells in each pixel, slices and SRAMs in the colour of their supply pins, taps as white squares, hot spots numbered, scale 0 to [format %.2f $scaled_mv] mV"

  puts [format "IR VIRUS rib_top %s drop %.2f %.3f%% limit 2%% %s" $net $scaled_mv $pct $verdict]
  lappend lines "" [format "IR VIRUS rib_top %s drop %.2f %.3f%% limit 2%% %s" $net $scaled_mv $pct $verdict]

  # STACKED, SLICES AS BLOCKS
  # The drops of the two levels add for the cells inside a slice. With the slices as blocks, the
  # solver joins all supply pin shapes of a slice to one node through 1 mOhm each, so the top's
  # figure for a slice is that node's drop. These sums, and the top's worst node with the worst
  # slice's own drop, are kept beside the flat solve below.
  set inside 0.0
  foreach slice $slices {
    set sum [expr {$scale * ($pin_drop($slice,$net) + 1e3 * $slice_figure($slice,${net}_drop_v))}]
    set line [format "stacked %s %s: %.2f mV at its pins and %.2f mV inside, %.2f mV at 1.25x" $net $slice \
      [expr {$scale * $pin_drop($slice,$net)}] [expr {$scale * 1e3 * $slice_figure($slice,${net}_drop_v)}] $sum]
    puts $line
    lappend lines $line
    set pin_sum($slice,$net) $sum
    set inside [expr {max($inside, $scale * 1e3 * $slice_figure($slice,${net}_drop_v))}]
  }
  set top_mv($net) $scaled_mv
  set inside_mv($net) $inside
  set bound_mv($net) [expr {$scaled_mv + $inside}]
  lappend lines [format "stacked %s bound: %.2f mV at the top's worst node and %.2f mV in the worst slice, %.2f mV at 1.25x" \
    $net $scaled_mv $inside $bound_mv($net)]
  set report_lines($net) $lines
}

# FLAT SOLVE
# Each slice's grid and loaded cells, as the slice's run wrote them, take the place of its supply
# pins, and both rails are solved again through both levels at once. The slice's shapes follow
# its orientation. Its vias are centred on their origin, so a mirrored via is the same via.
set flat_dir [file dirname $slice_results]
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
foreach input [list $flat_dir/flat_grid.txt $sram_lef] {
  if {![file exists $input]} {
    fail "$input not found"
  }
}
read_lef $sram_lef
set tech [ord::get_db_tech]
set file [open $flat_dir/flat_grid.txt r]
set grid [split [string trim [read $file]] \n]
close $file
foreach line $grid {
  if {[lindex $line 0] ne "via_rule"} {
    continue
  }
  lassign $line - name bottom cut top x_cut y_cut x_spacing y_spacing rows columns \
    x_bottom y_bottom x_top y_top x_origin y_origin x_top_offset y_top_offset x_bottom_offset y_bottom_offset
  if {$x_origin || $y_origin || $x_top_offset || $y_top_offset || $x_bottom_offset || $y_bottom_offset} {
    fail "slice via $name is not centred on its origin"
  }
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer $bottom]
  $params setCutLayer [$tech findLayer $cut]
  $params setTopLayer [$tech findLayer $top]
  $params setXCutSize $x_cut
  $params setYCutSize $y_cut
  $params setXCutSpacing $x_spacing
  $params setYCutSpacing $y_spacing
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  $params setXBottomEnclosure $x_bottom
  $params setYBottomEnclosure $y_bottom
  $params setXTopEnclosure $x_top
  $params setYTopEnclosure $y_top
  $params setXOrigin $x_origin
  $params setYOrigin $y_origin
  $params setXTopOffset $x_top_offset
  $params setYTopOffset $y_top_offset
  $params setXBottomOffset $x_bottom_offset
  $params setYBottomOffset $y_bottom_offset
  set flat_via($name) [odb::dbVia_create $block flat_$name]
  $flat_via($name) setViaParams $params
}

# Orientations as mirror flags in x and y
array set flips {R0 {0 0} MY {1 0} MX {0 1} R180 {1 1}}
array set orientation {{0 0} R0 {1 0} MY {0 1} MX {1 1} R180}
proc slice_box {frame x0 y0 x1 y1} {
  lassign $frame left bottom width height flip_x flip_y
  set xs [lmap x [list $x0 $x1] {expr {$flip_x ? $left + $width - $x : $left + $x}}]
  set ys [lmap y [list $y0 $y1] {expr {$flip_y ? $bottom + $height - $y : $bottom + $y}}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set flat_w 0.0
foreach slice $slices {
  set inst [$block findInst $slice]
  set box [$inst getBBox]
  if {![info exists flips([$inst getOrient])]} {
    fail "$slice in orientation [$inst getOrient]"
  }
  set frame [list [$box xMin] [$box yMin] [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}] \
    {*}$flips([$inst getOrient])]
  foreach net {VDD VSS} {
    set pins($net) {}
    foreach geometry [[$inst findITerm $net] getGeometries] {
      lassign $geometry layer rect
      lappend pins($net) [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    [$inst findITerm $net] disconnect
    set swire($net) [odb::dbSWire_create [$block findNet $net] ROUTED]
    set placed($net) {}
  }
  set_pdnsim_inst_power -inst $slice -power 0.0

  foreach line $grid {
    switch [lindex $line 0] {
      wire {
        lassign $line - net layer x0 y0 x1 y1 shape
        set rect [slice_box $frame $x0 $y0 $x1 $y1]
        odb::dbSBox_create $swire($net) [$tech findLayer $layer] {*}$rect $shape
        lappend placed($net) [list $layer {*}$rect]
      }
      via {
        lassign $line - net name x y
        odb::dbSBox_create $swire($net) $flat_via($name) {*}[lrange [slice_box $frame $x $y $x $y] 0 1] STRIPE
      }
    }
  }

  # Every supply pin shape of the slice, as the top's database places it, must lie on a placed
  # wire of its own net and layer, which proves the orientation.
  foreach net {VDD VSS} {
    if {![llength $pins($net)]} {
      fail "no $net pin shapes on $slice"
    }
    foreach pin $pins($net) {
      lassign $pin layer x0 y0 x1 y1
      set covered 0
      foreach wire $placed($net) {
        lassign $wire wire_layer a0 b0 a1 b1
        if {$wire_layer eq $layer && $a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        fail "$net pin shape $pin of $slice is on no placed wire of the slice's grid"
      }
    }
  }

  set file [open $flat_dir/${slice}_cells.txt r]
  set count 0
  foreach line [split [string trim [read $file]] \n] {
    lassign $line name master_name orient x y power
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL" || ![info exists flips($orient)]} {
      fail "$name of $slice: no master $master_name or orientation $orient"
    }
    set cell [odb::dbInst_create $block $master flat_${slice}_[incr count]]
    lassign $flips($orient) flip_x flip_y
    $cell setOrient $orientation([list [expr {$flip_x ^ [lindex $frame 4]}] [expr {$flip_y ^ [lindex $frame 5]}]])
    $cell setLocation {*}[lrange [slice_box $frame $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]] 0 1]
    $cell setPlacementStatus PLACED
    foreach iterm [$cell getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin in {VDD VDD! VDDARRAY!}} {
        $iterm connect $vdd
      } elseif {$pin in {VSS VSS!}} {
        $iterm connect $vss
      }
    }
    set_pdnsim_inst_power -inst [$cell getName] -power $power
    set flat_cell([$cell getName]) [list $slice $name]
    set flat_w [expr {$flat_w + $power}]
  }
  close $file
  puts [format "flat %s: %d cells" $slice $count]
}
puts [format "power flat: %.1f mW in the slices' cells, %.1f mW in all" [expr {1e3 * $flat_w}] [expr {1e3 * ($total + $flat_w)}]]

foreach net {VDD VSS} {
  tee -variable grid_log -quiet [list analyze_power_grid -net $net -vsrc $work/$net.vsrc -voltage_file $work/flat_$net.csv]
  if {![regexp {Worstcase IR drop:\s+(\S+) V} $grid_log - drop_v]} {
    fail "no worst drop for $net in the flat grid report"
  }
  set file [open $work/flat_$net.csv r]
  gets $file
  set points {}
  set slice_cells {}
  array unset flat_worst
  array unset flat_macro
  array unset seen
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance - - x y voltage
    set drop [expr {1e3 * $scale * ($net eq "VDD" ? $supply - $voltage : $voltage)}]
    lappend points [list $drop $x $y]
    if {[[[$block findInst $instance] getMaster] getType] eq "BLOCK"} {
      if {![info exists flat_macro($instance)] || $drop > $flat_macro($instance)} {
        set flat_macro($instance) $drop
      }
    }
    if {[info exists flat_cell($instance)]} {
      lassign $flat_cell($instance) slice name
      set seen($instance) 1
      lappend slice_cells [list $drop $name $x $y]
      if {![info exists flat_worst($slice)] || $drop > [lindex $flat_worst($slice) 0]} {
        set flat_worst($slice) [list $drop $name $x $y]
      }
    } elseif {![info exists flat_worst(top)] || $drop > [lindex $flat_worst(top) 0]} {
      set flat_worst(top) [list $drop [string map {\\ {}} $instance] $x $y]
    }
  }
  close $file
  if {[array size seen] != [array size flat_cell]} {
    fail "[expr {[array size flat_cell] - [array size seen]}] placed slice cells without a $net voltage in the flat solve"
  }

  set lines $report_lines($net)
  set worst {0.0}
  foreach place [concat $slices top] {
    if {![info exists flat_worst($place)]} {
      fail "no cell of $place in $work/flat_$net.csv"
    }
    lassign $flat_worst($place) drop name x y
    set line [format "flat %s %s: %.2f mV, %.3f%% at (%.1f, %.1f) um, %s" $net $place $drop [expr {$drop / ($supply * 10)}] \
      $x $y [string map {\\ {}} $name]]
    puts $line
    lappend lines $line
    if {$place ne "top" && $drop > [lindex $worst 0]} {
      set worst [list $drop $place]
    }
  }
  foreach slice $slices {
    set flat_worst_of($net,$slice) $flat_worst($slice)
  }
  set flat_mv($net) [lindex $worst 0]
  set flat_slice($net) [lindex $worst 1]
  set pct [expr {$flat_mv($net) / ($supply * 10)}]
  set flat_verdict($net) [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}]
  if {$flat_verdict($net) eq "FAIL"} {
    set status 1
  }
  set line [format "IR VIRUS rib_top+rib_slice %s drop %.2f %.3f%% limit 2%% %s" $net $flat_mv($net) $pct $flat_verdict($net)]
  puts $line
  lappend lines $line

  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      set name [$inst getName]
      lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] \
        [expr {[info exists flat_macro($name)] ? $flat_macro($name) : ""}]]
    }
  }
  set spots [ir_hot_spots $slice_cells 200.0 3]
  set scale_mv [expr {max($flat_mv($net), [lindex $flat_worst(top) 0])}]
  ir_picture $reports/stacked_$net.png $points $boxes $taps($net) $spots $die $scale_mv "stacked $net"
  lappend lines "picture $reports/stacked_$net.png: the flat solve, every cell of both levels, SRAMs in the colour of their supply pins, taps as white squares, the worst three peaks inside the slices numbered, scale 0 to [format %.2f $scale_mv] mV"
  set file [open $reports/rib_top_$net.txt w]
  puts $file [join $lines \n]
  close $file
}

# STACKED REPORT
set file [open $reports/stacked.txt w]
puts $file "Stacked static drop at 1.25 times the virus power ([format %.1f [expr {1e3 * $scale * $top_w}]] mW), against 2% of $supply V per rail"
puts $file "The 2% is shared as 1.25% for the top, from the taps to the slices' supply pins, and 0.75% for the"
puts $file "slice, from its pins to its cells (1.0% and 0.6% at the virus power). The stacked figure is the"
puts $file "worst slice cell of the flat solve, in which every slice's grid and cells stand in the top."
puts $file ""
puts $file [format "%-4s %-28s %8s %8s %7s %6s" rail figure mV % share used]
foreach net {VDD VSS} {
  foreach {figure mv share} [list "rib_top, worst node" $top_mv($net) 1.25 "rib_slice, worst of four" $inside_mv($net) 0.75 \
      "stacked, flat solve" $flat_mv($net) 2.0 "stacked, sum of the two" $bound_mv($net) 2.0] {
    set pct [expr {$mv / ($supply * 10)}]
    puts $file [format "%-4s %-28s %8.2f %7.3f%% %6.2f%% %5.0f%%%s" $net $figure $mv $pct $share [expr {100.0 * $pct / $share}] \
      [expr {$figure eq "stacked, flat solve" ? "  $flat_verdict($net) ($flat_slice($net))" : ""}]]
  }
}
puts $file ""
puts $file "Per slice at 1.25x: the top's drop at the slice's one supply node with the slice's own worst"
puts $file "drop added, against the worst cell of the slice in the flat solve (mV)"
puts $file [format "%-4s %-9s %10s %10s" rail slice "pin + own" flat]
foreach net {VDD VSS} {
  foreach slice $slices {
    puts $file [format "%-4s %-9s %10.2f %10.2f" $net $slice $pin_sum($slice,$net) [lindex $flat_worst_of($net,$slice) 0]]
  }
}
close $file
exit $status
