Run r26: the hand-off views and the kit's density rules on release 1.3's layouts
================================================================================

The first runs of the new view checks and of sign-off's density rules, on the layouts of run r24 (commit e359c99,
clone of record), and the fixes that followed: metal fill on every level, a label on every pin shape of the GDS,
and a slice abstract whose Metal1 obstruction covers the outer rails. A private build of the fixes (scripts as
later committed) then gave the figures quoted last. The release that carries the fixes is run r27's.

Density and extra rules on release 1.3
--------------------------------------

``make density-drc-NAME`` on copies of the three configurations with ``decks.density = true``, each with its own
``--out``, three at a time with the extra rules on the release 1.1 top. Every level failed, on global and window
rules of every metal layer, because the block drew no metal fill.

::

  wcb_slice     FAIL  drc  3 of 12 items passed, 384 s
                M1.j M2.j M3.j M4.j M5.j TM1.c TM2.c (global), M2Fil.h (2 windows), M5Fil.h (8 windows)
  wcb_top       FAIL  drc  3 of 11 items passed, 1260 s
                M1.j M2.j M3.j M4.j M5.j TM1.c (global), M2Fil.h (16 windows), M5Fil.h (36 windows)
  wcb_top_eco1  FAIL  drc  3 of 11 items passed, 1267 s, the same rules as wcb_top

  density report    Activ  GatPoly  Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1  TopMetal2
  wcb_slice         37.78    19.28   33.34   25.74   29.33   30.55    6.24      13.46       0.00
  wcb_top           37.23    19.35   32.75   24.19   28.03   28.54    6.68      13.98      29.06
  wcb_top_eco1      37.27    19.29   32.83   24.33   28.19   28.65    6.79      14.09      29.09
  rule (min)        35       15      35      35      35      35      35        25         25

``make extra-drc-wcb_top`` (the kit's extra rules on the release 1.1 top, the one level not yet run with them):
PASS, 3 of 3 items, 1,111 s, without fill.

Fill
----

``scripts/metal_fill.py`` now adds fill boxes to each level's GDS after the merge (specification, section Metal
fill). Each step below was judged on the slice's GDS with sign-off's drc, density rules on, from a private build.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - Fill
     - Metal2
     - Metal3
     - Result
   * - none (run r24's layout)
     - 25.74%
     - 29.33%
     - every metal layer misses its global rule, Metal2 and Metal5 windows miss
   * - boxes of 2 um and more, 0.6 um gaps, one grid for each polygon of the free area
     - 30.71%
     - 33.93%
     - M2.j, M3.j and TM2.c miss; every window and main-deck fill rule passes (449 s)
   * - the same, and boxes down to 1 um with 0.45 um gaps on Metal2 and Metal3, extra rules on
     - 32.35%
     - 35.64%
     - M2.j and TM2.c miss, and the extra rules find 46 pairs of fill boxes closer than 0.42 um (3 um on
       TopMetal1) on every layer (MxFil.b, TM1Fil.b), where two polygons of the free area meet at a corner
   * - the same, with both boxes of each such pair dropped
     - 32.34%
     - 35.63%
     - M2.j and TM2.c miss; all else passes, extra rules included (544 s)

The free area left for Metal2 is small: in the logic area 305,282 um2 lies more than 0.45 um from a wire, 179,418
um2 of it in areas at least 2 um wide, and the memories' own wiring covers about 40% of their area. The slice draws
no TopMetal2. Both rules are left to the chip (integration notes, section Metal fill and density). One private
build listed the level's own top cell among the blocks that keep their layers, which emptied the drawn metal and
filled the slice with 51,447 boxes on Metal1; the script now leaves the design's own cell out of that list, and the
layout was not used.

Abstracts
---------

``make view-abstract`` on run r24's views failed two items on every level.

::

  3 pin labels                             185      26  FAIL    GDS text of the pin's name inside each LEF pin rectangle
  4 Metal1 inside OBS and pins         3197815     710  FAIL    2 areas outside, 1 pieces of LEF area
  MISS Metal1: 710 shapes reach outside the obstructions and pins, over 2 areas of 373.613 um2 in all,
       first at (4.8 3.56 853.92 3.78); (4.8 1701 853.92 1701.22)

- The abstract's Metal1 obstruction ended at the core's south and north edges, but the outer rails are 0.44 um wide
  and centred on them, so 0.22 um of each rail lay outside it, where a parent's router could put a wire 0.12 um from
  the rail. ``flow/lib/abstract_lef.tcl`` now ends the obstruction half a rail beyond the core. The slice's abstract
  is an input of the top's flow, so a clean build of all three levels with the new abstract followed: the final DEFs
  of the slice, the release 1.1 top and the ECO top equal run r24's, comment lines aside.
- The grid's supply pins keep all strap ends of a net in one port, and the GDS writer labelled each port once, so 26
  of the slice's 28 supply pin shapes (58 of the tops' 124) had no label. ``scripts/merge_gds.py`` now labels every
  pin shape with its pin's name.

With both fixes the check passes on all three levels of the private build.

Timing views
------------

``make view-timing`` on the same layouts. The writer's conventions, found by timing the routed layouts against the
views:

- Setup and hold arcs carry the constraints' derates; clock-to-output arcs carry none. Neither carries uncertainty
  or path exceptions (``rst_n`` has a plain setup arc and no hold arc). The writer leaves the driving cells out
  even where the constraints keep them: the slice's slow view written from the constraints with their driving cells
  equals the released one but for its comment line. The bad input of a view with the driving cell kept is therefore
  made by moving every arc of ``clk`` by that cell's delay at the clock pin (42.8 ps at the slow corner).
- A view's clock pin carries the level's insertion delay as clock tree path arcs. In a wrapper with ideal clocks the
  timer took that insertion back off the clock pin (``-2.91`` ns of clock network delay on ``clk`` at the slow
  corner), so the wrapper is timed with propagated clocks.
- The routed constraints pick their reference register when they are read. Read before the parasitics, they picked
  ``u_feeder3.head_data[10]`` on ``clk``, with parasitics ``u_snapshot_cdc.hold_data[201]``; the check reads the
  parasitics first, as sign-off does.

Against their tolerance every arc of the slow and typical views passes, on all three levels, and every slice pin and
top port passes in context at all three corners. At the fast corner four AHB inputs (``ahb_sel``, ``ahb_trans[1]``,
``ahb_write``, ``ahb_addr[11]``) have setup arcs 2.4 to 3.3 ps above the timer's figure on the routed top, at every
table point, where the tables are almost straight and the tolerance is under 0.1 ps; a few more arcs on both tops
and two on the slice lie up to 0.10 ps beyond theirs. Setting every input's slew to the table's, taking the
uncertainty or the clock crossings' exceptions off, writing the view with the parasitics read first and other
orders of the session changed neither side. The views are pessimistic there by that much, and the misses stand in
``signoff/pending``.
