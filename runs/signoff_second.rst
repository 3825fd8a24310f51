Second full sign-off of the base block
======================================

``signoff run signoff/ketch_tsd.toml -j 6`` ran on the layout of commit ``44b09f1``: the frozen RTL, the scan
ports on their own chain's clock, ``scan_out`` gated by ``test_mode``, a 3 um macro halo with a row between
back-to-back banks, and the ECO sessions per mode and corner. The verdict was FAIL on three items, and every
other check passed:

::

   PASS  lock, design, size, structure, placement, bench, antenna, grid, crossings, parasitics, electrical,
         corners, coverage, equiv, macros, exceptions, constrained, sdc, rtl, lvs, power, drc, ir, routing,
         gatesim (22 of 22), mutants (2 of 2), goals (3 of 3)
   FAIL  slack        36 of 37 items passed: nothing fails under the pending row ketch_tsd:slack
   FAIL  clocks       slew 209.56 ps (at most 150), u_corr.g_engine[0].u_engine.hold_i[5]$_DFF_P_/CLK,
                      typical corner, func and shift; 1 of 19742 pins over
   ERROR record       runs/signoff.csv has no row for ketch_tsd-base
   figures: synth_cells=90904 die_area_um2=5.4039e+06 cell_area_um2=2.1943e+06 wire_length_um=7.3752e+06
            power_mw=93.5 setup_slack_ns=0.57737 hold_slack_ns=0.017463 pass_cycles=16384 sequence_ms=17.664

The static drop was 0.04% on VDD and 0.06% on VSS at the workload's activity (93.5 mW), fed from the 57 and 56
TopMetal1 pin shapes. ``make check-strap-current`` on the run's current files passed, with the worst load at
5.1% of the TopMetal1 limit and 1.8% of the Via4 limit. DRC ran the kit's main rules (the extra rules are left
out at this size, as at a release) with no marker, so the NW.b1 markers of the first run are gone.

Causes and fixes
----------------

- Slack: every mode and corner met, so the pending row from the first run had nothing left under it; the row
  was removed.
- Clock slew: the leaf split of the clock stage gave all distant sinks of one leaf a single buffer at their
  centre. At ``u_buf_2`` the sinks of one leaf lay on both sides of the upright capture macro, so the buffer
  stood over 200 um from one of them. The far sinks are now grouped by distance first, with a buffer for each
  group (70 leaves split into 91 buffers). On that layout
  ``signoff run ... --only clocks,slack,electrical`` passed every clock, slack and electrical item (setup
  slack 0.303 ns, hold slack 0.039 ns); its only failure was the pending row for the clock slew, which was then
  removed.
- Record: the run had no ``--record``. The next full run carries it.

Not run on the layout with the clock fix: the rest of the sign-off. A full run with ``--record`` was started on
it and had not finished when this record was written.
