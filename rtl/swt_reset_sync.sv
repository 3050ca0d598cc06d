// ----------------------------------------------------------------------------
// swt_reset_sync.sv  Reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module swt_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic scan_mode,
    output logic rst_n_out
);

    logic capture;
    logic release_n;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            capture   <= 1'b0;
            release_n <= 1'b0;
        end else begin
            capture   <= 1'b1;
            release_n <= capture;
        end
    end

    assign rst_n_out = scan_mode ? rst_n_in : release_n;

endmodule
