`timescale 1ns/1ps

module rib_sram_check #(
  parameter integer WORDS     = 512,
  parameter integer FAULT_BIT = 13
) (
  input  wire clk,
  input  wire a_bist_en,
  input  wire b_bist_en,
  input  wire a_men,
  input  wire b_men,
  input  wire a_bist_men,
  input  wire b_bist_men,
  input  wire a_bist_ren,
  input  wire b_bist_wen,
  output reg  fault_on,
  output reg  fault_value
);

  reg [8*256-1:0] path;
  integer         index;
  integer         slice;
  integer         slot;
  integer         memory;

  // Digit after the first match of a marker in a path, -1 without a match
  function integer digit_after(input [8*256-1:0] text, input [8*16-1:0] marker, input integer length);
    integer position;
    integer offset;
    reg     match;
    reg [7:0] character;
    begin
      digit_after = -1;
      for (position = 255; position >= length && digit_after < 0; position = position - 1) begin
        match = 1'b1;
        for (offset = 0; offset < length; offset = offset + 1)
          if (text[8*(position - offset) +: 8] != marker[8*(length - 1 - offset) +: 8])
            match = 1'b0;
        character = text[8*(position - length) +: 8];
        if (match && character >= "0" && character <= "9")
          digit_after = character - "0";
      end
    end
  endfunction

  // SRAM number in BIST_RESULT order from the instance path
  initial begin
    $sformat(path, "%m");
    slice  = digit_after(path, "u_slice", 7);
    slot   = digit_after(path, "g_slot[", 7);
    memory = digit_after(path, "g_memory[", 9);
    if (slice >= 0 && slot >= 0)
      index = 4 * slice + slot;
    else if (memory >= 0)
      index = 16 + memory;
    else
      index = -1;
    if (index < 0)
      $display("BENCH FAIL: no SRAM number in the path %0s", path);
    fault_on    = 1'b0;
    fault_value = index[0];
    #1;
    rib_netlist_tb.sram_checks = rib_netlist_tb.sram_checks + 1;
  end

  // STUCK DATA BIT
  always @(rib_netlist_tb.fault_mask or index) begin
    if (index >= 0)
      fault_on = rib_netlist_tb.fault_mask[index];
  end

  // QUIET CYCLE AND MARCH ACCESSES
  // At every edge of the SRAM's clock: no enable high at the last edge before or the first
  // edge after a BIST_EN change, and the accesses of each march counted.
  reg     sampled;
  reg     bist_en_last;
  reg     enables_last;
  integer rises;
  integer falls;
  integer reads;
  integer writes;
  integer march_cycles;
  integer failures;

  wire enables = a_men | b_men | a_bist_men | b_bist_men;

  initial begin
    sampled      = 1'b0;
    bist_en_last = 1'b0;
    enables_last = 1'b0;
    rises        = 0;
    falls        = 0;
    reads        = 0;
    writes       = 0;
    march_cycles = 0;
    failures     = 0;
  end

  task report(input string message);
    begin
      failures = failures + 1;
      if (failures <= 5)
        $display("BENCH FAIL: SRAM %0d at %0t: %0s", index, $time, message);
    end
  endtask

  always @(posedge clk) begin
    if (rib_netlist_tb.monitor_on) begin
      if ((a_bist_en ^ b_bist_en ^ a_men ^ b_men ^ a_bist_men ^ b_bist_men ^ a_bist_ren ^ b_bist_wen) === 1'bx)
        report($sformatf("unknown pin, BIST_EN %b%b, MEN %b%b, BIST_MEN %b%b", a_bist_en, b_bist_en,
                         a_men, b_men, a_bist_men, b_bist_men));
      if (a_bist_en !== b_bist_en)
        report("A_BIST_EN and B_BIST_EN differ");
      if (sampled && a_bist_en !== bist_en_last) begin
        if (enables_last || enables)
          report($sformatf("an enable is high around the BIST_EN change to %b (edge before %b, edge after %b)",
                           a_bist_en, enables_last, enables));
        if (a_bist_en) begin
          rises        = rises + 1;
          march_cycles = 0;
        end else begin
          falls = falls + 1;
          $display("SRAM %0d: march %0d with BIST_EN high for %0d cycles, %0d reads and %0d writes so far",
                   index, falls, march_cycles, reads, writes);
        end
      end
      if (a_bist_en) begin
        march_cycles = march_cycles + 1;
        if (a_bist_men && a_bist_ren)
          reads = reads + 1;
        if (b_bist_men && b_bist_wen)
          writes = writes + 1;
      end
      sampled      = 1'b1;
      bist_en_last = a_bist_en;
      enables_last = enables;
    end
  end

  // March C- reads and writes each word five times.
  final begin
    if (rises != rib_netlist_tb.bist_runs || falls != rib_netlist_tb.bist_runs)
      $display("BENCH FAIL: SRAM %0d: %0d BIST_EN rises and %0d falls for %0d BIST runs", index, rises, falls,
               rib_netlist_tb.bist_runs);
    if (reads != 5 * WORDS * rib_netlist_tb.bist_runs || writes != 5 * WORDS * rib_netlist_tb.bist_runs)
      $display("BENCH FAIL: SRAM %0d: %0d BIST reads and %0d writes for %0d runs of %0d words", index, reads, writes,
               rib_netlist_tb.bist_runs, WORDS);
  end

endmodule
