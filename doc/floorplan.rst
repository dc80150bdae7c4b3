Floorplan
=========

The block is a 1.5:1 rectangle, wider than tall, sized from the synthesized
cell area at 52% utilization at the RTL freeze of release 1.1 and fixed from
then on. The reorder field lies along the south edge, the
output FIFO's four register files stand in a column at the east edge beside
the Interlaken pins, and the ring context and descriptor cache macros sit in
the north-west corner next to the doorbell pins. Standard cells fill the rest,
with the completion and request paths between the west pins and the field.
``flow/floorplan.tcl`` builds all of it from ``flow/settings/floorplan.tcl``,
finding every macro by its instance name.

Outline
-------

The core area is the placed area divided by the utilization. The placed area
is the synthesized standard-cell area plus three allowances for cells that
synthesis does not make, plus the macros.

.. list-table:: Placed area of the RTL of 22e9a61 (CHANNELS = 48)
   :header-rows: 1

   * - Part
     - Rule
     - um2
   * - Standard cells
     - ``1_synth.v``, 77,745 cells of which 16,488 flip-flops
     - 10,582
   * - Scan
     - each of the 16,472 scan flip-flops grows from DFFHQNx1 (0.2916 um2) to SDFHx1 (0.3645 um2)
     - 1,201
   * - Hold buffers
     - five BUFx2 (0.0729 um2) on each of the 2,164 macro data inputs
     - 789
   * - Clock tree
     - one BUFx12f (0.2624 um2) for every ten sinks
     - 433
   * - Macros
     - 18 fakeram_256x64, one fakeram7_64x256, four fakeregfile_64x64
     - 15,133
   * - Total
     -
     - 28,137

At 52% this gives 54,110 um2, a core of 284.904 x 190.080 um (widths in whole
groups of four sites, heights in row pairs) and a die of 289.224 x 194.400 um
(56,225 um2), 2.16 um larger on every side. The figures move with the RTL,
and the script recomputes them at each run and writes them to
``reports/floorplan.txt`` in the build folder (``sized_core_um``). The outline
itself was fixed at the RTL freeze of release 1.1, with a core of 285.336 x
190.080 um and a die of 289.656 x 194.400 um (56,309 um2), which the
specification's outline limit of 56,310 um2 holds, and every later netlist is
placed in it (``frozen_core_um`` in the settings, ``core_um`` in the report).
Revision 2's netlist sizes to a core of 285.768 x 190.620 um, 52.2% of the
frozen core. Its pins, macro positions and power grid equal those of release
1.1 at the power-grid stage (the pin table of both ``3_pdn.odb`` byte for
byte, every macro's location and orientation and every special wire). Hold repair after the clock
tree added 11,888 buffers (about 870 um2 of BUFx2), more than the allowance,
because the scan paths between flip-flops of different clock gates needed
them too; utilization after the tree was 53.2%.

Reorder field
-------------

The field holds the sixteen reorder banks as four quarter clusters, s0 to s3
from west to east. Each cluster is a 2 x 2 group: banks 0 and 1 above, banks 2
and 3 below. Every fakeram_256x64 has its pins on its left edge on M4, so the
even bank of each pair is mirrored (MY) and both macros of a pair face one
shared vertical channel. The channel holds the quarter's 4:1 bank mux, its
data registers, its two write-data paths and the hold buffers of the four
macros' inputs, and it opens to the north, where the write queue and the
segmenter sit.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
     - Reason
   * - Bank
     - 16.72 x 42.00 um
     - fakeram_256x64 LEF
   * - Channel
     - 12 um
     - 2 um keep-out on each side leaves 8 um of rows over 88 um; about 250 um2 of cells for each quarter fills them to a third, which leaves room for the 4 x 139 macro pins to route out north
   * - Gap between quarters
     - 4 um
     - macro backs face each other; the keep-outs cut all rows there
   * - Gap between rows of banks
     - 4 um
     - the same
   * - Quarter
     - 2 x 16.72 + 12 = 45.44 um
     -
   * - Field
     - 4 x 45.44 + 3 x 4 = 193.76 x 88.00 um
     -

The field starts on the south core edge, so no rows lie beneath it, and is
centred in the width that the FIFO column leaves.

Output FIFO and north-west macros
---------------------------------

The four fakeregfile_64x64 (8.36 x 28.00 um) stand in one column, 4 um apart
and 124 um tall in all, centred on the east edge and 6 um inside it. They face
west (R0), towards the segmenter and the Interlaken output register. The 6 um
strip keeps the M4 pins of the east edge clear of the macros' M4 blockage.

The ring context (fakeram7_64x256, 33.25 x 46.80 um) sits in the north-west
corner mirrored, so its pins face east into a 10 um channel that it shares
with the low descriptor cache macro (R0). The high half is mirrored 4 um
further east, back to back with the low half, with its pins towards the ring
and prefetch logic. The cluster is 80.69 um wide. Every macro keeps a 2 um
keep-out, which is also the cut of the rows around it.

Macro y positions are rounded down to the M4 pitch (0.048 um), so that each
macro's pins lie on M4 tracks. The script stops if a macro leaves the core,
lies off the manufacturing grid or overlaps another.

Pins
----

West and east pins are on M4 and M6, north and south pins on M5 and M7.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span
   * - West
     - ``rc_valid``, ``rc_last``, ``rc_ready``, ``rq_valid``, ``rq_last``, ``rq_ready`` in the first 10 um; ``rc_data`` above them, then ``rq_data``
     - 518
     - 2 um above the south edge to 2 um below the ring context
   * - East
     - ``clk_ilk``, ``rst_ilk_n`` at the south end; ``ilk_*`` stream; ``ilk_xon`` in the north third
     - 342
     - the whole edge
   * - North
     - ``db_*`` next to the north-west macros, then ``clk_cfg``, ``rst_cfg_n``, ``reg_*``
     - 115
     - from the macros' east end to the north-east corner
   * - South
     - ``clk_core``, ``rst_core_n`` in the first 10 um; ``scan_*`` west of the field
     - 24
     - the south-west corner up to the field

The handshake pins of both PCIe streams sit next to the south-west corner,
where ``rst_core_n`` and ``clk_core`` enter. Each of ``rc_ready`` and
``rq_valid`` is a flip-flop through one AND gate whose other input comes
from a reset synchronizer of that port alone, so the reset pin itself
reaches only synchronizers.

The densest edge is the west one: 518 pins in about 138 um, one pin each
0.27 um. M4 (0.048 um pitch) and M6 (0.064 um) offer about 5,000 tracks there,
so pins use about a tenth of them and keep two free tracks between
neighbours.

Rows and tracks
---------------

Rows are the kit's asap7sc7p5t site (0.054 x 0.270 um) over the whole core,
cut around each macro by its keep-out. Tracks are the kit's own. Tap cells
(TAPCELL_ASAP7_75t_R) stand at both ends of every row and every 25 um along
it, so no cell is more than 12.5 um from a tap.

Power grid
----------

``flow/pdn.tcl`` builds one core grid for VDD and VSS from
``flow/settings/pdn.tcl``, with the block's supply pins on M9. Every strap
layer holds a VDD and VSS pair once per pitch. M8 and M9 lie above the top
signal layer (M7), so their straps take no routing tracks.

.. list-table:: Core grid
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - 0.018
     - 0.54 (row pair)
   * - M5
     - 0.12
     - 5.4
   * - M6
     - 0.288
     - 5.4
   * - M7
     - 0.544 (nine signal tracks)
     - 10.88
   * - M8
     - 1.6
     - 10.8
   * - M9
     - 1.6
     - 21.6, plus one pair over the output FIFO column

The core's M5 straps are placed so that the M3 pad of each M2 to M5 via
stack is centred on an M3 track and keeps the minimum spacing to the tracks
on either side. Off that grid, the pad stood 0.015 um from the next track,
and the router left spacing violations there near the west edge.

Each macro has M5 straps (0.12 um at 2.7 um) across its M4 supply rails,
joined to the M6 straps of the core grid. Vias above M6 use cut pitches of
0.078 um (V6, V7) and 0.114 um (V8), because pdngen's default via arrays break
the cut spacing rules there.

The M9 mesh starts with VSS at its offset, so the last VDD strap can end up
to a pitch short of the east edge. On the present outline it ends 19 um
short, west of the output FIFO column. Sign-off of r16 read a static drop of
2.90% (20.3 mV) there, at u_out_fifo_w2, over the 2.5% limit. The column
draws its current through one VDD M7 strap, which M8 tapped only every
21.6 um. The grid therefore adds an M9 pair centred on the column and halves
the M8 pitch to 10.8 um. Neither change takes a signal track.
