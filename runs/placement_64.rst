Placement of the base block at 64 lag engines
=============================================

The outline was sized from the 64-engine netlist: 1.657 mm2 of cells from synthesis and 1.946 mm2 once the
19,742 flops are scan flops, at 57% of the core less the macros, gives a core of 2838.24 by 1890.00 um (1.50:1)
and a die of 2847.84 by 1897.56 um (5.40 mm2). Four bank pairs of 2 x 191.34 um stack in one column with 90 um
channels.

From the floorplan report:

::

   floorplan: utilization 56.96 % of the base netlist
   utilization 59.62 % (cells over core less macros)
   region              cells mm2   free mm2  density %
   capture strip          0.1888     0.4062       46.5
   engine array           1.3064     2.0448       63.9
   accumulator strip      0.1047     0.2818       37.1
   control zone           0.4349     0.6801       64.0

Every SRAM read register lies within 22 um of its macro pin (the A_DOUT reach is about 340 um), every pin is on
its planned side, and ``check_floorplan.py`` passed 603 items. The early sign-off on the placed DEF passed its
lock, sdc, constrained and exceptions checks.

Worst setup slack is +0.44 ns with no negative slack, against the bound of -0.39 ns. The worst endpoints:

::

   u_power.gen_square[3].u_square.square_sum[44]   7.21   6.78   0.44 (MET)
   u_order.pair_sum[31]                            7.21   6.73   0.48 (MET)
   u_power.gen_bank[3].u_control.read_data[36]     7.24   6.76   0.49 (MET)
   u_corr.g_engine[50].u_engine.sum_q[24]          7.23   6.74   0.49 (MET)

The worst recovery check is the core reset into the correlator (+0.69 ns): the synchronized reset reaches its
19,000 registers through a chain of about 25 buffers that the placer built, not a tree. No RTL change was
needed at this stage.

Not run here: the clock tree, hold at either corner, routing, parasitics. The reset distribution is to be built
as a tree when the clock trees are.
