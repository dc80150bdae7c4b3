Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. A second reading of the plan added the
cases R1 to R6, and the top-level bench, the layout and the project's own
checks found R7 to R22. E1 to E8 come from a reading of ECO 1 (release 1.2)
by working its cases cycle by cycle on the patched RTL. R2-1 to R2-6 come from
a reading of revision 2 (the scheduler's rehead and ``jump_ready``, and the
issuer's rule for reads of XOFF channels) in the same way, with scratch runs of
the bench where a case needed one. Each row gives the failing case, its severity, the fix now in
the specification, and the test or run that covers it. Bench runs are named
by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A 64-byte packet 2 bytes into a line covers three lines but sends two beats, so one line per beat leaves a line unread and the slot never freed. A 1,500-byte packet at offset 2 had a 254-byte first burst, which Interlaken cannot carry in mid-packet.
     - Serious
     - Every burst but a packet's last carries 256 bytes. Every burst of a misaligned packet is rotated, and a burst reads ``ceil((r + bytes) / 32)`` lines.
     - ``misaligned``; the receiver's check that every burst without EOP carries 256 bytes, in every run
   * - D2
     - A channel at credit 1 whose first burst runs into the next block holds one slot that is never freed. 64 channels of 1,500-byte packets at offset 0x040 take all slots with first reads.
     - Serious
     - The last free slot is a reserve for a read that completes a channel's next burst.
     - Message model; ``credit``
   * - D3
     - A busy channel could not be granted again, so one channel reached 0.800 lines per ns against 0.806 needed.
     - Serious
     - A grant moves the burst pointer at once, the scheduler starts one operation a cycle and a queue of four granted bursts keeps the segmenter reading.
     - ``single`` (``single_line_rate_pct`` of 100)
   * - D4
     - 64 descriptor reads returned back to back bring 64 descriptors while the cache writes one a cycle and ``rc_ready`` stays high.
     - Serious
     - At most eight descriptor reads in flight, an eight-descriptor staging FIFO, cache writes ahead of reads.
     - ``descriptors``
   * - D5
     - A beat can complete two lines. A 48-byte packet on a 512-byte boundary made a line readable in cycle 7, and 16-byte packets at offset 24 brought two line writes a cycle.
     - Serious
     - Groups of one or two lines, one group written a cycle, two write paths per quarter.
     - Pipeline model; ``misaligned``; the reorder unit bench (``cpl_to_readable_cycles``)
   * - D6
     - A UR completion without data never fills its slot, so the packet is never sent and the slot never freed. A failed descriptor read stayed outstanding.
     - Serious
     - A bad completion ends its request and raises the fill to the request's end. The packet goes out at its length with ``ilk_err``. A failed descriptor read stops its channel with a latched error.
     - ``errors``
   * - D7
     - A core reset alone cleared the write pointer in one step, so the Interlaken side could read stale entries.
     - Serious
     - A reset of either side flushes the FIFO through synchronized resets, and the Interlaken side closes the open burst.
     - ``reset_core``, ``reset_ilk``
   * - D8
     - A placed trunk with flat clock gates leaves gated branches unbalanced, past the 80 ps skew cap.
     - Serious
     - The tree is built from the root pin with clock wires estimated on M5, and the macros hang on the register tree.
     - First clock tree run, with the project's insertion and skew script. The built tree missed both limits in r47 (372.5 ps and 86.6 ps on the extraction, ``runs/r47_revision2_pass.rst``). With gate clusters of 10 within 30 um and every clock gate kept at SLVT by the hold ECO, r48 reads 353.8 ps and 79.8 ps (``runs/r48_clock_pass.rst``): the skew meets its limit and the insertion still misses it, behind one gate copy whose routed net carries 18.0 fF. The plan's hand-placed trunk, with its gated branches balanced by hand, is not built.
   * - D9
     - A posted head write-back has no end event, so "one outstanding" stops the second.
     - Minor
     - One write-back waits per channel, and a newer head replaces it.
     - Every run: written heads only move forward and the last equals the packet count
   * - D10
     - A synchronously reset ready or valid register keeps its value until the first edge of a reset.
     - Minor
     - Every ready and valid output passes one AND gate whose other input is a reset synchronizer of that port, which asserts with the reset pin.
     - ``reset_core`` (reset asserted just before an edge with a handshake pending)
   * - D11
     - A clock gate whose enable is low in reset never clocks the synchronous reset in.
     - Minor
     - The domain's reset is ORed into every gate's enable.
     - ``reset_core``; the four-state simulation after reset
   * - D12
     - A 1.0 ns bound on the Gray pointers plus launch skew exceeded the source period, so two changes could arrive swapped.
     - Minor
     - Crossings are bounded to 0.8 ns.
     - Sign-off ``sdc`` and ``constrained``
   * - D13
     - "The later state wins" lost a fill or a grant that touched one channel in one cycle.
     - Minor
     - Neither event is lost: the RTL re-evaluates a channel whose fill lands while it is in the operation pipeline, and the pipeline model checks that no channel with a written burst is left without a ready bit, a dirty bit or an operation.
     - Pipeline model; ``reorder``, ``workload``
   * - D14
     - The Interlaken external delay was rounded to 0.621 ns.
     - Minor
     - 0.6212 ns in the constraints.
     - Sign-off ``sdc``
   * - D15
     - The size estimate left out scan and hold buffers, and the output FIFO column did not fit its band.
     - Minor
     - The outline comes from the synthesized area with those allowances, and the FIFO column runs along the east edge.
     - First synthesis and floorplan
   * - R1
     - A packet at block byte 240: burst 0 reads lines 7 to 15, burst 1 needs the rest of line 15. Freeing the slot on the first read of its last line lets another channel overwrite line 15 while the channel is XOFF.
     - Serious
     - A slot is freed only when the last byte requested into it has been read for a burst.
     - Message model; ``reorder`` (slot-reuse case)
   * - R2
     - One channel at credit 1 with a 1,024-byte packet at block offset 128 holds one slot whose second burst needs the next block; the credit check refuses it while 63 slots are free.
     - Serious
     - A read needed to complete the channel's next burst skips the credit check, however many slots are free.
     - Message model; ``credit``
   * - R3
     - After a core reset only the packet in mid-burst was closed; packets of other channels between bursts stayed open at the receiver.
     - Serious
     - One open-packet bit per channel in clk_ilk; after a core reset one closing beat with ``ilk_eop`` and ``ilk_err`` for each open packet, before any new burst.
     - ``reset_core``
   * - R4
     - With every channel at credit 1, the channel that takes the last free slot goes XOFF during its read; no slot is free and the other channels stop.
     - Serious
     - The reserve goes only to an XON channel. If it is XOFF once the read has ended and its burst is not granted, the slot is discarded and the block read again later.
     - Message model; ``credit``
   * - R5
     - The other domain's reset, asserted asynchronously into running flip-flops with synchronous resets, is an unsynchronized change on their inputs.
     - Serious
     - Each domain sees the other's reset through a two-flop synchronizer for assertion and release alike.
     - ``reset_core``, ``reset_ilk``; sign-off ``crossings``
   * - R6
     - A 34-byte packet at line offset 31 needs three reads for two beats, so a mix of short misaligned packets missed the line rate with one read a cycle.
     - Serious
     - The first beat of a burst reads two lines in one cycle, through a second mux and data register per quarter, so every burst of ``n`` beats takes ``n`` read cycles.
     - ``misaligned`` (mixed lengths at line rate)
   * - R7
     - The scheduler did one operation every two cycles through one slot-table port, so it granted 0.4 to 0.5 bursts a cycle; one- and two-beat bursts need up to 0.806. The misaligned run reached 93.5 to 97.1% of the line rate.
     - Serious
     - One operation a cycle with a second read port, fill in 32-byte lines and a four-place grant queue; the slot after a new head is looked up by number in the write stage.
     - ``misaligned``; segment unit bench (``one_beat``, ``one_channel``, ``packed``)
   * - R8
     - With propagated clocks the stock tree clocked the clock gates 90 to 170 ps ahead of the registers that drive their enables, and the reset-forced handshake outputs left the raw reset pin through shared gates (-85 ps at placement).
     - Serious
     - Gates are copied to at most 16 loads and drive them directly; each handshake output is a flip-flop through one gate with a port reset synchronizer.
     - ``runs/r12_clock_tree.rst``; placed and routed timing
   * - R9
     - Chains 0 to 8 ended on data flip-flops with no reset, so ``scan_out`` was unknown after reset in functional mode.
     - Minor
     - Each chain's end reaches ``scan_out`` through an AND gate with ``scan_en``, so the output is 0 in functional mode whatever the last flip-flop holds.
     - ``scripts/four_state.sh`` on the stitched netlist; ``scripts/scan_shift.sh`` through the gates
   * - R10
     - ``rd_block`` stops the segmenter's reads while the write ring stays full, which it does while completions arrive in every cycle; after a backlog this costs up to four clk_ilk cycles in 3,000 at some seeds of the misaligned run.
     - Minor
     - Not fixed. A per-bank block mask, registered one cycle early, is the fix (see the specification's open items).
     - ``misaligned`` at other seeds
   * - R11
     - The scheduler's read stage compared every slot's owner with the picked channel ahead of its 64:1 mux, and ``rq_ready`` drove the issuer's head clock-gate enable, whose clock arrives ahead of the flip-flops (-131 ps and -55 ps at r14 global route).
     - Serious
     - The owner row is matched in the pick cycle and registered, the chained read's second-slot compare is registered in the read cycle, and the request registers are clocked from flop-only enables with ``rq_ready`` selecting only their data.
     - Bench with the scheduler's and issuer's assertions; ``runs/r15_scheduler_stages.rst``
   * - R12
     - Synthesis folded the reorder banks' address registers into the macros' read ports and re-created them unnamed, widened the held-half port, and merged equal registers (a select and its shifted copy, a Gray pointer's top bit and the binary one). The netlist-to-RTL comparison then left 285 registers unmatched or different.
     - Minor
     - The synthesis script keeps every register through the coarse steps, with no read-port folding or port widening, and releases the unused ones after the names are fixed.
     - Sign-off ``rtl`` on the synthesized netlist
   * - R13
     - The functional mode bounded ``scan_en`` at 0.8 ns into every domain, and the bound failed at the scheduler's clock-gate copies by 17.1 ps in r19, although ``scan_en`` is 0 whenever the block works. Its ``scan_mode`` inverter, held constant, was left unbuffered by the repairs and drove ten pins across the die at 0.807 ns of slew.
     - Minor
     - ``scan_en`` and ``scan_mode`` change only while the test clocks are stopped, so both are held by case analysis in each mode. The flow repairs their nets as switching nets, with the case analysis lifted for each ``repair_design``.
     - Sign-off ``constrained``, ``sdc``, ``slack`` and ``electrical``
   * - R14
     - With the slow and fast corners loaded together, the port budgets' reference register is chosen for both, and the flow read the hold of ``scan_in`` into the first flip-flop of a chain 7 ps better than sign-off does at FF alone (-11.2 ps in r19).
     - Minor
     - The ECO's hold stage loads the fast corner alone.
     - Sign-off ``slack`` hold at FF
   * - R15
     - A group of free flip-flops (``u_scheduler.b[16]`` and ``b[17]``) was fed from a leaf of a clock-gate tree, 79 ps ahead of its launching register on the flip-flop tree, and setup missed by 38.9 ps at SS in r25.
     - Minor
     - The tree script feeds each group of free flip-flops only from leaves of the flip-flop tree.
     - Sign-off ``slack`` setup at SS; ``runs/r25_closing_run.rst``
   * - R16
     - The stages read the SDC before their parasitics, so the port budgets' reference register was chosen on ideal wires, and the ECO's hold stage read ``scan_in[0]`` at +1.30 ps where sign-off reads -9.94 ps at FF (r25).
     - Minor
     - Every stage that loads a routed or global-routed database runs its parasitics before it reads the constraints.
     - Sign-off ``slack`` hold at FF; ``runs/r25_closing_run.rst``
   * - R17
     - ``buffer_ports`` passed over ports held by case analysis, so the ten ``scan_out`` ports were driven by their AND gates with no port buffer in r25.
     - Minor
     - The port-buffer step runs with the test controls' case analysis lifted.
     - Sign-off ``electrical`` port buffers; ``runs/r25_closing_run.rst``
   * - R18
     - The global-route stage repaired slew before its setup and hold repairs, whose resizing and buffers left 45 slew violations on its own estimate (r26), and 37 pins failed sign-off's slew limit at SS, worst 0.4125 ns.
     - Minor
     - The stage repairs slew and capacitance again after its timing repairs and connects the new buffers' supplies. No pin fails in r28.
     - Sign-off ``electrical`` slew; ``runs/r28_closing_run.rst``
   * - R19
     - Inside the scheduler's slot loop the capturing flip-flops' leaf arrives 12.5 ps before the launching register's, and with the derates setup missed by 7.95 ps at SS in r28, on 939.5 ps of data through 27 SLVT cells.
     - Minor
     - The global-route stage puts the capturing flip-flops of what its repairs leave within 10 ps behind a buffer of their own leaf, where their own launch and data-input hold allow it (useful skew). On r28's routed database this read +10.23 ps, r29 met setup at sign-off (+2.92 ps), and the closing run r32 did (+3.67 ps).
     - Sign-off ``slack`` setup at SS; ``runs/r28_closing_run.rst``, ``runs/r29_useful_skew.rst``, ``runs/r32_closing_run.rst``
   * - R20
     - The routed wires took a scan input's hold at FF from the global-route repair's +5 ps margin to -8.61 ps, and the hold ECO, which had already slowed the launching flip-flop, left -0.61 ps (r29, ``u_scheduler.g_slot[47].last_n[2]/SI``).
     - Minor
     - The hold ECO also moves the capturing flip-flop one threshold slower while its endpoint misses, where the flip-flop's own setup slack allows it. A clock gate that captures an enable is left at its threshold, since its delay is its flip-flops' clock.
     - Sign-off ``slack`` hold at FF; r30 and r32 (+1.44 ps), ``runs/r29_useful_skew.rst``, ``runs/r32_closing_run.rst``
   * - R21
     - A useful-skew buffer took ``u_scheduler.b[30]`` to 350.9 ps of clk_core insertion against the specification's 350 (r29). A bound on the global-route estimate instead left out every candidate (r31), since the estimate reads those clocks 42 to 52 ps later than extraction.
     - Minor
     - A flip-flop takes a buffer only where its global-route arrival, less the smallest measured gap to extraction, plus the buffer's largest routed delay, stays within 348 ps.
     - ``scripts/clock_metrics.tcl`` (340.8 ps in r32); ``runs/r32_closing_run.rst``
   * - R22
     - Detailed routing stopped after its ten iterations with one M3 spacing violation to ``VSS``, before the router had come to a stubborn-tiles iteration (r29).
     - Minor
     - The stage allows up to 40 iterations; the router stops at the first that leaves none. r44 still left two such violations after twenty, at via pads of the core's M5 straps 0.015 um from the next M3 track, and the straps now stand on the M3 track grid (7523e3b).
     - Sign-off ``routing``; r32 (0 violations in its tenth iteration), ``runs/r32_closing_run.rst``; r47 (0 violations in its fourteenth), ``runs/r47_revision2_pass.rst``
   * - E1
     - A read and the head group on one bank, with the ring not full, then full (mask 0001), then a two-line read with one bank held against a group that wraps from bank 3 to bank 0 (mask 1001).
     - None
     - The read wins while the ring is not full. With the ring full the read is held whole and the group is written in that cycle, and the next read goes out with the pop.
     - ``tests/unit/reorder``; the RTL's assertions that no read uses a held bank and that a full ring pops
   * - E2
     - A full ring with the group on banks 1 and 2 and a read on banks 3 and 0, a kept header at the head, and an entry that writes no bank.
     - None
     - The read and the pop share the cycle. Over 200,000 random cycles of the ring alone, 144,702 of them full, every full cycle popped and the count never passed five. The mask of a group that writes nothing is zero.
     - ``tests/unit/reorder``; RTL assertion ``count == 5 && write_ready |-> pop``
   * - E3
     - The mask is taken from the slots as they stand, so it would be stale if the group of the next cycle were the slot written in this one.
     - None
     - That slot is the newest entry, and the group of a full ring is the oldest or the one after it, so the case needs ``count_next`` of two or less, where the mask is zero. The pipeline model's ring of three could reach it, so the model takes the mask at the start of the cycle and the argument rests on simulation at depth six.
     - RTL assertions ``count == 5 |-> rd_block == write_entry.banks`` and ``count != 5 |-> rd_block == 0``; pipeline model configuration 6
   * - E4
     - A core reset with a full ring and the mask set, and an Interlaken reset (output FIFO flush) with a full ring.
     - Minor
     - The mask is zero from the first reset edge, and the reorder stage and the segmenter leave reset on the same edge. No top-level run resets with a full ring, and the segmenter bench's flush test drives no mask.
     - Core reset in ``reset_core`` (five beats and mask 0001 at sign-off's seed, by a scratch ring monitor). The Interlaken reset is not covered by a bench case. A scratch run of the segmenter bench's flush test with masks passed (611 held cycles)
   * - E5
     - A stream of one-line completions on the read's bank holds the read for the whole stream.
     - None
     - No worse than release 1.1, which holds the read for the same stream, and no livelock, since the ring stays full only while a beat arrives in every cycle and beats come only from reads in flight. Against a burst on consecutive lines 1 cycle in 200 is held, against 200 in 200 before.
     - ``tests/unit/reorder`` (longest hold 55 cycles in both releases)
   * - E6
     - Line rate after a backlog of bursts released behind late data (the ``misaligned`` seed sweep).
     - Serious
     - The per-bank mask removes the misses of release 1.1 (rounds 3, 4, 7 and 8 of the sweep, 99.23 to 99.97%), and the ECO meets the line rate in all eleven rounds. A 3-cycle miss of another cause, while the ring is not full and the segmenter waits between two-beat bursts of one channel with the grant queue empty, was seen on the ECO's RTL in one draw of an earlier form of the sweep (one run a seed), and stands as an open item.
     - ``misaligned`` with ``+seeds=10``; ECO goals ``bench_misaligned_seed*_line_rate_pct``
   * - E7
     - Completion beat to readable, and no read of a line before it is written.
     - None
     - Six cycles, as in release 1.1, since the write path is unchanged. The unit bench's one-bit ``rd_block`` saw bank 0 only and let the ring overflow, so the unit benches change with the RTL.
     - ``tests/unit/reorder`` (``cpl_to_readable_cycles 6``), ``make checks-eco1``
   * - E8
     - The segmenter's held read adds a decode and a four-bit AND-OR between its address registers and the macros' enables and addresses, and ``rd_block``'s input gains a six-way AND-OR after ``pop``.
     - Minor
     - No path from the next read address into ``rd_block``. The reorder read is unchanged. The added depth is timed on the ECO's routed database.
     - Sign-off ``slack``; ``scripts/reorder_read.tcl``; ``runs/r36_eco1.rst``
   * - R2-1
     - One channel of 34-byte packets at block offsets 479, 495 and 511, each in two slots, read ahead while the channel is XOFF and sent once its XON rises (31 packets).
     - None
     - Each chained grant that skips to such a packet misses, and the chained operation after it reads the packet's two slots again (rehead) and holds, so 29 of the 30 grants came two cycles apart (0.5 a cycle against 0.403). When the four places are full and the new head is a packet in two slots, ``jump_ready`` does not apply. The grant picked at once then gives its place back and the next grant comes six cycles after the last (seen at offset 510 in ``single``), which the queued bursts cover. The XOFF slot rule held the backlog to 61 slots, so the last packet's second block was read only after XON rose, 58 cycles later.
     - ``single`` (short packets, 100%); a scratch run of the case above with a grant monitor (100% of the line rate)
   * - R2-2
     - Four channels take 63 slots while XON, with their completions held back, and go XOFF. An XON channel then posts 1,500-byte packets at block offset 0x140, whose first burst needs two new slots.
     - Minor
     - Not fixed. The XOFF rule acts only at commit, so slots taken while XON stay with their channels, and the one free slot cannot take a packet's first read. The XON channel waits until one of the four is XON again, as the specification's open items state. A channel whose XON falls between its two reads keeps one slot and reads its second block once it is XON again. One such channel still leaves two slots free, and it takes two of them to reach the stall. The ``credit`` XOFF case fills the slots only while XOFF and never reaches this one.
     - The last part of ``credit``, which prints its figures and does not fail on the stall. At sign-off's seed the XON channel's first beat came 5,203 clk_ilk cycles after its doorbell and 368 cycles (457 ns) after the four channels' XON 6 us after it, within the XOFF case's 590 ns allowance.
   * - R2-3
     - The reserve slot is taken, its channel goes XOFF, the read ends and the slot is given back. The channel's XON rises again before the block is requested again on ``rq``, for example while another XON channel holds the freed slot as its own reserve.
     - Minor
     - The drop and the repeat read work: one drop in ``credit`` and 44 in ``xon`` at sign-off's seed, at 100% of the line rate. The bench's reference takes the block's bytes back when the repeat request appears on ``rq``, whereas the throughput rule of the interface counts them from the new completion. The drop itself is not seen at the ports, so between the channel's XON rise and the repeat request the reference counts a burst that the block no longer holds. It can report a miss that the rule excuses, never the reverse. The reference should take back, at a repeat request, the cycles it counted for that burst since its channel's XON rose.
     - ``credit`` (reserve case), ``xon``; scratch runs with a drop monitor
   * - R2-4
     - A core reset with five beats in the write ring and ``rd_block`` set, and an Interlaken reset with a full ring (E4), driven from the ports.
     - Minor
     - The resets after 24 completion beats in a row do not reach it. At sign-off's seed the reorder stage saw the core reset with one beat in the ring, the flush began with two, ``rd_block`` was zero at both, and the ring was full in 29 of about 50,000 cycles of ``reset_core``. The ring fills when the reads keep taking the head group's bank. One channel's 28 packets of 16 bytes at block offset 24 each read lines 0 and 1 of their slot (banks 0 and 1) in one cycle. They are read ahead while XOFF, a second XOFF channel's 16 KB packet at offset 0 is requested, and the first channel's XON is raised after eight completion beats in a row. From about eight clk_core cycles after that channel's first beat on ``ilk_*`` the ring held four and five beats in turn. Core resets 13, 15, 16, 19 and 23 cycles after the first beat found five beats and a mask of 0001, 0010, 0100, 0010 and 0010, those at 6, 7 and 14 cycles found four, and the traffic after every reset passed its checks. The same timing with 40-byte packets left one to three beats in the ring when the Interlaken reset's flush began, so that half of E4 is still not reached.
     - Core half in the last part of ``reset_core``, with the core reset 16 cycles after the first beat and the usual checks after it. A scratch ring monitor at sign-off's seed saw five beats and a mask of 0001 at the reorder stage's reset edge. Resets at 6 to 23 cycles found five beats at 11 of 13 points and four at 17 and 22 cycles, and every run passed. A scratch RTL whose ring keeps its count and mask through a core reset while the mask is set fails only this part, on the RTL's assertion that a full ring holds the group's banks, in the first cycle after the reset. With the RTL's assertions taken out, it fails at the ports on a wrong byte in the traffic after the reset. One that keeps them through every core reset fails earlier, on a wrong byte in the traffic after the reset with handshakes pending, which found two beats in the ring. The timing rests on the completer's latency, so a change of the completer or the bench needs the ring state confirmed again with a monitor. The Interlaken reset needs a stimulus of its own, and its part must post more packets on the channels after the reset, since the receiver learns of packets lost in the flush only from a later packet of the same channel.
   * - R2-5
     - The slot loop at SS with 5% OCV and 30 ps of setup uncertainty on ``clk_core``, with the new terms of revision 2.
     - Serious
     - The by-number reads at ``after_slot`` lie on the loop. The select of ``a.next`` or ``b.next``, the 64:1 reads of ``slot_fill``, ``slot_done`` and ``slot_eop`` and the fill compare feed ``ready_span`` and ``rehead_ok``, and through ``next_ready``, ``chain_ok`` and ``jump_ready`` they reach ``op_ready`` and ``chan_ready``. They add the select and about four levels (compare, OR and AND) ahead of ``next_ready``, and ``jump_ready`` adds one OR at ``chan_ready``. ``rehead`` is two levels from registers and adds a 3:1 select ahead of the decoders of ``head_onehot`` and ``second_onehot``, away from the late part of the loop. The new term of ``read_chain`` is two levels from registers into ``take_chain`` and is not on the loop. A scratch placement of revision 2 by the project's flow misses setup on clk_core by 1.5 ps (4.6 ps in all, five endpoints, against +0.5 ps on release 1.2). Four of the five are ``rq_ready`` paths into the issuer's request head, which the change does not touch, and the fifth is the loop from ``a`` into ``b`` at -0.3 ps. ``op_ready`` has 15.0 ps from ``s2_valid`` and ``chan_ready`` 5.2 ps through 24 cells from ``op_skipped`` across the fill read, against 81.2 and 46.7 ps on release 1.2 (3.8 ps for the loop), and 9 of the 20 worst paths end in the scheduler (none on release 1.2). The placement repair started from -367.0 ps with 733 failing endpoints (-290.4 ps and 610). A placement without ``jump_ready`` met setup by 0.1 ps, with ``chan_ready`` at 7.3 ps. Release 1.2 needed useful skew after routing for the same loop (R19).
     - r40 reached global route at -35.4 ps on this loop and r42 ended at -63.8 ps on the extraction (19 endpoints, from ``op_start`` and ``s2_valid`` into ``a`` and ``b``). The length came from synthesis: Yosys's ``share`` pass merged the ``slot_row`` decoder of the chained read's head row with the decoders of the grant's new head and second rows, so ``burst_last`` and ``frees_a`` of the write stage selected that decoder's input ahead of the slot reads. r43, whose rows are decoded from the registers before the rehead select, had another read-stage decoder merged the same way and placed at -157.0 ps. Without the pass (61a8383) the same RTL placed at +0.2 ps, with its paths into ``a`` through 17 levels, and read +0.8 ps after the clock repair in the full pass r44. r44 ended at -32.5 ps on the extraction on two endpoints (``s2_valid`` into ``a[16]`` and ``b[16]``), which the global route's last electrical repair pushed under zero after its setup repairs and useful skew had run (run record r44). With the stage repairing setup after that repair, and the stage rows registered one-hot (98e7f4a), r47 placed at -2.1 ps, ended its global route at +4.5 ps and reads +5.5 ps at SS in sign-off (``s2_valid`` into ``a[26]``; run record r47).
   * - R2-6
     - The verification document says the XOFF channels of the ``credit`` XOFF case hold 63 of the 64 slots before the XON channel posts its packets.
     - Minor
     - On revision 2 they stop at 61, and the bench fails the case if they take any other number. The document's text is corrected to 61.
     - ``credit`` (the bench's own check of 61 reads)
