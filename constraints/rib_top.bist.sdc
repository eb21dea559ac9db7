# CLOCKS
create_clock -name core_clk -period 8.5106 [get_ports clk]
create_clock -name axil_clk -period 17.0212 [get_ports axil_clk]
create_clock -name tck -period 50.0 [get_ports tck]

# The chip divides clk by two for axil_clk, and its divider delays axil_clk by 0 to 2.0 ns after clk.
# The source latency sits at the middle of that range, and half the range is added to the uncertainty
# between the two clocks below, so the paths between them see both ends. Early and late latency would
# also set launch against capture on paths inside axil_clk, which share the one divider output.
set_clock_latency -source 1.0 [get_clocks axil_clk]

# CASE ANALYSIS
# Memory BIST: the store SRAMs run on their BIST ports while the engine is stopped.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 1 [get_pins u_back.u_store.u_mbist.mem_bist_en*/Q]

set core_clock core_clk
set axil_clock axil_clk
source constraints/rib_top.common.sdc

# DIVIDER OFFSET
# Half of the 2.0 ns offset range on top of the specification's 0.25 ns setup and 0.05 ns hold.
set_clock_uncertainty -setup 1.25 -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 1.25 -from [get_clocks axil_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 1.05 -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 1.05 -from [get_clocks axil_clk] -to [get_clocks core_clk]

# REGISTER READ DATA
set read_data_registers [get_cells {u_regs.reg_read_data*}]
set read_data_captures [get_cells {u_axil_bridge.s_axil_rdata*}]
# Setup from the register read data into the bridge is timed over two axil_clk cycles. The register
# file raises its acknowledge two clk cycles after it loads the data, so the data is stable for a
# whole axil_clk cycle before the bridge takes it.
set_multicycle_path -setup 2 -end -from $read_data_registers -to $read_data_captures
# Hold moves back one more axil_clk cycle, ahead of the launch, so it is not checked. The data is
# loaded only at the edge where the core takes an access, and there the bridge is still waiting for
# the acknowledge and keeps s_axil_rdata. The bridge asserts that the data is the same one edge
# before and one edge after each load of s_axil_rdata (read_data_held, read_data_kept).
set_multicycle_path -hold 2 -end -from $read_data_registers -to $read_data_captures

# REGISTER REQUEST
set request_registers [get_cells {u_axil_bridge.reg_address* u_axil_bridge.reg_write*}]
set request_captures [get_cells {u_regs.reg_read_data* u_regs.reg_error* u_regs.ctrl_enable* u_regs.ctrl_sort_key*
                                 u_regs.lane_enable* u_regs.range_gate* u_regs.start_col* u_regs.engine_run*}]
# Setup from the bridge's address, direction and write data into the register file is timed over two
# clk cycles. They change with the rising request, and the register file takes the access one clk
# cycle after it first sees the request, so they are stable for a whole axil_clk cycle when used.
# The register file asserts that they are the same in the cycle before and at that edge
# (request_held_before_take, request_held_at_take).
set_multicycle_path -setup 2 -end -from $request_registers -to $request_captures
# Hold stays at the edge that both clocks share. -end counts the shift in clk cycles, as for setup.
set_multicycle_path -hold 1 -end -from $request_registers -to $request_captures

# CORE AND AXI4-LITE RESETS
# Both resets are sampled by a two-flop synchronizer that asserts and releases on its own clock, so
# each port is an asynchronous input with a bound and no hold check.
# The zero input delays only give the bounded paths a start.
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_input_delay -clock axil_clk 0.0 [get_ports axil_rst_n]
set reset_synchronizers [get_pins {u_rst_core_sync.first_stage*/D u_rst_axil_sync.first_stage*/D}]
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}] -to $reset_synchronizers
set_false_path -hold -from [get_ports {rst_n axil_rst_n}] -to $reset_synchronizers
