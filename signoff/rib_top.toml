include = "signoff/rib_top.limits.toml"
design = "designs/rib_top.json"
related_clocks = [["core_clk", "axil_clk"]]

[vars]
slice_views = "build/rib_slice/views"

[files]
synth = "build/rib_top/synth.v"
odb = "build/rib_top/final.odb"
gds = "build/rib_top/final.gds"

[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 2.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 2.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "t*"
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the only responses are OKAY (0) and SLVERR (2), so bit 0 of each is always 0 (Interface, rib_top ports)"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb"]
reason = "no register has a writable bit above 15, and a write always writes the whole register, so the strobes are ignored (Interface, rib_top ports and AXI4-Lite registers)"

[[mode]]
name = "func"
sdc = ["constraints/rib_top.func.sdc", "constraints/rib_top_scan_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rib_top.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rib_top.bist.sdc", "constraints/rib_top_scan_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "rib_slice"
lef = "$slice_views/rib_slice.lef"
gds = "$slice_views/rib_slice.gds"
lib = { slow = "$slice_views/rib_slice_slow.lib", typical = "$slice_views/rib_slice_typ.lib", fast = "$slice_views/rib_slice_fast.lib" }

# TAP, and March C- with a stuck read bit on chosen SRAMs, so that every BIST fail bit is seen set
# and cleared through the TAP and AXI4-Lite
[[extra_bench]]
top = "rib_netlist_tb"
files = ["tb/rib_sram_check.v", "tb/rib_sram_bind.sv", "tb/rib_netlist_tb.v"]
timescale = "1ns/1ps"
plusargs = ["+test=tap", "+test=faults"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the top's flops for scan flops and stitches eight chains through the slices, whose scan_in pins the RTL ties to 0; with scan_en at 0 the slices do not read them"

[[retimed]]
registers = ["u_axil_bridge.s_axil_wready", "u_axil_bridge.s_axil_bresp[1]",
             "u_back.u_store.g_memory[*].u_sram.bist_wr_addr[*]", "u_back.u_stream.read_layer[0]",
             "u_back.u_stream.beat_word[75]", "u_front.u_crossbar.g_lane[3].item[45]"]
reason = "synthesis merged each with a register of the same next state, so the netlist has no register of that name: s_axil_wready is a buffer of s_axil_awready, s_axil_rresp[1] one of s_axil_bresp[1], and the store SRAMs' BIST write and read addresses come from one register (read in the synthesized netlist); for the stream and crossbar bits the partners were read from the check's list of unmatched registers (u_back.u_stream.queue, u_front.u_crossbar.g_slice[*].out_data[45]), not traced"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axil_rst_n"]
modes = ["func", "bist"]
reason = "outside resets, asserted and released through a two-flop synchronizer on their own clock"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
modes = ["func", "bist"]
reason = "outside JTAG reset, asserted at once and released through a synchronizer on tck"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n", "trst_n"]
modes = ["shift"]
reason = "test mode takes every reset straight from its port, timed by the tester like scan data"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request"]
reason = "BIST start request from the TAP, a level held until the core's acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.tap_bist_ack", "u_regs.bist_run", "u_regs.bist_done", "u_regs.bist_fail_any",
        "u_regs.bist_refused", "u_regs.bist_result"]
reason = "acknowledge level and BIST status to the TAP; the status is stable while done is high"

[power]
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
# Taps on the TopMetal2 plates that flow/top/pdn.tcl prints, three north and two south per rail
sources.VDD = [["TopMetal2", 630.37, 2321.68], ["TopMetal2", 1776.24, 2321.65], ["TopMetal2", 2922.12, 2321.68], ["TopMetal2", 937.64, 43.46], ["TopMetal2", 2614.84, 43.46]]
sources.VSS = [["TopMetal2", 630.37, 2338.44], ["TopMetal2", 1776.24, 2338.43], ["TopMetal2", 2922.12, 2338.44], ["TopMetal2", 937.64, 27.46], ["TopMetal2", 2614.84, 27.46]]
