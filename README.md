# Hearthstone-SNE

Hearthstone-SNE is a spiking recurrent network engine on IHP SG13G2. It takes a 60 GHz radar
transceiver's spike events over a 50 MHz source-synchronous bus, runs a recurrent network of 512
adaptive-threshold neurons (64 inputs, up to 8,192 synapses) at 120 MHz, and reports a gesture class at
the end of every timestep. A host loads the network and reads results over SPI. The chip is one flat
level, `hearthstone`: 56 pads, ten SRAM macros and about 28,000 standard cells, with full scan in eight
staggered chains and memory BIST.

![layout](runs/layout.png)

The design is **not signed off**. The figures below come from `make signoff FLOW_CORES=8` on a clean
checkout of commit 0c81126 (run `release2` in runs/index.rst), unless the run column says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner with OCV | 120 MHz (8.333 ns), WNS >= 0 | -1.98 ns (func and bist, 396 endpoints, on the crossbar's decode) | release2 |
| hold, func and bist, all corners | WNS >= 0 | +0.05 ns (fast), +0.12 ns (typical), +0.27 ns (slow) | release2 |
| hold, shift and capture | WNS >= 0 | -0.36 ns (slow), -0.41 ns (typical), -0.48 ns (fast); scan_out[5] output setup -0.43 ns | release2 |
| throughput | >= 3.8 synapses a cycle | 3.987 | release2 (bench `test=workload`) |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 runs pass (18 items); 100% lines, 99.4% branches; 25 of 30 and 18 of 20 | release2 |
| size | about 31,000 cells (ceiling 62,000) | 20,073 logic cells in the netlist, 28,148 placed (475,376 um2) | release2 |
| utilization | 52% of the free area | 38.7% (pad-limited die) | release2 |
| scan | 8 chains equal within one flop | 429 x 5, 428 x 3; shift simulation through all chains passes on the final netlist | release2 |
| BIST | passes on all ten macros | passes on the final netlist, and the inverted run flags all ten | release2 |
| clocks | port skew and clock-pin slew within the specification's limits | port skew within limits; one clock pin at 155 ps at typical (limit 150) | release2 |
| routing | no violation, signals on Metal2 to Metal5 | 0 violations (sign-off); signal routing on Metal2 to Metal5 (`make check-signal-layers`) | release2 |
| die area | at most 4,650,000 um2 | 5,171,933 um2 (2,562.24 x 2,018.52 um) | release2 |
| hold buffers | under 8% of cell area | 2.44% | release2 |
| static IR drop | 2% per rail at 1.25 x power | func 1.00% / 1.67%, shift 0.20% / 0.40% (VDD / VSS), six pads a rail; 0.28% in sign-off | release2 |
| SRAM clock tap | 0.85 to 1.1 ns at slow, at least 0.4 ns at fast | weight RAMs 0 and 1 at 0.40 to 0.49 ns at slow and -0.05 to 0.04 ns at fast; five other pins 1.10 to 1.17 ns at slow | release2 |
| DRC, LVS | clean | clean (the kit's decks, with Activ and GatPoly fill and density); LVS clean | release2 |
| sign-off | SIGNOFF PASS in four modes, two corners | SIGNOFF OPEN, not signed off: 23 checks pass; slack, electrical, one clock-slew pin and mutants stay open, and the die-area goal fails | release2 |

## Status

The RTL is frozen at bf971c3, with one later change for a reason from the second routed pass (the host
read data narrowed, 9946c63; see the specification's RTL freeze section). The die outline is
2,562.24 x 2,018.52 um with a core of 1,887.36 x 1,338.12 um, set by the pad ring (the 52% rule alone would
give a core 1,159 um high).

Closed:
- Specification, interface, protocol models and design review table (doc/).
- Full RTL at full size; the self-checking bench and its reference model pass all twelve runs, with
  coverage at its bar.
- Constraints for the four modes; the flow from a clean checkout through synthesis, scan insertion and
  stitching, clock trees with early SRAM taps and test-mode alignment, routing, an ECO stage, GDS with seal
  ring, metal fill and Activ and GatPoly fill; the whole sign-off command in all four modes at three
  corners; the own checks and simulations.
- Every core supply pad feeds the core ring; the clock items of the sign-off command pass.

Open (each in signoff/pending with its figure and cause):
- Setup misses by 1.98 ns on the crossbar's decode from the weight capture registers (396 endpoints). The
  ECO stage repairs it on extracted parasitics (+0.11 ns before its reroute), but rerouting every wire moves
  about a nanosecond; the incremental ECO that would avoid that did not finish its antenna round.
- Slew and capacitance misses (189 and 51 pins at slow) on the same long nets, and 25 SRAM input pins over
  their limit at typical.
- Hold in shift and capture at the typical and fast corners, and one scan output's setup (its chain ends on a
  group 0 flop timed against the group 2 edge).
- One clock pin at 155 ps of slew at typical, against 150.
- Mutants: 25 of 30 caught, against 26; the survivors are unobservable at the pins or equivalent.
- Own checks that miss: utilization (the die is pad-limited, design review S4) and the SRAM clock taps of the
  south weight pair.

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
| `make signoff` | the chip from a clean checkout: flow, ECO stage, sealed and filled GDS, the sign-off command and the own checks (2 hours 9 minutes with `FLOW_CORES=8` in the release run) |
| `make` | the flow, the ECO stage and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) in build/handoff/ |
| `make sim-checks` | own simulations: four-state reset, staggered scan shift and BIST on the netlist, each with its must-fail case |
| `make checks checks-bad` | own physical checks (clock tap, hold buffers, utilization, TopMetal2 spacing, IR drop, signal layers) and their must-fail cases |

`build/` is the only output folder.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `hearthstone` |
| tb/ | testbench, reference model, open bench items |
| model/ | Murphi models of the crossbar replay and the bank read-modify-write |
| constraints/ | one SDC per mode: func, bist, shift, capture |
| flow/ | ORFS configuration and the project's Tcl hooks, ECO stage and fill |
| scripts/ | own checks and simulations |
| signoff/ | sign-off configuration, the locked limits and the pending rows |
| doc/ | specification, interface, protocol models, design review |
| runs/ | run table and records, layout picture, sign-off record |
| tests/cases/ | inputs that the project's checks use, bad inputs included |
