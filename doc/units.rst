Unit interfaces
===============

The top, ``rawson_dma``, connects three groups of units. The completion
side (``rdma_reorder``) owns the reorder buffer and the tag table. The
request and segment side (``rdma_issuer``, ``rdma_scheduler``,
``rdma_segmenter``) decides what is read from the host and what is sent.
The periphery (``rdma_ring``, ``rdma_prefetch``, ``rdma_regs``,
``rdma_reg_port``, ``rdma_out_fifo``, ``rdma_ilk_out``) holds ring state,
descriptors, registers and the clock crossing to Interlaken. All signals
below are on ``clk_core`` unless stated; ``valid``/``ready`` pairs complete on
an edge where both are high, and ``valid`` without ``ready`` is a one-cycle
event. ``C`` is ``CHANNELS`` and channel numbers are 6 bits wide.

Positions
---------

A reorder line is addressed by ``line[9:0] = {slot[5:0], line_in_slot[3:0]}``.
Line ``L`` is in bank ``L[1:0]`` at word ``L[9:2]``. An offset within a slot
is a byte offset 0 to 512 (10 bits), equal to the host address modulo 512.
A packet offset is a byte offset within the packet, 0 to 16,384 (15 bits).

Completion side: ``rdma_reorder``
---------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``rc_data, rc_last, rc_valid, rc_ready``
     - port
     - The completion stream, registered at the pins inside this unit.
   * - ``alloc_valid``, ``alloc_slot[5:0]``, ``alloc_start[9:0]``, ``alloc_end[9:0]``
     - in
     - From the issuer, in the cycle after its data read is accepted on ``rq``: slot ``alloc_slot`` now expects bytes ``[alloc_start, alloc_end)`` of its block, both multiples of 4. The tag table marks the tag outstanding with next expected offset ``alloc_start``. A completion cannot arrive earlier than that.
   * - ``dalloc_valid``, ``dalloc_channel[5:0]``, ``dalloc_start[6:0]``, ``dalloc_bytes[6:0]``
     - in
     - From the issuer, in the cycle after a descriptor read is accepted: tag ``64 + channel`` now expects ``dalloc_bytes`` (16 to 64) bytes whose first has address bits 6:0 equal to ``dalloc_start``.
   * - ``fill_valid``, ``fill_slot[5:0]``, ``fill_end[9:0]``, ``fill_bad``, ``fill_done``
     - out
     - At most one a cycle. Bytes of the slot below ``fill_end`` are written to the SRAM and may be read from the next cycle on. ``fill_done`` marks the request ended (``fill_end`` is then the request's end); ``fill_bad`` marks the slot's data bad. A line's bytes are counted only in the cycle after its SRAM write.
   * - ``dcpl_valid``, ``dcpl_channel[5:0]``, ``dcpl_data[127:0]``, ``dcpl_last``, ``dcpl_error``
     - out
     - Descriptor completion data, one whole descriptor a cycle at most, in address order. ``dcpl_last`` marks the last descriptor of the read (or, with ``dcpl_error``, a read that ended in error, whose data is not used). The receiver keeps up without back-pressure: at most eight descriptor reads are outstanding and the prefetch unit has eight staging entries.
   * - ``rd_valid``, ``rd_line0[9:0]``, ``rd_two``, ``rd_line1[9:0]``
     - in
     - A read of one line, or of two lines with ``rd_two`` (always in different banks). Presented in cycle ``t``; the SRAM captures the address at the end of ``t``.
   * - ``rd_data0[255:0]``, ``rd_data1[255:0]``
     - out
     - The lines read, from the data registers, valid in cycle ``t + 2`` (one cycle in the SRAM, through the bank mux into the data register at the end of ``t + 1``).
   * - ``rd_block``
     - out
     - Registered. When high, the segmenter must not present a read in this cycle: the write queue is full and takes the banks.
   * - ``free_valid``, ``free_slot[5:0]``
     - in
     - The slot is released. Its request has ended.
   * - ``evt_cpl_status``, ``evt_unexpected``, ``evt_malformed``, ``evt_poisoned``
     - out
     - One-cycle events for ``STATUS`` and ``CPL_ERRORS``.

The write queue holds groups of one or two lines of one slot. The head group
is written in a cycle when none of its banks is read, or when the queue is
full, in which case ``rd_block`` was high in that cycle. A group's lines are
written, and counted, in the same cycle.

Request and segment side
------------------------

``rdma_issuer``
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``rq_data, rq_last, rq_valid, rq_ready``
     - port
     - The request stream, registered at the pins inside this unit.
   * - ``desc_avail[C-1:0]``
     - in
     - From the prefetch unit: the channel's head descriptor (its next packet) is in the descriptor cache. Falls in the cycle after a ``desc_pop`` of the channel if no further descriptor is cached.
   * - ``desc_read_valid``, ``desc_read_channel[5:0]``, ``desc_read_ready``
     - out/in
     - A read of the channel's head descriptor from the cache. The prefetch unit's own cache writes come first, so ``desc_read_ready`` can be low.
   * - ``desc_data_valid``, ``desc_data_channel[5:0]``, ``desc_addr[63:0]``, ``desc_length[14:0]``
     - in
     - The descriptor read, exactly two cycles after the cycle in which ``desc_read`` was accepted, from registers.
   * - ``desc_pop_valid``, ``desc_pop_channel[5:0]``
     - out
     - The issuer has finished the channel's head descriptor: every read of the packet has been issued and none of its slots can still be given back as a reserve. The next cached descriptor, if any, becomes the head. The issuer keeps no copy of a descriptor's address; it reads the head descriptor again for each data read.
   * - ``dreq_valid``, ``dreq_channel[5:0]``, ``dreq_addr[63:0]``, ``dreq_count[2:0]``, ``dreq_ready``
     - in/out
     - A descriptor read of ``dreq_count`` (1 to 4) descriptors, from the prefetch unit.
   * - ``wb_valid``, ``wb_channel[5:0]``, ``wb_addr[63:0]``, ``wb_head[15:0]``, ``wb_ready``
     - in/out
     - A head write-back, from the ring unit.
   * - ``alloc_*``, ``dalloc_*``
     - out
     - To the completion side, as above.
   * - ``slot_issue_valid``, ``slot_issue_channel``, ``slot_issue_slot``, ``slot_issue_offset[8:0]``, ``slot_issue_end[9:0]``, ``slot_issue_eop``, ``slot_issue_reserve``
     - out
     - To the scheduler, in the cycle after the issuer commits the read: the slot joins the tail of the channel's list. ``offset`` is the packet's first-byte offset within its 512-byte block (the same on every slot of the packet), ``end`` the offset after the last packet byte in the slot, ``eop`` marks the packet's last slot and ``reserve`` a read that took the reserve slot.
   * - ``slot_free_valid``, ``slot_free_slot``, ``slot_free_channel``
     - in
     - From the scheduler/segmenter: the slot returns to the pool.
   * - ``need[C-1:0]``, ``xon_core[C-1:0]``
     - in
     - ``need[c]``: channel ``c``'s next ungranted burst is not fully requested. ``xon_core``: the synchronized flow-control vector.
   * - ``reserve_drop_valid``, ``reserve_drop_channel``
     - in
     - From the scheduler: the channel's reserve slot was given back; its read pointer goes back to that block.
   * - ``credit[7C-1:0]``, ``enable``, ``chan_enable[C-1:0]``
     - in
     - From the registers.

``rdma_scheduler`` and ``rdma_segmenter``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler keeps each channel's slot list in issue order, the fill level of
each slot (from ``fill_*``), and each channel's burst pointer and burst-ready
bit. It grants among channels that are ready and XON, in round robin, into a
queue of two granted bursts. The segmenter reads the granted bursts' lines
through ``rd_*``, rotates them into beats, and writes beats to the output
FIFO. It releases a slot once the last byte requested into it has been read
for a burst (``slot_free_valid`` and ``free_valid``), and reports each packet
whose last beat it has written (``pkt_done_valid``, ``pkt_done_channel``).

.. list-table:: Segmenter to output FIFO
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``ofifo_valid``, ``ofifo_data[255:0]``, ``ofifo_channel[5:0]``, ``ofifo_sop``, ``ofifo_eop``, ``ofifo_err``, ``ofifo_bytes[8:0]``
     - out
     - One beat into the FIFO; never refused, since a burst starts only when ``ofifo_space`` covers all its beats.
   * - ``ofifo_space[6:0]``
     - in
     - Free entries of the FIFO as seen in clk_core (may be lower than the truth, never higher).
   * - ``ofifo_flush``
     - in
     - The Interlaken side is in reset: the segmenter drops every packet that has a beat in the FIFO and is not finished, and writes nothing to the FIFO while it is high.

Periphery
---------

``rdma_ring`` takes doorbells (``db_*``, registered at the pins) and register
accesses to ring context entries, and serves the prefetch unit's fetch
updates and the scheduler's head advances, each as a read-modify-write of one
entry of ``u_ring_ctx``, one every two cycles. It issues ``wb_*``.
``rdma_prefetch`` keeps up to four descriptors per channel in
``u_desc_cache_lo/hi``, issues ``dreq_*``, takes ``dcpl_*`` into an eight-entry
staging FIFO, and serves the issuer's ``desc_read`` and ``desc_pop``. A
descriptor read counts as outstanding until its ``dcpl_last``. ``rdma_regs`` holds the global registers
and the per-channel ``CONFIG`` mirror (enable, credit) in flip-flops.
``rdma_reg_port`` is the clk_cfg side of the register handshake.
``rdma_out_fifo`` is the 64-entry asynchronous FIFO (``u_out_fifo_w0..3``,
sideband in flip-flops, Gray pointers), and ``rdma_ilk_out`` drives
``ilk_*`` from its output register, re-reading the FIFO's head entry until it is taken, keeps one open-packet bit per
channel in clk_ilk, and synchronizes ``ilk_xon``.
