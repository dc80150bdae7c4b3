Rawson-DMA specification
========================

Rawson-DMA moves transmit packets from host memory to one 200G Interlaken
port. Software posts 16-byte descriptors on a ring per channel and rings a
doorbell. The block prefetches descriptors, reads packet data with PCIe
memory reads, puts the completions back in order in a 32 KB reorder buffer,
and sends each channel's data as bursts of at most 256 bytes on a 256-bit
stream, as the Interlaken flow-control calendar allows. The ports and
registers are in :doc:`interface`, the unit boundaries in :doc:`units`.

Data path
---------

Reads
~~~~~

A data read never crosses a 512-byte boundary of host address, so none
crosses 4 KB. A packet is read as a first read up to the next 512-byte
boundary, then 512-byte reads, then a last one. Tags 0 to 63 are data reads
and equal the slot number. Tags 64 to 127 are descriptor reads, tag 64 plus
the channel.

Slots and lines
~~~~~~~~~~~~~~~

Slot ``s`` holds the 512-byte host block of its read at the block's own
offsets, so byte ``b`` of the block is in line ``b[8:5]`` at byte ``b[4:0]``.
Line ``L = 16 s + line`` is in bank ``L[1:0]``, word ``L[9:2]``. Bank ``k`` is
the four macros ``u_reorder_s0_bk`` to ``u_reorder_s3_bk``, each holding one
64-bit quarter of the line. Completions are split only at 64-byte boundaries,
so every line is written by exactly one completion and no line is ever
read, modified and written.

Write path
~~~~~~~~~~

The write aligner rotates each completion's payload by whole DWs to its
offset in the line and keeps one residue line. A beat can complete two lines
(the first beat carries five DWs after the header), so the aligner hands the
write queue a group of one or two consecutive lines of one slot, which lie
in different banks. The queue writes one group a cycle, both lines in the
same cycle. When the segmenter's read and the head group want a common bank,
the write waits, unless the queue is full, in which case the read waits.
``rc_ready`` is low only in reset.

Completion latency
~~~~~~~~~~~~~~~~~~

From the cycle a beat is accepted to the first cycle in which a read of its
line can be presented is at most 6 cycles without a bank conflict. The
pipeline has five stages, so a line whose bytes all arrive in one beat is
readable after 5 cycles, and a line whose bytes span two beats 6 cycles after
the first of them.

.. list-table::
   :header-rows: 1

   * - Cycle after the beat is accepted
     - Stage
   * - 1
     - Input register and tag lookup
   * - 2
     - Checks and tag table update; a completion right behind a one-beat completion of the same tag gets that update bypassed in
   * - 3
     - Alignment, written straight into the write queue
   * - 4
     - SRAM write of the head group, both lines in one cycle
   * - 5
     - Fill event to the scheduler; the burst-ready update follows in the scheduler's own pipeline

The write queue is a ring of six aligned beats that holds five. A group's
lower line takes the positions below the rotation from the beat before it,
and a header beat that ends no line leaves with the next beat. ``rd_block``
is high exactly in the cycles that begin with the ring full, and the segmenter holds its burst in
place while it is high, so no queue depth can overflow. The fill raise of a
bad completion enters the write queue behind the earlier groups of its slot,
as an entry that writes nothing, so a slot's fill never moves back.

A line's bytes are counted only in the cycle after its SRAM write, so the
segmenter never reads a line before it is written.

Reorder read
~~~~~~~~~~~~

The SRAM's own input register is the address register. Read data crosses the
4:1 bank mux of its quarter and is captured in that quarter's data register
at the next edge. The bank select is registered with the address. There are
two read ports into each quarter's data registers (``rd_data0`` and
``rd_data1``), so a burst's first beat can read two lines in one cycle.

Bursts
~~~~~~

Every burst that does not end its packet carries exactly 256 bytes; the last
carries the rest. A packet whose buffer starts ``r = address mod 32`` bytes
into a line is rotated by ``r`` in every burst. A burst of ``b`` bytes that
starts at line offset ``r`` spans ``ceil((r + b) / 32)`` lines. Its first beat
reads its first two lines in one cycle (only one if the burst lies in one
line), each later beat reads one more line, and a last beat whose bytes all
lie in the residue line reads nothing new. A burst of ``n`` beats therefore
takes exactly ``n`` read cycles, and the segmenter sustains one beat a
cycle for every mix of packet sizes and offsets. The line shared by two
bursts is read twice. A burst's lines can lie in two slots.

A full burst is 256 bytes of one packet, or a packet's whole last burst, all
of whose bytes have arrived. The throughput target counts the ``clk_ilk``
cycles in which an XON channel holds one.

Scheduler
~~~~~~~~~

Each channel has a burst-ready bit for its next ungranted burst, updated by
one pipeline from the completion side's fill events and the scheduler's
grants. A grant moves the channel's burst pointer at once, so the same
channel can be granted again for the burst after it. When a fill event and a
grant touch one channel in one cycle, the ready bit is computed from both,
so neither is lost. A burst's ready bit covers every slot the burst touches,
and a fill event for either slot of a spanning burst updates it, because the
two reads can complete in either order. The round robin grants among
channels that are ready and XON into a queue of two granted bursts. A burst
is started only when the FIFO has room for all its beats, so it never stalls
on the FIFO.

Slots, credits and the reserve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A channel's read is *needed* when the channel's next ungranted burst is not
yet fully requested; otherwise it is a read-ahead.

.. list-table::
   :header-rows: 1

   * - Read
     - Issued when
   * - Read-ahead
     - The channel holds fewer slots than its credit, and at least two slots are free.
   * - Needed
     - At least two slots are free, whatever the credit; or exactly one slot is free, this read completes the request of the channel's next burst, that burst already has bytes in a slot the channel holds, and the channel's synchronized XON is high. A slot taken in this last way is the *reserve* slot.

A channel that holds the reserve slot takes no new descriptor and issues no
further read until the burst that needed it is granted, which ends the
reservation. If the channel's XON
is low once the reserve slot's read has ended, and the burst has not been
granted, the slot's data is discarded, the slot is freed, and the channel's
read pointer goes back to the start of that block, which is read again
later.

A burst needs at most two blocks, since it is at most 256 bytes. A
packet's first read never takes the reserve: if it did, 64 channels of
1,500-byte packets at block offset 0x040 would fill every slot with first
reads whose bursts all run into a second block.

A channel whose XON is low keeps the slots it holds, other than the reserve
slot. XOFF channels that hold all slots but one therefore stall an XON
channel whose next burst needs two new slots until one of them is XON again.
An XON channel whose next burst needs at most one more slot proceeds once the
reserve slot is free. A dropped reserve slot takes its bad mark with it, so a
packet is bad only if a block whose data is sent was read with an error. Without the
reserve, channels that each hold one slot whose next burst runs into the
next block wait on each other for ever; without the XON condition, one XOFF
channel holding the reserve stops every other channel.

Each channel keeps its slots in issue order as a linked list, and the
segmenter follows that order. A slot is freed only when the last byte that
was requested into it has been read for a burst, not on the first read of
its last line, because the next burst can start in that same line. The ring
head advances when a packet's last beat has been written to the output
FIFO, and is written to host memory by a 4-byte memory write. At most one
write-back waits per channel; a newer head value replaces the waiting one.

Errors
~~~~~~

A completion with a status other than successful, a length past its request,
an address that does not continue its request, or an unexpected tag is
counted and latched in ``STATUS``. A completion for an allocated slot that
fails a check marks the slot bad. A bad completion ends its request: the
slot's fill is raised to the request's end without a write, so the packet is
still sent at its length, with ``ilk_err`` on its last beat, and the slot is
freed. A failed descriptor read frees its fetch and stops the channel with a
latched error. Nothing is ever written outside the slot that the tag names.

Clocks and resets
-----------------

The three clocks are asynchronous to each other. The crossings are the
output FIFO (Gray pointers and qualified data), ``ilk_xon`` (one two-flop
synchronizer per bit), the register handshake (four-phase, data held
stable) and each domain's view of another domain's reset, which passes a
two-flop synchronizer for assertion and release alike. Every crossing is
bounded by ``set_max_delay -ignore_clock_latency`` of 0.8 ns with
``set_false_path -hold``.

Each reset's own domain sees it through a reset synchronizer with
asynchronous assertion. Every other flip-flop is a scan flip-flop with a
synchronous reset. Ready and valid outputs are also forced low by the raw
reset. A reset of one domain alone does what :doc:`interface` gives.

After a core reset the Interlaken side closes every packet that it has open:
it keeps one open-packet bit per channel in clk_ilk and sends one beat with
``ilk_eop`` and ``ilk_err`` for each channel whose bit is set, before any new
burst.

Test
----

There are ten scan chains: 0 to 7 on clk_core, 8 on clk_ilk and 9 on clk_cfg,
so no chain crosses a clock. Clock gates are ICG cells behind
``rdma_clock_gate``, with the test enable on ``scan_en``. The domain's reset
is ORed into every gate's enable, so a synchronous reset reaches the
flip-flops behind it.
