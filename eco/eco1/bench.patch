--- a/tb/wcb_tb.sv
+++ b/tb/wcb_tb.sv
@@ -2,11 +2,12 @@
 
   import wcb_tb_pkg::*;
 
-  localparam logic [31:0] ID_VALUE = 32'h5743_4201;
   localparam logic [11:0] ADDRESS_ID = 12'h000;
   localparam logic [11:0] ADDRESS_STATUS = 12'h004;
   localparam logic [11:0] ADDRESS_CONTROL = 12'h008;
   localparam logic [11:0] ADDRESS_SCRATCH = 12'h00C;
+  localparam logic [11:0] ADDRESS_HELD = 12'h040;
+  localparam logic [11:0] ADDRESS_PEAK = 12'h050;
   localparam int COUNTERS = 11;
   localparam int READY_EARLIEST = 258;
   localparam int READY_LATEST = 270;
@@ -159,6 +160,8 @@
   bit          ahb_busy = 1'b0;
   bit          background_run = 1'b0;
   bit          background_done = 1'b1;
+  int          reset_epoch = 0;
+  int          peak_pairs = 0;
 
   // bus transfer list
   bit          op_write [32];
@@ -592,10 +595,20 @@
                          low));
         end
       end
-    end else if (address >= 12'h040 && address <= 12'h04C) begin
+    end else if (address >= ADDRESS_HELD && address <= ADDRESS_HELD + 12'hC) begin
       if (data[31:11] != 0 || (core_quiet_zone && data != 0)) begin
         fail($sformatf("%s: SPLIT_HELD read %h", where, data));
       end
+    end else if (address >= ADDRESS_PEAK && address <= ADDRESS_PEAK + 12'hC) begin
+      int slice;
+      slice = int'(address[3:2]);
+      if (data[31:11] != 0 || (core_quiet_zone && data != 0)) begin
+        fail($sformatf("%s: SPLIT_PEAK[%0d] read %h", where, slice, data));
+      end
+      if (int'(data) > model.peak_high[slice]) begin
+        fail($sformatf("%s: SPLIT_PEAK[%0d] read %0d, above the highest count %0d", where, slice, data,
+                       model.peak_high[slice]));
+      end
     end else if (data != 0) begin
       fail($sformatf("%s: unmapped offset %h read %h", where, address, data));
     end
@@ -605,19 +618,41 @@
     int pick;
     pick = random_range(0, 9);
     if (pick < 7) begin
-      return 12'(4 * random_range(0, 19));
+      return 12'(4 * random_range(0, 23));
     end
     if (pick < 9) begin
-      return 12'(4 * random_range(20, 40));
+      return 12'(4 * random_range(24, 40));
     end
     return 12'(4 * random_range(0, 1023));
   endfunction
 
+  // A read of SPLIT_HELD[s] followed by one of SPLIT_PEAK[s] takes the peak from the same snapshot or a later one,
+  // so the peak is never below the held count unless a clear or a reset falls between the two.
+  function automatic bit pair_comparable();
+    return rst_n && !clear_pending && !counters_unknown;
+  endfunction
+
+  task automatic check_peak_pair(input int slice, input logic [31:0] held, input logic [31:0] peak, input bit comparable,
+                                 input int epoch, input string where);
+    if (comparable && epoch == reset_epoch && rst_n) begin
+      peak_pairs++;
+      if (peak < held) begin
+        fail($sformatf("%s: SPLIT_PEAK[%0d] read %0d after SPLIT_HELD[%0d] read %0d", where, slice, peak, slice, held));
+      end
+    end
+  endtask
+
   // random register traffic, issued as one pipelined group
   task automatic ahb_random_group();
     int count;
+    int pair_slice;
+    int pair_at;
+    bit comparable;
+    int epoch;
     count = random_range(1, 6);
     ahb_lock();
+    comparable = pair_comparable();
+    epoch = reset_epoch;
     for (int i = 0; i < count; i++) begin
       int pick;
       pick = random_range(0, 99);
@@ -638,6 +673,16 @@
         op_wdata[i] = random32() & 32'hFFFF_FFFE;
       end
     end
+    pair_at = -1;
+    pair_slice = random_range(0, 3);
+    if (chance(40)) begin
+      pair_at = count;
+      op_write[count] = 1'b0;
+      op_address[count] = 12'(ADDRESS_HELD + 4 * pair_slice);
+      op_write[count + 1] = 1'b0;
+      op_address[count + 1] = 12'(ADDRESS_PEAK + 4 * pair_slice);
+      count = count + 2;
+    end
     ahb_run(count);
     for (int i = 0; i < count; i++) begin
       if (op_write[i]) begin
@@ -661,6 +706,9 @@
         end
       end
     end
+    if (pair_at >= 0) begin
+      check_peak_pair(pair_slice, op_rdata[pair_at], op_rdata[pair_at + 1], comparable, epoch, "register traffic");
+    end
     ahb_unlock();
   endtask
 
@@ -693,12 +741,16 @@
     longint      deadline;
     bit          matched;
     string       report;
+    bit          comparable;
+    int          epoch;
     deadline = clk_edges + longint'((SNAPSHOT_NS + 24.0 * hclk_period) / clk_period);
     matched = 1'b0;
     while (!matched) begin
       matched = 1'b1;
       report = "";
       ahb_lock();
+      comparable = pair_comparable();
+      epoch = reset_epoch;
       op_write[0] = 1'b0;
       op_address[0] = ADDRESS_STATUS;
       for (int k = 0; k < COUNTERS; k++) begin
@@ -707,7 +759,9 @@
       end
       for (int s = 0; s < 4; s++) begin
         op_write[12 + s] = 1'b0;
-        op_address[12 + s] = 12'(12'h040 + 4 * s);
+        op_address[12 + s] = 12'(ADDRESS_HELD + 4 * s);
+        op_write[20 + s] = 1'b0;
+        op_address[20 + s] = 12'(ADDRESS_PEAK + 4 * s);
       end
       op_write[16] = 1'b0;
       op_address[16] = ADDRESS_ID;
@@ -717,7 +771,9 @@
       op_address[18] = ADDRESS_CONTROL;
       op_write[19] = 1'b0;
       op_address[19] = 12'h01C;
-      ahb_run(20);
+      op_write[24] = 1'b0;
+      op_address[24] = 12'h060;
+      ahb_run(25);
       if (op_rdata[0] == 32'h3 && settled_time < 0.0) begin
         settled_time = op_time[0];
       end
@@ -740,11 +796,18 @@
           matched = 1'b0;
           report = {report, $sformatf(" SPLIT_HELD[%0d] expected %0d seen %0d", s, model.held[s], op_rdata[12 + s])};
         end
+        if (int'(op_rdata[20 + s]) < model.peak_low[s] || int'(op_rdata[20 + s]) > model.peak_high[s]) begin
+          matched = 1'b0;
+          report = {report, $sformatf(" SPLIT_PEAK[%0d] expected %0d..%0d seen %0d", s, model.peak_low[s],
+                                      model.peak_high[s], op_rdata[20 + s])};
+        end
+        check_peak_pair(s, op_rdata[12 + s], op_rdata[20 + s], comparable, epoch, where);
       end
-      if (op_rdata[16] != ID_VALUE || op_rdata[17] != scratch_expected || op_rdata[18] != 0 || op_rdata[19] != 0) begin
+      if (op_rdata[16] != ID_VALUE || op_rdata[17] != scratch_expected || op_rdata[18] != 0 || op_rdata[19] != 0
+          || op_rdata[24] != 0) begin
         matched = 1'b0;
-        report = {report, $sformatf(" ID %h SCRATCH %h (expected %h) CONTROL %h unmapped %h", op_rdata[16], op_rdata[17],
-                                    scratch_expected, op_rdata[18], op_rdata[19])};
+        report = {report, $sformatf(" ID %h SCRATCH %h (expected %h) CONTROL %h unmapped %h %h", op_rdata[16],
+                                    op_rdata[17], scratch_expected, op_rdata[18], op_rdata[19], op_rdata[24])};
       end
       ahb_unlock();
       if (!matched && clk_edges > deadline) begin
@@ -784,6 +847,7 @@
     for (int k = 0; k < COUNTERS; k++) begin
       set_references(k, clear_quiet, 1'b1);
     end
+    model.clear_peaks();
     clear_pending = 1'b0;
   endtask
 
@@ -841,6 +905,9 @@
     wait_sent();
     wait_beats();
     repeat (8) @(posedge clk);
+    if (!clear_pending && !counters_unknown) begin
+      model.mark_idle();
+    end
   endtask
 
   task automatic sweep(input bit every_row);
@@ -861,6 +928,7 @@
 
   task automatic core_reset_begin();
     rst_n = 1'b0;
+    reset_epoch++;
     if (trace) begin
       $display("trace core reset edge %0d", clk_edges);
     end
@@ -894,6 +962,7 @@
   task automatic bus_reset_begin();
     ahb_lock();
     hresetn = 1'b0;
+    reset_epoch++;
     settled_time = -1.0;
     drive_address(1'b1, 2'b10, 1'b1, ADDRESS_SCRATCH);
     ahb_wdata = random32();
@@ -901,6 +970,7 @@
     if (clear_pending) begin
       counters_unknown = 1'b1;
       clear_pending = 1'b0;
+      model.clear_peaks_unknown();
     end
   endtask
 
@@ -1600,7 +1670,142 @@
     check_registers("clamp counter after a clear");
   endtask
 
+  // Step k of a slice's ramp splits lanes 2p and 2p + 1 of one group (p = k mod 4), so four steps fill a group and
+  // every op of a ramp adds two to the slice's count. The pixels must be uniform beforehand.
+  function automatic logic [63:0] peak_split(input bit tile, input int slice, input int step);
+    int x;
+    x = 32 * ((step / 4) % 2) + 8 * slice + 2 * (step % 4);
+    return stencil_span(tile, step / 8, x, x + 1, random_range(1, 15), partial_mask(), partial_mask());
+  endfunction
+
+  function automatic logic [63:0] peak_cover(input bit tile, input int slice, input int group);
+    int x;
+    x = 32 * (group % 2) + 8 * slice;
+    return cover_span(tile, group / 2, x, x + 7, random_bit(), 8'hFF, 8'hFF);
+  endfunction
+
+  task automatic peak_ramp(input bit tile, input int slice, input int first_step, input int steps);
+    for (int step = first_step; step < first_step + steps; step++) begin
+      send(peak_split(tile, slice, step));
+    end
+  endtask
+
+  task automatic peak_fall(input bit tile, input int slice, input int first_group, input int groups);
+    for (int group = first_group; group < first_group + groups; group++) begin
+      send(peak_cover(tile, slice, group));
+    end
+  endtask
+
+  // SPLIT_HELD[s] then SPLIT_PEAK[s] for every slice, in back-to-back transfers, until stopped
+  bit peak_reader_run = 1'b0;
+  bit peak_reader_done = 1'b1;
+
+  task automatic peak_reader_start();
+    peak_reader_run = 1'b1;
+    peak_reader_done = 1'b0;
+    fork
+      begin
+        while (peak_reader_run) begin
+          bit comparable;
+          int epoch;
+          ahb_lock();
+          comparable = pair_comparable();
+          epoch = reset_epoch;
+          for (int s = 0; s < 4; s++) begin
+            op_write[2 * s] = 1'b0;
+            op_address[2 * s] = 12'(ADDRESS_HELD + 4 * s);
+            op_write[2 * s + 1] = 1'b0;
+            op_address[2 * s + 1] = 12'(ADDRESS_PEAK + 4 * s);
+          end
+          ahb_run(8);
+          for (int s = 0; s < 4; s++) begin
+            check_read(op_address[2 * s], op_rdata[2 * s], "peak reader");
+            check_read(op_address[2 * s + 1], op_rdata[2 * s + 1], "peak reader");
+            check_peak_pair(s, op_rdata[2 * s], op_rdata[2 * s + 1], comparable, epoch, "peak reader");
+          end
+          ahb_unlock();
+        end
+        peak_reader_done = 1'b1;
+      end
+    join_none
+  endtask
+
+  task automatic peak_reader_stop();
+    peak_reader_run = 1'b0;
+    while (!peak_reader_done) begin
+      @(posedge hclk);
+    end
+  endtask
+
+  // Each ramp runs one op a cycle into one slice, so its count rises at every edge and the pairs of reads beside it
+  // see snapshots taken at the edge of a new peak. Covers and merges then bring the counts down below the peaks.
+  task automatic directed_peaks();
+    logic [63:0] word;
+    peak_reader_start();
+    for (int slice = 0; slice < 4; slice++) begin
+      peak_ramp(1'b0, slice, 0, 100 + 30 * slice);
+      wait_sent();
+    end
+    for (int slice = 0; slice < 4; slice++) begin
+      peak_fall(1'b0, slice, 0, 10 + 5 * slice);
+    end
+    drain();
+    for (int slice = 0; slice < 4; slice++) begin
+      if (model.held[slice] != 120 + 20 * slice || model.peak_low[slice] != 200 + 60 * slice) begin
+        fail($sformatf("peak ramp of slice %0d left %0d held and a peak of %0d", slice, model.held[slice],
+                       model.peak_low[slice]));
+      end
+    end
+    peak_reader_stop();
+    check_registers("peaks after ramps and covers");
+
+    // spikes of one edge: the cover of a group right behind the ops that split it
+    clear_counters("peaks before spikes");
+    check_registers("peaks after a quiet clear");
+    for (int slice = 0; slice < 4; slice++) begin
+      peak_ramp(1'b1, slice, 0, slice + 1);
+      peak_fall(1'b1, slice, 0, 1);
+      wait_sent();
+    end
+    drain();
+    check_registers("peaks of one edge");
+
+    // merges by stencil, alone and in an op that splits its other pixel
+    peak_reader_start();
+    for (int slice = 0; slice < 4; slice++) begin
+      for (int group = 12 + 5 * slice; group < 20 + 5 * slice; group++) begin
+        for (int pair = 0; pair < 4; pair++) begin
+          int x;
+          x = 32 * (group % 2) + 8 * slice + 2 * pair;
+          if (pair % 2 == 0) begin
+            word = merge_span(1'b0, group / 2, x);
+            if (word == 0) begin
+              fail("peak case found no pixel to merge");
+            end
+            send(word);
+          end
+          word = merge_span(1'b0, group / 2, x + 1);
+          if (word == 0) begin
+            fail("peak case found no pixel to merge");
+          end
+          if (pair % 2 == 0) begin
+            word[55:50] = 6'(x);
+            word[37:30] = partial_mask();
+          end
+          send(word);
+        end
+      end
+    end
+    drain();
+    peak_reader_stop();
+    check_registers("peaks through merges");
+    sweep(1'b0);
+    drain();
+    check_registers("peaks end");
+  endtask
+
   task automatic test_directed();
+    directed_peaks();
     directed_masks();
     directed_history();
     directed_banks();
@@ -2056,6 +2261,67 @@
     pool_dry_saturation();
   endtask
 
+  // ID and SPLIT_PEAK in the first transfers after a reset ends
+  task automatic first_reads_after_reset(input string where);
+    ahb_lock();
+    op_write[0] = 1'b0;
+    op_address[0] = ADDRESS_ID;
+    for (int s = 0; s < 4; s++) begin
+      op_write[1 + s] = 1'b0;
+      op_address[1 + s] = 12'(ADDRESS_PEAK + 4 * s);
+    end
+    ahb_run(5);
+    if (op_rdata[0] != ID_VALUE) begin
+      fail($sformatf("%s: ID read %h in the first cycle", where, op_rdata[0]));
+    end
+    for (int s = 0; s < 4; s++) begin
+      check_read(op_address[1 + s], op_rdata[1 + s], where);
+    end
+    ahb_unlock();
+  endtask
+
+  // Each reset alone and both together, in mid-traffic, after peaks that stand above all that the traffic after the
+  // reset can reach. A core reset clears them and hresetn leaves them.
+  task automatic resets_peaks();
+    for (int kind = 0; kind < 3; kind++) begin
+      string where;
+      where = (kind == 0) ? "rst_n alone" : (kind == 1) ? "hresetn alone" : "both resets";
+      for (int slice = 0; slice < 4; slice++) begin
+        peak_ramp(1'b0, slice, 0, 60 + 10 * slice);
+        peak_fall(1'b0, slice, 0, 15 + 2 * slice);
+      end
+      drain();
+      check_registers({"peaks before ", where});
+      span_gap_percent = 0;
+      for (int step = 0; step < 40; step++) begin
+        for (int slice = 0; slice < 4; slice++) begin
+          send(peak_split(1'b1, slice, step));
+        end
+      end
+      repeat (random_range(20, 60)) @(posedge clk);
+      case (kind)
+        0: core_reset(RESET_MINIMUM_NS);
+        1: bus_reset(1, 1'b0);
+        default: begin
+          fork
+            core_reset(RESET_MINIMUM_NS);
+            bus_reset(1 + random_range(0, 3), 1'b0);
+          join
+        end
+      endcase
+      first_reads_after_reset({"peaks after ", where});
+      if (kind != 1) begin
+        wait_core_ready({"peaks after ", where});
+      end
+      wait_sent();
+      drain();
+      check_registers({"peaks after ", where});
+      sweep(1'b0);
+      drain();
+      check_registers({"peaks after ", where, ", swept"});
+    end
+  endtask
+
   // resets in mid-traffic, alone and together
   task automatic test_resets();
     logic [31:0] data;
@@ -2165,6 +2431,7 @@
     sweep(1'b0);
     drain();
     check_registers("resets end");
+    resets_peaks();
   endtask
 
   // resets in each cycle of a clear request and of a snapshot refresh
@@ -2289,6 +2556,135 @@
     check_registers("workload end");
   endtask
 
+  // exact value range of an offset once the core is idle and no clear is open
+  function automatic void idle_range(input logic [11:0] address, output longint low, output longint high);
+    low = 0;
+    high = 0;
+    if (address == ADDRESS_ID) begin
+      low = ID_VALUE;
+      high = ID_VALUE;
+    end else if (address == ADDRESS_STATUS) begin
+      low = 3;
+      high = 3;
+    end else if (address == ADDRESS_SCRATCH) begin
+      low = scratch_expected;
+      high = scratch_expected;
+    end else if (address >= ADDRESS_HELD && address <= ADDRESS_HELD + 12'hC) begin
+      low = model.held[address[3:2]];
+      high = low;
+    end else if (address >= ADDRESS_PEAK && address <= ADDRESS_PEAK + 12'hC) begin
+      low = model.peak_low[address[3:2]];
+      high = model.peak_high[address[3:2]];
+    end else begin
+      for (int k = 0; k < COUNTERS; k++) begin
+        if (counter_address(k) == address) begin
+          low = counter_value(k, cumulative(k) - reference_high[k]);
+          high = counter_value(k, cumulative(k) - reference_low[k]);
+        end
+      end
+    end
+  endfunction
+
+  // Slice s holds 5 + 2s split pixels under a peak of 17 + 4s, so the eight values of SPLIT_HELD and SPLIT_PEAK all
+  // differ and a read from a wrong offset or slice is seen.
+  task automatic registers_distinct_peaks();
+    for (int slice = 0; slice < 4; slice++) begin
+      send(stencil_span(1'b1, 20, 8 * slice + 7, 8 * slice + 7, 3, 8'h0F, 8'h0F));
+      peak_ramp(1'b1, slice, 0, 2 + slice);
+    end
+    drain();
+    clear_counters("distinct peaks");
+    for (int slice = 0; slice < 4; slice++) begin
+      peak_ramp(1'b1, slice, 16, 6 + slice);
+      peak_fall(1'b1, slice, 4, (9 + slice) / 4);
+    end
+    drain();
+    for (int slice = 0; slice < 4; slice++) begin
+      if (model.held[slice] != 5 + 2 * slice || model.peak_low[slice] != 17 + 4 * slice) begin
+        fail($sformatf("slice %0d holds %0d split pixels under a peak of %0d", slice, model.held[slice],
+                       model.peak_low[slice]));
+      end
+    end
+    check_registers("distinct peaks");
+  endtask
+
+  // every word offset read once, in groups of 16 back-to-back transfers
+  task automatic registers_map_sweep();
+    for (int base = 0; base < 1024; base += 16) begin
+      ahb_lock();
+      for (int i = 0; i < 16; i++) begin
+        op_write[i] = 1'b0;
+        op_address[i] = 12'(4 * (base + i));
+      end
+      ahb_run(16);
+      for (int i = 0; i < 16; i++) begin
+        longint low;
+        longint high;
+        idle_range(op_address[i], low, high);
+        if (longint'(op_rdata[i]) < low || longint'(op_rdata[i]) > high) begin
+          fail($sformatf("offset %h read %h, expected %0h to %0h", op_address[i], op_rdata[i], low, high));
+        end
+      end
+      ahb_unlock();
+    end
+  endtask
+
+  // A clear meets a ramp of one slice and the covers behind it, at a later point in each trial. In even trials the
+  // peak starts from a clear, so every edge of the ramp brings a new peak. In odd trials an older and higher peak
+  // stands, which the clear must remove.
+  task automatic registers_clear_during_ramp();
+    for (int trial = 0; trial < 24; trial++) begin
+      int slice;
+      int steps;
+      slice = trial % 4;
+      if (trial % 2 == 0) begin
+        clear_counters("before a clear during a ramp");
+        steps = 48;
+      end else begin
+        peak_ramp(1'b0, slice, 0, 60);
+        peak_fall(1'b0, slice, 0, 15);
+        drain();
+        steps = 40;
+      end
+      peak_ramp(1'b1, slice, 0, steps);
+      peak_fall(1'b1, slice, 0, steps / 4);
+      repeat (5 * (trial / 2)) @(posedge clk);
+      clear_request(1'b0);
+      clear_wait("clear during a ramp");
+      drain();
+      if (model.peak_high[slice] > 2 * steps) begin
+        fail($sformatf("clear during a ramp: the bound %0d stands above the ramp", model.peak_high[slice]));
+      end
+      check_registers("clear during a ramp");
+    end
+  endtask
+
+  // ID, SPLIT_PEAK and the other offsets of the map, writes to read-only ones and clears that meet a ramp
+  task automatic registers_peaks();
+    logic [31:0] data;
+    ahb_foreign_percent = 0;
+    registers_distinct_peaks();
+    for (int k = 0; k < 24; k++) begin
+      bus_write(12'(4 * k), 32'hFFFF_FFFE);
+      if (12'(4 * k) == ADDRESS_SCRATCH) begin
+        scratch_expected = 32'hFFFF_FFFE;
+      end
+    end
+    bus_write(12'h060, 32'hFFFF_FFFF);
+    bus_write(12'hFFC, 32'hFFFF_FFFF);
+    check_registers("after writes to every read-only offset");
+    registers_map_sweep();
+    ahb_foreign_percent = 40;
+    registers_map_sweep();
+    ahb_foreign_percent = 0;
+    sweep(1'b0);
+    drain();
+    registers_clear_during_ramp();
+    sweep(1'b0);
+    drain();
+    check_registers("peaks and map end");
+  endtask
+
   // register map, clear_counters under traffic and bus wait states
   task automatic test_registers();
     logic [31:0] data;
@@ -2345,6 +2741,7 @@
     sweep(1'b0);
     drain();
     check_registers("registers end");
+    registers_peaks();
   endtask
 
   // replay of the reference model's vector files
@@ -2368,6 +2765,18 @@
     $fclose(file);
   endtask
 
+  // The vectors stand beside the bench's own sources, so a patched copy of the bench reads its own vectors.
+  function automatic string cases_folder();
+    string source;
+    source = `__FILE__;
+    for (int i = source.len() - 3; i >= 0; i--) begin
+      if (source.substr(i, i + 2) == "tb/") begin
+        return {source.substr(0, i - 1), "tests/cases/"};
+      end
+    end
+    return "tests/cases/";
+  endfunction
+
   task automatic replay_case(input string name);
     logic [255:0] spans [$];
     logic [255:0] reference [$];
@@ -2376,10 +2785,14 @@
     string       counter;
     longint      value;
     logic [31:0] data;
-    read_hex({"tests/cases/", name, ".spans.hex"}, spans);
-    read_hex({"tests/cases/", name, ".beats.hex"}, reference);
+    string       folder;
+    int          revision_lines;
+    folder = cases_folder();
+    revision_lines = 0;
+    read_hex({folder, name, ".spans.hex"}, spans);
+    read_hex({folder, name, ".beats.hex"}, reference);
     if (spans.size() == 0) begin
-      fail($sformatf("no spans in tests/cases/%s.spans.hex", name));
+      fail($sformatf("no spans in %s%s.spans.hex", folder, name));
     end
     core_reset(RESET_MINIMUM_NS);
     model.recorded.delete();
@@ -2405,9 +2818,9 @@
     end
 
     // counters of the file against the bench model
-    file = $fopen({"tests/cases/", name, ".counters.txt"}, "r");
+    file = $fopen({folder, name, ".counters.txt"}, "r");
     if (file == 0) begin
-      fail($sformatf("cannot read tests/cases/%s.counters.txt", name));
+      fail($sformatf("cannot read %s%s.counters.txt", folder, name));
     end
     while ($fscanf(file, "%s %d", counter, value) == 2) begin
       longint expected;
@@ -2424,19 +2837,30 @@
         if (counter == $sformatf("split_held_%0d", s)) begin
           expected = model.held[s];
         end
+        if (counter == $sformatf("split_peak_%0d", s)) begin
+          expected = model.peak_low[s];
+          revision_lines++;
+        end
+      end
+      if (counter == "id") begin
+        expected = ID_VALUE;
+        revision_lines++;
       end
       if (expected != value) begin
         fail($sformatf("%s: %s is %0d in the file, %0d in the bench model", name, counter, value, expected));
       end
     end
     $fclose(file);
+    if (revision_lines != 5) begin
+      fail($sformatf("%s: the counter file has %0d of the 5 lines of the peaks and the ID", name, revision_lines));
+    end
     check_registers({"vector case ", name});
     $display("replayed %s: %0d spans, %0d beats", name, spans.size(), reference.size());
   endtask
 
   task automatic test_vectors();
     string names [$];
-    names = '{"directed", "random_1", "random_2", "random_3", "pool_fill"};
+    names = '{"directed", "random_1", "random_2", "random_3", "pool_fill", "peaks"};
     foreach (names[i]) begin
       replay_case(names[i]);
     end
@@ -2503,6 +2927,7 @@
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     $display("%0d spans, %0d coverage beats, %0d clk cycles", model.accepted, beats_taken, clk_edges);
+    $display("%0d pairs of SPLIT_HELD and SPLIT_PEAK compared", peak_pairs);
     $display("BENCH PASS");
     $finish;
   end
--- a/tb/wcb_tb_pkg.sv
+++ b/tb/wcb_tb_pkg.sv
@@ -3,6 +3,7 @@
   localparam int CAPACITY = 1008;
   localparam int PIXELS = 8192;
   localparam int ROWS = 128;
+  localparam logic [31:0] ID_VALUE = 32'h5743_4202;
 
   // span word builders
   function automatic logic [63:0] stencil_span(input bit tile, input int y, input int first_x, input int last_x,
@@ -57,6 +58,9 @@
     logic        split [PIXELS];
     logic [39:0] samples [PIXELS];
     int          held [4];
+    int          peak_low [4];
+    int          peak_high [4];
+    int          recent_high [4];
     longint      accepted;
     longint      dropped;
     longint      clamped [4];
@@ -87,6 +91,9 @@
       end
       for (int s = 0; s < 4; s++) begin
         held[s] = 0;
+        peak_low[s] = 0;
+        peak_high[s] = 0;
+        recent_high[s] = 0;
       end
       for (int r = 0; r < ROWS; r++) begin
         touched[r] = 1'b0;
@@ -94,6 +101,44 @@
       beats.delete();
     endfunction
 
+    // split-pixel peaks
+    // A two-pass stencil op counts its admissions at its first pass and a merge in a later pass, so the slice's
+    // count can stand above the in-order count for an edge. peak_high allows for that, peak_low does not.
+    function void note_op(input int slice, input int ceiling);
+      if (held[slice] > peak_low[slice]) begin
+        peak_low[slice] = held[slice];
+      end
+      if (ceiling > peak_high[slice]) begin
+        peak_high[slice] = ceiling;
+      end
+      if (ceiling > recent_high[slice]) begin
+        recent_high[slice] = ceiling;
+      end
+    endfunction
+
+    // every slice idle, so the block's counts equal the model's
+    function void mark_idle();
+      for (int s = 0; s < 4; s++) begin
+        recent_high[s] = held[s];
+      end
+    endfunction
+
+    // A clear took effect at some edge since the last idle mark. The peak then holds at least every count that
+    // the block reaches after now, and at most the highest count since that mark.
+    function void clear_peaks();
+      for (int s = 0; s < 4; s++) begin
+        peak_low[s] = held[s];
+        peak_high[s] = recent_high[s];
+      end
+    endfunction
+
+    // a clear that may or may not take effect, at an edge that is not known
+    function void clear_peaks_unknown();
+      for (int s = 0; s < 4; s++) begin
+        peak_low[s] = 0;
+      end
+    endfunction
+
     static function int pixel_index(input bit tile, input int y, input int x);
       return int'(tile) * 4096 + y * 64 + x;
     endfunction
@@ -254,6 +299,7 @@
             end
           end
           held[s] = held[s] + admitted - released;
+          note_op(s, held[s] + released);
         end
       end
     endfunction
