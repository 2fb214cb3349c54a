Run r22: ECO 1 revised on the routed top of release 1.1
=======================================================

The main build of release 1.1, unchanged since run r19, then ECO 1 again from ``build/wcb_top/9_eco.odb``, the routed
top before fill, with the revised RTL patch (held copy of ``stat_held``, delayed clear, peak register from registers,
bus-side max) and its patch netlist. Each trial below changed the stage's scripts or the patch and was judged at
global route, then on the routed layout and on ``make eco1-budgets``. The last configuration is the layout of
record, which ``make eco1-layout-final``, ``signoff run signoff/wcb_top_eco1.toml`` and ``make eco1-checks`` then
took to the hand-off. Run r23 rebuilt it from a clean checkout.

.. image:: img/wcb_top_eco1_zoom.png
   :width: 640

The 872 cells that the stage added are marked in magenta over the routed top (slices light blue, queue macros dark
blue, cells tan). The held copy stands along the south strip by the release hold bits, the peak logic, the captured
peak bits and the comparator at the foot of the centre column, and the repeaters of the read data up the column.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 4 38 30 28

   * - Trial
     - Stage
     - Result
     - Finding
   * - a
     - revised patch (620 cells), release 1.2's placement, leaves on the nearest branches
     - global route 547 tracks over the derated capacity; setup -1.95 ns on the read data at global route; held
       copy hold up to 0.156 ns under its hold bit's
     - decode cells that met only north registers kept the origin (x 1.2 um), and the read logic stretched up the
       column between them
   * - b
     - max kept apart from the OR (682 cells, tighter patch constraints), read drivers at the release drivers,
       leaves aimed at the hold bits' arrival, plain router
     - 837 to 892 cells; 601 release wires moved; first route -1.13 ns, +0.31 ns after repair
     - ``eco1-budgets``: hold -0.062 ns at ``u_slice0/stat_held[6]``: rerouting the shared data net took 0.036 ns
       from the release hold bit, so both registers of a pair are now held to the port's release 1.1 margin
   * - c
     - changed nets routed with every other wire held as special wiring
     - 275 pins without an access point
     - new cells stand under release wires; releasing the Metal1 and Metal2 wires over pins of changed nets (501)
       routed clean
   * - d
     - c with the budgets
     - 21 ``res_data`` ports of ``u_slice2`` up to -0.105 ns under their hold budget
     - leaves hung straight on release branches loaded them (``clknet_10_4__f_clk`` 0.05 to 0.11 pF), 0.07 ns later
       at ``u_collector2``: taps at the branch drivers; the held route moved clock nets and dropped their spacing
       rule: clock trees stay ordinary nets there and are never released
   * - e
     - d with taps and held clock trees
     - budgets met (hold +0.073 ns); a repair round changed 677 nets and lost 0.70 ns
     - a later legalization moved new cells that a route had placed: they keep their places now (12 nets)
   * - f
     - e signed off
     - ``electrical`` fails ``port_buffers`` on ``ahb_rdata[1,5,8,9]``; ``clocks`` fails slew 238 ps at
       ``split_held_copy[40]``
     - the patch drove the ports: it now drives the port buffers' inputs; 28 copies are legalized 50 to 690 um from
       their hold bits and their leaves were built before: leaves now from legal places
   * - g
     - f, peak registers' leaves aimed at the hold bits' arrival, setup margin 0.05 ns in repair rounds
     - 872 cells, 1,376 nets rerouted, 377 release wires moved; all sign-off checks pass
     - layout of record

Trial b's read path at its first route was a chain of 20 logic stages from ``phase_word[0]`` at the north edge to
the select and comparator at the foot and back up to ``ahb_rdata[2]``, 12.34 ns against 11.21 ns. With the patch
synthesized against 5.0 ns of select arrival and 13.0 ns of output delay it comes out +0.23 ns at its first route.

Trial d's capture path of ``u_slice2/res_data[29]``, before and after, at the fast corner (capacitance, pF, and
arrival, ns):

::

  release 1.1                               ECO, leaves hung straight on branches
  0.13  0.73  clkbuf_9_4_0_clk/X            0.20  0.77  clkbuf_9_4_0_clk/X
  0.05  0.81  clkbuf_10_4__f_clk/X          0.11  0.85  clkbuf_10_4__f_clk/X
  0.13  0.87  clkbuf_leaf_7_clk/X           0.14  0.92  clkbuf_leaf_7_clk/X
        1.20  u_collector2.input_data[29]         1.27  u_collector2.input_data[29]

Congestion and moved wires
--------------------------

.. image:: img/wcb_top_eco1_congestion.png
   :width: 640

In the held route's global route no gcell edge is over its capacity, and 70 edges, marked in green, are over the
derated capacity by 73 tracks in all, along the east side of the centre column and at its foot (the stage's own
incremental global route, before the held route, counts 342 edges over the derated capacity, 127 of them with new
nets). Release 1.2's trial f had 2,445 tracks over.

.. image:: img/wcb_top_eco1_moved.png
   :width: 640

``make eco1-wire-report`` compares the routed start with the ECO's layout net by net:

::

  own 872
  touched 127
  moved 377
  unchanged 19016
  removed 0
  rerouted 1376

The 377 moved release wires lie over pins of new cells, where the held route released them, up the centre column and
along the south strip. Release 1.2 moved 796 release wires, counted the same way on run r20's layout.

Results of record
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 top (run r20)
     - Release 1.3 top (run r22)
   * - Cells added, moved, resized, removed (sign-off)
     - 895, 0, 0, 0
     - 872, 0, 0, 0 (goal 875)
   * - Nets rerouted (sign-off), release wires moved
     - 1,771, 796
     - 1,376, 377 (goal 1,584)
   * - Setup and hold (sign-off)
     - +0.404 ns, +0.087 ns
     - +0.178 ns (ECO path ``split_peak[36]`` to ``split_peak[39]``), +0.079 ns
   * - Setup and hold (stage, slow and fast)
     - +0.270 ns, +0.060 ns
     - +0.090 ns, +0.080 ns
   * - Flat timing over both levels
     - +0.157 ns, hold +0.058 ns
     - +0.090 ns, hold +0.058 ns
   * - Slice budgets, four contexts, worst port
     - setup -0.437 ns (12 ports), hold +0.025 ns
     - setup +0.291 ns (``u_slice0/stat_clear``), hold +0.070 ns (``u_slice2/res_data[29]``)
   * - ``stat_held`` budget, worst of each context (setup, hold)
     - missed in three contexts
     - +1.948/+0.072, +2.219/+0.159, +1.623/+0.177, +1.436/+0.122 ns
   * - Scan chains
     - 4,092, 4,152, 4,142, 4,102, 828, 351
     - 4,092, 4,152, 4,142, 4,102, 873, 351
   * - Latency, RTL and routed netlist
     - 12 and 2 cycles
     - 12 and 2 cycles
   * - Equivalence with the patched RTL (own script)
     - EQUIVALENT
     - EQUIVALENT
   * - IR drop over both levels, worst grid segment
     - 0.931%, 70.5%
     - see run r24 (this run's ECO sign-off ran without the slice's own, so it left the slices' power out)
   * - Coverage, mutants
     - 100%; 29 of 30, 18 of 20
     - 100%; 29 of 30, 18 of 20, no survivor in the new logic

The slices' ``stat_held`` ports keep more than the +0.469 ns that release 1.1 kept on every port, less than their own
release 1.1 margins (+2.443, +2.896, +2.440 and +2.259 ns), because the held copy's clock comes ahead of the hold
bits' (run r25 measured 0.36 to 0.65 ns at the slow corner, and data later at the hold bit on 24 ports). ``stat_clear`` lost 0.18 ns to wires beside it that the ECO rerouted. Release 1.1's tightest hold margin,
+0.008 ns at ``u_slice0/stat_held[6]``, is +0.072 ns after the delay cell that the stage put in front of that hold
bit.

Cells added by item, the goal counted from the patch netlist and the stage's trial up to its first global route
(``make eco1-trial``, the specification's section ECO 1, Goals), and this run's count from the layout:

.. list-table::
   :header-rows: 1
   :widths: 70 10 10

   * - Item
     - Goal
     - Run r22
   * - patch netlist (177 flops, 2 clock gate copies, 503 logic cells)
     - 682
     - 682
   * - buffers that isolate ``scan_en`` and the core reset
     - 2
     - 2
   * - clock leaves, gate copy roots and leaves, taps on release clock nets
     - 38
     - 38
   * - ``scan_en`` and core reset trees
     - 46
     - 46
   * - repeaters of the read data and the decode's selects up the column
     - 42
     - 42
   * - repeaters from the held copy of slices 0 and 3 to the foot of the column
     - 15
     - 15
   * - buffers on the scan path and the other long nets of the patch
     - 38
     - 38
   * - delay cells on the held copy's inputs
     - 5
     - 1
   * - hold buffers
     - 7
     - 8
   * - total
     - 875
     - 872

The router's repair pads hold paths that meet too narrowly. On the scan paths between new flops it added 8 hold
buffers, where the goal's item, one buffer for each new flop within 0.1 ns of hold in the trial, counted 7. This
stays open, and the total keeps within the goal.

The sign-off run of this layout in the working build, ``signoff run signoff/wcb_top_eco1.toml`` alone, passed 29
checks; lvs and levels failed because the slice's own sign-off of that build had not judged its GDS, and record
because the figures of runs/signoff.csv were release 1.2's. Its power and IR drop left the slices out for the same
reason (33.8 mW). Runs r23 and r24 ran the whole sign-off from a clean checkout.

The latency run of ``make eco1-checks`` on the patched RTL failed on the first form of the assertion, which compared
the peak register with the held copy of the edge before: the simulator starts from random register values while
``rst_n`` is high, so the assertion fired before the first reset. It now checks the peak's next state in the same
cycle, which holds in any state (commit e359c99).

Not checked here: the kit's extra DRC rules on this layout (run r20's layout passed them).
