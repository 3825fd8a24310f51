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
