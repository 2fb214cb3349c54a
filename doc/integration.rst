=================
Integration notes
=================

``wcb_top`` is handed to chip integration as one hardened block in IHP SG13G2. It contains four instances of the
hardened slice ``wcb_slice`` (``u_slice0`` to ``u_slice3`` from west to east) and 26 two-port SRAM macros of the kit,
and it runs on ``clk`` at 125 MHz and ``hclk`` at 50 MHz. The top floorplan of commit 5659724 gives a die of
3846.72 x 1950.48 um (7.503 mm2). The block is not signed off. Its die is over the 7 mm2 cap, and the open items are
listed at the end of these notes. The function of every port and register is in the interface manual, and the
design, its clocks, resets and floorplan are in the specification.

Hand-off views
==============

``make views`` builds the views of both levels from a checkout, each level under ``build/LEVEL/views/``. The slice's
views are handed over too, because the top's netlist and parasitics stop at the slice's boundary, so a flat analysis
of the block reads the slice's netlist and parasitics for each of its four instances.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``LEVEL.gds``
     - the routed and filled layout with the kit's cells and memories merged in, and at the top the slice's layout
   * - ``LEVEL.lef``
     - the abstract: outline, pins and obstructions over every layer that the level uses
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing models at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C, memories
       -55 C) corners
   * - ``LEVEL.v``
     - the routed netlist without fill cells
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - the extracted parasitics of each corner
   * - ``LEVEL.sdc``
     - the functional-mode constraints as timed after routing

Each Liberty file is written from the final layout and the parasitics of its corner, in a session with that corner
alone, from the functional constraints without their driving cells. A model written with several corners loaded
would take the slow clock-to-output at every corner, and a driving cell would add its delay to every arc. The
extraction uses the platform's nominal rules, and the slow and fast parasitics scale its capacitance by 1.12 and
0.88, as the sign-off does. The shift-mode constraints are those of the repository (``constraints/LEVEL/shift.sdc``).
In the constraints every port delay counts from the mean clock arrival at the level's registers, so the written
constraints refer each delay to the clock pin of the register whose arrival is nearest that mean.

No set of views has yet been built from a layout that signs off.

Pins and edges
==============

The block uses every routing layer of the kit up to TopMetal2, and its TopMetal2 straps cross the whole die, so no
chip wire may cross it. All signal pins stand on the die edge. Positions are pin centres from the die's south-west
corner in the floorplan of commit 5659724, which the floorplan scripts re-derive when the netlists change.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Edge
     - Pins
     - Place and layer
   * - north
     - ``scan_en``, ``scan_in[0]`` to ``scan_in[5]``, ``scan_mode``, ``scan_out[0]`` to ``scan_out[5]``, ``clk``,
       ``rst_n``, ``span_data[0]`` to ``span_data[63]``, ``span_ready``, ``span_valid``, in that order from the west
     - x = 1684.32 to 1917.60 um, 2.88 um apart, Metal4
   * - north
     - ``hclk``, ``hresetn``, then the ``ahb_`` pins in the order of their names
     - x = 1926.24 to 2196.96 um, 2.88 um apart, Metal4
   * - south
     - ``cov_data[255:0]``, each below the column of its coverage register bit, bit 0 at the west
     - x = 13.92 to 3823.20 um, Metal4
   * - south
     - ``cov_valid``, ``cov_ready``
     - x = 1923.36 and 1926.24 um, Metal4
   * - west
     - ``tex_in_valid``, then ``tex_in_data[0]`` to ``tex_in_data[143]`` upwards
     - y = 1869.00 to 1929.48 um, 0.42 um apart, valid and odd bits on Metal3, even bits on Metal5
   * - east
     - ``tex_out_valid``, then ``tex_out_data[0]`` to ``tex_out_data[143]`` upwards
     - the same heights and layers as on the west edge
   * - west and east
     - ``VDD``, ``VSS``
     - the ends of the TopMetal2 straps (section Power connection)

Each texture bit stands at the same height on both edges, so the texture return bus can run straight through the
chip's floorplan on either side of the block.

Power connection
================

The block takes ``VDD`` and ``VSS`` at the ends of its TopMetal2 straps. The straps run west to east across the
whole die, 4 um wide, a pair every 60 um, ``VSS`` at y = 23.78 um + 60k um and ``VDD`` 10 um above it (k = 0 to 32
for ``VSS`` and 0 to 31 for ``VDD``). Each strap ends in a pin of 2 x 4 um on TopMetal2 at the west edge and another
at the east edge, 66 pins of ``VSS`` and 64 of ``VDD``. Vias join the straps to the TopMetal1 straps of the top and
of every slice, which carry the supply down to the cells and memories.

The grid is sized for a supply at both ends of every strap. The block's static drop budget of 3% per rail (2% in
the slice and 1% in the top) counts from these pins, so the chip must bring the nominal supply to them. The straps
are 4 um wide, so the kit's rule TM2.bR, 5 um beside TopMetal2 lines wider than 5 um, does not arise inside the
block.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Pin
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 8 ns
     - 40 ns
     - core clock, whose insertion delay to the block's registers the Liberty models carry
   * - ``hclk``
     - 20 ns
     - 40 ns
     - AHB clock, asynchronous to ``clk``, no phase relation needed
   * - ``rst_n``
     - at least 60 ns
     -
     - core reset, asserted asynchronously and released inside the block through its own synchronizers
   * - ``hresetn``
     - at least 1 ``hclk`` cycle
     -
     - AHB reset, which the system must release synchronously to ``hclk``

Both clock trees are built inside the block, so each clock pin is one sink for the chip's tree. A build of the flow
of commit a0ce5b3 (top floorplan of commit a188de0) put the sinks of the ``clk`` tree 0.99 to 2.57 ns behind the pin,
the slices' clock pins being the earliest, and the ``hclk`` registers 1.41 to 1.43 ns behind it, on wires estimated
after placement. The Liberty models of the routed block give the figures to use.

``span_ready`` stays 0 from the core reset until all four slices have cleared their index maps, about 264 ``clk``
cycles after ``rst_n`` is released. The texture pass-through has no reset and keeps running through both resets.
The specification's section Resets states what each reset does alone and the state of every port during it.

Scan ports and chains
=====================

The block has six scan chains, from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 4 hold ``clk`` flops, chains 0 to
3 each with one slice's chain inside it, and chain 5 holds the ``hclk`` flops. For a shift, ``scan_mode`` and
``scan_en`` are held at 1, both reset pins are held at 1, and both clocks run at 40 ns. The longest chain has 4,678
flops, so a load takes 187.1 us. The specification's section Modes, scan and clock gating gives every chain's
length, measured by ``make scan-shift``. The SRAMs and the clock-gate latches are on no chain, and the memories'
built-in test pins are tied off inside the block, so the chip has no test access to the SRAMs. In operation
``scan_mode`` and ``scan_en`` must be held at 0.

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
   * - all ports
     - ``shift``
     - both at 40 ns
     - 10 ns
     - 29.75 ns

The block's share is the period less the 0.25 ns setup uncertainty and the outside share. Every span, coverage and
texture signal is registered at the edge of the block, so its share holds the wire between the pin and its register
and little else. ``hresetn`` has 10 ns on ``hclk`` in ``func``. The scan ports have 4.0 ns on ``clk`` (chains 0 to
4) and 10 ns on ``hclk`` (chain 5) in ``func``, where they carry no function. ``rst_n`` is not timed to a clock.
Inside the block it reaches every flop within 8 ns of the pin and its release is resampled, so the chip needs only to
meet its minimum length.

Fixed latencies
===============

Two latencies are fixed and are part of the block's interface with the chip.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Latency
     - Cycles of ``clk``
     - Counted
   * - cover latency
     - 11, bound 14
     - from the edge at which a span is accepted to the edge at which the blender first samples ``cov_valid`` high
       with its beat
   * - texture latency
     - exactly 2
     - from the edge that samples ``tex_in_valid`` and ``tex_in_data`` to the edge that samples the same values on
       ``tex_out_valid`` and ``tex_out_data``

The cover latency holds without contention, with ``cov_ready`` high and the block's queues empty. A stall of
``cov_ready`` or a full queue delays the beat and loses nothing. The texture latency holds in every cycle, through
both resets. The testbench measured both on the RTL of commit e7da925 (``cover_latency_cycles`` 11 and
``texture_latency_cycles`` 2). Neither has been measured on a netlist.

Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - die area
     - 7.503 mm2 against the 7 mm2 cap (top floorplan of commit 5659724). The four slices alone take 5.98 mm2.
   * - top utilization
     - 58.1% against 64% (commit 5659724)
   * - slice routing
     - The slice's detailed route still leaves router violations (run r06: one short on Metal5 and -0.465 ns
       of setup slack at sign-off), so no routed slice and no final views of either level are clean.
   * - sign-off
     - No whole sign-off run at either level: DRC, LVS, static IR drop, current density, the netlist testbench runs
       and timing with extracted parasitics of the whole block are not yet judged.
   * - slice budgets
     - In flat placed timing, 38 slice ports in the four contexts are over the slice's budgets (worst
       ``stat_clear``, 1.04 ns over), while the flat paths meet. The specification's section Slice budgets gives
       each figure.
   * - flat timing
     - Flat timing of the routed levels (``make flat-timing``, ``make boundary-timing``) has run only on placed
       data.
   * - TopMetal2 spacing
     - ``make tm2-spacing`` has not run on a final layout.
   * - scan chain lengths
     - measured on the placed netlists of run r04, not yet on the floorplan of commit 5659724
   * - pin positions
     - follow the floorplan, which is re-derived from the cell area at each run
