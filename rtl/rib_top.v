// Range-image binning engine: spine logic, control and the four row slices.
module rib_top #(
  parameter [31:0] IDCODE = 32'h1A5B_0001
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         axil_clk,
  input  wire         axil_rst_n,

  input  wire         tck,
  input  wire         tms,
  input  wire         tdi,
  input  wire         trst_n,
  output wire         tdo,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,

  input  wire [3:0]   in_valid,
  output wire [3:0]   in_ready,
  input  wire [191:0] in_data,

  output wire         m_axis_tvalid,
  input  wire         m_axis_tready,
  output wire [63:0]  m_axis_tdata,
  output wire         m_axis_tlast,
  output wire [12:0]  m_axis_tuser,

  input  wire [7:0]   s_axil_awaddr,
  input  wire         s_axil_awvalid,
  output wire         s_axil_awready,
  input  wire [31:0]  s_axil_wdata,
  input  wire [3:0]   s_axil_wstrb,
  input  wire         s_axil_wvalid,
  output wire         s_axil_wready,
  output wire [1:0]   s_axil_bresp,
  output wire         s_axil_bvalid,
  input  wire         s_axil_bready,
  input  wire [7:0]   s_axil_araddr,
  input  wire         s_axil_arvalid,
  output wire         s_axil_arready,
  output wire [31:0]  s_axil_rdata,
  output wire [1:0]   s_axil_rresp,
  output wire         s_axil_rvalid,
  input  wire         s_axil_rready
);

  // RESETS
  wire core_rst_n;
  wire axil_sync_rst_n;
  wire tap_rst_n;

  rib_reset_sync u_rst_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  rib_reset_sync u_rst_axil_sync (
    .clk       (axil_clk),
    .rst_in_n  (axil_rst_n),
    .test_mode (test_mode),
    .rst_out_n (axil_sync_rst_n)
  );

  rib_reset_sync_async u_rst_tap_sync (
    .clk       (tck),
    .rst_in_n  (trst_n),
    .test_mode (test_mode),
    .rst_out_n (tap_rst_n)
  );

  // SCAN AND UNUSED INPUTS
  // The flow stitches the chains, so the ports are placeholders here. Write strobes are ignored
  // because every write covers a whole register. The store BIST done flag is not needed, since
  // rib_regs waits for busy to fall.
  wire [3:0] slice_scan_unused;
  wire       store_bist_done;
  wire       unused_signals;

  assign scan_out       = 8'd0;
  assign unused_signals = ^{scan_in, s_axil_wstrb, slice_scan_unused, store_bist_done};

  // CONTROL SIGNALS
  wire        engine_run;
  wire        flush;
  wire        cfg_clear;
  wire        cfg_sort_key;
  wire [15:0] cfg_range_gate;
  wire [10:0] cfg_start_col;
  wire [3:0]  cfg_lane_en;
  wire [3:0]  lane_enable;
  wire        bist_start;

  // SPINE SIGNALS
  wire [10:0]  base;
  wire         base_advance;
  wire         stream_idle;
  wire         frame_done;
  wire [3:0]   accept_evt;
  wire [3:0]   behind_evt;
  wire [3:0]   lane_active;
  wire [3:0]   credit_loaded;
  wire         drain_enable;
  wire         drain_hold;
  wire [3:0]   enable_block;
  wire         store_bist_busy;
  wire [3:0]   store_bist_fail;

  // SLICE SIGNALS
  wire [3:0]   rx_valid;
  wire [195:0] rx_data;
  wire [3:0]   rx_credit;
  wire [3:0]   rx_ready;
  wire [3:0]   dr_req;
  wire [3:0]   dr_grant;
  wire [3:0]   dr_valid;
  wire [511:0] dr_data;
  wire [3:0]   evt_insert;
  wire [3:0]   evt_duplicate;
  wire [3:0]   evt_below;
  wire [3:0]   evt_push_out;
  wire [3:0]   evt_late;
  wire [3:0]   slice_bist_busy;
  wire [15:0]  slice_bist_fail;

  // REGISTER ACCESS
  wire        reg_request;
  wire        reg_write;
  wire [7:0]  reg_address;
  wire [31:0] reg_write_data;
  wire        reg_ack;
  wire        reg_error;
  wire [31:0] reg_read_data;
  wire        core_ready;

  // TAP HANDSHAKE
  wire        tap_bist_request;
  wire        tap_bist_ack;
  wire [23:0] tap_bist_status;

  // FRONT
  rib_front u_front (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .flush         (flush),
    .engine_run    (engine_run),
    .lane_enable   (lane_enable),
    .cfg_start_col (cfg_start_col),
    .cfg_lane_en   (cfg_lane_en),
    .base          (base),
    .base_advance  (base_advance),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .rx_credit     (rx_credit),
    .rx_ready      (rx_ready),
    .accept_evt    (accept_evt),
    .behind_evt    (behind_evt),
    .lane_active   (lane_active),
    .credit_loaded (credit_loaded),
    .enable_block  (enable_block)
  );

  // BACK
  // With the engine stopped and no lane active every column would count as closed, so the
  // scheduler grants no drain then and the stream does not run on with empty frames.
  assign drain_enable = (engine_run | (|lane_active)) & ~drain_hold;

  rib_back u_back (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .flush           (flush),
    .start_col       (cfg_start_col),
    .drain_enable    (drain_enable),
    .frame_hold      (drain_hold),
    .enable_block    (enable_block),
    .bist_start      (bist_start),
    .dr_req          (dr_req),
    .dr_grant        (dr_grant),
    .dr_valid        (dr_valid),
    .dr_data         (dr_data),
    .base            (base),
    .base_advance    (base_advance),
    .stream_idle     (stream_idle),
    .frame_done      (frame_done),
    .store_bist_busy (store_bist_busy),
    .store_bist_done (store_bist_done),
    .store_bist_fail (store_bist_fail),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser)
  );

  // REGISTERS AND SEQUENCING
  rib_regs #(
    .IDCODE (IDCODE)
  ) u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .reg_request         (reg_request),
    .reg_write           (reg_write),
    .reg_address         (reg_address),
    .reg_write_data      (reg_write_data),
    .reg_ack             (reg_ack),
    .reg_error           (reg_error),
    .reg_read_data       (reg_read_data),
    .core_ready          (core_ready),
    .engine_run          (engine_run),
    .flush               (flush),
    .cfg_clear           (cfg_clear),
    .cfg_sort_key        (cfg_sort_key),
    .cfg_range_gate      (cfg_range_gate),
    .cfg_start_col       (cfg_start_col),
    .cfg_lane_en         (cfg_lane_en),
    .lane_enable         (lane_enable),
    .drain_hold          (drain_hold),
    .stream_idle         (stream_idle),
    .frame_done          (frame_done),
    .base                (base),
    .lane_active         (lane_active),
    .accept_evt          (accept_evt),
    .behind_evt          (behind_evt),
    .credit_loaded       (credit_loaded),
    .slice_rx_ready      (rx_ready),
    .slice_evt_insert    (evt_insert),
    .slice_evt_duplicate (evt_duplicate),
    .slice_evt_below     (evt_below),
    .slice_evt_push_out  (evt_push_out),
    .slice_evt_late      (evt_late),
    .slice_bist_busy     (slice_bist_busy),
    .slice_bist_fail     (slice_bist_fail),
    .store_bist_busy     (store_bist_busy),
    .store_bist_fail     (store_bist_fail),
    .bist_start          (bist_start),
    .tap_bist_request    (tap_bist_request),
    .tap_bist_ack        (tap_bist_ack),
    .tap_bist_status     (tap_bist_status)
  );

  // AXI4-LITE
  rib_axil_bridge u_axil_bridge (
    .clk            (axil_clk),
    .rst_n          (axil_sync_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_ack        (reg_ack),
    .reg_error      (reg_error),
    .reg_read_data  (reg_read_data),
    .core_ready     (core_ready)
  );

  // JTAG
  rib_tap #(
    .IDCODE (IDCODE)
  ) u_tap (
    .tck          (tck),
    .rst_n        (tap_rst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .bist_request (tap_bist_request),
    .bist_ack     (tap_bist_ack),
    .bist_status  (tap_bist_status)
  );

  // SLICES
  wire [1:0] slice_scan_out0;
  wire [1:0] slice_scan_out1;
  wire [1:0] slice_scan_out2;
  wire [1:0] slice_scan_out3;

  assign slice_scan_unused = {^slice_scan_out3, ^slice_scan_out2, ^slice_scan_out1, ^slice_scan_out0};

  rib_slice u_slice0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (2'b00),
    .scan_out       (slice_scan_out0),
    .rx_valid       (rx_valid[0]),
    .rx_data        (rx_data[48:0]),
    .rx_credit      (rx_credit[0]),
    .rx_ready       (rx_ready[0]),
    .dr_req         (dr_req[0]),
    .dr_grant       (dr_grant[0]),
    .dr_valid       (dr_valid[0]),
    .dr_data        (dr_data[127:0]),
    .cfg_clear      (cfg_clear),
    .cfg_sort_key   (cfg_sort_key),
    .cfg_range_gate (cfg_range_gate),
    .cfg_start_col  (cfg_start_col),
    .cfg_lane_en    (cfg_lane_en),
    .evt_insert     (evt_insert[0]),
    .evt_duplicate  (evt_duplicate[0]),
    .evt_below      (evt_below[0]),
    .evt_push_out   (evt_push_out[0]),
    .evt_late       (evt_late[0]),
    .bist_start     (bist_start),
    .bist_busy      (slice_bist_busy[0]),
    .bist_fail      (slice_bist_fail[3:0])
  );

  rib_slice u_slice1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (2'b00),
    .scan_out       (slice_scan_out1),
    .rx_valid       (rx_valid[1]),
    .rx_data        (rx_data[97:49]),
    .rx_credit      (rx_credit[1]),
    .rx_ready       (rx_ready[1]),
    .dr_req         (dr_req[1]),
    .dr_grant       (dr_grant[1]),
    .dr_valid       (dr_valid[1]),
    .dr_data        (dr_data[255:128]),
    .cfg_clear      (cfg_clear),
    .cfg_sort_key   (cfg_sort_key),
    .cfg_range_gate (cfg_range_gate),
    .cfg_start_col  (cfg_start_col),
    .cfg_lane_en    (cfg_lane_en),
    .evt_insert     (evt_insert[1]),
    .evt_duplicate  (evt_duplicate[1]),
    .evt_below      (evt_below[1]),
    .evt_push_out   (evt_push_out[1]),
    .evt_late       (evt_late[1]),
    .bist_start     (bist_start),
    .bist_busy      (slice_bist_busy[1]),
    .bist_fail      (slice_bist_fail[7:4])
  );

  rib_slice u_slice2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (2'b00),
    .scan_out       (slice_scan_out2),
    .rx_valid       (rx_valid[2]),
    .rx_data        (rx_data[146:98]),
    .rx_credit      (rx_credit[2]),
    .rx_ready       (rx_ready[2]),
    .dr_req         (dr_req[2]),
    .dr_grant       (dr_grant[2]),
    .dr_valid       (dr_valid[2]),
    .dr_data        (dr_data[383:256]),
    .cfg_clear      (cfg_clear),
    .cfg_sort_key   (cfg_sort_key),
    .cfg_range_gate (cfg_range_gate),
    .cfg_start_col  (cfg_start_col),
    .cfg_lane_en    (cfg_lane_en),
    .evt_insert     (evt_insert[2]),
    .evt_duplicate  (evt_duplicate[2]),
    .evt_below      (evt_below[2]),
    .evt_push_out   (evt_push_out[2]),
    .evt_late       (evt_late[2]),
    .bist_start     (bist_start),
    .bist_busy      (slice_bist_busy[2]),
    .bist_fail      (slice_bist_fail[11:8])
  );

  rib_slice u_slice3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (2'b00),
    .scan_out       (slice_scan_out3),
    .rx_valid       (rx_valid[3]),
    .rx_data        (rx_data[195:147]),
    .rx_credit      (rx_credit[3]),
    .rx_ready       (rx_ready[3]),
    .dr_req         (dr_req[3]),
    .dr_grant       (dr_grant[3]),
    .dr_valid       (dr_valid[3]),
    .dr_data        (dr_data[511:384]),
    .cfg_clear      (cfg_clear),
    .cfg_sort_key   (cfg_sort_key),
    .cfg_range_gate (cfg_range_gate),
    .cfg_start_col  (cfg_start_col),
    .cfg_lane_en    (cfg_lane_en),
    .evt_insert     (evt_insert[3]),
    .evt_duplicate  (evt_duplicate[3]),
    .evt_below      (evt_below[3]),
    .evt_push_out   (evt_push_out[3]),
    .evt_late       (evt_late[3]),
    .bist_start     (bist_start),
    .bist_busy      (slice_bist_busy[3]),
    .bist_fail      (slice_bist_fail[15:12])
  );

endmodule
