`timescale 1ns/1ps

module four_state_netlist_sim_tb;

  localparam logic [31:0] CHIP_ID = 32'h48534E31;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       evt_clk = 1'b0;
  logic       test_clk = 1'b0;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire        irq;
  wire  [7:0] scan_out;

  hearthstone dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .evt_clk   (evt_clk),
    .evt_valid (1'b0),
    .evt_data  (8'd0),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .test_clk  (test_clk),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .scan_out  (scan_out)
  );

  // CLOCKS
  always #4.1665 clk = ~clk;
  always #10 evt_clk = ~evt_clk;
  always #5 test_clk = ~test_clk;

  `include "spi_host.svh"

  // CHECKS
  int  errors = 0;
  int  checked = 0;
  int  flops = 0;
  bit  watch_outputs = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("FAIL: %t: %s", $realtime, message);
    end
  endfunction

  function automatic void check_known(string name, logic unknown);
    checked++;
    if (unknown) begin
      fail($sformatf("%s is unknown after reset", name));
    end
  endfunction

  // The MISO pad's enable is the core's spi_miso_enable
  always @(negedge clk) begin
    if (watch_outputs) begin
      if ($isunknown(irq)) fail("irq is unknown");
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));
      if ($isunknown(dut.u_pad_spi_miso.c2p_en)) fail("spi_miso enable is unknown");
      if (dut.u_pad_spi_miso.c2p_en === 1'b1 && $isunknown(spi_miso)) fail("spi_miso is unknown while driven");
      if (spi_cs_n && spi_miso !== 1'bz) fail($sformatf("spi_miso is %b while spi_cs_n is high", spi_miso));
    end
  end

  // The registers that the RTL check names, as flops of the netlist, written by the script
  `include "four_state_flops.svh"

  // SEQUENCE
  logic [31:0] data;

  initial begin
    $timeformat(-9, 1, " ns", 10);

    // Reset falls before the first clock edge, so every domain sees it asynchronously
    #1;
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    watch_outputs = 1'b1;

    repeat (40) @(posedge clk);
    check_flops();

    spi_read(16'h0000, data);
    if (data !== CHIP_ID) fail($sformatf("ID reads %h", data));
    spi_read(16'h0002, data);
    if (data !== 32'h2) fail($sformatf("STATUS reads %h", data));
    spi_read(16'h0003, data);
    if (data !== 32'h0) fail($sformatf("IRQ_STATUS reads %h", data));
    spi_read(16'h0004, data);
    if (data !== 32'h0) fail($sformatf("IRQ_ENABLE reads %h", data));
    spi_read(16'h000D, data);
    if (data !== 32'h0) fail($sformatf("BIST_RESULT reads %h", data));
    if (spi_miso_unknown != 0) fail($sformatf("spi_miso unknown at %0d sampling edges", spi_miso_unknown));

    #2000;
    check_flops();

    if (errors == 0) begin
      $display("FOUR-STATE PASS: %0d flops checked twice, outputs watched from 101 ns to %t",
               flops, $realtime);
    end else begin
      $display("FOUR-STATE FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FOUR-STATE FAIL: time-out");
    $finish;
  end

endmodule
