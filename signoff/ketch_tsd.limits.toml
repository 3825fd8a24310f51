# Ketch-TSD limits from the Ketch-TSD block implementation specification (section Targets).
# Both revisions (variants base and derot) include this file.
kind = "block"
kit = "ihp-sg13g2"
cells = 210000                  # ceiling: twice the specification's estimate of 105,000 placed cells

[limits]
ir_drop_pct = 3.0               # static drop per rail

# Every target holds at the slow corner, the static drop too.
[power]
corner = "slow_1p08V_125C"

[routing]
top_layer = "Metal5"            # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"  # grid on Metal5 and TopMetal1; TopMetal2 is left to the chip

# CLOCKS
# Setup uncertainty is 3% of each period, hold uncertainty 50 ps.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.8125              # 128 MHz core clock
uncertainty_ns = [0.05, 0.234375]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0                # 50 MHz APB clock, asynchronous to clk
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                # 25 MHz scan shift on every clock
uncertainty_ns = [0.05, 1.2]

# PORTS
[[timing.port]]
name = "s_axis_*"               # sample stream from the demodulator, 65% of the core period
modes = ["func"]
input_ns = [0.0, 5.08]
output_ns = [0.0, 5.08]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_axis_*"               # report stream to the analyzer's DMA
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"                  # APB3 from the host subsystem
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"                      # every other port, and every port in scan shift
driver = "sg13g2_buf_4"
load_ff = 10

# GOALS
# The outline was fixed at RTL freeze: 57% utilization of the base netlist gives a die of 2847.84 x 1897.56 um
# (1.50:1), inside the 7 mm2 that the whole outline may take. Both revisions keep it.
[[goal]]
figure = "die_area_um2"
max = 5404000

[[goal]]
figure = "pass_cycles"          # one transmitter pass over 512 delays, recorded
value = "bench_pass_cycles"

[[goal]]
figure = "sequence_ms"          # 136 passes and 15 cancellations at 128 MHz, inside the 50 ms FEF spacing
value = "(136 * bench_pass_cycles + 15 * bench_stage_gap_cycles) * 0.0078125 / 1000"
max = 50
