# Rawson-DMA

Rawson-DMA is the host-to-Interlaken transmit DMA bridge of a SmartNIC. It
reads packets from host memory over a PCIe Gen4 x16 requester interface
(256-bit request and completion streams at 1.0 GHz), puts the completions
back in order in a 32 KB reorder buffer of sixteen SRAM macros, and sends
each of its 48 channels' packets as bursts of up to 256 bytes on one 200G
Interlaken stream (256 bits at 805.66 MHz), under per-channel XON flow
control. It is a flat ASAP7 block at clk_core 1.0 GHz with 23 SRAM macros,
built on the memory release that withdraws the 256x128 single-port shape.

![final layout of r19, the frozen RTL: cells blue, macros orange, pins red](doc/layout.png)

The specification is in [doc/](doc/): the interface and registers
(`doc/interface.rst`), the data path, clock tree and size (`doc/spec.rst`),
the unit boundaries (`doc/units.rst`), the floorplan (`doc/floorplan.rst`),
the testbench (`doc/verification.rst`), the protocol models
(`doc/models.rst`), the review table (`doc/design_review.rst`) and the
integration notes for the chip (`doc/integration.rst`).

## Status

The block is not signed off. The RTL is frozen at 0d0a32d: no RTL change
has landed since, and later commits change only the flow, the bench and the
documents. At 52% of its synthesized area with the allowances, the frozen
RTL gives a die of 289.656 x 194.400 um (56,309 um2) and a core of 285.336 x
190.080 um, on 10,631.8 um2 of synthesized cells (78,432 cells, run r19).

Run r25 is the latest full pass: one `make signoff THREADS=14
STAGE_TIMEOUT=4h SIGNOFF_ARGS=--record` from a clean clone of da69ce9, which
carries the constraint, route and ECO changes of r23, the clock tree of
6f254fb and the chain order of e2fe905 (`runs/r25_closing_run.rst`). The
sign-off command's verdict is SIGNOFF FAIL, with 25 checks passing (lock,
size, structure, design, placement, bench, equiv, crossings, coverage, lvs,
rtl, grid, gatesim, power, drc, mutants, parasitics, corners, macros,
exceptions, constrained, sdc, ir, routing, goals). Open or failed:

- slack: setup -38.9 ps at SS on 2 of 37,274 endpoints (r19: -61.1 ps on
  150), and hold -9.9 ps at FF and -2.7 ps at TT on `scan_in[0]` (r19:
  -11.2 ps on 111 endpoints);
- electrical: slew on 39 data pins, worst 0.402 ns against 0.32 (r19: 507
  pins, 0.807 ns), and the ten `scan_out` ports without a port buffer;
- clocks: clock slew passes; the check failed only on a pending row that no
  longer matched, which is removed.

Run r26, one `make signoff` from a clean clone of 8b9644a (flow of
b21495a, which changes the tree, the load order and the port buffers), is
the newest pass (`runs/r26_closing_run.rst`). From its sign-off log: hold
and the port buffers now pass, setup misses by 12.3 ps on four endpoints
(r25: -38.9), and slew misses on 37 pins (worst 0.4125 ns). Verdict: SIGNOFF FAIL, 26 checks passed, only slack and electrical fail; the rest of the
checks reported so far pass. 8389afc and d96456f change the flow at the
cause of the slew misses and of the setup left at global route (open items
below); they have been run on r26's databases only, not through a pass.
`signoff/pending` lists every miss with its figure. Figures name the run and
commit that made them; the run records are in `runs/`. Run r19 (flow of
4aa648f, `runs/r19_frozen_rtl_pass.rst`) was the first full pass of the
frozen RTL; figures that r25 did not measure are still r19's and say so.

| target | limit | measured | run |
| --- | --- | --- | --- |
| line rate with a full burst held (`bench_ilk_line_rate_pct`) | 100 | 100 (workload); misaligned 100, single 100 | sign-off on r19 |
| completions accepted (`bench_rc_accept_pct`) | 100 | 100 | same |
| bench, gate-level simulation | pass | 12 of 12 runs on the RTL, 24 of 24 on the synthesized and final netlists | same |
| coverage / mutants | 90% / 26 of 30 and 14 of 20 | lines 99.8%, branches 99.4% / 28 of 30 and 18 of 20 (all twelve runs in 28.7 s on a loaded machine) | sign-off on r19 |
| setup, clk_core, SS (extracted) | >= 0 | -12.3 ps, 4 of 37,274 endpoints miss (29.3 ps in all), `u_scheduler.b[17]`, `a[17]`, `b[25]`, `a[25]`; r25: -38.9 ps; r19: -61.1 ps, 150 endpoints | sign-off on r26 (8b9644a); r25; r19 |
| setup, clk_ilk and clk_cfg (SS, extracted) | >= 0 | pass | sign-off on r25 |
| hold, SS / TT / FF (extracted) | >= 0 | pass / pass / pass; r25: pass / -2.7 / -9.9 ps on `scan_in[0]`; r19: -4.7 / -1.1 / -11.2 ps | sign-off on r26; r25; r19 |
| setup, clk_core, placed (ideal clocks) | WNS >= -50 ps | +0.2 ps on the frozen RTL (clk_ilk +26.6, clk_cfg +86.6, hold +12.6); -126.7 ps on 2db3f4c (r16) | r19 placement; r16 |
| clk_core insertion / skew (SS) | 350 / 80 ps | 366.7 / 79.9 ps on the extraction over 15,798 flip-flop and macro clock pins (386.4 / 71.7 ps on placement estimates); r16: 478.6 / 100.1 ps on estimates | `scripts/clock_metrics.tcl` on r19's final database (0214052); r16 |
| clock slew | 60 ps | pass; r19: 109.5 ps at TT, 8 of 16,559 clock pins over | sign-off on r25; r19 |
| slew and capacitance of signals | Liberty's | slew: 37 pins over at SS, worst 0.4125 ns at `u_reorder.u_banks.g_slot[2].data[215]/D`; r25: 39 pins, 0.402 ns; r19: 507 pins, 0.807 ns | sign-off on r26; r25; r19 |
| a lone buffer at every port | every port | pass; r25: the ten `scan_out` ports had none | sign-off on r26; r25 |
| SLVT share | 35% | 6.4% (5,868 of 91,567 standard cells) | `scripts/clock_metrics.tcl` on r19's final database |
| static IR drop | 2.5% | 1.51% (10.6 mV); r16: 2.90% at an output FIFO macro | sign-off on r19 |
| power with the workload | | 192.3 mW (macros 159.9, clock 13.1, leakage 3.2) | same |
| DRC / LVS | clean | pass / pass | sign-off on r25 |
| netlist against RTL (`rtl`) | match | every register and macro pin matches (10 of 52,449 compare points rest on random cycles, `u_issuer.held_half`); r16: 285 of 16,542 registers differed | sign-off on r19; r16 |
| cells (about 50,000 planned) | at most 150,000 (1.5 x the locked 100,000) | 78,432 synthesized (16,559 registers), 91,567 placed and routed | r19 |
| outline at 52% of the synthesized area with allowances | | die 289.656 x 194.400 um (56,309 um2), core 285.336 x 190.080 um | r19 floorplan (frozen RTL) |
| routing | no overflow, no violation | global route no overflow; detailed route 0 violations after nine iterations, 0 antenna | r19 |
| completion beat to line readable | 6 cycles | 6 (`cpl_to_readable_cycles`, reorder unit bench) | `tests/unit/reorder/run.sh` with r19 |
| reorder read in one clk_core cycle | slack >= 0 | +466.7 ps (bank clock pin to read data register, final database, propagated clocks) | `scripts/reorder_read.tcl` on r19 |
| scan shift through every chain | pass | pass, ten chains, 16,543 scan flip-flops, on the final netlist | `scripts/scan_shift.sh` on r19 |
| no control output unknown after reset (four-state) | pass | pass on the synthesized and the final netlists | `scripts/four_state.sh` on r19 |
| withdrawn fakeram_256x128 | no instance | none in the netlist or any database | `scripts/check_shape.tcl`, every stage |
| protocol models | pass | messages 2,967,878 states in 14 s, pipeline 3,374,345 states in 48 s (8 threads) | `make model` on b4faba8 |

Open items:

- Setup at SS missed by 38.9 ps in r25 on two endpoints. Their group of
  free flip-flops hung on a leaf of the gate tree (253 ps insertion) while
  the launching register sat on the flip-flop tree (332 ps). The tree
  script of b21495a feeds each group only from its own tree's leaves; from
  r25's placement it reached clk_core +3.1 ps at global route (r25: -51.6),
  and in r26 -9.9 ps, with launch and capture on the same tree. The ECO
  swap now takes the capturing flip-flop to SLVT too (d96456f), and the
  global-route stage runs it: on r26's global-routed database -9.95 to
  -2.58 ps (`runs/r26_closing_run.rst`).
  Earlier changes against r19's -61.1 ps: fitted capacitance for the
  global-route estimate with a 30 ps margin, and the ECO's threshold swaps
  in place (r20, r23). Sizing after routing is not possible on this
  machine: the router's database of the routed block reached 42.6 GB of 47
  for an incremental route of 366 nets.
- Hold missed by 9.9 ps at FF in r25 on `scan_in[0]`. The stages read the
  SDC before their parasitics, so the port budgets' reference register was
  chosen on ideal wires and the ECO read the path at +1.30 ps. From
  b21495a each stage loads its parasitics first and reads -9.94 ps on r25's
  routed database, as sign-off does; in r26 hold passes at sign-off.
- Slew on 39 data pins in r25 (worst 0.402 ns); the scan-control trees of
  r19 (0.807 ns) are gone from the list since 7bec811. r26's global-routed
  database showed the cause: 45 violations on the stage's own estimate, left
  by the setup and hold repairs that follow its electrical repair. A second
  electrical repair after them took that database to none (8389afc).
- The ten `scan_out` ports had no port buffer in r25, since `buffer_ports`
  passed over ports held by case analysis; b21495a lifts it for that step,
  and in r26 the port-buffer check passes.
- The clock tree's insertion was last measured on r19: 366.7 ps against
  350 on its extraction, skew 79.9 ps against 80 (r22 for the tree
  script's trials).
- Scan chains are re-stitched in clock-net order after the tree (r24), which
  took clock repair's hold buffers on r19's tree from 6,209 to 2,857 (r25:
  2,945).
- The misaligned run meets the line rate at its sign-off seed but misses by
  up to four clk_ilk cycles in 3,000 at some other seeds (`rd_block` after a
  backlog; specification, open items).
- Four mutants survive while both bars are met, and none has a port-level
  test: two change no port, and two change only what the interface leaves
  free (specification, open items).
- CI is within its 25-minute bound: `.ci/run` on a clean checkout of
  da69ce9, at its default shares (six cores for the front, up to six
  threads for the flow), passed in 891 s. Earlier, on four cores
  (`CI_JOBS=2 CI_THREADS=1`, cc2eeaf), it took 31.6 minutes, all of it in
  the front with its three bench builds and the mutant runs.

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
| `make signoff` | everything above from a clean build, `signoff run signoff/rawson_dma.toml` (with `SIGNOFF_ARGS=--record` it writes `runs/signoff.csv`), then `make -k checks`; it fails when either fails. r16 took 3 h 15 min on twelve threads |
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
