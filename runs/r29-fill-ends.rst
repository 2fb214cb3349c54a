Run r29: release 1.3.3, the hand-off at both ends of the fill
=============================================================

``make signoff RUN=r29 THREADS=8`` on a clean clone of commit 8ecbe73 with an empty HOME, then ``signoff run
--release`` on each level, sign-off's drc with the density rules (``make density-drc-NAME``) and with the kit's
extra rules (``make extra-drc-NAME``) on each level, each with its own ``--out``, two at a time, then ``make
view-tables bus-plan slice-budgets eco1-held-paths``, ``make fill-picture`` and ``make fill-timing-parts``. The
routed DEFs of all three levels are release 1.3's; the fill, the views and what is timed changed.

::

  SIGNOFF PASS wcb_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS wcb_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS wcb_top_eco1: 32 passed; not applicable: rebuilt, faults
  SIGNOFF rc=0 seconds=2984

::

  --release   wcb_slice     SIGNOFF PASS, 29 passed   345 s
              wcb_top       SIGNOFF PASS, 31 passed   689 s
              wcb_top_eco1  SIGNOFF PASS, 32 passed   760 s

CI on a clean clone of 8ecbe73 failed in 1,108 s. Its single make run stopped on the fast SPEF of the fill copies,
which the extraction writes beside the slow one but no rule named, while ``make signoff``, which builds the copies
in an earlier make run, passed. Commit 2ea97ea gives those files a rule, and CI passed on a clean clone of commit
4044ede in 1,260 s. CI on the landing commit cc08a26 then failed after 824 s for want of disk space: the fill
copies' extraction and the top's global route stopped with "no space left on device", where build folders of
earlier runs had filled the machine's disk. With those folders removed, CI passed on a clean clone of cc08a26 in
1,165 s (exit 0), and its ``build/`` peaked at 5.7 GB.

Sign-off's figures are run r28's to the last digit: setup and hold +0.252/+0.076, +0.396/+0.090 and +0.178/+0.079
ns, power 48.8, 227.9 and 228.8 mW. The tops are now timed with the slice's unfilled views, the end of their own
extraction, where run r28 read the views of the grounded copy, and their slack did not move at the third decimal.

The bound between the ends, on release 1.3.2's fill
---------------------------------------------------

The mixed bound (integration notes, section Metal fill and timing) was first run on run r28's layouts in a private
build (run dev). For setup it takes the launch clock and data path of the grounded copy against the capture branch
of the unfilled copy, for hold the other way round, below the pin where the capture clock parts from the launch
clock. Every level alone kept it positive. Flat over both levels, 34 hold endpoints of the release 1.1 top were
negative, the worst ``u_tex_pipe.west_data[7]`` at -0.008 ns, with +0.048 ns unfilled and +0.019 ns grounded.
Its capture clock runs 17 buffers down the top's tree to the west edge and parts from the input's reference
register right after the root buffer; with the fill grounded it arrived 60 ps later (1.317 to 1.377 ns at fast)
and the reference register 31 ps later. The nets that gained most on that branch were trunk nets on Metal4,
Metal5 and TopMetal1 (``clknet_2_1_0_clk`` +26 fF, ``clknet_4_1_0_clk`` +26 fF, ``clknet_16_0__f_clk`` +22 fF).
``make fill-timing-parts`` put all of the clock nets' gain, 3.15 pF over the top's 1,343 clock nets (12%), on the
top's own fill; the guard kept that fill 1 um from a clock wire on its own layer but not above or below it. The
whole-path form of the bound, before the branch pins were listed, gave -0.012 ns there and -0.054 ns at the ECO
top's ``split_peak[39]`` setup, which the branch form put at +0.015 ns.

Fix
---

The fill from Metal4 up now also keeps 1 um off the clock wires of the layers next to it (commit 0dc0252). Kept off
Metal2 stubs and Metal4 wires, the slice's Metal3 fell from 35.7% to 34.2% of its die and, off the Metal4 wires
alone, to 34.8%, under the global minimum, so Metal3 stays unguarded under the clock. With the guard the large
boxes left the ECO top's Metal4 at 35.1%, so Metal4 takes the small boxes of Metal2 and Metal3 (commit 0a6bc64).
Fill of run r29 (``build/LEVEL/fill.log``), the fill's own estimate of metal and fill over the die:

.. list-table::
   :header-rows: 1

   * - Layer
     - ``wcb_slice``
     - ``wcb_top``
     - ``wcb_top_eco1``
   * - Metal3
     - 35.7% at 0.45 um (as r28)
     - 35.7% at 0.45 um (as r28)
     - 35.6% at 0.45 um
   * - Metal4
     - 37.2% at 0.45 um (37.6%)
     - 36.5% at 0.45 um (38.2%)
     - 36.3% at 0.45 um
   * - Metal5
     - 39.3% at 1.0 um (38.3% at 1.25 um)
     - 38.1% at 0.8 um (38.0% at 0.6 um)
     - 38.0% at 0.6 um
   * - TopMetal1
     - 28.3% at 8 um (30.0%)
     - 27.0% at 3.1 um (28.0% at 10 um)
     - 26.9% at 3.1 um

The clock nets' added capacitance fell to 0.97 pF at the release 1.1 top (3.8%), 0.88 pF at the ECO top and
0.44 pF in the slice; the largest is 30 fF on ``clknet_4_4__f_clk``, a 1.45 mm Metal5 run in the north strip.

Timing with the fill
--------------------

``make fill-timing`` (``build/fill_timing/report.txt``), worst slack per level in ``func``, ns, and the worst mixed
bound:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup unfilled, grounded, mixed
     - Hold unfilled, grounded, mixed
   * - ``wcb_slice``
     - +0.247, +0.244, +0.235
     - +0.077, +0.104, +0.076
   * - ``wcb_top``
     - +0.372, +0.362, +0.341
     - +0.090, +0.090, +0.090
   * - ``wcb_top_eco1``
     - +0.149, +0.130, +0.128
     - +0.081, +0.083, +0.079
   * - flat, release 1.1 top
     - +0.107, +0.097, +0.095
     - +0.048, +0.041, +0.032 (r28's fill: +0.048, +0.019, -0.008)
   * - flat, ECO top
     - +0.046, +0.027, +0.025 (r28's fill: +0.046, +0.021, +0.015)
     - +0.059, +0.060, +0.051

::

  wcb_top_eco1 func clk setup  unfilled +0.149 grounded +0.130 mixed +0.128 at split_peak[39]$_DFFE_PP0P_/D (branch)
  wcb_top_eco1 func clk hold   unfilled +0.081 grounded +0.083 mixed +0.079 at split_peak[12]$_DFFE_PP0P_/SCD (branch)
  wcb_top      flat clk hold   unfilled +0.048 grounded +0.041 mixed +0.032 at u_tex_pipe.west_data[7]$_DFF_P_/D (branch)
  wcb_top_eco1 flat clk setup  unfilled +0.046 grounded +0.027 mixed +0.025 at split_peak[39]$_DFFE_PP0P_/D (branch)
  fill-timing: OPEN, 1 open items, every one in the pending list

The unfilled columns are the router's extraction with sign-off's rules, 1.7% to 3.6% above sign-off's own
capacitance (run r28), so they lie below sign-off's slack. The slice budgets, flat at both ends
(``make boundary-timing``):

::

  wcb_top       hold         open  1 ports under budget, worst -0.001 ns at u_slice0/stat_held[6], unfilled
  wcb_top       mixed-hold   open  1 ports under budget with the ends mixed, worst -0.011 ns at u_slice0/stat_held[6]
  wcb_top_eco1  hold         pass  0 ports under budget, worst +0.009 ns at u_slice2/res_data[29], unfilled
  wcb_top_eco1  mixed-setup  pass  0 ports over budget with the ends mixed, worst +0.167 ns at u_slice0/stat_clear
  wcb_top_eco1  mixed-hold   open  1 ports under budget with the ends mixed, worst -0.005 ns at u_slice2/res_data[29]

``u_slice0/stat_held[6]`` of the release 1.1 top misses by 0.001 ns unfilled, as in run r28, and by 0.011 ns with
the ends mixed; ``u_slice2/res_data[29]`` of the ECO top keeps +0.009 ns unfilled and -0.005 ns mixed. Both
capture registers' clocks part from the slice's clock at the root buffer, so the branch form is no tighter than
the whole path there. Both stand in ``signoff/pending``.

Views
-----

Each level's views are written at both ends. ``make view-timing`` holds each to its own copy. 23 of its 36 parts
pass and 13 stay open, each listed in ``signoff/pending``. Of these, the refilled layouts add three, all at the
grounded end:
the tops' ports alone in a wrapper (five ``cov_data`` outputs of each top, 6 to 8 ps beyond tolerances of 0.16 to
0.35 ns) and 13 slice pins in context at slow (up to 1 ps beyond bounds of 1 to 3.3 ps). The largest differences
between the ends' views are in ``doc/generated/view_ends.rst``: up to 347 ps on the tops' clock-to-output arcs at
slow (``ahb_rdata[9]``, where release 1.3.2's fill gave 437 ps), the tops' setup arcs of ``tex_in_data[46]`` 62 ps
lower in the grounded views (188 ps) and the slice's hold arc of ``res_credit`` 160 ps lower.

What the parts of the release 1.1 top's copy add (``make fill-timing-parts``, nominal corner), against run r28:

.. list-table::
   :header-rows: 1

   * - Part
     - Run r29
     - Run r28
   * - the top's own fill
     - +13.99 pF (4.5%), up to 57 fF on a net
     - +19.37 pF (6.2%)
   * - the slices' TopMetal1
     - +5.02 pF, up to 59 fF on a texture wire
     - +5.46 pF
   * - the slices' Metal5
     - +1.92 pF, up to 18 fF
     - +1.79 pF
   * - the slices' Metal2 to Metal4 band
     - +0.02 pF, up to 4 fF
     - +0.02 pF

Density and extra rules
-----------------------

Sign-off's drc with the density rules, on the refilled layouts (``make density-drc-NAME``):

::

  wcb_slice     fail rule/M2.j  (global Metal2 32.30%)   fail rule/TM2.c  (global TopMetal2 0.00%)
  wcb_top       fail rule/M2.j  (global Metal2 33.51%)
  wcb_top_eco1  fail rule/M2.j  (global Metal2 33.28%)

  Metal4     Density % = 37.03% / 36.47% / 36.30%  [Min = 35.00%,  Max = 60.00%]   (r28: 37.50 / 38.12 / 37.91)
  Metal5     Density % = 38.98% / 38.03% / 37.92%                                   (r28: 38.02 / 37.93 / 37.85)
  TopMetal1  Density % = 26.81% / 26.50% / 26.42%  [Min = 25.00%,  Max = 70.00%]   (r28: 28.47 / 27.55 / 27.59)

The same two global rules miss as in runs r27 and r28, and every window rule and every rule of the fill passes on
all three levels. With the kit's extra rules (``make extra-drc-NAME``):

::

  wcb_slice     PASS  drc  3 of 3 items passed, 535 s
  wcb_top       PASS  drc  3 of 3 items passed, 1160 s
  wcb_top_eco1  PASS  drc  3 of 3 items passed, 1148 s

A first density run of the refilled tops in a private build, beside this run's sign-off, lost the ECO top's
process to the memory limit (klayout exited with -9 at rule GFil.d, 11 GB); run r29's own runs went two at a time
and finished.

Pictures
--------

The top's Metal4 and Metal5 in the north strip under and on a 1.45 mm Metal5 run of ``clknet_4_4__f_clk`` (y 1843
um), drawn metal grey and fill red (``make fill-picture``): the Metal4 fill keeps a lane free under the clock wire.
Not checked beyond looking at them.

.. image:: img/wcb_top_fill_metal4.png

.. image:: img/wcb_top_fill_metal5.png

Not checked
-----------

- Crosstalk, which no check of the project or of sign-off times, and with it the coupling of floating fill to
  switching neighbours, where the mixed bound stops.
- The delay tables' growth with load and slew, which the bound assumes, table by table.
- The chip's paths through the block's ports with the ends mixed, which neither end's views bound.
- Whether the Metal3 fill under Metal4 clock wires could be traded for fill elsewhere in the slice's Metal3.
