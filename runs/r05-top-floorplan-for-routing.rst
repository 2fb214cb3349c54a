Run r05: the top's floorplan reworked until global routing fits
================================================================

Top floorplan of commits a188de0 and 5659724 on the RTL of commit e7da925, each idea judged at placement and at a
trial global route (``make trial-route``), in a private build.

Causes. Run r04's top overflowed at a trial global route (149,136 tracks over the adjusted capacity, 43,745 gcell
edges short of tracks, Metal3 at 110% of its resource, 1802% near (2059, 130) um). The nets that cross cuts of
the strips showed why. At x = 1700 um in the south strip, 536 of the 731 crossing nets were the collector's own
entry and select wires, because its bits were placed anywhere inside a wide fence. At x = 600 um in the north
strip, 213 of 500 were feeder nets for the same reason. The synthesized netlist is flat, so the queues'
multiplexers carry no unit name, never joined the fences and were pushed outside them. All 256 coverage wires
converged on the pins at the south centre, through the collector areas of slices 1 and 2, which is where the worst
point stood.

Fixes. The collector, coverage, skid and feeder flops stand fixed in bit columns under or over their own slice,
two bits a column, in the order of the slice pins that they serve, and the fences are gone. The coverage pins
stand under their bit columns along the whole south edge, with ``cov_valid`` and ``cov_ready`` at the centre. The
north strip is sized from the tracks that routing leaves for the wires that cross it (25 rows), the column has a
15 um lane without rows beside slice 2, and the queue stack stands 60 um below the north strip. The texture
registers are fixed beside their pins, because port buffers had piled up outside their fences (1,324 tracks over
at the corners). TopMetal2 straps run to the die edges with a supply pin at each end.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks / gcell edges)
     - Tightest
     - Placed WNS (ns)
     - Die (mm2)
     - Utilization
   * - r04
     - as committed before
     - 149,136 / 43,745 short of tracks
     - 1802%
     - +0.339
     - 7.387
     - 59.3%
   * - A
     - bit columns, coverage pins under their columns, no queue fences
     - 6,218 / 3,379
     - 116%
     - +0.342
     - 7.387
     - about 59%
   * - C to F
     - north strip sized from its wires, wider column band, gap above the queue stack
     - 431 to 10
     - 93% to 99%
     - +0.34
     - 7.47 to 7.50
     -
   * - I
     - rows above the feeder columns only at the texture blocks and the north pins
     - 13 / 10
     - 86%
     - +0.339
     - 7.533
     - 58.4%
   * - K
     - strips sized for the adjustments of 0.3 on Metal2 and Metal3, 15 um lane
     - 1 / 1
     - 95%
     - +0.338
     - 7.503
     - 58.1%

From run A on, every gcell edge over its adjusted capacity still had free tracks, and a global route without
``-allow_congestion`` completed. Run K, taken through the clock tree and routing stages in the same private
build with the abstract of run r04's placed slice (no clock insertion delay in its timing view), routed with no router or antenna violation and extracted at +0.160 ns
setup (slow) and +0.070 ns hold (fast). ``signoff run --only placement,grid,antenna,routing,macros`` passed on that
routed DEF; placement densities of 0.80 and 0.65 were tried once each and helped neither.

Open. The die grew from 7.387 to 7.503 mm2 against the 7 mm2 cap, and the utilization fell from 59.3% to 58.1%
against 64%. With this slice, no top that routes around four slices comes under about 7.27 mm2, even with no
margins, so the cap waits on the slice's area. The north strip is sized by its wires, not by its cells.
