r40: revision 2, full pass
==========================

Revision 2 changes the scheduler and the issuer (the specification's Grant
rate for one channel and Issuer sections) on top of ECO 1's RTL, which
revision 2 takes into ``rtl/``. The floorplan, pin order, macro placement,
power grid, constraints and flow scripts are those of release 1.1.

Placement trials
----------------

Release 1.2's RTL had never been placed from scratch, since ECO 1 was an edit
of release 1.1's routed database, so it was placed first as the reference
(r38a, 91de967, ``make place THREADS=4``). The trial netlist of revision 2
(r38b, 88809ba, without ``jump_ready``) was placed beside it with the same
command. Both have scan, clock gates, OCV and the clock uncertainty in, as
every placement of the flow does, and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - First repair, start / end
     - Placed WNS, clk_core
     - Cells
   * - r32
     - release 1.1 (0d0a32d)
     -
     - +0.2 ps
     - 81,914
   * - r38a
     - release 1.2 (91de967)
     - -290.4 / -49.0 ps (610 endpoints)
     - +0.5 ps
     - 82,501
   * - r38b
     - revision 2 trial (88809ba)
     - -319.7 / -98.8 ps (1,005 endpoints)
     - +0.07 ps
     - 82,238
   * - r39
     - revision 2 (43f73a7)
     - -367.0 / -72.8 ps (733 endpoints)
     - -1.5 ps (TNS -4.6 ps)
     - 83,113

The trial starts 29 ps deeper on the scheduler's read-stage registers
(``u_scheduler.a[23]``, ``b[23]``), where the rehead adds a third source to
the chained operation's slot addresses, and the pick path gains the rehead
term of ``read_chain`` (``s2_valid`` to ``s1_owned``, 31 levels). The
placement's second repair closes both, and the worst placed endpoints are the
scheduler's dirty bits and ``s1_owned`` at +0.1 to +0.9 ps. The placed figure
is 0.13 ps below release 1.1's. Release 1.1 gained 3.5 ps from placement to
sign-off through the same stages (useful skew at global route and the
threshold swaps on the routed database), and revision 2's loop is the same
loop, so r39 went on to routing on this evidence.

r39 itself, the full pass, placed revision 2's frozen RTL at -1.5 ps (TNS
-4.6 ps), within the specification's placement limit of -50 ps but 1.7 ps
below release 1.1's figure. Its four worst endpoints are not on the
scheduler's loop but on the input ``rq_ready`` into ``u_issuer.head`` (7
levels), which sat at +1.5 ps in r38a, and the loop's worst, ``a[28]`` to
``b[28]``, is at -0.3 ps::

    -1.5      clk_core       7  rq_ready      u_issuer.head[90]$_DFFE_PP_/D
    -1.3      clk_core       7  rq_ready      u_issuer.head[89]$_DFFE_PP_/D
    -0.3      clk_core      27  u_scheduler.a[28]$_DFFE_PP_/CLK   u_scheduler.b[28]$_DFFE_PP_/D
     0.0      clk_core      26  u_scheduler.op_grant$_DFFE_PP_/CLK   u_scheduler.s1_owned[18]$_DFFE_PP_/D

The input's budget is taken from the clock at the port registers once the
tree is built, and release 1.1's input paths closed with margin at sign-off,
so the pass was let run on. After clock repair its clk_core setup was +0.5 ps
and hold -1.3 ps (release 1.1: +1.2 and +1.4 ps).

r39 was stopped in its global route, 1 h 35 min in, because its outline was
not release 1.1's. The floorplan script sized the core from the netlist, and
revision 2's netlist (10,728.7 um2 of cells against 10,631.8) gave a core of
285.768 x 190.620 um and a die of 290.088 x 194.940 um (56,550 um2), past the
specification's outline limit of 56,310 um2, with every pin, macro and strap
moved by a fraction of a micron. The floorplan now takes the core fixed at
release 1.1's freeze (83d540a). Built again to the power grid in r39's
folder, the outline is 289.656 x 194.400 um, and the pin table, the macros'
locations and orientations and every special wire equal release 1.1's
``3_pdn.odb`` (built from 375a50f beside it).

r40
---

r40 is ``make signoff THREADS=14 STAGE_TIMEOUT=4h SIGNOFF_ARGS=--record`` from
a clean clone of 83d540a, with ``build/`` on an empty folder, started at
05:36.

r40 placed revision 2 at 0.0 ps (TNS 0.0) with ideal clocks, 0.2 ps below
release 1.1's figure, in the frozen outline (51.0% utilization after
placement, 83,227 cells). Its worst endpoints are all in the scheduler, none on
an input::

    0.0       clk_core      23  u_scheduler.op_skipped$_DFFE_PP_/CLK   u_scheduler.chan_dirty[39]$_SDFF_PP0_/D
    0.1       clk_core      26  u_scheduler.a[28]$_DFFE_PP_/CLK        u_scheduler.a[7]$_DFFE_PP_/D
    0.1       clk_core      26  u_scheduler.a[28]$_DFFE_PP_/CLK        u_scheduler.b[28]$_DFFE_PP_/D
    0.1       clk_core      32  u_scheduler.s1_valid$_SDFF_PP0_/CLK    u_scheduler.s1_owned[41]$_DFFE_PP_/D

After clock repair r40 read +0.1 ps of setup and +2.2 ps of hold (release
1.1: +1.2 and +1.4 ps). Its global route, with the useful skew and the
threshold swaps of the stage, ended at -35.4 ps (TNS -144.8 ps, 13 endpoints)
and hold -3.1 ps, where release 1.1 read -0.7 and -1.4 ps. Every failing
endpoint is on the scheduler's slot loop, from the write-stage register
``a[28]`` (``a.offset[5]``) or ``s2_valid`` into the read-stage registers::

    -35.4     clk_core      28  u_scheduler.a[28]$_DFFE_PP_/CLK   u_scheduler.a[14]$_DFFE_PP_/D
    -19.4     clk_core      26  u_scheduler.a[28]$_DFFE_PP_/CLK   u_scheduler.a[23]$_DFFE_PP_/D
    -15.6     clk_core      20  u_scheduler.s2_valid$_SDFF_PP0_/CLK   u_scheduler.a[21]$_DFFE_PP_/D
     -8.1     clk_core      28  u_scheduler.a[28]$_DFFE_PP_/CLK   u_scheduler.b[14]$_DFFE_PP_/D

The offset bit reaches ``spans`` and ``ends_in_b``, then ``chain_skip``, which
selects between ``head_info`` and ``second_info`` for all 39 bits of ``a``, the
path that closed last in release 1.1. ``s2_valid`` reaches ``rehead``, which
now picks one of three slot addresses ahead of the read ports' decoders
(design review R2-5). The global-route estimate read release 1.1's loop
4.4 ps worse than sign-off, so a miss of this size at global route is not
expected to close by extraction alone. Detailed routing ran from 07:40 to 09:08 and
ended with no violation after its seventeenth iteration (34,936 after the
first). On the stage's own estimate it read -7.2 ps (TNS -160.8 ps) and hold
-33.4 ps, where release 1.1 read -12.4 and -35.9 ps at the same stage. Its 20
worst endpoints are the input ``rq_ready`` into ``u_issuer.head``, and the
slot loop is not among them::

    -7.2      clk_core       8  rq_ready      u_issuer.head[84]$_DFFE_PP_/D
    -5.5      clk_core       7  rq_ready      u_issuer.head[61]$_DFFE_PP_/D

Two changes are ready to be tried against it, each to be judged at global
route: the three-way address select of the chained operation moved behind
the decoders, as a one-hot select of three decoded rows whose selects come
from registers, and the fill compare of ``ready_span`` and ``rehead_ok`` moved
into the read stage, as R2-5 proposes, so that neither sits on the loop.
Neither was run in this session.

The hold ECO on the routed database (``12_hold``) was stopped at 09:21 by the
kernel's out-of-memory killer (``openroad.bin``, 41.8 GB resident), when a CI
run was started beside it. Its last lines read hold -4.25 ps at FF (TNS
-7.23 ps) after 171 cells had moved to a slower threshold. r40 therefore has
no final database, extraction, views or sign-off verdict. ``make final`` was
started again in the same folder at 09:55, alone, near the end of the
session, and its outcome is not recorded here.
