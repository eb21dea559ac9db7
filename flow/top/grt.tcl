set top_stage cts
source flow/top/corners.tcl
source flow/top/estimate_rc.tcl
apply_estimate_rc slow
apply_estimate_rc fast
source flow/top/slices.tcl

# PIN STUBS AT GLOBAL ROUTE
# The global-route estimate joins each pin to the centre of its 7.2 um gcell by a wire of its own,
# on top of the route between gcell centres. Against the extraction of the routed top at commit
# ac5354b these stubs made nets under 10 um read 2.15 times their capacitance, where the route
# alone gave 0.92 to 1.03 in every length class. A least-squares fit of the extraction against
# route and stub capacitance keeps 0.69 of the stubs on nets with no route between gcells, 0.05 on
# routes under 10 fF and 0.50 on longer routes, and these are applied as 0.7, none and half. The
# estimate is written as SPEF, corrected and read back. The SPEF writer leaves out each stub's half
# at its pin, which is the net's total less its node capacitances, and the correction is spread
# over the gcell nodes at the stubs' far ends in proportion to each stub's wire resistance. Names
# carry backslashes, so fields are split by pattern and never read as Tcl lists.
proc correct_pin_stubs {input output} {
  set via [lindex $::estimate_via_rc 1]
  set source [open $input]
  set target [open $output w]
  set section ""
  while {[gets $source line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[string match {\*C_UNIT*} $line] && [lrange $fields 1 2] ne {1 PF}} {
      error "capacitance unit in $input is not 1 PF"
    }
    if {[string match {\*R_UNIT*} $line] && [lrange $fields 1 2] ne {1 KOHM}} {
      error "resistance unit in $input is not 1 KOHM"
    }
    if {[string match {\*D_NET *} $line]} {
      lassign $fields keyword net total
      set pins {}
      set caps {}
      set resistors {}
      set section net
      continue
    }
    if {$section eq ""} {
      puts $target $line
      continue
    }
    switch -glob -- $line {
      {\*CONN} { set section conn }
      {\*CAP} { set section cap }
      {\*RES} { set section res }
      {\*END} {
        set node_total 0.0
        foreach {node value} $caps { set node_total [expr {$node_total + $value}] }
        set stub_half [expr {max(0.0, $total - $node_total)}]
        set route [expr {$node_total - $stub_half}]
        if {$route < 1e-6} {
          set kept 0.7
        } elseif {$route < 0.010} {
          set kept 0.0
        } else {
          set kept 0.5
        }
        set change [expr {(2.0 * $kept - 1.0) * $stub_half}]
        set stubs {}
        set weight_total 0.0
        foreach {id first second value} $resistors {
          if {[dict exists $pins $first] == [dict exists $pins $second]} continue
          set grid [expr {[dict exists $pins $first] ? $second : $first}]
          set weight [expr {$value >= $via ? $value - $via : $value}]
          lappend stubs $grid $weight
          set weight_total [expr {$weight_total + $weight}]
        }
        if {$weight_total > 0} {
          foreach {grid weight} $stubs {
            set value [expr {[dict exists $caps $grid] ? [dict get $caps $grid] : 0.0}]
            dict set caps $grid [expr {max(0.0, $value + $change * $weight / $weight_total)}]
          }
        }
        set node_total 0.0
        foreach {node value} $caps { set node_total [expr {$node_total + $value}] }
        puts $target "*D_NET $net [format %.6g $node_total]"
        puts $target "*CONN"
        foreach {pin text} $pins { puts $target $text }
        puts $target "*CAP"
        set index 0
        foreach {node value} $caps { puts $target "[incr index] $node [format %.6g $value]" }
        puts $target "*RES"
        foreach {id first second value} $resistors { puts $target "$id $first $second $value" }
        puts $target "*END"
        set section ""
      }
      default {
        if {[string trim $line] eq ""} continue
        switch -- $section {
          conn { dict set pins [lindex $fields 1] $line }
          cap {
            if {[llength $fields] != 3} { error "unexpected capacitance in $input: $line" }
            dict set caps [lindex $fields 1] [lindex $fields 2]
          }
          res {
            if {[llength $fields] != 4} { error "unexpected resistor in $input: $line" }
            lappend resistors {*}$fields
          }
          default { error "unexpected line in $input: $line" }
        }
      }
    }
  }
  close $source
  close $target
}

# TIE CELLS
# One tiehi cell drove 527 pins, among them every mask pin of the four store SRAMs on both sides
# of the hub, and the antenna repair then placed 19,261 diodes on that one net without clearing
# it. Every tied pin gets its own tie cell, as in the slice.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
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
# It runs on the placement estimate: on global-route parasitics its incremental reroute stopped
# the rebuilt top with GRT-0228 (an edge usage of 65,533 against 3,400) at its first iteration,
# and the fitted placement figures gave 0.92 to 1.05 of the extracted capacitance
# (runs/top_placement.rst). The incremental route is opened first, so that it takes the new
# buffers' nets: opened after them, it crashed in detailed_placement (addDirtyNet).
estimate_parasitics -placement
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
if {[catch {repair_design -slew_margin 60 -cap_margin 20} message]} {
  if {![string match "*DPL-0036*" $message]} {
    error $message
  }
  puts "repair_design left cells over the slices: $message"
}
set_case_analysis 0 [get_ports scan_en]
move_off_slices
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

# MACRO PIN DIODES
source flow/antenna_diodes.tcl
global_route -start_incremental
guard_macro_pins top
move_off_slices
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_diodes.rpt
check_placement -verbose
global_connect

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
puts "setup with pin stubs"
report_worst_slack -max -digits 3
estimate_parasitics -global_routing -spef_file $build/grt_estimate.spef
foreach corner {slow fast} {
  correct_pin_stubs $build/grt_estimate_$corner.spef $build/grt_corrected_$corner.spef
  read_spef -corner $corner $build/grt_corrected_$corner.spef
}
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
