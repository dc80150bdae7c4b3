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

Runs
----

Each run is one ``+test`` plusarg of ``design.json``. The twelve runs take
about 65 s together in Verilator, over the 40 s beyond which sign-off's gate
simulation and mutants slow down. The last parts of ``reset_core`` and ``credit``
that follow :doc:`design_review` R2-4 and R2-2 add about 2.5 s of this. The
last parts of ``descriptors`` and ``registers`` add about 2 s each on a busy
machine, where the two runs took 12.2 s and 13.1 s.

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
     - Channels 8 to 11 take 63 slots while XON, with their completions held back 4 us, and go XOFF. XON channel 31 then posts four 1,500-byte packets at block offset 0x140, which wait for the four channels' XON 6 us after the doorbell, as :doc:`design_review` R2-2 describes. Prints ``xoff_pinned_first_beat_cycles`` and the ``clk_ilk`` cycles from the XON to the first beat. The case checks every packet and does not fail on the stall.
   * - ``descriptors``
     - Doorbells on every channel at once, descriptor completions released in batches, eight channels over three groups of eight that get their descriptors in one batch and must each take at least two of the first 32 data reads, register writes racing doorbells on one channel, and small rings that wrap.
   * -
     - Descriptor reads at a 4 KB boundary. A ring of 512 descriptors at an 8 KB aligned base is read up to descriptor 253 before eight more are posted, so the next read would cover descriptors 253 to 256. A ring of eight based 16 bytes below a 4 KB boundary is posted twice in full. Every packet must still be sent.
   * - ``errors``
     - UR, CA, poisoned, misaddressed and overlong completions of data reads, failed descriptor reads, descriptors of length 0 and 16,385, and unexpected tags. Last, a failed first block of a 600-byte packet on every channel, whose mark must reach the packet's last beat.
   * - ``xon``
     - Sixteen channels whose XON toggles at random. Prints ``xon_line_rate_pct``.
   * -
     - XON channel 47 reads 12 slots to its credit with its completions held back 13 us, and filler channels read 49 slots while XOFF, which leaves three free. Holders 0 to 7 each read a 64-byte packet there as a reserve, send it and go XOFF with a second packet posted. The request port then stalls behind three descriptor reads of channels 8 to 10, a filler sends and frees its slots, and the holders turn XON for 100 ns. Each holder's next read now waits on the port, so its give-back checks meet that read and are asked for again every fourth cycle, enough to fill an evaluation pick by lowest number, while the data of channel 47 arrives. Prints ``xon_reserve_line_rate_pct`` and fails if channel 47 misses the line rate or has not sent its six packets within 6 us.
   * - ``+rounds=K``
     - ``workload``, ``xon`` and ``misaligned`` repeat their traffic after their own rounds, reseeded with each ``K`` of the list, print ``workload_seedK_line_rate_pct`` (with ``workload_seedK_rc_accept_pct``), ``xon_seedK_line_rate_pct`` or ``misaligned_seedK_line_rate_pct``, and fail on any missed cycle. The rounds in ``design.json`` are draws of the line-rate sweep that miss on release 1.2.
   * - ``reset_core``
     - Core resets with no packet open, across 64 points of a channel register access, with handshakes pending and at a random moment in traffic. A last core reset comes after 24 completion beats in a row while a beat is offered on ``ilk_*``, aimed at a full write ring, and traffic on 16 channels follows.
   * -
     - A core reset with five beats in the write ring and ``rd_block`` set. XOFF channel 5 reads 28 packets of 16 bytes at block offset 24 ahead, XOFF channel 6 requests a 16 KB packet, and channel 5 turns XON after eight completion beats in a row. The core reset comes 16 ``clk_core`` cycles after channel 5's first beat on ``ilk_*``. The case checks that a closing beat is sent for each packet open at the reset, of which there are none, since channel 5's packets are one beat each and channel 6 is XOFF. It also checks that the channels are disabled and that a completion for a tag of before the reset is dropped, then runs traffic on 16 channels.
   * - ``reset_ilk``
     - An Interlaken reset in mid-burst, with doorbells taken during it and the dropped packets counted, then a second one in mid-burst after 24 completion beats in a row, aimed at a full write ring.
   * -
     - Thirty-two Interlaken resets, each 2 to 17 ns after a completion beat, on one channel at credit 16 with completions 40 to 120 ns after their request, so that beats are in the segmenter's stages when the FIFO is cleared. With packets of 1 to 32 bytes no packet may be dropped, and with packets of 1 to 600 bytes at most one per reset. The channel's head and the packet counts are checked after each part.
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
arrival. The figures are rounded down to two decimals, so a single missed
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
Revision 2 meets the line rate in every run and round of the bench.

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
* The register master fails an access whose ``reg_ack`` takes more than 17
  ``clk_cfg`` cycles, and an enabling write can take longer while
  ``rq_ready`` is low with head write-backs queued. No run makes that.

Surviving mutants
-----------------

Sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 26 and 14 of them. The draw follows the
RTL, so revision 2 draws a set of its own. Its bench (sign-off's front checks on 43f73a7)
leaves five survivors, 1, 12, 19 and 30 over all modules and 107 in control
logic, and both bars are met. Mutants 1, 19 and 107 are the survivors of
release 1.1 under their numbers of this draw. None of the five has a
port-level test.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Reason
   * - 1
     - ``g > last_group`` inverted in the issuer's pick arbiter (``rtl/rdma_rr_arbiter.sv``), so the pick goes back to the lowest group at or below the last one before it moves on
     - The order of data reads between channels is not visible at the ports beyond the throughput it gives. A descriptor batch makes at most eight channels ready together, since at most eight descriptor reads are outstanding, and in the bench a picked channel stayed out of the picks for longer than a round of eight, so the mutant's read order matched the round robin. Two more cases were tried and left out. With a full group of eight made ready beside a channel of the next group that was reading a long packet, the mutant kept the round-robin order. With eight channels over two groups at a credit of 64, the order followed the slot releases once every reorder slot was taken, and one channel had a single read in 64 on the RTL as well.
   * - 19
     - ``u_ring.u_ring_ctx`` enabled in every cycle (``rtl/rdma_sram_sp.sv``)
     - The ring context macro also reads in idle cycles. Its data is captured only in the cycle after an operation's read, and no operation reads in another one's write cycle, so every captured entry is the same. Only power changes.
   * - 12
     - The value after ``if (load && burst_channel == 6'(c))`` stuck at 0 in the logic of the segmenter's ``bad`` bits (``rtl/rdma_segmenter.sv``)
     - The mutated netlist changes bit 10 alone, that is channel 10's mark, and the data errors of ``errors`` were all on channels 0 to 5. ``errors`` now ends with a failed first block of a 600-byte packet on every channel, each carried to the packet's last beat. The change made by hand for channel 10 passes the bench before that part and fails it with ``ilk_err 0 on the last beat of packet 0 of channel 10``, and sign-off's mutants check on the new bench (CI on b200884) catches mutant 12, leaving four survivors.
   * - 30
     - ``late`` inverted in ``!a.tail || late``, the scheduler's dirty bit after a skipped single-slot grant (``rtl/rdma_scheduler.sv``)
     - A slot linked to the channel marks it dirty by itself, so the inverted term only adds an evaluation where none was needed or leaves out one that the link asks for anyway. The ports see at most a later grant.
   * - 107
     - The output FIFO writes on the first edge of a core reset (``!reset_core`` stuck at 1 in the write enable, ``rtl/rdma_out_fifo.sv``)
     - The beat goes into the entry at the write pointer, which the same edge clears before the entry is published. The segmenter never writes into a full FIFO, so that entry is never one that the read side may still send in the first cycles of the reset, and after the reset it is written again before it is read.

The unit benches under ``tests/unit/`` and the protocol models of
:doc:`models` are run apart from this bench.
