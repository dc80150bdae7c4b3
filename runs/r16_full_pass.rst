Full pass of 2db3f4c
====================

The RTL of 2db3f4c (the scheduler's chained readiness evaluated beside the
pointer move) went from synthesis to the sign-off command and the project's
checks in one ``make signoff THREADS=12 SIGNOFF_ARGS=--record``, with the
flow of 13751bc (tree buffers BUFx16f and BUFx12f, clusters of 30 sinks in
60 um; the ECO stage of 261ecbd). The bench of 9738f55 (the re-enable case)
was in the tree when the sign-off command ran.

Synthesis gave 77,995 cells with 16,536 scan-ready flip-flops and a cell
area of 10,615.7 um2. The floorplan's outline from it at 52%: placed area
28,177.2 um2 (cells 10,615.7, scan 1,205.5, hold allowance 788.8, tree
434.6, macros 15,132.7), core 285.120 x 190.080 um, die 289.440 x 194.400 um
(56,267 um2).

.. list-table:: Stage figures at SS (placement parasitics up to global route)
   :header-rows: 1

   * - Stage
     - Cells
     - Util. %
     - clk_core WNS (ps)
     - clk_ilk WNS (ps)
     - clk_cfg WNS (ps)
     - Hold WNS (ps)
   * - placement (ideal clocks)
     - 81,308
     - 50.9
     - -126.7
     - -42.1
     - +14.6
     - +12.8
   * - clock tree
     - 82,733
     - 51.7
     - -354.3
     - -60.7
     - +17.5
     - -68.9
   * - clock repair
     - 95,460
     - 53.5
     - -70.3
     - -37.4
     - -1.6
     - -1.7
   * - global route
     - 96,492
     - 53.7
     - -95.7
     - -6.4
     - +8.3
     - +1.8

Clock repair added 12,501 hold buffers. ``scripts/clock_metrics.tcl`` on the
clock-repair database: clk_core insertion 477.9 ps (at a reorder macro's
clock pin) and skew 100.1 ps over 15,791 flip-flop and macro clock pins,
against 350 and 80; SLVT share 0%. Global route had no overflow (M2 36.9%,
M3 37.4%, M4 33.5% of the capacity left after the adjustments).

The worst path at global route is the scheduler's chained skip select, which
synthesis folded into the 64:1 slot muxes (30 levels)::

  -95.7  clk_core  30  u_scheduler.a[28]$_DFFE_PP_/CLK  u_scheduler.a[21]$_DFFE_PP_/D
  -32.3  clk_core   9  u_reorder.u_banks.write_select[2]$_SDFF_PP0_/CLK  u_reorder.u_banks.u_reorder_s3_b1.g_256x64.u_macro/wd_in[22]
  -30.8  clk_core   8  rq_ready  u_issuer.head[57]$_DFFE_PP_/D
  -30.2  clk_core  19  u_issuer.fetch_channel[0]$_DFF_P_/CLK  u_issuer.data_block[5]$_DFF_P_/D
  -27.6  clk_core  29  u_out_fifo.write_settle[2]$_SDFFE_PP1P_/CLK  u_regs.sent_packets[22]$_SDFFE_PP0P_/D

Routing and extraction
----------------------

Detailed route (twelve threads, ten iterations after the first, about 70
minutes on a machine shared with bench builds, 39 GB at its peak) went from
33,522 violations after the first pass to 0 after the last, with no antenna
violation, so no jumper repair ran::

  33522  7805  6579  719  205  85  23  15  15  1  0

With the flow's own extraction (OpenRCX, one typical rule set read for both
corners) the routed database read -127.5 ps of setup and -14.8 ps of hold.

The ECO stage's repairs stopped at once with RSZ-0074 (a net's tree could
not be built from global routes, which a database read from disk lacks), also
after the design was routed globally again inside the stage. A trial outside
the flow on the same database, with placement estimates as the resizer's
source for the nets it changes and the SPEF for the rest, repaired hold with
17 buffers (-14.8 to +0.15 ps), and then crashed in the setup repair's
buffer removal (signal 11 in ``UnbufferMove``). Routing such changes was not
tried. The stage therefore ran with its repairs off (7b8a5ad): it placed
705,337 filler cells and saved.

.. list-table:: Final database, flow's extraction, SS
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (without fillers)
     - 96,492
   * - clk_core WNS / TNS
     - -127.5 ps / -13,484 ps
   * - clk_ilk WNS
     - +40.2 ps
   * - clk_cfg WNS
     - +46.5 ps
   * - Hold WNS (SS and FF)
     - -14.8 ps

The worst paths after extraction::

  -127.5  clk_core  17  u_scheduler.op_skipped$_DFFE_PP_/CLK  u_scheduler.a[15]$_DFFE_PP_/D
   -98.9  clk_core  25  u_ilk_out.u_xon_sync.q[35]$_DFF_P_/CLK  u_scheduler.s1_owned[17]$_DFFE_PP_/D
   -69.4  clk_core   9  u_reorder.u_banks.write_select[0]$_SDFF_PP1_/CLK  u_reorder.u_banks.u_reorder_s3_b1.g_256x64.u_macro/wd_in[12]
   -57.4  clk_core  16  u_reorder.u_banks.fill_slot[1]$_DFFE_PP_/CLK  u_scheduler.chan_dirty[7]$_SDFF_PP0_/D
   -34.8  clk_core  18  u_issuer.fetch_channel[0]$_DFF_P_/CLK  u_issuer.data_block[5]$_DFF_P_/D

The scheduler holds the first two: the chained read's slot select and the
pick stage, which now matches the owners of all slots against the round
robin's result (-62.4 ps at detailed route with placement estimates). The
reorder banks' write data reaches the sixteen macros through a 6:1 ring mux
and a word rotation in one cycle, with the macros' pins on their left edges.

Sign-off
--------

``signoff run signoff/rawson_dma.toml -j 12 --record`` (signoff 1.6d) ran
every check in 50 minutes and ended ``SIGNOFF FAIL rawson_dma (not signed
off): 22 passed; failed: rtl, crossings, ir, slack, clocks, electrical``::

  PASS  lvs          7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  routing      6 of 6 items passed
  FAIL  electrical   3 of 13 items passed
  FAIL  slack        31 of 39 items passed
  FAIL  rtl          4 of 6 items passed
  FAIL  ir           1 of 2 items passed
  FAIL  clocks       20 of 22 items passed
        fail setup/func/SS: -0.12751 ns (at least 0), u_scheduler.op_skipped$_DFFE_PP_/QN to u_scheduler.a[15]$_DFFE_PP_/D; 510 of 54384 endpoints miss, by 13.96 ns in all
        fail hold/func/FF: -0.00659 ns (at least 0), rc_last to u_reorder.u_decode.in_last$_DFF_P_/D; 11 of 36259 endpoints miss, by 0.02727 ns in all
        fail slew/func/SS: 614 pins over; worst u_ilk_port_reset_sync.meta$_DFF_PN0_/D 19.83 ns (at most 0.32)
        fail drop/VDD: 2.8983 % (at most 2.5), 20.3 mV at u_out_fifo.u_out_fifo_w2.u_macro (277.1, 113.088)
        fail slew/func/TT: 146.31 ps (at most 60), u_reorder.u_banks.rd_data1[183]$_DFF_P_/CLK; 1004 of 16552 pins over
        fail registers: 285 of 16542 registers' next states differ from the RTL

Setup passes at TT (+81.2 ps) and FF (+136.4 ps); shift mode passes setup at
every corner. Power with the workload run is 191.3 mW, 159.9 mW of it in the
macros. The crossings failure was the configuration's: since the per-unit
reset copies, the output FIFO's clk_ilk synchronizer samples ``reset_fifo``
rather than the core reset synchronizer, and the entry still named the
latter. With the entry corrected, ``signoff run --only crossings`` on the
same database passes 11 of 11 items. The other failures are in
``signoff/pending`` with their causes as far as they are known. The electrical
slew comes from synthesis's one tie cell for every constant
(``hilomap -singleton``), whose net crosses the die; the reset
synchronizers' tied inputs see 19.8 ns.

The project's checks on the final database (``make -k checks``): scan shift
PASS through ten chains and 16,536 scan flip-flops; four-state PASS on the
synthesized and the final netlists; clk_core insertion 478.6 ps and skew
100.1 ps, FAIL against 350 and 80; SLVT share 0%; reorder read +423.0 ps
at the worst of the sixteen bank macros; completion beat to line readable in
6 cycles (reorder unit bench); standard cells at 35.1% of the core area
outside the macros. The shape check on the final database ran in the flow
(PASS) but not again under ``checks``, which make skips once a prerequisite
has failed.

Not done in this run: repairs after routing (above), a second sign-off run
after the crossings entry was corrected, and a timing view written without
the port driving cell.

After the run: r17
------------------

Two RTL changes for r16's paths went through synthesis and placement alone
(r17, RTL of 73efe9d, same flow): the scheduler's two slot reads are kept
wires, so that synthesis cannot fold the chained skip select into them, and
the packet counters take the output FIFO's events a cycle later. Placed
clk_core went from -126.7 to -76.0 ps; the sent-packet counter path left the
list, and the scheduler's worst path (``a[26]`` to ``b[19]``, 25 levels) still
passes its late select through the slot mux, so the kept wires did not stop
synthesis from restructuring it. The outline of that synthesis (78,821 cells,
10,654.8 um2) at 52% is die 289.656 x 194.940 um. The re-enable faults were
fixed on top (1b3ff2a); that RTL passed the bench, coverage (lines 99.8%,
branches 99.4%) and mutants (28 of 30, 18 of 20) but has not been through
the flow.

The present RTL (0d0a32d, with the re-enable fixes) went through placement
with the tie-cell repair of 352cd58 (r17c): 78,764 cells synthesized, 249 low
and 285 high tie cells made from the two, placed clk_core -96.3 ps (the
scheduler's ``a[26]`` to ``a[14]``, 28 levels), the reorder banks' write data
into the macros -89.2 ps, clk_ilk -51.7 ps and clk_cfg -13.5 ps on
``scan_en`` paths, hold +12.5 ps. The same RTL placed at -76.0 ps without the
fixes and tie cells, so the spread between placements of nearly the same
netlist is about 20 ps. ``scripts/check_floorplan.tcl`` and ``signoff run
--early`` pass on it. The first try of the tie repair stopped with EST-0104,
because it came after the parasitics estimate.
