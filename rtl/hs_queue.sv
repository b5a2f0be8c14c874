// Spike and event rings in the queue SRAM, with read-ahead head buffers.
module hs_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,

  output logic        a_cs,
  output logic        a_we,
  output logic [8:0]  a_address,
  output logic [15:0] a_wdata,
  input  logic [15:0] a_rdata,

  output logic        b_cs,
  output logic        b_we,
  output logic [8:0]  b_address,
  output logic [15:0] b_wdata,

  input  logic        spike_phase,
  input  logic        event_phase,

  input  logic        spike_push,
  input  logic [10:0] spike_entry,

  input  logic        event_valid,
  input  logic [6:0]  event_code,
  output logic        event_ready,

  output logic        spike_head_valid,
  output logic [10:0] spike_head_entry,
  input  logic        spike_pop,
  output logic        event_head_valid,
  output logic [6:0]  event_head_code,
  input  logic        event_pop,

  output logic [15:0] ring_loss_count,
  output logic        ring_loss,

  input  logic        host_active,
  input  logic        host_cs,
  input  logic        host_we,
  input  logic [8:0]  host_address,
  input  logic [15:0] host_wdata,
  output logic [15:0] host_rdata,

  input  logic        bist_active,
  input  logic        bist_done,

  output logic        spike_empty
);

  localparam int HEAD_DEPTH = 4;
  localparam logic [8:0] EVENT_FIRST = 9'd128;
  localparam logic [8:0] EVENT_LAST  = 9'd511;
  localparam logic [8:0] EVENT_SIZE  = 9'd384;

  logic        flush;

  logic        spike_write_valid;
  logic [10:0] spike_write_entry;
  logic [6:0]  spike_write_pointer;
  logic [6:0]  spike_read_pointer;
  logic [7:0]  spike_count;             // written, not yet popped
  logic [7:0]  spike_unread;            // written, not yet read ahead
  logic [10:0] spike_head [HEAD_DEPTH];
  logic [2:0]  spike_held;
  logic [2:0]  spike_in_flight;
  logic        spike_read;
  logic        spike_land;
  logic        spike_take;

  logic [8:0]  event_write_pointer;
  logic [8:0]  event_read_pointer;
  logic [8:0]  event_count;
  logic [8:0]  event_unread;
  logic [6:0]  event_head [HEAD_DEPTH];
  logic [2:0]  event_held;
  logic [2:0]  event_in_flight;
  logic        event_read;
  logic        event_land;
  logic        event_take;

  logic        host_read;
  logic        host_write;
  logic        read_1_valid;              // port A read issued one cycle ago
  logic        read_1_spike;
  logic        read_2_valid;              // issued two cycles ago, a_rdata holds it
  logic        read_2_spike;
  logic        spike_read_1;
  logic        spike_read_2;
  logic        event_read_1;
  logic        event_read_2;

  logic        end_of_step;
  logic        discard_after_bist;
  logic        event_discard;
  logic        port_b_busy;
  logic        room_for_input;
  logic        room_for_end;
  logic        event_write;
  logic        event_drop;
  logic        ring_loss_saturated;

  logic        unit_enable;
  logic        unit_clk;
  logic        read_1_valid_next;
  logic        read_1_spike_next;
  logic        read_2_valid_next;
  logic        read_2_spike_next;
  logic [2:0]  spike_held_next;
  logic [10:0] spike_head_next [HEAD_DEPTH];
  logic [2:0]  event_held_next;
  logic [6:0]  event_head_next [HEAD_DEPTH];
  logic        spike_write_valid_next;
  logic [10:0] spike_write_entry_next;
  logic        discard_after_bist_next;
  logic [6:0]  spike_write_pointer_next;
  logic [6:0]  spike_read_pointer_next;
  logic [7:0]  spike_count_next;
  logic [7:0]  spike_unread_next;
  logic [8:0]  event_write_pointer_next;
  logic [8:0]  event_read_pointer_next;
  logic [8:0]  event_count_next;
  logic [8:0]  event_unread_next;
  logic        ring_loss_next;
  logic [15:0] ring_loss_count_next;

  // Engine reset and the end of BIST both empty the rings.
  assign flush = clear | bist_done;

  // HOST ACCESS
  assign host_read  = host_active & host_cs & ~host_we;
  assign host_write = host_active & host_cs & host_we;
  assign host_rdata = a_rdata;

  // READ AHEAD
  // The read credit counts registered state only, so the head buffers are four deep to sustain one pop
  // a cycle across the two-cycle read.
  assign spike_read_1    = read_1_valid & read_1_spike;
  assign spike_read_2    = read_2_valid & read_2_spike;
  assign event_read_1    = read_1_valid & ~read_1_spike;
  assign event_read_2    = read_2_valid & ~read_2_spike;
  assign spike_in_flight = 3'(spike_read_1) + 3'(spike_read_2);
  assign event_in_flight = 3'(event_read_1) + 3'(event_read_2);

  assign spike_read = ~host_read
                    & (spike_unread != 8'd0)
                    & (spike_held + spike_in_flight < 3'(HEAD_DEPTH));
  assign event_read = ~host_read
                    & ~spike_read
                    & (event_unread != 9'd0)
                    & (event_held + event_in_flight < 3'(HEAD_DEPTH));

  assign a_cs    = host_read | spike_read | event_read;
  assign a_we    = 1'b0;
  assign a_wdata = 16'd0;

  always_comb begin
    if (host_read) begin
      a_address = host_address;
    end else if (spike_read) begin
      a_address = {2'b00, spike_read_pointer};
    end else begin
      a_address = event_read_pointer;
    end
  end

  // The ring selects load only with their read, so they hold while no read is in flight.
  always_comb begin
    read_1_valid_next = 1'b0;
    read_1_spike_next = read_1_spike;
    read_2_valid_next = 1'b0;
    read_2_spike_next = read_2_spike;
    if (!flush) begin
      read_1_valid_next = spike_read | event_read;
      read_2_valid_next = read_1_valid;
      if (spike_read || event_read) begin
        read_1_spike_next = spike_read;
      end
      if (read_1_valid) begin
        read_2_spike_next = read_1_spike;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1_valid <= 1'b0;
      read_1_spike <= 1'b0;
      read_2_valid <= 1'b0;
      read_2_spike <= 1'b0;
    end else begin
      read_1_valid <= read_1_valid_next;
      read_1_spike <= read_1_spike_next;
      read_2_valid <= read_2_valid_next;
      read_2_spike <= read_2_spike_next;
    end
  end

  assign spike_land = spike_read_2;
  assign event_land = event_read_2;

  // SPIKE HEAD
  assign spike_head_valid = spike_held != 3'd0;
  assign spike_head_entry = spike_head[0];
  assign spike_take       = spike_pop & spike_head_valid;

  assign spike_held_next = flush ? 3'd0 : spike_held - 3'(spike_take) + 3'(spike_land);

  always_comb begin
    for (int i = 0; i < HEAD_DEPTH; i++) begin
      spike_head_next[i] = spike_head[i];
      if (spike_land && 3'(i) == spike_held - 3'(spike_take)) begin
        spike_head_next[i] = a_rdata[10:0];
      end else if (spike_take && i < HEAD_DEPTH - 1) begin
        spike_head_next[i] = spike_head[(i + 1) % HEAD_DEPTH];
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      spike_held <= 3'd0;
      for (int i = 0; i < HEAD_DEPTH; i++) begin
        spike_head[i] <= 11'd0;
      end
    end else begin
      spike_held <= spike_held_next;
      for (int i = 0; i < HEAD_DEPTH; i++) begin
        spike_head[i] <= spike_head_next[i];
      end
    end
  end

  // EVENT HEAD
  assign event_head_valid = event_held != 3'd0;
  assign event_head_code  = event_head[0];
  assign event_take       = event_pop & event_head_valid;

  assign event_held_next = flush ? 3'd0 : event_held - 3'(event_take) + 3'(event_land);

  always_comb begin
    for (int i = 0; i < HEAD_DEPTH; i++) begin
      event_head_next[i] = event_head[i];
      if (event_land && 3'(i) == event_held - 3'(event_take)) begin
        event_head_next[i] = a_rdata[6:0];
      end else if (event_take && i < HEAD_DEPTH - 1) begin
        event_head_next[i] = event_head[(i + 1) % HEAD_DEPTH];
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_held <= 3'd0;
      for (int i = 0; i < HEAD_DEPTH; i++) begin
        event_head[i] <= 7'd0;
      end
    end else begin
      event_held <= event_held_next;
      for (int i = 0; i < HEAD_DEPTH; i++) begin
        event_head[i] <= event_head_next[i];
      end
    end
  end

  // SPIKE WRITES
  // A push is written one cycle later from a register, because it comes from the far side of the core.
  // The entry loads only with its push, since the readout's entry register moves with every group.
  assign spike_write_valid_next = ~flush & spike_push;
  assign spike_write_entry_next = (spike_push && !flush) ? spike_entry : spike_write_entry;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      spike_write_valid <= 1'b0;
      spike_write_entry <= 11'd0;
    end else begin
      spike_write_valid <= spike_write_valid_next;
      spike_write_entry <= spike_write_entry_next;
    end
  end

  // EVENT ACCEPTANCE
  // The last ring entry is kept for an end-of-step code, so a step boundary is never lost.
  assign end_of_step    = event_code[6];
  assign event_discard  = bist_active | bist_done | discard_after_bist;
  assign port_b_busy    = spike_write_valid | host_write;
  assign room_for_input = event_count < EVENT_SIZE - 9'd1;
  assign room_for_end   = event_count < EVENT_SIZE;

  assign event_write = event_valid
                     & ~clear
                     & ~event_discard
                     & ~port_b_busy
                     & (end_of_step ? room_for_end : room_for_input);
  assign event_drop  = event_valid
                     & ~clear
                     & ~event_discard
                     & ~end_of_step
                     & ~room_for_input;

  always_comb begin
    if (clear) begin
      event_ready = 1'b0;
    end else if (event_discard || event_drop) begin
      event_ready = 1'b1;
    end else begin
      event_ready = ~port_b_busy & (end_of_step ? room_for_end : room_for_input);
    end
  end

  // Input codes are discarded after BIST until an end-of-step code, so the ring restarts at a step boundary.
  always_comb begin
    discard_after_bist_next = discard_after_bist;
    if (bist_done) begin
      discard_after_bist_next = 1'b1;
    end else if (event_valid && end_of_step && !clear && !bist_active) begin
      discard_after_bist_next = 1'b0;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_after_bist <= 1'b0;
    end else begin
      discard_after_bist <= discard_after_bist_next;
    end
  end

  // PORT B
  assign b_cs = spike_write_valid | host_write | event_write;
  assign b_we = 1'b1;

  always_comb begin
    if (spike_write_valid) begin
      b_address = {2'b00, spike_write_pointer};
      b_wdata   = {5'd0, spike_write_entry};
    end else if (host_write) begin
      b_address = host_address;
      b_wdata   = host_wdata;
    end else begin
      b_address = event_write_pointer;
      b_wdata   = {9'd0, event_code};
    end
  end

  // SPIKE RING
  always_comb begin
    spike_write_pointer_next = 7'd0;
    spike_read_pointer_next  = 7'd0;
    spike_count_next         = 8'd0;
    spike_unread_next        = 8'd0;
    if (!flush) begin
      spike_write_pointer_next = spike_write_pointer + 7'(spike_write_valid);
      spike_read_pointer_next  = spike_read_pointer + 7'(spike_read);
      spike_count_next         = spike_count + 8'(spike_write_valid) - 8'(spike_take);
      spike_unread_next        = spike_unread + 8'(spike_write_valid) - 8'(spike_read);
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      spike_write_pointer <= 7'd0;
      spike_read_pointer  <= 7'd0;
      spike_count         <= 8'd0;
      spike_unread        <= 8'd0;
    end else begin
      spike_write_pointer <= spike_write_pointer_next;
      spike_read_pointer  <= spike_read_pointer_next;
      spike_count         <= spike_count_next;
      spike_unread        <= spike_unread_next;
    end
  end

  assign spike_empty = (spike_count == 8'd0) & ~spike_write_valid;

  // EVENT RING
  always_comb begin
    event_write_pointer_next = EVENT_FIRST;
    event_read_pointer_next  = EVENT_FIRST;
    event_count_next         = 9'd0;
    event_unread_next        = 9'd0;
    if (!flush) begin
      event_write_pointer_next = event_write_pointer;
      event_read_pointer_next  = event_read_pointer;
      if (event_write) begin
        event_write_pointer_next = (event_write_pointer == EVENT_LAST) ? EVENT_FIRST : event_write_pointer + 9'd1;
      end
      if (event_read) begin
        event_read_pointer_next = (event_read_pointer == EVENT_LAST) ? EVENT_FIRST : event_read_pointer + 9'd1;
      end
      event_count_next  = event_count + 9'(event_write) - 9'(event_take);
      event_unread_next = event_unread + 9'(event_write) - 9'(event_read);
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_write_pointer <= EVENT_FIRST;
      event_read_pointer  <= EVENT_FIRST;
      event_count         <= 9'd0;
      event_unread        <= 9'd0;
    end else begin
      event_write_pointer <= event_write_pointer_next;
      event_read_pointer  <= event_read_pointer_next;
      event_count         <= event_count_next;
      event_unread        <= event_unread_next;
    end
  end

  // RING LOSS
  // A loss past the saturated count no longer raises the interrupt.
  assign ring_loss_saturated = ring_loss_count == 16'hFFFF;

  always_comb begin
    ring_loss_next       = 1'b0;
    ring_loss_count_next = 16'd0;
    if (!clear) begin
      ring_loss_next       = event_drop & ~ring_loss_saturated;
      ring_loss_count_next = ring_loss_count;
      if (event_drop && !ring_loss_saturated) begin
        ring_loss_count_next = ring_loss_count + 16'd1;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_loss       <= 1'b0;
      ring_loss_count <= 16'd0;
    end else begin
      ring_loss       <= ring_loss_next;
      ring_loss_count <= ring_loss_count_next;
    end
  end

  // UNIT CLOCK GATE
  // Host accesses reach the queue RAM through muxes alone and load no register here. A pop needs its
  // phase and a held head, and every ring write or drop needs event_valid or a registered push, so the
  // gate stays shut while the engine waits with empty rings. The SRAM wrapper keeps the group clock.
  // A read-ahead is covered by an unread entry and a free head slot without the reads in flight, which
  // open the gate themselves, so the read credit's adder stays out of the enable.
  assign unit_enable = spike_push
                     | spike_write_valid
                     | event_valid
                     | ((spike_unread != 8'd0) & (spike_held < 3'(HEAD_DEPTH)))
                     | ((event_unread != 9'd0) & (event_held < 3'(HEAD_DEPTH)))
                     | read_1_valid
                     | read_2_valid
                     | (spike_phase & spike_head_valid)
                     | (event_phase & event_head_valid)
                     | ring_loss
                     | flush
                     | ~rst_n;

  hs_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // CHECKS
  always @(posedge clk) begin
    if (rst_n && !unit_enable && !scan_en) begin
      closed_gate_holds: assert ({read_1_valid_next, read_1_spike_next, read_2_valid_next, read_2_spike_next}
                                   == {read_1_valid, read_1_spike, read_2_valid, read_2_spike}
                                 && spike_held_next == spike_held
                                 && spike_head_next == spike_head
                                 && event_held_next == event_held
                                 && event_head_next == event_head
                                 && {spike_write_valid_next, spike_write_entry_next, discard_after_bist_next}
                                   == {spike_write_valid, spike_write_entry, discard_after_bist}
                                 && {spike_write_pointer_next, spike_read_pointer_next, spike_count_next,
                                     spike_unread_next}
                                   == {spike_write_pointer, spike_read_pointer, spike_count, spike_unread}
                                 && {event_write_pointer_next, event_read_pointer_next, event_count_next,
                                     event_unread_next}
                                   == {event_write_pointer, event_read_pointer, event_count, event_unread}
                                 && {ring_loss_next, ring_loss_count_next} == {ring_loss, ring_loss_count});
    end
  end

endmodule
