# TIMING ECO ON THE ROUTED TOP
# One corner per pass, as in the slice: setup at the slow corner, then hold at the fast one, each
# on its own corner's SPEF from flow/extract.tcl. With both corners loaded, a divided or forwarded
# clock's latency mixes the corners.
set corner $::env(ECO_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set store_sram RM_IHPSG13_2P_256x32_c2_bm_bist
set slice_views $::env(SLICE_VIEWS)
set build $::env(TOP_BUILD)
set corner_files(slow) [list sg13g2_stdcell_slow_1p08V_125C ${store_sram}_slow_1p08V_125C rib_slice_slow]
set corner_files(fast) [list sg13g2_stdcell_fast_1p32V_m40C ${store_sram}_fast_1p32V_m55C rib_slice_fast]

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
set_thread_count 8
set block [ord::get_db_block]
source flow/top/slices.tcl

read_spef $build/$::env(ECO_INPUT)_$corner.spef
report_parasitic_annotation
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# HOLD MENDING
# repair_timing -hold stops with RSZ-0064 on a few endpoints. At the core_clk to axil_clk crossings
# the divider's 0 to 2.0 ns offset (the SDC's source latency and uncertainty) wants about 2.1 ns of
# data delay at the fast corner, and the tree stage left the first scan step into
# u_axil_bridge.reg_address[7] short by 1.25 ns. Each remaining endpoint gets one delay cell in
# front of its pin per round, until none misses or the rounds run out. Only the fast corner is
# loaded here, so the setup that these cells cost at the slow corner is judged afterwards, by
# make top-final-timing and sign-off.
proc mend_hold {rounds} {
  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1]
    if {[llength $ends] == 0} break
    foreach end $ends {
      set pin [get_property $end endpoint]
      set slack [get_property $end slack]
      if {[catch {
        set net [get_nets -of_objects $pin]
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net -load_pins $pin \
          -buffer_name hold_mend_$count -net_name hold_mend_net_$count
      } message]} {
        puts "hold mend: [get_full_name $pin] ($slack) not mended: $message"
      } else {
        incr count
      }
    }
    puts "hold mend round $round: [llength $ends] endpoints"
  }
  puts "hold mend: $count delay cells"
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
global_route -start_incremental
if {$corner eq "slow"} {
  repair_timing -setup -setup_margin 0.1 -skip_last_gasp
} else {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 0.05
  mend_hold 8
  set_case_analysis 0 [get_ports scan_en]
}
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
puts "cells changed [expr {[llength [$block getInsts]] - [dict size $before]}] added, nets rerouted [dict size $touched]"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $build/eco_${corner}_drc.rpt -verbose 1

# ANTENNAS AND FILL
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -verbose 1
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
