Global placement time at 130,000 cells
======================================

The first global placements of the full RTL (CHANNELS = 64, about 130,000
cells and 23 macros) were timing-driven and routability-driven at a target
density of 0.60, with 8 threads.

With the placer's default of keeping its repairs, each of its two timing
passes ran repair_design on all nets and then rebuffered the whole netlist:

.. code-block:: text

   [INFO RSZ-0038] Inserted 3280 buffers in 789 nets.
      Iter   |    Area   | Removed | Inserted |   Pins
       25400 |     +0.4% |    2044 |     3689 |    102105
       38100 |     +0.4% |    3272 |     4997 |     89405

The first pass alone had run 25 minutes when the run was stopped. With
``-keep_resize_below_overflow 0`` the passes are virtual, but the rebuffering
still runs in each of them, about 17 to 25 minutes a pass, and the whole
placement took 62 minutes. That run was lost at its end: the stage script was
edited while OpenROAD was still reading it, and the last lines failed
(``invalid command name "ax"``). Stage runs now start from a copy of the
repository, never from the working tree.

.. list-table::
   :header-rows: 1

   * - Setting
     - Timing passes
     - Time
   * - Repairs kept
     - 2
     - stopped after 30 minutes in the first pass
   * - Virtual repairs
     - 2 (at overflow 0.63 and 0.20)
     - 62 minutes
   * - Virtual repairs, one reweighting at 0.40
     - 1
     - 28 minutes at 130,000 cells (r06), 12 at 77,000 (r09)

repair_design after placement does the buffering once, so the placer now
reweights nets once, at an overflow of 0.40 (``timing_reweight_overflow``).
At 130,000 cells the flow through placement could not meet CI's 20 minutes.
