Fourth full sign-off of the base block: make signoff in one call
================================================================

``make signoff`` ran from end to end in one call on a clean clone of commit ``b79404d``, with an empty build
folder. It synthesized the base block, built the layout through the ECO sessions and fill, wrote the GDS and the
views, ran ``signoff run signoff/ketch_tsd.toml -j 8`` in full and then every project check. It took 79 minutes
on this machine (17 for the flow and views, 58 for the sign-off, 4 for the project checks) and exited with 0.

The routed DEF and netlist were byte-identical to those of the third full sign-off, and so were the sign-off's
figures:

::

   SIGNOFF PASS ketch_tsd-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: synth_cells=90904 die_area_um2=5.4039e+06 core_area_um2=5.3643e+06 cell_area_um2=2.172e+06
            wire_length_um=7.3657e+06 power_mw=92.968 setup_slack_ns=0.30303 hold_slack_ns=0.039491
            pass_cycles=16384 sequence_ms=17.664

The drop was 0.080% on VDD and 0.064% on VSS, DRC ran the kit's 590 main rules with no marker, LVS found no open,
short or port fault, the gate-level simulation passed 22 of 22 runs, coverage was 99.0% of lines and 98.8% of
branches, and 26 of 30 mutants were caught (19 of 20 in control logic).

The project's checks, in the same call:

::

   check_layout: 0 failed          func slow setup +0.370 ns, fast hold +0.101 ns (flow's sessions)
   check_floorplan: 610 passed, 0 failed    utilization 56.96% at the floorplan, 63.64% final
   PASS every strap and strap via within the kit's DC current density limits (worst 5.0% of TopMetal1's)
   PASS no shape on TopMetal2 or TopVia2
   PASS no set_max_transition -clock_path, so no clock-path slew limit to measure
   SCAN PASS (32 chains, 1,498 shift cycles)   XPROP PASS   equivalence check: EQUIVALENT, 4,390 compare points, 95 s

The kit's extra DRC rules were not run (``[decks] extra_rules = false``, as at a release of this size). In a
run of the DRC check alone, with a copy of the configuration that turned them on, on the same GDS, the main
decks ran to their end and the extra deck had not finished when the sign-off's 180-minute time-out stopped it
(``ERROR drc: klayout had not finished after 180 minutes``), 3 hours 17 minutes after the run began. That run
gave no verdict on either. The
final utilization is 63.64%. The records of the first three runs gave 64.3%, which was not a figure of this
layout.
