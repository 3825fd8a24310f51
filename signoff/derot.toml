design = "designs/ketch_tsd_derot.json"

[files]
synth = "build/derot/synth/ketch_tsd.v"

# Revision B primes the sample shift register before every pass, so a pass takes 512 / LAG_ENGINES groups of
# 2,048 cycles plus LAG_ENGINES: 8,320 cycles at 128 engines and 16,448 at the 64 that trial synthesis chose.
[[goal]]
figure = "bench_pass_cycles"
max = 16448

[power]
workload = "case=workload_b"
