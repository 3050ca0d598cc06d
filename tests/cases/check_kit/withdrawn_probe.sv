// ----------------------------------------------------------------------------
// withdrawn_probe.sv  The withdrawn 512x32 macro, which must not link
// ----------------------------------------------------------------------------

module kit_probe (
    input  logic        clk,
    input  logic [8:0]  addr,
    input  logic [31:0] din,
    output logic [31:0] dout
);

    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK (clk), .A_MEN (1'b1), .A_WEN (1'b1), .A_REN (1'b0), .A_ADDR (addr), .A_DIN (din),
        .A_DLY (1'b1), .A_DOUT (), .A_BM ({32{1'b1}}),
        .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0), .A_BIST_ADDR (9'd0), .A_BIST_DIN (32'd0), .A_BIST_BM (32'd0),
        .B_CLK (clk), .B_MEN (1'b1), .B_WEN (1'b0), .B_REN (1'b1), .B_ADDR (addr), .B_DIN (32'd0),
        .B_DLY (1'b1), .B_DOUT (dout), .B_BM (32'd0),
        .B_BIST_CLK (1'b0), .B_BIST_EN (1'b0), .B_BIST_MEN (1'b0), .B_BIST_WEN (1'b0),
        .B_BIST_REN (1'b0), .B_BIST_ADDR (9'd0), .B_BIST_DIN (32'd0), .B_BIST_BM (32'd0)
    );

endmodule
