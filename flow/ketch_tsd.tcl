# OUTLINE
# The core is sized from the base netlist at 64 lag engines: 1.657 mm2 of cells from synthesis, and 1.946 mm2
# once its 19,742 flops are scan flops (14.6 um2 more each). At 57% of the area outside the 13 macros
# (1.9513 mm2):
#   core = 1.9513 + 1.946 / 0.57 = 5.365 mm2, at 1.5:1 taken as 500 rows by 5913 sites (2838.24 by 1890.00 um).
# The die adds one row and ten sites of margin on each side for the pins, 2847.84 by 1897.56 um (5.404 mm2),
# against the specification's 7 mm2.
set core_rows 500
set core_sites 5913
set core_margin_x 4.8
set core_margin_y 3.78
set target_utilization 0.57

# MACROS
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set capture_channel 150.0     ;# between the two capture columns
# The macros' N-wells come close to their edges, and the kit asks 1.8 um of P-well between N-wells of different
# nets (NW.b1). A halo of 2 um left 1.6 um to the cells' N-wells, and banks stacked back to back 1.44 um.
set macro_halo 3.0
set macro_gap 3.78             ;# between banks stacked back to back, one row
set control_width 360.0       ;# control zone at the east edge
# Four pairs of 2 x 191.34 um with channels of 80 um or more fit the 1890 um core in one column.
set bank_channel_min 80.0     ;# between the banks of one pair
set channel_density 45.0      ;# partial blockage in macro channels, percent

# ROUTING
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set top_signal_layer Metal5

# POWER GRID
# TopMetal1 straps of 5 um at 50.4 um per net feed the Metal1 rails through stacked vias, so that no rail runs
# more than about 50 um from a feed, also beside a macro. With every net toggling at a quarter of the clock
# (0.24 W at the slow corner) the static drop on the placed design is 1.1% on VDD and 0.9% on VSS, so 2% is
# reached near 0.45 W. TopMetal1 then carries under 10 mA a strap against the kit's 75 mA.
# A Metal5 strap lies centred on a rail of its own net, so that it never blocks the rail stacks of the other net.
# Its pitch is 26 rows, and the VSS strap lies 13 rows above the VDD strap.
set rail_width 0.44
set strap_m5_width 2.0
set strap_m5_pitch 98.28
set strap_m5_offset 48.14
set macro_strap_width 2.0
set strap_tm1_width 5.0
set strap_tm1_pitch 50.4

# PLACEMENT
set place_density 0.62
set setup_margin 0.0

# CLOCK TREE
# Each SRAM clock pin is to be reached about 1.0 ns ahead of the registers that drive its inputs and capture its
# read data (their mean arrival). A read then leaves
# 7.8125 - 0.234 - 6.80 + 1.0 = 1.78 ns for the register's setup and the wire to it, and a register that
# drives a macro input gives 0.95 x (1.0 + 0.30) = 1.24 ns of hold against the 1.10 ns that the slow
# corner asks with uncertainty.
set macro_clock_advance 1.0
set macro_advance_tolerance 0.2
set clock_sinks_per_leaf 8    ;# the kit's fanout limit, on clocks too
set clock_leaf_reach 150.0    ;# farthest sink from its leaf driver, um

# TIMING REPAIR
# Hold into the SRAMs needs a margin, and the same margin covers the scan chains.
set hold_margin 0.1
set repair_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
# Sign-off extracts the slow corner with about 11% more wire capacitance than the flow's rules, so routed repairs
# keep a margin on the slew and capacitance limits (two loads of 315 fF against 300 failed without it).
set limit_margin 15
# For the same reason setup is repaired on routed wires to a margin. Sign-off read 0.035 ns at the slow corner
# where the flow's extraction read 0.277 ns.
set routed_setup_margin 0.3

# ROUTING
# Global routes read setup worse than the extracted wires do, so a small miss there may go on to detailed routing.
set global_route_setup_limit 0.3
set global_route_hold_limit 0.05
set diode_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}

