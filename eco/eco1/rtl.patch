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
@@ -40,6 +41,9 @@
   logic [31:0] scratch;
   logic [31:0] core_value;
   logic [31:0] read_value;
+  logic [10:0] peak_selected;
+  logic [10:0] held_selected;
+  logic [10:0] peak_value;
   logic        write_now;
 
   // zero wait states, never an error
@@ -92,6 +96,12 @@
   end
 
   // read data
+  // A split-pixel peak reads the larger of the captured peak bits and the captured held count of its slice, each
+  // picked by a select of its own, so one comparator serves the four registers.
+  assign peak_selected = snapshot_peak[phase_word[1:0]];
+  assign held_selected = snapshot_held[phase_word[1:0]];
+  assign peak_value = (held_selected > peak_selected) ? held_selected : peak_selected;
+
   always_comb begin
     case (phase_word[9:2])
       8'h01: begin
@@ -105,6 +115,7 @@
       8'h02: core_value = {16'd0, snapshot_clamp[phase_word[1:0]]};
       8'h03: core_value = {16'd0, snapshot_dry[phase_word[1:0]]};
       8'h04: core_value = {21'd0, snapshot_held[phase_word[1:0]]};
+      8'h05: core_value = {21'd0, peak_value};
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
@@ -93,6 +93,10 @@
   logic [SLICES-1:0][15:0]     stat_clamp;
   logic [SLICES-1:0][15:0]     stat_dry;
   logic [SLICES-1:0][10:0]     stat_held;
+  logic [SLICES-1:0][10:0]     split_held_copy;
+  logic                        split_clear;
+  logic [SLICES-1:0][10:0]     split_peak;
+  logic [SLICES-1:0][10:0]     split_peak_next;
   logic [SLICES-1:0]           stat_init_done;
   logic [SLICES-1:0]           slice_scan_out;
 
@@ -106,6 +110,7 @@
   logic [SLICES-1:0][15:0]     snapshot_clamp;
   logic [SLICES-1:0][15:0]     snapshot_dry;
   logic [SLICES-1:0][10:0]     snapshot_held;
+  logic [SLICES-1:0][10:0]     snapshot_peak;
   logic                        clear_busy;
   logic                        clear_start;
 
@@ -455,9 +460,48 @@
     .tex_out_data(tex_out_data)
   );
 
+  // highest split-pixel count of each slice since the core reset or the last clear
+  // stat_held leaves the slice combinationally from its count register, so it goes into registers only: a copy
+  // taken at every edge, beside the snapshot's hold register, and the clear pulse one edge later with it. The peak
+  // register follows the copy, so it runs one edge behind the count, and the snapshot takes its next state, which
+  // the bus side compares with the held count of the same snapshot. A clear restarts the peak at the count of
+  // the clear's edge.
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      split_held_copy <= '0;
+      split_clear <= 1'b0;
+    end else begin
+      split_held_copy <= stat_held;
+      split_clear <= clear_pulse;
+    end
+  end
+
+  always_comb begin
+    for (int s = 0; s < SLICES; s++) begin
+      split_peak_next[s] = (split_clear || split_held_copy[s] > split_peak[s]) ? split_held_copy[s] : split_peak[s];
+    end
+  end
+
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      split_peak <= '0;
+    end else begin
+      split_peak <= split_peak_next;
+    end
+  end
+
+  // The peak's next state never falls below the held copy, and a delayed clear sets it to exactly the copy. A clear
+  // that loaded 0 would differ at the bus only in a snapshot at the edge after the clear.
+  for (genvar s = 0; s < SLICES; s++) begin : g_peak_check
+    assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
+                     (split_peak_next[s] < split_held_copy[s]
+                      || (split_clear && split_peak_next[s] != split_held_copy[s])) !== 1'b1)
+      else $error("split-pixel peak of slice %0d below the held count", s);
+  end
+
   // counters and status to the bus side
-  assign snapshot_source = {clear_acknowledge, stat_held, stat_dry, stat_clamp, beats_count, dropped_count,
-                            accepted_count};
+  assign snapshot_source = {split_peak_next, clear_acknowledge, stat_held, stat_dry, stat_clamp, beats_count,
+                            dropped_count, accepted_count};
 
   wcb_snapshot_cdc #(
     .WIDTH(SNAPSHOT_WIDTH)
@@ -472,8 +516,8 @@
     .captured(snapshot_captured)
   );
 
-  assign {snapshot_acknowledge, snapshot_held, snapshot_dry, snapshot_clamp, snapshot_beats, snapshot_dropped,
-          snapshot_accepted} = snapshot_data;
+  assign {snapshot_peak, snapshot_acknowledge, snapshot_held, snapshot_dry, snapshot_clamp, snapshot_beats,
+          snapshot_dropped, snapshot_accepted} = snapshot_data;
 
   wcb_clear_cdc u_clear_cdc (
     .hclk(hclk),
@@ -509,6 +553,7 @@
     .snapshot_clamp(snapshot_clamp),
     .snapshot_dry(snapshot_dry),
     .snapshot_held(snapshot_held),
+    .snapshot_peak(snapshot_peak),
     .clear_busy(clear_busy),
     .clear_start(clear_start)
   );
