=============
Design review
=============

The plan was reviewed before design work by working concrete cases through it, and each fault below was shown with
its failing case. The plan was then fixed, and the specification states each fix once. The second group of rows
comes from a second reading of the corrected plan and the third from writing the specification. The rows from
DIE-CAP on come from a review of the centre-column floorplan as placed in run r03 and from the first power-up of
the testbench, the three from TOP-FILL on from run r04, and the last five from the rework of the top floorplan and
the slice budgets that followed run r04. Where a row's state has changed since, the fix gives the state of the top
floorplan of commit 5659724. The rows from DIE-FIGURES on come from a review of the changed plan after runs r08 to
r11: the turned slice macros, the repair after routing, the narrower channels, whole-word forwarding, the trimmed
registers and the registered handshakes. It read the specification, the interface manual and the run records and
ran no tool. The rows from EDGE-NORTH-WIRES on come from a review of the top
floorplan of run r14 (texture stations in edge columns on TopMetal2, abutted slices, resized strips and margins,
collectors of 10 entries, ``scan_en`` timed in shift). It read the requirements, the specification's floorplan,
power, bus plan and scan sections and the top's floorplan scripts, recomputed the plan's figures and ran no tool.

.. list-table::
   :header-rows: 1
   :widths: 9 13 30 9 22 17

   * - ID
     - Description
     - Failing case
     - Severity
     - Fix or outcome
     - Test or run
   * - HIST
     - index history aged by cycle
     - Stencil Z on group g writes at the edge where stencil B on g reads. A cover with 4 split pixels in one bank
       runs 4 passes between them and holds B in P1. When B reaches P4 the last 4 cycles' results are all the
       cover's passes, Z's result is gone, and B writes g back without Z's increment.
     - serious
     - The history keeps the last 4 ops, ages by op, and the passes of one op update one entry.
     - slice pipeline model
       and testbench run ``directed`` (a multi-pass op between two same-group stencils at
       distance 4)
   * - CREDIT
     - credits spent too late
     - The blender holds ``cov_ready`` low and 20 cover spans on x 0 to 7 arrive. Slice 0 stops when its credits
       run out, but slices 1 to 3 push 20 empty results into 12-entry collectors, and all later beats are
       misaligned.
     - serious
     - Each op that gives a result (cover or empty) takes and spends a credit at P0.
     - top flow model
       and testbench run ``stalls``
   * - POOL-ORDER
     - pool-dry outcome set by stalls
     - The pool is full. Op A merges a pixel and frees pointer Y, and the next op B splits pixel q. Running the ops
       one at a time gives Y to q, but B's P2 finds nothing free yet, so q stays uniform and the coverage depends on
       stall timing.
     - serious
     - The capacity is C = 1024 - 2G per slice. P4 decides dryness from the in-order split count, and the guard G
       per bank covers reservations and late frees, so P2 always finds a pointer while the count is below C.
     - slice pipeline model (ownership, no leak)
       and testbench run ``pool`` (fill to C, then frees and splits back to
       back, against the reference model)
   * - BANK-TIE
     - bank choice by tie alone
     - Two spans each split one pixel of one group in different cycles. Neither pass has other accesses, the tie
       goes to bank 0 both times, and a cover of the group then needs 2 passes where 1 would do.
     - moderate
     - A new split takes the bank that holds fewer of the group's split pixels, then the bank with more free
       entries. The count covers the ops that have left P4 when the op is planned, so two such spans 1 or 2 cycles
       apart share a bank, and the cover of the group then needs 2 passes.
     - testbench run ``workload`` (``pixels_per_cycle``)
       and testbench run ``directed`` (two split pixels of one group
       in different banks, seen in the pass count)
   * - CLAMP
     - clamp that breaks parity
     - A uniform pixel at 0 takes increment -16 on mask 8'h0F. The spread is 16, the delta clamps to 15, samples 4
       to 7 read -1, and both rules give coverage where the true winding is 0.
     - moderate
     - The clamp keeps the parity of the true delta (15 or 14). The specification states when each fill rule is
       exact, and the clamp and pool-dry counters are visible on the bus.
     - testbench run ``directed`` (clamp cases) and reference model unit tests
   * - AHB-RESET
     - bus reset through a synchroniser
     - ``hresetn`` is released just after an ``hclk`` edge, and the master's first write is sampled at the next
       edge while a two-flop reset synchroniser still holds the slave clear. ``ahb_readyout`` is 1, so the write is
       taken and lost.
     - serious
     - ``hresetn`` is synchronous to ``hclk`` and resets the bus registers directly. Only ``rst_n`` goes through
       ``wcb_reset_sync``.
     - testbench run ``resets`` (a write and a read in the first ``hclk`` cycle after ``hresetn``)
   * - TEX-RESET
     - texture returns lost in a core reset
     - Texture returns arrive in each cycle while ``rst_n`` is asserted. The pass-through registers are cleared and
       all returns offered during the reset is dropped, although the port has no ready and can't refuse them.
     - serious
     - ``wcb_tex_pipe`` has no reset and keeps running. The core reset lasts at least 2 ``clk`` cycles, so the
       texture outputs are known when it ends.
     - testbench run ``resets`` (a texture stream through a core reset, no loss, exactly 2 cycles)
   * - SOUTH-STRIP
     - south strip too small
     - An 80 um south strip holds 0.187 mm2 of cells at 64%, but four collectors of 12 to 16 entries of 64 bits in
       scan flops need 0.21 to 0.28 mm2 alone.
     - serious
     - Collectors of 12 entries, and a south strip sized from the collector and merge cells at 64% (90.72 um in
       run r03). Since the collectors stand in bit columns (BIT-COLUMNS), the strip is as high as the columns need,
       30 rows (113.40 um) in run r12. The collectors now hold 10 entries, so their columns need 24 rows.
     - floorplan run and floorplan check of the top's utilization
   * - SCAN-AREA
     - utilization taken before the scan swap
     - Each of a slice's 2,500 or more flops grows by 14.5 um2 in the scan swap, and the die came to 6.98 to
       7.10 mm2 against the 7 mm2 cap.
     - serious
     - Utilization counts the netlist that placement starts with, scan flops included, and so do the size
       estimates. The first synthesis re-derives the outline before placement is judged.
     - first synthesis and floorplan runs, with the die area against 7 mm2 in the runs table
   * - QUEUE-READ
     - queue read path too long
     - The span queue's read path ran from the 512x32 macro (6.62 ns at the slow corner) through the bypass mux,
       the distributor and a 1.4 mm run to the far feeder in one cycle, about 1.3 ns short.
     - serious
     - A head register captures the macro's read data at its pins with no logic in front, and the bypass joins
       after it.
     - placed timing of the top at the slow corner and flat timing
   * - SPAN-PINS
     - span pins over the queue macros
     - The span pins and input register stood on the queue macros, which block Metal1 to Metal4 for 220 um, and the
       30 um band below the macros was over-full.
     - moderate
     - The span pins, input register and distributor stand beside the macros, which now stand in the centre
       column, so the pins are north of the column.
     - floorplan run and floorplan check of pin sides
   * - BANK-FULL
     - new split sent to a full bank
     - Bank 0 has no free pointer while bank 1 holds 300 free ones. A group whose split pixels are all in bank 1
       sends a new split to bank 0 by the fewer-pixels rule, and P2 finds no pointer although the pool is far from
       dry.
     - serious
     - Fixed. If the chosen bank has no free pointer, the other bank is used, with an extra pass if needed, and the
       guard is counted over both banks.
     - slice pipeline model with more than 2G fragments per bank
       and testbench run ``pool``
   * - EDGE-MASK
     - edge masks of one-pixel and cover spans
     - A one-pixel span has first mask 8'h0F and last mask 8'h3C, and the plan allowed 8'h0F, 8'h3C or 8'h0C. A
       cover span with a partial mask left open whether masked-off samples give coverage and whether they are
       cleared.
     - moderate
     - Settled. A one-pixel span uses first AND last. Coverage is mask AND rule, and all pixels in the range are
       cleared.
     - testbench run ``directed`` (one-pixel spans, cover with a partial mask) and reference model unit tests
   * - BASE-WRAP
     - smallest sample after a wrap
     - A uniform pixel at 15 takes +1 on mask 8'h0F. Its samples are 16 (-16) and 15. The smallest signed sample
       is -16, so the other delta would be 31 and be clamped, although the spread is 1.
     - moderate
     - Settled. The base is the sample from which all samples lie 0 to 15 above, modulo 32 (base 15 here, exact).
       The signed minimum and the clamp apply only when no such sample exists.
     - testbench run ``directed`` (modulo-32 base cases) and reference model unit tests
   * - DRY-ORDER
     - one op that merges and splits
     - The pool is at C. One op merges lane 1 and would split lane 5. Whether lane 5 gets the freed fragment
       depended on whether the free had reached P2, so on stalls.
     - serious
     - Settled. Merges and frees of an op count only after it, so lane 5 is refused and the pool-dry counter
       increments, whatever the timing.
     - testbench run ``pool`` (one op that merges a low lane and would split a higher lane) and reference
       model unit tests
   * - TOP-UTIL
     - top utilization of the full-width strips
     - With the queue macros in a 250 um north strip over the full die width, the top's strips held 0.45 mm2 of
       cells in 0.99 mm2 of free area, about 45% instead of 64%.
     - moderate
     - Fixed. The queue macros stand stacked in a centre column between ``u_slice1`` and ``u_slice2``, and both
       strips are sized from the cell area at 64%.
     - floorplan run and floorplan check of the top's utilization
   * - CLEAR-RESET
     - clear request restarted after a bus reset
     - A clear request is up and the core side's acknowledge is high when ``hresetn`` is pulsed for one cycle. The
       master writes CONTROL.clear_counters in the first cycle after it. A bus side that restarts idle raises its
       request at once, sees the old acknowledge still high and reports the clear done, while the core side did
       not see the request fall and does not clear again.
     - moderate
     - After a reset, a handshake side raises a new request only after it has seen the acknowledge low, and a clear
       is done only on an acknowledge that follows its own request.
     - testbench run ``cdc`` (``hresetn`` in each ``hclk`` cycle of a clear request)
   * - STALE-VIEW
     - counter view after a bus reset
     - ``hresetn`` ends and the master reads BEATS_SENT in the first cycle. The plan did not say whether the bus
       side's copy of the counters survives the reset, so a read of 0 could be taken for a counter cleared by
       ``hresetn``, which the plan forbids.
     - minor
     - STATUS.snapshot_valid is 0 from ``hresetn`` or a core reset until the next snapshot arrives, and all
       core-side registers read 0 while it is 0.
     - testbench runs ``resets`` and ``registers``
   * - WORKLOAD-LENGTH
     - throughput figure with a short workload
     - The figure counts the 11 cycles of fill. A workload of 200 quad-aligned full-quad spans, stencils and then
       covers, gives 6,400 pixel updates over 210 cycles, 30.5 per cycle, below the goal of 31.5 with no fault in
       the design.
     - minor
     - N quad ops give at most 32N / (N + 10) per cycle, which reaches 31.5 only from N = 630. The workload run
       holds at least 1,000 quad ops.
     - testbench run ``workload``
   * - DIE-CAP
     - die over the area cap
     - The slice's cells after the scan swap and tie cells take 455,113 um2 against 400,000 um2 planned, so the
       four slices alone take 5.98 mm2. The die of run r04 is 3831.84 x 1927.80 um.
     - serious
     - Open at 7.503 mm2 with the top floorplan of commit 5659724 (7.387 mm2 in run r04). The excess comes from
       the slice's cell area, and no fix has been chosen.
     - floorplan check of the top's die area (listed open), runs r01, r03 and r04
   * - NORTH-CREDIT
     - north strip sized with the column's area
     - The north strip height is the north cells' area at 64% less the free area of the centre column (0.182 mm2),
       over the core width, which gave 37.80 um in run r03. The feeders, distributor, AHB slave and texture
       stations cannot use the column, so the strip held too little room and feeders 1 and 2 were placed about
       1.9 mm from their slices.
     - serious
     - Fixed in run r04. The north strip is sized from its own cells at 64% with no credit from the column, and
       each feeder is fenced above its slice's op pins. The feeders now stand in bit columns above their op pins
       instead (BIT-COLUMNS).
     - run r04 (feeder fences, placed timing +0.339 ns)
   * - TEX-PINS
     - texture pins below the north strip
     - The 145 texture pins at 0.84 um pitch take 121.8 um down from the core's north edge, below the 38 um north
       strip, beside the bodies of ``u_slice0`` and ``u_slice3``, which block Metal1 to TopMetal1. The pins there
       cannot be routed, and the trial global route of run r03 was 640% full at the east end of the north strip.
     - serious
     - Fixed in run r04. The pins stand 0.42 um apart on Metal3 and Metal5, centred in the north strip (60.9 um of
       71.82 um, now of 94.50 um).
     - floorplan check of pin sides and texture pin order, run r04
   * - NORTH-TRACKS
     - north strip short of tracks
     - About 307 wires cross the north strip west of the centre column, which holds about 185 tracks at its
       37.80 um height in run r03.
     - serious
     - Fixed in run r04. The slice status pins moved to the south edge, and the strip is sized for the 233 wires
       that cross it at 3.33 per um (71.82 um). That share of the tracks was too high (STRIP-TRACKS).
     - trial global route of the top in run r04
   * - QUEUE-CAPTURE
     - queue capture registers far from the macros
     - The queue macros' read capture registers, which must stand at the macro pins with no logic in front, were
       placed a median 454 um from those pins in run r03, and the read to the capture register missed by 0.29 ns.
     - moderate
     - Fixed in run r04. Every read capture flop is fixed beside its ``A_DOUT`` pin before placement, at both
       levels.
     - placed timing of run r04 at the slow corner
   * - TEX-STATIONS
     - texture registers far from their edges
     - The west and east texture registers were placed up to 3.7 mm from their edges in run r03. The two-cycle
       budget assumes the west register at the west pins and the east register at the east pins, with the whole run
       between them, and not on a port path that already holds 4.0 ns of the cycle.
     - moderate
     - Fixed in run r04. The west and east texture registers are fenced at their edges of the north strip. They
       are now fixed beside their pins instead (TEX-FIXED).
     - placed timing of run r04, testbench run ``latency``
   * - SPEC-SCRIPTS
     - specification and scripts disagree
     - The specification gave a 259.20 um centre column with the queue macros at its south end, the texture valid
       pins north of bit 143 and power straps 10 um wide at 100 and 150 um pitch. The scripts build a 324.96 um
       column with the macros at its north end, the valid pins south of bit 0 and straps 4 um wide at 60 um pitch.
     - minor
     - Fixed. The specification describes the floorplan, pins, layers and power grid as the scripts build them,
       with the figures of run r04, and since then with those of the top floorplan of commit 5659724.
     - floorplan check of outline, pin sides, texture pin order, macro orientation and layers
   * - GATED-RESET
     - gated words unset at power-up
     - At the first power-up ``rst_n`` was held low from time zero. The free-map words of the slices stand behind
       clock gates that were closed, and their asynchronous reset saw no falling edge in simulation, so they kept
       their start values and the slices handed out pointers that were not free.
     - serious
     - Fixed. The free-map and history clock gates are held open during reset and for one cycle after it, so those
       words also take their reset value on a clock edge.
     - testbench power-up in every run (resets asserted after 3 ``clk`` edges), and a slice unit bench with
       ``rst_n`` low from time zero, which is kept outside the repository
   * - TOP-FILL
     - top utilization below target
     - The top's 498,298 um2 of cells fill 840,328 um2 of free rows. The rows below the stacked queue macros hold
       about 86,000 um2, and the north strip and collector fences are sized for wires and repair room.
     - moderate
     - Open at 58.1% against 64% with the top floorplan of commit 5659724 (59.3% in run r04). The column's cells
       fill 47.0% of its rows, and the strips come to about 60% because they are sized by their bit columns and
       their wires.
     - floorplan check of the top's utilization (listed open)
   * - TOP-ROUTE
     - top congested at global route
     - At a trial global route, 16.7% of the top's die is above 100%. The worst point, 1802%, is horizontal Metal3 in
       the south strip near the south-west corner of ``u_slice2``, where the collector fences meet the coverage
       wires.
     - serious
     - Fixed by COVERAGE-PINS, BIT-COLUMNS, STRIP-TRACKS and TEX-FIXED. The trial global route of commit 5659724
       has 1 track over the adjusted capacity on one gcell edge, which keeps free tracks, and its tightest area at
       95%. The top of commit 5659724 was routed in run r05 with no router or antenna violation.
     - trial global route of the top
   * - SLICE-ROUTE
     - slice congested at global route
     - At a trial global route, 14.9% of the slice's die is above 100%, with a worst point of 147% over the index
       macros. Wider pin channels of 60 and 80 um made it worse.
     - serious
     - Open. TopMetal1 straps of 2.2 um, Metal5 stripes 32 um apart over the macros and the routing stage's new
       layer adjustments took the trial overflow from 17,946 to 6,196 tracks (commit a0ce5b3), but the detailed
       route still leaves one short and -0.465 ns of setup slack at sign-off (run r06). The cure needs a slice
       floorplan that gives the north-south traffic more room.
     - trial global route of the slice
   * - COVERAGE-PINS
     - coverage wires meet at the south centre
     - In run r04 the 256 coverage wires ran from the collectors below all four slices to pins at the south centre,
       across the collectors' own wires. A trial global route was 1802% full on horizontal Metal3 in the south strip
       near the south-west corner of ``u_slice2``, and 43,745 gcell edges were short of tracks.
     - serious
     - Fixed in commit a188de0. Slice s fills bits 64s to 64s + 63 of the beat, so the coverage and skid register
       bits stand in the bit columns of collector s, and each coverage pin stands on the south edge under its
       column, along the width of the four slices. Only ``cov_valid`` and ``cov_ready`` stay at the centre.
     - trial global route of the top, floorplan check of pin sides
   * - BIT-COLUMNS
     - queue bits scattered in fences
     - The collector and feeder flops were placed with their bits scattered across wide fences, so each queue's own
       entry and select wires ran along the strips. Of the 731 nets that crossed the south strip at one cut in run
       r04, 536 belonged to a collector.
     - serious
     - Fixed in commit a188de0. No fences are used. The flops of every collector and feeder are fixed before
       placement in bit columns below or above their slice's pins, ordered by the pins, two bits to a column with
       their heads and entries. The trial global route's wirelength fell from 5.10 m to 2.48 m.
     - trial global route of the top, placed timing at the slow corner (+0.339 ns), equivalence of the placed
       netlist
   * - STRIP-TRACKS
     - strips sized for more tracks than the router leaves
     - With the bit columns in place, a trial global route still had 6,218 tracks over the adjusted capacity on
       3,379 gcell edges, across the north strip and up the column's logic band. The north strip was sized at 70% of
       the Metal3 and Metal5 tracks (3.33 wires per um). The router leaves less after its layer adjustments and the
       TopMetal2 straps, and the strip's own cells take part of the rest. The column's queue buses also ran through
       its rows of cells.
     - moderate
     - Fixed in commits a188de0 and 5659724. A strip is sized at the router's share of Metal3, Metal5 and TopMetal2
       with 65% of it for the wires that cross the strip (2.50 per um, 25 rows in the north strip), the column gets
       a lane of 15 um without rows beside ``u_slice2``, and the queue stack stands 60.48 um below the north strip.
     - trial global route of the top
   * - TEX-FIXED
     - port buffers kept out of the texture fences
     - Repair puts a buffer at every switching port. The buffers of the 290 texture pins joined no fence, and the
       fences round the texture registers kept them out, so they piled up beside the fences. A trial global route
       had 1,324 tracks over the adjusted capacity at the corners of the north strip.
     - moderate
     - Fixed in commit 5659724. Each texture register is fixed beside its pin, at most 9 to a row in 24 um slots,
       and the 38.4 um at the core's edge are left to the port buffers and hold delays. No fence is left. The
       trial global route has 1 track over on one gcell edge.
     - trial global route of the top, floorplan check of texture pin order, flat timing of the texture bus
   * - SLICE-BUDGETS
     - slice budgets the top does not meet
     - Flat timing of both placed levels (top floorplan of commit a188de0) found 38 slice ports over their
       budgets in the four contexts, while the flat paths met. The status counters needed up to 4.90 ns on the top
       side against 4.0 ns, ``stat_clear`` arrived at 5.04 ns against 4.0 ns, ``res_valid`` needed 2.94 ns against
       2.5 ns and ``op_ready`` 3.12 ns against 3.0 ns. A slice signed off against those budgets would not hold in
       its contexts.
     - serious
     - Open. Budgets that cover the figures (``op_ready`` and ``res_valid`` 3.5 ns, the counters 6.0 ns,
       ``stat_clear`` 5.5 ns) were tried in commit aeb6f05, but the slice synthesized against them came to 26,793
       cells and failed the global route with 33% of its die above 100%. The first budgets stand (commit 1fb8ed6)
       until the slice's congestion is fixed. The specification compares each budget with its figure in the section
       Slice budgets.
     - ``make boundary-timing`` in all four contexts (listed open) and the slice's sign-off timing against its port
       entries
   * - DIE-FIGURES
     - die figures after the area runs
     - The section Top outline describes the 10 um channels of run r11, but its sizing table and the paragraph
       after it give the 30 um outline of commit 5659724 (7.503 mm2), as do the README and the integration notes.
       Run r11 routes a die of 3785.76 x 1939.14 um (7.34 mm2), and run r10 derives 3766.56 x 1927.80 um
       (7.26 mm2) from the trimmed registers by the floorplan scripts. Every figure is over the 7 mm2 cap. With
       the top floorplan of run r07, run r09 puts the slice cells that would meet the cap at 387,500 um2 after the
       scan swap, against 444,394 um2 in run r10.
     - serious
     - Open. Run r12 routes a die of 3774.24 x 1931.58 um (7.290 mm2), which the section Top outline, the README, the
       integration notes and the pending list now give. Runs r09, r10 and r11 are recorded as three attempts that
       missed the cap. Of the two levers named here, the router did not keep the texture bus on TopMetal2 by itself.
       The other, collectors of 10 entries with 10 reset credits in the slice, is now in the RTL, and every testbench
       run passes with the same figures. Its die has not been laid out.
     - floorplan check of the top's die area and the goal die_area_um2 (listed open), runs r09 to r12
   * - TOP-UTIL-FEEDERS
     - top utilization after the feeder cut
     - With feeders of 3 entries the north strip's cells fall from 174,344 um2 to 108,512 um2 (run r10), while
       the strip stays 25 rows for the wires that cross it. The top's starting utilization, 58.1% against 64%
       before, falls to about 51% by a rough count of the free rows, and no document gives the new figure.
     - moderate
     - Open. The floorplan check measures 57.6% on the top of run r12, which the pending list and the section Top
       outline give.
     - floorplan check of the top's utilization (listed open)
   * - READY-GATE
     - ``op_ready`` into a clock gate
     - ``op_ready`` now ends at the enable of the feeder head's clock gate. The enable is checked at the gate's
       clock pin, which the tree reaches before the head's flops, while the budget counts from the mean arrival at
       the port registers. The estimate of 1.35 ns counts the wire, two repeaters, one gate and a flop's setup
       only. In run r07 ``res_valid``, 528 um through three gates into the collectors' clock gates, took 3.21 ns
       on the top side (-0.71 ns against 2.5 ns at ``u_slice0``) where its wire estimate was 0.83 ns, so
       ``op_ready`` at about 450 um and one gate can reach its 3.0 ns budget.
     - moderate
     - Checked on the routed top of run r12: ``op_ready`` keeps at least +0.90 ns of setup margin against its 3.0 ns
       budget in all four contexts, with the head's clock gate as it is.
     - ``make boundary-timing`` in all four contexts on run r12, flat timing
   * - CREDIT-PIN
     - second credit register placed freely
     - The 2.0 ns budget of ``res_credit`` assumes that the collector's second credit register stands by the
       slice's pin, about 300 um from it. The floorplan fixes the input and skid registers in the bit columns
       but not the credit registers, and the first of them is pulled towards the merge's take at the centre. Any
       point between the first register and the pin gives the placer the same wirelength. In run r07 the credit
       register stood 827 um from the pin and missed by 0.21 ns at ``u_slice0``.
     - minor
     - Checked on the routed top of run r12: ``res_credit`` keeps at least +1.10 ns of setup margin against its 2.0
       ns budget in all four contexts, without fixing the register in place.
     - ``make boundary-timing`` on run r12
   * - TRACK-VIAS
     - Metal5 over the fragment column
     - The section Track budget gives the fragment column 2,939 Metal5 tracks and a 31% share, and says that Metal5
       carries no supply there. The grid joins the TopMetal1 straps to the fragment macros' Metal4 supply pins at
       every crossing, and each via stack lands a pad on Metal5. The kit's LEF gives the 512x32 macro 112 Metal4
       supply stripes, about 469 um of its 685.49 um length, each crossed by up to four straps of its net. A
       straight west-to-east wire is then left only the tracks between the stripes, by a rough count 800 to 900
       against 913 nets. The green overflow over the column in the picture of run r08 shows the same. The detailed
       route still closed with no violation, so the wires found other paths at a cost that the table hides.
     - moderate
     - Fixed in the text. The section Track budget states that the fragment column's count leaves out the strap vias
       through Metal5 and points to the overflow they cause in run r08.
     - ``make cut-wires`` and the trial global route of the next slice placement
   * - SLICE-KEEPOUT
     - keep-out of the middle column
     - The outline counts each macro's short side plus one 5 um halo. The outer columns have their outer halos
       outside the core, but the fragment column has a halo on both sides inside it, and the bands are the core
       width less the columns and four halos (20 um). About 6,950 um2 of halo thus counts as free area, and the
       starting utilization of run r08 comes to about 62.6% where 62% is derived. Run r08 gives no measured
       utilization.
     - minor
     - Fixed in commit f459afc. The fragment column's keep-out counts both halos, and the floorplan check measures
       62.4% on the slice of run r12.
     - floorplan check of the slice, run r12
   * - REBUILD
     - changed RTL not laid out
     - Run r08's sign-off slack (+0.045 ns), the section Track budget and the slice outline come from the netlist
       of run r07. Since then the slice writes and forwards whole index words, lost 131 flops and derives
       ``stat_held`` by a subtraction, and the top has a skid register, an input register per collector, two
       credit registers and new bit columns. Run r10 gives synthesis figures and outlines of this RTL, but no
       placed, routed or signed-off figures, and no record shows the top's new bit columns built.
     - moderate
     - Fixed by run r12, which placed, routed and signed off both levels with the current RTL; the track table was
       measured again on that slice.
     - run r12
   * - REPAIR-MARGIN
     - repair after routing ends below zero
     - After the repair stage the slice of run r08 reads -0.091 ns at the flow's slow-corner extraction and
       +0.045 ns at sign-off. The slice's timing view carries -0.091 ns into the top's minimum period (run r11),
       and the route gate fails on any negative slack that the pending list does not hold.
     - moderate
     - Fixed in run r12. Repair holds transitions to 0.75 ns, and the slice's worst slack after the repair stage is
       +0.192 ns at the flow's slow corner and +0.223 ns at sign-off; the pending rows of both levels' slack are
       removed.
     - sign-off of both levels, run r12
   * - MUTANT-PROOFS
     - mutant proofs written for lane-wise history
     - The three descriptions of the surviving history mutants were written before the history recorded words.
       The description ``history_valid0_without_push`` replaces a line ``written[0] <= written[0] | lanes;``,
       which no longer exists, and ``history_gate2_closed_in_reset`` ties ``source`` for lanes 0 to 7 to
       ``entry_written`` by lane, where both are now kept per word. The section Mutant proofs still speaks of the
       entry's written lanes. No run shows ``make mutant-proofs`` since the change, yet the README counts the
       survivors as proved.
     - moderate
     - Fixed. The descriptions follow the history's written words, and ``make mutant-proofs`` proves the three
       survivors again on the whole-word RTL (mutant 109 stays unproved and open).
     - ``make mutant-proofs``
   * - FEEDER-COUNT
     - feeder depth outside the flow model
     - ``FEEDER_DEPTH`` = 3 rests on the distributor's late count of free entries (push at edge p, freed pulse at
       p + 1, counted at p + 2, entry reused at p + 3). The top flow model leaves out that count and the skid
       register, so its feeders of 2 never see the lag. At depth 3 the store's count is one bit wide, and one push
       too many wraps it to 0 and loses an op without any error in the feeder.
     - minor
     - Fixed in commit aadc120, as an assertion in the feeder (sign-off keeps the testbench out of the design's
       inside). It passes every bench run and fails the copy of ``tests/cases/feeder_overflow.patch`` (``make bench-
       bad``).
     - feeder assertion in every bench run, ``make bench-bad``
   * - GUARD-LEAST
     - least guard claimed from a bound
     - The section Pool capacity and guard says that no smaller guard than G = 8 serves, resting on the
       derivation alone because it takes every term at its largest at once. A sum of worst-case terms shows that
       8 is enough. It shows that 7 fails only with a reachable state that fills every term at once, which no
       case gives, and the slice model passes at G = 2, 4 and 7. The README repeats the claim.
     - minor
     - Fixed in commit 21f86a1. The section Pool capacity and guard says that the derivation shows G = 8 is enough
       and that the model confirms it, not that it is the least.
     - slice pipeline model at G = 8, testbench run ``pool``
   * - WORKLOAD-12
     - fill cycles after the input register
     - The row WORKLOAD-LENGTH still gives 32N / (N + 10) and N = 630. With the collector's input register the
       cover latency is 12 cycles, the figure is 32N / (N + 11), and 31.5 needs N = 693 (section Throughput).
     - minor
     - Open. The row WORKLOAD-LENGTH keeps its first figures; the section Throughput gives 32N / (N + 11), and the
       workload run measures 31.85 pixels per cycle.
     - testbench run ``workload``
   * - STALE-TEXT
     - documents behind the changes
     - The README says that the RTL is unchanged since commit e7da925, gives a cover latency of 11 cycles, says
       that the flow has no repair after routing and lists that repair as not run. The integration notes still
       list a read that meets a masked write as a risk of the slice, which whole-word writes removed, and also
       list the repair as not run. The section Power plan says that neither the static drop nor the current
       density has been measured on a routed layout, while run r07 measured both and run r08 passed the drop
       checks. The sections Clock trees and Modes, scan and clock gating give 3,320 slice flops (3,189 after
       run r10).
     - minor
     - Fixed for the README, the integration notes, the section Power plan and the outline tables in the commits that
       record run r12; the flop counts of the sections Clock trees and Modes, scan and clock gating are those of run
       r07 and say so.
     - none, text only
   * - WORD-FORWARD
     - index read that meets a write
     - Worked through for every case where an index read meets a write to its word. The op or pass in P4 at the
       edge of the read is in the history by P2. A later pass of a multi-pass op ahead updates that op's entry
       while the reader waits in P1, and at most 4 ops stand ahead of it. The other pixel of the word comes whole
       from the history because every pass writes and records whole words. The clear after reset ends before
       ``op_ready`` rises. No case uses the macro's data for a word written at the edge of its read.
     - none
     - Sound. The slice model keeps one pixel per word, so the word sharing rests on the testbench with the
       corrupting SRAM models. The test cases list ``make bench-bad`` as the bad input, but no record gives its
       output or the models' counts of colliding reads, which the next record should.
     - testbench with the SRAM models of the section Memories, ``make bench-bad``, slice pipeline model
   * - FRAGMENT-FORWARD
     - fragment read that meets a write
     - Worked through. A fragment read at the end of P2 can miss the writes of the 2 cycles ahead in its bank, and
       P4 keeps exactly those, the older being the write at the edge of the read. Keying them by pixel serves a
       split made by an op still in P4, whose pointer P2 cannot know. A merged pixel's zero write into the
       fragment that it frees cannot meet a new owner's read, because the pointer is reserved again only from
       t + 3 and first written at that owner's P4.
     - none
     - Sound.
     - slice pipeline model (reading a split made by an op still in P4), testbench run ``pool``
   * - CREDIT-LOOP
     - credit round trip, depths and latency
     - Worked through without contention. A credit is spent at edge 5, the merge takes the result at edge 12,
       the credit registers load at edges 12 and 13, the slice counts it at edge 14 and spends it again at edge
       15, so the loop is 10 cycles. The 12 credits leave 2 for drift, and the 12 entries (input register, head
       and 10 stored) hold every credit. The input register holds a result only while 12 results are queued, when
       the slice has no credit left. The feeder loop is 3 cycles. The latency is 12 cycles against 14, and the
       workload measured 31.85 pixels per cycle against 31.5.
     - none
     - Sound. The figures are from the RTL, since the rebuilt top has not been laid out. The feeders now absorb
       no drift, so extra passes in different slices add rather than overlap. The throughput goal excludes extra
       passes, so no requirement is lost, but no run measures the effect. The credits and collector entries are now
       10, the loop itself, for the die area, so the credits absorb no drift either. ``make credit-loop`` measures
       the loop at 10 cycles for every credit and fails if the workload waits for a credit.
     - testbench runs ``latency`` and ``workload``, top flow model with its input register variant
   * - TRACK-TABLE
     - track budget against run r08
     - The nets and tracks of the section Track budget equal the cut listing of run r08, the shares follow from
       them (603 of 695 is 87%), and the band cuts are the band widths plus two halos (186.15 + 10 um). The core
       of 852.00 x 1704.78 um and the outline of 861.60 x 1712.34 um follow from the keep-out and free area. The
       5,643 and 87 tracks quoted are those of the trial route of run r08, and the 5,918 and 130 of its results
       table come from the flow's global route.
     - none
     - Sound, apart from TRACK-VIAS and SLICE-KEEPOUT.
     - ``make cut-wires``, run r08
   * - SLICE-POWER
     - grid of the turned slice
     - The TopMetal1 straps at 60 um cross an index macro (137 um) at least twice and a fragment macro (220 um)
       at least three times, and the whole sign-off of run r08 passed the grid and drop checks. The TopMetal2
       strap figures of the section Power plan check (1.74 mV per mA, 6.9 mA per strap, 220 mA for 32 straps).
     - none
     - Sound. The top's drop of run r07 (0.91% of its 1% share) leaves little room and is measured again on the
       rebuilt top.
     - ``make grid-current``, sign-off drop checks of both levels
   * - CHANNELS
     - 10 um channels
     - The slices have pins only on their north and south edges, so no wire runs in the plain channels, and 10 um
       is within the 30 um limit. The centre column keeps its 15 um gaps because 5 um gaps overflowed by 1,277
       tracks. The top of run r11 routed with no violation and met its own paths.
     - none
     - Sound.
     - run r11, floorplan check of channels
   * - REGISTER-TRIM
     - slice registers removed
     - The coverage register duplicated ``res_data``, which the collector reads only with ``res_valid``, and the
       passes of one op run back to back, so ``res_data`` can gather the coverage itself. ``stat_held`` equals the
       capacity less the free space count. The per-word source registers follow from whole-word forwarding.
     - none
     - Sound. The subtraction now lies inside the slice's 3.75 ns share of ``stat_held``, which the slice's own
       timing checks once it is laid out.
     - sign-off bench and mutant runs, slice timing of the next pass
   * - EDGE-NORTH-WIRES
     - north strip sized from slice pins
     - The strip's wires are counted as the 88 op pins of two slices, 13 rows at 1.92 wires per um, but the track
       budget counts 108 nets beside the column in run r12 and 124 of 148 tracks (84%) in run r14, 15 rows by the
       plan's own rule, and 14 or 15 rows would take the die over the cap.
     - moderate
     - Open as a sizing rule: the strip is sized from the slices' pins with 55% of its tracks to wires that cross
       it, measured rather than derived from the net count. The strip of 12 rows and its cut row routed in runs
       r16 to r18 (global route of run r18 226 tracks over the adjusted capacity on the whole die, 0.3% of it above 100%,
       detailed route with no violation). The die keeps 7,961 um2, under one row.
     - ``make top-track-budget``, global and detailed route of run r18
   * - EDGE-CREDITS
     - no spare credit
     - 10 credits equal the 10-cycle loop, so a station on ``res_*`` or ``res_credit`` makes the loop 11 cycles and
       cover bursts run at 10 of 11 cycles (29.1 pixels per cycle), and 11 collector entries cost two south rows.
     - moderate
     - The specification now states that the result and credit paths take no further station. Flat timing of run
       r18 meets both buses without one.
     - ``make credit-loop``, flat timing of run r18
   * - EDGE-SCAN-HOPS
     - scan chain across the die
     - Chain 4 holds the texture registers at both die edges and the column's flops, and stitched in 15.12 um bands
       it stepped between them 87 times over the west slices and 105 times over the east ones, on TopMetal2 beside
       the texture bus.
     - moderate
     - Fixed: a chain without a hardened block is stitched region by region (west of the slices, between them, east
       of them), so it crosses each slice pair once. The track budget of run r18 counts 146 nets over each slice,
       the 145 texture wires and one other.
     - scan shift simulation and the track budget of run r18
   * - EDGE-IR
     - top's drop share
     - 31 VDD straps of 3.77 mm carry at most 7.0 mA each for 12 mV, and the slices alone draw about 163 mA, so the
       straps take most of the top's 1% share. Run r15 then dropped 11.3% in the west edge column, whose VDD
       Metal4 stripe along the slice's edge lost its stacks to the TopMetal2 straps.
     - serious
     - Fixed: the Metal4 pairs stand 2.70 um from the slices, the rows that touch the slices' south and north edges
       are cut, since their rails reached no strap, a TopMetal1 pair stands in the column's logic band, and every
       TopMetal2 strap is drawn to both die edges with its pins (runs r15 to r17). Run r18: 0.854% on VDD and
       0.856% on VSS at the top, 0.929% over both levels on the worse rail.
     - sign-off drop check and ``make grid-current``, run r18
   * - EDGE-SHIFT-RACE
     - capture with in-phase shift clocks
     - With ``clk`` and ``hclk`` timed in phase in ``shift``, hold is waived at the synchronizers' first stages on
       paths from ``hclk`` to ``clk``. An ``hclk`` register launches at about 1.6 ns and reaches a first stage about
       0.9 ns before that stage's clock, so on a capture pulse the first stage takes the new value, not the old.
     - minor
     - Open. The synchronizer's first stage is unknown to a tester in any case; the scan shift simulation covers
       shifting only, and no capture run is made.
     - none
   * - EDGE-EAST-PAIR
     - supply pair over the east registers
     - The east registers stood under the edge column's Metal4 pair, which covered their scan enable and data pins,
       leaving a 0.54 um Metal4 slot and no room for a TopMetal1 pad inside the routing cell of the data pin.
     - minor
     - The pair stays along the inner side, now 2.70 um from the slice, and the detailed routes of runs r14 to r18
       ended with no violation.
     - detailed route of run r18
   * - EDGE-DRIVER-ROWS
     - drivers off their track rows
     - Where two tracks are 4 um apart the west registers took the rows first, so 60 of the 145 drivers and east
       registers stood one or two rows from their track, which the wires then reach on lower layers.
     - minor
     - Fixed: drivers and east registers are placed on their tracks' rows for all bits before the west registers.
     - texture route count of run r18: 144 of the 145 wires are single TopMetal2 runs
   * - EDGE-TM2-DENSITY
     - TopMetal2 density
     - The technology LEF asks TopMetal2 for 25% to 70% in 200 um windows. Straps and texture wires give 22.0% in
       the window at the south edge (straps 12%, 10 texture wires), 26.1% at the north edge and 29.0% on the die.
     - minor
     - Open. Sign-off runs the kit's rule set without its extra rules and density at this size, and the
       integration notes leave TopMetal2 fill to the chip.
     - none
   * - EDGE-FIGURES
     - stale figures
     - Eleven free tracks between pairs where nine are usable, a 40 um gap that is 46 um, a collector column pitch of
       26.88 um that is 26.40 um, row counts beside heights that are not whole rows, north pins that overhang the
       column, the TopMetal1 offset search, and a track table of run r12.
     - minor
     - Fixed in the specification, and the table is regenerated from the placement.
     - documentation

ECO 1
=====

These rows come from a review of ECO 1, which adds the split-pixel peaks of release 1.2 to the routed top of release
1.1. One reviewer read the requirements, the specification and the interface manual as changed for the ECO, by
reading only and without running a tool, and the figures of run r20 in the rows are those of the ECO's layout.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 26 19

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - E1
     - Slice 0 holds 100 split pixels under a peak of 100, and an op splits 6 more, so ``stat_held`` shows 106 after
       edge k. A hold register loaded at edge k + 1 from the peak register takes SPLIT_HELD 106 with SPLIT_PEAK 100,
       because the peak register takes 106 only at that edge. A new high at a clear edge gives the same.
     - serious
     - The snapshot takes the comparator's output, max(peak register, ``stat_held``), before the clear select,
       because ``stat_held`` is combinational from the slice's count register. No flop is added, and a snapshot
       never reads SPLIT_PEAK below SPLIT_HELD (section Split-pixel peaks).
     - ``make eco1-bench``, directed run (SPLIT_HELD and SPLIT_PEAK of each slice read in back-to-back transfers
       through ramps of one op a cycle, spikes of one edge and merges) and registers run (clears that meet a
       ramp). ``make eco1-bench-bad`` fails the directed run on a copy whose snapshot takes the peak register alone.
   * - E2
     - The final database of release 1.1 is filled and has no free site. Each ECO cell would replace filler, which
       the frozen table counts as removed cells, or push a cell of the release aside.
     - moderate
     - The ECO starts from the routed top of release 1.1 before filler placement and places filler again at the end.
       The frozen table starts from that database and keeps its pins, pin order, outline and the place of every
       cell.
     - Sign-off of the ECO configuration (frozen check, goals cells_moved, cells_removed and cells_resized at 0),
       ``make eco1-floorplan``
   * - E3
     - The top's ``clk`` leaves are clustered at fanout 8 with few free sinks. The 44 new hold bits hung on the
       leaves of ``u_hold_gate`` take them past fanout 8, and new leaf buffers under that gate load the subtree of
       the release's hold bits and move their clock. The tightest hold margin of the slice ports ends on the
       ``stat_held`` paths into the hold register (+0.008 ns at ``u_slice0/stat_held[6]``, release 1.1, run r18).
     - moderate
     - The new flops get leaf buffers of their own, and the new hold and captured bits get clones of
       ``u_hold_gate`` and ``u_capture_gate`` with the same enable and test enable, off branches with spare
       fanout, so the gated subtrees of release 1.1 take no new load. Hold repair may touch the ``stat_held``
       paths into the hold register. Run r20 keeps +0.025 ns on the tightest ``stat_held`` hold budget and
       +0.058 ns of flat hold.
     - Sign-off of the ECO configuration (fanout, slew, setup and hold), ``make eco1-budgets``, flat timing in
       ``make eco1-checks``, ``make eco1-equivalence`` and ``make eco1-equivalence-bad``
   * - E4
     - The ``stat_held`` budget leaves the top 4.0 ns, which the section Slice budgets estimated as a 1.8 mm wire
       with four repeaters and a register's setup (2.7 ns). The ECO puts the 11-bit comparator, the max select and,
       for the peak register, the clear select between the pin and the registers. E1 makes the snapshot take the
       comparator's output in the same cycle, so none of that logic can move behind a register. Run r18 kept at
       least +0.469 ns on every slice port. In run r20, 12 ``stat_held`` ports miss the budget, the worst by
       0.437 ns at ``u_slice2/stat_held[0]``, so the ECO's logic took at least 0.906 ns out of a port that had only
       a wire before.
     - serious
     - Open, since the slices' budgets stay as released. A register at the top that takes ``stat_held`` and
       feeds the comparator and both the held and the peak bits of the snapshot would leave the port a wire, as in
       release 1.1, and keep SPLIT_PEAK at or above SPLIT_HELD with both taken one edge later. It costs 44 flops
       and hold repair on the port. Flat timing over both levels meets in run r20 (+0.157 ns setup).
     - ``make eco1-budgets`` (listed open as eco1-boundary-timing-setup), flat timing in ``make eco1-checks``
   * - E5
     - The ECO's sign-off configuration holds it to under 300 added cells. The items of the section ECO 1 come to
       about 340 cells before any buffer or repair: 132 flops, 88 selects (a max and a clear select for each peak
       bit), four 11-bit comparators of some 20 cells each, 22 cells that add 44 bits to the read mux, and the two
       copied gates with a leaf buffer for every 8 flops of each new register (20). Synthesis of the patch alone
       gives 471 cells, and run r20 added 895.
     - moderate
     - Open. The goal stands, because a target is not relaxed, and the miss is listed with the cells by cause
       (patch, clock cells, buffers of the new nets, repair).
     - Sign-off of the ECO configuration, goal cells_added (listed open)
   * - E6
     - The section ECO 1 says that only new and touched nets are routed, and the goal of 450 rerouted nets counts
       the nets of under 300 cells and some 150 nets of the release. The new cells bring about 1,000 nets of their
       own in run r20, and the router also moves wires of the release beside them while it clears its violations,
       so 1,771 nets are rerouted. Moved wires change the parasitics of release paths, and the frozen table keeps
       only the pins, the outline and the placement.
     - minor
     - Open. The section ECO 1 should say that wires of the release near the new cells can be rerouted. The ECO's
       sign-off and flat timing time every path of the top again, so no moved wire goes untimed.
     - Sign-off of the ECO configuration, goal nets_rerouted (listed open), flat timing in ``make eco1-checks``
   * - E7
     - The section Modes, scan and clock gating gives chain 4 as 740 flops, chain 5 as 307 and 17,535 scan flops,
       the figures of run r18, and the section ECO 1 leaves open which of chains 0 to 4 the 88 new ``clk`` flops
       join. In run r20 they all join chain 4 (828 flops) and the 44 ``hclk`` flops join chain 5 (351), so a load of
       release 1.2 built from the table shifts 88 and 44 bits too few into those chains.
     - minor
     - Open in the text. The chain table should give the lengths of both releases. The longest chain, chain 1 with
       4,152 flops, and so the shift time are unchanged.
     - The scan shift simulation of ``make eco1-checks`` measures every chain of the ECO's netlist. The text is not
       covered.
   * - E8
     - The section ECO 1 accepts the ECO only when its routed netlist is proved equal to the patched RTL. The
       patched RTL widens the hold and captured registers behind ``u_hold_gate`` and ``u_capture_gate``, while the
       netlist clocks the 88 new bits from two copies of those gates that the RTL does not hold. The equivalence
       therefore needs each copy merged with its original, a step that the specification does not state.
     - minor
     - Open in the text. The equivalence merges a copy with its original only after its clock, enable and test
       enable are seen to join the original's through buffers, and the section ECO 1 should say so.
     - ``make eco1-equivalence`` with the two copied gates, ``make eco1-equivalence-bad`` (a copy whose enable is
       moved to ``scan_mode`` is refused)

ECO 1 revised
=============

These rows come from a review of the revised plan for ECO 1 (release 1.3), which keeps the function of release 1.2
and takes the peak logic off the slice ports. The review read the requirements and the plan only, before the RTL
patch and the layout stage were changed. The rows of section ECO 1 keep the state of release 1.2, and their open
rows E4 to E6 are the cases that these rows answer. The figures are those of run r22 on the ECO's layout.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 26 19

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - RV1
     - The held copy stands on the ``stat_held`` wire beside the release hold bit, where release 1.1 kept +0.008 ns
       of hold against the slices' 0 ns budget (``u_slice0/stat_held[6]``). Leaves built as in release 1.2 arrive
       about 0.8 ns later, so the margin falls to about -0.8 ns on all 44 ports in four contexts, while the stage's
       flat hold check, which includes the slice's clock-to-output, still passes.
     - serious
     - The held copy takes each count from its hold bit's own data net, and its leaves hang where the estimate
       puts their clock 0.03 to 0.18 ns ahead of the hold bits' clock. After each route the stage holds both
       registers of every pair to the release hold bit's start slack less the port's budget margin in release
       1.1, plus 0.05 ns, and puts a delay cell in front of a register that falls short (one in run r22). Release
       clock nets that new pins join take a tap buffer at their driver, so the release's leaves keep their
       arrival. Run r22: ``stat_held`` hold +0.072 ns at worst (``u_slice0``), every slice port within its budget.
       Run r25 measured the copy's clock on the routed layout 0.12 to 0.25 ns ahead at the fast corner and 0.36 to
       0.65 ns at the slow corner, where each port loses that much setup margin against its own release 1.1 margin
       (listed open).
     - ``make eco1-budgets`` (four contexts, setup and hold), the stage's pace report after each route
   * - RV2
     - The plan allowed one moved release wire per ten own or touched nets. Release 1.2 placed its cells at the
       same foot of the column, reached detailed routing with 2,445 tracks over, and moved about 680 release wires
       (0.6 per net). The touched list also missed the 44 captured held nets that the bus-side max must read.
     - serious
     - The nets whose pins change are routed in a session of their own with every other wire held, and a release
       wire is routed again only where it lies on Metal1 or Metal2 over a pin of a changed net (never a clock net,
       which no new cell stands under). The goal counts the trial's 990 own and touched nets and at most 0.6
       moved wires for each (1,584). In that session's global route no edge is over its capacity, and 72 edges
       are over the derated capacity by 73 tracks in all. Run r22 reroutes 1,376 nets, of which 377 are moved
       release wires (0.38 per own or touched net).
     - ECO sign-off, goal nets_rerouted; ``make eco1-wire-report``
   * - RV3
     - Release 1.2's bad input for the bench (snapshot takes the peak register alone) edits a line of the patched
       RTL that the revision removes, so ``make eco1-bench-bad`` fails in CI; kept by name, the bad copy would read
       max(P(n-2), H(n)), never below SPLIT_HELD, and the bench could not catch it.
     - moderate
     - The bad input is rewritten so that the bus side returns the captured peak bits without the max, and a
       second one loads 0 at a clear, which the new assertion on the peak register catches.
     - ``make eco1-bench-bad`` in CI (the directed run fails on the first copy, the assertion on the second)
   * - RV4
     - The plan counted about 400 patch cells and 500 in all. Merging the selects saves 44, but the bus side needs
       its own held mux (about 22) and comparator (about 31), and the 11 read-data bits run up the column to the
       north pins and need 22 to 44 repeaters, an item that the plan left out.
     - moderate
     - The goal on cells added is the sum of items counted from the patch netlist (682 cells) and the stage's
       trial placement before the layout run, 875 in all (section ECO 1, Goals). Run r22 adds 872 cells.
     - ECO sign-off, goal cells_added; ``make eco1-trial``
