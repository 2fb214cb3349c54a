Run r09: cell area in synthesis and repair
==========================================

Both levels were synthesized on the frozen RTL and placed (``make build/LEVEL/5_place.odb``) in private builds,
once with the flow of run r07 and once with each change below. The top was placed against the slice abstract
of its own build, taken after the slice's clock tree (``ABSTRACT_STAGE=6_cts``). Slack is the flow's placed
figure at the slow corner with ideal clocks. Nothing was routed.

Area by unit
------------

``make synth-units`` keeps every module. Its netlists come out 2.0% (slice) and 1.3% (top) larger than the flat
ones that the flow lays out, so the table shows where the area lies and not the exact figures of the layout.
Flops are also given at the area of their scan twins, as the floorplan counts them. Tie cells are not in the
table, because the floorplan makes them.

.. list-table:: ``wcb_slice``
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Flops (um2)
     - Flops as scan flops (um2)
     - Logic (um2)
   * - ``u_update``
     - 12,377
     - 989
     - 48,472
     - 62,914
     - 109,111
   * - ``u_plan``
     - 4,219
     - 291
     - 14,263
     - 18,516
     - 35,850
   * - ``g_bank[0].u_free_map`` and ``g_bank[1].u_free_map``
     - 7,518
     - 1,088
     - 53,300
     - 69,092
     - 61,384
   * - ``u_history``
     - 930
     - 581
     - 28,463
     - 36,896
     - 3,196
   * - the four ``u_index`` and two ``u_fragment`` SRAM wrappers
     - 841
     - 198
     - 9,700
     - 12,574
     - 5,373
   * - ``wcb_slice`` itself, with ``u_reset_sync``
     - 1,078
     - 173
     - 8,475
     - 10,986
     - 7,741
   * - Total
     - 26,963
     - 3,320
     - 162,672
     - 210,978
     - 222,656

.. list-table:: ``wcb_top``
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Flops (um2)
     - Flops as scan flops (um2)
     - Logic (um2)
   * - ``u_collector0`` to ``u_collector3``
     - 6,555
     - 3,132
     - 153,433
     - 198,894
     - 33,237
   * - ``u_feeder0`` to ``u_feeder3``
     - 2,622
     - 1,264
     - 61,922
     - 80,269
     - 13,844
   * - ``u_cov_merge``
     - 1,289
     - 547
     - 26,797
     - 34,737
     - 6,028
   * - ``u_snapshot_cdc``
     - 520
     - 514
     - 25,180
     - 32,641
     - 98
   * - ``u_span_queue``
     - 980
     - 236
     - 11,561
     - 14,987
     - 6,415
   * - ``u_tex_pipe``
     - 290
     - 290
     - 14,207
     - 18,416
     - 0
   * - ``u_ahb_regs``
     - 479
     - 47
     - 2,303
     - 2,985
     - 3,914
   * - ``u_distributor``
     - 314
     - 37
     - 1,813
     - 2,350
     - 2,377
   * - ``wcb_top`` itself, ``u_clear_cdc`` and the reset synchronizers
     - 148
     - 28
     - 1,374
     - 1,787
     - 990
   * - Total
     - 13,197
     - 6,095
     - 298,589
     - 387,066
     - 66,903

As scan flops, the flops take 49% of the slice's area in this table and 85% of the top's. In the slice,
``u_update`` (whose two sample update blocks hold about half of its logic), ``u_plan`` and the two free maps hold
93% of the logic.

Synthesis
---------

Synthesis already maps for area wherever a path has slack, and the slice's logic is close to the least that its
RTL needs. The slice built for a 16 ns period came out only 0.05% smaller than for 8 ns. The settings below were
each tried alone on the slice netlist of run r07 (382,752 um2 of cells).

.. list-table::
   :header-rows: 1

   * - Setting
     - Cell area (um2)
     - Change
   * - 16 ns period in place of 8 ns
     - 382,545
     - -0.05%
   * - goal of least area in place of the balanced one
     - 383,033
     - +0.07%
   * - highest effort, at 3.7 times the run time
     - 382,018
     - -0.19%
   * - output buffers of the flow's strength in the estimate
     - 382,297
     - -0.12%
   * - no split of large constant tables, no penalty on cells with crowded pins
     - 382,752
     - 0
   * - registers free to merge or go
     - 384,465
     - +0.45%
   * - registers free to change polarity
     - 382,752
     - 0
   * - no placeholder buffer trees
     - 377,903
     - -1.27%

The last setting was measured and not taken. By default synthesis builds buffer trees for placement to rebuild,
and this flow keeps every buffer of synthesis, so those trees stay as built. Without them synthesis places one
buffer and 782 more inverters, and the repair before placement buffers the remaining nets. The placed cell area
is the same to within 0.02%, so the gain is in the count that sizes the outline and not in silicon. The slice
would be 0.7% smaller for the same cells, and its trial global route found 16.3% of the die above 100% where the
flow of run r07 found 15.8%.

Repair
------

No stage adds cells that no path or limit needs. At the slice, the port buffers take 2,221 um2 and the repair of
slew, load and fanout adds 357 buffers. Setup repair with its 0.3 ns margin adds 0.4% of the rows' area. A
recovery pass after it (``repair_timing -recover_power 100``) gave back 3,013 um2 (0.6%) and cost 0.115 ns of
placed slack, so it was left out, because the slice still misses timing after routing. The clock tree stage adds
817 clock cells, 38 hold buffers and 50 buffers for limits, and raises the slice's utilization from 64.7% to 67.4%.

Tie cells
---------

The floorplan splits every tied pin onto a tie cell of its own before it sizes the outline. In the slice these are
3,315 cells (24,059 um2): 1,909 on the reset pins of flops without a reset and nearly all the rest on the SRAMs'
BIST and unused port pins. The repair before placement then removes 1,618 of them, whose loads a neighbouring
tie serves, so the outline counts 11,700 um2 that the placed slice does not hold. At the top, 6,307 are made and 5,008 removed.
Two ways of counting fewer were measured and not taken. Tie groups behind buffers in synthesis gave a floorplan
count 4.0% lower, but the repair split the groups again, and the placed area rose by 0.7% with 0.21 ns less slack.
Leaving the split to the repair (two lines of the common floorplan script) gave a floorplan count 5.3% lower and
a slice die of 1.452 mm2, with the placed area up by 0.2% and the placed utilization at 68.8%. Without the
placeholder buffer trees as well, the slice die is 1.444 mm2 and the top 3791.04 x 1920.24 um (7.280 mm2). The same cells on a smaller
slice crowd the routing. The trial global route (``make trial-route``) found 21.0% of the slice above 100% with
the repair making the ties and 18.6% with both changes, against 15.8% in the flow of run r07.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, r09 with the placeholder buffer trees left out
     - ``wcb_slice`` r07 flow
     - ``wcb_slice`` r09
     - ``wcb_top`` r07 flow
     - ``wcb_top`` r09
   * - Synthesized cells
     - 26,368
     - 26,102
     - 12,559
     - 12,438
   * - Synthesized area (um2)
     - 382,752
     - 377,903
     - 363,985
     - 360,687
   * - Cells after scan swap, floorplan count (um2)
     - 455,113
     - 450,265
     - 498,298
     - 494,999
   * - Placed cell area (um2)
     - 475,866
     - 475,943
     - 483,182
     - 484,566
   * - Die (um)
     - 866.88 x 1723.68
     - 864.48 x 1716.12
     - 3846.72 x 1950.48
     - 3837.12 x 1942.92
   * - Die area (mm2)
     - 1.494
     - 1.484
     - 7.503
     - 7.455
   * - Placed utilization
     - 64.7%
     - 65.7%
     - 56.4%
     - 56.8%
   * - Placed worst slack (ns)
     - +0.343
     - +0.314
     - +0.344
     - +0.328
   * - Trial global route, share of the die above 100%
     - 15.8%
     - 16.3%
     - not run
     - not run

The top's die follows the slice alone: its strips are set by the wires that cross them and by the collectors'
rows, and its own cells changed neither. With the rest of both floorplans as they are, the die reaches 7 mm2 only
when the slice's cells after the scan swap come to 387,500 um2 or less. The planned 400,000 um2 would give
7.10 mm2. Synthesis and repair settings cannot close that gap: the best of them, which only moves the count,
gives 7.455 mm2, and no setting of this run is taken into the flow.

Equivalence checking proves both synthesized netlists equal to the RTL. The clock tree was built at the slice
only, and neither level was routed or run through sign-off.
