Hearthstone-SNE releases
========================

Release 1.5
-----------

Release 1.5 is release 1.4 with two changes to the RTL, laid out again and released the same way, as a
base with 47 groups of spare cells and the class-change interrupt made of those spares by metal only.

- Unit clock gates (specification, Power). Each unit's clock closes while the unit has no work. Sign-off's
  power on its whole dense run fell from 30.66 mW to 10.65 mW, against the goal of at most 18.4 mW.
- A reset that keeps the SRAM contents through ``rst_n`` (specification, Resets). The ``clk`` and
  ``evt_clk`` domains enter reset at a clock edge, the third after ``rst_n`` falls, and one flop drops
  every SRAM enable at that same edge. In releases 1.2 to 1.4 the ``clk`` domain's reset asserted at
  once, between clock edges, so a reset during an SRAM access could leave a partly cleared address at a
  macro with its enable still high, and a word that no access targeted could be overwritten. ``irq`` and
  the SPI acknowledges still take a copy of the reset that asserts at once.

Function, registers, interface timing, test procedures, floorplan and outline are release 1.4's. Two
clock rules are new for functional mode: ``evt_clk`` must run while ``rst_n`` is low, and a ``clk`` that
is stopped when ``rst_n`` falls must stay stopped until ``rst_n`` rises (specification, Resets). Neither
applies while ``test_mode`` is 1.

Its run of record is release18 in the run records: ``make signoff FLOW_CORES=6`` on a clean checkout of
commit de29b07 with an empty build folder. The run stopped during the change's own checks, which then ran
with the change's hand-off views on the same build from commit 38bb86e (documents and pending list only).
``--record`` on the build wrote runs/signoff.csv, and the sign-off of record of each level, run after it,
gave:

.. code-block:: text

   SIGNOFF OPEN hearthstone (not signed off): 28 passed; open: goals
   SIGNOFF OPEN hearthstone_eco (not signed off): 29 passed; open: goals

Neither level is **signed off**, for the reason of every release since 1.2: the die-area goal is open,
with the 52% utilization and the die aspect.

What the change by metal only did
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - target (specification, The change by metal only)
     - release 1.5
     - release 1.4
   * - cells added, removed, moved, resized
     - 0 each
     - 0 each
     - 0 each
   * - nets rerouted
     - at most 250 in sign-off's count
     - 122 (104 by the stage)
     - 107
   * - spares used
     - from the base's free spares
     - 45, one of them a diode, three base signals through a spare buffer
     - 39
   * - longest new wire
     - reported
     - 367.2 um, slew 0.588 ns, delay 0.029 ns at the slow corner
     - 270.5 um
   * - equivalence with the patched RTL's synthesis
     - proved
     - 6 of 6 items
     - 6 of 6
   * - frozen against the base
     - no change
     - 11 of 11 items
     - 11 of 11
   * - GDS against the base, layer by layer
     - front-end layers and their fill identical
     - 13 metal layers changed, 0 front-end layers
     - the same
   * - scan chains
     - within one flop
     - 446, 446 and 445 x 6
     - 445, 445 and 444 x 6

Figures of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - base (``hearthstone``)
     - with the change (``hearthstone_eco``)
     - release 1.4 base
   * - setup, slow corner with OCV
     - +0.248 ns in func and bist, +0.410 ns in shift and capture
     - +0.228 ns in func and bist, +0.410 ns in shift and capture
     - +0.263 ns
   * - setup, worst at any corner
     - +0.051 ns (shift and capture, fast)
     - +0.051 ns
     - +0.263 ns (slow)
   * - hold, all modes and corners
     - +0.054 ns worst (shift and capture, fast)
     - +0.051 ns
     - +0.051 ns
   * - clock-pin slew at typical, port skew
     - 93 ps, 1.08 ns against 150 ps and 1.2 ns
     - 93 ps, 1.08 ns
     - 70 ps, 0.78 ns
   * - SRAM clock taps (slow 0.85 to 1.1 ns, fast at least 0.4 ns)
     - all 30 inside: 0.942 to 1.071 ns slow, 0.420 to 0.461 ns fast
     - 0.944 to 1.073 ns, 0.421 to 0.462 ns
     - 0.976 to 1.070 ns, 0.419 to 0.468 ns
   * - reset clear at the SRAM pins (hold over the clear arcs, 1,446 paths)
     - +2.104 ns worst at slow, +0.926 ns at fast
     - the same
     - not met (reset asserted at once)
   * - power, sign-off's whole dense run (goal at most 18.4 mW)
     - 10.65 mW
     - 10.65 mW
     - 30.66 mW
   * - own power, dense burst and standby (at most 90% and 40% of release 1.4's)
     - 69.08 mW and 11.76 mW
     - 69.08 mW and 11.76 mW
     - 80.41 mW and 31.88 mW
   * - hold buffers
     - 2.78% of cell area (limit 8%)
     - the base's
     - 3.55%
   * - slew / capacitance / fanout pins over
     - none at any corner
     - none at any corner
     - none
   * - DRC, LVS, antennas, routing
     - clean in sign-off; the strict antenna deck (``make check-antenna-strict``) reads 251 on one net
       (Known limits)
     - clean in sign-off; the strict antenna deck reads 251 on the same net
     - clean in sign-off; the strict deck was not run
   * - bench, gate-level bench, coverage, mutants
     - 18 of 18, 24 of 24, 100% lines and 99.2% branches, 26 of 30 and 17 of 20
     - 18 of 18 (patched bench), 24 of 24, 100% and 99.2%, 27 of 30 and 20 of 20
     - 18 of 18, 24 of 24, 100% and 99.4%, 27 of 30 and 17 of 20
   * - netlist simulations
     - scan shift with 32 capture patterns, BIST and inverted BIST, four-state (462 flops): pass
     - scan, BIST, four-state (465 flops): pass
     - pass
   * - static IR drop (project's check at 1.25 x power; sign-off)
     - burst 0.48% / 0.59%, shift 0.17% / 0.20% (VDD / VSS); 0.20%
     - 0.20% in sign-off
     - burst 0.56% / 0.58%, shift 0.18% / 0.19%; 0.26%
   * - cells, area
     - 34,013 placed, 534,199 um2 (47 spare groups)
     - the same cells
     - 31,072, 524,320 um2
   * - utilization, die, aspect
     - 47.1%, 5,011,097 um2, 1.230
     - the same
     - 46.2%, 5,011,097 um2, 1.230

Known limits of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The die-area goal, and with it the 52% utilization and the die aspect, as in release 1.2.
- The reset crossings (``rst_n`` into both reset synchronizers, and the ``evt_clk`` synchronizer into the
  ``clk`` synchronizer's clear) are listed in the sign-off configuration with their reasons and are not
  verified by sign-off. The own check ``make check-reset-clear`` times the reset order and the clear paths
  at the SRAM pins.
- The two functional clock rules of the specification's Resets section are the integrator's to keep.
  With ``clk`` stopped across a reset, a ``clk`` that restarts while ``rst_n`` is low breaks the rule.
- Some SRAM capture registers stand away from their pins, and the ECO stage routes every signal wire
  again, as in release 1.4. In release18 the reroute took setup from +0.068 ns to -2.116 ns, and four
  touch-up rounds brought it to +0.248 ns.
- Mutants that survive the locked bench: 13, 17, 25, 27, 98, 111 and 112 of the base's draw, and 4, 25
  and 30 of the change's (run records, Release 1.5 run).
- The latest ``scan_en`` arrival at the slow corner, 10.61 ns, is later than the 10 ns capture pause. The
  test procedures (Release 1.5) bound the margin at the capture edge from the divider lag. Nothing times
  it.
- The change uses 45 of the 1,128 spare cells. The next change by metal only finds the others in the
  spare-group table of the integration notes.
- The GDS breaks the kit's antenna rule on one net at both levels. The queue RAM's ``B_BIST_ADDR[6]``,
  driven by a touch-up buffer at the pin (net ``u_core/u_queue_ram/eco_macro_net_2512892``), reaches a
  cumulative ratio of 251 on Metal3 against 200 when the macro's own wire is counted and a diode counts
  only from the metal that joins it (the deck of ``make check-antenna-strict``, on a clean build of
  d95357b). Sign-off's antenna item passes it, since it reads the SRAM through its LEF only. The flow
  places a diode at every SRAM pin from commit 53ddd2a on, in a layout that is not yet released.

Release 1.4
-----------

Release 1.4 is released the way a block with spare cells often is, in two parts. The base layers are a
new layout of release 1.2's design with 47 groups of spare cells placed by the flow (specification, Spare
cells and the late change by metal only). The metal layers carry release 1.3's class-change interrupt,
made of those spares by metal only: no cell is added, removed, moved or resized, and every front-end layer
is the base's. Function, interface, constraints and test procedures are release 1.3's. ``rtl/``, ``tb/``
and the patches in ``eco/`` are as released. What changed in the flow is the spare cells, the clock tree,
which is now built by region so that no tree wire reaches its load only round a macro (specification,
Clock tree), and the weight tower's pair gap, which leaves rows in front of the queue RAM's pins
(specification, Floorplan).

Its run of record is release15 in the run records: ``make signoff FLOW_CORES=8`` on a clean checkout of
commit c98e495 with an empty build folder, which built the base to its sealed GDS, signed it off with the
project's checks and hand-off views, and then made the change and signed off its level, in 2 hours 30
minutes. In the run both levels failed record alone, on release 1.2's and release 1.3's figures in
runs/signoff.csv, as the procedure expects. ``--record`` on the run's build wrote the new figures, and the
sign-off of record of each level, run after it on the same build, gave:

.. code-block:: text

   SIGNOFF OPEN hearthstone (not signed off): 28 passed; open: goals
   SIGNOFF OPEN hearthstone_eco (not signed off): 29 passed; open: goals

Neither level is **signed off**, for the reason of every release since 1.2: the die-area goal is open,
and the change keeps the base's outline. Releases 1.2 and 1.3 are rebuilt from commit 74124bb, and release
1.4 from commit c98e495.

What the change by metal only did
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - target (specification, The change by metal only)
     - release 1.4
   * - cells added, removed, moved, resized
     - 0 each
     - 0 each
   * - nets rerouted
     - at most 250 in sign-off's count
     - 107 (97 by the stage)
   * - spares used
     - from the base's free spares
     - 39 of 1,128 in 8 groups, one spare buffer as a tap, no spare diode
   * - longest new wire
     - reported
     - 270.5 um, slew 0.173 ns, delay 0.005 ns at the slow corner
   * - equivalence with the patched RTL's synthesis
     - proved
     - 6 of 6 items
   * - frozen against the base (ports, pins, pin order, outline, placement, base layers, clock tree, grid)
     - no change
     - 11 of 11 items
   * - GDS against the base, layer by layer
     - front-end layers and their fill identical
     - 13 metal layers and their fill changed, 0 front-end layers
   * - scan chains
     - within one flop, no tail changes group
     - 445, 445 and 444 x 6, every tail in its group

Figures of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - base (``hearthstone``)
     - with the change (``hearthstone_eco``)
     - release 1.2
   * - setup, slow corner with OCV, all four modes
     - +0.263 ns
     - +0.262 ns
     - +0.350 ns
   * - hold, all modes and corners
     - met, +0.051 ns worst (shift and capture, fast)
     - met, +0.053 ns worst
     - met, +0.052 ns worst
   * - clock-pin slew at typical, port skew
     - 70 ps, 0.78 ns (capture, shift_clk3) against 150 ps and 1.2 ns
     - 70 ps, 0.78 ns
     - 132 ps, 0.82 ns
   * - SRAM clock taps (slow 0.85 to 1.1 ns, fast at least 0.4 ns)
     - all 30 inside: 0.976 to 1.070 ns slow, 0.419 to 0.468 ns fast
     - the base's
     - all 30 inside
   * - hold buffers
     - 3.55% of cell area (limit 8%)
     - the base's
     - 2.18%
   * - slew / capacitance / fanout pins over
     - none at any corner
     - none at any corner
     - none
   * - DRC, LVS, antennas, routing
     - clean
     - clean
     - clean
   * - bench, gate-level bench, coverage, mutants
     - 18 of 18, 24 of 24, 100% lines and 99.4% branches, 27 of 30 and 17 of 20
     - 18 of 18 (patched bench), 24 of 24, 100% lines and 99.4% branches, 28 of 30 and 20 of 20
     - 18 of 18, 24 of 24, 100% and 99.4%, 26 of 30 and 17 of 20
   * - netlist simulations
     - scan shift and capture (959 shift cycles), BIST and inverted BIST, four-state (460 flops): pass
     - scan (960 shift cycles), BIST, four-state (463 flops): pass
     - pass
   * - static IR drop (project's check at 1.25 x power; sign-off)
     - burst 0.56% / 0.58%, shift 0.18% / 0.19% (VDD / VSS); 0.26%
     - 0.26% in sign-off
     - burst 0.64% / 0.58%, shift 0.20% / 0.19%; 0.26%
   * - cells, area
     - 31,072 placed, 524,320 um2 (47 spare groups)
     - the same cells
     - 28,747, 492,840 um2
   * - utilization, die, aspect
     - 46.2%, 5,011,097 um2, 1.230
     - the same
     - 43.4%, 5,011,097 um2, 1.230

Known limits of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``rst_n`` asserts the ``clk`` domain's reset at once, between clock edges. A reset during an SRAM
  access can leave a partly cleared address at a macro whose enable is still high, and so overwrite a word
  that no access targeted. Releases 1.2 and 1.3 share this. Release 1.5 mends it.
- The die-area goal, and with it the 52% utilization and the die aspect, as in release 1.2.
- Some SRAM capture registers stand away from their pins: the queue RAM's read registers up to 280 um east
  of them, and some port B read registers of bank RAMs 0 and 3 on the far side of their macro. Every SRAM
  output is within its 0.06 pF limit in sign-off's electrical item, but the flow does not place those
  registers at their pins.
- The ECO stage routes every signal wire again, and the new global route takes longer ways than the first
  one on about a hundred nets (run records, Release 1.4 run). Two touch-up rounds took the loss back in
  release15; the flow repairs such nets only after the reroute has made them.
- The change uses 39 of the 1,128 spare cells, eight groups in the strip and the north-east band.
- Release 1.3's limits that concern the function and the bench stand (below); the bench of release 1.4
  adds the same-cycle clear of bit 3.

Release 1.3
-----------

Release 1.3 is release 1.2 with one more interrupt source, ``class_change`` (bit 4 of ``IRQ_STATUS`` and
``IRQ_ENABLE``), so that a host in always-on use can wake only when the gesture changes (Hearthstone-SNE
interface, Interrupt). Nothing else changes. It is an ECO on release 1.2's final database: release 1.2's RTL,
bench and scripts stay as they are, the RTL and bench changes are patches in ``eco/``, and
``flow/class_change.tcl`` of commit 74124bb adds the new cells to the routed layout (specification, Late
change). Its sign-off
level is ``hearthstone_eco``, with the same limits as ``hearthstone``, a frozen comparison against release
1.2's final database and equivalence against the patched RTL's synthesis.

Its run of record is release14 in the run records: ``make signoff FLOW_CORES=8`` on a clean checkout of
commit 74124bb with an empty build folder, which built release 1.2 and then the change in one piece. Its
sign-off of the level:

.. code-block:: text

   SIGNOFF OPEN hearthstone_eco (not signed off): 29 passed; open: goals

It is **not signed off**, for the same reason as release 1.2: the die-area goal is open, and an ECO keeps
release 1.2's outline, so the level lists the goal in its own pending row. The change's final DEF and
netlist are byte-identical to those of run eco13 (``make class-change`` on a copy of release13's build,
commit 7bdbd0c), on which the release was first judged, and every figure but the mutants is eco13's. The
final bench patch of 74124bb catches 28 of the level's 30 mutants, where eco13's sign-off of record (bench
of f040c98) caught 27.

Releases 1.2 and 1.3 are rebuilt by ``make signoff FLOW_CORES=8`` on a clean checkout of 74124bb. Later
commits build release 1.4.

What the change added
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - target (specification, Late change)
     - release 1.3
   * - cells added
     - at most 60
     - 30: three scan flops, 25 gates, two buffers beside released drivers
   * - released cells removed
     - 0
     - 0
   * - released cells moved
     - 0
     - 0
   * - released cells resized
     - not set
     - 0
   * - nets rerouted
     - at most 200 in sign-off's count
     - 131 (the flow took the wires off 64, the router rerouted neighbours)
   * - outline, ports, pins, pin order, clock tree
     - as release 1.2, the three flops added as clock sinks
     - as release 1.2 (frozen 7 of 7)
   * - equivalence with the patched RTL's synthesis
     - proved
     - 6 of 6 items
   * - scan chains
     - within one flop, no tail changes group
     - 445, 445 and 444 x 6; every tail as in release 1.2

Figures of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - release 1.2
   * - setup, slow corner with OCV, all four modes
     - +0.348 ns
     - +0.350 ns
   * - hold, all modes and corners
     - met, +0.050 ns worst (capture and shift, fast)
     - met, +0.052 ns worst
   * - clock-pin slew, port skew
     - met (134 ps, 0.82 ns against 1.2 ns)
     - met (132 ps, 0.82 ns)
   * - slew / capacitance pins over
     - none at any corner
     - none at any corner
   * - DRC, LVS, antennas, routing
     - clean
     - clean
   * - bench, gate-level bench, coverage, mutants
     - 18 of 18 (patched bench), 24 of 24, 100% lines and 99.4% branches, 28 of 30 and 20 of 20 (drawn on the changed modules)
     - 18 of 18, 24 of 24, 100% lines and 99.4% branches, 26 of 30 and 17 of 20
   * - netlist simulations
     - scan shift and capture (960 shift cycles), BIST and inverted BIST, four-state on the ECO netlist and on the patched RTL: pass
     - scan shift and capture, BIST and inverted BIST, four-state reset: pass
   * - static IR drop, sign-off
     - 0.26% (31.0 mW)
     - 0.26% (31.0 mW)
   * - cells, area
     - 28,784 placed, 493,364 um2
     - 28,747 placed, 492,840 um2
   * - utilization, die, aspect
     - 43.5%, 5,011,097 um2, 1.230
     - 43.4%, 5,011,097 um2, 1.230

Known limits of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Those of release 1.2 below, the die-area goal first.
- The new flop of chain 7 sits 288 um of scan wire from its neighbours in the chain and the enable bit of
  chain 0 361 um, since no flop of those chains stands near the register file or the readout. Shift
  timing holds (hold +0.050 ns at fast), but the wires stay in the layout.
- The change flag is loaded at the sweep's end from the readout's best index, and an engine reset does not
  clear it; the first step after the reset is covered by ``CLASS.valid`` (specification, Late change).
- The level's mutants are drawn on the changed modules. Two survive in their released logic, and the pins
  cannot show either at RTL: ``command_wdata_q`` of ``hs_regs`` never reset (every use follows a request
  that reloads it) and ``stopped`` stuck at 1 in the weight RAM's host select (the fetch takes a host
  select only while its registered copy of the same four terms is 1, so the fault is equivalent). A
  design and a faulty copy run side by side over every bench run showed no pin difference for either. On
  another draw (seed 2) the rate is 26 of 30, with four survivors of the same kind (run records, Thirteenth
  release run).
- The patched bench of release 1.3 places a clear in the same cycle as a set for bits 0, 1, 2 and 4, not
  for bit 3 (``spi_error``). The bench on main adds bit 3, for the one error cause that can meet the
  clearing write's cycle (run records, Thirteenth release run); release 1.3's run did not include it. Its check of
  ``CLASS.valid`` with a first class of 15 cannot expose a missing valid term on this RTL, since an engine
  reset clears the readout's class to 0; it catches a design that keeps the old class across the reset.
- The bench's 18 runs take about 42 s together on a loaded machine, over the 40 s that sign-off advises
  for gate-level and mutant runs.

Release 1.2
-----------

Release 1.2 is the layout of run release13 in the run records: ``make signoff FLOW_CORES=8`` on a clean
checkout of commit 3e098ba, the compact plan. The sign-off of record is
``signoff run signoff/hearthstone.toml --record`` on the same build, which wrote runs/signoff.csv:

.. code-block:: text

   SIGNOFF OPEN hearthstone (not signed off): 27 passed; open: goals

Run release14 (commit 74124bb, the run of record of release 1.3) rebuilt release 1.2 with a byte-identical
final DEF and netlist, every GDS layer equal and the same sign-off figures, and gave ``SIGNOFF OPEN
hearthstone (not signed off): 28 passed; open: goals`` with record passing against that csv.
``--release`` on release13's build gave ``SIGNOFF FAIL hearthstone (not signed off): 28 passed; failed: goals``
once ``--record`` had written the figures (run before it, it failed record too, on release 1.1's figures).
It is **not signed off**: the release bars allow nothing open, and the die-area goal is open. Every other
check of the sign-off command passes, in all four modes at the slow, typical and fast corners. Among the
project's own checks only utilization and the die aspect fail, for the same reason as the die area. The
hand-off views (``make handoff``) come from the same final database, and ``MANIFEST.txt`` lists each file
with its size, checksum, commit and run.

The die-area goal, the 52% utilization and the aspect are a target missed by three different attempts:
the towers at the goal's outline (22 route trials, in which every spacing overflowed the cut through the
macro rows), the compact plan (this release, the best routed figure), and a count of five other
arrangements at the goal, none of which passes. No further outline work is planned for this macro set and
metal stack (run records, Routing budget, Compact outline trials and Arrangement count at the goal).

Release 1.2 replaces release 1.1 (run release9). Function, interface, constraints and test procedures are
unchanged. What changed is the floorplan and the clocking of the macros:

- The compact plan: 60 um side margins, a 200 um strip between the towers with rows to 4 um of the
  macros' sides, 40 um under the keep-out and a pad ring closed to signal wires, for a die of
  5,011,097 um2 (3.1% under release 1.1).
- Each macro clock branch follows a planned path through the open core with a repeater every 250 um at
  most, and global routing and the ECO stage report and re-drive any macro clock net routed over 1.5
  times its Manhattan length.
- The 32 host staging registers and their clock gate stand together on the row nearest their loads in
  weight channel C1, on a clock branch of their own.
- The ECO stage's touch-up status judges slew, capacitance and fanout with the test controls freed.

The chains were stitched again on the new placement, with the same lengths (444 x 7 and 443). Chain 4 now
ends on a group 2 flop, so the tester samples ``scan_out[4]`` at 20 ns into the shift cycle, where it
sampled at 10 ns on release 1.1 (Hearthstone-SNE interface, Scan). Every other tail group is unchanged.

What release 1.2 holds
~~~~~~~~~~~~~~~~~~~~~~

- The full design: 56 pads, ten SRAM macros and 28,747 placed standard cells (492,840 um2) on a
  2,482.56 x 2,018.52 um die with seal ring and fill.
- Sign-off in all four modes at the slow, typical and fast corners, with its own extraction.
- Simulations of the final netlist: scan shift through all eight chains with the staggered clocks and one
  capture, BIST on all ten macros with the inverted check, and the four-state reset.
- Static IR drop for the dense burst and for scan shift, with the shift activity from the netlist
  simulation.
- The integration notes (Hearthstone-SNE integration notes), the test procedures (Hearthstone-SNE test
  procedures) and the interface (Hearthstone-SNE interface).

Figures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - release 1.1
   * - setup, slow corner with OCV, all four modes
     - +0.350 ns
     - +0.309 ns
   * - hold, all modes and corners
     - met, +0.052 ns worst (capture and shift, fast)
     - met, +0.065 ns worst
   * - clock-pin slew, port skew
     - met (132 ps, 0.82 ns against 1.2 ns)
     - met (133 ps at typical, 0.93 ns)
   * - slew / capacitance pins over
     - none at any corner
     - none at any corner
   * - SRAM clock taps outside the window
     - none (0.956 to 1.081 ns at slow, 0.426 to 0.492 ns at fast)
     - none (0.940 to 1.081 ns at slow, 0.417 to 0.497 ns at fast)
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
     - dense burst 0.64% / 0.58% (66.6 mW), shift 0.20% / 0.19% (23.3 mW); sign-off 0.26%
     - dense burst 0.55% / 0.53% (66.3 mW), shift 0.17% / 0.19% (23.5 mW); sign-off 0.27%
   * - hold buffers
     - 2.18% of the cell area
     - 2.36%
   * - utilization, die, aspect
     - 43.4%, 5,011,097 um2, 1.230
     - 40.1%, 5,171,933 um2, 1.269

Known limits of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The die is 7.8% over the area goal, with 43.4% utilization and an aspect of 1.230. The cut through the
  macro rows limits the core width: at the goal's width 141 um are open there, 520 Metal2 and Metal4
  tracks (364 at 70% use), against 501 nets with every cell at its unit's home, and at the released cell
  area the goal's rows would be 0.67 to 0.80 full after halos in any arrangement counted.
- The weight RAMs' clock taps have a slow window of about 0.05 to 0.1 ns, less than one delay cell. The
  touch-up rounds reach it by resizing chain cells.
- The router can still take a planned macro clock hop round a congested corridor (706 um for 446 um at
  global routing in this run). The ECO stage re-drives such a net along its own global route, which adds
  latency that the tap chains must give back.
- Figures on SRAM timing use the kit's Liberty views at each corner; none rests on an abstract or a
  typical-only model.

Release 1.1
-----------

Release 1.1 is the layout of run release9: ``make signoff FLOW_CORES=8`` on a clean checkout of commit
c8f276d. Its sign-off of record, ``signoff run signoff/hearthstone.toml --release`` on the same build, gave
``SIGNOFF FAIL hearthstone (not signed off): 28 passed; failed: goals``. It replaced release 1.0 with the
same RTL, floorplan and constraints. The SRAM tap setting after the clock tree counted only the launching
registers on each macro's own clock, and the ECO stage's touch-up rounds had changed, so the layout differed
from the clock tree on.

It held the full design (56 pads, ten SRAM macros, 28,586 placed cells of 493,473 um2) on a 2,562.24 x
2,018.52 um die with seal ring and fill, sign-off in all four modes at three corners, the netlist
simulations (scan, BIST, four-state), static IR drop for both workloads, and the integration notes, test
procedures and interface of that commit. Setup was +0.309 ns and hold +0.065 ns at worst, with no slew,
capacitance or SRAM tap miss, and IR drop was 0.55% / 0.53% (burst) and 0.17% / 0.19% (shift).

Known limits of release 1.1, as they stood:

- The die was 11% over the area goal, with 40.1% utilization and an aspect of 1.269, because the compact
  outlines had not routed (run records, Compact outline trials).
- The weight RAMs' clock taps had a slow window of about 0.05 to 0.1 ns. The tightest pin was 0.017 ns
  above the fast limit (weight RAM 3's ``A_BIST_CLK`` at 0.417 ns).

Release 1.0
-----------

Release 1.0 is the layout of run release5: ``make signoff FLOW_CORES=8`` on a clean checkout of commit
5089f95, judged with the constraints of commit cfc2c7f, which removed a 5 ns minimum delay on the
capture-mode test inputs that sign-off rejects. Its sign-off of record, ``--release`` on the same build,
gave ``SIGNOFF FAIL hearthstone (not signed off): 26 passed; failed: slack, electrical, goals``.

It held the full design (28,786 placed cells of 495,397 um2) on the same 2,562.24 x 2,018.52 um die, with
the same checks, simulations and documents as release 1.1. Setup was +0.329 ns, IR drop 0.55% / 0.52%
(burst) and 0.17% / 0.18% (shift), and the bench, gate-level bench, coverage, mutants, DRC and LVS figures
were those that release 1.1 repeated.

Known limits of release 1.0, as they stood:

- Capture-mode hold missed by up to 0.39 ns (fast) on up to five scan-enable pins of bank RAM 2's
  read-data clock gates, so a capture pattern could see a wrong value there. Shift and functional
  operation were not affected.
- Slew was over the limit on one net of antenna diodes and one fanout buffer at the slow corner, and on
  the queue RAM's BIST clock pin at every corner.
- Fifteen SRAM clock tap pins (3 at slow, 12 at fast) fell outside the specification's window.
- The die was 11% over the area goal, with 40.3% utilization and an aspect of 1.269.
