Hearthstone-SNE runs
====================

Every run that decided something, failed ones too. Timing is at the slow corner (1.08 V, 125 C) with
5% OCV and 250 ps setup uncertainty, from the flow's own reports. Placement runs use ideal clocks and
placement parasitics. Cell counts and areas are standard cells only, without fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - GR overflow
     - DRC
     - cells / area (um2)
     - record
   * - place-plan
     - before 4fe43e2
     - global route (trial)
     - n/a
     - n/a
     - n/a
     - 14,954
     - n/a
     - about 24,000 / 398,000
     - `Floorplan congestion`_
   * - place-wide
     - before 4fe43e2
     - global route (trial)
     - n/a
     - n/a
     - n/a
     - 651
     - n/a
     - about 24,000
     - `Floorplan congestion`_
   * - place-base
     - 4fe43e2
     - detailed placement
     - -1.09
     - -61.19
     - -0.48
     - not run
     - n/a
     - 24,418 / 398,544
     - `First full-size placement`_
   * - place-select
     - bf971c3
     - detailed placement
     - +0.61
     - 0
     - -0.49
     - not run
     - n/a
     - about 24,600 / 400,995
     - `Crossbar select and routable floorplan`_
   * - place-wide
     - 11f3b34
     - detailed placement
     - -0.26
     - n/a
     - -0.48
     - not run
     - n/a
     - 24,598 / 399,066
     - `Crossbar select and routable floorplan`_
   * - route1
     - 11f3b34
     - GDS with seal ring and fill, whole sign-off
     - -6.21
     - -607.7
     - -0.43 (fast)
     - 0 after 50 iterations
     - 0 (router); 3 density rules (deck)
     - 27,570 / 463,305
     - `First routed pass and sign-off`_
   * - route2
     - dbbe804
     - GDS with seal ring and fill, whole sign-off
     - -5.00
     - -451.8
     - -0.29 (fast)
     - 7 before detailed route
     - 0 (router); 3 density rules (deck)
     - about 28,000 / 479,992
     - `Second routed pass`_
   * - r3f
     - 398db59
     - global route (stopped)
     - -0.53 (placement); -0.44 (tree)
     - n/a
     - +0.08
     - 2,730 gcells at round 40
     - not run
     - about 25,000 / 400,000
     - `Crossbar fence trial`_
   * - r3nf
     - 398db59
     - detailed route
     - +0.46 (placement); +0.05 (global route)
     - 0 (global route)
     - +0.03 (global route)
     - 96
     - see record
     - about 25,600
     - `Crossbar fence trial`_
   * - r4
     - 26b140e
     - detailed route; ECO tried
     - -0.53 (global route); -0.94 (routed, extracted)
     - -11.6 (routed)
     - +0.04 (routed)
     - 116
     - 5 (router)
     - about 28,000
     - `ECO stage on the routed pass`_
   * - release1
     - 0c2b933 to 6cf80f2
     - GDS with seal ring and fill, whole sign-off
     - -1.76 (sign-off); -0.99 (flow)
     - -147.8 (sign-off)
     - -0.01 (func, fast); -0.46 (shift, fast)
     - 100
     - 9,519 (sign-off router check); 26,336 (deck)
     - 28,061 / 474,634
     - `First release run`_
   * - release2
     - 0c81126
     - GDS with seal ring and fill, whole sign-off, own checks, hand-off views
     - -1.98 (sign-off); -1.24 (flow)
     - -257.9 (sign-off)
     - -0.48 (shift and capture, fast); func +0.05 (fast)
     - 100
     - 0 (router check); 0 (deck)
     - 28,148 / 475,376
     - `Release run`_
   * - fp-a1 to fp-b4
     - 39f38b7, cf71a7d (scripts of fb848c6)
     - global route (trials at the die-area goal)
     - see record
     - n/a
     - n/a
     - 11,978 to 20,569, or detailed placement failed
     - not run
     - about 27,000
     - `Compact outline trials`_
   * - main1
     - cf71a7d to fb848c6 (working tree)
     - detailed route; three ECO trials
     - -1.10 (routed, sign-off's extraction scale); after the ECO stage -2.75, -2.61 and -2.06
     - -8.42 (routed)
     - -0.065 (func, fast); -0.26 (capture, fast)
     - 1
     - 0 (router)
     - about 28,000
     - `Third release run`_
   * - release3
     - c391733
     - GDS with seal ring and fill, whole sign-off, own checks
     - -1.83 (sign-off and flow)
     - -2.85 (sign-off)
     - -0.012 (all modes, fast)
     - not recorded
     - 0 (router check); 0 (deck)
     - 28,656 / 492,098
     - `Third release run`_

Floorplan congestion
--------------------

Global routing on the placed design of the plan's floorplan (crossbar strip 100 um, side margins 30 um)
ended with 14,954 overflows, though only 25% of the routing resource was used:

.. code-block:: text

   Metal2          352334        109327           31.03%             1 /  3 / 3933
   Metal3          418609        163543           39.07%             3 /  1 / 5433
   Metal4          358006         46459           12.98%             1 /  3 / 4660
   Metal5          450823         69979           15.52%             2 /  1 / 928
   Total          1579772        389308           24.64%             7 /  8 / 14954

The congestion map puts the overflow over the inner macros of both towers and along the west and east
core edges. The host read and write buses and the BIST lines run vertically between the north-west
region and the channels, and they cannot cross a tower below Metal5. A crossbar strip of 160 um cut the
overflow to 4,333, and side margins of 60 um with it to 651. These were trial global routes outside the
flow on an earlier RTL snapshot. The wider strip and margins lower the utilization further, so the next
run first looks for the nets that cause the overflow before the floorplan changes.

First full-size placement
-------------------------

The first placement of the complete RTL at full size, with scan flops swapped in, on the plan's floorplan.

- The die is pad-limited. The 17 west pads need 1,378 um between the corner cells, which sets the core at
  1,687.7 x 1,338.1 um (c = 185 um) and the die at 2,362.6 x 2,018.5 um. The free area is 990,710 um2.
- Utilization after detailed placement is 40.2% (398,544 um2 of standard cells). Clock tree, repair and
  hold buffers typically add 15 to 25%, so the final figure will be about 46 to 50%, short of the 52%
  target. The design has about 24,400 cells against the plan's estimate of 31,000, with ``LANES`` already
  at its largest legal value, so the core cannot shrink to 52% without adding logic.
- The eight chains hold 429, 429, 429, 428, 428, 428, 428 and 428 flops. Group 0 lends flops to chains 4
  to 7, whose phases fall from 20 or 30 ns to 0.
- Setup misses by 1.09 ns. The worst path runs from the fetch's ``word_select`` register in the
  north-west, through the crossbar's word select, synapse decode and room check, into a bank FIFO entry:

.. code-block:: text

   0.32    0.32 v u_core/u_fetch/word_select[1]$_DFFE_PN0N_/Q (sg13g2_sdfrbpq_1)
   1.16    3.00 ^ u_core/u_xbar/_4266_/Y (sg13g2_nor2_1)
   0.86    6.92 ^ u_core/u_xbar/_6198_/Y (sg13g2_xnor2_1)
   0.89    7.81 v u_core/u_xbar/_6930_/Y (sg13g2_inv_1)
           8.79   data arrival time
           7.70   data required time
          -1.09   slack (VIOLATED)

The select leaves a flop far from the crossbar and fans out to 64 data bits. The fix is in the RTL: the
last delay stage of the word's valid and select moves from the fetch into the crossbar, so the long wire
gets its own cycle, and the select is one-hot with a copy for each synapse lane.

Crossbar select and routable floorplan
--------------------------------------

The crossbar now registers the fetch's read flag and RAM number beside its word select (design review
S5). On the plan's floorplan setup at detailed placement went from -1.09 ns to +0.61 ns, and the bench
still passes with the same 3.987 synapses a cycle.

The placement check then found cells without a supply: a row piece between a macro's halo and the core
edge, and a row whose rail touched the keep-out's Metal1 to Metal4 obstruction, reached no TopMetal1
strap (``[ERROR PSM-0069] Check connectivity failed on VSS``). Row pieces shorter than the strap pitch
and rows within 2 um of the keep-out are now removed.

The floorplan that the clock tree and routing runs use widens the crossbar strip to 160 um, the side
margins to 100 um and the weight channels to 120 um (design review S3). On it:

.. code-block:: text

   Floorplan: core 1887.36 x 1338.12 um, channel c = 166.1 um, keep-out 378.00 um, die 2562.24 x 2018.52 um
   utilization: 32.5% (cells 399066 um2, free area 1229351 um2), accepted 30% to 47% at 3_5_place_dp
   scan chains: lengths 429 429 429 429 429 429 429 428

Setup at detailed placement is -0.26 ns (13 endpoints), inside the 5% bar of -0.42 ns, with ideal
clocks. Hold at -0.48 ns is on SRAM data pins and is left to the clock tree's early macro tap.

First routed pass and sign-off
------------------------------

The first pass from placement to GDS on the routable floorplan, with the clock tree's early macro taps,
routing on Metal2 to Metal5, the kit's seal ring and metal fill, then the whole sign-off command in all
four modes at the three corners (24 minutes). Detailed routing ended with no violation. The flow's final
report gave setup -4.82 ns and hold -0.53 ns; sign-off, with its own extraction, gave:

.. code-block:: text

   FAIL  slack  setup/func/slow_1p08V_125C: -6.2052 ns, u_core/u_regs/command_address_q[1]$_DFF_PN0_/Q to
                u_core/u_regs/reg_rdata[11]$_DFF_PN0_/D; 468 of 8377 endpoints miss
                hold/func/fast_1p32V_m40C: -0.43473 ns ... to u_core/u_queue_ram/b_rdata[5]$_DFF_P_/SCD
                hold/shift/slow_1p08V_125C: -4.0145 ns, scan_in[0] to u_core/u_regs/staging_q[0]$_DFF_PN0_/SCD
   FAIL  electrical  slew/func/slow_1p08V_125C: 423 pins over; worst u_core/u_xbar/_4896_/B 6.549 ns
   FAIL  drc    AFil.g, AFil.g2, GFil.g (Activ and GatPoly density)
   PASS  lvs, equiv, rtl, grid, antenna, placement, structure, macros, bench, coverage, mutants, sdc

Diagnosis:

- The setup miss is the register read mux of ``hs_regs``. The host read data of the four weight RAMs
  (4 x 64 bits) and of the four bank RAMs (4 x 32 bits) cross the die to the north-west, and the global
  route stage left its repair to the ECO stage, so single ``a22oi_1`` gates drive millimetres of wire
  (4.82 ns and 3.56 ns on two gates). The same nets carry most of the slew and capacitance misses. The
  cure is in the RTL: select the weight word beside the weight tower (the crossbar's one-hot select
  already picks it) and the bank word beside the bank tower, so that 64 and 32 bits travel instead of
  384.
- The shift hold miss comes from a 0 ns minimum input delay on ``scan_in`` against 4 to 6 ns of shift
  clock latency at the head flops. It needs hold repair with the shift constraints, which the flow does not
  yet read.
- The scan run of the bench fails on the final netlist: the bench toggles ``scan_en`` with
  ``test_mode`` at 0, and the inserted scan flops take ``scan_en`` straight from the pad, so functional
  state shifts. Gating the scan enable with ``test_mode`` in the scan insertion cures it.
- Activ and GatPoly fill were left out because the kit's ``filler.py`` did not finish that step on this
  die.

The project's own checks on the same layout:

.. code-block:: text

   hold buffers on 6_final: 366 cells, 5976.6 um2 of 463305.2 um2 standard-cell area, 1.29% (limit 8.0%)
   utilization: 37.7% (cells 463305 um2, free area 1229351 um2), accepted 50% to 54% at 6_final
   TM2.bR violations: 0
   check_clock_tap: FAILED with 14 failures (slow), 4 failures (fast)
   SCAN PASS: 8 chains, 944 shift cycles, seed 1 (19 s, netlist of .../route1/6_final.odb)
   BIST PASS: all ten fail flags clear, and all ten set with invert (122 s, netlist of .../route1/6_final.odb)
   rail  sources   power_mw      drop_mv  drop_mv x1.25 pct_x1.25   limit  result     (func, dense burst)
   VDD         3      62.10        17.00          21.25      1.97     2.0  ok
   VSS         3      62.10        13.70          17.12      1.59     2.0  ok
   rail  sources   power_mw      drop_mv  drop_mv x1.25 pct_x1.25   limit  result     (shift, estimate)
   VDD         3      16.90         4.91           6.14      0.57     2.0  ok
   VSS         3      16.90         2.35           2.94      0.27     2.0  ok

The IR check still fails, because only the east and west core supply pads have straps to the core ring,
so each rail is fed from three pads. The shift activity is an estimate (0.5 toggles a shift cycle on every
scan flop), and the func activity comes from an RTL simulation of the dense burst mapped onto the
netlist.

The SRAM clock taps range from 0.55 to 1.27 ns at slow: the weight RAMs' taps are short (0.78 ns on A_CLK
of W0 and W1, 0.55 ns on their BIST clocks) and the banks' BIST clocks long (1.27 ns).

Second routed pass
------------------

The same tree as route1, with timing repair at global route, the incremental reroute capped at five
congestion rounds, and the seal ring sized with the die's sides crosswise (the kit's script takes its
width along y). The flow's report gave setup -3.94 ns and hold -0.35 ns at fast. Sign-off (its figures are recorded in
runs/signoff.csv):

.. code-block:: text

   OPEN  slack  setup/func/slow_1p08V_125C: -4.9954 ns, u_core/u_xbar/word_select_q[1]$_DFFE_PN0N_/Q to
                u_core/u_xbar/g_bank[3].g_entry[3].entry_q[6]$_DFF_PN0_/D; 457 of 8377 endpoints miss
                hold/func/fast_1p32V_m40C: -0.28754 ns, 4 of 8119 endpoints
                hold/shift/slow_1p08V_125C: -4.1795 ns, scan_in[0] to u_core/u_regs/staging_q[0]$_DFF_PN0_/SCD
   PASS  crossings, power, ir (after the crossing list and the workload's SCLK period were corrected);
         power_mw=29.258 in the dense burst
   OPEN  drc    AFil.g, AFil.g2, GFil.g (Activ and GatPoly density), as in route1
   PASS  lvs, equiv, rtl, grid, antenna, bench, coverage, mutants

Repair at global route moved the worst setup path from the host read mux to the crossbar. The crossbar's
cells spread into the weight channels and the west margin, where a ``nor2_1`` drives 0.50 pF across
110 um (4.4 ns). The next run keeps ``u_xbar`` in the crossbar strip with a region, and narrows the host
read path in the RTL (design review S3). An ECO stage on route1 took setup from -4.82 to -1.78 ns and
hold to +0.08 ns before its antenna repair stopped with DRT-0352; that stage has not completed.

Own checks on route2: hold buffers 1,147 cells, 3.93% of the cell area; utilization 39.0%; TopMetal2
spacing clean; scan shift through all eight chains and BIST pass on the netlist; IR drop at 1.25 times
the power func VDD 1.97% and VSS 1.62%, shift VDD 0.59% and VSS 0.40% (three pads a rail); SRAM clock
taps 0.51 to 1.28 ns at slow, with 15 of 30 pins outside the window.

Crossbar fence trial
--------------------

Two placements of the RTL with the narrowed host read path (9946c63), one with the crossbar's cells in an
exclusive region over the strip between the towers (r3f) and one without (r3nf). The global placer counted
every placement blockage of the core inside the region and stopped at once:

.. code-block:: text

   [INFO GPL-0017] Fixed instances area:       151974.144 um^2
   [INFO GPL-0019] Utilization:                   526.306 %
   [ERROR GPL-0301] Utilization 526.306 % exceeds 100%.

With the blockages held back during global placement the fenced run placed, but it was worse at every
stage, and global routing did not converge over the bank tower:

.. list-table::
   :header-rows: 1

   * - figure
     - fenced (r3f)
     - free (r3nf)
   * - setup at detailed placement (ideal clocks)
     - -0.53 ns
     - +0.46 ns
   * - setup after the tree and its repair
     - -0.44 ns
     - +0.22 ns
   * - global route overflow at round 40
     - 2,730 gcells
     - 97 gcells

The crossbar's decode and room check need the four weight words and the bank FIFO state together, and a
1,040 um tall strip spreads them further than the free placement does. The fence was dropped. The free run
finished global routing with 96 overflowing gcells, mostly horizontal at the east mouth of weight channel
C2, and setup of +0.05 ns after repair on global-route parasitics. Its first global route took 25 minutes,
because the router dropped the clock nets' spacing rules one at a time and restarted its 50 rounds each
time; the tree's rules are now taken off after the tree is built.

Shift hold in the flow
----------------------

The tree stage now repairs hold with the shift constraints after its functional repair. Three problems
showed on the way, each in the stage's log:

- The functional constraints hold ``test_clk`` at 0 by case analysis, so the shift clocks had no source
  (``STA-1062 ... missing paths from master clock test_clk``) until that case was taken off.
- The shift constraints still time the functional data pins. With a margin of 0.2 ns, 2,273 endpoints
  took 2,469 hold buffers; with 0.05 ns the repair touches only real misses.
- In test mode the event and SPI domains of group 0 clock 1.2 to 1.5 ns ahead of the core clock's group 0,
  so their crossings into the core clock, which are asynchronous in functional mode, became same-clock
  hold misses of over a nanosecond. Buffering them cost functional setup: from +0.22 ns to -2.42 ns in
  r3nf. Delay cells on those two clock muxes' test inputs now align the domains before the repair (the
  event domain from 1.55 to -0.31 ns, SPI from 1.21 to -0.05 ns), and the same run then kept +0.22 ns
  with 159 hold buffers for shift (138 endpoints, worst -2.37 ns before repair, on ``scan_in``).

ECO stage on the routed pass
----------------------------

The ECO stage repairs on the routed layout's own extraction and then routes every signal wire again.
On r4 (26b140e) it first repaired functional setup and hold and then hold in the test modes, and the test
modes' delay cells undid the functional repair:

.. code-block:: text

   ECO before: setup WNS -0.944 ns, TNS -11.644 ns, hold WNS 0.035 ns, TNS 0.000 ns
   Hold in shift mode before repair: -0.587 ns
   [INFO RSZ-0032] Inserted 394 hold buffers.
   ECO after repair, before routing: setup WNS -2.391 ns, TNS -13.887 ns, hold WNS 0.080 ns

The worst path ran from the event receiver's head register into ``event_code``, the same cone as the
event FIFO's crossing into the core clock, which is a same-clock path in test mode. With the test modes
repaired first and the functional repair after them, the same database reached setup +0.002 ns and hold
+0.080 ns before routing, with shift hold still +0.038 ns. That is the stage's order now.

On the first release run's routed database, the reroute took the stage from +0.001 ns before routing to
-0.99 ns after it. Repaired with a 0.5 ns setup margin and 20% slew and capacitance margins, the same
database reached +0.109 ns before routing and -1.24 ns after it, so the margin bought nothing measurable
against the reroute's own spread of about a nanosecond.

A second, incremental round, which routed again only the nets of added or changed cells, stopped in the
detailed router on 48 untouched nets at SRAM and pad pins whose stored wires it could not read back
(``[ERROR DRT-1010] Unsupported non-orthogonal wire``). The stage keeps one round that routes everything
again.

First release run
-----------------

``make signoff FLOW_CORES=8`` from a clean checkout of 0c2b933, with the ECO stage run again at 6cf80f2 after
the order above was fixed. Global routing took 4 minutes with the clock nets' spacing rules off, against
25 to 31 minutes on r3nf and r4. The ECO stage reached +0.001 ns before its reroute and -0.99 ns after it.
Sign-off (its summary line):

.. code-block:: text

   SIGNOFF FAIL hearthstone (not signed off): 21 passed; failed: gatesim, routing, clocks, record;
   open: mutants, drc, slack, electrical

- clocks and gatesim failed only because their pending rows had nothing left under them: every clock
  item passed (evt_clk and shift_clk0 port skew, clock-pin slew), and the bench's scan run passes on the
  final netlist with the gated scan enable.
- Activ and GatPoly density pass. The deck found 22,283 M2.d, 3,100 M3.d and 947 M4.d (minimum area)
  markers, and the router check 9,519 Min_Area markers: the ECO stage wrote its database after extraction,
  which drops the detailed router's patches. It now writes first. The deck also found Slt.c.TM1 and
  Slt.c.TM2 on six 40 um pad straps (wider than 30 um without slits); straps are now at most 30 um.
- Static IR drop 0.28% in sign-off, and in the own check, with all twelve core supply pads as sources, at
  1.25 times the dense burst's power 1.00% on VDD and 1.69% on VSS; LVS, antennas, equivalence and
  crossings pass.
- Setup -1.76 ns (func, slow) on the crossbar's decode from the weight capture registers, 372 endpoints;
  hold -0.009 ns (func, fast) on two weight RAM data pins.
- Shift and capture hold miss at the typical and fast corners (-0.38 and -0.46 ns), where the flow's
  repair did not look: it holds the slow and fast libraries in one session, and the shift clocks are
  generated clocks, whose latency then mixes the corners. capture setup misses by 0.80 ns from scan_en
  to the clock gates' test pins, and scan_out[5] by 0.53 ns (its chain ends on a group 0 flop, timed
  against the group 2 edge).
- Own checks: scan shift and BIST on the final netlist pass, four-state passes, hold buffers and TopMetal2
  spacing pass; the SRAM clock taps miss (weight RAMs 0 and 1 at 0.28 to 0.30 ns at slow and down to
  -0.13 ns at fast), and utilization is 38.6%. The scan must-fail case assumed that chain 3 mixes phases,
  which it did not here; it now edits the first chain that does.

Incremental ECO trial
---------------------

A trial of an ECO that keeps the routed wires and routes again only what the repair changed, on the first
release run's routed database (outside the flow). Started from a database that had been extracted in the
same session, the detailed router refused 48 stored wires (``DRT-1010``); started from the routed database
with parasitics read from a SPEF of an earlier session, it read every wire, which points at the extraction's
dropped patches as the cause. It then stopped on a SRAM pin without access point
(``[ERROR DRT-1231] Pin u_core/u_weight_ram_3/u_macro/A_DOUT[21] does not have access point``). With the wires
of every net on a SRAM pin removed as well (2,938 nets), routing converged to one violation, but its antenna
round stayed at 58 violations through 43 iterations and the trial was stopped. The flow keeps the ECO that
routes every wire again.

A second incremental stage, on release2's routed database (outside the flow, four threads), ran as separate
sessions: an extraction that only writes the SPEF (so that the routing session never reads wires back
after an extraction), test-mode hold repaired with one corner loaded per session, functional repair at slow
and fast, legalization of the changed cells with every other cell locked and a 6 um placement blockage in
front of each macro's pin edge, and an incremental global and detailed route of the nets of changed cells.
The per-corner hold repair worked (shift hold +0.009, -0.146 and -0.210 ns at slow, typical and fast
before, +0.05 ns at each after, with 1, 34 and 108 delay cells), and the functional repair reached
+0.092 ns before routing. The routing did not converge:

.. list-table::
   :header-rows: 1

   * - route
     - violations
   * - the input database routed again without changes
     - 1 after 3 iterations
   * - incremental, 705 nets of 349 changed cells
     - 4,454, then 514, flat for 20 iterations
   * - every signal wire routed again, same placement
     - 14,678, then about 518, flat

``DRT-1231`` came back on ``u_weight_ram_3/u_macro/A_DOUT[21]``, a net the ECO never touched, despite the
pin-access strips; removing the wires of the macro pins within 100 um cleared it. 347 of the 514 markers
lay within 0.5 um of a changed cell's pin, mostly Metal2 shorts around the delay cells that the fast-corner
hold repair packed into the event receiver. The delay cells also took functional setup to -1.67 ns on the
event FIFO cone before the functional repair recovered it. The cause of the stall was not found, so that
stage was not taken into the flow; the next attempt should route with the functional repair's cells only,
to separate the two causes, and balance the event domain's test clock per corner instead of padding its
data paths.

Release run
-----------

``make signoff FLOW_CORES=8`` from a clean checkout of 0c81126, in one piece: flow, ECO stage, sealed and
filled GDS, the sign-off command and the own checks, in 2 hours 9 minutes. ``make handoff`` then
wrote the GDS, LEF, a Liberty view per corner, netlist, SPEF and the SDC per mode. The run repeats the
first release run up to the ECO stage's repair (+0.109 ns before its reroute, -1.237 ns after it) and
differs in the pad straps (30 um at most) and the ECO stage's database, written before extraction.

.. code-block:: text

   SIGNOFF FAIL hearthstone (not signed off): 21 passed; failed: gatesim, drc, record;
   open: mutants, routing, slack, clocks, electrical

gatesim and drc failed only on their stale pending rows: the bench's scan run passes on the final
netlist, and the kit's decks find no marker outside the pads' black boxes (density and slit rules pass).
record failed because runs/signoff.csv still held route2's figures. A second run of the command on the same
layout with ``--record`` and the renewed pending rows wrote them and ended
``SIGNOFF OPEN hearthstone (not signed off): 23 passed; open: mutants, routing, slack, clocks, electrical``. The router check and LVS are clean. Figures from the report:

.. list-table::
   :header-rows: 1

   * - figure
     - route2
     - release2
   * - setup, func, slow
     - -5.00 ns, 457 endpoints
     - -1.98 ns, 396 endpoints
   * - hold, func, fast
     - -0.29 ns
     - +0.05 ns
   * - hold, shift, slow / fast
     - -4.18 ns / not shown
     - -0.36 ns / -0.48 ns
   * - scan_out output setup
     - -7.83 ns
     - -0.43 ns (one port)
   * - clock items
     - port skew 0.66 and 1.97 ns, slew 525 ps
     - one pin at 155 ps (typical)
   * - slew / capacitance pins over (slow)
     - 152 / 63
     - 189 / 51
   * - DRC (deck) and router check
     - density rules; top layer
     - clean; top layer (``tool:`` row)
   * - static IR drop (sign-off)
     - passed, 3 pads a rail
     - 0.28%, 6 pads a rail

The setup miss sits on the crossbar's decode from the weight capture registers in the channels. The ECO
stage repairs it on extracted parasitics, but its reroute of every wire moves about a nanosecond of slack,
and the incremental ECO that would avoid that did not finish its antenna round. Own checks on the same
layout: scan shift through all eight chains and BIST on the final netlist pass, four-state passes, hold
buffers 2.44% of the cell area, TopMetal2 spacing clean, signal layers clean, static IR drop at 1.25 times
the power 1.00% (VDD) and 1.67% (VSS) in the dense burst and 0.20% and 0.40% in shift, utilization 38.7%
(miss), SRAM clock taps (miss, weight RAMs 0 and 1 at 0.40 to 0.49 ns at slow and down to -0.05 ns at
fast). Every must-fail case failed as it should except the utilization one, which could not run: the ECO
stage's results held no placed database. The stage now copies it, and the case, run by hand on
release2's results, failed as it should (32.4% at placement).


Flow against sign-off timing
----------------------------

On release2's layout the ECO stage read -1.24 ns of setup (func, slow) after its reroute and sign-off
read -1.98 ns. We timed the same database (sign-off's ``final.odb``), Liberty files and ``func.sdc`` in one
OpenROAD session at the slow corner with each SPEF in turn:

.. list-table::
   :header-rows: 1

   * - parasitics
     - WNS (ns)
   * - sign-off's extraction (``slow_1p08V_125C.spef``)
     - -1.903
   * - the ECO stage's extraction (``eco_output.spef``)
     - -1.168
   * - the ECO stage's extraction with ``*C_UNIT 1.12 PF``
     - -1.903

Both extractions hold the same nets with the same resistances and capacitances, including 20 ohm vias.
Sign-off reads the slow corner with its capacitance scaled by 1.12 (``*C_UNIT 1.12 PF``) and the fast
corner by 0.88, and the flow read both at nominal. The worst paths carry long wires, so the 12% of wire
capacitance is the whole 0.74 ns of the flow's miss. Sign-off's own session read -1.977 ns on the same path
(weight RAM 1's capture register to a bank FIFO write pointer); the last 0.07 ns between its session and
ours was not traced. The flow now scales its per-layer estimates the same way for each corner (``flow/layer_rc.tcl``)
and reads each corner's extraction with the sign-off scale.

Compact outline trials
----------------------

The lock's die-area goal (at most 4,650,000 um2) and the 52% utilization target both ask for a core of
about 1,624 to 1,629 um by 1,338 um (die 2,299 to 2,304 um by 2,018.52 um, aspect 1.14), where the towers
floorplan has 1,887 um. ``flow/floorplan.tcl`` now derives the core width from the 52% rule at the
pad-limited height and holds it to the goal; ``FLOORPLAN_ARRANGEMENT`` selects the towers or the rows
arrangement. Each trial ran to global route with three or four threads. Trials a1, a2 and b1 ran the RTL
before the pipeline change (as at 39f38b7), b2 to b4 the RTL with the transport register (cf71a7d), which
is 2% larger; fb848c6 holds the scripts of all of them.

.. list-table::
   :header-rows: 1

   * - trial
     - arrangement and settings
     - core (um)
     - setup after the tree and repair (ns)
     - global route overflow
   * - fp-a1
     - towers, 20 um margins, 56.5 um strip
     - 1,623.84 x 1,338.12
     - -0.59 (before repair); stage failed in its repair (DPL-0036)
     - 20,569
   * - fp-a2
     - towers, 10 um margins, 76.5 um strip
     - 1,623.84 x 1,338.12
     - +0.01
     - 11,978
   * - fp-b1
     - rows, 10 um margins, 34.9 um centre gap, weight channel 120 um, bank channel 166 um
     - 1,623.84 x 1,338.12
     - -0.89 (before repair)
     - 12,179
   * - fp-b2, fp-b3
     - rows, no side margins, 59.7 um gap, crossbar held in the weight channel (150 and 130 um)
     - 1,628.64 x 1,338.12
     - n/a
     - detailed placement failed (DPL-0036, 60 cells)
   * - fp-b4
     - rows, no side margins, 59.7 um gap, weight channel 150 um, crossbar free
     - 1,628.64 x 1,338.12
     - -0.32 (before repair)
     - 12,036

In the towers trials the crossbar (67,600 um2 at synthesis, about 5,500 cells) did not fit in a 56 to
76 um strip. The placer spread it along weight channel C1 and the strip (2,100 cells in C1, 2,700 in the
strip), and its nets then crossed the towers: in fp-a2, 2,846 overflowing gcells over the weight tower
and 2,622 in the strip, crossbar nets first. More than half of all overflow (6,648) lay outside the core,
where the router pushed wires through the pad ring to get past the towers. In the rows trial fp-b1, 417
nets crossed the upper weight row through the 35 um gap between W2 and W3 (202 of them the crossbar's,
whose cells the placer split between the two channels) and 514 crossed the upper bank row. Holding the
crossbar in the weight channel (fp-b2, fp-b3) left no room there for the weight capture registers and
the macros' tie cells, and widening the gap to 60 um without that (fp-b4) left the overflow where it was.
A crossbar region over the towers' strip on the routable floorplan (main2, with the RTL of cf71a7d) failed
detailed placement too (45 cells outside the region), as an earlier fence of the strip had overflowed
global routing (Crossbar fence trial); the region option was removed again. We did not find a compact arrangement that routes: at this size the macros take
91% of the core width in every row they share, and only Metal5 crosses them. The towers floorplan with
100 um margins and a 160 um strip stays (main1 below), and the die-area goal, utilization and the die
aspect are listed misses.

Third release run
-----------------

The RTL with the transport register (cf71a7d), the scan outputs timed on their chains' tails, the flow's
parasitics scaled per corner as sign-off's, the reset trees sized up, and the towers floorplan, through
``make signoff FLOW_CORES=6`` from a clean checkout of c391733 in 1 hour 55 minutes. Sign-off's summary line:

.. code-block:: text

   SIGNOFF FAIL hearthstone (not signed off): 23 passed; failed: gatesim, clocks, record;
   open: slack, electrical, goals

.. list-table::
   :header-rows: 1

   * - figure
     - release2
     - release3
   * - setup, func and bist, slow
     - -1.98 ns, 396 endpoints, TNS -257.9 ns
     - -1.83 ns, 4 endpoints, TNS -2.85 ns
   * - hold, func, fast
     - +0.05 ns
     - -0.012 ns (one skid-buffer clock gate)
   * - hold, shift and capture (slow / typical / fast)
     - -0.36 / -0.41 / -0.48 ns
     - met / met / -0.012 ns (the same clock gate)
   * - scan_out output setup
     - -0.43 ns (scan_out[5])
     - met
   * - ECO stage's last figure against sign-off's
     - -1.24 against -1.98 ns
     - -1.835 against -1.835 ns
   * - clock items
     - one pin at 155 ps (typical)
     - one pin at 166 ps (typical); shift_clk0 port skew 1.30 ns in capture (limit 1.2)
   * - slew / capacitance pins over, slow
     - 189 / 51
     - 180 / 27
   * - mutants
     - 25 of 30
     - 26 of 30
   * - cells / area
     - 28,148 / 475,376 um2
     - 28,656 / 492,098 um2

The crossbar's decode is gone from the worst paths. The setup miss now sits on four host-path endpoints,
the command address into the queue RAM's port B address, which carry seven hold delay cells for the SRAM's
input hold and, after the ECO stage's reroute, two ``sg13g2_buf_1`` fanout buffers driving 409 and 252 fF.
The ECO stage's repair reached +0.27 ns before its reroute; routing every signal and clock wire again took
it to -1.835 ns. On main1 (the same RTL, routed in the working tree) three versions of the stage ended at
-2.75 ns (the flow's stage), -2.61 ns (without its test-mode hold repair) and -2.06 ns, TNS -4.07 ns (also
keeping the clock nets' wires, with the extraction in a session of its own). Each reroute lengthened a
few nets: in the last, one readout net of a ``sg13g2_nand3_1`` grew to 406 fF. The last version, run on
release3's own routed database, ended at -2.06 ns, TNS -3.09 ns, against the flow's stage's -1.835 ns and
-2.85 ns there, so the flow keeps its stage.

The gate-level ``test=conflicts`` runs failed for seeds 2 and 3 on both netlists: the skid reset case,
added in this round, read back too few neurons after the interrupted step (neuron 500 off by 248 and 124),
so the bench, not the design, was wrong. Its fix (aa89808) passes at RTL with random initial state for
seeds 1 to 3, and the command's gate-level check run again with it on release3's netlists passed 24 of
24 items (``signoff run ... --only gatesim``). ``record`` failed because runs/signoff.csv held release2's figures; a ``--record`` run of the
changed checks on the same layout renewed it.

Own checks on release3: scan shift through all eight chains (959 shift cycles) and BIST on the final
netlist pass, four-state passes, hold buffers 2.78% of the cell area, TopMetal2 spacing clean, signal layers
clean, static IR drop at 1.25 times the power 1.39% (VDD) and 1.93% (VSS) in the dense burst and 0.26% and
0.35% in shift. Utilization (40.0%) and the die aspect (1.269) miss, and the SRAM clock tap misses on ten
pins at fast (0.36 to 0.39 ns) and four BIST clock pins at slow (1.14 to 1.17 ns). Every must-fail case
failed as it should.


Own IR check against sign-off's
-------------------------------

On release3's layout the sign-off command's ir item read 0.24% (VDD) and 0.27% (VSS), and the own check
1.39% and 1.93% in the dense burst at 1.25 times its power. We rebuilt both solves on release3's
``6_final.odb`` (OpenROAD ``analyze_power_grid``, one session a variant, outside the flow), reproduced each
figure exactly, and changed one input at a time. The gap was mainly an error in the own check: it solved
the grid with the platform's signal-wire fit, not the kit's resistances. ``set_layer_rc`` in the flow's
``setRC.tcl`` also writes its value into each layer of the database, and the grid analysis takes it before
the technology LEF's. In the own check's session:

.. code-block:: text

   Metal1: 1.3673216000000001 Ohm per square
   Via1: 2 Ohm per cut

against 0.135 ohm a square and 20 ohm a cut in the technology LEF (Metal2 and Metal3 5x and 3x too high,
every via ten times too low). With Metal1 ten times too resistive, a rail under a cluster of clock buffers
set the worst node, which hardly depended on the total power.

.. list-table::
   :header-rows: 1

   * - step, VSS (the worse rail in both)
     - drop (mV)
     - percent
   * - sign-off's inputs (kit resistances, sources at the bond pads, its 30.2 mW over the whole bench run, 1.20 V)
     - 3.21
     - 0.27 of 1.20 V
   * - the own check's power (66.2 mW, the dense burst alone, slow corner)
     - 5.09
     - 0.42
   * - 1.08 V
     - 5.65
     - 0.52 of 1.08 V
   * - the database's resistances
     - 16.90
     - 1.57
   * - sources where the pad straps meet the core ring (the own check's figure at 1.0 x power)
     - 16.70
     - 1.55
   * - times 1.25
     - 20.87
     - 1.93

The rest of the gap is intended: the own check takes the dense burst (about 0.1 ms of the bench's 9.1 ms),
the slow supply and 1.25 times the power, as the specification's Power grid section asks. The check now
sets the technology LEF's resistances (commit 17a9fb3) and lists them in its report. On release3 it then
reads 0.57% and 0.61% in the dense burst at 1.25 x, and its must-fail case still fails (6.77%). Not run:
metal resistance at 125 C, which neither solve models, and current density.

Netlist capture simulation and shift activity
--------------------------------------------

The netlist scan simulation now captures once between load and unload, with the interface's procedure
(``test_clk`` paused after the group 3 edge, ``scan_en`` changed, ``test_clk`` resumed 10 ns later), and
requires exactly one capture pulse on each group's clock. It then compares the flops whose captured value
the loaded pattern alone fixes: flops behind a clock gate whose enable comes from a scan flop loaded with 0
(they keep their bit), flops on an ungated clock whose D is another scan flop's Q (they take its bit), and
the two tied first stages of the reset synchronizers. On release3's final netlist:

.. code-block:: text

   SCAN PASS: 8 chains, 959 shift cycles, capture of 1236 flops with 16 clock gates held shut, seed 1

640 held, 594 copied and 2 tied flops were checked. A gate whose enable is rewired to ``test_mode`` fails
(16 held flops captured ``x``), and ``scan_en`` held high through the capture fails (no capture pulse, 594
mismatches). The check covers the capture path, the scan_en window and the phase order, not the logic
function: the 30 gates with logic enables and the flops behind them are not checked.

The passing run also records the last 512 shift cycles of random data as a VCD, which the IR check's shift
mode reads in place of the earlier estimate of 0.5 toggles a shift cycle. On release3 every one of the
3,551 scan flop outputs was annotated, at 0.510 toggles a shift cycle. Shift power rose from 17.7 to
23.4 mW, mostly clock power (1.57 to 5.50 mW): the estimate had left the group clocks at a propagated
1.5e7 transitions a second where the simulation gives 5.0e7. The simulation has zero delay, so glitch
power is missing, and the SRAMs' power follows their behavioural models with random control states.

Host command paths and the ECO touch-up
---------------------------------------

release3's four worst setup endpoints (-1.83 ns) were host accesses: the register unit's command address
into the queue RAM's port B address, behind seven SRAM input-hold delay cells and two ``sg13g2_buf_1``
fanout buffers that the ECO stage's reroute had left driving 409 and 252 fF. The command registers load
when a request is synchronized and hold until the acknowledge, and a host chip select reaches a macro two
``clk`` edges after they load at the earliest, so these paths are now timed over two cycles
(``constraints/host_access.tcl``), with the assertion ``host_command_held`` in the RTL. The bench passes 18
of 18 runs with it; a copy whose command gate opens a cycle late fails it:

.. code-block:: text

   fail run/test=reset,seed=2,...: %Error: hs_regs.sv:522: Assertion failed in
   hearthstone_tb.dut.u_core.u_regs.host_command_held: 'assert' failed.

The first release4 start stopped in floorplanning: the scan swap destroys each flop and creates its twin,
so the exceptions lost their startpoints and the stage wrote ``-from`` with nothing after it. The scan swap
now removes them and sets them again on the twins.

On release3's layout with the multicycle path (our session, sign-off's slow SPEF) the worst path became the
crossbar's at -0.86 ns, through a hold delay cell and an ``sg13g2_a21oi_2`` driving 319 fF at 2.06 ns of
slew, again a net that the reroute had lengthened. The ECO stage's first round routes every wire again, so
touch-up rounds now follow it (``flow/eco_touchup.tcl``): each reads the previous extraction, repairs slew
and capacitance (test controls included), buffers SRAM inputs over 0.55 ns at the pin and register clock
pins over 190 ps halfway along their wire, repairs test-mode hold, then functional setup and hold, and routes
again only the nets of the cells it added or resized. The trial ran on a copy of release3's ECO result
(run t1, six threads); figures are sign-off's (``--only parasitics,slack,electrical,clocks``):

.. list-table::
   :header-rows: 1

   * - figure (slow unless named)
     - release3
     - touch-up 1
     - touch-up 2
     - touch-up 3
   * - setup WNS (ns)
     - -1.83
     - -0.36
     - -0.70 (a write-enable path that the trial's constraints missed)
     - -0.45 (event ring address into the queue RAM)
   * - hold WNS (ns), fast
     - -0.012
     - +0.006
     - -0.082 (capture, scan_en into clock gate test pins)
     - -0.018
   * - slew / capacitance pins over
     - 180 / 27
     - 98 / 14
     - 52 / 7
     - 8 / 9
   * - clock pin slew, typical
     - 166 ps (one pin)
     - met
     - met
     - met
   * - nets routed again, routing and antenna violations left
     - n/a
     - 203, 0, 0
     - 140, 0, 0
     - 128, 0, 0

Each round routed clean in about 15 minutes. Two causes kept the rounds from converging at once:
repair_design judges its new nets on a placement estimate, and routed nets detour around the macros
(weight RAM DIN pins stayed at 1.3 ns behind a ``buf_4`` that repair_design left alone, hence the buffers
at the SRAM pins), and buffering ``scan_en`` broke capture-mode hold on the clock gates' test pins (hence
the test-mode hold repair in each round). The third round's setup miss came from its own new net routed
longer than estimated (0.11 ns before routing), so the touch-up's setup margin rose from 0.1 to 0.3 ns.
The flow runs three rounds. The port skew of shift_clk0 in capture (1.28 ns against 1.2 ns on the staging
registers) was not addressed: those 32 registers of group 0 sit beside the weight tower, six clock stages
below their gate.

Fourth release run
------------------

``make signoff FLOW_CORES=8`` on a clean checkout of c1ddf4e (the host multicycle paths, three touch-up
rounds after the ECO stage's reroute, the kit's resistances in the IR check, the capture simulation and the
hand-off), 1 hour 50 minutes. The flow's routed result read -3.33 ns before the ECO stage, +0.22 ns after
its repair and -3.33 ns after its reroute; the touch-up rounds took it to -1.05 ns, where their repair
stopped. Sign-off's summary line:

.. code-block:: text

   SIGNOFF FAIL hearthstone (not signed off): 24 passed; failed: clocks, record; open: slack,
   electrical, goals

.. list-table::
   :header-rows: 1

   * - figure
     - release3
     - release4
   * - setup, func and bist, slow
     - -1.83 ns, 4 endpoints (host address)
     - -1.05 ns, 2 endpoints, TNS -1.32 ns (lane result into the readout)
   * - setup, capture, slow
     - met
     - -1.14 ns, 145 scan enables, TNS -60.7 ns
   * - hold, all modes and corners
     - -0.012 ns
     - met (+0.062 ns)
   * - clock pin slew (typical), shift_clk0 port skew (capture)
     - 166 ps; 1.30 ns
     - met; met (both pending rows stale, so ``clocks`` failed)
   * - slew / capacitance pins over, slow / typical / fast
     - 180 / 27, 37 / 18, 16 / 14
     - 13 / 8, 6 / 2, 4 / 0
   * - hold buffers, cells / area
     - 2.78%, 28,656 / 492,098 um2
     - 2.52%, 28,753 / 494,542 um2

The functional miss is a lane result into the readout's comparison, through an ``sg13g2_nand3_1`` that
the placer had put 380 um from its load across the bank tower, driving 360 fF at 4.8 ns of slew. The
touch-up's repair judged that net on its placement estimate and left it. The capture miss was made by the
touch-up rounds: they buffered ``scan_en``, then padded it with hold delay cells for the group 3 flops that
the launching edge also clocks, and the path no longer fitted its 10 ns. Both causes are fixed in the
commits after c1ddf4e (capture inputs held 5 ns after the group 3 edge, as the procedure already has them;
driver-side buffers on nets over their slew or capacitance limit in the routed extraction). A fourth
touch-up round with the driver-side buffers on a copy of release4's result met functional setup and hold
at sign-off (slow slew 1 pin, capacitance 6 pins) with capture setup still failing on the old constraint.

Own checks on release4: the netlist simulations pass (``SCAN PASS: 8 chains, 959 shift cycles, capture of
1236 flops with 16 clock gates held shut``, ``BIST PASS: all ten fail flags clear, and all ten set with
invert``, ``FOUR-STATE PASS: 348 signal checks``), hold buffers 2.52%, TopMetal2 spacing and signal layers
clean, IR drop at 1.25 times the power 0.55% / 0.53% (VDD / VSS) in the dense burst (66.5 mW) and 0.17% /
0.18% in shift (23.6 mW). The SRAM clock taps moved with the new placement: at slow six pins are 0.58 to
0.83 ns ahead (limit 0.85), at fast twelve are 0.34 to 0.40 ns (limit 0.4). Utilization 40.2% and the die
aspect 1.269 miss as before.
