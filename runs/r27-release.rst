Run r27: release 1.3.1
======================

``make signoff RUN=r27 THREADS=8`` on a clean clone of commit 89ab51c with an empty HOME, then ``signoff run
--release`` on each level, sign-off's drc with the density rules (``make density-drc-NAME``) on each level and with
the kit's extra rules (``make extra-drc-NAME``) on each level, each with its own ``--out``, two at a time. CI passed
on a clean clone of the same commit in 931 s. The routed DEFs of all three levels equal run r24's, comment lines
aside, so release 1.3.1 holds release 1.3's layouts with fill, labels, the new slice abstract and checked views.

::

  SIGNOFF PASS wcb_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS wcb_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS wcb_top_eco1: 32 passed; not applicable: rebuilt, faults
  SIGNOFF rc=0 seconds=2468

  --release     wcb_slice PASS, 29 passed   wcb_top PASS, 31 passed   wcb_top_eco1 PASS, 32 passed

Sign-off's figures are run r24's to the last digit (setup and hold +0.252/+0.076, +0.396/+0.090 and +0.178/+0.079
ns), and so are the project's own checks: flat timing +0.157/+0.058 ns, slice budgets +0.469/+0.008 ns, drop 0.929%
over both levels, chains, latency 12 and 2 cycles, equivalence, route gates and floorplan checks.

Fill
----

The fill stage placed these boxes, after dropping the pairs that met closer than the kit allows
(``build/LEVEL/fill.log``). The picture shows Metal2 of the slice in the logic east of the memories, drawn wires
in grey and fill in red (``make fill-picture``).

::

  wcb_slice      Metal1 7,735  Metal2 20,952  Metal3 19,520  Metal4 11,936  Metal5 59,637  TopMetal1 6,767
  wcb_top        Metal1 15,240 Metal2 47,255  Metal3 31,959  Metal4 30,799  Metal5 37,239  TopMetal1 3,935
  wcb_top_eco1   Metal1 15,352 Metal2 43,270  Metal3 29,768  Metal4 28,683  Metal5 34,726  TopMetal1 3,637

.. image:: img/wcb_slice_fill.png

Density and extra rules
-----------------------

Sign-off's drc with the density rules, on the filled layouts:

::

  wcb_slice     FAIL  drc  3 of 5 items passed, 340 s
                fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
                fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
  wcb_top       FAIL  drc  3 of 4 items passed, 1021 s
                fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
  wcb_top_eco1  FAIL  drc  3 of 4 items passed, 1059 s
                fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'

  density report    Activ  GatPoly  Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1  TopMetal2
  wcb_slice         37.78    19.28   38.53   32.34   35.63   37.80   45.05      36.35       0.00
  wcb_top           37.23    19.35   39.16   33.55   36.01   38.53   44.19      35.92      29.06
  wcb_top_eco1      37.27    19.29   39.18   33.34   35.91   38.35   43.93      35.82      29.09

Every window rule and every rule of the fill passes on all three levels. The global Metal2 rule and, in the slice,
the global TopMetal2 rule are left to the chip (integration notes, section Metal fill and density). With the
extra rules:

::

  wcb_top       PASS  drc  3 of 3 items passed, 1092 s
  wcb_slice     PASS  drc  3 of 3 items passed, 515 s
  wcb_top_eco1  PASS  drc  3 of 3 items passed, 1113 s

Views
-----

``make view-timing`` and ``make view-abstract`` ran in ``make signoff``. Every part passes, but the arcs of the
three fast views, whose misses are listed (``signoff/pending``, run r26's record).

::

  wcb_slice fast arcs OPEN 2 misses          613 arcs    largest -1.12 ps against 9.77 ps
  wcb_slice slow/typ arcs PASS               613 arcs    largest -3.20 ps against 6.96 ps
  wcb_slice in each top PASS, three corners  2,456 pins  largest -4.24 ps against 19.31 ps
  wcb_top fast arcs OPEN 10 misses           2,819 arcs  largest +3.27 ps against 0.06 ps
  wcb_top slow/typ arcs PASS                 2,819 arcs  largest -8.81 ps against 25.16 ps
  wcb_top alone PASS, three corners          1,410 ports largest -184.91 ps against 342.36 ps
  wcb_top_eco1 fast arcs OPEN 13 misses      2,819 arcs  largest +3.24 ps against 0.05 ps
  wcb_top_eco1 alone PASS, three corners     1,410 ports largest -164.23 ps against 334.18 ps
  view abstract wcb_slice, wcb_top, wcb_top_eco1: PASS on every item
  bad inputs: the driving-cell view fails on 613 arcs, the edited view on op_valid alone; the moved pin and the
  short obstruction fail the abstract check

The tolerance of the top alone is wide, up to 0.34 ns at the slow corner (a spread of 0.32 ns), because the routed
timing removes the pessimism of the clock path that the reference register shares with each port's register, which a
view cannot know, and the check can bound that credit only by the register's spread. A probe with that removal
switched off in the routed session (``sta::set_crpr_enabled 0``, not part of the check) left 14 ps or less between
the wrapper's slack and the routed slack on every port of the release 1.1 top but ``rst_n``, after the reference
offset, at the slow and fast corners. The top-alone part therefore cannot see an arc error smaller than that spread; the arcs part
holds every arc to a few picoseconds.

Not checked: the fill's coupling to the wires beside it, since the extraction does not see the fill.
