Run r01: first synthesis of both levels
=======================================

Both levels were synthesized at the slow corner (1.08 V, 125 C) with the functional constraints, on the RTL of
commit 57e7049 (slice RTL of 260da01). The top was synthesized with the four slices as black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Std-cell area (mm2)
     - Macros (mm2)
     - Worst slack, synthesis timer (ns)
   * - ``wcb_slice``
     - 27,382
     - 3,379
     - 0.396
     - 0.686
     - -2.60
   * - ``wcb_top``
     - 11,915
     - 5,822
     - 0.346
     - 0.301
     - -0.26

Sizing. ``LANES`` stays at 8. At 8 lanes the slice comes to 27,382 cells against the estimate of 24,000, and the
locked throughput goal of 31.5 pixels per cycle needs 8 lanes in each of the four slices (4 lanes give 16). The
top's 11,915 cells lie under the estimate of 18,000 because its collectors and feeders are mostly flops; no logic
was added to reach a size.

Outline. After the scan swap the slice cells take 444,956 um2, against 400,000 um2 in the plan. At 62% the slice
core needs 0.718 mm2 of free area beside 0.686 mm2 of macros and their keep-outs. With the top's strips at 64%
the die comes to 3839 x 1860 um (7.14 mm2, run r03), over the 7 mm2 cap by 2%. The floorplan review lower bound,
with every level at its target utilization and nothing wasted, is 7.02 mm2, so the excess comes from the slice's
cell area and not from the arrangement. This is open: see the README.

Worst synthesized path of the slice: ``u_update.older_match[1]`` through final forwarding and the merge test to
``g_bank[1].u_fragment.u_macro/B_BM[31]``, where one gate drives the 33-load fragment write mask late in the
cycle. The slice RTL is restructured in later runs.
