// Reset synchronizer whose assertion, like its release, is taken at a clock edge.
module hs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic late_rst_n,      // another domain's reset, which rst_n reaches later than this one's
  output logic rst_n_sync,
  output logic rst_n_async,
  output logic access_enable
);

  logic stage1_q;
  logic stage2_q;
  logic stage3_q;
  logic assert_q;
  logic access_enable_q;

  // FIRST STAGE
  // It stays low after rst_n rises until the assertion has reached the domain, so a pulse that came while
  // the clock was stopped still resets the domain once the clock runs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
    end else begin
      stage1_q <= stage1_q | ~assert_q;
    end
  end

  // ASSERTION AND RELEASE
  // These flops take an asynchronous clear only while rst_n is low, in test mode or once late_rst_n has
  // asserted too. With the clock running they already hold 0 by then, so the clear changes nothing. With
  // the clock stopped it puts the domain in reset before the clock returns, and the domain then leaves it at
  // the second edge as usual. The clear is released by rst_n rising, while stage1_q is still low.
  logic clear_n;

  assign clear_n = rst_n | (~test_mode & late_rst_n);

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage2_q        <= 1'b0;
      stage3_q        <= 1'b0;
      assert_q        <= 1'b0;
      access_enable_q <= 1'b0;
    end else begin
      stage2_q        <= stage1_q;
      stage3_q        <= stage2_q;
      assert_q        <= stage3_q;
      access_enable_q <= stage2_q | stage3_q;
    end
  end

  // The domain enters reset when assert_q falls, a clock edge after the low level has passed two flops, and
  // leaves it when stage2_q rises, at the second edge after rst_n rises. stage2_q is already low whenever
  // assert_q falls, and assert_q is still low whenever stage2_q rises, so neither edge can glitch.
  assign rst_n_sync = test_mode ? rst_n : (stage2_q | assert_q);

  // This copy asserts at once and is released with the domain, for the few flops that must clear together
  // with flops of other domains that rst_n clears straight away.
  assign rst_n_async = test_mode ? rst_n : (stage1_q & (stage2_q | assert_q));

  // The SRAM enables drop at the same edge as the domain's reset, from a flop of their own, so that they
  // are low before the asynchronous clear reaches any address or data flop.
  assign access_enable = access_enable_q;

endmodule
