design = "design.json"

[files]
synth = "build/synth/ketch_tsd.v"
def = "build/flow/8_final.def"
gds = "build/flow/ketch_tsd.gds"

# Revision A's pass over 512 delays: 512 / LAG_ENGINES groups of 2,048 cycles, which is the specification's
# 8,192 cycles at 128 engines and 16,384 at the 64 that trial synthesis chose.
[[goal]]
figure = "bench_pass_cycles"
max = 16384

[power]
workload = "case=workload"
