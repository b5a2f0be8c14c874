// Core of the chip: clocking, resets, the engine units and their ten SRAMs.
module hs_core #(
  parameter int LANES = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       evt_clk,
  input  logic       evt_valid,
  input  logic [7:0] evt_data,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,         // stitched to the chains by the scan insertion step
  /* verilator lint_on UNUSEDSIGNAL */
  output logic       spi_miso,
  output logic       irq,
  output logic [7:0] scan_out,
  output logic       spi_miso_enable
);

  localparam int BANKS_PER_LANE = 4 / LANES;

  // CLOCKS AND RESETS
  logic        shift_clk0;
  logic        shift_clk1;
  logic        shift_clk2;
  logic        shift_clk3;
  logic        clk_group0;
  logic        clk_group1;
  logic        clk_group2;
  logic        clk_group3;
  logic        evt_clock;
  logic        spi_clock;
  // The assertions are gated on rst_n_clk, which lint takes for a synchronous use of the reset.
  /* verilator lint_off SYNCASYNCNET */
  logic        rst_n_clk;
  /* verilator lint_on SYNCASYNCNET */
  logic        rst_n_clk_async;
  logic        sram_access_enable;
  logic        rst_n_evt;

  // EVENTS AND QUEUE
  logic        event_valid;
  logic [6:0]  event_code;
  logic        event_ready;
  logic [15:0] fifo_loss_count;
  logic [15:0] bad_code_count;
  logic        fifo_loss;
  logic        spike_push;
  logic [10:0] spike_entry;
  logic        spike_head_valid;
  logic [10:0] spike_head_entry;
  logic        spike_pop;
  logic        event_head_valid;
  logic [6:0]  event_head_code;
  logic        event_pop;
  logic        fetch_event_pop;
  logic        sequencer_event_pop;
  logic [15:0] ring_loss_count;
  logic        ring_loss;
  logic        spike_empty;

  // FETCH AND CROSSBAR
  logic        spike_phase;
  logic        event_phase;
  logic        stall;
  logic        read_valid;
  logic        read_load;
  logic [1:0]  read_select;
  logic        fetch_busy;
  logic        xbar_busy;
  logic [3:0]  syn_valid;
  logic [6:0]  syn_address [4];
  logic [5:0]  syn_weight [4];

  // BANKS, LANES AND READOUT
  logic [3:0]        bank_busy;
  logic [3:0]        accumulate;
  logic [3:0][31:0]  bank_state;          // port A read data, bank order
  logic [3:0][31:0]  bank_parameters;     // port B read data, bank order
  logic [3:0]        lane_read;           // bank order
  logic [3:0]        lane_write;
  logic [6:0]        lane_address [LANES];
  logic [31:0]       lane_wdata [LANES];
  logic [LANES-1:0]  result_valid;
  logic [LANES-1:0][6:0] result_group;
  logic [3:0]        result_fire;         // bank order
  logic [3:0][15:0]  result_membrane;
  logic [LANES-1:0]  lane_done;
  logic              sweep_start;
  logic              sweep_active;
  logic              sweep_done;
  logic [3:0]        readout_class;

  // SEQUENCER AND REGISTERS
  logic        host_active;
  logic        engine_idle;
  logic        step_done;
  logic [3:0]  class_id;
  logic [31:0] step_count;
  logic [31:0] prop_cycles;
  logic [31:0] synapse_count;
  logic        run;
  logic        engine_reset;
  logic        event_reset;
  logic        bist_start;
  logic        bist_invert;

  // SPI
  logic        spi_request;
  logic        spi_write;
  logic [15:0] spi_address;
  logic [31:0] spi_wdata;
  logic        spi_error;
  logic        error_ack;
  logic        spi_data_out;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // HOST MEMORY PORTS
  logic        host_pointer_cs;
  logic        host_pointer_we;
  logic [8:0]  host_pointer_address;
  logic [31:0] host_pointer_wdata;
  logic [31:0] host_pointer_rdata;
  logic        host_weight_cs;
  logic        host_weight_we;
  logic [10:0] host_weight_address;
  logic [63:0] host_weight_wdata;
  logic [63:0] host_weight_rdata;
  logic [3:0]  host_bank_cs;
  logic        host_bank_we;
  logic [7:0]  host_bank_address;
  logic [31:0] host_bank_wdata;
  logic [1:0]  host_bank_select;
  logic [31:0] host_bank_rdata;
  logic        host_queue_cs;
  logic        host_queue_we;
  logic [8:0]  host_queue_address;
  logic [15:0] host_queue_wdata;
  logic [15:0] host_queue_rdata;

  // BIST
  logic        bist_busy;
  logic        bist_done;
  logic [9:0]  bist_fail;
  logic [9:0]  macro_fail;
  logic        bist_enable;
  logic        bist_port_b;
  logic        bist_write;
  logic        bist_read;
  logic [8:0]  bist_address;
  logic        bist_data;
  logic        bist_compare;
  logic        bist_expect;
  logic        bist_clear;

  // SRAM PORTS
  logic        queue_a_cs;
  logic        queue_a_we;
  logic [8:0]  queue_a_address;
  logic [15:0] queue_a_wdata;
  logic [15:0] queue_a_rdata;
  logic        queue_b_cs;
  logic        queue_b_we;
  logic [8:0]  queue_b_address;
  logic [15:0] queue_b_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] queue_b_rdata;         // port B only writes
  /* verilator lint_on UNUSEDSIGNAL */
  logic        pointer_cs;
  logic        pointer_we;
  logic [8:0]  pointer_address;
  logic [31:0] pointer_wdata;
  logic [31:0] pointer_rdata;
  logic [3:0]  weight_cs;
  logic        weight_we;
  logic [8:0]  weight_address;
  logic [63:0] weight_wdata;
  logic [63:0] weight_rdata [4];
  logic        bank_a_cs [4];
  logic        bank_a_we [4];
  logic [7:0]  bank_a_address [4];
  logic [31:0] bank_a_wdata [4];
  logic        bank_b_cs [4];
  logic        bank_b_we [4];
  logic [7:0]  bank_b_address [4];
  logic [31:0] bank_b_wdata [4];

  // CLOCK MUXES
  hs_clock_mux u_clock_mux_clk_0 (
    .clk_functional (clk),
    .clk_test       (shift_clk0),
    .select_test    (test_mode),
    .clk_out        (clk_group0)
  );

  hs_clock_mux u_clock_mux_clk_1 (
    .clk_functional (clk),
    .clk_test       (shift_clk1),
    .select_test    (test_mode),
    .clk_out        (clk_group1)
  );

  hs_clock_mux u_clock_mux_clk_2 (
    .clk_functional (clk),
    .clk_test       (shift_clk2),
    .select_test    (test_mode),
    .clk_out        (clk_group2)
  );

  hs_clock_mux u_clock_mux_clk_3 (
    .clk_functional (clk),
    .clk_test       (shift_clk3),
    .select_test    (test_mode),
    .clk_out        (clk_group3)
  );

  hs_clock_mux u_clock_mux_evt (
    .clk_functional (evt_clk),
    .clk_test       (shift_clk0),
    .select_test    (test_mode),
    .clk_out        (evt_clock)
  );

  hs_clock_mux u_clock_mux_spi (
    .clk_functional (spi_sclk),
    .clk_test       (shift_clk0),
    .select_test    (test_mode),
    .clk_out        (spi_clock)
  );

  // RESET SYNCHRONIZERS
  // The clk domain drives the SRAM pins, so its reset asserts at a clock edge, the third after rst_n falls
  // (the fourth on a setup miss). The evt_clk domain's does the same on its slower edges, so the FIFO's
  // read side is already in reset when the write side clears. The evt_clk domain's reset also clears the
  // clk synchronizer, which puts the clk domain in reset when clk is stopped. The irq flop and the SPI handshake's
  // acknowledges take a copy that asserts at once, so that the pad drops at once and the acknowledges
  // clear with the SPI side's flags.
  hs_reset_sync u_reset_sync_clk (
    .clk           (clk_group0),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .late_rst_n    (rst_n_evt),
    .rst_n_sync    (rst_n_clk),
    .rst_n_async   (rst_n_clk_async),
    .access_enable (sram_access_enable)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  hs_reset_sync u_reset_sync_evt (
    .clk           (evt_clock),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .late_rst_n    (1'b1),
    .rst_n_sync    (rst_n_evt),
    .rst_n_async   (),
    .access_enable ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // TEST CLOCKS
  hs_test_clocks u_test_clocks (
    .test_clk   (test_clk),
    .rst_n      (rst_n),
    .shift_clk0 (shift_clk0),
    .shift_clk1 (shift_clk1),
    .shift_clk2 (shift_clk2),
    .shift_clk3 (shift_clk3),
    .test_mode  (test_mode)
  );

  // TEST OUTPUTS
  // The scan stitching step connects each chain tail here through an AND with test_mode.
  assign scan_out = 8'd0;

  // In test mode MISO shows shift_clk0, so the tester can find the divider's phase.
  hs_clock_mux u_clock_mux_miso (
    .clk_functional (spi_data_out),
    .clk_test       (shift_clk0),
    .select_test    (test_mode),
    .clk_out        (spi_miso)
  );

  assign spi_miso_enable = test_mode | ~spi_cs_n;

  // GROUP 0: EVENT RECEIVER
  hs_event_rx u_event_rx (
    .clk             (clk_group0),
    .rst_n           (rst_n_clk),
    .scan_en         (scan_en),
    .evt_clk         (evt_clock),
    .evt_rst_n       (rst_n_evt),
    .evt_valid       (evt_valid),
    .evt_data        (evt_data),
    .event_reset     (event_reset),
    .event_valid     (event_valid),
    .event_code      (event_code),
    .event_ready     (event_ready),
    .fifo_loss_count (fifo_loss_count),
    .bad_code_count  (bad_code_count),
    .fifo_loss       (fifo_loss)
  );

  // GROUP 0: QUEUE
  hs_queue u_queue (
    .clk              (clk_group0),
    .rst_n            (rst_n_clk),
    .clear            (engine_reset),
    .scan_en          (scan_en),
    .a_cs             (queue_a_cs),
    .a_we             (queue_a_we),
    .a_address        (queue_a_address),
    .a_wdata          (queue_a_wdata),
    .a_rdata          (queue_a_rdata),
    .b_cs             (queue_b_cs),
    .b_we             (queue_b_we),
    .b_address        (queue_b_address),
    .b_wdata          (queue_b_wdata),
    .spike_phase      (spike_phase),
    .event_phase      (event_phase),
    .spike_push       (spike_push),
    .spike_entry      (spike_entry),
    .event_valid      (event_valid),
    .event_code       (event_code),
    .event_ready      (event_ready),
    .spike_head_valid (spike_head_valid),
    .spike_head_entry (spike_head_entry),
    .spike_pop        (spike_pop),
    .event_head_valid (event_head_valid),
    .event_head_code  (event_head_code),
    .event_pop        (event_pop),
    .ring_loss_count  (ring_loss_count),
    .ring_loss        (ring_loss),
    .host_active      (host_active),
    .host_cs          (host_queue_cs),
    .host_we          (host_queue_we),
    .host_address     (host_queue_address),
    .host_wdata       (host_queue_wdata),
    .host_rdata       (host_queue_rdata),
    .bist_active      (bist_busy),
    .bist_done        (bist_done),
    .spike_empty      (spike_empty)
  );

  assign event_pop = fetch_event_pop | sequencer_event_pop;

  hs_sram_2p_512x16 u_queue_ram (
    .clk           (clk_group0),
    .access_enable (sram_access_enable),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .a_cs          (queue_a_cs),
    .a_we          (queue_a_we),
    .a_address     (queue_a_address),
    .a_wdata       (queue_a_wdata),
    .a_rdata       (queue_a_rdata),
    .b_cs          (queue_b_cs),
    .b_we          (queue_b_we),
    .b_address     (queue_b_address),
    .b_wdata       (queue_b_wdata),
    .b_rdata       (queue_b_rdata),
    .bist_enable   (bist_enable),
    .bist_port_b   (bist_port_b),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (macro_fail[0]),
    .rst_n         (rst_n_clk)
  );

  // GROUP 3: FETCH
  // The fetch sits in the north-west beside the pointer RAM and takes the clock of group 3 with it, so
  // that group 1 (weight RAMs and crossbar) stays within 10% of the other groups' flop counts.
  hs_fetch u_fetch (
    .clk                  (clk_group3),
    .rst_n                (rst_n_clk),
    .clear                (engine_reset),
    .scan_en              (scan_en),
    .spike_phase          (spike_phase),
    .event_phase          (event_phase),
    .spike_head_valid     (spike_head_valid),
    .spike_head_entry     (spike_head_entry),
    .spike_pop            (spike_pop),
    .event_head_valid     (event_head_valid),
    .event_head_code      (event_head_code),
    .event_pop            (fetch_event_pop),
    .pointer_cs           (pointer_cs),
    .pointer_we           (pointer_we),
    .pointer_address      (pointer_address),
    .pointer_wdata        (pointer_wdata),
    .pointer_rdata        (pointer_rdata),
    .weight_cs            (weight_cs),
    .weight_we            (weight_we),
    .weight_address       (weight_address),
    .weight_wdata         (weight_wdata),
    .stall                (stall),
    .read_valid           (read_valid),
    .read_load            (read_load),
    .read_select          (read_select),
    .busy                 (fetch_busy),
    .host_active          (host_active),
    .host_pointer_cs      (host_pointer_cs),
    .host_pointer_we      (host_pointer_we),
    .host_pointer_address (host_pointer_address),
    .host_pointer_wdata   (host_pointer_wdata),
    .host_pointer_rdata   (host_pointer_rdata),
    .host_weight_cs       (host_weight_cs),
    .host_weight_we       (host_weight_we),
    .host_weight_address  (host_weight_address),
    .host_weight_wdata    (host_weight_wdata)
  );

  // The pointer RAM and the sequencer sit in the north-west but take the clocks of groups 3 and 2,
  // so that the four scan groups hold within 10% of the same flop count.
  hs_sram_1p_512x32 u_pointer_ram (
    .clk           (clk_group3),
    .access_enable (sram_access_enable),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .a_cs          (pointer_cs),
    .a_we          (pointer_we),
    .a_address     (pointer_address),
    .a_wdata       (pointer_wdata),
    .a_rdata       (pointer_rdata),
    .bist_enable   (bist_enable),
    .bist_port_b   (bist_port_b),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (macro_fail[1]),
    .rst_n         (rst_n_clk)
  );

  // GROUP 2: SEQUENCER
  hs_sequencer u_sequencer (
    .clk            (clk_group2),
    .rst_n          (rst_n_clk),
    .clear          (engine_reset),
    .scan_en        (scan_en),
    .run            (run),
    .bist_active    (bist_busy),
    .spike_empty    (spike_empty),
    .event_head_valid (event_head_valid),
    .event_head_end (event_head_code[6]),
    .event_pop      (sequencer_event_pop),
    .fetch_busy     (fetch_busy),
    .xbar_busy      (xbar_busy),
    .bank_busy      (bank_busy),
    .accumulate     (accumulate),
    .spike_phase    (spike_phase),
    .event_phase    (event_phase),
    .sweep_start    (sweep_start),
    .sweep_active   (sweep_active),
    .sweep_done     (sweep_done),
    .readout_class  (readout_class),
    .host_active    (host_active),
    .engine_idle    (engine_idle),
    .step_done      (step_done),
    .class_id       (class_id),
    .step_count     (step_count),
    .prop_cycles    (prop_cycles),
    .synapse_count  (synapse_count)
  );

  // GROUP 0: SPI, REGISTERS AND BIST
  hs_spi u_spi (
    .spi_sclk    (spi_clock),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_data_out),
    .spi_request (spi_request),
    .spi_write   (spi_write),
    .spi_address (spi_address),
    .spi_wdata   (spi_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .spi_error   (spi_error),
    .error_ack   (error_ack)
  );

  hs_regs u_regs (
    .clk                  (clk_group0),
    .rst_n                (rst_n_clk),
    .scan_en              (scan_en),
    .spi_request          (spi_request),
    .spi_write            (spi_write),
    .spi_address          (spi_address),
    .spi_wdata            (spi_wdata),
    .spi_error            (spi_error),
    .error_ack            (error_ack),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .host_pointer_cs      (host_pointer_cs),
    .host_pointer_we      (host_pointer_we),
    .host_pointer_address (host_pointer_address),
    .host_pointer_wdata   (host_pointer_wdata),
    .host_pointer_rdata   (host_pointer_rdata),
    .host_weight_cs       (host_weight_cs),
    .host_weight_we       (host_weight_we),
    .host_weight_address  (host_weight_address),
    .host_weight_wdata    (host_weight_wdata),
    .host_weight_rdata    (host_weight_rdata),
    .host_bank_cs         (host_bank_cs),
    .host_bank_we         (host_bank_we),
    .host_bank_address    (host_bank_address),
    .host_bank_wdata      (host_bank_wdata),
    .host_bank_select     (host_bank_select),
    .host_bank_rdata      (host_bank_rdata),
    .host_queue_cs        (host_queue_cs),
    .host_queue_we        (host_queue_we),
    .host_queue_address   (host_queue_address),
    .host_queue_wdata     (host_queue_wdata),
    .host_queue_rdata     (host_queue_rdata),
    .run                  (run),
    .engine_reset         (engine_reset),
    .event_reset          (event_reset),
    .bist_start           (bist_start),
    .bist_invert          (bist_invert),
    .engine_idle          (engine_idle),
    .step_done            (step_done),
    .class_id             (class_id),
    .step_count           (step_count),
    .prop_cycles          (prop_cycles),
    .synapse_count        (synapse_count),
    .fifo_loss_count      (fifo_loss_count),
    .ring_loss_count      (ring_loss_count),
    .bad_code_count       (bad_code_count),
    .fifo_loss            (fifo_loss),
    .ring_loss            (ring_loss),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail),
    .async_rst_n          (rst_n_clk_async),
    .irq                  (irq)
  );

  hs_bist u_bist (
    .clk          (clk_group0),
    .rst_n        (rst_n_clk),
    .scan_en      (scan_en),
    .bist_start   (bist_start),
    .bist_invert  (bist_invert),
    .macro_fail   (macro_fail),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .bist_enable  (bist_enable),
    .bist_port_b  (bist_port_b),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear)
  );

  // GROUP 1: WEIGHT RAMS
  hs_sram_1p_512x64 u_weight_ram_0 (
    .clk           (clk_group1),
    .access_enable (sram_access_enable),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .a_cs          (weight_cs[0]),
    .a_we          (weight_we),
    .a_address     (weight_address),
    .a_wdata       (weight_wdata),
    .a_rdata       (weight_rdata[0]),
    .bist_enable   (bist_enable),
    .bist_port_b   (bist_port_b),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (macro_fail[2]),
    .rst_n         (rst_n_clk)
  );

  hs_sram_1p_512x64 u_weight_ram_1 (
    .clk           (clk_group1),
    .access_enable (sram_access_enable),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .a_cs          (weight_cs[1]),
    .a_we          (weight_we),
    .a_address     (weight_address),
    .a_wdata       (weight_wdata),
    .a_rdata       (weight_rdata[1]),
    .bist_enable   (bist_enable),
    .bist_port_b   (bist_port_b),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (macro_fail[3]),
    .rst_n         (rst_n_clk)
  );

  hs_sram_1p_512x64 u_weight_ram_2 (
    .clk           (clk_group1),
    .access_enable (sram_access_enable),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .a_cs          (weight_cs[2]),
    .a_we          (weight_we),
    .a_address     (weight_address),
    .a_wdata       (weight_wdata),
    .a_rdata       (weight_rdata[2]),
    .bist_enable   (bist_enable),
    .bist_port_b   (bist_port_b),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (macro_fail[4]),
    .rst_n         (rst_n_clk)
  );

  hs_sram_1p_512x64 u_weight_ram_3 (
    .clk           (clk_group1),
    .access_enable (sram_access_enable),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .a_cs          (weight_cs[3]),
    .a_we          (weight_we),
    .a_address     (weight_address),
    .a_wdata       (weight_wdata),
    .a_rdata       (weight_rdata[3]),
    .bist_enable   (bist_enable),
    .bist_port_b   (bist_port_b),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (macro_fail[5]),
    .rst_n         (rst_n_clk)
  );

  // GROUP 1: CROSSBAR
  hs_xbar u_xbar (
    .clk            (clk_group1),
    .rst_n          (rst_n_clk),
    .clear          (engine_reset),
    .scan_en        (scan_en),
    .read_valid     (read_valid),
    .read_load      (read_load),
    .read_select    (read_select),
    .weight_rdata_0 (weight_rdata[0]),
    .weight_rdata_1 (weight_rdata[1]),
    .weight_rdata_2 (weight_rdata[2]),
    .weight_rdata_3 (weight_rdata[3]),
    .stall          (stall),
    .word_rdata     (host_weight_rdata),
    .syn_valid_0    (syn_valid[0]),
    .syn_address_0  (syn_address[0]),
    .syn_weight_0   (syn_weight[0]),
    .syn_valid_1    (syn_valid[1]),
    .syn_address_1  (syn_address[1]),
    .syn_weight_1   (syn_weight[1]),
    .syn_valid_2    (syn_valid[2]),
    .syn_address_2  (syn_address[2]),
    .syn_weight_2   (syn_weight[2]),
    .syn_valid_3    (syn_valid[3]),
    .syn_address_3  (syn_address[3]),
    .syn_weight_3   (syn_weight[3]),
    .busy           (xbar_busy)
  );

  // HOST BANK READ
  // The bank word is picked here from the four bank outputs, so that only one 32-bit bus runs from the
  // bank tower to the registers in the north-west.
  assign host_bank_rdata = bank_state[host_bank_select];

  // GROUP 2: BANKS 0 AND 1
  hs_bank u_bank_0 (
    .clk          (clk_group2),
    .rst_n        (rst_n_clk),
    .scan_en      (scan_en),
    .clear        (engine_reset),
    .syn_valid    (syn_valid[0]),
    .syn_address  (syn_address[0]),
    .syn_weight   (syn_weight[0]),
    .lane_read    (lane_read[0]),
    .lane_write   (lane_write[0]),
    .lane_address (lane_address[0 / BANKS_PER_LANE]),
    .lane_wdata   (lane_wdata[0 / BANKS_PER_LANE]),
    .host_cs      (host_bank_cs[0]),
    .host_we      (host_bank_we),
    .host_address (host_bank_address),
    .host_wdata   (host_bank_wdata),
    .sweep_active (sweep_active),
    .host_active  (host_active),
    .a_cs         (bank_a_cs[0]),
    .a_we         (bank_a_we[0]),
    .a_address    (bank_a_address[0]),
    .a_wdata      (bank_a_wdata[0]),
    .a_rdata      (bank_state[0]),
    .b_cs         (bank_b_cs[0]),
    .b_we         (bank_b_we[0]),
    .b_address    (bank_b_address[0]),
    .b_wdata      (bank_b_wdata[0]),
    .busy         (bank_busy[0]),
    .accumulate   (accumulate[0])
  );

  hs_sram_2p_256x32 u_bank_ram_0 (
    .clk           (clk_group2),
    .access_enable (sram_access_enable),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .a_cs          (bank_a_cs[0]),
    .a_we          (bank_a_we[0]),
    .a_address     (bank_a_address[0]),
    .a_wdata       (bank_a_wdata[0]),
    .a_rdata       (bank_state[0]),
    .b_cs          (bank_b_cs[0]),
    .b_we          (bank_b_we[0]),
    .b_address     (bank_b_address[0]),
    .b_wdata       (bank_b_wdata[0]),
    .b_rdata       (bank_parameters[0]),
    .bist_enable   (bist_enable),
    .bist_port_b   (bist_port_b),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (macro_fail[6]),
    .rst_n         (rst_n_clk)
  );

  hs_bank u_bank_1 (
    .clk          (clk_group2),
    .rst_n        (rst_n_clk),
    .scan_en      (scan_en),
    .clear        (engine_reset),
    .syn_valid    (syn_valid[1]),
    .syn_address  (syn_address[1]),
    .syn_weight   (syn_weight[1]),
    .lane_read    (lane_read[1]),
    .lane_write   (lane_write[1]),
    .lane_address (lane_address[1 / BANKS_PER_LANE]),
    .lane_wdata   (lane_wdata[1 / BANKS_PER_LANE]),
    .host_cs      (host_bank_cs[1]),
    .host_we      (host_bank_we),
    .host_address (host_bank_address),
    .host_wdata   (host_bank_wdata),
    .sweep_active (sweep_active),
    .host_active  (host_active),
    .a_cs         (bank_a_cs[1]),
    .a_we         (bank_a_we[1]),
    .a_address    (bank_a_address[1]),
    .a_wdata      (bank_a_wdata[1]),
    .a_rdata      (bank_state[1]),
    .b_cs         (bank_b_cs[1]),
    .b_we         (bank_b_we[1]),
    .b_address    (bank_b_address[1]),
    .b_wdata      (bank_b_wdata[1]),
    .busy         (bank_busy[1]),
    .accumulate   (accumulate[1])
  );

  hs_sram_2p_256x32 u_bank_ram_1 (
    .clk           (clk_group2),
    .access_enable (sram_access_enable),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .a_cs          (bank_a_cs[1]),
    .a_we          (bank_a_we[1]),
    .a_address     (bank_a_address[1]),
    .a_wdata       (bank_a_wdata[1]),
    .a_rdata       (bank_state[1]),
    .b_cs          (bank_b_cs[1]),
    .b_we          (bank_b_we[1]),
    .b_address     (bank_b_address[1]),
    .b_wdata       (bank_b_wdata[1]),
    .b_rdata       (bank_parameters[1]),
    .bist_enable   (bist_enable),
    .bist_port_b   (bist_port_b),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (macro_fail[7]),
    .rst_n         (rst_n_clk)
  );

  // GROUP 3: BANKS 2 AND 3
  hs_bank u_bank_2 (
    .clk          (clk_group3),
    .rst_n        (rst_n_clk),
    .scan_en      (scan_en),
    .clear        (engine_reset),
    .syn_valid    (syn_valid[2]),
    .syn_address  (syn_address[2]),
    .syn_weight   (syn_weight[2]),
    .lane_read    (lane_read[2]),
    .lane_write   (lane_write[2]),
    .lane_address (lane_address[2 / BANKS_PER_LANE]),
    .lane_wdata   (lane_wdata[2 / BANKS_PER_LANE]),
    .host_cs      (host_bank_cs[2]),
    .host_we      (host_bank_we),
    .host_address (host_bank_address),
    .host_wdata   (host_bank_wdata),
    .sweep_active (sweep_active),
    .host_active  (host_active),
    .a_cs         (bank_a_cs[2]),
    .a_we         (bank_a_we[2]),
    .a_address    (bank_a_address[2]),
    .a_wdata      (bank_a_wdata[2]),
    .a_rdata      (bank_state[2]),
    .b_cs         (bank_b_cs[2]),
    .b_we         (bank_b_we[2]),
    .b_address    (bank_b_address[2]),
    .b_wdata      (bank_b_wdata[2]),
    .busy         (bank_busy[2]),
    .accumulate   (accumulate[2])
  );

  hs_sram_2p_256x32 u_bank_ram_2 (
    .clk           (clk_group3),
    .access_enable (sram_access_enable),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .a_cs          (bank_a_cs[2]),
    .a_we          (bank_a_we[2]),
    .a_address     (bank_a_address[2]),
    .a_wdata       (bank_a_wdata[2]),
    .a_rdata       (bank_state[2]),
    .b_cs          (bank_b_cs[2]),
    .b_we          (bank_b_we[2]),
    .b_address     (bank_b_address[2]),
    .b_wdata       (bank_b_wdata[2]),
    .b_rdata       (bank_parameters[2]),
    .bist_enable   (bist_enable),
    .bist_port_b   (bist_port_b),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (macro_fail[8]),
    .rst_n         (rst_n_clk)
  );

  hs_bank u_bank_3 (
    .clk          (clk_group3),
    .rst_n        (rst_n_clk),
    .scan_en      (scan_en),
    .clear        (engine_reset),
    .syn_valid    (syn_valid[3]),
    .syn_address  (syn_address[3]),
    .syn_weight   (syn_weight[3]),
    .lane_read    (lane_read[3]),
    .lane_write   (lane_write[3]),
    .lane_address (lane_address[3 / BANKS_PER_LANE]),
    .lane_wdata   (lane_wdata[3 / BANKS_PER_LANE]),
    .host_cs      (host_bank_cs[3]),
    .host_we      (host_bank_we),
    .host_address (host_bank_address),
    .host_wdata   (host_bank_wdata),
    .sweep_active (sweep_active),
    .host_active  (host_active),
    .a_cs         (bank_a_cs[3]),
    .a_we         (bank_a_we[3]),
    .a_address    (bank_a_address[3]),
    .a_wdata      (bank_a_wdata[3]),
    .a_rdata      (bank_state[3]),
    .b_cs         (bank_b_cs[3]),
    .b_we         (bank_b_we[3]),
    .b_address    (bank_b_address[3]),
    .b_wdata      (bank_b_wdata[3]),
    .busy         (bank_busy[3]),
    .accumulate   (accumulate[3])
  );

  hs_sram_2p_256x32 u_bank_ram_3 (
    .clk           (clk_group3),
    .access_enable (sram_access_enable),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .a_cs          (bank_a_cs[3]),
    .a_we          (bank_a_we[3]),
    .a_address     (bank_a_address[3]),
    .a_wdata       (bank_a_wdata[3]),
    .a_rdata       (bank_state[3]),
    .b_cs          (bank_b_cs[3]),
    .b_we          (bank_b_we[3]),
    .b_address     (bank_b_address[3]),
    .b_wdata       (bank_b_wdata[3]),
    .b_rdata       (bank_parameters[3]),
    .bist_enable   (bist_enable),
    .bist_port_b   (bist_port_b),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (macro_fail[9]),
    .rst_n         (rst_n_clk)
  );

  // LANES
  // Lane 0 always sweeps bank 0 in group 2. Lane 1 sweeps bank 1 in group 2 with four lanes,
  // and banks 2 and 3 in group 3 with two.
  hs_lane #(
    .BANKS_PER_LANE (BANKS_PER_LANE),
    .FIRST_BANK     (0)
  ) u_lane_0 (
    .clk             (clk_group2),
    .rst_n           (rst_n_clk),
    .scan_en         (scan_en),
    .clear           (engine_reset),
    .sweep_start     (sweep_start),
    .lane_read       (lane_read[0 +: BANKS_PER_LANE]),
    .lane_write      (lane_write[0 +: BANKS_PER_LANE]),
    .lane_address    (lane_address[0]),
    .lane_wdata      (lane_wdata[0]),
    .state           (bank_state[0 +: BANKS_PER_LANE]),
    .parameters      (bank_parameters[0 +: BANKS_PER_LANE]),
    .result_valid    (result_valid[0]),
    .result_group    (result_group[0]),
    .result_fire     (result_fire[0 +: BANKS_PER_LANE]),
    .result_membrane (result_membrane[0 +: BANKS_PER_LANE]),
    .done            (lane_done[0])
  );

  hs_lane #(
    .BANKS_PER_LANE (BANKS_PER_LANE),
    .FIRST_BANK     (BANKS_PER_LANE)
  ) u_lane_1 (
    .clk             ((LANES == 4) ? clk_group2 : clk_group3),
    .rst_n           (rst_n_clk),
    .scan_en         (scan_en),
    .clear           (engine_reset),
    .sweep_start     (sweep_start),
    .lane_read       (lane_read[BANKS_PER_LANE +: BANKS_PER_LANE]),
    .lane_write      (lane_write[BANKS_PER_LANE +: BANKS_PER_LANE]),
    .lane_address    (lane_address[1]),
    .lane_wdata      (lane_wdata[1]),
    .state           (bank_state[BANKS_PER_LANE +: BANKS_PER_LANE]),
    .parameters      (bank_parameters[BANKS_PER_LANE +: BANKS_PER_LANE]),
    .result_valid    (result_valid[1]),
    .result_group    (result_group[1]),
    .result_fire     (result_fire[BANKS_PER_LANE +: BANKS_PER_LANE]),
    .result_membrane (result_membrane[BANKS_PER_LANE +: BANKS_PER_LANE]),
    .done            (lane_done[1])
  );

  if (LANES == 4) begin : g_lanes_2_3
    hs_lane #(
      .BANKS_PER_LANE (BANKS_PER_LANE),
      .FIRST_BANK     (2)
    ) u_lane_2 (
      .clk             (clk_group3),
      .rst_n           (rst_n_clk),
      .scan_en         (scan_en),
      .clear           (engine_reset),
      .sweep_start     (sweep_start),
      .lane_read       (lane_read[2]),
      .lane_write      (lane_write[2]),
      .lane_address    (lane_address[2]),
      .lane_wdata      (lane_wdata[2]),
      .state           (bank_state[2 +: 1]),
      .parameters      (bank_parameters[2 +: 1]),
      .result_valid    (result_valid[2]),
      .result_group    (result_group[2]),
      .result_fire     (result_fire[2]),
      .result_membrane (result_membrane[2 +: 1]),
      .done            (lane_done[2])
    );

    hs_lane #(
      .BANKS_PER_LANE (BANKS_PER_LANE),
      .FIRST_BANK     (3)
    ) u_lane_3 (
      .clk             (clk_group3),
      .rst_n           (rst_n_clk),
      .scan_en         (scan_en),
      .clear           (engine_reset),
      .sweep_start     (sweep_start),
      .lane_read       (lane_read[3]),
      .lane_write      (lane_write[3]),
      .lane_address    (lane_address[3]),
      .lane_wdata      (lane_wdata[3]),
      .state           (bank_state[3 +: 1]),
      .parameters      (bank_parameters[3 +: 1]),
      .result_valid    (result_valid[3]),
      .result_group    (result_group[3]),
      .result_fire     (result_fire[3]),
      .result_membrane (result_membrane[3 +: 1]),
      .done            (lane_done[3])
    );
  end

  // GROUP 3: READOUT
  hs_readout #(
    .LANES (LANES)
  ) u_readout (
    .clk             (clk_group3),
    .rst_n           (rst_n_clk),
    .scan_en         (scan_en),
    .clear           (engine_reset),
    .result_valid    (result_valid),
    .result_group    (result_group),
    .result_fire     (result_fire),
    .result_membrane (result_membrane),
    .lane_done       (lane_done),
    .spike_push      (spike_push),
    .spike_entry     (spike_entry),
    .sweep_done      (sweep_done),
    .class_id        (readout_class)
  );

  // LATENCY CHECK
  // An entry popped into an empty pipeline in cycle 0 writes the first live synapse of its first
  // word into that synapse's bank in cycle 8. The word is read at the crossbar's word select in
  // cycle 4, ahead of the transport register, so a word lost there fails the check.
  logic        latency_pop;
  logic [4:1]  latency_probe;
  logic [63:0] latency_word;
  logic [3:0]  latency_live;
  logic [1:0]  latency_first;
  logic [8:5]  latency_expect;
  logic [1:0]  latency_bank [5:8];
  logic        word_valid;                // the crossbar's select register, copied for the check
  logic [1:0]  word_select;

  assign latency_pop = (spike_pop | fetch_event_pop)
                     & ~fetch_busy
                     & ~xbar_busy
                     & (bank_busy == 4'd0)
                     & ~engine_reset;

  assign latency_word = weight_rdata[word_select];

  for (genvar k = 0; k < 4; k++) begin : g_latency_live
    assign latency_live[k] = ~latency_word[16 * k + 9];
  end

  always_comb begin
    latency_first = latency_word[49:48];
    for (int k = 2; k >= 0; k--) begin
      if (latency_live[k]) begin
        latency_first = latency_word[16 * k +: 2];
      end
    end
  end

  always_ff @(posedge clk_group0 or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      word_valid     <= 1'b0;
      word_select    <= 2'd0;
      latency_probe  <= 4'd0;
      latency_expect <= 4'd0;
      for (int i = 5; i <= 8; i++) begin
        latency_bank[i] <= 2'd0;
      end
    end else begin
      word_valid        <= read_valid & ~engine_reset;
      word_select       <= read_select;
      latency_probe     <= {latency_probe[3:1], latency_pop};
      latency_expect[5] <= latency_probe[4] & word_valid & (latency_live != 4'd0);
      latency_expect[6] <= latency_expect[5];
      latency_expect[7] <= latency_expect[6];
      latency_expect[8] <= latency_expect[7];
      latency_bank[5]   <= latency_first;
      latency_bank[6]   <= latency_bank[5];
      latency_bank[7]   <= latency_bank[6];
      latency_bank[8]   <= latency_bank[7];
    end
  end

  always @(posedge clk_group0) begin
    if (rst_n_clk && !engine_reset) begin
      pop_to_membrane_write: assert (!latency_expect[8] || accumulate[latency_bank[8]]);
    end
  end

endmodule
