-- SIZES
const
  BANKS : 2;
  SYNAPSES_PER_WORD : 2;
  NEURONS_PER_BANK : 2;
  WEIGHTS : 1;
  STREAM_WORDS : 4;
  PROGRESS_BOUND : 4;                  -- cycles without progress while work is pending
  IN_FLIGHT : 3;                       -- weight SRAM read, DOUT register, transport register
  FIFO_DEPTH : 3;
  SKID_DEPTH : 3;

-- RULE CHOICES
  STALL_ON_FIFO_ROOM : true;
  WORD_PASSES_SKID : false;

-- CODES
  SYNAPSE_CODES : 1 + BANKS * NEURONS_PER_BANK * WEIGHTS;
  WORD_CODES : SYNAPSE_CODES * SYNAPSE_CODES;   -- SYNAPSE_CODES ^ SYNAPSES_PER_WORD
  HOLD_CODES : 4;                               -- 2 ^ BANKS
  EXPECT_DEPTH : STREAM_WORDS * SYNAPSES_PER_WORD;

type
  Bank : 0..BANKS-1;
  Neuron : 0..NEURONS_PER_BANK-1;
  Weight : 0..WEIGHTS-1;
  Slot : 0..SYNAPSES_PER_WORD-1;
  Stage : 1..IN_FLIGHT;
  FifoIndex : 0..FIFO_DEPTH-1;
  FifoCount : 0..FIFO_DEPTH;
  SkidIndex : 0..SKID_DEPTH-1;
  SkidCount : 0..SKID_DEPTH;
  ExpectIndex : 0..EXPECT_DEPTH-1;
  ExpectCount : 0..EXPECT_DEPTH;
  WordCount : 0..STREAM_WORDS;
  StuckCount : 0..PROGRESS_BOUND + 1;

  Synapse : record
    valid : boolean;                   -- false for a null synapse
    bank : Bank;
    neuron : Neuron;
    weight : Weight;
  end;

  Word : record
    valid : boolean;
    synapse : array [Slot] of Synapse;
  end;

  Entry : record
    neuron : Neuron;
    weight : Weight;
  end;

  Need : array [Bank] of 0..SYNAPSES_PER_WORD;

var
  issued : WordCount;
  stall : boolean;                     -- registered, seen by the fetch
  flight : array [Stage] of Word;      -- flight[IN_FLIGHT] is the crossbar input
  skid : array [SkidIndex] of Word;
  skid_count : SkidCount;
  fifo : array [Bank] of array [FifoIndex] of Entry;
  fifo_count : array [Bank] of FifoCount;

-- SCOREBOARD
  expected : array [Bank] of array [ExpectIndex] of Entry;
  expected_count : array [Bank] of ExpectCount;
  conflict_seen : boolean;
  bank_waited : boolean;
  stuck_cycles : StuckCount;

-- WORD FUNCTIONS
procedure ClearWord(var word : Word);
begin
  word.valid := false;
  for s : Slot do
    word.synapse[s].valid := false;
    undefine word.synapse[s].bank;
    undefine word.synapse[s].neuron;
    undefine word.synapse[s].weight;
  end;
end;

procedure DecodeWord(code : 0..WORD_CODES-1; var word : Word);
var rest : 0..WORD_CODES-1;
    value : 0..SYNAPSE_CODES-1;
    field : 0..SYNAPSE_CODES-2;
begin
  ClearWord(word);
  word.valid := true;
  rest := code;
  for s : Slot do
    value := rest % SYNAPSE_CODES;
    rest := rest / SYNAPSE_CODES;
    if value != 0 then
      field := value - 1;
      word.synapse[s].valid := true;
      word.synapse[s].weight := field % WEIGHTS;
      word.synapse[s].neuron := (field / WEIGHTS) % NEURONS_PER_BANK;
      word.synapse[s].bank := field / (WEIGHTS * NEURONS_PER_BANK);
    end;
  end;
end;

function BankNeed(word : Word) : Need;
var need : Need;
begin
  for b : Bank do
    need[b] := 0;
  end;
  if word.valid then
    for s : Slot do
      if word.synapse[s].valid then
        need[word.synapse[s].bank] := need[word.synapse[s].bank] + 1;
      end;
    end;
  end;
  return need;
end;

-- A word enters only whole, and only if every bank FIFO has room for all of its
-- synapses to that bank at the start of the cycle. This cycle's pop is not credited.
function Fits(word : Word) : boolean;
var need : Need;
begin
  need := BankNeed(word);
  for b : Bank do
    if fifo_count[b] + need[b] > FIFO_DEPTH then
      return false;
    end;
  end;
  return true;
end;

-- SCOREBOARD FUNCTIONS
procedure Expect(word : Word);
var need : Need;
begin
  for s : Slot do
    alias synapse : word.synapse[s] do
      if synapse.valid then
        alias b : synapse.bank do
          assert expected_count[b] < EXPECT_DEPTH "scoreboard overflow";
          expected[b][expected_count[b]].neuron := synapse.neuron;
          expected[b][expected_count[b]].weight := synapse.weight;
          expected_count[b] := expected_count[b] + 1;
        end;
      end;
    end;
  end;
  need := BankNeed(word);
  for b : Bank do
    if need[b] > 1 then
      conflict_seen := true;
    end;
  end;
end;

procedure Deliver(b : Bank; entry : Entry);
begin
  assert expected_count[b] > 0 "bank received a synapse that was never sent";
  assert expected[b][0].neuron = entry.neuron & expected[b][0].weight = entry.weight
    "bank received a synapse out of stream order or corrupted";
  for i : ExpectIndex do
    if i < expected_count[b] - 1 then
      expected[b][i] := expected[b][i + 1];
    end;
  end;
  expected_count[b] := expected_count[b] - 1;
  undefine expected[b][expected_count[b]];
end;

-- CROSSBAR FUNCTIONS
procedure WriteFifos(word : Word);
begin
  for s : Slot do
    alias synapse : word.synapse[s] do
      if synapse.valid then
        alias b : synapse.bank do
          assert fifo_count[b] < FIFO_DEPTH "bank FIFO written while full";
          fifo[b][fifo_count[b]].neuron := synapse.neuron;
          fifo[b][fifo_count[b]].weight := synapse.weight;
          fifo_count[b] := fifo_count[b] + 1;
        end;
      end;
    end;
  end;
end;

procedure PopSkid();
begin
  for i : SkidIndex do
    if i < skid_count - 1 then
      skid[i] := skid[i + 1];
    end;
  end;
  skid_count := skid_count - 1;
  ClearWord(skid[skid_count]);
end;

procedure PopFifo(b : Bank);
begin
  Deliver(b, fifo[b][0]);
  for i : FifoIndex do
    if i < fifo_count[b] - 1 then
      fifo[b][i] := fifo[b][i + 1];
    end;
  end;
  fifo_count[b] := fifo_count[b] - 1;
  undefine fifo[b][fifo_count[b]];
end;

-- A counted loop runs downwards when its bounds are reversed, so a while loop
-- keeps exponent 0 right.
function Power(base : 0..SYNAPSE_CODES; exponent : 0..SYNAPSES_PER_WORD + BANKS) : 0..WORD_CODES * HOLD_CODES;
var result : 0..WORD_CODES * HOLD_CODES;
    count : 0..SYNAPSES_PER_WORD + BANKS;
begin
  result := 1;
  count := 0;
  while count < exponent do
    result := result * base;
    count := count + 1;
  end;
  return result;
end;

function Empty() : boolean;
begin
  if skid_count != 0 then
    return false;
  end;
  for k : Stage do
    if flight[k].valid then
      return false;
    end;
  end;
  for b : Bank do
    if fifo_count[b] != 0 then
      return false;
    end;
  end;
  return true;
end;

function Drained() : boolean;
begin
  return issued = STREAM_WORDS & Empty();
end;

-- RESET
startstate "reset"
begin
  assert Power(SYNAPSE_CODES, SYNAPSES_PER_WORD) = WORD_CODES "WORD_CODES does not match the word size";
  assert Power(2, BANKS) = HOLD_CODES "HOLD_CODES does not match the bank count";

  issued := 0;
  stall := false;
  for k : Stage do
    ClearWord(flight[k]);
  end;
  for i : SkidIndex do
    ClearWord(skid[i]);
  end;
  skid_count := 0;
  for b : Bank do
    undefine fifo[b];
    fifo_count[b] := 0;
    undefine expected[b];
    expected_count[b] := 0;
  end;
  conflict_seen := false;
  bank_waited := false;
  stuck_cycles := 0;
end;

-- ONE CLOCK CYCLE
-- Issue 0 is a fetch bubble and issue c + 1 issues word code c. Bit b of hold
-- keeps bank b from taking its FIFO head in this cycle. The design's banks never
-- hold, but holding gives the longer waits for room that wider words cause.
ruleset issue : 0..WORD_CODES; hold : 0..HOLD_CODES-1 do
  rule "cycle"
    issue = 0 | (!stall & issued < STREAM_WORDS)
  ==>
  var arriving : Word;
      new_word : Word;
      start_skid : SkidCount;
      skid_enters : boolean;
      arriving_enters : boolean;
      near_full : boolean;
      delivered : boolean;
      held : boolean;
      pending : boolean;
  begin
    arriving := flight[IN_FLIGHT];
    start_skid := skid_count;

    -- oldest word first, room against start-of-cycle occupancy
    skid_enters := false;
    if skid_count > 0 then
      skid_enters := Fits(skid[0]);
    end;
    arriving_enters := false;
    if arriving.valid & !skid_enters & (skid_count = 0 | WORD_PASSES_SKID) then
      arriving_enters := Fits(arriving);
    end;

    -- bank drain
    delivered := false;
    held := false;
    for b : Bank do
      if fifo_count[b] > 0 then
        if (hold / Power(2, b)) % 2 = 0 then
          PopFifo(b);
          delivered := true;
        else
          held := true;
          bank_waited := true;
        end;
      end;
    end;

    -- one word into the bank FIFOs
    if skid_enters then
      WriteFifos(skid[0]);
      PopSkid();
    end;
    if arriving_enters then
      WriteFifos(arriving);
    end;

    -- hold the arriving word
    if arriving.valid & !arriving_enters then
      assert start_skid < SKID_DEPTH "word arrived while the skid buffer was full";
      skid[skid_count] := arriving;
      skid_count := skid_count + 1;
    end;

    -- fetch pipeline
    for k : Stage do
      if k < IN_FLIGHT then
        flight[IN_FLIGHT - k + 1] := flight[IN_FLIGHT - k];
      end;
    end;
    if issue > 0 then
      DecodeWord(issue - 1, new_word);
      flight[1] := new_word;
      issued := issued + 1;
      Expect(new_word);
    else
      ClearWord(flight[1]);
    end;

    -- registered stall, from the occupancies after this cycle
    near_full := false;
    for b : Bank do
      if FIFO_DEPTH - fifo_count[b] < SYNAPSES_PER_WORD then
        near_full := true;
      end;
    end;
    stall := skid_count > 0 | (STALL_ON_FIFO_ROOM & near_full);

    -- progress watchdog
    -- A bubble from an unstalled fetch into an empty pipeline is the stream's
    -- choice, and a bank that holds may hold forever, so neither counts as a hang.
    pending := !Drained() & (!Empty() | stall);
    if delivered | skid_enters | arriving_enters | issue > 0 | !pending then
      stuck_cycles := 0;
    elsif !held & stuck_cycles <= PROGRESS_BOUND then
      stuck_cycles := stuck_cycles + 1;
    end;
  end;
end;

-- PROPERTIES
invariant "synapse lost"
  Drained() -> forall b : Bank do expected_count[b] = 0 end;

invariant "stall on a conflict-free stream"
  (!conflict_seen & !bank_waited) -> !stall;

invariant "stream does not drain"
  stuck_cycles <= PROGRESS_BOUND;

cover "skid buffer full"
  skid_count = SKID_DEPTH;

cover "bank FIFO full"
  exists b : Bank do fifo_count[b] = FIFO_DEPTH end;

cover "stream drained"
  Drained();
