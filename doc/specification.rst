Hearthstone-SNE specification
=============================

Hearthstone-SNE is a spiking recurrent network engine on IHP SG13G2. It sits beside a 60 GHz radar
transceiver, takes the transceiver's spike events over a source-synchronous bus, and runs a recurrent
network of 512 adaptive-threshold neurons at 120 MHz. At the end of every timestep it reports a gesture
class. A host loads the network and reads results over SPI.

The chip is one flat sign-off level, ``hearthstone``: the pad ring, ten SRAM macros and about 31,000
standard cells. What is seen at the ports and registers is specified in the interface description
(Hearthstone-SNE interface). This document covers the function, the microarchitecture, the clocks and
resets, test, and the physical plan.

Network
-------

The network has 64 input channels and 512 neurons. Neurons 496 to 511 are the readout neurons. They
integrate and leak like the others, but never fire and are never reset.

A source is a neuron (id 0 to 511) or an input channel (id 512 to 575, channel ``c`` is source
``512 + c``). Each source owns one row of synapses in the weight memory.

Data formats
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - width
     - layout
   * - row pointer
     - 16
     - ``{length[4:0], start[10:0]}``, a row of 0 to 31 words from weight word ``start``
   * - pointer word
     - 32
     - source ``s`` is in pointer word ``s[9:1]``, in bits 15:0 when ``s[0]`` is 0, else bits 31:16
   * - synapse
     - 16
     - ``{weight[5:0], target[9:0]}``, weight signed; ``target[9] = 1`` is a null synapse
   * - weight word
     - 64
     - four synapses, synapse ``k`` in bits ``16k+15:16k``, streamed in order ``k = 0`` to 3
   * - state word
     - 32
     - ``{adaptation[15:0], membrane[15:0]}``, membrane signed, adaptation unsigned
   * - parameter word
     - 32
     - ``{increment[3:0], scale[3:0], adaptation_leak[3:0], membrane_leak[3:0], threshold[15:0]}``
   * - spike entry
     - 11
     - ``{group[6:0], mask[3:0]}``, bit ``b`` set when neuron ``4*group+b`` fired
   * - event entry
     - 7
     - ``{end_of_step, channel[5:0]}``

Weight word ``w`` (0 to 2,047) is row ``w[8:0]`` of weight SRAM ``w[10:9]``. A row that runs past word
2,047 wraps to word 0. Neuron ``n`` of a non-null synapse is ``target[8:0]``. It lives in bank ``n[1:0]``,
its state word at bank address ``n[8:2]`` and its parameter word at bank address ``128 + n[8:2]``. The
threshold is signed. Parameter and state words of the same neuron always sit in the same bank.

Neuron arithmetic
~~~~~~~~~~~~~~~~~

All arithmetic is exact integer arithmetic, and the reference model reproduces it bit for bit.

Accumulation adds the sign-extended 6-bit weight to the target's membrane and saturates at the 16-bit
signed limits (-32,768 and 32,767). Adaptation is not touched by accumulation.

At each step end every neuron is updated once, as follows (``>>>`` is an arithmetic shift, ``>>`` a logical
one, and a leak code of 0 means no leak):

#. Leak. ``m1 = m - (m >>> membrane_leak)`` and ``a1 = a - (a >> adaptation_leak)``.
#. Threshold. ``t = threshold + (a1 >> scale)``, computed in 18-bit signed arithmetic.
#. Fire. A neuron below 496 fires when ``m1 >= t`` (signed). Readout neurons never fire.
#. Reset. A neuron that fires gets ``m2 = 0`` and ``a2 = min(a1 + 256 * increment, 65535)``. Otherwise
   ``m2 = m1`` and ``a2 = a1``.
#. Write back ``{a2, m2}``.

The class is the index (0 to 15) of the readout neuron with the largest ``m2``, neuron ``496 + class``.
On a tie the lowest index wins.

Timestep
~~~~~~~~

A step has four phases, always in this order:

#. Spike propagation. Every entry that the previous sweep left in the spike ring is propagated, in ring
   order. Within an entry, the neurons are taken in increasing bit order of the mask.
#. Event propagation. Event-ring entries are propagated in arrival order until the end-of-step entry is
   popped. The sequencer waits here while the event ring is empty.
#. Drain. The sequencer waits until the fetch, the crossbar and the banks are empty.
#. Sweep. The lanes update all 512 neurons, write the spike entries of the neurons that fired into the
   spike ring, and compute the class. The class, the step count and the step-done interrupt then update.

Propagating a source streams its row in word order and each word in synapse order. Each bank receives
its synapses in stream order, so the saturating sum of every neuron is taken in the fixed order above, and
the result does not depend on bank conflicts or stalls. Different neurons are independent, so the order
between banks is free.

The engine runs steps back to back while the run bit is set. Clearing the run bit stops the engine at the
next step boundary (after the sweep of the current step). A step that waits for its end-of-step code
keeps waiting, so a prompt stop uses the engine reset. A stopped engine keeps the spike ring, so a
restarted engine continues with the next step.

Microarchitecture
-----------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - event receiver
     - ``hs_event_rx``
     - captures the event bus on ``evt_clk``, filters codes, 16-entry Gray FIFO into ``clk``
   * - queue
     - ``hs_queue``
     - spike ring and event ring in the queue SRAM, head registers, loss counting
   * - fetch
     - ``hs_fetch``
     - pops entries, expands masks, reads pointers, streams one weight word a cycle
   * - crossbar
     - ``hs_xbar``
     - routes four synapses a cycle to four bank FIFOs, replays conflicts in order
   * - accumulation
     - ``hs_bank`` x 4
     - saturating read-modify-write with forwarding, port ownership of its bank SRAM
   * - neuron update
     - ``hs_lane`` x ``LANES``
     - the sweep, two cycles per neuron per lane
   * - readout
     - ``hs_readout``
     - combines the lanes' spikes into spike entries, class argmax
   * - sequencer
     - ``hs_sequencer``
     - step phases, step counter, class register, performance counters
   * - SPI and registers
     - ``hs_spi``, ``hs_regs``
     - SPI slave, request and acknowledge into ``clk``, register file, memory access, interrupt
   * - memory BIST
     - ``hs_bist``
     - March C- over all ten macros through their BIST ports
   * - test clocks
     - ``hs_test_clocks``
     - divides ``test_clk`` into the four staggered shift clocks

``LANES`` is 4 (legal values 2 and 4). A lane owns ``4 / LANES`` banks.

The plan's size of about 31,000 cells was an estimate made before synthesis. With ``LANES`` at 4, its
upper bound, the synthesized netlist has 22,593 cells, 20,266 of them logic (sign-off's count, buffers and
ties aside, 3,551 of them flops), and the release 1.1 layout places 28,586 cells (493,473 um2) with the
clock tree, repair and hold buffers, tie and antenna cells. The largest units at synthesis are the
crossbar (5,505 cells), the four lanes (4,834), the event receiver (1,435) and the queue (1,288). The count
is below the estimate because every neuron's state, every weight and pointer and both rings live in the
ten SRAMs. The largest set of flops is the crossbar's 675 (bank FIFOs, skid buffer and transport
register), and most of the logic is the datapaths and control around the macros.

Accumulate pipeline
~~~~~~~~~~~~~~~~~~~

A macro read costs two cycles, because every SRAM output is registered beside its pins (the read access
is 5.3 ns for the 256x32 banks and 6.4 ns for the 512-word macros at the slow corner, of the 8.333 ns
period). A popped entry reaches its first membrane write in 8 cycles, uncontended:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - pop and pointer read: the entry leaves the queue head register, its lowest mask bit gives the
       source, and the source's pointer word address goes to the pointer SRAM
   * - 1
     - pointer DOUT registered
   * - 2
     - weight SRAM address
   * - 3
     - weight DOUT registered beside each weight SRAM
   * - 4
     - word select, registered at the crossbar input (transport register)
   * - 5
     - null drop, bank decode, room check, bank FIFO write
   * - 6
     - bank port A read address (FIFO head)
   * - 7
     - bank DOUT registered
   * - 8
     - forward, saturating add, port B write

The queue head registers are filled ahead of time, since the queue's own read cannot share cycle 0. The
pointer address is formed from the head register in the pop cycle itself, which leaves cycle 4 free for
the wire from the weight capture registers to the crossbar. No stage can be added on this path. The bound
holds for an entry popped while the fetch, crossbar and banks are empty and whose first source has a row
with a live synapse in its first word: that synapse is written into its bank in cycle 8. A testbench
assertion checks it.

A spike entry with several mask bits gives its first source in the pop cycle and the others from the
fetch's expansion register, one a cycle, before the next entry is taken. Landing pointers wait in a row
buffer of three rows, and a landing pointer goes straight to the weight stream when the buffer is empty
and the stream is idle. A pointer read, of a popped entry or of the expansion register, goes ahead only
while the buffered rows plus the pointer reads in flight are fewer than three. An entry is popped only in a
cycle in which its pointer read goes ahead, so an entry that the row buffer cannot take stays in the head
register.

The engine counts as busy, and the sequencer does not start the sweep, while any of these holds: a pointer
read in flight, an entry in the expansion register, a row in the row buffer or streaming, a weight read in
flight, a valid word in the transport register, a word in the skid buffer, a synapse in a bank FIFO or in a
bank's pipeline.

The fetch reads the next pointer while a row streams, so rows of consecutive sources follow without a
bubble. A zero-length row costs one pointer read and no weight cycle.

Crossbar
~~~~~~~~

Each bank has a FIFO of synapses ``{address[6:0], weight[5:0]}``. A weight word enters only when every
bank FIFO has room for all of that word's synapses to it, and then all its non-null synapses are written
in one cycle, in synapse order. Each bank FIFO gives one synapse a cycle to its bank. The stall to the
fetch is registered, so a skid buffer at the crossbar input holds every word already in flight when the
stall takes effect. The depths are settled by the protocol model (Hearthstone-SNE protocol models).

The fetch sends the read flag and the weight RAM number across the die in cycle 3, and the crossbar
registers them beside its word select. In cycle 4 the selected word travels from the capture registers
beside the weight RAMs to the transport register at the crossbar input, up to a millimetre of wire with
only the one-hot select in series. The null drop, bank decode, room check and FIFO writes of cycle 5 then
start at the transport register or the skid buffer, both next to the FIFOs.

The registered stall gates the weight read enable in cycle 2. When it takes effect, three words are past
that gate (in cycles 2, 3 and 4), so the skid buffer holds three words. Host reads of the weight RAMs take
their data from the transport register, one cycle later than the word select. A host read loads the select
and the transport register but never the word valid flag, so no host word reaches the bank FIFOs.

Bank read-modify-write
~~~~~~~~~~~~~~~~~~~~~~

A bank reads membrane on port A and writes it on port B, one synapse a cycle. The bank macros have no
collision logic, so a port A read of an address that port B writes in the same cycle returns undefined
data. The bank keeps the address and data of its last two writes and, in cycle 8, takes the newer
matching one in place of the registered read data. Compare, select and saturating add close in one cycle
into port B.

Sweep
~~~~~

A lane reads the state word on port A and the parameter word on port B in one cycle and writes the state
word on port A in the other, one neuron every two cycles. The four lanes work in lock step on the same
group, so the four neurons ``4*group`` to ``4*group+3`` finish together and give one spike entry. A
group with no firing neuron writes no entry. The lanes take the groups in increasing order, 0 to 127, so
spike entries enter the ring in group order.

The sweep takes 256 cycles with four lanes (512 with two), plus a pipeline depth of 9 cycles: one for the
sweep start, five from the last read to its write, and three until the readout has taken the class and
ends the sweep. The sequencer therefore spends 265 cycles in the sweep with four lanes (521 with two). A
step with nothing to propagate (an empty spike ring and its end-of-step code already in the event ring)
adds one cycle each for the spike phase, the event phase, the drain and the report, so such steps follow
each other every 269 cycles with four lanes (525 with two), and ``PROP_CYCLES`` counts 3 of them.

Queue
~~~~~

The queue SRAM (2P 512x16) holds two rings. Addresses 0 to 127 are the spike ring. Addresses 128 to 511
are the event ring (384 entries). Port A reads, port B writes.

- The spike ring holds at most 124 entries a step (groups 0 to 123), so it never overflows.
- The lanes write at most one spike entry every two cycles and have priority on port B. The event writer
  takes the other cycles.
- A head buffer of four entries for each ring reads the ring ahead whenever it is not empty, so a pop
  needs no SRAM access, and one pop a cycle is sustained across the two-cycle SRAM read.
- An input event is written only while at most 382 entries are in use, so the last entry is always free
  for an end-of-step code. An input event that finds the ring that full is dropped and counted
  (``RING_LOSS``). An end-of-step code that finds all 384 entries in use waits in the FIFO.
- The queue takes at most one code a cycle from the FIFO, and an entry counts as in use until it is popped
  from the head buffer. After the ring has been full, the propagating engine frees one entry a cycle, the
  waiting end-of-step code takes the first, and the next input code therefore always finds 383 entries in
  use and is dropped and counted.

Event receiver
~~~~~~~~~~~~~~

The receiver captures ``evt_data`` and ``evt_valid`` on the rising edge of ``evt_clk`` in flops beside the
west pads. Code 0 to 63 is an input event, 0xFF closes the timestep, and codes 64 to 254 are dropped and
counted (``BAD_CODE``). Accepted codes enter a 16-entry FIFO with Gray-coded pointers into ``clk``.

An end-of-step code is never dropped. When it finds the FIFO full, a pending count (8 bits) in front of
the FIFO keeps it, and pending codes are written before any later input code. An input code that finds
the FIFO full, or pending end-of-step codes, is dropped and counted (``FIFO_LOSS``). Both loss counters
set the event-loss interrupt. The FIFO holds exactly 16 codes. The pending count saturates at 255, which
covers any stop that the host makes between steps while the transceiver keeps sending, and a further
end-of-step code is lost without being counted. Once a loss counter saturates at 0xFFFF, further losses no
longer set the interrupt.

Sustainable event rate
~~~~~~~~~~~~~~~~~~~~~~

The event ring is not read while spikes propagate or while the lanes sweep, so the rate at which codes
can arrive without loss depends on the recurrent load. We state it in terms of a step's work, the
``clk`` cycles that the engine needs for the step once its codes are in the ring:

- Streaming. One cycle for each weight word that the step's spike entries and input codes stream, and one
  for each source with an empty row. A bank takes one synapse a cycle, so where words put more than one
  synapse into a bank, streaming takes up to one cycle for each synapse (four a word).
- Start and drain. 9 cycles, 2 from the first pop to the first weight read and 7 from the last weight
  read until the banks are empty (Accumulate pipeline).
- Sweep and report. 266 cycles with four lanes and 522 with two (Sweep).

Besides streaming, a step therefore costs 275 cycles with four lanes and 531 with two. A step whose 496
firing neurons stream 1,984 words and whose 379 input codes stream one word each takes 2,638 cycles
(22.0 us) with four lanes and 2,894 cycles (24.1 us) with two.

No code is lost while both of these hold:

- Every step interval, from one end-of-step code to the next, is at least that step's work. The engine
  then keeps up with the bus and pops each end-of-step code soon after it arrives. When intervals are
  shorter, the engine falls further behind at every step, codes wait in the ring until it is full, and
  input codes are then dropped whatever their rate in any window.
- No window as long as the wait of an input code holds more than 380 codes, inputs and end-of-step codes
  together. A code waits for the drain and sweep of the previous step, the spike propagation of its own,
  and the streaming of the input codes ahead of it in the ring.

Where the second rule holds, at most 379 codes are ahead of any code. No wait is then longer than 275
cycles (531 with two lanes), plus the streaming of the step's spike rows, plus 379 times the streaming of
the longest input row (one cycle for an empty row). The bus can deliver a code every 2.4 cycles. Input
rows longer than two words, and rows whose words put more than one synapse into a bank, are taken more
slowly than that, and the codes ahead then make up most of the wait. The longest wait for some networks:

.. list-table::
   :header-rows: 1

   * - rows
     - four lanes
     - two lanes
   * - spike rows of 2,048 words, empty input rows
     - 2,048 + 379 + 275 = 2,702 cycles (22.5 us)
     - 2,958 cycles (24.7 us)
   * - as above, all four synapses of every spike-row word in one bank
     - 4 x 2,048 + 379 + 275 = 8,846 cycles (73.7 us)
     - 9,102 cycles (75.9 us)
   * - no spikes, input rows of 16 words
     - 379 x 16 + 275 = 6,339 cycles (52.8 us)
     - 6,595 cycles (55.0 us)
   * - input rows of 31 words, spike rows of the other 2,017 words
     - 2,017 + 379 x 31 + 275 = 14,041 cycles (117.0 us)
     - 14,297 cycles (119.1 us)
   * - as above, all four synapses of every word in one bank
     - 4 x (2,017 + 379 x 31) + 275 = 55,339 cycles (461.2 us)
     - 55,595 cycles (463.3 us)

The ring and the FIFO hold 400 codes. Both rules are needed. Take steps with the dense run's spike rows
(1,984 words, see below), 100 input codes of one-word rows and an end-of-step code, each step's 101 codes
sent in a burst every 10 us. They keep to the second rule, since a window of their longest wait (1,984 +
379 + 275 cycles, 22.0 us) holds at most 303 codes. Every interval is shorter than the step's work of
2,359 cycles (19.7 us), though, so the ring fills and input codes are lost at every step from then on.

The testbench's dense run (``test=dense``) sends five steps of 474 input codes and one end-of-step code,
380 codes in every 20 us and so one step every 25 us, while neurons 0 to 495 fire with rows of four words
and the input rows are one word long. Each step's work is at most 1,984 + 474 + 275 cycles (22.8 us),
inside the first rule. The engine takes one-word rows faster than the bus sends codes, so no input code is
left in the ring when an end-of-step code is popped. The longest wait is then that of a code arriving just
after it, 1,984 + 275 cycles (18.8 us), and no window of 18.8 us holds more than 358 codes, so the run is
inside the second rule too. The run checks that no code is lost. An overload run (``test=loss``) checks
that every end-of-step code survives and that the loss counts are exact.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - modes
   * - ``clk``
     - pad, west
     - 8.333 ns
     - func, bist
   * - ``evt_clk``
     - pad, west, forwarded by the transceiver, free-running
     - 20 ns
     - func, bist
   * - ``spi_sclk``
     - pad, north, running only while ``spi_cs_n`` is low
     - 80 ns
     - func, bist
   * - ``test_clk``
     - pad, south
     - 10 ns
     - shift, capture
   * - ``shift_clk0`` to ``shift_clk3``
     - ``test_clk`` divided by 4, rising edges at 0, 10, 20 and 30 ns
     - 40 ns
     - shift, capture

``clk``, ``evt_clk``, ``spi_sclk`` and ``test_clk`` are mutually asynchronous. Every crossing uses a
two-flop synchronizer (``hs_sync``) on a control bit, with Gray-coded pointers and counts or held data
beside it.

- Event FIFO: Gray write and read pointers. The loss and bad-code counts cross as Gray counts.
- SPI: a held request toggle into ``clk`` and an acknowledge toggle back, with address, write data and read
  data held stable while the request is open.
- Soft resets: a held register bit, synchronized into each domain that it clears.

Clock tree
~~~~~~~~~~

The stock tree builder clusters sinks and places its branch buffers by distance alone. Metal1 to Metal4
are blocked over the towers, so a branch buffer on one side of a macro row that feeds loads on the other
side is routed round the tower. With the stock builder 63 to 64 tree loads were reached that way in every
trial, which put clock pins over 150 ps of slew and the capture mode's port skew over 1.2 ns.

We therefore build the tree by region. The open core is cut into rectangles that hold no macro and no
part of the keep-out: the four channels, the crossbar strip, the south, west and east margins, the band
above B3 and the bands round the pointer and queue SRAMs. Before the builder runs, each clock net whose
sinks (register clock pins and clock gate inputs) lie in more than one region, or in another region than
its driver, gets an ``sg13g2_buf_16`` root in the middle of each region's sinks. A region's sinks join
another region's tree where the box round both still holds no macro, such as a weight RAM's capture
registers at the mouth of its channel. The builder is given only the nets that end in sinks, so each of
its trees stays inside one rectangle. It builds them with ``sg13g2_buf_4`` leaves of at most eight sinks
and ``sg13g2_buf_8`` above. Left to choose, it took ``sg13g2_buf_16`` at every level, whose internal
power is four times a buf_4's on every edge.

The wires from a clock mux, gate or pad to its region roots are left to the repeater step. It gives a
long wire repeaters at most 400 um apart, and it gives any load that a clock net reaches only round a
macro a chain of its own along the open area (the path search of the SRAM clock tap section). The tap
step then delays the region roots of each net towards the latest of them, in whole ``sg13g2_buf_4``
cells, before it balances the four groups and sets the SRAM taps.

A unit clock gate (Power) is a root of its net in the same way. It is placed at the median of its
unit's registers in x and in y, the builder starts the unit's tree below it, and the net's other sinks get region
roots even where they lie in one region. The tap step then balances the gate's subtree against those
roots. Left as a plain sink, the gate took the same latency as the registers beside it, so its unit
ended a gate delay and a subtree later than its group (0.31 ns for the fetch on trial t15_fetch, 0.05 ns
with the gate as a root). The median keeps the crossbar's gate in the strip with 93 of its 107
registers. The middle of their box put it 300 um west in channel C1, and its repeater wire back into the
strip cost 1.75 ns of setup at global route on trial t15i.

We chose regions over a step that moves a detoured sink to a buffer on its own side after the tree.
The stock builder's upper levels for group 2 alternated between C3 and C4, so often no buffer of the same
level stood on the load's side, and its leaf nets already carry the fanout limit of 8. The project's
clock path check (``make check-clock-paths``) holds the result on every database from the tree on. It
fails on any clock load over 50 um from its driver whose way through the open area is over 250 um and
over 1.2 times the straight distance.

Other clock gates stay plain sinks of their region's tree, so their registers run up to about a nanosecond
ahead of their group and each gate's enable is timed at a clock pin that early. The crossbar entries'
gates take their enables from logic that starts at unit-gated registers a subtree later. Where such an
enable or a register behind the gate still misses setup in an ECO touch-up round, the round puts
``sg13g2_buf_4`` cells ahead of the gate's clock pin, about 0.1 ns each, as many as cover the miss with
0.1 ns to spare, provided the paths that its registers launch keep that much setup slack. The round's hold
repair then covers the paths into them.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - scope
     - minimum length
   * - ``rst_n`` (pad)
     - everything: every flop in every domain, including the SPI handshake, registers and counters, except
       the SPI side's command (address, write flag and write data), which keeps the last frame's and is
       taken only with a new request. SRAM contents are kept.
     - 100 ns, and ``spi_cs_n`` high throughout
   * - engine reset (``CONTROL.engine_reset``)
     - queue rings and heads, fetch, crossbar, banks' pipelines, lanes, readout, sequencer, performance
       counters, step count and class. Not the registers, the SPI port, the event receiver or the SRAMs.
     - one register write; takes effect in the next ``clk`` cycle
   * - event reset (``CONTROL.event_reset``)
     - the event receiver: capture flops, FIFO, pending count and its loss and bad-code counters, in both
       clock domains
     - 8 ``evt_clk`` cycles (160 ns), which the two SPI frames that set and clear the bit always exceed.
       Codes captured from the second rising ``evt_clk`` edge after ``CONTROL.event_reset`` changes (the
       third when its synchronizer meets the setup window) are ignored while it is 1 and taken once it is
       0. The bit changes at the fifth ``clk`` edge after SCLK edge 56 of the write (the sixth when the
       request synchronizer meets the setup window). Codes captured before that ``clk`` edge that are
       still in the FIFO when the bit changes to 1 are discarded with it, and so are codes captured after
       it and before the ``evt_clk`` edge above. While the queue takes every code as soon as it reaches
       the head of the FIFO, the former are those captured in the last 2.25 ``evt_clk`` cycles (45 ns)
       before the change, one ``evt_clk`` cycle from capture to the FIFO write and three ``clk`` cycles
       from the write pointer's first synchronizer stage to the queue.
   * - SPI frame clear (``spi_cs_n`` high)
     - the SPI shift and frame logic (not the handshake)
     - ``spi_cs_n`` high for at least 50 ns

``rst_n`` clears the SPI frame and handshake flops and the test clock divider at once. The ``clk`` and ``evt_clk`` domains
take it through their own synchronizers (``hs_reset_sync``), which enter reset at a clock edge: a first
stage clears at once, and the domain's reset asserts from a flop two stages on, at the third rising edge
of its clock after ``rst_n`` falls (the fourth when ``rst_n`` falls within the setup time of the first).
That is within 26 ns for ``clk`` and no earlier than 40 ns for ``evt_clk``, so the event FIFO's read side
is in reset before its write side clears. The same ``clk`` edge drops the enables of every port of the ten
SRAM macros through a flop of their own, before the reset tree clears any address or data flop, so the
assertion of ``rst_n`` reaches the macro pins only at a ``clk`` edge and an access in flight either
completes or does not start. The ``irq`` flop and the SPI handshake's acknowledges take a copy of the
``clk`` domain's reset that asserts at once and is released with the domain. Each domain leaves reset at
the second rising edge of its clock after ``rst_n`` rises, or at the third when ``rst_n`` rises within the
recovery time of the first, and never earlier. The 100 ns minimum covers the assertion in every domain
with margin and lets every synchronizer see the reset. The host must raise ``rst_n`` while ``spi_cs_n``
is high, so no SPI frame starts mid-reset, and must not start a frame until 100 ns after ``rst_n`` rises.

The first edge at which a domain takes input is the third (the fourth when ``rst_n`` rises within the
recovery time of the first), so the first event code taken is the one sampled at the third rising
``evt_clk`` edge.

``clk`` and ``evt_clk`` are free-running, and ``evt_clk`` must run while ``rst_n`` is low. While
``rst_n`` is low, the ``evt_clk`` domain's reset also clears the ``clk`` synchronizer's later stages. With
``clk`` running this changes nothing, since the ``clk`` domain is already in reset. With ``clk`` stopped it
puts the domain in reset before ``clk`` returns, and the domain leaves reset at the second edge after
``clk`` returns. A ``clk`` that is stopped when ``rst_n`` falls must stay stopped until ``rst_n`` rises,
since a clear from the ``evt_clk`` side between two ``clk`` edges would reach the SRAM pins mid-cycle.
Both rules apply to a reset during which ``test_mode`` stays 0. While ``test_mode`` is 1 and ``rst_n`` is
low, the synchronizers pass ``rst_n`` straight through and every stage is cleared, so ``clk`` and
``evt_clk`` may be held low while test mode is entered or left (test procedures, Entering test mode). When
``test_mode`` is back at 0 before ``rst_n`` rises, each domain leaves reset at the second edge of its
clock, as above.

The SPI frame logic is cleared asynchronously while ``rst_n`` is low or ``spi_cs_n`` is high, and is
released by the falling edge of ``spi_cs_n`` while SCLK is low. That release is timed as a recovery check
against the first rising SCLK edge. The request and acknowledge handshake is cleared only by ``rst_n``.

While a block is in reset, its port accepts no transfer:

- During the engine reset, the queue accepts no event from the FIFO (the FIFO holds them) and no host
  memory access is served (it is refused, see the interface description).
- During the event reset, the capture flops ignore the bus, and the FIFO presents nothing to the queue.
- The soft resets are synchronous clears, so they cannot glitch and are controlled like any other
  register bit in test mode.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - ``clk``, ``evt_clk``, ``spi_sclk``
   * - bist
     - 0
     - 0
     - as func, with the BIST engine driving the macros
   * - shift
     - 1
     - 1
     - every scan flop on its group's shift clock
   * - capture
     - 1
     - 0
     - as shift, one staggered pulse per group

Scan and test
-------------

The design has full scan with eight chains, ``scan_in[k]`` to ``scan_out[k]``. Chain ``k`` belongs to
group ``k / 2``. Each group is a region of the floorplan and has its own shift clock:

.. list-table::
   :header-rows: 1

   * - group
     - region
     - units
     - shift clock edge
   * - 0
     - north-west
     - event receiver, queue, SPI, registers, BIST controller, queue RAM wrapper
     - 0 ns
   * - 1
     - weight tower and crossbar
     - weight RAM wrappers, crossbar
     - 10 ns
   * - 2
     - channel C3
     - banks 0 and 1, their lanes and RAM wrappers, sequencer
     - 20 ns
   * - 3
     - channel C4
     - banks 2 and 3, their lanes and RAM wrappers, readout, pointer RAM wrapper, fetch
     - 30 ns

Each clock domain has one clock mux (``hs_clock_mux``) for every group it reaches, which selects the
group's shift clock when ``test_mode`` is 1. Units are given to groups by flop count, so that the four
groups hold within 10% of the same number of scan flops (905, 943, 822 and 905 after the pipeline change
of the RTL freeze section; 903, 905, 814 and 805 at the first synthesis). The sequencer, the pointer RAM
wrapper and the fetch therefore take the clocks of groups 2 and 3 although they sit in the north-west. Clock gates are ``sg13g2_slgcp_1`` with ``scan_en`` on the test
enable. The scan flops' scan enable is ``scan_en`` and ``test_mode`` together, so ``scan_en`` shifts
nothing in normal operation. The test clock divider is not scanned. ``rst_n`` bypasses the reset synchronizers in test mode, and
the ``spi_cs_n`` clear is gated off. ``scan_out`` is gated by ``test_mode``, and in test mode ``spi_miso``
carries ``shift_clk0``, so the tester sees the divider's phase.

A flop's phase is the instant in the 40 ns shift cycle at which it clocks: its group's rising edge, plus
20 ns on an inverted clock (the MISO launch flop). Along a chain the phase never increases. Where it
falls, the capturing flop has already clocked in that shift cycle, so hold has at least 10 ns of margin.
Chains are equal within one flop, ordered by placement after global placement, and never end on a
synchronizer's first stage or on an inverted clock. The flops left over after an even share go first to
chains 2, 3, 4 and 6, which the change by metal only never takes, so that its three flops keep the chains
within one flop.

``scan_en`` changes only while ``test_clk`` is paused after the group 3 edge, and ``test_clk`` resumes at
least 10 ns after ``scan_en`` settles. The constraints time ``scan_en`` against the group 3 and the group 0
edges. ``scan_in[k]`` is timed on the shift clock of chain k's group, which clocks the chain's head.

A chain that borrows flops from a lower group ends on one of them, because the phase never rises along it.
Its last flop can therefore clock up to 30 ns before the chain's own group edge (a group 0 tail in a group 3
chain). ``scan_out[k]`` is timed on the shift clock of the chain's last flop, its tail group, and the
tester samples it at that clock's next rising edge, which leaves every output the full 40 ns cycle less the
tester's 10 ns. The constraints find each tail through its ``test_mode`` gate in the netlist, and the
stitching step reports each chain's tail group (``tail_group`` in ``scan_chains.rpt``).

In test mode the event and SPI domains of group 0 run on ``shift_clk0`` through their own clock muxes,
whose trees are shorter than the core clock's. The layout delays those two muxes' test inputs so that
both domains clock with the core clock's group 0, since their crossings into the core clock are
same-clock paths in test mode.

Memory BIST
~~~~~~~~~~~

BIST runs March C- with two data backgrounds (all zeros and alternating ones and zeros by address) on all
ten macros at once, on both ports of the 2P macros. The macros' BIST clocks are the functional clock. A
controller broadcasts address, operation and background, and an adapter beside each macro expands the
data and compares its registered DOUT locally. The controller walks 512 addresses, and each adapter
suppresses access and compare beyond its own depth (address bit 8 for the banks), so the 256-word banks
do not alias. A control bit inverts the expected data, so that every macro's fail flag can be shown to
work. The March runs on port A with both backgrounds and then on port B (a 1P macro repeats it on its only
port), and a run takes 20,486 ``clk`` cycles (170.7 us).

BIST destroys the SRAM contents. It may start only while the engine is stopped, and it leaves the engine
needing a full reload. While BIST runs, the queue discards every event from the FIFO. When BIST ends, the
queue clears both rings, its head registers and its write state, and keeps discarding input events until
the next end-of-step code, which is discarded too. The event ring then starts at a step boundary.

Physical plan
-------------

Core and die
~~~~~~~~~~~~

Utilization is the placed standard-cell area (logic, scan, clock tree, repair and hold buffers, without
fill) over the free area, which is the core less the macro footprints (1.154 mm2) and the keep-out. The
target is 52%.

The 17 west pads of 80 um need 1,378 um between the corner cells, and the ring takes 337 um a side (70 um
seal-ring offset, 70 um bond pad, 180 um pad cell, 17 um core ring), so the core is at least 1,338 um
high. The floorplan script takes that height and solves the core width ``W`` from the 52% rule,

.. math::

   W \cdot H - A_{macros} - (W / 5)^2 = A_{cells} / 0.52

with the cell area estimated from synthesis (scan flops plus 23% for the tree, repair and hold buffers,
the share measured in the first release run). It then holds the die to the outline goal of 4.65 mm2 and
widens the core where the towers, their side margins and the narrowest crossbar strip need more.

At the measured cell area (0.475 mm2 after routing) the rule and the goal give a core of about 1,624 to
1,629 um by 1,338 um and a die of 2,299 to 2,304 um by 2,018.5 um (aspect 1.14). In that width the two
towers (784.5 and 702.8 um of macro) leave about 141 um across the core.

Routing budget
~~~~~~~~~~~~~~

Metal1 to Metal4 are blocked over the macros and Metal5 crosses them only horizontally, so every net that
runs north or south past a macro row must use the side margins or the strip between the towers. We size
the core from a count of those nets (``runs/route_budget.tcl``, run records, Routing budget). A net
crosses a horizontal cut when it has pins on both sides, and the cut's tracks are the Metal2 and Metal4
tracks of its open spans (0.48 um pitch, less the TopMetal1 via stacks), of which we plan to use 70%.

The limiting cut runs through the macro rows, where both towers have a macro at the same height:

.. list-table::
   :header-rows: 1

   * - floorplan
     - open across the cut
     - nets that must cross (cells at their units' homes)
     - nets across it, placed
     - tracks (70%)
   * - at the goal
     - 141 um
     - 501
     - 659
     - 520 (364)
   * - release 1.1
     - 400 um
     - 493
     - 707
     - 1,473 (1,031)
   * - compact plan
     - 322 um
     - 501
     - 679
     - 1,187 (831)

In the compact plan the crossbar drives 298 of the 679 placed crossings, buffers and repair cells 221, the
weight wrappers 98 (channel C1's words on their way to the crossbar) and the lanes and queue 34. A
crossbar of 80,000 um2 in a narrow strip spreads over its whole height, so its own nets cross every macro
row. At the goal the cut is short by a factor of 1.8. Holding the crossbar by a placement region made the
count worse, since the placer keeps every other cell out of a region (run records, Compact outline
trials, second series).

The trials placed the other limits. The weight channels' mouths overflowed at 100 um, the strip at 160 um
between the towers, and the north-west region at side margins of 10 and 20 um, since the event receiver
sits in the west margin beside its pads and the lanes that channels C3 and C4 cannot hold sit in the east
margin. Wires that leave the east margin northward turn west under the keep-out, which blocks Metal2 to
Metal4, and need 40 um between it and the bank tower. The compact plan (``FLOORPLAN_PLAN=compact``)
follows from these limits:

.. math::

   W = 60 + 784.5 + 200 + 702.8 + 60 \approx 1808\ \mu m

- Core 1,807.7 x 1,338.1 um, ``c`` = 163.7 um, keep-out 362.9 um, die 2,482.6 x 2,018.5 um (5.01 mm2,
  aspect 1.23).
- Free area 1.134 mm2, so 52% would need 0.59 mm2 of cells. The design places 0.41 mm2 (35.8%) and
  0.49 mm2 (43.4%) after routing (run release13, release 1.2).

Its first run through sign-off (release10) routed clean but failed port skew in capture mode, and four
SRAM clock taps stayed outside their windows (run records, Tenth release run). Both came from placement
across the weight channels: the clock branch from channel C1 to C2 routed 3 mm round the weight tower,
and the host staging registers spread over both channels. Both are designed out (Floorplan, and SRAM
clock tap), and the compact plan is the one built. Its second run (release12) passed every clock item and
failed one electrical pin that the ECO stage's round status did not judge (run records, Eleventh release
run). With that status fixed, its third run (release13) is release 1.2 (run records, Twelfth release run).
Release 1.1's floorplan stays buildable with ``FLOORPLAN_PLAN=release11``:

.. math::

   W = 100 + 784 + 20 + 160 + 20 + 703 + 100 \approx 1887\ \mu m

- Core 1,887.4 x 1,338.1 um, ``c`` = 166 um, keep-out 378 um, die 2,562.2 x 2,018.5 um (aspect 1.27).
- Free area 1.229 mm2, so 52% would need 0.64 mm2 of cells. The design places about 0.41 mm2 (33%) and
  ends at 40.1% after routing.

No other arrangement reaches the goal on the count either. We counted five at the goal's outline, with
turned SRAMs (the kit's views allow R90 and MXR90), a region table (cells at their homes against the rows
after halos) and two gates at 0.6 (run records, Arrangement count at the goal). None passes both, and
the closest, a tall core with turned weight and bank blocks, still puts 0.90 of a channel mouth's budget
through each weight channel. The gates are conservative: they also fail release 1.1 and the compact plan,
which routed, because a unit's home is a point and the placer spreads it over the next region.

The die-area goal, the utilization target and the aspect stay open in both, limited by the cut above.
Three different attempts have now missed them: the towers at the goal's outline, the compact plan (the
best routed figure) and the count of five other arrangements. At the released cell area the goal's rows
would be 0.67 to 0.80 full after halos in any of them, so no further outline work is planned for this
macro set and metal stack.

Floorplan
~~~~~~~~~

- Weight tower (south-west). W0 (MX, pins up) and W1 (R0, pins down) face channel C1, W2 (MX) and W3 (R0)
  face channel C2. Each channel is 120 um high and holds the weight DOUT capture registers and a 2:1
  select, so the weight data leaves eastward along the channel and never crosses a macro. The pairs stand
  28 um apart at W1's and W2's back edges, which have no pins, so that the gap above W3, which the queue
  RAM's pins face, is 55 um and holds three rows between the halos. The 32 host
  staging registers and their clock gate stand together on the row nearest the middle of their loads
  (in C1), so their gated clock stays in one channel.
- Crossbar strip, 200 um between the towers, with rows to 4 um of the macros' sides. The test clock
  divider sits at its south end.
- Bank tower (east). B0 (MX) and B1 (R0) face channel C3, B2 (MX) and B3 (R0) face channel C4. The
  channels hold the accumulate units and lanes of their two banks. B3 ends 40 um under the keep-out.
- North-west region. The pointer and queue SRAMs sit on the north edge with pins facing south. The event
  receiver sits at the west edge beside the event pads, and SPI, registers and BIST under the north pads.
- Keep-out. A square of ``W / 5`` at the north-east core corner, reserved for a process monitor.
- Margins of 30 um on the south and north and 60 um on the west and east, halos of 20 um at the macros'
  pin and back edges and 4 um at their sides, macros on the manufacturing grid. Row pieces shorter than
  the TopMetal1 strap pitch are removed, since their rails would reach no strap.
- Every macro signal pin faces a row within its halo and 10 um more, so that its capture register and
  the repair buffers of its net can stand on its side. With 40 um between the weight pairs the gap above
  W3 was 43 um, all halo, and a repair buffer on a queue RAM output was legalized 260 um away across W3
  (0.19 pF against its 0.06 pF limit). The floorplan check fails on a pin without such a row.
- Signals route on Metal2 to Metal5. TopMetal1 and TopMetal2 carry the grid. The pad ring is closed to
  signal wires (Metal2 to Metal5 blocked between the core and the die edge, except for a window from each
  signal pad's pin to the core).
- Release 1.1's floorplan differs in its 100 um side margins, 160 um strip between 20 um halos, 20 um
  under the keep-out and an open pad ring.

Power grid
~~~~~~~~~~

The core ring is on TopMetal1 and TopMetal2, fed by the twelve core supply pads. TopMetal1 straps run
vertically and TopMetal2 straps horizontally. Metal1 follows the rows. Over the macros, Metal5 straps cross
the SRAMs' Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins, and TopMetal1 joins Metal5 to the grid.
TopMetal2 lines wider than 5 um keep 5 um apart wherever they run side by side for more than 50 um.

The static drop limit is 2% per rail at 1.25 times the heavier workload's power, which is 1.6% at the
simulated power. The workloads are the dense recurrent burst (func) and all chains shifting random data
(shift). The burst's activity comes from the testbench's RTL simulation of the dense steps, and the shift
activity from the scan simulation of the final netlist, over 512 shift cycles of random patterns. The grid
is solved with the kit's sheet and via resistances from the technology LEF.

Timing plan
-----------

Setup is checked at the slow corner (1.08 V, 125 C) and hold at the slow and fast corners, with 5% OCV,
250 ps setup and 50 ps hold uncertainty.

SRAM clock tap
~~~~~~~~~~~~~~

The SRAM inputs need a long hold. From the kit's Liberty hold tables (DIN, BM and address pins, hold
relative to the rising clock):

.. list-table::
   :header-rows: 1

   * - corner
     - DIN hold, fastest to slowest data slew
     - address hold
   * - slow, 1.08 V, 125 C
     - 1.03 to 0.50 ns (at 8 ps clock slew), up to 1.20 ns at slow clock slews
     - 0.85 ns
   * - fast, 1.32 V, -55 C
     - 0.40 to 0.10 ns
     - below the DIN figure

A register that launches into a macro pin gives about 0.3 ns of clock-to-output at the slow corner plus
its wire. To meet 1.05 ns of hold with that, the macro's clock pin must see its edge 0.85 to 1.1 ns before
the launching register at the slow corner, and at least 0.4 ns before it at the fast corner. A shorter
tap (0.5 ns) leaves DIN hold about 0.3 ns short at slow, and buffering every pin instead would take over
5% of the cell area against the 8% hold-buffer budget. The clock tree therefore taps the macro clock pins
early, and a project script measures the tap of every macro at both corners. The tap also shortens the
read paths.

Each macro clock pin is fed from its group's clock mux through a root buffer, a leaf buffer beside the
macro and a chain of ``sg13g2_buf_2`` delay cells of its own. A leaf more than 250 um from the root
through the open core is reached by repeaters at most 250 um apart along a path round the macros and the
keep-out, through rows or the side margins and round the most crowded channel mouths (each step weighs its
estimated routing demand), never by a straight hop across a macro row or a halo without rows, since the router takes such a wire round the tower (3 mm in release10, which no chain could bring
into both windows: a wire keeps about 0.72 of its slow delay at the fast corner, a cell about 0.42). The
ECO stage re-drives any macro clock net routed over 1.5 times the Manhattan length of its pins before it
sets the taps, by the same path, or along its own global route where a short hop was routed round a
congested corridor. After the tree the chains are set on the
placement estimate. Every ECO touch-up round then adds or removes whole cells on the routed extraction,
so that each pin sits where it has the most margin in both windows. A cell is worth about 0.1 ns at slow
and 0.045 ns at fast, and the fast tap comes out at 0.40 to 0.46 times the slow one, so the fast limit
alone asks for about 0.95 to 1.0 ns at slow. The weight RAMs, at the low end of that ratio, have only
about 0.05 to 0.1 ns of slow window left, less than a cell. Where whole cells leave a pin within 0.03 ns
of an edge, the round also tries one to three cells ahead of the last one as ``sg13g2_buf_1`` or
``sg13g2_buf_4`` (each such cell moves the tap by about 0.005 to 0.025 ns), alone and together with
whole cells added or removed, and keeps the combination with the most margin. A chain may lose every cell,
since the leaf buffer's own delay can leave a tap under the fast limit with one cell left.

Every SRAM output is registered beside the macro, and every long wire (weight channels to crossbar,
crossbar to banks) starts at a flop.

Host accesses reach the SRAMs from the command registers of the register unit, which load when a request
is synchronized and hold until its acknowledge. A host chip select reaches a macro two ``clk`` edges after
they load at the earliest (the weight RAMs, three edges for the others), so these paths are timed over two
cycles with hold on the launch edge. The assertion ``host_command_held`` checks in every RTL simulation
that no command register changes in the cycle before a host chip select. Their nets run across the die to
all ten macros, and timed over one cycle they held the worst setup paths of the third release run, behind
the macros' input-hold delay cells.

Ports
~~~~~

- Event bus: input delay 9 ns max and 2 ns min against ``evt_clk`` at its pin. The capture flops sit at the
  west pads on a short ``evt_clk`` tree, and the 2 ns minimum sets the hold limit on that tree's insertion.
- SPI: MOSI and CS_n have 40% of the SCLK period (32 ns) after the falling edge that launches them. MISO is
  launched on the falling edge and has 18 ns of output delay against the next rising edge.
- Scan pins have 25% of the shift period.
- Interrupt: ``irq`` is a level held at least 1 us. It leaves a flop straight for the pad under a 20 ns
  maximum delay, because no host clock times it.
- Every input is driven by ``sg13g2_buf_4``, and every output carries 5 pF.
- The input pads' core pin (``p2c``) declares no diffusion in the kit's LEF, so a wire from it counts as
  unprotected in the antenna rule. Each input pad's core net has an ``sg13g2_antennanp`` diode at the core
  edge in front of the pad, placed before global routing, which also covers hold buffers that repair puts
  on the net later.
- Every SRAM input pin, and every cell input that an SRAM output drives, has an ``sg13g2_antennanp``
  diode of its own. The SRAM LEF gives each pin's gate area but not the macro's own wire behind the pin,
  which in the GDS takes up to about 40% of the ratio limit, so the flow's antenna check cannot see a net
  that breaks the rule there. A diode protects a gate only from the metal layer that joins them, so the
  diodes of the SRAM inputs are placed at the tap step, after the spare groups and before placement, in the free place
  nearest each pin in the rows beyond the macro's 20 um halo, and stay fixed there (about 25 um from the
  pin, 40 um at most). The diodes of the cells that SRAM outputs drive are placed beside them before
  global routing. Each diode records the pin that it guards. Before global routing and after each repair
  of the ECO stage's touch-up rounds the diode moves onto its pin's net again, so a buffer that a repair
  puts in front of an SRAM input leaves the pin protected, and a buffer that the repair put in front of
  diodes alone, left driving nothing, is removed.
  The own check ``make check-antenna-strict`` reads the ratio on the sealed GDS, with the macros' wires
  and gates, and counts a diode only from the metal at which it joins the gate.

Throughput
~~~~~~~~~~

Accumulation sustains four synapses a cycle when the four targets of each word fall in different banks.
The testbench's sustained workload prints ``FIGURE synapses_per_cycle``, the synapses accumulated over the
cycles of the propagation phases, read from the sequencer's performance counters (``PROP_CYCLES`` and
``SYNAPSE_COUNT``). The goal is at least 3.8.

RTL freeze
----------

The RTL is frozen at commit bf971c3, the RTL of the first routed pass. Later RTL changes need a reason
from a report, a review or a failing test, and are listed with it in the run records. These changes followed:

- The accumulate pipeline moves the pointer read into the pop cycle and gives cycle 4 to a transport
  register at the crossbar input (Accumulate pipeline, Crossbar). In the first complete release run the
  worst setup paths, 396 endpoints at -1.98 ns at the slow corner, ran from the weight capture registers
  through the word select, null drop, bank decode and room check into the bank FIFO entries in one cycle,
  with up to a millimetre of wire. The ECO stage repaired them to +0.11 ns on extracted parasitics, and
  the reroute that followed moved them back by about 1 ns, so the path is split in the RTL. The 8-cycle
  pop-to-write bound is unchanged, and the skid buffer is sized again by the crossbar model.
- Host reads of the weight RAMs take the word that the crossbar's word select picks, since the fetch
  sets that select from the host address while the host owns the RAMs, and host reads of the banks take
  a word picked among the four bank outputs. The second routed pass had 256 bits of weight read data and
  128 bits of bank read data running across the die to the registers, on the nets with its worst setup
  and slew misses. Now 64 and 32 bits make that trip. What the host sees is unchanged.
- The register unit gained check-only copies of its command registers for the assertion
  ``host_command_held`` (Timing plan, SRAM clock tap), which holds the two-cycle paths of
  host accesses. The third release run's worst setup paths (-1.83 ns) were these paths timed over one
  cycle. The copies have no load, so synthesis removes them, and the function is unchanged.
- Release 1.5 adds unit clock gates and the load conditions that let them close (Power). Release 1.4's
  power breakdown (run records, Power breakdown) put 18.3 mW of sign-off's 30.66 mW in the clock network
  and 10.9 mW in the flops, and estimated that gating the lanes, readout, banks, fetch, crossbar,
  sequencer counters, event receiver and BIST saves 17.8 mW of sign-off's workload and of standby, but
  leaves standby at about 44% of release 1.4's against the target of 40%. The spike queue and the event
  receiver's FIFO storage, the largest ungated units there, are gated as well, and the sequencer's
  propagation cycle count, which counts while the engine waits, has a gate of its own. Function and cycle
  behaviour are unchanged, and the released testbench passes as it stands.

From that pass's measured cell area (463,305 um2 after routing), the 52% rule gives a free area of
0.891 mm2, so with the routable core width of 1,887.36 um the core would be 1,887.36 x 1,159 um and the
die 2,561.4 x 1,833 um. That core is lower than the pad ring allows, so the die outline stays
2,562.24 x 2,018.52 um with a core of 1,887.36 x 1,338.12 um, and utilization is the listed miss.

Late change: class-change interrupt
-----------------------------------

Release 1.3 adds one interrupt source, ``class_change``, to release 1.2 (the compact plan's layout) and
changes nothing else. In always-on use the host should wake only when the gesture changes, and
``step_done`` wakes it at every step.
The new bit is set at the same edge as ``step_done`` when the step's class differs from the class reported
at the previous ``step_done``, or when ``CLASS.valid`` was 0 before the step. It has a status bit, an enable
bit and the same 128-cycle minimum level on ``irq`` as the other sources (Hearthstone-SNE interface,
Registers and Interrupt). Every other register, bit and timing is as released.

Change flag
~~~~~~~~~~~

``CLASS`` is held in the sequencer and is already new when ``step_done`` reaches ``hs_regs``, so the
register file could only compare classes with a copy of its own (four more flops). We make the comparison
in ``hs_readout`` instead, where the old and the new class are both present at the sweep's end: the finished
sweep's best index (``best_index_q``) and the class that the readout loaded at the previous sweep's end
(``class_id``). At the edge that loads the class, outside an engine reset, the flag flop ``class_change``
takes their inequality and holds it until the next sweep's end. ``hs_regs`` sets ``IRQ_STATUS[4]`` with
``step_done`` when the flag is 1 or ``CLASS.valid`` is 0.

The flag is reset by ``rst_n`` only. It is loaded again at every sweep's end before ``step_done`` reads it,
so an engine-reset clear would change nothing. After an engine reset the readout's class is 0, and the flag
alone would miss a first class of 0. ``CLASS.valid``, which the engine reset clears, covers that step.

Implementation
~~~~~~~~~~~~~~

Release 1.2 carries no spare cells, so the change is an all-layer ECO on its final database with the
placement frozen.

- ``rtl/`` and ``tb/`` stay as released, so that make rebuilds release 1.2's database from them. The RTL,
  reference model and testbench changes are patches in ``eco/``, which make applies to a copy under
  ``build/``.
- The patched RTL is synthesized. The ECO level's equivalence check compares the final netlist with that
  synthesis, and the new flops take the names that synthesis gives them so that the check pairs them.
- ``flow/class_change.tcl`` adds the three flops and their gates to release 1.2's final database. The two
  released registers whose next state changes (read-data bit 4 and the ``irq`` level flop) get gates in
  front of their released D pins, so that no released cell is removed.
- A released net with under 1 ns of setup slack that a new gate loads more than 40 um from its driver goes
  through a buffer beside the driver, so that the released paths see one small pin and no new wire.
- Each new cell starts at the centre of the released cells that it connects to and is legalized into the
  nearest gap, with every released cell locked.
- Each new flop joins a clock leaf of its scan group, the reset branch of its unit and a scan-enable branch,
  each with room under the fanout limit of 8.
- Only the nets whose pins changed lose their wires and are routed again. Antenna repair, fill and the
  supply connections follow.
- The touch-up rounds of the release's ECO stage run only when the change leaves its own timing or
  electrical status not clean.

Scan
~~~~

Release 1.2's 3,551 scan flops form chains of 444 flops, except chain 7 with 443. The three new flops go
into three different chains, so that the chains stay within one flop of each other:

.. list-table::
   :header-rows: 1

   * - flop
     - unit
     - group
     - chain
   * - ``class_change``
     - readout
     - 3
     - 7
   * - ``irq_status_q[4]``
     - registers
     - 0
     - one of the chains with a group 0 stretch (0, 1 or 5), the pair that adds the least wire
   * - ``irq_enable_q[4]``
     - registers
     - 0
     - the other chain of that pair

The chains are then 445, 445 and 444 x 6 (3,554 flops). A new flop goes between two neighbours whose
phases enclose its own, never at a chain's head or tail. No chain's last flop changes group, so every
``scan_out`` keeps its strobe (Hearthstone-SNE interface, Scan). The ECO writes a new stitching report,
which the chain check and the scan shift simulation read.

Targets
~~~~~~~

The change has its own sign-off level, ``hearthstone_eco``, with the limits of ``hearthstone``, a frozen
comparison against release 1.2's final database and equivalence against the patched RTL's synthesis. Its
outline is release 1.2's, so the die-area goal stays open at this level too, with a pending row of its
own. The frozen comparison gives the figures below, and ``class_change.rpt`` holds the flow's own count.

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - cells added
     - at most 60: the three flops, at most 40 gates and buffers, and the antenna repair's diodes
   * - released cells removed
     - 0
   * - released cells moved
     - 0
   * - nets rerouted
     - the flow takes the wires off only the nets whose pins changed; with the neighbours that the detailed
       router reroutes to clear spacing, at most 200 in sign-off's count
   * - outline, ports, pins and pin order
     - as release 1.2
   * - clock tree
     - as release 1.2, except the three new flops as added sinks

Release 1.3 (run eco13) added 30 cells (three flops, 25 gates and two buffers beside released drivers),
removed and moved none, and sign-off counts 131 nets rerouted, of which the flow took the wires off 64.
Setup is +0.348 ns against release 1.2's +0.350 ns, and hold +0.050 ns against +0.052 ns (run records,
Late change trials and Late change release run).

Spare cells and the late change by metal only
---------------------------------------------

Release 1.3's change was an all-layer ECO because release 1.2 carries no spare cells. From release 1.4 the
base layout carries groups of spare cells, so that a change made after the base layers are released goes in
by metal only. Release 1.4 is released in two parts: the base layers of release 1.2's design with spare
cells added by the flow, and the metal layers, which carry the class-change interrupt made of spare cells
and wires alone. ``rtl/``, ``tb/`` and the patches in ``eco/`` stay as they are.

Spare groups
~~~~~~~~~~~~

A group holds the cells that release 1.3's change needs when it is mapped onto a few simple kinds. Mapped
onto inverters, NAND2 and NOR2 alone, its 25 gates need about 16 inverters, 12 NOR2 and 11 NAND2, so the
group adds AND2, OR2, a second XOR2 and two buffers, which cover most of the change's gates one for one.

.. list-table::
   :header-rows: 1

   * - cells
     - kit cell
     - reason
   * - 2 scan flops
     - ``sg13g2_sdfrbpq_1``
     - the design's scan flop, so that a new register joins a chain
   * - 4 inverters, 3 NAND2, 3 NOR2, 2 AND2, 2 OR2
     - drive 2
     - the change's decode and enable logic
   * - 2 XOR2, 1 MUX2, 1 AOI21, 1 OAI21
     - drive 1
     - the class comparison, the hold muxes of the new flops, and an AND-OR in one cell
   * - 2 buffers
     - ``sg13g2_buf_4``
     - a tap beside a weak or critical driver, so that its paths see one pin and no long wire
   * - 1 antenna diode
     - ``sg13g2_antennanp``
     - an antenna repair without a new cell
   * - 5 TIELO, 2 TIEHI
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 47 tied inputs at most eight to a tie net (the kit's fanout limit, design review SP4)

A group is 31 cells in one row, 109.9 um long and 415 um2. The spare flops have D, SE, SI and ``RESET_B``
tied low, so they hold 0, and their clock pins hang on the core clock mux output of the scan group that most
of their 16 nearest core-clock flops belong to, so that the clock tree reaches them as sinks. Gate inputs
rest on the group's tie cells at a level where one input left tied still gives a usable gate (high on NAND2
and AND2, low on the others), and outputs are left open. Gates and tie cells are ``dont_touch``, and every
spare cell is fixed before global placement, right after the tap step.

An unused spare diode's pin is left open. The kit's ``sg13g2_antennanp`` is a diode from its one pin to the
substrate, so an open pin is a diffusion island that reaches no gate and no net, and it draws no current. A
pin tied to a supply would have to be cut by the change that uses the diode. On the first closed trial base
sign-off's structure and antenna items passed with the 45 open pins, and LVS reported none of them.

Groups are placed by row band, at a pitch of at most 150 um along each band, on free row spans clear of
halos, blockages and the channel mouths:

.. list-table::
   :header-rows: 1

   * - band
     - groups
     - largest pitch (um)
   * - weight channel C1
     - 6
     - 131.0
   * - weight channel C2
     - 6
     - 131.0
   * - bank channel C3
     - 5
     - 140.6
   * - bank channel C4
     - 5
     - 140.6
   * - crossbar strip
     - 10
     - 136.1
   * - north-west, south edge of the band under the pointer and queue RAMs
     - 6
     - 141.1
   * - north-east, round the queue, the register file and the sequencer
     - 9
     - 

The count follows from the pitch, not from an area budget. A change's gate should find a free spare of its
kind within about 75 um of its drivers in any band, so that its new wires stay short, and that needs a line
of groups at most 150 um apart along each band. Each band is divided into equal steps under 150 um less a
row height, which leaves room to snap a group onto a row: 785 um along C1 and C2 gives six groups, 700 um
along C3 and C4 five, 1,350 um of strip ten, and the north region a line of six along the rows under the
pointer and queue RAMs and three lines of three over the 400 x 400 um round the register file and the
sequencer. The plan's estimate of about 40 groups and 3% of the cell area came before the bands were
measured. The 47 groups are 1,457 cells and 19,528 um2, 4.0% of release 1.2's cell area, and fewer groups
would leave a gap over 150 um in some band. Before the rows under the queue RAM (Floorplan) the north-west
line had four groups and the set 45. In release 1.4 the 94 spare flops fall on scan groups 0 to 3 as 24,
34, 14 and 22, so every group's region holds spare flops. Spare instances are named
with the prefix ``spare_`` (``SPARE_PREFIX``). The stitcher leaves them out, so the chains keep release
1.2's 444 x 7 and 443, and the floorplan check, the chain checks and the scan simulation check that every
unused spare flop has D, SE and SI on tie cells and its reset tied low.

The change by metal only
~~~~~~~~~~~~~~~~~~~~~~~~

Function, patches and tests are release 1.3's. The patched RTL is synthesized as before, and
``flow/class_change.tcl`` makes the change of the base's free spares on its final database:

- The change's gates are written as spare kinds (XOR2 for each class bit, a NAND of two NORs for the
  change, MUX2 for the two hold muxes, AND2, NAND2 and NOR2 for the address decode, AOI21 with an inverter
  for ``irq``'s next state, and one OR2 in front of read-data bit 4). Each takes the nearest free spare of
  its kind to the cells that drive its inputs. The gate in front of read-data bit 4, whose base path is the
  release's worst, takes the spare nearest to that path's last cell and the flop.
- Each new register takes the nearest free spare flop of its scan group: group 3 for the change flag, group
  0 for the status and enable bits. The spare flops keep their names, since a renamed cell counts as
  removed and added, and equivalence pairs them with the patched synthesis's registers by function. Reset
  and scan enable join a base net of their kind beside the flop with room under the fanout limit, and the
  clock pin stays on its spare's branch.
- A base signal is taken from its own net when a new load lies within 40 um of it, or when its driver,
  measured on the base's extraction at the slow corner, keeps at least 0.3 ns of setup slack after the
  added load costs its resistance times that load, stays under 90% of Liberty's capacitance limit and
  under 2.2 ns of slew. The added load counts three input pins and the new wire at twice its Manhattan
  length, since the base's long nets were routed 1.8 to 3.8 times theirs round the bank tower. Otherwise
  it is taken from a strong base buffer after it that meets the same test within 80 um of the new loads,
  or through a spare buffer beside the driver. A tap keeps room for three loads. Where the spare buffer's
  input would be the ninth load of its net, a scan data pin of that net moves behind the buffer, since the
  shift path can take the delay. The stage's report gives every base signal's decision with its figures.
- Each new flop joins one chain between two neighbours of its own phase and clock mux whose outputs span at
  most 100 um (LC1 as in release 1.3: chain 7 takes the flag, the two group 0 bits the cheapest pair of
  chains 0, 1 and 5). Shift and capture hold are measured on every scan input that the change wired, and
  one under 0.1 ns takes a spare buffer in front of it.
- Only the nets whose pins changed lose their wires: the new nets, the base nets that gained a load and the
  tie nets that lost one. An antenna violation is repaired by jumpers (a layer change) and then by a free
  spare diode within 50 um of the gate, never by a new diode. No cell is added, removed, moved or resized,
  the touch-up rounds never run, and a status that is not clean fails the stage.
- The GDS is streamed, sealed and filled as the base's. The project's GDS comparison
  (``scripts/check_gds_layers.py``) then requires every layer below Metal1, fill included, to equal the
  base's and lists the layers that changed.

Level ``hearthstone_eco`` keeps its name and locked limits. Its frozen table starts from the base's final
database and keeps ports, pins, pin order, outline, placement, base layers, the clock tree and the grid's
TopVia and TopMetal layers, with nothing excepted. Its goals are 0 cells added, removed, moved and resized,
and at most 250 nets rerouted: the change touches about 100 nets with the tie nets of the groups it uses,
and sign-off counts the neighbours that the router reroutes too.

Power
-----

The part is always on, and most of its time passes with the engine waiting for events or stopped while
the host loads the network. Release 1.4 clocked nearly every flop on every ``clk`` edge, and in its power
breakdown (run records, Power breakdown) the clock network and the flops make 29.2 of sign-off's
30.66 mW. Release 1.5 therefore closes each unit's clock while the unit has no work. Function, cycle
behaviour, clocks, floorplan and outline are release 1.4's.

Unit clock gates
~~~~~~~~~~~~~~~~

Each gate is an ``hs_clock_gate`` (``sg13g2_slgcp_1``) named ``u_unit_gate`` inside its unit, on the
unit's group clock, with ``scan_en`` on its test enable. Every unit sits in one scan group. The sequencer
and the event receiver have a second gate, for a part that works at other times than the rest. A term
marked with a group comes from a flop of another scan group.

.. list-table::
   :header-rows: 1
   :widths: 14 6 8 42 30

   * - unit
     - group
     - flops
     - enable (own terms)
     - terms from other groups
   * - lanes 0 and 1
     - 2
     - 185 each
     - reading or in the read gap, a lane read or write, a datapath stage valid, the last write, done,
       result valid
     - ``engine_reset`` (0), domain reset (0)
   * - lanes 2 and 3
     - 3
     - 185 each
     - as lanes 0 and 1
     - ``sweep_start`` (2), ``engine_reset`` (0), domain reset (0)
   * - readout
     - 3
     - 76
     - a spike push, a pair in flight, a finish pending, ``sweep_done``, done of lanes 2 and 3
     - result valid and done of lanes 0 and 1 (2), ``engine_reset`` (0), domain reset (0)
   * - banks 0 and 1
     - 2
     - 102 each
     - read, write and forwarding stage valids
     - the crossbar's synapse valid (1), ``engine_reset`` (0), domain reset (0)
   * - banks 2 and 3
     - 3
     - 102 each
     - as banks 0 and 1
     - as banks 0 and 1
   * - fetch
     - 3
     - 85
     - busy (expand, pointers in flight, row buffer, stream, read valid), ``read_load``
     - a spike or event entry waiting in its phase (sequencer state, 2; queue head, 0), a host weight read
       (``host_active``, 2; the register file's memory select and write flag, 0), ``engine_reset`` (0),
       domain reset (0)
   * - crossbar
     - 1
     - 675
     - ``word_load``, busy
     - ``read_load`` (the fetch, 3), ``engine_reset`` (0), domain reset (0)
   * - sequencer: step count, accumulate copy, synapse count
     - 2
     - 68
     - state REPORT, a bank's accumulate or its copy non-zero
     - ``engine_reset`` (0), domain reset (0)
   * - sequencer: ``PROP_CYCLES`` (``u_counter_gate``)
     - 2
     - 32
     - a step propagating
     - ``engine_reset`` (0), domain reset (0)
   * - spike queue
     - 0
     - 178
     - a push or a registered push, ``event_valid``, a read-ahead that the head credit allows, either read
       stage, the loss flag, the end of BIST, ``engine_reset``, domain reset
     - a held head in its own phase (the sequencer's spike and event phases, 2)
   * - event receiver, ``clk`` side
     - 0
     - 51
     - synchronized write pointer, loss count or bad-code count differing from its held copy, the loss
       flag, ``event_reset``, domain reset
     - none
   * - event receiver, ``evt_clk`` side (``u_storage_gate``): FIFO storage, waiting end-of-step count,
       loss and bad-code counts
     - 0
     - 184
     - the registered ``evt_valid`` capture, end-of-step codes waiting, the synchronized event reset, the
       ``evt_clk`` domain's reset
     - none
   * - BIST controller
     - 0
     - 52
     - ``bist_start``, running, draining, the cycle after done
     - none

The crossbar's unit gate clocks its 107 control and stage flops. Its 24 FIFO entry gates, three skid
gates and transport gate stand beside it on the group clock, and each of their enables implies the unit
gate's. Nested below it they put a second gate delay on 568 of the crossbar's flops, which made group 1
the latest group by 0.5 to 0.7 ns on trial t15d and raised the target latency of every group. The unit gates do not change
what any port or register shows, so the interface is unchanged.

What stays ungated, and why:

- Synchronizers, the SPI handshake's ``clk`` side and the interrupt hold counter, which must see every
  edge.
- The register file's control, which decodes every host access.
- Every SRAM wrapper and its clock tap, since the taps are timed against the register leaves (SRAM clock
  tap), and the spare flops, which are sinks of their group's ungated tree so that a change by metal only
  needs no clock edit.
- The event receiver's pad capture, its write pointer and its synchronizers on ``evt_clk``, which must
  see every transfer, and the SPI port, whose clock runs only during a frame.

The closed-gate rule
~~~~~~~~~~~~~~~~~~~~

A unit gate is an added layer. Every register behind it keeps its own load condition, and the gate's
enable is true in every cycle in which any of them could change: the unit's own work, every host access
that passes through it, a synchronized count that differs from its held copy, the cycle of a soft reset,
and the whole time its domain's reset is asserted. The last term means that every gated register is
cleared on a clock edge from any start state, as the sign-off gate-level runs from random starts need
(design review PW2).

Stage registers that loaded on every edge now take their stage's valid bit as load condition where the
value is unused in other cycles: 144 flops of each lane's datapath and the 97 flops of each bank's write
history (PW1). The fetch's pointer half selects and read select, the crossbar's word select and its bank
FIFO heads, and the readout's spike entry load only with their stage.

Each gated unit holds an assertion ``closed_gate_holds`` on its ungated clock. In every cycle in which the
gate is closed, outside reset and shift, every register behind the gate must have its load condition
false or its next value equal to its present one. The assertions are on in every bench run. Two bad cases
show them failing (``make gate-assert-bad``): the lanes' enable without its engine reset term, the
fetch's without its host weight read, and the queue's without the readout's spike push.

Enable timing
~~~~~~~~~~~~~

A gate stands at the root of its unit's subtree in the unit's region (Clock tree), so its clock pin is
earlier than its flops' by the subtree's latency. Every enable is a flop output or a few levels of logic
on flops. The timer takes each gate's enable as a clock gating check against the gate's clock pin, in
every mode and at both corners, and ``make gate-timing`` lists each unit gate's setup and hold slack.

In shift, ``scan_en`` opens every gate. In capture, each gate follows its functional enable, which its
latch takes at its own group's edge, after the groups that clock earlier in the cycle have captured. The
scan shift simulation samples each gate's enable at that edge and checks that its flops capture or hold as
it says, for every gate that drives a scan flop (test procedures, Clock gates in capture).

Power targets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run release15)
     - target
     - release 1.5 (run release18)
     - measured by
   * - sign-off's ``power_mw`` (the whole dense run, func, typical)
     - 30.66 mW
     - at most 18.4 mW
     - 10.65 mW at both levels
     - sign-off's power item, at both levels
   * - dense recurrent burst (steps 2 to 5 of ``test=dense``, SCLK 80 ns, typical)
     - 80.41 mW
     - at most 90% of release 1.4's
     - 69.08 mW
     - ``make check-power``
   * - standby (engine running and waiting, no events, no host access, 10,000 ``clk`` cycles)
     - 31.88 mW
     - at most 40% of release 1.4's
     - 11.76 mW
     - ``make check-power``
