=================
wcb_top interface
=================

``wcb_top`` takes spans from the edge walker, sends coverage beats to the blender, passes the texture return bus
from its west edge to its east edge and answers an AHB-Lite bus. The span, coverage and texture ports work on
``clk`` and the AHB-Lite slave on ``hclk``. The two clocks are asynchronous. The specification defines the function,
the latencies and the resets that this manual refers to.

The manual covers releases 1.1, 1.2 and 1.3. Release 1.2 (ECO 1) adds the split-pixel peak registers and a new
ID value, and its ports and their timing are those of release 1.1. Release 1.3 builds ECO 1 again, with the peaks
taken from registers that copy each slice's split count at every edge, and every register reads as in release 1.2,
cycle for cycle, with the same ID value.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 8 8 44

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 8 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low, asserted asynchronously, released through three stages of ``wcb_reset_sync``
   * - ``hclk``
     - in
     - 1
     -
     - north
     - AHB clock, 20 ns
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - north
     - AHB reset, active low, released synchronously to ``hclk`` by the system
   * - ``span_valid``
     - in
     - 1
     - ``clk``
     - north
     - a span word is offered
   * - ``span_ready``
     - out
     - 1
     - ``clk``
     - north
     - the block can take a span at this edge, driven from a register
   * - ``span_data[63:0]``
     - in
     - 64
     - ``clk``
     - north
     - span word
   * - ``cov_valid``
     - out
     - 1
     - ``clk``
     - south
     - a coverage beat is offered
   * - ``cov_ready``
     - in
     - 1
     - ``clk``
     - south
     - the blender can take the beat at this edge
   * - ``cov_data[255:0]``
     - out
     - 256
     - ``clk``
     - south
     - coverage beat
   * - ``tex_in_valid``
     - in
     - 1
     - ``clk``
     - west
     - texture return valid
   * - ``tex_in_data[143:0]``
     - in
     - 144
     - ``clk``
     - west
     - texture return data
   * - ``tex_out_valid``
     - out
     - 1
     - ``clk``
     - east
     - ``tex_in_valid`` of two edges earlier
   * - ``tex_out_data[143:0]``
     - out
     - 144
     - ``clk``
     - east
     - ``tex_in_data`` of two edges earlier
   * - ``ahb_sel``
     - in
     - 1
     - ``hclk``
     - north
     - HSEL
   * - ``ahb_addr[11:0]``
     - in
     - 12
     - ``hclk``
     - north
     - HADDR, byte address
   * - ``ahb_trans[1:0]``
     - in
     - 2
     - ``hclk``
     - north
     - HTRANS
   * - ``ahb_write``
     - in
     - 1
     - ``hclk``
     - north
     - HWRITE
   * - ``ahb_size[2:0]``
     - in
     - 3
     - ``hclk``
     - north
     - HSIZE, ignored
   * - ``ahb_burst[2:0]``
     - in
     - 3
     - ``hclk``
     - north
     - HBURST, ignored
   * - ``ahb_prot[3:0]``
     - in
     - 4
     - ``hclk``
     - north
     - HPROT, ignored
   * - ``ahb_wdata[31:0]``
     - in
     - 32
     - ``hclk``
     - north
     - HWDATA
   * - ``ahb_ready``
     - in
     - 1
     - ``hclk``
     - north
     - HREADY of the bus
   * - ``ahb_readyout``
     - out
     - 1
     - ``hclk``
     - north
     - HREADYOUT, always 1
   * - ``ahb_resp``
     - out
     - 1
     - ``hclk``
     - north
     - HRESP, always 0 (OKAY)
   * - ``ahb_rdata[31:0]``
     - out
     - 32
     - ``hclk``
     - north
     - HRDATA
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan enable, 1 in ``shift``
   * - ``scan_mode``
     - in
     - 1
     -
     - north
     - scan mode, 1 in ``shift``
   * - ``scan_in[5:0]``
     - in
     - 6
     - chain
     - north
     - chain inputs, chains 0 to 4 on ``clk`` and chain 5 on ``hclk``
   * - ``scan_out[5:0]``
     - out
     - 6
     - chain
     - north
     - chain outputs, tied low in the RTL until stitching

Port timing
-----------

Input and output delays count from the mean clock arrival at the port registers. All ports are driven by an
``sg13g2_buf_4`` and loaded with 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 20

   * - Ports
     - Mode
     - Input delay
     - Output delay
   * - ``span_*``
     - ``func``
     - 3.2 ns
     - 3.2 ns
   * - ``cov_*``
     - ``func``
     - 3.6 ns
     - 3.6 ns
   * - ``tex_*``
     - ``func``
     - 4.0 ns
     - 4.0 ns
   * - ``ahb_*``
     - ``func``
     - 10 ns on ``hclk``
     - 10 ns on ``hclk``
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - ``func``
     - 4.0 ns on ``clk``
     - 4.0 ns on ``clk``
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``func``
     - 10 ns on ``hclk``
     - 10 ns on ``hclk``
   * - ``hresetn``
     - ``func``
     - 10 ns on ``hclk``
     -
   * - ``rst_n``
     - ``func``, ``shift``
     - 0 ns on ``clk``, at most 8 ns to every flop (missed, integration notes, section Resets), no hold check
     -
   * - all other ports
     - ``shift``
     - 10 ns
     - 10 ns

Span input
==========

A span is transferred at a rising edge of ``clk`` where ``span_valid`` and ``span_ready`` are both 1, and
``span_data`` is taken at that edge. The edge walker may raise or lower ``span_valid`` and change ``span_data`` at any
time, and only the word at a transfer edge is taken. ``span_ready`` comes from a register. It is 0 while the core is
in reset and until all slices have cleared their index maps (the specification's section Resets gives the edges at
which it rises), and it falls whenever the queue has no room for two more spans. Each transferred span is counted in
SPANS_ACCEPTED, and spans are applied in transfer order.

Coverage output
===============

A beat is transferred at a rising edge of ``clk`` where ``cov_valid`` and ``cov_ready`` are both 1. While
``cov_valid`` is 1 and ``cov_ready`` is 0, ``cov_valid`` and ``cov_data`` hold their values. ``cov_valid`` falls
only after a transfer or at the core reset. ``cov_data`` is defined only while ``cov_valid`` is 1. The blender may
hold ``cov_ready`` low for any time, and no beat or span is lost. Beats leave in span order, and the beats of one
cover span in ascending x. Each transferred beat is counted in BEATS_SENT.

Without contention (``cov_ready`` high, the block's queues empty, and no group of the span's first quad holding more
than one split pixel of the cover's range in one fragment bank), the first beat of a cover span is sampled with
``cov_valid`` high at the 12th rising edge of ``clk`` after the edge that transferred the span. Each further split
pixel in one bank of such a group delays the beat by one cycle (specification, section Passes and bank choice).

Texture pass-through
====================

The texture return bus has no handshake and can't be refused. At each rising edge of ``clk``, ``tex_out_valid``
and ``tex_out_data`` take the values that ``tex_in_valid`` and ``tex_in_data`` had two edges earlier. Both resets
leave it running. Bit i of ``tex_in_data`` and bit i of ``tex_out_data`` stand at the same height on the west and
east edges.

AHB-Lite slave
==============

A transfer is taken at a rising edge of ``hclk`` where ``ahb_sel`` is 1, ``ahb_trans`` is NONSEQ or SEQ
(``ahb_trans[1]`` = 1) and ``ahb_ready`` is 1, while ``hresetn`` is 1. IDLE and BUSY transfers change nothing. The
slave inserts no wait states and returns no error, so ``ahb_readyout`` is 1 and ``ahb_resp`` is OKAY in all cycles,
during ``hresetn`` too.

``ahb_addr[11:2]`` selects the register, and ``ahb_addr[1:0]``, ``ahb_size``, ``ahb_burst`` and ``ahb_prot`` are
ignored. A write takes ``ahb_wdata`` in the data phase and writes all 32 bits at the edge that ends the data phase
(where ``ahb_ready`` is 1). A read returns the register in ``ahb_rdata`` during its data phase, and ``ahb_rdata`` is 0
outside a read's data phase. A read whose address phase coincides with the data phase of a write to the same
register returns the written value.

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 11 17 8 7 15 42

   * - Offset
     - Name
     - Release
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - 1.1, 1.2, 1.3
     - RO
     - 32'h5743_4201 in 1.1, 32'h5743_4202 in 1.2 and 1.3
     - block identifier, [7:0] revision
   * - 0x004
     - STATUS
     - 1.1, 1.2, 1.3
     - RO
     - 0
     - [0] core_ready, [1] snapshot_valid, [31:2] zero
   * - 0x008
     - CONTROL
     - 1.1, 1.2, 1.3
     - RW
     - 0
     - [0] clear_counters, [31:1] zero
   * - 0x00C
     - SCRATCH
     - 1.1, 1.2, 1.3
     - RW
     - 0
     - 32 bits, no function in the block
   * - 0x010
     - SPANS_ACCEPTED
     - 1.1, 1.2, 1.3
     - RO
     - 0
     - 32-bit wrapping count of spans transferred on the span port, dropped spans included
   * - 0x014
     - SPANS_DROPPED
     - 1.1, 1.2, 1.3
     - RO
     - 0
     - [15:0] saturating count of malformed spans, [31:16] zero
   * - 0x018
     - BEATS_SENT
     - 1.1, 1.2, 1.3
     - RO
     - 0
     - 32-bit wrapping count of beats transferred on the coverage port
   * - 0x020 + 4s
     - CLAMP_COUNT[s]
     - 1.1, 1.2, 1.3
     - RO
     - 0
     - [15:0] saturating clamp count of slice s, [31:16] zero
   * - 0x030 + 4s
     - DRY_COUNT[s]
     - 1.1, 1.2, 1.3
     - RO
     - 0
     - [15:0] saturating pool-dry count of slice s, [31:16] zero
   * - 0x040 + 4s
     - SPLIT_HELD[s]
     - 1.1, 1.2, 1.3
     - RO
     - 0
     - [10:0] split pixels held by slice s, [31:11] zero
   * - 0x050 + 4s
     - SPLIT_PEAK[s]
     - 1.2, 1.3
     - RO
     - 0
     - [10:0] highest split pixels held by slice s since the core reset or the last clear, [31:11] zero

A register exists in the releases that its row names, and every register of release 1.1 also exists in releases
1.2 and 1.3. Offsets that the table does not map in the part's release read 0, so 0x050 to 0x05C read 0 in release 1.1.
Writes to RO or unmapped offsets are ignored. ID, STATUS, CONTROL and SCRATCH are ``hclk`` registers, reset by
``hresetn``. The registers from 0x010 to 0x05C are core-side registers.

STATUS.core_ready is 1 while the core reset is released and all four slices have cleared their index maps. It
crosses to ``hclk`` through a two-flop synchroniser, so it follows the core within 3 ``hclk`` cycles, and it may read 0
in the first 2 ``hclk`` cycles after ``hresetn`` ends. STATUS.snapshot_valid is 0 during ``hresetn`` and falls one
``hclk`` cycle after core_ready does. It rises when the next snapshot arrives, within 20 ``hclk`` cycles after
core_ready reads 1.

Core-side registers are a snapshot that the ``clk`` domain refreshes continuously over a request and acknowledge
handshake that holds its data. A read does not wait for it. All values of one snapshot were taken at the same ``clk``
edge. A counter event reaches the core-side registers within 20 ``hclk`` cycles (400 ns) while both clocks run at
their ``func`` periods. After ``hresetn`` the first snapshot can hold values from before the reset, so the 400 ns
bound counts from the end of ``hresetn``. While STATUS.core_ready or STATUS.snapshot_valid reads 0, all core-side
registers read 0.

The split count of a ``clk`` edge is the value that SPLIT_HELD[s] holds in a snapshot taken at that edge.
SPLIT_PEAK[s] of a snapshot taken at edge j is the highest split count of slice s over the edges from the core
reset, or from the last clear edge before j, up to edge j, with the clear edge and edge j included. SPLIT_PEAK[s] is
therefore never below SPLIT_HELD[s] of the same snapshot. Note that the split count is taken at every edge, not
after whole ops: a slice counts a stencil op's new split pixels at the op's first pass and its merges at a later
one, so while such ops overlap the count, and with it the peak, can stand above the count after any whole op by at
most the new split pixels of the op whose passes are running.

Writing 1 to CONTROL.clear_counters requests a clear of SPANS_ACCEPTED, SPANS_DROPPED, BEATS_SENT, CLAMP_COUNT and
DRY_COUNT. SPLIT_HELD is a state and is not cleared. The clear takes effect at one ``clk`` edge, and the bit reads 1
from the write until the clear has been done and a snapshot taken after it has arrived. This takes at most 60 ``hclk``
cycles (1.2 us) from the write, or from the release of ``rst_n`` for a clear written during the core reset. Writing 0
changes nothing. Counters are cleared by ``rst_n`` and by a clear request, not by ``hresetn``.

In releases 1.2 and 1.3 the clear also restarts SPLIT_PEAK. At the clear edge each peak takes the split count of
that edge, never 0, so a peak never reads below the pixels still split. The snapshot that reports the clear done already holds
the restarted peaks. ``rst_n`` sets every peak to 0, and ``hresetn`` does not change them. After ``hresetn`` they
read 0 with the rest of the core side until STATUS.snapshot_valid rises again. A read whose address phase falls in
the first ``hclk`` cycle after either reset ends returns 0 from SPLIT_PEAK and the part's value from ID.

Requests that meet
==================

Wherever two requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - stencil spans on one group back to back
     - Each update sees all earlier ones, as if the spans ran one at a time in transfer order. The block does not
       stall for the shared group.
   * - a span that splits a pixel, one that merges it and one that splits it again, inside the forwarding window
     - The counts are those of running the spans one at a time. A fragment freed by the merge is not given to
       another pixel while an older write to it can still be forwarded.
   * - a merge that frees a fragment, then a split in another op, with the pool full
     - The merge reduces the split count after its own op, so the split of the next op is admitted. The outcome does
       not depend on stalls, passes or banks.
   * - one op that merges a lane and would split another lane, with the pool full
     - The would-split lane is refused and stays uniform at its majority count, and DRY_COUNT of the slice
       increments, because the merge counts only after the op.
   * - several would-split lanes of one op with room for fewer
     - Lanes are admitted in ascending lane order until the count reaches C = 1008, and the rest are refused.
   * - cover and stencil on one group
     - A cover sees all stencils transferred before it and clears the group's pixels in its range. A stencil
       transferred after it starts from uniform 0 in those pixels.
   * - spans of both tiles interleaved
     - The tiles share no pixel, so interleaving changes no count. Beats leave in span order, whichever tile they
       belong to.
   * - two quads of one span
     - Both quads run in ascending x, and a cover span gives its beats in that order.
   * - CONTROL.clear_counters against a counter increment in the same ``clk`` cycle
     - The clear is one ``clk`` edge c, and at that edge it wins over an increment, which is lost. Increments after
       it count. SPANS_ACCEPTED and BEATS_SENT count a transfer one edge after it, and CLAMP_COUNT and DRY_COUNT an
       event of a slice's P4 cycle one edge after that cycle, so transfers and events up to the edge before c are
       cleared and those from edge c on are counted. SPANS_DROPPED counts a span at the edge where the distributor
       passes over it, so a drop at edge c is lost.
   * - CONTROL.clear_counters against a new high of a slice's split count in the same ``clk`` cycle (releases 1.2 and 1.3)
     - The peak restarts at the split count of the clear edge c, so a new high at edge c is the restarted peak. A
       new high at edge c + 1 is compared with it as at any later edge, and no high from edge c on is lost. The
       counts of the edges before c are dropped. A snapshot taken at edge c still holds the old peak, as it holds
       the counters from before the clear, and every later snapshot holds the restarted one.
   * - a second write of 1 to CONTROL.clear_counters while a clear is pending
     - The writes merge into one clear, which may take effect before the second write. The bit reads 0 once that
       clear is done.
   * - an AHB write followed by a read of the same register
     - The read returns the written value.
   * - a write to a read-only or unmapped offset
     - Ignored. The register does not change.
   * - AHB reads while the core is in reset
     - From 3 ``hclk`` cycles after ``rst_n`` is asserted, STATUS reads core_ready = 0 and snapshot_valid = 0 and
       all core-side registers read 0. ID, CONTROL and SCRATCH read as usual. No access waits, and all responses
       are OKAY.
   * - a clear request written while the core is in reset
     - It stays pending and completes after the core reset ends. CONTROL.clear_counters reads 1 until then.
   * - ``hresetn`` while a clear request is pending
     - The request may or may not take effect (the order is free). CONTROL reads 0 after ``hresetn``, and a request
       written in the first cycle after ``hresetn`` is carried out.
   * - ``hresetn`` alone
     - No counter is cleared and no span, beat or texture return is affected.
   * - a transfer offered during ``hresetn``
     - Not taken. ``ahb_readyout`` stays 1 and ``ahb_resp`` OKAY.
   * - a transfer in the first ``hclk`` cycle after ``hresetn`` ends
     - Taken. A write to SCRATCH followed by a read of SCRATCH returns the written value.
   * - spans offered during the core reset or before the slices are initialized
     - Not taken, because ``span_ready`` is 0.
   * - spans transferred before a core reset that have given no beat yet
     - Discarded. They give no beats, and the counters restart from 0.
   * - texture returns through a core reset or an ``hresetn``
     - Passed unchanged, none lost, each exactly 2 cycles after it entered.
   * - ``cov_ready`` low for a long time during cover traffic
     - A slice starts no cover or empty op while 10 of its results wait for the merge, ``span_ready`` falls when
       the queue is full, and no beat is lost or misaligned.
