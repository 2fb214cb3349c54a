Run r19: release 1.1
====================

A clean clone of commit 7b6cf4d, with an empty home folder and only the tool paths in the environment: ``.ci/run``
(passed in 542 s), then ``make signoff RUN=r19`` (1,053 s), which rebuilt both levels to GDS and views, ran ``signoff
run`` on the slice and then on the top, and the project's own checks, and then ``signoff run --release`` on each
level. The commits after 7b6cf4d change only documents and the reason text of the utilization row in signoff/pending.

::

  wcb_slice
  SIGNOFF PASS wcb_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  figures: synth_cells=26052 die_area_um2=1.4639e+06 power_mw=48.768 setup_slack_ns=0.25172 hold_slack_ns=0.076117

  wcb_top
  PASS  levels       1 of 1 items passed
  PASS  goals        5 of 5 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS wcb_top: 31 passed; not applicable: frozen, rebuilt, faults
  figures: synth_cells=9756 die_area_um2=6.992e+06 power_mw=227.89 setup_slack_ns=0.39646 hold_slack_ns=0.089964

``signoff run --release`` then gave, at the slice and at the top:

::

  SIGNOFF PASS wcb_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS wcb_top: 31 passed; not applicable: frozen, rebuilt, faults

The figures equal those that run r18 recorded, to the last digit, and the record check passed at both levels. The
project's own checks passed: flat timing setup +0.157 ns and hold +0.058 ns at the fast corner over 29 buses, every
slice port within its budget in all four contexts (worst +0.469 ns setup, +0.008 ns hold), the grid drop 0.921% on
VDD and 0.929% on VSS over both levels with the top's worst grid segment at 66.5% of its limit, no TopMetal2 line
wider than 5 um, the scan chains shifted (slice 3,189 flops; top 4,092, 4,152, 4,142, 4,102, 740 and 307), no
unknown control output in the four-state runs, the routed netlists equivalent to the RTL, cover latency 12 and
texture latency 2 on the RTL and the routed netlists, the route gate at both levels, and the floorplan checks but
for the top's utilization, 54.2% against 64%, which stays open in ``signoff/pending``.

Release 1.1 is commit 7b6cf4d: both levels signed off, the top's die 6.992 mm2 within the 7 mm2 cap. Still open:
the top's starting utilization, and the other items of the README's open list.
