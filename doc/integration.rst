=================
Integration notes
=================

``wcb_top`` is handed to chip integration as one hardened block in IHP SG13G2. It contains four instances of the
hardened slice ``wcb_slice`` (``u_slice0`` to ``u_slice3`` from west to east) and 26 two-port SRAM macros of the kit,
and it runs on ``clk`` at 125 MHz and ``hclk`` at 50 MHz. The figures in these notes are those of run r18, whose
die is 3773.28 x 1853.04 um (6.992 mm2). Both levels are signed off. The top's starting utilization stays below the
specification's target, and the open items are listed at the end. The function of every port and register is in
the interface manual, and the design, its clocks, resets and floorplan are in the specification. Releases 1.2 and
1.3 add the split-pixel peak registers as an ECO on the routed top and keep the cell name and every port and pin
(section Releases 1.2 and 1.3). Release 1.3 supersedes release 1.2.

Pins
====

Every signal pin stands on the die edge. The span, AHB, clock, reset and scan pins are on the north edge, the
coverage pins on the south edge under the columns of their coverage register bits, the texture inputs on the west
edge and the texture outputs on the east edge. ``make pin-table`` writes the table below from the routed top.

.. include:: generated/pins.rst

The texture pins are on TopMetal2, 4 um long and 2 um wide, spread over the height of the slices, valid lowest and
bits 0 to 143 upwards. Texture bit i stands at the same height on both edges, so the texture return bus can run
straight through the chip's floorplan on either side of the block. Inside the block each bit runs on its own
TopMetal2 track between the two pins' registers. ``make pin-table`` fails where a texture bit differs between the
edges. The chip's wires reach these pins on TopMetal2 from the west and the east, between the block's supply pins.

The block uses every routing layer of the kit up to TopMetal2, and its TopMetal2 straps cross the whole die, so no
chip wire may cross it. The block's TopMetal2 holds its straps and the texture wires and no fill (section Metal fill
and density).

Power connection
================

The block takes ``VDD`` and ``VSS`` at the ends of its TopMetal2 straps. The straps run west to east across the
whole die, 4 um wide, a pair every 60 um, with ``VSS`` first (pin centres from y = 27.00 um) and ``VDD`` 10 um above
it. Each strap ends in a pin of 2 x 4 um on TopMetal2 at the west edge and another at the east edge, which gives 62
pins of ``VSS`` and 62 of ``VDD``. Vias join the straps to the TopMetal1 straps of the top and of every slice, which
carry the supply down to the cells and memories.

The grid is sized for a supply at both ends of every strap, and the chip must bring the nominal supply to every
pin. The block's static drop budget of 3% per rail counts from these pins and is shared as 2% in the slice and 1% in
the top, because the drops of the two levels add. At the slow corner (1.08 V, 125 C), where the budget holds, run
r32 measured 0.076% in the slice and 0.877% in the release 1.1 top on the worst rail, 0.953% together on ``VSS``
and 0.943% on ``VDD`` (0.956% and 0.946% with the ECO top). The grid carries its largest current at the fast
corner, where its worst segment carries 74.3% of the technology LEF's DC current limit (76.5% in the ECO top). The
section Power gives every corner's figures. The straps are 4 um wide, so the kit's rule TM2.bR, 5 um beside
TopMetal2 lines wider than 5 um, does not arise inside the block. A chip strap wider than 5 um that runs beside
the block's edge pins for more than 50 um must keep 5 um from them.

Power
=====

The block draws its power from ``VDD`` and ``VSS`` alone, at 1.08 to 1.32 V. The tables below give each level's
power at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners, in three operating
points. The workload is the testbench's sustained run at 125 MHz with every slice busy, and its figures are
sign-off's own power check. Idle has both clocks running with nothing to do, which is what the clock gates leave.
Scan shift at 25 MHz has every flop toggling with random data and every gate held open by ``scan_en``. The static
drop is computed at the workload's power, which draws the most current at every corner, so the chip's supply
budget can take the workload's current as the block's largest steady current. A top's figures include its four
slices, each counted with the slice's own figure at the same point and corner.

The power of the SRAMs comes from their Liberty power tables alone, and it is about half of the block's workload
power. Glitches are not counted, because the activity comes from simulations without delays, and registers that
no reset clears count as not toggling while their value is unknown. ``make power-corners``,
``make grid-current-CORNER`` and ``make power-points`` rebuild the figures.

.. include:: generated/power.rst

At the slow corner the release 1.1 top's static drop is 0.877% and the slice's 0.076% (0.953% over both on
``VSS``), and at the fast corner 0.877% and 0.072%, so the budget of 3%, 1% in the top and 2% in the slice, holds at
every corner. The drop leaves out the rise of the metal's resistance with temperature, since sign-off takes the
kit's resistances at every corner. The worst grid segment carries 74.3% of the technology LEF's DC current limit at
the fast corner (76.5% in the ECO top), 62.6% at the slow one (run r32).

Metal fill and density
======================

The GDS of every level carries metal fill on Metal1 to TopMetal1, and each slice its own (specification, section
Metal fill). The chip's fill must keep out of the block's outline on those layers. The block fills no TopMetal2,
which holds the top's straps and texture wires. Since release 1.3.2 each layer is filled to the kit's global
minimum with 3 points to spare rather than as far as it goes, and the fill keeps further from clock nets and from
the nets of the paths with least setup slack, since release 1.3.3 also from the clock wires above and below it
(section Metal fill and timing). The kit's density rules were run with sign-off's drc on all three levels, each on
a copy of its configuration with ``decks.density = true`` (``make density-drc-NAME``, run r29).

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - Layer
     - Global rule
     - ``wcb_slice``
     - ``wcb_top``
     - ``wcb_top_eco1``
     - 800 um windows
   * - Activ
     - 35 to 55%
     - 37.78%
     - 37.23%
     - 37.27%
     - pass (25 to 65%)
   * - GatPoly
     - at least 15%
     - 19.28%
     - 19.35%
     - 19.29%
     - no rule
   * - Metal1
     - 35 to 60%
     - 38.50%
     - 39.13%
     - 39.15%
     - pass (25 to 75%)
   * - Metal2
     - 35 to 60%
     - **32.30%**
     - **33.51%**
     - **33.28%**
     - pass (25 to 75%)
   * - Metal3
     - 35 to 60%
     - 35.24%
     - 35.29%
     - 35.20%
     - pass (25 to 75%)
   * - Metal4
     - 35 to 60%
     - 37.03%
     - 36.47%
     - 36.30%
     - pass (25 to 75%)
   * - Metal5
     - 35 to 60%
     - 38.98%
     - 38.03%
     - 37.92%
     - pass (25 to 75%)
   * - TopMetal1
     - 25 to 70%
     - 26.81%
     - 26.50%
     - 26.42%
     - no rule
   * - TopMetal2
     - 25 to 70%
     - **0.00%**
     - 29.06%
     - 29.09%
     - no rule

Every window rule passes on every level, and so do the rules of the fill itself. Metal2 to Metal4 stay under the
fill's target of 38% at the base space, and Metal3 and Metal4 pass their global rules by 0.20 to 0.29 and 1.30 to
2.03 points. The tops' Metal3 fill also keeps 1 um off the Metal4 clock wires above it, which took their Metal3
from 35.61% and 35.50% to 35.29% and 35.20% (runs r29 and r32). With the guard of the clock wires above and below, Metal4 holds 36.30% to 37.03%, where run r28 gave
37.50% to 38.12%. The global rules
hold for the chip's die as a whole, and the block leaves these to the chip:

- Metal2, at least 35% (M2.j): the slice reaches 32.30% and the tops 33.51% and 33.28% (runs r28 and r29; 32.34%,
  33.55% and 33.34% with release 1.3.1's fill). The memories' own wiring
  covers about 40% of their area on Metal2, and the routing leaves few gaps where even the kit's smallest fill box
  fits (run r26). The chip's fill elsewhere on its die must make up the difference, and every 800 um window of the
  block already holds at least the 25% that the kit asks of any window.
- TopMetal2, at least 25% (TM2.c), in the slice alone: the slice's layers end at TopMetal1. In the tops, whose
  TopMetal2 straps and texture wires cross the slices, TopMetal2 holds 29.06% and 29.09% without fill.

Metal fill and timing
=====================

Sign-off extracts each level from its DEF, which holds no fill, so its timing adds none of the fill's capacitance.
``make fill-timing`` times each level as it is handed over (run r29). It copies the routed DEF twice into a
database, once bare and once with every fill box of the level's GDS added as a special wire of ``VSS``, extracts
both with sign-off's settings (the kit's rules for the extractor, the kit's via resistances of 20 ohms on Via1 to
Via4, 4 on TopVia1 and 2.2 on TopVia2, and the capacitance scaled by 1.12 at the slow and 0.88 at the fast corner),
and times both copies in ``func`` and ``shift`` under the committed constraints: setup at the slow corner and hold
at the fast corner, per clock, with the slice's view of the same end inside the tops. At the tops it also times both
levels flat, each slice instance with its own parasitics of the same copy, with the slice budgets in all four
contexts, and it gives each tree's insertion and spread. A copy's fill is counted per layer from its saved
database and must equal the GDS's count; ``make fill-timing-bad`` holds that count to a copy of the slice made
without its Metal3 fill. The check fails on negative slack in either copy or with the ends mixed, a budget miss, a count that
differs, a missing file, mode or corner, a net without parasitics and an unparsed line, and it runs in ``make
signoff`` and in CI. The extraction is the router's, with the same rules and settings as sign-off's own, but it gives the nets 1.7%
more capacitance in the slice and 3.6% more at the top than sign-off's extraction does (run r28), so the unfilled
copy's setup slack lies up to 0.030 ns below sign-off's (+0.149 against +0.178 ns at the ECO top) and its hold
slack within 0.003 ns of it. The comparison of the two copies is unaffected, since both take the same
extraction.

The top reads each slice as an abstract, whose obstructions do not stand for the slice's metal in the extraction
(the slices' shapes below add capacitance to the top's nets), so the tops' copies also carry each slice's drawn metal and fill, the memories inside it left out: Metal5 and TopMetal1 over the
whole slice, under the top's TopMetal2 texture wires, and Metal2 to Metal4 within 5 um of the slice's edge, beside
the top's wires along it. A slice shape that touches the top's own metal (a pin that a top wire lands on, with the
slice's wire on it) is left out, since the copy would tie that net to ground. ``make fill-timing-parts`` adds the
parts one at a time to the release 1.1 top's copy. In run r29 the top's own fill added 14.0 pF to the top's nets
(4.5%, up to 57 fF on a net, where release 1.3.2's fill added 19.4 pF), the slices' TopMetal1 5.0 pF (up to 59 fF,
on a texture wire), their Metal5 1.9 pF (up to 18 fF) and the band of Metal2 to Metal4 0.02 pF (up to 4 fF). The slices' Metal1 is not carried; the band
of the three layers above it adds less than 1% of what the slices add.

The two copies are the two ends of what the fill can do in a timing without crosstalk. Fill is floating metal. A
floating box between a wire and its neighbours adds to the wire's capacitance at most what the same box tied to
ground adds, because the box's own capacitance to the rest stands in series with the wire's coupling to it. In any
state of the fill each net's capacitance therefore lies between its value in the unfilled copy, which sign-off
times, and its value in the grounded copy. A stage's delay and the slew that it passes on grow with its load and
its input slew, so every stage of every path, clock or data, takes a delay between the two ends.

A slack takes delays from both sides of a check, though. For setup the launch clock and the data path lose slack
as they slow and the capture clock gains it, and for hold the other way round. Neither copy bounds a state in which
the launch side takes its grounded delays and the capture side its unfilled ones, which floating fill allows,
since each net's fill couples it to its own neighbours. ``make fill-timing`` gives that state as a mixed bound for
every endpoint of every level, mode and clock, flat over both levels at both tops, and for the slice budgets in
their four contexts:

- Setup: the setup slack of the grounded copy at the slow corner, less how much later the capture clock arrives in
  the grounded copy than in the unfilled one below the branch pin, from the early arrivals.
- Hold: the hold slack of the unfilled copy at the fast corner, less the same difference of the late arrivals.

The branch pin is the last pin that the launch and the capture clock paths share. The shared part is the same
metal in both paths, so it takes one copy for both, and the pessimism removal cancels it as it does in each copy.
Only the capture branch below it changes ends. For every endpoint within 0.25 ns of zero the session lists its 20
worst paths with their branch pins, and the bound is the least over them. The paths past the 20th, and the
endpoints further from zero, move the whole capture clock path instead, which is looser as long as the fill slows
the shared part too. A port's delays count from a reference register near the mean clock arrival, whose clock pin
stands in for a register's. For a slice output in the budgets the capture register's clock parts from the clock
of one of the slice's registers, and each output's 50 worst paths are listed. A slice input takes the looser form,
with the slice's whole mean clock arrival moved. Every state of the floating fill gives each path a slack at least
its mixed bound, within these limits:

- Crosstalk is left out. With switching neighbours, floating fill couples a wire to their transitions, which no
  timing of the project or of sign-off includes.
- The capture branch is timed in its own copy from that copy's slew at the branch pin. In the mixed state the
  shared part passes on a slower edge for setup and a faster one for hold, and a slower edge delays the branch, so
  this errs on the safe side for both. The setup and hold times of the capture register, which also depend on the
  clock's slew, are those of the launch side's copy.
- The cells' delay tables are taken to grow with load and input slew, which was not checked table by table.
- At a top alone each slice is its view, whose arcs hold the slice's own clock tree, so there the bound moves only
  the top's part of a slice's capture clock. The slice's own branches are bounded in the slice alone and in the
  flat timing.
- An endpoint whose two copies name different capture pins is not bounded but counted as a miss. None was.

``make fill-timing-bad`` also moves the capture clock of the slice endpoint with the least hold bound later in the
grounded results, by its bound and 10 ps, and the bound must refuse it there
(``tests/cases/fill_timing/late_capture.py``).

With release 1.3.2's fill, which kept fill 1 um from clock wires on their own layer alone, the fill added 3.15 pF
to the release 1.1 top's clock nets (12%), nearly all of it from fill over and under the wires on Metal4, Metal5
and TopMetal1, and the mixed bound of flat hold over both levels of the release 1.1 top was -0.008 ns at
``u_tex_pipe.west_data[7]``, a texture input register at the west edge whose capture branch parts from the input's
reference register at the clock root and took 56 ps from the fill (run dev on the run r28 layouts). The fill now
also keeps 1 um off the clock wires of the layers next to it, from Metal4 up (specification, section Metal fill).
That left 0.97 pF on the release 1.1 top's clock nets and 0.88 pF on the ECO top's (run r29). The tops' Metal3
fill now also keeps 1 um off their Metal4 clock wires, which leaves 0.84 pF (3.25%) on the release 1.1 top's clock
nets, 0.79 pF on the ECO top's and 0.44 pF on the slice's (``make fill-clock-cap``, typical corner, run r32), and
every mixed bound of the levels' own timing and of flat timing positive:

.. include:: generated/fill_timing.rst

The worst mixed bounds are +0.026 ns of setup flat over the ECO top (``split_peak[39]``, grounded +0.028 ns) and
+0.036 ns of hold flat over the release 1.1 top (``u_tex_pipe.west_data[7]``, unfilled +0.048 ns), in run r32.
Every level alone keeps at least +0.129 ns of setup and +0.076 ns of hold with the ends mixed. The tops' Metal3
fill keeps off their Metal4 clock wires since release 1.3.4, which gave these bounds 1 to 4 ps. The slice's Metal3
fill stays under its Metal4 clock wires, since keeping it off took the slice's Metal3 under the kit's global
minimum.

The slice budgets follow the same rule (specification, section Slice budgets). Two hold budgets miss with the ends
mixed: ``u_slice0/stat_held[6]`` of the release 1.1 top by 0.010 ns, which misses by 0.001 ns at the unfilled end
alone, and ``u_slice2/res_data[29]`` of the ECO top by 0.003 ns, which keeps +0.009 ns at the unfilled end. Both
capture registers' clocks part from the slice's clock at the clock root, and the fill beyond the guard still moves
them 9 and 12 ps further than the slice's mean clock arrival (10 and 14 ps before the tops' Metal3 guard). Flat
hold over both levels, which times the same paths, keeps +0.036 and +0.052 ns with the ends mixed (run r32). Both stay
open in ``signoff/pending``, and the release 1.1 layout stays as released.

Not checked are crosstalk, which no check of the project or of sign-off times, the fill's resistance, which
floating fill does not carry, the slices' Metal1 under the tops' wires, and the coupling between a slice's wires
and the top's TopMetal2 wires over it inside the slice's own extraction, which reads no parent. ``make flat-timing``,
``make boundary-timing``, ``make bus-plan``, ``make slice-budgets`` and ``make eco1-held-paths`` read the same two
copies (section Bus plan and slice budgets).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Pin
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 8 ns
     - 40 ns
     - core clock
   * - ``hclk``
     - 20 ns
     - 40 ns
     - AHB clock, asynchronous to ``clk``, no phase relation needed

Both clock trees are built inside the block, so each clock pin is one sink for the chip's tree. The block's Liberty
models carry the insertion delay from each clock pin to the block's registers. In run r18 the latest register takes ``clk``
3.26 ns and ``hclk`` 1.51 ns after its pin at the slow corner, and 1.29 ns and 0.61 ns at the fast corner, measured
with the routed parasitics at each corner.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Pin
     - Minimum length
     - Use
   * - ``rst_n``
     - 60 ns
     - core reset, asserted asynchronously and released inside the block through its own synchronizers
   * - ``hresetn``
     - 1 ``hclk`` cycle
     - AHB reset, which the system must release synchronously to ``hclk``

Both clocks must run at their ``func`` periods during a reset. Each reset may be asserted alone. ``span_ready``
stays 0 from the core reset until all four slices have cleared their index maps. The AHB slave takes a transfer in
the first ``hclk`` cycle after ``hresetn`` is released. The texture pass-through has no reset and keeps running
through both resets. The specification's section Resets states what each reset does alone, the state of every port
during it and the ``clk`` edges after the release of ``rst_n`` at which ``span_ready`` rises.

``rst_n`` is not timed to a clock. Its release is resampled by the three release stages, so the chip needs only to
meet its minimum length. Its assertion must reach every flop within 8 ns of the pin. The constraints bound the pin
only to the first synchronizer, because sign-off's timing does not follow the registers' clear arcs, through which
every later stage and its reset tree are cleared. ``make reset-arrival`` therefore times the falling ``rst_n`` with
those arcs enabled, at the slow corner in ``func`` on the fill copies of both ends, to every asynchronous reset pin
of each level and flat over each top with its slices. The bound is missed. The assertion reaches the last flop
9.820 ns after the pin, in the ECO top's ``u_slice1`` with the fill grounded (run r33):

.. include:: generated/reset_arrival.rst

The time goes to buffer chains that the repairs of slew and setup strung along the reset nets. Behind the slice's own
stage 18 buffers run in series, 11 of them rebuffers that each drive 3 to 8 reset pins and the next, and collector
3's tree at the top runs 28 buffers along the south strip. The repairs time these nets only as recovery and removal
from a ``clk`` edge, which they meet. The 60 ns minimum length still clears every flop long before the release.

Scan chains
===========

The block has six scan chains, from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 4 hold ``clk`` flops, chains 0
to 3 each with one slice's chain inside it, and chain 5 holds the ``hclk`` flops. Run r18 measured these lengths by
shifting through the routed netlists.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Chain
     - Clock
     - Length
   * - 0 to 3
     - ``clk``
     - 4,092, 4,152, 4,142 and 4,102 (3,189 of each in its slice)
   * - 4
     - ``clk``
     - 740
   * - 5
     - ``hclk``
     - 307

Release 1.2 adds its 88 new ``clk`` flops to chain 4 (828 flops) and its 44 new ``hclk`` flops to chain 5 (351), with
no new scan port (run r20). Release 1.3 adds 133 ``clk`` flops to chain 4 (873 flops) and 44 ``hclk`` flops to chain
5 (351) (run r22). In both the longest chain and the load time stay as they are.

To shift, hold ``scan_mode`` and both reset pins at 1, set ``scan_en`` to 1 and run both clocks at 40 ns from one
source, so that their edges meet in phase at the block's pins. A load of the longest chain takes 4,152 cycles,
166.1 us. For a capture, ``scan_en`` falls for one clock edge with ``scan_mode`` still at 1. ``scan_en`` has the
budget of the other ports in ``shift``, counted from the mean clock arrival at the block's ``clk`` registers: it may
change from that arrival on and must be stable 10 ns after it. A scan controller flop on the shift clock can
therefore drive it without a delay of its own. The SRAMs and the
clock-gate latches are on no chain, and the memories' built-in test pins are tied off inside the block, so the chip
has no test access to the SRAMs. In operation ``scan_mode`` and ``scan_en`` must be held at 0.

Port budgets
============

The chip's logic outside the block may take the following share of each cycle, from the mean clock arrival at the
block's port registers. These are the specification's budgets. The minimum delay of every port is 0 ns, so the block
meets hold for an input that changes right at that arrival, and an output may change from that arrival on. The
budgets assume that every input is driven by an ``sg13g2_buf_4`` or stronger and every output loaded with at most
20 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 20 28

   * - Ports
     - Mode
     - Clock
     - Outside share, in and out
     - Left to the block
   * - ``span_*``
     - ``func``
     - ``clk``
     - 3.2 ns
     - 4.55 ns
   * - ``cov_*``
     - ``func``
     - ``clk``
     - 3.6 ns
     - 4.15 ns
   * - ``tex_*``
     - ``func``
     - ``clk``
     - 4.0 ns
     - 3.75 ns
   * - ``ahb_*``
     - ``func``
     - ``hclk``
     - 10 ns
     - 9.75 ns
   * - all ports, ``scan_en`` against ``clk``
     - ``shift``
     - both at 40 ns, in phase
     - 10 ns
     - 29.75 ns

The block's share is the period less the 0.25 ns setup uncertainty and the outside share. Every span, coverage and
texture signal is registered at the edge of the block, so its share holds the wire between the pin and its register
and little else. ``hresetn`` has 10 ns on ``hclk`` in ``func``. The scan ports have 4.0 ns on ``clk`` (chains 0 to
4) and 10 ns on ``hclk`` (chain 5) in ``func``, where they carry no function.

Fixed latencies
===============

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Latency
     - Cycles of ``clk``
     - Counted
   * - cover latency
     - 12, at most 14
     - from the edge at which a span is accepted to the edge at which the blender first samples ``cov_valid`` high
       with its beat
   * - texture latency
     - exactly 2
     - from the edge that samples ``tex_in_valid`` and ``tex_in_data`` to the edge that samples the same values on
       ``tex_out_valid`` and ``tex_out_data``

The cover latency holds without contention (interface manual, section Coverage output). A stall of ``cov_ready``, a
full queue or an extra pass for split pixels delays the beat and loses nothing. The texture latency holds in every
cycle, through both resets. ``make latency GATE_STAGE=final`` runs the testbench's latency case on the RTL and on the
routed top netlist with the routed slice netlist in each of the four instances, and prints both figures of each. With
the collector's input register the RTL gives ``cover_latency_cycles`` 12 and ``texture_latency_cycles`` 2. The
netlist runs without delays, so the figures count cycles only.

Timing views and corners
========================

``make views`` builds the views of both levels, each level under ``build/LEVEL/views/``. The slice's views are
handed over too, because the top's netlist and parasitics stop at the slice's boundary, so a flat analysis of the
block reads the slice's netlist and parasitics for each of its four instances.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``LEVEL.gds``
     - the routed and filled layout with the kit's cells and memories merged in, and at the top the slice's layout
   * - ``LEVEL.lef``
     - the abstract: outline, pins and obstructions over every layer that the level uses
   * - ``LEVEL_CORNER_END.lib``
     - timing models of the functional mode at each corner (``slow``, ``typ``, ``fast``) and each end of the fill
       (``unfilled``, ``grounded``)
   * - ``LEVEL.v``
     - the routed netlist without fill cells
   * - ``LEVEL_CORNER_END.spef``
     - the extracted parasitics of each corner and end
   * - ``LEVEL.sdc``, ``LEVEL_shift.sdc``
     - the constraints of ``func`` and of ``shift`` as timed on the routed layout

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Corner
     - Cells
     - Memories and use
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C. Setup and hold.
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C. Power.
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C. Hold.

Each view states the run and commit that made it. ``make views RUN=NAME`` writes ``made by run NAME at commit
ID`` into every view that it builds, where ``ID`` is the output of ``git describe --always --dirty`` at the build.
The note stands in a comment line of the LEF, netlist, SPEF and SDC files, in the ``comment`` attribute of each
Liberty library and in the library name of each GDS file.

Each Liberty file is written from the final layout and the parasitics of its corner, in a session with that corner
alone, from the functional constraints without their driving cells. The parasitics are those of the two copies of
``make fill-timing`` (section Metal fill and timing), sign-off's extraction of the level without fill and with
every fill box tied to ground, and each corner's Liberty view and SPEF are handed over for both, named by end:
``LEVEL_CORNER_unfilled`` and ``LEVEL_CORNER_grounded``. The typical views come from the nominal extraction.
Inside each top's views the slice stands as its own view of the same end, so the top's clock insertion follows
the end as well. The top's layout was built against the slice's views from the layout's own parasitics, which stay
in ``build/wcb_slice/layout_views/`` as an input of the top's build. Sign-off times both tops with the slice's
unfilled views, the end of its own extraction.

The chip must time the block at both ends, as two parasitic corners of each PVT corner, each with the views and
SPEF of one end and never a mix of the two. Neither end bounds every arc. The fill delays the clock trees as well
as the data paths, so the grounded views give later clock-to-output arcs but smaller setup requirements at the
inputs, where the block's capture clock comes later, and an input setup or output hold check can pass at one end
and fail at the other. A state between the ends in which the chip's launch side takes the block's grounded delays
and its capture side the unfilled ones, or the other way round, is not bounded by either corner; the block's own
paths are bounded that way by ``make fill-timing`` (section Metal fill and timing), but the chip's paths through
the block's ports are the chip's to bound, for example by derating the block's clock insertion between the two
views. The table gives, per view, corner and kind of arc, the largest difference between the ends.

.. include:: generated/view_ends.rst

The slow and fast parasitics scale the nominal capacitance by 1.12 and 0.88, as sign-off does. A model written
with several corners loaded would take the slow clock-to-output at every corner. The router's writer leaves
driving cells out of its arcs even where the constraints set them (in run r26 the slice's slow view written from
the constraints with their driving cells equals the released one but for its comment line), so the constraints
without them only make that sure. In the constraints every port delay counts from the mean clock arrival at the
level's registers, so the written constraints refer each delay to the clock pin of the register whose arrival is
nearest that mean.

Timing with the views
---------------------

A view gives every arc against the level's clock pin, and each clock pin carries the level's insertion delay as
clock tree path arcs. The chip must time the views with propagated clocks. With ideal clocks the timer takes that
insertion back off the clock pin, as if the level's registers were clocked at the edge, and every port arc is then
off by the insertion.

Setup and hold arcs carry the constraints' 5% derates on the level's own cells and wires. Clock-to-output arcs carry
none, because a parent derates an instance's delay arcs as it derates any cell's, and never its checks. No arc
carries the clock uncertainty or a path exception. ``rst_n`` therefore has a plain setup arc where the constraints
bound its path by ``set_max_delay -ignore_clock_latency``, and no hold arc, since the constraints take hold off it.
The chip must apply both exceptions to the pin itself. An output's table counts the pin's own capacitance, which
stands for the level's share of the net, so the table is read at the chip's load plus that capacitance.

The budgets of the section Port budgets count from the mean clock arrival at the level's registers. With a view in
the chip, that arrival is the edge at the block's clock pin plus the level's mean insertion below it.

.. include:: generated/view_latency.rst

Checks of the views
-------------------

``make view-timing`` holds each Liberty view to the routed layout that it describes, and ``make view-abstract``
holds each LEF view to its DEF and GDS, on all three levels. Both run in ``make signoff``. CI runs the timing check
and the bad inputs of both; it builds the filled GDS, from which the views are written.

The timing check has three parts, each at the slow, typical and fast corners and for the views of each end of the
fill against that end's copy.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Part
     - What is compared
   * - arcs
     - Every arc of the view, read at the slew that the constraints' driving cell gives at each input and at the
       constraints' load on each output, against the timer on the routed netlist with that corner's parasitics,
       under the constraints that the view was written from. Each input is set at 0 ns on each clock in turn, with
       the uncertainty and the port exceptions taken off and the derates as the view carries them. Every arc
       needs a path in the layout and every path an arc, except where the constraints take a check off.
   * - slice in context
     - Each slice pin's worst setup and hold slack in the top's own timing with the slice's view inside, as
       sign-off times the top, against flat timing of both routed netlists with their parasitics, in all four
       instances of both tops.
   * - top alone
     - Each port's worst setup and hold slack with the top's view alone in a wrapper, under the top's constraints
       with every port delay moved by the level's mean clock arrival, against the routed top.

The routed layout is timed with the parasitics of the copy that the view is written from, and inside a top with the
slice's view of the same end. The driving cells' slews are measured once per corner, on the unfilled copy, and
serve both ends.

The tolerance follows from how the views are written.

- A view gives each arc at table points, and the parent interpolates linearly between them. Between two points a
  curve that bends one way lies between their chord and the line of the neighbouring interval, extended, so the gap
  between those two lines at the point of use bounds the error of the interpolation. A table of two variables adds
  the bounds along both. This bound, plus 0.02 ps for the five decimals that each side prints, is the tolerance of
  an arc.
- Inside the top, the view's arcs stand for the slice's side of each path, and the top times its own side as in
  flat timing. The tolerance of a slice pin is therefore the interpolation bound of its arcs at the slews and loads
  that the top gives there.
- The routed constraints count each port delay from the reference register nearest the mean clock arrival, at
  that register's late arrival where the port launches in setup or captures in hold and at its early arrival
  otherwise. The check moves the routed slack by that register's offset from the mean. The routed timing also
  removes the pessimism of the clock path that the reference register shares with the port's register, which a
  view cannot know. That credit is at most the register's spread between early and late arrival, which is the
  tolerance of a port together with the interpolation bound of its arcs.

That spread reached 0.32 ns at the slow corner in run r27, and the tolerance of a port 0.35 ns in run r29, so the
top-alone part cannot see an arc error smaller than it, while the arcs part holds every arc to a few picoseconds.
Where the routed timing's pessimism removal exceeds the spread, the part misses. In run r32 five output ports of
the release 1.1 top at fast miss so at the grounded end, and five of the ECO top at fast at the unfilled end, by 6
to 8 ps beyond tolerances of 0.16 to 0.35 ns, both listed in ``signoff/pending``. The ECO top's ten grounded ports
at fast and slow that missed so in run r29 pass since the tops' Metal3 fill keeps off their Metal4 clock wires.

The check fails beyond the tolerance, on an arc without a path or a path without an arc, on a port of the layout
that the view lacks or a pin of the view that the layout lacks, and on a result or line that it cannot read. The
views hold no supply pins; their voltage map names ``VDD`` and ``VSS``. Two bad inputs must fail it in ``make view-timing-bad``: the
slice's slow view as a writer that counts the clock port's driving cell would write it, with every arc of ``clk``
moved by that cell's delay at the clock pin, and the same view with one setup arc moved by 0.05 ns.

.. include:: generated/view_checks.rst

The abstract check compares each LEF's size and origin with the DEF's die, every pin by name, direction, use,
layer and rectangle with the DEF's pins, and each pin rectangle with a label of its name, drawn metal and a pin
shape in the GDS. Every shape that the GDS draws on a routing layer, fill included, must lie inside an obstruction
or a pin of that layer, and nothing may lie above the level's top layer. ``make view-abstract-bad`` holds the check
to a small block of its own and to two copies of its LEF, one with a pin moved by one track and one with an
obstruction cut short, each of which must fail.

Bus plan and slice budgets
==========================

The specification's section Bus plan gives each long bus of the block with its stations, layers, repeaters, slice
pins and worst slack in flat timing of both routed levels, and its section Slice budgets gives each slice port's
budget, its derivation from the top's placement and its margin in each of the four placed contexts, for the release
1.1 top and for the ECO top apart. ``make bus-plan``, ``make slice-budgets`` and ``make pin-table`` renew these
tables from the layouts and flat timing of a build, named by ``RUN``. Flat timing reads sign-off's extraction of
the fill copies of ``make fill-timing`` at both ends (section Metal fill and timing), and every slack and margin is
the worse of the two ends, with the end named, and each budget margin is also given with the ends mixed. ``make
eco1-held-paths`` times each ``stat_held`` port's paths into its hold bit and held copy on the same copies. The texture bus alone crosses the slices, on TopMetal2 over them, so the slices have no feedthrough pins.

Releases 1.2 and 1.3
====================

Releases 1.2 and 1.3 are release 1.1 with ECO 1, made on the routed top of release 1.1. Release 1.3 builds the same
registers again with the peak logic off the slices' ports, and supersedes release 1.2, whose top missed the slices'
port budgets. Each keeps the cell name ``wcb_top``,
the outline, every signal and power pin with its layer, position and order, the power grid, the clocks, the resets
and the port budgets. The ECO top therefore drops into the place of the release 1.1 top with no change to the
chip's floorplan or wiring. The slices are unchanged, and their views serve both releases.

Registers and revision
----------------------

ECO 1 adds four read-only registers, SPLIT_PEAK[0] to SPLIT_PEAK[3] at 0x050 to 0x05C. SPLIT_PEAK[s] is the
highest count of split pixels that slice s has held since the core reset or the last clear through
CONTROL.clear_counters, which restarts it at the count still held. It shows how close the slice came to its pool of
C = 1008 split pixels, where the pool-dry rule starts to refuse splits, so software can size the split budget of a
path from it. The interface manual's section Registers defines the registers and the clear.

Software tells the releases apart by ID at 0x000, whose low byte is the revision: 8'h01 in release 1.1 and 8'h02
in releases 1.2 and 1.3, whose registers read alike, cycle for cycle. A release 1.1 part reads 0 at 0x050 to 0x05C, which is also a valid peak, so software must check ID
before it uses SPLIT_PEAK. Every other register works as in release 1.1, except that a clear also restarts the
peaks.

The testbench of release 1.1 expects ID 32'h5743_4201 and fails at its first ID check on the ECO's RTL. The ECO's
bench patch sets 32'h5743_4202 in the bench package, and no configuration runs the release 1.1 bench on the ECO's
RTL. The release 1.1 bench still passes on the release 1.1 RTL.

Views
-----

The ECO top's views are the set of the release 1.1 top's views, named after the ECO level in a folder of their own.
Inside them the cell, the LEF macro and the netlist's module are ``wcb_top``, as in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - Release
     - Folder
     - Target
   * - 1.1
     - ``build/wcb_top/views/``
     - ``make views``
   * - 1.3
     - ``build/wcb_top_eco1/views/``
     - ``make views-wcb_top_eco1``

The release 1.1 folder holds ``wcb_top.gds``, ``wcb_top.lef``, ``wcb_top_CORNER_END.lib`` and
``wcb_top_CORNER_END.spef`` for the corners ``slow``, ``typ`` and ``fast`` and the ends ``unfilled`` and
``grounded``, ``wcb_top.v``, ``wcb_top.sdc`` and ``wcb_top_shift.sdc``, and the release 1.3 folder the same files
with ``wcb_top_eco1`` in place of ``wcb_top`` in their names. Release 1.2's views are rebuilt only from its commit (da45987). Each is written and stamped with its run and commit as the section Timing views and
corners describes. The cell name and every port and pin are unchanged, so the ECO top's views replace those of
release 1.1 in the chip's flow without other changes.

Builds and sign-off
-------------------

Release 1.2 put the peak logic on the slices' ``stat_held`` ports. Its comparator and selects took up to 3.7 ns
where release 1.1 had a wire, so 12 ports missed the 4.0 ns that the slices leave the top, by up to 0.437 ns (run
r20). Its goals on cells added and nets rerouted came from an estimate that left items out, and its ECO top missed
them (895 cells against 300, 1,771 nets against 450), so that top was not signed off.

Release 1.3 builds the same registers again from the same start. ``stat_held`` goes only into a held copy of 44
flops beside the release hold bits, the peak register runs one edge behind from that copy, and the bus side returns
the larger of the captured peak bits and the captured held count. Every read therefore returns what release 1.2
returns, cycle for cycle. The layout stage places the copy by its hold bits and clocks it ahead of them through taps
on the release clock tree. It holds each port to its release 1.1 hold margin with delay cells where that margin is
short, and it routes the changed nets with every other wire held, so release wires move only where they lie over a
new pin. The goals were derived from the patch netlist and a trial placement before the layout run (specification,
section ECO 1). Run r22 built the layout, and run r24 rebuilt it byte for byte from a clean checkout. Run r22's
record shows the ECO's cells and the release wires that it moved.

Release 1.3.1 keeps release 1.3's routed layouts and changes what is handed over with them. Every level's GDS
carries metal fill (section Metal fill and density) and a label on every pin shape, the slice's abstract covers its
outer Metal1 rails, and every view is checked against its layout (section Timing views and corners). The slice's
abstract is an input of the top's flow, and the tops built with the new one equal release 1.3's. The kit's extra
DRC rules pass on all three filled levels (run r27).

Release 1.3.2 keeps the same routed layouts again and changes their fill and views. ``make fill-timing`` found that
the fill of release 1.3.1 cost the ECO top 0.17 ns of setup once its capacitance is extracted, so each layer is now
filled only to its density target and away from clock nets and critical nets (section Metal fill and timing), and
the views are written from the filled parasitics with sign-off's extraction (section Timing views and corners). The
tops are signed off with the slice's new views, at the same slack, and the kit's density and extra rules give the
same results as on release 1.3.1's fill (run r28).

Release 1.3.3 keeps the same routed layouts and puts the hand-off on sign-off's extraction at both ends of the
fill. Flat timing, the bus plan, the slice budgets and the held-copy paths read the fill copies of ``make
fill-timing``, and the views are handed over for both ends (section Timing views and corners). ``make fill-timing``
bounds every path with the ends mixed, which found the release 1.1 top's flat hold at -0.008 ns with release
1.3.2's fill, so the fill now also keeps off the clock wires of the layers next to it (section Metal fill and
timing). The tops are signed off with the slice's unfilled views, at the same slack, and the kit's density and extra
rules give the same results as on release 1.3.2's fill (run r29).

Release 1.1 stays signed off, and its layout is built unchanged beside the ECO's. Each release was run with ``make
signoff`` on a clean checkout of its commit and then ``signoff run --release`` on each level.

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 22 22 26

   * - Release
     - Commit
     - Run
     - ``wcb_slice``
     - ``wcb_top``
     - ``wcb_top_eco1``
   * - 1.1
     - 7b6cf4d
     - r19
     - PASS, 29 passed
     - PASS, 31 passed
     - not built
   * - 1.2
     - da45987
     - r21
     - PASS, 29 passed
     - PASS, 31 passed
     - OPEN on its goals, FAIL under ``--release``
   * - 1.3
     - e359c99
     - r24
     - PASS, 29 passed
     - PASS, 31 passed
     - PASS, 32 passed
   * - 1.3.1
     - 89ab51c
     - r27
     - PASS, 29 passed
     - PASS, 31 passed
     - PASS, 32 passed
   * - 1.3.2
     - 2b8c779
     - r28
     - PASS, 29 passed
     - PASS, 31 passed
     - PASS, 32 passed
   * - 1.3.3
     - 8ecbe73
     - r29
     - PASS, 29 passed
     - PASS, 31 passed
     - PASS, 32 passed

Known limitations and open items
================================

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - State
   * - top utilization
     - 54.2% against 64%. The north strip is as high as the wires that cross it need, the centre column as wide as
       the wires along it need, and the edge columns hold the texture stations over the slices' height.
   * - global metal density
     - the block's fill leaves global Metal2 at 32.30% in the slice and 33.51% and 33.28% in the tops, under the
       kit's global minimum, a rule of the chip's die (section Metal fill and density, runs r28 and r29).
   * - view checks
     - the setup arcs of four AHB inputs in the fast views of both tops lie 2.4 to 3.3 ps above the routed layout
       at both ends, pessimistic for the chip. 50 to 54 more fast arcs of each top and one of the slice lie up to
       0.37 ps off against bounds near 0.1 ps. The tops' ports alone in a wrapper miss their tolerance by 6 to 8 ps
       on five outputs in each of two parts, the slice's outputs in context by up to 1.0 ps on 15 pins at slow and
       its ``rst_n`` by 0.7 ps at typ (section Timing views and corners, run r32).
   * - bound between the fill's ends
     - every slack of every level, mode and clock and of flat timing is positive with the ends mixed (section Metal
       fill and timing, run r32). The bound leaves out crosstalk and takes the cells' delays to grow with load and
       slew. With the ends mixed, the ECO top's ``u_slice2/res_data[29]`` keeps -0.003 ns of its hold budget and the
       release 1.1 top's ``u_slice0/stat_held[6]`` -0.010 ns, while flat hold over both levels keeps +0.052 and
       +0.036 ns.
   * - release 1.1 slice budget
     - ``u_slice0/stat_held[6]`` keeps -0.001 ns of its hold budget without fill under sign-off's extraction and a
       positive margin with the fill grounded; flat hold is met, and the ECO top keeps +0.062 ns there (section
       Metal fill and timing, run r32).
   * - layout parasitics
     - the layout flow's own extraction has no fill and takes the platform's via resistance of 2 ohms where sign-off
       takes the kit's 20. Its flat setup and budget figures were up to 0.05 ns better than sign-off's extraction
       gives (run r28). It remains for the layout flow's own steps: the repairs of every stage, the final report
       that ``make route-check`` reads, the slice's layout views that the top's layout is built against, and the
       flat timing of the release 1.1 top that the ECO stage holds the held copy's ports to. The frozen flow times its
       repairs with the platform's via resistance, so a new full build should take the kit's. Every figure of the
       hand-off (views, flat timing, bus plan, slice budgets, held-copy paths) comes from sign-off's extraction.
   * - ``span_ready`` after the core reset
     - the testbench accepts the rise of ``span_ready`` from 258 to 270 ``clk`` edges after the release of
       ``rst_n``, a wider window than the edges 264 to 267 that the specification's section Resets gives.
   * - core reset assertion
     - the falling ``rst_n`` reaches every flop 9.820 ns after the pin at worst, against the 8 ns that the interface
       manual gives. Meeting it needs reset trees built for the assertion in every level (section Resets, run r33).
   * - SRAM test
     - the memories' built-in test pins are tied off, so the chip has no test access to them.
   * - power
     - the SRAMs' power rests on their Liberty power tables, glitches are not counted, and registers without a
       reset count as not toggling while unknown (about a third of the bit time at idle and under half in scan
       shift). The idle and shift figures come from the project's own session, which reproduces sign-off's
       workload power within 0.5% at the typical corner. The static drop takes the kit's metal resistances at every
       corner, so the slow corner's figure leaves out the metal's higher resistance at 125 C (section Power).
   * - clock slew
     - the constraints set no clock-path transition limit, so clock slew is judged only by sign-off's slew check.
   * - ``stat_held`` budget
     - release 1.2's comparator on ``stat_held`` missed the 4.0 ns that the slices' constraints leave the top on 12
       ports, by up to 0.437 ns (run r20); use release 1.3, where every slice port meets its budget in the four
       contexts (run r22), each ``stat_held`` port with 0.40 to 1.01 ns less setup margin than in release 1.1
       (worst +1.436 ns; run r25).
   * - ECO size
     - release 1.3 adds 872 cells against its derived goal of 875 and reroutes 1,376 nets (377 release wires
       moved) against 1,584, with no release cell moved, resized or removed (run r22).
   * - latency on delays
     - the latency run on the netlists has no delays, and timing is judged by the timing checks alone.
