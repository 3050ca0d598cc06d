--- a/rtl/swt_config.sv
+++ b/rtl/swt_config.sv
@@ -24,6 +24,7 @@
     output logic [8:0]  hold_status,
     output logic [15:0] hold_dropped,
     output logic [15:0] hold_gaps,
+    output logic [15:0] hold_frames,
     output logic [5:0]  hold_level,
     output logic [5:0]  hold_peak,
     output logic [9:0]  hold_depth,
@@ -52,6 +53,7 @@
     input  logic        disp_sat,
     input  logic        sample_dropped,
     input  logic        gap_counted,
+    input  logic        frame_sent,
     input  logic [5:0]  fifo_level,
     input  logic [5:0]  fifo_peak,
     output logic        peak_clear
@@ -96,10 +98,12 @@
     logic [15:0] gaps_base;
     logic [15:0] dropped_total;
     logic [15:0] gaps_total;
+    logic [15:0] frames_total;
     logic        hold_load;
     logic        clk_copy;
     logic        clk_apply;
     logic        clk_hold;
+    logic        clk_frames;
 
     logic        stage_enable;
     logic        stage_restart;
@@ -345,6 +349,25 @@
         end
     end
 
+    // A transfer is counted at its own edge, unlike the events above, which
+    // pass a register first. The gate opens only for a transfer or a clear,
+    // which keeps the late axis_tready out of the carry chain.
+    swt_clock_gate u_frames_gate (
+        .clk       (clk),
+        .enable    (frame_sent | clear | !rst_n),
+        .scan_en   (scan_en),
+        .clk_gated (clk_frames)
+    );
+
+    always_ff @(posedge clk_frames or negedge rst_n) begin
+        if (!rst_n)
+            frames_total <= '0;
+        else if (clear)
+            frames_total <= {15'd0, frame_sent};
+        else
+            frames_total <= frames_total + 16'd1;
+    end
+
     assign peak_clear = clear;
 
     // ------------------------------------------------------------------------
@@ -372,6 +395,7 @@
             hold_status  <= '0;
             hold_dropped <= '0;
             hold_gaps    <= '0;
+            hold_frames  <= '0;
             hold_level   <= '0;
             hold_peak    <= '0;
             hold_depth   <= 10'd64;
@@ -383,6 +407,7 @@
             hold_status  <= sticky;
             hold_dropped <= dropped_total;
             hold_gaps    <= gaps_total;
+            hold_frames  <= frames_total;
             hold_level   <= fifo_level;
             hold_peak    <= fifo_peak;
             hold_depth   <= core_depth;
--- a/rtl/swt_ring_node.sv
+++ b/rtl/swt_ring_node.sv
@@ -29,6 +29,7 @@
     input  logic [8:0]  hold_status,
     input  logic [15:0] hold_dropped,
     input  logic [15:0] hold_gaps,
+    input  logic [15:0] hold_frames,
     input  logic [5:0]  hold_level,
     input  logic [5:0]  hold_peak,
     input  logic [9:0]  hold_depth,
@@ -81,6 +82,7 @@
     logic [8:0]  copy_status;
     logic [15:0] copy_dropped;
     logic [15:0] copy_gaps;
+    logic [15:0] copy_frames;
     logic [5:0]  copy_level;
     logic [5:0]  copy_peak;
     logic [9:0]  copy_depth;
@@ -141,7 +143,7 @@
 
     assign shadow_hit = address <= ADDR_GAIN;
     assign commit_hit = address == ADDR_COMMIT;
-    assign status_hit = address[4:3] == 2'b01;
+    assign status_hit = (address[4:3] == 2'b01) | (address == 5'h10);
     assign refused    = !(shadow_hit | commit_hit | status_hit)
                       | (write & status_hit)
                       | (write & (shadow_hit | commit_hit) & pending)
@@ -165,6 +167,7 @@
             5'h0D:   read_data = {6'd0, copy_lines};
             5'h0E:   read_data = copy_recip;
             5'h0F:   read_data = {11'd0, copy_enable, copy_gain};
+            5'h10:   read_data = copy_frames;
             default: read_data = 16'd0;
         endcase
     end
@@ -360,6 +363,7 @@
             copy_status  <= '0;
             copy_dropped <= '0;
             copy_gaps    <= '0;
+            copy_frames  <= '0;
             copy_level   <= '0;
             copy_peak    <= '0;
             copy_depth   <= 10'd64;
@@ -371,6 +375,7 @@
             copy_status  <= hold_status;
             copy_dropped <= hold_dropped;
             copy_gaps    <= hold_gaps;
+            copy_frames  <= hold_frames;
             copy_level   <= hold_level;
             copy_peak    <= hold_peak;
             copy_depth   <= hold_depth;
--- a/rtl/swt_top.sv
+++ b/rtl/swt_top.sv
@@ -125,6 +125,7 @@
     logic [8:0]             hold_status;
     logic [15:0]            hold_dropped;
     logic [15:0]            hold_gaps;
+    logic [15:0]            hold_frames;
     logic [5:0]             hold_level;
     logic [5:0]             hold_peak;
     logic [9:0]             hold_depth;
@@ -414,6 +415,7 @@
         .hold_status     (hold_status),
         .hold_dropped    (hold_dropped),
         .hold_gaps       (hold_gaps),
+        .hold_frames     (hold_frames),
         .hold_level      (hold_level),
         .hold_peak       (hold_peak),
         .hold_depth      (hold_depth),
@@ -440,6 +442,7 @@
         .disp_sat        (disp_sat),
         .sample_dropped  (long_frame[0]),
         .gap_counted     (line_gap[0]),
+        .frame_sent      (axis_tvalid & axis_tready & axis_tlast),
         .fifo_level      (fifo_level),
         .fifo_peak       (fifo_peak),
         .peak_clear      (peak_clear)
@@ -473,6 +476,7 @@
         .hold_status    (hold_status),
         .hold_dropped   (hold_dropped),
         .hold_gaps      (hold_gaps),
+        .hold_frames    (hold_frames),
         .hold_level     (hold_level),
         .hold_peak      (hold_peak),
         .hold_depth     (hold_depth),
