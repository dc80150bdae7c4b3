Rawson-DMA specification
========================

Rawson-DMA moves transmit packets from host memory to one 200G Interlaken
port. Software posts 16-byte descriptors on a ring per channel and rings a
doorbell. The block prefetches descriptors, reads packet data with PCIe
memory reads, puts the completions back in order in a 32 KB reorder buffer,
and sends each channel's data as bursts of at most 256 bytes on a 256-bit
stream, as the Interlaken flow-control calendar allows. The ports and
registers are in :doc:`interface`, the signals between units in
:doc:`units`. Every unit runs on ``clk_core`` but the register port on
``clk_cfg`` and the read side of the output FIFO and the Interlaken output
on ``clk_ilk``.

Data path
---------

Reads
~~~~~

A data read never crosses a 512-byte boundary of host address, so none
crosses 4 KB. A packet is read block by block: a first read from its first
byte, rounded down to a DW, to the end of its block, then whole 512-byte
blocks, then a last read that ends at its last byte rounded up to a DW. A
packet that lies in one block is read at once. Tags 0 to 63 are data reads
and equal the slot number. Tags 64 to 127 are descriptor reads, tag 64 plus
the channel.

Slots and lines
~~~~~~~~~~~~~~~

Slot ``s`` holds the 512-byte host block of its read at the block's own
offsets, so byte ``b`` of the block is in line ``b[8:5]`` at byte ``b[4:0]``.
Line ``L = 16 s + line`` is in bank ``L[1:0]`` at word ``L[9:2]``. Bank ``k``
is the four macros ``u_reorder_s0_bk`` to ``u_reorder_s3_bk``, and macro
``u_reorder_sq_bk`` holds bits ``64q + 63`` to ``64q`` of the line. Two
consecutive lines always lie in different banks. Completions are split only
at 64-byte boundaries, so every line is written by exactly one completion
and no line is ever read, modified and written.

Completion pipeline
~~~~~~~~~~~~~~~~~~~

``rdma_reorder`` takes the completion stream in five stages.
``rdma_cpl_decode`` holds the first two, ``rdma_write_aligner`` the third and
``rdma_reorder_banks`` the last two. ``rc_ready`` is low only in reset, so a
beat is accepted in every cycle that ``rc_valid`` is high.

.. list-table::
   :header-rows: 1

   * - Cycle after the beat is accepted
     - Register
     - Work
   * - 1
     - input register at the pins
     - Tag table lookup by the header's tag.
   * - 2
     - decode register, with the looked-up state
     - Checks. Tag table update, written at the end of the cycle. A header right behind a one-beat completion of the same tag takes that completion's update from a bypass register, since its lookup was too early to see it.
   * - 3
     - beat register
     - Data beats are rotated into line positions and written into the write ring at the end of the cycle. Descriptor beats are cut into descriptors for the descriptor queue.
   * - 4
     - write ring
     - The head group is presented to its banks, both lines in one cycle, unless a read uses one of them.
   * - 5
     - fill event (``fill_*``)
     - The slot's new fill goes to the scheduler. A read of the line can be presented from the next cycle.

A line whose bytes all arrive in one beat can therefore be read 5 cycles
after the beat is accepted, and a line whose bytes span two beats 6 cycles
after the first of them, without a bank conflict. A line's bytes are counted
only in the cycle after its SRAM write, so the segmenter never reads a line
before it is written.

The tag table (``rdma_tag_table``) keeps, for each slot, an outstanding bit,
a bad bit, the next DW expected and the last DW of the request, as DWs of the
block. Descriptor reads are kept in eight entries, since at most eight are
outstanding. Each holds an outstanding bit, a bad bit, the channel and the
next and last DW modulo 32, and a lookup finds its entry by channel. A
descriptor read is allocated into the lowest free entry.

Stage 2 checks each header against the state of its tag. The tag must be
outstanding, the status successful and the completion must carry data. The
length must be at least one DW and no more than the DWs still due, and a
descriptor completion must carry whole descriptors. The lower address must
equal the next byte expected. A completion for a tag that is not outstanding
is dropped. One that fails another check ends its request, drops its payload
and marks the tag bad. A poisoned completion that passes the checks marks the
tag bad and is taken, except that a poisoned descriptor completion is not.
None of its descriptors is used, its channel stops at its first descriptor
and the later completions of the read are dropped without a count. The results seen at the ports
are in :doc:`interface`.

The write aligner rotates a completion by whole DWs, so that DW ``j`` of
every beat lands at position ``j`` plus the rotation. A beat finishes its
lower line, whose positions below the rotation come from the beat before, and
starts its upper line, which is written only when the completion ends in it.
A beat therefore completes one or two lines of one slot, a group.

The write queue is a ring of six aligned beats with their groups. An entry of
the ring is kept until the group after it has been written, because that
group's lower line takes positions from it, so the ring holds five beats. A
header beat that completes no line is kept without a fill and leaves with the
beat after it. A read always wins a bank over the head group, except in a
cycle that begins with five beats in the ring. ``rd_block`` is then a
registered mask of the banks that the head group writes, and in every other
cycle it is zero. The segmenter holds a read only while one of its lines lies
in a held bank, so the head group is written in that cycle, reads of the
other banks go on and the ring never overflows. A bad completion enters the
ring behind the earlier groups of its slot as an entry that writes nothing
and raises the fill to the request's end, so a slot's fill never moves back.

The mask is taken at the end of the cycle before from the slots as they
stand, which is exact because the head group of a full ring is older than
any slot written in that cycle. The segmenter tests its own read address
registers against the mask register, so the next read address has no path
into ``rd_block`` and the reorder read keeps its single cycle. Release 1.1
held every read in such a cycle, and ECO 1 (release 1.2) brought in the
mask.

Descriptor completions go to a queue of 16 descriptors, which sends one a
cycle as ``dcpl_*``. A beat can complete two descriptors, so the queue takes
two in a cycle. The prefetch unit counts a read outstanding until its
``dcpl_last``, so eight reads returned back to back leave at most nine
entries. A read issued on a ``dcpl_last`` adds to that only if its first
beat arrives within 17 cycles of that ``dcpl_last``, and a first beat comes
no sooner than 32 cycles after its request (see :doc:`interface`).

Reorder read
~~~~~~~~~~~~

A read is presented in cycle ``t`` as one line (``rd_line0``) or two lines in
different banks (``rd_line1`` with ``rd_two``). The macro's own input
register is the address register. The one-hot bank select of each of the
two read ports is registered with the address. In cycle ``t + 1`` each read
port takes its bank's data through a 4:1 AND-OR mux in every quarter, and
its data register (``rd_data0``, ``rd_data1``) captures the line at the end
of the cycle. The mux and the data registers of quarter ``q`` sit in the
channel of the ``s{q}`` cluster.

The read must fit in one ``clk_core`` cycle: the macro's access, 218 ps in
its library view, the wire from the bank to its channel, the mux and the
setup of the data register. The macro view is typical only, so the access
time is an estimate, and the constraints derate it by 10%.

Bursts and the segmenter
~~~~~~~~~~~~~~~~~~~~~~~~

Every burst that does not end its packet carries exactly 256 bytes. The last
carries the rest, 1 to 256 bytes. A packet whose buffer starts ``r = address
mod 32`` bytes into a line is rotated by ``r`` in every burst, and a burst of
``b`` bytes spans ``ceil((r + b) / 32)`` lines, which can lie in two slots.

``rdma_segmenter`` takes the burst at the head of the scheduler's grant
queue when the output FIFO has room for all its beats, so a burst never
stalls on the FIFO. Its first beat reads the burst's first two lines in one
cycle (one if the burst lies in one line), each later beat reads one more
line, and a last beat whose bytes all lie in the line already read reads
nothing. A burst of ``n`` beats therefore takes exactly ``n`` read cycles. The
line shared by two bursts is read twice. The read data is rotated by ``r``
bytes in three steps (8-byte words, pairs, single bytes) and written to the
output FIFO from an output register, three cycles after the read.

A slot is freed only when the last byte requested into it has been read for
a burst, not on the first read of its last line, because the next burst can
start in that same line. The scheduler marks the slots a burst frees when it
grants it, and the segmenter queues them at the burst's end in a queue of
four. A burst that frees a slot does not end while fewer than two places are
free.

A full burst is 256 bytes of one packet, or a packet's whole last burst, all
of whose bytes have arrived. The throughput target counts the ``clk_ilk``
cycles in which an XON channel holds one.

Scheduler
~~~~~~~~~

``rdma_scheduler`` keeps a slot table and a few bits per channel. A
slot's entry is written when its read is issued: owner, the packet's first
byte offset within its block, the offset of the last packet byte in the
slot, an end-of-packet bit and the next slot of the list. The fill is kept
in 32-byte lines, rounded down, with a bit for a request that has ended and
one for bad data. Only the fill that ends a request can stop between lines,
so a burst is ready as soon as the lines it reads are written.

Each channel's slots form a list in issue order, linked by ``next``. The
slot under the channel's burst pointer carries a head flag, the slot after
it a second flag and the newest slot a tail flag. A channel's slots are
found by matching the owner, so no index per channel is kept. An issued slot
is linked after the tail in the next cycle, as head when the list is empty
and as second when the tail is the head. A slot issued in the cycle of a
pick is matched against its old owner, which is harmless because it carries
no flag until it is linked in the read cycle. The burst pointer is the head slot
and two bits per channel: the pointer is at the start of a packet, or in the
upper half of the slot. Because every burst but a packet's last is 256
bytes, a burst runs into the next slot exactly when it starts past offset
256 of a slot that does not end the packet. The ready bit of a burst that
spans two slots looks at both. A grant that moves the pointer to a packet
that starts in the second slot and runs on into the next one reads that
slot's fill and done bit by number, and finds the burst ready when the second
slot's request has ended and the next slot holds the burst's lines, up to the
packet's offset less 256.

Pointers move only in an operation pipeline of three stages, which starts
one operation in every cycle. A grant sends the burst under the pointer to
the grant queue and moves the pointer. An evaluation recomputes a channel's
ready and need bits, and gives back the newest slot of an XOFF channel
(Issuer).

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Pick
     - A grant is picked by round robin among channels that are ready, XON and not in the pipeline, while one of the four places of the grant queue is free. Otherwise a grant in the read stage is chained, as described below. Otherwise an evaluation is picked, in the order given below, among channels that are marked dirty and XOFF channels marked for a give-back check (set by the channel's XON, a link, the end of one of its reads, a give-back, an evaluation that met one of its reads in the issuer or, with its head slot in the middle of a packet, one of its granted bursts, and the fall of the free count below two, and registered a cycle before the pick) whose newest slot was taken by a reserve read, or any such channel while fewer than two slots are free. The owner of every slot is compared with both candidates, and the row of slots that the picked channel owns is registered.
   * - Read
     - Two read ports of the slot table take the head and the second slot of the registered row, each through a 64:1 AND-OR mux. A chained operation selects its two slots by number instead. The channel's pointer and ready bits are taken, and the end of a packet in the second slot is compared with the head's offset. The newest slot of the registered row is found by its tail flag, with its done and end-of-packet bits and the slot before it, which each slot records when it is linked. The channel is compared with those of the four places of the grant queue and of the burst that the segmenter reads.
   * - Write
     - The burst's fields go to the grant queue. The pointer, the ready, need and dirty bits and the head, second and tail flags are written.

Evaluation requests form two groups. The urgent group holds the dirty XON
channels, whose evaluation can make a held burst ready for a grant. The other
group holds the dirty XOFF channels and the give-back checks. An XOFF channel
that holds the reserve asks for an evaluation in every cycle until its read
has ended, so that the reserve is dropped without delay, and give-back checks
of many XOFF channels can fill a rotation. The urgent group is therefore
picked first. After seven urgent evaluations in a row while a request of the
other group waited in the cycle before, the next evaluation goes to the other
group. Within a group the pick takes the first requesting channel above the
one that the group picked last, and wraps to channel 0. The pick meets two
bounds, which assertions in the scheduler check.

.. list-table::
   :header-rows: 1

   * - Request
     - Bound
   * - Dirty XON channel not in the pipeline
     - Evaluated before any other urgent channel is evaluated twice, with at most one evaluation of the other group after every seven urgent ones. With n other dirty XON channels it waits for at most n + ceil((n + 1) / 7) evaluations of other channels, 73 at 64 channels. The other group is evaluated only in its turn or while no urgent channel can be picked.
   * - Request of the other group not in the pipeline
     - Its group takes at least one of every eight evaluations while the request waits, so the channel waits for at most 63 evaluations of other channels of its group and 511 evaluations of other channels in all.

The urgent bound keeps the evaluation of a channel whose burst has just filled
well within the 40 ns that the Throughput rule of :doc:`interface` leaves to
the completion path, the scheduler, the segmenter and the FIFO crossing, as
long as few XON channels are dirty at once. The group is chosen a cycle ahead
from the registered dirty, XON and offer rows, so the pick sees only
registered terms ahead of the mask of busy channels. The choice counts only
the urgent channels that will be out of the pipeline in the cycle of the pick.
A channel granted in the cycle before is still counted, so it can leave the
urgent group's turn with nothing to pick for one cycle. Two priority encoders
work in parallel on the chosen group, one on all its requests and one on those
above its last pick, masked by a register of the group that each of its
evaluation picks writes, and a 2:1 multiplexer selects between them.

A channel in the read or write stage is not picked again, with two
exceptions. While no grant is in the read stage, a channel whose grant is in
the write stage can be granted at once, in round robin with the others. Its
ready bit, written by that grant, is read in the read stage, and a grant that
finds it low gives its place back and evaluates the channel.

A grant in the read stage whose pointer is at the start of a packet is
chained when no other grant is picked. The chained operation guesses that
the grant moves the pointer into the second slot, reads that slot and the
one after it by number, and holds if the grant did so and the burst there
was ready. When the grant instead ends a packet in the second slot, the
chained operation takes the slot after it as its head, with no second slot,
and holds if that slot has all its data and ends its packet. A chained
operation that follows one of these single-slot grants, when that grant
ended its packet, takes the slot after the one it read in the same way, so a
channel whose packets each lie in their own slot is granted in every cycle.
When the second slot was the tail and a slot was linked after it in the
grant's read cycle, the grant read the second slot's ``next`` before the
link, so the chained operation takes the linked slot, kept in a register
from the link, as the slot after it. A chained operation that misses writes
nothing but the dirty bit, and a chained grant is chained again only while
the grant before it holds.

A chained operation that takes a single slot after a skip or a hop misses
when its packet does not end in that slot. The grant before it has already
moved the pointer to the start of that packet, so the chained operation
after the miss reads the slot again, with the slot after it, as head and
second (rehead). It holds when the packet's first burst has its lines: the
head slot's lines up to the packet's offset plus 256, or, for a packet that
starts past offset 256, the head slot's whole request and the next slot's
lines. The rehead is chained again as a grant that holds would be.

A place in the grant queue is taken at the pick and is free again in the
cycle after the segmenter's pop, four cycles after the pick at the
earliest. Four places therefore let the scheduler grant one burst in every
cycle, over several channels or, through chaining, in one channel.

Grant rate for one channel
~~~~~~~~~~~~~~~~~~~~~~~~~~

The Interlaken side takes one beat a ``clk_ilk`` cycle, 805.66 / 1000 =
0.806 beats a ``clk_core`` cycle. Short packets of one channel are full
bursts as soon as their bytes have arrived, so the scheduler must grant one
channel's bursts at least as fast as the stream drains them: 0.806 grants a
cycle for one-beat bursts and 0.403 (one every 2.48 cycles) for two-beat
bursts. The output FIFO's 64 lines hold 79 ``clk_core`` cycles of the
stream, so it never limits the grants, and the segmenter starts a burst in
the cycle after the previous one ends. What it cannot do is cover a gap
while it is nearly empty, which it is whenever one channel's bursts are sent
as soon as their data arrives. The scheduler therefore sustains these rates
for one channel without the help of other channels:

.. list-table::
   :header-rows: 1

   * - Packets of the channel
     - Grants
   * - Each in its own slot, or starting in the second slot of the operation and running into the slot after it
     - One a cycle, through chaining
   * - Starting in the slot after a packet that ended in its second slot, and running into the slot after that
     - One every two cycles: the chained operation misses, and the one after it reads the packet's two slots again (rehead)
   * - After the four places were taken, the first grant of the channel
     - Three cycles from the pick, without an evaluation, when the new head holds a whole packet with all its data

Every row meets the two-beat rate, and the first row meets the one-beat rate.
A burst of a packet that spans two slots is ready once the later slot holds
the burst's lines; its request need not have ended. The segment unit
testbench measures one grant a cycle for held one-beat bursts, over 15
channels (``one_beat``) and in one channel (``one_channel``), and the
``packed`` case runs one channel's packets back to back across block
boundaries.

A grant that ends a packet in the second slot moves the pointer two slots
on, to a head whose successor was not read, and so does a single-slot grant
that ends its packet. The write stage then looks up the ``next`` and tail
flag of the new head by number and sets the second flag with the head (or
takes a slot linked in that cycle), so the head and second flags are always
correct when the channel leaves the pipeline. Such a grant also leaves the
channel ready when the new head, read by number, holds a whole packet with
all its data, so that a grant picked while it is in the write stage does not
give its place back.

A fill event for a channel that is in the pipeline or not ready marks it
dirty, and the channel is evaluated again. There is no bypass of a fill into
a grant, since the operation that meets it is repeated. A fill that ends the
request of a head slot in which the packet ends makes its owner ready at
once, unless it is in the pipeline. A slot linked while its channel is in
the read or write stage was not read, and the write stage takes it as the
slot after the last one read. The output ``need`` is held low while the
channel is dirty, in the pipeline or having a slot linked.

Issuer
~~~~~~

``rdma_issuer`` keeps the slot pool (a free bit and the owner of each slot)
and, per channel, the block of the next read within the head packet and three
flags. ``reserve`` marks a channel whose last read was a reserve read.
``extra`` marks a reserve read that has not moved the block pointer, so that
a give-back only clears it to read the block again. ``full`` is set when the channel
holds as many slots as its credit and cleared when one of its slots is freed.

A data read passes five stages: pick, descriptor read, cache access,
descriptor, commit. The issuer keeps no copy of a descriptor's address and
reads the channel's head descriptor from the cache for every data read. A
new channel is picked only once the cache has taken the last pick's read, so
data reads are at least two cycles apart. The pick is a round robin among
channels with a cached descriptor, no reserve and no read in flight that are
eligible by the rules below. It goes on from the last pick in rising channel
order and wraps to channel 0, so a channel that stays eligible is picked
again only after every other eligible channel has been picked once. When
eight channels get their descriptors in one batch, each of them takes at
least two of the first 32 data reads. The commit checks them again with the
descriptor, the free count and the slots the channel holds, counted from the
owners.

.. list-table::
   :header-rows: 1

   * - Read
     - Committed when
   * - Read-ahead
     - At least four slots are free and the channel holds fewer slots than its credit.
   * - Needed
     - At least four slots are free and ``need`` is set, whatever the credit.
   * - Reserve
     - Fewer than four slots are free, ``need`` is set and the channel's synchronized XON is high. With exactly one slot free, the read must also not be the packet's first, and the packet's address not a multiple of 256.

Every read that commits while four or more slots are free leaves at least
three free, and every slot it took that is still held was busy when the
latest such read committed, so these reads hold at most 61 slots at any
time. The last three slots go only to reserve reads, which an XON channel
makes for its next burst. A burst of up to 256 bytes lies in at most two
512-byte slots, so two slots are what an XON channel's next burst can need,
its packet's first read among them. The rule changes nothing while four or
more slots are free, so the workload, whose channels are XON, keeps its
figures (100% line rate and completions accepted in sign-off's bench).

A reserve read leaves the block pointer on its block and does not give the
descriptor back, even when it reads the packet's last block. The channel is
not picked again until the scheduler reports that its next burst needs a
read: at once when that burst needs a second block, otherwise once the
bursts that the slot holds have been granted, or after a give-back. A read
past the packet's end then only gives the descriptor back (``desc_pop``). With one slot free a
packet's first read never takes the reserve. If it did, 64 channels of
1,500-byte packets at block offset 0x040 would fill every slot with first
reads whose bursts all run into a second block.

The scheduler gives back the newest slot of an XOFF channel when all of the
following hold:

* The slot's read has ended.
* No granted burst reads the slot: it is not the channel's head slot, or it
  is the head slot and either the burst pointer is at the start of its
  packet or no burst of the channel is in the grant queue or being read by
  the segmenter.
* The issuer can read the block again: the slot does not end its packet, or
  it was taken by a reserve read.
* The issuer has no read of the channel past the pick and will not pick one
  in the next cycle.
* The slot was taken by a reserve read, or fewer than two slots are free.

The slot's data is discarded and the slot is freed. The issuer clears
``extra`` if the slot was a reserve read and otherwise moves the block
pointer back by one block, so the block is read again later. A slot given
back takes its bad mark with it. A burst already read from it has carried the
mark to its packet. The channel is evaluated again after each
give-back, so its slots go one at a time, newest first, while the conditions
hold. A head slot given back in the middle of its packet leaves the burst
pointer where it was, and the block is read again whole, since a read after
a packet's first block starts at the block's first byte.

An XON channel whose next burst needs new slots therefore waits for them at
most until the reads in flight complete, the bursts already granted have
left the grant queue and the segmenter, and up to two slots are given back,
which takes a few cycles each once the reads have ended. The granted bursts
are at most the four of the grant queue and the one being read, which leave
within 104 beats, about 130 ns, while ``ilk_ready`` is high, since the
segmenter waits only for room in the 64 lines of the output FIFO. Slots
that XOFF channels then keep are slots whose packets the issuer has let go,
taken while four or more slots were free, and the slots before them in
their lists, all within the 61 slots counted above, whatever the XON of
any channel.

Requests leave through a pin register with one skid entry behind it. The pin
register is clocked whenever it holds a request or one is written, and takes
the next request whenever it is empty or ``rq_ready`` is high, so that
``rq_ready`` reaches only flip-flop data and no clock-gate enable. A data
read at commit goes first. Descriptor reads and head write-backs take the
cycles that data reads leave free, alternating when both wait. A descriptor
read is issued only while the block and its channel are enabled.

Descriptor prefetch
~~~~~~~~~~~~~~~~~~~

``rdma_prefetch`` keeps up to four descriptors per channel in
``u_desc_cache_lo`` (address) and ``u_desc_cache_hi`` (length), at word
``{channel, position}`` with the position counted modulo 4. A channel with
posted descriptors and room in the cache is picked by a two-level round robin
over groups of eight. The ring unit then grants it as many posted descriptors
as it has room for, never past the end of the ring or a 4 KB boundary of
host address. A channel has at most one
descriptor read outstanding and the block at most eight, each counted until
its ``dcpl_last``. At most two fetches wait between the ring unit and the
issuer.

Descriptor completions enter an eight-entry staging FIFO and are written to
the cache one a cycle. A cache write comes before the issuer's read, which
then waits a cycle. A descriptor of length 0 or over 16,384, or a failed
read, stops the channel at that descriptor. The rest of its read is dropped
and the error is written to the ring context. When a channel is disabled, a
descriptor read already issued on ``rq`` completes and its packets are sent,
and one not yet issued is dropped and its descriptors are given back to the
fetch index.

Ring unit
~~~~~~~~~

``rdma_ring`` updates ``u_ring_ctx`` by read-modify-write of one 256-bit
entry. An operation is granted in its first cycle, read in its second,
captured in its third, modified in its fourth and written back in its fifth.
A new operation starts at most every two cycles, and never so that its read
falls in another operation's write cycle. Its capture can fall in the
previous operation's write cycle, and then takes the entry being written
through a bypass. No two updates of an entry overlap.

Register accesses come first. Doorbells, descriptor fetches and head advances
then take turns in rotation. Doorbells wait in a two-entry queue at the pins,
and a doorbell for a channel number of ``CHANNELS`` or more is dropped there.
Packets that the segmenter finishes or drops are counted per channel, and a
head advance adds the count to the head index. The channel for a head advance
is picked by a two-level round robin over groups of eight. One head
write-back waits at a time. A newer head of the same channel replaces it, and
a channel whose write-back finds the register taken by another is picked
again later.

Registers
~~~~~~~~~

``rdma_reg_port`` on ``clk_cfg`` takes an access and holds ``cfg_req`` with
the address and data until the synchronized ``core_ack``. ``rdma_regs`` on
``clk_core`` synchronizes ``cfg_req``, captures the fields, and raises
``core_ack`` with stable read data until it sees ``cfg_req`` low. The port
then raises ``reg_ack`` for one cycle and starts no new access until
``core_ack`` has fallen. Global registers are flip-flops in ``rdma_regs``.
Channel registers are the ring context entry, accessed through the ring
unit. ``CONFIG`` enable and credit are mirrored in flip-flops once the ring
unit has taken the write, with credit 0 taken as 1 and above 64 as 64.
Every channel number from 0 to 63 reaches ``u_ring_ctx``, which has 64
entries. An entry at ``CHANNELS`` or above has no mirror, so the ring unit
treats it as disabled, reads ``CONFIG.enable`` back from the entry itself
and reports no start of the channel.

On the start that the ring unit reports for an enabled channel, the prefetch
unit empties the channel's cache, and the issuer returns the channel's block
position to 0 and clears its ``reserve`` and ``extra`` bits. A head advance
that took its count before the enabling write is carried out with a count of
0 and writes no head back, because the enable has already cleared the head
index. For the same reason the start drops the ring unit's waiting head
write-back if it is the channel's. A write-back already handed to the issuer
cannot be withdrawn once it is on ``rq``, so the ring unit reports the
enabling write done only when every write-back that the issuer holds in the
cycle after the start has been taken. The issuer reports each write-back
taken a cycle later (``wb_sent``) and sends its requests in order, so the
later write-backs leave after these.

Output FIFO and Interlaken output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rdma_out_fifo`` holds 64 lines. The data is in ``u_out_fifo_w0`` to
``u_out_fifo_w3``, one 64-bit quarter each, and the sideband (channel, SOP,
EOP, error, bytes) in flip-flops. The pointers are 7 bits and cross in Gray
code through two-flop synchronizers with one register more on each side.
The core side reports free entries as ``ofifo_space``, which may be lower
than the truth but never higher. The read side reads the head entry in every
cycle and reads it again until it is popped.

``rdma_ilk_out`` drives ``ilk_*`` from its output register. A pop loads
the output register when it is free and a skid register when the output
waits, and no pop is made while the skid register is full, so ``ilk_ready``
reaches only the two registers' controls and never the FIFO's read address.
A beat in the skid register when the core reset is seen is dropped. It keeps one
open-packet bit per channel, set by a beat without ``ilk_eop`` taken at the
pins and cleared by one with it. ``ilk_xon`` is registered at the pins on
``clk_ilk`` and crosses into ``clk_core`` through a two-flop synchronizer per
bit.

Errors
~~~~~~

A bad completion ends its request, and the slot's fill is raised to the
request's end without a write, so the packet is still sent at its length,
with ``ilk_err`` on its last beat, and the slot is freed. The segmenter
carries the bad mark of each burst to the packet's last beat. A failed
descriptor read stops its channel with a latched error. Nothing is ever
written outside the slot that the tag names.

Clocks and resets
-----------------

``clk_core``, ``clk_ilk`` and ``clk_cfg`` are asynchronous to each other.
Every crossing passes a two-flop synchronizer (``rdma_sync``) or is data
held stable and qualified by one. Every path between two clocks, and from a
reset pin into a register, is bounded by ``set_max_delay
-ignore_clock_latency`` of 0.8 ns, and hold is not checked on them. The bound
lies below the shortest source period less the launch skew, so two successive
Gray codes arrive in order.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Scheme
   * - clk_core
     - clk_ilk
     - FIFO write pointer
     - Gray code, two-flop synchronizer and one register
   * - clk_ilk
     - clk_core
     - FIFO read pointer
     - Gray code, two-flop synchronizer and one register
   * - clk_core
     - clk_ilk
     - FIFO data (macros) and sideband (flip-flops)
     - written at the edge that moves the write pointer, read only behind the synchronized pointer
   * - clk_core
     - clk_ilk
     - core reset, write side flushed
     - two-flop synchronizer each
   * - clk_ilk
     - clk_core
     - Interlaken reset, read side flushed
     - two-flop synchronizer each
   * - clk_ilk
     - clk_core
     - ``ilk_xon``, registered at the pins
     - two-flop synchronizer per bit
   * - clk_cfg
     - clk_core
     - ``cfg_req``; ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - four-phase handshake: request synchronized, fields held stable
   * - clk_core
     - clk_cfg
     - ``core_ack``; ``core_rdata``
     - four-phase handshake: acknowledge synchronized, data held stable
   * - reset pins
     - own domain
     - ``rst_core_n``, ``rst_ilk_n``, ``rst_cfg_n``
     - ``rdma_reset_sync``

Each domain's reset comes from ``rdma_reset_sync``, whose two flip-flops
have an asynchronous reset, so the reset asserts at once and is released two
edges after the pin. These are the only asynchronously reset flip-flops, and
synthesis keeps every instance, although those of one pin are alike. Every
other flip-flop has a synchronous reset or none. In ``clk_core`` every unit
takes the reset through a flip-flop of its own (``reset_issuer``,
``reset_reorder`` and so on in the top), so no net reaches from the
synchronizer to all core flip-flops in one cycle. The core units therefore
enter and leave reset one edge after the synchronizer output.

The handshake outputs (``rq_valid``, ``rq_last``, ``rc_ready``,
``db_ready``, ``ilk_valid``, ``reg_ack``) come from a flip-flop of their unit
through one AND gate. Its other input is a ``rdma_reset_sync`` of the port's
own (``u_rq_reset_sync``, ``u_rc_reset_sync``, ``u_db_reset_sync``,
``u_ilk_port_reset_sync``, ``u_reg_port_reset_sync``), which is placed by the
pins, so no path runs from the domain's synchronizer across the block to a
pin. It asserts with the reset pin, so no port accepts a transfer while the
logic behind it is in reset. The unit's valid or ready flip-flop is cleared
by the unit's reset before the port's synchronizer can release, and stays
low until the unit leaves reset, so the gate needs no other term, even when
the two synchronizers resolve a release in different cycles.

The output FIFO is flushed by a reset of either side. Each side clears its
pointer on its own reset. The read side also holds it cleared while it sees
the core reset, and the write side clears it once, in the first cycle in
which it sees the Interlaken reset (``ofifo_clear``), which discards every
beat written up to and including that cycle. After its own reset a side
waits until the other side reports that it has cleared its pointer. It then
waits 4 cycles more, counted from the end of that wait or of the other
side's reset, so that the pointer synchronizers settle, and only then writes
or reads. While the core side waits or sees the Interlaken reset it raises
``ofifo_flush`` and holds ``ofifo_space`` at 0, so the segmenter starts no
burst that writes. A packet of which the clear discards at least one beat
but not the last is cut. The segmenter drops the beats of a cut packet that
are still in its read, access, rotation and output stages, and every later
burst of the packet. It still reads those bursts to the end, to free their
slots, and reports the packet as dropped. The beats of every other packet in
those stages, and the rest of the burst being read, are written after the
clear, so such a packet is sent after the reset from its first beat. While
the core is in reset the Interlaken side takes no new beat from the FIFO,
and the beat already in its output register stays. Once the core reset is
seen it walks through the channels, one a cycle whenever its output register
is free, and sends one closing beat (``ilk_eop`` and ``ilk_err``) for each
open packet before any other beat. A ``clk_cfg`` reset resets only the
register port. A register access that the core was serving completes there,
and the port starts no new access until ``core_ack`` has fallen. The
behaviour at the ports is in :doc:`interface`.

Clock gates are ICG cells behind ``rdma_clock_gate``, with the test enable on
``scan_en``, in every domain. The domain's reset is ORed into every gate's
enable, so a synchronous reset reaches the flip-flops behind it, with one
exception. The gates of the output FIFO's sideband entries leave the reset
out, because those flip-flops have no reset, and with it a core reset
overwrote entries that the Interlaken side was still reading.

Test
----

There are ten scan chains by domain: 0 to 7 on ``clk_core``, 8 on ``clk_ilk``
and 9 on ``clk_cfg``, so no chain crosses a clock. The RTL has no scan logic
and ties ``scan_out`` to 0. ``flow/scan_swap.tcl`` runs on the database after
the floorplan and power grid and replaces every flip-flop by its scan twin,
with ``SE`` on ``scan_en`` and ``SI`` on its own output until it is stitched.
Only the reset synchronizer flip-flops and the clock gates are kept, and any
other sequential cell without a twin stops the run. ``flow/scan_stitch.tcl``
runs after global placement. It groups the scan flip-flops by the clock port
behind their clock pin and keeps each synchronizer's stages next to each
other. It splits each clock's flip-flops by location into west-to-east
strips of equal length, one a chain, and orders each strip north along its
west half and back south along its east half in 10 um bands, so both ends of
a chain lie near the south pins. The last flip-flop of a chain reaches
``scan_out`` through an AND2 with ``scan_en``, so that ``scan_out`` is 0 in
functional mode. Chains end on data registers with no reset, whose state is
unknown after reset.

``flow/scan_order.tcl`` stitches the chains again once the clock tree is
built, ahead of clock repair. It groups each clock's flip-flops by the net on
their clock pins, the clock gate copy or leaf buffer that drives them, and a
chain takes the flip-flops of one group in a row, each time the nearest one
left. The groups are cut into strips and ordered in bands by their mean
location as in the first stitch, a group that straddles two strips being
split between them, so the chain lengths and the rules above stay as they
were. Two flip-flops on one clock net see almost no skew, so the scan path
between them needs no hold buffer, while a path between two nets needs
buffers wherever the capture clock arrives later. The free flip-flops behind
leaf buffers are clocked later than the gated ones, so each strip takes its
free groups first, north and back south, and then its gated groups. The scan ports keep their buffers and the
``scan_en`` gates, which move beside the new last flip-flops, and the buffers
that served only an old scan path are removed. The first stitch stays,
because detailed placement buffers the scan ports and sizes the scan nets,
and the floorplan check reads the chains on the placed database. Each stitch
writes ``scan_chains.txt`` in the build folder, the list of every chain in
order that the scan shift check compares with the database.

``scan_en`` is the shift enable of every scan flip-flop and the test enable
of every clock gate. ``scan_mode`` selects the reset bypass in
``rdma_reset_sync``, where the reset pin drives the domain's reset directly.
The tester changes ``scan_en`` and ``scan_mode`` only while the test clocks
are stopped, so each is held by case analysis in both modes: 0 in the
functional mode, and 1 in the shift mode. A bound on ``scan_en`` at the
10 ns test period would exceed the specification's 0.8 ns cap on every
``set_max_delay``, since it reaches all three domains. Both nets are still
buffered and sized by the flow like any switching net.

Floorplan and clocking
----------------------

:doc:`floorplan` gives the outline, macro places and pins with their
figures. The core is a rectangle, wider than tall, sized from the
synthesized cell area. The sixteen reorder banks lie along the south edge as
four quarter clusters s0 to s3, each a 2 x 2 group whose macros face a shared
channel that holds the quarter's bank mux and data registers. The output
FIFO's four register files stand in a column at the east edge beside the
Interlaken pins, and the ring context and descriptor cache macros sit in the
north-west corner by the doorbell pins. The completion and request paths
lie between the west pins and the reorder field.

Clock tree
~~~~~~~~~~

``flow/cts.tcl`` builds the three trees in one stage, in this order:

#. The clock pins of the 23 macros (27 pins, since each register file has
   two) are taken off their nets.
#. Every clock gate with more than 16 loads, or with loads spread more than
   20 um, is copied. The loads are split by halving each group along its
   longer side until both bounds hold, each copy takes one group, and every
   gate is moved to the middle of its group. All gates become ICGx3 (SLVT),
   which drives its group directly.
#. ``clock_tree_synthesis`` runs on the three root nets alone, with clock
   wires estimated on M5, a BUFx16f root and BUFx16f and BUFx12f in the tree
   (all SLVT), flip-flops clustered 30 within 60 um and gates 10 within
   30 um. The builder takes the gate clock pins for macro sinks and builds
   them a tree of their own, balanced against the free flip-flops. Its
   default gate clusters (four within 94 um) left leaf wires of up to 80 um.
#. The free flip-flops of each leaf are split into groups of at most 30
   within 30 um, by the same halving as the gate loads, and each group moves
   to a buffer of the leaf's type at its middle, fed from the nearest leaf
   net. The free flip-flops are then clocked one cell after a leaf net, as
   the gated flip-flops are behind their gate. Without the buffer they
   arrived 30 to 80 ps ahead of the gated ones. The builder's clusters can
   reach well past their diameter, so the groups also bound the wire of
   each buffer.
#. Each macro clock pin gets a buffer of the leaf type beside the pin, fed
   from the nearest leaf net, so that the long wire lies on the leaf net and
   the pin sees a short one.

The builder's own handling of gated nets was tried first. It built a
two-level tree under every gate and then inserted delay buffers to balance
the gated and free branches, which gave 530 ps of insertion on the
flip-flops, and the gate clock pins arrived 90 to 170 ps ahead of the
registers that drive their enables. The hold of the macro inputs (about
50 ps) is left to hold repair. An earlier macro clock would give it for
free, but the write paths into the reorder banks have no setup to spare.

After the tree the constraints are read again with propagated clocks, and
``flow/clock_repair.tcl`` runs ``repair_design``, setup repair and hold
repair at the slow and fast corners with a 5 ps hold margin. The global
router keeps the clock nets that reach no register clock pin (the trunk and
the tree levels) on M6 and M7, and routes the leaf nets like signals. The
figures of each run are in ``runs/``.

Clock insertion budget
~~~~~~~~~~~~~~~~~~~~~~

The clk_core insertion is the latest rising-edge arrival at a flip-flop or
macro clock pin at SS on the final database's extraction, as ``make checks``
measures it with ``scripts/clock_metrics.tcl``. It must not exceed 350 ps,
and the skew over the same pins must not exceed 80 ps. With no extraction
named, the same script reads placement parasitics with every clock wire
estimated on M5, which judges a tree before it is routed; on the long tree
nets, which route on M6 and M7, that estimate reads the clock later than the
extraction. ``scripts/clock_budget.tcl`` splits each pin's arrival into five
segments on that estimate, and the budget gives each segment its share of
the limit.

.. list-table:: clk_core insertion by segment at SS, placement parasitics (ps)
   :header-rows: 1

   * - Segment
     - From and to
     - Budget
     - r19, latest gated flip-flop
     - r19, latest free flip-flop
   * - Pin
     - the port's driving cell and its wire, up to the first buffer
     - 40
     - 42.5
     - 42.5
   * - Trunk
     - the first buffer up to the output of the root, the first buffer
       whose net branches
     - 70
     - 70.1
     - 70.1
   * - Tree
     - the root up to the input of the leaf buffer
     - 150
     - 170.7
     - 199.4
   * - Gate level
     - the leaf buffer and its wire, up to the clock pin of the clock gate,
       flip-flop buffer or macro buffer
     - 45
     - 51.4
     - 25.5
   * - Leaves
     - the gate or buffer and its wire, up to the flip-flop or macro
     - 40
     - 40.6
     - 48.9
   * - Total
     -
     - 345
     - 375.3
     - 386.4

The pin and the trunk together carry the clock about 170 um from the
south-west pin to r19's root. With clock wires estimated on M5, trunks of
BUFx24 to a root at the loads' centroid, 259 um from the pin, cost 159 to
183 ps up to the root's output in r22, so the budget must be found in the
tree, about one buffer level fewer than r19's six from the root to the
gates. The free
flip-flops' tree includes the builder's two delay buffers, which balance
them against the deeper gate tree. The latest macro clock pin was at
364.8 ps.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps logic and flip-flops to LVT, and hold repair uses LVT. The
clock tree buffers and the clock gates are SLVT, which took 45 ps off the
insertion for about 2,600 cells. Setup repair in the placement, clock repair and
global route stages first runs the sizing and buffering moves with the
threshold swap ahead of them on the worst 30% of the violating endpoints.
After the stage's legalization, a second repair with the swap alone covers
every endpoint. A swap replaces a cell by its SLVT cell of the same
footprint, so it needs no space and no new wire. At most 35% of the
standard cells may be SLVT, and ``make checks`` reports the share.

The global-route stage estimates signal wires with capacitance per um fitted
to extraction on M2 to M7 (the platform's values read 12 to 36% low on M4 to
M7, ``runs/r20_estimate_correlation.rst``), and its setup repair stops 30 ps
above zero, the largest error left on the worst paths with the fitted
values. Its ``repair_design`` keeps 20% below each slew limit and 10% below
each capacitance limit.

Hold at the fast corner is repaired twice more by stages that load that
corner alone, as sign-off times hold: ``flow/route_hold.tcl`` adds delay
buffers on global-route parasitics before detailed routing, and
``flow/eco_hold.tcl`` moves cells of each missing hold path on the routed
database to the next slower threshold (SLVT to LVT, LVT to RVT), from the
endpoint back, and then the capturing flip-flop of a path that still
misses. It slows a cell only where its own setup slack at FF is at least
450 ps, because it cannot see the slow corner. It leaves every clock gate at
its threshold, since a gate's delay is the clock of all its flip-flops and
counts against the insertion limit. ``flow/eco.tcl`` then
loads both corners, moves every cell of each path within 5 ps of a setup
miss to SLVT, a round at a time, and takes a swap back where it leaves hold
under 3 ps. With both corners loaded it then moves the cells of each path
still within 3 ps of a hold miss to the next slower threshold, a round at a
time, where their outputs keep 20 ps of setup at SS. The ECO changes no wire, and the router's own check over the
whole block must find no more violations after the swaps than detailed
routing left. Repairs that change wires come before detailed routing,
because the router's database of the routed block takes 38 to 43 GB.

Size
----

The block is built with ``CHANNELS`` at 48, the lowest count allowed. The
frozen RTL (0d0a32d) gives 78,432 cells in flat synthesis (run r19): 78,409
standard cells, 16,559 of them flip-flops and 714 clock gates, and the 23
macros. This is the planned size of the block. The first estimate was
about 50,000 cells, 15,000 flip-flops and 35,000 other cells. Every
size that follows from the cells (the outline in :doc:`floorplan`, with its
scan allowance) is taken from the synthesized netlist instead. No logic
is added or removed to reach either figure. The sign-off size check allows
1.5 times the 100,000 cells of the limits.

.. list-table:: Cells by unit at CHANNELS = 48, hierarchy kept (``make units`` on 7c86931, RTL of 0d0a32d, run r21)
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Other cells per flip-flop
   * - ``u_reorder``
     - 24,784
     - 5,842
     - 3.2
   * - ``u_reorder.u_banks``
     - 9,302
     - 2,279
     - 3.1
   * - ``u_reorder.u_decode``
     - 7,003
     - 2,398
     - 1.9
   * - ``u_reorder.u_tags``
     - 5,878
     - 1,160
     - 4.1
   * - ``u_reorder.u_aligner``
     - 2,601
     - 5
     -
   * - ``u_scheduler``
     - 20,886
     - 3,252
     - 5.4
   * - ``u_issuer``
     - 8,432
     - 1,310
     - 5.4
   * - ``u_prefetch``
     - 7,697
     - 1,478
     - 4.2
   * - ``u_ring``
     - 7,630
     - 1,173
     - 5.5
   * - ``u_segmenter``
     - 6,281
     - 886
     - 6.1
   * - ``u_out_fifo``
     - 3,521
     - 1,243
     - 1.8
   * - ``u_regs``
     - 2,428
     - 570
     - 3.3
   * - ``u_ilk_out``
     - 2,164
     - 750
     - 1.9
   * - ``u_reg_port``
     - 225
     - 84
     - 1.7
   * - top (reset synchronizers and unit reset registers)
     - 97
     - 24
     - 3.0
   * - Total, hierarchy kept
     - 84,145
     - 16,612
     - 4.1

The hierarchy-kept count is 7% above the flat one, because nothing is
optimized across unit boundaries, but the shares are the same. The
``u_reorder`` rows below it are its parts. Cells include the clock gates and
the macros of each unit.

The flip-flops came out 10% above the estimate (16,559 against 15,000), but
the other cells came out 77% above it: the estimate allowed 2.3 for each
flip-flop, and the flat netlist has 3.7 (61,850). Three parts of the design account for the difference.

* Inverters and buffers are 14,298 cells of the flat netlist (8,127 and
  6,171). Every flip-flop is a DFFHQNx1, whose output is inverted, because
  the non-inverting DFFHQx4 has no scan twin, so many register outputs need
  an inverter. Logic mapped for delay at 1 GHz at the slow corner buffers
  its wide selects and long nets.
* Tables kept in flip-flops are read and searched in every cycle, and the
  estimate counted their bits but not their ports. The scheduler's slot
  table (64 slots) is read through two ports, for the head slot and the
  slot after it, and searched by owner for two candidate channels in each
  cycle, which takes 5.4 other cells per flip-flop. Its second read port
  and grant queue alone brought about 7,500 cells. The ring and prefetch
  units pick among the channels in two levels in every cycle, and the
  issuer counts a channel's slots from the owners of all 64.
* Data paths with little storage carry 256-bit rotations and muxes: the
  write aligner (2,601 cells on 5 flip-flops), the bank muxes and two
  write-data paths of each reorder quarter, and the segmenter's rotation by
  whole bytes.

The count does not follow the channel count closely, so no allowed value of
``CHANNELS`` comes near the estimate. The reorder buffer with its 64 slots,
the data pipelines and the output FIFO do not depend on it. The reorder
slots stay at 64 and the channel numbers at 6 bits, so the ring context
keeps its 64 entries. At 64 channels the flat synthesis of the RTL of
f8c7c80 gave 74,939 cells, and at 48 the RTL of 2db3f4c, which went through
the first full pass, gave 77,995.

Open items
----------

* Four of sign-off's drawn mutants survive the bench while both bars are
  met, and none has a port-level test (:doc:`verification`, Surviving
  mutants). Two change no port in any cycle: the ring context macro enabled
  in every cycle, and an output FIFO write on the first edge of a core reset.
  One changes only what :doc:`interface` leaves free, the issuer's order
  between channel groups, and one only adds or leaves out an evaluation of
  the scheduler.
* No bench run flushes the output FIFO by an Interlaken reset while the write
  ring is full (:doc:`design_review`, E4). The core reset with a full ring is
  reached from the ports, but with no packet open.
* Of the four draws of the sweep outside sign-off that missed the line rate
  on revision 2 (the run record of the revision 2 sweep), one still misses
  it: ``workload +rounds=16`` loses one ``clk_ilk`` cycle in round
  ``seed16``. A grant in the upper half of a slot is not chained, so after a
  one-beat burst that ends its packet there, the next packet's grant is
  picked in the write stage and written two cycles later. The segmenter
  idles for a cycle between the two reads while the output FIFO holds one
  or two beats. A read held for a cycle by ``rd_block`` in the middle of a
  burst can likewise meet an empty output FIFO, which neither sign-off's
  runs nor the four draws now show.
* The pipeline model runs the write ring with three entries in one
  configuration, because the ring of six never fills at the model's size,
  and keeps XON high, so the scheduler's give-back is checked only by the
  message model. Its deadlock property in ``make model`` is a safety check.
  Fairness between channels is proved only for the two-channel
  configurations, outside ``make model`` (:doc:`models`).
