Protocol models
===============

The synapse crossbar (``hs_xbar``) and the accumulation banks (``hs_bank``) hold
the two protocols of the chip whose ordering and replay rules decide correctness.
We model-checked both in Murphi, cycle by cycle, before writing their RTL. The
models are ``model/xbar_replay.m`` and ``model/bank_rmw.m``, and ``make model``
runs them with rumur. This note gives the rules that the RTL must implement, the
depths that the models settle, what each model leaves out, and the tests that the
counterexamples became.

Crossbar conflict replay
------------------------

The model follows the weight words from the fetch into the bank FIFOs. Each cycle
the fetch issues a word (any mix of synapses and null synapses) or a bubble,
unless the registered stall is high. The issue is the weight SRAM address in
cycle 2 of the latency table. Three pipeline stages lie between it and the room
check: the weight SRAM read, the DOUT register beside the weight SRAM, and the
transport register at the crossbar input, which the room check reads in cycle 5.
Each bank takes at most one synapse a cycle from the head of its FIFO. In the
design a bank takes one every cycle during propagation, because its
read-modify-write pipeline never stalls, but the model also lets any bank hold
for any number of cycles.

A message that the receiving state does not expect is an error: a word arriving
while the skid buffer is full, a write to a full bank FIFO, or a synapse at a bank
that the scoreboard does not expect. The scoreboard keeps, for each bank, the
queue of synapses sent to it in stream order, and checks every synapse that the
bank takes against the head of that queue. This covers ownership (nothing lost
or duplicated), order (stream order within each bank) and data (each synapse
intact). When the stream has drained, every queue must be empty.

Two further checks close the model:

- Progress. While work is pending, no more than four cycles may pass without a
  word being issued, a word entering the bank FIFOs, or a synapse leaving one.
  Cycles in which a bank holds are not counted. A bubble from an unstalled fetch
  into an empty pipeline is not pending work. With a finite stream this bounds
  the time to drain from every reachable state.
- Rate. As long as no word has had two synapses in one bank and no bank has
  held, the stall must never be raised. This is the four-synapses-a-cycle
  requirement for targets in different banks.

Cover properties confirm that the skid buffer and a bank FIFO are reached full
and that the stream drains.

Crossbar rules
~~~~~~~~~~~~~~

These are the rules that the models check and that ``hs_xbar`` implements.

- The stall flop drives the read enable of the weight SRAM in cycle 2. While it
  is high, the fetch holds its address and issues nothing. When the flop is set
  at the end of a cycle, the words then in cycles 2, 3 and 4 are already past the
  gate and arrive at the crossbar in the next three cycles.
- The candidate to enter the bank FIFOs is the head of the skid buffer, or the
  word in the transport register when the skid buffer is empty. At most one word
  enters in a cycle. A word never passes a word in the skid buffer, even when it
  would fit.
- Room. A word enters only whole, and only when, for every bank, the number of
  its non-null synapses to that bank is no more than that bank FIFO's free
  entries at the start of the cycle. The pop of the same cycle is not counted as
  free. Null synapses need no room and are dropped. A word's synapses to one bank
  are written into that FIFO in slot order.
- An arriving word that does not enter is written to the tail of the skid buffer.
  With an empty skid buffer and enough room, the word enters in cycle 5, so the
  buffer adds no latency. A write to a full skid buffer is an error (an assertion
  in the RTL), and an entry freed in the same cycle is not counted.
- Stall. In cycle 5 the crossbar computes, from the values its counters will hold
  after this cycle's writes and pops: stall is set if the skid buffer will hold a
  word, or if any bank FIFO will hold more than ``FIFO_DEPTH - SYNAPSES_PER_WORD``
  synapses. The result is registered and reaches the fetch in the next cycle.

With the stall high whenever the next word might not fit, a word can only go
into the skid buffer after the stall has taken effect. The words that reach the
skid buffer are then only the words already in flight, so the skid buffer never
holds more than three words. This argument does not depend on the number of banks,
the word width, the FIFO depth or whether banks hold. The runs confirm it at three
sizes and show that two entries overflow.

We considered stalling on skid buffer occupancy alone. The blocked word then joins
the three in flight, so that rule needs four entries. In the model five words
overflow a three-entry buffer under that rule. We kept three entries and the room
term.

The FIFO depth must be at least ``SYNAPSES_PER_WORD``, or a word with all its
synapses in one bank never fits, and the progress check fails. Full rate needs
one entry more. On a stream with one synapse per bank, each FIFO holds one synapse
at every cycle boundary (written in cycle 5, taken in cycle 6), so the stall
threshold must leave a whole word of room above that synapse. With four synapses
a word the minimum is five. We recommend eight, which is a power of two and leaves
four entries of slack below the stall threshold for words with two or three
synapses in one bank. The depth beyond five changes only the rate on such words,
which sets the length of a dense propagation phase.

Bank read-modify-write
----------------------

The model follows the accumulate latency table of one bank. In cycle 6 the bank
FIFO head drives the port A read address. In cycle 7 the read data is captured in
the DOUT register. In cycle 8 the forwarding compare, the select, the saturating
add and the port B write close in one cycle. The macros have no collision logic,
so a port A read of the address that port B writes in the same cycle returns a
value that the model chooses freely. Each cycle brings a synapse or an empty FIFO,
and the membranes start at any value.

The scoreboard keeps the sequential saturating sum of every neuron in stream
order. Every port B write must equal the sum after its synapse, and the membrane
that a lane reads in the sweep must equal the final sum.

The model includes the lane sweep where it shares the ports. A lane reads the
state word on port A and the parameter word on port B in one cycle, and writes
the state word on port A in the next. The sweep may start in any cycle once its
start condition holds, and a port used twice in one cycle is an error. The lane's
arithmetic is left out, so its write only claims port A.

Bank rules
~~~~~~~~~~

- Forwarding depth 2. In cycle 8 the synapse's state address is compared with
  the port B writes of the two previous cycles, each with its valid bit. The
  write two cycles back was made in the synapse's read cycle (a collision), and
  the write one cycle back came after the read. The most recent matching write
  wins. With no match, the DOUT register is used. Writes three or more cycles
  back are read from the macro.
- The data of a collided read is never used. The RTL must not rely on any
  write-through behaviour of the macro.
- The pipeline does not stall. Port A reads in every cycle with a synapse in
  cycle 6, and port B writes in every cycle with a synapse in cycle 8.
- Sweep start. The lanes may take the ports only in a cycle that starts with the
  bank FIFO empty and no synapse in cycles 7 and 8. The bank therefore reports
  idle on its pipeline valids as well as its FIFO. A synapse left in cycle 8
  makes the lane's port B read meet the accumulate write. A synapse left in
  cycle 7 is written after the lane has read its neuron.

Recommended sizes
-----------------

=============================  ======  ======  ==========================================
Parameter                      Model   Design  Reason
=============================  ======  ======  ==========================================
Words past the stall           3       3       SRAM read, DOUT and transport registers
Skid buffer depth              3       3       Equal to the words past the stall
Bank FIFO depth                3       8       At least synapses a word plus one for rate
Stall threshold (occupancy)    > 1     > 4     FIFO depth less synapses a word
Forwarding depth               2       2       Writes of the read and DOUT cycles
Forwarding priority            newest  newest  Later writes hold later sums
=============================  ======  ======  ==========================================

The small models cover the design's sizes for these reasons:

- The crossbar never reads a synapse's neuron or weight and moves a synapse
  whole, so two data values in each bank expose any loss, duplication or
  reordering. The runs use two neurons and one weight.
- Two banks give the only interaction between banks, a word that one bank blocks
  while the other has room. Two synapses a word give a conflict inside a word,
  and the run with three synapses a word confirms the depth rules at a wider word.
  That run has one neuron a bank, so it checks counts, room and the stall but not
  order, which the two-synapse runs check.
- Banks that hold make a blocked word wait any number of cycles, which covers the
  waits of up to three cycles that four synapses a word cause at full size.
- A stream must be one word longer than the skid buffer before the buffer can
  fill, because the first word always enters. The shortest stream is therefore
  four words.
- The skid depth rests on the general argument above, and the runs confirm it.
- The forwarding hazard depends only on the distance in cycles between two
  accesses to one address and on the order of the writes. Five synapses with any
  number of empty cycles between them cover every distance up to three and every
  order. Saturating addition is order dependent in 3 bits as in 16.

Runs
----

``make model`` (or ``make -C model``) builds each run under ``build/model`` and
runs it on 4 threads with a 300 s limit. A run that finds an unexpected
violation, misses an expected one, times out or crashes fails the target. The
negative runs reuse a model with one constant changed. They stop at the first
violation, so their state counts vary with the thread schedule. ``xbar_fifo_1``
also fails the rate check and is therefore explored to the end. The figures below
are from one full ``make model``, which took 8 min 4 s.

==============================  ==================================================  =========  =====  ===============================
Run                             Size and change                                     States     Time   Result
==============================  ==================================================  =========  =====  ===============================
xbar_replay                     2 banks, 2 synapses a word, 2 neurons a bank,       1,048,017  23 s   no violation
                                1 weight, 4 words, FIFO 3, skid 3, 3 stages,
                                banks may hold
xbar_replay_long                as above, 5 words                                   6,515,761  160 s  no violation
xbar_replay_wide                3 synapses a word, FIFO 4, 1 neuron a bank          548,881    16 s   no violation
bank_rmw                        2 neurons, 3-bit membrane, 2-bit weight,            2,148,864  50 s   no violation
                                5 synapses, forwarding depth 2, sweep
xbar_skid_2                     skid 2                                              501,717    8 s    skid buffer overflow
xbar_fifo_2                     FIFO 2                                              2,288      0 s    stall on a conflict-free stream
xbar_fifo_1                     FIFO 1                                              41         0 s    stream does not drain
xbar_stall_on_skid_only         stall on skid occupancy only, as xbar_replay_long   5,173,652  110 s  skid buffer overflow
xbar_word_passes_skid           a fitting word may pass the skid buffer             449,476    6 s    out of order in a bank
bank_forward_1                  forwarding depth 1                                  424,985    3 s    wrong membrane write
bank_oldest_write_wins          oldest matching write wins                          933,343    3 s    wrong membrane write
bank_sweep_ignores_write_stage  sweep may start with a synapse in cycle 8           2,113,546  40 s   port used twice
bank_sweep_ignores_read_stage   sweep may start with a synapse in cycle 7           2,086,986  41 s   stale membrane read
==============================  ==================================================  =========  =====  ===============================

Counterexamples and tests
-------------------------

Each counterexample, and each corner that we had to decide, is a directed case in
``tests/cases/model_counterexamples.txt``, written at full size for the testbench
to replay. The cases are listed below with the run they come from.

- xbar_skid_2 and xbar_stall_on_skid_only. Back-to-back words with all their
  synapses in bank 0. At full size the second word enters and raises the stall,
  and the three words in flight behind it find too little room and fill the skid
  buffer. Cases ``xbar_same_bank_burst`` (five words, the last three filling all
  three entries) and ``xbar_same_bank_long_burst`` (32 words, repeated stall and
  resume).
- xbar_skid_2. Behind a blocked word, a word that would fit and an all-null word
  also wait in the skid buffer, so they fill it as well. Case
  ``xbar_skid_full_mixed`` blocks the third of three bank 0 words and sends a word
  with one synapse each to banks 0 and 1 and an all-null word behind it. The
  blocked word brings neuron 0 to saturation, so a word that passed it would
  change the sum.
- xbar_word_passes_skid. A word with room passes a held word, and bank 0 takes
  their synapses to one neuron out of order. Case ``xbar_skid_order`` puts the
  two synapses near saturation, so the wrong order changes the sum.
- xbar_fifo_2. A FIFO of one word's depth stalls on a conflict-free stream. Case
  ``xbar_conflict_free_stream`` (16 words, one synapse per bank, rotating slots)
  must run without a stall.
- xbar_fifo_1. A word with all its synapses in one bank. Case
  ``xbar_whole_word_one_bank``, with one neuron twice in the word.
- Decided corners: null synapses need no room (``xbar_null_synapses``, including
  an all-null word), and words with two synapses in one bank
  (``xbar_two_in_one_bank``).
- bank_oldest_write_wins. Three back-to-back synapses to one neuron. Case
  ``bank_back_to_back_same_neuron``.
- bank_forward_1. A synapse, an empty cycle, and a synapse to the same neuron,
  whose read collides with the first write. Cases ``bank_a_b_a`` (the gap filled
  by another neuron) and ``bank_a_gap_a``.
- Decided corner: at a distance of three cycles the read comes from the macro
  (``bank_a_gap_gap_a``). Negative saturation (``bank_negative_saturation``).
- bank_sweep_ignores_write_stage and bank_sweep_ignores_read_stage. The sweep
  starting while the last synapses of the step are in cycles 7 and 8. Case
  ``bank_write_before_sweep`` ends the step with synapses to neurons 0 and 4,
  which are bank 0's state addresses 0 and 1.

Each line of the file is one case with four fields separated by ``|``:

- A name.
- Initial membranes as ``n<id>=<value>``, or ``-``. Other neurons start at 0.
- The weight words in stream order, separated by spaces. A word is four synapses
  joined by commas, each ``bank:neuron:weight`` with the neuron's id (0 to 511,
  its bank is the id modulo 4) and a signed weight, or ``null``. A suffix
  ``*k`` repeats the word k times back to back.
- The expected membrane of every neuron that the case touches, as
  ``n<id>=<value>``, after the last word has been accumulated and before the
  sweep changes it. The sums are the sequential 16-bit saturating sums in stream
  order, with the weight added sign-extended.

What the models leave out
-------------------------

- The fetch beyond its issue. Queue pops, pointer reads and row boundaries appear
  only as bubbles.
- The weight channels' 2:1 select and the crossbar's word select. The three
  stages between the fetch and the room check are plain registers.
- Host reads of the weight RAMs, which pass the word select and the transport
  register only while the engine is stopped and never set the word valid flag.
- Resets in mid-stream, and SPI or BIST access to the banks.
- Streams longer than five words, and more than one weight value. A word interacts
  only with the three words in flight behind it and with the FIFO contents, which
  a five-word stream covers.
- The lane datapath and the next step. The bank model ends after one sweep.
- The adaptation half of the state word, since only the membrane accumulates.
