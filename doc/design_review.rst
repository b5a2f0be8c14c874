Hearthstone-SNE design review
=============================

The plan was reviewed before any design work by reviewers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it and recomputed its budgets from the
kit's LEF, Liberty and datasheets. A second reading of the plan added the R rows, and our own review of
the specification added the S rows. The plan for a second outline, read against the routing budget, the
outline trials and the kit's SRAM views, added the OR rows. The plan and the specification were corrected
for every row.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR1
     - high
     - A write frame raises its request on the last SCLK edge. SCLK then stops, so the acknowledge cannot
       cross back, and the next frame always finds the request open. Write-then-read never works.
     - Whether a request is still open is decided at the end of the next frame's command byte, after
       eight SCLK edges. The CS_n high time only has to cover the ``clk``-side access.
     - bench run ``test=spi``: write then read back in consecutive frames at 50 ns CS_n high, and a frame
       during an open request is flagged
   * - DR2
     - high
     - After ``rst_n`` rises, an SCLK-clocked reset synchronizer releases only at edge 2 of the first
       frame, so a read of 0x0004 is decoded two bits late as a write to 0x0010.
     - SPI frame logic is cleared asynchronously while ``rst_n`` is low or ``spi_cs_n`` is high and released
       at CS_n falling, timed as recovery. Only ``rst_n`` clears the handshake, and ``rst_n`` rises while
       CS_n is high.
     - bench run ``test=spi``: a read as the first frame after reset, ``rst_n`` pulsed mid-frame;
       recovery check in sign-off timing
   * - DR3
     - medium
     - The queue read had no address cycle in the latency table, so pop to first write took 9 cycles.
     - Head registers read each ring ahead. A pop moves the entry from the head register in cycle 0.
     - RTL assertion on the pop-to-write bound; bench run ``test=latency``
   * - DR4
     - medium
     - The event ring is not read while spikes propagate. A dense step stops event pops for about 2,250
       cycles and overflows a 256-entry ring above 29% bus load. A dropped end-of-step code merges two
       steps.
     - Spike ring 128 entries, event ring 384. End-of-step codes are never dropped (pending count and
       reserved ring entry). The sustainable rate is specified as two rules (specification, Sustainable
       event rate), one on the step interval and one on the codes in a window as long as the wait of an
       input code.
     - bench runs ``test=dense`` (no loss within those rules) and ``test=loss`` (overload)
   * - DR5
     - high
     - The bank tower did not fit its region, the die left too little room for the pad ring, and the
       planned core gave 48.5% utilization instead of 52%.
     - The towers fix the core width, the 52% rule sets the channel height, and the die is the core plus
       674 um each way.
     - first placement on the designed floorplan; the floorplan check in CI
   * - DR6
     - medium
     - A 0.5 ns early SRAM clock tap leaves DIN hold 0.3 ns short at slow, on up to 2,300 pins.
     - Macro clock pins are tapped 0.85 to 1.1 ns early at slow (at least 0.4 ns at fast), and the
       masks of whole-word ports are tied.
     - clock-tap script at both corners; hold-buffer share on the routed design
   * - DR7
     - high
     - Back-to-back words with all synapses to bank 0. With a registered stall two more words are in
       flight and a 4-deep FIFO overflows.
     - A word enters only when every bank FIFO has room for it, and a skid buffer holds the words in
       flight when the stall takes effect.
     - crossbar protocol model; bench run ``test=conflicts``
   * - DR8
     - medium
     - The MISO flop clocks on the falling edge (20 ns into the shift cycle). Ordered after a group 0
       flop it takes the new bit and the chain shifts one short, with no STA violation. The ``spi_cs_n``
       clear also held the SPI flops cleared in shift.
     - A flop's phase is its group edge plus 20 ns on the inverted clock, and the phase never rises
       along a chain. The ``spi_cs_n`` clear is gated off in test mode.
     - scan shift simulation with staggered clocks on the final netlist, chain lengths checked
   * - DR9
     - medium
     - BIST broadcasts 9-bit addresses but the banks take 8, so address 256 aliases to row 0 and all four
       good banks fail.
     - Each adapter suppresses access and compare beyond its macro's depth.
     - bench run ``test=bist``; BIST on the final netlist; the inverted run flags every macro
   * - R1
     - medium
     - ``scan_en`` feeds four groups clocked 10 ns apart, so no 10 ns window suits all of them, and the
       divider's phase is invisible at the pins.
     - In test mode ``spi_miso`` carries ``shift_clk0``. ``test_clk`` pauses after the group 3 edge while
       ``scan_en`` changes, and the constraints time ``scan_en`` against the group 3 and group 0 edges.
     - bench run ``test=scan`` (phase at ``spi_miso``); shift and capture constraints
   * - R2
     - high
     - A memory access that cannot be served (engine in reset, or running) is never acknowledged, and every
       later frame is ignored until ``rst_n``.
     - Every request is acknowledged within 8 ``clk`` cycles. Memory access is refused with an SPI error
       while the engine runs, is in reset, or BIST owns the macros. The acknowledge logic is outside the
       soft resets.
     - bench run ``test=spi``: refused accesses in each state and recovery
   * - R3
     - high
     - BIST runs while the transceiver keeps sending. Events written to the queue macro are lost to the
       BIST port, the ring pointers still count them, and March data is later popped as events.
     - The queue discards events during BIST, clears its rings after BIST, and resumes after the next
       end-of-step code.
     - bench run ``test=bist`` with events arriving during BIST
   * - R4
     - medium
     - Two steps of 380 events each, sent back to back while a long spike propagation holds the ring,
       overflow the ring although each step is within a per-step limit.
     - The window of the sustainable rate rule (specification, Sustainable event rate) counts codes
       across step boundaries, and every step interval must also be at least that step's work.
     - bench run ``test=dense``: 380 codes in every 20 us, with steps back to back 25 us apart, above their
       work of at most 22.8 us
   * - S1
     - low
     - A stopped engine with the transceiver still sending fills the ring and the FIFO, and end-of-step
       codes then collect in the 8-bit pending count, which would wrap after 255.
     - The pending count saturates. The specification states that at most 255 end-of-step codes are
       kept while the engine is stopped, which covers any stop the host makes between steps.
     - bench run ``test=loss``
   * - S2
     - low
     - Clearing ``run`` while the engine waits for an end-of-step code leaves it waiting, so the stop does
       not take effect until the transceiver closes the step.
     - Specified. A prompt stop uses ``engine_reset``.
     - bench run ``test=reset``
   * - S3
     - high
     - The plan's floorplan (crossbar strip 100 um, side margins 30 um, weight channels 80 um) overflowed
       global routing by about 12,000 to 15,000 over the towers and at the core edges. The host read
       buses (128 bits of weight data from each weight channel, and the bank read data) run between the
       towers and the north-west region and cannot cross a macro below Metal5.
     - The crossbar strip is 160 um, the side margins 100 um and the weight channels 120 um, which the
       pad-limited core height allows. A narrower host read path (the weight word selected beside the
       tower, the bank word beside the bank tower) would give the area back and is left open.
     - global route of each floorplan trial (run records, Floorplan congestion)
   * - S4
     - medium
     - The 17 west pads set the core height at 1,338 um whatever the cell area, and the design has about
       24,600 cells against the plan's 31,000 with ``LANES`` already at 4. The free area is then too large
       for 52% utilization.
     - The die is no longer pad-limited in width: after the host read paths were narrowed, the core
       width follows from the 52% rule at the pad-limited height (Core and die).
     - floorplan check; utilization of the final layout
   * - S5
     - medium
     - The crossbar's word select left a flop in the fetch, in the north-west, and fanned out to 64 bits
       of the room check and FIFO writes in the crossbar strip: -1.09 ns at placement.
     - The fetch sends the read flag and RAM number in cycle 4 and the crossbar registers them as a
       one-hot select. The pipeline keeps its 8 cycles.
     - placement timing (+0.61 ns on the plan's floorplan); bench run ``test=latency`` and the RTL
       assertion on the 8-cycle bound
   * - N1
     - high
     - With the transport register, three words are past the weight read enable when the registered
       stall takes effect. Words whose four synapses all go to bank 0: W1 enters, W2 enters and raises
       the stall, and W3, W4 and W5 each find too little room, so the skid buffer needs a third entry.
       The crossbar model, rerun with three words in flight and a skid buffer of two, reported a word
       arriving at a full skid buffer within five words.
     - The skid buffer holds three words. The model has three stages between the fetch and the room
       check, a negative run at a skid depth of two, and a five-word stream.
     - ``make model`` (positive and negative runs); bench run ``test=conflicts``; the skid overflow
       assertion in the RTL
   * - N2
     - medium
     - Host reads of the weight RAMs pass the word select and the transport register. If a host read set
       the word valid flag, its synapses would enter the bank FIFOs and change membranes while the engine
       is stopped.
     - A host read loads the select and the transport register, never the valid flag.
     - bench run ``test=spi``: every word of a loaded network (48 words over the four weight RAMs) read
       back while stopped, then the neuron states, ``SYNAPSE_COUNT`` and ``PROP_CYCLES`` are unchanged
   * - N3
     - medium
     - In the cycle after a pop the entry lives only in the pointer SRAM's read. An idle flag that misses
       that cycle lets the sweep start before the last event's synapses reach the banks.
     - The engine is busy while any of these holds: a pointer read in flight, an entry in the expansion
       register, a row in the row buffer or streaming, a weight read in flight, the transport register,
       the skid buffer, a bank FIFO or a bank pipeline stage. The specification lists them.
     - bench run ``test=latency``: six cases whose last input row decides whether neurons fire, with the
       end-of-step code right behind it (a busy flag without the pointer DOUT stage or the transport
       register fails them). The first pointer-read cycle alone is never the only busy term when the
       sequencer checks the drain, since that check starts a cycle after the end-of-step pop.
   * - N4
     - medium
     - The row buffer's depth and its credit were not stated. With two pointer reads in flight and one
       free entry, a mask of two bits would land a pointer with nowhere to go.
     - The row buffer holds three rows. A pointer read, of a popped entry or of the expansion register,
       goes ahead only while the buffered rows plus the reads in flight are fewer than three. A landing
       pointer goes straight to the stream when the buffer is empty.
     - bench run ``test=conflicts`` (entries with four mask bits during same-bank stalls); fetch
       assertions on the pop-to-read timing
   * - N5
     - low
     - A literal reading of the 8-cycle bound fails for an entry whose first row is empty or whose first
       word holds only null synapses.
     - The bound is stated for an entry popped into an empty pipeline whose first source has a row with
       a live synapse in its first word: that synapse is written in cycle 8.
     - RTL assertion ``pop_to_membrane_write``; bench run ``test=latency``
   * - N6
     - low
     - The transport register and the third skid entry add about 129 flops to group 1, which would take it
       outside 10% of the other groups' flop counts.
     - The flop counts are taken again from the synthesized netlist and units reassigned where needed.
     - CI chain and group check on the placed design
   * - OR1
     - high
     - The weight RAMs turned as one block against the north edge of the 1,338 um core, over a band of the
       four banks. The block's 784.48 um height leaves a south zone of about 550 um, whose 0.35 mm2 of
       rows after halos must hold the banks, lanes, readout and crossbar: 0.25 mm2 of cells at placement
       (0.72 of the rows) and 0.30 mm2 after routing (0.84), against the placer's density of 0.6. The
       cut through the bank row stays at 0.54 of its budget, so a count of cuts alone passes it.
     - A second gate at home: the cells homed in every region at most 0.6 of its rows after halos,
       beside the cuts at most 0.6 of their budget. The arrangement is not tried.
     - region table and gates of the routing budget, ``runs/route_budget_block_band_homes.txt`` (worst
       region 0.92, worst cut 0.77, through the weight block)
   * - OR2
     - high
     - The towers at the goal outline with the crossbar's bank FIFOs moved to the mouths of their bank
       channels. With 141 um open through the macro rows, an estimate for a crossbar split in the RTL by
       bank channel puts 360 nets across them against 364 in the budget (0.99). Our count on the present
       netlist gives 632 (1.74), more than the 501 of the unsplit crossbar, since one word select still
       feeds all four FIFOs. Reaching 0.6 needs about 232 um open, a die of about 4.83 mm2.
     - Dropped, with no RTL change for it.
     - ``runs/route_budget_towers_split_homes.txt`` and ``runs/route_budget_goal_homes.txt``
   * - OR3
     - medium
     - 64 of the 68 ``VDD!`` stripes of a 512x64 RAM are 38.8 um long, at the pin edge. Turned, they form a
       band 38.8 um wide that TopMetal1 straps 4 um wide every 75.6 um miss at about 43% of positions,
       leaving the periphery on the four long stripes. LVS and an IR check that stops at the macro pins
       cannot see it.
     - Every ``VDD!`` stripe of a turned RAM gets a via stack from the grid, by strap position or by a
       local strap over the band. The routing budget takes a Metal5 track over every supply stripe of a
       turned RAM as lost to those stacks (0.59 of the Metal5 over a turned weight RAM).
     - a grid check, with the first turned floorplan, that counts a via stack on every supply stripe of
       every macro and is seen to fail once on a grid without them
   * - OR4
     - medium
     - With a turned weight block and the crossbar as one scan group and the halves of the bank channel
       as two others, the groups hold about 943 and 822 flops (1.147), outside the 10% balance before
       any fetch flop joins. Paths between groups cost capture-mode skew (1.66 ns against 1.2 in the
       tenth release run).
     - Group boundaries are drawn so that the bank FIFOs or the fetch join other groups, and the
       functional paths between groups are listed.
     - group flop counts in the stitching report (CI chain and group check); capture-mode port skew in
       sign-off
   * - OR5
     - low
     - In a block arrangement seven of the 17 west pad slots face the rows south of the weight block. The
       others face the block, whose halo leaves no rows in a 30 um margin, so the event receiver cannot
       sit beside all of its pads.
     - The event capture flops stay at their pads on a short ``evt_clk`` tree, and the 9 ns and 2 ns
       event budgets are checked in the new floorplan.
     - port budgets and hold on the event inputs in sign-off

First late change
-----------------

The plan for the class-change interrupt (release 1.3) was given, with the requirements and the released
interface, specification, register file, readout and test procedures, to a reviewer who had no part in it.
The reviewer looked for faults in ordinary operation, at resets and mode changes, and against the scan and
ECO budgets, read the sign-off command's rules for a frozen layout, and ran nothing. The plan was corrected
for every row.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - LC1
     - high
     - Release 1.2's chains are 444 x 7 and 443 (3,551 flops). A copy of the previous class in the register
       file would add four flops, six in all, and even one new flop in the register file's chain gives 445
       against 443, so the chain-length check fails. A group 0 flop added at the tail of chain 6 or 7,
       which hold group 3 flops only, would also move that ``scan_out`` from the 30 ns strobe to 0 ns.
     - Three new flops: a change flag in the readout, where the old and the new class are both present,
       and the status and enable bits. Each goes into a different chain, chain 7 takes the flag, and no
       chain's last flop changes group. The ECO writes the new stitching report.
     - stitching report of the ECO layout (445, 445 and 444 x 6, tail groups as in release 1.2); chain
       check and scan shift simulation with staggered clocks on the ECO netlist
   * - LC2
     - medium
     - Read-data bit 4 and the ``irq`` level flop get new next-state cones. Copying the synthesized cones
       in and sweeping the released gates left without load removes released cells, and the frozen
       placement comparison fails on every one, since only the new flops were exempt.
     - Gates are added in front of the released D pins of those two flops, so that no released cell is
       removed. A cell that must go is listed as an exception with its reason.
     - frozen comparison in the ``hearthstone_eco`` sign-off (cells removed 0, cells moved 0)
   * - LC3
     - low
     - The ECO level has the base level's limits, with the die-area goal at 4,650,000 um2, and its outline
       is frozen at release 1.2's 5,011,097 um2. The pending row ``hearthstone:goals:die_area_um2`` does
       not cover the name ``hearthstone_eco``, so the level would end SIGNOFF FAIL instead of OPEN.
     - The ECO level has its own pending row for the goal, with release 1.2's figure and the frozen
       outline as the cause.
     - the ECO level's own pending row; its sign-off verdict, with the goal open
   * - LC4
     - low
     - The plan set the bit in the cycle in which ``CLASS`` updates, one cycle before ``step_done``. A read
       in that cycle would see ``IRQ_STATUS`` = 0x10 with ``step_done`` still 0, ``hs_regs`` cannot see
       that edge without new ports, and the RTL and the patched reference model would disagree by a cycle.
     - The bit is set at the same edge as ``step_done``'s bit, from the change flag or ``CLASS.valid``
       low.
     - patched bench run ``test=irq``: bits 0 and 4 rise in the same cycle, on RTL and on the ECO netlist

Spare cells and the late change by metal only
---------------------------------------------

The plan for release 1.4 (spare cells in the base, and the class-change interrupt made by metal only) was
given, with the requirements, the released specification, flow, constraints, sign-off configurations and
run records, to a reviewer who had no part in it. The reviewer looked for faults against the budgets, at
mode changes and in the flow and sign-off, read the kit's LEF and Liberty and the sign-off command's rules,
and ran nothing. The plan was corrected for every row. SP4 was found when the first groups were built, and
SP5 to SP7 in the trials of the base with spare cells.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SP1
     - high
     - The stitcher takes every scan flop and stops when a scan input already has a net, so the first spare
       flop with its scan input on a tie cell stops the flow after global placement. Left open instead,
       about 100 spares join the chains (457 x 3 and 456 x 5), and skipped by the stitcher alone they
       fail the scan simulation and the scan order check, which count every scan flop of the database.
     - Spare instances carry a fixed name prefix. The stitcher, the chain checks and the scan simulation
       leave them out and check that each unused spare flop has D, SE and SI on tie cells.
     - CI's placement run (chains 444 x 7 and 443); scan order and scan shift simulation on the base
       netlist and on the change's, with their bad cases (a spare flop with its scan input on a live net)
   * - SP2
     - medium
     - Groups on one 150 um grid over the die, skipping points on halos, leave a weight channel without a
       group for most grid origins and can miss bank channel C4, the whole region of scan group 3, so
       chain 7's new flop would find no spare flop of its group.
     - Groups by row band: at least one row of groups at a pitch of 150 um or less along C1 to C4, the
       crossbar strip and the open regions round the queue, pointer and register-file area.
     - the floorplan check's count of groups and spare flops by band and by scan group, and its bad case
       with channel C4 left empty
   * - SP3
     - medium
     - Release 1.3's 25 gates map onto about 16 inverters, 12 NOR2 and 11 NAND2 among others, against two
       of each in a group, and two drivers next to each other needed a buffer each within 40 um. The
       touched nets rise to 90 to 100, about 200 in sign-off's count, against a goal of 200.
     - The group mix is sized from that mapping (26 cells with AND2, OR2, a second XOR2 and two BUF4),
       the base is not released until the change maps onto its placed spares with timing met, and the
       goal is at most 250 nets rerouted.
     - the metal-only change on the base (the dry run), with its worst slack, the spares used by kind
       and the nets rerouted; the level's goals
   * - SP4
     - medium
     - Sign-off holds every net to the kit's fanout limit of 8, tie nets too. A group ties about 47 input
       pins (the flops' D, SE, SI and reset and every gate input), so one TIELO and one TIEHI a group
       break the limit on every group.
     - Each group carries as many tie cells as the limit needs, with at most eight loads on a tie net.
     - sign-off's electrical check on the base
   * - SP5
     - high
     - A register-tree repeater chain ended with a step across a macro, since its steps were checked for
       distance alone: a repeater in C2 fed the queue RAM's capture gate across weight RAM 3, and one fed
       crossbar clock gates in C1 across the weight tower with a 0.93 ns hop at the slow corner. The late
       capture clock drew six hold delay cells onto a data path that then missed setup by 0.69 ns after
       the ECO stage's reroute, and its port registers broke the capture mode's port skew.
     - A chain takes no step across a macro and otherwise follows the open area, and a load that a
       repeater's own net reaches only round a macro gets a chain of its own along the open area.
     - the clock path check on the database after the tree (each detoured load named, with the step that
       placed its driver) and its bad case with a repeater moved across weight RAMs 1 and 2
   * - SP6
     - high
     - The ECO touch-up gave a new tap buffer the name of one it had removed in the same round, with the
       same master, so the legalization took it for an unchanged cell, locked it, and left it half a row
       off; sign-off's placement, grid, routing, DRC and LVS items failed on it.
     - A name freed in the session is not given out again.
     - sign-off's placement item on the base
   * - SP7
     - low
     - Each group's diode has an open pin until a change uses it.
     - Left open, since the diode reaches no gate (specification, Spare groups).
     - sign-off's structure, antenna and LVS items on the base
   * - SP8
     - high
     - The stock tree builder placed branch buffers by distance alone, so 63 to 64 tree loads in every
       trial were reached only round a tower. One lane flop's clock pin reached 161 to 184 ps of slew at
       typical (limit 150 ps) and the capture mode's port skew 1.26 to 1.41 ns (limit 1.2 ns).
     - The tree is built by region: each clock net gets a root per macro-free region of its sinks, the
       builder builds only the nets below the roots, the wires above them are chained along the open
       area, and the roots of each net are balanced (specification, Clock tree).
     - the clock path check on the database after the tree, with its bad case; sign-off's clocks item
   * - SP9
     - high
     - The queue RAM's pins face the 43 um gap above weight RAM 3, all halo, so the ECO touch-up's buffer
       on its A_DOUT[7] was legalized 260 um away across the weight RAM (0.19 pF against 0.06 pF).
     - The weight pairs stand 28 um apart at their back edges, which leaves three rows in that gap, and
       every macro signal pin must face a row within its halo and 10 um.
     - the floorplan check in CI and its bad case without the gap's rows; sign-off's electrical item

Power recovery
--------------

The plan for release 1.5 (unit clock gates on the base with spare cells) was given, with the requirements,
the released specification, RTL, constraints, flow, sign-off configurations and run records, to a reviewer
who had no part in it. The reviewer looked for faults in ordinary operation, at resets and mode changes, and
against the budgets, read the RTL and the scan simulation script, and ran nothing. The plan was corrected
for every row.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - PW1
     - high
     - The lanes' datapath stages (144 of about 185 flops a lane) load on every edge from the bank's port A
       capture register, which loads on every accumulate read. In ``test=dense`` the first propagation
       gives them a new D while the lanes' gate is closed, so the closed-gate assertion fails; kept open
       instead, the lanes' gate never closes outside the sweep. The banks' write history (97 flops)
       follows port B's write data during the sweep in the same way.
     - Stage registers take their stage's valid bit as load condition where their value is unused in
       other cycles (the lanes' stages, the banks' write history).
     - the closed-gate assertions in every bench run on RTL; the bench on both netlists; the lanes' gate's
       open share in the dense burst (run records, Power breakdown)
   * - PW2
     - high
     - The reset synchronizer gives no clock edge when its second stage starts at 0, so a two-state
       simulation clears a register only at a clock edge while reset is low. With the counters' gate
       closed for the whole reset, ``PROP_CYCLES`` keeps a random start value, and ``test=spi``, which
       reads it as 0 after power-on, fails in sign-off's gate-level runs from random starts.
       ``STEP_COUNT`` and the BIST fail flags fail the same way. The four-state check cannot see it.
     - Every unit gate is also open while its domain's reset is asserted, as the register file's staging
       gate is.
     - sign-off's gate-level bench from random starts and all ones on both netlists (run release16: 24 of
       24 at both levels)
   * - PW3
     - medium
     - A host read of a weight word while the engine is stopped passes through the fetch's read load and
       the crossbar's transport register, and with both closed while no row streams it returns the old
       word. A reserved code with the FIFO empty moves the bad-code count through the synchronizers, but
       the held count sits behind the event receiver's gate, which stays closed, so ``BAD_CODE`` reads 0.
     - Enables include every host access that passes through a unit and a synchronized count that
       differs from its held copy.
     - the bench's host memory reads and bad-code and loss counts, with the closed-gate assertions on
   * - PW4
     - low
     - The engine reset is a register file flop in group 0, so the gate of lanes 2 and 3 (group 3) has a
       group 0 term. In capture that flop loads at 0 ns and the gate latches at 30 ns, so the gate follows
       the captured value, and a scan simulation that predicts a gate only from one scan flop clocking no
       earlier than the gated flops skips it. The crossbar and the lanes' sweep start are the same.
     - Enables may take terms from other groups, each listed in the specification. The scan simulation
       evaluates each gate's enable at its own group's edge, after earlier groups have captured, and no
       gate is left out.
     - the scan shift simulation with capture on both netlists, and its bad case with one gate left out
       (run release16: 63 of 63 gates predicted on each netlist)

The reviewer also recomputed the power goal from release 1.2's sign-off figures, in which the clock network
and the flops make 29.45 of 30.95 mW, and found it within reach of unit gating alone. Lowering the tree's
target latency would remove only about 40 of its 394 delay cells.

Reset at a clock edge
---------------------

The reset change that keeps SRAM contents through ``rst_n`` in mid-traffic (the ``clk`` and ``evt_clk``
domains enter reset at a clock edge, and the SRAM enables drop at that edge) was given, with the
requirements, the specification's Resets section, the RTL of the synchronizers, the register file, the
SPI port, the event receiver and an SRAM wrapper, and the constraints, to a reviewer who had no part in it.
The reviewer worked each case edge by edge, read the timer's settings and ran no simulation. RS1 was
mended in the RTL, RS2 and RS3 by rules in the specification, and RS4 and RS5 are timed on the layout by
the project's own check.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - RS1
     - high
     - A host write frame whose request reaches ``clk`` as ``rst_n`` falls. ``rst_n`` cleared the SPI
       side's address, write flag and write data at once, so a ``clk`` edge that took them inside the
       clear took a mix of the frame's bits and zeros, and the weight or bank RAM wrote that address one
       edge before the enables dropped.
     - The SPI side's command has no reset. It is taken only with a new request, so it holds the frame's
       value until the ``clk`` side has taken it.
     - sign-off's crossing check, which qualifies the command by the synchronized request; the cut-write
       cases (``make cut-writes-sim``) cannot show it, since the RTL simulation clears every flop at the
       same instant
   * - RS2
     - high
     - ``clk`` and ``evt_clk`` both stopped across ``rst_n``. Each domain enters reset only when its clock
       returns, so the event FIFO's read side sees the write side's old pointer, pushes stale codes into
       the event ring, and later sees the pointer jump back to 0.
     - ``evt_clk`` must run while ``rst_n`` is low (specification, Resets). It is free-running in the
       system.
     - no bench case: the locked bench keeps ``evt_clk`` running
   * - RS3
     - medium
     - ``clk`` stopped when ``rst_n`` falls and restarted before ``rst_n`` rises. The ``evt_clk`` domain's
       reset clears the ``clk`` synchronizer between two ``clk`` edges, and the reset tree then clears
       address flops next to a macro edge while the enable may still be high.
     - A ``clk`` stopped when ``rst_n`` falls stays stopped until ``rst_n`` rises (specification, Resets).
     - no bench case
   * - RS4
     - low
     - The ``clk`` domain must be in reset before the ``evt_clk`` domain's reset clears its synchronizer:
       at most about 25 ns against at least 40 ns, so the arrival of ``rst_n`` at the two first stages may
       differ by at most about 14 ns. The constraints bound every ``rst_n`` path to 20 ns but not that
       difference.
     - No change. Both synchronizers sit near the west pads, so the arrivals differ by a few hundred
       picoseconds.
     - ``make check-reset-clear`` times the order at slow and fast on the final layout and fails on a
       negative margin (release18, release 1.5: 14.24 ns and 14.68 ns)
   * - RS5
     - low
     - The paths from the synchronizer's flop through the reset tree and the flops' clear-to-output arcs to
       the SRAM address, data and write-enable pins must come after the macros' hold time at the edge at
       which the enables drop. The timer leaves clear-to-output arcs out by default, so nothing times them.
     - No change. The path holds the reset tree's buffers and a clear-to-output arc.
     - ``make check-reset-clear`` turns the clear arcs on and times the hold at every SRAM input pin over
       them, at slow and fast on the final layout (release18, release 1.5: worst +2.104 ns and +0.926 ns)
