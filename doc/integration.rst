Integration
===========

Rawson-DMA is delivered as one flat hard macro, ``rawson_dma``, of 289.656 x
194.400 um. The SmartNIC places one instance for each of its two PCIe links.
Each instance has its own clock, reset, supply and scan pins. The ports and registers are
specified in :doc:`interface`, and the pins' sides and layers follow
:doc:`floorplan`. This chapter gives what the chip must provide at the
block's boundary and what each hand-off view contains.

The views come from run r32, a full pass of the flow of 375a50f and the
closing run of release 1.1, whose view step wrote them from its own final
database. That database passes sign-off (see Caveats). Its LEF, pin table
and scan chain list equal those of r28, the run of release 1.0, byte for
byte. Figures name the run that made them.

Clocks
------

The three clocks are asynchronous to each other, and each reaches the block
through one pin. The block contains its own clock trees, so each clock pin
is a sink of the chip's tree with the insertion delay of the block behind
it. The Liberty views give that insertion as the clock pin's
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. The chip balances
its registers that talk to the block against the block's mean register
arrival, since every port budget counts from it.

.. list-table:: Clock pins (run r32, clock pins undriven)
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Insertion, SS / FF, min to max
     - Mean register arrival, SS / FF
   * - ``clk_core``
     - 1.000 ns
     - south edge, M5, x = 9.900 um, next to the south-west corner
     - 228.6 to 299.6 / 157.7 to 210.1 ps
     - 264.1 / 182.0 ps
   * - ``clk_ilk``
     - 1.2412 ns
     - east edge, M4, y = 9.900 um, at the south end
     - 103.4 to 144.7 / 73.8 to 104.6 ps
     - 124.1 / 89.5 ps
   * - ``clk_cfg``
     - 10.0 ns
     - north edge, M7, x = 157.456 um
     - 60.0 to 74.3 / 41.3 to 50.7 ps
     - 67.1 / 46.0 ps

The insertion is that of a rising edge in the Liberty views, without
derates. The mean arrival is the average over every register of the domain
with the constraints' derates, as the constraints measure it. Sign-off of
r32 read 289.0, 159.2 and 93.9 ps at SS, because it drives each clock pin
through a BUFx4.

Port budgets
------------

Every budget counts from the clock's mean arrival at the block's registers.
The chip owns the external share: an input must arrive no later than the
external share after the clock edge at that mean arrival, and must not
change before it. An output is valid at the pin no later than the period
less its external share, and the chip may take at most the external share
from the pin to its capturing register. Every input is timed as driven by a
BUFx4_ASAP7_75t_R, and every output with a load of 5 fF, so a longer wire
or a weaker driver at the chip level comes out of the external share.

.. list-table:: External share of each budget, functional mode (``constraints/func.sdc``)
   :header-rows: 1

   * - Ports
     - Clock
     - External share, max / min
   * - ``rc_data``, ``rc_last``, ``rc_valid`` in, ``rc_ready`` out
     - ``clk_core``
     - 550 / 0 ps
   * - ``rq_data``, ``rq_last``, ``rq_valid`` out, ``rq_ready`` in
     - ``clk_core``
     - 600 / 0 ps
   * - ``db_data``, ``db_valid`` in, ``db_ready`` out
     - ``clk_core``
     - 450 / 0 ps
   * - ``ilk_data``, ``ilk_channel``, ``ilk_sop``, ``ilk_eop``, ``ilk_err``, ``ilk_bytes``, ``ilk_valid`` out, ``ilk_ready``, ``ilk_xon`` in
     - ``clk_ilk``
     - 621.2 / 0 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out
     - ``clk_cfg``
     - 6.0 / 0 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_core``
     - 500 / 0 ps
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_ilk``
     - 620 / 0 ps
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``clk_cfg``
     - 5.0 / 0 ns
   * - ``rst_core_n``, ``rst_ilk_n``, ``rst_cfg_n``
     - own domain
     - 100 / 0 ps, and at most 0.8 ns from the pin to any register
   * - ``scan_en``
     - static
     - none: 0 in functional mode and 1 in shift mode, changed only while the clocks are stopped

In shift mode (``constraints/shift.sdc``) every clock runs at 10 ns and
every port of a domain has an external share of 4.0 ns, with 0 as the
minimum. The clock uncertainty of the block's own timing is 30 ps for setup
at ``clk_core``, 37.2 ps at ``clk_ilk``, 300 ps at ``clk_cfg`` and in shift
mode, and 8 ps for hold. Sign-off derates every cell and net by 5%, early
and late, and the SRAMs by 10%, since their views are typical only.

Inputs that cross into another domain are bounded inside the block and need
nothing more from the chip. ``ilk_xon`` is sampled on ``clk_ilk`` and
synchronized into ``clk_core``, and the register port carries a four-phase
handshake into ``clk_core``.

Resets
------

Each reset pin is active low and asserts asynchronously. Its release is
synchronized in its own domain by ``rdma_reset_sync``, two flip-flops, and
each ready, valid and acknowledge output is forced low by a synchronizer of
its own from the moment of assertion, so no port completes a transfer while
the logic behind it is in reset. A reset of one domain alone leaves the
other domains running.

.. list-table:: A reset of one domain alone (from the RTL and :doc:`interface`, Resets of one domain alone)
   :header-rows: 1

   * - Reset
     - While asserted
     - First access after release
   * - ``rst_core_n``
     - ``rc_ready``, ``db_ready`` and ``rq_valid`` low. All core state is cleared and outstanding reads are forgotten. The output FIFO is flushed, and the Interlaken side closes every open packet with one beat that carries ``ilk_eop`` and ``ilk_err``.
     - ``rc_ready`` and ``db_ready`` rise after the fourth ``clk_core`` edge, so the first completion beat or doorbell is taken on the fifth. ``rq_valid`` stays low at least until then. Every channel must be configured again, because its ring context is in SRAM, and completions for tags issued before the reset are dropped as unexpected.
   * - ``rst_ilk_n``
     - ``ilk_valid`` low. The output FIFO is flushed.
     - ``ilk_ready`` and ``ilk_xon`` may be driven from the first edge. ``ilk_valid`` stays low until the FIFO's read side has seen the core side clear its pointer and waited 4 more ``clk_ilk`` cycles. Every packet of which some beats, but not the last, had entered the output FIFO is dropped in ``clk_core`` (``STATUS.DROPPED``), and every channel starts again with ``ilk_sop``.
   * - ``rst_cfg_n``
     - ``reg_ack`` low. Only the register port is reset.
     - From the third ``clk_cfg`` edge after the release on, the first edge at which ``reg_req`` is high starts an access, once the core has lowered the acknowledge of an access that was in flight. That access completes in ``clk_core`` without an acknowledge.

The reset pins need no synchronizer in the chip, since the block
synchronizes each release. Assertion reaches the handshake outputs through
the synchronizers' asynchronous clear and one gate, so those outputs fall
at once, in no relation to a clock edge. The constraints give each reset
pin 100 ps of external delay on its own clock so that this path stays
timed. ``rst_core_n`` is applied together with the PCIe controller's
requester reset, which drops the completions of the reads that the block
forgets.

PCIe controller
---------------

The request stream carries the block's requests with a 4-DW header and a
64-bit address, whatever the address. The controller forms each TLP from it.
It inserts its own requester ID, and for an address below 4 GB it sends the
3-DW header that the PCI Express Base Specification requires. The block
makes no request that crosses a 4 KB boundary, so the controller splits
none. Completions reach the block with their 3-DW header in DWs 0 to 2 of
the first beat, in the order and with the boundaries that :doc:`interface`
gives.

Test
----

The block has full scan with ten chains, held within one clock each, and
clock gating under ``scan_en``. The RTL has no scan logic, the chains are
stitched in the layout, and ``scan_out`` is 0 in functional mode, since each
chain's end passes an AND gate with ``scan_en``.

.. list-table:: Scan chains (r32 final database, the same list as r28's)
   :header-rows: 1

   * - Chains
     - Clock
     - Scan flip-flops per chain
   * - 0 to 6
     - ``clk_core``
     - 1,971
   * - 7
     - ``clk_core``
     - 1,970
   * - 8
     - ``clk_ilk``
     - 694
   * - 9
     - ``clk_cfg``
     - 82

The ``scan_in`` and ``scan_out`` pins are on the south edge, between x =
12.0 and 38.7 um. The chains are stitched again by clock net after the
clock tree is built, so their first and last flip-flops lie inside the die,
in r28 from 29 to 191 um north of the south edge, and buffered wires join
them to the pins. The 16 reset synchronizer flip-flops are not on a chain.

.. list-table:: Test modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
     - Constraints
   * - functional
     - 0
     - 0
     - 1.0, 1.2412 and 10 ns
     - ``constraints/func.sdc``
   * - shift
     - 1
     - 1
     - 10 ns each
     - ``constraints/shift.sdc``
   * - capture
     - 0
     - 1
     - the tester's
     - none

``scan_mode`` makes each reset pin drive its domain's reset directly,
bypassing the synchronizers, so that the tester controls the resets. Shift
mode holds the reset pins high. Capture (``scan_en`` at 0, ``scan_mode`` at
1) has no constraints of its own and was not timed. Its paths between
registers are those of the functional mode, but the paths from the reset
pins through the bypass are timed in neither mode, so the reset pins must
be held steady around each capture edge.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal (0.63 V
at SS, 0.77 V at FF). The supply pins are the M9 straps, running north to
south, and the LEF adds the M8 straps, running east to west, as shapes of
the same pins. The chip grid connects to either.

.. list-table:: Supply straps (r32 LEF view, equal to r28's)
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Straps
   * - M9
     - vertical
     - 1.6 um
     - 21.6 um, with one more pair over the output FIFO column at the east edge
     - 14 ``VDD``, 15 ``VSS``
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um
     - 18 ``VDD``, 18 ``VSS``

.. list-table:: Power and static IR drop (r32 sign-off)
   :header-rows: 1

   * - Figure
     - Value
   * - Power on the bench's workload at TT (estimate)
     - 193.0 mW (macros 159.9, clock 13.5, leakage 3.2)
   * - Static drop inside the block, ``VDD`` / ``VSS`` (estimate)
     - 1.51% (10.6 mV) / 1.49% (10.5 mV)
   * - Limit for block and chip grid together
     - 2.5% of 0.7 V (17.5 mV)
   * - Left for the chip grid up to the block's M9 straps, ``VDD`` / ``VSS``
     - 0.99% (6.9 mV) / 1.01% (7.0 mV)

The SRAMs' power comes in part from their typical-only views, so the power
and the drop that follows from it are estimates. The block's drop was
computed with every M9 strap held at the ideal supply, so the chip grid's
own drop up to those straps adds to it. The worst points are the output
FIFO macros at the east edge (``u_out_fifo_w2`` for ``VDD``,
``u_out_fifo_w3`` for ``VSS``), where the chip grid's drop counts most.

Routing and placement
---------------------

M1 to M7 are blocked over the whole block, and every signal pin is on the
die edge: M4 and M6 on the west and east edges, M5 and M7 on the north and
south edges. M8 and M9 hold only the block's supply straps, so the chip may
run its own straps of the same net over them, or between them on M9 and M8
at a spacing the layers' rules allow. No chip signal crosses the block.

The block needs no halo for its own sake, since its rows end 2.16 um inside
the die edge on every side. A halo for the chip's cells follows from the
routing that reaches the pins. The west edge is the densest, with 518 pins
in 91.6 um on M4 and M6 (r32 pin table, equal to r28's), so the chip should keep a channel of free routing
tracks along it.

Views
-----

``make views`` writes every view into ``build/rawson_dma/views/`` from a
copy of the final database, and checks at the end that the copy equals
``final.odb``. ``SHA256SUMS`` in the folder lists the checksum of each view.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Contents
   * - ``rawson_dma.odb``
     - The final routed database, with fillers
   * - ``rawson_dma.gds``
     - The layout streamed from the same database, with fillers and the kit's cell layouts
   * - ``rawson_dma.def``
     - The DEF from which the GDS was streamed
   * - ``rawson_dma.lef``
     - Abstract: signal pins, supply pins on M8 and M9, blockages on M1 to M7 and the threshold voltage layers over the die
   * - ``rawson_dma_SS.lib``, ``rawson_dma_FF.lib``
     - Timing abstracts, each written in a session of its own corner
   * - ``rawson_dma.v``, ``rawson_dma.pg.v``
     - Netlist without and with supply connections
   * - ``rawson_dma.spef``
     - Parasitics extracted from the final database
   * - ``rawson_dma_func.sdc``, ``rawson_dma_shift.sdc``
     - Each mode's constraints as read on the final database, with the mean-arrival reference pins resolved
   * - ``rawson_dma_pins.csv``
     - Every pin shape with direction, clock, side, layer and position, written by ``scripts/pin_table.tcl``. The clock is that of the port's delay in functional mode, and none for the supplies, ``scan_mode``, the unread inputs and the constant outputs
   * - ``remove_fakeram_256x128.tcl``
     - Removes the withdrawn fakeram_256x128 views from an installed ASAP7 platform

The Liberty views are written from the functional mode's constraints, with
``scan_en`` released and timed on ``clk_core``, so that they hold the scan
ports' arcs too. An arc's delay does not depend on the clock period. Shift mode, written on its own, would lose
most arcs, since the held ``scan_en`` stops the clock at every clock gate in
OpenSTA. ``scan_mode`` has no arc in either mode. The clock pins have no
driving cell in the constraints from which the views are written, because a
driving cell there is counted into every arc (25 ps on this kit).

Caveats
-------

* r32's database passes sign-off with nothing pending, on small margins:
  setup +3.67 ps at SS inside the scheduler (``u_scheduler.b[15]``,
  launched by ``a[23]``) and hold +1.44 ps at FF (a scan input,
  ``u_scheduler.g_slot[47].last_n[2]/SI``). r28's database, that of
  release 1.0, misses setup by 7.95 ps at SS.
* The Liberty views carry no on-chip variation, since
  ``write_timing_model`` leaves the constraints' derates out. Against flat
  timing with the 5% derates their setup and hold are optimistic by up to
  25 ps at ``clk_core`` inputs at SS (16 ps at FF), 20 ps at ``clk_ilk`` and
  12 ps at ``clk_cfg``, and their clock-to-output delays by up to 19 ps
  (r28; r32's views read the same to within 1 ps). The chip must keep that margin or time the block's ports flat.
  ``scan_en`` reaches all three clocks' registers over its own buffer tree,
  and its setup arcs are up to 56 ps optimistic at SS (30 ps at FF) and its
  hold arcs up to 25 ps, 5% of its 650 to 880 ps paths; without the derates
  they equal flat timing to within 7 ps (r28's and r32's views,
  ``scripts/compare_views.tcl``).
* Each output has one clock-to-output arc, for the latest path. The
  earliest arrival at an output is up to 157 ps sooner at SS (89 ps at FF,
  ``rc_ready``, r28 and r32), so a hold check that starts at a block output reads
  optimistic through the Liberty view. Hold at the chip level must be
  checked flat, with ``rawson_dma.v`` and ``rawson_dma.spef``.
* The SRAM timing views are typical only, so every figure that rests on an
  SRAM is an estimate. No port's worst path passes an SRAM, because every
  port is registered next to its pins, but the block's internal slack does.
* The SRAMs are abstracts with no layout in the kit, so the GDS holds empty
  cells for them, and DRC and LVS of the chip see them only by their LEF.
* The parasitics come from the kit's one set of extraction rules, and
  ``rawson_dma.spef`` serves both corners.
* The SDC views name internal reference pins, so they serve flat timing with
  ``rawson_dma.v`` and ``rawson_dma.spef``, not timing through the Liberty
  views.

The run records Hand-off views of the r28 database and Hand-off views of
the r32 database compare the Liberty views with flat timing port by port.

Installed kit
-------------

The block uses the memory release that withdraws the 256x128 single-port
shape, and no view names it. The chip's own copy of the ASAP7 platform loses
the shape with ``remove_fakeram_256x128.tcl`` from the views folder, run
with Tcl on the platform folder as both target and source. It deletes the
shape's LEF, Liberty and Verilog files, removes every line that names the
shape from the platform's other text files, and writes a list of what it
removed and edited to ``REMOVED`` in the platform folder. It leaves every
other file as it was, and it stops without changing the kit if a GDS or
OASIS file names the shape, since those cannot be edited line by line.

ECO 1 (release 1.2)
-------------------

ECO 1 changes no port. Its views, written by the same scripts from the ECO's
final database (``make eco1-views``, ``build/eco1/views``), have the LEF
abstract and pin table of release 1.1 byte for byte. The Liberty views at SS
and FF and the SPEF are the ECO's own, and the functional SDC's port budgets
name other reference registers, since the script takes the register of
median clock latency (``runs/r37_eco1_signoff.rst``, Hand-off views).

Revision 2 (release 2.0)
------------------------

Revision 2 changes no port, and its outline, pin order and pin shapes, macro
placement and power grid are release 1.1's (:doc:`floorplan`, Outline). The
LEF abstract that the views script writes from the power-grid database
(``3_pdn.odb``) is the same file, byte for byte, for release 1.1 (built from
375a50f) and for revision 2 (r40), as is the pin table of that database.
Release 1.1's routed database was not rebuilt here, so its final LEF was not
compared. The bloated abstract of a routed block covers every occupied
layer over the whole die, and it differs from the power-grid one only in
the layers that routing occupies.
