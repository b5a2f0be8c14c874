# Hearthstone-SNE

Hearthstone-SNE is a spiking recurrent network engine on IHP SG13G2. It takes a 60 GHz radar
transceiver's spike events over a 50 MHz source-synchronous bus, runs a recurrent network of 512
adaptive-threshold neurons (64 inputs, up to 8,192 synapses) at 120 MHz, and reports a gesture class at
the end of every timestep. A host loads the network and reads results over SPI. The chip is one flat
level, `hearthstone`: 56 pads, ten SRAM macros and about 34,000 placed standard cells (1,457 of them
spare cells), with full scan in eight staggered chains and memory BIST.

![layout](runs/layout.png)

Release 1.5 is the current release: release 1.4 with unit clock gates (specification, Power) and a reset
that keeps the SRAM contents through `rst_n` in mid-traffic (specification, Resets: the `clk` and
`evt_clk` domains enter reset at a clock edge, and every SRAM enable drops at that edge). It is released
the way release 1.4 is, in two parts: the base layers of a new layout with 47 groups of spare cells, and
the metal layers, which carry the class-change interrupt made of those spares by metal only, with no cell
added, removed, moved or resized. Its run of record is `release18`: `make signoff FLOW_CORES=6` on a clean
checkout of commit de29b07 with an empty build folder, which built the base, signed it off with the
project's checks and hand-off views, made the change and signed off its level. The run stopped while the
change's own checks ran; those checks and the change's hand-off views were then run on the same build from
commit 38bb86e, which differs from de29b07 only in documents and the pending list (the two setup rows of
release17 removed). After `--record` on that build, the sign-off of record of each level gave
`SIGNOFF OPEN hearthstone (not signed off): 28 passed; open: goals` and `SIGNOFF OPEN hearthstone_eco
(not signed off): 29 passed; open: goals`, with record passing against runs/signoff.csv. The picture shows
the change's layout with the spare groups marked (cyan outlines), filled red where the change uses their
cells.

Release 1.5's GDS breaks the kit's antenna rule on one net at both levels, which its sign-off does not
show. On the queue RAM's `B_BIST_ADDR[6]` (net `u_core/u_queue_ram/eco_macro_net_2512892`, from a
touch-up buffer to the pin) the cumulative ratio is 251 on Metal3 against 200, read on a clean build of
d95357b by the kit's antenna deck with a diode counted only from the metal that joins it. Sign-off's
antenna item reads an SRAM only through its LEF, which leaves out the macro's own wire behind each pin.
From commit 53ddd2a the flow gives every SRAM input and every gate that an SRAM output drives an antenna
diode of its own, from a6cd3cf the SRAM inputs' diodes are placed at the tap step in the rows nearest
their pins (specification, Ports), and `make check-antenna-strict`, part of `make checks` and so of
`make signoff` at both levels, runs that deck on each level's sealed GDS and fails above a ratio of 220.
No layout with the diodes has been signed off, so release 1.5 stays the current release. The newest
layout, run release25 (a clean checkout of 9f7345d; run records, Setup buffering in the touch-up rounds),
passes the strict check: no SRAM gate is over 200, and the worst gates are two standard cells at 203.7
and 200.4, under the 220 that may stand. Its base sign-off passed slack in every mode and corner (+0.237
ns in func and bist at slow, hold +0.060 ns) and LVS, but failed two items: antenna, on one event
receiver gate at the end of a 244 um Metal2 run (203.14 against 200), and electrical, one queue RAM
output at 66.95 fF against 64 and, in capture mode, one hold buffer's output at 322.1 fF against 300
(DRC passed; `SIGNOFF FAIL hearthstone (not signed off): 25 passed;
failed: antenna, electrical, record; open: goals`, record against release 1.5's figures). Its touch-up
rounds were stopped by hand after the second, the class change was not built on it, and it is not a run
of record.

Release 1.4 is the base layers of a new layout of release 1.2's design with 47 groups of spare cells, and
the metal layers with release 1.3's class-change interrupt made of those spares by metal only. Its run of
record is `release15`: `make signoff FLOW_CORES=8` on a clean checkout of commit c98e495 (2 hours 30
minutes). After `--record` on that run's build, the sign-off of record of each level gave `SIGNOFF OPEN
hearthstone (not signed off): 28 passed; open: goals` and `SIGNOFF OPEN hearthstone_eco (not signed off):
29 passed; open: goals`.

Release 1.3 is release 1.2 with one more interrupt source, `class_change`, made as an ECO on release 1.2's
final database. Its run of record is `release14`: `make signoff FLOW_CORES=8` on a clean checkout of commit
74124bb, which built release 1.2 and then the change in one piece (4 hours 16 minutes). The change adds 30 cells and
moves or removes none, and its own sign-off level, `hearthstone_eco`, proves it equivalent to the patched
RTL and holds the rest of the layout frozen: `SIGNOFF OPEN hearthstone_eco (not signed off): 29 passed; open:
goals`, with record passing against the sign-off record of that commit.

Release 1.2 is the layout of run `release13`: `make signoff FLOW_CORES=8` on a clean checkout of commit
3e098ba (2 hours 35 minutes), judged again on the same build by `signoff run signoff/hearthstone.toml
--record`, the sign-off of record: `SIGNOFF OPEN hearthstone (not signed off): 27 passed; open: goals`.
release14 rebuilt it with a byte-identical final DEF and netlist, the same GDS on every layer and the same
sign-off figures.

Releases 1.2 and 1.3 are rebuilt by `make signoff FLOW_CORES=8` on a clean checkout of 74124bb, release
1.4 on a clean checkout of c98e495, and release 1.5 on a clean checkout of de29b07, not of a later commit:
from 53ddd2a the flow places the SRAM pin diodes and builds a different layout. The figures of release 1.5
below come from run release18 at de29b07.

No release is **signed off**. For releases 1.2 to 1.5 the one reason is the die-area goal, and with it the
52% utilization and the die aspect, a target that three different attempts have missed (below), since each
change keeps its base's outline; every other item of the sign-off command passes at both levels of those
releases. The release notes (doc/release.rst) list what each release holds, what changed and the known
limits.

| target | specification | release 1.2 (release13) | release 1.3 (release14) | release 1.4 (release15): base `hearthstone`; with the change `hearthstone_eco` | release 1.5 (release18): base `hearthstone`; with the change `hearthstone_eco` |
|---|---|---|---|---|---|
| core clock, slow corner with OCV | 120 MHz (8.333 ns), WNS >= 0 | +0.350 ns, met in func, bist, shift and capture | +0.348 ns | +0.263 ns, met in all four modes; +0.262 ns | +0.248 ns in func and bist, +0.410 ns in shift and capture; +0.228 ns and +0.410 ns. Worst setup at any corner +0.051 ns (shift and capture, fast) at both levels |
| hold, all modes and corners | WNS >= 0 | met, +0.052 ns worst (shift and capture, fast) | met, +0.050 ns worst | met, +0.051 ns worst (shift and capture, fast); +0.053 ns | met, +0.054 ns worst (shift and capture, fast); +0.051 ns |
| throughput | >= 3.8 synapses a cycle | 3.987 (bench `test=workload`) | 3.987 | 3.987 | 3.987 |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 18 of 18 items; 100% lines, 99.4% branches; 26 of 30 and 17 of 20 | 18 of 18 items (patched bench); 100% lines, 99.4% branches; 28 of 30 and 20 of 20 (drawn on the changed modules) | 18 of 18 items; 100% lines, 99.4% branches; 27 of 30 and 17 of 20; the change: 18 of 18 (patched bench), 28 of 30 and 20 of 20 | 18 of 18 items; 100% lines, 99.2% branches; 26 of 30 and 17 of 20; the change: 18 of 18 (patched bench), 27 of 30 and 20 of 20 |
| gate-level bench | every run on both netlists | 24 of 24 items | 24 of 24 items | 24 of 24 items at both levels | 24 of 24 items at both levels |
| size | about 31,000 cells (ceiling 62,000) | 20,266 logic cells in the netlist, 28,747 placed (492,840 um2) | 20,334 logic cells, 28,784 placed (493,364 um2) | 20,266 logic cells, 31,072 placed with 47 spare groups (524,320 um2); the change adds none | 22,508 logic cells, 34,013 placed with 47 spare groups (534,199 um2); the change adds none |
| the change (specification, Late change) | at most 60 cells added, none removed or moved, at most 200 nets rerouted, equivalent to the patched RTL | n/a | 30 added, 0 removed, 0 moved, 131 rerouted; equiv 6 of 6, frozen 7 of 7 | by metal only (specification, The change by metal only): 0 added, removed, moved and resized, 107 rerouted (at most 250), 39 spares used; equiv 6 of 6, frozen 11 of 11 with base layers, GDS: 0 front-end layers changed | by metal only: 0 added, removed, moved and resized, 122 rerouted (at most 250), 45 spares used; equiv 6 of 6, frozen 11 of 11, GDS: 13 metal and 0 front-end layers changed |
| utilization | 52% of the free area | 43.4%, missed by three attempts (below) | 43.5% | 46.2%, missed by three attempts (below) | 47.1%, missed by three attempts (below) |
| die | at most 4,650,000 um2, near-square (aspect at most 1.15) | 5,011,097 um2, aspect 1.230, missed by three attempts (below) | the same (frozen) | 5,011,097 um2, aspect 1.230, missed by three attempts (below) | 5,011,097 um2, aspect 1.230, as release 1.4 |
| scan | 8 chains equal within one flop, shift with staggered clocks on the final netlist | 444 x 7 and 443; `SCAN PASS: 8 chains, 959 shift cycles, capture of 1236 flops with 16 clock gates held shut` | 445, 445 and 444 x 6; `SCAN PASS: 8 chains, 960 shift cycles, capture of 1236 flops with 16 clock gates held shut` | 444 x 7 and 443 (959 shift cycles, SCAN PASS); the change: 445, 445 and 444 x 6 (960, SCAN PASS) | 445 x 7 and 444; `SCAN PASS: 8 chains, 15231 shift cycles, 32 capture patterns of 3341 flops, 63 clock gates`; the change: 446, 446 and 445 x 6 (15264 shift cycles, SCAN PASS) |
| BIST | passes on all ten macros on the final netlist | `BIST PASS: all ten fail flags clear, and all ten set with invert` | the same | BIST PASS on both netlists | BIST PASS on both netlists |
| four-state reset | no control output unknown after reset | `FOUR-STATE PASS: 348 signal checks` (RTL); `FOUR-STATE PASS: 460 flops checked twice` on the netlist (release14's build, after the run) | `FOUR-STATE PASS: 463 flops checked twice` (ECO netlist), 348 signal checks on the patched RTL | `FOUR-STATE PASS: 460 flops checked twice` (base netlist), 463 (change netlist); 348 signal checks on each RTL | `FOUR-STATE PASS: 462 flops checked twice` (base netlist), 465 (change netlist), with `evt_clk` running while `rst_n` is low; 348 signal checks on each RTL |
| clocks | port skew and clock-pin slew within the specification's limits | met (clock-pin slew 132 ps, port skew 0.82 ns against 1.2 ns) | met (134 ps, 0.82 ns) | met (clock-pin slew 70 ps, port skew 0.78 ns against 1.2 ns) at both levels; no clock load reached only round a macro (`make check-clock-paths`) | met (clock-pin slew 93 ps, port skew 1.08 ns against 1.2 ns) at both levels; no clock load reached only round a macro |
| routing | no violation, signals on Metal2 to Metal5 | 0 violations (sign-off); signal routing on Metal2 to Metal5 (`make check-signal-layers`) | 0 violations; Metal2 to Metal5 | 0 violations; Metal2 to Metal5 | 0 violations; Metal2 to Metal5 |
| slew and capacitance | Liberty and SDC limits | no pin over at any corner | the same | no pin over at any corner, every SRAM output within 0.06 pF | no pin over at any corner at both levels |
| power, typical, func | sign-off's `power_mw` on the whole dense run at most 18.4 mW (goal from release 1.5 on); the own script's dense burst at most 90% and standby at most 40% of release 1.4's | 30.95 mW (sign-off) | 30.95 mW; 30.98 mW with the change | 30.66 mW at both levels (sign-off); dense burst 80.41 mW, standby 31.88 mW (`make check-power` on release15's database, after the run) | 10.65 mW at both levels (sign-off); dense burst 69.08 mW (limit 72.37), standby 11.76 mW (limit 12.75) |
| hold buffers | under 8% of cell area | 2.18% | 2.18% | 3.55% | 2.78% |
| static IR drop | 2% per rail at 1.25 x power | see below; 0.26% in sign-off | burst 0.64% / 0.58%, shift 0.20% / 0.19% (VDD / VSS); 0.26% in sign-off | burst 0.56% / 0.58%, shift 0.18% / 0.19% (VDD / VSS); 0.26% in sign-off | burst 0.48% / 0.59%, shift 0.17% / 0.20% (VDD / VSS); 0.20% in sign-off |
| SRAM clock tap | 0.85 to 1.1 ns at slow, at least 0.4 ns at fast | all 30 pins inside: 0.956 to 1.081 ns at slow, 0.426 to 0.492 ns at fast | all 30 inside: 0.957 to 1.085 ns at slow, 0.427 to 0.493 ns at fast | all 30 inside: 0.976 to 1.070 ns at slow, 0.419 to 0.468 ns at fast | all 30 inside: 0.942 to 1.071 ns at slow, 0.420 to 0.461 ns at fast; the change: 0.944 to 1.073 and 0.421 to 0.462 ns |
| reset clear at the SRAM pins (specification, Resets; design review RS5) | the clear reaches every SRAM input after the macro's hold time at the edge where the enables drop | not met: the reset cleared the SRAM pins between `clk` edges (mended in release 1.5) | the same | the same | hold met on all 1,446 clear paths: +2.104 ns worst at slow, +0.926 ns at fast, on both levels; reset order margin 14.24 ns at slow and 14.68 ns at fast (`make check-reset-clear`) |
| DRC, LVS | clean | clean (the kit's decks, with Activ and GatPoly fill and density); LVS clean | clean | clean at both levels | clean at both levels |
| antennas in the GDS (own check, `make check-antenna-strict`) | every gate at most 200 (up to 220 accepted), with the SRAMs' own wires and a diode counted only from the metal that joins it | not run | not run | not run | not met: 251 on Metal3 on one net at both levels (clean build of d95357b) |
| sign-off | SIGNOFF PASS in four modes, two corners | not signed off: only the die-area goal open (see below) | not signed off: only the die-area goal open | not signed off: only the die-area goal open at both levels | not signed off: only the die-area goal open at both levels |

Static IR drop, the project's check on release 1.5's final layout at the slow corner, with the kit's sheet
and via resistances and six pads a rail (run release18):

| workload | activity | power | rail | drop | drop at 1.25 x power | limit |
|---|---|---|---|---|---|---|
| dense recurrent burst (func) | RTL simulation of the dense steps | 57.4 mW | VDD | 4.13 mV | 5.16 mV (0.48%) | 2% |
| | | | VSS | 5.09 mV | 6.36 mV (0.59%) | 2% |
| all chains shifting random data (shift) | netlist scan simulation | 21.3 mW | VDD | 1.49 mV | 1.86 mV (0.17%) | 2% |
| | | | VSS | 1.69 mV | 2.11 mV (0.20%) | 2% |

Sign-off's own IR item reads 2.39 mV (0.20%) at 1.20 V on its whole-bench power of 10.65 mW. The
difference from the project's figure is explained in runs/index.rst (Own IR check against sign-off's).

## Status

The RTL is frozen at bf971c3, with later changes for reasons from the routed passes and from reviews
(specification, RTL freeze): the host read data narrowed (9946c63), the accumulate pipeline split so that
the weight words have a cycle of their own to reach the crossbar (cf71a7d, design review rows N1 to N6),
check-only copies of the host command registers for the assertion that holds their two-cycle paths
(bcef782), and in release 1.5 the unit clock gates and the reset at a clock edge. Releases 1.2 to 1.5 use
the compact plan (`FLOORPLAN_PLAN=compact`, the default): a core of 1,807.68 x 1,338.12 um in a die of
2,482.56 x 2,018.52 um. `FLOORPLAN_PLAN=release11` builds release 1.1's floorplan.

The die-area goal is missed by three different attempts, and no further outline job is planned for this
macro set and metal stack (run records, Routing budget, Compact outline trials and Arrangement count at
the goal):
- The towers at the goal's outline: 22 route trials, in which every spacing overflowed the cut through
  the macro rows. At the goal 141 um are open there, 520 Metal2 and Metal4 tracks (364 at 70% use),
  against 659 nets in the placed design and 501 with every cell at its unit's home.
- The compact plan, releases 1.2 to 1.5: 5,011,097 um2, 43.4% (47.1% with release 1.5's spare cells and
  clock gates), aspect 1.230, the best routed figure.
- A count of five other arrangements at the goal, with turned SRAMs among them (`runs/route_budget.tcl`
  with its region table): none passes both gates, and at the released cell area the goal's rows would be
  0.67 to 0.80 full after halos in any of them.

Closed:
- Specification, interface, integration notes, test procedures, protocol models and design review table
  (doc/).
- Full RTL at full size; the self-checking bench and its reference model pass every run, with coverage and
  mutants at their bars.
- Constraints for the four modes; the flow from a clean checkout through synthesis, scan insertion and
  stitching, clock trees by region with early SRAM taps and unit clock gates, routing, an ECO stage with
  incremental touch-up rounds, GDS with seal ring, metal fill and Activ and GatPoly fill; the whole
  sign-off command in all four modes at three corners; the own checks, the netlist simulations and the
  hand-off views (`make handoff`).
- Setup and hold in every mode at every corner, capture-mode hold included; slew, capacitance and fanout
  at every corner with the test controls freed; clock-pin slew and port skew; every SRAM clock tap inside
  both windows.
- Release 1.5's power goal: sign-off's `power_mw` 10.65 mW against at most 18.4 mW and release 1.4's
  30.66 mW.
- The reset that keeps the SRAM contents through `rst_n` (release 1.5), laid out and signed off at both
  levels with the die-area goal the only open item. Each SRAM wrapper's pin check (the macro's pins change
  only at a `clk` edge or with its enables low) and the cut-write run (`make cut-writes-sim`) pass, and
  their must-fail case fails. The netlist four-state, scan and BIST simulations pass on both netlists of
  release18, with `evt_clk` running while `rst_n` is low where the specification requires it (test mode
  holds it low, as the test procedures allow). `make check-reset-clear` times every SRAM input pin that a
  cleared register drives over the clear arcs from the edge where the enables drop, at slow and fast, and
  the order in which the two domains' resets reach the `clk` synchronizer (design review RS4 and RS5);
  figures in the table above.
- The change by metal only of release 1.5 (45 spare cells, 122 nets rerouted in sign-off's count, 0 cells
  added, removed, moved or resized), with its level signed off apart from the die-area goal.

The class-change interrupt is kept as patches of the RTL and bench in eco/, applied by `make class-change`
and mapped onto the base's spare cells by `flow/class_change.tcl`. Release 1.3's version of that script,
which adds three scan flops, 25 gates and two buffers to release 1.2's routed layout, is no longer used by
the build or CI; it stands at commit 74124bb, where `make signoff` runs it.

What stays open, beyond the die-area goal:
- The reset crossings from `rst_n` into both reset synchronizers, and from the `evt_clk` synchronizer into
  the `clk` synchronizer's clear, are listed in the sign-off configuration as `other` crossings with their
  written reasons; sign-off prints them as listed and not verified. The reset order is timed by the own
  check `make check-reset-clear`, and the crossings' function by the bench.
- Some SRAM capture registers stand away from their pins, as in release 1.4: every output is within its
  limit, but the flow does not place those registers at their pins.
- Release 1.5's ECO stage routed every signal wire again, and its new global route took longer ways on
  many nets, which the touch-up rounds then repaired (run records, Release 1.4 run and Release 1.5 run).
  In release18 the routed database read -0.469 ns before the stage, -2.116 ns after its reroute and
  +0.248 ns (func, slow) after four touch-up rounds. From a6cd3cf the stage keeps the routed wires; the
  full reroute is kept in flow/retired/ and runs at abe8cb4.
- The latest `scan_en` arrival at a scan-enable pin is 10.61 ns at the slow corner, later than the 10 ns
  pause before `test_clk` resumes for capture. The capture edge reaches a flop at least the divider lag
  (1.73 ns) after `test_clk`, so `scan_en` settles at least 1.1 ns, less the flop's setup time, before it.
  That bound is derived in the test procedures (Release 1.5) from `make test-figures`; neither sign-off,
  which holds `scan_en` by case analysis in capture, nor an own check times it.

Open (in signoff/pending with its figure and cause):
- The die-area goal, utilization and the die aspect, a target missed by three attempts (above), at both
  levels: the change keeps its base's outline, so `hearthstone_eco` has its own row for the goal.
- Antennas in the GDS (row `antenna_gds`): release 1.5's 251 on Metal3 on one net (above). On run
  release25's GDS (9f7345d, not a run of record) the strict check passes with no SRAM gate over 200, and
  sign-off's antenna item fails on one standard-cell gate in the event receiver (203.14 on Metal2) that
  the flow's diode and jumper rounds do not reach.
- Setup with the SRAM pin diodes (row `setup_diodes`): run release23 (a6cd3cf) missed by 0.135 ns in
  sign-off; from c454b3e the touch-up rounds buffer long wires behind weak drivers on failing paths, and
  run release25's base sign-off passed every slack item (+0.237 ns). No layout with the diodes is a run
  of record yet.

Mutants: the draw catches 26 of 30 and 17 of 20 at the base level and 27 of 30 and 20 of 20 at the change's
level (release18's sign-off), at the bar. The base's survivors (13, 17, 25, 27 and 98, 111, 112) and the
change's (4, 25, 30 of its own draw) are listed in the run records (Reset at a clock edge, Release 1.5
run); the bench is locked, so they have no better test yet.

The clock nets' wider spacing rules stay off after the tree: with them, global routing dropped them one
net at a time in the crowded weight channel mouths and took 25 minutes against 4 to 6 (run records,
Crossbar fence trial and First release run).

Signals on Metal2 to Metal5 are measured by the project's own check, `make check-signal-layers`, which
runs inside `make signoff`: every routed signal wire and via is on Metal2 to Metal5, and signal shapes
above Metal5 lie only inside pad and bond pad cells. The sign-off command has no item for it.

## Building

The project needs the machine's tools: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`), and the IHP SG13G2 kit with its SRAM and I/O libraries (`$PDK_ROOT`).
`make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|---|
| `make test` | CI: sign-off of lock, design, bench, coverage and mutants, the same lock, design and bench items of `hearthstone_eco` on the patched sources, the flow through detailed placement with its checks, the early sign-off check, the cut-write simulation with its must-fail case, and the strict antenna check's must-fail case |
| `make bench` | the testbench through the sign-off command |
| `make model` | the Murphi protocol models, outside CI (about six minutes) |
| `make place` | synthesis, floorplan and placement (ORFS, results in build/flow/) |
| `make signoff` | the chip from a clean checkout: flow with spare cells, ECO stage, sealed and filled GDS, the sign-off command, the own checks and simulations, and the hand-off views (the base), then `make class-change` on its result (at de29b07: release 1.5, the base and the change by metal only; at c98e495: release 1.4; at 74124bb: release 1.2 and release 1.3; from 53ddd2a on, a layout with the SRAM pin diodes that is not a release) |
| `make` | the flow, the ECO stage and the hand-off views in build/handoff/ |
| `make handoff` | from the final database: GDS with seal ring and fill, LEF, Liberty and SPEF per corner, netlist, SDC per mode, and MANIFEST.txt listing each file with its run and commit |
| `make pinout scan-order spare-groups` | the pinout, the scan chain order and the spare groups (band, centre, free cells by kind, scan group of each spare flop) from the final database, as csv in build/handoff/ |
| `make image-spares FLOW_VARIANT=class_change` | the layout picture with the spare groups marked, filled where the change by metal only uses their cells |
| `make test-figures` | the test clocks' lags, the `scan_in` window and the farthest `scan_en` delay on the final database with sign-off's extraction, one corner a session (build/procedures/test_figures.txt) |
| `make sim-checks` | own simulations on the final netlist: four-state reset, staggered scan shift with one capture, and BIST, each with its must-fail cases |
| `make power-estimate FINAL_STAGE=5_1_grt` | the own power script on a trial database with placement parasitics: dense burst, standby and the whole dense run (estimates, no limit judged) |
| `make check-power check-power-bad` | the own power limits on the final database with its extraction (dense burst and standby against release 1.4's figures), and the case with every unit gate held open |
| `make power-breakdown` | the power tables by group, unit and clock-tree level for the three workloads, with sign-off's own per-instance table |
| `make gate-timing` | each unit clock gate's enable as a clock gating check in the four modes at both corners (a report) |
| `make cut-writes-sim cut-writes-sim-bad` | the host writes cut by `rst_n` and the check of every other word of bank RAM 1, as a patch on a copy of the locked bench, and the SRAM pin check seen to fail with the reset asserting at once |
| `make gate-assert-bad` | the closed-gate assertions seen to fail on three patched copies of the RTL (lane, fetch, queue) |
| `make checks checks-bad` | own physical checks (clock tap, clock paths round the macros, hold buffers, utilization, TopMetal2 spacing, IR drop in both workloads, signal layers, the reset's clear paths to the SRAM pins and its order at the `clk` synchronizer, timed at slow and fast, and antennas on the sealed GDS with the kit's deck counting a diode only from the metal that joins it, over half an hour) and their must-fail cases |
| `make class-change` | the class-change interrupt alone, from the base's final database in build/flow: the patched sources and their synthesis, the change by metal only of the base's spare cells (`flow/class_change.tcl`), the sign-off of `hearthstone_eco`, the own checks, simulations and GDS layer comparison on its result and its hand-off views in build/handoff_eco/ |

`build/` is the only output folder.

## Layout of the repository

| folder | contents |
|---|---|---|
| rtl/ | SystemVerilog, one module per file, top `hearthstone` |
| tb/ | testbench, reference model, open bench items |
| eco/ | the class-change interrupt's RTL and testbench patches, its make targets and checks; eco/retired/ holds release 1.3's cell-adding change, outside the build and CI (it runs at 74124bb) |
| model/ | Murphi models of the crossbar replay and the bank read-modify-write |
| constraints/ | one SDC per mode: func, bist, shift, capture, and the files they source |
| flow/ | ORFS configuration and the project's Tcl hooks, ECO stage, fill and hand-off; flow/retired/ holds the ECO stage's full reroute of every signal wire, outside the build and CI (it runs at abe8cb4, as flow/eco.tcl) |
| scripts/ | own checks and simulations, pinout and scan chain order |
| signoff/ | sign-off configuration, the locked limits and the pending rows |
| doc/ | specification, interface, integration notes, test procedures, protocol models, design review, release note |
| runs/ | run table and records, layout picture, sign-off record |
| tests/cases/ | inputs that the project's checks use, bad inputs included |
