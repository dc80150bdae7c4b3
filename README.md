# Rawson-DMA

Rawson-DMA is the host-to-Interlaken transmit DMA bridge of a SmartNIC. It
reads packets from host memory over a PCIe Gen4 x16 requester interface
(256-bit request and completion streams at 1.0 GHz), puts the completions
back in order in a 32 KB reorder buffer of sixteen SRAM macros, and sends
each of its 64 channels' packets as bursts of up to 256 bytes on one 200G
Interlaken stream (256 bits at 805.66 MHz), under per-channel XON flow
control. It is a flat ASAP7 block at clk_core 1.0 GHz with 23 SRAM macros,
built on the memory release that withdraws the 256x128 single-port shape.

![placed layout](doc/layout.png)

The specification is in [doc/](doc/): the interface and registers
(`doc/interface.rst`), the data path and clocking (`doc/spec.rst`), the unit
boundaries (`doc/units.rst`), the floorplan (`doc/floorplan.rst`), the
protocol models (`doc/models.rst`) and the review of the plan
(`doc/design_review.rst`).

## Status

The block is not signed off. The RTL, testbench, protocol models,
constraints and the flow through detailed placement stand at full size
(CHANNELS = 64); the clock tree, routing, GDS and the whole sign-off run are
not built yet. Figures name the run and commit that made them.

| target | limit | measured | run |
| --- | --- | --- | --- |
| line rate with a full burst held (`bench_ilk_line_rate_pct`) | 100 | 99.94 (workload run); misaligned run 93.5 to 97.1 | sign-off bench run on 785e181 |
| single channel at line rate | 100 | 100 | same |
| completions accepted (`bench_rc_accept_pct`) | 100 | 100 | same |
| completion beat to line readable | 6 cycles | 6 (5 when the line's bytes are in one beat) | reorder unit bench on 93740e6 |
| reorder read in one clk_core cycle | 1 cycle | one cycle by construction; not yet timed with wires | |
| setup, clk_core, at placement | WNS >= -50 ps | -84.9 ps (rst_core_n to the forced rq_valid), -53 ps (to rc_ready), -47 ps worst inside the units | r11, make ci on d25642a |
| setup, clk_ilk, at placement | WNS >= -62 ps | -14.5 ps | r11 |
| setup, clk_cfg, at placement | met | +81.7 ps | r11 |
| cells (about 50,000 planned) | 100,000 x 1.5 locked | 74,939 synthesized (16,705 flip-flops), 78,102 placed | r11 |
| utilization at the floorplan | 52% | 50.8% placed, core 283.6 x 189.5 um | r08, r11 |
| clk_core insertion / skew | 350 / 80 ps | clock tree not built | |
| SLVT share | 35% | not measured (synthesis maps LVT and RVT) | |
| static IR drop | 2.5% | not measured | |
| withdrawn fakeram_256x128 | no instance | none in the netlist or any database | `scripts/check_shape.tcl`, every stage |
| protocol models | pass | messages 2.97 M states in 49 s, pipeline 1.30 M states in 140 s | `make model` on 9911b42 |

Open items:

- The scheduler grants at most about 0.4 to 0.5 bursts a cycle, because it
  does one operation every two cycles through one slot-table port. Bursts of
  one or two beats then fall below the line rate, so the misaligned bench run
  fails (listed in `tb/pending`) and the workload reaches 99.94% against
  100%. The cause and a partial fix are in `doc/spec.rst`, Open items.
- Mutants cannot run yet: sign-off requires every bench run to pass with no
  mutant on, and the misaligned run does not.
- Placed setup misses the clk_core target on the two handshake outputs that
  `rst_core_n` forces low (-84.9 and -53 ps in r11): synthesis shares one inverter
  of the reset among their gates and the path runs inland and back. A gate of
  its own at each pin is the fix (`runs/r10_port_buffers.rst`). Inside the
  units the worst path is -47 ps.
- CHANNELS stays at 64: at 48 the block would come nearer to 50,000 cells,
  but the top-level bench has run at 64 only.
- Clock tree, routing, GDS, the hand-off views, `make signoff` and the
  project's own checks that depend on them (scan shift simulation, four-state
  simulation, insertion and skew, SLVT share) are not written yet.

## Building and testing

Tools: the `signoff` command of this machine (the project's sign-off; only
its SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`. `make model` also needs the Debian package rumur, which
it installs when missing.

| command | what it does |
| --- | --- |
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | sign-off's lock, design and bench checks, the flow through detailed placement, the withdrawn-shape check, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid, scan swap, global placement, scan stitching and detailed placement, one database a stage under `build/rawson_dma/` |
| `make model` | the two Murphi models (outside CI) |
| `make -C tests/unit/periphery all`, `tests/unit/reorder/run.sh`, `tests/unit/segment/run.sh` | unit benches |

A stage reruns when the content of its inputs changes. `build/` can be a
link to a folder outside the checkout.
