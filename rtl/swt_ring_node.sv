// ----------------------------------------------------------------------------
// swt_ring_node.sv  Register ring node, shadow set and status copy
// ----------------------------------------------------------------------------

module swt_ring_node (
    input  logic        ring_clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic        core_rst_n,

    input  logic        ring_in_data,
    input  logic        ring_in_frame,
    output logic        ring_out_data,
    output logic        ring_out_frame,

    output logic        commit_req,
    input  logic        commit_ack,
    output logic        shadow_enable,
    output logic        shadow_restart,
    output logic        shadow_clear,
    output logic [9:0]  shadow_depth,
    output logic [9:0]  shadow_lines,
    output logic [15:0] shadow_recip,
    output logic [3:0]  shadow_gain,

    output logic        status_req,
    input  logic        status_ack,
    input  logic [8:0]  hold_status,
    input  logic [15:0] hold_dropped,
    input  logic [15:0] hold_gaps,
    input  logic [15:0] hold_frames,
    input  logic [5:0]  hold_level,
    input  logic [5:0]  hold_peak,
    input  logic [9:0]  hold_depth,
    input  logic [9:0]  hold_lines,
    input  logic [15:0] hold_recip,
    input  logic [3:0]  hold_gain,
    input  logic        hold_enable
);

    localparam logic [4:0] ADDR_CTRL   = 5'h00;
    localparam logic [4:0] ADDR_DEPTH  = 5'h01;
    localparam logic [4:0] ADDR_LINES  = 5'h02;
    localparam logic [4:0] ADDR_RECIP  = 5'h03;
    localparam logic [4:0] ADDR_GAIN   = 5'h04;
    localparam logic [4:0] ADDR_COMMIT = 5'h05;

    logic        marker_last;
    logic        receiving;
    logic [4:0]  bit_count;
    logic        frame_done;
    logic [27:0] receive_shift;
    logic [27:0] transmit_shift;
    logic [4:0]  transmit_count;

    logic [3:0]  hop;
    logic        write;
    logic        acked;
    logic [4:0]  address;
    logic [15:0] payload;
    logic        shadow_hit;
    logic        commit_hit;
    logic        status_hit;
    logic        refused;
    logic        execute;
    logic        store;
    logic [15:0] read_data;
    logic [27:0] response;

    logic        ack_seen;
    logic        core_release;
    logic        core_up;
    logic        pending;
    logic        commit_start;
    logic        commit_done;
    logic        commit_lost;
    logic        commit_end;
    logic        dropped;

    logic        status_seen;
    logic        copy_load;
    logic [8:0]  copy_status;
    logic [15:0] copy_dropped;
    logic [15:0] copy_gaps;
    logic [15:0] copy_frames;
    logic [5:0]  copy_level;
    logic [5:0]  copy_peak;
    logic [9:0]  copy_depth;
    logic [9:0]  copy_lines;
    logic [15:0] copy_recip;
    logic [3:0]  copy_gain;
    logic        copy_enable;

    logic        write_ctrl;
    logic        write_depth;
    logic        write_lines;
    logic        write_recip;
    logic        write_gain;
    logic        clk_ctrl;
    logic        clk_depth;
    logic        clk_lines;
    logic        clk_recip;
    logic        clk_gain;
    logic        clk_copy;

    // ------------------------------------------------------------------------
    // Frame receive
    // ------------------------------------------------------------------------

    // No reset, so a frame already in flight when the ring reset ends is not taken
    always_ff @(posedge ring_clk) begin
        marker_last <= ring_in_frame;
    end

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            receive_shift <= '0;
            receiving     <= 1'b0;
            bit_count     <= '0;
            frame_done    <= 1'b0;
        end else begin
            receive_shift <= {receive_shift[26:0], ring_in_data};
            frame_done    <= receiving & ring_in_frame & (bit_count == 5'd27);
            if (ring_in_frame & !marker_last) begin
                receiving <= 1'b1;
                bit_count <= 5'd1;
            end else if (receiving) begin
                receiving <= ring_in_frame & (bit_count != 5'd27);
                bit_count <= bit_count + 5'd1;
            end
        end
    end

    assign hop     = receive_shift[27:24];
    assign write   = receive_shift[23];
    assign acked   = receive_shift[22];
    assign address = receive_shift[20:16];
    assign payload = receive_shift[15:0];

    // ------------------------------------------------------------------------
    // Access check and read data
    // ------------------------------------------------------------------------

    assign shadow_hit = address <= ADDR_GAIN;
    assign commit_hit = address == ADDR_COMMIT;
    assign status_hit = (address[4:3] == 2'b01) | (address == 5'h10);
    assign refused    = !(shadow_hit | commit_hit | status_hit)
                      | (write & status_hit)
                      | (write & (shadow_hit | commit_hit) & pending)
                      | (write & commit_hit & !core_up);
    assign execute    = frame_done & !acked & (hop == 4'd0);
    assign store      = execute & write & !refused;

    always_comb begin
        case (address)
            5'h00:   read_data = {13'd0, shadow_clear, shadow_restart, shadow_enable};
            5'h01:   read_data = {6'd0, shadow_depth};
            5'h02:   read_data = {6'd0, shadow_lines};
            5'h03:   read_data = shadow_recip;
            5'h04:   read_data = {12'd0, shadow_gain};
            5'h05:   read_data = {15'd0, pending};
            5'h08:   read_data = {7'd0, copy_status[8:2], copy_status[1] | dropped, copy_status[0]};
            5'h09:   read_data = copy_dropped;
            5'h0A:   read_data = copy_gaps;
            5'h0B:   read_data = {2'd0, copy_peak, 2'd0, copy_level};
            5'h0C:   read_data = {6'd0, copy_depth};
            5'h0D:   read_data = {6'd0, copy_lines};
            5'h0E:   read_data = copy_recip;
            5'h0F:   read_data = {11'd0, copy_enable, copy_gain};
            5'h10:   read_data = copy_frames;
            default: read_data = 16'd0;
        endcase
    end

    always_comb begin
        if (acked)
            response = receive_shift;
        else if (hop != 4'd0)
            response = {hop - 4'd1, receive_shift[23:0]};
        else
            response = {4'd0, write, 1'b1, refused, address, write ? payload : read_data};
    end

    // ------------------------------------------------------------------------
    // Frame transmit
    // ------------------------------------------------------------------------

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            transmit_shift <= '0;
            transmit_count <= '0;
            ring_out_frame <= 1'b0;
        end else if (frame_done) begin
            transmit_shift <= response;
            transmit_count <= 5'd27;
            ring_out_frame <= 1'b1;
        end else begin
            transmit_shift <= {transmit_shift[26:0], 1'b0};
            if (transmit_count != 5'd0)
                transmit_count <= transmit_count - 5'd1;
            else
                ring_out_frame <= 1'b0;
        end
    end

    // Zeros follow the last bit, so the data line is low between frames
    assign ring_out_data = transmit_shift[27];

    // ------------------------------------------------------------------------
    // Shadow registers
    // ------------------------------------------------------------------------

    assign write_ctrl  = store & (address == ADDR_CTRL);
    assign write_depth = store & (address == ADDR_DEPTH);
    assign write_lines = store & (address == ADDR_LINES);
    assign write_recip = store & (address == ADDR_RECIP);
    assign write_gain  = store & (address == ADDR_GAIN);

    // Open during reset, so that a two-state simulation also resets the gated flops
    swt_clock_gate u_ctrl_gate (
        .clk       (ring_clk),
        .enable    (write_ctrl | commit_end | !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_ctrl)
    );

    swt_clock_gate u_depth_gate (
        .clk       (ring_clk),
        .enable    (write_depth | !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_depth)
    );

    swt_clock_gate u_lines_gate (
        .clk       (ring_clk),
        .enable    (write_lines | !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_lines)
    );

    swt_clock_gate u_recip_gate (
        .clk       (ring_clk),
        .enable    (write_recip | !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_recip)
    );

    swt_clock_gate u_gain_gate (
        .clk       (ring_clk),
        .enable    (write_gain | !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_gain)
    );

    always_ff @(posedge clk_ctrl or negedge rst_n) begin
        if (!rst_n) begin
            shadow_enable  <= 1'b1;
            shadow_restart <= 1'b0;
            shadow_clear   <= 1'b0;
        end else if (write_ctrl) begin
            shadow_enable  <= payload[0];
            shadow_restart <= payload[1];
            shadow_clear   <= payload[2];
        end else begin
            shadow_restart <= 1'b0;
            shadow_clear   <= 1'b0;
        end
    end

    always_ff @(posedge clk_depth or negedge rst_n) begin
        if (!rst_n)
            shadow_depth <= 10'd64;
        else
            shadow_depth <= payload[9:0];
    end

    always_ff @(posedge clk_lines or negedge rst_n) begin
        if (!rst_n)
            shadow_lines <= 10'd8;
        else
            shadow_lines <= payload[9:0];
    end

    always_ff @(posedge clk_recip or negedge rst_n) begin
        if (!rst_n)
            shadow_recip <= 16'h1000;
        else
            shadow_recip <= payload;
    end

    always_ff @(posedge clk_gain or negedge rst_n) begin
        if (!rst_n)
            shadow_gain <= 4'd8;
        else
            shadow_gain <= payload[3:0];
    end

    // ------------------------------------------------------------------------
    // Commit request
    // ------------------------------------------------------------------------

    swt_sync u_ack_sync (
        .clk   (ring_clk),
        .rst_n (rst_n),
        .d     (commit_ack),
        .q     (ack_seen)
    );

    // The first stages catch a core reset of any width, so even a short one
    // drops the commit. The ring logic sees it only through the two stages
    // after them, which change at ring_clk edges.
    swt_reset_sync u_core_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_release)
    );

    swt_sync u_core_up_sync (
        .clk   (ring_clk),
        .rst_n (rst_n),
        .d     (core_release),
        .q     (core_up)
    );

    assign pending      = commit_req | ack_seen;
    assign commit_start = store & commit_hit;
    assign commit_done  = commit_req & ack_seen;
    assign commit_lost  = pending & !core_up;
    assign commit_end   = commit_done | commit_lost;

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_req <= 1'b0;
            dropped    <= 1'b0;
        end else begin
            commit_req <= commit_start | (commit_req & !commit_end);
            dropped    <= commit_lost | (dropped & !(commit_done & shadow_clear));
        end
    end

    // ------------------------------------------------------------------------
    // Status copy
    // ------------------------------------------------------------------------

    swt_sync u_status_sync (
        .clk   (ring_clk),
        .rst_n (rst_n),
        .d     (status_ack),
        .q     (status_seen)
    );

    // No copy is taken and the request is withdrawn while the core is seen in
    // reset. The core then waits for the request to fall before it takes a
    // new snapshot, so the copy never meets a changing holding register.
    assign copy_load = status_req & status_seen & core_up;

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n)
            status_req <= 1'b0;
        else
            status_req <= !status_seen & core_up;
    end

    swt_clock_gate u_copy_gate (
        .clk       (ring_clk),
        .enable    (copy_load | !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_copy)
    );

    always_ff @(posedge clk_copy or negedge rst_n) begin
        if (!rst_n) begin
            copy_status  <= '0;
            copy_dropped <= '0;
            copy_gaps    <= '0;
            copy_frames  <= '0;
            copy_level   <= '0;
            copy_peak    <= '0;
            copy_depth   <= 10'd64;
            copy_lines   <= 10'd8;
            copy_recip   <= 16'h1000;
            copy_gain    <= 4'd8;
            copy_enable  <= 1'b1;
        end else begin
            copy_status  <= hold_status;
            copy_dropped <= hold_dropped;
            copy_gaps    <= hold_gaps;
            copy_frames  <= hold_frames;
            copy_level   <= hold_level;
            copy_peak    <= hold_peak;
            copy_depth   <= hold_depth;
            copy_lines   <= hold_lines;
            copy_recip   <= hold_recip;
            copy_gain    <= hold_gain;
            copy_enable  <= hold_enable;
        end
    end

endmodule
