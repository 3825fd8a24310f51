Release 1.0
===========

Release 1.0 is commit ``5ce480c``. This record holds the runs that release it: ``make signoff`` in one call on
a clean clone for both revisions, the release bars, the hand-off built on that clone, ``.ci/run`` on a clean
clone, and the kit's extra DRC rules. The commits after ``5ce480c`` add records, notes and two diagnostic
targets (``make probe-clock-rc``, ``scripts/gds_compare.py``) and change no input of the flow, the views or the
sign-off.

make signoff in one call
------------------------

A clean clone of commit ``5ce480c``, with no build folder and an empty HOME, ran
``make signoff SIGNOFF_FLAGS=--record`` once. It started at 12:27 and ended at 16:14 UTC (227 minutes),
with exit status 0. It built the base block from the RTL, signed it off and ran its own checks, then built
revision B from the base floorplan, signed it off and ran its own checks::

   sign-off of both revisions:
   base: SIGNOFF PASS ketch_tsd-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record; own checks failed: none
   derot: SIGNOFF PASS ketch_tsd-derot: 30 passed; not applicable: rebuilt, levels, faults, record; own checks failed: none
   make signoff rc=0 seconds=13636

The own checks of each revision were the layout report (``check_layout: 0 failed``), the outline and floorplan
(``check_floorplan: 613 passed, 0 failed``), the strap current density, no shape on TopMetal2, the clock-slew
limits, the scan shift through all 32 chains (``SCAN PASS``), the four-state reset simulation
(``XPROP PASS``), the equivalence of the final netlist with the RTL (``EQUIVALENT``, 4,390 compare points) and
the read clock-gate check (``GATING PASS 13 gates``, 79,786 edges in the base block and 79,946 in revision B).
``make timing-records`` on the clone wrote the records Timing of the base block and Timing of revision B
byte for byte as committed.

.. csv-table:: Figures of the two sign-off runs
   :header: "Figure", "Revision A (base)", "Revision B (derot)"
   :widths: 44 28 28

   "Checks passed (not applicable)", "29 (frozen, rebuilt, levels, faults, record)", "30 (rebuilt, levels, faults, record)"
   "Worst setup slack (functional, slow corner)", "+0.43984 ns", "+0.28629 ns"
   "Worst hold slack", "+0.043022 ns", "+0.035741 ns"
   "Power at the workload (typical corner)", "93.373 mW", "98.426 mW"
   "Static drop, VDD and VSS", "0.0787% and 0.0649%", "0.0570% and 0.1379%"
   "Cells after synthesis", "90,904", "100,014"
   "Placed cells", "117,690", "125,867"
   "Standard-cell area", "2.1999 mm2", "2.3862 mm2"
   "DRC (the kit's 590 main rules) and LVS", "0 markers, clean", "0 markers, clean"
   "Coverage, lines and branches", "99.0% and 98.8%", "99.0% and 97.5%"
   "Mutants caught, all and control", "26 of 30, 19 of 20", "26 of 30, 19 of 20"
   "Pass and full sequence", "16,384 cycles, 17.66 ms", "16,448 cycles, 17.73 ms"

Each figure equals that of the revision's earlier sign-off on the working build (records Closure of both
revisions and Sign-off of revision B), and ``--record`` wrote the same rows into ``runs/signoff.csv``, which
the clone's checkout kept unchanged.

Both layouts are the signed-off ones. The final DEF of the base block (MD5 ``9f21adf72245016628ed44b9a5f171e1``)
and of revision B (MD5 ``0c0a8462f886d38c067664e9d6e6161f``) are byte-identical to those of the working build
that passed ``--release``. The base block's GDS differs only in the dates that the stream writer puts in its
228 library and cell headers (``scripts/gds_compare.py``: SAME apart from dates; it reports DIFFERENT for the
base block against revision B, and fails on a cut-off file). Revision B's GDS likewise
(225 dated records).

Release bars
------------

``signoff run --release`` refuses ``--record``, so it ran in runs of its own. Both passed on the working build
at commit ``2b4e08d`` (record Closure of both revisions), on the same two final DEFs as above and with the
same sign-off configuration, constraints, bench and RTL as commit ``5ce480c`` (no file under ``signoff/``,
``constraints/``, ``tb/``, ``rtl/``, ``eco/`` or ``flow/`` differs between the two commits)::

   base:  SIGNOFF PASS ketch_tsd-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   derot: SIGNOFF PASS ketch_tsd-derot: 31 passed; not applicable: rebuilt, levels, faults

``--release`` was not run again on the clean clone: the two runs take about 70 minutes each and one whole
sign-off runs at a time, and the time before the release went to the one-call run and the extra DRC rules.

Hand-off
--------

``make handoff`` on the same clone, after the one-call run, took 42 s and exited with 0. Each manifest names
commit ``5ce480c`` with a clean tree and the sign-off run that the folder comes from (the ``--record`` runs
above, so ``signoff_release`` reads false)::

   handoff base: PASS, sign-off ketch_tsd-base PASS, WNS setup +0.4398 ns hold +0.0430 ns, TNS 0.0000 ns,
     IR VDD 0.079% VSS 0.065%, DRC 0 counted (516 markers, 516 inside SRAMs), LVS pass (444787 instances),
     33 files, 0.67 GB in build/handoff/base
   handoff derot: PASS, sign-off ketch_tsd-derot PASS, WNS setup +0.2863 ns hold +0.0357 ns, TNS 0.0000 ns,
     IR VDD 0.057% VSS 0.138%, DRC 0 counted (516 markers, 516 inside SRAMs), LVS pass (400601 instances),
     33 files, 0.70 GB in build/handoff/derot

Each folder holds the merged GDS, the abstract LEF, Liberty at the slow, typical and fast corners, the routed
netlist and the one with supply pins (444,787 and 400,601 instances), the scan chain list, SPEF per corner,
the functional and shift SDC, timing reports per mode and corner, drop reports per rail, DRC and LVS summaries
and the manifest. The 516 markers are the kit's NW.b1 inside the SRAM macros' outlines, which the sign-off does
not count. Against the hand-off folders built from the working build's sign-off runs, every file has the same
checksum except the GDS (header dates), the three SPEF files (their date line) and the DRC summary (the
wording of the note on the extra rules, and the folder path).

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit ``5ce480c`` with an empty HOME passed in 2,420 s (40 minutes), beside
the one-call run above. Its routed base layout was byte-identical to the signed-off one (final DEF MD5
``9f21adf72245016628ed44b9a5f171e1``).

The kit's extra DRC rules
-------------------------

``make extra-drc`` runs a copy of the configuration with the extra rules on and ``patience = 4`` on one
revision's layout, with its own output folder, and fails unless the drc check passes.

- Base block, the layout above (working build, final DEF MD5 ``9f21adf7...``), started at 12:27 beside the
  one-call run: ``PASS drc 3 of 3 items passed, 8060 s``. The deck ran 862 KLayout rules (the 590 main ones and
  the extra ones) with no marker, and the GDS held to the database. The SRAM macros are black boxes, and density
  was not checked.
- Revision B, the layout above (working build, final DEF MD5 ``0c0a8462...``), started at 15:06 beside the
  one-call run's last steps: ``PASS drc 3 of 3 items passed, 7831 s``, 862 KLayout rules, no marker.

Both runs' processes were marked as the first that the kernel ends when memory runs out; none was ended. The
sign-off splits the extra deck into six parts, each one KLayout process of 2 to 5 GB; the part with the well,
active and device rules took 121 minutes in the base block and set the time of both runs.

The released configuration keeps the extra rules off, as the sign-off's release bar does at this size.
