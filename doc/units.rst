Unit interfaces
===============

The top, ``rawson_dma``, connects three groups of units. The completion
side (``rdma_reorder``) owns the reorder buffer and the tag table. The
request and segment side (``rdma_issuer``, ``rdma_scheduler``,
``rdma_segmenter``) decides what is read from the host and what is sent.
The periphery (``rdma_ring``, ``rdma_prefetch``, ``rdma_regs``,
``rdma_reg_port``, ``rdma_out_fifo``, ``rdma_ilk_out``) holds ring state,
descriptors, registers and the clock crossing to Interlaken. Every unit
takes its domain's ``clk`` and ``reset`` and ``scan_en``. All signals below
are on ``clk_core`` unless stated. A ``valid``/``ready`` pair completes on an
edge where both are high, and a ``valid`` without ``ready`` is a one-cycle
event. ``C`` is ``CHANNELS`` and channel numbers are 6 bits wide.

Positions
---------

A reorder line is addressed by ``line[9:0] = {slot[5:0], line_in_slot[3:0]}``.
Line ``L`` is in bank ``L[1:0]`` at word ``L[9:2]``. An offset within a slot
is a byte offset 0 to 512 (10 bits), equal to the host address modulo 512.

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
     - To the scheduler, at most one a cycle. Bytes of the slot below ``fill_end`` are written to the SRAM and may be read from the next cycle on. ``fill_done`` marks the request ended (``fill_end`` is then the request's end), ``fill_bad`` the slot's data bad. A line's bytes are counted only in the cycle after its SRAM write.
   * - ``dcpl_valid``, ``dcpl_channel[5:0]``, ``dcpl_data[127:0]``, ``dcpl_last``, ``dcpl_error``
     - out
     - To the prefetch unit: descriptor completion data, one whole descriptor a cycle at most, in address order, from a 16-entry queue. Bits 127:80 (descriptor bytes 10 to 15) are 0. ``dcpl_last`` marks the last descriptor of the read, or with ``dcpl_error`` a read that ended in error, whose data is not used. The receiver takes every descriptor, without back-pressure.
   * - ``rd_valid``, ``rd_line0[9:0]``, ``rd_two``, ``rd_line1[9:0]``
     - in
     - From the segmenter: a read of one line, or of two lines with ``rd_two`` (always in different banks), presented in cycle ``t``. The SRAM captures the address at the end of ``t``.
   * - ``rd_data0[255:0]``, ``rd_data1[255:0]``
     - out
     - The lines read, from the data registers, valid in cycle ``t + 2``.
   * - ``rd_block[3:0]``
     - out
     - Registered. In a cycle that begins with five beats in the write ring, the banks that the head group writes, and zero in every other cycle. The segmenter presents no read that uses a held bank.
   * - ``free_valid``, ``free_slot[5:0]``
     - in
     - From the scheduler: the slot is released. Its request has ended.
   * - ``evt_cpl_status``, ``evt_unexpected``, ``evt_malformed``, ``evt_poisoned``
     - out
     - One-cycle events for ``STATUS`` and ``CPL_ERRORS``.

The write queue is a ring of six aligned beats, of which five can be held.
Its head group of one or two lines is written in a cycle in which no read
uses one of its banks, and both lines are written, and counted, in the same
cycle.

Request and segment side
------------------------

``rdma_issuer``
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``rq_data, rq_valid, rq_ready``
     - port
     - The request stream, registered at the pins inside this unit. The top drives ``rq_last`` equal to ``rq_valid``, since every request is one beat, and gates ``rq_valid`` with its port reset.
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
     - The issuer has finished the channel's head descriptor: every read of the packet has been issued and no slot taken by one of them can still be given back. The next cached descriptor, if any, becomes the head.
   * - ``dreq_valid``, ``dreq_channel[5:0]``, ``dreq_addr[63:0]``, ``dreq_count[2:0]``, ``dreq_ready``
     - in/out
     - From the prefetch unit: a descriptor read of ``dreq_count`` (1 to 4) descriptors at ``dreq_addr``. Taken only while the block and the channel are enabled.
   * - ``wb_valid``, ``wb_channel[5:0]``, ``wb_addr[63:0]``, ``wb_head[15:0]``, ``wb_ready``
     - in/out
     - From the ring unit: a head write-back of ``wb_head`` to ``wb_addr``.
   * - ``wb_sent``
     - out
     - To the ring unit: a head write-back was taken on ``rq`` in the previous cycle.
   * - ``slot_issue_valid``, ``slot_issue_channel[5:0]``, ``slot_issue_slot[5:0]``, ``slot_issue_offset[8:0]``, ``slot_issue_end[9:0]``, ``slot_issue_eop``, ``slot_issue_reserve``
     - out
     - To the scheduler, in the cycle after the issuer commits the read: the slot joins the tail of the channel's list. ``offset`` is the packet's first-byte offset within its 512-byte block (the same on every slot of the packet), ``end`` the offset after the last packet byte in the slot, ``eop`` marks the packet's last slot and ``reserve`` a reserve read, which kept the block pointer and the descriptor.
   * - ``slots_short``, ``reading[C-1:0]``
     - out
     - To the scheduler, for its give-back: fewer than two slots are free, and the channels that have a data read between pick and commit or may be picked in the next cycle.
   * - ``credit[7C-1:0]``, ``enable``, ``chan_enable[C-1:0]``
     - in
     - From the registers: the mirrored credit (1 to 64) and enable of each channel, and ``CONTROL.enable``.

``rdma_scheduler``
~~~~~~~~~~~~~~~~~~

The scheduler keeps each channel's slot list in issue order, the fill of
each slot in 32-byte lines (from ``fill_*``), and each channel's burst
pointer and burst-ready bit. It grants among channels that are ready and
XON, in round robin, into a queue of four granted bursts, and passes on the
slots that bursts free and the slots it gives back.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``xon_core[C-1:0]``
     - in
     - From ``rdma_ilk_out``: ``ilk_xon`` synchronized into clk_core. Also taken by the issuer.
   * - ``need[C-1:0]``
     - out
     - To the issuer: the channel's next ungranted burst is not fully requested. Held low while the channel's list or pointer is changing.
   * - ``reserve_drop_valid``, ``reserve_drop_channel[5:0]``
     - out
     - To the issuer: the channel's newest slot was given back, so its read pointer goes back to that block. Comes with the slot's ``slot_free_valid``.
   * - ``slot_free_valid``, ``slot_free_slot[5:0]``, ``slot_free_channel[5:0]``
     - out
     - To the issuer: the slot returns to the pool, and ``slot_free_channel`` no longer holds it.
   * - ``free_valid``, ``free_slot[5:0]``
     - out
     - To the completion side, the same event as ``slot_free_*``.

.. list-table:: Scheduler to segmenter
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``burst_valid``
     - out
     - The head of the queue of granted bursts is present.
   * - ``burst_channel[5:0]``
     - out
     - Channel of the burst.
   * - ``burst_slot_a[5:0]``, ``burst_slot_b[5:0]``
     - out
     - The slot of the burst's first byte, and the slot after it in the channel's list, into which a spanning burst runs from line 15 of ``slot_a``.
   * - ``burst_offset[8:0]``
     - out
     - Offset of the burst's first byte in ``slot_a``. Bits 4:0 are the rotation.
   * - ``burst_bytes[8:0]``, ``burst_beats[3:0]``
     - out
     - Bytes in the burst, 1 to 256, and its beats, ``ceil(bytes / 32)``.
   * - ``burst_sop``, ``burst_eop``
     - out
     - The burst is its packet's first, or last.
   * - ``burst_bad``
     - out
     - A slot that the burst reads holds bad data.
   * - ``burst_free_a``, ``burst_free_b``
     - out
     - The burst carries the last requested byte of ``slot_a`` or ``slot_b``, which is released at the burst's end.
   * - ``burst_pop``
     - in
     - The segmenter takes the head burst. The place it frees counts for a new grant from the next cycle.
   * - ``seg_free_valid``, ``seg_free_slot[5:0]``, ``seg_free_channel[5:0]``, ``seg_free_ready``
     - in/out
     - A slot released by the segmenter. ``seg_free_ready`` is low in a cycle in which a give-back takes the release path, and the release then waits a cycle. The scheduler passes it on as ``slot_free_*`` and ``free_*`` in the next cycle.
   * - ``seg_active``, ``seg_active_channel[5:0]``
     - in
     - The segmenter is reading a burst's lines, and the burst's channel. A head slot in the middle of its packet is given back only while no burst of its channel is in the grant queue or being read.

``rdma_segmenter``
~~~~~~~~~~~~~~~~~~

The segmenter reads the granted bursts' lines through ``rd_*``, rotates them
into beats, and writes beats to the output FIFO. It queues up to four
released slots. It reports each packet whose last beat it has written, or
dropped after an Interlaken-side reset.

.. list-table:: Segmenter to output FIFO, ring unit and registers
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``ofifo_valid``, ``ofifo_data[255:0]``, ``ofifo_channel[5:0]``, ``ofifo_sop``, ``ofifo_eop``, ``ofifo_err``, ``ofifo_bytes[8:0]``
     - out
     - One beat into the FIFO. Never refused, since a burst starts only when ``ofifo_space`` covers all its beats.
   * - ``ofifo_space[6:0]``
     - in
     - Free entries of the FIFO as seen in clk_core (may be lower than the truth, never higher). Held at 0 during a flush.
   * - ``ofifo_flush``
     - in
     - The Interlaken side is in reset or the FIFO is settling after a reset. The segmenter starts no burst that writes while it is high.
   * - ``ofifo_clear``
     - in
     - First cycle of an Interlaken reset in clk_core. The FIFO discards every beat written up to and including this cycle. The segmenter drops the rest of each packet that had a beat discarded and not its last, and writes the beats of other packets after it.
   * - ``pkt_done_valid``, ``pkt_done_channel[5:0]``, ``pkt_done_dropped``
     - out
     - A packet's last beat has left the segmenter, written to the FIFO or, with ``pkt_done_dropped``, dropped. To the ring unit, which advances the head, and to the registers (``SENT_PACKETS``, ``DROPPED_PACKETS``, ``STATUS.DROPPED``).

Periphery
---------

``rdma_ring``
~~~~~~~~~~~~~

``rdma_ring`` takes doorbells (``db_*``, registered at the pins) and serves
register accesses to channel words, the prefetch unit's fetches and the head
advances, each as a read-modify-write of one entry of ``u_ring_ctx``, at most
one every two cycles. It issues ``wb_*`` to the issuer and ``evt_doorbell``
to the registers.

.. list-table:: Ring unit and prefetch unit
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``fetch_req_valid``, ``fetch_req_ready``, ``fetch_req_channel[5:0]``, ``fetch_req_room[2:0]``, ``fetch_req_error``, ``fetch_req_return``
     - in/out
     - From the prefetch unit. A fetch asks for up to ``room`` (1 to 4) descriptors of the channel. With ``error`` it instead sets the channel's descriptor error, and with ``return`` it moves the fetch index back by ``room``. Neither of these two gets a response.
   * - ``fetch_rsp_valid``, ``fetch_rsp_channel[5:0]``, ``fetch_rsp_count[2:0]``, ``fetch_rsp_more``, ``fetch_rsp_addr[63:0]``
     - out
     - The answer to a fetch, in the cycle after its write-back: ``count`` (0 to 4) descriptors from host address ``addr`` were taken from the ring, never past its end or a 4 KB boundary, and the fetch index moved on by ``count``. ``more`` marks further posted descriptors. A disabled or stopped channel always gets a count of 0. A count of 0 ends the fetch at once, and any other count ends it with the read's ``dcpl_last``.
   * - ``doorbell_event_valid``, ``doorbell_event_channel[5:0]``
     - out
     - A doorbell has been applied to the channel's entry.
   * - ``start_valid``, ``start_channel[5:0]``
     - out
     - A ``CONFIG`` write has enabled the channel and cleared its indices and error. The prefetch unit clears its state of the channel, and the issuer puts the channel's block position back to 0 and clears its reserve and extra bits.

.. list-table:: Registers and ring unit
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``chan_req_valid``, ``chan_req_ready``, ``chan_req_we``, ``chan_req_channel[5:0]``, ``chan_req_word[2:0]``, ``chan_req_wdata[31:0]``
     - out/in
     - From the registers: a read or write of one word of a channel's entry. Writes to words 5 to 7 change nothing.
   * - ``chan_done_valid``, ``chan_done_rdata[31:0]``
     - in
     - The access is done, with the word read. Word 4 reads its bit 31 from ``chan_enable``. A write that enables a channel is done once the head write-backs that the issuer held at its start have been taken on ``rq``.

``rdma_prefetch``
~~~~~~~~~~~~~~~~~

``rdma_prefetch`` keeps up to four descriptors per channel in
``u_desc_cache_lo/hi``, asks the ring unit for them with ``fetch_req_*``,
issues ``dreq_*`` from a two-entry queue of fetch responses, takes
``dcpl_*`` into an eight-entry staging FIFO, and serves the issuer's
``desc_read`` and ``desc_pop``. A descriptor read counts as outstanding until
its ``dcpl_last``. It takes ``enable`` and ``chan_enable`` and raises
``evt_descriptor`` on a descriptor error.

``rdma_regs`` and ``rdma_reg_port``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rdma_regs`` holds the global registers and the per-channel ``CONFIG`` mirror
(enable, credit) in flip-flops. It drives ``enable``, ``chan_enable[C-1:0]``
and ``credit[7C-1:0]`` and takes the one-cycle events ``evt_*`` of the other
units.

.. list-table:: Register handshake
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``cfg_req``
     - clk_cfg to clk_core
     - Driven by ``rdma_reg_port`` from the start of an access until it sees ``core_ack``. Synchronized in ``rdma_regs``.
   * - ``cfg_we``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``
     - clk_cfg to clk_core
     - The access, held stable while ``cfg_req`` is high.
   * - ``core_ack``
     - clk_core to clk_cfg
     - Raised by ``rdma_regs`` when the access is done and held until it sees ``cfg_req`` low. Synchronized in ``rdma_reg_port``.
   * - ``core_rdata[31:0]``
     - clk_core to clk_cfg
     - Read data, held stable while ``core_ack`` is high.

``rdma_out_fifo`` and ``rdma_ilk_out``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rdma_out_fifo`` is the 64-entry asynchronous FIFO (``u_out_fifo_w0..3``,
sideband in flip-flops, Gray pointers), written on clk_core and read on
clk_ilk. ``rdma_ilk_out`` drives ``ilk_*`` from its output register, keeps
one open-packet bit per channel in clk_ilk, and synchronizes ``ilk_xon``
into ``xon_core``.

.. list-table:: Output FIFO to Interlaken output, clk_ilk
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``beat_valid``, ``beat_data[255:0]``, ``beat_channel[5:0]``, ``beat_sop``, ``beat_eop``, ``beat_err``, ``beat_bytes[8:0]``
     - out
     - The entry at the read pointer. It is presented until it is popped.
   * - ``pop``
     - in
     - From ``rdma_ilk_out``: the presented beat is taken into the output register. The FIFO reads the next entry in the same cycle.
   * - ``core_reset_seen``
     - out
     - The core reset, synchronized into clk_ilk. While it is high no beat is popped, and its rise starts the closing beats of open packets.
