# TIMING ECO ON THE ROUTED TOP
# Setup at the slow corner, then hold at the fast one, each on its own corner's SPEF from
# flow/extract.tcl, as in the slice; then a pass with both corners (ECO_CORNER=both) that buffers
# the nets over their slew or capacitance limits, gives the reset synchronizers the hold delay of
# the shift mode, and takes back the delay cells that the hold pass overdid; and a closing pass
# (ECO_CORNER=close) on the sign-off run's findings: the functional scan-input exception, the last
# electrical and clock-slew misses, the slow stages that remained, and the delay cells again; and a
# finishing pass (ECO_CORNER=finish) on the next sign-off run's and flat timing's: the top's clock
# insertion, the last slow stages and the hold of paths from ports, each cell put into free sites
# (flow/top/eco_finish.tcl).
set corner $::env(ECO_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set store_sram RM_IHPSG13_2P_256x32_c2_bm_bist
set slice_views $::env(SLICE_VIEWS)
set build $::env(TOP_BUILD)
set corner_files(slow) [list sg13g2_stdcell_slow_1p08V_125C ${store_sram}_slow_1p08V_125C rib_slice_slow]
set corner_files(fast) [list sg13g2_stdcell_fast_1p32V_m40C ${store_sram}_fast_1p32V_m55C rib_slice_fast]

if {$corner in {both close finish}} {
  # BALANCE AND CLOSING PASSES
  # Both corners, each with its own SPEF, so that a delay cell is judged for setup at the slow
  # corner and for hold at the fast one at once. The clocks of the top come from its ports, and
  # the top has no divided or forwarded clock.
  set top_stage $::env(ECO_INPUT)
  source flow/top/corners.tcl
  read_spef -corner slow $build/${top_stage}_slow.spef
  read_spef -corner fast $build/${top_stage}_fast.spef
  if {$corner in {close finish}} {
    # The functional and BIST modes' bound from scan_in (its file gives the proof).
    read_sdc constraints/rib_top_scan_capture.sdc
  }
} else {
  read_db $build/$::env(ECO_INPUT).odb
  lassign $corner_files($corner) cells sram slice
  read_liberty $platform/lib/$cells.lib
  read_liberty $sram_ref/lib/$sram.lib
  read_liberty $slice_views/$slice.lib
  set ::clock_tree_built 1
  read_sdc constraints/rib_top.func.sdc
  source $platform/setRC.tcl
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
  read_spef $build/$::env(ECO_INPUT)_$corner.spef
}
set_thread_count 8
set block [ord::get_db_block]
source flow/top/slices.tcl

report_parasitic_annotation
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# buffer_slow_stages
source flow/eco_stages.tcl
# settle_changed_cells
source flow/top/free_sites.tcl

# HOLD MENDING
# repair_timing -hold stops with RSZ-0064 on a few endpoints. At the core_clk to axil_clk crossings
# the divider's 0 to 2.0 ns offset (the SDC's source latency and uncertainty) wants about 2.1 ns of
# data delay at the fast corner, and the tree stage left the first scan step into
# u_axil_bridge.reg_address[7] short by 1.25 ns. Each remaining endpoint gets one delay cell in
# front of its pin per round, until none misses or the rounds run out. Only the fast corner is
# loaded here, so the setup that these cells cost at the slow corner is judged afterwards, by
# make top-final-timing and sign-off.
#
# The closing pass mends to a margin (slack_limit), and only endpoints whose setup slack is at
# least setup_floor: with both corners loaded there, a delay cell is not put where it would
# cost setup.
proc mend_hold {rounds {slack_limit 0.0} {setup_floor ""}} {
  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends {}
    foreach end [find_timing_paths -path_delay min -slack_max $slack_limit -group_path_count 200 -endpoint_path_count 1] {
      lappend ends [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
    if {$setup_floor ne ""} {
      set ends [lmap item $ends {
        set pin [get_pins -quiet [lindex $item 0]]
        if {$pin eq "" || [get_property $pin slack_max] < $setup_floor} continue
        set item
      }]
    }
    if {[llength $ends] == 0} break
    foreach item $ends {
      lassign $item name slack
      if {[catch {
        set pin [get_pins $name]
        set net [get_nets -of_objects $pin]
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net -load_pins $pin \
          -buffer_name hold_mend_$count -net_name hold_mend_net_$count
      } message]} {
        puts "hold mend: $name ($slack) not mended: $message"
      } else {
        incr count
      }
    }
    puts "hold mend round $round: [llength $ends] endpoints"
  }
  puts "hold mend: $count delay cells"
}

# ELECTRICAL BUFFERS
# Sign-off on the first final database found slews up to 3.8 ns at the store SRAMs' BIST enable
# pins, 364 fF on the configuration registers' outputs, and 73 fF on store SRAM data outputs at
# the fast corner (64 fF allowed). repair_design stops on RSZ-0074 as repair_timing's buffering
# does, so each driver of a net that report_check_types lists gets one sg13g2_buf_8 at its own pin
# that takes all its loads.
proc buffer_electrical {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set drivers {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} continue
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set name [get_full_name $driver]
      if {[lsearch -exact $drivers $name] < 0} { lappend drivers $name }
    }
  }
  close $file
  set count 0
  foreach name $drivers {
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] valid x y
    if {[catch {
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name electrical_$count -net_name electrical_net_$count
    } message]} {
      puts "electrical: $name not buffered: $message"
    } else {
      puts "electrical: $name buffered"
      incr count
    }
  }
  puts "electrical buffers: $count"
}

# RESET SYNCHRONIZER HOLD
# In the shift mode the resets come straight from their ports, timed by the tester like scan
# data, and their first synchronizer stages missed hold by up to 0.283 ns (sign-off, slow corner).
# The functional SDC loaded here gives those paths no hold check, so each first stage's D pin gets
# delay cells; the paths are bounded by an 8.5 ns maximum delay in the functional mode and by a
# quarter of the 40 ns scan clock in the shift mode. One dlygate4sd3_1 met sign-off, but flat
# timing through both levels, whose port reference is a slice register 0.17 ns earlier at the
# fast corner than the top's (eco_finish.tcl, FLAT REFERENCE), read -0.024 ns at
# u_rst_core_sync.first_stage in the shift mode on the rebuilt top (commit 3c8b5d7), so a
# dlygate4sd1_1 follows it.
proc delay_reset_synchronizers {} {
  set count 0
  foreach pin [get_pins {u_rst_core_sync.first_stage*/D u_rst_axil_sync.first_stage*/D}] {
    foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1} {
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] \
        -load_pins $pin -buffer_name reset_hold_$count -net_name reset_hold_net_$count
      incr count
    }
  }
  puts "reset synchronizer delay cells: $count"
}

# HOLD CELL TRIM
# The fast pass, with only the fast corner loaded, put chains of up to ten delay cells on the
# core_clk to axil_clk crossings and on the first scan step into the bridge, where the divider's
# offset leaves a narrow window; at the slow corner each cell costs about 0.65 ns, and on the
# first final database setup read -0.897 ns there (scan_in[4] to u_axil_bridge.reg_address[7])
# and -0.53 ns at s_axil_rdata. With both corners loaded, each delay cell on a path that misses
# setup is swapped for the fastest of buf_2, dlygate4sd1_1 and dlygate4sd2_1 that keeps the hold
# slack through it at the margin and gains setup slack through it, or kept as it is. Only the
# hold repair's own cells (hold*, hold_mend_*) are touched. After replace_cell with both corners
# loaded, report_worst_slack read -11.2 ns while the worst path of every group read -0.678 ns;
# the figures that this pass prints come from the path search.
#
# replace_cell gives the instance new pins, so a pin fetched before the swap reads the old timing.
# The balance pass ran with that fault (fresh_pins 0: its pins were fetched once per cell, and it
# swapped 15 cells); the closing pass fetches them after every swap (fresh_pins 1).
proc trim_hold_cells {rounds hold_margin {fresh_pins 0}} {
  set faster {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1]
    if {[llength $paths] == 0} break
    set cells {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        if {[string match hold* $name] && [lsearch -exact $faster [get_property $inst ref_name]] > 0
            && [lsearch -exact $cells $name] < 0} {
          lappend cells $name
        }
      }
    }
    set round_swaps 0
    foreach name $cells {
      set master [get_property [get_cells $name] ref_name]
      set out [get_pins $name/X]
      set setup_before [get_property $out slack_max]
      foreach choice $faster {
        if {$choice eq $master} break
        replace_cell [get_cells $name] $choice
        if {$fresh_pins} {
          set out [get_pins $name/X]
        }
        if {[get_property $out slack_min] >= $hold_margin && [get_property $out slack_max] > $setup_before} {
          incr round_swaps
          break
        }
        replace_cell [get_cells $name] $master
        if {$fresh_pins} {
          set out [get_pins $name/X]
        }
      }
    }
    puts "hold cell trim round $round: [llength $cells] delay cells on failing paths, $round_swaps swapped"
    incr swaps $round_swaps
    if {$round_swaps == 0} break
  }
  puts "hold cell trim: $swaps swaps"
}

# ROUTER LEFTOVERS
# A marker that the input stage's router left gets its signal nets routed again with the pass's
# own changes. The grid keeps every via stack: the straps stand clear of the slices' port gaps
# (flow/top/pdn.tcl), where the router's last shorts once sat on them.
proc leftover_nets {report} {
  set block [ord::get_db_block]
  if {![file exists $report]} {
    error "router leftovers: no report $report"
  }
  set nets {}
  set markers 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
    if {![regexp {^\s*srcs:} $line]} continue
    foreach source [regexp -all -inline {net:\S+} $line] {
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "router leftovers: no net $name"
      }
      if {![$net isSpecial]} {
        dict set nets $name $net
      }
    }
  }
  close $file
  puts "router leftovers: $markers markers, [dict size $nets] signal nets routed again"
  return $nets
}

# REPAIR
# Setup to a margin of 0.1 ns on the routed parasitics, hold to 0.05 ns with the scan enable
# free, so that shift paths are repaired too. test_mode stays at 0, as in the tree stage: the
# functional SDC times rst_n from the pin, and the test-mode reset bypass would show the whole
# insertion delay as a removal miss.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ANTENNAS OF THE INPUT ROUTE
# The route stage leaves its antennas to the first pass (flow/top/route.tcl), and each pass but
# the last leaves those of its own route to the next. Their diodes go in here, checked on the
# input's routed wires, so that the legalization below places them with the repair's cells and
# their nets are routed again with the other changed nets.
set input_antennas [check_antennas -report_file $build/eco_${corner}_input_antennas.rpt]
if {$input_antennas > 0} {
  repair_antennas
}
puts "antenna violations of the input route: $input_antennas"

# GLOBAL ROUTE FOR THE REPAIR
# The guides saved in the routed database are those of the global route stage, from before the
# antenna repair and the last legalization. The routes are made again on the present placement,
# with the global route stage's layer adjustments and slice obstructions (flow/top/grt.tcl), so
# that the nets that the repair changes are routed again as that stage routed them. The
# obstructions go again before detailed routing.
close_slices
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0
set_global_routing_layer_adjustment TopMetal1 0
global_route -congestion_report_file $build/eco_${corner}_congestion.rpt
# After repair_antennas the global route above replaces the routed parasitics with its own
# estimates: on the clean checkout's routed top the worst setup slack read -1.179 ns on the SPEF
# and +0.854 ns after that global route, and the setup pass found no violation to repair. The
# input's SPEF is read again, which gave -1.179 ns again and a repair as before.
if {$input_antennas > 0} {
  if {$corner in {both close finish}} {
    read_spef -corner slow $build/$::env(ECO_INPUT)_slow.spef
    read_spef -corner fast $build/$::env(ECO_INPUT)_fast.spef
  } else {
    read_spef $build/$::env(ECO_INPUT)_$corner.spef
  }
  report_worst_slack -max -digits 3
}
global_route -start_incremental
if {$corner eq "slow"} {
  # Sizing and pin swaps only. Every move that restructures a net (buffering, buffer removal,
  # cloning) builds the net's tree from its global route, and on the routed top that failed
  # with RSZ-0074 ("found route to 1 pins, expected 2") on net2559 with the saved guides, on
  # net1 and reg_address[5] with routes made afresh here; without a global route in the session
  # repair_timing crashed in the router's callback. Sizing alone took the routed -1.516 ns to
  # -0.671 ns in a trial on the same database.
  repair_timing -setup -setup_margin 0.1 -skip_last_gasp -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning
  # In a trial on the same database the sizing left -0.671 ns, and one round of eight buffers and
  # sizing again gave +0.104 ns on the session's estimates for the changed nets.
  buffer_slow_stages 3 0.6
} elseif {$corner eq "fast"} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 0.05
  mend_hold 8
  set_case_analysis 0 [get_ports scan_en]
} elseif {$corner in {close finish}} {
  # flow/top/eco_close.tcl and flow/top/eco_finish.tcl hold the last two passes.
  source flow/top/eco_$corner.tcl
} else {
  buffer_electrical $build/eco_both_electrical.rpt
  delay_reset_synchronizers
  trim_hold_cells 4 0.05
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    puts "worst $delay path after the pass: [get_full_name [get_property $path endpoint]] [get_property $path slack]"
  }
  report_check_types -max_slew -max_capacitance -violators > $build/eco_both_electrical_after.rpt
}
# Every new, resized or moved cell goes into free row sites near its place, so that legalization
# moves no other cell. With the legalizer making room instead, the clean checkout's setup pass
# routed 904 nets again, and its detailed route took 13 to 17 minutes an iteration from its 12th
# on (166 violations after 16 iterations); settled this way, the same pass's changes came to 444
# nets.
source flow/antenna_diodes.tcl
guard_macro_pins top
settle_changed_cells $before
move_off_slices
detailed_placement

# The wires of every net with a new, resized or moved cell are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# The nets at the input route's leftover markers (ROUTER LEFTOVERS above)
set input_reports {route route_drc eco_setup eco_slow_drc eco_hold eco_fast_drc eco_both eco_both_drc
  eco_close eco_close_drc}
set touched [dict merge $touched [leftover_nets $build/[dict get $input_reports $::env(ECO_INPUT)].rpt]]
puts "cells changed [expr {[llength [$block getInsts]] - [dict size $before]}] added, nets rerouted [dict size $touched]"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# On the clean checkout's first setup pass with the route's antennas (904 nets routed again, 46 of
# them long nets with new diodes) the incremental global route stopped with GRT-0232 ("Routing
# congestion too high"). Its overflow is allowed here (an incremental route writes no congestion
# report, only the warning GRT-0115), and the detailed router takes it; what that leaves goes to
# the next pass as router leftovers.
global_route -end_incremental -allow_congestion
open_slices
# A pass that leaves markers stops at 30 iterations (the passes so far ended clean within 21),
# and the next pass takes them as router leftovers.
detailed_route -output_drc $build/eco_${corner}_drc.rpt -verbose 1 -droute_end_iter 30

# ANTENNAS AND FILL
# Only the finishing pass, which has no next pass, puts diodes into its own route; every other
# pass reports its antennas, and the next pass takes them at its start.
if {$corner eq "finish"} {
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route -output_drc $build/eco_${corner}_drc.rpt -verbose 1 -droute_end_iter 30
  }
}
check_antennas -report_file $build/eco_${corner}_antennas.rpt
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
if {![design_is_routed]} {
  error "unrouted nets left"
}

# DATABASE
source flow/kit_rc.tcl
restore_kit_resistances $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
write_db $build/$::env(ECO_OUTPUT).odb
write_def $build/$::env(ECO_OUTPUT).def
write_verilog $build/$::env(ECO_OUTPUT).v
report_design_area
