// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.v  Four-state model of the kit's scan clock gate
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

    // Transparent while CLK is low, and unknown until the first low phase
    reg enable;

    always @(CLK or GATE or SCE)
        if (CLK === 1'b0)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule
