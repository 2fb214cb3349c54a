Run r17: the top's VSS drop and its supply pins
===============================================

The main build of commit 4c112d2 (a TopMetal1 pair in the column's logic band, new port buffers where repair had
moved the old ones away), ``make views gds`` and ``signoff run --record`` on each level. A clean-checkout ``.ci/run``
of the same commit passed in 11 minutes 54 seconds.

::

  wcb_slice
  SIGNOFF PASS wcb_slice: 28 passed

  wcb_top
  PASS  antenna      1 of 1 items passed
  PASS  slack        48 of 48 items passed
  PASS  electrical   19 of 19 items passed
  FAIL  ir           1 of 2 items passed

The antenna miss of run r16 is gone. The drop was 0.85% on VDD and 1.18% on VSS against the top's 1%, largest at
the inner slices (14.2 mV at ``u_slice2``, 13.9 mV at ``u_slice1``, against about 10 mV at the outer ones) and in
the column's logic band, so the VSS straps carried their current farther than the VDD straps. The layout had 62 VDD
pins but only 24 VSS pins: the grid generator stopped 19 VSS straps short of the die edge, and left out their pins,
where a texture pin stood 4 um beside the strap's end, which the spacing rule allows. The floorplan had taken the
first strap's centre 2 um too high, so the texture tracks stood 4 um from the VSS straps and 8 um from the VDD
straps, and only the VSS straps lost their ends.

The top's grid script now draws every strap on to both die edges and adds its pins, and stops unless every strap
has a pin at each end; the floorplan places the texture tracks from the straps' true centres (3fc1c15). The run was
stopped after the top's drop check; its own checks did not run.
