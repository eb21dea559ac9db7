// Ingress lanes, west-arm pipeline, window check and crossbar of the spine.
module rib_front (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         flush,
  input  wire         engine_run,
  input  wire [3:0]   lane_enable,
  input  wire [10:0]  cfg_start_col,
  input  wire [3:0]   cfg_lane_en,
  input  wire [10:0]  base,
  input  wire         base_advance,
  input  wire [3:0]   in_valid,
  output wire [3:0]   in_ready,
  input  wire [191:0] in_data,
  output wire [3:0]   rx_valid,
  output wire [195:0] rx_data,
  input  wire [3:0]   rx_credit,
  input  wire [3:0]   rx_ready,
  output wire [3:0]   accept_evt,
  output wire [3:0]   behind_evt,
  output wire [3:0]   lane_active,
  output wire [3:0]   credit_loaded,
  output reg  [3:0]   enable_block      // no drain grant for slice s at [s]
);

  wire [3:0]   ingress_valid;
  wire [3:0]   ingress_ready;
  wire [195:0] ingress_data;
  wire [3:0]   arm_valid;
  wire [3:0]   arm_ready;
  wire [195:0] arm_data;
  wire [3:0]   item_valid;
  wire [203:0] item_data;
  wire [3:0]   item_free;
  wire [3:0]   enable_waiting;
  wire [3:0]   enable_in_flight;

  // WEST EDGE AND WEST ARM
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      rib_ingress u_ingress (
        .clk         (clk),
        .rst_n       (rst_n),
        .flush       (flush),
        .engine_run  (engine_run),
        .lane_enable (lane_enable[lane]),
        .lane_active (lane_active[lane]),
        .in_valid    (in_valid[lane]),
        .in_ready    (in_ready[lane]),
        .in_data     (in_data[48*lane+47:48*lane]),
        .out_valid   (ingress_valid[lane]),
        .out_ready   (ingress_ready[lane]),
        .out_data    (ingress_data[49*lane+48:49*lane]),
        .accept_evt  (accept_evt[lane])
      );

      rib_west_pipe u_west_pipe (
        .clk       (clk),
        .rst_n     (rst_n),
        .flush     (flush),
        .in_valid  (ingress_valid[lane]),
        .in_ready  (ingress_ready[lane]),
        .in_data   (ingress_data[49*lane+48:49*lane]),
        .out_valid (arm_valid[lane]),
        .out_ready (arm_ready[lane]),
        .out_data  (arm_data[49*lane+48:49*lane])
      );
    end
  endgenerate

  // CENTRE
  rib_window u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .engine_run     (engine_run),
    .lane_enable    (lane_enable),
    .cfg_start_col  (cfg_start_col),
    .cfg_lane_en    (cfg_lane_en),
    .base           (base),
    .base_advance   (base_advance),
    .in_valid       (arm_valid),
    .in_ready       (arm_ready),
    .in_data        (arm_data),
    .item_valid     (item_valid),
    .item_data      (item_data),
    .item_free      (item_free),
    .lane_active    (lane_active),
    .enable_waiting (enable_waiting),
    .behind_evt     (behind_evt)
  );

  rib_crossbar u_crossbar (
    .clk              (clk),
    .rst_n            (rst_n),
    .flush            (flush),
    .item_valid       (item_valid),
    .item_data        (item_data),
    .item_free        (item_free),
    .rx_valid         (rx_valid),
    .rx_data          (rx_data),
    .rx_credit        (rx_credit),
    .rx_ready         (rx_ready),
    .credit_loaded    (credit_loaded),
    .enable_in_flight (enable_in_flight)
  );

  // ENABLE TOKENS ON THEIR WAY
  // A slice that has requested a drain withdraws the request two cycles after a lane-enable token
  // reaches it. Its grant is held back from the enable's start until then, because a grant on the
  // old request would drain a column that the joining lane has not closed, or be lost.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_block <= 4'd0;
    end else begin
      enable_block <= enable_in_flight | {4{|enable_waiting}};
    end
  end

endmodule
