Run r33: the core reset's assertion at every flop
=================================================

``make signoff RUN=r33 THREADS=8`` on a clean clone of commit 48e3b60 with an empty HOME, then ``make
reset-arrival-picture``. Commit 48e3b60 adds ``make reset-arrival`` to the project's checks of ``make signoff``. The
RTL, constraints and flow are release 1.3.4's, and the layouts came out as run r32's (the same slack, power and
drop figures).

::

  SIGNOFF PASS wcb_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS wcb_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS wcb_top_eco1: 32 passed; not applicable: rebuilt, faults
  make signoff rc=0 seconds=4862

Cause
-----

The interface manual gives ``rst_n`` at most 8 ns to every flop. The ``func`` constraints of both levels bound the
pin with ``set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]``, and with ``scan_mode`` at 0 that path
ends at the two flops of the first synchronizer. Every later stage and every reset tree is cleared through a
register's clear arc (``RESET_B`` to ``Q``), which sign-off's timing leaves out, so no run had timed the assertion
beyond the first stage. The trees were timed only for the release, as recovery and removal from a ``clk`` edge.

The check
---------

``scripts/reset_arrival.tcl`` enables the clear arcs before the design is linked, reads the fill copies of ``make
fill-timing`` at the slow corner with each level's ``func`` SDC, and makes every pin of ``all_registers
-async_pins`` a path delay endpoint, so that the falling ``rst_n`` is reported where no check ends. It runs on each
level alone (a top with the slice's view of the same end, and the slices' ``rst_n`` pins as endpoints) and on each
top flat with its four slices, at both ends of the fill. ``scripts/reset_arrival.py`` fails a level whose worst
arrival is over 8 ns and a reset pin that no reset port reaches unless a tie cell holds it. In ``make
reset-arrival-bad`` a synchronizer with one register behind it passed through the second stage's clear arc (0.516
ns), the same with 24 delay cells in the tree missed (14.589 ns) and a reset pin driven from a data input was
refused.

Results
-------

::

  wcb_slice          pass  5.455 ns at g_bank[1].u_free_map.g_word[0].word[29]$_DFF_PP1_/RESET_B (grounded), worst of 1384 reset pins
  wcb_top            open  8.902 ns at u_collector3.input_valid$_DFFE_PP0P_/RESET_B (grounded), worst of 231 reset pins
  wcb_top_eco1       open  8.998 ns at u_collector3.input_valid$_DFFE_PP0P_/RESET_B (grounded), worst of 320 reset pins
  wcb_top_flat       open  9.816 ns at u_slice1/g_bank[1].u_free_map.g_word[0].word[29]$_DFF_PP1_/RESET_B (grounded), worst of 5767 reset pins
  wcb_top_eco1_flat  open  9.820 ns at u_slice1/g_bank[1].u_free_map.g_word[0].word[29]$_DFF_PP1_/RESET_B (grounded), worst of 5856 reset pins
  0 checks missed, 4 open

Flat over the ECO top, the four slices' worst pins see the assertion at 8.965, 9.820, 9.640 and 8.835 ns with the
fill grounded. Every session had all its loaded nets annotated, and no reset pin was left unreached: the other
async pins are tied inactive, or are the 54 pins of the ``hclk`` registers that ``hresetn`` clears.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run r32)
     - Run r33
   * - reset pins that a run times the assertion to
     - 2 per level (the first synchronizer)
     - 1,384 in the slice, 231 and 320 in the tops alone, 5,767 and 5,856 flat
   * - worst arrival, slice alone
     - not measured
     - 5.455 ns
   * - worst arrival, tops alone
     - not measured
     - 8.902 and 8.998 ns
   * - worst arrival, flat
     - not measured
     - 9.816 and 9.820 ns

Diagnosis
---------

The flat path runs through three clear arcs (``u_core_reset_sync``, the region stage of slice 1 and the slice's own
``u_reset_sync``) and reaches ``u_slice1/rst_n`` at 4.290 ns. The slice's share is 5.455 ns from its pin, and 5.06
ns of it lies behind its own stage: the net runs through 18 buffers in series, 7 from the repairs of slew and fanout and 11
rebuffers of the setup repair, each driving 3 to 8 reset pins and the next, so the last free-map words hang at the
end of the chain. At the top, collector 3's region stage takes the assertion at 3.54 ns and its tree runs 28
buffers along the south strip to the east collector. The repairs time these nets only as recovery and removal from
a ``clk`` edge, which pass at every pin, so nothing held the chains short.

.. image:: img/reset_path_wcb_slice.png
   :alt: The slice with the cells of its worst rst_n path marked, from the pin at the north edge down the column to a cluster of rebuffers beside the fragment macros

.. image:: img/reset_path_wcb_top_eco1.png
   :alt: The ECO top with the cells of its worst rst_n path marked, from the core stage down the centre column and east along the south strip to collector 3

Fix
---

None in this run. Meeting 8 ns needs reset trees built for the assertion (a fanout tree from each stage, kept out of
the setup repair's rebuffering) in every level, which changes every layout and needs sign-off of all three again.
The four misses stand in ``signoff/pending`` with their figures and cause, and the documents give the measured
figure (integration notes, section Resets). The 60 ns minimum reset length still clears every flop well before the
release.

Not checked
-----------

The check times the assertion in ``func`` only. In ``shift``, where the pin drives the trees through the
synchronizers' scan muxes, it was not run. The release edge is left to sign-off's recovery and removal checks. The
typical and fast corners were not run, because the slow corner gives the longest delays. The assertion of
``hresetn`` is not bounded by this check. Crosstalk is not included.

CI (``.ci/run``) on a clean clone of commit 4b10dcb, which adds this record and the documents to 48e3b60, passed
with an empty HOME in 2,095 s, ``make reset-arrival-bad`` among its checks.
