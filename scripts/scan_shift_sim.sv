`timescale 1ns/1ps

module scan_shift_sim_tb;

  localparam int CHAINS       = 8;
  localparam int GROUPS       = 4;
  localparam int PATTERN_BITS = 512;
  localparam int FLOPS_MAX    = 512;
  localparam realtime INPUT_DELAY = 5ns;
  localparam realtime PAUSE       = 10ns;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_clk = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire        spi_miso;
  wire        irq;
  wire  [7:0] scan_out;

  hearthstone dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .evt_clk   (1'b0),
    .evt_valid (1'b0),
    .evt_data  (8'd0),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .scan_out  (scan_out)
  );

  // CHAINS AND CAPTURE TABLE
  // Written from the stitching report and the netlist: chain_length(), head_phase(), tail_phase(), the
  // group clocks, capture_table() and the blocks that sample each clock gate's enable and each gated flop's
  // D at its clock edge.
  `include "chains.svh"

  // TEST CLOCK
  // The clock stops low after its next falling edge while test_clock_paused is set.
  bit test_clock_paused = 1'b0;

  always begin
    #5 test_clk = 1'b1;
    #5 test_clk = 1'b0;
    wait (!test_clock_paused);
  end

  // CAPTURE PULSES
  int capture_pulses [GROUPS];

  always @(posedge group_clock_0) if (scan_en === 1'b0) capture_pulses[0]++;
  always @(posedge group_clock_1) if (scan_en === 1'b0) capture_pulses[1]++;
  always @(posedge group_clock_2) if (scan_en === 1'b0) capture_pulses[2]++;
  always @(posedge group_clock_3) if (scan_en === 1'b0) capture_pulses[3]++;

  // LATENCY
  // scan_in[k] changes 5 ns after the edge of chain k's group, and scan_out[k] is sampled at the edge of
  // the chain's last flop. A head flop that clocks later in the same shift cycle takes its bit one cycle
  // earlier than a head on that edge.
  int latency [CHAINS];
  int longest = 0;
  int longest_chain = 0;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      latency[k] = chain_length(k) + (head_phase(k) > 10 * (k / 2) + 5 ? 0 : 1);
      longest = latency[k] > longest ? latency[k] : longest;
      longest_chain = chain_length(k) > longest_chain ? chain_length(k) : longest_chain;
    end
  end

  // SHIFT
  localparam int CYCLES_MAX = PATTERN_BITS + 2 * 512;

  bit       pattern [CHAINS][CYCLES_MAX];
  logic     observed [CHAINS][CYCLES_MAX];
  int       cycles;
  int       seed = 1;
  int       random_state;
  int       errors = 0;
  realtime  previous_edge = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("FAIL: %s", message);
    end
  endfunction

  // One shift cycle from the rising edge of shift_clk0 on spi_miso. Each scan_out is sampled at its tail
  // group's edge, before the flops clock, and each scan_in changes 5 ns after its group's edge. With pause
  // set, the test clock stops after the group 3 edge.
  task automatic shift_cycle(input bit [CHAINS-1:0] data, output logic [CHAINS-1:0] sampled, input bit pause);
    @(posedge spi_miso);
    if (previous_edge > 0 && ($realtime - previous_edge > 40.001 || $realtime - previous_edge < 39.999)) begin
      fail($sformatf("shift_clk0 period %.1f ns at %t", $realtime - previous_edge, $realtime));
    end
    previous_edge = $realtime;
    for (int group = 0; group < GROUPS; group++) begin
      if (group > 0) begin
        @(posedge test_clk);
      end
      for (int k = 0; k < CHAINS; k++) begin
        if (tail_phase(k) == 10 * group) begin
          sampled[k] = scan_out[k];
        end
      end
      if (group == GROUPS - 1 && pause) begin
        test_clock_paused = 1'b1;
      end
      #(INPUT_DELAY);
      for (int k = 0; k < CHAINS; k++) begin
        if (k / 2 == group) begin
          scan_in[k] = data[k];
        end
      end
    end
  endtask

  // scan_en changes while the test clock is stopped after the group 3 edge, and the clock resumes 10 ns later
  task automatic change_scan_en(input logic value);
    #(PAUSE);
    scan_en = value;
    #(PAUSE);
    previous_edge = 0;
    test_clock_paused = 1'b0;
  endtask

  // CAPTURE CHECKS
  typedef enum int { HELD, COPIED, TIED, ENABLED } capture_kind_t;
  localparam int KINDS = 4;
  localparam int PATTERNS_MAX = 32;

  int    check_kind [$];
  int    check_chain [$];
  int    check_position [$];
  int    check_source_chain [$];
  int    check_source_position [$];
  bit    check_value [$];
  string check_name [$];

  // A copied flop's value says whether its source has already clocked in the capture cycle, a tied
  // flop's is the tie level.
  function automatic void expect_capture(capture_kind_t kind, int chain, int position, int source_chain,
                                         int source_position, bit value, string name);
    check_kind.push_back(kind);
    check_chain.push_back(chain);
    check_position.push_back(position);
    check_source_chain.push_back(source_chain);
    check_source_position.push_back(source_position);
    check_value.push_back(value);
    check_name.push_back(name);
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      HELD:    return "held";
      COPIED:  return "copied";
      ENABLED: return "enabled";
      default: return "tied";
    endcase
  endfunction

  // CLOCK GATES
  // Listed with the gate above each one first. A gate without a flop as its expected enable has -1 as
  // enable chain.
  int    gate_parent [$];
  int    gate_phase [$];
  int    gate_enable_chain [$];
  int    gate_enable_position [$];
  string gate_name [$];
  int    gate_flops [GATES];
  int    gate_edges [GATES];
  logic  gate_enable [GATES];
  bit    gate_open [GATES];
  int    opened [GATES];
  int    closed [GATES];
  int    unclocked [GATES];

  int    gated_chain [$];
  int    gated_position [$];
  int    gated_gate [$];
  string gated_name [$];
  int    flop_edges [GATED_FLOPS];
  logic  flop_data [GATED_FLOPS];

  function automatic void clock_gate(int parent, int phase, int enable_chain, int enable_position, string name);
    gate_parent.push_back(parent);
    gate_phase.push_back(phase);
    gate_enable_chain.push_back(enable_chain);
    gate_enable_position.push_back(enable_position);
    gate_name.push_back(name);
  endfunction

  function automatic void gated_flop(int chain, int position, int gate, string name);
    gated_chain.push_back(chain);
    gated_position.push_back(position);
    gated_gate.push_back(gate);
    gated_name.push_back(name);
    gate_flops[gate]++;
  endfunction

  function automatic void sample_gate(int index, logic enable);
    if (scan_en === 1'b0) begin
      gate_edges[index]++;
      gate_enable[index] = enable;
    end
  endfunction

  function automatic void sample_flop(int index, logic data);
    if (scan_en === 1'b0) begin
      flop_edges[index]++;
      flop_data[index] = data;
    end
  endfunction

  // Every other pattern has a low or high share of ones, so that an enable made of wide OR or AND terms also
  // takes its rarer value.
  function automatic int ones_in_16(int p);
    if (p % 2 == 0) begin
      return 8;
    end
    case ((p / 2) % 8)
      0:       return 2;
      1:       return 14;
      2:       return 4;
      3:       return 12;
      4:       return 1;
      5:       return 15;
      6:       return 3;
      default: return 13;
    endcase
  endfunction

  // The bit that flop i of chain k holds after the last loading cycle
  function automatic bit loaded(int k, int i);
    return pattern[k][cycles - 1 - i - (latency[k] - chain_length(k))];
  endfunction

  function automatic void set_loaded(int k, int i, bit value);
    pattern[k][cycles - 1 - i - (latency[k] - chain_length(k))] = value;
  endfunction

  // CAPTURE RESULT
  // Each gate is settled from the gate above it and the enable that its latch took, or the loaded bit of
  // its enable flop where it has one. A flop behind an open gate must take the D that it saw at its edge,
  // and one behind a closed gate must keep its loaded bit and see no edge.
  bit   loaded_bits [CHAINS][FLOPS_MAX];
  logic unloaded [CHAINS][FLOPS_MAX];
  logic after_capture [CHAINS][FLOPS_MAX];
  int   checked [CHAINS][KINDS];
  int   missed [CHAINS][KINDS];
  int   unknown_data = 0;

  task automatic check_capture(int p);
    for (int g = 0; g < GATES; g++) begin
      bit   clocked;
      logic enable;

      clocked = gate_parent[g] < 0 || gate_open[gate_parent[g]];
      if (gate_edges[g] != int'(clocked)) begin
        fail($sformatf("pattern %0d: clock gate %s saw %0d capture edges, expected %0d", p, gate_name[g],
                       gate_edges[g], clocked));
      end
      enable = gate_enable[g];
      if (gate_edges[g] > 0 && gate_enable_chain[g] >= 0) begin
        bit expected;

        expected = loaded_bits[gate_enable_chain[g]][gate_enable_position[g]];
        if (enable !== expected) begin
          fail($sformatf("pattern %0d: clock gate %s took enable %b, expected %b from chain %0d flop %0d", p,
                         gate_name[g], enable, expected, gate_enable_chain[g], gate_enable_position[g]));
        end
        enable = expected;
      end else if (gate_edges[g] > 0 && enable !== 1'b0 && enable !== 1'b1) begin
        fail($sformatf("pattern %0d: clock gate %s took enable %b", p, gate_name[g], enable));
      end
      gate_open[g] = clocked && enable === 1'b1;
      if (!clocked) begin
        unclocked[g]++;
      end else if (gate_open[g]) begin
        opened[g]++;
      end else begin
        closed[g]++;
      end
    end

    for (int n = 0; n < gated_chain.size(); n++) begin
      int   k;
      int   i;
      int   kind;
      bit   open;
      logic expected;
      logic captured;

      k = gated_chain[n];
      i = gated_position[n];
      open = gate_open[gated_gate[n]];
      kind = open ? ENABLED : HELD;
      expected = open ? flop_data[n] : loaded_bits[k][i];
      captured = unloaded[k][chain_length(k) - 1 - i];
      after_capture[k][i] = expected;
      checked[k][kind]++;
      if (open && expected !== 1'b0 && expected !== 1'b1) begin
        unknown_data++;
      end
      if (captured !== expected || flop_edges[n] != int'(open)) begin
        missed[k][kind]++;
        fail($sformatf("pattern %0d: chain %0d flop %0d %s (%s) captured %b on %0d edges, expected %b on %0d", p, k,
                       i, gated_name[n], kind_name(kind), captured, flop_edges[n], expected, open));
      end
    end

    for (int n = 0; n < check_kind.size(); n++) begin
      int   k;
      int   i;
      int   source_chain;
      int   source_position;
      logic expected;
      logic captured;

      k = check_chain[n];
      i = check_position[n];
      source_chain = check_source_chain[n];
      source_position = check_source_position[n];
      if (check_kind[n] == TIED) begin
        expected = check_value[n];
      end else if (check_value[n]) begin
        expected = after_capture[source_chain][source_position];
      end else begin
        expected = loaded_bits[source_chain][source_position];
      end
      captured = unloaded[k][chain_length(k) - 1 - i];
      checked[k][check_kind[n]]++;
      if (captured !== expected) begin
        missed[k][check_kind[n]]++;
        fail($sformatf("pattern %0d: chain %0d flop %0d %s (%s) captured %b, expected %b", p, k, i, check_name[n],
                       kind_name(check_kind[n]), captured, expected));
      end
    end
  endtask

  // ACTIVITY WINDOW
  // Every flop holds random data once the longest latency has passed. The window covers the last
  // PATTERN_BITS shift cycles of the load, from one rising edge of shift_clk0 to another, and the run
  // ends with it.
  string activity_file;
  bit    activity_run = 1'b0;

  initial begin
    logic [CHAINS-1:0] sampled;
    bit   [CHAINS-1:0] data;
    bit   capture_scan_en = 1'b0;
    int   patterns = 32;
    int   shift_cycles;
    int   both_values = 0;

    $timeformat(-9, 1, " ns", 10);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("capture_scan_en=%d", capture_scan_en));
    void'($value$plusargs("patterns=%d", patterns));
    activity_run = $value$plusargs("activity_file=%s", activity_file);
    random_state = seed;
    capture_table();
    if (patterns < 1 || patterns > PATTERNS_MAX) begin
      fail($sformatf("%0d capture patterns, the bench takes 1 to %0d", patterns, PATTERNS_MAX));
      patterns = 1;
    end

    // test_mode and scan_en change while rst_n is low
    #1;
    rst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #100;
    rst_n = 1'b1;

    #1;
    cycles = PATTERN_BITS + longest + 2;
    if (cycles > CYCLES_MAX) begin
      fail($sformatf("%0d shift cycles exceed the bench's %0d", cycles, CYCLES_MAX));
      cycles = CYCLES_MAX;
    end
    if (longest_chain > FLOPS_MAX) begin
      fail($sformatf("a chain of %0d flops exceeds the bench's %0d", longest_chain, FLOPS_MAX));
    end
    for (int k = 0; k < CHAINS; k++) begin
      for (int c = 0; c < cycles; c++) begin
        pattern[k][c] = 1'($random(random_state));
      end
    end
    for (int g = 0; g < GATES; g++) begin
      if (gate_enable_chain[g] >= 0) begin
        set_loaded(gate_enable_chain[g], gate_enable_position[g], 1'b0);
      end
    end

    // LOAD
    // spi_miso carries shift_clk0 in test mode, and test_clk rises at each group's edge
    for (int c = 0; c < cycles; c++) begin
      if (activity_run && c == cycles - PATTERN_BITS) begin
        fork
          begin
            @(posedge spi_miso);
            $dumpfile(activity_file);
            $dumpvars(2, dut);
          end
        join_none
      end
      for (int k = 0; k < CHAINS; k++) begin
        data[k] = pattern[k][c];
      end
      shift_cycle(data, sampled, c == cycles - 1 && !activity_run);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][c] = sampled[k];
      end
    end
    shift_cycles = cycles;
    if (activity_run) begin
      @(posedge spi_miso);
      $display("ACTIVITY: %0d shift cycles of random data in every chain, %.1f ns, seed %0d",
               PATTERN_BITS, PATTERN_BITS * 40.0, seed);
      $finish;
    end

    // COMPARE
    for (int k = 0; k < CHAINS; k++) begin
      int first_arrival;
      int mismatches;

      first_arrival = -1;
      for (int d = 0; d + PATTERN_BITS <= cycles && first_arrival < 0; d++) begin
        bit match;
        match = 1'b1;
        for (int c = 0; c < PATTERN_BITS && match; c++) begin
          match = observed[k][c + d] === pattern[k][c];
        end
        if (match) begin
          first_arrival = d;
        end
      end

      mismatches = 0;
      for (int c = 0; c < PATTERN_BITS; c++) begin
        if (c + latency[k] >= cycles || observed[k][c + latency[k]] !== pattern[k][c]) begin
          mismatches++;
        end
      end

      $display("CHAIN %0d length %0d head phase %0d tail phase %0d expected latency %0d first arrival %0d bits %0d mismatches %0d",
               k, chain_length(k), head_phase(k), tail_phase(k), latency[k], first_arrival, PATTERN_BITS, mismatches);
      if (first_arrival < 0) begin
        fail($sformatf("chain %0d: the pattern never comes out whole", k));
      end else if (first_arrival != latency[k]) begin
        fail($sformatf("chain %0d: the pattern arrives after %0d shifts, expected %0d (it shifts as %0d flops)",
                       k, first_arrival, latency[k], first_arrival - latency[k] + chain_length(k)));
      end
      if (mismatches != 0) begin
        fail($sformatf("chain %0d: %0d of %0d bits differ at the expected latency", k, mismatches, PATTERN_BITS));
      end
    end

    for (int p = 0; p < patterns; p++) begin
      bit last;

      for (int k = 0; k < CHAINS; k++) begin
        for (int i = 0; i < chain_length(k); i++) begin
          loaded_bits[k][i] = loaded(k, i);
        end
      end
      for (int group = 0; group < GROUPS; group++) begin
        capture_pulses[group] = 0;
      end
      for (int g = 0; g < GATES; g++) begin
        gate_edges[g] = 0;
        gate_enable[g] = 1'bx;
      end
      for (int n = 0; n < GATED_FLOPS; n++) begin
        flop_edges[n] = 0;
        flop_data[n] = 1'bx;
      end

      // CAPTURE
      // One pulse of each group with scan_en low, between two pauses of the test clock
      change_scan_en(capture_scan_en);
      shift_cycle(data, sampled, 1'b1);
      change_scan_en(1'b1);
      for (int group = 0; group < GROUPS; group++) begin
        if (capture_pulses[group] != 1) begin
          fail($sformatf("pattern %0d: group %0d had %0d capture pulses, expected 1", p, group,
                         capture_pulses[group]));
        end
      end

      // UNLOAD
      // Flop i of a chain of n comes out in the (n - i)th unload cycle, while the next pattern loads.
      last = p == patterns - 1;
      cycles = last ? longest_chain : longest;
      for (int k = 0; k < CHAINS; k++) begin
        for (int c = 0; c < cycles; c++) begin
          pattern[k][c] = !last && ($random(random_state) & 15) < ones_in_16(p + 1);
        end
      end
      for (int c = 0; c < cycles; c++) begin
        for (int k = 0; k < CHAINS; k++) begin
          data[k] = pattern[k][c];
        end
        shift_cycle(data, sampled, !last && c == cycles - 1);
        if (c < longest_chain) begin
          for (int k = 0; k < CHAINS; k++) begin
            unloaded[k][c] = sampled[k];
          end
        end
      end
      shift_cycles += cycles;
      check_capture(p);
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("CAPTURE chain %0d checked held %0d copied %0d tied %0d enabled %0d, mismatched held %0d copied %0d tied %0d enabled %0d",
               k, checked[k][HELD], checked[k][COPIED], checked[k][TIED], checked[k][ENABLED],
               missed[k][HELD], missed[k][COPIED], missed[k][TIED], missed[k][ENABLED]);
    end
    for (int g = 0; g < GATES; g++) begin
      $display("GATE %s phase %0d flops %0d open %0d closed %0d unclocked %0d", gate_name[g], gate_phase[g],
               gate_flops[g], opened[g], closed[g], unclocked[g]);
      if (opened[g] > 0 && closed[g] > 0) begin
        both_values++;
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles, %0d capture patterns of %0d flops, %0d clock gates of which %0d seen open and closed, %0d unknown D behind open gates, seed %0d",
               CHAINS, shift_cycles, patterns, gated_chain.size() + check_kind.size(), GATES, both_values,
               unknown_data, seed);
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("SCAN FAIL: time-out");
    $finish;
  end

endmodule
