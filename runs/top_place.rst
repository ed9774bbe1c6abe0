Top trial placement
===================

The top was placed at commit ``72e426e`` with the slice as a hardened
block, read through the abstract and the timing views that
``flow/lib/views.tcl`` wrote from the placed slice (one corner a session).
Its figures rest on those placed-slice views and are estimates.

The first floorplan used the planned centre of 120 um. It is now derived
from the measured cell area (see the specification, Floorplan): 110 um,
for a core of 797.90 x 161.46 um. The floorplan report had a WNS of
-180.1 ps, before buffering.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
   * - WNS at SS (ps)
     - +0.3
   * - TNS at SS (ps)
     - 0.0
   * - hold WNS at SS, ideal clocks (ps)
     - +23.6
   * - standard cells (taps included)
     - 49,562
   * - cell area (um2)
     - 7,267
   * - RVT / LVT / SLVT share
     - 79.7% / 19.7% / 0.6%

The worst path ends in the apply unit's address decision register::

   u_apply/decide_address[36]_reg/D (SDFHx1_ASAP7_75t_R) 1169.46 1169.16    0.30 (MET)

One slew violation was left (171.4 ps on a repair wire, against the limit
of 150 ps), which the clock tree stage repairs again. The picture of
that build was later replaced in ``rcu_top_place.png``.

Not checked in this run: clock tree, routing, flat timing with the
slices' netlists.
