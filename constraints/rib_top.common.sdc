# ELECTRICAL
set driven_inputs [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $driven_inputs
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set core_reference [at_mean_arrival $core_clock]
set axil_reference [at_mean_arrival $axil_clock]
set tck_reference [at_mean_arrival tck]

# Ingress, from the adjacent front end
set ingress_inputs [get_ports {in_valid[*] in_data[*]}]
set_input_delay {*}$core_reference -max 3.4 $ingress_inputs
set_input_delay {*}$core_reference -min 0.0 $ingress_inputs
set_output_delay {*}$core_reference -max 3.4 [get_ports {in_ready[*]}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {in_ready[*]}]

# Stream, to the DMA across the die
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}]
set_input_delay {*}$core_reference -max 4.3 [get_ports m_axis_tready]
set_input_delay {*}$core_reference -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_reference -max 4.3 $stream_outputs
set_output_delay {*}$core_reference -min 0.0 $stream_outputs

# AXI4-Lite
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                            s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                             s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$axil_reference -max 7.7 $axil_inputs
set_input_delay {*}$axil_reference -min 0.0 $axil_inputs
set_output_delay {*}$axil_reference -max 7.7 $axil_outputs
set_output_delay {*}$axil_reference -min 0.0 $axil_outputs

# JTAG
# The probe launches tms and tdi on the falling edge of tck and samples tdo on the rising edge,
# which leaves 25 ns each way. Budgets of 15 ns keep 10 ns for the block.
set_input_delay {*}$tck_reference -clock_fall -max 15.0 [get_ports {tms tdi}]
set_input_delay {*}$tck_reference -clock_fall -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tck_reference -max 15.0 [get_ports tdo]
set_output_delay {*}$tck_reference -min 0.0 [get_ports tdo]

# Scan data
# The tester takes a quarter of the clock period each way.
set scan_budget [expr {0.25 * [get_property [get_clocks $core_clock] period]}]
set_input_delay {*}$core_reference -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {scan_out[*]}]

# TCK CROSSINGS
# Each crossing between tck and the core domain is a level through a two-flop synchronizer. The bound
# of one core period keeps every bit of a handshake or status word within one destination cycle of
# the others; hold is meaningless between asynchronous clocks.
set tck_crossings [get_pins {u_regs.u_sync_tap_request.first_stage*/D
                             u_tap.u_sync_ack.first_stage*/D
                             u_tap.g_status*.u_sync_status.first_stage*/D}]
set_max_delay 8.5 -ignore_clock_latency -to $tck_crossings
set_false_path -hold -to $tck_crossings

# TAP RESET
# trst_n clears the TAP's reset synchronizer at once and is released through it, so it is an
# asynchronous input. It is bounded like the crossings, and has no hold check. The zero input delay
# only gives the bounded path a start.
set_input_delay -clock tck 0.0 [get_ports trst_n]
set_max_delay 8.5 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# DERATES AND UNCERTAINTY
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
