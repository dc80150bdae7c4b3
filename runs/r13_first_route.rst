First routing
=============

The clock-tree database of r12 (RTL of f8c7c80, 93,664 cells after hold
repair) went through global route and detailed route with the scripts of
00e1767.

Global route found no overflow and left nothing for the antenna check. Its
repairs on global-route parasitics took clk_core from -88 to -23.5 ps and
clk_ilk to -19.8 ps, and hold repair ended at +0.7 ps:

.. code-block:: text

   stage 10_global_route
   cells 94749
   utilization_pct 53.7
   setup_wns_clk_cfg 82.4
   setup_wns_clk_core -23.5
   setup_tns_clk_core -285.1
   setup_wns_clk_ilk -19.8
   hold_wns 0.7
   [INFO ANT-0002] Found 0 net violations.

The worst paths there were the reorder write select to a bank address
(-23.5 ps), the scheduler's channel register (-21 ps), ``ilk_ready``
(-19.8 ps) and ``rst_core_n`` to ``rq_valid`` (-13.1 ps), which the port
registers of 7cbff08 remove.

Detailed route needed 33 GB at eight threads (37 GB at its peak) and 22
minutes for its first iteration. The violations after each iteration fell
quickly and then stalled:

.. code-block:: text

   23064 6236 5446 948 610 331 264 256 205 163 73 63 55 28 28 18 18 18 18 4 2 2 1 1 1 1 1 1 1 1

From the 23rd iteration on, one violation stayed, and each iteration took
2.7 minutes. The run was stopped at the 31st of 64, after 1 hour 50 minutes,
so that the next run could have the memory, and its database was not saved.
The stage now ends after 24 iterations and leaves what remains to the ECO
stage, which routes again after its repairs.

Not measured in this run: extracted timing, power, IR drop, DRC and LVS.
