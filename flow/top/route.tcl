set top_stage grt
source flow/top/corners.tcl
set_thread_count 8

# DETAILED ROUTE
# The router stops at 30 iterations. Its last markers once sat on a strap pair's via stacks in
# front of u_slice1's ports, and later iterations took up to 30 minutes each without clearing them;
# the grid now keeps its straps clear of the port gaps (flow/top/pdn.tcl).
set route_args [list -output_drc $build/route_drc.rpt -verbose 1 -drc_report_iter_step 10 -droute_end_iter 30]
detailed_route {*}$route_args

# ANTENNAS
# The antennas that the route leaves are counted and reported here, and the ECO's first pass
# puts their diodes in before it legalizes the placement, so that they are placed with its other
# cells and their nets routed again with its other changed nets (flow/top/eco.tcl). On the clean
# checkout's route (commit 6a8079d) check_antennas found 46 violations after the 30 iterations,
# and the diodes put in here without moving other cells (88) took the router from 5 markers to
# 2,215, then 79 by its eighth iteration, which held at up to 9 minutes an iteration.
set antenna_violations [check_antennas -report_file $build/route_antennas.rpt]
puts "antenna violations left to the ECO: $antenna_violations"

# FILL
# Decap cells break the kit's Metal1 spacing rule, so only plain fillers are used. Signals
# route from Metal2 up, so the fillers need no routing.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# CHECKS
if {![design_is_routed]} {
  error "unrouted nets left"
}
check_placement -verbose

# DATABASE
# The routed database is extracted in a session of its own (flow/extract.tcl), because
# extract_parasitics drops the router's minimum-area patches from the wires, and sign-off then
# counted 9,900 minimum-area markers in the slice. The database keeps the kit's layer and via resistances, which sign-off's extraction reads
# for the routing layers, and not the estimate values that setRC.tcl left in it.
source flow/kit_rc.tcl
restore_kit_resistances $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
write_db $build/route.odb
write_def $build/route.def
write_verilog $build/route.v
report_design_area
