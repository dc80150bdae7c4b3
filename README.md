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

Run r19 took the frozen RTL through one `make signoff THREADS=12
SIGNOFF_ARGS=--record` in a clean clone, with the flow and bench of 4aa648f
(`runs/r19_frozen_rtl_pass.rst`). The sign-off command's verdict is SIGNOFF
FAIL, with 22 checks passing (size, structure, design, crossings, lvs,
equiv, placement, bench, coverage, gatesim, drc, grid, parasitics, mutants,
corners, macros, power, constrained, exceptions, sdc, routing, goals). Slack
and electrical fail on real misses: setup -61.1 ps at SS in the scheduler's
chained skip select, hold -11.2 ps at FF on scan inputs, and slew on the
loads of one scan_mode inverter. Clocks is open (clock slew at eight pins).
The `rtl` and `ir` checks fail only because their pending rows from r16 no
longer match a miss (every register matches, and the IR drop is 1.51%); the
rows are removed. Lock was not applicable in the clone, which lies outside
the project's folder, and `signoff run --only lock` in the checkout passes.
`signoff/pending` lists every miss with its figure. Figures name the run and
commit that made them; the run records are in `runs/`.

Since r19 the flow has changed at the cause of each of r19's misses (open
items below), each change judged on r19's own databases. Run r23, a clean
clone of 7bec811 moved forward to 70ac437 between stages, carries the
constraint, route and ECO changes: global route met clk_core at +0.5 ps on
the fitted capacitance and hold at FF alone at +5.0 ps. Detailed routing
ended with 0 violations (after one start on eight threads ran into the
stage's 2 h time-out), and on its extraction the flow's timer read setup
at +6.56 ps (r19: -61.1) and hold at -7.34 ps over the slow and fast
corners; there is no sign-off yet
(`runs/r23_eco_in_place.rst`). The new clock tree (6f254fb) and chain order
(e2fe905) come after r23.

| target | limit | measured | run |
| --- | --- | --- | --- |
| line rate with a full burst held (`bench_ilk_line_rate_pct`) | 100 | 100 (workload); misaligned 100, single 100 | sign-off on r19 |
| completions accepted (`bench_rc_accept_pct`) | 100 | 100 | same |
| bench, gate-level simulation | pass | 12 of 12 runs on the RTL, 24 of 24 on the synthesized and final netlists | same |
| coverage / mutants | 90% / 26 of 30 and 14 of 20 | lines 99.8%, branches 99.4% / 28 of 30 and 18 of 20 (all twelve runs in 28.7 s on a loaded machine) | sign-off on r19 |
| setup, clk_core, SS (extracted) | >= 0 | -61.1 ps, 150 of 56,185 endpoints miss (1.736 ns in all); TT and FF pass; r16: -127.5 ps | sign-off on r19; r16 |
| setup, clk_ilk and clk_cfg (SS, extracted) | >= 0 | pass | sign-off on r19 |
| hold, SS / TT / FF (extracted) | >= 0 | -4.7 / -1.1 / -11.2 ps (1, 2 and 111 endpoints), scan inputs and one macro's write data | sign-off on r19 |
| setup, clk_core, placed (ideal clocks) | WNS >= -50 ps | +0.2 ps on the frozen RTL (clk_ilk +26.6, clk_cfg +86.6, hold +12.6); -126.7 ps on 2db3f4c (r16) | r19 placement; r16 |
| clk_core insertion / skew (SS) | 350 / 80 ps | 366.7 / 79.9 ps on the extraction over 15,798 flip-flop and macro clock pins (386.4 / 71.7 ps on placement estimates); r16: 478.6 / 100.1 ps on estimates | `scripts/clock_metrics.tcl` on r19's final database (0214052); r16 |
| clock slew | 60 ps | 109.5 ps at TT, 8 of 16,559 clock pins over; r16: 1,004 over | sign-off on r19 |
| slew and capacitance of signals | Liberty's | slew: 507 pins over at SS, worst 0.807 ns on the loads of one scan_mode inverter; capacitance passes | sign-off on r19 |
| SLVT share | 35% | 6.4% (5,868 of 91,567 standard cells) | `scripts/clock_metrics.tcl` on r19's final database |
| static IR drop | 2.5% | 1.51% (10.6 mV); r16: 2.90% at an output FIFO macro | sign-off on r19 |
| power with the workload | | 192.3 mW (macros 159.9, clock 13.1, leakage 3.2) | same |
| DRC / LVS | clean | pass / pass | sign-off on r19 |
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

- Setup at SS missed by 61.1 ps in r19 in the scheduler's chained skip
  select (`s1_chained` and `op_skipped` into the slot pointers `a[*]`),
  which met the global-route estimate (0.0 ps). That estimate's M4 to M7
  capacitance was 12 to 36% below extraction (r20). The global-route stage
  now uses fitted capacitance with a 30 ps setup margin (dfba187), and the
  ECO swaps thresholds in place, which took r19's routed database from
  -61.1 to -54.4 ps (r23 record). Sizing after routing is not possible on
  this machine: the router's database of the routed block reached 42.6 GB
  of 47 for an incremental route of 366 nets.
- Hold missed by up to 11.2 ps at FF in r19, on scan inputs and one macro's
  write data, because the flow repaired hold with both corners loaded. Hold
  is now repaired at FF alone after global route (70ac437) and by threshold
  swaps at FF alone on the routed database.
- Slew missed on the loads of one `scan_mode` inverter (0.807 ns) and on
  the `scan_en` tree at the clock gates (0.43 ns). Both test controls are
  now held by case analysis in both modes and repaired as switching nets
  (7bec811).
- The clock tree missed its insertion target: 366.7 ps against 350 on r19's
  extraction (386.4 ps on placement estimates, as measured before 0214052),
  with skew at 79.9 ps against 80. The eight clock-slew pins of r19 hang on
  one free flip-flop buffer with loads over 108 um, which the tree script
  now splits (r22). Trunk and tap trials were all slower (r22).
- Scan chains are re-stitched in clock-net order after the tree (r24), which
  took clock repair's hold buffers on r19's tree from 6,209 to 2,857.
- None of the changes since r19 has been through a full pass and sign-off
  together; run r23 covers the constraint, route and ECO changes, and the
  tree and chain order of 6f254fb and e2fe905 come after it.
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
