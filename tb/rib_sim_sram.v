`timescale 1ns/1ps

module rib_sim_sram #(
  parameter integer ADDR_BITS = 9
) (
  input  wire                 A_CLK,
  input  wire                 A_MEN,
  input  wire                 A_WEN,
  input  wire                 A_REN,
  input  wire [ADDR_BITS-1:0] A_ADDR,
  input  wire [31:0]          A_DIN,
  input  wire                 A_DLY,
  output wire [31:0]          A_DOUT,
  input  wire [31:0]          A_BM,
  input  wire                 A_BIST_CLK,
  input  wire                 A_BIST_EN,
  input  wire                 A_BIST_MEN,
  input  wire                 A_BIST_WEN,
  input  wire                 A_BIST_REN,
  input  wire [ADDR_BITS-1:0] A_BIST_ADDR,
  input  wire [31:0]          A_BIST_DIN,
  input  wire [31:0]          A_BIST_BM,
  input  wire                 B_CLK,
  input  wire                 B_MEN,
  input  wire                 B_WEN,
  input  wire                 B_REN,
  input  wire [ADDR_BITS-1:0] B_ADDR,
  input  wire [31:0]          B_DIN,
  input  wire                 B_DLY,
  output wire [31:0]          B_DOUT,
  input  wire [31:0]          B_BM,
  input  wire                 B_BIST_CLK,
  input  wire                 B_BIST_EN,
  input  wire                 B_BIST_MEN,
  input  wire                 B_BIST_WEN,
  input  wire                 B_BIST_REN,
  input  wire [ADDR_BITS-1:0] B_BIST_ADDR,
  input  wire [31:0]          B_BIST_DIN,
  input  wire [31:0]          B_BIST_BM
);

  localparam integer WORDS     = 1 << ADDR_BITS;
  localparam integer FAULT_BIT = 13;

  // KIT MODEL
  generate
    if (ADDR_BITS == 9) begin : g_slot
      RM_IHPSG13_2P_512x32_c2_bm_bist u_kit (
        .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DIN(A_DIN),
        .A_DLY(A_DLY), .A_DOUT(A_DOUT), .A_BM(A_BM), .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN),
        .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN),
        .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM),
        .B_CLK(B_CLK), .B_MEN(B_MEN), .B_WEN(B_WEN), .B_REN(B_REN), .B_ADDR(B_ADDR), .B_DIN(B_DIN),
        .B_DLY(B_DLY), .B_DOUT(B_DOUT), .B_BM(B_BM), .B_BIST_CLK(B_BIST_CLK), .B_BIST_EN(B_BIST_EN),
        .B_BIST_MEN(B_BIST_MEN), .B_BIST_WEN(B_BIST_WEN), .B_BIST_REN(B_BIST_REN),
        .B_BIST_ADDR(B_BIST_ADDR), .B_BIST_DIN(B_BIST_DIN), .B_BIST_BM(B_BIST_BM)
      );
    end else begin : g_store
      RM_IHPSG13_2P_256x32_c2_bm_bist u_kit (
        .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DIN(A_DIN),
        .A_DLY(A_DLY), .A_DOUT(A_DOUT), .A_BM(A_BM), .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN),
        .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN),
        .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM),
        .B_CLK(B_CLK), .B_MEN(B_MEN), .B_WEN(B_WEN), .B_REN(B_REN), .B_ADDR(B_ADDR), .B_DIN(B_DIN),
        .B_DLY(B_DLY), .B_DOUT(B_DOUT), .B_BM(B_BM), .B_BIST_CLK(B_BIST_CLK), .B_BIST_EN(B_BIST_EN),
        .B_BIST_MEN(B_BIST_MEN), .B_BIST_WEN(B_BIST_WEN), .B_BIST_REN(B_BIST_REN),
        .B_BIST_ADDR(B_BIST_ADDR), .B_BIST_DIN(B_BIST_DIN), .B_BIST_BM(B_BIST_BM)
      );
    end
  endgenerate

  // PIN CHECKS AND STUCK BIT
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
    .fault_on    (),
    .fault_value ()
  );

  // Port A read data bit stuck while the bench asks for this SRAM's fault
  always @(u_check.fault_on) begin
    if (u_check.fault_on && u_check.fault_value)
      force A_DOUT[FAULT_BIT] = 1'b1;
    else if (u_check.fault_on)
      force A_DOUT[FAULT_BIT] = 1'b0;
    else
      release A_DOUT[FAULT_BIT];
  end

endmodule
