Third full sign-off of the base block
=====================================

``signoff run signoff/ketch_tsd.toml -j 8 --record`` ran on the layout that commit ``6365474`` builds (the clock
stage with a buffer for each group of distant leaf sinks), with ``signoff/pending`` empty. The routed DEF was
byte-identical to the one that ``.ci/run`` built on a clean clone of that commit.

::

   SIGNOFF PASS ketch_tsd-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=90904 die_area_um2=5.4039e+06 core_area_um2=5.3643e+06 cell_area_um2=2.172e+06
            wire_length_um=7.3657e+06 power_mw=92.968 setup_slack_ns=0.30303 hold_slack_ns=0.039491
            pass_cycles=16384 sequence_ms=17.664

Every check passed, among them slack and clocks in both modes at the slow, typical and fast corners, electrical,
gatesim (22 of 22), mutants, coverage, crossings, equiv, rtl, grid, power, ir, drc (the kit's main rules; the
extra rules are left out at this size, as at a release) and lvs. The figures went to ``runs/signoff.csv``, which
the sign-off writes with ``--record``. The static drop was 0.08% on VDD and 0.06% on VSS.

The project's own checks then ran on the same layout and on this run's current files, each as its make target:

::

   check_layout: 0 failed           func slow setup +0.370 ns, hold +0.127 ns (flow's sessions)
   check_floorplan: 610 passed, 0 failed (outline, utilization 64.3% final, regions, pins)
   PASS every strap and strap via within the kit's DC current density limits (worst 5.0% of TopMetal1's)
   PASS no shape on TopMetal2 or TopVia2
   PASS no set_max_transition -clock_path, so no clock-path slew limit to measure
   SCAN PASS (32 chains)   XPROP PASS   equivalence check: EQUIVALENT, 4390 compare points, 100 s

These are the sign-off command and the checks that ``make signoff`` runs, each started on its own on a layout
that was already built; the ``make signoff`` target was not run from end to end in one call.
