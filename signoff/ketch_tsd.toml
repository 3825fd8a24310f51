include = ["signoff/ketch_tsd.limits.toml", "signoff/$variant.toml"]
name = "ketch_tsd-$variant"

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/ketch_tsd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ketch_tsd_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each released through its own synchronizer"

# SCAN PORTS IN FUNCTIONAL MODE
# The stitched chains are idle in functional mode; their ports keep a fifth of the core period outside the block.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.5625]
output_ns = [0.0, 1.5625]

# PORTS IN SCAN SHIFT
# In shift every port is timed against the 40 ns clock, with a fifth of the period outside the block each way.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
