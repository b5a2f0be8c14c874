`timescale 1ns/1ps

module four_state_netlist_sim_tb;

  // The MISO pad's enable, which the output check reads
  `define MISO_ENABLE dut.u_pad_spi_miso.c2p_en
  `include "four_state_common.svh"

  int  flops = 0;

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
