RTL freeze
==========

The RTL is frozen at commit ``aabe117``, the last commit that changes ``rtl/``. From here an RTL change needs a
reason from a report, a review finding or a failing test, and the commit that makes it names the line that asks
for it. Revision B stays a patch in ``eco/`` on a copy of the frozen RTL.

The last change before the freeze came from the first full sign-off. Its rtl check stopped with::

   ERROR rtl          0 of 1 items passed, 380 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The four capture read words, each behind its own clock gate, formed an unpacked array, which Yosys collects
into one memory with four write clocks and cannot map. Packed, they are plain registers. Synthesis gives the
same count, and the rtl check then passed (``--only rtl``: 7 of 7 items).

Base netlist at the freeze (synthesis at the slow corner, 64 lag engines):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells
     - 90,904 (19,742 flops)
   * - Standard-cell area
     - 1.657 mm2, 1.946 mm2 with scan flops
   * - Macros
     - 13, 1.951 mm2
   * - Core at 57%
     - 2,838.24 x 1,890.00 um (1.9513 + 1.946 / 0.57 = 5.365 mm2)
   * - Die
     - 2,847.84 x 1,897.56 um, 5.404 mm2
   * - Aspect ratio
     - 1.50

The derivation is in the Ketch-TSD specification, section Floorplan. The outline is the one the trial netlist
was placed in, because the frozen netlist has the same cells. Revision B's trial synthesis gave 100,014 cells,
62.5% in this outline.
