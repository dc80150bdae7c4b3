Router check of the routed database as read back (r32)
=======================================================

Detailed routing of r32 ended with no violation, and sign-off's DRC of its
GDS passed, yet ``drt::check_drc`` on ``11_detail_route.odb`` as loaded by
the hold stage reported 1,424 violations (r23 had 1,373). They are made by
the check's own partition of the block and are not in the database or the
GDS, so an incremental route of the ECO is not asked to repair them.

Cause
-----

The check cuts the block into tiles of 7 by 7 global-route cells (3.99 um,
counted from the die origin) and loads for each tile the shapes in a window
that reaches about 4 um beyond it. A shape is loaded only if its own
rectangle enters the window. Where a net crosses a window edge, a via whose
enclosure reaches over the edge is loaded while the wire beside it, a few nm
outside, is not. The net then looks cut, and the loose pieces are reported
as end-of-line keep-out, spacing, minimum width or corner spacing. The window
size was found from the box thresholds below; the router's source was not
read.

Every marker lies within 0.1 um of a tile line (a multiple of 3.99 um), and
1,369 of 1,424 within 30 nm. The sources are 551 signal nets (38 of them
clock nets). No marker names a pin, an obstruction or a supply net.

.. list-table:: Markers of the hold stage's check on r32's routed database
   :header-rows: 1

   * - Type
     - M2
     - M3
     - M4
     - M5
     - Other layers
     - Total
   * - Lef58EolKeepOut
     - 485
     - 300
     - 72
     - 83
     - 11
     - 951
   * - Metal Spacing
     - 123
     - 68
     - 5
     - 19
     - 4
     - 219
   * - Lef58SpacingEndOfLine
     - 34
     - 35
     - 20
     - 21
     - 3
     - 113
   * - Corner Spacing
     - 29
     - 44
     - 21
     - 4
     - 3
     - 101
   * - Min Width
     - 6
     - 29
     - 3
     - 2
     - 0
     - 40

A typical group is the M2 track at y = 111.690 um, just under the tile line
at 111.720 um, with 123 markers::

    violation type: Metal Spacing
        srcs: net:_042368_
        bbox = (5.7110, 111.6900) - (5.7190, 111.7080) on Layer M2

Evidence
--------

The ``-box`` of the check is in database units. The same boxes gave the same
markers on ``11_detail_route.odb``, ``12_hold.odb``, ``12_eco.odb`` and
``final.odb``, with the database alone or loaded as the stages load it, with
and without the routing layers set, on one or two threads. Only the extent
of the box mattered, because it decides which tiles are checked:

.. list-table:: Box thresholds (database units)
   :header-rows: 1

   * - Box
     - Markers
     - Of them on ``_042368_`` or ``_010388_``
   * - 5700 111600 5800 115209
     - 0
     - 0
   * - 5700 111600 5800 115210
     - 5
     - 5
   * - 10420 100251 10440 103780
     - 0
     - 0
   * - 10420 100250 10440 103780
     - 4
     - 4

The ``_042368_`` markers appear once the box, grown by the check's 0.5 um,
touches the tile whose window starts at 111.710 um, and they are exact to
one database unit in every session. Sixty markers, twelve of each type, were
checked again with a box of the marker grown by 0.2 um, and none remained.
As a control, an M2 stripe of a new net placed on the ``_042368_`` spot in
memory was reported as a short in the same small box.

At six of the markers the wires, vias and patches of the database were read
out: each marker is a via enclosure or patch whose wire lies just outside
the window edge. In ``final.gds`` the metal at those six spots is continuous,
and the kit's KLayout deck found no metal width, spacing or end-of-line
error in 2 um clips around them.

Consequence for the ECO
-----------------------

The router's workers count violations inside their own boxes with the
shapes around them loaded, so they do not make these markers: r32's route
counted 527, 195 and 78 after its third, fourth and fifth iterations, far
from the roughly 1,400 that a check-style partition makes. The ECO's route
is therefore judged by the count of its own ``detailed_route`` and by
sign-off's DRC, not by ``drt::check_drc``. A marker of that check counts
only if it remains when checked again with a small box around it.

Not checked: 1,364 of the markers were not checked again one by one, the GDS
was read at six spots only, and the stored marker category "DRC" of
``final.odb`` (1,424 markers, written by the hold stage's check) was not
shown to be ignored by the router other than by the ECO route's own count
(:doc:`r36_eco1_route`).
