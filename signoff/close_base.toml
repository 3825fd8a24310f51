# Release 1.1's base layout after the ECO's timing rounds. Only the sign-off's extraction runs on it, for the
# ECO's closing rounds (eco/function.mk).
design = "design.json"

[files]
synth = "build/synth/ketch_tsd.v"
def = "build/flow/7_eco.def"
