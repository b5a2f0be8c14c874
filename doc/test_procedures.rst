Hearthstone-SNE test procedures
===============================

Hearthstone-SNE is tested in two ways. Full scan covers the 3,551 flops of the release3, release9 and
release13 layouts and release 1.4's base (3,554 in release 1.3 and with release 1.4's change, 3,559 in release
1.5's base and 3,562 with its change) in eight chains, shifted by four staggered clocks that the chip divides from
``test_clk``. Memory BIST covers the ten SRAM macros and is started over SPI. The ports, registers and
rules that a tester program relies on are stated in the interface description (Hearthstone-SNE
interface). This note adds what the program needs beyond them: the times at the pins, the reset sequence
in test mode, the chain order of the layout, the BIST wait and the reload that follows BIST.

Figures name their sources. Slacks at the pins come from the sign-off timing reports of the release13 run
(release 1.2, commit 3e098ba) in the shift and capture modes. They read the final database (``6_final.odb``
of the ``base_eco`` variant) with its extracted parasitics, the capacitance scaled by 1.12 at the slow
corner and 0.88 at the fast corner, and ``constraints/shift.sdc`` or ``constraints/capture.sdc``. The
clock lags, the ``scan_in`` window and the ``scan_en`` delay below come from ``make test-figures`` in the
same run, on the same database with sign-off's extraction (``scripts/test_figures.tcl``, one corner in
each session). On release3's database the same script gives the lags that release3's own session gave, to
the 0.01 ns quoted.

Scan
----

Clocks and groups
~~~~~~~~~~~~~~~~~

``test_clk`` runs at 100 MHz. ``hs_test_clocks`` divides it by four into ``shift_clk0`` to
``shift_clk3``, each high for two ``test_clk`` periods, so one shift cycle is 40 ns and each group's clock
rises one ``test_clk`` period after the previous one (``create_generated_clock -edges`` in
``constraints/shift.sdc``).

.. list-table::
   :header-rows: 1

   * - group
     - clock
     - rising edge
     - falling edge
     - chains
   * - 0
     - ``shift_clk0``
     - 0 ns
     - 20 ns
     - 0, 1
   * - 1
     - ``shift_clk1``
     - 10 ns
     - 30 ns
     - 2, 3
   * - 2
     - ``shift_clk2``
     - 20 ns
     - 0 ns (next cycle)
     - 4, 5
   * - 3
     - ``shift_clk3``
     - 30 ns
     - 10 ns (next cycle)
     - 6, 7

Every scan flop clocks on its group's rising edge, except the MISO launch flop
(``u_core/u_spi/spi_miso``), which clocks on the falling edge of ``shift_clk0`` at 20 ns. A flop's
phase is the time at which it clocks, and the phase never rises along a chain (the specification, Scan
and test). The same edges serve shift and capture.

Entering test mode
~~~~~~~~~~~~~~~~~~

#. Run ``test_clk``. Hold ``clk``, ``evt_clk`` and ``spi_sclk`` low, ``spi_cs_n`` high, and
   ``evt_valid``, ``evt_data`` and ``spi_mosi`` low, as the netlist scan simulation does. In test mode no
   flop is clocked from the three functional clock pads.
#. Drive ``rst_n`` low for at least 100 ns (the specification, Resets). Set ``test_mode`` and ``scan_en``
   to 1 while ``rst_n`` is low, since ``test_mode`` may change only then (the interface, Ports).
#. Raise ``rst_n`` between two rising edges of ``test_clk``, for example at a falling edge.

In test mode ``rst_n`` bypasses the reset synchronizers, so every scan flop leaves reset as soon as
``rst_n`` rises. The divider is the exception: it keeps its own two-flop synchronizer on ``test_clk``, so
the shift clocks stay low until ``shift_clk0`` first rises at the third rising edge of ``test_clk`` after
``rst_n`` rises (the fourth when ``rst_n`` rises within the recovery time of the first). ``rst_n`` is
held high through shift and capture. A low pulse clears every flop at once and stops the shift clocks
low, and they restart with ``shift_clk0`` in the same way (``hs_test_clocks`` and ``hs_reset_sync``,
checked in an RTL simulation of the test clocks).

To leave test mode, drive ``rst_n`` low, lower ``test_mode`` and ``scan_en`` while it is low, start ``clk``
and ``evt_clk``, then raise ``rst_n`` at least 100 ns after it fell, with ``spi_cs_n`` high. The low
``rst_n`` in test mode has cleared every stage of both reset synchronizers, so each domain stays in reset
as its clock starts and leaves it at the second rising edge of its clock after ``rst_n`` rises (the
specification, Resets).

Finding the cycle
~~~~~~~~~~~~~~~~~

In test mode ``spi_miso`` carries ``shift_clk0`` (the interface, Scan procedure), so each rising edge of
``spi_miso`` marks the start of a shift cycle. It passes the divider, a clock mux and the MISO pad with its
5 pF load, so it lags the ``test_clk`` edge that caused it. On release13:

.. list-table::
   :header-rows: 1

   * - after the ``test_clk`` rising edge
     - slow corner
     - fast corner
   * - shift clocks at the divider output
     - 0.94 to 1.23 ns
     - 0.38 to 0.49 ns
   * - ``shift_clk0`` at the ``spi_miso`` pin
     - 5.95 to 6.65 ns
     - 2.56 to 2.85 ns

The constraints time the scan pins against the shift clocks at the divider output, not against
``spi_miso``. We therefore use ``spi_miso`` only to find which ``test_clk`` rising edge starts the cycle
(T0 below) and place every tester time from the ``test_clk`` edges. The MISO lag is about as large as the
``scan_out`` hold margin at the fast corner (below), so a strobe taken from the ``spi_miso`` edge has
none to spare.

Shift
~~~~~

The interface's Scan procedure gives the rule: ``scan_in[k]`` is applied within 10 ns after the rising
edge of its group's shift clock, and ``scan_out[k]`` is sampled at the next rising edge of the shift clock
of the chain's last flop (its tail clock). At the pins this becomes:

.. list-table::
   :header-rows: 1

   * - time in the cycle
     - ``test_clk``
     - tester action
   * - T0
     - rising edge, group 0
     - strobe ``scan_out`` of every chain with a group 0 tail
   * - T0 + 5 ns
     - falling
     - drive ``scan_in[0]``, ``scan_in[1]``
   * - T0 + 10 ns
     - rising edge, group 1
     - strobe the group 1 tails
   * - T0 + 15 ns
     - falling
     - drive ``scan_in[2]``, ``scan_in[3]``
   * - T0 + 20 ns
     - rising edge, group 2
     - strobe the group 2 tails
   * - T0 + 25 ns
     - falling
     - drive ``scan_in[4]``, ``scan_in[5]``
   * - T0 + 30 ns
     - rising edge, group 3
     - strobe the group 3 tails
   * - T0 + 35 ns
     - falling
     - drive ``scan_in[6]``, ``scan_in[7]``

The chain table below gives each chain's tail clock. Margins in shift mode, worst chain:

- On release13 ``scan_in`` may change at its pad from 0.80 ns to 11.04 ns after its group's ``test_clk``
  edge at both corners (0.80 to 12.61 ns at slow, 0.43 to 11.04 ns at fast). These are the times at
  which the chain heads' hold or setup slack reaches zero, with the constraints' uncertainty and 5% OCV,
  so they are a little narrower at the early end than the 10 ns window shifted by the divider lag. At
  the edges of the constrained window, release13's sign-off gives a hold slack of 0.05 ns (chain 4, fast)
  and a setup slack of 0.49 ns (chain 5, fast). Chain 5 is the tight one for setup because its head is a
  group 3 flop that clocks 10 ns after its own group's edge. Driving at 5 ns leaves more than 4.1 ns
  either way, which is why we do.
- On release13 ``scan_out`` settles at least 29.1 ns before its strobe at the slow corner, and changes no
  sooner than 2.8 ns after the constrained strobe edge at the fast corner. A strobe at the ``test_clk``
  edge comes one divider lag (0.38 to 1.23 ns) ahead of the constrained one, which only adds hold margin.

Capture
~~~~~~~

``scan_en`` changes only while ``test_clk`` is paused after the group 3 edge, and ``test_clk`` resumes at
least 10 ns later (the interface, Scan procedure). We let ``test_clk`` fall at T0 + 35 ns and hold it low
during the pause. A pattern's capture then runs as follows:

#. After the last shift cycle's group 3 edge, pause ``test_clk``. Drive ``scan_en`` low, and apply any
   new values of ``evt_valid``, ``evt_data``, ``spi_mosi`` and ``spi_cs_n``, which change only in this
   pause (``constraints/shift.sdc`` and ``constraints/capture.sdc``).
#. At least 10 ns after ``scan_en`` settles, resume ``test_clk`` for exactly one shift cycle. Its four
   rising edges at T0, T0 + 10, T0 + 20 and T0 + 30 ns capture groups 0 to 3 in turn, and the MISO
   flop captures at T0 + 20 ns on the falling edge of ``shift_clk0``.
#. Pause ``test_clk`` again after that group 3 edge, drive ``scan_en`` high, and resume at least 10 ns
   later with the first shift cycle of the unload.

On release13 a change of ``scan_en`` at its pad reaches the farthest scan enable 11.48 ns later at the slow
corner (11.77 ns from the port, with the board driver's model), on a group 3 flop that next clocks 40 ns
after the launch. ``constraints/capture.sdc`` launches it at the group 3 edge and gives it until the next
group 0 edge, 10 ns with ``test_clk`` running. The group 0 flops clock about 4 ns after their
``test_clk`` edge at the slow corner, so release13 meets this with 1.79 ns of slack
(``u_core/u_queue/event_head_code[5]``). The pause adds to that margin.

Clock gates in capture
~~~~~~~~~~~~~~~~~~~~~~

Every clock gate is an ``sg13g2_slgcp_1`` with ``scan_en`` on its test enable, so every gate is open in
shift. In capture a gate's latch takes its functional enable at the rising edge of its own group's pulse.
An enable term from a group that clocks earlier in the cycle has then already captured, and a term from the
same group or a later one still holds its loaded bit. The flops behind a closed gate keep their loaded bits,
and a gate below a closed gate gets no clock edge at all. A pattern generator must model the gates this
way, including enables that are logic on flops of other groups.

The netlist scan simulation checks this in 32 captures, each between a load and an unload. It finds the
gates by tracing every chain flop's clock pin up through buffers, inverters and delay cells, and each gate's
clock pin the same way to any gate above it. In each capture the bench samples every gate's enable at the
edge of its clock pin and every gated flop's D at its own edge, and requires each flop to take that D on
one edge behind an open gate, or to keep its loaded bit with no edge behind a closed one. Where the enable
is the Q of a chain flop that clocks no earlier than the gate, the sampled enable must also equal that
flop's loaded bit, and the first pattern loads such flops with 0. Every other pattern loads a low or high
share of ones, so that enables made of wide AND or OR terms also take their rarer value. Before it
simulates, the script counts every ``sg13g2_slgcp_1`` whose output reaches a scan flop's clock pin through
buffers, inverters, delay cells and other gates, and fails on any such gate without a prediction (``make
scan-sim-gate-left-out``). ``make scan-sim-nested-gate`` runs the simulation on a copy of the database with a
unit gate added above the crossbar's gates, with an enable from groups 0, 2 and 3. The log gives, for each
gate, the number of patterns in which it was open, closed, or without a clock from a closed gate above it.

Chains
~~~~~~

Chain ``k`` belongs to group ``k / 2``. The stitcher balances the chains by borrowing flops between groups,
so a chain can start on a higher group and end on a lower one (the interface, Scan procedure). The order
of every chain comes from the final database: ``scripts/scan_order.tcl`` follows each chain from its
``scan_in`` pad through the scan inputs, across any repair buffers, to its ``scan_out`` gate. It takes
each flop's group and edge from its clock tree, holds the result against the stitching report
(``scan_chains.rpt``), and writes ``build/handoff/scan_chains.csv`` with one row per flop:

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``chain``
     - 0 to 7
   * - ``position``
     - 0 at the head, next to ``scan_in``
   * - ``instance``
     - flop name in the final database (brackets escaped)
   * - ``group``
     - the group whose shift clock clocks the flop
   * - ``edge``
     - ``rise``, or ``fall`` for the MISO flop
   * - ``phase_ns``
     - time in the shift cycle at which the flop clocks

The script fails when a chain does not run from its own ``scan_in`` to its own ``scan_out``, when a scan
flop is in no chain, when the chains differ by more than one flop, when the phase rises along a chain,
when a chain ends on a falling edge or a synchronizer's first stage, and when the stitching report is
missing or describes other chains. ``make scan-order-bad`` shows three of these failures on edited copies
of the database (``tests/cases/chain_order_rising_phase.tcl``, ``tests/cases/chain_order_uneven.tcl``)
and without a report.

Spare flops are the exception to the rule that every scan flop is in a chain. Their instance names begin
with the prefix that the flow exports as ``SPARE_PREFIX`` (``spare_``). An unused spare flop has D, SCE and
SCD on tie cells and RESET_B on a low tie, so it holds 0 and is in no chain. A spare flop that a late change
uses is stitched into a chain and listed in the stitching report like any other member. The scan order, the
netlist scan simulation, the ``scan_en`` delay of the test figures and the shift activity of the IR drop
check leave the unused spare flops out. The first two fail on a spare flop that is in no chain but is not
tied off in this way, and name it with the pin that is not. ``make scan-order-bad`` and ``make
scan-sim-bad`` show this on a spare flop whose scan input is moved to a live data net
(``tests/cases/spare_flop_live_scan_in.tcl``), and ``make scan-order-bad`` also on one whose reset is
moved to the design's reset net (``tests/cases/spare_flop_reset_released.tcl``).

The table below is ``build/handoff/scan_chains_table.rst`` of the release13 run (release 1.2, commit
3e098ba), which ``make scan-order FLOW_VARIANT=base_eco`` wrote in that run from its final database.
A new layout needs a new table.

.. list-table::
   :header-rows: 1

   * - chain
     - group
     - flops
     - head
     - head phase
     - tail
     - tail clock
     - latency
   * - 0
     - 0
     - 444
     - ``u_core/u_regs/staging_q\[9\]$_DFF_PN0_``
     - 0 ns
     - ``u_core/u_queue/spike_count\[4\]$_DFF_PN0_``
     - ``shift_clk0`` (0 ns)
     - 445
   * - 1
     - 0
     - 444
     - ``u_core/u_spi/spi_miso$_DFF_NN0_``
     - 20 ns
     - ``u_core/u_spi/spi_wdata\[23\]$_DFFE_PN0P_``
     - ``shift_clk0`` (0 ns)
     - 444
   * - 2
     - 1
     - 444
     - ``u_core/u_xbar/g_bank\[1\].head_entry_q\[4\]$_DFF_PN0_``
     - 10 ns
     - ``u_core/u_xbar/g_skid\[0\].slot_q\[45\]$_DFF_PN0_``
     - ``shift_clk1`` (10 ns)
     - 445
   * - 3
     - 1
     - 444
     - ``u_core/u_xbar/g_bank\[0\].head_entry_q\[1\]$_DFF_PN0_``
     - 10 ns
     - ``u_core/u_xbar/word_load$_DFF_PN0_``
     - ``shift_clk1`` (10 ns)
     - 445
   * - 4
     - 2
     - 444
     - ``u_core/u_bank_0/newer_data_q\[10\]$_DFF_PN0_``
     - 20 ns
     - ``u_core/u_lane_1/leaked_membrane_q\[0\]$_DFF_PN0_``
     - ``shift_clk2`` (20 ns)
     - 445
   * - 5
     - 2
     - 444
     - ``u_core/u_bank_ram_2/a_rdata\[12\]$_DFF_P_``
     - 30 ns
     - ``u_core/u_regs/host_bank_wdata\[23\]$_DFF_PN0_``
     - ``shift_clk0`` (0 ns)
     - 444
   * - 6
     - 3
     - 444
     - ``u_core/u_bank_2/read_weight_q\[3\]$_DFF_PN0_``
     - 30 ns
     - ``u_core/u_fetch/expand_group\[2\]$_DFFE_PN0P_``
     - ``shift_clk3`` (30 ns)
     - 445
   * - 7
     - 3
     - 443
     - ``u_core/g_lanes_2_3.u_lane_2/base_threshold_q\[3\]$_DFF_PN0_``
     - 30 ns
     - ``u_core/g_lanes_2_3.u_lane_3/threshold_readout_q$_DFF_PN0_``
     - ``shift_clk3`` (30 ns)
     - 444

The latency ``L`` is the number of shift cycles from driving a bit on ``scan_in[k]`` to strobing it on
``scan_out[k]``. It is the chain length ``n`` plus one, or ``n`` when the head clocks later in the cycle
than the chain's group edge (the interface, Scan procedure), as for chain 1 (the MISO flop at 20 ns) and
chain 5 (a group 3 head). The netlist scan simulation of release13 measured these latencies on all eight
chains (959 shift cycles, 512 random bits a chain, no mismatch), as those of release3 and release9 did for
their own tables.

Release 1.3 adds three flops to this layout (specification, Late change): the class-change flag to chain 7
before ``u_core/g_lanes_2_3.u_lane_3/result_fire``, the ``IRQ_STATUS[4]`` flop to chain 1 before
``u_core/u_regs/host_bank_wdata[2]`` and the ``IRQ_ENABLE[4]`` flop to chain 0 before
``u_core/u_queue/event_head[14]``. Chains 0 and 1 then hold 445 flops and chain 7 444, with latencies of
446, 445 and 445 cycles. Heads, tails, tail groups and every other chain are as in the table above, so
every ``scan_out`` keeps its strobe. ``make class-change`` writes the release 1.3 table as
``build/handoff_eco/scan_chains_table.rst``, and the netlist scan simulation of run eco13 measured these
latencies (960 shift cycles, no mismatch).

Release 1.4
~~~~~~~~~~~

Release 1.4 is a new layout (run release15, commit c98e495), so its chains have their own order, and the
times at the pins above change a little. It has the same 3,551 chained flops as release 1.2. Its 94 spare
flops are in no chain: D, SE, SI and ``RESET_B`` are tied low, so they hold 0 through shift and capture and
a tester never sees them. The table is ``build/handoff/scan_chains_table.rst`` of that run, which ``make
scan-order FLOW_VARIANT=base_eco`` wrote from its final database.

.. list-table::
   :header-rows: 1

   * - chain
     - group
     - flops
     - head
     - head phase
     - tail
     - tail clock
     - latency
   * - 0
     - 0
     - 444
     - ``u_core/u_regs/staging_q\[9\]$_DFF_PN0_``
     - 0 ns
     - ``u_core/u_queue/event_count\[7\]$_DFF_PN0_``
     - ``shift_clk0`` (0 ns)
     - 445
   * - 1
     - 0
     - 444
     - ``u_core/u_spi/spi_miso$_DFF_NN0_``
     - 20 ns
     - ``u_core/u_queue/spike_write_entry\[1\]$_DFFE_PN0N_``
     - ``shift_clk0`` (0 ns)
     - 444
   * - 2
     - 1
     - 444
     - ``u_core/u_xbar/g_bank\[1\].g_entry\[1\].entry_q\[2\]$_DFF_PN0_``
     - 10 ns
     - ``u_core/u_weight_ram_3/a_rdata\[0\]$_DFF_P_``
     - ``shift_clk1`` (10 ns)
     - 445
   * - 3
     - 1
     - 444
     - ``u_core/u_xbar/g_bank\[0\].head_entry_q\[4\]$_DFF_PN0_``
     - 10 ns
     - ``u_core/u_xbar/word_valid$_DFF_PN0_``
     - ``shift_clk1`` (10 ns)
     - 445
   * - 4
     - 2
     - 444
     - ``u_core/u_bank_0/newer_data_q\[13\]$_DFF_PN0_``
     - 20 ns
     - ``u_core/u_bank_1/read_weight_q\[2\]$_DFF_PN0_``
     - ``shift_clk2`` (20 ns)
     - 445
   * - 5
     - 2
     - 444
     - ``u_core/u_bank_ram_2/a_rdata\[11\]$_DFF_P_``
     - 30 ns
     - ``u_core/u_regs/host_bank_cs\[2\]$_DFF_PN0_``
     - ``shift_clk0`` (0 ns)
     - 444
   * - 6
     - 3
     - 444
     - ``u_core/u_readout/best_value_q\[12\]$_DFFE_PN0P_``
     - 30 ns
     - ``u_core/u_fetch/expand_group\[4\]$_DFFE_PN0P_``
     - ``shift_clk3`` (30 ns)
     - 445
   * - 7
     - 3
     - 443
     - ``u_core/g_lanes_2_3.u_lane_2/base_threshold_q\[3\]$_DFF_PN0_``
     - 30 ns
     - ``u_core/g_lanes_2_3.u_lane_3/write_group_q\[4\]$_DFFE_PN0P_``
     - ``shift_clk3`` (30 ns)
     - 444

The change by metal only puts its three new flops (specification, The change by metal only) on spare
flops in chains 0, 1 and 7, which then hold 445, 445 and 444 flops with latencies of 446, 445 and 445
cycles. Heads, tails and tail clocks are as in the table above. ``make class-change`` writes that table as
``build/handoff_eco/scan_chains_table.rst``, and the run's netlist scan simulations passed on both layouts
(959 and 960 shift cycles, no mismatch).

``make test-figures`` on release 1.4's final database, with sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - after the ``test_clk`` rising edge
     - slow corner
     - fast corner
   * - shift clocks at the divider output
     - 1.22 to 1.54 ns
     - 0.51 to 0.63 ns
   * - ``shift_clk0`` at the ``spi_miso`` pin
     - 5.91 to 6.62 ns
     - 2.49 to 2.78 ns
   * - ``scan_in`` may change at its pad, after its group's edge
     - 0.83 to 12.69 ns
     - 0.47 to 11.02 ns
   * - latest ``scan_en`` arrival at a scan-enable pin
     - 8.34 ns
     - 3.17 ns

Driving ``scan_in`` 5 ns after the group's ``test_clk`` edge leaves more than 4.1 ns either way inside
those windows, and the capture pause of at least 10 ns after ``scan_en`` settles covers its 8.34 ns
arrival. The ``scan_out`` margins were not measured again on release 1.4; its sign-off passed hold and
setup in shift and capture at every corner (+0.051 ns and +0.330 ns worst).

Release 1.5
~~~~~~~~~~~

Release 1.5 is a new layout again (run release18, commit de29b07). It has 3,559 chained flops against
release 1.4's 3,551, and its 94 spare flops are in no chain, as in release 1.4. The table is
``build/handoff/scan_chains_table.rst`` of that run, which ``make scan-order FLOW_VARIANT=base_eco`` wrote
from its final database.

.. list-table::
   :header-rows: 1

   * - chain
     - group
     - flops
     - head
     - head phase
     - tail
     - tail clock
     - latency
   * - 0
     - 0
     - 445
     - ``u_core/u_spi/spi_miso$_DFF_NN0_``
     - 20 ns
     - ``u_core/u_regs/staging_q\[0\]$_DFF_PN0_``
     - ``shift_clk0`` (0 ns)
     - 445
   * - 1
     - 0
     - 445
     - ``u_core/u_spi/transmit_q\[22\]$_DFF_PN0_``
     - 0 ns
     - ``u_core/u_event_rx/loss_binary_q\[14\]$_DFFE_PN0P_``
     - ``shift_clk0`` (0 ns)
     - 446
   * - 2
     - 1
     - 445
     - ``u_core/u_weight_ram_0/a_rdata\[7\]$_DFF_P_``
     - 10 ns
     - ``u_core/u_weight_ram_3/a_rdata\[0\]$_DFF_P_``
     - ``shift_clk1`` (10 ns)
     - 446
   * - 3
     - 1
     - 445
     - ``u_core/u_xbar/g_bank\[0\].head_entry_q\[2\]$_DFFE_PN0P_``
     - 10 ns
     - ``u_core/u_weight_ram_0/u_bist_adapter_a/fail$_DFFE_PN0P_``
     - ``shift_clk1`` (10 ns)
     - 446
   * - 4
     - 2
     - 445
     - ``u_core/u_bank_0/older_data_q\[12\]$_DFFE_PN0P_``
     - 20 ns
     - ``u_core/u_regs/reg_rdata\[26\]$_DFF_PN0_``
     - ``shift_clk0`` (0 ns)
     - 446
   * - 5
     - 2
     - 445
     - ``u_core/u_bank_ram_2/b_rdata\[9\]$_DFF_P_``
     - 30 ns
     - ``u_core/u_bist/bist_fail\[4\]$_DFFE_PN0P_``
     - ``shift_clk0`` (0 ns)
     - 445
   * - 6
     - 3
     - 445
     - ``u_core/u_bank_2/read_weight_q\[4\]$_DFFE_PN0P_``
     - 30 ns
     - ``u_core/u_fetch/expand_group\[3\]$_DFFE_PN0P_``
     - ``shift_clk3`` (30 ns)
     - 446
   * - 7
     - 3
     - 444
     - ``u_core/u_bank_ram_2/a_rdata\[11\]$_DFF_P_``
     - 30 ns
     - ``u_core/g_lanes_2_3.u_lane_3/write_group_q\[4\]$_DFFE_PN0P_``
     - ``shift_clk3`` (30 ns)
     - 445

The change by metal only puts its three new flops on spare flops in chains 1, 5 and 7, which then hold
446, 446 and 445 flops, with latencies of 447, 446 and 446 cycles. Heads, tails and tail clocks are as in
the table above. ``make class-change`` writes that table as
``build/handoff_eco/scan_chains_table.rst``, and the run's netlist scan simulations passed on both layouts
(15,231 and 15,264 shift cycles with 32 capture patterns, no mismatch).

``make test-figures`` on release 1.5's final database, with sign-off's extraction (the same figures with
the change):

.. list-table::
   :header-rows: 1

   * - after the ``test_clk`` rising edge
     - slow corner
     - fast corner
   * - shift clocks at the divider output
     - 1.73 to 2.06 ns
     - 0.73 to 0.87 ns
   * - ``shift_clk0`` at the ``spi_miso`` pin
     - 6.20 to 6.93 ns
     - 2.60 to 2.91 ns
   * - ``scan_in`` may change at its pad, after its group's edge
     - 1.42 to 12.62 ns
     - 0.63 to 10.98 ns
   * - latest ``scan_en`` arrival at a scan-enable pin
     - 10.61 ns
     - 3.69 ns

Driving ``scan_in`` 5 ns after the group's ``test_clk`` edge leaves more than 3.5 ns either way inside
those windows. The latest ``scan_en`` arrival at the slow corner, 10.61 ns, is later than the 10 ns pause
before ``test_clk`` resumes. The capture edge reaches a flop no sooner than the divider lag after the
``test_clk`` edge (1.73 ns at slow), so ``scan_en`` still settles at least 1.1 ns, less the flop's setup
time, before it. This bound is derived here from the two figures, since sign-off holds ``scan_en`` by case
analysis in capture mode and does not time it. The ``scan_out`` margins were not measured again; sign-off
passed hold and setup in shift and capture at every corner (+0.054 ns and +0.051 ns worst, both at fast).

Loading and unloading
~~~~~~~~~~~~~~~~~~~~~

Number the shift cycles between two captures 0 to ``S - 1``. For chain ``k`` with ``n`` flops and
latency ``L``:

- Unload. The strobe in shift cycle ``j`` returns the captured value of position ``n - 1 - j``, so the
  tail comes out first, in cycle 0.
- Load. After cycle ``S - 1``, position ``i`` holds the bit driven in cycle ``S - L + n - 1 - i``. The
  tail's bit is driven in cycle ``S - L``, and the head's in cycle ``S - L + n - 1``.

All chains shift together, so ``S`` is the largest latency, 445 cycles on release13 and release 1.4's base
(17.8 us), 446 on release 1.3, with release 1.4's change and on release 1.5's base (17.84 us), and 447 with
release 1.5's change (17.88 us). A chain
with a smaller latency takes don't-care bits before its own, and a chain whose latency exceeds its length
takes one after its head's bit, in cycle ``S - 1``, which no flop keeps.

Memory BIST
-----------

BIST runs March C- with two data backgrounds on all ten macros at once, on both ports of the 2P macros
(the specification, Memory BIST). It destroys the SRAM contents and needs ``STATUS.stopped``. The steps
are those of the interface's BIST procedure. The SPI frames below follow the interface's SPI section
(mode 0, MSB first, at most 12.5 MHz). The MOSI bits after the address of a read frame are don't-care.

.. list-table::
   :header-rows: 1

   * - step
     - command
     - address
     - data
     - expected
   * - check that the engine is stopped
     - 0x80 (read)
     - 0x0002 ``STATUS``
     - 8 wait bits, 32 read bits
     - bit 1 set (0x00000002 after ``rst_n``)
   * - enable the BIST interrupt, if ``irq`` is used
     - 0x00 (write)
     - 0x0004 ``IRQ_ENABLE``
     - 0x00000004
     -
   * - start
     - 0x00 (write)
     - 0x000C ``BIST_CONTROL``
     - 0x00000001
     -
   * - optional, any time during the run
     - 0x80 (read)
     - 0x000D ``BIST_RESULT``
     - 8 wait bits, 32 read bits
     - 0x00020000 (``busy``, flags cleared)
   * - result, after the wait
     - 0x80 (read)
     - 0x000D ``BIST_RESULT``
     - 8 wait bits, 32 read bits
     - 0x00010000
   * - status
     - 0x80 (read)
     - 0x0002 ``STATUS``
     - 8 wait bits, 32 read bits
     - 0x0000001A (``bist_pass``, ``bist_done``, ``stopped``)
   * - clear the interrupt
     - 0x00 (write)
     - 0x0003 ``IRQ_STATUS``
     - 0x00000004
     -

A start frame sent while the engine is not stopped is ignored and flagged (the interface, Outcomes when
requests meet).

Wait
~~~~

The controller (``hs_bist``) spends one ``clk`` cycle on every read or write. March C- makes ten
operations per address:

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations
     - cycles over 512 addresses
   * - 0
     - up
     - w0
     - 512
   * - 1
     - up
     - r0, w1
     - 1,024
   * - 2
     - up
     - r1, w0
     - 1,024
   * - 3
     - down
     - r0, w1
     - 1,024
   * - 4
     - down
     - r1, w0
     - 1,024
   * - 5
     - up
     - r0
     - 512

A pass takes 5,120 cycles. The controller makes four passes (solid and alternating background on port A,
then both again on port B, which a 1P macro repeats on its only port), 20,480 cycles, and then drains for
6 cycles so that the last compare reaches the fail flags. ``bist_done`` therefore comes 20,486 cycles
after the start is accepted, as the specification's Memory BIST section states.

Seen from the host, the count starts at rising SCLK edge 56 of the start frame, which raises the request
(the interface, SPI), and the ``clk`` edges that follow are counted from there (``hs_regs``):

.. list-table::
   :header-rows: 1

   * - ``clk`` edge after SCLK edge 56
     - event
   * - 2
     - request synchronized (3 when it meets the first edge's setup window)
   * - 3 to 5
     - capture, decode, act, start registered
   * - 6
     - controller starts
   * - 20,492
     - ``bist_done``
   * - 20,493
     - ``BIST_RESULT.done``, ``STATUS.bist_done`` and ``IRQ_STATUS.bist_done`` set
   * - 20,494
     - ``irq`` rises

At 120 MHz that is 170.78 us (one cycle more with the late synchronization). An RTL simulation put
``irq`` at the 20,494th edge, and release13's netlist BIST simulation measured the interrupt 170.79 us and
170.80 us after the start request. That bench prints 20,496 cycles because it divides by 8.333 ns while its
clock runs at 8.334 ns (the half period rounds to 1 ps). In its own cycles it is about 20,494. The tester
waits for ``irq``, polls ``BIST_RESULT.done``, or waits 20,500 ``clk`` cycles (171 us at 120 MHz) after
the start frame and reads ``BIST_RESULT`` once.

Result and the fail-flag check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``BIST_RESULT`` and the flag order are given in the interface's Registers section. A pass reads
0x00010000, all ten flags clear. Every start clears the flags.

To show that every macro's compare and fail flag work, a second run is started with ``BIST_CONTROL`` =
0x00000003 (``start`` and ``invert``). Every compare then expects the inverse of the data, so all ten flags
must be set: ``BIST_RESULT`` reads 0x000103FF and ``STATUS`` 0x0000000A. A clear flag in this run marks a
macro whose failure would go unseen. ``invert`` stays set and reads back in ``BIST_CONTROL`` until the next
accepted write, so the next ordinary run writes 0x00000001. The netlist BIST simulation makes both runs on
release13 and checks the flags, ``done`` and ``STATUS`` bits 2 to 4.

Reloading the memories
~~~~~~~~~~~~~~~~~~~~~~

BIST leaves every macro holding its last background: words of zeros at even addresses and words of ones at
odd addresses (``hs_bist``, confirmed by host reads after an RTL run). Pointers, weights, neuron
parameters and neuron states are all lost, so the whole network is loaded again before the engine runs,
in the order of the interface's procedure Loading the network:

#. Set ``CONTROL.engine_reset``, then clear it.
#. Write the row pointers (0x1000 to 0x11FF).
#. Write the weights (0x2000 to 0x2FFF), each word's low half before its high half, because the high half
   writes the whole word from the staging register (the interface, Memory map).
#. Write the neuron parameters (0x3200 to 0x33FF).
#. Write zeros to the neuron states (0x3000 to 0x31FF).
#. Set ``CONTROL.run``.

The spike queue (0x4000 to 0x41FF) needs no writes, because the queue clears both rings when BIST ends.
Input events are discarded until the next end-of-step code, so the first step after the reload starts at
a step boundary (the specification, Memory BIST, and the interface, Event bus). A full reload is 5,632
write frames (512 + 4,096 + 512 + 512). At 12.5 MHz a write frame with the minimum lead and ``spi_cs_n``
high time takes at least 4.53 us, so the reload takes at least 25.5 ms.
