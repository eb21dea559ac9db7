// Four-by-four crossbar at the die centre, with round-robin arbitration and slice credits.
module rib_crossbar (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         flush,
  input  wire [3:0]   item_valid,
  input  wire [203:0] item_data,
  output wire [3:0]   item_free,
  output wire [3:0]   rx_valid,
  output wire [195:0] rx_data,
  input  wire [3:0]   rx_credit,
  input  wire [3:0]   rx_ready,
  output wire [3:0]   credit_loaded,
  output wire [3:0]   enable_in_flight  // lane-enable token held for slice s at [s]
);

  localparam [5:0] QUEUE_DEPTH = 6'd32;

  wire [15:0]  target;      // lane L wants slice s at [4L+s]
  wire [15:0]  grant;       // slice s takes lane L at [4s+L]
  wire [195:0] lane_items;  // slice item of lane L at [49L+48:49L]
  wire [15:0]  enable_held; // lane L holds an enable token for slice s at [4L+s]

  // LANE REGISTERS
  // A token waits here until every slice has taken it, a return until its own slice has.
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      reg [3:0]  mask;
      reg [48:0] item;

      wire [50:0] incoming = item_data[51*lane+50:51*lane];
      wire [1:0]  incoming_slice = incoming[50:49];
      wire        incoming_return = incoming[48:47] == 2'd0;
      wire [3:0]  incoming_mask = incoming_return ? (4'b0001 << incoming_slice) : 4'b1111;
      wire [3:0]  taken = {grant[12+lane], grant[8+lane], grant[4+lane], grant[lane]};
      wire [3:0]  remaining = mask & ~taken;
      wire        free = remaining == 4'b0000;
      wire        load = item_valid[lane] & free;

      assign item_free[lane] = free;
      assign target[4*lane+3:4*lane] = mask;
      assign enable_held[4*lane+3:4*lane] = mask & {4{item[48:47] == 2'd3}};
      assign lane_items[49*lane+48:49*lane] = item;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          mask <= 4'b0000;
          item <= 49'd0;
        end else if (flush) begin
          mask <= 4'b0000;
        end else if (load) begin
          mask <= incoming_mask;
          item <= incoming[48:0];
        end else begin
          mask <= remaining;
        end
      end
    end
  endgenerate

  // SLICE OUTPUTS
  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice
      reg [3:0]  after_winner;  // lanes after the last winner, which have the first claim
      reg        out_valid;
      reg [48:0] out_data;
      reg [5:0]  credit;
      reg        credit_available;
      reg        ready_sample;
      reg        ready_seen;
      reg        credit_sample;
      reg        loaded;

      // ROUND ROBIN
      wire [3:0]  request = {target[12+slice], target[8+slice], target[4+slice], target[slice]} & {4{credit_available}};
      wire [3:0]  request_after = request & after_winner;
      wire [3:0]  candidates = request_after != 4'b0000 ? request_after : request;
      wire [3:0]  candidates_below = {|candidates[2:0], |candidates[1:0], candidates[0], 1'b0};
      wire [3:0]  winner = candidates & ~candidates_below;
      wire        send = request != 4'b0000;
      wire [3:0]  winner_after = {|winner[2:0], |winner[1:0], winner[0], 1'b0};
      wire [48:0] winner_item = ({49{winner[0]}} & lane_items[48:0]) | ({49{winner[1]}} & lane_items[97:49]) | ({49{winner[2]}} & lane_items[146:98]) | ({49{winner[3]}} & lane_items[195:147]);

      assign grant[4*slice+3:4*slice] = winner;
      assign rx_valid[slice] = out_valid;
      assign rx_data[49*slice+48:49*slice] = out_data;
      assign credit_loaded[slice] = loaded;
      assign enable_in_flight[slice] = (out_valid & (out_data[48:47] == 2'd3)) |
                                       enable_held[slice] | enable_held[4+slice] | enable_held[8+slice] | enable_held[12+slice];

      // SPINE REGISTER
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          after_winner <= 4'b0000;
          out_valid <= 1'b0;
          out_data <= 49'd0;
        end else if (flush) begin
          after_winner <= 4'b0000;
          out_valid <= 1'b0;
        end else begin
          out_valid <= send;
          if (send) begin
            after_winner <= winner_after;
            out_data <= winner_item;
          end
        end
      end

      // CREDITS
      // Credits are loaded only on a rise of rx_ready after a flush, because a slice that
      // has not yet seen the flush still shows the ready of its previous clear.
      wire       loaded_next = ~flush & ready_sample & (~ready_seen | loaded);
      wire [5:0] credit_count = credit - {5'd0, send} + {5'd0, credit_sample};
      wire [5:0] credit_next = ~loaded_next ? 6'd0 : ~ready_seen ? QUEUE_DEPTH : credit_count;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          ready_sample <= 1'b0;
          ready_seen <= 1'b0;
          credit_sample <= 1'b0;
          loaded <= 1'b0;
          credit <= 6'd0;
          credit_available <= 1'b0;
        end else begin
          ready_sample <= rx_ready[slice];
          ready_seen <= ready_sample;
          credit_sample <= rx_credit[slice];
          loaded <= loaded_next;
          credit <= credit_next;
          credit_available <= credit_next != 6'd0;
        end
      end
    end
  endgenerate

endmodule
