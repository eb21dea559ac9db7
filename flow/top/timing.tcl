# One mode and one corner per session, on placement parasitics or, once routed, on the SPEF.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set store_sram RM_IHPSG13_2P_256x32_c2_bm_bist
set slice_views $::env(SLICE_VIEWS)
set build $::env(TOP_BUILD)
set mode $::env(TOP_MODE)
set corner $::env(TOP_CORNER)
set stage $::env(TOP_STAGE)
set corner_files(slow) [list sg13g2_stdcell_slow_1p08V_125C ${store_sram}_slow_1p08V_125C rib_slice_slow]
set corner_files(fast) [list sg13g2_stdcell_fast_1p32V_m40C ${store_sram}_fast_1p32V_m55C rib_slice_fast]

read_db $build/$stage.odb
lassign $corner_files($corner) cells sram slice
read_liberty $platform/lib/$cells.lib
read_liberty $sram_ref/lib/$sram.lib
read_liberty $slice_views/$slice.lib
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
read_sdc constraints/rib_top.$mode.sdc
if {$stage eq "final" && $mode ne "shift"} {
  # Added at the routed ECO's closing pass, as sign-off's func and bist modes read it.
  read_sdc constraints/rib_top_scan_capture.sdc
}
source $platform/setRC.tcl
if {$stage eq "final"} {
  read_spef $build/final_$corner.spef
} else {
  estimate_parasitics -placement
}

# SETUP AND HOLD
puts "mode $mode, corner $corner, $stage"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
set prefix $build/timing_${stage}_${mode}_$corner
report_checks -path_delay max -group_path_count 20 -format end > ${prefix}_setup_endpoints.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > ${prefix}_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end > ${prefix}_hold_endpoints.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 > ${prefix}_hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators > ${prefix}_drv.rpt

# JTAG INPUTS
# tms and tdi leave the probe on the falling edge of tck, so their budget is half a period.
report_checks -from [get_ports {tms tdi}] -path_delay max -group_path_count 2 -digits 3 > ${prefix}_jtag_setup.rpt
report_checks -from [get_ports {tms tdi}] -path_delay min -group_path_count 2 -digits 3 > ${prefix}_jtag_hold.rpt
