First synthesis of the full RTL
===============================

The first RTL that elaborated was synthesized flat at the slow corner with
CHANNELS = 64 (``make synth``), and once more with the hierarchy kept to count
the cells of each unit (``make units``).

.. code-block:: text

   138289 1.79E+04 cells
    27960 8.15E+03   DFFHQNx1_ASAP7_75t_L
      632  165.862   ICGx1_ASAP7_75t_R
   Chip area for module '\rawson_dma': 17885.942100

.. list-table:: Cells by unit, hierarchy kept (152,781 in all)
   :header-rows: 1

   * - Unit
     - Cells
   * - ``u_scheduler``
     - 41,092
   * - ``u_issuer``
     - 32,962
   * - ``u_reorder.u_tags``
     - 12,396
   * - ``u_reorder.u_banks``
     - 12,213
   * - ``u_ring``
     - 11,135
   * - ``u_prefetch``
     - 10,132
   * - ``u_reorder.u_decode``
     - 9,755
   * - ``u_segmenter``
     - 9,627
   * - ``u_out_fifo``
     - 3,715
   * - ``u_regs``
     - 3,620
   * - ``u_reorder.u_aligner``
     - 3,416
   * - ``u_ilk_out``
     - 2,453

The count is nearly three times the planned 50,000 and 1.4 times the 100,000
of the limits, with 27,960 flip-flops against the 15,000 of the estimate. The
scheduler and the issuer hold most of it in per-channel state, but even at
CHANNELS = 48 the block cannot come near 50,000, so the size must be settled
in the RTL, not by the parameter.

The floorplan follows the count: at 52% the core became 324.9 x 217.1 um
instead of the planned 260 x 173 um. The reorder field, FIFO column and
north-west macros keep their places and sizes.
