Run r23: clean rebuild of commit cd2c6a1, stopped after the slice and the release 1.1 top
=========================================================================================

A clean clone of commit cd2c6a1 with an empty home: ``.ci/run`` passed in 985 s, then ``make signoff RUN=r23
THREADS=8`` in the same clone. The clone rebuilt release 1.1's slice and top and the ECO 1 top from committed files
alone, and its ECO layout (``9_eco.def`` and ``final.def``) equals run r22's byte for byte.

::

  SIGNOFF PASS wcb_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS wcb_top: 31 passed; not applicable: frozen, rebuilt, faults

The run was stopped during the ECO top's sign-off, because two faults of the commit showed in run r22's working
build by then:

- The figures of ``runs/signoff.csv`` for the ECO top were release 1.2's, so the ECO top's record check would fail
  (setup 0.178 ns against 0.404 ns recorded, 1,284 excepted endpoints against 1,194). ``signoff run
  signoff/wcb_top_eco1.toml --only design,bench,size,placement,routing,slack,constrained,exceptions,power,record
  --record`` on this clone wrote the revised layout's figures, with the slices' power in (228.84 mW), and commit
  e359c99 took them over.
- The assertion on the peak registers fired in the latency run of the patched RTL before the first reset, which
  ``make eco1-checks`` would fail (run r22). Commit e359c99 changes it.

Run r24 repeats the whole sign-off on commit e359c99.
