// ----------------------------------------------------------------------------
// swt_top_fourstate_tb.sv  Unknown control outputs of swt_top across resets
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module swt_top_fourstate_tb;

    localparam real CLK_PERIOD  = 7.5;
    localparam real RING_PERIOD = 40.0;
    localparam int  DEPTH       = 64;
    localparam int  PIXELS      = 512;
    localparam int  AFTER       = 100;
    localparam int  WINDOWS     = 16;
    localparam int  SHOWN       = 12;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    reg          clk = 1'b0;
    reg          ring_clk = 1'b0;
    reg          rst_n = 1'b1;
    reg          ring_rst_n = 1'b1;
    reg  [23:0]  iq_data [4];
    reg  [3:0]   iq_valid = 4'd0;
    reg          iq_sof = 1'b0;
    reg          iq_sol = 1'b0;
    reg          axis_tready = 1'b1;
    reg          ring_in_data = 1'b0;
    reg          ring_in_frame = 1'b0;
    wire [63:0]  axis_tdata;
    wire         axis_tvalid;
    wire         axis_tuser;
    wire         axis_tlast;
    wire         ring_out_data;
    wire         ring_out_frame;
    wire [19:0]  scan_out;

    swt_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .iq0_data       (iq_data[0]),
        .iq0_valid      (iq_valid[0]),
        .iq0_sof        (iq_sof),
        .iq0_sol        (iq_sol),
        .iq1_data       (iq_data[1]),
        .iq1_valid      (iq_valid[1]),
        .iq1_sof        (iq_sof),
        .iq1_sol        (iq_sol),
        .iq2_data       (iq_data[2]),
        .iq2_valid      (iq_valid[2]),
        .iq2_sof        (iq_sof),
        .iq2_sol        (iq_sol),
        .iq3_data       (iq_data[3]),
        .iq3_valid      (iq_valid[3]),
        .iq3_sof        (iq_sof),
        .iq3_sol        (iq_sol),
        .axis_tdata     (axis_tdata),
        .axis_tvalid    (axis_tvalid),
        .axis_tuser     (axis_tuser),
        .axis_tlast     (axis_tlast),
        .axis_tready    (axis_tready),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (20'd0),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    always #(CLK_PERIOD / 2.0) clk = !clk;

    // An odd offset keeps the ring edges off the core edges
    initial begin
        #(3.1);
        forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
    end

    // ------------------------------------------------------------------------
    // Check windows
    // ------------------------------------------------------------------------

    string  window_name [WINDOWS];
    int     window_checks [WINDOWS];
    int     window_unknown [WINDOWS];
    int     window = -1;
    int     windows_used = 0;
    int     unknown_total = 0;
    int     checks_total = 0;
    bit     checking = 1'b0;
    bit     powerup_unknown = 1'b0;

    task automatic open_window(input string name);
        window = windows_used;
        window_name[window] = name;
        window_checks[window] = 0;
        window_unknown[window] = 0;
        windows_used++;
    endtask

    task automatic check_outputs(input string when);
        string bad;
        bad = "";
        if (^axis_tvalid === 1'bx)    bad = {bad, " axis_tvalid"};
        if (^axis_tuser === 1'bx)     bad = {bad, " axis_tuser"};
        if (^axis_tlast === 1'bx)     bad = {bad, " axis_tlast"};
        if (^axis_tdata === 1'bx)     bad = {bad, $sformatf(" axis_tdata=%h", axis_tdata)};
        if (^ring_out_frame === 1'bx) bad = {bad, " ring_out_frame"};
        if (^ring_out_data === 1'bx)  bad = {bad, " ring_out_data"};
        checks_total++;
        window_checks[window]++;
        if (bad != "") begin
            if (unknown_total < SHOWN)
                $display("UNKNOWN  %0.1f ns  %s  %s:%s", $realtime, window_name[window], when, bad);
            unknown_total++;
            window_unknown[window]++;
        end
    endtask

    always @(negedge clk)      if (checking) check_outputs("clk");
    always @(negedge ring_clk) if (checking) check_outputs("ring_clk");

    // ------------------------------------------------------------------------
    // Samples
    // ------------------------------------------------------------------------

    bit traffic = 1'b0;
    int pixel = 0;
    int pause = 0;

    always @(negedge clk) begin
        if (!traffic) begin
            iq_valid <= 4'd0;
            iq_sof   <= 1'b0;
            iq_sol   <= 1'b0;
        end else if (pause > 0) begin
            iq_valid <= 4'd0;
            iq_sof   <= 1'b0;
            iq_sol   <= 1'b0;
            pause    <= pause - 1;
        end else begin
            iq_valid <= 4'hf;
            iq_sof   <= pixel == 0;
            iq_sol   <= pixel % DEPTH == 0;
            for (int lane = 0; lane < 4; lane++)
                iq_data[lane] <= $urandom;
            if (pixel == PIXELS - 1) begin
                pixel <= 0;
                pause <= 4;
            end else begin
                pixel <= pixel + 1;
            end
        end
    end

    // Ready low in bursts, so the FIFO fills and overflows
    always @(negedge clk)
        axis_tready <= !traffic || ($urandom % 16 != 0);

    // ------------------------------------------------------------------------
    // Ring frames
    // ------------------------------------------------------------------------

    // HOP, WRITE, ACK, ERROR, ADDR, DATA
    function automatic [27:0] frame(input [3:0] hop, input write, input ack, input [4:0] address,
                                    input [15:0] data);
        frame = {hop, write, ack, 1'b0, address, data};
    endfunction

    reg [27:0] frames [12];
    int        frame_index = 0;
    int        bit_index = -1;
    int        gap = 0;
    reg [27:0] word;

    initial begin
        frames[0]  = frame(4'd0, 1'b0, 1'b0, 5'h00, 16'h0000);
        frames[1]  = frame(4'd0, 1'b1, 1'b0, 5'h04, 16'h0008);
        frames[2]  = frame(4'd0, 1'b1, 1'b0, 5'h00, 16'h0005);
        frames[3]  = frame(4'd0, 1'b1, 1'b0, 5'h05, 16'h0001);
        frames[4]  = frame(4'd0, 1'b0, 1'b0, 5'h05, 16'h0000);
        frames[5]  = frame(4'd0, 1'b0, 1'b0, 5'h08, 16'h0000);
        frames[6]  = frame(4'd0, 1'b0, 1'b0, 5'h0b, 16'h0000);
        frames[7]  = frame(4'd2, 1'b0, 1'b0, 5'h0f, 16'h0000);
        frames[8]  = frame(4'd0, 1'b0, 1'b1, 5'h03, 16'h1234);
        frames[9]  = frame(4'd0, 1'b0, 1'b0, 5'h1f, 16'h0000);
        frames[10] = frame(4'd0, 1'b1, 1'b0, 5'h0c, 16'h00aa);
        frames[11] = frame(4'd0, 1'b0, 1'b0, 5'h0f, 16'h0000);
    end

    always @(negedge ring_clk) begin
        if (!traffic && bit_index < 0) begin
            ring_in_frame <= 1'b0;
            ring_in_data  <= 1'b0;
        end else if (gap > 0) begin
            ring_in_frame <= 1'b0;
            ring_in_data  <= 1'b0;
            gap <= gap - 1;
        end else begin
            if (bit_index < 0) begin
                word = frames[frame_index];
                frame_index = (frame_index + 1) % 12;
                bit_index = 27;
            end
            ring_in_frame <= 1'b1;
            ring_in_data  <= word[bit_index];
            bit_index = bit_index - 1;
            if (bit_index < 0)
                gap <= 1 + $urandom % 3;
        end
    end

    // ------------------------------------------------------------------------
    // Traffic evidence
    // ------------------------------------------------------------------------

    int beats = 0;
    int ring_frames = 0;

    always @(posedge clk)
        if (axis_tvalid === 1'b1 && axis_tready)
            beats++;

    always @(posedge ring_out_frame)
        ring_frames++;

    // ------------------------------------------------------------------------
    // Reset sequence
    // ------------------------------------------------------------------------

    task automatic core_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic ring_cycles(input int count);
        repeat (count) @(negedge ring_clk);
    endtask

    // Both edges of every reset fall between clock edges
    task automatic reset_pulse(input string name, input bit core, input bit ring);
        #(1.3);
        open_window({name, " asserted"});
        if (core) rst_n = 1'b0;
        if (ring) ring_rst_n = 1'b0;
        #(0.5);
        checking = 1'b1;
        check_outputs("assertion");
        if (ring) ring_cycles(3); else core_cycles(6);
        #(1.3);
        open_window({name, " released"});
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        if (ring) ring_cycles(AFTER / 5); else core_cycles(AFTER);
    endtask

    initial begin
        for (int lane = 0; lane < 4; lane++)
            iq_data[lane] = 24'd0;
        $display("fourstate: clk %0.2f ns, ring_clk %0.1f ns, flops start unknown", CLK_PERIOD, RING_PERIOD);

        // Before the first reset, proof that the flops start unknown
        #(19.0);
        powerup_unknown = ^{axis_tvalid, axis_tuser, axis_tlast, axis_tdata, ring_out_frame} === 1'bx;
        #(1.0);
        reset_pulse("both, idle", 1'b1, 1'b1);
        reset_pulse("core, idle", 1'b1, 1'b0);
        reset_pulse("ring, idle", 1'b0, 1'b1);

        open_window("traffic");
        traffic = 1'b1;
        core_cycles(700);
        reset_pulse("core, traffic", 1'b1, 1'b0);
        open_window("traffic");
        core_cycles(600);
        reset_pulse("ring, traffic", 1'b0, 1'b1);
        open_window("traffic");
        core_cycles(600);
        reset_pulse("both, traffic", 1'b1, 1'b1);
        open_window("traffic");
        core_cycles(1200);

        for (int index = 0; index < windows_used; index++)
            $display("WINDOW  %-24s %6d checks %6d unknown", window_name[index], window_checks[index],
                     window_unknown[index]);
        $display("fourstate: %0d beats and %0d ring frames out, scan_out %s (not checked)", beats,
                 ring_frames, ^scan_out === 1'bx ? "unknown" : "defined");
        if (!powerup_unknown)
            $display("FOURSTATE FAIL: outputs defined before the first reset, so flops did not start unknown");
        else if (beats == 0 || ring_frames == 0)
            $display("FOURSTATE FAIL: no traffic left the top, so the traffic windows are void");
        else if (unknown_total == 0)
            $display("FOURSTATE PASS: %0d checks in %0d windows, no unknown control output", checks_total,
                     windows_used);
        else
            $display("FOURSTATE FAIL: %0d of %0d checks saw an unknown control output", unknown_total,
                     checks_total);
        $finish;
    end

endmodule
