Threshold swap in setup repair
==============================

Synthesis maps every cell to LVT, and until now the repairs could only size
and buffer: the flow read the LVT and RVT libraries and barred RVT, so the
SLVT share was 0% against an allowance of 35%. OpenROAD's ``repair_timing``
has a threshold swap (``vt_swap``), but its default move list leaves it out,
and it needs the SLVT LEF in the database from the floorplan on. A LEF read
after ``read_db`` is too late, because the timer marks every Liberty cell
without a master as dont-use when the database is linked (ORD-2056).

The trials ran on the stitched database of r17c (RTL of 0d0a32d), with the
SLVT LEF added to it by ``read_lef`` and ``write_db``, and the placement
stage's script run by hand at eight threads.

.. list-table:: Placement at SS, ideal clocks, RTL of 0d0a32d, at the end of the stage
   :header-rows: 1

   * - Trial
     - clk_core WNS (ps)
     - clk_core TNS (ps)
     - clk_ilk WNS (ps)
     - clk_cfg WNS (ps)
     - Hold WNS (ps)
   * - r17c, sizing and buffering only
     - -96.3
     - -16,632
     - -51.7
     - -13.5
     - +12.5
   * - swap first in the bounded repair (2,396 swaps)
     - -86.9
     - -11,213
     -
     -
     -
   * - a swap-only repair of every endpoint added before legalization
     - -52.5
     - -2,633
     - +50.1
     - +29.1
     - +12.5
   * - the swap-only repair after legalization (flow of c1a4544)
     - +0.1
     - 0.0
     - +50.1
     - +29.1
     - +12.5

The swap-only repair ended at +0.06 ps in the third trial, and legalization
then lost 52.6 ps on the reorder banks' write data into ``u_reorder_s3_b3``
(``write_select[4]`` through ten cells of size x1 and x2, with 24 fF on one
OR3). A swap keeps the footprint, so the swap-only repair now follows
legalization in the placement, clock repair and global route stages, where
nothing moves after it.

The last trial placed 82,323 cells (12,229.6 um2, 50.7%); 2,505 of the
90,432 standard cells, taps included, are SLVT (2.8%). The swap-only repair
took under two minutes. Leakage rises with each swapped cell, but the power
figure has no limit beyond the macros' and the SLVT share stays far below
its allowance.
