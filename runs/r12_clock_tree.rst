First clock tree
================

The first tree was built on the r11 placement (RTL of f8c7c80) with the
stock handling of clock gates. The builder gave every gated net a two-level
tree of its own, put the ungated flip-flops on a separate register branch,
and then inserted 172 delay buffers to balance the branches. Arrivals at SS
with placement parasitics:

.. code-block:: text

   clk_core flop    n= 16174 min= 527.5 p10= 557.9 p50= 587.5 p90= 606.6 max= 642.9
   clk_core icg     n=   773 min= 358.5 p10= 485.4 p50= 511.8 p90= 527.1 max= 543.1
   clk_core macro   n=    23 min= 606.0 p10= 616.2 p50= 653.0 p90= 758.6 max= 765.6

The gate clock pins arrived 90 to 170 ps ahead of the registers that drive
their enables, so every enable path lost that much, and the tree itself was
130 ps deep in delay buffers. The macros, hung on the nearest leaf net, sat
up to 80 um from its buffer and arrived late.

Three changes followed, each seen in the arrivals before the next:

#. Gates with more than 16 loads are copied, each copy taking a group of
   nearby loads, and every gate moves to the middle of its group (733
   copies). Without the move, the first group stayed with the original gate
   far from its loads, and the builder's long-wire repair buffered that net.
#. The tree is built on the three root nets only, so a gate drives its
   flip-flops directly, and all gates are ICGx3 (LVT).
#. Each macro gets a copy of the nearest leaf buffer, beside it and fed from
   the same net, instead of a place on the leaf net itself. Feeding the copy
   from two levels higher made the macros earlier by up to 100 ps but spread
   them over 170 ps and moved the flip-flops too, so it was dropped.

.. code-block:: text

   clk_core flop    n= 16174 min= 381.3 p10= 411.3 p50= 423.6 p90= 439.1 max= 471.3
   clk_core icg     n=  1486 min= 359.3 p10= 374.2 p50= 385.2 p90= 395.1 max= 421.7
   clk_core macro   n=    23 min= 437.2 p10= 441.4 p50= 461.0 p90= 484.5 max= 488.9
   clk_ilk flop     n=   453 min= 189.9 p10= 195.7 p50= 200.7 p90= 207.6 max= 212.5
   clk_cfg flop     n=    84 min=  95.3 p10=  95.7 p50= 103.2 p90= 105.0 max= 105.1

.. list-table:: clk_core at SS, placement parasitics
   :header-rows: 1

   * - Figure
     - Stock gates
     - Own gates
     - Target
   * - insertion, flip-flops and macros (ps)
     - 766
     - 489
     - 350
   * - skew, flip-flops (ps)
     - 115
     - 90
     - 80
   * - skew, flip-flops and macros (ps)
     - 238
     - 108
     - 80
   * - cells after the tree
     - 82,176
     - 79,549
     -
   * - setup WNS before repair (ps)
     - -745
     - -488
     -

Both targets are still missed. About 130 ps of the insertion is spent before
the first branch, on the port and two long-wire buffers from the south-west
root to the middle of the core. The remaining spread comes from the clusters
of 20 and the gate delays, which vary with the load of each gate.

The first setup figures after the tree were dominated by ``scan_en``, whose
input delay was given at the mean register arrival while its 800 ps bound
ignores clock latency, so the tree's insertion counted twice. Its delay is
now given on the clock alone.

Repair after the tree (``flow/clock_repair.tcl``) took clk_core from -414 to
-50.9 ps, with ``rst_core_n`` to ``rq_valid`` worst, and hold from -107 to
-2.2 ps with 13,958 hold buffers (mostly on the macro data inputs and on the
scan paths between flip-flops of different gates). A first attempt at a 15%
buffer limit stopped with RSZ-0060 after 14,039 buffers at -102 ps, on the
stock tree.
