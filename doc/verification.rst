Verification
============

The top-level bench ``rawson_dma_tb`` drives all ports of ``rawson_dma``
from its own agents and checks the results against the reference model
``tb/rdma_ref_model.sv``, which follows :doc:`interface`. The PCIe
completer answers requests from a host memory whose bytes are a function of
the address, with random latency, completion splits and injected errors.
The doorbell driver rings doorbells, the register master makes accesses on
``clk_cfg``, the Interlaken receiver takes beats under a random
``ilk_ready`` and the XON driver sets ``ilk_xon``. Packets are posted to the
rings by a feeder, which keeps to the ring space that software sees from the
written-back head.

Each request is matched against the next read that the model expects for
its channel, and each beat against host memory and the burst rules. A
descriptor read must not cross a 4 KB boundary. A head write-back must move
forward and stay within the channel's packets. At the
end of a run the registers of the stopped channels and of a spread of the
others are read with the global counters and compared with the model. A run
fails on a ``BENCH FAIL`` line, a failed assertion in the RTL, 20 us without
a transfer on any port, or 1 ms of simulated time.

Every run starts with the three resets released and asserts them at time
zero. The reset synchronizers clear on the falling edge of their pin or on a
clock edge, and an initial value is no edge, so a pin held low from the start
would leave the ready and valid outputs at their power-up value until the
first clock edge. The assertions in the RTL are off until just before the
first reset is released, because the unit reset registers hold their power-up
value at the first ``clk_core`` edge.

The two assertions on the scheduler's evaluation groups fire in
``xon +rounds=2`` at seed 1 on a scheduler changed to break each of them, and
not on the design. A scheduler that keeps the urgent group's turn after seven
urgent evaluations while the other group waits fails the bound on that wait at
6,331 ns. One that gives the turn to the other group after every urgent pick
fails the rule that the other group is evaluated only in its turn or while no
urgent channel can be picked, at 6,340 ns. Both changed schedulers meet the
line rate and pass every check at the ports, so only the assertions catch
them. The assertion that the scheduler's registered read-stage and
write-stage rows match their channels fires at 861 ns in ``workload`` on a
scheduler whose write-stage row drops channel 0.

Runs
----

Each run is one ``+test`` plusarg of ``design.json``. The twelve runs take
about 65 s together in Verilator, over the 40 s beyond which sign-off's gate
simulation and mutants slow down. The last parts of ``reset_core`` and ``credit``
that follow :doc:`design_review` R2-4 and R2-2 add about 2.5 s of this. The
last parts of ``descriptors`` and ``registers`` add about 2 s each on a busy
machine, where the two runs took 12.2 s and 13.1 s. The last parts of
``descriptors``, ``xon`` and ``reset_ilk`` that catch the surviving mutants
below add 4 us, 12 us and 10 us of simulated time, about 4 s together in
sign-off's gate simulation.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Cases
   * - ``workload``
     - All 48 channels, ten packets each of 1 byte to 16 KB at mixed offsets, credits of 1 to 64. Prints ``ilk_line_rate_pct`` and ``rc_accept_pct``.
   * - ``single``
     - One XON channel of 16 KB packets at the line rate, then under receiver stalls, then after ``ilk_ready`` rises behind a long stall. Prints ``single_line_rate_pct``.
   * -
     - Back-to-back packets of 1, 32, 34, 64 and 96 bytes on one XON channel at block offsets 0, 2, 31, 250, 255, 482 and 510, then on two channels at 0, 31, 255 and 482, so some run into a second block. Each part's packets are read ahead while its channels are XOFF and are counted from their XON. Prints ``short_line_rate_pct`` and ``short2_line_rate_pct`` and fails if either part misses the line rate.
   * - ``misaligned``
     - Buffers 2 and 28 bytes into a line, chained small packets across block boundaries, 34-byte packets at line offset 31. Prints ``misaligned_line_rate_pct``. The run is ``+test=misaligned +seeds=10``: after its own round it repeats the traffic ten times, reseeded with 1 to 10, prints ``misaligned_seedN_line_rate_pct`` for each round and fails if any round misses the line rate. ``+rounds=K`` adds a round reseeded with ``K`` after the sweep.
   * - ``reorder``
     - Completions in reverse order with read completion boundaries of 64 and 128 bytes, and a long packet whose first slot must outlive a delayed second block.
   * - ``credit``
     - Every channel at credit 1, the reserve slot taken and given back, a channel going XOFF with a read in flight, and every channel stopped by a descriptor error and enabled again. For the reserve, 62 slots are taken while XON with their completions held back 4 us, and the channels go XOFF before the first one arrives, since a channel that is XOFF reads only while four slots are free. The case fails if a pinning channel sends a beat before it goes XOFF.
   * -
     - Four XOFF channels at credit 64 read ahead 16 packets of 512 bytes each until they stop at the 61 slots that the issuer lets XOFF channels take, which the case checks. XON channel 30 then posts four 1,500-byte packets at block offset 0x140, whose first burst needs two new slots. The XOFF channels turn XON 15 us after the doorbell, below the 20 us watchdog. Prints ``xoff_line_rate_pct`` and ``xoff_first_beat_cycles`` and fails below the line rate.
   * -
     - Four channels post 63 packets of 512 bytes and read them ahead while XON, with completions held back 4 us, until read-ahead stops at 61 slots, and go XOFF before their first burst. XON channel 31 then posts four 1,500-byte packets at block offset 0x140. The channels turn XON 6 us after the doorbell. Prints ``xoff_pinned_first_beat_cycles`` and fails if channel 31's first beat comes later than the allowance below after its doorbell.
   * -
     - Channels 2 to 5, XOFF, hold 61 slots with two 16 KB packets each. XON channel 1 posts two 16 KB packets, reads and goes XOFF before its data arrives, every data completion coming 4 us after its request. 8 us later XON channel 0 posts a 64-byte packet at the start of a block. The part runs with channel 1's packets at block offset 0, where its second read is read-ahead, and at 0x140, where both of its reads are for its first burst. Prints ``xon_after_xoff_0_first_beat_ns`` and ``xon_after_xoff_140_first_beat_ns`` and fails if channel 0's first beat comes later than 4,200 ns (descriptor completion 60 ns, data completion 4 us, fill time 40 ns and 100 ns) after its doorbell. The other channels turn XON at the first beat or 20 us after the doorbell.
   * -
     - Channels 3 to 6, XOFF, hold 61 slots with packets of 8,192, 8,192, 8,192 and 6,656 bytes at the start of a block, their data completions coming 2 us after the request. XON channels 1 and 2 each post a 2,048-byte packet at the start of a block, whose first block completes in 300 ns and takes a reserve slot. After their first two bursts each reads its second block as a reserve, completed 4 us later, and goes XOFF within a ``clk_core`` cycle of that read on ``rq``, so each holds one head slot in the middle of its packet. 6 us later XON channel 0 posts a 64-byte packet at the start of a block, also completed 4 us after its read. Prints ``reserve_heads_first_beat_ns`` and fails if channel 0's first beat comes later than 4,200 ns after its doorbell, the allowance of the part above. Channels 1 to 6 turn XON at the first beat or 20 us after the doorbell.
   * -
     - Channels 8 to 11 take 63 slots while XON, with their completions held back 4 us, and go XOFF. XON channel 31 then posts four 1,500-byte packets at block offset 0x140, which wait for the four channels' XON 6 us after the doorbell, as :doc:`design_review` R2-2 describes. Prints ``xoff_pinned_first_beat_cycles`` and the ``clk_ilk`` cycles from the XON to the first beat. The case checks every packet and does not fail on the stall.
   * - ``descriptors``
     - Doorbells on every channel at once, descriptor completions released in batches, eight channels over three groups of eight that get their descriptors in one batch and must each take at least two of the first 32 data reads, register writes racing doorbells on one channel, and small rings that wrap.
   * -
     - Descriptor reads at a 4 KB boundary. A ring of 512 descriptors at an 8 KB aligned base is read up to descriptor 253 before eight more are posted, so the next read would cover descriptors 253 to 256. A ring of eight based 16 bytes below a 4 KB boundary is posted twice in full. Every packet must still be sent.
   * -
     - Doorbells that post nothing are rung without a gap on the idle channels 16 to 23, so that a doorbell and an empty descriptor fetch wait at the ring unit at every turn. Channel 24 then sends six 64-byte packets one at a time. In the ring unit's rotation a head advance waits for at most one doorbell and one fetch, so the part fails if a head is written back more than 200 ns after its packet's last beat on ``ilk_*``. It prints the longest wait.
   * - ``errors``
     - UR, CA, poisoned, misaddressed and overlong completions of data reads, failed descriptor reads, descriptors of length 0 and 16,385, and unexpected tags. Last, a failed first block of a 600-byte packet on every channel, whose mark must reach the packet's last beat.
   * - ``xon``
     - Sixteen channels whose XON toggles at random. Prints ``xon_line_rate_pct``.
   * -
     - XON channel 47 reads 12 slots to its credit with its completions held back 13 us, and filler channels read 49 slots while XOFF, which leaves three free. Holders 0 to 7 each read a 64-byte packet there as a reserve, send it and go XOFF with a second packet posted. The request port then stalls behind three descriptor reads of channels 8 to 10, a filler sends and frees its slots, and the holders turn XON for 100 ns. Each holder's next read now waits on the port, so its give-back checks meet that read and are asked for again every fourth cycle, enough to fill an evaluation pick by lowest number, while the data of channel 47 arrives. Prints ``xon_reserve_line_rate_pct`` and fails if channel 47 misses the line rate or has not sent its six packets within 6 us.
   * -
     - A give-back of slot 1 that follows slot 59 in its channel's list. Slots are taken lowest first from an idle pool, so XOFF channel 12 reads a 64-byte packet into slot 0, XOFF channel 13 another into slot 1, XOFF channel 14 packets of 16 KB and 13 KB into slots 2 to 59, and channel 12 a second 64-byte packet into slot 60. Channel 13 then turns XON, and the first block of a 2 KB packet of channel 14 is read into the freed slot 1. XON channel 15 posts a 1,500-byte packet at block offset 0x140, whose first burst takes two reserve slots. Channel 14 gives slot 1 back, and channel 15's third read takes it, its data held back 3 us while every channel turns XON. The part checks each placement from the tags of the reads and fails if channel 14 reads no block again.
   * -
     - All channels but the top four, at ring size 64, credit 4 to 16, with 20 packets each of 64 to 1,518 bytes at random offsets, completions 40 to 600 ns after their request. The XON of each channel toggles on its own, high for up to 6 us and low for up to 3 us, so that give-back checks of many XOFF channels compete with the evaluations of XON channels whose bursts have filled. Prints ``xon_many_line_rate_pct`` and fails on any missed cycle that is not left out (Line rate).
   * - ``+rounds=K``
     - ``workload``, ``xon`` and ``misaligned`` repeat their traffic after their own rounds, reseeded with each ``K`` of the list, print ``workload_seedK_line_rate_pct`` (with ``workload_seedK_rc_accept_pct``), ``xon_seedK_line_rate_pct`` or ``misaligned_seedK_line_rate_pct``, and fail on any missed cycle. The rounds in ``design.json`` are draws of the line-rate sweep that miss on release 1.2.
   * - ``reset_core``
     - Every flip-flop and memory starts at a random value (``+verilator+rand+reset+2``), and the ready and valid outputs of each domain are checked low from its first clock edge in the power-on reset. Core resets with no packet open, across 64 points of a channel register access, with handshakes pending and at a random moment in traffic. A last core reset comes after 24 completion beats in a row while a beat is offered on ``ilk_*``, aimed at a full write ring, and traffic on 16 channels follows.
   * -
     - A core reset with five beats in the write ring and ``rd_block`` set. XOFF channel 5 reads 28 packets of 16 bytes at block offset 24 ahead, XOFF channel 6 requests a 16 KB packet, and channel 5 turns XON after eight completion beats in a row. The core reset comes 16 ``clk_core`` cycles after channel 5's first beat on ``ilk_*``. The case checks that a closing beat is sent for each packet open at the reset, of which there are none, since channel 5's packets are one beat each and channel 6 is XOFF. It also checks that the channels are disabled and that a completion for a tag of before the reset is dropped, then runs traffic on 16 channels.
   * - ``reset_ilk``
     - An Interlaken reset in mid-burst, with doorbells taken during it and the dropped packets counted, then a second one in mid-burst after 24 completion beats in a row, aimed at a full write ring.
   * -
     - Thirty-two Interlaken resets, each 2 to 17 ns after a completion beat, on one channel at credit 16 with completions 40 to 120 ns after their request, so that beats are in the segmenter's stages when the FIFO is cleared. With packets of 1 to 32 bytes no packet may be dropped, and with packets of 1 to 600 bytes at most one per reset. The channel's head and the packet counts are checked after each part.
   * -
     - Eleven Interlaken resets on one channel, asserted 2 to 12 ``clk_core`` cycles after its XON, each with a 64-byte packet and a 600-byte packet read ahead while XOFF. At 8 cycles the FIFO is cleared while the first packet's last beat is still in the segmenter and the second packet's first burst has been loaded behind it. The part fails if a reset drops more than one packet.
   * - ``reset_cfg``
     - A ``clk_cfg`` reset in the middle of a register write, which still completes.
   * - ``registers``
     - Reset values, read-only and unlisted words, channel words, ``STATUS`` write-one-to-clear, ``CONTROL.enable`` gating, ``CONFIG.enable`` cleared in traffic, fetches given back behind a stalled request port, a poisoned completion with a wrong lower address, and doorbells beyond the channel count.
   * -
     - Channel 36 disabled with its last packet in flight and enabled again once the packet's last beat has left ``ilk_*`` but before its head advance, eight times, while small packets on the other 47 channels keep head advances waiting. The head must restart at 0 and the packet sent before the enable must never reach it.
   * -
     - Channel 0 disabled and enabled again with head write-backs waiting. ``rq_ready`` is held low from the channel's fifth data read until 1.5 us after its disabling write, so its heads wait on ``rq``, in the skid entry and in the ring unit. The case fails if a write-back to the channel's ``WB_ADDR`` is taken after the enabling write's ``reg_ack``, or if none was waiting.

Line rate
---------

The figures ``*_line_rate_pct`` give the beats taken as a share of the ``clk_ilk``
cycles in which ``ilk_ready`` is high and an XON channel holds a full burst, by
the throughput rule of :doc:`interface`. The receiver counts a burst as held
40 ns after its last byte was taken on ``rc``, or 40 ns after its channel's XON
rose, whichever is later. A block that the design requests again (a slot
given back while its channel was XOFF) counts from its new completion, since
the reference model takes the bytes of a repeated request out of the burst's
arrival. The give-back is not seen at the ports and comes before the new
request, so a cycle without a beat is kept until the measurement ends. It is
counted as missed unless every burst held in it had a block requested again
before the burst was sent, and the cycles left out are printed. The figures are rounded down to two decimals, so a single missed
cycle in a long run reads 99.99 and fails its goal.

In the XOFF case of ``credit`` the XON channel holds no burst until it has slots, so the rule
alone would count nothing. Every ready cycle from the channel's doorbell plus a
fetch allowance until its first beat counts as missed, and the ordinary rule
applies after it. The allowance is the longest descriptor completion latency
(200 ns) and data completion latency (250 ns) of the run, the 40 ns fill time
and 100 ns for the ring unit, the prefetch and issuer stages and the beats of the
first two completions, 590 ns in all. ``xoff_first_beat_cycles`` counts
``clk_ilk`` cycles from the doorbell's acceptance to the first beat. The
pinned part of ``credit`` fails if its first beat comes later than the same
allowance.

The bench draws every random choice from Verilator's seed (``+verilator+seed+N``),
which sign-off sets to 1, and a seed repeats its run exactly. ``$urandom(N)`` in
``+seeds`` and ``+rounds`` starts the draws again from ``N``, but a round's
outcome also depends on the state and clock phase that the rounds before it
leave, so a round of a long sweep does not always miss again on its own.

Release 1.2 misses the line rate in the short packets of ``single`` (77.78%), the
XOFF case of ``credit`` (7.19%) and the added round of ``xon`` (99.83%, counted
from the first arrival), so ``single``, ``credit`` and ``xon`` fail on it.
Revision 2 meets the line rate in every run and round of the bench at seed 1.
The rounds of ``xon +rounds=2`` leave no cycle out at seed 1 or at seed 3, one
of the seeds of sign-off's gate-level runs. The last part of ``xon``, where
XOFF channels give back slots while many channels compete for them, leaves
out 73 cycles at seed 1 and 197 at seed 3.

The resets aimed at a full write ring are timed from the ports, since the bench
does not reach inside the design. At sign-off's seed the ring held two beats at
the resets after 24 completion beats in a row and ``rd_block`` was zero. The last
core reset of ``reset_core`` found the ring with five beats and ``rd_block`` at
0001, so the core half of :doc:`design_review` E4 is reached. Its timing rests on
the completer's latency, and a change of the completer or the bench needs the
ring state confirmed again with a monitor. No run resets the Interlaken side
with a full ring. The run record r38 (Line-rate sweep on release 1.2)
gives the sweep, the misses and their causes.

Weak cases
----------

Some parts reach their case only narrowly, and a change of the design's timing
can make them pass without reaching it.

* The reserve-holder part of ``xon`` fails at every seed tried (1 to 4) on the
  design with the evaluation pick by lowest number, where channel 47 sends no
  beat in 2,688 cycles that hold a full burst. The starving case rests on the
  holders' give-back checks meeting the issuer's reads in every cycle, a
  phase that only a per-cycle monitor showed, and it exists only under the
  issuer's four-slot rule. On 43f73a7, whose issuer lets an XON read take a
  slot while two are free, the part passes. The form of the part that failed
  there (3.39%) cannot be set up under the four-slot rule.
* The Interlaken resets in the segmenter's pipeline found a packet's beats
  there at only 2 of their 32 resets at sign-off's seed when the part was
  written (4 on 43f73a7). No monitor has counted them since.
* Give-backs of slots that XOFF channels hold happened five times in
  ``credit`` at sign-off's seed when the give-back was written, none of them
  in the XOFF cases.
* The last part of ``reset_ilk`` meets a packet's last beat alone in the
  segmenter's rotation stage at one of its eleven steps (8 cycles after the
  XON). A change of the latency from XON to the first burst moves that step,
  and one of more than four cycles longer or six cycles shorter moves it out of
  the sweep.
* The give-back part of ``xon`` places its slots only from an idle pool, and it
  fails when the tags of the reads show another placement.
* The 200 ns within which the last part of ``descriptors`` expects each head
  write-back is the bench's own allowance, taken from the ring unit's
  rotation with ``rq_ready`` high and no data read waiting. The interface
  gives no bound on the time from a head advance to its write-back.
* The register master fails an access whose ``reg_ack`` takes more than 17
  ``clk_cfg`` cycles, and an enabling write can take longer while
  ``rq_ready`` is low with head write-backs queued. No run makes that.
* A missed cycle whose held bursts were all requested again is left out of
  the line rate whatever the channel's XON was at the give-back, since the
  give-back is not seen at the ports. A design that gave back the slot of an
  XON channel would have its idle cycles hidden there. At sign-off's seed
  only the last part of ``xon`` takes this path.
* The checks at the ports do not catch a scheduler that keeps the urgent
  evaluation group past its run or takes a rest pick while an urgent
  channel waits: ``xon +rounds=2`` passes at 100% on both. Only the RTL
  assertions catch them, and a failed assertion ends the run with exit code
  1 and no ``BENCH FAIL`` line.

Surviving mutants
-----------------

Sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 26 and 14 of them. The draw follows the
RTL, so every revision draws a set of its own. On b5a7405 the bench without its
last parts of ``xon``, ``reset_ilk`` and ``descriptors`` leaves five survivors,
1, 2, 10 and 19 over all modules and 96 in control logic, and both bars are
met. Those three parts catch 1, 10 and 96 on the mutated netlist at seed 1.
On b22e9a1 the draw in control logic also leaves 103 and 105, which change
nothing that the documents bound at the ports.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Test or reason
   * - 1
     - Bit 1 of ``tail_onehot[1] & slot_prev[1]`` stuck at 0 in the scheduler's ``tail_prev`` (``rtl/rdma_scheduler.sv``), so a give-back of slot 1 moves the tail to the wrong slot when bit 1 of its predecessor's number is set
     - Caught by the give-back part of ``xon``, where slot 1 follows slot 59 and the tail moves to slot 57. From an idle pool slots are taken lowest first, so slot 1 otherwise follows slot 0 and the mutant changes nothing.
   * - 10
     - ``beat2_valid`` inverted in ``beat2_valid && beat2.eop``, the segmenter's ``ending`` (``rtl/rdma_segmenter.sv``)
     - Caught by the last part of ``reset_ilk``. A FIFO clear with a packet's last beat in the rotation stage alone, and the channel's next packet loaded, marks the next packet for dropping, so a reset drops two packets.
   * - 96
     - ``class_last <= KIND_FETCH`` becomes ``KIND_HEAD`` in the ring unit (``rtl/rdma_ring.sv``), so after a fetch a doorbell or a fetch goes before a waiting head advance
     - Caught by the last part of ``descriptors``. Doorbells and empty fetches take every turn, and no head advance is made while the doorbells last, so a head waits the part's whole 800 ns limit.
   * - 2
     - ``g > last_group`` inverted in the issuer's pick arbiter (``rtl/rdma_rr_arbiter.sv``), so the pick goes back to the lowest group at or below the last one before it moves on
     - The interface leaves the order of data reads between channels free. The issuer's pick (Issuer, :doc:`spec`) gives each of eight channels made ready in one batch at least two of the first 32 data reads, which ``descriptors`` checks. The mutant keeps that bound. A picked channel stays out of the picks for longer than a round, so its read order matched the round robin in every case tried, the bench's eight channels over three groups and seven channels of group 0 with channel 8 (4 of the first 32 reads each).
   * - 19
     - ``u_ring.u_ring_ctx`` enabled in every cycle (``rtl/rdma_sram_sp.sv``)
     - The ring context macro also reads in idle cycles. Its data is captured only in the cycle after an operation's read, and no operation reads in another one's write cycle, so every captured entry is the same. Only power changes.
   * - 103
     - ``give_now && op_tail_head`` stuck at 0 in the scheduler's write stage (``rtl/rdma_scheduler.sv``), in the netlist only as the select of ``next_dirty``
     - The dirty bit then takes the value of the grant branch below, which is 0 in every cycle of a give-back, because ``op_give`` and ``op_grant`` are loaded together from ``s1_grant`` and its inverse. The mutant therefore behaves as the design in every cycle. The same change on every output of the branch keeps a given-back head slot ready, and ``xon`` fails on it at 7,216 ns at seed 1.
   * - 105
     - The AND of the urgent-count tree's node over channels 32 to 47 inverted in the scheduler's ``early_two`` (``rtl/rdma_scheduler.sv``), so the bit is 1 unless the only two urgent channels seen lie on the two sides of that node
     - Only the evaluation turns move. The cycle after the last urgent evaluation stays with the urgent group and is lost to the other one, whose bound counts evaluations, not cycles. With the two channels of the exception, the second waits for one evaluation of the other group, within the bound of 2 evaluations that the urgent group keeps for one other dirty XON channel (Scheduler, :doc:`spec`), and one cycle more with two dirty XON channels leaves their bursts well within the 40 ns of the Throughput rule of :doc:`interface`. In RTL simulation the scheduler's assertion that the other group is evaluated only in its turn fires on it in ``xon`` at 106,054 ns, and every other run passes.

The unit benches under ``tests/unit/`` and the protocol models of
:doc:`models` are run apart from this bench.
