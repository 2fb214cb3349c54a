Run r21: release 1.2 from a clean checkout
==========================================

A clean clone of commit da45987 with an empty home, ``.ci/run`` first (passed in 1,039 s), then ``make signoff
RUN=r21 THREADS=8`` in the same clone (2,356 s, exit 0), then ``signoff run --release`` on each configuration, each
with its own ``--out``. The clone built release 1.1's slice and top and the ECO 1 top from committed files alone;
the ECO's routed DEF and the release top's equal those of the main build of run r20 byte for byte.

::

  SIGNOFF PASS wcb_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS wcb_top: 31 passed; not applicable: frozen, rebuilt, faults
  OPEN  goals        8 of 10 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF OPEN wcb_top_eco1 (not signed off): 31 passed; open: goals; not applicable: rebuilt, faults

  wcb_top_eco1 figures: synth_cells=10219 die_area_um2=6.992e+06 power_mw=228.27 setup_slack_ns=0.40385
  hold_slack_ns=0.087175

The ECO top's only failing items are its own goals on the frozen figures, cells added (895 against the plan's 300)
and nets rerouted (1,771 against 450), both listed in ``signoff/pending``. Every sign-off check of the ECO top
passes, the frozen check (pins, pin order, outline and placement of release 1.1's routed top) among them.

The project's own checks, as ``make signoff`` ran them:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 top (with the slice)
     - ECO 1 top (with the slice)
   * - Route gate
     - 0 violations, setup +0.270 ns, hold +0.060 ns
     - 0 violations, setup +0.270 ns, hold +0.080 ns
   * - Flat timing, both levels
     - +0.157 ns, hold +0.058 ns (fast)
     - +0.157 ns, hold +0.058 ns (fast)
   * - Slice budgets, four contexts
     - setup +0.469 ns, hold +0.008 ns
     - setup -0.437 ns on 12 ``stat_held`` ports (open), hold +0.025 ns
   * - Latency, RTL and routed netlist
     - 12 and 2 cycles
     - 12 and 2 cycles (patched RTL and bench)
   * - Scan chains, measured by shifting
     - 4,092, 4,152, 4,142, 4,102, 740, 307
     - 4,092, 4,152, 4,142, 4,102, 828, 351
   * - Four-state run
     - 0 unknown
     - 0 unknown
   * - Grid drop, both levels, VDD and VSS
     - 0.921%, 0.929%
     - 0.923%, 0.931%
   * - Worst grid segment
     - 66.5% of its limit
     - 70.5% of its limit
   * - TopMetal2 spacing
     - pass
     - pass
   * - Floorplan check
     - utilization 54.2% (open), the rest pass
     - utilization 54.2% (open), chains 828 and 351, the rest pass

``signoff run --release`` with its own ``--out`` for each configuration:

::

  SIGNOFF PASS wcb_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS wcb_top: 31 passed; not applicable: frozen, rebuilt, faults
  FAIL  goals        8 of 10 items passed
          fail cells_added: 895 (at most 300) [open: ...]
          fail nets_rerouted: 1771 (at most 450) [open: ...]
  SIGNOFF FAIL wcb_top_eco1 (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults

A release allows nothing open, so the ECO top's two open goals fail it there; the release 1.1 configurations pass.
The first ``--release`` run of the release 1.1 top stopped with SIGNOFF ERROR, because its ``--out`` folder held
files of an earlier, stopped run in a clone of the same path; it passed in a fresh folder.

The kit's extra DRC rules, run by ``make extra-drc-NAME`` on the main build, whose layouts equal this run's:

::

  wcb_slice     PASS  drc          3 of 3 items passed, 469 s
  wcb_top_eco1  ERROR drc          2 of 3 items passed, 7995 s   (first run)
                  error run: klayout exited with -9: no output; see .../drc/extra0.log
  wcb_top_eco1  PASS  drc          3 of 3 items passed, 1576 s   (second run)
                  note: black boxes, not checked inside: wcb_slice (passed in build/signoff/wcb_slice/report.json)

The first run on the ECO top lost its deck extra0 to the kernel's out-of-memory killer (14.5 GB resident) while it
shared the machine with CI and other sign-off runs. The second ran alone, and each of its nine decks (extra0 to
extra5, front, back, wells) wrote a report with no marker. Metal density was not checked.
