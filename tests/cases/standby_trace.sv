// Records the switching activity of standby: the engine running and waiting for events, with the bus and host idle.
module standby_trace;

  localparam logic [31:0] CHIP_ID      = 32'h48534E31;
  localparam logic [15:0] ID           = 16'h0000;
  localparam logic [15:0] CONTROL      = 16'h0001;
  localparam logic [15:0] STATUS       = 16'h0002;
  localparam logic [15:0] IRQ_STATUS   = 16'h0003;
  localparam logic [15:0] IRQ_ENABLE   = 16'h0004;
  localparam logic [15:0] STEP_COUNT   = 16'h0006;
  localparam logic [31:0] RUN          = 32'h1;
  localparam logic [31:0] ENGINE_RESET = 32'h2;
  localparam logic [31:0] CLASS_CHANGE = 32'h10;
  localparam logic [2:0]  WAIT_EVENTS  = 3'd2;   // the sequencer's EVENT state

  logic window = 1'b0;  // high over the recorded standby, so its T1 is the window length

  real clk_period = 8.333;
  int  cycles = 12000;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic evt_clk = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire  spi_miso;
  wire  irq;
  wire  [7:0] scan_out;

  pullup (spi_miso);

  hearthstone dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .evt_clk   (evt_clk),
    .evt_valid (1'b0),
    .evt_data  (8'd0),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .test_clk  (1'b0),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .scan_out  (scan_out)
  );

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #10.0 evt_clk = ~evt_clk;
  end

  `include "spi_host.svh"

  int errors = 0;

  function automatic void expect_value(logic [31:0] value, logic [31:0] expected, string what);
    if (value !== expected) begin
      errors++;
      $display("standby_trace: FAIL %s reads 0x%08h, expected 0x%08h", what, value, expected);
    end
  endfunction

  // START
  // Chip reset, the engine reset pulse of the loading procedure, the class-change interrupt enabled, and run.
  initial begin
    string       file;
    logic [31:0] value;
    int          window_cycles;

    if (!$value$plusargs("trace_file=%s", file)) file = "standby.saif";
    void'($value$plusargs("cycles=%d", cycles));

    #1.0;
    rst_n = 1'b0;
    #157.0;
    rst_n = 1'b1;
    #100.0;
    spi_read(ID, value);
    expect_value(value, CHIP_ID, "ID");
    spi_write(CONTROL, ENGINE_RESET);
    spi_write(CONTROL, 32'd0);
    spi_write(IRQ_ENABLE, CLASS_CHANGE);
    spi_write(CONTROL, RUN);
    spi_read(STATUS, value);
    expect_value(value & 32'h3, 32'h1, "STATUS running and stopped");
    spi_read(STEP_COUNT, value);
    expect_value(value, 32'd0, "STEP_COUNT");
    spi_read(IRQ_STATUS, value);
    expect_value(value, 32'd0, "IRQ_STATUS");
    if (spi_miso_unknown != 0) begin
      errors++;
      $display("standby_trace: FAIL MISO unknown on %0d edges", spi_miso_unknown);
    end
    repeat (64) @(posedge clk);

    // STANDBY WINDOW
    // Toggle counts start at $dumpvars, but Verilator counts time from zero, hence the window marker.
    $dumpfile(file);
    $dumpvars(0, standby_trace);
    window = 1'b1;
    $display("standby_trace: window opened at %0t", $time);
    window_cycles = 0;
    while (window_cycles < cycles) begin
      @(posedge clk);
      window_cycles++;
    end
    if (dut.u_core.u_sequencer.state !== WAIT_EVENTS) begin
      errors++;
      $display("standby_trace: FAIL the sequencer left its wait for events (state %0d)", dut.u_core.u_sequencer.state);
    end
    if (dut.u_core.u_sequencer.step_count !== 32'd0) begin
      errors++;
      $display("standby_trace: FAIL %0d steps completed in standby", dut.u_core.u_sequencer.step_count);
    end
    if (errors == 0) begin
      $display("standby_trace: window closed at %0t after %0d clk cycles", $time, window_cycles);
    end
    $dumpflush;
    $finish;
  end

endmodule
