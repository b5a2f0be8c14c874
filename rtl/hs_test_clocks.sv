// Divides the test clock into four shift clocks staggered by one test clock period.
module hs_test_clocks (
  input  logic test_clk,
  input  logic rst_n,
  output logic shift_clk0,
  output logic shift_clk1,
  output logic shift_clk2,
  output logic shift_clk3,
  input  logic test_mode
);

  logic       rst_n_sync;
  logic [3:0] phase_q;

  // RESET
  // The divider runs in test mode, so its release stays synchronized there. A low rst_n in test
  // mode therefore stops all four shift clocks low, and they restart with shift_clk0.
  // late_rst_n held low lets rst_n clear the later stages at once, so the divider's reset asserts at once
  // and is released at the second edge.
  /* verilator lint_off PINCONNECTEMPTY */
  hs_reset_sync u_reset_sync (
    .clk           (test_clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .late_rst_n    (1'b0),
    .rst_n_sync    (rst_n_sync),
    .rst_n_async   (),
    .access_enable ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // PHASE RING
  // Bits 0 and 1 form a two-bit Johnson counter, which leaves no unused state to lock up in.
  // Bits 2 and 3 repeat bit 1 one and two cycles later, so every bit is high for two of four cycles.
  always_ff @(posedge test_clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      phase_q <= 4'b0000;
    end else begin
      phase_q <= {phase_q[2], phase_q[1], phase_q[0], !phase_q[1]};
    end
  end

  // OUTPUTS
  // Each shift clock is held low outside test mode. The constraints create the shift clocks on
  // these cells rather than on the ring, which the clock tree builder cannot take as a root.
  hs_clock_mux u_shift_clock_mux_0 (
    .clk_functional (1'b0),
    .clk_test       (phase_q[0]),
    .select_test    (test_mode),
    .clk_out        (shift_clk0)
  );

  hs_clock_mux u_shift_clock_mux_1 (
    .clk_functional (1'b0),
    .clk_test       (phase_q[1]),
    .select_test    (test_mode),
    .clk_out        (shift_clk1)
  );

  hs_clock_mux u_shift_clock_mux_2 (
    .clk_functional (1'b0),
    .clk_test       (phase_q[2]),
    .select_test    (test_mode),
    .clk_out        (shift_clk2)
  );

  hs_clock_mux u_shift_clock_mux_3 (
    .clk_functional (1'b0),
    .clk_test       (phase_q[3]),
    .select_test    (test_mode),
    .clk_out        (shift_clk3)
  );

endmodule
