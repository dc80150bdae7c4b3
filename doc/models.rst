Protocol models
===============

The slot, credit and reorder protocol is checked by two Murphi models in
``model/``, verified with rumur. ``messages.m`` holds the protocol between
the issuer, the completer, the reorder slots, the scheduler and the
segmenter as atomic messages. ``pipeline.m`` holds the completion path and
the scheduler cycle by cycle. Both are checked with two channels, the
smallest count at which requests collide. The message model has four
slots, the fewest in which a read outside the reserve can commit, and is run
again with three. The pipeline model has four, the
fewest over which a chained grant can skip a packet that ends in its second
slot and then hop over two single-slot packets.

``make -C model model`` builds the verifiers (rumur, then gcc with ``-O2
-mcx16``), runs the message model at both sizes and the pipeline model, each
on four threads unless ``THREADS`` is given, and fails when a property fails,
a verifier does not build or a run takes longer than 600 s. The four-slot
message model takes 110 s on three threads on a shared machine. Its version
before reserve reads took 163 s on four threads on a quiet machine and gave
no result within 300 s on two threads beside a full pass of the flow, hence
the limit. ``make -C model mutants`` runs each model again with one rule broken
at a time and fails unless every such mutant is caught by a property. Scratch
files and logs are written to ``build/model`` unless ``SCRATCH`` is given.

Message model
-------------

Contents
~~~~~~~~

Each channel is given 0 to 2 packets, three at most in all, and a credit of
1 or 3 at the start. The issuer takes a channel's next descriptor once the
current packet is fully requested and reads the packet block by block, one
slot a read, by the read-ahead, needed and reserve rules of :doc:`spec`. A
read commits while at least four slots are free. Below that only an XON
channel's needed read commits, as a reserve read, and with one slot free
only if it completes the burst. XON is sampled at the commit. A reserve read
stops the channel's reads and its next descriptor until the channel needs a
read again or its next burst is granted. The tag of a read is its slot. The completer answers every open read in
address order, either whole or split at a line boundary, and answers
different tags in any order. A completion is one atomic message, so
completions interleave only between TLPs. A failed completion (UR or CA)
can end a read at any point: it marks the slot bad and raises the slot's
fill to the end of the read without writing.

The scheduler grants the next burst of a channel that is XON and whose
bytes have all arrived into a queue of granted bursts (two places in the
model, four in the RTL). The segmenter
sends the head of that queue whole, reading its bytes from the channel's
slots, and then frees every slot whose last requested byte the burst
carried. An XOFF channel gives back its newest slot once the slot's read
has ended, if no granted burst reads it and the issuer still holds its
packet: a reserve read at once, any other read while fewer than two slots
are free and its packet is not fully requested. A slot that the burst
pointer has entered counts as read by a granted burst while a burst of its
channel waits to be sent. The channel's read pointer goes back to the first
byte of that block.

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
     - 4
   * - Free slots a read needs outside the reserve
     - 4
     - 4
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
     - 1 or 3
   * - Granted-burst queue
     - 4
     - 2
   * - Packets per channel
     - unbounded
     - 0 to 2, three in all

With four slots a read outside the reserve goes only into an empty pool,
and every other read is a reserve read. A credit of 3 lets a channel hold
three slots by read-ahead, which the stalls of the rules before reserve
reads need at this size (cases 1 and 3, mutant 8). The fourth slot
multiplies the state count, so the credit of 2 and the runs in which both
channels have two packets were cut. The model is run a second time with
three slots, credits of 1 or 2 and up to two packets on each channel, the
sizes of release 1.2, at which every read is a reserve read. The covers of
an XOFF read with four slots free and of a slot given back while slots are
short are waived there.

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
     - Once XON is frozen, every XON channel sends all its packets. Some rule is enabled in every state until then. The verifier's stuck-state detection reports any state without a successor.

After the freeze, every rule moves a finite count forward except the
give-back, which moves a read pointer back. Only XON channels make reserve
reads, and any other give-back needs fewer than two free slots, which the
reads of XOFF channels, made with four free, never bring about alone. An
XOFF channel therefore reads a given-back block again only after XON
channels have read and freed slots, and runs after the freeze end. A state
without an enabled rule is the only way a frozen run can fail to finish.
With every XON bit set at the freeze the condition requires every packet to
be sent, so the check also covers deadlock with all channels XON.

A read that commits while four or more slots are free leaves at least three
free, and every slot it took that is still held was busy after the latest
such commit, so these reads never hold more than all slots but three. Every
other slot was taken by a reserve read of an XON channel, which the channel
gives back once it is XOFF and the read has ended, unless a granted burst
reads the slot. Mutant 7, which lets XOFF channels read while two slots are
free, and mutant 8, the rule before reserve reads, both stall.

Covers make the run fail unless these cases are reached: a read beyond the
credit, the second burst of a lone channel at credit 1 running into the next
block, a split completion, a failed completion after data, a reserve read
with two slots free, a grant while the other channel holds the reserve at
XOFF, a reserve slot given back, a slot given back while slots are short, a
burst that reads two slots, a burst that ends inside the last line of a
slot it keeps, a bad packet sent, an XOFF read that commits with four slots
free, and an XON read with three slots free while the XOFF channel has a
read that the rule without the four-slot limit would commit.

Left out
~~~~~~~~

Descriptor fetch, head write-back, the output FIFO, resets and round-robin
fairness (the scheduler grants any ready XON channel) are not modelled.
Requests are not rounded to DWs. Malformed and poisoned completions are
left to the testbench, since their effect on a slot is that of a failed or a
good completion. Packets of three blocks are cut to keep the run short. With
a fourth shape (start 3 units, length 6 units) the model of three slots
explored 8,414,774 states without an error, in 136 s on a quiet machine and
213 s on a busy one, which is too close to the time limit for ``make``.

The four-slot rule and the give-back are checked with these limits:

* At four slots the credit of 2 is not run, and no run has both channels
  with two packets. With credits of 1 to 3 and three packets in all the
  model explored 18,255,368 states without an error in 320 s on four
  threads under the rules before reserve reads, over the time limit. The
  run at three slots has both, but every read there is a reserve read.
* A read outside the reserve goes only into an empty pool, so the four-slot
  rule is exercised only at exactly four free slots.
* With two channels there is one XOFF channel at a time. Stalls built from
  the slots of several XOFF channels are covered only by the counting
  argument under Properties.
* XON is sampled in the same step as the read commits. The synchronizer's
  delay and a change of XON between pick and commit are not modelled.
* A give-back is one step. The scheduler's evaluation requests, the tail
  lookup and the issuer's veto while it reads the channel are left to the
  testbench.
* An XOFF reserve holder stalls the XON channel only at three slots, so
  mutant 3 runs at that size.

Pipeline model
--------------

Contents
~~~~~~~~

The model runs one ``clk_core`` cycle per rule and follows the RTL of
``rdma_write_aligner``, ``rdma_reorder_banks``, ``rdma_scheduler`` and
``rdma_segmenter`` register by register. In each cycle the completer may
offer a beat, the issuer may issue a read, and the output FIFO may or may not
have room for the burst at the head of the grant queue. Completions follow
:doc:`interface`: three header DWs and five payload DWs in the first beat,
eight DWs in every later beat, the beats of one completion consecutive but
possibly with idle cycles between them, completions split only at 64-byte
boundaries, and a failed completion of one beat without data. ``rc_ready``
is never low, so the model never refuses a beat.

.. list-table:: Completion stages
   :header-rows: 1

   * - Cycle after the beat is accepted
     - Model register
     - Work in the cycle
   * - 1
     - ``input``
     - tag table lookup
   * - 2
     - ``decoded``
     - checks and tag table update
   * - 3
     - ``aligned``
     - the aligner finds the lower and upper line of the beat and writes an entry into the ring
   * - 4
     - ``ring``
     - the head group is written, both lines in one cycle, unless a read uses one of its banks
   * - 5
     - ``fill_event``
     - the slot's fill, done and bad bits are written, and the owner is marked dirty or made ready

The ring keeps a header beat that completes no line until the beat after it
is written, and counts it, as the RTL does. ``rd_block`` is high in every
cycle that starts with five beats in the ring. A failed completion enters the
ring as an entry that writes nothing and carries the request's end with the
done and bad bits. The fill is kept in whole lines, rounded down, and a fill
that reaches the end of a slot wraps to 0 lines with its done bit set, as in
the RTL's 4-bit field.

The scheduler is the RTL's slot table (owner, offset, last, end of packet,
next, head, second and tail flags, fill, done, bad), the channel bits (upper,
start, ready, dirty), the three-stage operation pipeline with the round
robins of its grant and evaluation picks, chained grants, skips and hops,
the link of an issued slot in the next cycle with late links, and the grant
queue of four places with its place count. A slot read through a chained operation's guess is read by number,
including slot 0 when the guess names no slot. The segmenter takes the head
burst when it has room, reads two lines in the first beat and one in each
later beat, holds while ``rd_block`` is high, and releases a burst's slots
through its release queue of four, which holds the end of a burst that would
overfill it. A released slot reaches the issuer as ``slot_free_valid`` in the
next cycle and can be issued again from the cycle after that.

A grant that moves the pointer to a packet which starts past the middle of
the second slot and runs into the slot after it makes the channel ready when
the second slot's request has ended and the slot after it has ended its
request or holds the burst's lines, which end at the packet's offset less
128 bytes. The fill and done bits of that slot are read by number. A
chained operation after a skip or a hop reads one slot, and misses when the
packet there runs on into the next slot. The operation chained after the
miss then reads that slot again as its head, with the slot after it as its
second, starts at the packet's start and is not skipped (a rehead). It holds
when the packet's first burst has its lines. For a packet that starts past
the middle of its slot, the head slot's request must have ended and the slot
after it must hold the lines by the rule above. For any other packet, the
head slot's request must have ended or its fill must reach 128 bytes past
the packet's offset. The head slot's bits are those of the missed read, a
cycle old, and the later slot's are read by number. A rehead may be chained
again before it is known to hold.

A grant that ends its packet in the second slot, or a skipped single-slot
grant that ends its packet, moves the pointer to a new head that the
operation did not read. When that slot has ended its request and holds the
end of its packet, the grant sets the channel's ready bit as well as its
dirty bit (``jump_ready``). The slot's done and end-of-packet bits are read by
number. A grant picked for the channel in that write cycle then finds the
bit set in its read cycle and holds, where before it gave its place back.
The model marks such a grant through the read and write stages for the
cover below.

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
     - 4 of 8 lines
   * - Banks
     - 4, bank ``L[1:0]``
     - 4, bank ``line[1:0]``
   * - Line
     - 32 bytes
     - 32 bytes
   * - Burst
     - 256 bytes, half a slot
     - 128 bytes, half a slot
   * - Slot fill
     - 4 bits of lines, done, bad
     - 3 bits of lines, done, bad
   * - Write ring
     - 6 entries, 5 beats
     - 6 entries, 5 beats (3 entries in configuration 0)
   * - Grant queue
     - 4
     - 4
   * - Release queue
     - 4
     - 4

Each channel sends its packet shapes in turn for ever. A channel issues its
reads in packet order into the lowest free slot while it holds fewer slots
than its credit, at most one read every two cycles.

.. list-table:: Configurations (packets as start in the block and length, in bytes)
   :header-rows: 1

   * - Configuration
     - Channel 0
     - Channel 1
     - Credits
     - Case
   * - 0
     - 0, 48
     - 24, 16
     - 1, 1
     - a beat that completes two lines, and a ring of three entries that fills
   * - 1
     - 240, 160
     -
     - 2
     - a first burst from the last line of one slot into the next, chained grant into the second slot
   * - 2
     - 24, 16
     -
     - 3
     - one-beat packets in their own slots, a chained grant in every cycle, 16-byte completions back to back
   * - 3
     - 8, 136
     - 20, 140
     - 1, 1
     - long misaligned reads on two channels
   * - 4
     - 16, 352
     -
     - 2
     - grants into the upper half, a burst with three lines in one slot and one in the next
   * - 5
     - 224, 48, then 0, 16, then 32, 16
     -
     - 4
     - a packet that ends in its second slot followed by two single-slot packets, so chained grants skip and hop
   * - 7
     - 160, 160, twice, then 224, 48
     -
     - 4
     - a skip to a packet that runs into the next slot, so the chained operation after the miss reheads, and a grant to a spanning packet that the next slot's fill makes ready
   * - 8
     - 32, 256, then 0, 16
     -
     - 3
     - a second burst that ends its packet in the second slot, so no chained operation follows it and a grant picked in its write stage holds by ``jump_ready``

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Data
     - A line read in cycle ``t`` was written before ``t``, or belongs to a failed slot and has no write pending. A burst is granted only when every line it reads is written in that sense.
   * - Ownership
     - A read's slot is held by the burst's channel, a line is written at most once per allocation, a completion matches the tag table, and a slot is released only by a burst of its own channel after its read has ended.
   * - Order
     - Every grant starts at the channel's next byte, in the oldest of its slots that no earlier grant has freed, carries 128 bytes unless it ends its packet, has the right start and end of packet, runs into the channel's next slot exactly when it crosses the end of its slot, and frees exactly the slots whose last requested byte it carries. The model keeps its own list of each channel's slots for this.
   * - Ready bits
     - A channel outside the operation pipeline whose ready bit is set has every line of its next burst written (invariant).
   * - Latency
     - A group's fill event comes at most 5 cycles after its beat was accepted, unless a bank conflict held it or a group ahead of it.
   * - Write ring
     - The ring never holds more than five beats, a beat is never refused, and a full ring is never held by a read. The fill of a slot never moves back.
   * - Scheduler
     - The RTL's assertions: one head, one second and one tail slot per channel at most, the second slot of an operation is its head's successor, a skipped grant lies in one slot, a grant finds its place in the queue free, and no two links of a channel are in flight. The count of taken places equals the grants in the read and write stages and in the queue (invariant).
   * - Deadlock
     - A channel whose next burst has every line written is ready, dirty, in the operation pipeline, or has a beat or group of its slots on the way to the scheduler (invariant). The verifier's stuttering detection reports any state from which every rule leads back to the same state.

Covers make the run fail unless each of these is reached: a read held by a
full ring, a write held by a read, a burst that reads two slots and one
whose first beat does, a beat that completes two lines, a kept header beat,
16-byte completions back to back, a failed completion behind queued writes
of its slot, a grant into the upper half, a grant that runs into or ends in
the second slot, a grant that moves to a packet in the second slot, a grant
that finds the next slot not yet linked or takes a slot linked in flight,
a grant of a failed slot, a grant of a channel in its write stage, chained
grants that hold after each of the three kinds of grant and that miss,
one that takes a slot linked in the grant's read cycle, a rehead that holds and
is granted and one that misses, a grant to a spanning packet in the second
slot that the fill of the slot after it makes ready before that slot's
request has ended, a grant that sets ``jump_ready`` two slots on and one
that sets it past a single-slot packet, a grant picked in its channel's
write stage that holds by that bit, a fill event for a channel in the
pipeline and one that makes its channel ready, a full grant queue, and a
slot released and issued again. Configurations 0 to 6 reach neither the
rehead nor the span made ready by a fill, which configuration 7 was added
for. In configurations 0 to 7 a grant that sets ``jump_ready`` starts its
packet, and at these sizes a chained operation always follows it and writes
the bit again before it is read. Configuration 8 was added for a grant
picked in the write stage that holds by the bit.

Left out
~~~~~~~~

XON is high throughout, so the reserve slot, its drop and the ``need``
output are left to the message model. The issuer's read-ahead, needed and
reserve rules are reduced to the credit, and a released slot may be issued
again sooner than a PCIe round trip allows. The output FIFO is reduced to
room or no room for the head burst. The read data path after the macros,
the bad mark carried to a packet's last beat, the tag table's bypass for a
header right behind a one-beat completion, descriptor completions, flush and
resets are not modelled. The ring's residue is not modelled as data, since
the ring never holds more than five beats and so never overwrites it.

The model was cut to stay under five minutes, which leaves out the
following:

* Configurations 5 to 8 have no failed or split completions. Configurations
  5 and 7 were each run once with them (see Runs).
* In configuration 5 the completer answers reads in issue order. In
  configuration 7 it answers them in any order, so that the packet after a
  skip can be complete before the grant that skips to it.
* In configurations 0, 3, 6, 7 and 8 the issuer takes a free slot in the
  first cycle it may, so late links are exercised only in configurations 1,
  2, 4 and 5.
* Only a rehead after a skip, of a packet that starts past the middle of its
  slot, is reached. A rehead after a hop needs a packet that ends in its
  second slot, a single-slot packet and a packet that runs past its slot to
  be held at once, five slots against the model's four. No packet of
  configuration 7 that runs past its slot starts at or below the middle of
  it.
* The fields of a released slot are cleared in the model. The RTL keeps
  them, and they are read only by a chained operation whose guess names no
  slot, which then misses, and by lookups that a tail flag masks. A run with
  the fields kept is recorded under Runs.
* The deadlock property is a safety check rather than a liveness proof,
  which takes far longer than five minutes over all configurations. It does
  not find a channel that stays ready or dirty for ever while another
  channel runs. A proof that every channel is read again from every state
  was run for the two-channel configurations alone (see Runs).
* At these sizes the ring of six entries never fills. Configuration 0
  therefore runs the ring with three entries, and only there is
  ``rd_block`` exercised.
* No more than four bursts are ever granted ahead of the segmenter at these
  sizes, so the grant queue is filled but never asked for a fifth place.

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

   The rule changed. B's reads below four free slots are reserve reads,
   which keep B's block pointer and descriptor, and B gives both slots back,
   newest first, once it is XOFF and the reads have ended. A then reads its
   two blocks, and B reads them again after its XON rises. The deadlock
   property excuses no stall.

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

3. Slots taken while XOFF and while XON stall an XON channel together
   (message model of four slots at credits of 1 or 3, with two slots kept
   for XON channels and the deadlock property excusing only stalls in which
   the slots taken while XON alone hold all slots but one). Channel A has a 384-byte packet
   that starts 384 bytes into a block. Channel B, at a credit of 3, has a
   256-byte packet at the start of a block, followed by a 512-byte packet
   that starts 128 bytes into a block.

   a. B is XOFF and reads its first packet's block with all four slots
      free, as the new rule allows.
   b. B takes its second descriptor, and the read completes.
   c. B is XON again and reads both blocks of its second packet ahead,
      within its credit, with three and then two slots free. One slot is
      left.
   d. Both reads complete without a grant to B. B's XON falls and stays
      low.
   e. A needs two blocks for its first burst, and its first read may not
      take the last slot, so A waits until B is XON again.

   The rule changed. Read-ahead needs four free slots for every channel, so
   B's read-ahead in step c does not commit, and a needed read there would be
   a reserve read that B gives back once it is XOFF. Mutant 8 is the rule
   before the change and stalls in this way.

The pipeline model, brought to the RTL's write ring and three-stage
scheduler, found no counterexample in the RTL's behaviour, nor did it after
the span readiness and rehead rules of revision 2 or after ``jump_ready``.
The points below
were fixed by the models where :doc:`spec` leaves them open, and each mutant
that breaks one of them is caught.

Decisions
---------

* A failed completion's fill raise enters the write ring behind the earlier
  groups of its slot as an entry that writes nothing. Raised any earlier, it
  counts lines that are still queued and the fill later moves back
  (pipeline mutant 4).
* A burst's ready bit looks at every slot that the burst touches, because
  the two reads of a spanning burst complete in any order. An evaluation of
  a spanning burst needs the head slot's request to have ended as well as
  the lines of the second slot (pipeline mutant 3).
* A burst of a channel's next packet never counts the fill of a slot's
  previous allocation, because the fill, done and bad bits are cleared when
  the read is issued and the slot joins the channel's list only when it is
  linked.
* ``rd_block`` is high in exactly the cycles that start with a full ring, and
  the segmenter presents no read while it is high. The head group is then
  written in that cycle, so the ring never overflows (pipeline mutant 6).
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
     - no reserve at one free slot: a needed read needs two free slots
     - deadlock with both channels XON, each holding one slot of a spanning burst, at three slots
   * - messages 3
     - reserve reads are taken without XON and never given back
     - deadlock behind an XOFF reserve holder, at three slots
   * - messages 4
     - a slot is given back before its read ends
     - an outstanding tag names a free slot
   * - messages 5
     - needed reads are held to the credit
     - deadlock of a lone channel at credit 1 whose burst spans two blocks
   * - messages 6
     - the reserve holder may take a new descriptor
     - the packet of a slot given back is no longer held (case 2)
   * - messages 7
     - every channel reads while two slots are free, with no reserve reads above one free slot
     - deadlock of an XON channel behind slots that the other channel took while two were free
   * - messages 8
     - an XON channel's read-ahead and needed reads take a slot while two are free, and only the last slot is a reserve (the rule before reserve reads)
     - deadlock of an XON channel behind read-ahead that an XOFF channel took while XON
   * - pipeline 1
     - a fill event for a channel in the operation pipeline is dropped
     - a channel with a written burst is forgotten
   * - pipeline 2
     - a fill that ends a head packet makes its channel ready while it is in the pipeline
     - a channel with a written burst is forgotten
   * - pipeline 3
     - the ready bit of a spanning burst ignores whether the head slot's request has ended
     - ready-bit invariant
   * - pipeline 4
     - a failed completion's fill raise goes ahead of queued writes
     - the fill of a slot moves back
   * - pipeline 5
     - the ring writes one line a cycle
     - write ring overflow
   * - pipeline 6
     - a full ring does not hold the read
     - a full write ring is held by a read
   * - pipeline 7
     - a failed completion does not set the done bit
     - a channel with a written burst is forgotten
   * - pipeline 8
     - a chained grant holds whatever its guess
     - a grant of a channel that holds no slot
   * - pipeline 9
     - a chained operation after a grant whose second slot was the tail reads no second slot, although a slot was linked after it in the grant's read cycle
     - the second slot of a chained grant is not its head's successor
   * - pipeline 10
     - a grant that moves to a packet spanning two slots looks at the second slot's fill alone, not at its done bit and the slot after it
     - a burst granted before its data is written
   * - pipeline 11
     - the write stage ignores a slot linked while the operation is in flight
     - the second slot is not its head's successor
   * - pipeline 12
     - a grant that is found not ready keeps its place in the grant queue
     - place count invariant
   * - pipeline 13
     - the lines a burst needs are counted rounded down
     - ready-bit invariant
   * - pipeline 14
     - a chained grant that misses does not mark its channel dirty
     - a channel with a written burst is forgotten
   * - pipeline 15
     - a grant that moves to a spanning packet in the second slot waits for the slot after it to end its request (the rule before revision 2)
     - cover of a span made ready by a fill not hit
   * - pipeline 16
     - no rehead: the operation chained after a single-slot miss misses too (the rule before revision 2)
     - covers of a rehead not hit
   * - pipeline 17
     - no ``jump_ready``: a grant that moves the pointer two slots on or past a single-slot packet leaves the ready bit low (the rule before ``jump_ready``)
     - cover of a grant picked in the write stage that holds by ``jump_ready`` not hit

Runs
----

The message model's row is from a run before reserve reads with ``make -C
model model`` on two threads. Its current runs are under Reserve reads and
give-back. The pipeline model was run on two threads, with the chained
operation that takes a slot linked in the grant's read cycle.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - messages
     - 2,967,878
     - 13,206,718
     - 67 s
   * - pipeline
     - 5,130,251
     - 12,871,019
     - 341 s

The pointer of the last evaluation raised the pipeline model from 4,327,309
states with the pick by lowest number to 5,155,203 (12,947,309 rules, 212 s
on three threads), and taking the slot linked in the grant's read cycle
lowers it to 5,130,251. The counts by
configuration below are from the pick by lowest number. Configurations 0 to
6 give 3,633,091 states, 24 more than before the revision 2 rules, and
configuration 7 alone gives 626,172 (78 s on one thread). With
``jump_ready``, configurations 0 to 7 give 4,259,263 states, exactly as
before it, and configuration 8 alone gives 68,046 (2 s on four threads). The
pipeline run takes 4 minutes 5 s with its build on three threads.

The seventeen pipeline mutants were built with the recipe of ``make -C
model pipeline-1`` to ``pipeline-17``, three builds at a time, and verified
one after the other on three threads. Every one is caught. The message
mutants were not run again.

.. list-table:: Pipeline mutants with the round-robin evaluation pick, three threads
   :header-rows: 1

   * - Mutant
     - Caught by
     - States
     - Time
   * - pipeline 1 to 14
     - the property of the mutant table, pipeline 8 first by the second slot of a chained grant that is not its head's successor
     -
     - at most 18 s each (pipeline 10), the others at most 9 s
   * - pipeline 15
     - cover of a span made ready by a fill not hit
     - 5,154,607
     - 224 s
   * - pipeline 16
     - covers of a rehead not hit
     - 5,150,511
     - 203 s
   * - pipeline 17
     - cover of a grant picked in the write stage that holds by ``jump_ready`` not hit
     - 5,155,203
     - 205 s

With the slot linked in the grant's read cycle taken, pipeline mutants 1 to
14 were run again on three threads and every one is caught, pipeline 9 in
4 s. Pipeline 15 to 17 were not run again.

Pipeline 17 reaches the covers of ``jump_ready`` itself, since the bit is
still computed and only its write to the ready bit is left out, so it is the
cover of the grant that holds which catches it. The paragraph below is from
the run before ``jump_ready``.

The sixteen pipeline mutants of ``make -C model mutants`` were run on four
threads, and every one is caught, in 12 minutes with their builds. The
message mutants were not run again. Every pipeline mutant is caught within
10 s, pipeline 10 among them in configuration 5, except pipeline 15 and 16
(133 s and 132 s), which fail only once the whole state space has been
searched and a cover is found not hit. Pipeline 8 is now first caught by a
burst granted before its data is written.

The runs below, outside ``make``, check what the pipeline model's cuts
leave out. None found an error. They are kept out of ``make`` because each
comes close to the time limit or, for the liveness proofs, holds only some
configurations. The first four were run before the revision 2 rules. The
last was run with them on four threads, and the only covers it did not hit
are those that other configurations reach. None was run again with
``jump_ready`` or with the round robin of the evaluation pick.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
   * - all configurations, with the fields of released slots kept
     - 6,103,949
     - 250 s
   * - configuration 5, with failed and split completions
     - 4,440,053
     - 230 s
   * - configuration 0, with a liveness proof that each channel is read again
     - 9,802
     - 1 s
   * - configuration 3, with a liveness proof that each channel is read again
     - 2,207,467
     - 403 s
   * - configuration 7, with failed and split completions
     - 9,117,677
     - 305 s

ECO 1 (release 1.2)
-------------------

ECO 1 changes the pipeline model with the RTL, in the copy that ``make
model-eco1`` builds and runs. ``rd_block`` is a mask of the four banks. In a
cycle that starts with five beats in the ring it holds the banks of the head
group, and in every other cycle it is clear. The segmenter holds a read only
while one of its lines lies in a held bank, and a read still wins a bank over
the head group, so the head group of a full ring is written in that cycle
while a read on the other banks goes on. The RTL registers the mask a cycle
early from the slots as they stand. At the RTL's depth of six the group of a
full ring is never the slot written in that cycle, so the model takes the
mask from the ring at the start of the cycle.

In configuration 0 every read and every group use banks 0 and 1, so the model
reached exactly its old state count with the new rule. Configuration 6 runs
the ring with three entries, as configuration 0 does, with channel 0 sending
48 bytes from the start of its block at a credit of 2 and channel 1 sending
48 bytes from byte 24 at a credit of 1, without failed or split completions.
Channel 1 reads line 2 in its second beat, and a new cover requires such a
read beside a head group that writes banks 0 and 1 of a full ring. Mutant 6
clears the mask and is caught because a full ring is held by a read. With
that assertion taken out, the ring overflows in configuration 6. It never
overflows at a credit of 1 on both channels, because no burst can be read
while both slots are being filled.

.. list-table:: ECO 1 runs, two threads
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - messages
     - 2,967,878
     - 13,206,718
     - 55 s
   * - pipeline, seven configurations
     - 3,633,067
     - 9,051,370
     - 140 s

All fourteen pipeline mutants are caught (4 min 47 s in all, pipeline 10 the
longest at 94 s). Pipeline mutant 8 is now first caught by the grant that
does not start at the channel's next byte. No counterexample to the new rule
was found, so it added no bench case.

Slots kept for XON channels
---------------------------

These runs are of the rules before reserve reads. The message model held the
issuer's rule of two slots kept for XON channels and is checked at four slots and at three, as described under
Message model. Both runs and the pipeline model were run with ``make -C
model model`` on four threads on a shared machine.

.. list-table:: Runs, four threads
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - messages, four slots
     - 7,964,746
     - 36,056,564
     - 163 s
   * - messages, three slots
     - 2,967,878
     - 13,133,650
     - 43 s
   * - pipeline
     - 3,633,067
     - 9,051,370
     - 100 s

At three slots the model reaches exactly the state count of release 1.2,
because no XOFF read commits there and every slot records an XON read. A
second run of both message models took 196 s and 47 s under a heavier load,
which leaves the four-slot run less than a third of the time limit in hand.

``make -C model mutants`` catches all twenty-one mutants in nine minutes on
four threads, every one within 10 s except messages 7 (36 s). Messages 3
runs at three slots. At four it gave no result within 300 s, after 15
million states, because the reserve holder then keeps at most one other
slot that no send frees, which leaves the XON channel two slots or the
reserve. Pipeline mutant 8 was first caught by the second slot of a chained
grant that is not its head's successor.

The runs below, outside ``make``, found the cases and set the sizes. Every
one is at four slots.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - credits of 1 to 3, three packets in all
     - 18,255,368
     - 320 s, four threads
     - no error
   * - credits of 1 to 3, two packets on each channel, the deadlock exception only for slots taken while XON
     - 7,435,917 at the error
     - 119 s, four threads
     - deadlock (case 3)
   * - credits of 1 or 3, the deadlock exception only for slots taken while XON
     - 2,092,338
     - 80 s, two threads
     - deadlock (case 3)
   * - credits of 1 or 3, the deadlock exception only for the stall of case 3
     - 1,015,990
     - 37 s, two threads
     - deadlock (case 1 at four slots)
   * - credits of 1 or 2, three packets in all, no deadlock exception
     - 7,426,002
     - 184 s, four threads
     - no error

Reserve reads and give-back
---------------------------

The message model with the four-slot rule for every channel, reserve reads
and the give-back, and with no deadlock exception, was run with ``make -C
model model THREADS=3`` on a shared machine. The pipeline model is
unchanged.

.. list-table:: Runs, three threads
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - messages, four slots
     - 3,211,326
     - 14,602,680
     - 110 s
   * - messages, three slots
     - 3,039,058
     - 12,966,593
     - 67 s
   * - pipeline
     - 4,327,309
     - 10,731,451
     - 187 s

Every cover is hit at both sizes. The eight message mutants are caught with
``make -C model messages-1`` to ``messages-8`` on three threads, messages 7
in 28 s and messages 8 in 24 s, every other one within 1 s. Messages 2 runs
at three slots, because at four a reserve read with two or three slots free
completes any spanning burst. The pipeline mutants were not run again.

Give-back of a head slot in the middle of its packet
----------------------------------------------------

With the head slot given back while no burst of its channel waits, the
message model was run with ``make -C model model THREADS=3 LIMIT=1800`` on a
shared machine. Every cover is hit, and the 25 mutants are caught with
``make -C model mutants THREADS=3 LIMIT=900``.

.. list-table:: Runs, three threads
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - messages, four slots
     - 8,452,726
     - 42,225,454
     - 284 s
   * - messages, three slots
     - 7,664,370
     - 35,898,089
     - 157 s
   * - pipeline
     - 5,130,251
     - 12,871,019
     - 179 s

The model has two channels, so it never holds a head slot of an XOFF
channel in the middle of its packet while a third, XON channel waits for
slots. The bound of that wait is checked by the ``credit`` run alone.
