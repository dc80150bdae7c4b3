# Rawson-DMA

Rawson-DMA is the host-to-Interlaken transmit DMA bridge of a SmartNIC. It
reads packets from host memory over a PCIe Gen4 x16 requester interface
(256-bit request and completion streams at 1.0 GHz), puts the completions
back in order in a 32 KB reorder buffer of sixteen SRAM macros, and sends
each of its 48 channels' packets as bursts of up to 256 bytes on one 200G
Interlaken stream (256 bits at 805.66 MHz), under per-channel XON flow
control. It is a flat ASAP7 block at clk_core 1.0 GHz with 23 SRAM macros,
built on the memory release that withdraws the 256x128 single-port shape.

![final layout of r32 (release 1.1): cells blue, macros orange, pins red](doc/layout.png)

The specification is in [doc/](doc/): the interface and registers
(`doc/interface.rst`), the data path, clock tree and size (`doc/spec.rst`),
the unit boundaries (`doc/units.rst`), the floorplan (`doc/floorplan.rst`),
the testbench (`doc/verification.rst`), the protocol models
(`doc/models.rst`), the review table (`doc/design_review.rst`) and the
integration notes for the chip (`doc/integration.rst`). How each release
closed is in `runs/`, one record a run, with the table `runs/runs.csv`.

## Targets

Each figure names its run: r32 for release 1.1, r37 for release 1.2 and r40
for release 2.0, unless the cell names another. Sign-off figures are those of
the `signoff` command; the rest are the project's own checks of `make checks`
on the same final database.

| target | limit | release 1.1 (r32) | release 1.2 (r37) | release 2.0 (r40) |
| --- | --- | --- | --- | --- |
| line rate with a full burst held (`bench_ilk_line_rate_pct`, workload) | 100 | 100 | 100 | 100 (front checks on 6c5e995) |
| line rate, misaligned sweep (11 rounds) and single channel | 100 | 100 at the sign-off draw; rounds 3, 4, 7, 8 of the sweep 99.23 to 99.97 (r37 record) | 100 in all eleven rounds | 100 in all eleven rounds, single 100 (front checks) |
| line rate, short packets of one and two channels (`short`, `short2`) | 100 | not measured | 77.78 and 100 (r38) | 100 and 100 (front checks) |
| line rate of an XON channel beside XOFF channels holding their slots (`xoff`) | 100 | not measured | 7.19; first beat 12,392 clk_ilk cycles after the doorbell (r38) | 100; first beat 232 clk_ilk cycles after the doorbell (front checks) |
| line rate under XON toggling (`xon`, `xon_seed2`) | 100 | not measured | 100 and 99.83 (r38) | 100 and 100, the block read again counted from its new completion (front checks) |
| completions accepted (`bench_rc_accept_pct`) | 100 | 100 | 100 | 100 (front checks) |
| bench, gate-level simulation | pass | 17 of 17, 24 of 24 gate-level runs | 17 of 17, 24 of 24 | 17 of 17 (front checks); gate-level runs in r40's sign-off, not yet run |
| coverage / mutants | 90% / 85% and 70% | lines 99.8%, branches 99.4% / 28 of 30 and 18 of 20 | pass | pass / pass, survivors 1, 19, 30, 107 (CI on b200884) |
| setup, clk_core, SS (extracted) | >= 0 | +3.67 ps (`u_scheduler.a[23]` to `b[15]`) | +2.83 ps (same path) | -35.4 ps at global route on the slot loop (`u_scheduler.a[28]` to `a[14]`); r40 not finished |
| setup, clk_ilk, clk_cfg, outputs and shift mode (SS) | >= 0 | pass (outputs +59.0 ps, shift +360.8 ps) | pass | (r40 running) |
| hold, SS / TT / FF (extracted, both modes) | >= 0 | +19.6 / +9.37 / +1.44 ps | +19.6 / +9.37 / +1.18 ps | (r40 running) |
| setup, clk_core, placed (ideal clocks) | WNS >= -50 ps | +0.2 ps | (frozen placement); +0.5 ps for its RTL placed from scratch (r38a) | 0.0 ps (r40) |
| clk_core insertion / skew (SS, extracted) | 350 / 80 ps | 340.8 / 61.8 ps | 342.1 / 61.7 ps | (r40 running) |
| clock skew / port skew / clock slew | sign-off's | pass | pass | (r40 running) |
| slew, capacitance and fanout of signals | Liberty's | pass | pass | (r40 running) |
| SLVT share | 35% | 9.3% (8,241 of 88,863) | 9.3% (8,249 of 89,112) | (r40 running) |
| static IR drop | 2.5% | 1.51% (estimate) | 1.51% (estimate) | (r40 running) |
| power with the workload (estimate) | none | 193.0 mW (macros 159.9, clock 13.5, leakage 3.2) | 192.7 mW | (r40 running) |
| DRC / LVS | clean | pass / pass, 0 router violations | pass / pass, 0 router violations | (r40 running) |
| netlist against RTL (`rtl`, `equiv`) | match | 568 of 568 outputs, 16,568 of 16,578 registers | 16,562 of 16,562 registers against the patched RTL's netlist | (r40 running) |
| cells (about 50,000 planned) | at most 150,000 | 78,409 synthesized, 88,863 placed and routed | 78,777 synthesized; 251 added and 2 removed by the ECO | (r40 running) |
| outline at 52% of the synthesized area with allowances | die 56,310 um2 | 289.656 x 194.400 um | unchanged | 289.656 x 194.400 um, fixed since 83d540a (r39's sized outline was 290.088 x 194.940 um) |
| routing | no overflow, no violation | no overflow, 0 violations | 1,277 nets routed again, 0 violations | (r40 running) |
| completion beat to line readable | 6 cycles | 6 | 6 | (r40 running) |
| reorder read in one clk_core cycle | slack >= 0 | +466.7 ps | +466.7 ps | (r40 running) |
| scan shift through every chain | pass | ten chains, 16,543 scan flip-flops | ten chains, 16,546 | (r40 running) |
| no control output unknown after reset (four-state) | pass | pass on both netlists | pass on both netlists | (r40 running) |
| withdrawn fakeram_256x128 | no instance | none | none | (r40 running) |
| protocol models (`make model`) | pass | pass (b4faba8) | pass (patched copy) | pass: messages 7,964,746 states, four-slot and three-slot runs, pipeline 4,327,309 states (`make model` on 99f9fa6, four threads) |

## Status

Releases 1.1 (r32) and 1.2 (r37) are signed off. Revision 2, the source of
release 2.0, has its RTL frozen at 43f73a7: ECO 1's change moved into `rtl/`,
the scheduler's span readiness by lines, the rehead after a chained
single-slot miss and `jump_ready` (the specification's Grant rate for one
channel), and the issuer's rule that an XOFF channel reads only while four
slots are free. Later commits change the bench, the models, the documents
and the floorplan script, which since 83d540a keeps release 1.1's outline
instead of sizing it from the netlist. Its full pass r40, one `make signoff`
from a clean clone of 83d540a with `build/` on an empty folder, was the
pass (`runs/r40_revision2_pass.rst`). It placed at 0.0 ps with ideal clocks but
reached global route at -35.4 ps on the scheduler's slot loop (release 1.1:
-0.7 ps). Detailed routing left no violation, and on that stage's estimate
setup read -7.2 ps on the input `rq_ready` (release 1.1: -12.4 ps). Its hold
ECO was then stopped by the kernel's out-of-memory killer, when a CI run was
started beside it, so r40 has no final database, extraction or sign-off
verdict. Revision 2 is not signed off, and release 2.0 has not been cut.
Sign-off's front checks (lock, design, bench, coverage,
mutants) pass on 43f73a7, the bench with the full-ring core reset on
b20eb39, and `make model` passes. `.ci/run` on a clean checkout of 99f9fa6
with an empty HOME passed in 21 min 44 s beside a full pass, and its flow
part (`make ci-early ci-place`) on 83d540a, with the frozen outline, in
15 min 12 s. The full `.ci/run` on a clean checkout of b200884 with an empty
HOME passed in 21 min 49 s.

Open items:

- Setup on the scheduler's slot loop: revision 2's loop is deeper than
  release 1.1's (design review R2-5), and r40 read -35.4 ps at global route.
  The two restructurings named in `runs/r40_revision2_pass.rst` have not been
  tried.

- Four draws of the line-rate sweep outside sign-off still miss on
  revision 2 by 1 to 5 clk_ilk cycles (`runs/r38_line_rate_sweep.rst`,
  Revision 2's RTL): a one-beat burst or a one-cycle `rd_block` hold meeting
  an empty output FIFO, a chained operation that misses on a slot linked after
  the tail in the grant's read cycle, and one `xon` draw whose cause was not
  read. Sign-off's bench does not reproduce them.
- The issuer's XOFF rule acts at commit. Slots that channels took while XON
  and hold when their XON falls can still stall an XON channel whose next
  burst needs two new slots (`doc/models.rst`, cases 1 and 3).
- E4 is covered for the core reset only: the last part of `reset_core`
  resets the core with five beats in the write ring and `rd_block` at 0001,
  and fails on a ring that keeps its count and mask through the reset. No
  bench run flushes the output FIFO by an Interlaken reset with a full ring,
  and no packet is open at the full-ring core reset, so its closing beat is
  not exercised there.
- The stall of an XON channel behind slots taken while XON (the residual of
  the XOFF rule) is measured, not judged: `credit` prints
  `xoff_pinned_first_beat_cycles` (5,203 clk_ilk cycles at sign-off's seed,
  the first beat 368 cycles after the XOFF channels turn XON).
- The throughput rule now counts a block that the block requests again (a
  reserve given back while XOFF) from its new completion (`doc/interface.rst`).
  Under the first-arrival count, release 1.2 missed in 9 of 60 `xon` draws.
- The bench is built by sign-off without `--assert`, so the RTL's assertions
  are not evaluated in its runs.
- Four mutants survive while both bars are met (`doc/verification.rst`);
  mutant 12 (channel 10's bad mark) is caught since `errors` fails a first
  block on every channel.
- The pipeline model keeps XON high and fills the write ring only at three
  entries; fairness is proved for two channels outside `make model`.

## Releases

| release | commit | what it is | how to build it |
| --- | --- | --- | --- |
| 1.1 | 375a50f | the first signed-off design (r32; `runs/r32_closing_run.rst`) | `git worktree add ../rawson-1.1 375a50f`, then `make signoff THREADS=14 SIGNOFF_ARGS=--record` there |
| 1.2 | f9933cf | ECO 1 on release 1.1's routed database: `rd_block` holds only the head write group's banks (r37; `runs/r37_eco1_signoff.rst`) | `git worktree add ../rawson-1.2 f9933cf`, then `make signoff-eco1 THREADS=14` there, which builds release 1.1's database first |
| 2.0 | not cut | revision 2: ECO 1 in the RTL, the scheduler's grant rate for one channel of short bursts and the issuer's XOFF slot rule, with a full implementation (r40; `runs/r40_revision2_pass.rst`) | `make signoff THREADS=14 SIGNOFF_ARGS=--record` in a clean clone, `build/` on an empty folder |

Each release is signed off by `signoff run` on its configuration with
`--release` on its own build (`signoff/rawson_dma.toml` for 1.1 and 2.0,
`signoff/rawson_dma_eco1.toml` at f9933cf for 1.2). A worktree shares this
repository, so the ECO's scripts, patches and configuration, which left main
with revision 2, are found at f9933cf.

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
| `make signoff` | everything above from a clean build, `signoff run signoff/rawson_dma.toml` (with `SIGNOFF_ARGS=--record` it writes `runs/signoff.csv`), then `make -k checks`; it fails when either fails. r35 took 2 h 35 min on fourteen threads |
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
