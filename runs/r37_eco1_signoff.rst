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
