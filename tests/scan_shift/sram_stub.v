// ----------------------------------------------------------------------------
// sram_stub.v  Bank macro stub for scan shift simulation
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM,
    input         B_CLK,
    input         B_MEN,
    input         B_WEN,
    input         B_REN,
    input  [7:0]  B_ADDR,
    input  [31:0] B_DIN,
    input         B_DLY,
    output [31:0] B_DOUT,
    input  [31:0] B_BM,
    input         B_BIST_CLK,
    input         B_BIST_EN,
    input         B_BIST_MEN,
    input         B_BIST_WEN,
    input         B_BIST_REN,
    input  [7:0]  B_BIST_ADDR,
    input  [31:0] B_BIST_DIN,
    input  [31:0] B_BIST_BM
);

    // Unknown read data, so no chain can depend on a bank
    assign A_DOUT = {32{1'bx}};
    assign B_DOUT = {32{1'bx}};

    // Both ports must stay disabled while the chains shift
    always @(posedge A_CLK)
        if (A_MEN !== 1'b0)
            $display("BANK_ENABLED  %0.1f ns  %m  A_MEN=%b", $realtime, A_MEN);

    always @(posedge B_CLK)
        if (B_MEN !== 1'b0)
            $display("BANK_ENABLED  %0.1f ns  %m  B_MEN=%b", $realtime, B_MEN);

endmodule
