Trial synthesis and the lag-engine count
========================================

The full top was synthesized at the slow corner with every register kept and the clock gates of the RTL, at each
accepted lag-engine count. The count is set to the accepted value whose cell count comes nearest the
specification's estimate of 105,000 cells.

.. list-table::
   :header-rows: 1

   * - Engines
     - Cells
     - Flops
     - Cell area (mm2)
   * - 128
     - 128,500
     - 28,740
     - 2.385
   * - 64
     - 90,904
     - 19,742
     - 1.657
   * - 32
     - 71,739
     - 15,244
     - 1.293

By unit, at 128 and 64 engines:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 128
     - Flops at 128
     - Cells at 64
     - Flops at 64
   * - ``u_corr``
     - 75,750
     - 18,552
     - 38,227
     - 9,554
   * - ``u_power``
     - 22,874
     - 2,391
     - 22,936
     - 2,391
   * - ``u_order``
     - 13,956
     - 2,896
     - 13,927
     - 2,896
   * - ``u_cancel``
     - 7,295
     - 1,919
     - 7,310
     - 1,919
   * - ``u_ctrl``
     - 5,712
     - 2,205
     - 5,673
     - 2,205
   * - ``u_capture``
     - 2,400
     - 769
     - 2,361
     - 769
   * - top
     - 513
     - 8
     - 470
     - 8

128 engines give 23,500 cells over the estimate and 64 give 14,100 under it, so ``LAG_ENGINES`` is 64. A pass is
then 8 groups of 2,048 cycles (16,384 cycles), and a full sequence of 136 passes and 15 cancellations takes
about 17.7 ms, inside the 50 ms FEF spacing. Each engine costs about 580 cells. Against the plan's estimates the
correlator is larger (75,750 against 64,000 at 128 engines), as are ordering (13,956 against 9,000) and power
(22,874 with the bank logic against 14,000), while control is smaller (5,712 against 9,000).

At 128 engines the block was also placed once (+0.49 ns, no failing path), in an outline of 6.918 mm2 that left
only 1.2% under the 7 mm2 limit and about 145,000 placed components, near the size at which this machine's
sign-off is known to run out of memory. At 64 engines the outline is 5.40 mm2.
