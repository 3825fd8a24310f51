Macro spacing against NW.b1
===========================

The first full sign-off found 3,052 NW.b1 markers (1.8 um of P-well between N-wells of different nets) along
the macro edges: banks stacked back to back stood 1.44 um apart, and the 2 um halo left 1.6 um between the
cells' N-wells and the capture macros' long edges. The kit's deck passes on the macro alone.

A first change took the halo to 4 um and put two rows (7.56 um) between stacked banks. Placement passed its
checks, but the routed runs did not:

- with the 0.3 ns global-route gate, routing stopped at -0.569 ns behind one ``sg13g2_buf_1`` driving 390 fF on
  an ``acc_rdata`` path; a second repair round on the global routes brought it to +0.474 ns
- the next run overflowed global routing on 17 gcell edges (51 after repair) at the east mouth of the bank 2 and
  3 channel, which the gap had narrowed, and detailed routing left 50 violations there (36 shorts)

The halo went to 3 um and the gap to one row (3.78 um), which keeps a channel of 86 um between facing banks. That
flow routed with no overflow and no router violation, and the second full sign-off ran its DRC with no marker.

.. list-table::
   :header-rows: 1

   * - Halo, gap (um)
     - Global route
     - Router violations
     - NW.b1 markers
   * - 2.0, 0 (1.44 by row snapping)
     - no overflow
     - 0
     - 3,052
   * - 4.0, 7.56
     - 17 edges over (51 after repair)
     - 50
     - not run
   * - 3.0, 3.78
     - no overflow
     - 0
     - 0
