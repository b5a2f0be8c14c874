# Hearthstone-SNE

Hearthstone-SNE is a spiking recurrent network engine on IHP SG13G2. It takes a 60 GHz radar
transceiver's spike events over a 50 MHz source-synchronous bus, runs a recurrent network of 512
adaptive-threshold neurons (64 inputs, up to 8,192 synapses) at 120 MHz, and reports a gesture class at
the end of every timestep. A host loads the network and reads results over SPI. The chip is one flat
level, `hearthstone`: 56 pads, ten SRAM macros and about 31,000 standard cells (1,457 of them spare
cells), with full scan in eight staggered chains and memory BIST.

![layout](runs/layout.png)

Release 1.4 is the current release, in two parts: the base layers of a new layout of release 1.2's design
with 47 groups of spare cells, and the metal layers, which carry release 1.3's class-change interrupt made of
those spares by metal only, with no cell added, removed, moved or resized. Its run of record is `release15`:
`make signoff FLOW_CORES=8` on a clean checkout of commit c98e495 (2 hours 30 minutes), which built the base,
signed it off with the project's checks and hand-off views, and then made the change and signed off its
level. After `--record` on that run's build, the sign-off of record of each level gave `SIGNOFF OPEN
hearthstone (not signed off): 28 passed; open: goals` and `SIGNOFF OPEN hearthstone_eco (not signed off):
29 passed; open: goals`, with record passing against runs/signoff.csv. The picture shows the change's layout with the
spare groups marked (cyan outlines), filled red where the change uses their cells.

Release 1.3 is release 1.2 with one more interrupt source, `class_change`, made as an ECO on release 1.2's
final database. Its run of record is `release14`: `make signoff FLOW_CORES=8` on a clean checkout of commit
74124bb, which built release 1.2 and then the change in one piece (4 hours 16 minutes). The change adds 30 cells and
moves or removes none, and its own sign-off level, `hearthstone_eco`, proves it equivalent to the patched
RTL and holds the rest of the layout frozen: `SIGNOFF OPEN hearthstone_eco (not signed off): 29 passed; open:
goals`, with record passing against runs/signoff.csv.

Release 1.2 is the layout of run `release13`: `make signoff FLOW_CORES=8` on a clean checkout of commit
3e098ba (2 hours 35 minutes), judged again on the same build by `signoff run signoff/hearthstone.toml
--record`, the sign-off of record, whose figures are in runs/signoff.csv: `SIGNOFF OPEN hearthstone (not
signed off): 27 passed; open: goals`. release14 rebuilt it with a byte-identical final DEF and netlist, the
same GDS on every layer and the same sign-off figures, and its `make signoff` gave `SIGNOFF OPEN hearthstone
(not signed off): 28 passed; open: goals` with record passing against that csv.

Releases 1.2 and 1.3 are rebuilt by `make signoff FLOW_CORES=8` on a clean checkout of 74124bb, and release
1.4 on a clean checkout of c98e495 or a later commit of main.

Main now builds release 1.5: release 1.4 with unit clock gates (specification, Power) and with a reset that
keeps the SRAM contents through `rst_n` in mid-traffic (specification, Resets: the `clk` and `evt_clk`
domains enter reset at a clock edge, and every SRAM enable drops at that edge), released the way release
1.4 is, the base with spare cells and the class change by metal only on it. Release 1.5 does not exist
yet. Its latest run, `release17` (`make signoff FLOW_CORES=8` on a clean checkout of 5d24923), met the
power goal (sign-off's `power_mw` 10.20 mW against at most 18.4 mW and release 1.4's 30.66 mW), hold, DRC,
antennas, IR drop and equivalence, and failed four sign-off items: an undriven pin left by the reset
change (fixed on main at ed089aa), two reset crossings that are neither mended nor listed, setup at
-0.170 ns on two crossbar clock gate enables after the ECO stage's touch-up rounds, and record, as
expected before `--record`. Its netlist four-state check and the scan simulation of chain 4 failed and are
not yet diagnosed. The session ended before the change by metal only ran (run records, Release 1.5 run
with the reset change). The first release 1.5 run, `release16` (45b9dad, before the reset change), is in
the run records too (First release 1.5 run).

No release is **signed off**. For releases 1.2 to 1.4 the one reason is the die-area goal, and with it the
52% utilization and the die aspect, a target that three different attempts have missed (below), since each
change keeps its base's outline; every other check passes at both levels of those releases. Main's release
1.5 also has the open items listed below. The release
notes (doc/release.rst) list what each release holds, what changed and the known limits.

| target | specification | release 1.2 (release13) | release 1.3 (release14) | release 1.4 (release15): base `hearthstone`; with the change `hearthstone_eco` |
|---|---|---|---|---|
| core clock, slow corner with OCV | 120 MHz (8.333 ns), WNS >= 0 | +0.350 ns, met in func, bist, shift and capture | +0.348 ns | +0.263 ns, met in all four modes; +0.262 ns |
| hold, all modes and corners | WNS >= 0 | met, +0.052 ns worst (shift and capture, fast) | met, +0.050 ns worst | met, +0.051 ns worst (shift and capture, fast); +0.053 ns |
| throughput | >= 3.8 synapses a cycle | 3.987 (bench `test=workload`) | 3.987 | 3.987 |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 18 of 18 items; 100% lines, 99.4% branches; 26 of 30 and 17 of 20 | 18 of 18 items (patched bench); 100% lines, 99.4% branches; 28 of 30 and 20 of 20 (drawn on the changed modules) | 18 of 18 items; 100% lines, 99.4% branches; 27 of 30 and 17 of 20; the change: 18 of 18 (patched bench), 28 of 30 and 20 of 20 |
| gate-level bench | every run on both netlists | 24 of 24 items | 24 of 24 items | 24 of 24 items at both levels |
| size | about 31,000 cells (ceiling 62,000) | 20,266 logic cells in the netlist, 28,747 placed (492,840 um2) | 20,334 logic cells, 28,784 placed (493,364 um2) | 20,266 logic cells, 31,072 placed with 47 spare groups (524,320 um2); the change adds none |
| the change (specification, Late change) | at most 60 cells added, none removed or moved, at most 200 nets rerouted, equivalent to the patched RTL | n/a | 30 added, 0 removed, 0 moved, 131 rerouted; equiv 6 of 6, frozen 7 of 7 | by metal only (specification, The change by metal only): 0 added, removed, moved and resized, 107 rerouted (at most 250), 39 spares used; equiv 6 of 6, frozen 11 of 11 with base layers, GDS: 0 front-end layers changed |
| utilization | 52% of the free area | 43.4%, missed by three attempts (below) | 43.5% | 46.2%, missed by three attempts (below) |
| die | at most 4,650,000 um2, near-square (aspect at most 1.15) | 5,011,097 um2, aspect 1.230, missed by three attempts (below) | the same (frozen) | 5,011,097 um2, aspect 1.230, missed by three attempts (below) |
| scan | 8 chains equal within one flop, shift with staggered clocks on the final netlist | 444 x 7 and 443; `SCAN PASS: 8 chains, 959 shift cycles, capture of 1236 flops with 16 clock gates held shut` | 445, 445 and 444 x 6; `SCAN PASS: 8 chains, 960 shift cycles, capture of 1236 flops with 16 clock gates held shut` | 444 x 7 and 443 (959 shift cycles, SCAN PASS); the change: 445, 445 and 444 x 6 (960, SCAN PASS) |
| BIST | passes on all ten macros on the final netlist | `BIST PASS: all ten fail flags clear, and all ten set with invert` | the same | BIST PASS on both netlists |
| four-state reset | no control output unknown after reset | `FOUR-STATE PASS: 348 signal checks` (RTL); `FOUR-STATE PASS: 460 flops checked twice` on the netlist (release14's build, after the run) | `FOUR-STATE PASS: 463 flops checked twice` (ECO netlist), 348 signal checks on the patched RTL | `FOUR-STATE PASS: 460 flops checked twice` (base netlist), 463 (change netlist); 348 signal checks on each RTL |
| clocks | port skew and clock-pin slew within the specification's limits | met (clock-pin slew 132 ps, port skew 0.82 ns against 1.2 ns) | met (134 ps, 0.82 ns) | met (clock-pin slew 70 ps, port skew 0.78 ns against 1.2 ns) at both levels; no clock load reached only round a macro (`make check-clock-paths`) |
| routing | no violation, signals on Metal2 to Metal5 | 0 violations (sign-off); signal routing on Metal2 to Metal5 (`make check-signal-layers`) | 0 violations; Metal2 to Metal5 | 0 violations; Metal2 to Metal5 |
| slew and capacitance | Liberty and SDC limits | no pin over at any corner | the same | no pin over at any corner, every SRAM output within 0.06 pF |
| power, typical, func | sign-off's `power_mw` on the whole dense run at most 18.4 mW (goal from release 1.5 on); the own script's dense burst at most 90% and standby at most 40% of release 1.4's | 30.95 mW (sign-off) | 30.95 mW; 30.98 mW with the change | 30.66 mW at both levels (sign-off); dense burst 80.41 mW, standby 31.88 mW (`make check-power` on release15's database, after the run) |
| hold buffers | under 8% of cell area | 2.18% | 2.18% | 3.55% |
| static IR drop | 2% per rail at 1.25 x power | see below; 0.26% in sign-off | burst 0.64% / 0.58%, shift 0.20% / 0.19% (VDD / VSS); 0.26% in sign-off | burst 0.56% / 0.58%, shift 0.18% / 0.19% (VDD / VSS); 0.26% in sign-off |
| SRAM clock tap | 0.85 to 1.1 ns at slow, at least 0.4 ns at fast | all 30 pins inside: 0.956 to 1.081 ns at slow, 0.426 to 0.492 ns at fast | all 30 inside: 0.957 to 1.085 ns at slow, 0.427 to 0.493 ns at fast | all 30 inside: 0.976 to 1.070 ns at slow, 0.419 to 0.468 ns at fast |
| DRC, LVS | clean | clean (the kit's decks, with Activ and GatPoly fill and density); LVS clean | clean | clean at both levels |
| sign-off | SIGNOFF PASS in four modes, two corners | not signed off: only the die-area goal open (see below) | not signed off: only the die-area goal open | not signed off: only the die-area goal open at both levels |

Static IR drop, the project's check on the final layout at the slow corner, with the kit's sheet and via
resistances and six pads a rail (release13):

| workload | activity | power | rail | drop | drop at 1.25 x power | limit |
|---|---|---|---|---|---|---|---|
| dense recurrent burst (func) | RTL simulation of the dense steps | 66.6 mW | VDD | 5.50 mV | 6.87 mV (0.64%) | 2% |
| | | | VSS | 5.01 mV | 6.26 mV (0.58%) | 2% |
| all chains shifting random data (shift) | netlist scan simulation, 512 shift cycles | 23.3 mW | VDD | 1.69 mV | 2.11 mV (0.20%) | 2% |
| | | | VSS | 1.62 mV | 2.02 mV (0.19%) | 2% |

Sign-off's own IR item reads 3.07 mV (0.26%) at 1.20 V on its whole-bench power of 31.0 mW. The
difference from the project's figure is explained in runs/index.rst (Own IR check against sign-off's).

## Status

The RTL is frozen at bf971c3, with three later changes for reasons from the routed passes (see the
specification's RTL freeze section): the host read data narrowed (9946c63), the accumulate pipeline split
so that the weight words have a cycle of their own to reach the crossbar (cf71a7d, reviewed as design
review rows N1 to N6), and check-only copies of the host command registers for the assertion that holds
their two-cycle paths (bcef782). Release 1.2 is the compact plan (`FLOORPLAN_PLAN=compact`, the default):
a core of 1,807.68 x 1,338.12 um in a die of 2,482.56 x 2,018.52 um. `FLOORPLAN_PLAN=release11` builds
release 1.1's floorplan.

`make signoff` on release13 gave `SIGNOFF FAIL hearthstone (not signed off): 27 passed; failed: record;
open: goals`. record failed only because runs/signoff.csv still held release 1.1's figures. A `--record`
run on the same build wrote them and gave `SIGNOFF OPEN hearthstone (not signed off): 27 passed; open:
goals`. `--release` then gave `SIGNOFF FAIL hearthstone (not signed off): 28 passed; failed: goals` (run
before `--record`, it had failed record too, on release 1.1's figures). The project's checks in the run
all passed except utilization (43.4% against 50% to 54%) and the die aspect (1.230 against 1.15).

The die-area goal is missed by three different attempts, and no further outline job is planned for this
macro set and metal stack (run records, Routing budget, Compact outline trials and Arrangement count at
the goal):
- The towers at the goal's outline: 22 route trials, in which every spacing overflowed the cut through
  the macro rows. At the goal 141 um are open there, 520 Metal2 and Metal4 tracks (364 at 70% use),
  against 659 nets in the placed design and 501 with every cell at its unit's home.
- The compact plan, releases 1.2 to 1.4: 5,011,097 um2, 43.4% (46.2% with release 1.4's spare cells),
  aspect 1.230, the best routed figure.
- A count of five other arrangements at the goal, with turned SRAMs among them (`runs/route_budget.tcl`
  with its region table): none passes both gates, and at the released cell area the goal's rows would be
  0.67 to 0.80 full after halos in any of them.

Closed:
- Specification, interface, integration notes, test procedures, protocol models and design review table
  (doc/).
- Full RTL at full size; the self-checking bench and its reference model pass every run, with coverage and
  mutants at their bars.
- Constraints for the four modes; the flow from a clean checkout through synthesis, scan insertion and
  stitching, clock trees with early SRAM taps and planned macro clock paths, routing, an ECO stage with
  incremental touch-up rounds, GDS with seal ring, metal fill and Activ and GatPoly fill; the whole
  sign-off command in all four modes at three corners; the own checks, the netlist simulations and the
  hand-off views (`make handoff`).
- Setup and hold in every mode at every corner, capture-mode hold included; slew, capacitance and fanout
  at every corner with the test controls freed; clock-pin slew and port skew; every SRAM clock tap inside
  both windows (run records, Compact plan's clock causes and Twelfth release run).

The class-change interrupt (release 1.3) is an ECO on release 1.2's final database, with release 1.2's RTL,
bench and scripts left as they are: the RTL and bench changes are patches in eco/, and at 74124bb
`flow/class_change.tcl` adds three scan flops, 25 gates and two buffers in gaps beside their loads with
every released cell locked, and only the nets whose pins changed lose their wires. Its level
`hearthstone_eco` passes the frozen comparison against release 1.2 (cells added 30, removed 0, moved 0;
outline, ports, pins and clock tree unchanged but for the three new sinks), equivalence with the patched
RTL's synthesis, the patched bench on RTL and both netlists, and every timing and layout item (run records,
Late change trials, Late change release run and Thirteenth release run).

Release 1.4 (run release15, commit c98e495) closed what was open for it: the clock tree is built by
region, so no tree wire reaches its load only round a macro (specification, Clock tree; `make
check-clock-paths` finds none on the final database), and every macro pin edge faces rows (specification,
Floorplan), so the queue RAM's outputs stay within their limit. Global routing ended without overflow, and
route and ECO stage took 58 minutes against 3 hours 21 on the last trial before those fixes. The run records
(Clock tree by region, Release 1.4 run) give the figures.

What stays open for release 1.4, beyond the die-area goal below:
- Some SRAM capture registers stand away from their pins (the queue RAM's read registers up to 280 um, some
  port B read registers of bank RAMs 0 and 3 across their macro). Every output is within its limit, but the
  flow does not place those registers at their pins.
- The ECO stage routes every signal wire again, and its new global route takes longer ways on about a
  hundred nets, which the touch-up rounds then repair (run records, Release 1.4 run).

Open (in signoff/pending with its figure and cause):
- The die-area goal, utilization and the die aspect, a target missed by three attempts (above), at both
  levels: the change keeps its base's outline, which is release 1.2's, so `hearthstone_eco` has its own row
  for the goal.

Open from run release17, in signoff/pending with figure and cause except the last two items (run records, Release 1.5 run with the reset change):
- Sign-off's crossings item: the `evt_clk` synchronizer's flops reach the `clk` synchronizer's clear, and
  the flop that gates the SRAM enables is taken as a first synchronizer stage. Not yet mended or listed.
- Setup at -0.170 ns (func and bist, slow) on two crossbar clock gate enables after the ECO stage.
- The netlist four-state check (`u_event_rx.write_binary_q` unknown after reset) and the scan simulation
  of chain 4 (443 flops shifting against 446 expected).
- The change by metal only and its level have not run on a layout with the reset change.
- Design review rows RS4 (skew of `rst_n` at the two synchronizers' first stages, not constrained) and RS5
  (the clear-to-output paths to the SRAM pins, not timed).

Mutants: the draw catches 26 of 30 and 17 of 20 (CI on e810884), at the bar. The survivors (13, 17, 25, 27
and 98, 111, 112) are listed in the run records (Reset at a clock edge); the bench is locked, so they have
no better test yet.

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
| `make test` | CI: sign-off of lock, design, bench, coverage and mutants, the same lock, design and bench items of `hearthstone_eco` on the patched sources, the flow through detailed placement with its checks, the early sign-off check, and the cut-write simulation with its must-fail case |
| `make bench` | the testbench through the sign-off command |
| `make model` | the Murphi protocol models, outside CI (about six minutes) |
| `make place` | synthesis, floorplan and placement (ORFS, results in build/flow/) |
| `make signoff` | the chip from a clean checkout: flow with spare cells, ECO stage, sealed and filled GDS, the sign-off command, the own checks and simulations, and the hand-off views (the base), then `make class-change` on its result (at c98e495 and later: release 1.4, the base and the change by metal only; at 74124bb: release 1.2 and release 1.3) |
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
| `make checks checks-bad` | own physical checks (clock tap, clock paths round the macros, hold buffers, utilization, TopMetal2 spacing, IR drop in both workloads, signal layers, and the reset's clear paths to the SRAM pins and its order at the `clk` synchronizer, timed at slow and fast) and their must-fail cases |
| `make class-change` | the class-change interrupt alone, from the base's final database in build/flow: the patched sources and their synthesis, the change by metal only of the base's spare cells (`flow/class_change.tcl`), the sign-off of `hearthstone_eco`, the own checks, simulations and GDS layer comparison on its result and its hand-off views in build/handoff_eco/ |

`build/` is the only output folder.

## Layout of the repository

| folder | contents |
|---|---|---|
| rtl/ | SystemVerilog, one module per file, top `hearthstone` |
| tb/ | testbench, reference model, open bench items |
| eco/ | the class-change interrupt's RTL and testbench patches, its make targets and checks |
| model/ | Murphi models of the crossbar replay and the bank read-modify-write |
| constraints/ | one SDC per mode: func, bist, shift, capture, and the files they source |
| flow/ | ORFS configuration and the project's Tcl hooks, ECO stage, fill and hand-off |
| scripts/ | own checks and simulations, pinout and scan chain order |
| signoff/ | sign-off configuration, the locked limits and the pending rows |
| doc/ | specification, interface, integration notes, test procedures, protocol models, design review, release note |
| runs/ | run table and records, layout picture, sign-off record |
| tests/cases/ | inputs that the project's checks use, bad inputs included |
