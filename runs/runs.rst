Runs
====

One row per run that decided something; each has a record beside this file. Slack figures are at the slow corner
(1.08 V, 125 C) with 5% derates and 0.25 ns setup uncertainty, with ideal clocks before the clock tree; hold is at
the fast corner. From run r07 on, slack is sign-off's, on its own extraction. Records r05 and r06 describe runs
in private builds of the flow changes that followed.

RTL freeze is declared with run r07 at commit e7da925, whose RTL both levels were built from. The outline that the
measured utilization gives is 866.88 x 1723.68 um (1.494 mm2) for ``wcb_slice`` at 61.9% and 3846.72 x 1950.48 um
(7.503 mm2) for ``wcb_top`` at 58.1%. From here on an RTL change needs a reason from a report, a review or a
failing test. Since then the RTL changed three times, each for a reason of that kind: the index is forwarded
and written by whole words (the kit defines no read that meets a write to the same word), the top registers the
slice handshakes (the budgets missed in run r07) and both levels hold their registers to what the pipeline needs
(the die miss, run r10).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - r01
     - slice / top
     - synthesis
     - -2.60 / -0.26
     - -365 / -3.6
     - not run
     - not run
     - not run
     - cells 0.396 / 0.346 mm2
   * - r02
     - slice
     - detailed placement, no timing repair
     - -8.70
     - -4301
     - not run
     - not run
     - not run
     - die 928.8 x 1587.6 um
   * - r03
     - slice
     - detailed placement, repaired
     - -1.41
     - -205
     - not run
     - 28% of the die above 100% at a trial global route
     - not run
     - die 861.1 x 1712.3 um
   * - r03
     - top
     - detailed placement, repaired
     - -0.45
     - -2.3
     - not run
     - worst 640% at the east edge of the north strip
     - not run
     - die 3839.0 x 1859.8 um, 7.14 mm2
   * - r04
     - slice
     - detailed placement, repaired
     - +0.342
     - 0
     - not run
     - 14.9% of the die above 100% at a trial global route
     - not run
     - die 866.9 x 1723.7 um
   * - r04
     - top
     - detailed placement, repaired
     - +0.339
     - 0
     - not run
     - 16.7% of the die above 100% at a trial global route
     - not run
     - die 3831.8 x 1927.8 um, 7.387 mm2
   * - r05
     - top
     - placement and trial global route (layout K), clock tree and routing in a private build
     - +0.338 placed, +0.160 routed
     - 0
     - +0.070
     - 1 track over on 1 gcell edge
     - 0
     - die 3846.7 x 1950.5 um, 7.503 mm2
   * - r06
     - slice
     - detailed routing, three attempts
     - -0.465 (sign-off, attempt 3)
     - not recorded
     - +0.094
     - about 6,000 tracks over, every edge with free tracks
     - 22, 18, then 1 short
     - die 866.9 x 1723.7 um
   * - r07
     - slice
     - GDS, views, whole sign-off (FAIL: slack, electrical)
     - -1.863
     - -28.65
     - +0.095
     - 5,918 tracks over, every edge with free tracks
     - 0 (router), 0 (DRC deck)
     - die 866.9 x 1723.7 um, 34,602 cells
   * - r07
     - top
     - GDS, views, whole sign-off (FAIL: slack from the slice view, electrical, levels)
     - +0.236 (own paths)
     - 0
     - +0.059
     - none
     - 0 (router), 0 (DRC deck)
     - die 3846.7 x 1950.5 um, 7.503 mm2, 25,482 cells
   * - r08
     - slice
     - turned macros in three columns, routing and repair after routing, whole sign-off (private build)
     - +0.045
     - 0
     - +0.085
     - 130 tracks over, every edge with free tracks
     - 0 (router), 0 (DRC deck)
     - die 861.6 x 1712.3 um, 1.475 mm2
   * - r09
     - slice / top
     - detailed placement, synthesis settings for area (private build, none taken)
     - +0.314 / +0.328 placed
     - 0
     - not run
     - 16.3% of the slice above 100% at a trial global route
     - not run
     - die 864.5 x 1716.1 um / 7.455 mm2
   * - r11
     - top
     - top floorplan for die area, placement to routing (private build, slice of r08)
     - +0.150 (own paths, sign-off)
     - 0
     - +0.092
     - 15 tracks over, every edge with free tracks
     - 0 (router)
     - die 3785.8 x 1939.1 um, 7.34 mm2
   * - r10
     - slice / top
     - synthesis and placement with the registers held to the pipeline's needs
     - not routed
     - not routed
     - not run
     - not run
     - not run
     - die 856.8 x 1701.0 um / 7.26 mm2
   * - r12
     - slice
     - GDS, views, whole sign-off (PASS)
     - +0.223
     - 0
     - +0.098
     - 61 tracks over, every edge with free tracks
     - 0 (router), 0 (DRC deck)
     - die 858.7 x 1704.8 um, 1.464 mm2
   * - r12
     - top
     - GDS, views, whole sign-off (OPEN: die-area goal)
     - +0.247
     - 0
     - +0.100
     - 19 tracks over, every edge with free tracks
     - 0 (router), 0 (DRC deck)
     - die 3774.2 x 1931.6 um, 7.290 mm2
   * - r13
     - slice / top
     - release 1.0: make signoff from a clean checkout (slice PASS, top OPEN: die-area goal)
     - +0.223 / +0.247
     - 0
     - +0.098 / +0.100
     - as run r12
     - 0 (router), 0 (DRC deck)
     - die 1.464 mm2 / 7.290 mm2
   * - r14
     - top
     - top floorplan from its track budget, placement to routing (six candidates at global route, one routed)
     - +0.049 (routed repair, flow)
     - 0
     - +0.085 (flow)
     - 1,583 tracks over, 1.1% of the die above 100%
     - 0 (router)
     - die 3773.3 x 1853.0 um, 6.992 mm2
   * - r15
     - slice / top
     - GDS, views, whole sign-off (slice FAIL: crossings; top FAIL: ir, slack, electrical)
     - +0.252 / -0.032
     - 0 / -0.063
     - +0.076 / +0.069
     - as run r14
     - 0 (router), 0 (DRC deck)
     - die 1.464 mm2 / 6.992 mm2
   * - r16
     - slice / top
     - GDS, views, whole sign-off (slice PASS; top FAIL: antenna, ir)
     - +0.252 / +0.173
     - 0
     - +0.076 / +0.088
     - 75 tracks over, 0.1% of the die above 100% (top)
     - 0 (router), 0 (DRC deck)
     - die 1.464 mm2 / 6.992 mm2
   * - r17
     - slice / top
     - GDS, views, sign-off stopped after the top's drop check (slice PASS; top FAIL: ir, VSS 1.18%)
     - +0.252 / see record
     - 0
     - +0.076 / see record
     - as run r16
     - 0 (router)
     - die 1.464 mm2 / 6.992 mm2
   * - r18
     - slice / top
     - GDS, views, whole sign-off (PASS at both levels)
     - +0.252 / +0.396
     - 0
     - +0.076 / +0.090
     - 226 tracks over, 0.3% of the die above 100% (top)
     - 0 (router), 0 (DRC deck)
     - die 858.7 x 1704.8 um, 1.464 mm2 / 3773.3 x 1853.0 um, 6.992 mm2
   * - r19
     - slice / top
     - release 1.1: make signoff from a clean checkout of 7b6cf4d and signoff run --release (PASS at both levels)
     - +0.252 / +0.396
     - 0
     - +0.076 / +0.090
     - as run r18
     - 0 (router), 0 (DRC deck)
     - die 1.464 mm2 / 6.992 mm2
   * - r20
     - ECO 1 top
     - ECO 1 stage on the routed top of release 1.1 (trials a to h at global route), fill, views, signoff run --record and make eco1-checks
     - +0.270 (stage) / +0.404 (sign-off)
     - 0
     - +0.060 (stage) / +0.087 (sign-off)
     - 2,445 tracks over in the incremental global route of trial f
     - 0 (router), 0 (DRC deck)
     - die 6.992 mm2 as release 1.1; 895 cells added, 0 moved or removed
   * - r21
     - slice / top / ECO 1 top
     - release 1.2: make signoff from a clean checkout of da45987 (PASS, PASS, OPEN on the ECO's goals) and signoff run --release (PASS, PASS, FAIL on the same goals)
     - +0.252 / +0.396 / +0.404
     - 0
     - +0.076 / +0.090 / +0.087
     - as runs r19 and r20
     - 0 (router), 0 (DRC deck)
     - die 1.464 mm2 / 6.992 mm2 / 6.992 mm2
   * - r22
     - ECO 1 top
     - ECO 1 revised (held copy, peak from registers) on the routed top of release 1.1: trials a to g judged at global route, routed and on the slice budgets; held route, fill, views, signoff run and make eco1-checks
     - +0.090 (stage) / +0.178 (sign-off)
     - 0
     - +0.080 (stage) / +0.079 (sign-off)
     - none over capacity in the held route's global route (70 edges over the derated capacity by 73 tracks)
     - 0 (router), 0 (DRC deck)
     - die 6.992 mm2 as release 1.1; 872 cells added, 0 moved, resized or removed; 1,376 nets rerouted
   * - r23
     - slice / top / ECO 1 top
     - clean rebuild of cd2c6a1: CI passed, slice and release 1.1 top PASS, stopped in the ECO top's sign-off for stale record figures; its signoff run --record wrote the revised ECO top's figures
     - +0.252 / +0.396 / -
     - 0
     - +0.076 / +0.090 / -
     - as run r22
     - 0 (router), 0 (DRC deck)
     - ECO layout equal to run r22's
   * - r24
     - slice / top / ECO 1 top
     - release 1.3: make signoff from a clean checkout of e359c99 (PASS, PASS, PASS) and signoff run --release (PASS, PASS, PASS)
     - +0.252 / +0.396 / +0.178
     - 0
     - +0.076 / +0.090 / +0.079
     - as runs r19 and r22
     - 0 (router), 0 (DRC deck)
     - die 1.464 mm2 / 6.992 mm2 / 6.992 mm2; 872 cells added, 1,376 nets rerouted
   * - r25
     - ECO 1 top
     - the kit's extra DRC rules on run r24's layout (sign-off's drc alone, decks.extra_rules = true): PASS, 3 of 3 items, 862 rules, no marker in nine decks; make eco1-held-paths: stat_held ports lose 0.40 to 1.01 ns of their release 1.1 setup slack (copy clock 0.36 to 0.65 ns ahead at the slow corner)
     - as run r24
     - as run r24
     - as run r24
     - as run r24
     - 0 (extra rules)
     - as run r24
   * - r26
     - slice / top / ECO 1 top
     - the kit's density rules on run r24's layouts (FAIL on every metal layer, no fill), its extra rules on the release 1.1 top (PASS), and the first runs of the view checks (abstracts failed on rail and labels); metal fill, labels and the abstract's rail fixed in a private build
     - as run r24
     - as run r24
     - as run r24
     - as run r24
     - 0 (extra rules on the 1.1 top)
     - as run r24; slice with fill: Metal2 32.34%, Metal3 35.63% global
   * - r27
     - slice / top / ECO 1 top
     - release 1.3.1: make signoff from a clean checkout of 89ab51c (PASS, PASS, PASS) with the view checks, signoff run --release (PASS, PASS, PASS), the kit's density rules (only global Metal2, and TopMetal2 in the slice, miss) and extra rules on the filled layouts
     - +0.252 / +0.396 / +0.178
     - 0
     - +0.076 / +0.090 / +0.079
     - as runs r19 and r22
     - 0 (router), 0 (DRC deck, extra rules on all three)
     - DEFs as run r24; fill on Metal1 to TopMetal1
   * - r28
     - slice / top / ECO 1 top
     - release 1.3.2: make signoff from a clean checkout of 2b8c779 (PASS, PASS, PASS) with make fill-timing, the fill filled to its density targets with a guard round clock and critical nets, views from the filled copies; signoff run --release, the density and extra rules on the filled layouts
     - +0.252 / +0.396 / +0.178 (with fill +0.231 / +0.356 / +0.124)
     - 0
     - +0.076 / +0.090 / +0.079 (with fill +0.099 / +0.090 / +0.083)
     - as runs r19 and r22
     - 0 (router), 0 (DRC deck, extra rules on all three)
     - DEFs as run r24; Metal5 and TopMetal1 fill at 38% and 28% to 30%
   * - r29
     - slice / top / ECO 1 top
     - release 1.3.3: make signoff from a clean checkout of 8ecbe73 (PASS, PASS, PASS) with flat timing, bus plan, slice budgets and views on sign-off's extraction at both ends of the fill, the bound between the ends, and the fill kept off the clock wires above and below; signoff run --release, the density and extra rules on the refilled layouts
     - +0.252 / +0.396 / +0.178 (ends mixed +0.235 / +0.341 / +0.128)
     - 0
     - +0.076 / +0.090 / +0.079 (ends mixed +0.076 / +0.090 / +0.079)
     - as runs r19 and r22
     - 0 (router), 0 (DRC deck, extra rules on all three)
     - DEFs as run r24; Metal4 fill in small boxes, 36.3% to 37.0%
   * - r32
     - slice / top / ECO 1 top
     - release 1.3.4: make signoff from a clean checkout of 51f950d (PASS, PASS, PASS) with power and drop at the slow corner, power and ir at the typical and fast corners, the grid current at each, the power table with idle and scan shift, and the tops' Metal3 fill kept off their Metal4 clock wires; signoff run --release, the density and extra rules. Runs r30 (511eab9, failed only the power record, then recorded at the slow corner) and r31 (e5159d4, PASS and --release PASS, build lost with its machine) are told in the same record
     - +0.252 / +0.396 / +0.178 (ends mixed +0.235 / +0.342 / +0.129)
     - 0
     - +0.076 / +0.090 / +0.079 (ends mixed +0.076 / +0.090 / +0.080)
     - as runs r19 and r22
     - 0 (router), 0 (DRC deck, extra rules on all three)
     - DEFs as run r24; the tops' Metal3 fill off their Metal4 clock wires, Metal3 35.29% and 35.20%
   * - r33
     - slice / top / ECO 1 top
     - make signoff from a clean checkout of 48e3b60 (PASS, PASS, PASS), which adds the core reset's arrival at every reset pin: 5.455 ns in the slice, 8.902 / 8.998 ns in the tops alone, 9.816 / 9.820 ns flat, open against 8 ns
     - +0.252 / +0.396 / +0.178 (as run r32)
     - 0
     - +0.076 / +0.090 / +0.079 (as run r32)
     - as runs r19 and r22
     - 0 (router)
     - DEFs as run r32
