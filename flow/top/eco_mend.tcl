# MENDING PASS OF THE ROUTED TOP
# The last ECO stage: it reads the finishing pass's routed database (eco_finish.odb, with its
# SPEFs) and writes final.odb. It takes what the strict antenna check (make antenna-strict-top)
# and the final timing (make top-final-timing) found on the finishing pass's layout, and changes
# nothing else:
#   antennas  diodes beside the gates of the nets that the strict check flagged (ANTENNA GATES)
#   setup     one buffer at each slow output on the paths under 0.1 ns of setup slack (SLOW OUTPUTS)
# Every new cell goes into free row sites (flow/top/free_sites.tcl, with the search of FREE SITES
# below); where there are none near a listed gate, a few cells of a row move along it (ROOM).
# Only the nets of the new and moved cells are routed again.
set top_stage eco_finish
source flow/top/corners.tcl
read_spef -corner slow $build/eco_finish_slow.spef
read_spef -corner fast $build/eco_finish_fast.spef
# The functional and BIST modes' bound from scan_in (its file gives the proof), as in the
# closing and finishing passes.
read_sdc constraints/rib_top_scan_capture.sdc
set_thread_count 8
source flow/top/slices.tcl
source flow/top/free_sites.tcl
source flow/kit_rc.tcl

# FREE SITES
# free_find of flow/top/free_sites.tcl leaves out the cells outside its search window and then
# starts each row's free stretch at the row's own start, so the part of a row between its start
# and the window's first cell reads as free: on the finishing pass's database it returned sites
# under wire3631, macro_pin_diode_722 and u_regs.u_count_duplicate.events_q[3] for a diode beside
# u_regs.u_count_pushed.events_q[3] (reach 3, 10 and 30 um). The earlier passes ran with it, so
# some of their cells were put on occupied sites and moved by detailed_placement. This pass uses
# the search below, which starts each stretch at the window's edge and ends it there.
proc free_find {x y width reach} {
  global free_rows free_used free_ys
  set best {}
  set best_distance [expr {2 * $reach + 1}]
  foreach row_y $free_ys {
    if {$row_y < $y - $reach} continue
    if {$row_y > $y + $reach} break
    foreach row $free_rows($row_y) {
      lassign $row index x0 x1 site height orient
      set lo [expr {max($x0, $x - $reach - $width)}]
      set hi [expr {min($x1, $x + $reach + $width)}]
      if {$hi - $lo < $width} continue
      set used [lsort -integer -index 0 [lmap span $free_used($index) {
        if {[lindex $span 1] <= $lo || [lindex $span 0] >= $hi} continue
        set span
      }]]
      set start $lo
      foreach span [concat $used [list [list $hi $hi]]] {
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

report_parasitic_annotation
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# SLOW OUTPUTS
# On the finishing pass's layout, make top-final-timing read -0.072 ns at the slow corner (func
# and bist) from in_valid[3] to u_front.g_lane[3].u_ingress.in_ready, and +0.035 ns on lane 2's
# twin path. The slow stages there are one-drive gates at the head of long buffered wires: an
# o21ai_1 with a 0.54 ns slew and 0.50 ns of delay, and a nor4_2 with 0.52 ns and 0.45 ns (lane 3),
# and a nor4_2 with 0.55 ns (lane 2); the kit has no stronger o21ai, and the nor4_2 is the
# largest nor4. Each output with a slew above slew_limit on a path under slack_limit gets one
# sg13g2_buf_8 at its own place, which takes all its loads, as buffer_slow_stages does in the
# earlier passes (flow/eco_stages.tcl), here without a resizing round, so that no other cell
# changes. The drivers are chosen on the routed SPEF, before this session's global route
# replaces its parasitics with estimates.
proc slow_outputs {slack_limit slew_limit} {
  set drivers {}
  foreach path [find_timing_paths -path_delay max -slack_max $slack_limit -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      set slew [get_property $pin slew_max]
      set name [get_full_name $pin]
      if {$slew > $slew_limit && [lsearch -exact $drivers $name] < 0} {
        puts [format "slow output: %s (%s), slew %.3f ns, on a path to %s with %.3f ns" $name \
          [get_property [get_cells -of_objects $pin] ref_name] $slew \
          [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        lappend drivers $name
      }
    }
  }
  return $drivers
}

proc buffer_outputs {drivers} {
  set count 0
  foreach name $drivers {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name mend_stage_$count -net_name mend_stage_net_$count
    incr count
  }
  puts "slow output buffers: $count"
}

# ANTENNA GATES
# On the finishing pass's GDS the strict check found two gates over the limit of 200 (the
# technology LEF's), neither at a macro pin:
#   u_regs.u_count_pushed.events_q[3] SCD (net rx_data[172]), 222.4 from Metal4 up: the net's
#     Metal4 reaches the gate with no diffusion below Metal5; its driver and its diodes join it on
#     Metal5 only. The net also drives the slice input rx_data[25], whose diodes
#     (flow/antenna_diodes.tcl) lie 40 to 80 um from the pin.
#   _15388_ A (net net2788), 200.2 from Metal5 up, within the 220 that may stand.
# The gates were found by the markers' polygons (the SCD gate of the cell's layout) and their
# nets by the instance's pins there. Since the net is routed again, every gate input of each such
# net gets a diode in the free site nearest to its pin, unless a diode of the net lies within
# diode_reach of the pin (distances from the pin to the diode's centre, x and y added). A listed
# gate with no free site within reach gets room made in its row or a row near it (ROOM); any
# other gate without one is listed and gets no diode. The router joins each diode to the net next
# to its gate.
set antenna_pins {
  {u_regs.u_count_pushed.events_q[3]$_DFF_PN0_/SCD}
  {_15388_/A}
}
set diode_reach 10

proc pin_distance {iterm inst} {
  lassign [$iterm getAvgXY] valid x y
  set box [$inst getBBox]
  expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}

# ROOM
# Around the slices' port edges the rows are full: within 30 um of the SCD pin above the
# largest free stretch is two sites, and the diode takes three. The free stretches of a row
# within reach are taken pairwise: the cells between two neighbouring stretches whose sites add
# up to the diode's are moved along the row by the sites that the diode lacks, towards the other
# stretch, and the diode goes into the stretch so widened. Of all such moves the one with the
# diode nearest the pin is made, moving at most max_cells cells, each by less than a micron or
# two; their nets are routed again with the others.
proc row_cells {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set box [$inst getBBox]
    dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  return $cells
}

proc make_room {x y width reach max_cells} {
  global free_rows free_ys
  set cells [row_cells]
  set best {}
  set best_distance [expr {2 * $reach + 1}]
  foreach row_y $free_ys {
    if {$row_y < $y - $reach} continue
    if {$row_y > $y + $reach} break
    if {![dict exists $cells $row_y]} continue
    foreach row $free_rows($row_y) {
      lassign $row index x0 x1 site height orient
      # The stretches are read over twice the reach, so that one at the window's edge counts whole.
      set lo [expr {max($x0, $x - 2 * $reach - $width)}]
      set hi [expr {min($x1, $x + 2 * $reach + $width)}]
      set in_row [lsort -integer -index 0 [lmap cell [dict get $cells $row_y] {
        if {[lindex $cell 1] <= $lo || [lindex $cell 0] >= $hi} continue
        set cell
      }]]
      # The free stretches between the cells, each with the cells up to the next one.
      set gaps {}
      set start $lo
      set between {}
      foreach cell [concat $in_row [list [list $hi $hi ""]]] {
        lassign $cell a b inst
        if {$a > $start} {
          lappend gaps [list $start $a $between]
          set between {}
        }
        if {$inst ne ""} { lappend between $inst }
        if {$b > $start} { set start $b }
      }
      for {set k 0} {$k + 1 < [llength $gaps]} {incr k} {
        lassign [lindex $gaps $k] a0 a1
        lassign [lindex $gaps [expr {$k + 1}]] b0 b1 moved
        if {[llength $moved] > $max_cells || ($a1 - $a0) + ($b1 - $b0) < $width} continue
        set fixed 0
        foreach inst $moved {
          if {[$inst getPlacementStatus] ni {PLACED}} { set fixed 1 }
        }
        if {$fixed} continue
        # The cells moved left into the left stretch, the diode at the right one's new start;
        # or moved right into the right stretch, the diode at the left one's start.
        set lack_right [expr {$width - ($b1 - $b0)}]
        set lack_left [expr {$width - ($a1 - $a0)}]
        set options {}
        if {$lack_right > 0 && $lack_right <= $a1 - $a0} {
          lappend options [list [expr {-$lack_right}] [expr {$b0 - $lack_right}]]
        }
        if {$lack_left > 0 && $lack_left <= $b1 - $b0} {
          lappend options [list $lack_left $a0]
        }
        foreach option $options {
          lassign $option shift cx
          if {$shift % $site != 0 || ($cx - $x0) % $site != 0} continue
          set distance [expr {abs($cx + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $cx $row_y $orient $shift $moved]
          }
        }
      }
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best cx cy orient shift moved
  foreach inst $moved {
    lassign [$inst getLocation] ix iy
    $inst setLocation [expr {$ix + $shift}] $iy
    puts [format "room: %s moved %.2f um along its row" [$inst getName] [ord::dbu_to_microns $shift]]
  }
  return [list $cx $cy $orient]
}

proc diodes_beside_gates {pin_names reach_um} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set reach [ord::microns_to_dbu $reach_um]
  set listed {}
  foreach pin_name $pin_names {
    lappend listed [sta::sta_to_db_pin [get_pins $pin_name]]
  }
  set count 0
  set missing 0
  foreach iterm $listed {
    set net [$iterm getNet]
    foreach gate [$net getITerms] {
      if {![$gate isInputSignal]} continue
      set gate_inst [$gate getInst]
      if {[[$gate_inst getMaster] getName] eq "sg13g2_antennanp"} continue
      set gate_name "[$gate_inst getName]/[[$gate getMTerm] getName]"
      set near ""
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
        if {[pin_distance $gate $inst] <= $reach} {
          set near [$inst getName]
          break
        }
      }
      if {$near ne ""} {
        puts "antenna gate: $gate_name (net [$net getName]) has diode $near beside it"
        continue
      }
      # The sites of every cell as it stands now, the cells that the pass has added too.
      set present [dict create]
      foreach inst [$block getInsts] {
        dict set present [$inst getName] 1
      }
      free_sites_init $present
      lassign [$gate getAvgXY] valid x y
      set spot [free_find $x $y [$master getWidth] $reach]
      set how "free site"
      if {$spot eq "" && [lsearch -exact $listed $gate] >= 0} {
        set spot [make_room $x $y [$master getWidth] $reach 4]
        set how "room made"
      }
      if {$spot eq ""} {
        puts "antenna gate: $gate_name (net [$net getName]) has no free site within $reach_um um, no diode"
        incr missing
        continue
      }
      lassign $spot cx cy orient
      set diode [odb::dbInst_create $block $master mend_diode_$count]
      $diode setOrient $orient
      $diode setLocation $cx $cy
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      puts [format "antenna gate: %s (net %s) diode mend_diode_%d at %.1f um (%s)" $gate_name [$net getName] \
        $count [ord::dbu_to_microns [pin_distance $gate $diode]] $how]
      incr count
    }
  }
  puts "antenna gate diodes: $count added, $missing gates without room"
}

# THE PASS
set drivers [slow_outputs 0.1 0.4]

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Global route of the present placement, with the global route stage's layer adjustments and
# slice obstructions (flow/top/grt.tcl), as in the earlier passes (flow/top/eco.tcl), for the
# incremental route of the changed nets.
close_slices
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0
set_global_routing_layer_adjustment TopMetal1 0
global_route -congestion_report_file $build/eco_mend_congestion.rpt
global_route -start_incremental

buffer_outputs $drivers
settle_changed_cells $before
diodes_beside_gates $antenna_pins $diode_reach
move_off_slices
detailed_placement

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  puts "changed cell: $name [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "cells added [expr {[llength [$block getInsts]] - [dict size $before]}], nets rerouted [dict size $touched]: [dict keys $touched]"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# With overflow the incremental route writes a congestion report into the working directory under
# a name that changes from run to run, whatever -congestion_report_file gives ("-resistance_aware"
# and "global_route -start_incremental" in two runs of this pass, 376 bytes each: one track of
# vertical overflow on rx_data[148] and rx_data[158]), so it runs in the build folder.
set checkout [pwd]
cd $build
global_route -end_incremental -allow_congestion
cd $checkout
open_slices
detailed_route -output_drc $build/eco_mend_drc.rpt -verbose 1 -droute_end_iter 30

# ANTENNAS AND FILL
# As in the finishing pass: the kit's rule on this route, by check_antennas, repaired up to three
# times.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $build/eco_mend_drc.rpt -verbose 1 -droute_end_iter 30
}
set antennas [check_antennas -report_file $build/eco_mend_antennas.rpt]
puts "antenna violations after the pass: $antennas"
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
if {![design_is_routed]} {
  error "unrouted nets left"
}

# DATABASE
restore_kit_resistances $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
report_design_area
