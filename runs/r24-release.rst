Run r24: release 1.3 from a clean checkout
==========================================

A clean clone of commit e359c99 with an empty home, ``.ci/run`` first (passed in 1,006 s), then ``make signoff RUN=r24
THREADS=8`` in the same clone (2,161 s, exit 0), then ``signoff run --release`` on each configuration, each with its
own ``--out``. The clone built release 1.1's slice and top and the ECO 1 top of release 1.3 from committed files
alone; the ECO's routed DEF (``9_eco.def`` and ``final.def``) equals run r22's byte for byte.

.. image:: img/wcb_top_eco1.png
   :width: 640

The ECO top of release 1.3 with the 872 cells of ECO 1 marked in magenta (slices light blue, queue macros dark blue,
cells tan), drawn by ``make eco1-picture`` from the layout that runs r22 and r24 built.

::

  SIGNOFF PASS wcb_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS wcb_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS wcb_top_eco1: 32 passed; not applicable: rebuilt, faults

  goals cells_added 872 (at most 875)
  goals nets_rerouted 1376 (at most 1584)
  goals cells_moved 0, cells_removed 0, cells_resized 0 (at most 0)
  frozen pins, pin_order, outline, placement: 0 changes
  slack setup/func/slow_1p08V_125C 0.17847 ns, split_peak[36]$_DFFE_PP0P_/Q to split_peak[39]$_DFFE_PP0P_/D
  ir drop/VDD 0.85692 %, drop/VSS 0.85883 % (at most 1)

  wcb_top_eco1 figures: synth_cells=10276 die_area_um2=6.992e+06 power_mw=228.84 setup_slack_ns=0.17847
  hold_slack_ns=0.078706

``signoff run --release`` on each configuration, each with its own ``--out``:

::

  SIGNOFF PASS wcb_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS wcb_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS wcb_top_eco1: 32 passed; not applicable: rebuilt, faults

Release 1.3 is declared on commit e359c99 by this run: SIGNOFF PASS at the slice, the release 1.1 top and the ECO 1
top, PASS under ``--release`` at all three, and the project's own checks passing on all three layouts, the slices'
budgets on the ECO layout among them.

Sign-off's reports of this run give the bench, coverage and mutant figures below. At all three configurations the
bench's twelve runs pass on the RTL and on the synthesized and routed netlists, and the workload run measures 31.85
pixels per cycle. Coverage is 100% of lines and branches with no place that switches coverage off (slice 732 lines and
296 branches, release 1.1 top 998 and 418, ECO top 1,015 and 427).

.. list-table::
   :header-rows: 1

   * - Mutants caught
     - ``wcb_slice``
     - ``wcb_top``
     - ``wcb_top_eco1``
   * - all
     - 26 of 30, 1 more proved equivalent
     - 29 of 30
     - 29 of 30
   * - control
     - 18 of 20, 1 more proved equivalent
     - 18 of 20, 1 more proved equivalent
     - 18 of 20, 1 more proved equivalent

The ECO top's survivors (14, 91 and 108) lie in the slices' index history, and none lies in the new logic.

The project's own checks, as ``make signoff`` ran them:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 top (with the slice)
     - ECO 1 top of release 1.3 (with the slice)
   * - Route gate
     - 0 violations, setup +0.270 ns, hold +0.060 ns
     - 0 violations, setup +0.090 ns, hold +0.080 ns
   * - Equivalence with the RTL (own script)
     - EQUIVALENT
     - EQUIVALENT, with the patched RTL
   * - Flat timing, both levels
     - +0.157 ns, hold +0.058 ns (fast)
     - +0.090 ns, hold +0.058 ns (fast)
   * - Slice budgets, four contexts
     - setup +0.469 ns, hold +0.008 ns
     - setup +0.291 ns (``u_slice0/stat_clear``), hold +0.070 ns (``u_slice2/res_data[29]``)
   * - Latency, RTL and routed netlist
     - 12 and 2 cycles
     - 12 and 2 cycles (patched RTL and bench)
   * - Scan chains, measured by shifting
     - 4,092, 4,152, 4,142, 4,102, 740, 307
     - 4,092, 4,152, 4,142, 4,102, 873, 351 (17,712 flops, all on a chain)
   * - Four-state run
     - 0 unknown
     - 0 unknown
   * - Grid drop, both levels, VDD and VSS
     - 0.921%, 0.929%
     - 0.924%, 0.932%
   * - Worst grid segment
     - 66.5% of its limit
     - 68.5% of its limit
   * - TopMetal2 spacing
     - pass
     - pass
   * - Floorplan check
     - utilization 54.2% (open), the rest pass
     - pass (the ECO's chains of 873 and 351 flops)

Not run in this run: the kit's extra DRC rules (``decks.extra_rules`` is false at both tops, as the release allows
for levels of over 10,000 cells); run r25 ran them afterwards on this run's ECO layout and passed (3 of 3 items).
Metal density was not checked (the block draws no fill). The repair stage after routing ran with the router's
own repair, so its plain incremental round, which runs only without that hook, was not run. Release 1.1's figures
equal runs r19 and r21.
