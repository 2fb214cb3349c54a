Run r06: the slice's first detailed routes
===========================================

Flow of commit a0ce5b3 and the private changes that led to commits 02b07d0 and c32ef8f, on the RTL of commit
fdfb9d1 and the first slice budgets, 8 threads, in a private build.

Cause of the congestion. The six macros stand in a column against the west edge and are 703 um wide in an
867 um slice, so the pipeline logic gathers in two blocks, north and south of the column, and every wire between
them (index read data and captures, history, P3 and P4 bodies, the index write-back) must pass through the
150 um band east of the column or over the macros, where TopMetal1 is the only vertical layer. The 4 um
TopMetal1 straps with their via stacks took much of that layer. At global route 919 nets had to cross a cut
through the column that offers 633 tracks in one placement, and the routing picture shows the red band of
overfull gcells over index pairs 1 to 3 and the east band (drawn by ``scripts/layout_picture.py`` from attempt 3's
global-route congestion report, macros blue, cells orange, overfull gcells red).

.. image:: img/wcb_slice_groute_r06.png
   :width: 250

Fixes tried. The TopMetal1 straps went to 2.2 um at the same 60 um pitch, the memories' Metal5 stripes to a
32 um pitch, and the global-route adjustments to 0.3 on Metal2 and Metal3 and 0.15 above (0.65, 0.5 and 0.15
before). The trial overflow fell from 17,946 to about 6,000 tracks, every gcell edge with free tracks. Putting the
fragment pair between the index pairs was tried once and was worse (34% of the die above 100%), so it was
reverted.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Router violations left
     - Time (8 threads)
     - Setup after extraction, slow (ns)
     - Hold, fast (ns)
   * - 1: first route
     - 22, Metal5 and TopMetal1 over index pairs 2 and 3
     - 26 min
     - -1.57 (detoured nets of 0.26 to 0.38 pF over the macros)
     - +0.09
   * - 2: memory Metal5 stripes at 32 um, antenna repair and a second call
     - 50, then 18
     - 19 min and more
     - not extracted
     - not extracted
   * - 3: the flow of commit a0ce5b3, then the nets in violation ripped up and routed again by hand
     - 19, then 1 short on Metal5
     - 28 min, then 16 and 7 min
     - -0.76 in the flow, -0.465 at sign-off
     - +0.094

``signoff run --only timing,layout`` on attempt 3: placement, grid, macros, clocks, sdc, power (52.1 mW) and ir
pass; routing fails on the one short, antenna on one net (``rd_data[11]``, ratio 692), slack at -0.465 ns and
electrical on 3 slew and 2 capacitance pins, all on detoured nets. The routed netlist proved equal to the RTL.

Budgets. Slice budgets set from flat placed timing (stat counters 6.0 ns out, ``stat_clear`` 5.5 ns in,
``res_valid`` and ``op_ready`` 3.5 ns out) changed synthesis (26,793 cells in place of 26,368), and the new
placement failed global routing: 33% of the die above 100%, up to 275% over the index macros. The first budgets
were restored, and the boundary misses stand in ``signoff/pending``.

What follows. The rip-up of the nets in violation between routing calls went into the flow (commit 02b07d0), and
the final stage extracts over a remaining short (commit c32ef8f), so that run r07 rebuilds the slice by make. The
cure is a slice floorplan that gives the north-south traffic room: turned macros, wider pin channels or a wider
slice with a broader logic band. It was not attempted in this pass.
