`timescale 1ns/1ps

module rib_slice_tb;

  // DUT PORTS
  logic         clk;
  logic         rst_n;
  logic         rx_valid;
  logic [48:0]  rx_data;
  wire          rx_credit;
  wire          rx_ready;
  wire          dr_req;
  logic         dr_grant;
  wire          dr_valid;
  wire  [127:0] dr_data;
  logic         cfg_clear;
  logic [10:0]  cfg_start_col;
  logic [3:0]   cfg_lane_en;
  wire  [1:0]   scan_out;
  wire          evt_insert;
  wire          evt_duplicate;
  wire          evt_below;
  wire          evt_push_out;
  wire          evt_late;
  wire          bist_busy;
  wire  [3:0]   bist_fail;

  rib_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out),
    .rx_valid       (rx_valid),
    .rx_data        (rx_data),
    .rx_credit      (rx_credit),
    .rx_ready       (rx_ready),
    .dr_req         (dr_req),
    .dr_grant       (dr_grant),
    .dr_valid       (dr_valid),
    .dr_data        (dr_data),
    .cfg_clear      (cfg_clear),
    .cfg_sort_key   (1'b0),
    .cfg_range_gate (16'd4),
    .cfg_start_col  (cfg_start_col),
    .cfg_lane_en    (cfg_lane_en),
    .evt_insert     (evt_insert),
    .evt_duplicate  (evt_duplicate),
    .evt_below      (evt_below),
    .evt_push_out   (evt_push_out),
    .evt_late       (evt_late),
    .bist_start     (1'b0),
    .bist_busy      (bist_busy),
    .bist_fail      (bist_fail)
  );

  // RUN STATE
  int unsigned seed;
  int unsigned random_state;
  int          errors;
  longint      cycle;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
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

  // CLOCK
  real period_ns;

  initial begin
    period_ns = 8.5106;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Inputs change a quarter period after the rising edge, and the checker reads at the falling
  // edge. Inputs driven at the rising edge itself were taken at that same edge by the slice as
  // Yosys reads it in the mutant check.
  task automatic next_cycle(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
  endtask

  // DRAIN CHECKER
  // dr_req must stay high until it is granted, and each grant taken while it is high brings exactly
  // 32 beats on consecutive cycles. A flush may drop a request in the four cycles after cfg_clear,
  // so the bench grants nothing in them.
  bit [127:0] expected [32];
  bit         request_before;
  bit         request_granted;
  int         flush_quiet;
  int         beats;
  int         delay;
  longint     grant_cycle;
  longint     last_beat;

  always @(negedge clk) begin
    if (!rst_n || cfg_clear)
      flush_quiet = 4;
    else if (flush_quiet != 0)
      flush_quiet--;
    if (flush_quiet == 0 && request_before && !request_granted && !dr_req)
      report_error("dr_req fell without a grant");
    if (!dr_req)
      request_granted = 1'b0;
    else if (dr_grant) begin
      request_granted = 1'b1;
      grant_cycle     = cycle;
      beats           = 0;
    end
    request_before = dr_req;

    if (rst_n && dr_valid) begin
      if (beats == 0)
        delay = cycle - grant_cycle;
      else if (cycle != last_beat + 1)
        report_error($sformatf("gap before drain beat %0d", beats));
      if (beats < 32 && dr_data !== expected[beats])
        report_error($sformatf("drain beat %0d is %h, expected %h", beats, dr_data, expected[beats]));
      beats++;
      last_beat = cycle;
    end
  end

  // PORT TASKS
  task automatic clear_slice(int unsigned start, bit [3:0] lanes);
    next_cycle();
    cfg_start_col = start[10:0];
    cfg_lane_en   = lanes;
    cfg_clear     = 1'b1;
    next_cycle();
    cfg_clear = 1'b0;
    next_cycle(4);
  endtask

  task automatic send_item(bit [1:0] kind, int unsigned column, int unsigned row_index, bit [15:0] range_value,
                           bit [7:0] reflectivity, bit [4:0] pulse_width);
    next_cycle();
    rx_valid = 1'b1;
    rx_data  = {kind, 2'd0, column[10:0], row_index[4:0], range_value, reflectivity, pulse_width};
    next_cycle();
    rx_valid = 1'b0;
  endtask

  task automatic wait_request(int limit_cycles, string when);
    int waited;
    waited = 0;
    while (!dr_req && waited < limit_cycles) begin
      next_cycle();
      waited++;
    end
    if (!dr_req)
      report_error($sformatf("%s: no dr_req within %0d cycles", when, limit_cycles));
  endtask

  // One-cycle grant while dr_req is high. A reference below 0 takes the delay of this grant.
  task automatic grant_drain(string when, inout int reference);
    if (!dr_req)
      return;
    delay = -1;
    next_cycle();
    dr_grant = 1'b1;
    next_cycle();
    dr_grant = 1'b0;
    repeat (2000) begin
      next_cycle();
      if (beats >= 32 && cycle > last_beat + 8)
        break;
    end
    if (beats != 32)
      report_error($sformatf("%s: %0d drain beats after the grant, expected 32", when, beats));
    else if (reference < 0)
      reference = delay;
    else if (delay != reference)
      report_error($sformatf("%s: first beat %0d cycles after the grant, expected %0d", when, delay, reference));
  endtask

  // WATCHDOG
  initial begin
    #1_000_000;
    $display("BENCH FAIL: watchdog at %0t", $time);
    $finish;
  end

  // MAIN
  int          delays [14] = '{0, 1, 2, 3, 4, 6, 9, 14, 40, 120, 300, 480, 505, 540};
  int          reference;
  int unsigned start;
  bit [31:0]   slot;

  initial begin
    rst_n         = 1'b0;
    errors        = 0;
    cycle         = 0;
    seed          = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state  = 32'h9e37_79b9 ^ (seed * 32'h0001_0193);
    if (random_state == 0)
      random_state = 1;
    rx_valid      = 1'b0;
    rx_data       = '0;
    dr_grant      = 1'b0;
    cfg_clear     = 1'b0;
    cfg_start_col = 11'd0;
    cfg_lane_en   = 4'b0000;
    request_before  = 1'b0;
    request_granted = 1'b0;
    beats           = 0;
    next_cycle(20);
    rst_n = 1'b1;
    next_cycle(4);

    // Lane 0 active: no request before its close, then three returns and a close
    reference = -1;
    start     = random_below(2048);
    clear_slice(start, 4'b0001);
    next_cycle(700);
    if (!rx_ready)
      report_error("rx_ready low 700 cycles after cfg_clear");
    if (dr_req)
      report_error("dr_req before the active lane closed the start column");
    for (int index = 0; index < 32; index++)
      expected[index] = '0;
    for (int k = 0; k < 3; k++) begin
      slot = {1'b1, 2'd0, 16'(1000 + 300 * k), 8'(40 + k), 5'(k)};
      expected[5 + 11 * k] = {96'd0, slot};
      send_item(2'd0, start, 5 + 11 * k, slot[28:13], slot[12:5], slot[4:0]);
    end
    send_item(2'd1, start, 0, 16'd0, 8'd0, 5'd0);
    wait_request(20, "after the close");
    grant_drain("after the close", reference);

    // No lane active, so every column counts as closed, and grants at each delay from the request
    for (int index = 0; index < 32; index++)
      expected[index] = '0;
    foreach (delays[round]) begin
      clear_slice(random_below(2048), 4'b0000);
      wait_request(2000, "after cfg_clear");
      next_cycle(delays[round]);
      grant_drain($sformatf("granted %0d cycles after the request", delays[round]), reference);
      wait_request(200, "for the next column");
      grant_drain("for the next column", reference);
    end

    $display("run seed=%0d: %0d cycles", seed, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
