Hearthstone-SNE interface
=========================

The chip has 36 signal pads and 20 supply pads. The host sees it through an SPI register port and an
interrupt, the radar transceiver through a source-synchronous event bus, and the tester through the scan
and test pads. This note gives everything that is visible at those ports, fully enough to verify the chip
from it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - side
     - description
   * - ``clk``
     - in
     - west
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - west
     - chip reset, active low, asynchronous input (specification, Resets)
   * - ``evt_clk``
     - in
     - west
     - event bus clock, 50 MHz, forwarded by the transceiver, free-running
   * - ``evt_valid``
     - in
     - west
     - event bus valid, sampled on the rising edge of ``evt_clk``
   * - ``evt_data[7:0]``
     - in
     - west
     - event code, sampled with ``evt_valid``
   * - ``spi_sclk``
     - in
     - north
     - SPI clock, mode 0, at most 12.5 MHz, low between frames
   * - ``spi_cs_n``
     - in
     - north
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - north
     - SPI data in, sampled on the rising SCLK edge
   * - ``spi_miso``
     - out
     - north
     - SPI data out, changed on the falling SCLK edge, high impedance while ``spi_cs_n`` is high; in test
       mode it carries ``shift_clk0``
   * - ``irq``
     - out
     - north
     - interrupt, active-high level
   * - ``test_clk``
     - in
     - south
     - test clock, 100 MHz
   * - ``test_mode``
     - in
     - south
     - 1 selects the scan clocks and bypasses the reset synchronizers; 0 in normal operation, changed only
       while ``rst_n`` is low
   * - ``scan_en``
     - in
     - south
     - 1 shifts the scan chains; 0 in normal operation
   * - ``scan_in[7:0]``
     - in
     - south
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - east
     - scan chain outputs, 0 while ``test_mode`` is 0

Event bus
---------

The transceiver drives ``evt_valid`` and ``evt_data`` from ``evt_clk``. They are valid from 2 ns to 9 ns
after each rising edge at the pin, as a 50 MHz SDR bus. Each cycle with ``evt_valid`` high carries one code:

.. list-table::
   :header-rows: 1

   * - code
     - meaning
     - action
   * - 0x00 to 0x3F
     - input channel 0 to 63 spiked
     - queued as an input event
   * - 0xFF
     - end of timestep
     - queued, never dropped
   * - 0x40 to 0xFE
     - reserved
     - dropped, counted in ``BAD_CODE``

The bus has no flow control. Input codes beyond the sustainable rate are dropped and counted in
``FIFO_LOSS`` or ``RING_LOSS``, and set the event-loss interrupt. That rate depends on the network's
recurrent load. The specification gives it as a rule on step intervals and on the codes in a window
(section Sustainable event rate).

During the event reset, codes are ignored. While BIST runs, input and end-of-step codes are discarded
without counting, and reserved codes are still counted in ``BAD_CODE``. After BIST, input codes are
discarded until the next end-of-step code, which is discarded too.

SPI
---

The port is an SPI mode 0 slave (CPOL 0, CPHA 0). Bits go MSB first. A frame begins with ``spi_cs_n``
falling while SCLK is low, and ends with ``spi_cs_n`` rising while SCLK is low.

.. list-table::
   :header-rows: 1

   * - frame
     - rising edges
     - bits
   * - write
     - 56
     - command (8, bit 7 = 0), address (16), write data (32)
   * - read
     - 64
     - command (8, bit 7 = 1), address (16), wait (8), read data (32) on MISO

Command bits 6 to 0 are ignored. The address is a 32-bit word address. During a read, MISO drives read
data bit 31 after the falling edge that follows rising edge 32, and the host samples it on rising edge
33. MISO is driven low from the first falling SCLK edge of a frame until the read data. A write frame that
ends before rising edge 56 makes no access. A read makes its access at rising edge 24, so a read frame cut
after that edge still sets ``spi_error`` when the access is refused or unmapped. Timing at the pins:

- MOSI and CS_n change at most 32 ns (40% of the period) after a falling SCLK edge.
- MISO is valid at most 22 ns after the falling edge that launches it, 18 ns before the next rising edge.
- ``spi_cs_n`` is high for at least 50 ns between frames.
- The first rising SCLK edge comes at least 40 ns after ``spi_cs_n`` falls, which times the release of the
  frame clear.

Each frame is one access. The SPI side passes it into ``clk`` as a held request and the register side
acknowledges it within 8 ``clk`` cycles of seeing it, whatever the access. A write frame raises its request
at rising edge 56, and a read frame at rising edge 24. The read data is loaded at rising edge 32, so every
access completes within the wait bits.

Because SCLK stops between frames, the acknowledge of a frame's last request is taken in by the next
frame's SCLK edges. The SPI side decides at rising edge 8 of every frame whether the previous request is
still open. A frame that finds it open is ignored (a read returns zeros), and ``IRQ_STATUS.spi_error``
is set with ``SPI_ERROR.cause`` = 1. A read whose acknowledge has not arrived by rising edge 32 also
returns zeros with cause 1. Every access takes 6 ``clk`` cycles from the synchronized request to the
acknowledge. With ``clk`` running at 120 MHz this happens only if ``clk`` stopped or
the chip was reset mid-frame, so write-then-read in consecutive frames always works at the minimum CS_n
high time.

Registers
---------

Registers are 32 bits wide. Unlisted bits read 0 and ignore writes. Every register is reset by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x48534E31
     - chip identifier
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - [0] ``run``, [1] ``engine_reset``, [2] ``event_reset``
   * - 0x0002
     - ``STATUS``
     - RO
     - 0x2
     - [0] ``running`` (a step is in progress), [1] ``stopped`` (memory access allowed), [2]
       ``bist_busy``, [3] ``bist_done``, [4] ``bist_pass``
   * - 0x0003
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``step_done``, [1] ``event_loss``, [2] ``bist_done``, [3] ``spi_error``, [4] ``class_change``
       (release 1.3)
   * - 0x0004
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x0005
     - ``CLASS``
     - RO
     - 0
     - [3:0] class of the last completed step, [8] ``valid`` (a step has completed since the engine reset)
   * - 0x0006
     - ``STEP_COUNT``
     - RO
     - 0
     - completed steps, wraps at 2^32
   * - 0x0007
     - ``FIFO_LOSS``
     - RO
     - 0
     - [15:0] input codes dropped at the FIFO, saturating
   * - 0x0008
     - ``RING_LOSS``
     - RO
     - 0
     - [15:0] input codes dropped at the event ring, saturating
   * - 0x0009
     - ``BAD_CODE``
     - RO
     - 0
     - [15:0] reserved codes dropped, saturating
   * - 0x000A
     - ``PROP_CYCLES``
     - RO
     - 0
     - ``clk`` cycles spent in spike and event propagation and drain, wraps
   * - 0x000B
     - ``SYNAPSE_COUNT``
     - RO
     - 0
     - synapses accumulated (non-null synapses written to a bank), wraps
   * - 0x000C
     - ``BIST_CONTROL``
     - RW
     - 0
     - [0] ``start`` (write 1 to start, reads 0), [1] ``invert`` (expect inverted data)
   * - 0x000D
     - ``BIST_RESULT``
     - RO
     - 0
     - [9:0] fail flag per macro, [16] ``done``, [17] ``busy``
   * - 0x000E
     - ``SPI_ERROR``
     - RO
     - 0
     - [1:0] ``cause`` of the last SPI error: 1 frame during an open request, 2 memory access refused, 3
       unmapped address

The engine reset clears ``CLASS``, ``STEP_COUNT``, ``PROP_CYCLES`` and ``SYNAPSE_COUNT``. The event reset
clears ``FIFO_LOSS`` and ``BAD_CODE``. ``RING_LOSS`` belongs to the queue and is cleared by the engine
reset. Counters are read in one access, so a 32-bit value is always consistent.

The BIST fail flags are in this order: 0 queue, 1 pointers, 2 to 5 weights 0 to 3, 6 to 9 banks 0 to 3.
``bist_pass`` is ``done`` with no fail flag set.

Engine control
~~~~~~~~~~~~~~

- Setting ``run`` starts a step at once (or resumes after a stop). Clearing ``run`` stops the engine at
  the end of the current step's sweep. ``stopped`` then reads 1.
- ``stopped`` is 1 when the engine is between steps with ``run`` clear, ``engine_reset`` is clear and BIST is
  not busy. Memory access and BIST start need ``stopped``.
- ``engine_reset`` holds the engine in reset while it is 1. The engine leaves reset with empty rings, and
  starts at once if ``run`` is 1, else it is stopped. Both rings start at their first address, the spike
  ring at queue address 0 and the event ring at 128, after ``rst_n``, an engine reset and BIST.

Memory map
----------

Memory is reached through the same 16-bit word addresses. Every access needs ``STATUS.stopped``.

.. list-table::
   :header-rows: 1

   * - addresses
     - memory
     - mapping
   * - 0x1000 to 0x11FF
     - row pointers
     - pointer word ``address[8:0]`` (two pointers a word)
   * - 0x2000 to 0x2FFF
     - weights
     - weight word ``address[11:1]``; ``address[0]`` = 0 is bits 31:0, 1 is bits 63:32
   * - 0x3000 to 0x31FF
     - neuron state
     - state word of neuron ``address[8:0]``
   * - 0x3200 to 0x33FF
     - neuron parameters
     - parameter word of neuron ``address[8:0]``
   * - 0x4000 to 0x41FF
     - spike queue
     - queue SRAM word ``address[8:0]`` in bits 15:0

A weight word is written in two accesses: the low half (``address[0]`` = 0) is held in a staging register,
and the high half writes the whole 64-bit word from the staging register and the new data. Writing the
high half alone writes whatever the staging register holds (0 after reset). Reads return either half
directly. Queue writes take bits 15:0.

Outcomes when requests meet
---------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - memory access while not ``stopped`` (engine running, in engine reset, or BIST busy)
     - refused and acknowledged at once: a write is dropped, a read returns 0, ``spi_error`` with cause 2
   * - access to an address outside the register and memory map
     - acknowledged: a write is dropped, a read returns 0, ``spi_error`` with cause 3
   * - ``BIST_CONTROL.start`` while not ``stopped``
     - ignored, ``spi_error`` with cause 2
   * - ``BIST_CONTROL.start`` while BIST is busy
     - ignored (``stopped`` is 0), ``spi_error`` with cause 2
   * - ``run`` or ``engine_reset`` written while BIST is busy
     - BIST runs to its end, and the engine then acts on ``CONTROL`` as it stands, so a step starts at once
       if ``run`` is 1
   * - host write, while the engine is stopped, to a queue word that holds an entry still to be propagated
     - the first four such entries of each ring are already in its head buffer and propagate as they were,
       and later entries propagate as written
   * - an ``IRQ_STATUS`` event in the same cycle as a write of 1 to its bit
     - the event wins and the bit stays set
   * - ``class_change`` set in the same cycle as a write of 1 to bit 4
     - the set wins and the bit stays set
   * - first step after an engine reset (or after ``rst_n``)
     - ``step_done`` and ``class_change`` are both set, whatever the class
   * - a step whose class equals the class reported at the previous ``step_done``, with ``CLASS.valid`` 1
     - ``step_done`` is set and ``class_change`` is not
   * - ``run`` cleared during a step
     - the step completes, including its sweep and interrupt
   * - ``engine_reset`` and ``run`` set in the same write
     - reset wins while ``engine_reset`` is 1, and the engine starts when it is cleared with ``run`` still 1
   * - spike entry and event entry written to the queue in the same cycle
     - the spike entry is written first, the event entry one cycle later; both are kept
   * - end-of-step code with the event ring full
     - it waits in the FIFO; later end-of-step codes wait in the pending count
   * - frame starting while the previous request is open
     - ignored, ``spi_error`` with cause 1
   * - refused or unmapped access and an ignored frame flagged in the same cycle
     - ``SPI_ERROR.cause`` records 2 or 3
   * - write to a read-only register
     - dropped, no error
   * - ``BIST_CONTROL`` written with ``start`` while not ``stopped``
     - the whole write is ignored, including ``invert``
   * - counters that change while they are read
     - the read returns the value before or after the change; the order is free

Interrupt
---------

``irq`` is high while any ``IRQ_STATUS`` bit is set with its ``IRQ_ENABLE`` bit. Once raised it stays high
for at least 128 ``clk`` cycles (1.07 us), even if the status is cleared sooner, so the host always sees a
level of at least 1 us. It comes straight from a flop.

.. list-table::
   :header-rows: 1

   * - bit
     - set when
   * - ``step_done``
     - a step's sweep ends and ``CLASS`` and ``STEP_COUNT`` update
   * - ``event_loss``
     - ``FIFO_LOSS`` or ``RING_LOSS`` counts a dropped input code
   * - ``bist_done``
     - BIST finishes
   * - ``spi_error``
     - a frame is ignored, or an access is refused or unmapped
   * - ``class_change``
     - at the same edge as ``step_done``, when the step's class differs from the class reported at the
       previous ``step_done``, or ``CLASS.valid`` was 0 before the step (the first step after ``rst_n`` or
       an engine reset)

``class_change`` is new in release 1.3. A host that needs only gesture changes can leave ``step_done``
disabled and enable ``class_change``, so that it wakes once per change of class rather than once per step.
When the bit is set, ``CLASS`` already holds the new class. The comparison runs across engine stops and
BIST, and only ``rst_n`` and the engine reset start it afresh. On release 1.2 and release 1.1, bit 4 of
``IRQ_STATUS`` and ``IRQ_ENABLE`` reads 0 and ignores writes, as any unlisted bit does.

Procedures
----------

Loading the network:

#. Set ``CONTROL.engine_reset``, then clear it (the engine is then stopped).
#. Write the pointers, weights, neuron parameters, and zero states.
#. Set ``CONTROL.run``. The first step propagates an empty spike ring and then the events that arrive.

BIST:

#. Stop the engine (clear ``run`` and wait for ``stopped``, or pulse ``engine_reset``).
#. Write ``BIST_CONTROL`` with ``start`` (and ``invert`` to check the fail flags).
#. Wait for ``bist_done`` in ``IRQ_STATUS`` or ``BIST_RESULT.done``, and read ``BIST_RESULT``. A pass has
   all ten fail flags clear. With ``invert`` set every flag is set.
#. Reload the memories before the next run.

Scan:

#. Set ``test_mode`` to 1 and ``scan_en`` to 1, with ``test_clk`` running. The four groups shift on
   ``shift_clk0`` to ``shift_clk3``, staggered 10 ns apart in each 40 ns cycle. ``spi_miso`` shows
   ``shift_clk0``.
#. Shift ``scan_in[k]`` in and ``scan_out[k]`` out. ``scan_in[k]`` is applied within 10 ns after the
   rising edge of its group's shift clock (group ``k / 2``). ``scan_out[k]`` changes after the rising edge
   of the shift clock that clocks the chain's last flop (its tail group), and is sampled at the next rising
   edge of that clock. Both are timed at the pins with 10 ns (25% of the shift period) for the tester.
#. For capture, pause ``test_clk`` after the group 3 edge, change ``scan_en`` no sooner than the falling
   ``test_clk`` edge that follows it (5 ns after), and resume ``test_clk`` at least 10 ns after the change.
   The functional inputs change only in the same pause.

A chain that borrows flops from a lower group ends on one of them, so its tail group can differ from its
own group and can change when the chains are stitched on a new placement. The stitching report of each
layout gives the tail groups (``tail_group``). Each entry below is the tail group, with the time at which
``scan_out`` is sampled:

.. list-table::
   :header-rows: 1

   * - chain
     - group
     - release3 and release9 (release 1.1)
     - release13 (release 1.2)
   * - 0, 1
     - 0
     - 0 (0 ns)
     - 0 (0 ns)
   * - 2, 3
     - 1
     - 1 (10 ns)
     - 1 (10 ns)
   * - 4
     - 2
     - 1 (10 ns)
     - 2 (20 ns)
   * - 5
     - 2
     - 0 (0 ns)
     - 0 (0 ns)
   * - 6, 7
     - 3
     - 3 (30 ns)
     - 3 (30 ns)

Times are within the 40 ns shift cycle, counted from the rising ``test_clk`` edge that raises ``shift_clk0``.
``spi_miso`` shows which edge that is, but it lags the divider output by 2 to 7 ns, so the tester times the
scan pins from ``test_clk`` (Hearthstone-SNE test procedures, Scan section).
The bit applied to ``scan_in[k]`` in cycle ``c`` is sampled at ``scan_out[k]`` in cycle ``c + n + 1`` for a
chain of ``n`` flops, or in cycle ``c + n`` when the chain's head clocks later in the cycle than its group's
edge (chain 1 starts with the MISO flop, which clocks at 20 ns).
