# Rawson-DMA

Rawson-DMA is the host-to-Interlaken transmit DMA bridge of a SmartNIC. It
reads packets from host memory over a PCIe Gen4 x16 requester interface
(256-bit request and completion streams at 1.0 GHz), puts the completions
back in order in a 32 KB reorder buffer of sixteen SRAM macros, and sends
each of its 48 channels' packets as bursts of up to 256 bytes on one 200G
Interlaken stream (256 bits at 805.66 MHz), under per-channel XON flow
control. It is a flat ASAP7 block at clk_core 1.0 GHz with 23 SRAM macros,
built on the memory release that withdraws the 256x128 single-port shape.

![final layout of r16: cells blue, macros orange, pins red](doc/layout.png)

The specification is in [doc/](doc/): the interface and registers
(`doc/interface.rst`), the data path, clock tree and size (`doc/spec.rst`),
the unit boundaries (`doc/units.rst`), the floorplan (`doc/floorplan.rst`),
the testbench (`doc/verification.rst`), the protocol models
(`doc/models.rst`) and the review table (`doc/design_review.rst`).

## Status

The block is not signed off. One `make signoff` (run r16, RTL of 2db3f4c)
has taken the design from synthesis through placement, clock tree, routing
and the hand-off views to the sign-off command and the project's checks;
its verdict and misses are listed below and in `signoff/pending`. The RTL is
not frozen: r16 and its bench found RTL changes that the next pass needs
(see open items). The RTL at the head of this branch carries the fixes of
two faults that the bench found after r16 and two of the timing changes, and
has been through the bench, coverage, mutants and placement (r17c), but not
yet routing or sign-off. Figures name the run and commit that made them; the run records are in
`runs/`.

The sign-off command's verdict on r16 is SIGNOFF FAIL: 22 checks pass
(lock, size, structure, design, bench, coverage, mutants, gatesim, equiv,
placement, macros, grid, routing, drc, lvs, power, parasitics, corners,
constrained, exceptions, sdc, goals), and six fail (slack, clocks,
electrical, ir, rtl, crossings). The crossings failure was a stale entry of
the configuration, fixed after the run (`signoff run --only crossings` on the
same database: 11 of 11). The others stand in `signoff/pending` with their
figures.

| target | limit | measured | run |
| --- | --- | --- | --- |
| line rate with a full burst held (`bench_ilk_line_rate_pct`) | 100 | 100 (workload); misaligned 100, single 100 | sign-off on r16 |
| completions accepted (`bench_rc_accept_pct`) | 100 | 100 | same |
| bench, gate-level simulation | pass | 12 of 12 runs on the RTL (16.7 s), 24 of 24 on the synthesized and final netlists | same |
| coverage / mutants | 90% / 26 of 30 and 14 of 20 | lines 100%, branches 99.5% / 28 of 30 and 18 of 20 | same |
| setup, clk_core, SS / TT / FF (extracted) | >= 0 | -127.5 / +81.2 / +136.4 ps; 510 of 54,384 endpoints miss at SS | same |
| setup, clk_ilk and clk_cfg (flow's extraction, SS) | >= 0 | +40.2 / +46.5 ps | r16 final stage |
| hold, SS / TT / FF (extracted) | >= 0 | -7.6 / -4.4 / -6.6 ps (5, 3 and 11 endpoints) | sign-off on r16 |
| setup, clk_core, placed (ideal clocks) | WNS >= -50 ps | -126.7 ps on 2db3f4c (r16); -96.3 ps on the present RTL with the tie-cell repair (r17c), -76.0 ps on it before the re-enable fixes (r17) | r16, r17, r17c |
| clk_core insertion / skew (SS) | 350 / 80 ps | 478.6 / 100.1 ps over 15,791 flip-flop and macro clock pins (the sign-off's mean arrival is 358 ps, its skew 103 ps) | `make checks` on r16 |
| clock slew | 60 ps | 146.3 ps at TT, 1,004 of 16,552 clock pins over | sign-off on r16 |
| slew and capacitance of signals | Liberty's | 614 pins over at SS (one tie cell drives every constant); one pin 23.05 fF against 23.04 | same |
| SLVT share | 35% | 0% (LVT and RVT only) | `make checks` on r16 |
| static IR drop | 2.5% | 2.90% (20.3 mV) at an output FIFO macro | sign-off on r16 |
| power with the workload | | 191.3 mW (macros 159.9, clock 10.9, leakage 3.1) | same |
| DRC / LVS | clean | 0 violations / pass | same |
| netlist against RTL (`rtl`) | match | 285 of 16,542 registers differ or are unmatched; equivalence of final and synthesized netlists passes | same |
| cells (about 50,000 planned) | at most 150,000 (1.5 x the locked 100,000) | 77,972 synthesized, 96,492 placed and routed (16,552 registers) | same |
| outline at 52% of the synthesized area with allowances | | die 289.440 x 194.400 um (56,267 um2), core 285.120 x 190.080 um | r16 floorplan |
| routing | no overflow, no violation | global route no overflow; detailed route 0 violations after ten iterations, 0 antenna | r16 |
| completion beat to line readable | 6 cycles | 6 (`cpl_to_readable_cycles`, reorder unit bench) | `make checks` on r16 |
| reorder read in one clk_core cycle | slack >= 0 | +423.0 ps (bank clock pin to read data register, final database, propagated clocks) | same |
| scan shift through every chain | pass | pass, ten chains, 16,536 scan flip-flops, on the final netlist | same |
| no control output unknown after reset (four-state) | pass | pass on the synthesized and the final netlists | same |
| withdrawn fakeram_256x128 | no instance | none in the netlist or any database | `scripts/check_shape.tcl`, every stage |
| protocol models | pass | messages 2,967,878 states in 14 s, pipeline 3,374,345 states in 48 s (8 threads) | `make model` on b4faba8 |

Open items:

- Setup at SS (-127.5 ps) comes from the scheduler: its chained read's slot
  select and its pick stage, which matches every slot's owner against the
  round robin's result. The present RTL keeps the slot reads apart from the
  skip select and registers the packet counters' events (-76.0 ps at
  placement in r17, -96.3 ps in r17c with the re-enable fixes and tie
  cells); the pick stage, the chained readiness and the reorder banks' write
  data into the macros are still too deep.
- The ECO stage repairs hold, then setup by threshold swap and sizing
  alone, and routes the changed nets again. The buffer moves of setup repair
  stopped with RSZ-0074 on a database read from disk, and buffer removal
  crashed (`runs/r16_full_pass.rst`). The stage has not yet run on the block,
  so r16's last hold (-7.6 ps) and setup misses went to sign-off unrepaired.
- Synthesis maps every constant to one tie cell, whose net spanned the die
  in r16 (19.8 ns of slew); the placement stage now gives each constant pin
  its own tie cell (f76dd39), which no full pass has used yet. Clock-gate copies
  drive up to 16 flip-flops directly, and 1,004 clock pins see more than
  60 ps of slew at TT.
- The clock tree misses both targets (478.6 ps of insertion against 350,
  100.1 ps of skew against 80). Larger tree buffers and clusters took 35 ps
  off on the r15 placement (`runs/r15_scheduler_stages.rst`); most of the
  rest is the long trunk from the south-west root.
- Static IR drop is 2.90% at the output FIFO column on the east edge.
- The sign-off's `rtl` check finds 285 registers, most in the reorder banks
  and the segmenter, whose next states it cannot match to the RTL, while
  gate-level simulation and netlist equivalence pass. The cause is open.
- The RTL is not frozen: after r16 the bench found that a channel enabled
  again between its last beat and its head advance kept an old head count
  and an old block position (fixed in the present RTL, which has been
  placed in r17c but not routed or signed off), and the timing items above
  call for more RTL
  changes. The outline of the present RTL at 52% would be die 289.872 x
  194.940 um (56,508 um2) on 10,672.9 um2 of synthesized cells (r17c).
- The misaligned run meets the line rate at its sign-off seed but misses by
  up to four clk_ilk cycles in 3,000 at some other seeds (`rd_block` after a
  backlog; specification, open items).
- Four mutants survive while both bars are met, and none has a test that
  the interface allows (specification, open items).
- CI runs about 45 minutes: the front checks with coverage and mutants beside
  the flow through placement.

## Building and testing

Tools: the `signoff` command of this machine (the project's sign-off; only
its SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD,
KLayout with its Python module, Verilator, Icarus Verilog, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs
the Debian package rumur, which it installs when missing.

| command | what it does |
| --- | --- |
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutants checks beside the flow through detailed placement, then the withdrawn-shape check, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid, scan swap, global placement, scan stitching and detailed placement, one database a stage under `build/rawson_dma/` |
| `make final gds views` | the clock tree, its repair, global and detailed routing, the ECO stage, then the hand-off views: netlist, DEF, SDC, SPEF, LEF abstract, Liberty at SS and FF, and the GDS |
| `make signoff` | everything above from a clean build, `signoff run signoff/rawson_dma.toml` (with `SIGNOFF_ARGS=--record` it writes `runs/signoff.csv`), then `make -k checks`; it fails when either fails. r16 took 3 h 15 min on twelve threads |
| `make checks` | the project's own checks on the final database: scan shift through every chain, four-state simulation after reset, clk_core insertion and skew, SLVT share, reorder read in one cycle, completion-to-readable latency, outline, withdrawn shape |
| `make model` | the two Murphi models (outside CI) |
| `make -C tests/unit/periphery all`, `tests/unit/reorder/run.sh`, `tests/unit/segment/run.sh` | unit benches |

A stage reruns when the content of its inputs changes. `build/` can be a
link to a folder outside the checkout.
