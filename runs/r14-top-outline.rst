Run r14: the top laid out from its track budget
===============================================

The top of run r12 is 7.290 mm2 against the die plan's 7 mm2 cap. Its rows are as large as the cells need, but
0.383 mm2 of it is neither rows nor macros, most of that the north strip's rows kept free for the texture bus and
the distributor's buses. This run moves the texture bus onto TopMetal2 over the slices, with its registers in
columns of rows at the die's west and east edges, sizes the north strip by its cells and remaining wires, abuts
the slices in pairs and cuts the margins, gaps and halos to what the layout needs. Each candidate was judged at the
global route of the main build, at 4 threads, with the netlists of run r12 and then with collectors of 10 entries
(section Flow control and credits); the taken one was routed to the end.

.. list-table::
   :header-rows: 1

   * - Top floorplan
     - Die
     - Global route
   * - of run r12 (north strip of 25 rows with the texture bus, 10 um channels, 15 um column gaps)
     - 3774.24 x 1931.58 um, 7.290 mm2
     - 19 tracks over
   * - texture stations in edge columns of 17.28 um, slices abutted, column gaps of 1.92 um, north strip of 10
       rows, collectors of 12
     - 3758.88 x 1864.38 um, 7.008 mm2
     - 11,190 tracks over: the column beside the macros (vertical, 3,988), the north strip (horizontal, 2,893), the
       edge columns (vertical, 2,458)
   * - collectors of 10, the 15 um lane beside slice 1 back, Metal4 pairs in the edge columns, north pins 1.92 um
       apart
     - 3771.84 x 1845.48 um, 6.961 mm2
     - 3,167 tracks over; 231 nets across the north strip east of the column for 191 tracks
   * - north strip of 13 rows (half of its tracks to wires that cross it), no slice halo, one-site gaps
     - 3767.52 x 1853.04 um, 6.981 mm2
     - 813 tracks over; half of the texture wires routed round through the strips
   * - TopMetal2 at full capacity, one texture track to a routing cell
     - as above
     - 2,395 tracks over, mostly the west edge column, 70% to 89% full with hold delays
   * - west edge column 24 um, margins of a site, texture tracks clear of the straps as the router counts them
     - 3773.28 x 1853.04 um, 6.992 mm2
     - 714 tracks over; texture wires still jog to other cells
   * - the same with each texture wire's guides replaced by its own TopMetal2 row (taken)
     - 3773.28 x 1853.04 um, 6.992 mm2
     - 1,583 tracks over after the clock tree's changes, 1.1% of the die above 100%; detailed route 9 Metal1
       shorts, 0 once the slice abstract's Metal1 obstruction ended at its core

Two causes set the candidates apart. The global router counts TopMetal2 by routing cell, 7.20 um high, which holds
one or two of its 4 um tracks, and the 15% adjustment of the upper layers took a whole track from many cells, while
a track exactly at the spacing from a strap counts as blocked. Texture wires that found their cell full were sent
through the edge columns and the strips, and crowded the vertical layers there. TopMetal2 now keeps its full
capacity, each wire has a cell of its own, and the global route stage replaces each texture wire's guides with a
straight TopMetal2 row. 139 of the 145 wires then routed as single TopMetal2 runs with jogs under 20 um. The west
edge column holds each bit's driver, input buffer and hold delays besides its register, and at 17.28 um it was full,
so it is 24 um wide. The east one holds a register and an output buffer a bit and stays one scan flop wide.

The area account, from the floorplan scripts' outlines and the rows of each layout:

.. list-table::
   :header-rows: 1

   * - Item
     - Run r12
     - Run r14
   * - four slices
     - 5,855,715 um2
     - 5,855,715 um2
   * - queue macros
     - 301,300 um2
     - 301,300 um2
   * - free rows
     - 750,233 um2
     - 749,808 um2
   * - margins
     - 47,003 um2 (4.80 and 3.78 um)
     - 19,212 um2 (a site west and east, a row south, 0.84 um north)
   * - channels between slices with their row cuts
     - 34,322 um2
     - none, abutted
   * - rows cut beside the slices' south and north edges
     - 38,951 um2 (5 um halos)
     - none within the die's height (the touching rows are cut out of the strips' rows)
   * - centre column's gaps and lanes
     - 77,225 um2 (15 um beside slice 1, 15 um halo and 15 um lane)
     - 51,143 um2 (two 15 um lanes)
   * - site gaps beside the slices
     - none
     - 2,455 um2
   * - north strip rows kept for wires, queue halos
     - 185,497 um2
     - 12,403 um2 (queue halos)
   * - die
     - 7,290,246 um2
     - 6,992,036 um2

The die falls by 0.298 mm2 and meets the cap, with 7,961 um2 to spare, under one row across the die. The free
rows stay as large as in run r12 but the top's cells fell to 392,212 um2 with the collectors of 10, so the
starting utilization is 52.3% against 64%. The north strip has 13 rows for its wires where its cells need 9, the
column's logic band is as wide as its wires and capture flops need, and the edge columns hold the texture stations
over the band's height; cutting rows out of them would raise the figure and free no area.

The taken floorplan was routed to the end in the main build: the detailed route left no violation, the repair after
routing left setup +0.049 ns and hold +0.085 ns at the flow's own extraction, and the shift-mode hold was +0.080 ns.
The layout picture of the taken floorplan, with the cells that its global route filled beyond capacity (red on
vertical layers, green on horizontal ones), is that of run r15, which was built from it.

Not done in this run: sign-off (run r15), flat timing and the project's other checks.
