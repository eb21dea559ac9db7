// Core register file with engine enable, flush and memory BIST sequencing.
module rib_regs #(
  parameter [31:0] IDCODE = 32'h1A5B_0001
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        reg_request,
  input  wire        reg_write,
  input  wire [7:0]  reg_address,
  input  wire [31:0] reg_write_data,
  output reg         reg_ack,
  output reg         reg_error,
  output reg  [31:0] reg_read_data,
  output reg         core_ready,

  output reg         engine_run,
  output reg         flush,
  output reg         cfg_clear,
  output reg         cfg_sort_key,
  output reg  [15:0] cfg_range_gate,
  output reg  [10:0] cfg_start_col,
  output reg  [3:0]  cfg_lane_en,
  output wire [3:0]  lane_enable,
  output wire        drain_hold,

  input  wire        stream_idle,
  input  wire        frame_done,
  input  wire [10:0] base,
  input  wire [3:0]  lane_active,
  input  wire [3:0]  accept_evt,
  input  wire [3:0]  behind_evt,
  input  wire [3:0]  credit_loaded,

  input  wire [3:0]  slice_rx_ready,
  input  wire [3:0]  slice_evt_insert,
  input  wire [3:0]  slice_evt_duplicate,
  input  wire [3:0]  slice_evt_below,
  input  wire [3:0]  slice_evt_push_out,
  input  wire [3:0]  slice_evt_late,
  input  wire [3:0]  slice_bist_busy,
  input  wire [15:0] slice_bist_fail,
  input  wire        store_bist_busy,
  input  wire [3:0]  store_bist_fail,
  output reg         bist_start,

  input  wire        tap_bist_request,
  output reg         tap_bist_ack,
  output wire [23:0] tap_bist_status
);

  localparam [5:0] INDEX_ID          = 6'h00;
  localparam [5:0] INDEX_CTRL        = 6'h01;
  localparam [5:0] INDEX_RANGE_GATE  = 6'h02;
  localparam [5:0] INDEX_START_COL   = 6'h03;
  localparam [5:0] INDEX_STATUS      = 6'h04;
  localparam [5:0] INDEX_BIST_RESULT = 6'h05;
  localparam [5:0] INDEX_ACCEPTED    = 6'h08;
  localparam [5:0] INDEX_BEHIND      = 6'h09;
  localparam [5:0] INDEX_INSERTED    = 6'h0A;
  localparam [5:0] INDEX_DUPLICATE   = 6'h0B;
  localparam [5:0] INDEX_BELOW       = 6'h0C;
  localparam [5:0] INDEX_PUSHED      = 6'h0D;
  localparam [5:0] INDEX_LATE        = 6'h0E;
  localparam [5:0] INDEX_FRAMES      = 6'h0F;

  localparam [1:0] ENGINE_OFF        = 2'd0;
  localparam [1:0] ENGINE_WAIT_IDLE  = 2'd1;
  localparam [1:0] ENGINE_WAIT_READY = 2'd2;
  localparam [1:0] ENGINE_RUN        = 2'd3;

  localparam [1:0] BIST_IDLE   = 2'd0;
  localparam [1:0] BIST_START  = 2'd1;
  localparam [1:0] BIST_WAIT   = 2'd2;
  localparam [1:0] BIST_FINISH = 2'd3;

  // The slices answer a cfg_clear or bist_start pulse on rx_ready and bist_busy within this many
  // cycles, and until then still show the state from before it.
  localparam [2:0] SETTLE_CYCLES = 3'd7;

  // SETTINGS AS WRITTEN
  reg        ctrl_enable;
  reg        ctrl_sort_key;
  reg [3:0]  ctrl_lane_en;
  reg [15:0] range_gate;
  reg [10:0] start_col;

  // SEQUENCING
  reg [1:0]  engine_state;
  reg [1:0]  bist_state;
  reg        bist_run;
  reg [2:0]  settle_count;
  reg        bist_done;
  reg        bist_fail_any;
  reg        bist_refused;
  reg [19:0] bist_result;

  wire        all_ready;
  wire        bist_allowed;
  wire        engine_start;
  wire        engine_flush;
  wire        tap_request;
  wire        tap_take;
  wire        bist_accept;
  wire        clearing;
  wire [5:0]  index;
  wire        aligned;
  wire        ctrl_write;
  wire        access_take;
  wire        index_valid;
  wire [31:0] status_word;
  wire [31:0] ctrl_word;
  wire [31:0] count_accepted;
  wire [31:0] count_behind;
  wire [31:0] count_inserted;
  wire [31:0] count_duplicate;
  wire [31:0] count_below;
  wire [31:0] count_pushed;
  wire [31:0] count_late;
  wire [31:0] count_frames;
  reg  [31:0] read_word;
  reg         request_seen;  // request high at the last edge
  reg  [1:0]  access_wait;   // access taken one and two cycles ago

  assign all_ready = &slice_rx_ready;
  assign clearing  = ~all_ready & ~bist_run;

  // CORE READY FLAG
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // TAP REQUEST SYNCHRONIZER
  rib_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_sync_tap_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_bist_request),
    .q     (tap_request)
  );

  // BIST ADMISSION
  // A start that would be accepted waits while a slice clears its cells, so that a request made soon
  // after reset is not refused. Any other start is answered at once. The engine state may still be
  // leaving RUN when a start is accepted, which is safe because engine_run falls with the write.
  assign bist_allowed = ~ctrl_enable & (bist_state == BIST_IDLE) & stream_idle;
  assign tap_take     = tap_request & ~tap_bist_ack & (~bist_allowed | all_ready);
  assign bist_accept  = tap_take & bist_allowed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_bist_ack <= 1'b0;
    end else if (tap_take) begin
      tap_bist_ack <= 1'b1;
    end else if (!tap_request) begin
      tap_bist_ack <= 1'b0;
    end
  end

  // DRAIN AND FRAME HOLD
  // From an enable write until the engine runs, no drain is granted and no frame starts, so the
  // flush meets only the frame in progress and discards every full buffer of the stopped run. The
  // hold also covers the cycles after any flush in which a slice still shows its old request.
  assign drain_hold = (ctrl_enable & (engine_state != ENGINE_RUN)) | flush | (settle_count != 3'd0);

  // ENGINE SEQUENCE
  assign engine_start = (engine_state == ENGINE_OFF) & ctrl_enable & (bist_state == BIST_IDLE);
  assign engine_flush = (engine_state == ENGINE_WAIT_IDLE) & ctrl_enable & stream_idle & all_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_OFF;
      engine_run   <= 1'b0;
    end else begin
      case (engine_state)
        ENGINE_OFF: begin
          if (engine_start) begin
            engine_state <= ENGINE_WAIT_IDLE;
          end
        end

        ENGINE_WAIT_IDLE: begin
          if (!ctrl_enable) begin
            engine_state <= ENGINE_OFF;
          end else if (engine_flush) begin
            engine_state <= ENGINE_WAIT_READY;
          end
        end

        ENGINE_WAIT_READY: begin
          if (!ctrl_enable) begin
            engine_state <= ENGINE_OFF;
          end else if (settle_count == 3'd0 && credit_loaded == 4'hF) begin
            engine_state <= ENGINE_RUN;
            engine_run   <= 1'b1;
          end
        end

        default: begin
          if (!ctrl_enable) begin
            engine_state <= ENGINE_OFF;
          end
        end
      endcase

      // A write that clears ENABLE stops the lanes on its own edge, ahead of its response.
      if (ctrl_write && !reg_write_data[0]) begin
        engine_run <= 1'b0;
      end
    end
  end

  // FLUSH AND ACTIVE SETTINGS
  // The active copies change on the edge that raises flush, so every unit sees the new values with it.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush          <= 1'b0;
      cfg_clear      <= 1'b0;
      bist_start     <= 1'b0;
      settle_count   <= 3'd0;
      cfg_sort_key   <= 1'b0;
      cfg_range_gate <= 16'd0;
      cfg_start_col  <= 11'd0;
      cfg_lane_en    <= 4'hF;
    end else begin
      flush      <= engine_flush | bist_accept;
      cfg_clear  <= engine_flush;
      bist_start <= bist_accept;
      if (engine_flush || bist_accept) begin
        settle_count <= SETTLE_CYCLES;
      end else if (settle_count != 3'd0) begin
        settle_count <= settle_count - 3'd1;
      end
      if (engine_flush) begin
        cfg_sort_key   <= ctrl_sort_key;
        cfg_range_gate <= range_gate;
        cfg_start_col  <= start_col;
        cfg_lane_en    <= ctrl_lane_en;
      end
    end
  end

  // BIST SEQUENCE
  // The results are cleared one cycle after done falls and latched one cycle before done rises, so
  // the TAP never sees done high with fail bits in change.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_state    <= BIST_IDLE;
      bist_run      <= 1'b0;
      bist_done     <= 1'b0;
      bist_fail_any <= 1'b0;
      bist_result   <= 20'd0;
    end else begin
      case (bist_state)
        BIST_IDLE: begin
          if (bist_accept) begin
            bist_state   <= BIST_START;
            bist_run     <= 1'b1;
            bist_done    <= 1'b0;
          end
        end

        BIST_START: begin
          bist_result   <= 20'd0;
          bist_fail_any <= 1'b0;
          bist_state    <= BIST_WAIT;
        end

        BIST_WAIT: begin
          if (settle_count == 3'd0 && slice_bist_busy == 4'd0 && !store_bist_busy) begin
            bist_result   <= {store_bist_fail, slice_bist_fail};
            bist_fail_any <= (|store_bist_fail) | (|slice_bist_fail);
            bist_state    <= BIST_FINISH;
          end
        end

        default: begin
          bist_done  <= 1'b1;
          bist_run   <= 1'b0;
          bist_state <= BIST_IDLE;
        end
      endcase
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_refused <= 1'b0;
    end else if (tap_take) begin
      bist_refused <= ~bist_allowed;
    end
  end

  assign tap_bist_status = {bist_result, bist_refused, bist_fail_any, bist_done, bist_run};

  // SETTINGS WRITE AND READ
  // A write to a read-only register is ignored and answered OKAY. An address that is not word aligned
  // is not a register.
  assign index       = reg_address[7:2];
  assign aligned     = (reg_address[1:0] == 2'b00);
  assign access_take = request_seen & ~reg_ack & (access_wait == 2'b00);
  assign index_valid = aligned & ((index <= INDEX_BIST_RESULT) | ((index >= INDEX_ACCEPTED) & (index <= INDEX_FRAMES)));
  assign ctrl_write  = access_take & reg_write & aligned & (index == INDEX_CTRL);

  // No register is wider than 16 writable bits.
  wire unused_write_data;
  assign unused_write_data = |reg_write_data[31:16];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable   <= 1'b0;
      ctrl_sort_key <= 1'b0;
      ctrl_lane_en  <= 4'hF;
      range_gate    <= 16'd0;
      start_col     <= 11'd0;
    end else if (access_take && reg_write && aligned) begin
      if (ctrl_write) begin
        ctrl_enable   <= reg_write_data[0];
        ctrl_sort_key <= reg_write_data[1];
        ctrl_lane_en  <= reg_write_data[7:4];
      end
      if (index == INDEX_RANGE_GATE) begin
        range_gate <= reg_write_data[15:0];
      end
      if (index == INDEX_START_COL) begin
        start_col <= reg_write_data[10:0];
      end
    end
  end

  assign lane_enable = ctrl_lane_en;

  assign ctrl_word   = {24'd0, ctrl_lane_en, 2'b00, ctrl_sort_key, ctrl_enable};
  assign status_word = {5'd0, base, 4'd0, lane_active, 2'b00, bist_refused, bist_fail_any, bist_done, bist_run, clearing, engine_run};

  always @(*) begin
    case (index)
      INDEX_ID:          read_word = IDCODE;
      INDEX_CTRL:        read_word = ctrl_word;
      INDEX_RANGE_GATE:  read_word = {16'd0, range_gate};
      INDEX_START_COL:   read_word = {21'd0, start_col};
      INDEX_STATUS:      read_word = status_word;
      INDEX_BIST_RESULT: read_word = {12'd0, bist_result};
      INDEX_ACCEPTED:    read_word = count_accepted;
      INDEX_BEHIND:      read_word = count_behind;
      INDEX_INSERTED:    read_word = count_inserted;
      INDEX_DUPLICATE:   read_word = count_duplicate;
      INDEX_BELOW:       read_word = count_below;
      INDEX_PUSHED:      read_word = count_pushed;
      INDEX_LATE:        read_word = count_late;
      INDEX_FRAMES:      read_word = count_frames;
      default:           read_word = 32'd0;
    endcase
  end

  // ACCESS HANDSHAKE
  // An access is taken one cycle after the request is first seen, so the address, direction and
  // write data from the bridge are stable for a whole axil_clk cycle. The request changes only on
  // axil_clk edges and is still high at that edge, so the take uses the registered copy alone. The
  // acknowledge rises two cycles after the access is taken, so the read data is stable for a whole
  // axil_clk cycle before the bridge samples it. The constraints time both paths over two cycles.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen  <= 1'b0;
      access_wait   <= 2'b00;
      reg_ack       <= 1'b0;
      reg_error     <= 1'b0;
      reg_read_data <= 32'd0;
    end else begin
      request_seen <= reg_request;
      access_wait  <= {access_wait[0], access_take};
      if (access_take) begin
        reg_error     <= ~index_valid;
        reg_read_data <= reg_write ? 32'd0 : read_word;
      end
      if (access_wait[1]) begin
        reg_ack <= 1'b1;
      end else if (!reg_request) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // REQUEST CHECK
  // The address, direction and write data are timed as a multicycle path from the bridge, so they
  // must not change in the cycle before the access is taken, nor at that edge. An axil_rst_n at
  // the taking edge clears them together with the request, so the second check needs the request
  // still high. Both pass while the core is in reset, since a netlist run from a random
  // start state meets its first edges with random state. The copies serve only the assertions,
  // and synthesis, which ignores assertions, removes them.
  reg [7:0]  address_before;
  reg        write_before;
  reg [31:0] write_data_before;

  always @(posedge clk) begin
    address_before    <= reg_address;
    write_before      <= reg_write;
    write_data_before <= reg_write_data;
  end

  always @(posedge clk) begin
    if (access_take) begin
      request_held_before_take: assert (!rst_n || (reg_address == address_before && reg_write == write_before && reg_write_data == write_data_before));
    end
    if (access_wait[0] && reg_request) begin
      request_held_at_take: assert (!rst_n || (reg_address == address_before && reg_write == write_before && reg_write_data == write_data_before));
    end
  end

  // EVENT COUNTERS
  rib_event_counter u_count_accepted (
    .clk    (clk),
    .rst_n  (rst_n),
    .events (accept_evt),
    .count  (count_accepted)
  );

  rib_event_counter u_count_behind (
    .clk    (clk),
    .rst_n  (rst_n),
    .events (behind_evt),
    .count  (count_behind)
  );

  rib_event_counter u_count_inserted (
    .clk    (clk),
    .rst_n  (rst_n),
    .events (slice_evt_insert),
    .count  (count_inserted)
  );

  rib_event_counter u_count_duplicate (
    .clk    (clk),
    .rst_n  (rst_n),
    .events (slice_evt_duplicate),
    .count  (count_duplicate)
  );

  rib_event_counter u_count_below (
    .clk    (clk),
    .rst_n  (rst_n),
    .events (slice_evt_below),
    .count  (count_below)
  );

  rib_event_counter u_count_pushed (
    .clk    (clk),
    .rst_n  (rst_n),
    .events (slice_evt_push_out),
    .count  (count_pushed)
  );

  rib_event_counter u_count_late (
    .clk    (clk),
    .rst_n  (rst_n),
    .events (slice_evt_late),
    .count  (count_late)
  );

  rib_event_counter u_count_frames (
    .clk    (clk),
    .rst_n  (rst_n),
    .events ({3'd0, frame_done}),
    .count  (count_frames)
  );

endmodule
