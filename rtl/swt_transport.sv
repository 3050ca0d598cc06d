// ----------------------------------------------------------------------------
// swt_transport.sv  Transport stage with a valid-gated payload
// ----------------------------------------------------------------------------

module swt_transport #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             valid_in,
    input  logic [WIDTH-1:0] data_in,

    output logic             valid_out,
    output logic [WIDTH-1:0] data_out
);

    logic clk_data;

    // Open during reset, so that a two-state simulation also resets the gated flops
    swt_clock_gate u_gate (
        .clk       (clk),
        .enable    (valid_in | !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid_out <= 1'b0;
        else
            valid_out <= valid_in;
    end

    always_ff @(posedge clk_data or negedge rst_n) begin
        if (!rst_n)
            data_out <= '0;
        else
            data_out <= data_in;
    end

endmodule
