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
  // group clocks and capture_table().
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
  logic     unloaded [CHAINS][FLOPS_MAX];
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
  typedef enum int { HELD, COPIED, TIED } capture_kind_t;

  int    check_kind [$];
  int    check_chain [$];
  int    check_position [$];
  int    check_source_chain [$];
  int    check_source_position [$];
  bit    check_value [$];
  string check_name [$];
  int    forced_chain [$];
  int    forced_position [$];

  function automatic void force_zero(int chain, int position);
    forced_chain.push_back(chain);
    forced_position.push_back(position);
  endfunction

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
      default: return "tied";
    endcase
  endfunction

  // The bit that flop i of chain k holds after the last loading cycle
  function automatic bit loaded(int k, int i);
    return pattern[k][cycles - 1 - i - (latency[k] - chain_length(k))];
  endfunction

  function automatic void set_loaded(int k, int i, bit value);
    pattern[k][cycles - 1 - i - (latency[k] - chain_length(k))] = value;
  endfunction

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
    int   checked [CHAINS][3];
    int   missed [CHAINS][3];

    $timeformat(-9, 1, " ns", 10);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("capture_scan_en=%d", capture_scan_en));
    activity_run = $value$plusargs("activity_file=%s", activity_file);
    random_state = seed;
    capture_table();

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
    for (int n = 0; n < forced_chain.size(); n++) begin
      set_loaded(forced_chain[n], forced_position[n], 1'b0);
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

    // CAPTURE
    // One pulse of each group with scan_en low, between two pauses of the test clock
    change_scan_en(capture_scan_en);
    shift_cycle(data, sampled, 1'b1);
    change_scan_en(1'b1);

    // UNLOAD
    // Flop i of a chain of n comes out in the (n - i)th unload cycle.
    for (int u = 0; u < longest_chain; u++) begin
      shift_cycle('0, sampled, 1'b0);
      for (int k = 0; k < CHAINS; k++) begin
        unloaded[k][u] = sampled[k];
      end
    end

    for (int group = 0; group < GROUPS; group++) begin
      if (capture_pulses[group] != 1) begin
        fail($sformatf("group %0d had %0d capture pulses, expected 1", group, capture_pulses[group]));
      end
    end

    for (int n = 0; n < check_kind.size(); n++) begin
      int   k;
      int   i;
      bit   expected;
      logic captured;

      k = check_chain[n];
      i = check_position[n];
      expected = check_kind[n] == TIED ? check_value[n] : loaded(check_source_chain[n], check_source_position[n]);
      captured = unloaded[k][chain_length(k) - 1 - i];
      checked[k][check_kind[n]]++;
      if (captured !== expected) begin
        missed[k][check_kind[n]]++;
        fail($sformatf("chain %0d flop %0d %s (%s) captured %b, expected %b", k, i, check_name[n],
                       kind_name(check_kind[n]), captured, expected));
      end
    end
    for (int k = 0; k < CHAINS; k++) begin
      $display("CAPTURE chain %0d checked held %0d copied %0d tied %0d, mismatched held %0d copied %0d tied %0d",
               k, checked[k][HELD], checked[k][COPIED], checked[k][TIED],
               missed[k][HELD], missed[k][COPIED], missed[k][TIED]);
    end

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles, capture of %0d flops with %0d clock gates held shut, seed %0d",
               CHAINS, cycles, check_kind.size(), forced_chain.size(), seed);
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
