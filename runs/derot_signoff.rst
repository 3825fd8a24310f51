Sign-off of revision B
======================

The first ``make derot-signoff`` ran on the layout of commit ``45683ed`` and failed on three checks:

::

   FAIL  slack    setup/func/slow_1p08V_125C: -0.004516 ns, u_ctrl.u_request_cdc.destination_request[69]
                  to u_power.acc_rdata[26]; 1 of 44403 endpoints
   FAIL  mutants  all: 80 % (at least 85), 24 of 30 caught
   ERROR record   runs/signoff.csv has no row for ketch_tsd-derot
   SIGNOFF FAIL ketch_tsd-derot (not signed off): 28 passed; failed: mutants, slack, record

The failing path is the APB read of an accumulator bank. Its last stages are long nets behind weak drivers: an
``sg13g2_buf_2`` drove 362 fF and an ``sg13g2_nand2b_1`` 129 fF, 2.9 ns of the path. The flow's ECO read the
same layout at +0.298 ns, because it times the extraction rules as they stand, where the sign-off takes them as
nominal and scales the capacitance by 1.12 at its slow corner. The ECO sessions can now do the same (RC max or
min on a run of ``ECO_RUNS``), and revision B's ECO ends with a slow session at maximum RC and a fast session at
minimum RC in each mode. The base block's layout, whose sign-off passed, is built as before and came out
byte-identical.

The mutants that survived were the drop count's bit 7 behind its synchronizer, the start of an APB request in
the core's start state, three registers without reset (``square_valid``, ``pass_end_delay`` and
``drain_tag``), ``read_issued`` stuck at 1 at bank 5's clock gate, and ``read_issued`` stuck at 1 in bank 2's
logic (the control draw). Revision B's bench had six runs against revision A's eleven. It now also runs
revision B versions of the midperiod, drop, core reset and APB reset cases, with the frequency words at zero,
and catches 26 of 30 (19 of 20 in control logic). The three registers without reset and both stuck
``read_issued`` mutants still survive, and stay listed here. The sign-off's ``--record`` now
runs through ``make derot-signoff SIGNOFF_FLAGS=--record``.

The other checks passed in the first run: drop 0.057% on VDD and 0.139% on VSS at 98.4 mW, DRC (main rules)
and LVS clean, gate-level simulation, coverage 98.6% of lines and 96.6% of branches, frozen pins, pin order and
outline, and the crossings.

The second ``make derot-signoff SIGNOFF_FLAGS=--record`` ran on the layout of commit ``d4bfaa5``, in one call
that also built the base block's final layout first (byte-identical to the signed-off one). It took 79
minutes and exited with 0:

::

   SIGNOFF PASS ketch_tsd-derot: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: synth_cells=100014 die_area_um2=5.4039e+06 core_area_um2=5.3643e+06 cell_area_um2=2.3862e+06
            wire_length_um=7.41e+06 power_mw=98.426 setup_slack_ns=0.28629 hold_slack_ns=0.035741
            pass_cycles=16448 sequence_ms=17.725

The drop was 0.057% on VDD and 0.138% on VSS at 98.4 mW, DRC (the kit's 590 main rules) and LVS found nothing,
the gate-level simulation passed 20 of 20 runs, coverage was 99.0% of lines and 97.5% of branches, 26 of 30
mutants were caught (19 of 20 in control logic), and the frozen check found no change in the pins, their order
or the outline against the base block. The figures are in ``runs/signoff.csv``.

The project's checks passed in the same call:

::

   check_layout: 0 failed          func slow setup +0.344 ns, fast hold +0.102 ns (flow's sessions)
   check_floorplan: 613 passed, 0 failed    outline, macros and pins of the base floorplan, 69.92% final
   PASS every strap and strap via within the kit's DC current density limits (worst 5.7% of TopMetal1's)
   PASS no shape on TopMetal2 or TopVia2
   PASS no set_max_transition -clock_path, so no clock-path slew limit to measure
   SCAN PASS (32 chains, 2,812 shift cycles)   XPROP PASS   equivalence check: EQUIVALENT, 4,390 compare points, 92 s

The kit's extra DRC rules were not run, as for the base block.
