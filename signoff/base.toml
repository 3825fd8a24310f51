design = "design.json"

[files]
synth = "build/synth/ketch_tsd.v"

# Revision A's pass time is the specification's, one transmitter over 512 delays.
[[goal]]
figure = "bench_pass_cycles"
max = 8192
