Run r25: the kit's extra DRC rules on release 1.3's ECO top
===========================================================

``make extra-drc-wcb_top_eco1`` in the clone of run r24 (commit e359c99), with the machine to itself: sign-off's
``drc`` alone on a copy of ``signoff/wcb_top_eco1.toml`` with ``decks.extra_rules = true``, its own ``--out``
(``build/extra_rules/wcb_top_eco1``). The layout is run r24's: the routed DEF that sign-off read is the one that runs
r22 and r24 built byte for byte.

::

  PASS  drc          3 of 3 items passed, 1146 s
          note: black boxes, not checked inside: wcb_slice (passed in build/signoff/wcb_slice/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
          note: density was not checked

  gds/wires  pass  0 shapes of the database are missing from the GDS
  gds/cells  pass  0 cells differ between the GDS and the database
  deck       pass  ran 862 KLayout rules

The run's verdict line reads SIGNOFF PARTIAL, since ``--only drc`` leaves every other check unrun; the sign-off
of record is run r24's. Each of the nine decks (extra0 to extra5, front, back and wells) wrote a report with no
marker. Not checked here: metal density (the block draws no fill), and the inside of the slice and of the SRAMs,
which the run takes as black boxes; the slice passed the same rules in run r20.
