Run r13: release 1.0, make signoff from a clean checkout
========================================================

A clean clone of commit 87090e4 (the state of run r12 with its records) with an empty ``HOME``, on which
``.ci/run`` passed first (10 minutes 29 seconds), then ``make signoff THREADS=8 RUN=r13`` (19 minutes 40 seconds,
exit 0): both levels rebuilt to GDS and views, ``signoff run`` on ``wcb_slice`` and then on ``wcb_top``, and the
project's own checks. Every view states ``made by run r13 at commit 87090e478f6a``. The figures equal run r12's
to the last digit, because every stage runs at a fixed thread count, and the record checks of both levels pass
against ``runs/signoff.csv``.

::

  SIGNOFF PASS wcb_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  figures: setup_slack_ns=0.2231 hold_slack_ns=0.097569 power_mw=49.373 die_area_um2=1.4639e+06

  OPEN  goals        4 of 5 items passed
          fail die_area_um2: 7.2902e+06 (at most 7e+06) [open: die_area_um2 7,290,246 um2 against at most
          7,000,000 (run r12): the same miss as floorplan-wcb_top-die-area, the best of three attempts]
  SIGNOFF OPEN wcb_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults
  figures: setup_slack_ns=0.2474 hold_slack_ns=0.099783 power_mw=233.23 die_area_um2=7.2902e+06

  route gate wcb_slice: 0 checks missed
  route gate wcb_top: 0 checks missed
  utilization            open  57.6% of 750233 um2 free rows (target 64%, cells 432214 um2)
  die area               open  7.290 mm2 (cap 7.0 mm2)

The project's own checks (route gate, equivalence of the routed netlists, floorplan checks, scan shift, four-state
netlist runs, latency on the RTL and the netlists, flat timing, boundary timing, grid current and TopMetal2
spacing) passed, with the top's die area and utilization as their only open items.

Every check of the slice passes, so the slice was also run with the release bars, ``signoff run
signoff/wcb_slice.toml --release`` on the same clone, and passed:

::

  SIGNOFF PASS wcb_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The top has an open item, so it was not run with the release bars.

Release 1.0 is declared on this state. The slice is signed off. The top is not: it passes every check but the
die-area goal, 7.290 mm2 against the 7 mm2 cap, which three attempts (runs r09 to r11) did not close, and its
starting utilization is 57.6% against 64%.

``.ci/run`` passed again on a clean clone of commit f727bcc, which declares the release, in 10 minutes 32 seconds.
