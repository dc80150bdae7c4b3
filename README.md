# Rawson-DMA

Rawson-DMA is the host-to-Interlaken transmit DMA bridge of a SmartNIC. It
reads packets from host memory over a PCIe Gen4 x16 requester interface
(256-bit request and completion streams at 1.0 GHz), puts the completions
back in order in a 32 KB reorder buffer of sixteen SRAM macros, and sends
each of its 48 channels' packets as bursts of up to 256 bytes on one 200G
Interlaken stream (256 bits at 805.66 MHz), under per-channel XON flow
control. It is a flat ASAP7 block at clk_core 1.0 GHz with 23 SRAM macros,
built on the memory release that withdraws the 256x128 single-port shape.

![final layout of r32: cells blue, macros orange, pins red](doc/layout.png)

The specification is in [doc/](doc/): the interface and registers
(`doc/interface.rst`), the data path, clock tree and size (`doc/spec.rst`),
the unit boundaries (`doc/units.rst`), the floorplan (`doc/floorplan.rst`),
the testbench (`doc/verification.rst`), the protocol models
(`doc/models.rst`), the review table (`doc/design_review.rst`) and the
integration notes for the chip (`doc/integration.rst`).

## Status

Release 1.2 (ECO 1) is signed off on run r37 and release 1.1 on run r32;
the table gives both. The rest of this section is release 1.1's.

The block is signed off. Its closing run, r32, is one `make signoff
THREADS=14 STAGE_TIMEOUT=4h SIGNOFF_ARGS=--record` from a clean clone of
375a50f, with build/ on an empty folder (`runs/r32_closing_run.rst`). The
pass was stopped once, at the start of its hold ECO, and continued in the
same clone and folder by the same command from that stage on; r34, an
uninterrupted pass of the same flow from a clean clone of 24ef85b, gave the
same verdict, stage figures and recorded sign-off figures. The sign-off
command's verdict is SIGNOFF PASS with 28 checks passing and nothing in
`signoff/pending`; r32 compared the locked limits (`lock` passed), and was
run with `--record`, under which `record` is N/A, so a run without it counts
29 (r35, `runs/r35_clean_pass.rst`), and every project check of `make checks` passes on its
final database. The RTL is frozen at 0d0a32d, and later commits change only
the flow, the bench and the documents. The margins are small: setup +3.67
ps at SS and hold +1.44 ps at FF. The figures below are r32's unless a row
names another run.

| target | limit | release 1.1 | ECO 1 (release 1.2), r37 | run of release 1.1 |
| --- | --- | --- | --- | --- |
| line rate with a full burst held (`bench_ilk_line_rate_pct`) | 100 | 100 (workload); misaligned 100, single 100 | 100 (workload); misaligned 100 in all eleven rounds of the sweep, single 100 | sign-off on r32 |
| completions accepted (`bench_rc_accept_pct`) | 100 | 100 | 100 | sign-off on r32 |
| bench, gate-level simulation | pass | 17 of 17 bench items, 24 of 24 gate-level runs on the synthesized and final netlists | 17 of 17, 24 of 24 | sign-off on r32 |
| coverage / mutants | 90% / 85% and 70% | lines 99.8%, branches 99.4% / 28 of 30 (93.3%) and 18 of 20 (90%) | pass | sign-off on r32 |
| setup, clk_core, SS (extracted) | >= 0 | +3.67 ps (`u_scheduler.a[23]` to `b[15]`); r28: -7.95 ps; r19: -61.1 ps, 150 endpoints | +2.83 ps (same path) | sign-off on r32; r28; r19 |
| setup, clk_ilk and clk_cfg, outputs, and shift mode (SS, extracted) | >= 0 | pass (outputs +59.0 ps, shift +360.8 ps) | pass | sign-off on r32 |
| hold, SS / TT / FF (extracted, both modes) | >= 0 | +19.6 / +9.37 / +1.44 ps | +19.6 / +9.37 / +1.18 ps | sign-off on r32 |
| setup, clk_core, placed (ideal clocks) | WNS >= -50 ps | +0.2 ps (clk_ilk +259.0, clk_cfg +653.2, hold +12.6) | (frozen placement) | r32 placement |
| clk_core insertion / skew (SS, extracted) | 350 / 80 ps | 340.8 / 61.8 ps over 15,798 flip-flop and macro clock pins; r29: 350.9 ps; r19: 366.7 / 79.9 ps | 342.1 / 61.7 ps over 15,801 pins | `scripts/clock_metrics.tcl` on r32's final database; r29; r19 |
| clock skew / port skew / clock slew | sign-off's | 55.3 ps / 24.9 ps / 43.7 ps, pass | 55.3 ps / 25.4 ps / 43.7 ps, pass | sign-off on r32 |
| slew, capacitance and fanout of signals | Liberty's | pass; r26: 37 pins over, worst 0.4125 ns; r19: 507 pins, 0.807 ns | pass | sign-off on r32; r26; r19 |
| a lone buffer at every port | every port | pass | pass | sign-off on r32 |
| SLVT share | 35% | 9.3% (8,241 of 88,863 standard cells) | 9.3% (8,249 of 89,112 standard cells) | `scripts/clock_metrics.tcl` on r32 |
| static IR drop | 2.5% | 1.51% (10.6 mV, estimate) | 1.51% (10.6 mV, estimate) | sign-off on r32 |
| power with the workload | | 193.0 mW (macros 159.9, clock 13.5, leakage 3.2; estimate) | sign-off on r32 | | 192.7 mW (estimate)
| DRC / LVS | clean | pass / pass, 0 router violations | pass / pass, 0 router violations | sign-off on r32 |
| netlist against RTL (`rtl`) | match | 568 of 568 outputs, 16,568 of 16,578 registers' next states proved (10 compare points of `u_issuer.held_half` rest on random cycles) | pass (`equiv`: 16,562 of 16,562 registers against the patched RTL's netlist) | sign-off on r32 |
| cells (about 50,000 planned) | at most 150,000 (1.5 x the locked 100,000) | 78,409 synthesized (16,559 registers), 88,863 placed and routed | 78,777 synthesized; 251 cells added and 2 removed by the ECO | sign-off on r32 |
| outline at 52% of the synthesized area with allowances | die 56,310 um2 | die 289.656 x 194.400 um (56,309 um2), core 285.336 x 190.080 um | unchanged (`frozen` outline, pins and pin order) | sign-off on r32 |
| routing | no overflow, no violation | global route no overflow; detailed route 0 violations | 1,277 nets routed again (1,213 changed in `frozen`), 0 violations | r32 |
| completion beat to line readable | 6 cycles | 6 (`cpl_to_readable_cycles`, reorder unit bench) | 6 (the patched copy's reorder unit bench) | `tests/unit/reorder/run.sh` in r32's checks |
| reorder read in one clk_core cycle | slack >= 0 | +466.7 ps (bank clock pin to read data register) | +466.7 ps | `scripts/reorder_read.tcl` on r32 |
| scan shift through every chain | pass | pass, ten chains, 16,543 scan flip-flops, on the final netlist | pass, ten chains, 16,546 scan flip-flops (chain 3 with the four new registers) | `scripts/scan_shift.sh` on r32 |
| no control output unknown after reset (four-state) | pass | pass on the synthesized and the final netlists | pass on the patched synthesized and the ECO's final netlists | `scripts/four_state.sh` on r32 |
| withdrawn fakeram_256x128 | no instance | none in the netlist or any database | none (`scripts/check_shape.tcl` on the ECO's netlist and final database) | `scripts/check_shape.tcl`, every stage of r32 |
| protocol models | pass | messages 2,967,878 states in 14 s, pipeline 3,374,345 states in 48 s (8 threads) | messages 2,967,878 states, pipeline 3,633,067 states in 140 s (2 threads, `make model-eco1` of the patched copy) | `make model` on b4faba8 |

How the last misses closed, each through a full pass: setup at SS by
fitted global-route capacitance with a 30 ps margin and threshold swaps in
place on the routed database (r20, r23), flip-flop groups fed from their
own tree (r26), the capturing flip-flops taken into the swaps (r28, -7.95
ps) and useful skew on the capturing flip-flops at global route (r29,
+2.92 ps); hold at FF by letting the hold ECO swap the capturing
flip-flop (r30, r32); the clock insertion by bounding the useful skew on
the routed arrival that the global-route estimate implies (375a50f, r32);
the router's last violation by room for a stubborn-tiles iteration (r32
cleared its last ten in its tenth iteration).

Open items:

- The margins are a few picoseconds: setup +3.67 ps at SS on the
  scheduler's slot loop (939.5 ps of data through 27 SLVT cells in r28),
  hold +1.44 ps at FF on one scan input.
- Release 1.1's misaligned run meets the line rate at its sign-off seed but
  misses by up to 23 clk_ilk cycles in about 3,000 in four of the ten
  reseeded rounds of the sweep (`rd_block` after a backlog; specification,
  open items). ECO 1 (release 1.2) removes those misses. Draws other than
  sign-off's still show a miss of 3 to 6 cycles on the ECO's RTL, of another
  cause: the ring is not full, and the segmenter waits between two-beat
  bursts of one channel with the grant queue empty (`doc/design_review.rst`,
  E6).
- XOFF channels that hold all slots but one stall an XON channel whose next
  burst needs two new slots, until one of them is XON again (specification,
  open items; `doc/models.rst`, case 1).
- The pipeline model runs the write ring with three entries and keeps XON
  high, so the scheduler's reserve drop is checked only by the message
  model, and fairness is proved only for two channels (specification, open
  items).
- The segment unit bench of the frozen tree (`tests/unit/segment/run.sh`)
  no longer builds, since it connects an `rq_last` pin that `rdma_issuer`
  lost in 7cbff08. ECO 1's copy of the bench is mended; the frozen one is
  left as it is and is not part of `make checks`.
- Four mutants survive while both bars are met, and none has a port-level
  test: two change no port, and two change only what the interface leaves
  free (`doc/verification.rst`, Surviving mutants).
- The global-route estimate reads the scheduler's clock pins 42 to 52 ps
  later than extraction (`runs/r32_closing_run.rst`), and the useful
  skew's insertion bound rests on those measured gaps rather than on a
  corrected estimate.
- CI is within its 25-minute bound: `.ci/run` on a clean checkout of
  24ef85b with an empty HOME passed in 470 s at its default shares, beside
  the first stages of another pass.

## Release

Release 1.1 is commit 375a50f, the source of closing run r32, with the run
records and documents of the commit that adds this paragraph. It is signed
off: `signoff run signoff/rawson_dma.toml --release -j 8 --out
build/signoff/release` on r32's build, from r32's clone, gave SIGNOFF PASS
with 29 checks passing, `record` among them, against the figures that r32
wrote to `runs/signoff.csv` (`runs/r32_closing_run.rst`, Release run).
The hand-off views are those that r32's `make views` wrote
(`runs/r32_handoff_views.rst`, `doc/integration.rst`). The files that the
flow reads are the same in later commits as in 375a50f.

Release 1.2 is ECO 1 on release 1.1's routed database: `rd_block` holds
only the banks that the head write group writes (`doc/spec.rst`, the write
queue), as patches in `eco/` applied to a copy of the sources, and a netlist
edit, incremental route, threshold repair, fill and extraction of
release 1.1's `final.odb` (`make signoff-eco1`). Its configuration,
`signoff/rawson_dma_eco1.toml`, includes the same locked limits, keeps
release 1.1's ports, pins, pin order, outline and placement in its
`[frozen]` table, and adds the sweep's line-rate goals. Run r37 gave
SIGNOFF PASS with 29 checks passing and nothing pending
(`runs/r37_eco1_signoff.rst`): `frozen` counts 251 cells added, 2 removed,
none resized or moved and 1,213 nets rerouted, and `equiv` proves every
register against the patched RTL's netlist. Release 1.2 is commit f9933cf, the source of r37's ECO stages, with the run records and documents of the commit that adds this sentence. `signoff run signoff/rawson_dma_eco1.toml --release -j 8` on r37's build, from its clone, gave SIGNOFF PASS with 30 checks passing, `record` among them, against the figures that r37 wrote to `runs/signoff.csv`. The ECO's hand-off views are `build/eco1/views` of `make eco1-views`.

r37 was not one command from an empty folder: r35 had built release 1.1's
database in that clone from a clean clone of 05901cd, and the ECO's commits
were pulled into it before `make signoff-eco1` ran the ECO stages
(`runs/r37_eco1_signoff.rst`). The working run r36 on r32's database and
the two attempts of r37 are in `runs/r36_eco1_route.rst` and
`runs/r37_eco1_signoff.rst`; the router check's 1,424 markers on a routed
database read back are the check's own partition, not faults
(`runs/r32_router_check.rst`).

Release 1.0 was commit 32055f9 with closing run r28. It was not signed
off: `signoff run signoff/rawson_dma.toml --release` on r28's build gave
SIGNOFF FAIL with 28 checks passing, and only `slack` failed, on the setup
miss of -7.95 ps at SS (`runs/r28_closing_run.rst`, Release run;
`runs/r28_handoff_views.rst`).

## Building and testing

Tools: the `signoff` command of this machine (the project's sign-off; only
its SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD,
KLayout with its Python module, Verilator, Icarus Verilog, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs
the Debian package rumur, which it installs when missing.

| command | what it does |
| --- | --- |
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutants checks beside the flow through detailed placement without its timing work, in `build/ci/`, with `signoff run --early` on the stitched database and the withdrawn-shape check and the floorplan and scan check on the placed one; then the lock, design and bench checks of ECO 1's configuration on the patched copy (`make ci-eco1`) |
| `make place` | synthesis, floorplan, power grid, scan swap, global placement, scan stitching and detailed placement, one database a stage under `build/rawson_dma/` |
| `make final gds` | the clock tree, the scan chains stitched again in clock-net order, clock repair, global routing, hold repair at FF, detailed routing, the ECO stages (threshold swaps that keep every wire), extraction and the GDS |
| `make views` | the hand-off views in `build/rawson_dma/views/` from a copy of the final database: netlists with and without supply pins, DEF and GDS, LEF abstract, Liberty at SS and FF, SDC of each mode, SPEF, pin table and the shape-removal script |
| `make signoff` | everything above from a clean build, `signoff run signoff/rawson_dma.toml` (with `SIGNOFF_ARGS=--record` it writes `runs/signoff.csv`), then `make -k checks`; it fails when either fails. r28 took 2 h 55 min on fourteen threads |
| `make checks` | the project's own checks on the final database: scan shift through every chain, four-state simulation after reset, clk_core insertion and skew, SLVT share, reorder read in one cycle, completion-to-readable latency, outline, withdrawn shape |
| `make model` | the two Murphi models (outside CI) |
| `make signoff-eco1` | ECO 1 (release 1.2): the frozen flow to `build/rawson_dma/final.odb` if it is not built, the patched copy of the sources in `build/eco1/src`, its synthesis by the frozen script, the netlist edit, incremental route, threshold repair, fill and extraction of the routed database, the views, `signoff run signoff/rawson_dma_eco1.toml`, then `make -k checks-eco1` |
| `make eco1-registers` | the register-by-register comparison of the frozen and the patched netlists (`eco/compare_registers.py`) |
| `make model-eco1` | the two Murphi models of the patched copy |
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
