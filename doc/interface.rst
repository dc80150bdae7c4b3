Interface
=========

Rawson-DMA is seen from outside through six interfaces: the PCIe requester
request and completion streams, the doorbell stream, the register port, the
Interlaken burst stream with its flow-control vector, and the scan ports. This
chapter gives what is seen at each of them, fully enough to build a testbench
from. Times are in cycles of the interface's own clock.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - 1.000 GHz. Clocks the PCIe streams, the doorbell and every unit but the register port and the output side of the Interlaken FIFO.
   * - ``clk_ilk``
     - in
     - 805.66 MHz (1.2412 ns). Clocks ``ilk_*``.
   * - ``clk_cfg``
     - in
     - 100 MHz. Clocks ``reg_*``.
   * - ``rst_core_n``, ``rst_ilk_n``, ``rst_cfg_n``
     - in
     - Active low. Assertion is asynchronous, release is synchronized in the reset's own domain.

The three clocks are mutually asynchronous. Every ready and valid output of a
domain is forced low while that domain's reset is asserted, from the moment
of assertion, so no handshake completes on the first edge of a reset.

The core units take their reset through a register of their own, so they
leave reset one ``clk_core`` edge after the synchronizer. After
``rst_core_n`` is released, ``rc_ready`` and ``db_ready`` rise after the
fourth rising edge of ``clk_core`` and ``rq_valid`` stays low at least until
then. The first transfer on these ports can therefore come on the fifth edge.

Parameter
---------

``CHANNELS`` is the number of transmit channels, 48 to 64. The block is
built with 48. The channel field of every port is 6 bits wide, and
``ilk_xon`` has one bit per channel. A doorbell for a channel number of
``CHANNELS`` or more is accepted and discarded, and sets ``STATUS.DOORBELL``.

Host memory structures
----------------------

Each channel owns a descriptor ring in host memory of ``2^N`` 16-byte
descriptors (``N`` from 1 to 15), at a 16-byte aligned base address. Ring
indices are 16-bit counters that wrap at 65536; descriptor index ``i`` lies
at ``RING_BASE + (i mod 2^N) x 16``. Software posts descriptors and then
writes the new producer index through the doorbell. Software never posts
more than ``2^N`` descriptors ahead of the head index.

.. list-table:: Descriptor (little-endian in host memory)
   :header-rows: 1

   * - Bytes
     - Field
     - Description
   * - 0 to 7
     - ``address``
     - Host byte address of the packet buffer. Any alignment.
   * - 8 to 9
     - ``length``
     - Packet length in bytes, 1 to 16,384. A value of 0 or above 16,384 is a descriptor error.
   * - 10 to 15
     - reserved
     - Ignored.

One descriptor is one packet. The block sends each channel's packets in ring
order, and each packet's bytes in address order.

The head index counts the packets whose last beat has been passed to the
output FIFO (or that have been dropped, see Resets), so it can run ahead of
the Interlaken stream by the FIFO's content. After the head advances,
the block writes it to the channel's write-back address as a 4-byte memory
write whose data is ``{16'h0000, head}``.

Doorbell stream
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``db_data[31:0]``
     - in
     - ``[31:16]`` producer index, ``[15:6]`` reserved, ``[5:0]`` channel.
   * - ``db_valid``
     - in
     - Doorbell word present.
   * - ``db_ready``
     - out
     - The block takes the word on an edge where both are high.

A doorbell sets the channel's producer index to the value given; the number
of descriptors available is the producer index less the fetch index, modulo
65536. A doorbell to a disabled channel still sets its producer index. The
ring unit makes one ring context update every two cycles and shares it among
doorbells, descriptor fetches, head advances and register accesses. Doorbells
wait in a queue of two, and ``db_ready`` is low while it is full, for at most
seven ``clk_core`` cycles at a time: the doorbell at its head waits for at
most one register access, one descriptor fetch and one head advance, two
cycles each, and ``db_ready`` is registered.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - Access request, a level.
   * - ``reg_we``
     - in
     - 1 for a write, 0 for a read.
   * - ``reg_addr[11:0]``
     - in
     - Byte address; bits 1:0 are ignored.
   * - ``reg_wdata[31:0]``
     - in
     - Write data.
   * - ``reg_ack``
     - out
     - High for exactly one ``clk_cfg`` cycle when the access is done.
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid in the cycle of ``reg_ack`` of a read.

An access starts at an edge where ``reg_req`` is high and no access is in
progress. The master holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable
until it samples ``reg_ack``, and then lowers ``reg_req`` for at least one
cycle before it starts the next access. ``reg_ack`` comes at most 16
``clk_cfg`` cycles after the start while the core is out of reset, or later
for a write that enables a channel while ``rq_ready`` is low (see Registers).
An access that the core has taken before ``rst_core_n`` is asserted completes
and is acknowledged, also while the core is in reset, and the reset clears a
write so acknowledged with the rest of the core state. An access that the core
has not taken waits, and is served from its start once the core has left
reset. A write's effect is visible to every later access and to the data
path once ``reg_ack`` has been seen.

Registers
~~~~~~~~~

Reset values are 0 unless given. Reading an unlisted address returns 0,
and writing it has no effect. In the global registers and in words 5 to 7 of
a channel, bits that the tables do not list read 0 and are ignored on a
write. Words 0 to 4 of a channel keep all 32 bits as written.

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x52444D41.
   * - 0x004
     - ``PARAMS``
     - RO
     - ``[6:0]`` CHANNELS, ``[15:8]`` 64 (reorder slots).
   * - 0x008
     - ``CONTROL``
     - RW
     - ``[0]`` enable. While 0, no descriptor read and no data read is issued.
   * - 0x00C
     - ``STATUS``
     - RW1C
     - Latched events: ``[0]`` CPL_STATUS (a completion status other than successful, or a completion without data), ``[1]`` UNEXPECTED (a completion tag not outstanding), ``[2]`` MALFORMED (a completion whose address or length does not continue its request), ``[3]`` POISONED, ``[4]`` DESCRIPTOR (a descriptor error on any channel), ``[5]`` DOORBELL (a doorbell for a channel number of CHANNELS or more), ``[6]`` DROPPED (a packet dropped after an Interlaken-side reset).
   * - 0x010
     - ``CPL_ERRORS``
     - RO
     - Count of completions that set bit 0, 1, 2 or 3 of ``STATUS``, saturating at 0xFFFFFFFF.
   * - 0x014
     - ``DROPPED_PACKETS``
     - RO
     - Count of packets dropped after an Interlaken-side reset, saturating.
   * - 0x018
     - ``SENT_PACKETS``
     - RO
     - Count of packets whose last beat has entered the output FIFO, wrapping.

``STATUS`` and the counters are kept in ``clk_core``. A completion's result
is latched and counted by the third ``clk_core`` edge after the beat that
carries its header is taken on ``rc``, and a doorbell for a channel number of
``CHANNELS`` or more sets ``STATUS.DOORBELL`` by the tenth edge after it is
taken. A descriptor error sets ``STATUS.DESCRIPTOR`` no later than the
channel's ``CHANNEL_STATUS``. A packet is counted in ``SENT_PACKETS`` before
its last beat is presented on the Interlaken stream, and in
``DROPPED_PACKETS``, with ``STATUS.DROPPED``, before the head index passes
it. A read whose access starts after these points sees the event.

Each channel ``c`` has eight words at ``0x800 + 32 x c``. They are the
channel's ring context entry, so words 0 to 4 read back as written and
words 5 to 7 are kept by the block.

The ring context has an entry for each of the 64 channel numbers, so the
words of a channel number ``c`` of ``CHANNELS`` or more (``c`` up to 63) are
accessed like those of any channel: words 0 to 4 read back as written,
``CONFIG.enable`` included, and a write of ``CONFIG`` with bit 31 set
clears the indices and the error. Such an entry has no channel behind it. It
is never enabled, no descriptor is fetched for it, its credit is not used
and a doorbell for it is discarded as above. After a core reset all eight of
its words read as undefined until they are written, ``CONFIG.enable``
included.

.. list-table:: Channel registers, at 0x800 + 32 x c
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x00
     - ``RING_BASE_LO``
     - RW
     - Ring base address bits 31:0; bits 3:0 are taken as 0.
   * - 0x04
     - ``RING_BASE_HI``
     - RW
     - Ring base address bits 63:32.
   * - 0x08
     - ``WB_ADDR_LO``
     - RW
     - Head write-back address bits 31:0; bits 1:0 are taken as 0.
   * - 0x0C
     - ``WB_ADDR_HI``
     - RW
     - Head write-back address bits 63:32.
   * - 0x10
     - ``CONFIG``
     - RW
     - ``[3:0]`` N, the ring holds ``2^N`` descriptors (0 is taken as 1); ``[22:16]`` credit, the number of reorder slots the channel may hold for read-ahead (0 is taken as 1, values over 64 as 64); ``[31]`` enable.
   * - 0x14
     - ``PRODUCER``
     - RO
     - ``[15:0]`` producer index from the last doorbell.
   * - 0x18
     - ``INDICES``
     - RO
     - ``[15:0]`` fetch index (next descriptor to read), ``[31:16]`` head index.
   * - 0x1C
     - ``CHANNEL_STATUS``
     - RO
     - ``[0]`` descriptor error: the channel is stopped.

Writing ``CONFIG`` with bit 31 changing from 0 to 1 sets the channel's
producer, fetch and head indices to 0 and clears its descriptor error, in the
same update. The update drops a head write-back of the channel that waits
to be issued, and the write's ``reg_ack`` comes only after every head
write-back already queued for ``rq`` has been taken there, so no head from
before the enable is written back after ``reg_ack``. Software enables a
channel only while it is idle, or just after a core reset. Clearing bit 31
stops new descriptor reads for the channel. A descriptor read already issued
on ``rq`` completes and its packets are sent. One not yet issued is dropped,
and its descriptors are given back to the fetch index. The channel is idle
once a read of ``INDICES``, started after the ``reg_ack`` of the write that
cleared bit 31, shows the head index equal to the fetch index. No descriptor
read of the channel is then outstanding, and every packet that it fetched
has passed to the output FIFO. The ring context is held in SRAM, so after a
core reset words 0 to 7 of a channel read as undefined until the channel is
configured, and ``CONFIG.enable`` reads 0.

A descriptor error (a failed descriptor read, or a descriptor of length 0 or
over 16,384) stops the channel: no more of its descriptors are fetched and no
further packet of it is sent. Packets ahead of the failed descriptor are sent.

Requests and results on one resource
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Doorbells, register accesses, descriptor fetch updates and head advances all
update a channel's ring context entry by a read-modify-write of the whole
entry. The block performs these one at a time, and no two overlap on one
entry. Each owns its own fields (doorbell: ``PRODUCER``; fetch: the fetch
index and ``CHANNEL_STATUS``; head advance: the head index; register write:
words 0 to 4, and on enable the three indices and the error), so the final
entry is the same in every order of arrival, and no update is lost. The one
exception is a register write that enables a channel: a doorbell for that
channel that arrives in the same window may be applied before or after it,
and the order is free. Software therefore enables a channel before it rings
its doorbell, and waits for ``reg_ack`` in between.

A register read returns the entry as it stands at some point between the
start of the access and ``reg_ack``.

PCIe requester request stream
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rq_data[255:0]``
     - out
     - Request beat. DW ``k`` is ``rq_data[32k+31:32k]``.
   * - ``rq_last``
     - out
     - Last beat of the request. Every request of this block is one beat, so it is 1 whenever ``rq_valid`` is.
   * - ``rq_valid``
     - out
     - Beat present; held with its data until taken.
   * - ``rq_ready``
     - in
     - The PCIe controller takes the beat on an edge where both are high.

Each request carries a 4-DW header in DW 0 to 3, with its payload, if any, from
DW 4. Fields are given as bits of each DW's value. Bits not listed are 0. A
read carries 0 in DWs 4 to 7, and a head write-back carries 0 in bits 31:16
of DW 4 and in DWs 5 to 7.

The header always holds a 64-bit address. The PCIe controller forms the TLP
from it: it inserts its own requester ID, and for an address below 4 GB it
sends the 3-DW header that the PCI Express Base Specification requires.

.. list-table:: Request header
   :header-rows: 1

   * - DW
     - Bits
     - Field
   * - 0
     - 31:29
     - Fmt: 3'b001 memory read (4-DW header, no data), 3'b011 memory write (4-DW header, with data)
   * - 0
     - 28:24
     - Type: 5'b00000
   * - 0
     - 9:0
     - Length in DW (1 to 128)
   * - 1
     - 31:16
     - Requester ID: 0 (the controller inserts its own)
   * - 1
     - 15:8
     - Tag
   * - 1
     - 7:4
     - Last DW byte enables: 4'hF, or 4'h0 for a 1-DW request
   * - 1
     - 3:0
     - First DW byte enables: 4'hF
   * - 2
     - 31:0
     - Address bits 63:32
   * - 3
     - 31:2
     - Address bits 31:2

There are three kinds of request.

.. list-table::
   :header-rows: 1

   * - Kind
     - Fmt
     - Tag
     - Address and length
   * - Data read
     - MRd
     - slot number, 0 to 63
     - Within one 512-byte aligned block of host memory, from the packet's first byte in that block rounded down to a DW to its last byte rounded up to a DW. Never crosses a 512-byte boundary, so never 4 KB.
   * - Descriptor read
     - MRd
     - 64 + channel
     - 16 to 64 bytes (1 to 4 descriptors) at the fetch index, never past the end of the ring or a 4 KB boundary.
   * - Head write-back
     - MWr
     - 0
     - 1 DW at ``WB_ADDR``; DW 4 holds ``{16'h0000, head}``.

A packet at address ``A`` of ``L`` bytes is read block by block, in address
order: a first read from ``A`` to the end of its 512-byte block, 512-byte
reads, and a last read that ends at ``A + L`` rounded up to a DW. The reads of
one channel are issued in address order, one packet after the other. Reads
of different channels are interleaved in any order. A data read is issued
only when a reorder slot is free; the rules that choose among channels are in
the specification and are not visible here beyond the throughput they give.

Each channel has at most one descriptor read outstanding, and the block at
most eight. At most one head write-back per channel waits to be issued; a
newer head value replaces the waiting one, so the written heads of a channel
only move forward and the last one written since the last enable equals the
channel's head.

The time from a head advance to its write-back is not bounded here. The ring
unit shares its updates among doorbells, descriptor fetches, head advances and
register accesses, and the order in which it takes them is internal, so a
head advance may wait behind the fetches and doorbells that arrive meanwhile.

PCIe requester completion stream
--------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rc_data[255:0]``
     - in
     - Completion beat, DW ``k`` in bits ``32k+31:32k``.
   * - ``rc_last``
     - in
     - Last beat of the completion TLP.
   * - ``rc_valid``
     - in
     - Beat present.
   * - ``rc_ready``
     - out
     - High from the fourth ``clk_core`` edge after ``rst_core_n`` is released. Low only in reset and until then.

The first beat of each completion carries a 3-DW header in DW 0 to 2 and the
first five payload DWs in DW 3 to 7. Each further beat carries eight payload
DWs. A completion of ``n`` payload DWs therefore takes
``1 + ceil(max(0, n - 5) / 8)`` beats; payload DWs past ``n`` in the last beat
are ignored.

.. list-table:: Completion header
   :header-rows: 1

   * - DW
     - Bits
     - Field
   * - 0
     - 31:29
     - Fmt: 3'b010 with data (CplD), 3'b000 without (Cpl)
   * - 0
     - 28:24
     - Type: 5'b01010
   * - 0
     - 14
     - EP, poisoned data
   * - 0
     - 9:0
     - Length in DW of the payload (CplD)
   * - 1
     - 15:13
     - Status: 3'b000 successful (SC), 3'b001 unsupported request (UR), 3'b100 completer abort (CA); any other value is handled as CA
   * - 1
     - 11:0
     - Byte count: bytes of the request still to come, this completion included (0 means 4096)
   * - 2
     - 15:8
     - Tag
   * - 2
     - 6:0
     - Lower address: bits 6:0 of the address of the first payload byte

Other header fields are ignored. The first beat of a completion arrives no
sooner than 32 ``clk_core`` cycles after its request was taken on ``rq``,
which any PCIe round trip exceeds by far; the descriptor completion queue is
sized on that bound. The beats of one completion are consecutive
on the stream: once the first beat of a completion has been taken, no beat of
another completion comes before ``rc_last``. Completions of different tags
arrive in any order. The completions of one request arrive in address order,
and every completion but the last of its request ends on a 64-byte boundary
of host address (a read completion boundary of 64 or 128 bytes). Since every
request of this block starts on a DW, the lower address of a data completion
has bits 1:0 at 0. These are the rules of read data in the reference
documents ("Read Data Interleaving", sections 4 and 6): out-of-order completion
between transactions, in-order data within one.

Checks and their results
~~~~~~~~~~~~~~~~~~~~~~~~

A completion is checked against the request that its tag names.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - Tag not outstanding (never issued, already ended, or issued before a core reset)
     - Completion dropped, ``STATUS.UNEXPECTED``, counted.
   * - Status SC, lower address equal to the next expected byte, length within the bytes still due
     - Data taken. The request ends when its last byte has arrived.
   * - Status UR or CA, or a completion without data whatever its status (handled as UR)
     - Request ended. ``STATUS.CPL_STATUS``, counted.
   * - Lower address not the next expected byte, or more payload than the request still expects
     - Payload dropped, request ended. ``STATUS.MALFORMED``, counted.
   * - EP set on a completion that passes the other checks
     - Data taken. ``STATUS.POISONED``, counted.

A data read that ended with any of the last three results makes its packet
bad: the packet is still sent at its full length, its bytes that were not
delivered are undefined, and its last beat carries ``ilk_err``. A read whose
slot is given back and whose block is requested again (see Throughput) makes
its packet bad only if the new read fails, or if a burst of the packet was
read from the slot after the read had failed. A descriptor read that ended
with any of the last three results is a descriptor error of its channel.

None of the descriptors of a poisoned descriptor completion is used. The
channel stops at the completion's first descriptor, after the descriptors of
the read's earlier completions, and the later completions of the read are
dropped without a count. A descriptor of length 0 or over 16,384 stops the
channel at that descriptor in the same way, and the rest of its read is
dropped.
Nothing is ever written outside the reorder slot that a tag names.

Interlaken burst stream
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ilk_data[255:0]``
     - out
     - Beat data. Byte ``j`` of the beat is ``ilk_data[8j+7:8j]``.
   * - ``ilk_channel[5:0]``
     - out
     - Channel of the burst.
   * - ``ilk_sop``
     - out
     - First beat of a packet.
   * - ``ilk_eop``
     - out
     - Last beat of a packet.
   * - ``ilk_err``
     - out
     - With ``ilk_eop``: the packet is bad. Otherwise 0.
   * - ``ilk_bytes[8:0]``
     - out
     - Bytes in the burst that this beat belongs to, 1 to 256, the same on each of its beats.
   * - ``ilk_valid``
     - out
     - Beat present; held with its fields until taken.
   * - ``ilk_ready``
     - in
     - The receiver takes the beat on an edge where both are high.
   * - ``ilk_xon[CHANNELS-1:0]``
     - in
     - Per-channel transmit permission from the flow-control calendar. Asynchronous to the bursts: synchronized inside.

A packet is sent as bursts. Every burst but the packet's last carries exactly
256 bytes; the last carries the rest, 1 to 256 bytes. A burst of ``b`` bytes
takes ``ceil(b / 32)`` beats, carrying the burst's bytes in order from byte 0
of its first beat. Bytes past the burst's end in its last beat are undefined.
The beats of a burst are consecutive on the stream, with no beat of another
burst between them, though ``ilk_valid`` may be low between them.
``ilk_sop`` is on the first beat of a packet's first burst, ``ilk_eop`` on the
last beat of its last burst; a packet of up to 32 bytes has both on one beat.

Bursts of different channels are sent in any order; a channel's bursts are
sent in order. A new burst of a channel is started only while its
``ilk_xon`` bit, as synchronized, is high; a burst once started is sent whole
even if ``ilk_xon`` falls. From the first ``clk_ilk`` edge at which
``ilk_xon[c]`` is sampled low, at most 98 further beats of channel ``c``
appear on the stream. They are the 64 lines of the output FIFO, which
include the beats of bursts that the segmenter has begun, four granted bursts
of 8 beats, which is all the grant queue allows, and the output and skid
registers of the Interlaken side. A burst granted while the fall crosses the
pin register and the two-flop synchronizer takes one of those four places.

The block reads from host memory while four of the 64 reorder slots are
free. Below that, only a channel whose ``ilk_xon`` is high reads, and only
for its next burst, which needs at most two slots. A slot that holds data
for a channel whose ``ilk_xon`` is low and that no granted burst still reads
is given back, and its block is requested again on ``rq`` later: at once if
the slot was taken with fewer than four slots free, otherwise while fewer
than two are free. A channel whose ``ilk_xon`` is high therefore waits for
slots only until the reads in flight complete and the bursts already granted
have been sent, whatever the ``ilk_xon`` of other channels.

Throughput: in every ``clk_ilk`` cycle in which ``ilk_ready`` is high and some
channel whose ``ilk_xon`` is high holds a full burst (256 bytes of one packet,
all of whose completions have arrived, or its whole last burst), the block
presents a beat. A burst counts as held from 40 ns after the later of the last of
its bytes taken on ``rc`` and the rise of its channel's ``ilk_xon``, which
covers the completion path, the scheduler,
the segmenter and the output FIFO's crossing. Bytes of a block that the block
requests again on ``rq`` (a slot given back while its channel was XOFF)
count from the completion of the new request. Completions are taken at one
beat every ``clk_core`` cycle without pause.

Resets of one domain alone
--------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - While asserted
     - Afterwards
   * - ``rst_core_n``
     - ``rc_ready``, ``db_ready`` and ``rq_valid`` low. All core state is cleared and every outstanding read is forgotten. The output FIFO is flushed. The Interlaken side sends, for every channel that has a packet open (its first beat sent, its last not), one beat with ``ilk_eop`` and ``ilk_err`` high, ``ilk_sop`` low and ``ilk_bytes`` 1, before it sends anything else; a burst cut short ends there too. Of the old stream, at most five beats are still sent after ``rst_core_n`` is asserted and before the closing beats: the beat in the output register and those read from the FIFO before the core reset reaches the Interlaken side through a ``clk_core`` register and a two-flop synchronizer. A beat waiting in the skid register is dropped.
     - Every channel is disabled and must be configured again. Completions for tags issued before the reset are dropped as unexpected. Accesses may start in the first cycle after the ready outputs rise.
   * - ``rst_ilk_n``
     - ``ilk_valid`` low. The output FIFO is flushed and the block's record of open packets is cleared.
     - In clk_core, every packet of which at least one beat had entered the FIFO and whose last beat had not is dropped: the rest of it is read and discarded as its bursts are granted, so only while its channel's ``ilk_xon`` is high, its head advances, ``STATUS.DROPPED`` is set and ``DROPPED_PACKETS`` counted. Every channel then starts its next burst on a packet boundary, with ``ilk_sop``. Completions and doorbells are taken throughout.
   * - ``rst_cfg_n``
     - ``reg_ack`` low. Only the register port is reset.
     - An access that was in flight in clk_core completes there, without an acknowledge. A write cut by the reset before the core took it may or may not take effect. The next access is served normally.

The domain that is not in reset keeps running. The Interlaken side does not
read the output FIFO until both sides are out of reset, and once the core
side has seen an Interlaken reset it writes into it only the rest of the
bursts that it had begun.
Each domain learns of the other's reset through a two-flip-flop
synchronizer for assertion and release alike.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable. 0 in functional mode.
   * - ``scan_mode``
     - in
     - Test mode: resets and clock gates under scan control. 0 in functional mode.
   * - ``scan_in[9:0]``
     - in
     - Chain inputs.
   * - ``scan_out[9:0]``
     - out
     - Chain outputs.

Chains 0 to 7 are on ``clk_core``, chain 8 on ``clk_ilk`` and chain 9 on
``clk_cfg``. In shift mode every clock runs at 10 ns and ``scan_en`` and
``scan_mode`` are held at 1. In the RTL, ``scan_out`` is 0; the chains are
stitched in the layout.
