Tap tracker synthesized alone
=============================

The tap tracker merges each cycle's four new powers into the eight strongest taps of the pass in one cycle, and
the plan names it the hardest path of the block, so it was written first and synthesized alone at the slow
corner before the other units.

The four new entries do not depend on the tracker's state, so they are ranked among themselves in a register
stage ahead of the merge. The merge then holds only the 32 comparisons of new against held entries (41-bit keys
of power and inverted delay), the rank sums and one-hot selection. The run used a wrapper that registers the
tracker's inputs and outputs, with zero port delay, at 7.8125 ns.

.. list-table::
   :header-rows: 1

   * - Build period
     - Cells
     - Registers
     - Area (um2)
     - Slack at 7.8125 ns
   * - 7.8125 ns
     - 11,103 (with wrapper)
     - 1,538 (385 in the wrapper)
     - 164,246
     - +0.46 ns before wire repair
   * - 7.0125 ns
     - 11,310 (with wrapper)
     - 1,538
     - 165,477
     - +1.07 ns before wire repair, +0.80 ns by the layout estimate

The tracker itself is about 9,600 cells and 1,153 registers, and its selection multiplexers are most of it. The
margin held in the block: at placement the worst tracker path is not among the failing or near-failing paths
(see the placement record). Not run: a timing report of the tracker after routing.
