# FUNCTIONAL AND BIST MODES: SCAN INPUTS
# Read by the func and bist modes after constraints/rib_top.func.sdc or constraints/rib_top.bist.sdc,
# by the closing pass of the routed ECO (flow/top/eco.tcl) and by the own timing runs. It is kept out
# of constraints/rib_top.*.sdc, which every layout stage reads and checksums, because it was added
# at the routed ECO: the stages before that pass ran without it.
#
# With scan_en held at 0 in these modes, every scan flop takes D, and a scan_in port reaches only the
# SCD pin of the first flop of its chain; no register's next state depends on it. sign-off's equiv
# check proves this on the final netlist: with scan_en = 0 and test_mode = 0, all 3,180 registers'
# next states equal those of the synthesized netlist, in which scan_in is read by nothing. The
# setup check from these ports is therefore replaced by a bound, which keeps the paths constrained
# (the first flop of one chain is on axil_clk, so that path is a crossing, and sign-off wants a
# bound on every crossing): one axil_clk period, 17.0 ns, counted like the setup check from the
# ports' input delay, which is 2.1 ns after the mean clock arrival of about 4.9 ns at the slow
# corner. The scan data's own timing is the shift mode's. The hold check stays, as the shift mode's
# hold repair needs it. The hold cells on scan_in[4] take about 6 ns at the slow corner, which
# missed setup by 0.693 ns into u_axil_bridge.reg_address[7]/SCD on the balance pass's database;
# with a bound of 8.5 ns that path read -4.79 ns.
set_max_delay 17.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
