// Back end of the top: drain scheduler, column store and stream output.
module rib_back (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         flush,
  input  wire [10:0]  start_col,        // sampled while flush is high
  input  wire         drain_enable,
  input  wire         frame_hold,
  input  wire [3:0]   enable_block,
  input  wire         bist_start,

  input  wire [3:0]   dr_req,
  output wire [3:0]   dr_grant,
  input  wire [3:0]   dr_valid,
  input  wire [511:0] dr_data,          // slice s at [128s+127:128s]

  output wire [10:0]  base,
  output wire         base_advance,
  output wire         stream_idle,
  output wire         frame_done,

  output wire         store_bist_busy,
  output wire         store_bist_done,
  output wire [3:0]   store_bist_fail,

  output wire         m_axis_tvalid,
  input  wire         m_axis_tready,
  output wire [63:0]  m_axis_tdata,
  output wire         m_axis_tlast,
  output wire [12:0]  m_axis_tuser
);

  wire         wr_valid;
  wire         wr_buffer;
  wire [6:0]   wr_row;
  wire [127:0] wr_data;

  wire         frame_ready;
  wire         frame_buffer;
  wire [10:0]  frame_column;
  wire         frame_release;

  wire         rd_valid;
  wire         rd_buffer;
  wire [1:0]   rd_layer;
  wire [5:0]   rd_pair;
  wire [63:0]  rd_data;

  rib_drain_sched u_drain_sched (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .start_col     (start_col),
    .drain_enable  (drain_enable),
    .dr_req        (dr_req),
    .enable_block  (enable_block),
    .dr_grant      (dr_grant),
    .dr_valid      (dr_valid),
    .dr_data       (dr_data),
    .base          (base),
    .base_advance  (base_advance),
    .wr_valid      (wr_valid),
    .wr_buffer     (wr_buffer),
    .wr_row        (wr_row),
    .wr_data       (wr_data),
    .frame_ready   (frame_ready),
    .frame_buffer  (frame_buffer),
    .frame_column  (frame_column),
    .frame_release (frame_release)
  );

  rib_store u_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .wr_valid   (wr_valid),
    .wr_buffer  (wr_buffer),
    .wr_row     (wr_row),
    .wr_data    (wr_data),
    .rd_valid   (rd_valid),
    .rd_buffer  (rd_buffer),
    .rd_layer   (rd_layer),
    .rd_pair    (rd_pair),
    .rd_data    (rd_data),
    .bist_start (bist_start),
    .bist_busy  (store_bist_busy),
    .bist_done  (store_bist_done),
    .bist_fail  (store_bist_fail)
  );

  rib_stream u_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .hold          (frame_hold),
    .frame_ready   (frame_ready),
    .frame_buffer  (frame_buffer),
    .frame_column  (frame_column),
    .frame_release (frame_release),
    .rd_valid      (rd_valid),
    .rd_buffer     (rd_buffer),
    .rd_layer      (rd_layer),
    .rd_pair       (rd_pair),
    .rd_data       (rd_data),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .stream_idle   (stream_idle),
    .frame_done    (frame_done)
  );

endmodule
