--- a/rtl/wcb_ahb_regs.sv
+++ b/rtl/wcb_ahb_regs.sv
@@ -20,11 +20,12 @@
   input  logic [SLICES-1:0][15:0] snapshot_clamp,
   input  logic [SLICES-1:0][15:0] snapshot_dry,
   input  logic [SLICES-1:0][10:0] snapshot_held,
+  input  logic [SLICES-1:0][10:0] snapshot_peak,
   input  logic                    clear_busy,
   output logic                    clear_start
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5743_4201;
+  localparam logic [31:0] ID_VALUE = 32'h5743_4202;
 
   localparam logic [9:0] WORD_ID = 10'h000;
   localparam logic [9:0] WORD_STATUS = 10'h001;
@@ -105,6 +106,7 @@
       8'h02: core_value = {16'd0, snapshot_clamp[phase_word[1:0]]};
       8'h03: core_value = {16'd0, snapshot_dry[phase_word[1:0]]};
       8'h04: core_value = {21'd0, snapshot_held[phase_word[1:0]]};
+      8'h05: core_value = {21'd0, snapshot_peak[phase_word[1:0]]};
       default: core_value = '0;
     endcase
   end
--- a/rtl/wcb_top.sv
+++ b/rtl/wcb_top.sv
@@ -34,7 +34,7 @@
 );
 
   localparam int OP_WIDTH = 38;
-  localparam int SNAPSHOT_WIDTH = 1 + 32 + 16 + 32 + SLICES * (16 + 16 + 11);
+  localparam int SNAPSHOT_WIDTH = 1 + 32 + 16 + 32 + SLICES * (16 + 16 + 11 + 11);
 
   logic core_rst_n;
   logic [SLICES-1:0] slice_rst_n;
@@ -93,6 +93,8 @@
   logic [SLICES-1:0][15:0]     stat_clamp;
   logic [SLICES-1:0][15:0]     stat_dry;
   logic [SLICES-1:0][10:0]     stat_held;
+  logic [SLICES-1:0][10:0]     split_peak;
+  logic [SLICES-1:0][10:0]     split_peak_max;
   logic [SLICES-1:0]           stat_init_done;
   logic [SLICES-1:0]           slice_scan_out;
 
@@ -106,6 +108,7 @@
   logic [SLICES-1:0][15:0]     snapshot_clamp;
   logic [SLICES-1:0][15:0]     snapshot_dry;
   logic [SLICES-1:0][10:0]     snapshot_held;
+  logic [SLICES-1:0][10:0]     snapshot_peak;
   logic                        clear_busy;
   logic                        clear_start;
 
@@ -455,9 +458,28 @@
     .tex_out_data(tex_out_data)
   );
 
+  // highest split-pixel count of each slice since the core reset or the last clear
+  // The snapshot takes the comparator's output, because stat_held is combinational from the slice's count and
+  // the peak register alone would lag it by one edge. A clear restarts the peak at the count of that edge.
+  always_comb begin
+    for (int s = 0; s < SLICES; s++) begin
+      split_peak_max[s] = (stat_held[s] > split_peak[s]) ? stat_held[s] : split_peak[s];
+    end
+  end
+
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      split_peak <= '0;
+    end else if (clear_pulse) begin
+      split_peak <= stat_held;
+    end else begin
+      split_peak <= split_peak_max;
+    end
+  end
+
   // counters and status to the bus side
-  assign snapshot_source = {clear_acknowledge, stat_held, stat_dry, stat_clamp, beats_count, dropped_count,
-                            accepted_count};
+  assign snapshot_source = {split_peak_max, clear_acknowledge, stat_held, stat_dry, stat_clamp, beats_count,
+                            dropped_count, accepted_count};
 
   wcb_snapshot_cdc #(
     .WIDTH(SNAPSHOT_WIDTH)
@@ -472,8 +494,8 @@
     .captured(snapshot_captured)
   );
 
-  assign {snapshot_acknowledge, snapshot_held, snapshot_dry, snapshot_clamp, snapshot_beats, snapshot_dropped,
-          snapshot_accepted} = snapshot_data;
+  assign {snapshot_peak, snapshot_acknowledge, snapshot_held, snapshot_dry, snapshot_clamp, snapshot_beats,
+          snapshot_dropped, snapshot_accepted} = snapshot_data;
 
   wcb_clear_cdc u_clear_cdc (
     .hclk(hclk),
@@ -509,6 +531,7 @@
     .snapshot_clamp(snapshot_clamp),
     .snapshot_dry(snapshot_dry),
     .snapshot_held(snapshot_held),
+    .snapshot_peak(snapshot_peak),
     .clear_busy(clear_busy),
     .clear_start(clear_start)
   );
