# Hearthstone-SNE

Hearthstone-SNE is a spiking recurrent network engine on IHP SG13G2. It takes a 60 GHz radar
transceiver's spike events over a 50 MHz source-synchronous bus, runs a recurrent network of 512
adaptive-threshold neurons (64 inputs, up to 8,192 synapses) at 120 MHz, and reports a gesture class at
the end of every timestep. A host loads the network and reads results over SPI. The chip is one flat
level, `hearthstone`: 56 pads, ten SRAM macros and about 28,000 standard cells, with full scan in eight
staggered chains and memory BIST.

![layout](runs/layout.png)

Release 1.0 is the layout of run `release5`: `make signoff FLOW_CORES=8` on a clean checkout of commit
5089f95 (1 hour 44 minutes), judged again by `signoff run signoff/hearthstone.toml --release` on the same
build with the constraints of commit cfc2c7f (the sign-off of record, whose figures are in
runs/signoff.csv). The design is **not signed off**: the release run gives `SIGNOFF FAIL hearthstone (not
signed off): 26 passed; failed: slack, electrical, goals`, on capture-mode hold at five scan-enable pins, a
few slew and capacitance pins and the die-area goal, and the project's checks miss utilization, the die
aspect and the SRAM clock taps. The release note (doc/release.rst) lists what the release holds and its
known limits.

| target | specification | measured (release5) |
|---|---|---|
| core clock, slow corner with OCV | 120 MHz (8.333 ns), WNS >= 0 | +0.329 ns, met in func, bist, shift and capture |
| hold, all modes and corners | WNS >= 0 | met in func, bist and shift; capture -0.23 / -0.31 / -0.39 ns (slow / typical / fast) on 2 to 5 scan-enable pins of bank RAM 2's capture gates |
| throughput | >= 3.8 synapses a cycle | 3.987 (bench `test=workload`) |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 18 of 18 items; 100% lines, 99.4% branches; 26 of 30 and 17 of 20 |
| gate-level bench | every run on both netlists | 24 of 24 items |
| size | about 31,000 cells (ceiling 62,000) | 20,266 logic cells in the netlist, 28,786 placed (495,397 um2) |
| utilization | 52% of the free area | 40.3% (the routable die is wider than the outline goal) |
| die | at most 4,650,000 um2, near-square (aspect at most 1.15) | 5,171,933 um2, aspect 1.269 |
| scan | 8 chains equal within one flop, shift with staggered clocks on the final netlist | 444 x 7 and 443; `SCAN PASS: 8 chains, 959 shift cycles, capture of 1236 flops with 16 clock gates held shut` |
| BIST | passes on all ten macros on the final netlist | `BIST PASS: all ten fail flags clear, and all ten set with invert` |
| four-state reset | no control output unknown after reset | `FOUR-STATE PASS: 348 signal checks` |
| clocks | port skew and clock-pin slew within the specification's limits | met (clock-pin slew 113 ps at typical, port skew 0.89 ns) |
| routing | no violation, signals on Metal2 to Metal5 | 0 violations (sign-off); signal routing on Metal2 to Metal5 (`make check-signal-layers`) |
| slew and capacitance | Liberty and SDC limits | slow 14 slew and 1 capacitance pins over; typical and fast 1 and 1 |
| hold buffers | under 8% of cell area | 2.51% |
| static IR drop | 2% per rail at 1.25 x power | see below; 0.26% in sign-off |
| SRAM clock tap | 0.85 to 1.1 ns at slow, at least 0.4 ns at fast | 3 pins short at slow (0.55 to 0.85 ns), 12 at fast (0.33 to 0.40 ns) |
| DRC, LVS | clean | clean (the kit's decks, with Activ and GatPoly fill and density); LVS clean |
| sign-off | SIGNOFF PASS in four modes, two corners | SIGNOFF FAIL, not signed off (see below) |

Static IR drop, the project's check on the final layout at the slow corner, with the kit's sheet and via
resistances and six pads a rail (release5):

| workload | activity | power | rail | drop | drop at 1.25 x power | limit |
|---|---|---|---|---|---|---|
| dense recurrent burst (func) | RTL simulation of the dense steps | 66.5 mW | VDD | 4.79 mV | 5.99 mV (0.55%) | 2% |
| | | | VSS | 4.52 mV | 5.65 mV (0.52%) | 2% |
| all chains shifting random data (shift) | netlist scan simulation, 512 shift cycles | 23.6 mW | VDD | 1.43 mV | 1.79 mV (0.17%) | 2% |
| | | | VSS | 1.55 mV | 1.94 mV (0.18%) | 2% |

Sign-off's own IR item reads 3.18 mV (0.26%) at 1.20 V on its whole-bench power of 30.7 mW. The
difference from the project's figure is explained in runs/index.rst (Own IR check against sign-off's).

## Status

The RTL is frozen at bf971c3, with three later changes for reasons from the routed passes (see the
specification's RTL freeze section): the host read data narrowed (9946c63), the accumulate pipeline split
so that the weight words have a cycle of their own to reach the crossbar (cf71a7d, reviewed as design
review rows N1 to N6), and check-only copies of the host command registers for the assertion that holds
their two-cycle paths (bcef782). The die outline stays 2,562.24 x 2,018.52 um with a core of
1,887.36 x 1,338.12 um; outlines at the die-area goal did not route (run records, Compact outline trials).

Sign-off on release5 with 5089f95's own files: `make signoff` gave SIGNOFF FAIL, 23 checks pass; failed
slack, clocks, sdc and record; open electrical and the die-area goal, and `--release` on that build failed
slack, clocks, electrical, sdc, goals and record. slack and clocks failed only on pending rows that nothing
failed under any more. sdc rejected a 5 ns minimum delay on scan_en and the functional inputs in capture
mode, which that commit had added; cfc2c7f removes it, and with it capture-mode hold misses by up to
0.39 ns on the five pins above. The `--release` run with cfc2c7f's constraints on the same build passes 26
checks, among them sdc, clocks and record.

Closed:
- Specification, interface, integration notes, test procedures, protocol models and design review table
  (doc/).
- Full RTL at full size; the self-checking bench and its reference model pass every run, with coverage and
  mutants at their bars.
- Constraints for the four modes; the flow from a clean checkout through synthesis, scan insertion and
  stitching, clock trees with early SRAM taps, routing, an ECO stage with incremental touch-up rounds, GDS
  with seal ring, metal fill and Activ and GatPoly fill; the whole sign-off command in all four modes at
  three corners; the own checks, the netlist simulations and the hand-off views (`make handoff`).
- Functional setup and hold at every corner; clock-pin slew and port skew.

Open in release 1.0 (the table above): capture-mode hold on a few scan-enable pins of one clock gate
group; a few slew and capacitance pins at slow and one macro BIST clock pin's slew; SRAM clock taps of
three pins at slow and twelve at fast. Their pending rows are removed, since the current touch-up rounds
cleared all three on the trial runs below; the next release run judges them with no row to fall back on.

Open (in signoff/pending with its figure and cause):
- The die-area goal, utilization and the die aspect: the compact outlines did not route.

Since release 1.0 the ECO touch-up rounds tune every SRAM clock tap on the routed extraction, buffer
slow nets beside their drivers instead of calling `repair_design`, repair setup by sizing only, and repeat
until a round leaves no miss. On a copy of release5's ECO result one such round (run t6b) met setup
(+0.314 ns) and hold (+0.058 ns) in every mode, cleared every slew and capacitance pin, and put all 30
taps inside both windows, with sign-off's slack, electrical, clocks, routing and antenna items passing
(run records, SRAM taps and the last misses on the routed extraction). That was not a release: the sixth
release run, with these scripts from a clean checkout, stopped or stalled four times in its touch-up
stage on causes that later commits address, and the last of them has run only on a copy of that run's
ECO stage result (run t7), where three rounds left sign-off's slack, electrical, clocks, routing and
antenna items passing (setup +0.319 ns, hold +0.066 ns), every tap inside both windows, and DRC and LVS
clean on its sealed and filled GDS, but not through a whole `make signoff` with the netlist checks and the
rest of sign-off (run records, Sixth release run). The figures
above therefore stay release5's.

Signals on Metal2 to Metal5 are measured by the project's own check, `make check-signal-layers`, which
runs inside `make signoff`: every routed signal wire and via is on Metal2 to Metal5, and signal shapes
above Metal5 lie only inside pad and bond pad cells. The sign-off command has no item for it.

## Building

The project needs the machine's tools: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`), and the IHP SG13G2 kit with its SRAM and I/O libraries (`$PDK_ROOT`).
`make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make test` | CI: sign-off of lock, design, bench, coverage and mutants, the flow through detailed placement with its checks, and the early sign-off check |
| `make bench` | the testbench through the sign-off command |
| `make model` | the Murphi protocol models, outside CI (about six minutes) |
| `make place` | synthesis, floorplan and placement (ORFS, results in build/flow/) |
| `make signoff` | the chip from a clean checkout: flow, ECO stage, sealed and filled GDS, the sign-off command, the own checks and simulations, and the hand-off views |
| `make` | the flow, the ECO stage and the hand-off views in build/handoff/ |
| `make handoff` | from the final database: GDS with seal ring and fill, LEF, Liberty and SPEF per corner, netlist, SDC per mode, and MANIFEST.txt listing each file with its run and commit |
| `make pinout scan-order` | the pinout and the scan chain order from the final database, as csv in build/handoff/ |
| `make sim-checks` | own simulations on the final netlist: four-state reset, staggered scan shift with one capture, and BIST, each with its must-fail cases |
| `make checks checks-bad` | own physical checks (clock tap, hold buffers, utilization, TopMetal2 spacing, IR drop in both workloads, signal layers) and their must-fail cases |

`build/` is the only output folder.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `hearthstone` |
| tb/ | testbench, reference model, open bench items |
| model/ | Murphi models of the crossbar replay and the bank read-modify-write |
| constraints/ | one SDC per mode: func, bist, shift, capture, and the files they source |
| flow/ | ORFS configuration and the project's Tcl hooks, ECO stage, fill and hand-off |
| scripts/ | own checks and simulations, pinout and scan chain order |
| signoff/ | sign-off configuration, the locked limits and the pending rows |
| doc/ | specification, interface, integration notes, test procedures, protocol models, design review, release note |
| runs/ | run table and records, layout picture, sign-off record |
| tests/cases/ | inputs that the project's checks use, bad inputs included |
