design = "designs/ketch_tsd_derot.json"

[files]
synth = "build/derot/synth/ketch_tsd.v"
def = "build/derot/flow/8_final.def"
gds = "build/derot/flow/ketch_tsd.gds"

# The final drop keeps the base block's outline and pins. Its layout is built again by the same flow, so only
# those are held to the base block's final layout.
[frozen]
start = "build/flow/8_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "revision B keeps the outline and pins of the base block, and is placed and routed again inside them"

# Revision B primes the sample shift register before every pass, so a pass takes 512 / LAG_ENGINES groups of
# 2,048 cycles plus LAG_ENGINES: 8,320 cycles at 128 engines and 16,448 at the 64 that trial synthesis chose.
[[goal]]
figure = "bench_pass_cycles"
max = 16448

[power]
workload = "case=workload_b"
