`timescale 1ns/1ps

module scan_shift_sim_tb;

  // chain_length() and head_phase() come from the stitching step's chain report
  `include "chains.svh"

  localparam int CHAINS       = 8;
  localparam int PATTERN_BITS = 512;
  localparam realtime INPUT_DELAY = 5ns;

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

  always #5 test_clk = ~test_clk;

  // LATENCY
  // scan_in[k] changes 5 ns after the edge of chain k's group, and scan_out[k] is sampled at the edge of
  // the chain's last flop. A head flop that clocks later in the same shift cycle takes its bit one cycle
  // earlier than a head on that edge.
  int latency [CHAINS];
  int longest = 0;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      latency[k] = chain_length(k) + (head_phase(k) > 10 * (k / 2) + 5 ? 0 : 1);
      longest = latency[k] > longest ? latency[k] : longest;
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

  initial begin
    $timeformat(-9, 1, " ns", 10);
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;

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
    for (int k = 0; k < CHAINS; k++) begin
      for (int c = 0; c < cycles; c++) begin
        pattern[k][c] = c < PATTERN_BITS ? 1'($random(random_state)) : 1'b0;
      end
    end

    // spi_miso carries shift_clk0 in test mode, and test_clk rises at each group's edge
    for (int c = 0; c < cycles; c++) begin
      @(posedge spi_miso);
      if (c > 0 && ($realtime - previous_edge > 40.001 || $realtime - previous_edge < 39.999)) begin
        fail($sformatf("shift_clk0 period %.1f ns at %t", $realtime - previous_edge, $realtime));
      end
      previous_edge = $realtime;
      for (int group = 0; group < 4; group++) begin
        if (group > 0) begin
          @(posedge test_clk);
        end
        for (int k = 0; k < CHAINS; k++) begin
          if (tail_phase(k) == 10 * group) begin
            observed[k][c] = scan_out[k];
          end
        end
        #(INPUT_DELAY);
        for (int k = 0; k < CHAINS; k++) begin
          if (k / 2 == group) begin
            scan_in[k] = pattern[k][c];
          end
        end
      end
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

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles, seed %0d", CHAINS, cycles, seed);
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
