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
A pixel whose mask is 0 is left unchanged and never splits.

After an update a pixel is written back as follows. If all 8 samples are equal, the pixel is uniform at
that count, and a split pixel merges and frees its fragment. Otherwise the pixel is split. Its base is the sample
value b from which all samples lie 0 to 15 above, modulo 32, and each delta is (sample - b) mod 32. Such a b is
unique when it exists. When none exists, the base is the smallest sample read as a signed 5-bit value, and each
delta (sample - base) mod 32 above 15 is clamped to 15 if it is odd and to 14 if it is even. The clamp counter of
the slice then increments once for the pixel, however many of its deltas were clamped, so it counts at most once
per pixel and op.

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
the old count otherwise, and the pool-dry counter of the slice increments once per refused lane. A refused lane never counts as a clamp. Merges and cover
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
   * - split-pixel peak, per slice, release 1.2
     - 11
     - the highest H at a ``clk`` edge since the core reset or the last clear (a state)

The first five counters are cleared by the core reset and by a clear request (CONTROL.clear_counters). The split
count is cleared only by the core reset, which clears all index entries. The core reset sets the split-pixel peak to
0, and a clear request restarts it at the H of the clear edge (section Split-pixel peaks).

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
behind ``wcb_sram_2p_512x32``. Port A of each macro only reads and port B only writes, always whole 32-bit words. An
index word holds the entries of two pixels (pixels 2m and 2m+1 in macro m). The read data of each macro is captured
in a register at its pins on the edge after the read and held until the next read, because the access times at the
slow corner (5.25 ns for 256x32, 6.56 ns for 512x32) leave no room for logic behind the macros. The free bitmaps of
the two banks (512 flops each, in 16 words of 32) stand in flops, and each bank keeps two free pointers ready, so no
pass searches the bitmap.

The kit does not define what a read on port A returns when port B writes the same word at the same edge, for the
bits written or for the others. The slice never uses such a read. Every bit of a word that was written at the edge
of its read is taken from the slice's own forwarding, as the section Forwarding describes. In simulation the
testbench replaces the kit's SRAM models, which are ideal, with models in which such a read returns the inverted old
word. Each model prints its count of these reads at the end of a run.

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
       port B of every word that the pass updates, fragment writes on port B, result register loaded

The loop from the P3 capture registers through final forwarding, sample update, base rule and merge test to the
port B pins must fit one 8 ns cycle at the slow corner. It is the slice's critical path. To keep the merge test off
the write port, a fragment write is enabled for every pixel that a pass updates, with all mask bits set. A pixel
that merges therefore still writes its zero deltas into the fragment that it frees. The write is harmless because
that pointer cannot be reserved again before the write has landed.

An op with kind code 3 is handled as an empty op. Every op, empty ops included, takes an entry of the index history.

Forwarding
----------

An index read at the end of P0 can miss the writes of the 4 ops ahead of it, which are in P1 to P4 at that moment,
because P4 writes port B on the same edge. The slice therefore keeps the index results of the last 4 ops by group
address. This history ages by op and not by cycle. An op takes the newest entry at its first pass, and its later
passes update that entry in place. The two rules matter together because passes hold later ops in P1, so an op can
wait in P1 for any number of cycles while only the same 4 ops stay ahead of it.

Forwarding works on whole index words. A pass writes both pixels of every word in which it updates a pixel, the
other pixel with its forwarded entry, and the history records the word as written. P2 and P4 take each word either
from the newest history entry that wrote it or, where none did, from the read data. The op in P4 at the edge of a
read is in the history by the time the read data is used, so a word that was written at that edge never comes from
the macro.

P2 uses the results of the ops that have left P4 and of the passes of the op in P4 that have already left it. For the
passes still in P3 and P4 it uses their kind and their slots, and where their outcome is still open (a merge) it
plans for every outcome. A pass reads a fragment only through the pointer that the pixel holds after the passes that
have left P4. P2 plans an op on its first cycle. Its later passes keep that plan and take only a fresh index view from
the history.

A fragment read at the end of P2 can miss the writes of the 2 cycles ahead of it in its bank, so P4 keeps the last 2
fragment writes of each bank, keyed by pixel (group and lane). Fragment writes are whole words, and the older of the
two is the write at the edge of the read, so a fragment read that meets a write never reaches the sample update
either.

Passes and bank choice
----------------------

Each bank gives one read on port A and one write on port B per cycle, so a pass has one slot per bank. A lane needs a
slot in a bank when it holds a fragment there that the op must read (a stencil with a partial mask on a split pixel,
or a cover of a split pixel) or when it reserves a pointer there for a new split. A stencil with a full mask on a
split pixel changes only the base and needs no slot. Lanes that need no slot go with the first pass. Each pass then
takes the lowest remaining lane for each bank. A lane that needs both banks (its own fragment in one, a reservation
in the other) goes alone, when it is the lowest remaining lane. P0 and P1 wait while the passes run, so an op takes
one cycle per pass. A stencil op has partial masks on at most its first and last lane, so it takes at most 2 passes.
A cover op takes as many passes as the largest count, in one bank, of the split pixels in its lane range.

A new split takes the bank that holds fewer of the group's split pixels, counted over the ops that have left P4 when
the op is planned, so splits of two ops that reach P2 less than 3 cycles apart can share a bank. On a tie it takes
the bank with more free pointers, counted one cycle earlier. The second new split of an op applies the same rule with
the first counted, and every further new split of the op takes the bank of the second. A lane that already holds a
pointer, or may hold one after an op still in P3 or P4, reserves in that pointer's bank. If the chosen bank has no
free pointer ready, the other bank is used, with an extra pass if that bank then needs one.

Reservations and frees
----------------------

P2 reserves a pointer for each stencil lane with a partial mask that is uniform, or that may be uniform after the ops
still in P3 and P4 (a spare for a possible merge), at most one per bank and pass. P4 does not stall or allocate. It
decides the pool-dry outcome for all lanes of the op at the P4 of the op's first pass, from the in-order count H and
not from what P2 found free, and returns the reservations that it did not use. A pointer that P4 frees, and a
reservation that it returns, reach the bitmap one cycle after that P4 cycle and the ready pointers one cycle later.
A pointer freed or returned in the P4 cycle t can therefore be reserved again from cycle t + 3.

Pool capacity and guard
-----------------------

A bank holds 512 fragments, 1024 for the two banks. When P2 reserves, the pointers of one bank that are neither
ready to reserve nor held by a split pixel of the in-order count are counted as follows. Each pass reserves at most
one pointer per bank and frees at most one, because a free follows a read.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Pointers outside both, per bank
     - At most
   * - reservations of the passes in P3 and P4 that go unused (an open merge, a refused lane)
     - 2
   * - pointers that the passes in P3 and P4 will free, which the in-order count gives back at their P4
     - 2
   * - pointers freed or returned in the last 2 P4 cycles, one free and one returned reservation per cycle, on their
       way to the ready pointers
     - 4
   * - guard G
     - 8

The sum bounds the pointers outside both counts, so G = 8 per bank (``FRAG_GUARD``) is enough for this reservation
scheme, and C = 1024 - 2G = 1008 (``FRAG_CAPACITY``). That no smaller guard serves rests on this derivation alone,
since the derivation takes every term at its largest at once. While H plus the lanes already admitted in the op is below C, at most
1007 + 16 = 1023 pointers are taken, so one of the two banks has a free pointer, and the fallback to the other bank
finds it. Without the fallback the bank choice could steer a split to a full bank while the other bank has free
pointers and the pool is far from dry. The section Model checking states what the slice model did and did not show
about this guard.

Initialization
--------------

After its reset is released, each slice clears its index map (all 256 groups to uniform 0 through port B) in 256
cycles and then raises ``stat_init_done``. Its bitmaps are all free, its credits are 10 and ``res_data`` is 0 from the
reset on. ``op_ready`` is 0 until one cycle after ``stat_init_done`` rises.

Status counters
---------------

``stat_clamp`` and ``stat_dry`` take the events of a P4 cycle one cycle later, and ``stat_held`` follows the frees and
admissions of a P4 cycle one cycle later too. ``stat_clear`` wins over an increment at the same edge, so an event of
the P4 cycle just before the clear edge is lost and an event of the clear edge's own P4 cycle counts after the clear.

Slice ports
-----------

Op ports stand on the slice's north edge, and result and status ports on its south edge. Budgets are input or output
delays on ``clk`` from the mean clock arrival at the slice's port registers. They are estimates from the top's
floorplan, which the section Slice budgets derives and compares with flat timing of both routed levels.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 40 14

   * - Port
     - Dir
     - Bits
     - Function
     - Budget
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, core reset from the top's release stage for this slice
     - ``rst_n`` 0 ns
   * - ``op_valid``, ``op_ready``
     - in, out
     - 1
     - op handshake, ``op_ready`` from a register with a two-entry input buffer behind it
     - in 2.0 ns, out 3.0 ns
   * - ``op_kind[1:0]``
     - in
     - 2
     - 0 stencil, 1 cover, 2 empty (3 handled as empty)
     - 2.0 ns
   * - ``op_tile``, ``op_y[5:0]``, ``op_half``
     - in
     - 8
     - group address
     - 2.0 ns
   * - ``op_first_lane[2:0]``, ``op_last_lane[2:0]``
     - in
     - 6
     - lane range inside the group
     - 2.0 ns
   * - ``op_first_mask[7:0]``, ``op_last_mask[7:0]``
     - in
     - 16
     - edge masks, 8'hFF where the lane is not the span's first or last pixel
     - 2.0 ns
   * - ``op_inc[4:0]``, ``op_rule``
     - in
     - 6
     - increment (stencil), rule (cover)
     - 2.0 ns
   * - ``res_valid``, ``res_data[63:0]``
     - out
     - 65
     - one result per cover or empty op, zero for empty ops and lanes outside the range, ``res_data`` read only
       while ``res_valid`` is high
     - 2.5 ns
   * - ``res_credit``
     - in
     - 1
     - one registered pulse per collector entry taken by the merge
     - 2.0 ns
   * - ``stat_clamp[15:0]``, ``stat_dry[15:0]``
     - out
     - 32
     - saturating clamp and pool-dry counters
     - 4.0 ns
   * - ``stat_held[10:0]``
     - out
     - 11
     - split pixels held (H)
     - 4.0 ns
   * - ``stat_init_done``
     - out
     - 1
     - index map cleared after reset
     - 4.0 ns
   * - ``stat_clear``
     - in
     - 1
     - one-cycle pulse that clears ``stat_clamp`` and ``stat_dry``
     - 4.0 ns
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1 each
     - test ports, ``scan_out`` tied low in the RTL until stitching
     - ``scan_in``, ``scan_out`` 4.0 ns, ``scan_en`` 22 ns in ``shift``

``rst_n`` is asserted without regard to the clock. In ``func`` it reaches only the two flops of the slice's own
``wcb_reset_sync``, which release the slice's logic, so its path is bounded by an 8 ns maximum delay from the port
instead of being timed to ``clk``, and its removal has no hold check. The rest of the slice is cleared through that
stage's clear arc and reset tree, which this bound does not reach. Its arrival at every reset pin is measured on the
layout (integration notes, section Resets).

Slice budgets
-------------

A budget splits the cycle between the levels. Of the 8 ns period less the 0.25 ns setup uncertainty, the top keeps
the budget for its register, its logic, its repeaters and the wire to the slice's pin. The slice keeps the rest,
7.75 ns less the budget, for the path between the pin and its own register. Every hold budget is 0 ns.

The budgets were estimated from the top's floorplan. The top's share of a port is its wire at 0.1 ns per 100 um,
0.15 ns for each repeater, 0.6 ns of clock to output for a top register that drives the port or 0.3 ns of setup for
one that it feeds, and the logic on the top side, rounded up with room to spare.

.. list-table::
   :header-rows: 1
   :widths: 24 8 48 10 10

   * - Ports
     - Dir
     - Top side as estimated
     - Budget (top)
     - Slice's share
   * - ``op_*`` except ``op_ready``
     - in
     - feeder head in the north strip above the slice, no logic, about 450 um with two repeaters:
       0.6 + 0.45 + 0.3 = 1.35 ns
     - 2.0 ns
     - 5.75 ns
   * - ``op_ready``
     - out
     - the same way back to the feeder's head gate and valid bits through one gate (about 0.3 ns):
       0.45 + 0.3 + 0.3 + 0.3 = 1.35 ns
     - 3.0 ns
     - 4.75 ns
   * - ``res_valid``, ``res_data``
     - out
     - collector input register in the south strip below the slice, no logic, 300 um with repeaters:
       0.3 + 0.3 + 0.3 = 0.9 ns
     - 2.5 ns
     - 5.25 ns
   * - ``res_credit``
     - in
     - the collector's second credit register, which has no other load, over the same distance:
       0.6 + 0.3 + 0.3 = 1.2 ns
     - 2.0 ns
     - 5.75 ns
   * - ``stat_*`` out
     - out
     - snapshot registers up to 1.8 mm from the outer slices with four repeaters: 1.8 + 0.6 + 0.3 = 2.7 ns
     - 4.0 ns
     - 3.75 ns
   * - ``stat_clear``
     - in
     - from the clear synchronizer at the centre column, 4.42 ns to the outer slices in the routed top of run r12
     - 5.0 ns
     - 2.75 ns
   * - ``scan_in``, ``scan_out``
     - in, out
     - no function in ``func``, the loosest budget of the slice
     - 4.0 ns
     - 3.75 ns

``make slice-budgets`` holds the top's timing at every port of the four slices to these budgets and writes a table
for each top, named by the run: the release 1.1 top and the ECO top, which is the top handed over. The timing is
flat over both routed levels with sign-off's extraction, at both ends of the fill (the layout without fill, as
sign-off times it, and with every fill box tied to ground), and each margin is the worse of the two ends, with the
end named. For each port the table also gives the top's share as estimated from the top's placement in the farthest
of the four contexts, by the rule above without the logic, which the table marks where the port meets logic at the
top's end. An input's margin is the budget less the latest arrival at the slice's own loads, and an output's is
the budget less 7.75 ns plus the time that the top requires at the slice's driver, so the whole wire of a net that
crosses the edge counts to the top.

Each margin is also given with the ends mixed: for setup the launch side and the top's data path at the grounded
end against the capture side at the unfilled end, and for hold the other way round. The capture side of an input is
the slice's mean clock arrival, moved as a whole. For an output it is the clock of the top's capture register below
the pin where that clock parts from the slice's, over the output's 50 worst paths (integration notes, section Metal
fill and timing).

.. include:: generated/slice_budgets.rst

.. include:: generated/slice_budgets_eco1.rst

In ``shift`` every port has the 10 ns budget of the top's ports except ``scan_en``. The top's ``scan_en`` tree,
built by the repairs of slew and fanout, runs from the top's port to all four slices and takes up to 10.8 ns at the
slow corner after the port's own 10 ns. In the routed top with the root delay chain the pin of ``u_slice3`` saw
``scan_en`` up to 21.03 ns after the mean clock arrival at the slice's registers (slow corner), and the pin of
``u_slice1`` as early as 0.91 ns after it (fast corner). The slice's budget for ``scan_en`` is therefore 22 ns, with
a hold budget of 0 ns, the top's own, which the slice meets with its own tree and leaves the top's chain as margin.

The result outputs also have a hold budget: the slice holds them 0.2 ns past the edge at its pins, because the
collector's input register stands right at those pins and the top's side adds almost nothing for hold (it fell
0.124 ns short of a zero budget in the routed top of run r12). Every other port has a hold budget of zero.

In run r32 every port of the ECO top keeps its budgets at both ends in all four contexts, with the worst setup
margin +0.204 ns (``stat_clear`` at ``u_slice0``, grounded) and the worst hold margin +0.009 ns (``res_data[29]`` at
``u_slice2``, unfilled). With the ends mixed that hold margin is -0.003 ns. The release 1.1 top keeps -0.001 ns of
the hold budget of ``stat_held[6]`` at ``u_slice0`` at the unfilled end and -0.010 ns with the ends mixed. Run r18
gave +0.008 ns there from the layout's own extraction, which takes the platform's via resistance of 2 ohms where
sign-off takes the kit's 20. The three misses stand in ``signoff/pending``. The slice was synthesized and laid out
against these budgets and passed its global route with every gcell edge keeping free tracks.

In run r07 three handshakes were over their budgets on the top's side, all at ``u_slice0``: ``op_ready`` by
0.918 ns, ``res_valid`` by 0.710 ns and ``res_credit`` by 0.206 ns. Budgets that covered those figures were tried
in commit aeb6f05, but the slice synthesized against them failed its global route on the old floorplan. The top's
side of each handshake was rebuilt instead, with the slice's ports unchanged. ``op_ready`` ran through nine gates
into the feeder's pop, pointers, count and head select, and now reaches the head register's clock gate through one
gate and the valid bits and freed pulse (section Flow control and credits). ``res_valid`` ran through three gates
into the clock gates of the collector's entries, and now loads only the collector's input register. ``res_credit``
came from a register that the merge's take held up to 1,030 um from the slice's pin, and now comes from a second
register with no other load. ``stat_clear`` then missed its first budget of 4.0 ns by 0.416 ns at ``u_slice3``
and got 5.0 ns.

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
     - span input register, 512-entry queue in two 2P 512x32 macros (low and high word), read data captured in a
       head register at the macro pins, and a bypass register that is always older than the head. The span checks
       are decoded on the way in and stored in the reserved bits of the stored word: [0] malformed, [1] skip
       (malformed, or a stencil with increment 0), [2] single quad, [6:3] the slices touched in the span's first quad,
       [10:7] the slices touched in the second quad (x[5] = 1), [21:11] zero.
   * - ``wcb_distributor``
     - cuts each span into quad ops, one quad per cycle, with the op masks of the mask rule. A stencil quad goes to
       the slices whose group it touches, a cover quad to all four. It counts the free entries of each feeder itself
       (3 after reset) from the feeder's freed pulses, and counts dropped spans.
   * - ``wcb_feeder`` x4
     - 3-entry op queue in front of each slice (``FEEDER_DEPTH``): a head register that drives the slice's op ports,
       a skid register and one stored entry. It returns a registered freed pulse one edge after each op that the
       slice takes.
   * - ``wcb_collector`` x4
     - 10-entry result queue behind each slice (``COLLECTOR_DEPTH``): an input register that takes every result of
       the slice, a head register loaded straight from the input register when the store is empty, and 8 stored
       entries. It returns one ``res_credit`` pulse for each entry that the merge takes, two edges later.
   * - ``wcb_cov_merge``
     - takes one entry from each collector head for each beat into a two-entry output stage, the coverage register
       and a 256-bit skid register behind it, and counts beats
   * - ``wcb_tex_pipe``
     - texture pass-through, a west edge register and an east edge register, without reset
   * - ``wcb_ahb_regs``
     - AHB-Lite slave on ``hclk`` and its registers
   * - ``wcb_snapshot_cdc``, ``wcb_clear_cdc``
     - the counter snapshot from ``clk`` to ``hclk`` and the clear request from ``hclk`` to ``clk``
   * - wrappers
     - ``wcb_sram_2p_256x32``, ``wcb_sram_2p_512x32``, ``wcb_clock_gate``, ``wcb_sync``, ``wcb_reset_sync``

Flow control and credits
------------------------

``span_ready`` comes from a register. It is 1 while the core reset is released, all four slices have raised
``stat_init_done`` and the queue has room for two more spans, counting the span in the input register, because two
spans can still arrive after it falls. The queue starts a macro read only while at most one of the head and bypass
registers stays taken. The distributor sends a quad when each feeder that the quad needs has a free entry, so the
ops of one cover quad enter the four feeders in the same cycle.

The feeder's head register drives the slice's op ports. The slice's registered ``op_ready`` reaches only the head
register's clock gate, the valid bits of the head and skid registers and the freed pulse. The next op for the head
is the oldest stored entry, or the distributor's push when nothing is stored. It moves on while the skid register is
empty, into the head when the head is free and into the skid register otherwise, and the skid register goes to the
head first. The store and its pointers therefore work from registers alone, and a push into an empty feeder still
reaches the head at the next edge.

An entry of a feeder is taken in the distributor's count from the edge that pushes it (edge p). The slice takes the
op at edge p + 1 at the earliest, the freed pulse is registered at that edge and counted at edge p + 2, and the
entry can take the push of edge p + 3. Three entries thus keep one op per cycle flowing into a slice, which sets
``FEEDER_DEPTH`` to 3. Beyond that the feeders absorb no drift between the slices. A slice that runs passes holds
up the distributor, and the other slices wait for it at the next quad that it takes part in.

Results leave a slice over ``res_valid`` alone. A slice starts a cover or empty op (moves it from P0 to P1) only
while it holds a credit, and spends one. It holds 10 credits after reset and gains one with each ``res_credit``
pulse, so its collector never overflows. ``res_valid`` and ``res_data`` load only the collector's input register,
which counts as one of the 10 entries. The input register moves its result on while the store has room, into the
head when the store is empty and the head is free, and holds it while the store is full. It can then take no new
result, because the slice holds no credit. The entry under the write pointer is written whenever the input register
holds a result and the store has room, so no clock gate of the store waits for the merge.

Without contention a credit is spent at edge 5 of the latency table, the result is registered at edge 9 and taken
into the input register at edge 10, the collector head is loaded at edge 11 and the merge takes it at edge 12. The
take sets the first credit register at edge 12 and the second at edge 13, the slice counts the credit at edge 14
and can spend it at edge 15. A credit thus comes round in 10 cycles, and a slice needs 10 credits to start one cover
or empty op per cycle. ``make credit-loop`` measures the loop on the RTL in the testbench's latency and workload
runs, and every credit of every slice came round in exactly 10 cycles. The collector must hold every credit,
because the slice may spend them all while the merge stands still, so ``COLLECTOR_DEPTH`` sets both the
collector's entries and the slice's reset credit count. It is 10, the loop itself, because the collectors'
entries stand in scan flops in the south strip, whose height adds to the die area. Collectors of 12 entries gave
the same ``pixels_per_cycle`` and latencies. With 10 credits no credit is left for the slices to drift apart, so a
slice that runs ahead of the others by one or more cover ops waits for credits until they catch up. The merge
waits for the slowest slice anyway, but a slice that waits for a credit also holds back the stencil ops behind
its cover op, and no testbench run measures that loss. In the workload run no slice waits for a credit and the
lowest count that a slice holds is 1, and ``make credit-loop`` fails if a slice waits. Because the credits equal
the loop, the result and credit paths between a slice and its collector take no further station: one more register
would make the loop 11 cycles and cover bursts would run at 10 of 11 cycles.

The second credit register has no other load, so it can stand by the slice's pin while the first takes the
merge's take from the centre.

The merge takes the heads of all four collectors in one cycle when each holds an entry and the skid register is
empty. The taken beat goes into the coverage register when that is empty or being read and into the skid register
otherwise, so ``cov_ready`` reaches only the two output registers. Each slice delivers its results in op order and
each cover quad gives one op to each slice, so the heads taken together always belong to one quad. No deadlock can
arise, because each op that a lagging slice needs for the oldest beat is already in its own feeder.

The coverage register is loaded only with a taken beat, so ``cov_data`` keeps the last beat offered until the next
one, across a core reset as well. The interface leaves ``cov_data`` undefined while ``cov_valid`` is 0, but the
testbench's ``resets`` runs check this hold. A skid register that the reset left full would show at the ports only
there, because the clock runs through the reset and the register would empty itself into ``cov_data`` at the
first edge.

Counter snapshot and clear
--------------------------

The core-side counters, the three per-slice status values and the acknowledge of the clear request form one
253-bit snapshot, which release 1.2 widens with the split-pixel peaks (section Split-pixel peaks). The ``clk`` side
loads it into a hold register, which has no reset, and raises a request. The ``hclk`` side captures the hold register
when it sees the request, acknowledges, and the ``clk`` side loads the next snapshot only after it has seen the
acknowledge fall. A clear request crosses the other way as a four-phase
handshake. The ``clk`` side answers it with one ``clear_counters`` pulse and returns its acknowledge inside the
snapshot, so the snapshot that reports the clear done already holds the cleared counters.

Split-pixel peaks
-----------------

Release 1.2 added SPLIT_PEAK[s], the highest split count of slice s since the core reset or the last clear. Release
1.3 builds the same registers from registers only, so that ``stat_held``, which leaves each slice combinationally
from its count register, goes into flops and no logic. Every read returns what release 1.2 returns in the same
cycle.

Each slice's ``stat_held`` is taken at every ``clk`` edge into a held copy of 11 flops beside the release hold
register's bits of that count, and the ``clear_counters`` pulse into one flop beside it, so both run one edge behind.
The 11-bit peak register loads the held copy when the delayed clear is high or the copy is above the peak, and keeps
its value otherwise. The three registers reset to 0 with ``rst_n``. With H(n) the count after edge n, the held copy
after edge n is H(n-1) and the peak register after edge n equals release 1.2's peak register after edge n-1, by
induction from the core reset: both start at 0, and a clear at edge c loads release 1.2's register with H(c-1) at
edge c and this one with the held copy H(c-1) at edge c+1.

The snapshot takes the peak register's next state, which is release 1.2's peak register after the same edge. On
``hclk`` the bus side returns SPLIT_PEAK[s] = max(captured peak bits, captured held count) of slice s. Own 4:1 selects
of the captured peak bits and of the captured held counts feed one 11-bit comparator, and the held read of 0x040
keeps its own select, so SPLIT_HELD is read as in release 1.1. The max is the term that release 1.2 put into the
snapshot: a slice with a peak of 100 that shows 106 on ``stat_held`` from edge k-1 on holds held bits 106 and peak
bits 100 in a snapshot at edge k, and reads SPLIT_PEAK = 106. A snapshot at the clear edge c holds the old peak, as
it holds the counters from before the clear. A snapshot at edge c+1 holds the restarted peak H(c-1) and the held
count H(c), and reads max(H(c-1), H(c)), as release 1.2 does.

An assertion in the patched RTL holds each peak register's next state, at every edge out of the core reset, to at
least the held copy, and to exactly the copy while the delayed clear is set. It holds in any state of the design, so
it needs no reset to have passed first. A clear that loaded 0 would differ at the bus
only in a snapshot at the edge after the clear, which no testbench read can place, so the assertion is what catches
it (``make eco1-bench-bad`` runs both bad copies).

The snapshot grows by 44 bits (4 x 11) to 297 bits. The peaks stand above the clear acknowledge, slice s in bits
253 + 11s to 263 + 11s, so the bits of release 1.1 keep their positions. The hold register on ``clk`` and the captured
register on ``hclk`` each take the 44 bits with the enables of release 1.1. The read mux of ``wcb_ahb_regs`` decodes
0x050 to 0x05C (``ahb_addr[11:4]`` = 8'h05, slice in ``ahb_addr[3:2]``) to the max, behind the same
STATUS.core_ready and STATUS.snapshot_valid gate as the other core-side registers, and ID reads 32'h5743_4202.

Release 1.2 put the comparator on ``stat_held`` itself and took its output into the snapshot. The comparator and its
wires from the slice pins to the foot of the column cost up to 3.7 ns of a path that had been a wire, and 12 ports
missed the 4.0 ns that the slices leave the top (run r20), which is why release 1.3 rebuilt the ECO.

Latency and throughput
======================

Cover latency
-------------

Without contention (interface manual, section Coverage output) the blender samples the first coverage beat of a
cover span 12 cycles after the span is accepted. Edges are counted as rising edges of ``clk``, and the span is
accepted at edge 1 (t0, ``span_valid`` and ``span_ready`` sampled high).

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Register loaded
     - Place
   * - 1
     - span input register
     - top, north edge by the span pins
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
     - collector input register
     - top, south strip below the slice
   * - 11
     - collector head (loaded straight from the input register when the store is empty)
     - top, south strip below the slice
   * - 12
     - coverage register, ``cov_valid`` rises
     - top, south strip, in the collectors' bit columns
   * - 13
     - ``cov_valid`` sampled high (t1)
     - blender

The figure ``cover_latency_cycles`` is t1 - t0 = 12. The bound is 14. The collector's input register is a station
added for the slice's ``res_valid`` budget, and the spare 2 cycles are kept for stations that flat timing may call
for. A station added to any path of the table adds one to the figure.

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
most 32N / (N + 11) per cycle, which reaches 31.5 only from N = 693, so the workload holds at least 1,000 quad ops.

The testbench's latency and workload runs on the RTL with feeders of 3 entries and collectors of 10 entries, each
with its input register, gave these figures.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Goal
     - Measured
   * - ``cover_latency_cycles``
     - 12, at most 14
     - 12
   * - ``texture_latency_cycles``
     - exactly 2
     - 2
   * - ``pixels_per_cycle``
     - at least 31.5
     - 31.85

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

The two clocks are asynchronous. Single control bits (the core status and the clear request) cross through
``wcb_sync``, and the counter snapshot crosses in registers held stable for its handshake. In ``func`` each crossing
path is bounded by ``set_max_delay`` of 8 ns with ``-ignore_clock_latency`` and has ``set_false_path -hold``. No
clock groups are used. In ``shift`` the tester drives both clock pins from its one shift clock in phase, so the
paths between them are timed as synchronous paths. Every path from ``hclk`` to ``clk`` ends at the first stage of a
two-flop synchroniser, and its hold is not checked there, because it decides only the edge on which the synchroniser
takes the new level. Setup uncertainty is 0.25 ns and hold uncertainty 50 ps, at the slow corner (1.08 V, 125 C) and,
for hold, also at the fast corner.

After a reset of either domain a handshake side starts idle, and a side raises a new request only after it has seen
the other side's acknowledge low. A clear is done only on an acknowledge that follows a request raised after the
last reset of the ``hclk`` side.

Either clock may run slower than its ``func`` period or stop outside a reset. The bounds of 20 and 60 ``hclk`` cycles
in the interface manual's section Registers hold at the ``func`` periods and count from a clock's restart.

Resets
======

``rst_n`` is the core reset. It is asserted asynchronously everywhere, through the release stages' clear arcs and
reset trees, and released in three steps, each through its own ``wcb_reset_sync`` of two ``clk`` flops:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Stage
     - Logic released
     - Released after edge
   * - ``u_core_reset_sync`` at the centre
     - span queue, distributor, ``clk`` side of both handshakes, core status register, and in release 1.2 the
       split-pixel peak registers
     - 2
   * - a release stage per region, from the centre's output
     - each slice with its feeder (the slice's ``rst_n`` port), each collector, the merge
     - 4
   * - ``u_reset_sync`` inside each slice
     - the slice's own logic
     - 6

Edges are counted from the first ``clk`` edge that samples ``rst_n`` high, and each stage can add one edge when the
release meets its first flop's sampling window. The local stages keep each reset tree short, at the cost of the
extra edges. ``hresetn`` is the AHB reset. It is released synchronously to ``hclk``, as AMBA requires, so the
``hclk`` registers take it directly and can take a transfer in the first cycle after it. The texture pass-through has
no reset. No port takes a transfer while the logic behind it is in reset.

The free-map words and the history entries of each slice stand behind clock gates. Their gates are held open during
the slice's reset and for one cycle after it, so those words also take their reset value on a clock edge. Without
this, a reset that is low from power-up gives their asynchronous reset no falling edge in simulation, and they keep
their start values.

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
   * - core counters, the split-pixel peaks of release 1.2 and the ``clk`` side of both handshakes
     - cleared
     - unaffected. A clear request in flight may or may not take effect (the order is free).
   * - AHB registers (SCRATCH, CONTROL), ``hclk`` side of both handshakes
     - unaffected. STATUS.core_ready and STATUS.snapshot_valid fall within 3 ``hclk`` cycles.
     - cleared. The captured snapshot keeps its value but reads as 0 until the next snapshot arrives.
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

After ``rst_n`` is released, the slices' own logic leaves reset after edge 6 and clears the index map at edges 7 to
262, so ``stat_init_done`` rises at edge 262. The core status register follows at edge 263 and ``span_ready`` at
edge 264, so the first span can be accepted at edge 265. Because each release stage can add one edge, ``span_ready``
is loaded at one of edges 264 to 267, and a span can be accepted from the next edge on.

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
     - All ``clk`` flops with a reset are cleared at assertion, through all three release stages. The texture
       pass-through has no reset and needs 2 ``clk`` edges (16 ns) so that its outputs are known when the reset ends.
       A reset held from power-up reaches a slice's own logic by edge 3, sets the gate hold flops at edge 4 and clears
       the gated free-map and history words at edge 5 (40 ns). A snapshot capture started on the ``hclk`` side by a
       request from before the reset takes up to 2 ``hclk`` edges to see the request and one more to capture, 3
       ``hclk`` cycles (60 ns). The hold register loads again only after the release, so a reset of that length
       keeps it stable through the capture.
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
     - 1, 0 for a capture
     - scan shift and capture at 25 MHz on both clocks

Every flop is a scan flop. In ``scan_mode`` every ``wcb_reset_sync`` passes ``rst_n`` straight to the flops, and the
tester holds both reset pins high while it shifts. Chains do not mix clock domains, and no chain ends on a
synchroniser's first stage. Scan ports are declared in the RTL of both levels with their outputs tied low. Flops are
swapped for scan flops after the floorplan and stitched by location after the first global placement, in serpentine
bands of 15.12 um. A top chain that holds a slice takes the top's flops north of the slice, then the slice, then
those south of it. In ``func`` the scan ports have a 4.0 ns budget on ``clk`` (chains 0 to 4) or 10 ns on ``hclk``
(chain 5), so the stitched chains need no exception.

.. list-table::
   :header-rows: 1
   :widths: 8 8 45 13 13 13

   * - Chain
     - Clock
     - Flops
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - 0
     - ``clk``
     - the top's flops within the columns of slice 0, with ``u_slice0`` (``scan_in`` to ``scan_out``) in the middle
     - 4,092 (903 in the top)
     - 4,092
     - 4,092
   * - 1
     - ``clk``
     - the same for slice 1
     - 4,152 (963 in the top)
     - 4,152
     - 4,152
   * - 2
     - ``clk``
     - the same for slice 2
     - 4,142 (953 in the top)
     - 4,142
     - 4,142
   * - 3
     - ``clk``
     - the same for slice 3
     - 4,102 (913 in the top)
     - 4,102
     - 4,102
   * - 4
     - ``clk``
     - the rest of the top's ``clk`` flops (queue, distributor, centre of the merge, texture, counters), stitched
       west edge column first, then the centre, then the east edge column; ECO 1 adds its ``clk`` flops in one run
     - 740
     - 828
     - 873
   * - 5
     - ``hclk``
     - all ``hclk`` flops; ECO 1 adds its captured peak bits in one run
     - 307
     - 351
     - 351

Each slice has one chain of 3,189 flops. The lengths were measured by ``make scan-shift`` on the routed netlists of
run r18 (release 1.1), run r20 (release 1.2) and run r22 (release 1.3), which traces every chain through the netlist,
shifts a pattern through it and finds the measured length equal to the netlist's count on each chain. ECO 1 adds 132
scan flops in release 1.2 and 177 in release 1.3, and the lengths of chains 0 to 3 do not change. All scan flops
of the block lie on a chain (17,535 in release 1.1, 17,712 in release 1.3). The chains are stitched by location, so
the split of the top's flops between chains 0 to 4 follows the top floorplan.

The longest chain sets the shift time. At 4,152 flops and 40 ns per shift cycle a load takes 166.1 us.

``scan_mode`` is static for the whole test and is held at 1 by case analysis in ``shift``. ``scan_en`` changes
between shift and capture, so it is timed at its port like a data input, with the budget of the other ports in
``shift``: 0 to 10 ns from the mean arrival of ``clk`` at the top's registers. A scan controller flop on the shift
clock meets the 0 ns minimum directly. The ``scan_en`` tree is built by the repairs of slew and fanout and reaches the
flops nearest its port before their clock does, so the top's flow puts a port buffer and a chain of
``sg13g2_dlygate4sd3_1`` delay cells at the root of the tree before the global route. The chain grows until the hold
slack from the port is at least 0.2 ns at the slow and the fast corner on the placement's wire estimate, and delays
every load of the tree alike, where hold repair would buffer each flop. Each slice times its own ``scan_en`` pin
against a budget derived from the top (section Slice budgets).

Clock gates are ``sg13g2_slgcp_1`` cells behind ``wcb_clock_gate``, with the test enable tied to ``scan_en``, so all
gated flops shift in ``shift``. Each gates a register bank with a common load enable: the queue input and bypass
registers, the feeder and collector entries and heads, the coverage and skid registers, the snapshot hold and capture
registers, the 16 free-map words of each bank and the 4 history entries of each slice.

Floorplan
=========

Utilization is the standard-cell area of the netlist that placement starts with (after the scan swap, before
buffering, clock tree and repair) over the core area left by the macros and their keep-outs. The targets are 62% in
the slices and 64% at the top. The floorplan scripts derive the outline from the synthesized cell area at each run,
so the outline is re-derived whenever the netlist or the layout changes. The slice's figures below are those of run
r12 and the top's those of run r18. Rows are 3.78 um high and sites 0.48 um wide. The slice's core keeps a margin of
4.80 um east and west and 3.78 um north and south, and the top's margins are derived in section Top outline.

Slice outline
-------------

The slice's data flow sets its floorplan. An op enters at the north edge, and P0 to P2 plan it there. Each lane's
P3 and P4 logic reads and writes one index macro, which holds the entries of two lanes, and reads and writes both
fragment banks, because a lane's fragment can lie in either bank. Results leave at the south edge. The floorplan
therefore gives each index macro a band of logic beside its pins, puts the fragment banks, which every lane uses,
between the index macros, and leaves the north and south ends to the plan and the result logic.

The six macros lie on their side in three columns, each a pair stacked north to south with its pins on a long
edge. Index 0 over index 1 stands against the west core edge, turned R90 so that its pins face east. Index 2 over
index 3 stands against the east core edge, turned R270 so that its pins face west. The fragment pair, also R270,
stands between them with its pins facing west. Lanes 0 to 3 and the fragment ports fill the west band, between the
west column and the fragment column, and lanes 4 to 7 fill the east band. Both bands run the full height of the
macros, so a lane's logic stands beside the data pins of its own index macro, where bits 0 to 15 and 16 to 31 (its
two lanes) lie along the macro's length, and its wires to the other bank cross the fragment column on Metal5. The
columns are centred north to south. The west band takes 55% of the width left between the columns, because it
also holds the fragment ports and the write selection of both banks. Each macro keeps a 5 um halo.

Every read capture flop of a macro (``rd_data[i]``) is fixed in the first free site column beside the macro's
``A_DOUT[i]`` pin before placement, and the read-pending flop beside ``A_REN``, so no logic stands between a macro
and its capture. The scan swap keeps each flop's origin, and the scan flop is wider, so a flop west of a macro is
placed at the scan flop's width from the halo. Every tied input has its own tie cell, because a shared tie net runs
along the macros to more than a thousand pins.

The outline follows from the cell area as shown below for run r12.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value in run r12
   * - cell area after the scan swap
     - 444,365 um2
   * - free area needed at 62%
     - 716,717 um2
   * - keep-out area, each macro (its short side and its halos inside the core) times its long side with halos
       in whole rows
     - 725,324 um2
   * - core area, width for a 2:1 core, snapped to sites and rows
     - 849.12 x 1697.22 um
   * - slice outline
     - 858.72 x 1704.78 um (1.464 mm2)
   * - macro columns, west to east
     - 136.97, 219.77 and 136.97 um wide, 1415.66 um high
   * - logic bands between the columns
     - 184.71 um (west) and 150.70 um (east)
   * - logic north and south of the columns
     - 849.12 x 140.78 um each
   * - utilization, measured on the rows left (floorplan check)
     - 62.4%

The op pins stand on the north edge, centred over the west band, followed to the east by ``clk``, ``rst_n``,
``scan_en``, ``scan_mode`` and ``scan_in``. The result pins, the status pins (``stat_clamp``, ``stat_dry``,
``stat_held``, ``stat_init_done`` and ``stat_clear``) and ``scan_out`` stand on the south edge at the centre,
because the counters are kept beside the result register. Pins are 2.88 um apart on Metal4. Apart from ``clk``,
the north edge carries 44 signal pins and the south edge 112.

Track budget
~~~~~~~~~~~~

The macros block Metal1 to Metal4. Wires that run north to south use Metal2 and Metal4 in the bands and strips and
TopMetal1 anywhere, and wires that cross a macro column from west to east use Metal5 over the macros. Metal5 carries
no supply over the macros, because the macros' Metal4 supply pins, which run west to east once the macros are
turned, are taken by the TopMetal1 straps that cross them (section Power plan). The table gives, for each cut
across the slice, the nets whose pins lie on both sides of it on the placed layout of run r12
(``make cut-wires``), against the tracks that the layers running across the cut give after the routing stage's
adjustments (30% of Metal2 and Metal3, 15% above) and the TopMetal1 straps. A net is counted once per cut, so the
count is an upper bound on the wires for a net that crosses on one layer. Most of the nets are not named by bus,
because buffering renames them. The buses that name them are the macros' read data, write data, masks and
addresses, which cross the bands and the fragment column.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Cut
     - Length (um)
     - Nets
     - Tracks
     - Share
   * - north strip to the macro rows, full width
     - 858.7
     - 418
     - 3,044
     - 14%
   * - west band at the middle, lanes 0 to 3 and the fragment ports
     - 194.7
     - 556
     - 690
     - 81%
   * - fragment column, west band to east band
     - 1,415.7
     - 870
     - 2,939
     - 30%
   * - east band at the middle, lanes 4 to 7
     - 160.8
     - 317
     - 569
     - 56%
   * - macro rows to the south strip, full width
     - 858.7
     - 665
     - 3,044
     - 22%

The west band at the middle is the tightest cut, because the plan and the write selection of both banks meet
there. The fragment column's tracks are counted without the vias that join the TopMetal1 straps to the macros'
Metal4 supply pins, which pass through Metal5 and take some of its tracks at each crossing. The global route of
run r08 shows them as the only horizontal overflow of the slice, in lines under the straps over the fragment
column. The previous arrangement, a single column of the macros lying flat with the logic in a 149 um band beside
it and in the areas north and south, gave every wire between the north and south ends that band alone. A trial
global route of its placement (run r07) came to 5,643 tracks over the adjusted capacity with 15.8% of the die above
what detailed routing can fill, against 87 tracks and 3.1% for this arrangement on the same netlist.

Top outline
-----------

The four slices stand side by side in one row, all R0, so their pins are identical and no bus crosses a slice.
``u_slice0`` abuts ``u_slice1`` and ``u_slice2`` abuts ``u_slice3``: the slices have pins only on their south and
north edges, and the track budget finds one net, the core reset, that would use a channel between them. The two
span-queue macros stand stacked in a centre column between ``u_slice1`` and ``u_slice2``, turned R90 so that their
pins face the column's 40 um logic band on the east side. The low word's macro stands to the north, next to the span
input register, because its write data passes the span checks, and the stack ends 60.48 um below the north strip,
where the queue's buses turn from the column into the strip. The column keeps two lanes without rows, 15 um beside
``u_slice1`` and 15 um between the logic band and ``u_slice2``, for the queue's buses, the bus interface's read path
and the counters' paths, which run up and down the column on Metal2, Metal4 and TopMetal1. The queue macros' read
capture flops are fixed beside their pins as in the slice.

The texture bus crosses the die in the slices' band. At each die edge a column of rows as high as the band holds
the bus's edge registers: 24 um wide at the west edge, where each bit has its register, a ``sg13g2_buf_8`` that
drives the wire across, its input buffer and its hold delays, and 17.28 um, one scan flop, at the east edge, where
each bit has its register and its output buffer. Each bit has a TopMetal2 pin on both edges at the same height. The
heights are TopMetal2 tracks that keep more than the spacing rule from the straps, at most one in each 7.20 um
routing cell of the global router, nearest the cell's middle, spread evenly over the band, 145 of the 169 such
tracks. A bit's driver and east register stand in the row of its track and its west register in the next free
row, so the wire between them runs straight along its track over both slice pairs and the centre column, on
TopMetal2, which the slices leave free. The wire is kept from repair, and the global route stage replaces its guides
with the routing cells of its pins on every layer and its track's row on TopMetal2 from end to end, because the
global router otherwise sends some bits round through the strips where a cell on the way is busy. The wire is
3.7 mm long and is driven without repeaters, since TopMetal2 has 0.0145 ohm per square (section Bus plan).

No fences are used. Instead, the flops of the feeders, the collectors and the coverage stages are fixed in bit
columns, the texture registers and drivers in the edge columns and the capture flops beside the macros, before
placement. All other cells are placed freely.

Each bit of a feeder or collector keeps its entries, its head and its skid or input register in one column, so the
entry and select wires of the queue run along the column and only the write data and the head data cross the strip.
Two bits share a column, with their flops alternating up it, and the columns of one queue stand side by side at
26.40 um, the slice's width over the 32 columns of a collector rounded down to the site, ordered by the x of the slice
pins that they serve.
A collector's columns stand in the south strip below its slice's result pins. From the south edge upwards a column
holds the coverage and skid register bits of its two beat positions, the two head bits, the 8 entries of each bit
and the two input register bits, 24 rows in all. Slice s fills bits 64s to 64s + 63 of the beat, so the coverage
register needs no wire along the strip. A feeder's 19 columns of 6 rows stand in the lowest rows of the north strip
above its slice's op pins, heads nearest the slice and skid registers above them.

The coverage pins stand on the south edge, each under the bit column of its coverage register, so they spread over
the width of the four slices. ``cov_valid`` and ``cov_ready`` stand at the centre of the column, 1.92 um apart. The
merge's control, which takes the heads of all four collectors at once, is placed freely.

For sizing, the top's cells are counted in four groups. The collectors and the merge stand in the south strip. The
span queue, distributor, AHB slave and clock-domain crossings are given to the column, and the texture registers to
the edge columns. All other cells, the feeders among them, stand in the north strip.

Each strip is as high as the largest of its needs, in whole rows. The cells need their area at 64% over the core
width, with no credit from the column. The wires that cross a strip need tracks. Two slices stand on either side of
the column, so a cut beside it crosses the edge pins of two slices. The result wires stay in the bit columns below
their own slice and are not counted. The strip's horizontal layers are Metal3 and Metal5 at 0.42 um and TopMetal2 at
4.0 um. The router leaves 70% of the Metal3 tracks, 85% of Metal5 and 60% of TopMetal2 after its layer adjustments
and the power straps, and the wires that cross a strip are given 55% of those, because the strip's own cells, their
clock tree, the hold buffers and the slices' diodes take the rest. That gives 2.11 wires per micron of strip height.
A north strip sized at 65% of the tracks, 10 rows, overflowed at the global route of run r14 beside the column, where
the feeders' heads, the AHB registers and the distributor's ops meet, and one at 50%, 13 rows, routed. The bit
columns need their rows with a row to spare. The row of each strip that touches the slices is cut (below), so the
cells and the bit columns get one row more, while the wires keep that row's tracks. The outline is built as
follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value, run r18
   * - centre column, a 15 um lane, 219.77 um of macro, a 5 um halo, 40 um of logic, a 15 um lane and a site
     - 295.20 um wide
   * - core width, west edge column (24 um), east edge column (17.28 um), a site beside each, 4 slices of 858.72 um
       and the column
     - 3772.32 um
   * - slice band, the slices' height, 451 rows
     - 1704.78 um
   * - north strip, cells (81,555 um2) at 64% over the core width, and the cut row
     - 33.78 um, 9 + 1 rows
   * - north strip, 2 x 44 slice pins (88 wires) at 2.11 per um
     - 41.66 um, 12 rows
   * - north strip, feeder columns of 6 rows, a spare row and the cut row
     - 30.24 um
   * - north strip, 12 rows
     - 45.36 um
   * - south strip, cells (224,991 um2) at 64% over the core width, and the cut row
     - 93.19 um, 25 + 1 rows
   * - south strip, 2 x 46 slice pins (92 wires) at 2.11 per um
     - 43.56 um
   * - south strip, collector columns of 24 rows, a spare row and the cut row, 26 rows
     - 98.28 um
   * - column cells, edge column cells
     - 61,724 um2, 20,521 um2
   * - core height, south strip, slice band and north strip
     - 1848.42 um
   * - die, margins of a site west and east, a row south and 0.84 um north
     - 3773.28 x 1853.04 um
   * - die area, aspect ratio
     - 6.992 mm2, 2.04 : 1
   * - utilization, 392,212 um2 of cells over the free rows
     - see below

The margins hold no ring, because the TopMetal2 straps end in the supply pins at the die's west and east edges. They
keep the cells a site from the west and east edges. The core's south edge must lie on the row grid, which takes a
whole row there, and the north margin keeps the top row's rail off the die edge. Rows stop a site short of the
slices' west and east edges, where the slices keep their own cells 4.8 um inside. The row that touches a slice's
south or north edge is cut: its rail there lies beyond the end of every TopMetal1 strap, and in run r15 those rails
took no via and the cells on them dropped. The slice abstract obstructs Metal1 only over its core, so the top's
rails can run beside it. Rows stop 5 um short of the queue macros, whose pins need the room.

The die meets the 7 mm2 cap. Against run r12 (7.290 mm2) the four slices (5.856 mm2) and the queue macros
(0.301 mm2) are unchanged, the free rows fell from 0.750 to 0.724 mm2, and the rest of the top from 0.383 to 0.111
mm2: the north strip's 12 rows of wires alone, the two 10 um channels with their halos, the column's 15 um halos
beside the macros and slice 2, the slices' 5 um halos and the wider margins are gone, the edge columns came in, and
the rows that touch the slices (0.026 mm2) are cut. The south strip lost 4 rows with collectors of 10 entries
(section Flow control and credits). The record of run r14 gives the account item by item.

The top's utilization is 54.2% (392,212 um2 of cells over 723,826 um2 of free rows, run r18) against 64%, and the
design does not meet that target. The cells would fill 612,800 um2 of rows at 64%. The north strip is as high as
its wires need (12 rows, where its cells and the cut row need 10), the
column's logic band as wide as the wires up the column and the capture flops need, and the edge columns hold the
texture stations beside their pins over the band's height. Cutting rows out of these places would raise the figure
without freeing any area, so they are kept. The floorplan check reports the miss as open, and the design review
lists it.

The pins are placed as follows. The scan, clock, core reset and span pins stand on the north edge west of the centre
column's middle, and ``hclk``, ``hresetn`` and the AHB pins east of it, 1.92 um apart on Metal4, so that they stand over
the column, the span group overhanging its west side by 11.76 um and the AHB group its east side by 34.8 um. The
coverage pins stand on the south edge as described above, on Metal4. The texture inputs stand on the west edge and the texture outputs on the east edge, on TopMetal2, 4 um long and 2 um wide, at the
heights given above, with the valid pin lowest and bits 0 to 143 upwards. Bit i of ``tex_in_data`` stands at the
same height as bit i of ``tex_out_data``, and the pin table gives every height.

The centre column replaces an arrangement with the queue macros R0 in a full-width north strip of 250 um, which was
219.77 um of macro and a 30 um band for their pin escape. There the strip height followed the macros and not the
cells. On a 3.65 x 1.89 mm die the strips covered 3.65 x (0.25 + 0.11) = 1.314 mm2, the macros and their keep-outs
took 0.324 mm2, and 0.45 mm2 of cells over the remaining 0.990 mm2 gave 45%.

Track budget at the top
~~~~~~~~~~~~~~~~~~~~~~~

The slices block Metal1 to TopMetal1 and the queue macros Metal1 to Metal4, so a wire of the top runs in the
strips, in the centre column, in an edge column or on TopMetal2 over a slice. The slices abut in pairs, so no plain
channel lies between them. ``make top-track-budget`` counts on the placed top the nets that cross each cut through
these regions, by bus, against the tracks that the layers running across the cut leave free. The cuts are found
from the slices, the queue macros, the rows and the supply straps:

- in each strip, a vertical cut at every slice edge, from the slices to the strip's last row, with one cut where
  two slices abut. The cuts beside the column show what enters and leaves the column;
- across the centre column, a horizontal cut above the queue macros, one beside each macro and one below them;
- across each edge column, a horizontal cut near each strip and one at the middle, each on a TopMetal2 strap so
  that the cut holds the via stack joining the column's Metal4 supply pair to the strap;
- over each slice, a vertical cut through its middle over the slices' height, where only TopMetal2 is free;
- across a plain channel, where two slices do not abut, a horizontal cut at half the slices' height.

A net crosses a cut when its pins lie on both sides of it. A net whose pins all stand in the band (the edge
columns, the centre column and any channel) runs across the slices between them on TopMetal2 at the mean height of
its pins, and counts at the cuts over those slices and never in a strip. A net with pins in both strips and none in
the band is taken through the column, channel or edge column that adds the least wire, and the point where it
leaves that lane counts as a pin of the strip. Each net counts once at a cut, and a buffered net counts as the
nets between its buffers. A net takes the bus of the units and ports that it reaches through buffers and
inverters, and a net between unnamed gates takes that of the nearest named unit. Scan data and scan enable pins
name no unit, and a wire whose pins beyond a cut, away from its driver, serve scan alone counts as scan there.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bus
     - Nets
   * - texture
     - ``tex_`` ports and ``u_tex_pipe``
   * - ops, distributor to feeders
     - ``u_distributor`` and the feeders
   * - ops, feeders to slices
     - the slices' ``op_`` pins
   * - results and coverage
     - the slices' ``res_`` pins, the collectors, ``u_cov_merge`` and the ``cov_`` ports
   * - span queue
     - ``span_`` ports, ``u_span_queue`` and the queue macros
   * - AHB registers and counters
     - ``ahb_`` ports, ``u_ahb_regs``, the counter crossings and the slices' ``stat_`` pins
   * - scan
     - nets that drive only scan data and scan enable pins, and the ``scan_`` ports
   * - clock
     - nets that drive a clock pin, ``clk`` and ``hclk``
   * - reset
     - nets that drive only reset pins, the reset synchronisers, ``rst_n`` and ``hresetn``

A track counts where a wire of the layer's width keeps the layer's spacing to every obstruction in the cut's
window, which are the slices' and macros' abstracts with their pins and the supply's straps and via stacks. A track
that lies exactly at the spacing counts as blocked, as the router takes it. A vertical cut is a window as wide as
the pitch of the TopMetal1 straps, because a wire along a strip passes the via stacks under every strap, and a
horizontal cut a window of two rows. TopMetal1's track pitch of 2.28 um is finer than its width and spacing, so
only tracks 3.28 um apart count. The routing stage's layer adjustments are then taken off, and TopMetal2 keeps all
of its tracks. The TopMetal2 straps leave 10 of the 15 tracks in each 60 um free, and the rule TM2.bR does not arise
because no strap is wider than 5 um. Over a slice the table also gives the routing cells of the global route
(15 Metal2 pitches, 7.2 um) that hold a free TopMetal2 track.

Each bus takes its layer and route from the table as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Bus
     - Layers
     - Route
   * - texture
     - TopMetal2
     - straight across the slices and the centre column from the west register to the east register, one track in
       a routing cell of its own, with guides fixed by ``flow/wcb_top/route_guides.tcl``
   * - ops, distributor to feeders; span queue; AHB registers and counters
     - Metal3, Metal5
     - along the north strip, from the column to the feeders and to the north edge's pins
   * - AHB registers and counters
     - Metal3, Metal5
     - along the south strip, from the slices' ``stat_`` pins to the column
   * - results and coverage
     - Metal3, Metal5
     - in the south strip below their own slice, where at most 8 wires cross a slice edge
   * - span queue; AHB registers and counters
     - Metal2, Metal4, TopMetal1
     - up and down the centre column in its lanes, on TopMetal1 over the macros
   * - scan, clock and reset
     - every layer of the region
     - into the edge columns from both strips, and across the slices on TopMetal2 where the top's own chain steps
       between the column and an edge column, once over each slice pair

In run r18 the tightest cuts are beside the centre column. In the north strip the cut beside ``u_slice2`` carries
111 nets on 136 tracks (82%) and the one beside ``u_slice1`` 88 on 135 (65%), above the 55% of the strip's tracks
that its height gives to wires crossing it; the strip routed with no violation. Beside the low word's macro the
column carries 195 nets on 247 tracks (79%), where the span queue's buses and the counters' paths run side by side.
Over each slice 146 nets cross on 286 free TopMetal2 tracks (51%), the 145 texture wires and one scan step, since
the top's own chain crosses each slice pair once (section Modes, scan and clock gating). The south strip stays at
or below 41%, most of it the slices' counters, and the edge columns at or below 10%.

.. include:: generated/top_track_budget.rst

Power plan
==========

Each slice routes signals on Metal1 to TopMetal1. The router's own signal wires start at Metal2, because Metal1
holds the cells' pins and rails. The slice's standard cells take power from Metal1 rails (0.44 um) along the rows.
TopMetal1 straps run north to south over the whole slice, 2.2 um wide, with VDD and VSS 3.28 um apart and a pair
every 60 um, and are joined to the rails. TopMetal1 is also the north-south signal layer over the macros, so its
straps are kept narrow. The top feeds them from its TopMetal2 straps at every crossing, 60 um apart, so their width
adds little to the drop. The macros lie on their side, so their Metal4 power pins (``VDD!`` and ``VDDARRAY!`` to
VDD, ``VSS!`` to VSS) run west to east under the TopMetal1 straps, which are joined to them at every crossing. An
index macro, 137 um wide, is crossed by at least two pairs and a fragment macro, 220 um wide, by at least three.
Metal5 carries no supply in the slice and is left to the wires that cross the macro columns. The slice's power pins
are its TopMetal1 straps.

The top routes signals up to TopMetal2. Its own cells take power from Metal1 rails and from TopMetal1 straps 4 um
wide, with VDD and VSS 6 um apart and a pair every 60 um. The TopMetal1 pairs keep out of the edge columns, whose
TopMetal1 the texture pins' vias need: their offset is the first one from the TopMetal2 strap offset, in steps of a
site, on whose pitch
no pair reaches into either edge column. Each edge column takes instead a Metal4 pair, 1 um wide with 1 um between
VDD and VSS, along its inner side 2.70 um from the slice, joined to the rails of every row and to every TopMetal2 strap
that crosses it. Each stack to a strap has a TopMetal1 pad 1.9 um wide, which must keep 1.64 um to the slice's
TopMetal1; a stripe 0.5 um from the slice lost its stacks in run r15.
TopMetal2 straps run west to east across the whole die, from the west edge to the east edge, 4 um wide, with VDD
and VSS 6 um apart and a pair every 60 um, starting with VSS 21.22 um above the core's south edge. That offset puts
the 46 um between two pairs on the TopMetal2 track grid, so that ten tracks of each 60 um keep more than the
spacing rule from the straps, as the router counts them, for the texture wires (section Top outline). Vias join the TopMetal2 straps to the top's TopMetal1 straps, to the edge columns'
Metal4 pairs and to the TopMetal1 straps of each slice wherever they cross. The queue macros lie on
their side, so their Metal4 power pins run west to east. They are crossed by TopMetal1 stripes 2 um wide, with VDD
and VSS 2 um apart and a pair every 32 um, which leaves most of TopMetal1 over them to the wires that run up the
column, and the stripes are joined to the TopMetal2 straps.

The top's power pins are the ends of its TopMetal2 straps. Each strap carries a pin of its net, 2 um by 4 um on
TopMetal2, at its west end and at its east end, 62 pins a net. The grid generator stops a strap short of the die
edge where a texture pin stands 4 um beside its end, so the top's grid script draws such straps on to the edge and
adds their pins, and fails unless every strap has both; in run r17, 19 VSS straps without pins took the top's drop
on VSS to 1.18%. TopMetal2 lines wider than
5 um must keep 5 um to any line that runs beside them for more than 50 um (the kit's rule TM2.bR). The straps are 4
um wide, so the rule does not arise, and the two straps of a pair stand 6 um apart in any case. ``make tm2-spacing``
measures the rule on the final layout.

The static drop budget of 3% per rail is shared as 2% in the slice and 1% in the top, because the drops add. The
targets hold at the slow corner (1.08 V, 125 C), where these are 21.6 mV and 10.8 mV. A 4 um TopMetal2 strap (14.5
mOhm per square) across the 3.77 mm die, fed at both ends and loaded evenly, drops 1.71 mV per mA that it carries, so
a strap may carry at most 6.3 mA for 10.8 mV, about 196 mA for the 31 VDD straps. The four slices draw about 150 mA
of that at the slow corner, so the straps alone take most of the top's share, and the figure of each run is in the
runs. The technology LEF's DC current limits are 16 mA/um on TopMetal2, 15 mA/um on TopMetal1, 2 mA/um on Metal5 and
1 mA/um on Metal1, so a 4 um TopMetal2 strap may carry 64 mA, a TopMetal1 strap 60 mA at the top and 33 mA in the
slice and a rail 0.44 mA. ``make grid-current`` adds each rail's drop over both levels from the sign-off runs and
holds every segment and via of the grid to the technology LEF's limits (figures in the runs).

Sign-off computes the power, and the drop at that power, at the slow corner. The drop is the grid's resistance times
the current that the cells draw, and the current is the power over the supply. Dynamic power scales with the
switched capacitance times the square of the supply, so from the typical corner (1.20 V, 25 C) to the slow one the
power falls to about 0.81 of its value and the current to about 0.90. The slow corner's extraction takes the largest
wire capacitance, about 12% more on the wires, and its slower edges spend more energy inside the cells, so the
current falls a little less. The cells' leakage at 125 C is 4.5 times that at 25 C but still under 0.1% of the
slice's power. The drop in mV should therefore fall by somewhat less than 10%, and as a share of the 10% lower
supply it should stay about the same or rise a little. Run r32 measured the slice's current falling from 40.6 to
37.4 mA (0.92) and its drop from 0.882 to 0.822 mV (0.0735% to 0.0761%), and the top's current from 190 to 175 mA
(0.92) and its drop from 10.27 to 9.47 mV (0.856% to 0.877%). Sign-off takes the kit's metal resistances at every
corner, so the drop at 125 C leaves out the rise of the metals' resistance with temperature.

The grid carries its largest current at the fast corner (1.32 V, -40 C), where the same workload draws 45.8 mA in
each slice and 214 mA in the whole block (run r32). ``make grid-current-fast`` holds the grid to the LEF's DC
limits at that current, from runs of power and drop at that corner (``make power-corners``). The typical and fast
corners' figures are in the integration notes, section Power.

Metal fill
==========

Each level's GDS is streamed from its final DEF with the layouts of its cells, and metal fill is then added to its
top cell on the kit's fill datatype (22) of Metal1 to TopMetal1. Fill boxes are placed where they lie wholly in the
free area, the largest first: 5 x 2, 2 x 5 and 2 x 2 um, 0.6 um apart, on Metal1 and Metal5, the same and then
2 x 1, 1 x 2 and 1 x 1 um, 0.45 um apart, on Metal2 to Metal4, and 10 x 5, 5 x 10 and 5 x 5 um, 3 um apart, on
TopMetal1. The kit asks for fill boxes of 1 to 5 um, 0.42 um apart and from drawn metal (5 to 10 um and 3 um on
TopMetal1). Metal2 and Metal3 take the small boxes because the memories' own wiring and the routing leave few wide
gaps there, and Metal4 because the clock guard of the layers next to it takes more of it (below). Each polygon of the free area sets its own grid, which fills narrow areas better than one grid for the
die. Where two polygons meet at a corner, their grids can put two boxes closer than the kit allows, and both boxes
are dropped. The memories and, at the top, the slices keep every layer that they draw to themselves, and each slice
carries its own fill. Metal1 fill stays within the rows, where the abstract's Metal1 obstruction lies, and every
fill box keeps its space to the die's edge, so a parent's wires beside the block meet no fill closer than the rules
allow. TopMetal2, which holds the top's straps and the texture wires, is not filled.

Each layer is filled to the kit's minimum global density with a margin of 3 points, not to all that fits: 38% on
Metal2 to Metal5 and 28% on TopMetal1. The fill starts 0.45 um from drawn metal (3.1 um on TopMetal1), and where the
layer then stands above its target, the space to drawn metal grows in steps (0.6, 0.8, 1.0, 1.25, 1.5, 2.0, 2.5 and
3.0 um; 4, 5, 6, 8 and 10 um on TopMetal1) to the widest that still reaches it. A layer that stays under its
target at 0.45 um keeps that space. Metal1, whose density is the cells' own, keeps 0.45 um.

Fill adds capacitance to the wires beside, above and below it, and without fill the layouts had less than 0.1 ns of
setup margin in places (integration notes, section Metal fill and timing). Two kinds of nets are guarded:

- every clock net, which the fill keeps at least 1.0 um from on its own layer from Metal3 up, and, from Metal4 up,
  1.0 um from the clock wires of the layers next to it, seen from above or below, since fill on the trees moves
  their insertion and skew; in the tops Metal3 fill also keeps 1.0 um from the Metal4 clock wires above it, while
  the slice's Metal3 fill stays under them, because keeping it off took the slice's Metal3 from 35.7% to 34.8% of
  its die, under the global minimum, and Metal2, which carries the leaves' short stubs, is not guarded;
- every net on a setup path of the functional mode whose slack at the slow corner is under 0.5 ns, which the fill
  keeps at least 2.0 um from on its own layer and 1.0 um from, seen from above or below, on the layers next to it.

The guard is taken from the routed level before fill, extracted as sign-off extracts it and timed under the
committed constraints (``build/LEVEL/fill_guard.txt``). ``make fill-timing`` then times each level with its fill
(integration notes, section Metal fill and timing), and the hand-off views are written at both ends of the fill,
without it and with it grounded (section Timing views and corners of the integration notes).

With the fill of release 1.3.1, which filled every layer as far as it went, the ECO top lost 0.172 ns of setup and
0.178 ns of flat setup, down to -0.023 and -0.132 ns. Release 1.3.2 kept the fill off the clock wires on their own
layer alone, and the fill over and under them still added 3.15 pF to the release 1.1 top's clock nets, so that a
texture input register's clock came 56 ps later with the fill grounded and the release 1.1 top's flat hold with the
fill's ends mixed fell to -0.008 ns (integration notes, section Metal fill and timing). With the guard of the
neighbouring layers, and in the tops with their Metal3 fill also kept off the Metal4 clock wires above it, timed
with the fill as grounded metal in run r32, the ECO top loses 0.018 ns of setup (+0.131 ns left) and 0.018 ns flat
(+0.028 ns), the release 1.1 top 0.013 ns (+0.359 ns) and the slice 0.003 ns (+0.244 ns), hold stays positive at
both ends in every mode, level and flat context, and so does every slack with the ends mixed. The fill's effect on each level, mode, clock tree and slice budget is tabled in the integration notes,
section Metal fill and timing.

Clock trees
===========

Each level builds its trees in the clock-tree stage, on the placed layout, with the settings of its own clock
script. Leaves drive at most 8 sinks, the kit's fanout limit, within 60 um, and the tree is built from
``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` under an ``sg13g2_buf_16`` at the root. Its skew is bounded
at 0.15 ns, because the tree builder would otherwise trade skew for slack, which the port budgets would then pay.
Clock wires are routed on Metal3 to Metal5 in the slice and on Metal3 to TopMetal1 at the top.

Once the tree stands, the clocks are propagated and the constraints are read again, so that every port budget
counts from the mean arrival of the built tree at the port registers. Setup is then repaired 0.3 ns past zero and
hold 0.1 ns past zero at the slow and the fast corner together, because the SRAM inputs lose hold once the wires are
extracted. The hold buffers can take more loads than the fanout limit, so the loads are repaired and hold is
repaired once more before the cells are legalized.

The slice has one tree, for ``clk``. Its sinks are the 3,189 flops of run r12 and the clock pins of the six macros.

The top has two trees. The ``clk`` tree reaches the top's ``clk`` flops (4,996 in run r12), the clock pins of the two queue
macros and the ``clk`` pins of the four slices. Each slice pin is a sink with the insertion delay of the slice's
timing view, which is written after the slice's own tree is built, so the tree taps the slices' pins early by about
that delay and balances the slices' registers against the top's. The routed slice's views serve the sign-off build,
and the view of the slice's clock-tree stage (``ABSTRACT_STAGE=6_cts``) lets the top be built beside the slice. A
view from before the slice's tree is not used, because it gives the clock pin the load of every register of the
slice and no insertion delay. ``hclk`` has its own tree over its 307 flops. The two clocks are asynchronous, so the
trees are not balanced against each other.

The slice's figures below come from run r06 (the flow of commit a0ce5b3), and the top's from a build of the same flow
with the top floorplan of commit a188de0 and the slice's clock-tree view. They are on wires estimated from the
placement, and the skew is the tree builder's, with the slices' insertion delay counted at the top.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 24 12 24

   * - Tree
     - Sinks
     - Buffers
     - Latency
     - Skew
     - Slack after repair
   * - slice ``clk``
     - 3,332
     - 839
     - 1.40 to 1.51 ns
     - 108 ps
     - setup +0.310 ns (slow), hold +0.100 ns (fast)
   * - top ``clk``
     - 5,796
     - 1,509
     - 0.99 to 2.57 ns, the slices' pins earliest
     - 133 ps
     - setup +0.290 ns (slow), hold +0.100 ns (fast)
   * - top ``hclk``
     - 307
     - 98
     - 1.41 to 1.43 ns
     - 27 ps
     -

Bus plan
========

All span, coverage and texture signals are registered at the edge of the block. The top's buses run in the strips
and the centre column on Metal2 to Metal5, with some TopMetal1 and TopMetal2, because the slices block Metal1 to
TopMetal1. The texture bus alone crosses the slices, on TopMetal2 over them, so the slices have no feedthrough pins. Every station is a register of the
latency table. The collector's input register is the one station added, for the slice's ``res_valid`` budget, and
it brings the cover latency to 12 cycles. Repeaters are placed by the repair steps after placement, after the clock
tree and on the global route.

.. list-table::
   :header-rows: 1
   :widths: 16 10 50 24

   * - Bus
     - Wires
     - Stations and path
     - Pins
   * - span
     - 65 + 1
     - pins, input register (edge 1) west of the column's middle, queue macros' write pins down the column
     - north edge, west of the column's middle
   * - queue to feeder
     - 64, then 4 x 38
     - head register fixed at the macro pins (edge 2), distributor, feeder bit columns (edge 3) above their
       slices' op pins
     - none
   * - op
     - 38 + 2
     - feeder heads, in the lowest rows of the bit columns, to the slice's north edge pins, no station
     - slice north edge
   * - result
     - 65 + 1
     - slice result register (edge 9) to the collector's input register (edge 10) at the top of its bit columns
       below the slice, ``res_credit`` back from the second credit register
     - slice south edge
   * - status
     - 4 x 44 + 1
     - slice status pins on the south edge to the counter snapshot in the column, ``stat_clear`` back
     - slice south edge
   * - coverage
     - 256 + 2
     - collector heads to the coverage and skid registers (edge 12) in the same bit columns, and down to the pins
     - south edge, under the bit columns, with ``cov_valid`` and ``cov_ready`` at the centre
   * - take
     - 1
     - merge control at the south centre to every bit column of the four collectors
     - none
   * - texture
     - 145
     - west register (edge 1) in the west edge column, a ``sg13g2_buf_8`` beside it that drives the wire, one
       TopMetal2 track across both slice pairs and the column, east register (edge 2) in the east edge column; no
       repeater, since the 3.7 mm TopMetal2 wire has about 27 Ohm and 0.5 pF
     - west and east edges on TopMetal2 over the slices' height, bit i at the same height on both
   * - AHB
     - 59 + 1 in, 34 out
     - pins to the bus slave in the column, read data back to the pins
     - north edge, east of the column's middle

``make bus-plan`` measures every bus on the routed levels and writes a table for each top, named by the run that
built them (``RUN``): the release 1.1 top and the ECO top, which is the top handed over. Each bus is followed from
every load back through its repeaters and hold delays to its driver. Its stations are the registers and macros at
either end, its layers are the shares of the routed wire of the nets passed, and its longest run is the distance
from driver to load along x and y. The slacks are those of flat timing of both routed levels (``make
flat-timing``: the top's and the slice's routed netlists linked, each slice's parasitics read by instance,
propagated clocks), setup at the slow corner and hold at the slow and at the fast corner. The parasitics are
sign-off's extraction of the fill copies of ``make fill-timing``, at both ends of the fill, and each slack is the
worse of the two ends, with the end named. Flat timing times ``scan_en`` last, with its case analysis lifted and
both clocks at 40 ns, as in ``shift``, and with the 0 to 10 ns budget of the scan ports counted from the mean
arrival of ``clk`` at the registers, as ``shift`` counts it.

.. include:: generated/bus_plan.rst

.. include:: generated/bus_plan_eco1.rst

The figures of each run are in the table above and the run's record. No functional bus calls for a station, so none
adds a cycle to the cover latency. The run from the distributor to the far feeders starts from registers and decoded
flags, so little logic stands before it, and the merge's take signal starts from the collector heads and the skid
register, never from ``cov_ready``.

Model checking
==============

The slice pipeline and the top's flow are checked with two Murphi models, which ``make model`` runs outside CI. A
run passes only when the verifier finishes within five minutes without an error.

Slice pipeline model
--------------------

The slice model steps the pipeline one clock at a time through P0 to P4 with every table of the slice: the index and
fragment memories, the free bitmaps with their ready pointers and free counts, the reservations, the history of the
last 4 ops, the fragment forwarding registers, the delayed frees and returns and the in-order count. It plans passes,
bank choices and reservations as the sections Passes and bank choice and Reservations and frees state. Passes hold P0
and P1, and no other stall exists. A read that meets a write to the same word at the same edge returns an undefined
value, so any use of it that forwarding does not cover is reported. The model holds each pixel in a word of its own,
so the sharing of an index word by two pixels is checked by the testbench with the SRAM models of the section
Memories, not by the model. Each op is checked at P4 against a sequential reference of the same ops (the counts
read and written, the split flag, the pool-dry decision and the clamp). The model also checks that every pointer
has exactly one owner, that a split admitted at P4 always has a reserved pointer, that no pass reads or writes a
bank twice, that ops leave P4 in order, that the pipeline keeps moving, and that the memories equal the reference
whenever the pipeline is empty.

It runs at 2 lanes, 4 groups, 2 samples per pixel, 2-bit counts, 1-bit deltas, 18 fragments per bank with G = 8 and
C = 20, increments of +1 and runs of 3 ops. A spread too wide for the 1-bit delta is clamped to 1, because such a
delta cannot keep the parity. Four start states, in which most of a bank is held by pixels outside the model, make a
full bank, the fallback, two-pass ops and a dry pool reachable within 3 ops. The model leaves out the two-entry input
buffer, empty ops, the cover rules (it compares the counts a cover reads), the clamp and dry counters (it compares
each op's events), the index clear after reset and increments other than +1. A run of 3 ops explores 2,830,123
states in about 3.5 minutes on two threads.

The model passes with the following rules, which the slice follows:

* P2 forwards from the history of completed ops and from the passes of the op in P4 that have already left it.
* A pass reads only the pointer that the pixel holds after the passes that have left P4.
* P2 sees the results of completed ops and completed passes only. The slice gives it the same view by letting an op
  take the newest history entry at its first pass and update it with each later pass.
* A lane that a pass still in P3 or P4 holds in a slot gets a slot in that bank, and with a partial mask a
  reservation, so that it can split again after a merge ahead.
* A lane reserves only in the pass that gives it its slot, from the pointers ready in that P2 cycle.
* A returned reservation becomes ready again 3 cycles after its P4, as a freed pointer does.

Three variants of the models must fail, and do: the history aged by cycle (an undefined index read is used at P4),
G = 1 (an admitted split finds no reserved pointer) and credits spent at P4 (a result leaves P4 without a credit).
The slice model found four cases, each of which the testbench replays at full size in its ``directed`` and ``pool``
runs: history across a two-pass op, reading a split made by an op still in P4, a cover ahead that frees a pointer in
the bank read next, and the pool at C - 1 with split, merge and split again.

The model runs at G = 8, the guard that the section Pool capacity and guard derives, and passes. Because its
reservation scheme is the slice's, the derivation gives the same value at its size. G = 1 fails, as stated above,
but G = 2, 4 and 7 pass every run of 3 ops as well. Runs of 3 ops at 2 lanes do not put enough passes in flight to
fill every term of the derivation at once, so the model shows that G = 8 is enough but not that it is the smallest
guard. That rests on the derivation alone, and the testbench's ``pool`` run covers a pool filled to C, frees and
splits back to back, and new splits sent to a full bank.

Top flow model
--------------

The flow model holds the distributor, four feeders, the slices with their registered ready, input buffer and
credits, four collectors with their input registers, the merge and the coverage register under any pattern of
``cov_ready``. A collector's input register is one of its entries and holds its result while the rest of the
collector is full, and a credit returns two cycles after the merge takes an entry. A push into a full queue, a
result that meets a full input register, a credit returned to a slice that holds all of them, a result that leaves
without a credit and a beat whose four results belong to different quads are errors. It checks that beats leave in
quad order, that credits, results in flight, collector entries and credit returns always add up to the collector
depth, and that all issued covers can still be delivered from every state. It runs with feeders of 2, a one-entry
input buffer, 3 slice stages, collectors of 2 (the input register and the head) and 3 quads per run (runs of 4 quads
do not finish in five minutes). The span queue, the distributor's span checks and its late count of free feeder
entries, the feeder's skid register, which only splits the feeder's queue, the merge's skid register and op contents
are left out, and cover and empty ops are one kind.

Mutant proofs
=============

Three mutants of the sign-off mutant check survive every testbench run, because they cannot change the ports. Two
change valid bits of the slice's index history, which the forwarding reads only together with the entry's written
words. The third keeps the clock gate of history entry 2 closed during reset, where the asynchronous reset clears
the entry's valid and written bits anyway and its group and result words are not read until the entry holds words.
A fourth survived in earlier draws of the top's list. It drops the split-bit test from the fresh-pixel condition of
slot 1 in P4. Admission takes only lanes that P4 sees as uniform, so the test matters only where the slot's pixel
entry disagrees with P4's uniform lanes, which no reachable state allows.
``make mutant-proofs`` proves each of them equal to the design at the slice's ports and macro pins with Yosys and
yosys-smtbmc on z3, and ``make mutant-proof NUMBER=n`` finds the description of mutant n in the list of a sign-off
run by its text, since the numbers move when the RTL changes.

Each description names the RTL file, the line at which the sign-off run listed the mutant and the change. Both
copies of the slice are flattened, and every flop is cut into its present state and its next state. A flop behind a
clock gate takes the gate's enable or test enable as its clock enable, an asynchronous reset acts in the cycle in
which it is asserted, and the macros are cut at their pins. Flops of the same name share one present state. The
flops that the mutant may change keep a present state of their own in each copy and are tied by the invariants of
the description. With ``scan_mode`` and ``scan_en`` held at 0, the checks show that a reset cycle from one state in
both copies leads into the invariants, that from every state inside the invariants the ports, the macro input pins
and the next states of the shared flops are equal and the invariants hold again, and that the invariants leave some
state. Together these prove the mutant equal to the design from its first reset on. The induction has depth one,
and each tool run stops after 900 seconds (``--seconds``), which fails the proof. A bad input can take the
invariants of a proof's description, so the same invariants are seen not to prove a mutant that the testbench
catches.

.. list-table::
   :header-rows: 1
   :widths: 26 20 42 12

   * - Mutant
     - Flops kept apart
     - Invariants
     - Result
   * - valid bit of history entry 1 not reset
     - valid bits of entries 1 to 3
     - A valid bit differs only in an entry without written words.
     - proved
   * - valid bit of history entry 0 set in every clocked cycle without a push and kept on a push
     - valid bits of entries 0 to 3
     - As above. A later pass of an op follows its first pass, which set the design's valid bit. In the cycle after
       reset no pass is in P4, and the lanes of the P3 and P4 registers are 0, because the slice's synchronizer
       holds its logic in reset for at least two edges.
     - proved
   * - clock gate of history entry 2 closed during reset
     - group and result words of entries 2 and 3
     - These words differ only in an entry without written words. P2 and P4 take an index word from an entry only
       where the entry holds it. Every entry is clear in the cycle after reset.
     - proved
   * - slot 1 of P4 takes a fresh pixel without testing its split bit
     - none
     - P4's uniform lanes follow its forwarded index view, and a slot's pixel entry agrees with them. The registered
       sources of P2 and P4 name the newest history entry that holds each word. P2's kept view holds the entries
       that were in the history when the op entered P2, and a later pass in P3 sees the index as P4 does outside
       the newest entry's words. The passes of one op follow each other in back-to-back cycles and take disjoint
       lanes, so a lane admitted at the first pass is still uniform in the pass that takes it. Reset leaves an
       empty history and no op in the cycle after it. These are 73 invariants.
     - proved
   * - P2's held view takes entry 3 whatever its group (a mutant that the testbench catches)
     - none
     -
     - not proved, as it must be
   * - slot 0 of P4 never takes a fresh pixel (a mutant that the testbench catches)
     - none
     - those of slot 1's proof
     - not proved, as it must be

ECO 1
=====

Release 1.3 is release 1.1 (commit 7b6cf4d) with ECO 1, which adds the split-pixel peaks and the new ID value
(section Split-pixel peaks). Release 1.2 (commit da45987) made the same change with the peak logic on the slice
ports, and release 1.3 redoes it from the same start. It is a functional ECO on the routed top of release 1.1. The
RTL, testbench and layout scripts of release 1.1 stay as they are, so that make still rebuilds its database, and the
slices with their views, every top-level port and pin, the outline and the power grid stay as released.

Sources
-------

The changes to the RTL, the reference model, the test vectors and the testbench are patches in ``eco/eco1/``.
``make eco1-sources`` copies ``rtl/``, ``tb/``, ``model/``, ``tests/cases/`` and ``design.json`` to ``build/eco1/``,
applies the patches in name order with ``patch -p1`` and stops at a patch that does not apply exactly. Paths of the
copied ``design.json`` that point into the copy are rewritten to it. The testbench of release 1.1 runs unchanged on
the RTL of release 1.1. The model, vectors and testbench are those of release 1.2, and only the RTL patch and the
bad inputs of ``make eco1-bench-bad`` changed for release 1.3.

Patch netlist
-------------

The ECO's logic is written once more as a module whose ports are the release nets that it meets
(``eco/eco1/wcb_eco1_patch.sv``) and synthesized on its own against ``eco/eco1/patch.sdc``. The held copy takes each
count from the data net of its release hold bit, after any hold delay cell of release 1.1, so both registers of a
port see one arrival. The bus side reads the captured held bits of release 1.1. The release driver of each of
``ahb_rdata[10:0]`` now feeds the patch, which drives the port, because release 1.1 reads 0 at 0x050 to 0x05C and the
peaks can be ORed in. The max is kept apart from that OR, so that only its 11 bits run up the centre column from the
captured registers at its foot. The constraints give the decode's registers at the north edge 5.0 ns of arrival and
the read data 13.0 ns of output delay on ``hclk``, which leaves about 2 ns for the selects and the comparator, the
time that the routed column leaves them.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Patch netlist
     - Cells
   * - held copy, delayed clear and peak registers (``clk``)
     - 89
   * - peak bits of the hold register (``clk``) and of the captured register (``hclk``)
     - 88
   * - copies of ``u_hold_gate`` and ``u_capture_gate``
     - 2
   * - peak next state, selects, comparator, read decode and OR
     - 503
   * - total
     - 682

Layout stage
------------

``make eco1-layout`` (``flow/lib/functional_eco.tcl`` with ``flow/wcb_top_eco1/``) starts from the routed top of
release 1.1 before filler placement, because the final database is filled and has no free site. It finds every
release net by query, splices the patch netlist in, and holds every start cell where it is and as it is (locked and
out of repair). No start cell is moved, resized or removed.

Each bit of the held copy is placed beside the release hold bit of its count, and each captured peak bit beside the
captured held bit of its slice and bit, at the foot of the centre column. The delayed clear stands by the branch of
the clear pulse's buffer tree nearest the foot that feeds no slice, so the nets to the slices' ``stat_clear`` pins
keep their wires. The cells that drive a read data port's buffer, or read the release's value of that port, stand at
the buffer, which keeps driving the port. The rest of the logic settles between the cells that it meets, and the
decode's registers and the read data drivers do not pull it up the column. Legal places are then found with the
start cells locked and clear of the Metal1 and Metal2 wires of clock nets. The rows of the south strip are full
around many of the release hold bits, with no gap as wide as a scan flop, so 26 of the 44 copies stand 50 to 690 um
from their hold bits, at the nearest gap (run r22).

The held copy must be clocked no later than the release hold bits, whose clock comes through ``u_hold_gate`` about
1.0 ns after the edge at the fast corner. The new ``clk`` flops are grouped from their legal places, at most eight to
a leaf buffer within 120 um. Each leaf hangs on the nearest ``clk`` branch that drives only buffers and where the
estimate (branch arrival, a tap buffer, the leaf buffer and 0.2 ns a millimetre of wire) comes 0.03 to 0.18 ns ahead
of the hold bits for a leaf with held copy bits, and up to 0.15 ns ahead for the peak registers and the delayed
clear, which read the copy. The estimate is the fast corner's, where hold is judged. At the slow corner the copy's clock
comes 0.36 to 0.65 ns ahead on the routed layout (0.12 to 0.25 ns at the fast corner, run r25), since the hold bits'
clock passes four more stages, ``u_hold_gate`` among them, and each is slower there; the ``stat_held`` ports pay it
in setup margin against their own release 1.1 margins. The peak bits of the hold and captured registers get copies of the snapshot's two clock
gates, each with a root buffer and its own leaves. A release clock net that new pins join takes one tap buffer beside
its driver, which drives them all, so the release's own leaves see one more input pin and no long wire. The 133 new
``clk`` flops join chain 4 and the 44 ``hclk`` flops chain 5, each as one run from the chain flop nearest to them,
with no new scan port.

The slices' hold budget on ``stat_held`` is 0 ns, and release 1.1 kept only +0.008 ns at ``u_slice0/stat_held[6]``.
After each routed round the stage compares the hold slack of every held copy bit and of its release hold bit with
the release hold bit's slack at the start, less that port's budget margin in release 1.1's flat timing (``make
boundary-timing`` on release 1.1 writes it). Where either register would leave less than 0.05 ns of that margin, it
gets a ``sg13g2_dlygate4sd1_1`` on its input. The 0.05 ns covers what the slice's own wires add in flat timing, which
the stage does not see.

The nets whose pins changed are routed in a session of their own (``flow/lib/held_route.tcl``) in which every other
wire stands as special wiring of its net, which the router does not move. A held wire on Metal1 or Metal2 over a pin
of a changed net is routed again with them, so that every pin keeps a way in, except a clock net's wire, which no new
cell stands under. The clock trees' nets, whose spacing rule special wiring does not keep, stay ordinary routed nets
there, and any that the router moves are taken back too. The stage then puts the routed nets' wiring into its
database as the session wrote it, checks that the two agree net by net (``scripts/def_wiring_match.py``) and runs the
rules checker on the whole layout, routing any net that it faults again on its own. Repair after a route touches only
what the ECO added, with a setup margin of 0.05 ns and none for hold (the router's repair still pads hold paths that
meet too narrowly), in rounds of their own route while the worst slack is under 0.02 ns or a held copy's pace
misses. New cells that a route has placed keep their places in a later round. Filler is placed again at the end.

Goals
-----

The goals of ``signoff/wcb_top_eco1.toml`` were derived before the layout run that they judge, from the patch netlist
and the stage's trial placement up to its first global route (``make eco1-trial``, run r22).

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Item
     - Cells
   * - patch netlist
     - 682
   * - buffers that isolate patch inputs of more than four loads (``scan_en``, the core reset)
     - 2
   * - clock: 14 leaves of the new ``clk`` flops, 2 gate copy roots and 13 of their leaves, 9 taps
     - 38
   * - ``scan_en`` tree at fanout 8
     - 30
   * - core reset tree at fanout 8
     - 16
   * - repeaters on the read data and the decode's selects up the centre column
     - 42
   * - repeaters from the held copy of slices 0 and 3 to the foot of the column
     - 15
   * - buffers on the scan path between new flops
     - 3
   * - buffers on the other long nets of the patch logic
     - 35
   * - delay cells on the held copy's inputs, one for each pair that the trial puts short of its port's budget
     - 5
   * - hold buffers, one for each new flop that the trial puts within 0.1 ns of hold
     - 7
   * - cells added (goal)
     - 875

Nets rerouted are the trial's 990 own and touched nets (new nets, and release nets whose pins change: the 44 data
nets of the held copy, the 44 captured held nets, the clock nets that taps join, the scan chain cut points, the
``scan_en`` and reset branches, the clear branch, the read data drivers' nets and the decode's nets) and at most run
r20's rate of 0.6 moved release wires for each of them, 1,584 in all. Cells moved, removed and resized stay 0.

Acceptance
----------

The ECO is accepted only when its routed netlist is proved equal to the patched RTL (``make eco1-equivalence``). The
equivalence checker pairs a copied clock gate with the RTL's one gate only when registers are paired by name, which a
routed netlist does not allow, so the script first requires each copy's clock, enable and test enable to join the
original's through buffers and then compares the copy as a buffer of the original's gated clock. Its sign-off
configuration, ``signoff/wcb_top_eco1.toml``, reads the patched design with the top's limits unchanged. Its frozen
table starts from the routed top of release 1.1 before fill and keeps the pins, the pin order, the outline and the
place of every cell of that start. ``make eco1-budgets`` holds the slice ports to their budgets in the four contexts
of the ECO top, and ``make eco1-wire-report`` lists the nets whose wiring the ECO changed, by kind and by place.
``make views-wcb_top_eco1`` writes the hand-off views of the ECO top, which the integration notes list in their
section Releases 1.2 and 1.3.
