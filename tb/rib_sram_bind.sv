`timescale 1ns/1ps

module rib_sram_bound #(
  parameter integer WORDS = 512
) (
  input wire A_CLK,
  input wire A_BIST_EN,
  input wire B_BIST_EN,
  input wire A_MEN,
  input wire B_MEN,
  input wire A_BIST_MEN,
  input wire B_BIST_MEN,
  input wire A_BIST_REN,
  input wire B_BIST_WEN
);

  localparam integer FAULT_BIT = 13;

  wire fault_on;
  wire fault_value;

  rib_sram_check #(
    .WORDS     (WORDS),
    .FAULT_BIT (FAULT_BIT)
  ) u_check (
    .clk         (A_CLK),
    .a_bist_en   (A_BIST_EN),
    .b_bist_en   (B_BIST_EN),
    .a_men       (A_MEN),
    .b_men       (B_MEN),
    .a_bist_men  (A_BIST_MEN),
    .b_bist_men  (B_BIST_MEN),
    .a_bist_ren  (A_BIST_REN),
    .b_bist_wen  (B_BIST_WEN),
    .fault_on    (fault_on),
    .fault_value (fault_value)
  );

  // Stuck bit on the kit model's port A read register
  always @(fault_on or fault_value) begin
    if (fault_on)
      force i_SRAM_2P_behavioral_bm_bist.dr_a_r[FAULT_BIT] = fault_value;
    else
      release i_SRAM_2P_behavioral_bm_bist.dr_a_r[FAULT_BIT];
  end

endmodule

// The RTL is built unchanged where this file is used, so the checks go into the kit models.
bind RM_IHPSG13_2P_512x32_c2_bm_bist rib_sram_bound #(.WORDS(512)) u_bench_check (
  .A_CLK(A_CLK), .A_BIST_EN(A_BIST_EN), .B_BIST_EN(B_BIST_EN), .A_MEN(A_MEN), .B_MEN(B_MEN),
  .A_BIST_MEN(A_BIST_MEN), .B_BIST_MEN(B_BIST_MEN), .A_BIST_REN(A_BIST_REN), .B_BIST_WEN(B_BIST_WEN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist rib_sram_bound #(.WORDS(256)) u_bench_check (
  .A_CLK(A_CLK), .A_BIST_EN(A_BIST_EN), .B_BIST_EN(B_BIST_EN), .A_MEN(A_MEN), .B_MEN(B_MEN),
  .A_BIST_MEN(A_BIST_MEN), .B_BIST_MEN(B_BIST_MEN), .A_BIST_REN(A_BIST_REN), .B_BIST_WEN(B_BIST_WEN)
);
