// Queue entries to row pointers to a stream of weight words.
module hs_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,

  input  logic        spike_phase,
  input  logic        event_phase,

  input  logic        spike_head_valid,
  input  logic [10:0] spike_head_entry,
  output logic        spike_pop,
  input  logic        event_head_valid,
  input  logic [6:0]  event_head_code,
  output logic        event_pop,

  output logic        pointer_cs,
  output logic        pointer_we,
  output logic [8:0]  pointer_address,
  output logic [31:0] pointer_wdata,
  input  logic [31:0] pointer_rdata,

  output logic [3:0]  weight_cs,
  output logic        weight_we,
  output logic [8:0]  weight_address,
  output logic [63:0] weight_wdata,

  input  logic        stall,
  output logic        read_valid,
  output logic        read_load,          // read_valid, or a host read of a weight RAM
  output logic [1:0]  read_select,
  output logic        busy,

  input  logic        host_active,
  input  logic        host_pointer_cs,
  input  logic        host_pointer_we,
  input  logic [8:0]  host_pointer_address,
  input  logic [31:0] host_pointer_wdata,
  output logic [31:0] host_pointer_rdata,
  input  logic        host_weight_cs,
  input  logic        host_weight_we,
  input  logic [10:0] host_weight_address,
  input  logic [63:0] host_weight_wdata
);

  localparam int ROW_DEPTH = 3;

  logic [3:0]  spike_mask;
  logic        spike_ready;
  logic        event_ready;
  logic        expand_pending;
  logic        take_spike;
  logic        take_event;
  logic [9:0]  read_source;               // source whose pointer is read this cycle
  logic [6:0]  expand_group;              // spike entry still being expanded
  logic [3:0]  expand_mask;

  logic        pointer_read;
  logic        pointer_credit;
  logic        pointer_1_valid;
  logic        pointer_1_high;
  logic        pointer_2_valid;           // pointer_rdata holds this read
  logic        pointer_2_high;
  logic [15:0] landing_pointer;
  logic [10:0] landing_start;
  logic [4:0]  landing_length;
  logic        landing_row;

  logic [10:0] row_start [ROW_DEPTH];     // rows waiting to stream, entry 0 first
  logic [4:0]  row_length [ROW_DEPTH];
  logic [1:0]  row_count;
  logic        row_push;
  logic        row_shift;
  logic [1:0]  row_slot;

  logic        stream_active;
  logic [10:0] stream_address;
  logic [4:0]  stream_remaining;
  logic        next_available;
  logic [10:0] next_start;
  logic [4:0]  next_length;
  logic        next_taken;
  logic        stream_last;
  logic        weight_read;
  logic [10:0] issue_address;

  logic        weight_enable;
  logic [1:0]  weight_select;
  logic        weight_host_read;

  logic        unit_enable;
  logic        unit_clk;

  logic [6:0]  expand_group_next;
  logic [3:0]  expand_mask_next;
  logic        pointer_1_valid_next;
  logic        pointer_1_high_next;
  logic        pointer_2_valid_next;
  logic        pointer_2_high_next;
  logic [10:0] stream_address_next;
  logic [4:0]  stream_remaining_next;
  logic [1:0]  row_count_next;
  logic [10:0] row_start_next [ROW_DEPTH];
  logic [4:0]  row_length_next [ROW_DEPTH];
  logic        read_valid_next;
  logic        read_load_next;
  logic [1:0]  read_select_next;

  // ENTRY INTAKE
  // An entry leaves its queue head register only in the cycle in which its pointer read goes ahead.
  // The other sources of a spike entry follow from the expansion register before the next entry.
  assign spike_mask     = spike_head_entry[3:0];
  assign spike_ready    = spike_phase & spike_head_valid;
  assign event_ready    = event_phase & event_head_valid & ~event_head_code[6];
  assign expand_pending = expand_mask != 4'd0;

  // Reads stop when the row buffer could not take every pointer already in flight.
  assign pointer_credit = 3'(row_count) + 3'(pointer_1_valid) + 3'(pointer_2_valid) < 3'(ROW_DEPTH);

  assign take_spike = pointer_credit & ~expand_pending & spike_ready;
  assign take_event = pointer_credit & ~expand_pending & event_ready;
  assign spike_pop  = take_spike;
  assign event_pop  = take_event;

  // Index of the lowest set bit of a non-zero mask
  function automatic logic [1:0] lowest_bit(input logic [2:0] mask);
    return {~mask[0] & ~mask[1], ~mask[0] & (mask[1] | ~mask[2])};
  endfunction

  always_comb begin
    if (expand_pending) begin
      read_source = {1'b0, expand_group, lowest_bit(expand_mask[2:0])};
    end else if (spike_phase) begin
      read_source = {1'b0, spike_head_entry[10:4], lowest_bit(spike_mask[2:0])};
    end else begin
      read_source = {4'b1000, event_head_code[5:0]};
    end
  end

  always_comb begin
    expand_group_next = expand_group;
    expand_mask_next  = expand_mask;
    if (clear) begin
      expand_mask_next = 4'd0;
    end else if (expand_pending) begin
      if (pointer_credit) begin
        expand_mask_next = expand_mask & (expand_mask - 4'd1);
      end
    end else if (take_spike) begin
      expand_group_next = spike_head_entry[10:4];
      expand_mask_next  = spike_mask & (spike_mask - 4'd1);
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      expand_group <= 7'd0;
      expand_mask  <= 4'd0;
    end else begin
      expand_group <= expand_group_next;
      expand_mask  <= expand_mask_next;
    end
  end

  // POINTER READ
  assign pointer_read = pointer_credit & (expand_pending | (spike_ready & (spike_mask != 4'd0)) | event_ready);

  assign pointer_cs      = host_active ? host_pointer_cs : pointer_read;
  assign pointer_we      = host_active & host_pointer_we;
  assign pointer_address = host_active ? host_pointer_address : read_source[9:1];
  assign pointer_wdata   = host_pointer_wdata;
  assign host_pointer_rdata = pointer_rdata;

  // The half selects load only with their read, so they hold while no pointer is in flight.
  always_comb begin
    pointer_1_valid_next = 1'b0;
    pointer_1_high_next  = pointer_1_high;
    pointer_2_valid_next = 1'b0;
    pointer_2_high_next  = pointer_2_high;
    if (!clear) begin
      pointer_1_valid_next = pointer_read;
      pointer_2_valid_next = pointer_1_valid;
      if (pointer_read) begin
        pointer_1_high_next = read_source[0];
      end
      if (pointer_1_valid) begin
        pointer_2_high_next = pointer_1_high;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_1_valid <= 1'b0;
      pointer_1_high  <= 1'b0;
      pointer_2_valid <= 1'b0;
      pointer_2_high  <= 1'b0;
    end else begin
      pointer_1_valid <= pointer_1_valid_next;
      pointer_1_high  <= pointer_1_high_next;
      pointer_2_valid <= pointer_2_valid_next;
      pointer_2_high  <= pointer_2_high_next;
    end
  end

  assign landing_pointer = pointer_2_high ? pointer_rdata[31:16] : pointer_rdata[15:0];
  assign landing_start   = landing_pointer[10:0];
  assign landing_length  = landing_pointer[15:11];
  assign landing_row     = pointer_2_valid & (landing_length != 5'd0);

  // WEIGHT STREAM
  // An idle stream issues a row's first word straight from the landing pointer, which keeps the
  // uncontended pop to weight read at two cycles.
  assign next_available = (row_count != 2'd0) | landing_row;
  assign next_start     = (row_count != 2'd0) ? row_start[0] : landing_start;
  assign next_length    = (row_count != 2'd0) ? row_length[0] : landing_length;

  assign stream_active = stream_remaining != 5'd0;
  assign stream_last   = stream_remaining == 5'd1;
  assign issue_address = stream_active ? stream_address : next_start;
  assign weight_read   = (stream_active | next_available) & ~stall;
  assign next_taken    = next_available & weight_read & (~stream_active | stream_last);

  always_comb begin
    stream_address_next   = stream_address;
    stream_remaining_next = stream_remaining;
    if (clear) begin
      stream_remaining_next = 5'd0;
    end else if (weight_read) begin
      if (!stream_active) begin
        stream_address_next   = next_start + 11'd1;
        stream_remaining_next = next_length - 5'd1;
      end else if (stream_last && next_available) begin
        stream_address_next   = next_start;
        stream_remaining_next = next_length;
      end else begin
        stream_address_next   = stream_address + 11'd1;
        stream_remaining_next = stream_remaining - 5'd1;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_address   <= 11'd0;
      stream_remaining <= 5'd0;
    end else begin
      stream_address   <= stream_address_next;
      stream_remaining <= stream_remaining_next;
    end
  end

  // ROW BUFFER
  // Zero-length rows are not kept, so they cost no weight cycle.
  assign row_shift = next_taken & (row_count != 2'd0);
  assign row_push  = landing_row & ~(next_taken & (row_count == 2'd0));
  assign row_slot  = row_count - 2'(row_shift);

  assign row_count_next = clear ? 2'd0 : row_count - 2'(row_shift) + 2'(row_push);

  always_comb begin
    for (int i = 0; i < ROW_DEPTH; i++) begin
      row_start_next[i]  = row_start[i];
      row_length_next[i] = row_length[i];
      if (row_push && 2'(i) == row_slot) begin
        row_start_next[i]  = landing_start;
        row_length_next[i] = landing_length;
      end else if (row_shift && i < ROW_DEPTH - 1) begin
        row_start_next[i]  = row_start[(i + 1) % ROW_DEPTH];
        row_length_next[i] = row_length[(i + 1) % ROW_DEPTH];
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_count <= 2'd0;
      for (int i = 0; i < ROW_DEPTH; i++) begin
        row_start[i]  <= 11'd0;
        row_length[i] <= 5'd0;
      end
    end else begin
      row_count <= row_count_next;
      for (int i = 0; i < ROW_DEPTH; i++) begin
        row_start[i]  <= row_start_next[i];
        row_length[i] <= row_length_next[i];
      end
    end
  end

  // WEIGHT RAMS
  assign weight_enable = host_active ? host_weight_cs : weight_read;
  assign weight_select = host_active ? host_weight_address[10:9] : issue_address[10:9];
  assign weight_cs     = {4{weight_enable}} & (4'b0001 << weight_select);

  assign weight_we      = host_active & host_weight_we;
  assign weight_address = host_active ? host_weight_address[8:0] : issue_address[8:0];
  assign weight_wdata   = host_weight_wdata;

  // WORD TO CROSSBAR
  // read_valid is high in the cycle in which the selected weight RAM's DOUT is being registered, and the
  // crossbar registers it once more beside its word select. While the host owns the RAMs, the select
  // follows the host address, and read_load without read_valid moves the host word to the crossbar's
  // transport register, where the host read data is taken.
  assign weight_host_read = host_active & host_weight_cs & ~host_weight_we;

  // The select loads only with a read, since the host address changes with every register access.
  always_comb begin
    read_valid_next  = 1'b0;
    read_load_next   = 1'b0;
    read_select_next = read_select;
    if (!clear) begin
      read_valid_next = weight_read;
      read_load_next  = weight_read | weight_host_read;
      if (weight_read || weight_host_read) begin
        read_select_next = weight_select;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_load   <= 1'b0;
      read_select <= 2'd0;
    end else begin
      read_valid  <= read_valid_next;
      read_load   <= read_load_next;
      read_select <= read_select_next;
    end
  end

  assign busy = expand_pending
              | pointer_1_valid
              | pointer_2_valid
              | (row_count != 2'd0)
              | stream_active
              | read_valid;

  // UNIT CLOCK GATE
  // Open while an entry waits at a head register or anything is in flight, while read_load is up, and in
  // the cycle of a host weight read, which moves its word through read_load and read_select. The engine
  // reset and rst_n open it too, so every register is cleared on a clock edge from any start state.
  assign unit_enable = busy
                     | read_load
                     | spike_ready
                     | event_ready
                     | weight_host_read
                     | clear
                     | ~rst_n;

  hs_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // CHECKS
  // A pop into an empty fetch reads its pointer in the same cycle and, for a row that is not empty and
  // not stalled, the row's first weight word two cycles later.
  logic probe_0;
  logic probe_1;
  logic probe_2;

  assign probe_0 = ((take_spike && spike_mask != 4'd0) || take_event) && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_1 <= 1'b0;
      probe_2 <= 1'b0;
    end else begin
      probe_1 <= probe_0 && !clear;
      probe_2 <= probe_1 && !clear;
    end
  end

  always @(posedge clk) begin
    if (rst_n && !clear) begin
      pointer_read_in_pop_cycle: assert (!((take_spike && spike_mask != 4'd0) || take_event)
                                         || (pointer_read && !host_active));
      weight_read_after_pointer: assert (!probe_2 || !landing_row || stall
                                         || (weight_read && issue_address == landing_start));
      row_buffer_overflow: assert (!row_push || row_shift || row_count < 2'(ROW_DEPTH));
    end
    if (rst_n && !unit_enable && !scan_en) begin
      closed_gate_holds: assert (expand_group_next == expand_group
                                 && expand_mask_next == expand_mask
                                 && pointer_1_valid_next == pointer_1_valid
                                 && pointer_1_high_next == pointer_1_high
                                 && pointer_2_valid_next == pointer_2_valid
                                 && pointer_2_high_next == pointer_2_high
                                 && stream_address_next == stream_address
                                 && stream_remaining_next == stream_remaining
                                 && row_count_next == row_count
                                 && row_start_next == row_start
                                 && row_length_next == row_length
                                 && read_valid_next == read_valid
                                 && read_load_next == read_load
                                 && read_select_next == read_select);
    end
  end

endmodule
