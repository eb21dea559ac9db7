// Window check at the die centre: lane state, close tokens and drops for the four lanes.
module rib_window (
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
  input  wire [195:0] in_data,
  output wire [3:0]   item_valid,
  output wire [203:0] item_data,
  input  wire [3:0]   item_free,
  output wire [3:0]   lane_active,
  output wire [3:0]   enable_waiting,   // lane-enable token not yet in the crossbar
  output wire [3:0]   behind_evt
);

  localparam [1:0] KIND_RETURN = 2'd0;
  localparam [1:0] KIND_CLOSE = 2'd1;
  localparam [1:0] KIND_DISABLE = 2'd2;
  localparam [1:0] KIND_ENABLE = 2'd3;

  wire [10:0] start_closed = cfg_start_col - 11'd1;
  wire [10:0] base_closed = base - 11'd1;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      reg        head_valid;
      reg [48:0] head_data;
      reg        skid_valid;
      reg [48:0] skid_data;
      reg        ready;
      reg        active;
      reg [10:0] closed;
      reg        enable_pending;
      reg        behind;

      // HEAD FIELDS
      wire        is_token = head_data[48];
      wire        is_marker = ~head_data[48] & head_data[47];
      wire        is_return = ~head_data[48] & ~head_data[47];
      wire [10:0] column = head_data[39:29];
      wire [10:0] column_before = column - 11'd1;

      // COLUMN COMPARES
      wire [10:0] window_offset = column - base;
      wire [10:0] closed_gap = closed - column;
      wire        behind_window = window_offset[10];
      wire        in_window = window_offset < 11'd16;
      wire        ahead_window = ~in_window & ~behind_window;
      wire        lane_closed = ~closed_gap[10];
      wire        stale = behind_window | lane_closed;
      // Given a column after the closed one, c - 1 is after it too unless c = closed + 1.
      wire        close_first = closed_gap != 11'h7FF;

      // DECISION
      // An implicit close goes out even when the return then stalls ahead of the window.
      wire live = head_valid & ~enable_pending;
      wire drop = live & ~is_token & stale;
      wire send_enable = enable_pending;
      wire send_disable = live & is_token;
      wire send_close = live & ~is_token & ~stale & (is_marker | close_first);
      wire send_return = live & is_return & ~stale & ~close_first & ~ahead_window;
      wire send = send_enable | send_disable | send_close | send_return;
      wire sent = send & item_free[lane];
      wire pop = drop | (sent & ~send_enable & ~(send_close & is_return));
      wire enable_start = base_advance & engine_run & lane_enable[lane] & ~active & ~enable_pending;

      // ITEM TO THE CROSSBAR
      wire [10:0] close_column = is_marker ? column : column_before;
      wire [1:0]  item_kind = send_enable ? KIND_ENABLE : send_disable ? KIND_DISABLE : send_close ? KIND_CLOSE : KIND_RETURN;
      wire [10:0] item_column = send_enable ? base_closed : send_close ? close_column : column;
      wire [1:0]  lane_index = lane;

      assign item_valid[lane] = send;
      assign item_data[51*lane+50:51*lane] = {head_data[41:40], item_kind, lane_index, item_column, head_data[46:42], head_data[28:0]};
      assign in_ready[lane] = ready;
      assign lane_active[lane] = active;
      assign enable_waiting[lane] = enable_pending;
      assign behind_evt[lane] = behind;

      // HEAD AND SKID REGISTERS
      wire head_open = ~head_valid | pop;
      wire load = in_valid[lane] & ready;
      wire skid_valid_next = ~head_open & (skid_valid | load);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          head_valid <= 1'b0;
          head_data <= 49'd0;
          skid_valid <= 1'b0;
          skid_data <= 49'd0;
          ready <= 1'b0;
        end else if (flush) begin
          head_valid <= 1'b0;
          skid_valid <= 1'b0;
          ready <= 1'b0;
        end else begin
          if (head_open) begin
            head_valid <= skid_valid | load;
            if (skid_valid) begin
              head_data <= skid_data;
            end else if (load) begin
              head_data <= in_data[49*lane+48:49*lane];
            end
          end else if (load) begin
            skid_data <= in_data[49*lane+48:49*lane];
          end
          skid_valid <= skid_valid_next;
          ready <= ~skid_valid_next;
        end
      end

      // LANE STATE
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          active <= 1'b0;
          closed <= 11'd0;
          enable_pending <= 1'b0;
        end else if (flush) begin
          active <= cfg_lane_en[lane];
          closed <= start_closed;
          enable_pending <= 1'b0;
        end else begin
          if (sent & send_enable) begin
            active <= 1'b1;
            closed <= base_closed;
          end else if (sent & send_disable) begin
            active <= 1'b0;
          end else if (sent & send_close) begin
            closed <= close_column;
          end
          enable_pending <= (enable_start | (enable_pending & ~sent)) & engine_run & lane_enable[lane];
        end
      end

      // BEHIND EVENTS
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          behind <= 1'b0;
        end else begin
          behind <= drop & is_return;
        end
      end
    end
  endgenerate

endmodule
