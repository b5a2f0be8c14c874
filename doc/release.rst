Hearthstone-SNE release 1.1
===========================

Release 1.1 is the layout of run release9 in the run records: ``make signoff FLOW_CORES=8`` on a clean
checkout of commit c8f276d. The sign-off of record is ``signoff run signoff/hearthstone.toml --release``
on the same build:

.. code-block:: text

   SIGNOFF FAIL hearthstone (not signed off): 28 passed; failed: goals

It is **not signed off**: the release bars allow nothing open, and the die-area goal is open. Every other
check of the sign-off command passes, in all four modes at the slow, typical and fast corners. Among the
project's own checks only utilization (and with it the die aspect) fails, for the same reason as the die
area. The hand-off views (``make handoff``) come from the same final database, and ``MANIFEST.txt``
lists each file with its size, checksum, commit and run.

Release 1.1 replaces release 1.0 (run release5). The RTL, the floorplan and the constraints (as of
cfc2c7f) are those of release 1.0. The SRAM tap setting after the clock tree counts only the launching
registers on each macro's own clock, and the ECO stage's touch-up rounds changed, so the layout differs
from the clock tree on.

What the release holds
----------------------

- The full design: 56 pads, ten SRAM macros and 28,586 placed standard cells (493,473 um2) on a
  2,562.24 x 2,018.52 um die with seal ring and fill.
- Sign-off in all four modes at the slow, typical and fast corners, with its own extraction.
- Simulations of the final netlist: scan shift through all eight chains with the staggered clocks and one
  capture, BIST on all ten macros with the inverted check, and the four-state reset.
- Static IR drop for the dense burst and for scan shift, with the shift activity from the netlist
  simulation.
- The integration notes (Hearthstone-SNE integration notes), the test procedures (Hearthstone-SNE test
  procedures) and the interface (Hearthstone-SNE interface).

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.0
   * - setup, slow corner with OCV, all four modes
     - +0.309 ns
     - +0.329 ns
   * - hold, all modes and corners
     - met, +0.065 ns worst
     - capture -0.23 / -0.31 / -0.39 ns (slow / typical / fast) on 2 to 5 scan-enable pins
   * - clock-pin slew, port skew
     - met (133 ps at typical, 0.93 ns)
     - met (113 ps at typical, 0.89 ns)
   * - slew / capacitance pins over
     - none at any corner
     - slow 14 / 1, typical 1 / 1, fast 1 / 1
   * - SRAM clock taps outside the window
     - none (0.940 to 1.081 ns at slow, 0.417 to 0.497 ns at fast)
     - 3 pins at slow, 12 at fast
   * - DRC, LVS, antennas, routing
     - clean
     - clean
   * - bench, gate-level bench, coverage, mutants
     - 18 of 18, 24 of 24, 100% lines and 99.4% branches, 26 of 30 and 17 of 20
     - the same
   * - throughput
     - 3.987 synapses a cycle
     - the same
   * - netlist simulations
     - scan shift and capture, BIST and inverted BIST, four-state reset: pass
     - pass
   * - static IR drop at 1.25 x power (VDD / VSS)
     - dense burst 0.55% / 0.53% (66.3 mW), shift 0.17% / 0.19% (23.5 mW); sign-off 0.27%
     - dense burst 0.55% / 0.52%, shift 0.17% / 0.18%; sign-off 0.26%
   * - hold buffers
     - 2.36% of the cell area
     - 2.51%
   * - utilization, die, aspect
     - 40.1%, 5,171,933 um2, 1.269
     - 40.3%, 5,171,933 um2, 1.269

Known limits
------------

- The die is 11% over the area goal, with 40.1% utilization and an aspect of 1.269, because the compact
  outlines did not route (run records, Compact outline trials).
- The weight RAMs' clock taps have a slow window of about 0.05 to 0.1 ns, less than one delay cell. The
  touch-up rounds reach it by resizing chain cells, and the tightest pin of this release is 0.017 ns above
  the fast limit (weight RAM 3's A_BIST_CLK at 0.417 ns).
- Figures on SRAM timing use the kit's Liberty views at each corner; none rests on an abstract or a
  typical-only model.
