Run r32: release 1.3.4, power at the specification's corner
===========================================================

``make signoff RUN=r32 THREADS=8`` on a clean clone of commit 51f950d with an empty HOME, then ``signoff run
--release`` on each level with its own ``--out``, ``make power-corners``, ``make grid-current-slow``, ``-typ`` and
``-fast``, ``make power-points RUN=r32``, the tables of the views, bus plan, slice budgets and held copy, ``make
fill-picture`` and ``fill-timing-parts``, and the density and extra rules on all three levels. The limits now
compute power and drop at the slow corner (1.08 V, 125 C), and the tops' Metal3 fill keeps 1 um off their Metal4
clock wires. The routed DEFs and netlists are release 1.3.3's.

::

  SIGNOFF PASS wcb_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS wcb_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS wcb_top_eco1: 32 passed; not applicable: rebuilt, faults
  make signoff rc=0 seconds=3626

::

  signoff run signoff/LEVEL.toml --release --out build/release/LEVEL
  wcb_slice     SIGNOFF PASS wcb_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults    543 s
  wcb_top       SIGNOFF PASS wcb_top: 31 passed; not applicable: frozen, rebuilt, faults                   972 s
  wcb_top_eco1  SIGNOFF PASS wcb_top_eco1: 32 passed; not applicable: rebuilt, faults                    1,071 s

Run r30, the same flow on commit 511eab9, failed sign-off's ``record`` check on every level: the recorded workload
power was the typical corner's (``fail power_mw: 40.441, recorded as 48.768 (within 0.975)``). ``signoff run
--only power --record`` on run r30's build wrote the slow corner's figures into ``runs/signoff.csv`` (commit
d1425cb). Every other check of run r30 passed, and so did the project's own checks. Run r31, ``make signoff`` on a
clean clone of commit e5159d4, then passed on all three levels (3,005 s), and so did ``--release`` (436, 800 and
908 s). The machine that ran it stopped during its later steps, and its build and logs were lost, so every figure
below is run r32's. Commit 51f950d differs from e5159d4 only in documents, a picture rule and CI.

CI (``.ci/run``) on a clean clone of commit f1f1582, which adds this record, the tables and ``make fill-clock-cap`` to
51f950d, passed with an empty HOME in 1,703 s.

Power and drop at three corners
-------------------------------

Sign-off's power and ir items at the slow corner, from each level's ``report.json`` of ``make signoff``:

::

  wcb_slice     power  total     40.44 mW on the run test=workload, mode func, corner slow_1p08V_125C
  wcb_slice     ir     drop/VDD  0.068796 % (at most 2), 0.743 mV at clkbuf_0__01423_ (315.12, 1042.77)
  wcb_slice     ir     drop/VSS  0.076111 % (at most 2), 0.822 mV at clkbuf_0__01426_ (318.96, 1047.45)
  wcb_top       power  total     189.5 mW on the run test=workload, mode func, corner slow_1p08V_125C
  wcb_top       ir     drop/VDD  0.87463 % (at most 1), 9.45 mV at u_slice2 (2457.88, 954.655)
  wcb_top       ir     drop/VSS  0.87667 % (at most 1), 9.47 mV at u_slice2 (2452.4, 954.245)
  wcb_top_eco1  power  total     190.3 mW on the run test=workload, mode func, corner slow_1p08V_125C
  wcb_top_eco1  ir     drop/VDD  0.87769 % (at most 1), 9.48 mV at u_slice2 (2457.88, 954.655)
  wcb_top_eco1  ir     drop/VSS  0.87963 % (at most 1), 9.5 mV at u_slice2 (2452.4, 954.245)

Sign-off computes power and drop at the slow corner now, where the specification states its targets. Before, no
configuration named the power corner and sign-off took the typical one, so release 1.3.3's figures (run r29) were
typical-corner figures. The typical and fast corners come from ``make power-corners``, each level's power and ir on
a copy of its configuration whose copy of the limits names that corner. Drop on the worse rail (``VSS``) and the
grid's current from ``make grid-current-CORNER``, for the release 1.1 top and, after the slash, the ECO top:

.. list-table::
   :header-rows: 1

   * - Corner
     - Slice drop
     - Top drop
     - Over both levels
     - Worst grid segment, of the LEF's DC limit
   * - typical, release 1.3.3 (run r29)
     - 0.073%
     - 0.856% / 0.859%
     - 0.929% / 0.932%
     - 66.5% / 68.5%
   * - typical, run r32
     - 0.073%
     - 0.856% / 0.859%
     - 0.929% / 0.932%
     - 66.5% / 68.5%
   * - slow, run r32 (sign-off)
     - 0.076%
     - 0.877% / 0.880%
     - 0.953% / 0.956%
     - 62.6% / 64.5%
   * - fast, run r32
     - 0.072%
     - 0.877% / 0.880%
     - 0.949% / 0.952%
     - 74.3% / 76.5%

::

  make grid-current-fast (release 1.1 top; the ECO top's run gives 0.952% on VSS and 76.5%)
  corner                 pass  wcb_slice at fast_1p32V_m40C, wcb_top at fast_1p32V_m40C
  drop-VDD               pass  0.943% against 3%: wcb_slice 0.068% (plan 2%), wcb_top 0.875% (plan 1%)
  drop-VSS               pass  0.949% against 3%: wcb_slice 0.072% (plan 2%), wcb_top 0.877% (plan 1%)
  density-wcb_slice-VDD  pass  137678 segments and vias, 0 over the limit, worst 10.5% of it
  density-wcb_slice-VSS  pass  132989 segments and vias, 0 over the limit, worst 11.4% of it
  density-wcb_top-VDD    pass  115301 segments and vias, 0 over the limit, worst 40.2% of it
  density-wcb_top-VSS    pass  113519 segments and vias, 0 over the limit, worst 74.3% of it

The grid carries its largest current at the fast corner, where the workload draws 45.8 mA in each slice and 214 mA
in the ECO top. No segment or via of either grid reaches the LEF's DC limit at any corner. The check leaves the
links within cell and macro pins unjudged; the largest of them, a Metal1 link in a cell pin of the ECO top, carries
89.5% of the limit at the fast corner. The drop budget of 3%, 1% in the top and 2% in the slice, holds at every
corner. The specification's section Power plan derives how the drop should move from the typical to the slow corner:
the current falls to 0.92 of the typical corner's in both levels, a little less than the supply's 0.90 because the
slow corner's wires carry 12% more capacitance, and the drop as a share of the lower supply rises by 2 to 4%.

Sign-off's workload power, mW, and the project's idle and scan shift points (integration notes, section Power):

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Workload
     - Idle
     - Scan shift
   * - ``wcb_slice``
     - slow
     - 40.441
     - 9.654
     - 12.508
   * - ``wcb_slice``
     - typ
     - 48.768
     - 12.053
     - 14.912
   * - ``wcb_slice``
     - fast
     - 60.488
     - 14.691
     - 18.297
   * - ``wcb_top``
     - slow
     - 189.497
     - 47.008
     - 63.958
   * - ``wcb_top``
     - typ
     - 227.887
     - 58.614
     - 76.243
   * - ``wcb_top``
     - fast
     - 281.849
     - 71.427
     - 93.369
   * - ``wcb_top_eco1``
     - slow
     - 190.276
     - 47.889
     - 64.693
   * - ``wcb_top_eco1``
     - typ
     - 228.837
     - 59.690
     - 77.104
   * - ``wcb_top_eco1``
     - fast
     - 282.974
     - 72.718
     - 94.383

Before they were given, the power session reproduced sign-off's workload power at the typical corner within its 0.5%
tolerance: 48.760 against 48.768 mW at the slice (-0.017%), 227.576 against 227.887 mW at the release 1.1 top
(-0.136%) and 228.518 against 228.837 mW at the ECO top (-0.139%). Idle and scan shift draw less current than the
workload at every corner, so no drop is scaled from them. The SRAMs' share rests on their Liberty power tables:
about half of the workload power, under 0.04 mW at idle and 2.0 to 3.2 mW a slice in scan shift.

A top's corner copy first named the slice's run at that corner as the macro's report, as the levels check reads
it. Sign-off then counted the slices at what their Liberty states (``note: the power of wcb_slice is only what
Liberty and power.macro_mw state``): in a development build the typical top came to 32.81 mW against 227.89 mW.
The copies therefore also name the slice's power from that run in ``power.macro_mw``, which gave the typical top
227.887 mW, sign-off's own figure of run r29. Sign-off still notes the copies' power and drop as estimates, because
the slices count by that key.

The tops' Metal3 fill
---------------------

At the tops alone the Metal3 fill now keeps 1 um off the Metal4 clock wires above it (commit dfc6e8e); the slice's
fill is release 1.3.3's. The fill's own estimate fell from 35.7% and 35.6% of the die to 35.3% at both tops, and
sign-off's density rules measured:

::

  wcb_slice     FAIL  drc          3 of 5 items passed, fail rule/M2.j  (global Metal2 32.30%)   fail rule/TM2.c  (global TopMetal2 0.00%)   544 s
  wcb_top       FAIL  drc          3 of 4 items passed, fail rule/M2.j  (global Metal2 33.51%)   1565 s
  wcb_top_eco1  FAIL  drc          3 of 4 items passed, fail rule/M2.j  (global Metal2 33.28%)   1548 s
  Metal3 global density % = 35.24 / 35.29 / 35.20  [Min = 35.00]   (run r29: 35.24 / 35.61 / 35.50)

The same global rules miss as in runs r27 to r29 (Metal2 on all three levels, TopMetal2 in the slice), and every
other item of the density rules passes, Metal3's global minimum among them. With the kit's extra rules, which pass
as in run r29:

::

  wcb_slice     PASS  drc          3 of 3 items passed, 718 s
  wcb_top       PASS  drc          3 of 3 items passed, 1480 s
  wcb_top_eco1  PASS  drc          3 of 3 items passed, 1482 s

``make fill-timing`` and ``make boundary-timing``, the worst mixed bounds before (run r29) and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r29
     - Run r32
   * - ``wcb_top`` budget hold, ``u_slice0/stat_held[6]``, mixed
     - -0.011 ns
     - -0.010 ns
   * - ``wcb_top_eco1`` budget hold, ``u_slice2/res_data[29]``, mixed
     - -0.005 ns
     - -0.003 ns
   * - flat hold, release 1.1 top, mixed (grounded)
     - +0.032 ns (+0.041)
     - +0.036 ns (+0.045)
   * - flat setup, ECO top, mixed (grounded)
     - +0.025 ns (+0.027)
     - +0.026 ns (+0.028)
   * - ``wcb_top_eco1`` func hold, mixed
     - +0.079 ns
     - +0.080 ns
   * - release 1.1 top's ``clk`` tree, slow, insertion gained with the fill grounded
     - +28.5 ps
     - +24.9 ps
   * - fill's added capacitance on the release 1.1 top's clock nets, typical (``make fill-clock-cap``)
     - 0.97 pF
     - 0.84 pF

::

  wcb_top       mixed-hold   open  1 ports under budget with the ends mixed, worst -0.010 ns at u_slice0/stat_held[6]
  wcb_top_eco1  mixed-hold   open  1 ports under budget with the ends mixed, worst -0.003 ns at u_slice2/res_data[29]
  wcb_top        flat   clk   hold  unfilled +0.048 grounded +0.045 mixed +0.036 at u_tex_pipe.west_data[7]$_DFF_P_/D (branch)
  wcb_top_eco1   flat   clk   setup unfilled +0.046 grounded +0.028 mixed +0.026 at split_peak[39]$_DFFE_PP0P_/D (branch)

Both budget misses stay in ``signoff/pending``: the fill beyond the guard still moves the capture registers'
clocks 9 and 12 ps. Two parts of ``make view-timing`` that missed in run r29, the ECO top's ports alone at the
grounded end at fast and slow, now pass and left the pending list, and 11 parts stay open.

The top's Metal3 and Metal4 in the west edge column, at a Metal4 run of the clock tree at x 17.8 um, drawn metal
grey and fill red (``make fill-picture``): the Metal3 fill leaves a lane under the clock wire. Not checked beyond
looking at them.

.. image:: img/wcb_top_west_metal3.png

.. image:: img/wcb_top_west_metal4.png

Not checked
-----------

- The metal's resistance at 125 C: sign-off takes the kit's resistances at every corner, so the slow corner's drop
  leaves out their rise with temperature.
- Glitch power, since every activity comes from simulations without delays, and the registers without a reset,
  which count as not toggling while unknown (35 to 36% of the bit time at idle, 39 to 47% in scan shift).
- Scan capture cycles and unload, which the shift point leaves out.
- Crosstalk, and the delay tables' growth with load and slew, which the mixed bound assumes.
- The links within cell and macro pins, which the grid-current check does not judge (worst 89.5% of the limit).
- The typical and fast corners' power and drop of the tops, which count the slices through ``power.macro_mw`` and
  which sign-off therefore notes as estimates.
- The fill's added clock-net capacitance at the slow and fast corners (``make fill-clock-cap`` reads the typical
  corner's SPEFs).
