// Two-port 256x32 SRAM with registered read data and a BIST adapter per port.
module hs_sram_2p_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        access_enable,

  input  logic        a_cs,
  input  logic        a_we,
  input  logic [7:0]  a_address,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,

  input  logic        b_cs,
  input  logic        b_we,
  input  logic [7:0]  b_address,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata,

  input  logic        bist_enable,
  input  logic        bist_port_b,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail,

  input  logic        rst_n
);

  localparam int DATA_WIDTH    = 32;
  localparam int ADDRESS_WIDTH = 8;

  logic                     a_bist_men;
  logic                     a_macro_men;
  logic                     a_macro_bist_men;
  logic                     a_bist_wen;
  logic                     a_bist_ren;
  logic [ADDRESS_WIDTH-1:0] a_bist_address;
  logic [DATA_WIDTH-1:0]    a_bist_din;
  logic                     a_bist_read;
  logic                     a_bist_fail;
  logic [DATA_WIDTH-1:0]    a_dout;
  logic                     a_read_q;
  logic                     a_capture_clk;
  logic [DATA_WIDTH-1:0]    a_rdata_q;

  logic                     b_bist_men;
  logic                     b_macro_men;
  logic                     b_macro_bist_men;
  logic                     b_bist_wen;
  logic                     b_bist_ren;
  logic [ADDRESS_WIDTH-1:0] b_bist_address;
  logic [DATA_WIDTH-1:0]    b_bist_din;
  logic                     b_bist_read;
  logic                     b_bist_fail;
  logic [DATA_WIDTH-1:0]    b_dout;
  logic                     b_read_q;
  logic                     b_capture_clk;
  logic [DATA_WIDTH-1:0]    b_rdata_q;

  // ENABLES
  // Both enables drop at the edge at which the clk domain enters reset, ahead of the asynchronous clear of the
  // address and data flops.
  assign a_macro_men      = a_cs & access_enable;
  assign a_macro_bist_men = a_bist_men & access_enable;
  assign b_macro_men      = b_cs & access_enable;
  assign b_macro_bist_men = b_bist_men & access_enable;

  // MACRO
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_macro_men),
    .A_WEN       (a_we),
    .A_REN       (~a_we),
    .A_ADDR      (a_address),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({DATA_WIDTH{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (a_macro_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_address),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   ({DATA_WIDTH{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_macro_men),
    .B_WEN       (b_we),
    .B_REN       (~b_we),
    .B_ADDR      (b_address),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({DATA_WIDTH{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (b_macro_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_address),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   ({DATA_WIDTH{1'b1}})
  );

  // PORT A READ DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_q <= 1'b0;
    end else begin
      a_read_q <= bist_enable ? a_bist_read : (a_cs & ~a_we);
    end
  end

  hs_clock_gate u_capture_gate_a (
    .clk         (clk),
    .enable      (a_read_q),
    .test_enable (scan_en),
    .gated_clk   (a_capture_clk)
  );

  always_ff @(posedge a_capture_clk) begin
    a_rdata_q <= a_dout;
  end

  assign a_rdata = a_rdata_q;

  // PORT B READ DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_read_q <= 1'b0;
    end else begin
      b_read_q <= bist_enable ? b_bist_read : (b_cs & ~b_we);
    end
  end

  hs_clock_gate u_capture_gate_b (
    .clk         (clk),
    .enable      (b_read_q),
    .test_enable (scan_en),
    .gated_clk   (b_capture_clk)
  );

  always_ff @(posedge b_capture_clk) begin
    b_rdata_q <= b_dout;
  end

  assign b_rdata = b_rdata_q;

  // BIST
  hs_bist_adapter #(
    .DATA_WIDTH    (DATA_WIDTH),
    .ADDRESS_WIDTH (ADDRESS_WIDTH)
  ) u_bist_adapter_a (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_select   (~bist_port_b),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .capture       (a_read_q),
    .rdata         (a_rdata_q),
    .macro_men     (a_bist_men),
    .macro_wen     (a_bist_wen),
    .macro_ren     (a_bist_ren),
    .macro_address (a_bist_address),
    .macro_din     (a_bist_din),
    .read          (a_bist_read),
    .fail          (a_bist_fail)
  );

  hs_bist_adapter #(
    .DATA_WIDTH    (DATA_WIDTH),
    .ADDRESS_WIDTH (ADDRESS_WIDTH)
  ) u_bist_adapter_b (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_select   (bist_port_b),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .capture       (b_read_q),
    .rdata         (b_rdata_q),
    .macro_men     (b_bist_men),
    .macro_wen     (b_bist_wen),
    .macro_ren     (b_bist_ren),
    .macro_address (b_bist_address),
    .macro_din     (b_bist_din),
    .read          (b_bist_read),
    .fail          (b_bist_fail)
  );

  assign bist_fail = a_bist_fail | b_bist_fail;

  // PIN CHECK
  // The macro samples its pins only at its clock edges. Away from an edge a pin may change only while both
  // enables of its port are low, in the func and bist modes.
`ifndef SYNTHESIS
  realtime edge_time;

  always @(posedge clk) begin
    edge_time = $realtime;
  end

  logic a_enabled_last;

  always @(a_macro_men or a_macro_bist_men or a_we or a_address or a_wdata or bist_enable or
           a_bist_wen or a_bist_ren or a_bist_address or a_bist_din) begin
    if (!test_mode) begin
      a_pins_change_at_edge: assert ($realtime == edge_time
                                    || !(a_enabled_last || a_macro_men || a_macro_bist_men));
    end
    a_enabled_last = a_macro_men | a_macro_bist_men;
  end

  logic b_enabled_last;

  always @(b_macro_men or b_macro_bist_men or b_we or b_address or b_wdata or bist_enable or
           b_bist_wen or b_bist_ren or b_bist_address or b_bist_din) begin
    if (!test_mode) begin
      b_pins_change_at_edge: assert ($realtime == edge_time
                                    || !(b_enabled_last || b_macro_men || b_macro_bist_men));
    end
    b_enabled_last = b_macro_men | b_macro_bist_men;
  end
`endif

endmodule
