// ----------------------------------------------------------------------------
// swt_input_stage.sv  Pin input registers of one I/Q lane
// ----------------------------------------------------------------------------

module swt_input_stage (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [23:0] iq_data,
    input  logic        iq_valid,
    input  logic        iq_sof,
    input  logic        iq_sol,

    output logic [23:0] pin_data,
    output logic        pin_valid,
    output logic        pin_sof,
    output logic        pin_sol
);

    // Taken every cycle, so nothing stands between the pins and these flops
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_data  <= '0;
            pin_valid <= 1'b0;
            pin_sof   <= 1'b0;
            pin_sol   <= 1'b0;
        end else begin
            pin_data  <= iq_data;
            pin_valid <= iq_valid;
            pin_sof   <= iq_sof;
            pin_sol   <= iq_sol;
        end
    end

endmodule
