Runs
====

One row per run that decided something. Slack figures are at the slow corner (1.08 V, 125 C) with 5% OCV and
the specification's uncertainty, ideal clocks before the clock tree. Area is standard-cell area without the 13
macros (1.951 mm2). Each row's record is named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 8 8 8 8 8 10 14

   * - Run
     - Engines
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - tracker alone
     - n/a
     - synthesis
     - +0.46
     - 0
     - not run
     - n/a
     - n/a
     - 0.145
     - ``tracker_synthesis.rst``
   * - trial, 128 engines
     - 128
     - placement
     - +0.49
     - 0
     - not run
     - not run
     - not run
     - 2.805 (scan)
     - ``trial_synthesis.rst``
   * - trial, 64 engines
     - 64
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.657
     - ``trial_synthesis.rst``
   * - trial, 32 engines
     - 32
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.293
     - ``trial_synthesis.rst``
   * - placed base, 64 engines
     - 64
     - placement
     - +0.44
     - 0
     - not run
     - not run
     - not run
     - 2.035 (scan)
     - ``placement_64.rst``
   * - bench and mutants on the RTL
     - 64
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``bench_mutants.rst``
   * - first routing
     - 64
     - GDS
     - +0.652
     - 0
     - -0.339
     - 0 after removing core Metal5 straps
     - 0
     - not recorded
     - ``routing_first.rst``
