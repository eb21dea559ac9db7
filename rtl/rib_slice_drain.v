// Lane close tracking and the drain of the oldest column of the slice.
module rib_slice_drain (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        start,          // take the settings and begin tracking
  input  wire        stop,           // BIST start: no requests until the next start
  input  wire [10:0] start_column,
  input  wire [3:0]  lane_enable,
  input  wire        clearing,
  input  wire        enable_arrival, // lane-enable token taken into the input queue

  input  wire        token_valid,
  input  wire [1:0]  token_kind,
  input  wire [1:0]  token_lane,
  input  wire [10:0] token_column,

  output reg         dr_req,
  input  wire        dr_grant,

  output reg  [10:0] drain_column,   // oldest column not yet drained
  output reg         drain_read,
  output wire [8:0]  drain_address
);

  localparam [1:0] KIND_CLOSE   = 2'd1;
  localparam [1:0] KIND_DISABLE = 2'd2;
  localparam [1:0] KIND_ENABLE  = 2'd3;

  reg         tracking;
  reg         column_ready;
  reg  [5:0]  enables_queued;
  reg  [4:0]  beat;
  wire [3:0]  lane_done;
  wire        enable_taken;
  wire        ready_now;
  wire        grant_taken;

  assign grant_taken   = dr_grant & dr_req;
  assign drain_address = {drain_column[3:0], beat};

  // LANE STATE
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      reg         active;
      reg  [10:0] closed;
      wire [10:0] distance;
      wire        token_here;

      assign token_here      = token_valid & (token_lane == lane);
      assign distance        = closed - drain_column;
      assign lane_done[lane] = ~active | (distance < 11'd1024);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          active <= 1'b0;
          closed <= 11'd0;
        end else if (start) begin
          active <= lane_enable[lane];
          closed <= start_column - 11'd1;
        end else if (token_here) begin
          if (token_kind == KIND_DISABLE) begin
            active <= 1'b0;
          end
          if (token_kind == KIND_ENABLE) begin
            active <= 1'b1;
          end
          if (token_kind == KIND_CLOSE || token_kind == KIND_ENABLE) begin
            closed <= token_column;
          end
        end
      end
    end
  endgenerate

  // ENABLE TOKENS IN THE QUEUE
  // A lane-enable token reopens the columns after its closed column, so no request is made on the
  // lane state from before it while it waits in the queue.
  assign enable_taken = token_valid & (token_kind == KIND_ENABLE);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enables_queued <= 6'd0;
    end else if (start || stop) begin
      enables_queued <= 6'd0;
    end else begin
      enables_queued <= enables_queued + {5'd0, enable_arrival} - {5'd0, enable_taken};
    end
  end

  // REQUEST
  // The readiness is registered once more, so the request rises four cycles after the closing token
  // reaches the slice input register, when every earlier return of the column has been written. The
  // request falls again without a grant when an enable token arrives, and the top grants no slice
  // while an enable token is on its way to it, so such a request is never granted.
  assign ready_now = tracking & ~clearing & (&lane_done) & (enables_queued == 6'd0) & ~enable_arrival;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking     <= 1'b0;
      column_ready <= 1'b0;
      dr_req       <= 1'b0;
    end else if (start || stop) begin
      tracking     <= start;
      column_ready <= 1'b0;
      dr_req       <= 1'b0;
    end else begin
      column_ready <= ready_now & ~drain_read & ~grant_taken;
      dr_req       <= ready_now & ~drain_read & ~grant_taken & (dr_req | column_ready);
    end
  end

  // DRAIN READS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_column <= 11'd0;
      drain_read   <= 1'b0;
      beat         <= 5'd0;
    end else if (start || stop) begin
      drain_column <= start_column;
      drain_read   <= 1'b0;
      beat         <= 5'd0;
    end else if (grant_taken) begin
      drain_read <= 1'b1;
      beat       <= 5'd0;
    end else if (drain_read) begin
      beat <= beat + 5'd1;
      if (beat == 5'd31) begin
        drain_read   <= 1'b0;
        drain_column <= drain_column + 11'd1;
      end
    end
  end

endmodule
