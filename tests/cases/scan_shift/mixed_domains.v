// ----------------------------------------------------------------------------
// mixed_domains.v  Netlist whose one chain crosses clk and ring_clk
// ----------------------------------------------------------------------------
module mixed_domains (clk, ring_clk, rst_n, ring_rst_n, scan_en, scan_mode, scan_in, scan_out);
 input clk;
 input ring_clk;
 input rst_n;
 input ring_rst_n;
 input scan_en;
 input scan_mode;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire ring_tree;
 wire \first.q ;
 wire second_q;

 sg13g2_buf_1 u_ring_tree (.A(ring_clk), .X(ring_tree));
 sg13g2_sdfrbpq_1 \first  (.Q(\first.q ), .CLK(ring_tree), .RESET_B(ring_rst_n), .SCD(scan_in[0]), .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 second (.Q(second_q), .CLK(clk), .RESET_B(rst_n), .SCD(\first.q ), .D(1'b0), .SCE(scan_en));
 sg13g2_sdfrbpq_1 unchained (.Q(), .CLK(clk), .RESET_B(rst_n), .SCD(1'b0), .D(1'b0), .SCE(scan_en));
 sg13g2_inv_1 u_out (.A(second_q), .Y(scan_out[0]));
endmodule
