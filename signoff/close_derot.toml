# Release 1.1's revision B layout after the ECO's timing rounds. Only the sign-off's extraction runs on it, for
# the ECO's closing rounds (eco/function.mk).
design = "designs/ketch_tsd_derot.json"

[files]
synth = "build/derot/synth/ketch_tsd.v"
def = "build/derot/flow/7_eco.def"
