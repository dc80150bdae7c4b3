r36: ECO 1 on r32's routed database
===================================

r36 is the working run of ECO 1 on r32's ``final.odb``, stage by stage from
the checkout, with ``THREADS=14``. It settled how the edit is placed and
routed and how its logic is structured for timing. Its figures are those of
the stage scripts, not of sign-off.

Register comparison
-------------------

``eco/compare_registers.py`` on the frozen and the patched netlists (the
frozen synthesis script on both) reported::

    registers: 16559 old, 16562 new, 4 added, 1 removed, 334 changed, 16224 unchanged
    macro input pins: 2191 old, 2191 new, 0 added, 0 removed, 160 changed, 2031 unchanged

The removed register is ``u_reorder.u_banks.rd_block`` and the added ones are
``rd_block[0]`` to ``rd_block[3]``. The 334 changed registers (45 in
``u_reorder.u_banks``, 280 in ``u_segmenter``, 9 in the scheduler's grant
queue) and the 160 changed macro inputs (address, enable and write enable of
the sixteen reorder banks) all read ``rd_block`` in the frozen netlist, and
their cones differ only there. The ECO therefore does not copy those cones:
it replaces the one net where ``rd_block`` entered them by the segmenter's
read gate, and adds the four registers with the cone of their next state.
That logic is written as ``eco/eco1_patch.sv`` on the database's own nets
and mapped by the frozen synthesis script. Sign-off's ``equiv`` then proves
the edited database against the resynthesized netlist register by register.
The first form of the edit (4 registers, 55 patch cells, 1 register
removed) passed ``equiv`` and ``frozen`` on the placed database before any
routing.

Routing
-------

The first incremental route stopped in its third iteration on a pin that the
edit had not touched::

    [ERROR DRT-1231] Pin u_scheduler.g_slot\[2\].last_n\[1\]$_DFF_P_/SE does not have access point

The flip-flop abuts a new cell, and its scan enable net kept its wires. The
route stage now also routes again the nets of every cell within a site row
and 2 um of a new cell. With that (430 cells, 953 nets) the router went from
3,424 violations after its first iteration to 244, 116 and 0 in 25 minutes.
The route's result is its own count. The stored markers of the router check
(``runs/r32_router_check.rst``) did not come into it.

Timing
------

On the extraction of that route, setup missed by 140.35 ps at SS (TNS
-1,070 ps), hold was +1.14 ps::

    _102989_/Y (NAND2x1_ASAP7_75t_L)        1188.3 ^   write_select[5] next state
    eco1_056/Y (INVx1_ASAP7_75t_L)          1256.1 v
    eco1_104/Y (AOI21x1_ASAP7_75t_L)        1374.9 ^
    u_reorder.u_banks.rd_block[3]$_SDFF_PP0_/D   1376.3   required 1236.0, slack -140.3

The mask's next state was taken through ``write_select``'s next state, which
comes after ``pop``, and the read gate reached the segmenter 170 ps later
than the old register had, through the long-wire buffer ``wire13967`` that
had carried the register's output there. Two changes followed (11f35ac). The
RTL takes the group's banks from registers for both outcomes of ``pop``, and
``pop`` and ``full_next`` select last. In the patch, ``pop`` is the next
state of ``fill_valid`` and ``full_next`` that of the old register, both held
low in reset. The buffer is removed, and its load takes the read gate, which
lies beside the segmenter. The patch became 247 cells, 622 neighbouring
cells and 1,396 nets in all.

.. list-table:: Edit of r36, slack in ps at SS
   :header-rows: 1

   * - Form
     - Cells added / removed
     - Nets routed
     - Global route
     - Extracted
   * - mask through ``write_select``'s next state
     - 59 / 1
     - 953
     - not reported
     - setup -140.35, hold +1.14
   * - both outcomes of ``pop``, buffer removed
     - 251 / 2
     - 1,396
     - setup +29.34
     - see ``runs/r37_eco1_signoff.rst``

A hold repair on the edit's own nets at global route, with every other net
and cell dont_touch, was tried and dropped. On the global-route estimate
2,272 endpoints of the unchanged design miss hold (worst -21.03 ps, at the
output FIFO's write data), which sign-off passes on the extraction, and the
repair stopped on them (RSZ-3009). The repair stage judges the edit's paths
on the extracted routes instead.

Not run on r36: the second form's detailed route and everything after it,
which r37 runs from a clean clone.
