# FUNCTIONAL AND BIST MODES: SCAN INPUTS
# Read by the func and bist modes after constraints/rib_top.func.sdc or constraints/rib_top.bist.sdc,
# by the closing pass of the routed ECO (flow/top/eco.tcl) and by the own timing runs. It is kept out
# of constraints/rib_top.*.sdc, which every layout stage reads and checksums, because it was added
# at the routed ECO: the stages before that pass ran without it.
#
# With scan_en held at 0 in these modes, every scan flop takes D, and a scan_in port reaches only the
# SCD pin of the first flop of its chain; no register's next state depends on it. sign-off's equiv
# check proves this on the final netlist: with scan_en = 0 and test_mode = 0, all 3,180 registers'
# next states equal those of the synthesized netlist, in which scan_in is read by nothing. The setup
# check from these ports is therefore false; their hold check stays, as the shift mode's hold
# repair needs it (hold cells on scan_in[4] reach about 6 ns at the slow corner, which missed setup
# by 0.693 ns into u_axil_bridge.reg_address[7]/SCD on the first final database).
set_false_path -setup -from [get_ports {scan_in[*]}]
