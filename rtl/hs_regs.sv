// Register file, host memory access and interrupt behind the SPI handshake.
module hs_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        spi_request,
  input  logic        spi_write,
  input  logic [15:0] spi_address,
  input  logic [31:0] spi_wdata,
  input  logic        spi_error,
  output logic        error_ack,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        host_pointer_cs,
  output logic        host_pointer_we,
  output logic [8:0]  host_pointer_address,
  output logic [31:0] host_pointer_wdata,
  input  logic [31:0] host_pointer_rdata,

  output logic        host_weight_cs,
  output logic        host_weight_we,
  output logic [10:0] host_weight_address,
  output logic [63:0] host_weight_wdata,
  input  logic [63:0] host_weight_rdata,

  output logic [3:0]  host_bank_cs,
  output logic        host_bank_we,
  output logic [7:0]  host_bank_address,
  output logic [31:0] host_bank_wdata,
  output logic [1:0]  host_bank_select,
  input  logic [31:0] host_bank_rdata,

  output logic        host_queue_cs,
  output logic        host_queue_we,
  output logic [8:0]  host_queue_address,
  output logic [15:0] host_queue_wdata,
  input  logic [15:0] host_queue_rdata,

  output logic        run,
  output logic        engine_reset,
  output logic        event_reset,
  output logic        bist_start,
  output logic        bist_invert,

  input  logic        engine_idle,       // no step in progress and the datapath empty
  input  logic        step_done,
  input  logic [3:0]  class_id,
  input  logic [31:0] step_count,
  input  logic [31:0] prop_cycles,
  input  logic [31:0] synapse_count,
  input  logic [15:0] fifo_loss_count,
  input  logic [15:0] ring_loss_count,
  input  logic [15:0] bad_code_count,
  input  logic        fifo_loss,
  input  logic        ring_loss,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [9:0]  bist_fail,

  input  logic        async_rst_n,       // asserts at once, unlike rst_n
  output logic        irq
);

  localparam logic [31:0] CHIP_ID = 32'h4853_4E31;

  localparam logic [3:0] ADDRESS_ID            = 4'h0;
  localparam logic [3:0] ADDRESS_CONTROL       = 4'h1;
  localparam logic [3:0] ADDRESS_STATUS        = 4'h2;
  localparam logic [3:0] ADDRESS_IRQ_STATUS    = 4'h3;
  localparam logic [3:0] ADDRESS_IRQ_ENABLE    = 4'h4;
  localparam logic [3:0] ADDRESS_CLASS         = 4'h5;
  localparam logic [3:0] ADDRESS_STEP_COUNT    = 4'h6;
  localparam logic [3:0] ADDRESS_FIFO_LOSS     = 4'h7;
  localparam logic [3:0] ADDRESS_RING_LOSS     = 4'h8;
  localparam logic [3:0] ADDRESS_BAD_CODE      = 4'h9;
  localparam logic [3:0] ADDRESS_PROP_CYCLES   = 4'hA;
  localparam logic [3:0] ADDRESS_SYNAPSE_COUNT = 4'hB;
  localparam logic [3:0] ADDRESS_BIST_CONTROL  = 4'hC;
  localparam logic [3:0] ADDRESS_BIST_RESULT   = 4'hD;
  localparam logic [3:0] ADDRESS_SPI_ERROR     = 4'hE;

  localparam logic [1:0] CAUSE_OPEN_REQUEST = 2'd1;
  localparam logic [1:0] CAUSE_REFUSED      = 2'd2;
  localparam logic [1:0] CAUSE_UNMAPPED     = 2'd3;

  localparam int IRQ_STEP_DONE  = 0;
  localparam int IRQ_EVENT_LOSS = 1;
  localparam int IRQ_BIST_DONE  = 2;
  localparam int IRQ_SPI_ERROR  = 3;

  // REQUEST SYNCHRONIZERS
  logic request_clk;
  logic request_seen_q;
  logic request_new;
  logic error_clk;
  logic error_seen_q;
  logic frame_error;

  hs_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_request),
    .q     (request_clk)
  );

  hs_sync u_sync_error (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_error),
    .q     (error_clk)
  );

  assign request_new = request_clk != request_seen_q;
  assign frame_error = error_clk != error_seen_q;
  assign error_ack   = error_seen_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen_q <= 1'b0;
    end else begin
      request_seen_q <= request_clk;
    end
  end

  // The acknowledges clear with the SPI side's request and error flags, which rst_n clears at once, so
  // that the first frame after a reset finds the handshake closed even when clk was stopped.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      error_seen_q <= 1'b0;
    end else begin
      error_seen_q <= error_clk;
    end
  end

  // ACCESS SEQUENCE
  // Every access takes the same six cycles from the request to the acknowledge:
  // capture, decode, act (register access or host cs), memory cycles 1 and 2, read data and acknowledge.
  logic [5:1] stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= 5'd0;
    end else begin
      stage_q <= {stage_q[4:1], request_new};
    end
  end

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      reg_ack <= 1'b0;
    end else if (stage_q[5]) begin
      reg_ack <= ~reg_ack;
    end
  end

  // COMMAND CAPTURE
  // The SPI side holds these until the acknowledge, and the gate opens only once the synchronized request is seen.
  logic        command_clk;
  logic [15:0] command_address_q;
  logic        command_write_q;
  logic [31:0] command_wdata_q;

  hs_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (request_new),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_address_q <= 16'd0;
      command_write_q   <= 1'b0;
      command_wdata_q   <= 32'd0;
    end else begin
      command_address_q <= spi_address;
      command_write_q   <= spi_write;
      command_wdata_q   <= spi_wdata;
    end
  end

  // DECODE
  logic stopped;
  logic decode_register;
  logic decode_pointer;
  logic decode_weight;
  logic decode_bank;
  logic decode_queue;
  logic decode_memory;

  logic hit_register_q;
  logic hit_pointer_q;
  logic hit_weight_q;
  logic hit_bank_q;
  logic hit_queue_q;
  logic hit_memory_q;
  logic unmapped_q;
  logic stopped_q;

  assign stopped = engine_idle & ~run & ~engine_reset & ~bist_busy;

  assign decode_register = (command_address_q[15:4] == 12'h000) & (command_address_q[3:0] != 4'hF);
  assign decode_pointer  = command_address_q[15:9] == 7'h08;
  assign decode_weight   = command_address_q[15:12] == 4'h2;
  assign decode_bank     = command_address_q[15:10] == 6'h0C;
  assign decode_queue    = command_address_q[15:9] == 7'h20;
  assign decode_memory   = decode_pointer | decode_weight | decode_bank | decode_queue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_register_q <= 1'b0;
      hit_pointer_q  <= 1'b0;
      hit_weight_q   <= 1'b0;
      hit_bank_q     <= 1'b0;
      hit_queue_q    <= 1'b0;
      hit_memory_q   <= 1'b0;
      unmapped_q     <= 1'b0;
      stopped_q      <= 1'b0;
    end else if (stage_q[1]) begin
      hit_register_q <= decode_register;
      hit_pointer_q  <= decode_pointer;
      hit_weight_q   <= decode_weight;
      hit_bank_q     <= decode_bank;
      hit_queue_q    <= decode_queue;
      hit_memory_q   <= decode_memory;
      unmapped_q     <= ~decode_register & ~decode_memory;
      stopped_q      <= stopped;
    end
  end

  // ACT
  logic       act;
  logic       register_write;
  logic       memory_allowed;
  logic       memory_refused;
  logic       weight_low;
  logic       memory_cs;
  logic       bist_start_request;
  logic       bist_start_refused;
  logic       access_error;
  logic [1:0] access_cause;
  logic [3:0] register_index;

  assign act            = stage_q[2];
  assign register_index = command_address_q[3:0];
  assign register_write = act & hit_register_q & command_write_q;
  assign memory_allowed = act & hit_memory_q & stopped_q;
  assign memory_refused = act & hit_memory_q & ~stopped_q;
  assign weight_low     = hit_weight_q & ~command_address_q[0];

  // A low-half weight write only fills the staging register
  assign memory_cs = memory_allowed & ~(weight_low & command_write_q);

  assign bist_start_request = register_write & (register_index == ADDRESS_BIST_CONTROL) & command_wdata_q[0];
  assign bist_start_refused = bist_start_request & ~stopped_q;

  assign access_error = memory_refused | bist_start_refused | (act & unmapped_q);
  assign access_cause = (act & unmapped_q) ? CAUSE_UNMAPPED : CAUSE_REFUSED;

  // HOST MEMORY PORTS
  // A weight access starts in the decode cycle, one cycle ahead of the other memories, because its read
  // data comes back through the crossbar's transport register. It checks what memory_cs checks a cycle later.
  logic        weight_cs;
  logic        pointer_cs_q;
  logic        weight_cs_q;
  logic [3:0]  bank_cs_q;
  logic        queue_cs_q;
  logic        staging_enable;
  logic        staging_clk;
  logic [31:0] staging_q;

  assign weight_cs = stage_q[1] & decode_weight & stopped & ~(~command_address_q[0] & command_write_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_cs_q <= 1'b0;
      weight_cs_q  <= 1'b0;
      bank_cs_q    <= 4'd0;
      queue_cs_q   <= 1'b0;
    end else begin
      pointer_cs_q <= memory_cs & hit_pointer_q;
      weight_cs_q  <= weight_cs;
      queue_cs_q   <= memory_cs & hit_queue_q;
      for (int b = 0; b < 4; b++) begin
        bank_cs_q[b] <= memory_cs & hit_bank_q & (command_address_q[1:0] == 2'(b));
      end
    end
  end

  // The staging clock also runs in reset, so the clear is applied on a clock edge. A two-state simulation
  // applies an asynchronous clear only on a reset or clock edge, and a domain that starts in reset gives
  // a gated register neither.
  assign staging_enable = (memory_allowed & weight_low & command_write_q) | ~rst_n;

  hs_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_enable),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_q <= 32'd0;
    end else begin
      staging_q <= command_wdata_q;
    end
  end

  // Address and data come straight from the command registers, which hold through the access.
  assign host_pointer_cs      = pointer_cs_q;
  assign host_pointer_we      = command_write_q;
  assign host_pointer_address = command_address_q[8:0];
  assign host_pointer_wdata   = command_wdata_q;

  assign host_weight_cs       = weight_cs_q;
  assign host_weight_we       = command_write_q;
  assign host_weight_address  = command_address_q[11:1];
  assign host_weight_wdata    = {command_wdata_q, staging_q};

  assign host_bank_cs         = bank_cs_q;
  assign host_bank_we         = command_write_q;
  assign host_bank_address    = command_address_q[9:2];
  assign host_bank_wdata      = command_wdata_q;
  assign host_bank_select     = command_address_q[1:0];

  assign host_queue_cs        = queue_cs_q;
  assign host_queue_we        = command_write_q;
  assign host_queue_address   = command_address_q[8:0];
  assign host_queue_wdata     = command_wdata_q[15:0];

  // CONTROL REGISTERS
  logic [2:0] control_q;
  logic       bist_invert_q;
  logic       bist_start_q;
  logic [3:0] irq_enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_q     <= 3'd0;
      bist_invert_q <= 1'b0;
      bist_start_q  <= 1'b0;
      irq_enable_q  <= 4'd0;
    end else begin
      bist_start_q <= bist_start_request & stopped_q;
      if (register_write && register_index == ADDRESS_CONTROL) begin
        control_q <= command_wdata_q[2:0];
      end
      if (register_write && register_index == ADDRESS_BIST_CONTROL && !bist_start_refused) begin
        bist_invert_q <= command_wdata_q[1];
      end
      if (register_write && register_index == ADDRESS_IRQ_ENABLE) begin
        irq_enable_q <= command_wdata_q[3:0];
      end
    end
  end

  assign run          = control_q[0];
  assign engine_reset = control_q[1];
  assign event_reset  = control_q[2];
  assign bist_start   = bist_start_q;
  assign bist_invert  = bist_invert_q;

  // STATUS FLAGS
  logic bist_finished_q;
  logic class_valid_q;
  logic bist_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_finished_q <= 1'b0;
      class_valid_q   <= 1'b0;
    end else begin
      if (bist_start_q) begin
        bist_finished_q <= 1'b0;
      end else if (bist_done) begin
        bist_finished_q <= 1'b1;
      end
      if (engine_reset) begin
        class_valid_q <= 1'b0;
      end else if (step_done) begin
        class_valid_q <= 1'b1;
      end
    end
  end

  assign bist_pass = bist_finished_q & (bist_fail == 10'd0);

  // INTERRUPT STATUS
  // A set in the same cycle as a write of 1 wins, so no event is lost to a late clear.
  logic [3:0] irq_status_q;
  logic [3:0] irq_set;
  logic [3:0] irq_clear;
  logic [1:0] spi_error_cause_q;

  assign irq_set[IRQ_STEP_DONE]  = step_done;
  assign irq_set[IRQ_EVENT_LOSS] = fifo_loss | ring_loss;
  assign irq_set[IRQ_BIST_DONE]  = bist_done;
  assign irq_set[IRQ_SPI_ERROR]  = frame_error | access_error;

  assign irq_clear = (register_write && register_index == ADDRESS_IRQ_STATUS) ? command_wdata_q[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status_q      <= 4'd0;
      spi_error_cause_q <= 2'd0;
    end else begin
      irq_status_q <= irq_set | (irq_status_q & ~irq_clear);
      if (access_error) begin
        spi_error_cause_q <= access_cause;
      end else if (frame_error) begin
        spi_error_cause_q <= CAUSE_OPEN_REQUEST;
      end
    end
  end

  // INTERRUPT OUTPUT
  // Once raised, irq stays high for 128 cycles so that the host sees at least 1 us.
  logic       irq_q;
  logic [6:0] irq_hold_q;
  logic       irq_pending;

  assign irq_pending = |(irq_status_q & irq_enable_q);

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      irq_q      <= 1'b0;
      irq_hold_q <= 7'd0;
    end else if (!irq_q) begin
      irq_q      <= irq_pending;
      irq_hold_q <= 7'd127;
    end else if (irq_hold_q != 7'd0) begin
      irq_hold_q <= irq_hold_q - 7'd1;
    end else begin
      irq_q <= irq_pending;
    end
  end

  assign irq = irq_q;

  // READ DATA
  logic [31:0] register_rdata;
  logic [31:0] memory_rdata;
  logic        register_read;
  logic        memory_read;
  logic        rdata_load;
  logic        rdata_clk;
  logic        read_zero;
  logic [3:0]  memory_read_stage_q;

  always_comb begin
    case (register_index)
      ADDRESS_ID:            register_rdata = CHIP_ID;
      ADDRESS_CONTROL:       register_rdata = {29'd0, control_q};
      ADDRESS_STATUS:        register_rdata = {27'd0, bist_pass, bist_finished_q, bist_busy, stopped, ~engine_idle};
      ADDRESS_IRQ_STATUS:    register_rdata = {28'd0, irq_status_q};
      ADDRESS_IRQ_ENABLE:    register_rdata = {28'd0, irq_enable_q};
      ADDRESS_CLASS:         register_rdata = {23'd0, class_valid_q, 4'd0, class_id};
      ADDRESS_STEP_COUNT:    register_rdata = step_count;
      ADDRESS_FIFO_LOSS:     register_rdata = {16'd0, fifo_loss_count};
      ADDRESS_RING_LOSS:     register_rdata = {16'd0, ring_loss_count};
      ADDRESS_BAD_CODE:      register_rdata = {16'd0, bad_code_count};
      ADDRESS_PROP_CYCLES:   register_rdata = prop_cycles;
      ADDRESS_SYNAPSE_COUNT: register_rdata = synapse_count;
      ADDRESS_BIST_CONTROL:  register_rdata = {30'd0, bist_invert_q, 1'b0};
      ADDRESS_BIST_RESULT:   register_rdata = {14'd0, bist_busy, bist_finished_q, 6'd0, bist_fail};
      ADDRESS_SPI_ERROR:     register_rdata = {30'd0, spi_error_cause_q};
      default:               register_rdata = 32'd0;
    endcase
  end

  // One-hot unit selects, since only one unit was read
  assign memory_rdata = ({32{memory_read_stage_q[0]}} & host_pointer_rdata)
                      | ({32{memory_read_stage_q[1]}} & (command_address_q[0] ? host_weight_rdata[63:32]
                                                                              : host_weight_rdata[31:0]))
                      | ({32{memory_read_stage_q[2]}} & host_bank_rdata)
                      | ({32{memory_read_stage_q[3]}} & {16'd0, host_queue_rdata});

  assign register_read = act & hit_register_q & ~command_write_q;
  assign memory_read   = memory_cs & ~command_write_q;
  assign read_zero     = act & ~command_write_q & (unmapped_q | memory_refused);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_read_stage_q <= 4'd0;
    end else if (memory_read) begin
      memory_read_stage_q <= {hit_queue_q, hit_bank_q, hit_weight_q, hit_pointer_q};
    end else if (stage_q[5]) begin
      memory_read_stage_q <= 4'd0;
    end
  end

  // The read data register changes only while the request is open, so the SPI side samples it settled.
  assign rdata_load = register_read | read_zero | (stage_q[5] & (memory_read_stage_q != 4'd0));

  hs_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else if (stage_q[5]) begin
      reg_rdata <= memory_rdata;
    end else if (register_read) begin
      reg_rdata <= register_rdata;
    end else begin
      reg_rdata <= 32'd0;
    end
  end

  // CHECKS
  // The command registers have two cycles into the SRAMs (a multicycle path in the constraints), so none of
  // them may change in the cycle before a host chip select reaches a macro. The copies are for the check
  // only and have no load in the netlist. Scan shifting loads every register, so it is not checked then.
  logic        host_select_check_q;
  logic [80:0] command_check_q;

  always_ff @(posedge clk) begin
    host_select_check_q <= (memory_cs | weight_cs) & ~scan_en;
    command_check_q     <= {command_address_q, command_write_q, command_wdata_q, staging_q};
  end

  always @(posedge clk) begin
    if (rst_n && !scan_en) begin
      host_command_held: assert (!host_select_check_q
                                 || command_check_q == {command_address_q, command_write_q, command_wdata_q, staging_q});
    end
  end

endmodule
