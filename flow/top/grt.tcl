set top_stage cts
source flow/top/corners.tcl
source flow/top/estimate_rc.tcl
apply_estimate_rc slow
apply_estimate_rc fast
source flow/top/slices.tcl

# TIE CELLS
# One tiehi cell drove 527 pins, among them every mask pin of the four store SRAMs on both sides
# of the hub, and the antenna repair then placed 19,261 diodes on that one net without clearing
# it. Every tied pin gets its own tie cell, as in the slice.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
detailed_placement

# SLICE EDGE ANTENNAS
# The slice abstract carries no antenna figures, so a top net into a slice input, or from a
# slice output to a top gate, can break the ratio in the GDS while check_antennas passes. Each
# such pin gets a diode beside it.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rib_slice"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set targets {}
    if {[$iterm isInputSignal]} {
      lappend targets $iterm
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne "rib_slice"} {
          lappend targets $load
        }
      }
    }
    foreach target $targets {
      lassign [$target getAvgXY] valid x y
      set cell [odb::dbInst_create $block $diode antenna_slice_$diodes]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      incr diodes
    }
  }
}
puts "slice edge diodes: $diodes"
detailed_placement
global_connect

# SLICE BLOCKAGES
# Metal2 to Metal4 are closed to top signals over the slices, 1.5 um inside their edges so that
# the slice pins stay reachable. A region adjustment to zero capacity served worse: the router
# still crossed the slice edges and overflowed there (1,537 in all). Metal5 and TopMetal1 stay
# open as the slice abstract allows: closed too, the core reset tree went round a slice and
# took 3.8 ns in one stage (setup -14.3 ns at global route).
set tech [ord::get_db_tech]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rib_slice"} continue
  set box [$inst getBBox]
  set inset [ord::microns_to_dbu 1.5]
  foreach layer {Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}

# GLOBAL ROUTE
# Every east-west net of the design crosses the 242 um spine at the hub between the store SRAMs,
# where about 800 nets cross x = 2,000 um (206 of them the slices' drain data). With 0.3 on Metal2
# and Metal3 and 0.05 above, the hub's horizontal tracks (about 950) overflowed, and the router's
# extra iterations cleared the overflow with detours round the slices and along the die's edges:
# u_back.u_stream.sending, whose pins lie within 460 um, took about 5 mm (1.0 pF) and setup read
# -11.1 ns. With 0.15 on Metal2, 0.1 on Metal3 and none above Metal4, the same tree routed without
# overflow or extra iterations in 31 s, and setup read -1.40 ns before repair (the worst now the
# register read mux at the axil_clk crossing). The top's rows are a quarter full, so the detailed
# router has room outside the hub.
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0
set_global_routing_layer_adjustment TopMetal1 0
pin_access
global_route -verbose -congestion_report_file $build/grt_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# DESIGN REPAIR
# The slew target of placement (1.0 ns), for the nets that the route takes round the store SRAMs.
# repair_design legalizes its own buffers, and fails (DPL-0036) on the wire buffers that it puts
# over a slice, where no row lies within reach. Those are moved off the slices below and legalized
# again, so that failure alone is let pass.
unset_case_analysis [get_ports scan_en]
if {[catch {repair_design -slew_margin 60 -cap_margin 20} message]} {
  if {![string match "*DPL-0036*" $message]} {
    error $message
  }
  puts "repair_design left cells over the slices: $message"
}
set_case_analysis 0 [get_ports scan_en]
move_off_slices
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_drv.rpt

# TIMING REPAIR
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.03
set_case_analysis 0 [get_ports scan_en]
move_off_slices
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_timing.rpt

# ANTENNAS
# The repaired database is kept, so that the antenna step can be studied on its own.
write_db $build/grt_repaired.odb
# With one tie cell driving every store SRAM mask pin, the first round found 136 violations,
# jumpers took them to 48, and the diodes then went 19,261 to the tie net alone, which they did
# not clear; 141 more went to other nets, most of them four to a net on the input data lanes.
# The ties are split above, so that net no longer exists; the log gives this run's count.
repair_antennas -iterations 3 -ratio_margin 30
check_placement -verbose
global_connect

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 20 -format end > $build/grt_setup_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end > $build/grt_hold_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/grt_drv.rpt
report_design_area

# The blockages go before detailed routing, which follows the guides, so that the saved
# database holds no obstruction of its own over the slices.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

write_db $build/grt.odb
