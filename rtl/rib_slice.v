// Slice of the binning engine that keeps the sorted returns of every fourth row.
module rib_slice #(
  parameter LIST_DEPTH = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [1:0]   scan_in,
  output wire [1:0]   scan_out,

  input  wire         rx_valid,
  input  wire [48:0]  rx_data,
  output wire         rx_credit,
  output wire         rx_ready,

  output wire         dr_req,
  input  wire         dr_grant,
  output wire         dr_valid,
  output wire [127:0] dr_data,

  input  wire         cfg_clear,
  input  wire         cfg_sort_key,
  input  wire [15:0]  cfg_range_gate,
  input  wire [10:0]  cfg_start_col,
  input  wire [3:0]   cfg_lane_en,

  output wire         evt_insert,
  output wire         evt_duplicate,
  output wire         evt_below,
  output wire         evt_push_out,
  output wire         evt_late,

  input  wire         bist_start,
  output wire         bist_busy,
  output wire [3:0]   bist_fail
);

  localparam LIST_BITS = LIST_DEPTH * 32;

  // RESET
  // The port reset is already synchronized in the top. It is registered once more here so that it
  // reaches the far side of the slice within a cycle, and in test mode it bypasses that flop for scan.
  reg  reset_register_n;
  wire reset_n;

  always @(posedge clk) begin
    reset_register_n <= rst_n;
  end

  assign reset_n = test_mode ? rst_n : reset_register_n;

  // Scan chains are stitched by the flow.
  assign scan_out = 2'b00;

  // INPUT REGISTERS
  reg        rx_valid_q;
  reg [48:0] rx_item;
  reg        dr_grant_q;
  reg        cfg_clear_q;
  reg        bist_start_q;
  reg        sort_key;
  reg [15:0] range_gate;
  reg [10:0] start_column;
  reg [3:0]  lane_enable;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rx_valid_q   <= 1'b0;
      rx_item      <= 49'd0;
      dr_grant_q   <= 1'b0;
      cfg_clear_q  <= 1'b0;
      bist_start_q <= 1'b0;
      sort_key     <= 1'b0;
      range_gate   <= 16'd0;
      start_column <= 11'd0;
      lane_enable  <= 4'd0;
    end else begin
      rx_valid_q   <= rx_valid;
      dr_grant_q   <= dr_grant;
      cfg_clear_q  <= cfg_clear;
      bist_start_q <= bist_start;
      if (rx_valid) begin
        rx_item <= rx_data;
      end
      if (cfg_clear) begin
        sort_key     <= cfg_sort_key;
        range_gate   <= cfg_range_gate;
        start_column <= cfg_start_col;
        lane_enable  <= cfg_lane_en;
      end
    end
  end

  // CLEAR AND BIST SEQUENCING
  wire       clear_begin;
  wire       bist_begin;
  wire       clearing;
  wire [8:0] clear_address;
  wire       bist_mode;
  wire       mbist_busy;
  wire       flush;
  wire       accept;
  wire       enable_arrival;

  rib_slice_clear u_clear (
    .clk           (clk),
    .rst_n         (reset_n),
    .cfg_clear     (cfg_clear_q),
    .bist_start    (bist_start_q),
    .mbist_busy    (mbist_busy),
    .clear_begin   (clear_begin),
    .bist_begin    (bist_begin),
    .clearing      (clearing),
    .clear_address (clear_address),
    .bist_mode     (bist_mode),
    .rx_ready      (rx_ready)
  );

  // Items that meet a flush, a clear or the march are dropped, since the top resets their credits.
  assign flush     = clear_begin | bist_begin;
  assign accept    = rx_valid_q & ~clearing & ~bist_mode & ~cfg_clear_q & ~bist_start_q;
  assign enable_arrival = accept & (rx_item[48:47] == 2'd3);
  assign bist_busy = bist_mode;

  // INPUT QUEUE
  wire        head_valid;
  wire [48:0] head_item;
  wire        head_pop;

  rib_slice_queue u_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .flush      (flush),
    .in_valid   (accept),
    .in_item    (rx_item),
    .head_valid (head_valid),
    .head_item  (head_item),
    .head_pop   (head_pop),
    .credit     (rx_credit)
  );

  // DRAIN CONTROL
  wire        token_valid;
  wire [1:0]  token_kind;
  wire [1:0]  token_lane;
  wire [10:0] token_column;
  wire [10:0] drain_column;
  wire        drain_read;
  wire [8:0]  drain_address;

  rib_slice_drain u_drain (
    .clk            (clk),
    .rst_n          (reset_n),
    .start          (clear_begin),
    .stop           (bist_begin),
    .start_column   (start_column),
    .lane_enable    (lane_enable),
    .clearing       (clearing),
    .enable_arrival (enable_arrival),
    .token_valid    (token_valid),
    .token_kind     (token_kind),
    .token_lane     (token_lane),
    .token_column   (token_column),
    .dr_req         (dr_req),
    .dr_grant       (dr_grant_q),
    .drain_column   (drain_column),
    .drain_read     (drain_read),
    .drain_address  (drain_address)
  );

  // INSERTION PIPELINE
  wire                 rd_en;
  wire [8:0]           rd_addr;
  wire                 wr_en;
  wire [8:0]           wr_addr;
  wire [LIST_BITS-1:0] wr_data;
  wire [LIST_BITS-1:0] capture_data;
  wire [LIST_BITS-1:0] drain_list;

  rib_slice_pipe #(
    .LIST_DEPTH (LIST_DEPTH)
  ) u_pipe (
    .clk           (clk),
    .rst_n         (reset_n),
    .flush         (flush),
    .sort_key      (sort_key),
    .range_gate    (range_gate),
    .head_valid    (head_valid),
    .head_item     (head_item),
    .head_pop      (head_pop),
    .halt          (bist_mode),
    .clearing      (clearing),
    .clear_address (clear_address),
    .drain_read    (drain_read),
    .drain_address (drain_address),
    .drain_column  (drain_column),
    .token_valid   (token_valid),
    .token_kind    (token_kind),
    .token_lane    (token_lane),
    .token_column  (token_column),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .capture_data  (capture_data),
    .wr_en         (wr_en),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .evt_insert    (evt_insert),
    .evt_duplicate (evt_duplicate),
    .evt_below     (evt_below),
    .evt_push_out  (evt_push_out),
    .evt_late      (evt_late),
    .dr_valid      (dr_valid),
    .dr_data       (drain_list)
  );

  generate
    if (LIST_DEPTH < 4) begin : g_short_drain
      assign dr_data = {{(128-LIST_BITS){1'b0}}, drain_list};
    end else begin : g_full_drain
      assign dr_data = drain_list;
    end
  endgenerate

  // SLOT SRAMS
  wire                  mem_bist_en;
  wire                  mem_rd_en;
  wire [8:0]            mem_rd_addr;
  wire                  mem_wr_en;
  wire [8:0]            mem_wr_addr;
  wire [31:0]           mem_wr_data;
  wire [LIST_DEPTH-1:0] mem_fail;

  genvar slot;
  generate
    for (slot = 0; slot < LIST_DEPTH; slot = slot + 1) begin : g_slot
      rib_slice_slot u_slot (
        .clk          (clk),
        .rst_n        (reset_n),
        .rd_en        (rd_en),
        .rd_addr      (rd_addr),
        .wr_en        (wr_en),
        .wr_addr      (wr_addr),
        .wr_data      (wr_data[slot*32 +: 32]),
        .capture_data (capture_data[slot*32 +: 32]),
        .bist_en      (mem_bist_en),
        .bist_rd_en   (mem_rd_en),
        .bist_rd_addr (mem_rd_addr),
        .bist_wr_en   (mem_wr_en),
        .bist_wr_addr (mem_wr_addr),
        .bist_wr_data (mem_wr_data)
      );
    end
  endgenerate

  // MEMORY BIST
  rib_mbist #(
    .ADDR_BITS (9),
    .NUM_MEMS  (LIST_DEPTH),
    .DATA_BITS (32)
  ) u_mbist (
    .clk         (clk),
    .rst_n       (reset_n),
    .start       (bist_begin),
    .busy        (mbist_busy),
    .done        (),
    .fail        (mem_fail),
    .mem_bist_en (mem_bist_en),
    .mem_rd_en   (mem_rd_en),
    .mem_rd_addr (mem_rd_addr),
    .mem_wr_en   (mem_wr_en),
    .mem_wr_addr (mem_wr_addr),
    .mem_wr_data (mem_wr_data),
    .mem_rd_data (capture_data)
  );

  generate
    if (LIST_DEPTH < 4) begin : g_short_fail
      assign bist_fail = {{(4-LIST_DEPTH){1'b0}}, mem_fail};
    end else begin : g_full_fail
      assign bist_fail = mem_fail;
    end
  endgenerate

endmodule
