Run r07: first full pass of both levels to GDS and whole sign-off
=================================================================

Flow of commit 02b07d0 (layout) on the RTL of commits fdfb9d1 (slice) and e7da925 (top), built from a clean build
folder by ``make views gds THREADS=8`` in 64 minutes, then ``signoff run`` whole on each level (configurations of
commit a68779a) and the project's own checks.

.. image:: img/wcb_top_route.png
   :width: 640

The pictures are drawn by ``make route-picture`` (``scripts/layout_picture.py``): macros and slices blue, cells
orange, gcells that the global route filled beyond capacity red (vertical layers) and green (horizontal layers).

Slice. Global routing left 5,918 tracks over the adjusted capacity, every gcell edge with free tracks. The first
detailed routing call ended with violations over index pairs 1 to 3, the antenna repair and a second call left 28,
and three calls that first ripped up the nets in violation left 27, 4 and then 0. The router took 62 minutes in
all. The price is timing: the rerouted index and fragment write nets run over the macros, driven by small cells
(``inv_1``, ``a21o_1``) into 0.14 to 0.37 pF, and the flow has no repair after routing yet. The slice's own timing
model carries that miss into the top as a minimum period on each slice's clock pin.

.. image:: img/wcb_slice_route.png
   :width: 250

::

  FAIL  slack        38 of 39 items passed
          fail setup/func/slow_1p08V_125C: -1.8629 ns (at least 0), u_update.last_merge[1]$_DFF_P_/Q to
          g_index[1].u_index.u_macro/B_DIN[19]; 67 of 7116 endpoints miss, by 28.65 ns in all
  FAIL  electrical   9 of 19 items passed
          fail slew/func/slow_1p08V_125C: 4 pins over; worst g_index[1].u_index.u_macro/B_DIN[19] 1.229 ns (at most 0.5952)
          fail capacitance/func/slow_1p08V_125C: 5 pins over; worst g_index[1].u_index.rd_data[19]$_DFFE_PP_/Q 370.1 fF (at most 300)
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  SIGNOFF FAIL wcb_slice (not signed off): 26 passed; failed: slack, electrical

Top. The top routed with no router violation in seconds, with 3,161 antenna diodes beside the slices' inputs and
the gates that the slices drive. Its first whole run also failed structure, equiv, rtl and crossings. The AHB
slave's tied HREADYOUT and HRESP and its unread inputs are now allowed with their reasons, the slices' stitched
``scan_in`` pins are held at 0 in the functional comparison, and ``hresetn`` is given as the asynchronous reset
that the AHB registers use. The rerun passes those four.

::

  FAIL  electrical   12 of 19 items passed
          fail fanout/func/slow_1p08V_125C: 21 pins over; worst hold16425/X 11 (at most 8), hold16466/X 11 (at most 8)
          fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
  FAIL  slack        47 of 48 items passed
          fail min_period/func/slow_1p08V_125C: -2.2387 ns (at least 0), u_slice0/clk; 4 of 4 endpoints miss
  FAIL  levels       0 of 1 items passed
          fail wcb_slice: build/signoff/wcb_slice/report.json says FAIL
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  SIGNOFF FAIL wcb_top (not signed off): 27 passed; failed: slack, electrical, levels

Each of these misses now stands in ``signoff/pending``. ``make signoff`` on the same build (nothing rebuilt, 20
minutes) then gave ``SIGNOFF OPEN wcb_slice (not signed off): 27 passed; open: slack, electrical`` and ``SIGNOFF
OPEN wcb_top (not signed off): 28 passed; open: slack, electrical, levels``, and ran the project's own checks with
no miss beyond the listed ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wcb_slice``
     - ``wcb_top``
   * - Die (um)
     - 866.88 x 1723.68 (1.494 mm2)
     - 3846.72 x 1950.48 (7.503 mm2)
   * - Placed cells (sign-off's count)
     - 34,602
     - 25,482
   * - Router violations
     - 0
     - 0
   * - Setup, slow, func (sign-off)
     - -1.863 ns
     - +0.236 ns (the top's own paths)
   * - Hold, fast (sign-off)
     - +0.095 ns
     - +0.059 ns
   * - Clock latency and skew (sign-off)
     - 1.55 ns, 0.278 ns
     - 2.72 ns, 0.272 ns
   * - Power, typical, workload
     - 52.5 mW
     - 239.9 mW (slices included)
   * - Static IR drop, worst rail
     - 0.22% (share 2%)
     - 0.91% (share 1%)
   * - Wire length
     - 2.45 m
     - 2.32 m

Own checks on the routed data. ``make flat-timing``: every bus meets, worst setup queue to feeder 1 at +0.38 ns,
worst hold the span input at +0.012 ns, and the block's worst setup is the slice's own path (-2.239 ns, -190.3 ns
in all, open). ``make boundary-timing``: 9 slice ports over their first budgets, worst ``op_ready`` -0.918 ns at
``u_slice0`` (open). ``make grid-current``: drop 1.13% on VDD and 1.01% on VSS over both levels against 3%, the
worst grid segment at 30.4% of its DC limit. ``make tm2-spacing``: no TopMetal2 line wider than 5 um.
``make scan-shift``: every chain's measured length equals the netlist's (slice 3,320; top 4,678, 4,582, 4,589,
4,676, 543 and 307 with the slices inside). ``make gate-x-check``: no control output unknown after reset at either
level. ``make equivalence-final``: both routed netlists equal to the RTL. ``make route-check`` and ``make
check-floorplan``: no miss beyond the listed ones.

A clean checkout of commit a68779a ran ``.ci/run`` (``make -k -j2 ci``, 8 threads) with an empty home folder in 73
minutes and passed: the same routes (slice 0 router violations after three rip-up calls, top 0), both route gates
with only the listed slice setup miss, both routed netlists equal to the RTL, and the scan shift and unknown-state
runs of the routed netlists.

Not run: a repair after routing, an ECO, shift-mode hold repair in the flow, the kit's extra DRC rules (not run
at a release of this size either) and metal density, which a block needs only after fill.
