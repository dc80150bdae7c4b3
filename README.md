# Rawson-DMA

Rawson-DMA is the host-to-Interlaken transmit DMA bridge of a SmartNIC. It
reads packets from host memory over a PCIe Gen4 x16 requester interface
(256-bit request and completion streams at 1.0 GHz), puts the completions
back in order in a 32 KB reorder buffer of sixteen SRAM macros, and sends
each of its 48 channels' packets as bursts of up to 256 bytes on one 200G
Interlaken stream (256 bits at 805.66 MHz), under per-channel XON flow
control. It is a flat ASAP7 block at clk_core 1.0 GHz with 23 SRAM macros,
built on the memory release that withdraws the 256x128 single-port shape.

![placed layout after the clock tree and global route, r14](doc/layout.png)

The specification is in [doc/](doc/): the interface and registers
(`doc/interface.rst`), the data path, clock tree and size (`doc/spec.rst`),
the unit boundaries (`doc/units.rst`), the floorplan (`doc/floorplan.rst`),
the protocol models (`doc/models.rst`) and the review table
(`doc/design_review.rst`).

## Status

The block is not signed off, and no sign-off run of the routed layout has
been made yet. The RTL, testbench, protocol models, constraints and the flow
from synthesis to GDS stand at full size (CHANNELS = 48); the bench, coverage
and mutants checks pass. The present RTL (22e9a61) has been taken through
detailed route, whose database was lost to a filler error that is now fixed;
the clock tree misses its insertion and skew targets, and setup misses by
131 ps in the scheduler. Figures name the
run and commit that made them.

| target | limit | measured | run |
| --- | --- | --- | --- |
| line rate with a full burst held (`bench_ilk_line_rate_pct`) | 100 | 100 (workload); misaligned 100, single 100 | sign-off front run on f6ab0cf |
| completions accepted (`bench_rc_accept_pct`) | 100 | 100 | same |
| bench, coverage, mutants | pass | pass: lines 100%, branches 99.5%; mutants 28 of 30 and 17 of 20 | same |
| completion beat to line readable | 6 cycles | 6 (5 when the line's bytes are in one beat) | reorder unit bench on 93740e6 |
| reorder read in one clk_core cycle | slack >= 0 | +426 ps (bank clock pin to read data register, placement parasitics, propagated clocks) | `scripts/reorder_read.tcl`, r12 |
| cells (about 50,000 planned) | at most 150,000 (1.5 x the locked 100,000) | 77,745 synthesized (16,488 flip-flops), 95,550 after the tree, hold repair and global route | r14 on 22e9a61 |
| utilization at the floorplan | 52% | 50.7% placed, 53.4% at global route; core 284.904 x 190.080 um | r14 |
| setup, clk_core, placed (ideal clocks) | WNS >= -50 ps | -100.7 ps (scheduler owner match and 64:1 mux) | r14 |
| setup, clk_core, global route | met | -131.0 ps (same path); -55.3 ps `rq_ready` into a clock-gate enable | r14 |
| setup, clk_ilk / clk_cfg, global route | met | +4.6 / +6.8 ps | r14 |
| hold, global route (SS and FF) | met | -0.9 ps | r14 |
| clk_core insertion / skew (SS) | 350 / 80 ps | 493.8 / 95.4 ps over 15,727 flip-flop and macro clock pins | `scripts/clock_metrics.tcl`, r14 clock repair |
| SLVT share | 35% | 0% (LVT and RVT only) | same |
| global route overflow | 0 | 0 | r13, r14 |
| detailed route | no violation | 40 after ten iterations; the database was not saved (filler placement stopped the stage) | r14 |
| scan shift through every chain | pass | pass, ten chains, 16,472 flip-flops | `scripts/scan_shift.sh` on a re-stitched copy of r14's global placement (f7bed9a) |
| no control output unknown after reset (four-state) | pass | pass on `1_synth.v` of 22e9a61 and on the re-stitched copy; r14's own stitch left `scan_out[4:6]` unknown | `scripts/four_state.sh` |
| static IR drop | 2.5% | not measured | |
| withdrawn fakeram_256x128 | no instance | none in the netlist or any database | `scripts/check_shape.tcl`, every stage |
| protocol models | pass | messages 2.97 M states in 49 s, pipeline 1.30 M states in 140 s | `make model` on 9911b42 |

Open items:

- Setup at clk_core: the scheduler's read stage compares the channel with
  every slot owner and reads the slot through a 64:1 mux in one cycle (15
  levels, -131 ps at global route). The owner match must move a stage
  earlier. `rq_ready` enables the issuer's head clock gate directly (-55 ps);
  it must be registered first. Both are RTL changes (`runs/r14_full_pass.rst`).
- The clock tree misses both targets: 493.8 ps of insertion against 350 and
  95.4 ps of skew against 80. About 130 ps go to the port and two long-wire
  buffers between the south-west root and the first branch
  (`runs/r12_clock_tree.rst`).
- Detailed routing takes an hour at this size on twelve threads (r13, r14),
  and no routed database has reached the ECO, final and sign-off stages yet
  (r14's stopped in filler placement before it was saved), so
  timing with extracted parasitics, power, IR drop, DRC, LVS, gate-level
  simulation, the scan shift of the final netlist and the RTL freeze are
  still open. `make signoff` is written but has not run to its end.
- The misaligned run meets the line rate at its sign-off seed but misses by
  up to four clk_ilk cycles in 3,000 at some other seeds (`rd_block` after a
  backlog; specification, open items).
- Five mutants survive while both bars are met; four have no test that the
  interface allows, one needs a case not yet written (specification, open
  items).
- The pipeline model lags the RTL (write ring, three-stage scheduler, fill in
  lines, four-place queue), as the specification lists.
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
| `make signoff` | everything above from a clean build, `signoff run signoff/rawson_dma.toml`, then `make -k checks` |
| `make checks` | the project's own checks on the final database: scan shift through every chain, four-state simulation after reset, clk_core insertion and skew, SLVT share, reorder read in one cycle, completion-to-readable latency, outline, withdrawn shape |
| `make model` | the two Murphi models (outside CI) |
| `make -C tests/unit/periphery all`, `tests/unit/reorder/run.sh`, `tests/unit/segment/run.sh` | unit benches |

A stage reruns when the content of its inputs changes. `build/` can be a
link to a folder outside the checkout.
