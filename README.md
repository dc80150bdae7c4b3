# Rawson-DMA

Rawson-DMA is the host-to-Interlaken transmit DMA bridge of a SmartNIC. It
reads packets from host memory over a PCIe Gen4 x16 requester interface
(256-bit request and completion streams at 1.0 GHz), puts the completions
back in order in a 32 KB reorder buffer of sixteen SRAM macros, and sends
each of its 48 channels' packets as bursts of up to 256 bytes on one 200G
Interlaken stream (256 bits at 805.66 MHz), under per-channel XON flow
control. It is a flat ASAP7 block at clk_core 1.0 GHz with 23 SRAM macros,
built on the memory release that withdraws the 256x128 single-port shape.

![final layout of r28: cells blue, macros orange, pins red](doc/layout.png)

The specification is in [doc/](doc/): the interface and registers
(`doc/interface.rst`), the data path, clock tree and size (`doc/spec.rst`),
the unit boundaries (`doc/units.rst`), the floorplan (`doc/floorplan.rst`),
the testbench (`doc/verification.rst`), the protocol models
(`doc/models.rst`), the review table (`doc/design_review.rst`) and the
integration notes for the chip (`doc/integration.rst`).

## Status

The block is not signed off. On release 1.0's closing run, r28, setup at
SS misses by 7.95 ps on four endpoints inside the scheduler, and that is
the only miss. The newest pass, r29, meets setup and misses hold by 0.61 ps
(below).

The closing run is r28: one `make signoff THREADS=14 STAGE_TIMEOUT=4h
SIGNOFF_ARGS=--record` from a clean clone of 32055f9, with build/ on an
empty folder (`runs/r28_closing_run.rst`). The RTL is frozen at 0d0a32d,
and later commits change only the flow, the bench and the documents. The
sign-off command's verdict is SIGNOFF FAIL, with 26 checks passing. The
slack check is open on the setup miss under its pending row. The
electrical check failed only on the pending row for slew, under which no
pin fails any more, and that row is removed, so the same database now has
nothing failing outside `signoff/pending`. Every project check of `make
checks` passes on r28's final database. The figures below are r28's unless
a row names another run.

| target | limit | measured | run |
| --- | --- | --- | --- |
| line rate with a full burst held (`bench_ilk_line_rate_pct`) | 100 | 100 (workload); misaligned 100, single 100 | sign-off on r28 |
| completions accepted (`bench_rc_accept_pct`) | 100 | 100 | sign-off on r28 |
| bench, gate-level simulation | pass | 17 of 17 bench items, 24 of 24 gate-level runs on the synthesized and final netlists | sign-off on r28 |
| coverage / mutants | 90% / 85% and 70% | lines 99.8%, branches 99.4% / 28 of 30 (93.3%) and 18 of 20 (90%) | sign-off on r28 |
| setup, clk_core, SS (extracted) | >= 0 | -7.95 ps, 4 of 37,274 endpoints (16.3 ps in all), `u_scheduler.a[17]`, `b[17]`, `a[25]`, `b[25]`; r26: -12.3 ps; r19: -61.1 ps, 150 endpoints | sign-off on r28; r26; r19 |
| setup, clk_ilk and clk_cfg, and shift mode (SS, extracted) | >= 0 | pass (shift +358.7 ps) | sign-off on r28 |
| hold, SS / TT / FF (extracted, both modes) | >= 0 | +20.5 / +10.4 / +2.35 ps | sign-off on r28 |
| setup, clk_core, placed (ideal clocks) | WNS >= -50 ps | +0.2 ps (clk_ilk +259.0, clk_cfg +653.2, hold +12.6) | r28 placement |
| clk_core insertion / skew (SS, extracted) | 350 / 80 ps | 341.9 / 61.9 ps over 15,798 flip-flop and macro clock pins; r19: 366.7 / 79.9 ps | `scripts/clock_metrics.tcl` on r28's final database; r19 |
| clock skew / port skew / clock slew | sign-off's | 55.5 ps / 25.4 ps / 43.5 ps, pass | sign-off on r28 |
| slew, capacitance and fanout of signals | Liberty's | pass; r26: 37 pins over, worst 0.4125 ns; r19: 507 pins, 0.807 ns | sign-off on r28; r26; r19 |
| a lone buffer at every port | every port | pass | sign-off on r28 |
| SLVT share | 35% | 9.3% (8,240 of 88,857 standard cells) | `scripts/clock_metrics.tcl` on r28 |
| static IR drop | 2.5% | 1.51% (10.6 mV, estimate) | sign-off on r28 |
| power with the workload | | 193.0 mW (macros 159.9, clock 13.5, leakage 3.2; estimate) | sign-off on r28 |
| DRC / LVS | clean | pass / pass, 0 router violations | sign-off on r28 |
| netlist against RTL (`rtl`) | match | 568 of 568 outputs, 16,568 of 16,578 registers' next states proved (10 compare points of `u_issuer.held_half` rest on random cycles) | sign-off on r28 |
| cells (about 50,000 planned) | at most 150,000 (1.5 x the locked 100,000) | 78,409 synthesized (16,559 registers), 88,857 placed and routed | sign-off on r28 |
| outline at 52% of the synthesized area with allowances | die 56,310 um2 | die 289.656 x 194.400 um (56,309 um2), core 285.336 x 190.080 um | sign-off on r28 |
| routing | no overflow, no violation | global route no overflow; detailed route 0 violations | r28 |
| completion beat to line readable | 6 cycles | 6 (`cpl_to_readable_cycles`, reorder unit bench) | `tests/unit/reorder/run.sh` in r28's checks |
| reorder read in one clk_core cycle | slack >= 0 | +466.7 ps (bank clock pin to read data register) | `scripts/reorder_read.tcl` on r28 |
| scan shift through every chain | pass | pass, ten chains, 16,543 scan flip-flops, on the final netlist | `scripts/scan_shift.sh` on r28 |
| no control output unknown after reset (four-state) | pass | pass on the synthesized and the final netlists | `scripts/four_state.sh` on r28 |
| withdrawn fakeram_256x128 | no instance | none in the netlist or any database | `scripts/check_shape.tcl`, every stage of r28 |
| protocol models | pass | messages 2,967,878 states in 14 s, pipeline 3,374,345 states in 48 s (8 threads) | `make model` on b4faba8 |

A later full pass, r29 (clean clone of a39a0ed, useful skew at global
route, `runs/r29_useful_skew.rst`), meets setup at sign-off (+2.92 ps at
SS) and fails instead on hold at FF (-0.61 ps on one scan input), one
router violation and the clock insertion (350.9 ps against 350). Those are
the rows of `signoff/pending` now, for the flow of the current commit.
r30, r29's build continued with the hold ECO of 1a758fe from the hold
stage on, gives SIGNOFF OPEN with 27 checks passing: slack passes (setup +2.92 ps,
hold +0.15 ps at FF), and only the router's one violation, a pending row,
is open (`runs/r29_useful_skew.rst`, r30).

Open items:

- Hold at FF, -0.61 ps in r29 on `u_scheduler.g_slot[47].last_n[2]/SI`.
  1a758fe lets the hold ECO swap the capturing flip-flop, and r30 passed
  hold at sign-off with it (+0.15 ps); not yet through a clean pass.
- One detailed-route violation in r29, an M3 spacing to `VSS` near the west
  edge (r28 had none).
- clk_core insertion 350.9 ps in r29 at a useful-skew flip-flop; the
  selection does not yet bound insertion after its delay (r28: 341.9 ps).
- Setup at SS, the miss of release 1.0 (-7.95 ps on r28). The four
  endpoints capture the scheduler's slot loop, 939.5 ps of data through 27
  SLVT cells, and the miss comes from the clock: the capturing leaf arrives
  12.5 ps before the launching `a[23]`'s, 20.6 ps net with the derates.
  Attempts, each through a full pass: fitted global-route capacitance with
  a 30 ps margin and the ECO's threshold swaps in place (r20, r23; r19
  -61.1 ps to r25 -38.9 ps), flip-flop groups fed from their own tree (r26,
  -12.3 ps), the capturing flip-flops taken into the swaps with a second
  slew repair (r28, -7.95 ps), and useful skew on the capturing flip-flops
  (r29, +2.92 ps, met).
- The misaligned run meets the line rate at its sign-off seed but misses by
  up to four clk_ilk cycles in 3,000 at some other seeds (`rd_block` after a
  backlog; specification, open items).
- Four mutants survive while both bars are met, and none has a port-level
  test: two change no port, and two change only what the interface leaves
  free (`doc/verification.rst`, Surviving mutants).
- CI is within its 25-minute bound: `.ci/run` on a clean checkout passed in
  895 s at its default shares.

## Release

Release 1.0 is commit 32055f9, the source of closing run r28, with the run
records and documents of the commit that adds this section. It is not signed
off: `signoff run signoff/rawson_dma.toml --release` on r28's build gave
SIGNOFF FAIL with 28 checks passing, and only `slack` failed, on the setup
miss of -7.95 ps at SS that `signoff/pending` lists (`runs/r28_closing_run.rst`,
Release run). The hand-off views are those that r28's `make views` wrote
(`runs/r28_handoff_views.rst`, `doc/integration.rst`). Commit a39a0ed and
later change the global-route stage for that miss and are not part of the
release.

## Building and testing

Tools: the `signoff` command of this machine (the project's sign-off; only
its SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD,
KLayout with its Python module, Verilator, Icarus Verilog, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs
the Debian package rumur, which it installs when missing.

| command | what it does |
| --- | --- |
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutants checks beside the flow through detailed placement without its timing work, in `build/ci/`, with `signoff run --early` on the stitched database and the withdrawn-shape check and the floorplan and scan check on the placed one |
| `make place` | synthesis, floorplan, power grid, scan swap, global placement, scan stitching and detailed placement, one database a stage under `build/rawson_dma/` |
| `make final gds` | the clock tree, the scan chains stitched again in clock-net order, clock repair, global routing, hold repair at FF, detailed routing, the ECO stages (threshold swaps that keep every wire), extraction and the GDS |
| `make views` | the hand-off views in `build/rawson_dma/views/` from a copy of the final database: netlists with and without supply pins, DEF and GDS, LEF abstract, Liberty at SS and FF, SDC of each mode, SPEF, pin table and the shape-removal script |
| `make signoff` | everything above from a clean build, `signoff run signoff/rawson_dma.toml` (with `SIGNOFF_ARGS=--record` it writes `runs/signoff.csv`), then `make -k checks`; it fails when either fails. r28 took 2 h 55 min on fourteen threads |
| `make checks` | the project's own checks on the final database: scan shift through every chain, four-state simulation after reset, clk_core insertion and skew, SLVT share, reorder read in one cycle, completion-to-readable latency, outline, withdrawn shape |
| `make model` | the two Murphi models (outside CI) |
| `make -C tests/unit/periphery all`, `tests/unit/reorder/run.sh`, `tests/unit/segment/run.sh` | unit benches |

A stage reruns when the content of its inputs changes. `build/` can be a
link to a folder outside the checkout.

`tclsh build/rawson_dma/views/remove_fakeram_256x128.tcl KIT KIT` removes the
withdrawn fakeram_256x128 shape from an installed ASAP7 platform folder `KIT`
in place. It deletes the shape's LEF, Liberty and Verilog files, removes
every line naming the shape from the kit's other text files, and lists what
it removed and edited in `KIT/REMOVED`. Every other file is left as it was,
and it stops without changing the kit if a GDS or OASIS file names the shape.
The flow itself works on a copy of the platform with the shape removed
(`make platform`).
