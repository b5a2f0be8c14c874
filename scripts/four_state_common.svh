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

// Outputs are checked at every core clock edge from the release of rst_n on
always @(negedge clk) begin
  if (watch_outputs) begin
    if ($isunknown(irq)) fail("irq is unknown");
    if ($isunknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));
    if ($isunknown(`MISO_ENABLE)) fail("spi_miso enable is unknown");
    if (`MISO_ENABLE === 1'b1 && $isunknown(spi_miso)) fail("spi_miso is unknown while driven");
    if (spi_cs_n && spi_miso !== 1'bz) fail($sformatf("spi_miso is %b while spi_cs_n is high", spi_miso));
  end
end
