`timescale 1ns/1ps

module rib_netlist_tb;

  localparam [31:0] IDCODE_VALUE  = 32'h1A5B_0001;
  localparam real   TCK_PERIOD_NS = 50.0;
  localparam integer SLOT_WORDS   = 512;
  localparam integer STORE_WORDS  = 256;

  // REGISTER MAP
  localparam [7:0] REG_ID          = 8'h00;
  localparam [7:0] REG_CTRL        = 8'h04;
  localparam [7:0] REG_STATUS      = 8'h10;
  localparam [7:0] REG_BIST_RESULT = 8'h14;

  // TAP INSTRUCTIONS
  localparam [3:0] IR_IDCODE      = 4'b0001;
  localparam [3:0] IR_BIST_CTRL   = 4'b1000;
  localparam [3:0] IR_BIST_STATUS = 4'b1001;
  localparam [3:0] IR_BYPASS      = 4'b1111;

  // TAP CONTROLLER STATES
  localparam [3:0] TAP_RESET      = 4'd0;
  localparam [3:0] TAP_IDLE       = 4'd1;
  localparam [3:0] TAP_SELECT_DR  = 4'd2;
  localparam [3:0] TAP_CAPTURE_DR = 4'd3;
  localparam [3:0] TAP_SHIFT_DR   = 4'd4;
  localparam [3:0] TAP_EXIT1_DR   = 4'd5;
  localparam [3:0] TAP_PAUSE_DR   = 4'd6;
  localparam [3:0] TAP_EXIT2_DR   = 4'd7;
  localparam [3:0] TAP_UPDATE_DR  = 4'd8;
  localparam [3:0] TAP_SELECT_IR  = 4'd9;
  localparam [3:0] TAP_CAPTURE_IR = 4'd10;
  localparam [3:0] TAP_SHIFT_IR   = 4'd11;
  localparam [3:0] TAP_EXIT1_IR   = 4'd12;
  localparam [3:0] TAP_PAUSE_IR   = 4'd13;
  localparam [3:0] TAP_EXIT2_IR   = 4'd14;
  localparam [3:0] TAP_UPDATE_IR  = 4'd15;

  // DUT PORTS
  reg          clk;
  reg          rst_n;
  reg          axil_clk;
  reg          axil_rst_n;
  reg          tck;
  reg          tms;
  reg          tdi;
  reg          trst_n;
  wire         tdo;
  reg          scan_en;
  reg          test_mode;
  reg  [7:0]   scan_in;
  wire [7:0]   scan_out;
  reg  [3:0]   in_valid;
  wire [3:0]   in_ready;
  reg  [191:0] in_data;
  wire         m_axis_tvalid;
  reg          m_axis_tready;
  wire [63:0]  m_axis_tdata;
  wire         m_axis_tlast;
  wire [12:0]  m_axis_tuser;
  reg  [7:0]   s_axil_awaddr;
  reg          s_axil_awvalid;
  wire         s_axil_awready;
  reg  [31:0]  s_axil_wdata;
  reg  [3:0]   s_axil_wstrb;
  reg          s_axil_wvalid;
  wire         s_axil_wready;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_bvalid;
  reg          s_axil_bready;
  reg  [7:0]   s_axil_araddr;
  reg          s_axil_arvalid;
  wire         s_axil_arready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;
  reg          s_axil_rready;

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
  // The SRAM checks read monitor_on, bist_runs and fault_mask by name, and count themselves in
  // sram_checks.
  reg  [8*16-1:0] test_name;
  integer         errors;
  integer         cycle;
  reg             monitor_on;
  integer         bist_runs;
  reg  [19:0]     fault_mask;
  integer         sram_checks = 0;

  task report_error(input string message);
    begin
      errors = errors + 1;
      if (errors <= 40)
        $display("ERROR t=%0t cycle=%0d: %0s", $time, cycle, message);
    end
  endtask

  // CLOCKS
  real period_ns;

  initial begin
    period_ns = 8.5106;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The chip divides clk by two, so axil_clk rises 0.6 ns after every second clk edge.
  initial begin
    axil_clk = 1'b0;
    forever begin
      @(posedge clk);
      #0.6;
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

  // EXPECTED TAP STATE
  // The bench follows tms with its own controller. After trst_n rises the TAP stays in
  // Test-Logic-Reset for two tck edges whatever tms is.
  reg [3:0] tap_state;
  integer   tap_hold;

  function [3:0] tap_next(input [3:0] state, input tms_value);
    begin
      case (state)
        TAP_RESET:      tap_next = tms_value ? TAP_RESET     : TAP_IDLE;
        TAP_IDLE:       tap_next = tms_value ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_DR:  tap_next = tms_value ? TAP_SELECT_IR : TAP_CAPTURE_DR;
        TAP_CAPTURE_DR: tap_next = tms_value ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
        TAP_SHIFT_DR:   tap_next = tms_value ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
        TAP_EXIT1_DR:   tap_next = tms_value ? TAP_UPDATE_DR : TAP_PAUSE_DR;
        TAP_PAUSE_DR:   tap_next = tms_value ? TAP_EXIT2_DR  : TAP_PAUSE_DR;
        TAP_EXIT2_DR:   tap_next = tms_value ? TAP_UPDATE_DR : TAP_SHIFT_DR;
        TAP_UPDATE_DR:  tap_next = tms_value ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_IR:  tap_next = tms_value ? TAP_RESET     : TAP_CAPTURE_IR;
        TAP_CAPTURE_IR: tap_next = tms_value ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
        TAP_SHIFT_IR:   tap_next = tms_value ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
        TAP_EXIT1_IR:   tap_next = tms_value ? TAP_UPDATE_IR : TAP_PAUSE_IR;
        TAP_PAUSE_IR:   tap_next = tms_value ? TAP_EXIT2_IR  : TAP_PAUSE_IR;
        TAP_EXIT2_IR:   tap_next = tms_value ? TAP_UPDATE_IR : TAP_SHIFT_IR;
        default:        tap_next = tms_value ? TAP_SELECT_DR : TAP_IDLE;
      endcase
    end
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TAP_RESET;
      tap_hold  <= 2;
    end else if (tap_hold > 0) begin
      tap_hold <= tap_hold - 1;
    end else begin
      tap_state <= tap_next(tap_state, tms);
    end
  end

  // tdo is 0 outside Shift-IR and Shift-DR and during trst_n
  integer tdo_errors;

  always @(posedge tck) begin
    if (monitor_on && tap_state != TAP_SHIFT_IR && tap_state != TAP_SHIFT_DR && tdo !== 1'b0) begin
      tdo_errors = tdo_errors + 1;
      report_error($sformatf("tdo %b in TAP state %0d", tdo, tap_state));
    end
  end

  always @(negedge trst_n) begin
    #5;
    if (monitor_on && tdo !== 1'b0)
      report_error($sformatf("tdo %b 5 ns into trst_n", tdo));
  end

  // JTAG MASTER
  task jtag_step(input tms_value, input tdi_value, output tdo_value);
    begin
      @(negedge tck);
      tms <= tms_value;
      tdi <= tdi_value;
      @(posedge tck);
      tdo_value = tdo;
    end
  endtask

  task jtag_idle(input integer count);
    reg unused;
    integer i;
    begin
      for (i = 0; i < count; i = i + 1)
        jtag_step(1'b0, 1'b0, unused);
    end
  endtask

  // Called at a tck edge, after which the bench model takes its next state
  task expect_tap_state(input [3:0] state, input [8*40-1:0] where);
    begin
      #1;
      if (tap_state !== state)
        report_error($sformatf("%0s: bench TAP model in state %0d, expected %0d", where, tap_state, state));
    end
  endtask

  // Run-Test/Idle to Run-Test/Idle. Every Capture-IR must load 0001.
  task jtag_instruction(input [3:0] instruction);
    reg       unused;
    reg [3:0] captured;
    integer   i;
    begin
      jtag_step(1'b1, 1'b0, unused);
      jtag_step(1'b1, 1'b0, unused);
      jtag_step(1'b0, 1'b0, unused);
      jtag_step(1'b0, 1'b0, unused);
      for (i = 0; i < 4; i = i + 1)
        jtag_step(i == 3, instruction[i], captured[i]);
      jtag_step(1'b1, 1'b0, unused);
      jtag_step(1'b0, 1'b0, unused);
      if (captured !== 4'b0001)
        report_error($sformatf("Capture-IR gave %b, expected 0001", captured));
    end
  endtask

  // Run-Test/Idle to Run-Test/Idle through Shift-DR
  task jtag_data(input integer length, input [63:0] data_in, output [63:0] data_out);
    reg     unused;
    integer i;
    begin
      data_out = 64'd0;
      jtag_step(1'b1, 1'b0, unused);
      jtag_step(1'b0, 1'b0, unused);
      jtag_step(1'b0, 1'b0, unused);
      for (i = 0; i < length; i = i + 1)
        jtag_step(i == length - 1, data_in[i], data_out[i]);
      jtag_step(1'b1, 1'b0, unused);
      jtag_step(1'b0, 1'b0, unused);
    end
  endtask

  task jtag_check_idcode(input [8*40-1:0] when);
    reg [63:0] data_out;
    begin
      jtag_data(32, 64'd0, data_out);
      if (data_out[31:0] !== IDCODE_VALUE)
        report_error($sformatf("IDCODE %0s: %h", when, data_out[31:0]));
    end
  endtask

  // A register of one bit captures 0 and delays tdi by one bit.
  task jtag_check_bypass(input [3:0] instruction);
    reg [63:0] data_out;
    begin
      jtag_instruction(instruction);
      jtag_data(9, 64'h0a5, data_out);
      if (data_out[8:0] !== 9'h14a)
        report_error($sformatf("instruction %b as BYPASS: shifted out %h, expected 14a", instruction, data_out[8:0]));
    end
  endtask

  task jtag_bist_status(output [23:0] status);
    reg [63:0] data_out;
    begin
      jtag_instruction(IR_BIST_STATUS);
      jtag_data(24, 64'd0, data_out);
      status = data_out[23:0];
    end
  endtask

  task jtag_bist_request(input value);
    reg [63:0] data_out;
    begin
      jtag_instruction(IR_BIST_CTRL);
      jtag_data(1, {63'd0, value}, data_out);
    end
  endtask

  // Five tck edges with tms high from any state
  task jtag_five_high();
    reg     unused;
    integer i;
    begin
      for (i = 0; i < 5; i = i + 1)
        jtag_step(1'b1, 1'b0, unused);
      expect_tap_state(TAP_RESET, "after five tms-high edges");
      jtag_step(1'b0, 1'b0, unused);
    end
  endtask

  // trst_n for the given tck cycles. After release tms is high on the first edge, low on the
  // second and high on the third, so a TAP that leaves Test-Logic-Reset early ends up elsewhere.
  task jtag_trst(input integer length);
    reg unused;
    begin
      @(negedge tck);
      trst_n <= 1'b0;
      tms    <= 1'b1;
      repeat (length) @(posedge tck);
      @(negedge tck);
      trst_n <= 1'b1;
      jtag_step(1'b0, 1'b0, unused);
      jtag_step(1'b1, 1'b0, unused);
      expect_tap_state(TAP_RESET, "after trst_n");
      jtag_step(1'b0, 1'b0, unused);
    end
  endtask

  // AXI4-LITE MASTER
  // Inputs change drive_ns after the axil_clk edge at which the outputs are sampled, 0 in the
  // zero-delay runs and the port budget of 7.7 ns in the timed runs.
  real drive_ns;

  task axil_settle();
    begin
      if (drive_ns > 0.0)
        #(drive_ns);
    end
  endtask

  task axil_read(input [7:0] address, output [31:0] data);
    integer waited;
    reg     address_done;
    reg     address_taken;
    reg     finished;
    begin
      @(posedge axil_clk);
      axil_settle();
      s_axil_araddr  <= address;
      s_axil_arvalid <= 1'b1;
      s_axil_rready  <= 1'b1;
      address_done = 1'b0;
      finished     = 1'b0;
      data         = 32'hxxxx_xxxx;
      waited       = 0;
      while (!finished) begin
        @(posedge axil_clk);
        address_taken = s_axil_arvalid && s_axil_arready;
        if (address_done && s_axil_rvalid) begin
          data     = s_axil_rdata;
          finished = 1'b1;
          if (s_axil_rresp !== 2'b00)
            report_error($sformatf("read of %h: response %b", address, s_axil_rresp));
        end
        waited = waited + 1;
        if (!finished && waited > 400) begin
          report_error($sformatf("read of %h timed out", address));
          finished = 1'b1;
        end
        axil_settle();
        if (address_taken) begin
          address_done = 1'b1;
          s_axil_arvalid <= 1'b0;
        end
      end
      s_axil_arvalid <= 1'b0;
      s_axil_rready  <= 1'b0;
    end
  endtask

  task axil_write(input [7:0] address, input [31:0] data);
    integer waited;
    reg     address_done;
    reg     address_taken;
    reg     data_done;
    reg     data_taken;
    reg     finished;
    begin
      @(posedge axil_clk);
      axil_settle();
      s_axil_awaddr  <= address;
      s_axil_awvalid <= 1'b1;
      s_axil_wdata   <= data;
      s_axil_wstrb   <= 4'hf;
      s_axil_wvalid  <= 1'b1;
      s_axil_bready  <= 1'b1;
      address_done = 1'b0;
      data_done    = 1'b0;
      finished     = 1'b0;
      waited       = 0;
      while (!finished) begin
        @(posedge axil_clk);
        address_taken = s_axil_awvalid && s_axil_awready;
        data_taken    = s_axil_wvalid && s_axil_wready;
        if (address_done && data_done && s_axil_bvalid) begin
          finished = 1'b1;
          if (s_axil_bresp !== 2'b00)
            report_error($sformatf("write of %h to %h: response %b", data, address, s_axil_bresp));
        end
        waited = waited + 1;
        if (!finished && waited > 400) begin
          report_error($sformatf("write to %h timed out", address));
          finished = 1'b1;
        end
        axil_settle();
        if (address_taken) begin
          address_done = 1'b1;
          s_axil_awvalid <= 1'b0;
        end
        if (data_taken) begin
          data_done = 1'b1;
          s_axil_wvalid <= 1'b0;
        end
      end
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid  <= 1'b0;
      s_axil_bready  <= 1'b0;
    end
  endtask

  task expect_register(input [7:0] address, input [31:0] expected, input [31:0] mask, input [8*40-1:0] what);
    reg [31:0] data;
    begin
      axil_read(address, data);
      if ((data & mask) !== (expected & mask))
        report_error($sformatf("%0s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endtask

  // RESET AND ENGINE
  task power_on();
    begin
      rst_n      = 1'b0;
      axil_rst_n = 1'b0;
      trst_n     = 1'b0;
      repeat (5) @(posedge tck);
      @(negedge tck);
      trst_n <= 1'b1;
      repeat (20) @(posedge clk);
      rst_n <= 1'b1;
      repeat (10) @(posedge axil_clk);
      axil_rst_n <= 1'b1;
      repeat (3) @(posedge tck);
      monitor_on = 1'b1;
      jtag_idle(2);
      expect_tap_state(TAP_IDLE, "after power-on");
    end
  endtask

  task wait_status(input [31:0] mask, input [31:0] expected, input integer limit, input [8*40-1:0] what);
    reg [31:0] status;
    integer    polls;
    begin
      polls = 0;
      axil_read(REG_STATUS, status);
      while ((status & mask) !== expected && polls < limit) begin
        axil_read(REG_STATUS, status);
        polls = polls + 1;
      end
      if ((status & mask) !== expected)
        report_error($sformatf("%0s: STATUS %h after %0d reads", what, status, polls));
    end
  endtask

  // BIST RUN
  // Starts BIST through the TAP and reads it through the TAP and AXI4-Lite until done. The
  // faults of the given mask are on while the march runs, and expected is the fail mask that
  // BIST_RESULT and BIST_STATUS must show.
  task bist_run(input [19:0] faults, input [19:0] expected);
    reg [23:0] status;
    reg [31:0] register;
    reg [31:0] result;
    integer    polls;
    integer    start_cycle;
    integer    tap_busy_seen;
    integer    axil_busy_seen;
    begin
      fault_mask = faults;
      jtag_bist_request(1'b1);
      start_cycle    = cycle;
      bist_runs      = bist_runs + 1;
      tap_busy_seen  = 0;
      axil_busy_seen = 0;
      polls          = 0;
      status         = 24'd0;
      while (!(status[1] && !status[0]) && polls < 200) begin
        jtag_bist_status(status);
        if (status[0])
          tap_busy_seen = tap_busy_seen + 1;
        axil_read(REG_STATUS, register);
        // The first read that sees BIST_BUSY may still catch the old results for one cycle.
        if (register[2]) begin
          if (axil_busy_seen > 0 && register[4:3] !== 2'b00)
            report_error($sformatf("BIST %0d: STATUS %h during the march, fail and done must be cleared by the start", bist_runs, register));
          if (axil_busy_seen > 0) begin
            axil_read(REG_BIST_RESULT, result);
            if (result[19:0] !== 20'd0)
              report_error($sformatf("BIST %0d: BIST_RESULT %h during the march", bist_runs, result));
          end
          axil_busy_seen = axil_busy_seen + 1;
        end
        polls = polls + 1;
      end
      $display("BIST %0d: faults %h, done through the TAP %0d cycles after the request, %0d polls (busy seen %0d times on the TAP, %0d on AXI4-Lite)",
               bist_runs, faults, cycle - start_cycle, polls, tap_busy_seen, axil_busy_seen);
      if (tap_busy_seen == 0 || axil_busy_seen < 2)
        report_error($sformatf("BIST %0d: busy not seen on both ports", bist_runs));
      if (cycle - start_cycle < 10 * SLOT_WORDS)
        report_error($sformatf("BIST %0d: done after %0d cycles, before a march could end", bist_runs, cycle - start_cycle));
      if (status !== {expected, 1'b0, expected != 20'd0, 1'b1, 1'b0})
        report_error($sformatf("BIST %0d: BIST_STATUS %h, expected %h", bist_runs, status, {expected, 1'b0, expected != 20'd0, 1'b1, 1'b0}));
      expect_register(REG_STATUS, {26'd0, 1'b0, expected != 20'd0, 1'b1, 1'b0, 2'b00}, 32'h0000_003c, "STATUS after BIST");
      expect_register(REG_BIST_RESULT, {12'd0, expected}, 32'hffff_ffff, "BIST_RESULT after BIST");
      fault_mask = 20'd0;
      wait_status(32'h0000_0002, 32'd0, 200, "clear after BIST");
    end
  endtask

  // TESTS
  task run_tap();
    reg [63:0] data_out;
    reg [23:0] status;
    reg        unused;
    integer    code;
    begin
      // IDCODE from trst_n, 32 bits long
      jtag_data(64, 64'h0000_0000_89ab_cdef, data_out);
      if (data_out !== {32'h89ab_cdef, IDCODE_VALUE})
        report_error($sformatf("IDCODE after trst_n, 64 bits: %h", data_out));
      expect_register(REG_ID, IDCODE_VALUE, 32'hffff_ffff, "ID");

      // BYPASS and every unlisted code
      jtag_check_bypass(IR_BYPASS);
      for (code = 0; code < 16; code = code + 1)
        if (code != IR_IDCODE && code != IR_BIST_CTRL && code != IR_BIST_STATUS && code != IR_BYPASS)
          jtag_check_bypass(code);
      jtag_instruction(IR_IDCODE);
      jtag_check_idcode("after IR select");

      // Five tms-high edges from Shift-DR, from Pause-IR and from Run-Test/Idle
      jtag_instruction(IR_BYPASS);
      jtag_step(1'b1, 1'b0, unused);
      jtag_step(1'b0, 1'b0, unused);
      jtag_step(1'b0, 1'b0, unused);
      jtag_step(1'b0, 1'b1, unused);
      expect_tap_state(TAP_SHIFT_DR, "before five tms-high edges");
      jtag_five_high();
      jtag_check_idcode("after tms reset from Shift-DR");
      jtag_instruction(IR_BYPASS);
      jtag_step(1'b1, 1'b0, unused);
      jtag_step(1'b1, 1'b0, unused);
      jtag_step(1'b0, 1'b0, unused);
      jtag_step(1'b0, 1'b0, unused);
      jtag_step(1'b0, 1'b0, unused);
      jtag_step(1'b1, 1'b1, unused);
      jtag_step(1'b0, 1'b0, unused);
      expect_tap_state(TAP_PAUSE_IR, "before five tms-high edges");
      jtag_five_high();
      jtag_check_idcode("after tms reset from Pause-IR");
      jtag_instruction(IR_BYPASS);
      jtag_five_high();
      jtag_check_idcode("after tms reset from Run-Test/Idle");

      // trst_n at its minimum of 4 tck cycles in the middle of Shift-DR, then for 10 cycles
      jtag_instruction(IR_BYPASS);
      jtag_step(1'b1, 1'b0, unused);
      jtag_step(1'b0, 1'b0, unused);
      jtag_step(1'b0, 1'b1, unused);
      jtag_step(1'b0, 1'b1, unused);
      jtag_trst(4);
      jtag_check_idcode("after trst_n in Shift-DR");
      jtag_instruction(IR_BIST_STATUS);
      jtag_trst(10);
      jtag_check_idcode("after trst_n with BIST_STATUS selected");

      // A 0 written to BIST_CTRL, and Test-Logic-Reset with BIST_CTRL selected and a 1 in the
      // shift register, start nothing.
      jtag_bist_request(1'b0);
      jtag_instruction(IR_BYPASS);
      jtag_data(1, 64'd1, data_out);
      jtag_instruction(IR_BIST_CTRL);
      jtag_five_high();
      jtag_idle(10);
      expect_register(REG_STATUS, 32'd0, 32'h0000_003c, "BIST bits after BIST_CTRL without a start");
      jtag_bist_status(status);
      if (status !== 24'd0)
        report_error($sformatf("BIST_STATUS %h before any BIST", status));
      jtag_instruction(IR_IDCODE);
      jtag_check_idcode("at the end");
    end
  endtask

  task run_bist();
    reg [23:0] status;
    begin
      expect_register(REG_BIST_RESULT, 32'd0, 32'hffff_ffff, "BIST_RESULT after reset");

      // Refused with the engine enabled
      axil_write(REG_CTRL, 32'h0000_00f1);
      wait_status(32'h0000_0001, 32'h0000_0001, 100, "engine enable");
      jtag_bist_request(1'b1);
      jtag_idle(20);
      jtag_bist_status(status);
      if (status !== 24'h000008)
        report_error($sformatf("BIST_STATUS %h after a start with the engine enabled, expected 000008", status));
      expect_register(REG_STATUS, 32'h0000_0021, 32'h0000_003d, "refused start");
      axil_write(REG_CTRL, 32'h0000_00f0);
      wait_status(32'h0000_0001, 32'h0000_0000, 100, "engine disable");

      bist_run(20'd0, 20'd0);

      // The engine starts again after BIST and its clear
      axil_write(REG_CTRL, 32'h0000_00f1);
      wait_status(32'h0000_0001, 32'h0000_0001, 100, "engine enable after BIST");
      axil_write(REG_CTRL, 32'h0000_00f0);
      wait_status(32'h0000_0001, 32'h0000_0000, 100, "engine disable after BIST");
    end
  endtask

  // One BIST with the faults of +fault_mask, expected in +expect_mask (the same unless given),
  // then one without faults.
  task run_fault();
    reg [19:0] faults;
    reg [19:0] expected;
    begin
      faults = 20'h0_0000;
      if (!$value$plusargs("fault_mask=%h", faults))
        report_error("fault run without +fault_mask");
      expected = faults;
      if ($value$plusargs("expect_mask=%h", expected)) begin
      end
      bist_run(faults, expected);
      bist_run(20'd0, 20'd0);
    end
  endtask

  // Five BIST runs, in which SRAM n is faulty when bit k of n + 1 is set, give every fail bit
  // its own pattern of set and clear, then one run without faults.
  task run_faults();
    reg [19:0] faults;
    integer    run;
    integer    memory;
    begin
      for (run = 0; run < 5; run = run + 1) begin
        for (memory = 0; memory < 20; memory = memory + 1)
          faults[memory] = ((memory + 1) >> run) & 1;
        bist_run(faults, faults);
      end
      bist_run(20'd0, 20'd0);
    end
  endtask

  // SDF of the timed netlist runs, which keep the kit's SRAM macros and so have no SRAM checks
`ifdef RIB_SDF
  localparam integer SRAM_CHECKS = 0;

  initial $sdf_annotate(`RIB_SDF, dut);
`else
  localparam integer SRAM_CHECKS = 20;
`endif

  // WATCHDOG
  initial begin
    #3_000_000;
    $display("BENCH FAIL: watchdog at %0t", $time);
    $finish;
  end

  // MAIN
  initial begin
    errors         = 0;
    tdo_errors     = 0;
    cycle          = 0;
    monitor_on     = 1'b0;
    bist_runs      = 0;
    fault_mask     = 20'd0;
    test_name      = "bist";
    if ($value$plusargs("test=%s", test_name)) begin
    end
    drive_ns       = 0.0;
    if ($value$plusargs("drive_ns=%f", drive_ns)) begin
    end
    in_valid       = 4'b0000;
    in_data        = 192'd0;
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
    wait_status(32'h0000_0002, 32'd0, 200, "clear after rst_n");
    case (test_name)
      "tap":    run_tap();
      "bist":   run_bist();
      "fault":  run_fault();
      "faults": run_faults();
      default:  report_error($sformatf("unknown test %0s", test_name));
    endcase

    if (sram_checks != SRAM_CHECKS)
      report_error($sformatf("%0d SRAM checks in place, expected %0d", sram_checks, SRAM_CHECKS));
    $display("run %0s: %0d BIST runs, %0d cycles", test_name, bist_runs, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
