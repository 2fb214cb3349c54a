Run r28: release 1.3.2, timing of the filled layouts
====================================================

``make signoff RUN=r28 THREADS=8`` on a clean clone of commit 2b8c779 with an empty HOME, then ``signoff run
--release`` on each level, sign-off's drc with the density rules (``make density-drc-NAME``) and with the kit's
extra rules (``make extra-drc-NAME``) on each level, each with its own ``--out``, two at a time, then ``make
view-tables``, ``make fill-picture`` and ``make fill-timing-parts``. CI passed on a clean clone of
the same commit in 1,185 s. The routed DEFs of all three levels equal runs r24's and r27's, comment lines aside:
release 1.3.2 changes the fill, the views and what is checked, not the layouts.

::

  SIGNOFF PASS wcb_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS wcb_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS wcb_top_eco1: 32 passed; not applicable: rebuilt, faults
  SIGNOFF rc=0 seconds=2748

::

  --release   wcb_slice  SIGNOFF PASS, 29 passed   362 s
              wcb_top    SIGNOFF PASS, 31 passed   700 s
              wcb_top_eco1  SIGNOFF PASS, 32 passed   814 s

Sign-off's figures are run r27's to the last digit: setup and hold +0.252/+0.076, +0.396/+0.090 and +0.178/+0.079
ns, power 48.8, 227.9 and 228.8 mW. The tops are now timed with the slice's hand-off views, written from the filled
copy, and their slack did not move.

What the fill did before this release
-------------------------------------

``make fill-timing`` was first run on release 1.3.1's filled layouts in a private build (run dev, scripts of commit
8f7df8e, GDS of run r27). That fill took every layer as far as it would go: Metal5 45%, TopMetal1 36%. With it as
grounded metal, the ECO top lost 0.172 ns of setup at ``split_peak[39]`` (+0.149 to -0.023 ns) and 0.178 ns flat
(+0.046 to -0.132 ns). The flat path's launch clock arrived 0.12 ns later, its capture clock 0.10 ns later, and its
data path took 0.16 ns more, 0.01 to 0.02 ns on most of its gates and up to 0.05 ns on one. The nets that gained most were long Metal5 and TopMetal1 wires: up to 47 fF on a 1.5 mm
Metal5 net at the top, 9 fF in the slice. The release 1.1 top lost 0.014 ns of setup and kept +0.358 ns.

The fill was changed at that cause (specification, section Metal fill): each layer is filled to its global minimum
with 3 points to spare by widening the fill's space to drawn metal, and the fill keeps 1 um from clock nets on
Metal3 and above and 2 um from the nets of setup paths under 0.5 ns, 1 um on the layers next to them. A first
version also guarded the clock nets on Metal2, which took the slice's Metal2 density from 32.34% to 31.64% and
moved no slack by more than 1 ps; the Metal2 guard was dropped (commit 0fe2860).

Fill of run r28
---------------

Fill boxes, the space to drawn metal that each layer reached, and the guard (``build/LEVEL/fill.log``,
``build/LEVEL/guard/guard.log``):

::

  wcb_slice      Metal1 7,692 (0.45)  Metal2 20,770 (0.45)  Metal3 17,748 (0.45)  Metal4 11,442 (0.45)
                 Metal5 48,859 (1.25)  TopMetal1 4,407 (8.0)
                 guard: 900 clock nets, 287 nets on 75 paths under 0.5 ns
  wcb_top        Metal1 15,216 (0.45)  Metal2 47,230 (0.45)  Metal3 30,419 (0.45)  Metal4 29,447 (0.45)
                 Metal5 34,213 (0.6)  TopMetal1 1,417 (10.0)
                 guard: 1,425 clock nets, 51 nets on 17 paths under 0.5 ns
  wcb_top_eco1   Metal1 15,304 (0.45)  Metal2 42,878 (0.45)  Metal3 27,981 (0.45)  Metal4 27,094 (0.45)
                 Metal5 33,092 (0.45)  TopMetal1 1,305 (10.0)
                 guard: 1,465 clock nets, 66 nets on 18 paths under 0.5 ns

The pictures show the same window of the slice's logic east of the memories on Metal2 and on Metal5, drawn wires in
grey and fill in red (``make fill-picture``). On Metal5 the fill keeps 1.25 um from drawn metal.

.. image:: img/wcb_slice_fill.png

.. image:: img/wcb_slice_fill_metal5.png

Density and extra rules
-----------------------

Sign-off's drc with the density rules, on the filled layouts:

::

  wcb_slice     FAIL  drc  3 of 5 items passed, 379 s
                fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
                fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
  wcb_top       FAIL  drc  3 of 4 items passed, 1122 s
                fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
  wcb_top_eco1  FAIL  drc  3 of 4 items passed, 1140 s
                fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'

  density report    Activ  GatPoly  Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1  TopMetal2
  wcb_slice         37.78    19.28   38.50   32.30   35.24   37.50   38.02      28.47       0.00
  wcb_top           37.23    19.35   39.13   33.51   35.61   38.12   37.93      27.55      29.06
  wcb_top_eco1      37.27    19.29   39.15   33.28   35.50   37.91   37.85      27.59      29.09

Every window rule and every rule of the fill passes on all three levels, as in run r27; the same two global rules
are left to the chip. Metal5 fell from 45.05% to 38.02% in the slice and TopMetal1 from 36.35% to 28.47%.

With the kit's extra rules (``make extra-drc-NAME``):

::

  wcb_slice     PASS  drc  3 of 3 items passed, 529 s
  wcb_top       PASS  drc  3 of 3 items passed, 1157 s
  wcb_top_eco1  PASS  drc  3 of 3 items passed, 1148 s


Timing with the fill
--------------------

``make fill-timing`` inside ``make signoff`` (``build/fill_timing/report.txt``). Unfilled is sign-off's extraction of
the bare DEF; filled adds every fill box as grounded metal, and at the tops the slices' shapes. Slack in ns, setup at
the slow corner and hold at the fast one.

::

  wcb_slice      func   clk   setup +0.247 -> +0.231   hold +0.077 -> +0.099
  wcb_slice      shift  clk   setup +2.236 -> +2.129   hold +0.077 -> +0.077
  wcb_top        func   clk   setup +0.372 -> +0.356   hold +0.090 -> +0.090
  wcb_top        func   hclk  setup +2.712 -> +2.412   hold +0.127 -> +0.132
  wcb_top        shift  clk   setup +0.948 -> +0.813   hold +0.090 -> +0.090
  wcb_top_eco1   func   clk   setup +0.149 -> +0.124   hold +0.081 -> +0.083
  wcb_top_eco1   func   hclk  setup +2.177 -> +1.929   hold +0.123 -> +0.120
  wcb_top_eco1   shift  clk   setup +0.829 -> +0.706   hold +0.081 -> +0.083

  flat, both levels        wcb_top   setup +0.1075 -> +0.0930   hold +0.0477 -> +0.0191
                           eco1      setup +0.0456 -> +0.0210   hold +0.0593 -> +0.0427
  slice budgets, worst     wcb_top   setup +0.4478 -> +0.2942   hold -0.0014 -> -0.0096  (u_slice0/stat_held[6])
                           eco1      setup +0.2668 -> +0.1568   hold +0.0090 -> +0.0217

  clock trees, mean insertion and spread at the registers, slow
    wcb_slice  clk   1.6219 -> 1.6611, 0.1427 -> 0.1113
    wcb_top    clk   2.9754 -> 3.0901, 2.1140 -> 2.1589     hclk 1.4815 -> 1.5492, 0.0797 -> 0.0762
    eco1       clk   2.9898 -> 3.0960, 2.1145 -> 2.1605     hclk 1.4900 -> 1.5422, 0.2574 -> 0.2870

  open: wcb_top filled: budget hold, u_slice0 -0.0096 ns (fill-timing-wcb_top-budget-hold, in the pending list)
  fill-timing: OPEN, 2 open items, every one in the pending list
  metal3_left_out: refused as expected

The endpoints that lose most have slack to spare; the three worst of the ECO top's ``func`` setup each lose 0.33 to
0.34 ns and keep +1.38 to +1.60 ns, on nets such as ``net8350`` (+25.1 fF, 1,371 um of Metal5). The hold losses are
0.036 to 0.038 ns at the tops, on paths with +0.21 ns and more, through the capture clock's added insertion. The
integration notes (section Metal fill and timing) hold the full tables, generated from this run.

The budget miss stands without the fill too (-0.0014 ns): the budget tables of runs r19 to r27 came from the
layout's own extraction, whose via resistance is the platform's 2 ohms where sign-off takes the kit's 20. It is in
``signoff/pending``. The release 1.1 layout is kept as released; flat hold is met.

What the parts of the tops' copies add (``make fill-timing-parts``, release 1.1 top, nominal corner):

::

  own fill: +19.371 pF over 19444 nets (6.2%), most on net6372 (+56.8 fF), 739 nets gain over 5 fF
  slices' TopMetal1: +5.464 pF over 19444 nets (1.7%), most on u_tex_pipe.west_valid (+60.4 fF), 145 nets gain over 5 fF
  slices' Metal5: +1.790 pF over 19444 nets (0.5%), most on u_tex_pipe.west_data[7] (+16.7 fF), 145 nets gain over 5 fF
  slices' Metal2 to Metal4 band: +0.019 pF over 19444 nets (0.0%), most on net6754 (+4.0 fF), 0 nets gain over 5 fF

Views
-----

The hand-off views are now written from the filled copies. ``make view-timing`` holds them to the routed layouts
timed with the same parasitics: 13 parts pass, and five are open in ``signoff/pending``.

::

  OPEN 3 misses, listed under view-timing-wcb_slice-fast-arcs
  OPEN 60 misses, listed under view-timing-wcb_top-fast-arcs
  OPEN 57 misses, listed under view-timing-wcb_top_eco1-fast-arcs
  OPEN 2 misses, listed under view-timing-wcb_slice-typ-context
  OPEN 6 misses, listed under view-timing-wcb_top_eco1-fast-context

Release 1.3.1's views (run r27), held to run r28's copies with the same arcs part (``scripts/view_timing.py arcs``
on each view of run r27 with run r28's routed arcs), miss on almost every arc. The largest difference, in ns, of a
clock-to-output arc (late) at the slow corner:

::

                 against the unfilled copy (via resistance)   against the filled copy
  wcb_slice      -0.086                                        -0.238
  wcb_top        -0.268                                        -0.599
  wcb_top_eco1   -0.268                                        -0.603

Not checked
-----------

- Crosstalk, which neither the project's checks nor sign-off time.
- A hold path whose capture branch takes all of its grounded fill while its launch branch and data path take none;
  the bound in the integration notes leaves the flat release 1.1 top at -1 ps.
- The slices' Metal1 under the tops' wires, and the coupling between a slice's wires and the top's wires over it
  inside the slice's own extraction.
- The fill's effect on the SPEF written for the chip beyond the copy's grounded model.
- The ``stat_held`` per-port comparison of run r25 (``make eco1-held-paths``), which still reads the layouts' own
  parasitics and was not rerun with the fill; the fill timing's slice budgets cover those ports in all four
  contexts (worst setup margin of the ECO top +0.157 ns).
- The project's other timing checks that read the layouts' own parasitics (``make physical``, the scan shift and
  latency runs), which were run as before inside ``make signoff`` and passed.
