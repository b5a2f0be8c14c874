// Event bus receiver with a Gray-pointer FIFO from evt_clk into clk.
module hs_event_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        evt_clk,
  input  logic        evt_rst_n,

  input  logic        evt_valid,
  input  logic [7:0]  evt_data,
  input  logic        event_reset,       // held register bit in the clk domain

  output logic        event_valid,
  output logic [6:0]  event_code,        // {end_of_step, channel[5:0]}
  input  logic        event_ready,

  output logic [15:0] fifo_loss_count,
  output logic [15:0] bad_code_count,
  output logic        fifo_loss
);

  localparam logic [6:0] END_OF_STEP_ENTRY = 7'h40;

  // EVT_CLK DOMAIN

  logic        capture_valid_q;
  logic [7:0]  capture_data_q;
  logic        reset_evt;

  logic        code_input;
  logic        code_end;
  logic        code_bad;

  logic [4:0]  write_binary_q;
  logic [4:0]  write_binary_next;
  logic [4:0]  write_gray_q;
  logic [4:0]  read_gray_evt;
  logic        full;
  logic [7:0]  pending_q;
  logic        pending_empty;
  logic        pending_full;
  logic        write_end;
  logic        write_input;
  logic        write_enable;
  logic [6:0]  write_entry;
  logic        end_direct;
  logic        pending_push;
  logic        pending_pop;
  logic [6:0]  fifo_q [16];

  logic        input_lost;
  logic [15:0] loss_binary_q;
  logic [15:0] loss_binary_incremented;
  logic [15:0] loss_gray_q;
  logic [15:0] bad_binary_q;
  logic [15:0] bad_binary_incremented;
  logic [15:0] bad_gray_q;

  logic        storage_enable;
  logic        storage_clk;
  logic [7:0]  pending_next;
  logic [6:0]  fifo_next [16];
  logic [15:0] loss_binary_next;
  logic [15:0] loss_gray_next;
  logic [15:0] bad_binary_next;
  logic [15:0] bad_gray_next;

  // CAPTURE
  // The pads drive these flops directly, so the bus hold budget sees only the pad and the evt_clk tree.
  always_ff @(posedge evt_clk or negedge evt_rst_n) begin
    if (!evt_rst_n) begin
      capture_valid_q <= 1'b0;
      capture_data_q  <= 8'd0;
    end else begin
      capture_valid_q <= evt_valid;
      capture_data_q  <= evt_data;
    end
  end

  hs_sync u_sync_event_reset (
    .clk   (evt_clk),
    .rst_n (evt_rst_n),
    .d     (event_reset),
    .q     (reset_evt)
  );

  // CODE FILTER
  // Codes captured while the synchronized event reset is high are dropped without counting.
  assign code_input = capture_valid_q & ~reset_evt & (capture_data_q[7:6] == 2'b00);
  assign code_end   = capture_valid_q & ~reset_evt & (capture_data_q == 8'hFF);
  assign code_bad   = capture_valid_q & ~reset_evt & ~code_input & ~code_end;

  // WRITE SIDE
  assign full          = write_gray_q == {~read_gray_evt[4:3], read_gray_evt[2:0]};
  assign pending_empty = pending_q == 8'd0;
  assign pending_full  = pending_q == 8'hFF;

  assign write_end   = ~full & (~pending_empty | code_end);
  assign write_input = ~full & pending_empty & code_input;
  assign write_enable = write_end | write_input;
  assign write_entry  = write_end ? END_OF_STEP_ENTRY : {1'b0, capture_data_q[5:0]};

  assign end_direct   = code_end & pending_empty & ~full;
  assign pending_push = code_end & ~end_direct;
  assign pending_pop  = ~pending_empty & ~full;
  assign input_lost   = code_input & ~write_input;

  assign write_binary_next = write_binary_q + 5'd1;

  always_ff @(posedge evt_clk or negedge evt_rst_n) begin
    if (!evt_rst_n) begin
      write_binary_q <= 5'd0;
      write_gray_q   <= 5'd0;
    end else if (reset_evt) begin
      write_binary_q <= 5'd0;
      write_gray_q   <= 5'd0;
    end else if (write_enable) begin
      write_binary_q <= write_binary_next;
      write_gray_q   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // STORAGE CLOCK GATE
  // The pad capture, the write pointer that crosses into clk and the read pointer's synchronizers stay on
  // evt_clk. The other write-side registers change only with a captured transfer or the event reset, and
  // while end-of-step codes wait, because a waiting code is written to the FIFO without a transfer.
  assign storage_enable = capture_valid_q
                        | ~pending_empty
                        | reset_evt
                        | ~evt_rst_n;

  hs_clock_gate u_storage_gate (
    .clk         (evt_clk),
    .enable      (storage_enable),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  // A 256th waiting end-of-step code has no place in the 8-bit count and is lost.
  always_comb begin
    pending_next = pending_q;
    if (reset_evt) begin
      pending_next = 8'd0;
    end else if (pending_push && !pending_pop && !pending_full) begin
      pending_next = pending_q + 8'd1;
    end else if (pending_pop && !pending_push) begin
      pending_next = pending_q - 8'd1;
    end
  end

  always_ff @(posedge storage_clk or negedge evt_rst_n) begin
    if (!evt_rst_n) begin
      pending_q <= 8'd0;
    end else begin
      pending_q <= pending_next;
    end
  end

  // FIFO STORAGE
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      fifo_next[i] = fifo_q[i];
      if (write_enable && write_binary_q[3:0] == 4'(i)) begin
        fifo_next[i] = write_entry;
      end
    end
  end

  always_ff @(posedge storage_clk or negedge evt_rst_n) begin
    if (!evt_rst_n) begin
      for (int i = 0; i < 16; i++) begin
        fifo_q[i] <= 7'd0;
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        fifo_q[i] <= fifo_next[i];
      end
    end
  end

  // LOSS AND BAD CODE COUNTERS
  assign loss_binary_incremented = loss_binary_q + 16'd1;
  assign bad_binary_incremented  = bad_binary_q + 16'd1;

  always_comb begin
    loss_binary_next = loss_binary_q;
    loss_gray_next   = loss_gray_q;
    bad_binary_next  = bad_binary_q;
    bad_gray_next    = bad_gray_q;
    if (reset_evt) begin
      loss_binary_next = 16'd0;
      loss_gray_next   = 16'd0;
      bad_binary_next  = 16'd0;
      bad_gray_next    = 16'd0;
    end else begin
      if (input_lost && loss_binary_q != 16'hFFFF) begin
        loss_binary_next = loss_binary_incremented;
        loss_gray_next   = loss_binary_incremented ^ (loss_binary_incremented >> 1);
      end
      if (code_bad && bad_binary_q != 16'hFFFF) begin
        bad_binary_next = bad_binary_incremented;
        bad_gray_next   = bad_binary_incremented ^ (bad_binary_incremented >> 1);
      end
    end
  end

  always_ff @(posedge storage_clk or negedge evt_rst_n) begin
    if (!evt_rst_n) begin
      loss_binary_q <= 16'd0;
      loss_gray_q   <= 16'd0;
      bad_binary_q  <= 16'd0;
      bad_gray_q    <= 16'd0;
    end else begin
      loss_binary_q <= loss_binary_next;
      loss_gray_q   <= loss_gray_next;
      bad_binary_q  <= bad_binary_next;
      bad_gray_q    <= bad_gray_next;
    end
  end

  // CLK DOMAIN

  logic [4:0]  read_binary_q;
  logic [4:0]  read_binary_popped;      // after a pop
  logic [4:0]  read_gray_q;
  logic [4:0]  write_gray_clk;
  logic [4:0]  write_binary_clk;
  logic [4:0]  fill_count;
  logic        head_valid_q;
  logic [6:0]  head_code_q;
  logic        head_pop;
  logic        head_load;
  logic [3:0]  head_index;
  logic [15:0] loss_gray_clk;
  logic [15:0] bad_gray_clk;
  logic [15:0] loss_count_clk;
  logic [15:0] bad_count_clk;
  logic [15:0] loss_count_q;
  logic [15:0] bad_count_q;
  logic        fifo_loss_q;

  logic        unit_enable;
  logic        unit_clk;
  logic        fifo_filled;
  logic        loss_changed;
  logic        bad_changed;
  logic [4:0]  read_binary_next;
  logic [4:0]  read_gray_next;
  logic        head_valid_next;
  logic [6:0]  head_code_next;
  logic [15:0] loss_count_next;
  logic [15:0] bad_count_next;
  logic        fifo_loss_next;

  // POINTER SYNCHRONIZERS
  for (genvar i = 0; i < 5; i++) begin : g_pointer_sync
    hs_sync u_sync_write_gray (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray_q[i]),
      .q     (write_gray_clk[i])
    );

    hs_sync u_sync_read_gray (
      .clk   (evt_clk),
      .rst_n (evt_rst_n),
      .d     (read_gray_q[i]),
      .q     (read_gray_evt[i])
    );
  end

  // READ SIDE
  // The head register is a copy of the oldest entry, which keeps its FIFO slot until it is popped,
  // so the FIFO holds exactly 16 codes. An entry is copied only once the synchronized write pointer
  // shows it, so it is stable.
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      write_binary_clk[i] = ^(write_gray_clk >> i);
    end
  end

  assign fill_count         = write_binary_clk - read_binary_q;
  assign head_pop           = head_valid_q & event_ready;
  assign read_binary_popped = read_binary_q + 5'd1;

  always_comb begin
    if (head_pop) begin
      head_load  = fill_count > 5'd1;
      head_index = read_binary_popped[3:0];
    end else begin
      head_load  = ~head_valid_q & (fill_count != 5'd0);
      head_index = read_binary_q[3:0];
    end
  end

  always_comb begin
    read_binary_next = read_binary_q;
    read_gray_next   = read_gray_q;
    head_valid_next  = head_valid_q;
    head_code_next   = head_code_q;
    if (event_reset) begin
      read_binary_next = 5'd0;
      read_gray_next   = 5'd0;
      head_valid_next  = 1'b0;
    end else begin
      if (head_pop) begin
        read_binary_next = read_binary_popped;
        read_gray_next   = read_binary_popped ^ (read_binary_popped >> 1);
      end
      if (head_load) begin
        head_valid_next = 1'b1;
        head_code_next  = fifo_q[head_index];
      end else if (head_pop) begin
        head_valid_next = 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary_q <= 5'd0;
      read_gray_q   <= 5'd0;
      head_valid_q  <= 1'b0;
      head_code_q   <= 7'd0;
    end else begin
      read_binary_q <= read_binary_next;
      read_gray_q   <= read_gray_next;
      head_valid_q  <= head_valid_next;
      head_code_q   <= head_code_next;
    end
  end

  assign event_valid = head_valid_q & ~event_reset;
  assign event_code  = head_code_q;

  // COUNT SYNCHRONIZERS
  for (genvar i = 0; i < 16; i++) begin : g_count_sync
    hs_sync u_sync_loss_gray (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (loss_gray_q[i]),
      .q     (loss_gray_clk[i])
    );

    hs_sync u_sync_bad_gray (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (bad_gray_q[i]),
      .q     (bad_gray_clk[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      loss_count_clk[i] = ^(loss_gray_clk >> i);
      bad_count_clk[i]  = ^(bad_gray_clk >> i);
    end
  end

  // The counts step by one at a time, so a change of the synchronized count is one lost code.
  always_comb begin
    loss_count_next = 16'd0;
    bad_count_next  = 16'd0;
    fifo_loss_next  = 1'b0;
    if (!event_reset) begin
      loss_count_next = loss_count_clk;
      bad_count_next  = bad_count_clk;
      fifo_loss_next  = loss_count_clk != loss_count_q;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      loss_count_q <= 16'd0;
      bad_count_q  <= 16'd0;
      fifo_loss_q  <= 1'b0;
    end else begin
      loss_count_q <= loss_count_next;
      bad_count_q  <= bad_count_next;
      fifo_loss_q  <= fifo_loss_next;
    end
  end

  assign fifo_loss_count = loss_count_q;
  assign bad_code_count  = bad_count_q;
  assign fifo_loss       = fifo_loss_q;

  // UNIT CLOCK GATE
  // The synchronizers stay on clk. The gate opens while the synchronized write pointer differs from the
  // read pointer, which covers the head register, and while a synchronized count differs from its held
  // copy. Gray codes are compared, which keeps the Gray to binary chains out of the enable.
  assign fifo_filled  = write_gray_clk != read_gray_q;
  assign loss_changed = loss_gray_clk != (loss_count_q ^ (loss_count_q >> 1));
  assign bad_changed  = bad_gray_clk != (bad_count_q ^ (bad_count_q >> 1));

  assign unit_enable = fifo_filled
                     | loss_changed
                     | bad_changed
                     | fifo_loss_q
                     | event_reset
                     | ~rst_n;

  hs_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // CHECKS
  always @(posedge evt_clk) begin
    if (evt_rst_n && !storage_enable && !scan_en) begin
      closed_gate_holds_storage: assert (pending_next == pending_q
                                         && fifo_next == fifo_q
                                         && loss_binary_next == loss_binary_q
                                         && loss_gray_next == loss_gray_q
                                         && bad_binary_next == bad_binary_q
                                         && bad_gray_next == bad_gray_q);
    end
  end

  // The loss flag takes each change of the held count for one lost code, so outside the event reset the
  // held counts step by at most one a cycle.
  always @(posedge clk) begin
    if (rst_n && !event_reset && !scan_en) begin
      count_steps_by_one: assert ((loss_count_next == loss_count_q || loss_count_next == loss_count_q + 16'd1)
                                  && (bad_count_next == bad_count_q || bad_count_next == bad_count_q + 16'd1));
    end
    if (rst_n && !unit_enable && !scan_en) begin
      closed_gate_holds: assert (read_binary_next == read_binary_q
                                 && read_gray_next == read_gray_q
                                 && head_valid_next == head_valid_q
                                 && head_code_next == head_code_q
                                 && loss_count_next == loss_count_q
                                 && bad_count_next == bad_count_q
                                 && fifo_loss_next == fifo_loss_q);
    end
  end

endmodule
