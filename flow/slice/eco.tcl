# One corner per pass: setup at the slow corner, then hold at the fast one. A session with both
# corners loaded read setup +0.97 ns where sign-off's slow corner alone had -0.18 ns.
set corners [list $::env(ECO_CORNER)]
source flow/slice/common.tcl
read_db $build_dir/$::env(ECO_INPUT).odb
set ::clock_tree_built 1
read_sdc constraints/rib_slice.func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use sg13g2_buf_1
set_thread_count 8
set block [ord::get_db_block]
source flow/eco_stages.tcl

# PARASITICS
# The SPEF comes from a session of its own (flow/extract.tcl): extracted here, the wires were
# cut into the extractor's segments, which the router then refused (DRT-1010).
read_spef $build_dir/$::env(ECO_INPUT)_$::env(ECO_CORNER).spef
report_parasitic_annotation
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR
# Setup is repaired to a margin of 0.2 ns on the routed parasitics, and hold to 0.05 ns.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
if {$::env(ECO_CORNER) eq "slow"} {
  # Sizing and pin swaps only, as in the top's setup pass (flow/top/eco.tcl). A move that
  # restructures a net builds the net's tree from its global route, and on the routed slice that
  # stopped this pass with RSZ-0074 ("found route to 1 pins, expected 2") on a rebuffered net.
  repair_timing -setup -setup_margin 0.2 -skip_last_gasp -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning
  # Stages that sizing cannot mend get a buffer of their own, on every path within the margin: the
  # pass read +0.044 ns on the routed slice where sign-off then read -0.150 ns behind an o21ai_1
  # and a nand3_1 with 0.95 to 1.02 ns of slew.
  buffer_slow_stages 3 0.6 0.2
} else {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_timing -hold -hold_margin 0.05
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
source flow/antenna_diodes.tcl
guard_macro_pins slice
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
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1

# ANTENNAS AND FILL
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -verbose 1
}
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
if {![design_is_routed]} {
  error "unrouted nets left"
}

# DATABASE
# The database keeps the kit's layer and via resistances, which sign-off's extraction reads
# for the routing layers, and not the estimate values that setRC.tcl left in it.
source flow/kit_rc.tcl
restore_kit_resistances $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
write_db $build_dir/$::env(ECO_OUTPUT).odb
write_def $build_dir/$::env(ECO_OUTPUT).def
write_verilog $build_dir/$::env(ECO_OUTPUT).v
report_design_area
