r38: line-rate sweep on release 1.2
===================================

Release 1.2's RTL (the frozen RTL with ECO 1, which holds only the head write
group's banks) meets the line rate in every run of sign-off's bench. r38 runs
``misaligned``, ``workload`` and ``xon`` over many more draws, outside
sign-off, and adds directed runs for the misses it finds. The bench binary was
built once by sign-off's own Verilator command line (Verilator 5.046) and run
with plusargs, at most six runs at a time.

Draws
-----

Every random choice of the bench comes from Verilator's seed. A seed repeats
its run exactly, a run without ``+verilator+seed`` is the same at every call,
and sign-off runs every run with ``+verilator+seed+1``. ``$urandom(N)``, as the
``misaligned`` sweep calls it before each round, starts the draws again from
``N`` whatever the Verilator seed. A round's outcome also depends on the state
and clock phase that the rounds before it leave, so six of the seven rounds of
the long sweep that missed did not miss when run alone.

The sweeps were::

    bench +verilator+seed+N +test=workload +period_ns=1            N = 1 to 60
    bench +verilator+seed+N +test=xon +period_ns=1                 N = 1 to 60
    bench +verilator+seed+N +test=misaligned +period_ns=1          N = 2 to 51
    bench +verilator+seed+1 +test=misaligned +period_ns=1 +seeds=60
    bench +verilator+seed+1 +test=workload +period_ns=1 +reseed=K  K = 1 to 30
    bench +verilator+seed+1 +test=xon +period_ns=1 +reseed=K       K = 1 to 30

``+reseed=K`` was a first form of the added rounds, which reseeded the run's
traffic before its own round. The bench now takes ``+rounds=K`` instead and
adds the reseeded round after the run's own traffic, where a seed's outcome
differs again.

``xon`` had printed no line rate before r38. It now prints
``xon_line_rate_pct``, at 100.00% at sign-off's seed.

.. list-table::
   :header-rows: 1

   * - Sweep
     - Draws
     - Missed
     - Worst figure
   * - ``workload``, Verilator seeds
     - 60
     - 5
     - 99.97% (8 cycles)
   * - ``xon``, Verilator seeds
     - 60
     - 9
     - 99.35% (90 cycles)
   * - ``misaligned``, Verilator seeds
     - 50
     - 3
     - 99.83% (5 cycles)
   * - ``misaligned +seeds=60``
     - 61
     - 7
     - 99.87% (4 cycles)
   * - ``workload +reseed``
     - 30
     - 3
     - 99.98% (5 cycles)
   * - ``xon +reseed``
     - 30
     - 2
     - 99.80% (27 cycles)

Causes
------

The cause of each miss was read from a monitor of the scheduler's operation
pipeline, the grant queue and the segmenter, printed every ``clk_core`` cycle
before the first missed cycle. Verilator stops with an internal error
(``V3Localize``) when this bench is built with ``--trace`` or ``--trace-fst``, so
no waveform file could be written.

In every miss of ``workload`` and ``misaligned`` one channel alone held a full
burst, the segmenter was idle and the grant queue was empty while the scheduler
went round an evaluation of that channel. The chained operation takes the slot
after a packet's last slot only as a packet that lies in that one slot, and a
grant that moves the pointer to a packet that starts in the second slot and
runs on into a third waits for the third slot's request to end. A packet whose
first burst spans two slots therefore costs its channel a lost grant or one or
two missed chained operations, an evaluation and a new pick, 6 to 8
``clk_core`` cycles against the one to three that a short burst takes to send.
In ``workload`` (``+verilator+seed+35``, 2 cycles at 2,785 ns) packet 1 of
channel 4 starts at offset 480 of slot 24 and runs into slot 60, whose request
had not ended, although the 224 bytes that the burst reads from it had arrived
136 ns before::

    2769.713   grant ch4 slot_a 56 slot_b 24 off 269 bytes 41 sop0 eop1 free 10
    2771.713   op ch4 grant1 chained0 a 24(done1) b 60(done0 fill12)
    2772.713   op ch4 grant1 chained1 a 60(done0 fill12 eop1 tail1)
    2775.713   grant ch4 slot_a 24 slot_b 60 off 480 bytes 256 sop1 eop0 free 10

In ``xon`` the channel that held the burst was not in the pipeline at all. Its
burst ran into a block whose data had arrived, but the slot of that block was
being filled again after XON returned (fill 0 for over 100 ns in
``+verilator+seed+19``). The reserve slot had been given back while the channel
was XOFF, as the specification's Issuer section describes, and the bench counts
the burst as held from the data's first arrival. The interface's throughput
rule (Interlaken burst stream) makes no exception for a reserve drop, so these
count as misses. Only draws 19 and 2
were read in detail, and the other seven show the same pattern.

.. list-table::
   :header-rows: 1

   * - Draw
     - Figure
     - Cycles lost
     - Cause
   * - ``workload`` seed 13
     - 99.97
     - 8
     - chained operation misses on a next packet that spans two slots
   * - ``workload`` seed 16
     - 100.00
     - 1
     - next packet in the upper half of the second slot, running into a third
   * - ``workload`` seeds 24, 30, 35
     - 99.99, 99.99, 99.99
     - 3, 4, 2
     - next packet in the upper half of the second slot, running into a third
   * - ``misaligned`` seeds 17, 38, 45
     - 99.83, 99.87, 99.97
     - 5, 4, 1
     - chained operation misses on a next packet that spans two slots
   * - ``misaligned +seeds=60`` rounds 12, 13, 22, 32, 34
     - 99.90, 99.90, 99.97, 99.90, 99.93
     - 3, 3, 1, 3, 2
     - chained operation misses on a next packet that spans two slots
   * - ``misaligned +seeds=60`` round 35
     - 99.87
     - 4
     - chained operation misses after a one-slot packet of chained small packets (channel 8)
   * - ``misaligned +seeds=60`` round 55
     - 99.93
     - 2
     - not found, the monitor's window ended before the cause
   * - ``xon`` seeds 2, 3, 16, 19, 23, 34, 37, 48, 58
     - 99.87, 99.87, 99.94, 99.35, 99.95, 99.97, 99.90, 99.95, 99.79
     - 17, 18, 9, 90, 7, 5, 14, 6, 30
     - reserve slot given back while XOFF and read again
   * - ``workload +reseed`` 6, 14, 23
     - 99.98, 99.99, 100.00
     - 5, 3, 1
     - not read
   * - ``xon +reseed`` 18, 22
     - 99.88, 99.80
     - 17, 27
     - not read

A figure of 100.00 can hide a missed cycle (``workload`` seed 16 and
``+reseed=23``), so the reseeded runs fail on any missed cycle.

New cases
---------

Sign-off's design check allows at most twelve bench runs and no reference from
the bench into the design, so the new cases join existing runs. ``single`` ends
with back-to-back packets of 1 to 96 bytes on one XON channel and then on two,
read ahead while XOFF and counted from XON. ``credit`` ends with four XOFF
channels that hold 63 of the 64 slots before an XON channel posts packets whose
first burst needs two new slots. ``reset_core`` and ``reset_ilk`` end with a
reset after 24 completion beats in a row during a burst, aimed at a full write
ring. ``xon +rounds=2`` adds a reseeded round that misses after the run's own
traffic. Sign-off's bench on this RTL gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Goal
   * - ``bench_short_line_rate_pct``
     - 77.78 (18 of 81 cycles missed)
     - 100.0
   * - ``bench_short2_line_rate_pct``
     - 100.00
     - 100.0
   * - ``bench_xoff_line_rate_pct``
     - 7.19 (11,915 cycles missed before the first beat)
     - 100.0
   * - ``bench_xoff_first_beat_cycles``
     - 12,392 ``clk_ilk`` cycles
     -
   * - ``bench_xon_seed2_line_rate_pct``
     - 99.83 (25 of 14,713 cycles missed)
     - 100.0
   * - ``bench_xon_line_rate_pct``
     - 100.00
     - 100.0

The one channel of the short packets misses on its packets at block offsets
482 and 510, each of which spans two slots. After every grant the chained
operation misses twice and the channel is granted again 8 cycles later (at
3721, 3729, 3737, 3746, 3754 and 3762 ns in a first run of the case alone), the
same cause as the sweep's. With two channels the other channel's grants fill
those cycles. In the XOFF case the XON channel's first read needs two free slots
and never takes the reserve, so its first beat comes only after the XOFF
channels turn XON, 15 us after its doorbell (the specification's Open items).

A monitor outside the bench showed the ring with two beats and ``rd_block`` at
``0000`` at both resets aimed at a full ring, so they do not reach the case of
E4. A first form of the case, which waited for ``rd_block`` itself, reset the
core with ``rd_block`` at ``0001`` and the Interlaken side in mid-burst with
``1000``. All 225 packets after those resets were correct and the 12 packets
lost with the FIFO were counted as dropped, but sign-off's design check refuses
a bench that reaches inside the design.

No ``misaligned`` or ``workload`` round was added. Of the seven rounds of the
long ``misaligned`` sweep that missed, only round 22 missed again alone (2
cycles), and none of seeds 11 to 30 missed as a round after the ten of
sign-off's sweep. None of seeds 1 to 30 missed as a round after ``workload``'s
own, although 3 of 30 had missed as the first round. Seeds 2 and 3 of 18 missed
as a round after ``xon``'s own (25 and 3 cycles). The short packets of
``single`` carry the sweep's scheduler cause as a directed case.

Not run or not shown
--------------------

E4 is not covered by sign-off's bench, for the reason above. No check of the
full-ring resets was seen to fail. A scratch RTL whose write ring keeps its
count through a core reset that finds it full passed both resets, since it
changes only the mask and the ring's timing, and completions with gaps (60%)
still filled the ring in the first form. The bench is built without
``--assert``, so the RTL's assertions are not evaluated. The causes of the
reseeded misses, of the added ``xon`` round and of round 55 were not read, and the classification of seven
of the nine ``xon`` misses rests on the pattern alone. No fix was tried.
Sign-off was run with ``--only lock,design,bench`` and failed on ``single``,
``credit`` and ``xon`` as expected::

    fail run/test=single: BENCH FAIL back-to-back short packets missed the line rate in 1 of 2 parts
    fail run/test=credit: BENCH FAIL XON channel 30 stalled behind XOFF channels holding the slots: 923 beats in 12838 cycles
    fail run/test=xon,rounds=2: BENCH FAIL xon_seed2_line_rate_pct: 14688 beats in 14713 cycles that held a full burst
    note: the runs took 65 s in all; over 40 s makes gatesim and mutants slow

The runs took 46 s before r38's cases, measured on a less loaded machine, so
part of the 19 s added is load. ``credit`` grew from 4.3 s to 7.4 s, ``single``
from 1.3 s to 3.1 s, ``reset_core`` from 3.4 s to 5.0 s, ``reset_ilk`` from 1.9 s
to 4.3 s and ``xon`` from 2.5 s to 6.4 s.

Revision 2's RTL
----------------

The same sweeps ran again on revision 2's RTL (43f73a7: the span readiness by
lines, the rehead, ``jump_ready`` and the issuer's XOFF rule) with the bench of
that commit, whose reference model counts a block read again from its new
completion (the interface's throughput rule, as revised). The figures were
printed with two decimals, so the one-cycle miss of ``workload`` at seed 16
read 100.00; the bench now rounds the figures down, which gives 99.99 there.

.. list-table::
   :header-rows: 1

   * - Sweep
     - Draws
     - Missed on release 1.2
     - Missed on revision 2
   * - ``workload``, Verilator seeds 1 to 60
     - 60
     - 5
     - 1 (seed 16, 1 cycle)
   * - ``xon``, Verilator seeds 1 to 60
     - 60
     - 9
     - 1 (seed 5, 4 cycles)
   * - ``misaligned``, Verilator seeds 1 to 60
     - 60
     - 3 (of 50)
     - 1 (seed 45, 1 cycle)
   * - ``misaligned +seeds=60``
     - 61
     - 7
     - 1 (round 29, 5 cycles)

The new cases of sign-off's bench all read 100.00 on revision 2:
``bench_short_line_rate_pct``, ``bench_short2_line_rate_pct``,
``bench_xoff_line_rate_pct`` (first beat 232 ``clk_ilk`` cycles after the
doorbell, against 12,392), ``bench_xon_line_rate_pct`` and
``bench_xon_seed2_line_rate_pct``. The XOFF channels of ``credit`` now stop at
61 slots, as the issuer's rule gives, and the case checks that count.

The four remaining misses, read from the same monitor:

.. list-table::
   :header-rows: 1

   * - Draw
     - Cycles lost
     - Cause
   * - ``workload`` seed 16
     - 1
     - A one-beat burst (10 bytes) and the next 256-byte burst of the same channel reach the output FIFO two ``clk_core`` cycles apart, and the FIFO is empty. The first beat crosses and goes out, the next burst's first beat is one ``clk_ilk`` cycle late.
   * - ``misaligned`` seed 45
     - 1
     - ``rd_block`` holds the second read of a two-beat burst for one cycle while the FIFO is empty, which leaves a hole in the middle of the burst on the stream.
   * - ``misaligned +seeds=60`` round 29
     - 5
     - Channel 8's packets (chained, 1 to 48 bytes) are read one at a time, the grant's second slot is the tail, and a slot is linked after it in the grant's read cycle, so the chained operation misses and the channel goes round an evaluation (8 cycles a packet).
   * - ``xon`` seed 5
     - 4
     - not read

The first two need slack in the output FIFO at the start of a channel's
backlog, which the block gives up to keep the latency within the 40 ns of the
throughput rule. The third is the chained operation's known miss (the
specification's Scheduler section). None of the four is reproduced by
sign-off's bench, and they stand in the specification's open items.
