# Hearthstone-SNE

Hearthstone-SNE is a spiking recurrent network engine on IHP SG13G2. It takes a 60 GHz radar
transceiver's spike events over a 50 MHz source-synchronous bus, runs a recurrent network of 512
adaptive-threshold neurons (64 inputs, up to 8,192 synapses) at 120 MHz, and reports a gesture class at
the end of every timestep. A host loads the network and reads results over SPI. The chip is one flat
level, `hearthstone`: 56 pads, ten SRAM macros and about 28,000 standard cells, with full scan in eight
staggered chains and memory BIST.

![layout](runs/layout.png)

The design is **not signed off**. The figures below come from `make signoff FLOW_CORES=6` on a clean
checkout of commit c391733 (run `release3` in runs/index.rst), unless the run column says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner with OCV | 120 MHz (8.333 ns), WNS >= 0 | -1.83 ns on 4 endpoints (func and bist; host address into the queue RAM behind hold delay cells), TNS -2.85 ns | release3 |
| hold, all modes and corners | WNS >= 0 | -0.012 ns at fast on one skid-buffer clock gate (all four modes); otherwise met | release3 |
| scan outputs | port budgets on the tail's shift clock | met (scan_out[5] was -0.43 ns in release2) | release3 |
| throughput | >= 3.8 synapses a cycle | 3.987 | release3 (bench `test=workload`) |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 runs pass (18 items); 100% lines, 99.4% branches; 26 of 30 and 17 of 20 | release3 |
| gate-level bench | every run on both netlists, with random initial state | `test=conflicts` failed for seeds 2 and 3 (a bench case, fixed in aa89808); see below | release3 |
| size | about 31,000 cells (ceiling 62,000) | 20,300 logic cells in the netlist, 28,656 placed (492,098 um2) | release3 |
| utilization | 52% of the free area | 40.0% (the routable die is wider than the outline goal) | release3 |
| die | at most 4,650,000 um2, near-square (aspect at most 1.15) | 5,171,933 um2, aspect 1.269 | release3 |
| scan | 8 chains equal within one flop | 444 x 7, 443 x 1; shift simulation through all chains passes on the final netlist | release3 |
| BIST | passes on all ten macros | passes on the final netlist, and the inverted run flags all ten | release3 |
| clocks | port skew and clock-pin slew within the specification's limits | shift_clk0 port skew 1.30 ns in capture (limit 1.2, 4 registers); one clock pin at 166 ps at typical (limit 150) | release3 |
| routing | no violation, signals on Metal2 to Metal5 | 0 violations (sign-off); signal routing on Metal2 to Metal5 (`make check-signal-layers`) | release3 |
| slew and capacitance | Liberty and SDC limits | 180 slew and 27 capacitance pins over at slow, 37 and 18 at typical, 16 and 14 at fast | release3 |
| hold buffers | under 8% of cell area | 2.78% | release3 |
| static IR drop | 2% per rail at 1.25 x power | func 1.39% / 1.93%, shift 0.26% / 0.35% (VDD / VSS), six pads a rail; 0.27% in sign-off | release3 |
| SRAM clock tap | 0.85 to 1.1 ns at slow, at least 0.4 ns at fast | four BIST clock pins at 1.14 to 1.17 ns (slow); ten pins at 0.36 to 0.39 ns (fast) | release3 |
| DRC, LVS | clean | clean (the kit's decks, with Activ and GatPoly fill and density); LVS clean | release3 |
| sign-off | SIGNOFF PASS in four modes, two corners | SIGNOFF FAIL, not signed off: 23 checks pass; gatesim (bench case), clocks and record failed; slack, electrical and the die-area goal are open | release3 |

## Status

The RTL is frozen at bf971c3, with two later changes for reasons from the routed passes (see the
specification's RTL freeze section): the host read data narrowed (9946c63), and the accumulate pipeline
split so that the weight words have a cycle of their own to reach the crossbar (cf71a7d, reviewed as design
review rows N1 to N6). The die outline stays 2,562.24 x 2,018.52 um with a core of 1,887.36 x 1,338.12 um;
outlines at the die-area goal did not route (run records, Compact outline trials).

Closed:
- Specification, interface, protocol models and design review table (doc/).
- Full RTL at full size; the self-checking bench and its reference model pass all twelve runs, with
  coverage and mutants at their bars.
- Constraints for the four modes, with each scan output timed on its chain's tail clock; the flow from a
  clean checkout through synthesis, scan insertion and stitching, clock trees with early SRAM taps and
  test-mode alignment, routing, an ECO stage, GDS with seal ring, metal fill and Activ and GatPoly fill; the
  whole sign-off command in all four modes at three corners; the own checks and simulations.
- The flow's parasitics track sign-off's: the ECO stage's last figure (-1.835 ns) equals sign-off's.

Open (each in signoff/pending with its figure and cause):
- Setup on four host-path endpoints into the queue RAM, slew and capacitance, one clock pin's slew and
  shift_clk0's port skew in capture: the ECO stage repairs on extracted parasitics (+0.27 ns before its
  reroute) but routes every signal and clock wire again, which moves them. Two incremental ECO stages were
  tried and did not converge in routing (run records).
- Hold of 12 ps on one skid-buffer clock gate at fast.
- The die-area goal, utilization and the die aspect: the compact outlines did not route.
- SRAM clock taps of ten pins at fast and four BIST clock pins at slow.
- The gate-level `test=conflicts` failure of release3 was a bench case that read back too few neurons; the
  fix (aa89808) passes with random initial state for seeds 1 to 3 at RTL and on release3's netlists (see
  runs/index.rst, Third release run).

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
| `make signoff` | the chip from a clean checkout: flow, ECO stage, sealed and filled GDS, the sign-off command and the own checks (1 hour 55 minutes with `FLOW_CORES=6` in release3) |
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
