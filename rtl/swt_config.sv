// ----------------------------------------------------------------------------
// swt_config.sv  Core configuration copy, commit and status
// ----------------------------------------------------------------------------

module swt_config (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        ring_rst_n,

    input  logic        commit_req,
    output logic        commit_ack,
    input  logic        shadow_enable,
    input  logic        shadow_restart,
    input  logic        shadow_clear,
    input  logic [9:0]  shadow_depth,
    input  logic [9:0]  shadow_lines,
    input  logic [15:0] shadow_recip,
    input  logic [3:0]  shadow_gain,

    input  logic        status_req,
    output logic        status_ack,
    output logic [8:0]  hold_status,
    output logic [15:0] hold_dropped,
    output logic [15:0] hold_gaps,
    output logic [15:0] hold_frames,
    output logic [5:0]  hold_level,
    output logic [5:0]  hold_peak,
    output logic [9:0]  hold_depth,
    output logic [9:0]  hold_lines,
    output logic [15:0] hold_recip,
    output logic [3:0]  hold_gain,
    output logic        hold_enable,

    input  logic        frame_start,
    output logic        apply_ready,
    output logic        apply_enable,
    output logic        apply_track,
    output logic        cfg_enable,
    output logic [8:0]  cfg_depth_last,
    output logic [8:0]  cfg_tail_first,
    output logic [8:0]  cfg_pixel_last,
    output logic [15:0] cfg_recip,
    output logic [3:0]  cfg_gain,

    input  logic        short_frame,
    input  logic        long_frame,
    input  logic        line_gap,
    input  logic        marker_error,
    input  logic        lockstep_error,
    input  logic        fifo_overflow,
    input  logic        disp_sat,
    input  logic        sample_dropped,
    input  logic        gap_counted,
    input  logic        frame_sent,
    input  logic [5:0]  fifo_level,
    input  logic [5:0]  fifo_peak,
    output logic        peak_clear
);

    typedef enum logic [2:0] {
        IDLE    = 3'd0,
        PRODUCT = 3'd1,
        SUM     = 3'd2,
        CHECK   = 3'd3,
        WAIT    = 3'd4,
        ACK     = 3'd5
    } commit_state_t;

    commit_state_t state;
    commit_state_t state_next;

    logic        commit_seen;
    logic        status_seen;
    logic        ring_release;
    logic        ring_up;
    logic        live;
    logic        settle_done;
    logic [2:0]  settle_next;
    logic [1:0]  refill;
    logic        commit_armed;
    logic        status_armed;
    logic        copy;
    logic        confirmed;
    logic        legal;
    logic        apply;
    logic        reject;
    logic        drop;
    logic        clear;
    logic        track_change;
    logic [14:0] product_low;
    logic [14:0] product_high;
    logic        depth_fit;
    logic [19:0] pixels;
    logic [8:0]  depth_last;
    logic [8:0]  tail_first;
    logic [8:0]  pixel_last;
    logic [2:0]  settle;
    logic [8:0]  sticky;
    logic [6:0]  reported;
    logic        dropped_seen;
    logic        gap_seen;
    logic [8:0]  events;
    logic [15:0] dropped_base;
    logic [15:0] gaps_base;
    logic [15:0] dropped_total;
    logic [15:0] gaps_total;
    logic [15:0] frames_total;
    logic        hold_load;
    logic        clk_copy;
    logic        clk_apply;
    logic        clk_hold;
    logic        clk_frames;

    logic        stage_enable;
    logic        stage_restart;
    logic        stage_clear;
    logic [9:0]  stage_depth;
    logic [9:0]  stage_lines;
    logic [15:0] stage_recip;
    logic [3:0]  stage_gain;

    logic        core_enable;
    logic [9:0]  core_depth;
    logic [9:0]  core_lines;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    swt_sync u_commit_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (commit_req),
        .q     (commit_seen)
    );

    swt_sync u_status_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (status_req),
        .q     (status_seen)
    );

    // The first stages catch a ring reset of any width. The core logic sees
    // it only through the two stages after them, which change at clk edges.
    // No scan bypass, since the result is data: a short ring reset in scan
    // mode would pass between two edges unseen.
    swt_reset_sync u_ring_reset_sync (
        .clk       (clk),
        .rst_n_in  (ring_rst_n),
        .scan_mode (1'b0),
        .rst_n_out (ring_release)
    );

    swt_sync u_ring_up_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ring_release),
        .q     (ring_up)
    );

    // ------------------------------------------------------------------------
    // Staging register
    // ------------------------------------------------------------------------

    // The request holds the shadow set stable while it is copied. After a
    // core reset a request is taken only once it has been seen low, since the
    // ring drops the one that was pending across the reset.
    assign copy = (state == IDLE) & commit_seen & ring_up & commit_armed;

    // Open during reset, so that a two-state simulation also resets the gated flops
    swt_clock_gate u_copy_gate (
        .clk       (clk),
        .enable    (copy | !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_copy)
    );

    always_ff @(posedge clk_copy or negedge rst_n) begin
        if (!rst_n) begin
            stage_enable  <= 1'b0;
            stage_restart <= 1'b0;
            stage_clear   <= 1'b0;
            stage_depth   <= '0;
            stage_lines   <= '0;
            stage_recip   <= '0;
            stage_gain    <= '0;
        end else begin
            stage_enable  <= shadow_enable;
            stage_restart <= shadow_restart;
            stage_clear   <= shadow_clear;
            stage_depth   <= shadow_depth;
            stage_lines   <= shadow_lines;
            stage_recip   <= shadow_recip;
            stage_gain    <= shadow_gain;
        end
    end

    // ------------------------------------------------------------------------
    // Region check
    // ------------------------------------------------------------------------

    // Loaded every cycle from the staging register, which holds still after
    // the copy, so the result is valid in state CHECK, three edges after it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_low  <= '0;
            product_high <= '0;
            depth_fit    <= 1'b0;
            pixels       <= '0;
        end else begin
            product_low  <= stage_depth * stage_lines[4:0];
            product_high <= stage_depth * stage_lines[9:5];
            depth_fit    <= stage_depth >= 10'd8;
            pixels       <= {5'd0, product_low} + {product_high, 5'd0};
        end
    end

    assign legal      = depth_fit & (pixels >= 20'd28) & (pixels <= 20'd512);
    assign depth_last = stage_depth[8:0] - 9'd1;
    assign tail_first = stage_depth[8:0] - 9'd3;
    assign pixel_last = pixels[8:0] - 9'd1;

    // ------------------------------------------------------------------------
    // Commit sequence
    // ------------------------------------------------------------------------

    assign settle_done = settle == 3'd7;
    assign settle_next = copy ? 3'd0 : settle + {2'd0, !settle_done};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            settle <= '0;
        else
            settle <= settle_next;
    end

    // One registered decision drives the core copy and all four sequencer
    // channels, so they apply or drop at the same edge. live is the request
    // and the ring's state one edge late, as the ready register sees them.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live        <= 1'b0;
            apply_ready <= 1'b0;
        end else begin
            live        <= commit_seen & ring_up;
            apply_ready <= (state_next == WAIT) & (settle_next == 3'd7) & commit_seen & ring_up;
        end
    end

    // A ring reset clears the shadow set at once but reaches ring_up two
    // edges later, so a copy is kept only if ring_up is still high in CHECK.
    // Nothing acts on the staging register before that, CLEAR included.
    assign confirmed = (state == CHECK) & ring_up;
    assign apply     = apply_ready & frame_start;
    assign reject    = confirmed & !legal;
    assign drop      = (state == WAIT) & !live;
    assign clear     = confirmed & stage_clear;

    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (copy)
                    state_next = PRODUCT;
            end
            PRODUCT: begin
                state_next = SUM;
            end
            SUM: begin
                state_next = CHECK;
            end
            CHECK: begin
                if (!ring_up)
                    state_next = IDLE;
                else if (legal)
                    state_next = WAIT;
                else
                    state_next = ACK;
            end
            WAIT: begin
                if (drop)
                    state_next = IDLE;
                else if (apply)
                    state_next = ACK;
            end
            ACK: begin
                if (!commit_seen)
                    state_next = IDLE;
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            commit_ack <= 1'b0;
        end else begin
            state      <= state_next;
            commit_ack <= state_next == ACK;
        end
    end

    // ------------------------------------------------------------------------
    // Core configuration copy
    // ------------------------------------------------------------------------

    // Registered, since the core copy changes only at the apply edge and the
    // staging register is settled long before it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            track_change <= 1'b0;
        else
            track_change <= stage_restart | (stage_depth != core_depth) | (stage_lines != core_lines) | (stage_enable & !core_enable);
    end

    // Each sequencer channel forms the apply from lane 0's markers itself,
    // since the frame-start sample takes ENABLE and its history from the new set
    assign apply_enable = stage_enable;
    assign apply_track  = track_change;
    assign cfg_enable   = core_enable;

    swt_clock_gate u_apply_gate (
        .clk       (clk),
        .enable    (apply | !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_apply)
    );

    always_ff @(posedge clk_apply or negedge rst_n) begin
        if (!rst_n) begin
            core_enable    <= 1'b1;
            core_depth     <= 10'd64;
            core_lines     <= 10'd8;
            cfg_recip      <= 16'h1000;
            cfg_gain       <= 4'd8;
            cfg_depth_last <= 9'd63;
            cfg_tail_first <= 9'd61;
            cfg_pixel_last <= 9'd511;
        end else begin
            core_enable    <= stage_enable;
            core_depth     <= stage_depth;
            core_lines     <= stage_lines;
            cfg_recip      <= stage_recip;
            cfg_gain       <= stage_gain;
            cfg_depth_last <= depth_last;
            cfg_tail_first <= tail_first;
            cfg_pixel_last <= pixel_last;
        end
    end

    // ------------------------------------------------------------------------
    // Sticky status and counters
    // ------------------------------------------------------------------------

    // Events of the sequencer and the merge are registered before they are
    // recorded, which keeps their round trip across the top off the counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reported     <= '0;
            dropped_seen <= 1'b0;
            gap_seen     <= 1'b0;
        end else begin
            reported     <= {disp_sat, fifo_overflow, lockstep_error, marker_error, line_gap, long_frame, short_frame};
            dropped_seen <= sample_dropped;
            gap_seen     <= gap_counted;
        end
    end

    assign events = {reported, drop, reject};

    assign dropped_base = clear ? 16'd0 : dropped_total;
    assign gaps_base    = clear ? 16'd0 : gaps_total;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky        <= '0;
            dropped_total <= '0;
            gaps_total    <= '0;
        end else begin
            sticky        <= (clear ? 9'd0 : sticky) | events;
            dropped_total <= dropped_base + {15'd0, dropped_seen & (dropped_base != 16'hFFFF)};
            gaps_total    <= gaps_base + {15'd0, gap_seen & (gaps_base != 16'hFFFF)};
        end
    end

    // A transfer is counted at its own edge, unlike the events above, which
    // pass a register first. The gate opens only for a transfer or a clear,
    // which keeps the late axis_tready out of the carry chain.
    swt_clock_gate u_frames_gate (
        .clk       (clk),
        .enable    (frame_sent | clear | !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_frames)
    );

    always_ff @(posedge clk_frames or negedge rst_n) begin
        if (!rst_n)
            frames_total <= '0;
        else if (clear)
            frames_total <= {15'd0, frame_sent};
        else
            frames_total <= frames_total + 16'd1;
    end

    assign peak_clear = clear;

    // ------------------------------------------------------------------------
    // Status snapshot
    // ------------------------------------------------------------------------

    // After a core reset a snapshot is taken only for a request that was seen
    // low first, because the ring can still be taking the last one. refill
    // waits out the synchronizers' reset value.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refill       <= '0;
            commit_armed <= 1'b0;
            status_armed <= 1'b0;
        end else begin
            refill       <= {refill[0], 1'b1};
            commit_armed <= commit_armed | (refill[1] & !commit_seen);
            status_armed <= status_armed | (refill[1] & !status_seen);
        end
    end

    assign hold_load = status_seen & !status_ack & status_armed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            status_ack <= 1'b0;
        else
            status_ack <= status_seen & (status_ack | status_armed);
    end

    // The holding registers have no reset, so a core reset never changes
    // them under the ring's copy. They load only inside the handshake.
    swt_clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (hold_load),
        .scan_en   (scan_en),
        .clk_gated (clk_hold)
    );

    always_ff @(posedge clk_hold) begin
        hold_status  <= sticky;
        hold_dropped <= dropped_total;
        hold_gaps    <= gaps_total;
        hold_frames  <= frames_total;
        hold_level   <= fifo_level;
        hold_peak    <= fifo_peak;
        hold_depth   <= core_depth;
        hold_lines   <= core_lines;
        hold_recip   <= cfg_recip;
        hold_gain    <= cfg_gain;
        hold_enable  <= core_enable;
    end

endmodule
