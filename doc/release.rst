Hearthstone-SNE release 1.0
===========================

Release 1.0 is the layout of run release5 in the run records: ``make signoff FLOW_CORES=8`` on a clean
checkout of commit 5089f95. Its constraints are those of commit cfc2c7f, which removed a 5 ns minimum delay
on the capture-mode test inputs that sign-off rejects. The flow reads that file only in its test-mode hold
repair, so a build from cfc2c7f would differ from release5 in the delay cells on scan_en. The sign-off of
record is ``signoff run signoff/hearthstone.toml --release`` with those constraints on the same build:

.. code-block:: text

   SIGNOFF FAIL hearthstone (not signed off): 26 passed; failed: slack, electrical, goals

It is **not signed off**: the release bars fail on the open items below. With 5089f95's own constraints
the same build also fails ``sdc`` (the rejected delay), ``clocks`` and ``record`` (stale pending rows and
figures). The hand-off views (``make handoff``) come from the same final database with the same
constraints, and ``MANIFEST.txt`` lists each file with its size, checksum, commit and run.

What the release holds
----------------------

- The full design: 56 pads, ten SRAM macros and 28,786 placed standard cells (495,397 um2) on a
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
     - release 1.0
   * - setup, slow corner with OCV, all four modes
     - +0.329 ns
   * - hold, all modes and corners
     - met in func, bist and shift; capture -0.23 / -0.31 / -0.39 ns (slow / typical / fast) on 2 to 5
       scan-enable pins of bank RAM 2's capture clock gates
   * - clock-pin slew, port skew
     - met (113 ps at typical, 0.89 ns)
   * - slew / capacitance pins over
     - slow 14 / 1, typical 1 / 1, fast 1 / 1
   * - DRC, LVS, antennas, routing
     - clean
   * - bench, gate-level bench, coverage, mutants
     - 18 of 18, 24 of 24, 100% lines and 99.4% branches, 26 of 30 and 17 of 20
   * - throughput
     - 3.987 synapses a cycle
   * - netlist simulations
     - scan shift and capture, BIST and inverted BIST, four-state reset: pass
   * - static IR drop at 1.25 x power (VDD / VSS)
     - dense burst 0.55% / 0.52% (66.5 mW), shift 0.17% / 0.18% (23.6 mW); sign-off 0.26%
   * - hold buffers
     - 2.51% of the cell area
   * - utilization, die, aspect
     - 40.3%, 5,171,933 um2, 1.269
   * - SRAM clock taps outside the window
     - 3 pins at slow, 12 at fast

Known limits
------------

- Capture-mode hold on up to five scan-enable pins of bank RAM 2's read-data clock gates: a capture
  pattern may see a wrong value at those gates. Shift and functional operation are not affected.
- Slew over the limit on one net of antenna diodes and one fanout buffer at slow, and on the queue RAM's
  BIST clock pin at every corner: the delays on those pins rest on extrapolated tables.
- The die is 11% over the area goal, with 40.3% utilization and an aspect of 1.269, because the
  compact outlines did not route.
- SRAM clock taps of fifteen pins fall outside the specification's window, so their hold margins rest on
  the sign-off timing alone, which met them.
- Figures on SRAM timing use the kit's Liberty views at each corner; none rests on an abstract or a
  typical-only model.
