Protocol models
===============

The slot, credit and reorder protocol is checked by two Murphi models in
``model/``, verified with rumur. ``messages.m`` holds the protocol between
the issuer, the completer, the reorder slots, the scheduler and the
segmenter as atomic messages. ``pipeline.m`` holds the completion path and
the scheduler cycle by cycle. Both are checked at the smallest size at which
requests collide, two channels and two or three slots.

``make -C model model`` builds both verifiers (rumur, then gcc with ``-O2
-mcx16``), runs each on two threads and fails when a property fails, a
verifier does not build or a run takes longer than 300 s. ``make -C model
mutants`` runs each model again with one rule broken at a time and fails
unless every such mutant is caught by a property. Scratch files and logs are
written to ``/var/cache/rawson-dma/model``.

Message model
-------------

Contents
~~~~~~~~

Each channel is given 0 to 2 packets and a credit of 1 or 2 at the start.
The issuer takes a channel's next descriptor once the current packet is fully
requested and reads the packet block by block, one slot a read, by the
read-ahead, needed and reserve rules of :doc:`spec`. The tag of a read is its
slot. The completer answers every open read in address order, either whole
or split at a line boundary, and answers different tags in any order. A
completion is one atomic message, so completions interleave only between
TLPs. A failed completion (UR or CA) can end a read at any point: it marks
the slot bad and raises the slot's fill to the end of the read without
writing.

The scheduler grants the next burst of a channel that is XON and whose
bytes have all arrived into a queue of granted bursts (two places in the
model, four in the RTL). The segmenter
sends the head of that queue whole, reading its bytes from the channel's
slots, and then frees every slot whose last requested byte the burst
carried. The reserve holder's reservation ends at its next grant, which is
always for the burst that needed the reserve. A reserve slot whose read has
ended while its channel is XOFF and the burst is not granted is dropped, and
the channel's read pointer goes back to the first byte of that block.

The XON bit of each channel toggles at any time until a freeze rule fixes
every XON bit for the rest of the run. Slot contents are modelled: every
byte that a completion writes carries its channel, packet and packet offset,
taken from host memory by the completer.

.. list-table:: Sizes
   :header-rows: 1

   * - Quantity
     - Design
     - Model
   * - Channels
     - 48 to 64
     - 2
   * - Slots and data tags
     - 64
     - 3
   * - Block
     - 512 bytes
     - 4 units
   * - Burst
     - 256 bytes
     - 2 units
   * - Line
     - 32 bytes
     - 2 units
   * - Credit
     - 1 to 64
     - 1 or 2
   * - Granted-burst queue
     - 2
     - 2
   * - Packets per channel
     - unbounded
     - 0 to 2

One unit stands for 128 bytes. The line is coarser than the design's, which
keeps the one case in which the line matters here: a burst that ends inside
the last line of a slot whose last requested byte is still to be sent.

.. list-table:: Packet shapes
   :header-rows: 1

   * - Start in block
     - Length
     - Case
   * - 0
     - 2 units (256 bytes)
     - one burst in one block
   * - 1 unit
     - 4 units (512 bytes)
     - the first burst ends inside the first block's last line, the second runs into the next block
   * - 3 units
     - 3 units (384 bytes)
     - the first burst spans two blocks, the last burst is short

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - A block is held by at most one slot, every outstanding tag names a busy slot, and the reserve slot belongs to its holder (invariants). A completion for a slot that is not outstanding, for another block, or that does not continue its read is an assertion failure. A burst that reads a slot its channel does not hold fails.
   * - Data
     - Every byte a burst reads must have arrived and carry the burst's channel, packet and offset, unless the slot is bad.
   * - Order
     - Every burst starts at its channel's next unsent byte, and carries 2 units unless it ends its packet.
   * - Deadlock
     - Once XON is frozen, some rule is enabled in every state until each XON channel has sent all its packets, unless the XOFF channels hold all slots but one outside a reserve (see case 1). The verifier's stuck-state detection reports any other state without a successor.

After the freeze, every rule moves a finite count forward except the reserve
drop, which moves a read pointer back. A channel drops only while XOFF and
cannot take the reserve again while XOFF, so it drops at most once after the
freeze. Runs after the freeze therefore end, and a state without an enabled
rule is the only way a frozen run can fail to finish. With every XON bit set
at the freeze the condition requires every packet to be sent, so the check
also covers deadlock with all channels XON.

Covers make the run fail unless these cases are reached: a read beyond the
credit, the second burst of a lone channel at credit 1 running into the next
block, a split completion, a failed completion after data, a grant while the
other channel holds the reserve at XOFF, a reserve drop, a burst that reads
two slots, a burst that ends inside the last line of a slot it keeps, and a
bad packet sent.

Left out
~~~~~~~~

Descriptor fetch, head write-back, the output FIFO, resets and round-robin
fairness (the scheduler grants any ready XON channel) are not modelled.
Requests are not rounded to DWs. Malformed and poisoned completions are
left to the testbench, since their effect on a slot is that of a failed or a
good completion. Packets of three blocks are cut to keep the run short. With
a fourth shape (start 3 units, length 6 units) the model explores 8,414,774
states without an error, in 136 s on a quiet machine and 213 s on a busy
one, which is too close to the time limit for ``make``.

Pipeline model
--------------

Contents
~~~~~~~~

The model runs one ``clk_core`` cycle per rule. In each cycle the completer
may offer a beat, the scheduler grants a ready channel if it has one and the
granted-burst queue has room, and the output FIFO may or may not have room
for the next burst. Completions follow :doc:`interface`: three header DWs and
five payload DWs in the first beat, eight DWs in every later beat, the beats
of one completion consecutive but possibly with idle cycles between them,
completions split only at 64-byte boundaries, and a failed completion of one
beat without data. ``rc_ready`` is never low, so the model never refuses a
beat.

.. list-table:: Stages
   :header-rows: 1

   * - Cycle
     - Model register
     - Work in the cycle
   * - 1
     - (beat on ``rc``)
     - beat accepted into the input register
   * - 2
     - ``input``
     - decode, tag table lookup and update
   * - 3
     - ``decoded``
     - alignment: the lines that the beat completes form a group of one or two lines, queued at the end of the cycle
   * - 4
     - ``queue[0]``
     - bank select, write presented to the macros unless a read uses one of its banks and the queue is not full
   * - 5
     - ``written_group``
     - SRAM write
   * - 6
     - ``fill_event``
     - fill table and burst-ready bits updated
   * - 7
     -
     - a read of the line may be presented

A failed completion passes the same stages as an entry that writes nothing,
and raises the slot's fill to the end of its read in cycle 6.

The segmenter reads a granted burst one beat a cycle, the first beat's two
lines in its first cycle and one line in each later cycle, and holds for a
cycle when ``rd_block`` is high. ``rd_block`` is high in every cycle that
starts with a full write queue. A slot is released in the cycle its last
requested byte is read for a burst, and is requested again at once for its
channel's next packet, which is far sooner than a PCIe round trip allows.

Each channel's burst-ready bit is a register. In a cycle with a grant of
the channel it is computed from the new burst pointer and the fill table
with this cycle's fill event bypassed into it. In other cycles it is
computed again when the fill event's slot is one of the slots of the
channel's current burst, and otherwise kept.

.. list-table:: Sizes
   :header-rows: 1

   * - Quantity
     - Design
     - Model
   * - Channels
     - 48 to 64
     - 2
   * - Slots
     - 64 of 16 lines
     - 2 of 8 lines
   * - Banks
     - 4, bank ``L[1:0]``
     - 4, bank ``line[1:0]``
   * - Line
     - 32 bytes
     - 32 bytes
   * - Burst
     - 256 bytes, 8 beats
     - 128 bytes, 4 beats
   * - Write queue depth
     - from the workload
     - 1, 2 and 4
   * - Granted-burst queue
     - 2
     - 2

.. list-table:: Configurations (bytes of each slot's request)
   :header-rows: 1

   * - Configuration
     - Slot 0
     - Slot 1
     - Channels
   * - 0
     - 0 to 47
     - 24 to 39
     - one slot each: a 48-byte read at a block boundary and a 16-byte read at offset 24
   * - 1
     - 112 to 255
     - 0 to 159
     - channel 0 over both slots, a burst whose first beat reads slot 0's last line and slot 1's first
   * - 2
     - 24 to 39
     - 24 to 39
     - one slot each: 16-byte completions at offset 24 back to back
   * - 3
     - 8 to 255
     - 20 to 159
     - one slot each, long misaligned reads
   * - 4
     - 16 to 255
     - 0 to 111
     - channel 0 over both slots, a burst with three lines in slot 0 and one in slot 1

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Data
     - A line read in cycle ``t`` was written before ``t``, or belongs to a bad slot and has no write pending.
   * - Ownership
     - A read's slot is held by the allocation of the read's own burst, a line is written at most once per allocation, a completion matches the tag table, and a slot is released only after its read has ended.
   * - Burst-ready bits
     - In every state each channel's ready bit equals whether every DW of its next ungranted burst is counted in the fill table (invariant). A fill event lost or counted twice when it meets a grant breaks this.
   * - Latency
     - Every group carries the number of cycles since its beat was accepted. At its fill event the count must be at most 5, so a read can be presented in cycle 7, unless a bank conflict held it or a group ahead of it.
   * - Write queue
     - The queue never holds more than its depth, a beat is never refused, and a full queue is never held by a read. The fill of a slot never moves back.
   * - Deadlock
     - Liveness: from every reachable state each channel with slots can again be read.

Covers make the run fail unless a read is held by a full queue, a write is
held by a read, a grant meets a fill event for the channel's next burst, a
beat completes two lines, two 16-byte completions arrive back to back, a
burst's first beat reads two slots, a failed completion queues behind writes
of its own slot, the queue fills, and a slot is released and requested
again.

Left out
~~~~~~~~

XON is high throughout; flow control is in the message model. The output
FIFO is reduced to room or no room at the start of a burst, and the read
data path after the macros, the descriptor completions and the issuer's
rules are not modelled. Each configuration repeats one packet per channel.
The model has one tag table lookup a cycle and a burst-ready update of one
cycle, as :doc:`spec` gives them; an RTL that spreads either over two cycles
needs the model extended first.

Cases found
-----------

1. XOFF channels keep slots that an XON channel needs (message model, before
   the deadlock property was narrowed). Both channels have a 384-byte packet
   that starts 384 bytes into a block, so each first burst spans two blocks.

   a. Channel B reads its first block, then its second as a needed read with
      two slots free. One slot is left.
   b. Both reads complete. B's XON falls and stays low.
   c. Channel A (XON, credit 1, no slot) needs two blocks for its first
      burst. Its first read does not complete the burst, so it may not take
      the last slot, and A waits until B is XON again.

   The rule stays. An XOFF channel keeps its ordinary slots, since freeing
   them would mean dropping and reading again the data of every
   flow-controlled channel, and no rule that keeps them can let A go on in
   this state. The model was wrong to require it: the deadlock property
   excuses an XON channel only while XOFF channels hold all slots but one
   outside a reserve. An XOFF reserve holder is never excused (mutant 3).
   In the design the XOFF channels must then hold 63 of the 64 slots.

2. A dropped reserve belongs to a packet that the issuer has let go
   (message model, with the rules as :doc:`spec` gives them). Channel A holds
   one slot for a 256-byte packet. Channel B has a 384-byte packet that
   starts 384 bytes into a block, followed by a second packet.

   a. B reads its first block. One slot is left.
   b. B reads its second block, the packet's last, into that slot: a needed
      read that completes B's first burst, so it takes the reserve.
   c. B's packet is now fully requested, and the issuer takes B's next
      descriptor, since a reserve only stops reads.
   d. The reserve read completes and B's XON falls. The reserve is dropped
      and B's read pointer must go back into the first packet, whose address
      and length the issuer no longer holds.

   The rule must change: a channel that holds the reserve slot takes no new
   descriptor until the burst that needed it is granted. The model holds
   this rule, and mutant 6 is the rule as first written.

The pipeline model found no counterexample to the rules of :doc:`spec`. It
fixed the points below, each of which :doc:`spec` leaves open, and each
mutant that breaks one of them is caught.

Decisions
---------

* A failed completion's fill raise enters the write queue behind the earlier
  groups of its slot as an entry that writes nothing. Raised any earlier, it
  counts lines that are still queued and the fill later moves back
  (pipeline mutant 4).
* A burst's ready bit looks at every slot that the burst touches, and a fill
  event for either slot updates it, because the two reads of a spanning
  burst complete in any order (pipeline mutant 3).
* A burst of a channel's next packet never counts the fill of a slot's
  previous allocation. The model tells allocations apart by a generation
  bit; in the design the slot list does it, since a slot joins the list only
  when its read is issued.
* ``rd_block`` is the queue being full at the start of the cycle, and the
  segmenter holds its burst in place while it is high. The queue then
  retires its head in that cycle, so no depth of one or more can overflow.
* The reservation ends at the channel's next grant, the drop may happen in
  any cycle after the read has ended while the channel is XOFF, and the read
  pointer goes back to the first byte of the dropped block.
* A bad mark goes with its slot. A reserve slot whose read failed and was
  then dropped does not make its packet bad if the block is read again
  without error.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Rule broken
     - Caught by
   * - messages 1
     - a slot is freed at the first read of its last line
     - a burst reads a slot its channel does not hold
   * - messages 2
     - no reserve: a needed read needs two free slots
     - deadlock with both channels XON, each holding one slot of a spanning burst
   * - messages 3
     - the reserve is taken without XON and never dropped
     - deadlock behind an XOFF reserve holder
   * - messages 4
     - the reserve is dropped before its read ends
     - an outstanding tag names a free slot
   * - messages 5
     - needed reads are held to the credit
     - deadlock of a lone channel at credit 1 whose burst spans two blocks
   * - messages 6
     - the reserve holder may take a new descriptor
     - the dropped block's packet is no longer held (case 2)
   * - pipeline 1
     - a grant computes the ready bit without this cycle's fill event
     - ready-bit invariant (fill lost)
   * - pipeline 2
     - the fill event's update wins over the grant's
     - ready-bit invariant (burst counted twice)
   * - pipeline 3
     - the ready bit looks at the burst's last slot only
     - ready-bit invariant
   * - pipeline 4
     - a failed completion's fill raise goes ahead of queued writes
     - the fill of a slot moves back
   * - pipeline 5
     - the queue writes one line a cycle
     - write queue overflow
   * - pipeline 6
     - a full queue does not hold the read
     - a full write queue is held by a read
   * - pipeline 7
     - a failed completion does not raise the fill
     - liveness: the channel is never read again

Runs
----

Both models were run with ``make -C model model`` on two threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - messages
     - 2,967,878
     - 13,206,718
     - 49 s
   * - pipeline
     - 1,303,986
     - 3,543,832
     - 134 s

The pipeline run spends about two thirds of its time proving the two
liveness properties. ``make -C model mutants`` catches all thirteen mutants
in under 4 minutes, every one within 5 s except pipeline 7, which only the
liveness proof catches (115 s).
