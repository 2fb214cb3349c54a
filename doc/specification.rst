==============================
Aldeyjarfoss-WCB specification
==============================

Design
======

Aldeyjarfoss-WCB is the compressed winding-count buffer of an instrument-cluster vector GPU. It holds the
per-sample winding counts of two 64x64-pixel tiles with 8 samples per pixel. The GPU renders paths by
stencil-then-cover, so one tile can be stenciled while the other is covered. The block is built in IHP SG13G2 at
125 MHz as a top level (``wcb_top``) around four identical hardened slices (``wcb_slice``), instances
``u_slice0`` to ``u_slice3`` from west to east.

A group is 8 adjacent pixels of one row, selected by x[5:3]. A quad is the 4 groups of one half row, selected by
x[5]. Slice s owns the group with x[4:3] = s of each quad. Each slice therefore holds 2 tiles x 64 rows x 2 halves
= 256 groups, and the group address {tile, y[5:0], half} is the word address of that group in each index macro of
the slice. The pixel lanes of a group are x[2:0]. The number of lanes per slice is the parameter ``LANES``, which is
8.

Spans arrive from the edge walker as 64-bit words on a valid/ready stream. A stencil span adds a signed increment to
the masked samples of the pixels from first x to last x of one row. A cover span turns the counts of one row into
8-bit coverage masks by the non-zero or the even-odd rule, clears those pixels and sends the masks to the blender
as 256-bit beats, one beat per quad. The top queues spans, cuts them into quad ops, feeds each slice its ops and
merges the four slice results of a quad into one beat.

Each slice stores a 16-bit index entry per pixel. An entry is either uniform, with one count for all 8 samples, or
split, with a base count and a pointer to a 32-bit fragment that holds 8 unsigned 4-bit deltas. A partial sample
mask splits a uniform pixel, and a split pixel merges back to uniform when its samples agree again.

Operation
=========

Stencil spans
-------------

A stencil span adds its increment (a 5-bit two's complement value) to sample s of each pixel in its range whose
mask has bit s set. Counts are 5-bit two's complement and wrap modulo 32, as a stencil buffer does. A stencil span
with increment 0 is accepted and counted but gives no ops and changes nothing.

The mask of a pixel is:

* the first mask AND the last mask, where the pixel is both the first and the last pixel of the span,
* the first mask, where it is only the first pixel,
* the last mask, where it is only the last pixel,
* 8'hFF otherwise.

The distributor replaces an op's first or last mask by 8'hFF where the op's first or last lane is not the span's
first or last pixel, and the slice applies the same rule to its op, so a one-pixel op uses the AND of both masks.

After an update a pixel is written back as follows. If all 8 samples are equal, the pixel is uniform at
that count, and a split pixel merges and frees its fragment. Otherwise the pixel is split. Its base is the sample
value b from which all samples lie 0 to 15 above, modulo 32, and each delta is (sample - b) mod 32. Such a b is
unique when it exists. When none exists, the base is the smallest sample read as a signed 5-bit value, and each
delta (sample - base) mod 32 above 15 is clamped to 15 if it is odd and to 14 if it is even. The clamp counter of
the slice then increments once for the pixel, however many of its deltas were clamped.

The following examples fix the rule.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pixel and update
     - Samples after the update
     - Stored result
   * - uniform 15, increment +1 on mask 8'h0F
     - 16 (-16) on samples 0 to 3, 15 on samples 4 to 7
     - split, base 15, deltas 1 on samples 0 to 3, 0 on samples 4 to 7
   * - uniform 0, increment +10 twice on mask 8'h0F
     - 20 (-12) on samples 0 to 3, 0 on samples 4 to 7
     - split, base -12, deltas 0 on samples 0 to 3, 12 on samples 4 to 7
   * - uniform 0, increment -16 on mask 8'h0F
     - -16 on samples 0 to 3, 0 on samples 4 to 7
     - split, base -16, deltas 0 and 14 (16 clamped to the even 14), clamp counter +1, samples 4 to 7 read -2

Cover spans
-----------

A cover span gives coverage bit s of a pixel as its mask bit s AND the rule applied to the count of sample s. The
non-zero rule (rule bit 0) tests count != 0, and the even-odd rule (rule bit 1) tests count[0]. All pixels
in the op's lane range are then cleared to uniform 0, and their fragments are freed, whatever their masks. Pixels outside the
span's range give 0 in the beat. A cover span gives one beat for each quad that it touches, in ascending x order, and
a cover quad gives one op to every slice, an empty op where the slice holds none of its pixels. The increment field
of a cover span and the rule field of a stencil span are ignored.

Spans are applied in the order in which they are accepted. The results are those that applying the spans one at a
time in that order gives, whatever the stalls, passes and bank choices inside the block.

Pool capacity and the pool-dry rule
-----------------------------------

Each slice holds at most C = 1008 split pixels (``FRAG_CAPACITY``). The section Pool capacity and guard under Slice
derives C. Let H be the count of split pixels that the slice holds when an op starts, with all earlier ops finished.
A lane would split when it is uniform, its mask is neither 0 nor 8'hFF, and the increment is not 0. The would-split
lanes of one op are admitted in ascending lane order while H plus the lanes admitted so far is below C. A
refused lane stays uniform at its majority count, which is count + increment when more than 4 samples are masked and
the old count otherwise, and the pool-dry counter of the slice increments once per refused lane. Merges and cover
frees of an op reduce H only after that op, so they do not admit a split in the same op. The outcome therefore
depends on span order alone.

Dropped spans
-------------

A span whose last x is below its first x, or whose reserved bits [21:0] are not all zero, is dropped and counted in
SPANS_DROPPED. It is still counted in SPANS_ACCEPTED. The kind field is one bit, so no reserved kind code
exists.

Accuracy of the fill rules
--------------------------

The even-odd rule gives the exact coverage while the pool-dry counter is zero, because the clamp keeps the parity of
each delta. The non-zero rule gives the exact coverage while both the clamp and the pool-dry counters are zero and
the true winding number of each sample stays within -31 to +31.

Counters
--------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Counter
     - Width
     - Event
   * - spans accepted
     - 32, wrapping
     - a span transfer on the span port (dropped spans included)
   * - spans dropped
     - 16, saturating
     - a malformed span, counted when the distributor reaches it
   * - beats sent
     - 32, wrapping
     - a coverage transfer on the coverage port
   * - clamp, per slice
     - 16, saturating
     - a pixel update that clamped at least one delta
   * - pool-dry, per slice
     - 16, saturating
     - a lane refused by the pool-dry rule
   * - split pixels held, per slice
     - 11
     - the in-order count H after the last finished op (a state, not an event count)

The first five counters are cleared by the core reset and by a clear request (CONTROL.clear_counters). The split
count is cleared only by the core reset, which clears all index entries.

Data formats
============

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Item
     - Bits
     - Layout
   * - span word
     - 64
     - [63] kind (0 stencil, 1 cover), [62] tile, [61:56] y, [55:50] first x, [49:44] last x (inclusive),
       [43:39] increment (stencil), [38] rule (cover, 0 non-zero, 1 even-odd), [37:30] first pixel's mask,
       [29:22] last pixel's mask, [21:0] reserved (zero)
   * - index entry, uniform
     - 16
     - [15] 0, [14:5] zero, [4:0] count
   * - index entry, split
     - 16
     - [15] 1, [14:10] base, [9:0] fragment pointer {bank, address[8:0]}
   * - index word
     - 32
     - word {tile, y, half} of index macro m holds lane 2m in [15:0] and lane 2m+1 in [31:16]
   * - fragment word
     - 32
     - unsigned delta of sample s in [4s+3:4s], the sample count being base + delta modulo 32
   * - slice op
     - 38
     - kind (2), tile, y (6), half, first lane (3), last lane (3), first mask (8), last mask (8), increment (5),
       rule
   * - slice result
     - 64
     - lane l in [8l+7:8l], sample s in bit s of its byte
   * - coverage beat
     - 256
     - pixel i = x[4:0] of the quad in [8i+7:8i], sample s in bit s, so slice s fills [64s+63:64s]

Slice
=====

Memories
--------

Each slice contains four 2P 256x32 index macros behind ``wcb_sram_2p_256x32`` and two 2P 512x32 fragment banks
behind ``wcb_sram_2p_512x32``. Port A of each macro only reads and port B only writes, with a bit mask. The read data
of each macro is captured in a register at its pins on the edge after the read and held until the next read,
because the access times at the slow corner (5.25 ns for 256x32, 6.56 ns for 512x32) leave no room for logic behind
the macros. The free bitmaps of the two banks (512 flops each) stand in flops, with a precomputed next free pointer
per bank, so no pass searches them.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - P0
     - op register, index address to port A of the four index macros, credit check for cover and empty ops
   * - P1
     - index read, data captured at the end of the cycle
   * - P2
     - index forwarding from older results, fragment plan, bank choice and reservations, pass plan, fragment
       address to port A of both banks
   * - P3
     - fragment read, data captured
   * - P4
     - final forwarding, sample update, base and clamp, merge test, pool-dry decision, coverage, index write on
       port B with a bit mask per pixel, fragment writes on port B, result register loaded

The loop from the P3 capture registers through final forwarding, sample update, base rule and merge test to the
port B pins must fit one 8 ns cycle at the slow corner. It is the slice's critical path.

Forwarding
----------

An index read at the end of P0 can miss the writes of the 4 ops ahead of it, which are in P1 to P4 at that moment,
because P4 writes port B on the same edge. P4 therefore keeps the index results of the last 4 ops by group address.
This history ages by op and not by cycle, and the passes of one op update a single history entry. The two rules
matter together because passes hold later ops in P1, so an op can wait in P1 for any number of cycles while only the
same 4 ops stay ahead of it.

A fragment read at the end of P2 can miss the writes of the 2 passes ahead of it in its bank, so P4 keeps the last
2 fragment writes of each bank by pointer.

P2 can use only the results of ops that have left P4. For the ops still in P3 and P4 it uses their kind and their
reservations, and where their outcome is still open (a merge) it plans for both outcomes.

Passes and bank choice
----------------------

Each bank gives one read and one write per cycle. A split pixel that an op updates or covers needs a read in its
bank, an update that stays split needs a write, and a new split needs a write in its chosen bank. An op whose plan
needs more than one read or more than one write in a bank runs as several passes, one cycle each, and P0 and P1 wait
while they run. An op therefore takes max(1, n) cycles, where n is the largest number of split pixels (held or new)
of the op's lanes in one bank.

A new split takes the bank that holds fewer of the group's split pixels, and on a tie the bank with more free
entries. If the chosen bank has no free pointer for reservation, the other bank is used, with an extra
pass if that bank then needs one.

Reservations and frees
----------------------

P2 reserves a pointer for each lane that may split, at most one per bank per pass. P4 does not stall or
allocate. It decides the pool-dry outcome from the in-order count H, not from what P2 found free, and
returns the reservations that it did not use. A pointer freed by a merge or a cover is written back to the bitmap two
cycles after the edge that frees it, once the passes that could still forward from its old data have left P4. The
next free pointer takes it one cycle later, so a freed pointer becomes reservable again in the fourth cycle after
the edge that freed it.

Pool capacity and guard
-----------------------

A bank holds 512 fragments, 1024 for the two banks. When P2 looks for a pointer, the pointers of one bank that are
neither free nor held by a split pixel of the in-order state are counted as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Pointers held outside the in-order count, per bank
     - At most
   * - reservations of the passes in P3 and P4 that go unused (an open merge, a refused lane)
     - 2
   * - fragments freed by the passes in P3 and P4, which the in-order count has already given back
     - 2
   * - fragments freed in the last 4 cycles that still wait for the forwarding window, the bitmap write and the
       next free pointer
     - 4
   * - guard G
     - 8

Each pass frees at most one fragment per bank, because a free follows a read, and reserves at most one. With G = 8
per bank (``FRAG_GUARD``), C = 1024 - 2G = 1008. While H plus the lanes already admitted in the op is below C, at most
1007 + 16 = 1023 pointers are taken, so one of the two banks has a free pointer, and the fallback to the other bank
finds it. Without the fallback the bank choice could steer a split to a full bank while the other bank has free
pointers and the pool is far from dry.

Initialization
--------------

After the core reset is released, each slice clears its index map (all 256 groups to uniform 0 through port B) in
256 cycles, marks every fragment of both banks free, sets its credits to 12 and then raises ``stat_init_done``. It drives
``op_ready`` low until then.

Slice ports
-----------

Op ports stand on the slice's north edge and result ports on its south edge.

.. list-table::
   :header-rows: 1
   :widths: 32 8 8 52

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, released core reset from the top
   * - ``op_valid``, ``op_ready``
     - in, out
     - 1
     - op handshake, ``op_ready`` from a register with a two-entry input buffer behind it
   * - ``op_kind[1:0]``
     - in
     - 2
     - 0 stencil, 1 cover, 2 empty
   * - ``op_tile``, ``op_y[5:0]``, ``op_half``
     - in
     - 8
     - group address
   * - ``op_first_lane[2:0]``, ``op_last_lane[2:0]``
     - in
     - 6
     - lane range inside the group
   * - ``op_first_mask[7:0]``, ``op_last_mask[7:0]``
     - in
     - 16
     - edge masks, 8'hFF where the lane is not the span's first or last pixel
   * - ``op_inc[4:0]``, ``op_rule``
     - in
     - 6
     - increment (stencil), rule (cover)
   * - ``res_valid``, ``res_data[63:0]``
     - out
     - 65
     - one result per cover or empty op, zero for empty ops and lanes outside the range
   * - ``res_credit``
     - in
     - 1
     - one pulse per collector entry taken by the merge
   * - ``stat_clamp[15:0]``, ``stat_dry[15:0]``
     - out
     - 32
     - saturating clamp and pool-dry counters
   * - ``stat_held[10:0]``
     - out
     - 11
     - split pixels held (H)
   * - ``stat_init_done``
     - out
     - 1
     - index map cleared after reset
   * - ``stat_clear``
     - in
     - 1
     - one-cycle pulse that clears ``stat_clamp`` and ``stat_dry``
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1 each
     - test ports, ``scan_out`` tied low in the RTL until stitching

Top level
=========

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``wcb_span_queue``
     - span input register, 512-entry queue in two 2P 512x32 macros (low and high word), read data captured in a head
       register at the macro pins, and a bypass register joined after it for an empty queue
   * - ``wcb_distributor``
     - checks each span for the drop rule and cuts it into quad ops, one quad per cycle, with the op masks of the
       mask rule. A stencil quad goes to the slices whose group it touches. A cover quad goes to all four slices.
   * - ``wcb_feeder`` x4
     - 8-entry op queue in front of each slice (``FEEDER_DEPTH``), whose head register drives the slice's op ports
   * - ``wcb_collector`` x4
     - 12-entry result queue behind each slice (``COLLECTOR_DEPTH``), with its head bypassed when empty. It returns one
       ``res_credit`` pulse for each entry that the merge takes.
   * - ``wcb_cov_merge``
     - takes one entry from each collector head for each beat and loads the 256-bit coverage register
   * - ``wcb_tex_pipe``
     - texture pass-through, a west edge register and an east edge register, without reset
   * - ``wcb_ahb_regs``
     - AHB-Lite slave on ``hclk``, register file, counter snapshot and clear request
   * - wrappers
     - ``wcb_sram_2p_256x32``, ``wcb_sram_2p_512x32``, ``wcb_clock_gate``, ``wcb_sync``, ``wcb_reset_sync``

Flow control and credits
------------------------

``span_ready`` comes from a register. It is high while the core is out of reset, all four slices have raised
``stat_init_done`` and the queue can take two more spans. The distributor sends a quad when each feeder that the
quad needs has a free entry, so the ops of one cover quad enter the four feeders in the same cycle. A feeder sends
its head to the slice over ``op_valid`` and ``op_ready``.

Results leave a slice over ``res_valid`` alone. A slice starts a cover or empty op (moves it from P0 to P1) only
while it holds a credit, and spends one. It holds 12 credits after reset and gains one with each ``res_credit``
pulse, so its collector does not overflow. Without contention a credit is spent as the op
leaves P0 (edge 5 of the latency table), the result is registered at edge 9, the collector head is loaded at edge 10
and the merge takes it at edge 11. The collector registers the credit pulse at the edge where the merge takes the
entry, and the slice can spend the credit again one or two edges later, so the loop takes 8 to 9 cycles. The 12
entries cover this loop with at least 3 entries of room for the slices to drift apart.

The merge takes the heads of all four collectors in one cycle when each holds an entry and the coverage register
is empty or is being read. The coverage register follows the valid/ready rules of the interface manual. Each slice
delivers its results in op order and each cover quad gives one op to each slice, so the heads taken together always
belong to one quad. No deadlock can arise, because each op that a lagging slice needs for the oldest beat is
already in its own feeder.

Latency and throughput
======================

Cover latency
-------------

Without contention the blender samples a coverage beat 11 cycles after its span is accepted. Edges are counted as
rising edges of ``clk``, and the span is accepted at edge 1 (t0, ``span_valid`` and ``span_ready`` sampled high).

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Register loaded
     - Place
   * - 1
     - span input register
     - top, north strip
   * - 2
     - queue head register or bypass register
     - top, centre column
   * - 3
     - feeder head
     - top, north strip above the slice
   * - 4
     - slice P0
     - slice, north edge
   * - 5
     - index read (port A clocked)
     - slice
   * - 6
     - P1 capture
     - slice
   * - 7
     - fragment read (port A clocked)
     - slice
   * - 8
     - P3 capture
     - slice
   * - 9
     - P4 result register, port B writes
     - slice, south edge
   * - 10
     - collector head (bypass when empty)
     - top, south strip below the slice
   * - 11
     - coverage register, ``cov_valid`` rises
     - top, south centre
   * - 12
     - ``cov_valid`` sampled high (t1)
     - blender

The figure ``cover_latency_cycles`` is t1 - t0 = 11. The bound is 14, and the spare 3 cycles are kept for
stations that flat timing may call for. A station added to any path of the table adds one to the figure.

Texture latency
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - 1
     - ``tex_in_valid`` and ``tex_in_data`` sampled into the west register
   * - 2
     - east register loaded from the west register, no other register between
   * - 3
     - ``tex_out_valid`` sampled high

The figure ``texture_latency_cycles`` is 3 - 1 = 2, and it must be exactly 2.

Throughput
----------

Each slice updates one group per cycle while neither bank sees more than one split pixel of the group, which gives
32 pixel updates per cycle. Each further split pixel in one bank costs a cycle. The figure ``pixels_per_cycle`` is
the number of pixel updates over the cycles from the first span accepted to the last coverage beat, in a workload of
quad-aligned spans with at most one split pixel per bank per group. A stencil or cover quad op counts as the
updates of its pixels. Its goal is at least 31.5. Because the figure includes the pipeline's fill, N quad ops give at
most 32N / (N + 10) per cycle, which reaches 31.5 only from N = 630, so the workload holds at least 1,000 quad ops.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 8 ns
     - 40 ns
     - spans, slices, coverage, texture pass-through
   * - ``hclk``
     - 20 ns
     - 40 ns
     - AHB-Lite slave and its registers

The two clocks are asynchronous. Single control bits (the core status) cross through ``wcb_sync``. The counter
snapshot crosses from ``clk`` to ``hclk``, and the clear request crosses from ``hclk`` to ``clk``, each over a
four-phase request and acknowledge handshake that holds its data stable while the request is up. Each crossing path
is bounded by ``set_max_delay`` of 8 ns with ``-ignore_clock_latency`` and has ``set_false_path -hold``. No clock
groups are used. Setup uncertainty is 0.25 ns and hold uncertainty 50 ps, at the slow corner (1.08 V, 125 C) and,
for hold, also at the fast corner.

After a reset of either domain a handshake side starts idle, and a side raises a new request only after it has seen
the other side's acknowledge low. A clear is done only on an acknowledge that follows a request raised after the
last reset of the ``hclk`` side.

Resets
======

``rst_n`` is the core reset. It is asserted asynchronously and released to the core through ``wcb_reset_sync`` (two
``clk`` edges), and the slices receive the released core reset. ``hresetn`` is the AHB reset. It is released
synchronously to ``hclk``, as AMBA requires, so the ``hclk`` registers take it directly and can take a transfer in
the first cycle after it. The texture pass-through has no reset. No port takes a transfer while the logic behind it
is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Part
     - ``rst_n`` alone
     - ``hresetn`` alone
   * - span queue, distributor, feeders, slices, collectors, merge
     - cleared. Spans queued or in flight are discarded and give no beats. Each slice clears its index map after
       release.
     - unaffected
   * - core counters and the ``clk`` side of both handshakes
     - cleared
     - unaffected. A clear request in flight may or may not take effect (the order is free).
   * - AHB registers (SCRATCH, CONTROL), snapshot registers, ``hclk`` side of both handshakes
     - unaffected. STATUS.core_ready and STATUS.snapshot_valid fall within 3 ``hclk`` cycles.
     - cleared
   * - texture pass-through
     - keeps running
     - keeps running

.. list-table::
   :header-rows: 1
   :widths: 25 37 38

   * - Port
     - During ``rst_n`` and until all slices are initialized
     - During ``hresetn``
   * - ``span_ready``
     - 0
     - as in operation
   * - ``cov_valid``
     - 0 (``cov_data`` is defined only while ``cov_valid`` is 1)
     - as in operation
   * - ``tex_out_valid``, ``tex_out_data``
     - the inputs of two edges earlier
     - the inputs of two edges earlier
   * - ``ahb_readyout``, ``ahb_resp``
     - 1, OKAY
     - 1, OKAY
   * - ``ahb_rdata``
     - as in operation (core-side registers read 0)
     - 0, no transfer is taken
   * - ``scan_out``
     - 0 in the RTL, the last flop of each chain after stitching
     - same

``span_ready`` rises no later than 270 ``clk`` cycles after ``rst_n`` is
released (2 for the reset synchroniser, 256 for the index map, and a few for the status registers).

Minimum reset lengths
---------------------

Both clocks run at their ``func`` periods during a reset.

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - Reset
     - What it must clear
     - Minimum
   * - ``rst_n``
     - The texture pass-through has no reset and needs 2 ``clk`` edges (16 ns) so that its outputs are known when the
       reset ends. The core status crosses to ``hclk`` through a two-flop synchroniser, which needs 2 ``hclk`` edges
       and one more period for the asynchronous assertion, 3 ``hclk`` cycles (60 ns), so that STATUS.core_ready falls
       while the reset is still asserted. All ``clk`` flops with a reset are cleared at assertion.
     - 60 ns
   * - ``hresetn``
     - All ``hclk`` flops, including the ``hclk`` halves of both handshakes and the status synchronisers, are
       cleared by one ``hclk`` edge.
     - 1 ``hclk`` cycle

Modes, scan and clock gating
============================

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - operation
   * - ``shift``
     - 1
     - 1
     - scan shift at 25 MHz on both clocks

Every flop is a scan flop. In ``scan_mode`` the flops' resets come straight from the reset pins, bypassing
``wcb_reset_sync``, and the tester holds both reset pins high while it shifts. Chains do not mix clock domains, and no
chain ends on a synchroniser's first stage. Scan ports are declared in the RTL of both levels with their outputs tied
low. Flops are swapped for scan flops after the floorplan and stitched by location after the first global
placement.

.. list-table::
   :header-rows: 1
   :widths: 15 15 45 25

   * - Chain
     - Clock
     - Flops
     - Length (estimate)
   * - 0 to 3
     - ``clk``
     - slice s (``u_slice<s>`` ``scan_in`` to ``scan_out``), then the top's feeder s and collector s
     - about 3,700
   * - 4
     - ``clk``
     - the rest of the top's ``clk`` flops (queue, distributor, merge, coverage, texture, counters)
     - about 1,200
   * - 5
     - ``hclk``
     - all ``hclk`` flops
     - about 350

The longest chain sets the shift time, about 3,700 cycles of 40 ns (150 us) per load. The lengths are estimates until
stitching.

Clock gates are ``sg13g2_slgcp_1`` cells behind ``wcb_clock_gate``. Each gates a register bank that has a common
load enable (queue input and bypass registers, feeder and collector entries, free-bitmap words). The test enable is
tied to ``scan_en``, so all gated flops shift in ``shift``.

Floorplan
=========

The figures of this section are estimates from the planned cell areas (0.40 mm2 per slice and 0.45 mm2 at the top,
scan flops included). The first synthesis replaces them, and the outline is re-derived before any placement is
judged. Utilization is the standard-cell area of the netlist that placement starts with (after the scan swap, before
buffering, clock tree and repair) over the core area left by the macros and their keep-outs. The targets are 62% in
the slices and 64% at the top. Standard cells keep 10 um from each macro edge. Rows are 3.78 um high and sites
0.48 um wide.

Slice outline
-------------

The six macros stand in a column against the slice's west edge in facing pairs: index 0 over index 1, index 2 over
index 3, fragment 0 over fragment 1. The upper macro of a pair is R0 and the lower one MX. The pins of both macros
are on one long edge, so each pair shares one pin channel, where the read data is captured. The index pairs sit to
the north, where ops enter, and the fragment pair to the south, next to the update logic and the result register. A
pin channel is 35.12 um high (two 10 um keep-outs and 4 rows).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - 2P 256x32 macro
     - 702.83 x 136.97 um (0.0963 mm2)
   * - 2P 512x32 macro
     - 685.49 x 219.77 um (0.1507 mm2)
   * - macro area, 4 + 2 macros
     - 0.686 mm2
   * - macro column, with keep-outs and pin channels
     - 712.83 x 1152.78 um
   * - area taken by macros and keep-outs (column less the 3 channel bands of cells)
     - 0.790 mm2
   * - cell area needed at 62% (0.40 / 0.62)
     - 0.645 mm2
   * - core area (0.790 + 0.645)
     - 1.436 mm2
   * - slice outline (1771 sites x 447 rows)
     - 850.08 x 1689.66 um
   * - logic east of the macros, logic south of the column
     - 137 um wide, 537 um high

The slice width is chosen so that the die comes to about 2:1 with the centre column of the top. Any width from
713 um up holds the macro column, and a wider slice gives a wider and lower die.

Top outline
-----------

The four slices stand side by side in one row, all R0, so their pins are identical and no bus crosses a slice. The
two span-queue macros stand stacked in a centre column between ``u_slice1`` and ``u_slice2``, turned R90 so that
their pins face the column's logic on its east side. The gaps between ``u_slice0`` and ``u_slice1`` and
between ``u_slice2`` and ``u_slice3`` are plain 30 um channels. A north strip holds the span input register, the
distributor, the AHB slave, the feeders above their slices and the texture stations. A south strip holds the
collectors below their slices and the merge and coverage register at the centre. Both strips are sized from the cell
area at 64%. The south strip holds about 0.24 mm2 of cells (the collectors' 3,072 scan flops, the merge and the
coverage register), the centre column about 0.02 mm2 (queue pointers, head and bypass registers), and the north strip
the rest.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - centre column (10 + 219.77 + 10 um keep-out and macro, 19 um logic band)
     - 259.20 um wide
   * - stacked queue macros with keep-outs
     - 239.77 x 1410.98 um, at the column's south end
   * - free column area (band and 279 um above the macros)
     - 0.100 mm2
   * - die width (4 x 850.08 + 2 x 30 + 259.20)
     - 3719.52 um
   * - south strip (0.24 / 0.64 over the die width, 27 rows)
     - 102.06 um
   * - north strip (the rest of 0.45 / 0.64, 16 rows)
     - 60.48 um
   * - die height (1689.66 + 60.48 + 102.06)
     - 1852.20 um
   * - die area, aspect ratio
     - 6.89 mm2, 2.01 : 1
   * - margin to the 7 mm2 cap
     - 1.6%
   * - top utilization (0.45 mm2 over 0.704 mm2)
     - 64%

The centre column replaces an arrangement with the queue macros R0 in a full-width north strip of 250 um, which was
219.77 um of macro and a 30 um band for their pin escape. There the strip height followed the macros and not the
cells. On a 3.65 x 1.89 mm die the strips covered 3.65 x (0.25 + 0.11) = 1.314 mm2, the macros and their keep-outs
took 0.324 mm2, and 0.45 mm2 of cells over the remaining 0.990 mm2 gave 45%. In the centre column the strip heights
follow the cell area alone, which gives 64% on about the same die area.

The pins are placed as follows. Span, AHB, clock, reset and scan pins stand on the north edge above the centre
column, span pins to the west and AHB pins to the east. Coverage pins stand on the south edge at the centre. Texture
inputs stand on the west edge and texture outputs on the east edge, bit i of ``tex_in_data`` at the same height as
bit i of ``tex_out_data``, with the valid bits north of bit 143 and the bits in descending order from north to south.

Power plan
==========

Each slice routes signals on Metal1 to Metal5 and power on Metal1 to TopMetal1. Its standard cells take power from
Metal1 rails along the rows. Metal5 stripes cross each macro at right angles to its vertical Metal4 power pins
(``VDD!`` and ``VDDARRAY!`` to VDD, ``VSS!`` to VSS), 4 um wide at a 30 um pitch, and stay over the macros, so Metal5
remains a signal layer over the logic. TopMetal1 straps run north to south over the whole slice, 10 um wide, in
VDD and VSS pairs at a 100 um pitch, and are joined to the rails and the Metal5 stripes. The slice's power pins are
its TopMetal1 straps.

The top routes up to TopMetal2. TopMetal2 straps run west to east across the whole die, 10 um wide, in VDD and VSS
pairs at a 150 um pitch, with one pair over each strip. They join the slices' TopMetal1 straps where they cross them.
The top's own cells take power from Metal1 rails and TopMetal1 straps in the strips and the centre column, joined to
the same TopMetal2 straps. The top's power pins are the ends of the TopMetal2 straps at the west and east edges.
TopMetal2 lines wider than 5 um keep 5 um to any line that runs beside them for more than 50 um (the kit's rule
TM2.bR), in the straps and their pairs too, so the VDD and VSS straps of a pair stand 5 um apart.

The static drop budget of 3% per rail is shared as 2% in the slice and 1% in the top, because the drops add. At the
1.20 V typical supply these are 24 mV and 12 mV. A 10 um TopMetal2 strap (14.5 mOhm per square) across the
3.72 mm die, fed at both ends and loaded evenly, drops 0.674 mV per mA that it carries, so a strap may carry at most
17.8 mA for 12 mV. The technology LEF's DC current limits are 16 mA/um on TopMetal2, 15 mA/um on TopMetal1 and 2 mA/um
on Metal5, so a 10 um strap may carry 160 mA or 150 mA and a 4 um Metal5 stripe 8 mA. The project's own script holds
all segments and vias to those limits. The strap widths and pitches are first values, which the static IR runs on
the placed design confirm or change.

Bus plan
========

All span, coverage and texture signals are registered at the edge of the block. The top's buses run in the strips
and the centre column on Metal2 to Metal5, horizontal runs on Metal3 and Metal5 and vertical runs on Metal2 and
Metal4, because the slices block Metal1 to TopMetal1. Repeaters stand about every 400 um of a long run and are placed
in the strips by the repair step. The delay figures below assume 0.1 ns per 100 um of repeated wire and are
estimates. The worst slack of each bus comes from flat timing across both levels with extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 15 10 35 20 20

   * - Bus
     - Wires
     - Stations and path
     - Layers
     - Longest run
   * - span
     - 65 + 1
     - pins, input register (edge 1) north of the column, queue macro write pins in the column
     - Metal3, Metal4
     - 1.4 mm
   * - queue read and op
     - 64, then about 63
     - head register at the macro pins (edge 2), distributor north of the column, feeder heads (edge 3) above the
       slices
     - Metal4 up the column, Metal3 and Metal5 along the north strip
     - 1.4 mm + 1.7 mm
   * - op to slice
     - 38 + 2
     - feeder head to the slice's north edge pins, no station
     - Metal2, Metal4
     - 0.1 mm
   * - result
     - 65
     - slice result register (edge 9) to the collector below it (edge 10), no station
     - Metal2, Metal4
     - 0.1 mm
   * - coverage
     - 4 x 64 + 4
     - collector heads to the coverage register (edge 11) at the south centre, pins beside it
     - Metal3, Metal5 along the south strip
     - 1.5 mm
   * - credit
     - 1 + 4
     - merge take signal to the four collectors, collector credit register to ``res_credit``
     - Metal3, Metal5 along the south strip
     - 1.5 mm
   * - texture
     - 145
     - west register (edge 1) at the west pins, east register (edge 2) at the east pins
     - Metal3, Metal5 along the north strip
     - 3.7 mm

The texture run costs about 3.7 ns of wire in an 8 ns cycle. The queue read and op path crosses about 3.1 mm and the
distributor's logic in one cycle, about 6 ns. The ``cov_ready`` input arrives 3.6 ns into the cycle and reaches the
collectors 1.5 mm away through the merge's take signal, about 7 ns. The last two are the top's critical bus paths.
No bus crosses a slice, so the slices have no feedthrough pins.

At 60.48 um the north strip has 144 tracks on each of Metal3 and Metal5. The texture bus and the op bus west or east
of the distributor need about 208 of these 288 tracks. The placed design's congestion report decides whether the
strip must grow beyond its cell-area height.

Model checking
==============

The slice pipeline and the top's flow are model-checked with two Murphi models, which ``make model`` runs. The
slice model holds the history, reservations, passes, delayed frees and the in-order count at 2 lanes, 4 groups and
more than 2G fragments per bank, with the counts scaled down, and checks counts against a sequential reference,
fragment ownership, order and deadlock. The flow model holds the distributor, the feeders, the slices with their
credits, the collectors, the merge and ``cov_ready`` stalls, and checks beat alignment, credits, loss and deadlock.
What each model leaves out is stated beside the models.
