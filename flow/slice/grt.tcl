source flow/slice/common.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc constraints/rib_slice.func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# GLOBAL ROUTE
# Crowding Metal2 slows detailed routing most, so its capacity is cut hardest. Metal5 carries
# the SRAM straps and corridor straps, whose tracks are already blocked by their shapes.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

pin_access
global_route -verbose -congestion_report_file $build_dir/reports/grt_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# DESIGN REPAIR
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 50
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_drv.rpt

# TIMING REPAIR
# Hold is repaired with scan_en and test_mode free, so that shift paths are repaired too. With a
# margin of 0.03 ns the fast corner lost 0.09 ns to extraction at the SRAM data and address pins,
# so the margin is 0.12 ns.
# The global route's estimate read the merge path 0.46 ns better than sign-off's extraction
# of the routed slice, so setup is repaired with a margin of 0.4 ns.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.4 -skip_last_gasp
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin 0.12
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_timing.rpt

# ANTENNAS
# A margin of 30% covers the wire that detailed routing adds to the global route's estimate.
repair_antennas -iterations 5 -ratio_margin 30

# MACRO PIN DIODES
# After the repairs, so that each lands beside the gate that they leave on its net
source flow/antenna_diodes.tcl
global_route -start_incremental
guard_macro_pins slice
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_diodes.rpt
check_placement -verbose
global_connect

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/reports/grt_setup_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end > $build_dir/reports/grt_hold_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/grt_drv.rpt
report_design_area

write_db $build_dir/grt.odb
