// Drain scheduler: grants the slices in turn for the base column and fills the store buffers.
module rib_drain_sched (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         flush,
  input  wire [10:0]  start_col,        // sampled while flush is high
  input  wire         drain_enable,     // engine running or a lane active

  input  wire [3:0]   dr_req,
  input  wire [3:0]   enable_block,     // lane-enable token on its way to slice s at [s]
  output reg  [3:0]   dr_grant,
  input  wire [3:0]   dr_valid,
  input  wire [511:0] dr_data,          // slice s at [128s+127:128s]

  output reg  [10:0]  base,
  output reg          base_advance,     // high in the first cycle of the new base

  output reg          wr_valid,
  output reg          wr_buffer,
  output reg  [6:0]   wr_row,
  output reg  [127:0] wr_data,          // slot k at [32k+31:32k]

  output wire         frame_ready,
  output wire         frame_buffer,
  output wire [10:0]  frame_column,
  input  wire         frame_release
);

  reg [1:0]  turn;
  reg        draining;
  reg [4:0]  beat;
  reg        fill_buffer;
  reg        read_buffer;
  reg [1:0]  buffer_full;
  reg [10:0] buffer_column0;
  reg [10:0] buffer_column1;

  wire         grant_now;
  wire         beat_now;
  wire         slice_done;
  wire         column_done;
  wire [127:0] turn_data;

  // TURN AND GRANT
  assign grant_now   = drain_enable & ~draining & dr_req[turn] & ~enable_block[turn] & ~buffer_full[fill_buffer];
  assign beat_now    = draining & dr_valid[turn];
  assign slice_done  = beat_now & (beat == 5'd31);
  assign column_done = slice_done & (turn == 2'd3);
  assign turn_data   = dr_data[turn*128 +: 128];

  // BUFFER HANDOVER
  assign frame_ready  = buffer_full[read_buffer];
  assign frame_buffer = read_buffer;
  assign frame_column = read_buffer ? buffer_column1 : buffer_column0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dr_grant       <= 4'd0;
      turn           <= 2'd0;
      draining       <= 1'b0;
      beat           <= 5'd0;
      base           <= 11'd0;
      base_advance   <= 1'b0;
      fill_buffer    <= 1'b0;
      read_buffer    <= 1'b0;
      buffer_full    <= 2'b00;
      buffer_column0 <= 11'd0;
      buffer_column1 <= 11'd0;
      wr_valid       <= 1'b0;
      wr_buffer      <= 1'b0;
      wr_row         <= 7'd0;
    end else if (flush) begin
      dr_grant     <= 4'd0;
      turn         <= 2'd0;
      draining     <= 1'b0;
      beat         <= 5'd0;
      base         <= start_col;
      base_advance <= 1'b0;
      fill_buffer  <= 1'b0;
      read_buffer  <= 1'b0;
      buffer_full  <= 2'b00;
      wr_valid     <= 1'b0;
    end else begin
      dr_grant     <= grant_now ? (4'd1 << turn) : 4'd0;
      base_advance <= column_done;
      wr_valid     <= beat_now;
      wr_buffer    <= fill_buffer;
      wr_row       <= {beat, turn};

      if (grant_now) begin
        draining <= 1'b1;
        beat     <= 5'd0;
      end

      if (beat_now) begin
        beat <= beat + 5'd1;
      end

      if (slice_done) begin
        draining <= 1'b0;
        turn     <= turn + 2'd1;
      end

      // Column complete
      if (column_done) begin
        buffer_full[fill_buffer] <= 1'b1;
        fill_buffer              <= ~fill_buffer;
        base                     <= base + 11'd1;
        if (fill_buffer) begin
          buffer_column1 <= base;
        end else begin
          buffer_column0 <= base;
        end
      end

      // The stream releases only a full buffer, never the one being filled.
      if (frame_release) begin
        buffer_full[read_buffer] <= 1'b0;
        read_buffer              <= ~read_buffer;
      end
    end
  end

  // BEAT DATA
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_data <= 128'd0;
    end else begin
      wr_data <= turn_data;
    end
  end

endmodule
