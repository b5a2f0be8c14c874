// Synapse crossbar: routes each weight word to four bank FIFOs and replays conflicts in order.
module hs_xbar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,

  // FETCH
  input  logic        read_valid,
  input  logic        read_load,
  input  logic [1:0]  read_select,
  input  logic [63:0] weight_rdata_0,
  input  logic [63:0] weight_rdata_1,
  input  logic [63:0] weight_rdata_2,
  input  logic [63:0] weight_rdata_3,
  output logic        stall,
  output logic [63:0] word_rdata,       // transport register, for host reads

  // BANKS
  output logic        syn_valid_0,
  output logic [6:0]  syn_address_0,
  output logic [5:0]  syn_weight_0,
  output logic        syn_valid_1,
  output logic [6:0]  syn_address_1,
  output logic [5:0]  syn_weight_1,
  output logic        syn_valid_2,
  output logic [6:0]  syn_address_2,
  output logic [5:0]  syn_weight_2,
  output logic        syn_valid_3,
  output logic [6:0]  syn_address_3,
  output logic [5:0]  syn_weight_3,

  // STATUS
  output logic        busy
);

  // A word enters when the synapses already in a FIFO (its head included) and the
  // word's synapses to that bank are at most FIFO_DEPTH. The head is taken in every
  // cycle and the room check does not credit that, so a FIFO holds at most the head
  // register and FIFO_DEPTH - 2 stored entries at a clock edge.
  localparam int FIFO_DEPTH  = 8;
  localparam int STORE_DEPTH = FIFO_DEPTH - 2;
  localparam int SYNAPSES    = 4;

  // The stall reaches the weight read one cycle late, and a word needs three more
  // cycles from the read to the room check, so three words can follow the word
  // that raised the stall.
  localparam int SKID_DEPTH  = 3;

  // UNIT CLOCK
  logic                             unit_enable;
  logic                             unit_clk;

  // WORD
  logic                             word_valid;      // weight DOUT registered this cycle
  logic                             word_load;       // engine or host word to the transport register
  logic [3:0]                       word_select_q;   // one-hot weight RAM
  logic                             word_valid_next;
  logic                             word_load_next;
  logic [3:0]                       word_select_next;
  logic                             transport_valid_next;
  logic [63:0]                      selected;
  logic                             transport_clk;
  logic                             transport_valid_q;
  logic [63:0]                      transport_q;
  logic [63:0]                      incoming;
  logic [63:0]                      skid_head;
  logic                             from_skid_q;     // skid buffer not empty
  logic                             accept;

  // SYNAPSES
  logic [3:0][SYNAPSES-1:0]         incoming_hit;
  logic [3:0][SYNAPSES-1:0]         skid_hit;
  logic [3:0][SYNAPSES-1:0]         hit;
  logic [SYNAPSES-1:0][12:0]        incoming_entry;  // {address[6:0], weight[5:0]}
  logic [SYNAPSES-1:0][12:0]        skid_entry;
  logic [SYNAPSES-1:0][12:0]        entry;

  // BANK FIFOS
  logic [3:0]                       incoming_fits;
  logic [3:0]                       skid_fits;
  logic [3:0]                       near_full_accept;
  logic [3:0]                       near_full_reject;
  logic [3:0]                       head_valid;
  logic [3:0][12:0]                 head_entry;
  logic [3:0]                       held;

  // SKID BUFFER
  logic [SKID_DEPTH-1:0][63:0]      skid_word;
  logic [1:0]                       skid_count_q;
  logic [1:0]                       skid_read_q;
  logic [1:0]                       skid_write_q;
  logic [1:0]                       skid_count_next;
  logic                             from_skid_next;
  logic [1:0]                       skid_read_next;
  logic [1:0]                       skid_write_next;
  logic                             skid_push;
  logic                             skid_pop;
  logic [1:0]                       skid_count_accept;
  logic [1:0]                       skid_count_reject;
  logic                             stall_accept;
  logic                             stall_reject;
  logic                             stall_next;

  // CLOSED GATE CHECK
  logic [SKID_DEPTH-1:0]            skid_holds;
  logic [3:0]                       bank_holds;

  // Thresholds of the number of synapses in a word for one bank
  function automatic logic [SYNAPSES:1] at_least(input logic [SYNAPSES-1:0] h);
    at_least[1] = |h;
    at_least[2] = (h[0] && h[1]) || (h[0] && h[2]) || (h[0] && h[3])
                  || (h[1] && h[2]) || (h[1] && h[3]) || (h[2] && h[3]);
    at_least[3] = (h[0] && h[1] && h[2]) || (h[0] && h[1] && h[3])
                  || (h[0] && h[2] && h[3]) || (h[1] && h[2] && h[3]);
    at_least[4] = &h;
  endfunction

  // Skid slot after the given one
  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    if (slot == 2'(SKID_DEPTH - 1)) begin
      return 2'd0;
    end
    return slot + 2'd1;
  endfunction

  // Pointer arithmetic modulo the stored depth
  function automatic logic [2:0] wrap(input logic [3:0] position);
    if (position >= 4'(STORE_DEPTH)) begin
      return 3'(position - 4'(STORE_DEPTH));
    end
    return position[2:0];
  endfunction

  // UNIT CLOCK GATE
  // Open while a word is on its way from the fetch or a synapse is held, which includes a host weight
  // read (read_load alone), and for the engine reset and rst_n. The transport, skid and store gates
  // below stand beside it on the group clock, since nested they put a second gate delay on most of the
  // crossbar's flops, and each of their enables implies this one.
  assign unit_enable = read_load
                     | word_load
                     | busy
                     | clear
                     | ~rst_n;

  hs_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // WORD SELECT
  // The fetch's read flag crosses from the north-west in a cycle of its own and is registered here, so
  // the one-hot select starts beside the data that it picks. The select loads only with a word.
  always_comb begin
    word_valid_next  = 1'b0;
    word_load_next   = 1'b0;
    word_select_next = word_select_q;
    if (!clear) begin
      word_valid_next = read_valid;
      word_load_next  = read_load;
      if (read_load) begin
        word_select_next = 4'b0001 << read_select;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid    <= 1'b0;
      word_load     <= 1'b0;
      word_select_q <= 4'b0001;
    end else begin
      word_valid    <= word_valid_next;
      word_load     <= word_load_next;
      word_select_q <= word_select_next;
    end
  end

  assign selected = ({64{word_select_q[0]}} & weight_rdata_0)
                  | ({64{word_select_q[1]}} & weight_rdata_1)
                  | ({64{word_select_q[2]}} & weight_rdata_2)
                  | ({64{word_select_q[3]}} & weight_rdata_3);

  // TRANSPORT REGISTER
  // The selected word crosses from the weight channels in this cycle with only the select in series.
  // A host read loads the word but not its valid flag, so a host word never reaches the bank FIFOs.
  assign transport_valid_next = ~clear & word_valid;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      transport_valid_q <= 1'b0;
    end else begin
      transport_valid_q <= transport_valid_next;
    end
  end

  hs_clock_gate u_transport_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (transport_clk)
  );

  always_ff @(posedge transport_clk or negedge rst_n) begin
    if (!rst_n) begin
      transport_q <= 64'd0;
    end else begin
      transport_q <= selected;
    end
  end

  assign incoming   = transport_q;
  assign word_rdata = transport_q;

  assign skid_head = skid_word[skid_read_q];

  // SYNAPSE DECODE
  // Synapse k is {weight[5:0], target[9:0]}, and target bit 9 marks a null synapse.
  // The skid head and the incoming word are decoded and checked for room side by
  // side, so the skid flag selects only at the end of the room check.
  for (genvar k = 0; k < SYNAPSES; k++) begin : g_synapse
    assign incoming_entry[k] = {incoming[16*k+8 -: 7], incoming[16*k+15 -: 6]};
    assign skid_entry[k]     = {skid_head[16*k+8 -: 7], skid_head[16*k+15 -: 6]};

    for (genvar b = 0; b < 4; b++) begin : g_target
      assign incoming_hit[b][k] = !incoming[16*k+9] && (incoming[16*k+1 -: 2] == 2'(b));
      assign skid_hit[b][k]     = !skid_head[16*k+9] && (skid_head[16*k+1 -: 2] == 2'(b));
    end
  end

  // Words left in the skid buffer go first, so every bank sees stream order
  assign hit   = from_skid_q ? skid_hit : incoming_hit;
  assign entry = from_skid_q ? skid_entry : incoming_entry;

  // ROOM CHECK
  // A word enters whole or not at all, against the occupancy at the start of the
  // cycle. Every next state below is prepared for both outcomes and accept selects.
  assign accept = from_skid_q ? (&skid_fits) : (transport_valid_q && (&incoming_fits));

  // SKID BUFFER
  assign skid_push         = transport_valid_q && (from_skid_q || !accept);
  assign skid_pop          = from_skid_q && accept;
  assign skid_count_accept = skid_count_q + {1'b0, transport_valid_q && from_skid_q} - {1'b0, from_skid_q};
  assign skid_count_reject = skid_count_q + {1'b0, transport_valid_q};

  always_comb begin
    skid_count_next = 2'd0;
    from_skid_next  = 1'b0;
    skid_read_next  = 2'd0;
    skid_write_next = 2'd0;
    if (!clear) begin
      skid_count_next = accept ? skid_count_accept : skid_count_reject;
      from_skid_next  = accept ? (skid_count_accept != 2'd0) : (skid_count_reject != 2'd0);
      skid_read_next  = skid_pop ? next_slot(skid_read_q) : skid_read_q;
      skid_write_next = skid_push ? next_slot(skid_write_q) : skid_write_q;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count_q <= 2'd0;
      from_skid_q  <= 1'b0;
      skid_read_q  <= 2'd0;
      skid_write_q <= 2'd0;
    end else begin
      skid_count_q <= skid_count_next;
      from_skid_q  <= from_skid_next;
      skid_read_q  <= skid_read_next;
      skid_write_q <= skid_write_next;
    end
  end

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    logic        skid_enable;
    logic        skid_clk;
    logic [63:0] slot_q;

    assign skid_enable = skid_push && (skid_write_q == 2'(i)) && !clear;

    hs_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (skid_enable),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_q <= 64'd0;
      end else begin
        slot_q <= incoming;
      end
    end

    assign skid_word[i]  = slot_q;
    assign skid_holds[i] = !skid_enable || incoming == slot_q;
  end

  // BANK FIFOS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic                          head_valid_q;
    logic [12:0]                   head_entry_q;
    logic [STORE_DEPTH-1:0][12:0]  store;
    logic [2:0]                    read_pointer_q;
    logic [2:0]                    write_pointer_q;
    logic [2:0]                    stored_q;
    logic [3:0]                    count;
    logic [SYNAPSES:1]             room_for;
    logic [2:0]                    need;
    logic                          head_from_store;
    logic                          first_to_head;
    logic [SYNAPSES-1:0][2:0]      rank;
    logic [SYNAPSES-1:0]           to_store;
    logic [SYNAPSES-1:0][2:0]      position;
    logic [2:0]                    written;
    logic [12:0]                   first_entry;
    logic [3:0]                    count_accept;
    logic [3:0]                    count_reject;
    logic                          head_valid_next;
    logic [2:0]                    read_pointer_next;
    logic [2:0]                    write_pointer_next;
    logic [2:0]                    stored_next;
    logic [12:0]                   head_entry_next;
    logic [STORE_DEPTH-1:0]        entry_holds;

    assign need  = 3'(hit[b][0]) + 3'(hit[b][1]) + 3'(hit[b][2]) + 3'(hit[b][3]);
    assign count = {1'b0, stored_q} + {3'd0, head_valid_q};

    // Room thresholds come from the registers alone, so only the word's own
    // decode is in series with the accept.
    for (genvar n = 1; n <= SYNAPSES; n++) begin : g_room
      assign room_for[n] = (count <= 4'(FIFO_DEPTH - n));
    end

    assign incoming_fits[b] = &(~at_least(incoming_hit[b]) | room_for);
    assign skid_fits[b]     = &(~at_least(skid_hit[b]) | room_for);

    // The head register is taken by the bank every cycle. It refills from the store
    // when that holds entries, else from the first synapse of an entering word.
    assign head_from_store = (stored_q != 3'd0);
    assign first_to_head   = !head_from_store;

    // Slot order: rank counts the earlier synapses of the word for this bank
    assign rank[0] = 3'd0;
    assign rank[1] = 3'(hit[b][0]);
    assign rank[2] = 3'(hit[b][0]) + 3'(hit[b][1]);
    assign rank[3] = 3'(hit[b][0]) + 3'(hit[b][1]) + 3'(hit[b][2]);

    for (genvar k = 0; k < SYNAPSES; k++) begin : g_position
      assign to_store[k] = hit[b][k] && !(first_to_head && rank[k] == 3'd0);
      assign position[k] = wrap({1'b0, write_pointer_q} + {1'b0, rank[k]} - {3'd0, first_to_head});
    end

    assign written = need - {2'd0, first_to_head && (need != 3'd0)};

    always_comb begin
      first_entry = entry[3];
      for (int k = SYNAPSES - 1; k >= 0; k--) begin
        if (hit[b][k]) begin
          first_entry = entry[k];
        end
      end
    end

    // Occupancy after this cycle, for the registered stall
    assign count_accept        = count - {3'd0, head_valid_q} + {1'b0, need};
    assign count_reject        = count - {3'd0, head_valid_q};
    assign near_full_accept[b] = (4'(FIFO_DEPTH) - count_accept) < 4'(SYNAPSES);
    assign near_full_reject[b] = (4'(FIFO_DEPTH) - count_reject) < 4'(SYNAPSES);

    // HEAD AND POINTERS
    always_comb begin
      head_valid_next    = 1'b0;
      read_pointer_next  = 3'd0;
      write_pointer_next = 3'd0;
      stored_next        = 3'd0;
      if (!clear) begin
        write_pointer_next = write_pointer_q;
        if (accept) begin
          head_valid_next    = head_from_store || (need != 3'd0);
          stored_next        = stored_q - {2'd0, head_from_store} + written;
          write_pointer_next = wrap({1'b0, write_pointer_q} + {1'b0, written});
        end else begin
          head_valid_next = head_from_store;
          stored_next     = stored_q - {2'd0, head_from_store};
        end
        read_pointer_next = head_from_store ? wrap({1'b0, read_pointer_q} + 4'd1) : read_pointer_q;
      end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        head_valid_q    <= 1'b0;
        read_pointer_q  <= 3'd0;
        write_pointer_q <= 3'd0;
        stored_q        <= 3'd0;
      end else begin
        head_valid_q    <= head_valid_next;
        read_pointer_q  <= read_pointer_next;
        write_pointer_q <= write_pointer_next;
        stored_q        <= stored_next;
      end
    end

    // The head entry loads only for a valid head, so it holds with the crossbar idle while a host read
    // moves the transport register.
    always_comb begin
      head_entry_next = head_entry_q;
      if (head_valid_next) begin
        head_entry_next = head_from_store ? store[read_pointer_q] : first_entry;
      end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        head_entry_q <= 13'd0;
      end else begin
        head_entry_q <= head_entry_next;
      end
    end

    // STORE
    // Each entry has its own clock gate, since entries load only on a conflict.
    for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
      logic                store_select;
      logic                store_clk;
      logic [12:0]         store_data;
      logic [12:0]         entry_q;

      always_comb begin
        store_select = 1'b0;
        store_data   = 13'd0;
        for (int k = 0; k < SYNAPSES; k++) begin
          if (to_store[k] && position[k] == 3'(i)) begin
            store_select = 1'b1;
            store_data   = store_data | entry[k];
          end
        end
      end

      hs_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (accept && store_select && !clear),
        .test_enable (scan_en),
        .gated_clk   (store_clk)
      );

      always_ff @(posedge store_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_q <= 13'd0;
        end else begin
          entry_q <= store_data;
        end
      end

      assign store[i]       = entry_q;
      assign entry_holds[i] = !(accept && store_select && !clear) || store_data == entry_q;
    end

    assign bank_holds[b] = head_valid_next == head_valid_q
                           && read_pointer_next == read_pointer_q
                           && write_pointer_next == write_pointer_q
                           && stored_next == stored_q
                           && head_entry_next == head_entry_q
                           && (&entry_holds);

    assign head_valid[b] = head_valid_q;
    assign head_entry[b] = head_entry_q;
    assign held[b]       = head_valid_q || head_from_store;
  end

  // STALL
  // Raised while the skid buffer holds a word or a FIFO could not take a full word.
  // A word is then blocked only after the stall has been raised, so the skid buffer
  // takes only the words already past the weight read.
  assign stall_accept = (skid_count_accept != 2'd0) || (|near_full_accept);
  assign stall_reject = (skid_count_reject != 2'd0) || (|near_full_reject);

  assign stall_next = clear ? 1'b0 : (accept ? stall_accept : stall_reject);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  // OUTPUTS
  assign syn_valid_0   = head_valid[0];
  assign syn_address_0 = head_entry[0][12:6];
  assign syn_weight_0  = head_entry[0][5:0];
  assign syn_valid_1   = head_valid[1];
  assign syn_address_1 = head_entry[1][12:6];
  assign syn_weight_1  = head_entry[1][5:0];
  assign syn_valid_2   = head_valid[2];
  assign syn_address_2 = head_entry[2][12:6];
  assign syn_weight_2  = head_entry[2][5:0];
  assign syn_valid_3   = head_valid[3];
  assign syn_address_3 = head_entry[3][12:6];
  assign syn_weight_3  = head_entry[3][5:0];

  assign busy = word_valid || transport_valid_q || from_skid_q || (|held);

  // CHECKS
  // The engine reset empties the crossbar at the next edge.
  always @(posedge clk) begin
    if (rst_n) begin
      skid_overflow: assert (!(skid_push && skid_count_q == 2'(SKID_DEPTH)));
      empty_after_clear: assert (!$past(clear) || (!busy && !stall && skid_count_q == 2'd0));
    end
    if (rst_n && !unit_enable && !scan_en) begin
      closed_gate_holds_word: assert (word_valid_next == word_valid
                                      && word_load_next == word_load
                                      && word_select_next == word_select_q
                                      && transport_valid_next == transport_valid_q
                                      && (!word_load || selected == transport_q)
                                      && stall_next == stall);
      closed_gate_holds_skid: assert (skid_count_next == skid_count_q
                                      && from_skid_next == from_skid_q
                                      && skid_read_next == skid_read_q
                                      && skid_write_next == skid_write_q
                                      && (&skid_holds));
      closed_gate_holds_banks: assert (&bank_holds);
    end
  end

endmodule
