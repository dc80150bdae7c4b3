r37: ECO 1 from the clean pass r35
==================================

r37 is ``make signoff-eco1 THREADS=14 STAGE_TIMEOUT=4h SIGNOFF_ARGS=--record``
in r35's clone, beside the checkout, on r35's build folder. r35 had built
release 1.1's database there from a clean clone of 05901cd with ``build/``
on an empty folder (``runs/r35_clean_pass.rst``). The ECO's commits were then
pulled into the clone, and the frozen stages, whose inputs did not change,
were not run again. The ECO stages, their views, the sign-off of
``signoff/rawson_dma_eco1.toml`` and ``make checks-eco1`` ran from there.
So the ECO was not built by one command from an empty folder.

First attempt (r37a, 11f35ac)
-----------------------------

The edit added 251 cells (4 registers, 247 patch cells), removed the old
register and the buffer ``wire13967``, and routed 1,396 nets, those of the
edit and of 622 cells beside it. The router went from 4,325 violations after
its first iteration to 266, 139, 2 and 0. On the extraction, setup missed
by 165.19 ps at SS (TNS -12,848 ps) on the segmenter's read gate to the
banks' write enables, and hold was +1.31 ps::

    u_segmenter.read_line1[0]$_SDFFCE_PP0P_/QN  433.7 v
    eco1_443/Y (INVx1_ASAP7_75t_L)              526.5 ^   8.0 fF
    eco1_444/Y (AO21x1_ASAP7_75t_L)             588.7 ^
    eco1_445/Y (AO21x1_ASAP7_75t_L)             653.4 ^   7.5 fF
    eco1_446/Y (AO21x1_ASAP7_75t_L)             699.5 ^
    eco1_453/Y (AND3x1_ASAP7_75t_L)             767.8 ^   7.4 fF
    ...
    u_reorder.u_banks.u_reorder_s0_b2.g_256x64.u_macro/we_in   1367.9   required 1202.7

The read gate's x1 cells had been placed by the mean of every cell they
connect to, the mask registers 100 um away among them, and lay spread over
45 um. The repair stage's threshold swaps on the edit's cells (27 cells to
SLVT) left -100.67 ps, and the run was stopped before its final stage.

Second attempt (f9933cf)
------------------------

The read gate's fourteen cells take the next drive strength and are placed
by the segmenter's nets alone, since the mask registers' outputs are early
and may have long wires. They now lie within 25 um beside the segmenter's
read registers.

Its first launch, at 20:04, was stopped by the kernel's out-of-memory killer
seven minutes in, at the start of detailed routing (``Killed``, exit 137).
About 19 GB of memory had been in use outside the run when it started, and
what held it was not traced; it was free again by 20:41. The run was
launched again at 20:43 by the same command in the same clone, from the
route stage.

The edit added 251 cells and removed 2, and routed 1,277 nets, those of the
edit and of 653 cells beside it. The router went from 2,568 violations after
its first iteration to 154, 132, 2 and 0. On the extraction, setup missed by
39.28 ps at SS, now on the mask registers' path through the read gate to
the banks' enables (``rd_block[2]`` to ``u_reorder_s0_b3``'s ``ce_in``), and
the repair stage's threshold swaps, on the edit's cells alone, moved 8 of
them to SLVT and left +2.83 ps::

    eco: setup pass 1, 8 endpoints within 5 ps, 5 cells to swap
    eco: setup pass 2, 6 endpoints within 5 ps, 3 cells to swap
    eco: setup pass 3, 1 endpoints within 5 ps, 0 cells to swap
    eco1: 8 cells moved to SLVT for setup

Sign-off
--------

``signoff run signoff/rawson_dma_eco1.toml`` gave::

    SIGNOFF PASS rawson_dma_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``lock`` passed, and ``record`` wrote 27 figures of ``rawson_dma_eco1`` to
``runs/signoff.csv`` beside release 1.1's rows. ``frozen`` found no change of
ports, pin shapes, pin order, outline or placement beyond its exceptions::

    cells_added 251, cells_removed 2, cells_resized 0, cells_moved 0, nets_rerouted 1213

``equiv`` proved all 16,562 registers' next states, 568 outputs and 2,191
macro inputs of the ECO database equal to the patched RTL's netlist. The
goals of the sweep (eleven rounds of ``misaligned``) and the line rate,
single-channel and completion figures are all 100.

.. list-table:: Release 1.1 (r32) and ECO 1 (r37), sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO 1
   * - setup at SS
     - +3.67 ps (``u_scheduler.a[23]`` to ``b[15]``)
     - +2.83 ps (the same path)
   * - hold at SS / TT / FF
     - +19.6 / +9.37 / +1.44 ps
     - +19.6 / +9.37 / +1.18 ps (FF on ``g_slot[47].last_n[2]/SI``)
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - clock skew / port skew / clock slew
     - 55.3 / 24.9 / 43.7 ps
     - 55.3 / 25.4 / 43.7 ps
   * - static IR drop
     - 1.51%
     - 1.51%
   * - power (estimate)
     - 193.0 mW
     - 192.7 mW
   * - synthesized cells
     - 78,409
     - 78,777
   * - cell area
     - 13,305.8 um2
     - 13,332 um2

The setup path of release 1.1 lost 0.84 ps and the FF hold path 0.26 ps,
from the clock and signal nets beside the edit that were routed again. Both
margins are smaller than before and stay listed.

Project checks
--------------

``make -k checks-eco1`` passed every check on the ECO's database, and the
whole second launch took 80 min 50 s (20:43 to 22:04)::

    scan_shift: PASS, 10 chains, 16546 scan flops
    four_state: PASS, build/eco1/synth/1_synth.v
    four_state: PASS, build/eco1/final.odb
    clock_metrics: clk_core insertion 342.1 ps (limit 350) at u_reorder.u_banks.rd_data1[76]$_DFF_P_/CLK over 15801 pins, PASS
    clock_metrics: clk_core skew 61.7 ps (limit 80), earliest 280.4 ps at u_scheduler.g_slot[51].done_n$_SDFF_PP1_/CLK, PASS
    clock_metrics: SLVT share 9.3% (limit 35%), 8249 of 89112 standard cells, PASS
    reorder_read: worst slack 466.7 ps, PASS
    FIGURE cpl_to_readable_cycles 6

Chain 3 holds the four new registers in the old one's place (1,974 flip-flops,
no longer inverting), the outline and withdrawn-shape checks passed, and the
standard cells fill 34.1% of the core outside the macros.

Hand-off views
--------------

The ECO's ``make`` views were written in ``build/eco1/views``. Their LEF
abstract and pin table are byte for byte those of release 1.1
(``cmp``). The Liberty views differ in their timing, and the functional
SDC's port budgets name other reference registers
(``u_reorder.u_decode.g_desc[6].entry[60]``, ``u_ilk_out.ilk_data[176]``
for ``u_reorder.u_decode.dec_data[183]``, ``u_ilk_out.open_packet[20]``),
since the script takes the register of median clock latency, which moved
with the rerouted clock nets.

The register comparison of r35's frozen netlist and the final patched
netlist (``make eco1-registers``, here run directly on those files) gave the
summary of r36: 4 registers added, 1 removed, 334 changed, 160 macro inputs
changed, every change seen in simulation.

Release run
-----------

``signoff run signoff/rawson_dma_eco1.toml --release -j 8 --out
build/signoff/eco1_release`` on r37's build, from its clone, 21:55 to 22:32::

    SIGNOFF PASS rawson_dma_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed, 29 of 29 items, against the figures that r37 had written.
