`timescale 1ns/1ps

module rib_top_tb;

  import rib_model_pkg::*;

  localparam bit [31:0] IDCODE_VALUE   = 32'h1A5B_0001;
  localparam real       TCK_PERIOD_NS  = 50.0;

  // REGISTER MAP
  localparam bit [7:0] REG_ID          = 8'h00;
  localparam bit [7:0] REG_CTRL        = 8'h04;
  localparam bit [7:0] REG_RANGE_GATE  = 8'h08;
  localparam bit [7:0] REG_START_COL   = 8'h0C;
  localparam bit [7:0] REG_STATUS      = 8'h10;
  localparam bit [7:0] REG_BIST_RESULT = 8'h14;
  localparam bit [7:0] REG_ACCEPTED    = 8'h20;
  localparam bit [7:0] REG_BEHIND      = 8'h24;
  localparam bit [7:0] REG_INSERTED    = 8'h28;
  localparam bit [7:0] REG_DUPLICATE   = 8'h2C;
  localparam bit [7:0] REG_BELOW       = 8'h30;
  localparam bit [7:0] REG_PUSHED      = 8'h34;
  localparam bit [7:0] REG_LATE        = 8'h38;
  localparam bit [7:0] REG_FRAMES      = 8'h3C;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // TAP INSTRUCTIONS
  localparam bit [3:0] IR_IDCODE      = 4'b0001;
  localparam bit [3:0] IR_BYPASS      = 4'b1111;
  localparam bit [3:0] IR_BIST_CTRL   = 4'b1000;
  localparam bit [3:0] IR_BIST_STATUS = 4'b1001;

  // DUT PORTS
  logic         clk;
  logic         rst_n;
  logic         axil_clk;
  logic         axil_rst_n;
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         trst_n;
  wire          tdo;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  logic [3:0]   in_valid;
  wire  [3:0]   in_ready;
  logic [191:0] in_data;
  wire          m_axis_tvalid;
  logic         m_axis_tready;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tlast;
  wire  [12:0]  m_axis_tuser;
  logic [7:0]   s_axil_awaddr;
  logic         s_axil_awvalid;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready;
  logic [7:0]   s_axil_araddr;
  logic         s_axil_arvalid;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready;

  rib_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .trst_n         (trst_n),
    .tdo            (tdo),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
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
    .s_axil_rready  (s_axil_rready)
  );

  // RUN STATE
  rib_model    model;
  string       test_name;
  int unsigned seed;
  int unsigned random_state;
  int          errors;
  longint      cycle;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random_next() % limit;
  endfunction

  task automatic report_error(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR t=%0t cycle=%0d: %s", $time, cycle, message);
    if (errors == 200) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  // CLOCKS
  real period_ns;

  initial begin
    period_ns = 8.5106;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The chip divides clk by two, so axil_clk rises a divider delay after every second clk edge.
  // The delay is 0.6 ns unless a run sets another value in the accepted range of 0 to 2.0 ns.
  real axil_offset_ns = 0.6;

  initial begin
    axil_clk = 1'b0;
    forever begin
      @(posedge clk);
      if (axil_offset_ns > 0.0)
        #(axil_offset_ns);
      axil_clk = ~axil_clk;
    end
  end

  initial begin
    tck = 1'b0;
    #13.7;
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // RESET TRACKING
  // The outputs are defined from the second clk edge of the first reset on. Before it, the
  // flops hold their power-up values, and no output check takes notice of them.
  int power_up_edges;

  always @(posedge clk) begin
    if (!rst_n && power_up_edges < 2)
      power_up_edges <= power_up_edges + 1;
  end

  int core_reset_edges;
  int axil_reset_edges;
  bit engine_off;
  bit [3:0] lanes_off;

  always @(posedge clk) begin
    if (core_reset_edges >= 2 && (in_ready != 4'b0000 || m_axis_tvalid))
      report_error($sformatf("in_ready %b or m_axis_tvalid %b high during rst_n", in_ready, m_axis_tvalid));
    if (power_up_edges >= 2 && engine_off && in_ready != 4'b0000)
      report_error($sformatf("in_ready %b high while the engine is disabled", in_ready));
    if (power_up_edges >= 2 && !engine_off && (in_ready & lanes_off) != 4'b0000)
      report_error($sformatf("in_ready %b high on a disabled lane (%b)", in_ready, lanes_off));
    if (!rst_n)
      core_reset_edges <= core_reset_edges + 1;
    else
      core_reset_edges <= 0;
  end

  always @(posedge axil_clk) begin
    if ((axil_reset_edges >= 3 || core_reset_edges >= 6) && (s_axil_awready || s_axil_wready || s_axil_arready))
      report_error($sformatf("AXI4-Lite ready high in reset (axil %0d, core %0d edges)", axil_reset_edges, core_reset_edges));
    if (axil_reset_edges >= 3 && (s_axil_bvalid || s_axil_rvalid))
      report_error("AXI4-Lite response valid during axil_rst_n");
    if (!axil_rst_n)
      axil_reset_edges <= axil_reset_edges + 1;
    else
      axil_reset_edges <= 0;
  end

  // INGRESS DRIVER
  typedef struct packed {
    bit [47:0] word;
    bit [15:0] gap;
  } lane_item_t;

  lane_item_t  lane_queue [4][$];
  bit          lane_presented [4];
  int unsigned column_accepts [int unsigned];
  longint      column_last_cycle [int unsigned];

  task automatic push_item(int lane, bit [47:0] word, int gap = 0);
    lane_item_t item;
    item.word = word;
    item.gap  = gap[15:0];
    lane_queue[lane].push_back(item);
  endtask

  task automatic push_return(int lane, int unsigned row, int unsigned column, int unsigned range_value,
                             int unsigned reflectivity, int unsigned pulse_width, int gap = 0);
    push_item(lane, return_word(row, column, range_value, reflectivity, pulse_width), gap);
  endtask

  task automatic push_marker(int lane, int unsigned column, int gap = 0);
    push_item(lane, marker_word(column), gap);
  endtask

  function automatic bit lanes_empty();
    for (int lane = 0; lane < 4; lane++)
      if (lane_queue[lane].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic clear_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue[lane].delete();
      lane_presented[lane] = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    bit [47:0]  word;
    lane_item_t held_item;
    for (int lane = 0; lane < 4; lane++) begin
      if (in_valid[lane] && in_ready[lane] && lane_presented[lane]) begin
        word = in_data[48*lane +: 48];
        if (!word[47]) begin
          if (column_accepts.exists(word[39:29]))
            column_accepts[word[39:29]]++;
          else
            column_accepts[word[39:29]] = 1;
          column_last_cycle[word[39:29]] = cycle;
        end
        model.accept(lane, word);
        void'(lane_queue[lane].pop_front());
        lane_presented[lane] = 1'b0;
      end
      if (!lane_presented[lane] && lane_queue[lane].size() != 0) begin
        if (lane_queue[lane][0].gap != 0) begin
          held_item = lane_queue[lane][0];
          held_item.gap--;
          lane_queue[lane][0] = held_item;
        end else
          lane_presented[lane] = 1'b1;
      end
      in_valid[lane] <= lane_presented[lane];
      if (lane_presented[lane])
        in_data[48*lane +: 48] <= lane_queue[lane][0].word;
    end
  end

  // STREAM MONITOR
  int          tready_percent;   // 100 keeps the sink always ready
  bit          tready_hold_low;
  int          beat;
  int unsigned frame_column;
  int          frames_seen;
  bit          stall_pending;
  bit [63:0]   stall_data;
  bit [12:0]   stall_user;
  bit          stall_last;
  int          optional_frame;   // column of a frame that may come next or be discarded, -1 for none
  bit          frame_unexpected;   // reported once, its beats are not compared

  always @(posedge clk) begin
    if (tready_hold_low)
      m_axis_tready <= 1'b0;
    else if (tready_percent >= 100)
      m_axis_tready <= 1'b1;
    else
      m_axis_tready <= random_below(100) < tready_percent;
  end

  task automatic stream_reset();
    beat          = 0;
    stall_pending = 1'b0;
  endtask

  // The outputs are defined from the second clk edge of the first reset on (power_up_edges,
  // under RESET TRACKING). Before it, the flops hold their power-up values, and the sink takes
  // no notice of them.

  always @(posedge clk) begin
    bit [63:0] expected;
    bit [12:0] expected_user;
    if (stall_pending && rst_n) begin
      if (!m_axis_tvalid)
        report_error("m_axis_tvalid withdrawn before tready");
      else if (m_axis_tdata != stall_data || m_axis_tuser != stall_user || m_axis_tlast != stall_last)
        report_error("stream beat changed while stalled");
    end
    stall_pending = m_axis_tvalid && !m_axis_tready && rst_n && power_up_edges >= 2;
    stall_data    = m_axis_tdata;
    stall_user    = m_axis_tuser;
    stall_last    = m_axis_tlast;

    if (m_axis_tvalid && m_axis_tready && power_up_edges >= 2) begin
      if (beat == 0) begin
        frame_unexpected = 1'b0;
        if (optional_frame >= 0 && m_axis_tuser[10:0] == optional_frame)
          frame_column = optional_frame;
        else if (model.frame_queue.size() != 0)
          frame_column = model.frame_queue.pop_front();
        else if (!model.idle_frame(frame_column)) begin
          report_error($sformatf("unexpected frame, tuser %h", m_axis_tuser));
          frame_column     = m_axis_tuser[10:0];
          frame_unexpected = 1'b1;
        end
        optional_frame = -1;
      end
      model.settle_late(frame_column, beat, m_axis_tdata);
      expected      = model.frame_beat(frame_column, beat);
      expected_user = {beat[7:6], frame_column[10:0]};
      if (!frame_unexpected && m_axis_tdata !== expected)
        report_error($sformatf("column %0d layer %0d beat %0d: tdata %h, expected %h",
                               frame_column, beat / 64, beat % 64, m_axis_tdata, expected));
      if (m_axis_tuser !== expected_user)
        report_error($sformatf("column %0d beat %0d: tuser %h, expected %h", frame_column, beat, m_axis_tuser, expected_user));
      if (m_axis_tlast !== (beat == 255))
        report_error($sformatf("column %0d beat %0d: tlast %b", frame_column, beat, m_axis_tlast));
      beat++;
      if (beat == 256) begin
        model.frame_done(frame_column);
        frames_seen++;
        beat = 0;
      end
    end
  end

  // FRAME TIMING
  bit     frame_timing_check;   // set by runs that hold every frame to 256 cycles
  bit     timed_frame_open;
  bit     timed_frame_stalled;
  longint timed_frame_first;

  always @(posedge clk) begin
    if (!rst_n || power_up_edges < 2)
      timed_frame_open = 1'b0;
    else begin
      if (timed_frame_open && !m_axis_tready)
        timed_frame_stalled = 1'b1;
      if (m_axis_tvalid && m_axis_tready) begin
        if (!timed_frame_open) begin
          timed_frame_open    = 1'b1;
          timed_frame_stalled = 1'b0;
          timed_frame_first   = cycle;
        end
        if (m_axis_tlast) begin
          timed_frame_open = 1'b0;
          if (frame_timing_check && !timed_frame_stalled && cycle - timed_frame_first != 255)
            report_error($sformatf("frame of column %0d took %0d cycles with tready high, expected 256",
                                   m_axis_tuser[10:0], cycle - timed_frame_first + 1));
        end
      end
    end
  end

  // AXI4-LITE MASTER
  bit axil_busy;

  task automatic axil_idle();
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid  <= 1'b0;
    s_axil_bready  <= 1'b0;
    s_axil_arvalid <= 1'b0;
    s_axil_rready  <= 1'b0;
  endtask

  // Returns 1 when a response came; an axil_rst_n from the bench ends the access without one.
  task automatic axil_write(bit [7:0] address, bit [31:0] data, output bit [1:0] response,
                            input bit [3:0] strobe = 4'hf, output bit responded);
    bit address_done;
    bit data_done;
    int waited;
    wait (!axil_busy);
    axil_busy    = 1'b1;
    responded    = 1'b0;
    response     = 2'b11;
    address_done = 1'b0;
    data_done    = 1'b0;
    waited       = 0;
    @(posedge axil_clk);
    s_axil_awaddr  <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata   <= data;
    s_axil_wstrb   <= strobe;
    s_axil_wvalid  <= 1'b1;
    s_axil_bready  <= 1'b1;
    forever begin
      @(posedge axil_clk);
      if (!axil_rst_n)
        break;
      if (s_axil_awvalid && s_axil_awready) begin
        address_done = 1'b1;
        s_axil_awvalid <= 1'b0;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_done = 1'b1;
        s_axil_wvalid <= 1'b0;
      end
      if (address_done && data_done && s_axil_bvalid && s_axil_bready) begin
        response  = s_axil_bresp;
        responded = 1'b1;
        break;
      end
      if (s_axil_bvalid && !(address_done && data_done))
        report_error("write response before the write was taken");
      waited++;
      if (waited > 4000) begin
        report_error($sformatf("AXI4-Lite write to %h timed out", address));
        break;
      end
    end
    axil_idle();
    axil_busy = 1'b0;
  endtask

  task automatic axil_read(bit [7:0] address, output bit [31:0] data, output bit [1:0] response,
                           output bit responded);
    int waited;
    wait (!axil_busy);
    axil_busy = 1'b1;
    responded = 1'b0;
    response  = 2'b11;
    data      = 32'd0;
    waited    = 0;
    @(posedge axil_clk);
    s_axil_araddr  <= address;
    s_axil_arvalid <= 1'b1;
    s_axil_rready  <= 1'b1;
    forever begin
      @(posedge axil_clk);
      if (!axil_rst_n)
        break;
      if (s_axil_arvalid && s_axil_arready)
        s_axil_arvalid <= 1'b0;
      if (s_axil_rvalid && s_axil_rready && !s_axil_arvalid) begin
        data      = s_axil_rdata;
        response  = s_axil_rresp;
        responded = 1'b1;
        break;
      end
      waited++;
      if (waited > 4000) begin
        report_error($sformatf("AXI4-Lite read of %h timed out", address));
        break;
      end
    end
    axil_idle();
    axil_busy = 1'b0;
  endtask

  task automatic write_register(bit [7:0] address, bit [31:0] data);
    bit [1:0] response;
    bit       responded;
    axil_write(address, data, response, 4'hf, responded);
    if (!responded || response != RESP_OKAY)
      report_error($sformatf("write %h to %h: response %b (responded %b)", data, address, response, responded));
  endtask

  task automatic read_register(bit [7:0] address, output bit [31:0] data);
    bit [1:0] response;
    bit       responded;
    axil_read(address, data, response, responded);
    if (!responded || response != RESP_OKAY)
      report_error($sformatf("read of %h: response %b (responded %b)", address, response, responded));
  endtask

  task automatic expect_register(bit [7:0] address, bit [31:0] expected, bit [31:0] mask = 32'hffff_ffff,
                                 string what = "");
    bit [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      report_error($sformatf("register %h %s: read %h, expected %h (mask %h)", address, what, data, expected, mask));
  endtask

  // JTAG MASTER
  task automatic jtag_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms <= tms_value;
    tdi <= tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic jtag_idle(int count = 1);
    bit unused;
    repeat (count) jtag_step(1'b0, 1'b0, unused);
  endtask

  task automatic jtag_logic_reset();
    bit unused;
    repeat (5) jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic jtag_shift_ir(bit [3:0] instruction, output bit [3:0] captured);
    bit unused;
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      jtag_step(i == 3, instruction[i], captured[i]);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
  endtask

  // A bench trst_n pulse ends the shift where it stands, with the TAP in Test-Logic-Reset.
  bit jtag_abort;

  task automatic jtag_shift_dr(int length, bit [63:0] data_in, output bit [63:0] data_out);
    bit unused;
    data_out = '0;
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      if (jtag_abort)
        return;
      jtag_step(i == length - 1, data_in[i], data_out[i]);
    end
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
  endtask

  task automatic jtag_instruction(bit [3:0] instruction);
    bit [3:0] captured;
    jtag_shift_ir(instruction, captured);
    if (captured !== 4'b0001)
      report_error($sformatf("Capture-IR gave %b", captured));
  endtask

  task automatic jtag_check_idcode(string when);
    bit [63:0] data_out;
    jtag_shift_dr(32, 64'd0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE)
      report_error($sformatf("IDCODE %s: %h", when, data_out[31:0]));
  endtask

  task automatic jtag_bist_status(output bit [23:0] status);
    bit [63:0] data_out;
    jtag_instruction(IR_BIST_STATUS);
    jtag_shift_dr(24, 64'd0, data_out);
    status = data_out[23:0];
  endtask

  task automatic jtag_bist_start();
    bit [63:0] data_out;
    jtag_instruction(IR_BIST_CTRL);
    jtag_shift_dr(1, 64'd1, data_out);
  endtask

  // RESET SEQUENCES
  task automatic power_on();
    rst_n      = 1'b0;
    axil_rst_n = 1'b0;
    trst_n     = 1'b0;
    repeat (5) @(posedge tck);
    trst_n = 1'b1;
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (10) @(posedge axil_clk);
    axil_rst_n <= 1'b1;
    jtag_idle(2);
  endtask

  // Length in cycles of the reset's own clock; the edges are taken on that clock.
  task automatic core_reset_pulse(int length);
    @(posedge clk);
    rst_n <= 1'b0;
    clear_lanes();
    repeat (length) @(posedge clk);
    rst_n <= 1'b1;
    engine_off = 1'b1;
    model.core_reset();
    stream_reset();
  endtask

  task automatic axil_reset_pulse(int length);
    @(posedge axil_clk);
    axil_rst_n <= 1'b0;
    repeat (length) @(posedge axil_clk);
    axil_rst_n <= 1'b1;
  endtask

  // The release of trst_n passes two tck flops, and the TAP must stay in Test-Logic-Reset for the
  // two edges after it whatever tms is. Tms is low on the second of them and high on the third, so a
  // TAP that leaves reset early ends up in the DR column and fails the next access.
  task automatic tap_reset_pulse(int length);
    bit unused;
    @(negedge tck);
    jtag_abort = 1'b1;
    trst_n <= 1'b0;
    tms    <= 1'b1;
    repeat (length) @(posedge tck);
    @(negedge tck);
    trst_n <= 1'b1;
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b1, 1'b0, unused);
  endtask

  // ENGINE CONTROL
  bit [31:0] ctrl_value;

  task automatic wait_clearing_done();
    bit [31:0] status;
    int        polls;
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
    end while (status[1] && polls < 200);
    if (status[1])
      report_error("STATUS.CLEARING never fell");
  endtask

  task automatic start_engine(bit key, int unsigned gate, int unsigned start, bit [3:0] lanes,
                              int keep_column = -1);
    write_register(REG_RANGE_GATE, gate);
    write_register(REG_START_COL, start);
    ctrl_value = {24'd0, lanes, 2'b00, key, 1'b1};
    engine_off = 1'b0;
    write_register(REG_CTRL, ctrl_value);
    model.flush(key, gate, start, lanes, keep_column);
    lanes_off = ~lanes;
  endtask

  task automatic stop_engine();
    ctrl_value[0] = 1'b0;
    write_register(REG_CTRL, ctrl_value);
    @(posedge clk);
    engine_off = 1'b1;
  endtask

  // Lane enable changes wait for a base advance, so the model learns of them at the response.
  task automatic set_lanes(bit [3:0] lanes);
    bit [3:0] previous;
    previous = ctrl_value[7:4];
    ctrl_value[7:4] = lanes;
    lanes_off = lanes_off & ~lanes;
    write_register(REG_CTRL, ctrl_value);
    lanes_off = ~lanes;
    for (int lane = 0; lane < 4; lane++) begin
      if (previous[lane] && !lanes[lane]) begin
        lane_queue[lane].delete();
        lane_presented[lane] = 1'b0;
        model.lane_disable(lane);
      end
      if (!previous[lane] && lanes[lane])
        model.request_lane_enable(lane);
    end
  endtask

  task automatic wait_lane_ready(int lane);
    int waited;
    waited = 0;
    while (!in_ready[lane] && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (!in_ready[lane])
      report_error($sformatf("lane %0d never became ready", lane));
  endtask

  task automatic wait_lanes_empty();
    while (!lanes_empty())
      @(posedge clk);
  endtask

  task automatic wait_idle(int limit_cycles = 40000);
    int waited;
    waited = 0;
    while (!(lanes_empty() && model.frame_queue.size() == 0 && beat == 0) && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit_cycles)
      report_error($sformatf("not idle: queues %0d %0d %0d %0d, frames due %0d, beat %0d, base %0d",
                             lane_queue[0].size(), lane_queue[1].size(), lane_queue[2].size(),
                             lane_queue[3].size(), model.frame_queue.size(), beat, model.base));
    repeat (64) @(posedge clk);
  endtask

  task automatic check_counters(string when);
    expect_register(REG_ACCEPTED, model.accepted, 32'hffff_ffff, {"ACCEPTED ", when});
    expect_register(REG_BEHIND, model.behind, 32'hffff_ffff, {"BEHIND ", when});
    expect_register(REG_INSERTED, model.inserted, 32'hffff_ffff, {"INSERTED ", when});
    expect_register(REG_DUPLICATE, model.duplicate, 32'hffff_ffff, {"DUPLICATE ", when});
    expect_register(REG_BELOW, model.below, 32'hffff_ffff, {"BELOW ", when});
    expect_register(REG_PUSHED, model.pushed, 32'hffff_ffff, {"PUSHED ", when});
    expect_register(REG_LATE, model.late, 32'hffff_ffff, {"LATE ", when});
    expect_register(REG_FRAMES, model.frames, 32'hffff_ffff, {"FRAMES ", when});
  endtask

  // Close every column up to the given one on each enabled lane
  task automatic close_through(int unsigned column, bit [3:0] lanes = 4'hf);
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane])
        push_marker(lane, column);
  endtask

  // TRAFFIC
  // Row of a cell that only one lane writes
  function automatic int unsigned lane_row(int lane, int unsigned pick);
    return 16 * ((pick >> 2) % 8) + 4 * lane + (pick % 4);
  endfunction

  // Each lane writes only its own cells, so the order across lanes is free.
  task automatic random_traffic(int unsigned first, int count, int returns_min, int returns_max,
                                int marker_percent, int skip_percent, int gap_percent, int late_percent,
                                int unsigned range_span, int unsigned reflectivity_span, bit [3:0] lanes,
                                bit close_last = 1'b1);
    int unsigned column;
    int          returns;
    for (int lane = 0; lane < 4; lane++) begin
      if (!lanes[lane])
        continue;
      for (int index = 0; index < count; index++) begin
        column = column_add(first, index);
        if (index != 0 && index != count - 1 && random_below(100) < skip_percent)
          continue;
        returns = returns_min + random_below(returns_max - returns_min + 1);
        for (int k = 0; k < returns; k++) begin
          push_return(lane, lane_row(lane, random_below(32)), column, 1000 + random_below(range_span),
                      random_below(reflectivity_span), random_below(32),
                      (random_below(100) < gap_percent) ? 1 + random_below(3) : 0);
          if (index != 0 && random_below(1000) < 10 * late_percent)
            push_return(lane, lane_row(lane, random_below(32)), column_add(column, -1 - random_below(3)),
                        500, 7, 3);
        end
        if (random_below(100) < marker_percent)
          push_marker(lane, column);
      end
      if (close_last)
        push_marker(lane, column_add(first, count - 1));
    end
  endtask

  // The workload: four lanes on four slices every cycle, each cell rewritten eight times a column.
  // The lanes rotate over the slices, because a lane's crossbar register holds an item for a
  // draining slice and so blocks that lane's items for every other slice until the drain ends.
  task automatic workload_traffic(int unsigned first, int count, int unsigned gate);
    int unsigned column;
    int unsigned row;
    int unsigned occurrence;
    bit          alternate;
    for (int index = 0; index < count; index++) begin
      column = column_add(first, index);
      for (int k = 0; k < 256; k++) begin
        occurrence = k / 32;
        for (int lane = 0; lane < 4; lane++) begin
          row       = 4 * (k % 32) + ((lane + k) % 4);
          alternate = (k + lane + index) % 2;
          push_return(lane, row, column,
                      occurrence * 8192 + (alternate ? 16'h0aaa : 16'h1555) + 4 * gate,
                      occurrence * 32 + (alternate ? 5'h0a : 5'h15),
                      alternate ? 5'h0a : 5'h15);
        end
      end
    end
  endtask

  // Schedule with exact cycle offsets on every lane, turned into gaps
  bit [47:0] schedule_word [4][int];

  task automatic schedule_clear();
    for (int lane = 0; lane < 4; lane++)
      schedule_word[lane].delete();
  endtask

  task automatic schedule_put(int lane, int time_offset, bit [47:0] word);
    if (schedule_word[lane].exists(time_offset))
      report_error("bench schedule collision");
    schedule_word[lane][time_offset] = word;
  endtask

  task automatic schedule_release();
    int last;
    int offset;
    for (int lane = 0; lane < 4; lane++) begin
      last = -1;
      if (schedule_word[lane].first(offset)) begin
        do begin
          push_item(lane, schedule_word[lane][offset], offset - last - 1);
          last = offset;
        end while (schedule_word[lane].next(offset));
      end
    end
    schedule_clear();
  endtask

  // Two returns to one cell at gaps of 1 to 4 cycles on every lane pairing. With filler set, the
  // first lane sends other cells of the same slice in between, otherwise the pipeline has bubbles.
  task automatic forwarding_cases(int unsigned column, bit filler, int unsigned gate);
    int first_lane;
    int second_lane;
    int gap;
    int row;
    int slice;
    int time_offset;
    int filler_count [4];
    int unsigned filler_row;
    for (int s = 0; s < 4; s++)
      filler_count[s] = 0;
    schedule_clear();
    for (int index = 0; index < 64; index++) begin
      gap         = 1 + index / 16;
      first_lane  = (index % 16) / 4;
      second_lane = index % 4;
      row         = index;
      slice       = row % 4;
      time_offset = 6 * index;
      schedule_put(first_lane, time_offset,
                   return_word(row, column, 1000 + 64 * index, (index % 2) ? 100 : 140, index % 32));
      schedule_put(second_lane, time_offset + gap,
                   return_word(row, column, 1000 + 64 * index + gate + 20, (index % 2) ? 150 : 90, 31 - index % 32));
      if (filler) begin
        for (int k = 1; k < gap; k++) begin
          filler_row = 64 + 4 * (filler_count[slice] % 16) + slice;
          schedule_put(first_lane, time_offset + k,
                       return_word(filler_row, column, 30000 + 97 * filler_count[slice] + 7 * slice,
                                   10 + filler_count[slice], k));
          filler_count[slice]++;
        end
      end
    end
    schedule_release();
  endtask

  // Runs of six returns from one lane to one cell, back to back or with idle cycles
  task automatic chain_cases(int unsigned column, int unsigned gate);
    int unsigned row;
    int unsigned range_value;
    int unsigned reflectivity;
    int          idle;
    int          offset [6];
    for (int lane = 0; lane < 4; lane++) begin
      for (int pattern = 0; pattern < 5; pattern++) begin
        for (int spacing = 0; spacing < 3; spacing++) begin
          row  = 32 * spacing + 4 * pattern + lane;
          idle = spacing;
          offset[0] = 0;
          offset[1] = gate;
          offset[2] = gate + 1;
          offset[3] = -gate;
          offset[4] = -gate - 1;
          offset[5] = 2 * gate + 1;
          for (int k = 0; k < 6; k++) begin
            case (pattern)
              0: begin range_value = 4000 - 200 * k; reflectivity = 20 + 30 * k; end
              1: begin range_value = 3000 + 200 * k; reflectivity = 200 - 30 * k; end
              2: begin range_value = 2000 + offset[k]; reflectivity = 60 + 9 * k; end
              3: begin range_value = 5000 + 300 * k; reflectivity = 77; end
              default: begin range_value = 6000 - 300 * k + (k == 5 ? 600 : 0); reflectivity = 40 + 40 * (k % 3); end
            endcase
            push_return(lane, row, column, range_value, reflectivity, k + 8 * pattern, (k == 0) ? 0 : idle);
          end
        end
      end
    end
  endtask

  // RUNS
  task automatic run_workload();
    int          columns;
    longint      start_cycle;
    longint      end_cycle;
    int unsigned rate;
    columns = 7;
    start_engine(1'b0, 16, 0, 4'hf);
    workload_traffic(0, columns, 16);
    close_through(columns - 1);
    while (!(column_accepts.exists(0) && column_accepts[0] == 1024))
      @(posedge clk);
    start_cycle = column_last_cycle[0];
    $display("FIGURE virus_start_ns %0d", longint'($time));
    while (!(column_accepts.exists(columns - 1) && column_accepts[columns - 1] == 1024))
      @(posedge clk);
    end_cycle = column_last_cycle[columns - 1];
    $display("FIGURE virus_end_ns %0d", longint'($time));
    rate = (64'(columns - 1) * 1024 * 1000) / (end_cycle - start_cycle);
    wait_idle();
    check_counters("after the workload");
    $display("FIGURE returns_per_kcycle %0d", rate);
    $display("FIGURE list_update_pct %0d", model.list_update_pct());
    if (rate < 3380)
      report_error($sformatf("%0d returns per 1,000 cycles, below 3,380", rate));
    if (model.list_update_pct() < 99)
      report_error($sformatf("%0d%% of returns changed their list, below 99%%", model.list_update_pct()));
    $display("FIGURE cycles %0d", cycle);
    if (frames_seen != columns)
      report_error($sformatf("%0d frames for %0d columns", frames_seen, columns));
  endtask

  task automatic run_hazards();
    // Reflectivity key, gate 16
    start_engine(1'b0, 16, 0, 4'hf);
    forwarding_cases(0, 1'b0, 16);
    wait_lanes_empty();
    forwarding_cases(1, 1'b1, 16);
    close_through(1);
    chain_cases(2, 16);
    random_traffic(3, 6, 10, 40, 30, 0, 20, 0, 200, 16, 4'hf);
    wait_idle();
    check_counters("reflectivity key");
    stop_engine();

    // Range key, gate 0
    start_engine(1'b1, 0, 100, 4'hf);
    forwarding_cases(100, 1'b1, 0);
    wait_lanes_empty();
    forwarding_cases(101, 1'b0, 0);
    chain_cases(102, 0);
    random_traffic(103, 4, 10, 40, 30, 0, 20, 0, 24, 256, 4'hf);
    wait_idle();
    check_counters("range key");
    stop_engine();

    // Widest gate: every second return of a cell is a duplicate
    start_engine(1'b0, 16'hffff, 1500, 4'hf);
    random_traffic(1500, 3, 20, 30, 50, 0, 0, 0, 60000, 256, 4'hf);
    wait_idle();
    check_counters("widest gate");
  endtask

  task automatic run_columns();
    // Wrap from 2047 to 0 with skipped columns and late returns
    start_engine(1'b0, 8, 2040, 4'hf);
    random_traffic(2040, 14, 4, 24, 40, 25, 10, 5, 400, 64, 4'hf);
    wait_idle();
    check_counters("wrap");
    expect_register(REG_STATUS, {5'd0, 11'd6, 16'd0}, 32'h07ff_0000, "BASE after the wrap");

    // Column closed by a later return on one lane, and an early return that waits for the window
    push_marker(0, 6);
    push_marker(1, 6);
    push_marker(2, 6);
    push_return(3, 13, 7, 700, 70, 7);
    push_return(3, 14, 27, 900, 90, 9);
    for (int column = 7; column < 27; column++)
      for (int lane = 0; lane < 3; lane++)
        push_return(lane, lane_row(lane, column), column, 100 * column, column, lane);
    close_through(27);
    wait_idle();
    check_counters("implicit close and early return");

    // Next-column inserts on every cycle around each drain grant
    random_traffic(28, 6, 100, 120, 0, 0, 0, 0, 3000, 256, 4'hf);
    wait_idle();
    check_counters("inserts around the drain");
  endtask

  task automatic run_lanes();
    bit [31:0] status;
    int unsigned base_before;
    int unsigned column;
    int          frames_before;

    // Silent lane 1 holds every column until it is disabled
    start_engine(1'b0, 4, 50, 4'hf);
    random_traffic(50, 4, 10, 20, 0, 0, 0, 0, 300, 64, 4'b1101, 1'b0);
    repeat (1500) @(posedge clk);
    if (frames_seen != 0)
      report_error("frames went out while an enabled lane was silent");
    set_lanes(4'b1101);
    close_through(53, 4'b1101);
    wait_idle();
    check_counters("silent lane disabled");

    // Lane 1 back mid-traffic, out-of-order return first
    tready_percent = 70;
    read_register(REG_STATUS, status);
    base_before = status[26:16];
    random_traffic(54, 8, 20, 40, 20, 10, 10, 0, 300, 64, 4'b1101, 1'b0);
    set_lanes(4'b1111);
    wait_lane_ready(1);
    column = column_add(model.base, 2);
    push_return(1, 8, base_before, 1234, 56, 7);
    if (column_add(61, -int'(column)) < 16)
      random_traffic(column, column_add(61, -int'(column)) + 1, 10, 20, 20, 0, 10, 10, 300, 64, 4'b0010, 1'b0);
    else
      report_error($sformatf("base %0d ran past the traffic", model.base));
    close_through(61);
    wait_idle();
    check_counters("lane enabled mid-traffic");

    // Lane 2 off mid-column, then lane 0, then lane 2 on again
    random_traffic(62, 6, 30, 40, 20, 0, 0, 0, 300, 64, 4'b1111, 1'b0);
    repeat (300) @(posedge clk);
    set_lanes(4'b1011);
    repeat (200) @(posedge clk);
    set_lanes(4'b1010);
    close_through(67, 4'b1010);
    wait_idle();
    set_lanes(4'b1110);
    close_through(68, 4'b1010);
    wait_lane_ready(2);
    push_return(2, 2, 60, 1234, 56, 7);
    column = column_add(model.base, 1);
    random_traffic(column, 3, 10, 20, 20, 0, 0, 0, 300, 64, 4'b1110);
    wait_idle();
    check_counters("lanes disabled mid-traffic");
    tready_percent = 100;

    // Lane 2 off and on again in back-to-back writes. Its returns wait at the port, valid in every
    // cycle, until it joins.
    column = model.base;
    random_traffic(column, 4, 30, 40, 0, 0, 0, 0, 300, 64, 4'b1010, 1'b0);
    repeat (100) @(posedge clk);
    set_lanes(4'b1010);
    for (int k = 0; k < 24; k++)
      push_return(2, lane_row(2, k), column_add(column, 8), 1000 + 100 * k, 10 + k, k);
    set_lanes(4'b1110);
    wait_lane_ready(2);
    close_through(column_add(column, 9), 4'b1110);
    wait_idle();
    check_counters("lane 2 off and on again");

    // No lane active: empty frames follow each other until lane 3 joins. Its first returns skip the
    // base column, because the slices may have asked to drain it before the lane's enable token
    // reached them.
    frames_before = frames_seen;
    set_lanes(4'b0000);
    repeat (1500) @(posedge clk);
    if (frames_seen < frames_before + 4)
      report_error($sformatf("%0d frames with no lane active", frames_seen - frames_before));
    set_lanes(4'b1000);
    wait_lane_ready(3);
    read_register(REG_STATUS, status);
    if (status[11:8] != 4'b1000)
      report_error($sformatf("LANE_ACTIVE %b after lane 3 joined", status[11:8]));
    model.lane_join(status[26:16]);
    random_traffic(column_add(status[26:16], 1), 3, 10, 20, 20, 0, 0, 0, 300, 64, 4'b1000);
    wait_idle();
    check_counters("lane 3 joined with no lane active");

    // A return of a joining lane to slice 0 for the base column at the join. The stream is held with
    // both store buffers full, so the join waits for the end of one frame and the drain of the base
    // column for the end of the next. No buffer is free before the enable token reaches slice 0, so
    // the slice waits for lane 3 to close the column and the return must be in its frame.
    set_lanes(4'b0000);
    repeat (600) @(posedge clk);
    tready_hold_low = 1'b1;
    repeat (1500) @(posedge clk);
    set_lanes(4'b1000);
    frames_before = frames_seen;
    tready_hold_low = 1'b0;
    while (frames_seen == frames_before)
      @(posedge clk);
    tready_hold_low = 1'b1;
    wait_lane_ready(3);
    read_register(REG_STATUS, status);
    model.lane_join(status[26:16]);
    column = status[26:16];
    repeat (100) @(posedge clk);
    frames_before = frames_seen;
    tready_hold_low = 1'b0;
    while (frames_seen == frames_before)
      @(posedge clk);
    repeat (40) @(posedge clk);
    push_return(3, 12, column, 2222, 99, 9);
    push_marker(3, column);
    random_traffic(column_add(column, 1), 3, 10, 20, 20, 0, 0, 0, 300, 64, 4'b1000);
    wait_idle();
    check_counters("return for the base column after the join");
  endtask

  task automatic run_config();
    bit [31:0] value;
    bit [1:0]  response;
    bit        responded;

    // Registers and responses
    expect_register(REG_ID, IDCODE_VALUE, 32'hffff_ffff, "ID");
    expect_register(REG_CTRL, 32'h0000_00f0, 32'hffff_ffff, "CTRL after reset");
    axil_read(8'h40, value, response, responded);
    if (!responded || response != RESP_SLVERR)
      report_error($sformatf("read of an unused address: response %b", response));
    axil_write(8'h44, 32'h1, response, 4'hf, responded);
    if (!responded || response != RESP_SLVERR)
      report_error($sformatf("write to an unused address: response %b", response));
    axil_write(REG_RANGE_GATE, 32'h0000_1234, response, 4'h0, responded);
    expect_register(REG_RANGE_GATE, 32'h0000_1234, 32'h0000_ffff, "after a write without strobes");

    // Events on all four slices in one cycle
    start_engine(1'b0, 10, 300, 4'hf);
    for (int k = 0; k < 12; k++)
      for (int lane = 0; lane < 4; lane++)
        push_return(lane, 4 * (k % 2) + lane, 300, 1000 + 100 * k - 95 * (k / 6), 20 + 10 * k - 65 * (k / 6), k);
    for (int k = 0; k < 8; k++)
      for (int lane = 0; lane < 4; lane++)
        push_return(lane, 8 + lane, 300, 2000 + 50 * (k % 3), 50 + k, k, 3);
    for (int k = 0; k < 6; k++)
      for (int lane = 0; lane < 4; lane++)
        push_return(lane, 16 + lane, 300, 3000 + 40 * k, 100 - 10 * k, k);
    close_through(300);
    wait_idle();
    check_counters("events on every slice");

    // AXI4-Lite reset in mid-traffic leaves the engine running
    random_traffic(301, 6, 40, 80, 30, 10, 5, 0, 300, 64, 4'hf);
    repeat (400) @(posedge clk);
    axil_reset_pulse(8);
    expect_register(REG_ID, IDCODE_VALUE, 32'hffff_ffff, "ID right after axil_rst_n");
    expect_register(REG_CTRL, ctrl_value, 32'hffff_ffff, "CTRL after axil_rst_n");
    expect_register(REG_RANGE_GATE, 10, 32'hffff_ffff, "RANGE_GATE after axil_rst_n");
    wait_idle();
    check_counters("after axil_rst_n");

    // Old columns left open, then a new start column and key: frames hold only new returns
    random_traffic(307, 4, 20, 40, 0, 0, 0, 0, 300, 64, 4'hf, 1'b0);
    wait_idle();
    stop_engine();
    repeat (200) @(posedge clk);
    start_engine(1'b1, 3, 326, 4'hf);
    random_traffic(326, 4, 20, 40, 30, 0, 5, 0, 300, 64, 4'hf);
    wait_idle();
    check_counters("re-enabled");
    expect_register(REG_STATUS, {5'd0, 11'd330, 4'd0, 4'hf, 8'h01}, 32'h07ff_0f01, "STATUS after re-enable");

    // Lane 2 closes ahead of the next start column and then runs alone, so the flush must forget that close
    push_marker(2, 340);
    repeat (200) @(posedge clk);
    stop_engine();
    start_engine(1'b0, 4, 336, 4'b0100);
    random_traffic(336, 4, 10, 20, 30, 0, 5, 0, 300, 64, 4'b0100);
    wait_idle();
    check_counters("lane 2 alone after a close ahead of the start");
  endtask

  task automatic bist_run(string when, bit expect_refused);
    bit [23:0] status;
    bit [31:0] register;
    int        polls;
    longint    start_cycle;
    jtag_bist_start();
    start_cycle = cycle;
    if (expect_refused) begin
      repeat (20) @(posedge tck);
      jtag_bist_status(status);
      if (!status[3] || status[0])
        report_error($sformatf("BIST %s: not refused, status %h", when, status));
      read_register(REG_STATUS, register);
      if (!register[5] || register[2])
        report_error($sformatf("BIST %s: STATUS %h", when, register));
      return;
    end
    polls = 0;
    do begin
      jtag_bist_status(status);
      read_register(REG_STATUS, register);
      if (register[2] && register[4])
        report_error($sformatf("BIST %s: BIST_FAIL set during the run, STATUS %h", when, register));
      polls++;
    end while (!(status[1] && !status[0]) && polls < 400);
    if (cycle - start_cycle < 5120)
      report_error($sformatf("BIST %s: done %0d cycles after the start, before a march could end", when, cycle - start_cycle));
    if (!status[1] || status[0] || status[2] || status[23:4] != 0)
      report_error($sformatf("BIST %s: status %h after %0d polls", when, status, polls));
    read_register(REG_STATUS, register);
    if (!register[3] || register[4] || register[2])
      report_error($sformatf("BIST %s: STATUS %h", when, register));
    expect_register(REG_BIST_RESULT, 32'd0, 32'h000f_ffff, {"BIST_RESULT ", when});
  endtask

  task automatic run_bist();
    bit [63:0] data_out;

    // TAP access
    jtag_check_idcode("after trst_n");
    jtag_instruction(IR_BYPASS);
    jtag_shift_dr(8, 64'h00a5, data_out);
    if (data_out[7:0] !== 8'h4a)
      report_error($sformatf("BYPASS gave %h", data_out[7:0]));
    jtag_instruction(IR_IDCODE);
    jtag_check_idcode("after IR select");

    // Test-Logic-Reset reached with BIST_CTRL selected and a 1 in the shift register starts nothing
    jtag_instruction(IR_BYPASS);
    jtag_shift_dr(1, 64'd1, data_out);
    jtag_instruction(IR_BIST_CTRL);
    jtag_logic_reset();
    repeat (10) @(posedge tck);
    expect_register(REG_STATUS, 32'd0, 32'h0000_003c, "BIST bits after Test-Logic-Reset");
    jtag_check_idcode("after Test-Logic-Reset");

    // Before traffic
    wait_clearing_done();
    bist_run("before traffic", 1'b0);
    start_engine(1'b0, 6, 900, 4'hf);
    random_traffic(900, 3, 20, 60, 30, 0, 5, 0, 300, 64, 4'hf);
    wait_idle();
    check_counters("after the first BIST");

    // Refused while running, and refused with a frame stalled in the stream
    bist_run("with the engine running", 1'b1);
    tready_hold_low = 1'b1;
    random_traffic(903, 2, 20, 40, 30, 0, 5, 0, 300, 64, 4'hf);
    while (!m_axis_tvalid)
      @(posedge clk);
    repeat (40) @(posedge clk);
    tready_hold_low = 1'b0;
    repeat (30) @(posedge clk);
    tready_hold_low = 1'b1;
    stop_engine();
    bist_run("during a stalled frame", 1'b1);
    tready_hold_low = 1'b0;
    wait_idle();
    check_counters("after the refused BIST");

    // After traffic, then traffic again
    bist_run("after traffic", 1'b0);
    start_engine(1'b1, 2, 905, 4'hf);
    random_traffic(905, 3, 20, 60, 30, 0, 5, 0, 300, 64, 4'hf);
    wait_idle();
    check_counters("after the second BIST");

    // Lists of an open column still in the cells when the march starts
    random_traffic(908, 2, 40, 60, 0, 0, 0, 0, 3000, 256, 4'hf, 1'b0);
    wait_idle();
    stop_engine();
    bist_run("over lists left in the cells", 1'b0);
    start_engine(1'b0, 3, 908, 4'hf);
    random_traffic(908, 2, 20, 40, 30, 0, 5, 0, 300, 64, 4'hf);
    wait_idle();
    check_counters("after the third BIST");
  endtask

  // Test mode takes rst_n and axil_rst_n straight from the ports, so both act before the next edge.
  // A read response is held back by rready so that the AXI4-Lite side has a valid output to drop.
  task automatic scan_mode_resets();
    int waited;
    wait (!axil_busy);
    axil_busy = 1'b1;
    @(negedge clk);
    test_mode = 1'b1;

    // Read response held
    @(posedge axil_clk);
    s_axil_araddr  <= REG_ID;
    s_axil_arvalid <= 1'b1;
    s_axil_rready  <= 1'b0;
    waited = 0;
    do begin
      @(posedge axil_clk);
      if (s_axil_arready)
        s_axil_arvalid <= 1'b0;
      waited++;
    end while (!s_axil_rvalid && waited < 100);
    if (!s_axil_rvalid)
      report_error("no read response in test mode");

    // Both resets between edges
    @(negedge clk);
    if ((in_ready & ~lanes_off) != (4'hf & ~lanes_off))
      report_error($sformatf("in_ready %b before the test mode reset", in_ready));
    rst_n      = 1'b0;
    axil_rst_n = 1'b0;
    #1;
    if (in_ready != 4'b0000)
      report_error($sformatf("in_ready %b right after rst_n in test mode", in_ready));
    if (s_axil_rvalid)
      report_error("s_axil_rvalid high right after axil_rst_n in test mode");
    clear_lanes();
    engine_off = 1'b1;
    model.core_reset();
    stream_reset();
    axil_idle();
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    test_mode = 1'b0;
    axil_busy = 1'b0;
    expect_register(REG_ID, IDCODE_VALUE, 32'hffff_ffff, "ID after the test mode resets");
    wait_clearing_done();
  endtask

  // One reset of each kind at its minimum length, then all together, with traffic running
  task automatic run_resets();
    bit [63:0] data_out;
    int        wait_cycles;

    for (int round = 0; round < 2; round++) begin
      start_engine(random_below(2), random_below(40), random_below(2048), 4'hf);
      random_traffic(model.start_column, 5, 20, 60, 30, 10, 10, 5, 300, 64, 4'hf);
      wait_cycles = 200 + random_below(1500);
      repeat (wait_cycles) @(posedge clk);

      // Core reset alone, then an access in the first cycle after it
      core_reset_pulse(16);
      @(posedge axil_clk);
      expect_register(REG_CTRL, 32'h0000_00f0, 32'hffff_ffff, "CTRL first access after rst_n");
      check_counters("after rst_n");
      jtag_check_idcode("after rst_n");
      wait_clearing_done();

      // AXI4-Lite reset alone
      start_engine(random_below(2), random_below(40), random_below(2048), 4'hf);
      random_traffic(model.start_column, 5, 20, 60, 30, 10, 10, 5, 300, 64, 4'hf);
      repeat (random_below(1200)) @(posedge clk);
      axil_reset_pulse(8);
      expect_register(REG_ID, IDCODE_VALUE, 32'hffff_ffff, "ID first access after axil_rst_n");

      // TAP reset alone, in the middle of a shift
      fork
        jtag_shift_dr(32, 64'd0, data_out);
        begin
          repeat (10 + random_below(20)) @(posedge tck);
          tap_reset_pulse(4);
        end
      join
      jtag_abort = 1'b0;
      jtag_idle(1);
      jtag_check_idcode("first access after trst_n");
      wait_idle();
      check_counters("after axil_rst_n and trst_n");

      // All three together from mid-traffic
      random_traffic(column_add(model.base, 0), 6, 20, 60, 30, 10, 10, 5, 300, 64, 4'hf);
      repeat (random_below(1500)) @(posedge clk);
      fork
        core_reset_pulse(16);
        axil_reset_pulse(8);
        tap_reset_pulse(4);
      join
      jtag_abort = 1'b0;
      fork
        begin
          @(posedge axil_clk);
          expect_register(REG_STATUS, 32'h0000_0000, 32'h0000_003d, "STATUS first access after all resets");
        end
        begin
          jtag_idle(1);
          jtag_check_idcode("first access after all resets");
        end
      join
      check_counters("after all resets");
      wait_clearing_done();

      // Both resets again in test mode, with every lane ready
      start_engine(random_below(2), random_below(40), random_below(2048), 4'hf);
      for (int lane = 0; lane < 4; lane++)
        wait_lane_ready(lane);
      scan_mode_resets();
    end
  endtask

  // A reset in each cycle of a register access that crosses to the core
  task automatic run_access();
    bit [31:0] value;
    bit [1:0]  response;
    bit        responded;

    // Core reset at every offset into a write
    for (int offset = 0; offset < 14; offset++) begin
      fork
        begin
          axil_write(REG_START_COL, 100 + offset, response, 4'hf, responded);
          if (!responded)
            report_error($sformatf("write with rst_n at %0d: no response", offset));
          else if (response != RESP_OKAY && response != RESP_SLVERR)
            report_error($sformatf("write with rst_n at %0d: response %b", offset, response));
        end
        begin
          repeat (offset) @(posedge clk);
          core_reset_pulse(16);
        end
      join
      // A write that lands after the reset keeps its value, one taken before is reset.
      read_register(REG_START_COL, value);
      if (!(value == 0 || (value == 100 + offset && response == RESP_OKAY)))
        report_error($sformatf("START_COL %0d after rst_n at %0d, response %b", value, offset, response));
    end

    // Core reset at every offset into a read
    for (int offset = 0; offset < 14; offset++) begin
      fork
        begin
          axil_read(REG_ID, value, response, responded);
          if (!responded)
            report_error($sformatf("read with rst_n at %0d: no response", offset));
          else if (response == RESP_OKAY && value != IDCODE_VALUE)
            report_error($sformatf("read with rst_n at %0d: %h", offset, value));
          else if (response != RESP_OKAY && response != RESP_SLVERR)
            report_error($sformatf("read with rst_n at %0d: response %b", offset, response));
        end
        begin
          repeat (offset) @(posedge clk);
          core_reset_pulse(16);
        end
      join
    end

    // AXI4-Lite reset at every offset into a write; the write either lands or not, nothing else
    for (int offset = 0; offset < 10; offset++) begin
      fork
        axil_write(REG_RANGE_GATE, 200 + offset, response, 4'hf, responded);
        begin
          repeat (offset) @(posedge axil_clk);
          axil_reset_pulse(8);
        end
      join
      read_register(REG_RANGE_GATE, value);
      if (value != 200 + offset && value != (offset == 0 ? 32'd0 : 200 + offset - 1))
        report_error($sformatf("RANGE_GATE %0d after axil_rst_n at %0d", value, offset));
      write_register(REG_RANGE_GATE, 200 + offset);
      expect_register(REG_RANGE_GATE, 200 + offset, 32'hffff_ffff, "RANGE_GATE after the reset");
    end

    // A write while the core is in reset waits for it, then lands
    fork
      core_reset_pulse(40);
      begin
        repeat (8) @(posedge clk);
        write_register(REG_START_COL, 777);
        if (rst_n !== 1'b1)
          report_error("write completed while the core was in reset");
      end
    join
    expect_register(REG_START_COL, 777, 32'hffff_ffff, "START_COL written across rst_n");

    // Traffic still runs
    wait_clearing_done();
    start_engine(1'b0, 5, 777, 4'hf);
    random_traffic(777, 4, 20, 40, 30, 0, 5, 0, 300, 64, 4'hf);
    wait_idle();
    check_counters("after the access resets");
  endtask

  // Lane L feeds slice L alone, so no slice starves behind another's drain and each queue stays
  // full for most of its own drain. A column brings 257 returns and four close tokens to each slice,
  // which moves the queue's write position at the fill by an odd step. The drains of the first 32
  // columns, each with the next column behind it, then leave the full queue ending at every entry.
  task automatic run_queues();
    int unsigned column;
    int unsigned row;
    start_engine(1'b0, 8, 1200, 4'hf);
    for (int index = 0; index < 33; index++) begin
      column = column_add(1200, index);
      for (int k = 0; k < 257; k++)
        for (int lane = 0; lane < 4; lane++) begin
          row = 4 * (k % 32) + lane;
          push_return(lane, row, column, 1000 + random_below(20000), random_below(256), random_below(32));
        end
    end
    close_through(column_add(1200, 32));
    wait_idle();
    check_counters("queues filled at every entry");
  endtask

  task automatic run_stall();
    tready_percent = 35;
    start_engine(random_below(2), random_below(30), random_below(2048), 4'hf);
    random_traffic(model.start_column, 10, 30, 120, 30, 10, 5, 3, 500, 64, 4'hf);
    wait_idle(80000);
    check_counters("stalled sink");
    tready_percent = 100;
  endtask

  // SHARED STEPS OF THE ENABLE AND JOIN RUNS
  // The engine started after the start of the last read that showed it off and before the end of
  // the first read that showed it on.
  task automatic wait_enabled(string when, int limit_cycles, output longint after_cycle,
                              output longint before_cycle);
    bit [31:0] status;
    longint    first_cycle;
    longint    read_cycle;
    first_cycle = cycle;
    after_cycle = cycle;
    do begin
      read_cycle = cycle;
      read_register(REG_STATUS, status);
      if (!status[0])
        after_cycle = read_cycle;
    end while (!status[0] && cycle - first_cycle < limit_cycles);
    before_cycle = cycle;
    if (!status[0])
      report_error($sformatf("%s: ENABLED not set within %0d cycles", when, limit_cycles));
  endtask

  // Core reset between the tests of one run, so that each starts as after power-up
  task automatic restart_core();
    wait (!axil_busy);
    tready_hold_low    = 1'b0;
    tready_percent     = 100;
    frame_timing_check = 1'b0;
    optional_frame     = -1;
    core_reset_pulse(16);
    ctrl_value  = 32'h0000_00f0;
    lanes_off   = 4'b0000;
    frames_seen = 0;
    column_accepts.delete();
    column_last_cycle.delete();
    wait_clearing_done();
  endtask

  // Five returns a lane and the lanes' markers for one column, the first item after gap idle cycles
  task automatic push_closed_column(int unsigned column, int gap = 0);
    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < 5; k++)
        push_return(lane, lane_row(lane, 5 * lane + k), column, 1000 + 97 * k + 13 * lane, 30 + 9 * k, k,
                    (k == 0) ? gap : 0);
      push_marker(lane, column);
    end
  endtask

  task automatic wait_frames(int count, int limit_cycles, string when);
    int     frames_before;
    longint first_cycle;
    frames_before = frames_seen;
    first_cycle   = cycle;
    while (frames_seen < frames_before + count && cycle - first_cycle < limit_cycles)
      @(posedge clk);
    if (frames_seen < frames_before + count)
      report_error($sformatf("%s: %0d of %0d frames within %0d cycles", when, frames_seen - frames_before,
                             count, limit_cycles));
  endtask

  // LANE JOIN
  // Lane 2 joins at the advance from S to S+1, while slice 0 drains S+1. Its returns for S+1 may be
  // dropped as late, those for S+2 must all be in frame S+2. In later rounds lanes 0 and 1 fill
  // slice 0's queue across the join, so the enable token waits behind the drain or for a credit.
  task automatic run_lane_join();
    int          backlogs [4] = '{0, 12, 40, 90};
    int unsigned start;
    int unsigned row;
    int          spacing;
    int          errors_before;
    longint      after_cycle;
    longint      before_cycle;
    for (int round = 0; round < 4; round++) begin
      errors_before = errors;
      start   = (round == 0) ? 266 : random_below(2048);
      spacing = (round == 0) ? 13 : 1 + random_below(24);
      start_engine(1'b0, 4, start, 4'b0011);
      wait_enabled("lane join", 3000, after_cycle, before_cycle);
      set_lanes(4'b0111);

      // Lanes 0 and 1 close S, send to slice 0 for S+3, and close through S+5
      for (int lane = 0; lane < 2; lane++) begin
        if (backlogs[round] != 0)
          push_marker(lane, start);
        for (int k = 0; k < backlogs[round]; k++)
          push_return(lane, 16 * (k % 8) + 4 * lane, column_add(start, 3), 1000 + 37 * k, (7 * k) % 256, k % 32);
        push_marker(lane, column_add(start, 5));
      end

      // Lane 2 sends one return for its closed column S, eight for S+1 and 64 for S+2
      push_return(2, 3, start, 900, 9, 9);
      for (int k = 0; k < 8; k++) begin
        row = 16 * k + 8 + k % 4;
        model.allow_late(column_add(start, 1), row);
        push_return(2, row, column_add(start, 1), 1200 + 10 * k, 20 + k, k);
      end
      for (int i = 0; i < 64; i++)
        push_return(2, (5 * i) % 128, column_add(start, 2), 2000 + 50 * i, 10 + i, i % 32, spacing - 1);
      push_marker(2, column_add(start, 5));

      wait_idle(20000);
      check_counters($sformatf("lane 2 joined at %0d, backlog %0d, spacing %0d", start, backlogs[round], spacing));
      stop_engine();
      if (errors != errors_before)
        break;
    end
  endtask

  // LANE JOIN BEHIND A FULL QUEUE
  // Lane J joins at the advance from S+1 to S+2 with both store buffers full and frame S held a few
  // beats before its end. The old lanes keep slice 0's queue full from its drain of S+1 on, so the
  // enable token waits there behind about 30 items while slice 0 already asks for S+2 on the old lanes.
  // Frame S ends a few cycles after lane J turns ready, which frees a buffer before the token leaves
  // the queue. No buffer was free from the advance until then, so slice 0 must wait for lane J and
  // every return of J for S+2 must be in frame S+2. Lane 0 joins in the first round.
  task automatic run_join_queued();
    int          joining [2] = '{0, 3};
    int          join_lane;
    int          waited;
    int          errors_before;
    int unsigned start;
    bit [3:0]    old_lanes;
    longint      after_cycle;
    longint      before_cycle;
    for (int round = 0; round < 2; round++) begin
      errors_before = errors;
      join_lane = joining[round];
      old_lanes = 4'hf & ~(4'b0001 << join_lane);
      start     = random_below(2048);
      start_engine(1'b0, 4, start, old_lanes);
      wait_enabled("join behind a full queue", 3000, after_cycle, before_cycle);

      // Frame S held near its end, before the stream has read the last beats from the store
      close_through(start, old_lanes);
      while (beat < 240)
        @(posedge clk);
      tready_hold_low = 1'b1;
      set_lanes(4'hf);

      // The old lanes close S+1 and S+2, then fill slice 0 with returns for later columns
      close_through(column_add(start, 2), old_lanes);
      for (int lane = 0; lane < 4; lane++)
        if (old_lanes[lane])
          for (int k = 0; k < 80; k++)
            push_return(lane, lane_row(lane, 4 * (k % 8)), column_add(start, 3 + (k / 8) % 8), 1000 + 50 * k,
                        (7 * k) % 256, k % 32);

      // Lane J: two returns to each slice for S+2, then three later columns
      for (int k = 0; k < 8; k++)
        push_return(join_lane, lane_row(join_lane, k), column_add(start, 2), 3000 + 40 * k, 100 + k, k);
      random_traffic(column_add(start, 3), 3, 4, 8, 0, 0, 0, 0, 300, 64, 4'b0001 << join_lane, 1'b0);

      // Frame S ends once lane J is ready
      waited = 0;
      while (!in_ready[join_lane] && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      if (!in_ready[join_lane])
        report_error($sformatf("lane %0d did not join within 3000 cycles", join_lane));
      repeat (4) @(posedge clk);
      tready_hold_low = 1'b0;

      close_through(column_add(start, 10));
      wait_idle(20000);
      check_counters($sformatf("lane %0d joined at %0d behind a full queue", join_lane, column_add(start, 2)));
      stop_engine();
      if (errors != errors_before)
        break;
    end
  endtask

  // LANE JOIN AT A REQUEST EDGE
  // Lane 1 joins at the advance from S to S+1. The old lanes close S together and S+1 a set gap later,
  // which raises slice 0's request for S+1 on the old lanes one cycle either side of the point from
  // which the scheduler must hold it for the enable token. The gap is centred on that point with the
  // RTL of this commit. One cycle earlier the request is granted first, and lane 1's returns to slice 0
  // for S+1 are late. From the centre on, slice 0 waits for lane 1 and those returns are in the frame.
  localparam int JOIN_REQUEST_GAP = 153;   // idle cycles between the old lanes' two markers

  task automatic run_join_request();
    int          offsets [3] = '{-1, 0, 1};
    int          errors_before;
    int          late_before;
    int unsigned start;
    int unsigned row;
    longint      after_cycle;
    longint      before_cycle;
    for (int round = 0; round < 3; round++) begin
      errors_before = errors;
      start = random_below(2048);
      start_engine(1'b0, 4, start, 4'b1101);
      wait_enabled("join at a request edge", 3000, after_cycle, before_cycle);
      set_lanes(4'hf);
      for (int lane = 0; lane < 4; lane++)
        if (lane != 1) begin
          push_marker(lane, start);
          push_marker(lane, column_add(start, 1), JOIN_REQUEST_GAP + offsets[round]);
        end

      // Lane 1: two returns to each slice for S+1
      for (int k = 0; k < 8; k++) begin
        row = lane_row(1, k);
        if (offsets[round] < 0 && row % 4 == 0)
          model.allow_late(column_add(start, 1), row);
        push_return(1, row, column_add(start, 1), 3000 + 40 * k, 100 + k, k);
      end
      push_marker(1, column_add(start, 1));

      late_before = model.late;
      wait_idle(8000);
      if (offsets[round] < 0 && model.late == late_before)
        report_error("bench: the request before the join was not granted first, the gap is off centre");
      check_counters($sformatf("slice 0 request %0d cycles from the join at %0d", offsets[round],
                               column_add(start, 1)));
      stop_engine();
      if (errors != errors_before)
        break;
    end
  endtask

  // ENABLE AFTER A RUN WITH NO LANE
  // Empty frames with no lane active, a disable, and after 0 to 1,200 cycles an enable of every lane
  task automatic run_reenable_idle();
    int          waits [6];
    int          frames_before;
    int          errors_before;
    int unsigned start;
    int unsigned next_idle;
    longint      after_cycle;
    longint      before_cycle;
    waits[0] = 0;
    waits[1] = 1200;
    for (int round = 2; round < 6; round++)
      waits[round] = random_below(1201);
    for (int round = 0; round < 6; round++) begin
      errors_before = errors;
      start_engine(1'b0, 4, random_below(2048), 4'b0000);
      wait_enabled("idle run", 3000, after_cycle, before_cycle);
      wait_frames(2, 1500, "empty frames with no lane active");
      stop_engine();
      frames_before = frames_seen;
      repeat (waits[round]) @(posedge clk);

      // A frame in progress finishes, and at most the two full buffers follow it
      if (frames_seen - frames_before > 3)
        report_error($sformatf("%0d empty frames after the disable", frames_seen - frames_before));
      next_idle = model.base;
      start     = random_below(2048);
      start_engine(random_below(2), 4, start, 4'hf);
      optional_frame = next_idle;
      wait_enabled($sformatf("enable %0d cycles after the idle run", waits[round]), 3000, after_cycle, before_cycle);
      random_traffic(start, 3, 10, 30, 30, 0, 5, 0, 300, 64, 4'hf);
      wait_frames(3, 6000, $sformatf("frames from START_COL %0d, enabled %0d cycles after the idle run", start,
                                     waits[round]));
      wait_idle(2000);
      check_counters($sformatf("enable %0d cycles after the idle run", waits[round]));
      stop_engine();
      if (errors != errors_before)
        break;
    end
  endtask

  // ENABLE WITH A FRAME STALLED
  // Columns S to S+6 closed, the sink stops in the middle of frame S with both buffers full, then a
  // disable and an enable with a new start column within 50 cycles. Only frame S may follow.
  task automatic run_reenable_discard();
    int unsigned start;
    int unsigned next_start;
    int          taken;
    int          delay;
    int          frames_before;
    int          errors_before;
    longint      disable_cycle;
    longint      frame_end;
    longint      after_cycle;
    longint      before_cycle;
    for (int round = 0; round < 5; round++) begin
      errors_before = errors;
      start = random_below(2048);
      start_engine(1'b0, 6, start, 4'hf);
      wait_enabled("before the stalled frame", 3000, after_cycle, before_cycle);
      tready_hold_low = 1'b1;
      random_traffic(start, 7, 10, 30, 0, 0, 0, 0, 300, 64, 4'hf);
      wait_lanes_empty();
      repeat (400) @(posedge clk);

      // Part of frame S, then the sink stops again
      taken = 1 + random_below(250);
      tready_hold_low = 1'b0;
      while (beat < taken)
        @(posedge clk);
      tready_hold_low = 1'b1;
      repeat (300) @(posedge clk);
      write_register(REG_RANGE_GATE, 3);

      // Disable, new start column, enable
      delay         = random_below(12);
      disable_cycle = cycle;
      stop_engine();
      repeat (delay) @(posedge clk);
      next_start = column_add(start, 512 + random_below(512));
      write_register(REG_START_COL, next_start);
      ctrl_value = 32'h0000_00f3;
      engine_off = 1'b0;
      write_register(REG_CTRL, ctrl_value);
      model.flush(1'b1, 3, next_start, 4'hf, start);
      lanes_off = 4'b0000;
      if (cycle - disable_cycle > 50)
        report_error($sformatf("bench: enable %0d cycles after the disable", cycle - disable_cycle));

      // The rest of frame S, the clear, then ENABLED
      frames_before   = frames_seen;
      frame_end       = 0;
      tready_hold_low = 1'b0;
      fork
        begin
          while (frames_seen == frames_before && cycle - disable_cycle < 4000)
            @(posedge clk);
          frame_end = cycle;
        end
        wait_enabled("after the stalled frame", 6000, after_cycle, before_cycle);
      join
      if (frames_seen == frames_before)
        report_error($sformatf("frame of column %0d never finished", start));
      else if (before_cycle < frame_end + 512)
        report_error($sformatf("ENABLED by cycle %0d, less than 512 cycles after frame %0d ended (%0d)",
                               before_cycle, start, frame_end));
      else if (after_cycle > frame_end + 576)
        report_error($sformatf("ENABLED only after cycle %0d, %0d cycles after frame %0d ended",
                               after_cycle, after_cycle - frame_end, start));

      random_traffic(next_start, 3, 10, 30, 30, 0, 5, 0, 300, 64, 4'hf);
      wait_idle(8000);
      check_counters($sformatf("enable over the stalled frame of %0d, %0d beats taken", start, taken));
      stop_engine();
      if (errors != errors_before)
        break;
    end
  endtask

  // FLUSH AT A FRAME START
  // One column closed, a disable, and an enable whose flush falls in each cycle around the start of
  // that column's frame. The frame may stream or be discarded, and every later frame sent with
  // tready high must take 256 cycles.
  task automatic enable_near_frame(int gap, int hold, output bit frame_came);
    int unsigned column;
    int          frames_before;
    longint      after_cycle;
    longint      before_cycle;
    column = model.base;
    push_closed_column(column);
    wait_frames(1, 2000, "frame before the flush");

    @(posedge axil_clk);
    push_closed_column(column_add(column, 1), gap);
    frames_before = frames_seen;
    repeat (hold) @(posedge axil_clk);
    stop_engine();
    if (model.frame_queue.size() != 0)
      optional_frame = model.frame_queue.pop_front();
    start_engine(1'b0, 4, column_add(column, 2), 4'hf, column_add(column, 1));
    wait_enabled("enable near a frame start", 3000, after_cycle, before_cycle);
    frame_came = (frames_seen != frames_before) || beat != 0;
  endtask

  // The same with a BIST start whose Update-DR lands target cycles before the frame's first beat
  // would come. The start is refused and the frame streams, or the start runs and the frame is lost.
  task automatic bist_near_frame(int target, int frame_delay, output bit accepted);
    int unsigned column;
    int          frames_before;
    int          gap;
    int          polls;
    real         landing_ns;
    real         edge_ns;
    bit [63:0]   data_out;
    longint      after_cycle;
    longint      before_cycle;
    bit [31:0]   status;
    column = model.base;
    push_closed_column(column);
    wait_frames(1, 2000, "frame before the BIST start");
    frames_before = frames_seen;

    // BIST_CTRL is selected, and the request rises at the seventh tck rise of the shift. The gap
    // puts the frame's first beat target clk cycles after the first clk edge that sees it.
    @(negedge tck);
    landing_ns = $realtime + 36 * TCK_PERIOD_NS - TCK_PERIOD_NS / 2.0;
    fork
      begin
        repeat (29) @(negedge tck);
        jtag_shift_dr(1, 64'd1, data_out);
        if ($realtime != landing_ns)
          report_error($sformatf("bench: Update-DR at %0t, planned for %0t ns", $realtime, landing_ns));
      end
      begin
        @(posedge axil_clk);
        edge_ns = $realtime - axil_offset_ns;
        gap     = target - frame_delay + int'($floor((landing_ns - edge_ns) / period_ns));
        if (gap < 0)
          report_error($sformatf("bench: BIST target %0d needs a negative gap", target));
        push_closed_column(column_add(column, 1), gap < 0 ? 0 : gap);
        wait_lanes_empty();
        stop_engine();
        if (model.frame_queue.size() != 0)
          optional_frame = model.frame_queue.pop_front();
      end
    join

    // Accepted once BIST_BUSY rises
    polls    = 0;
    accepted = 1'b0;
    do begin
      read_register(REG_STATUS, status);
      accepted = status[2];
      polls++;
    end while (!accepted && polls < 20);
    if (accepted) begin
      if (frames_seen != frames_before || beat != 0)
        report_error($sformatf("BIST start taken during the frame of column %0d", column_add(column, 1)));
      optional_frame = -1;
      polls = 0;
      do begin
        repeat (100) @(posedge clk);
        read_register(REG_STATUS, status);
        polls++;
      end while ((status[2] || status[1]) && polls < 100);
      if (status[5:1] != 5'b00100)
        report_error($sformatf("BIST near a frame start: STATUS %h at the end", status));
    end else begin
      if (!status[5])
        report_error($sformatf("BIST start neither taken nor refused, STATUS %h", status));
      wait_frames(frames_before + 1 - frames_seen, 1500, "frame after a refused BIST start");
    end
    start_engine(1'b0, 4, column_add(column, 2), 4'hf);
    wait_enabled("enable after the BIST start", 7000, after_cycle, before_cycle);
  endtask

  // Reference workload over seven columns, measured over the six after the first
  task automatic workload_rate(int unsigned first, output int unsigned rate);
    longint start_cycle;
    column_accepts.delete();
    column_last_cycle.delete();
    workload_traffic(first, 7, 16);
    close_through(column_add(first, 6));
    while (!(column_accepts.exists(first) && column_accepts[first] == 1024))
      @(posedge clk);
    start_cycle = column_last_cycle[first];
    while (!(column_accepts.exists(column_add(first, 6)) && column_accepts[column_add(first, 6)] == 1024))
      @(posedge clk);
    rate = (64'd6 * 1024 * 1000) / (column_last_cycle[column_add(first, 6)] - start_cycle);
    wait_idle();
  endtask

  // The sweeps are centred where the flush met the frame start with the RTL of commit 1de49a5: a gap
  // of 14 cycles for an enable begun 140 cycles after the push, and a BIST request 7 cycles before
  // the first beat, with the first beat 176 cycles after the push. The gap follows the frame delay
  // measured here, and each sweep must see both outcomes. Returns are taken into a 16-column
  // window, so the workload rate stays high with slow frames and the frame timing is what catches
  // a lost read credit.
  task automatic run_flush_frame_start();
    bit          frame_came;
    bit          accepted;
    bit [1:0]    outcomes;
    longint      after_cycle;
    longint      before_cycle;
    longint      reference;
    int          frame_delay;
    int unsigned column;
    int unsigned rate;
    frame_timing_check = 1'b1;
    start_engine(1'b0, 4, 700, 4'hf);
    wait_enabled("flush at a frame start", 3000, after_cycle, before_cycle);

    // Delay from the push of a closed column to its frame's first beat
    column = model.base;
    push_closed_column(column);
    wait_frames(1, 2000, "first frame");
    @(posedge axil_clk);
    reference = cycle;
    push_closed_column(column_add(column, 1));
    while (!m_axis_tvalid)
      @(posedge clk);
    frame_delay = cycle - reference;
    wait_frames(1, 2000, "second frame");

    // Engine enable
    outcomes = 2'b00;
    for (int offset = -8; offset <= 8; offset++) begin
      enable_near_frame(14 + 176 - frame_delay + offset, 70, frame_came);
      outcomes[frame_came] = 1'b1;
    end
    if (outcomes != 2'b11)
      report_error("bench: the enable sweep did not cross the frame start");

    // BIST start, the accepted ones first
    jtag_instruction(IR_BIST_CTRL);
    outcomes = 2'b00;
    for (int target = 10; target >= 4; target--) begin
      bist_near_frame(target, frame_delay, accepted);
      outcomes[accepted] = 1'b1;
    end
    if (outcomes != 2'b11)
      report_error("bench: the BIST sweep did not cross the frame start");

    // Throughput after every flush
    stop_engine();
    start_engine(1'b0, 16, 1000, 4'hf);
    wait_enabled("workload after the flushes", 3000, after_cycle, before_cycle);
    workload_rate(1000, rate);
    check_counters("after the flushes at a frame start");
    if (rate < 3380)
      report_error($sformatf("%0d returns per 1,000 cycles after the flushes, below 3,380", rate));
  endtask

  // WATCHDOG
  initial begin
    #2_000_000;
    $display("BENCH FAIL: watchdog at %0t", $time);
    $finish;
  end

  // MAIN
  string test_list [$];
  int    list_start;

  initial begin
    model          = new();
    errors         = 0;
    cycle          = 0;
    seed           = 1;
    test_name      = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state   = 32'h9e37_79b9 ^ (seed * 32'h0001_0193);
    if (random_state == 0)
      random_state = 1;

    // Both ends of the divider delay
    if (test_name == "resets")
      axil_offset_ns = (seed % 2) ? 0.0 : 2.0;

    core_reset_edges = 0;
    axil_reset_edges = 0;
    engine_off       = 1'b1;
    lanes_off        = 4'b0000;
    jtag_abort       = 1'b0;
    tready_percent   = 100;
    tready_hold_low  = 1'b0;
    frames_seen      = 0;
    axil_busy        = 1'b0;
    ctrl_value       = 32'h0000_00f0;
    optional_frame     = -1;
    frame_timing_check = 1'b0;
    stream_reset();
    for (int lane = 0; lane < 4; lane++) begin
      lane_presented[lane] = 1'b0;
    end
    in_valid       = 4'b0000;
    in_data        = '0;
    m_axis_tready  = 1'b1;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = 8'd0;
    tms            = 1'b1;
    tdi            = 1'b0;
    s_axil_awaddr  = 8'd0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = 32'd0;
    s_axil_wstrb   = 4'h0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_araddr  = 8'd0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;

    power_on();
    wait_clearing_done();

    // A run may name several tests, separated by commas, with a core reset between them
    test_list.delete();
    list_start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name.getc(i) == ",") begin
        test_list.push_back(test_name.substr(list_start, i - 1));
        list_start = i + 1;
      end

    foreach (test_list[index]) begin
      if (index != 0)
        restart_core();
      case (test_list[index])
        "workload":          run_workload();
        "hazards":           run_hazards();
        "columns":           run_columns();
        "lanes":             run_lanes();
        "config":            run_config();
        "bist":              run_bist();
        "resets":            run_resets();
        "access":            run_access();
        "queues":            run_queues();
        "stall":             run_stall();
        "lane_join":         run_lane_join();
        "reenable_idle":     run_reenable_idle();
        "reenable_discard":  run_reenable_discard();
        "flush_frame_start": run_flush_frame_start();
        "join_queued":       run_join_queued();
        "join_request":      run_join_request();
        default:             report_error({"unknown test ", test_list[index]});
      endcase
      if (model.late != 0 && test_list[index] != "lane_join" && test_list[index] != "join_request")
        report_error("model counted a late return");
    end
    $display("run %s: %0d frames, %0d returns accepted, %0d cycles", test_name, frames_seen, model.accepted, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
