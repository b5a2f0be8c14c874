// Neuron update lane: sweeps its banks group by group, one neuron every two cycles.
module hs_lane #(
  parameter int BANKS_PER_LANE = 1,
  parameter int FIRST_BANK     = 0
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                clear,
  input  logic                                sweep_start,

  // BANK PORTS
  output logic [BANKS_PER_LANE-1:0]           lane_read,
  output logic [BANKS_PER_LANE-1:0]           lane_write,
  output logic [6:0]                          lane_address,
  output logic [31:0]                         lane_wdata,
  input  logic [BANKS_PER_LANE-1:0][31:0]     state,
  input  logic [BANKS_PER_LANE-1:0][31:0]     parameters,

  // RESULTS
  output logic                                result_valid,
  output logic [6:0]                          result_group,
  output logic [BANKS_PER_LANE-1:0]           result_fire,
  output logic [BANKS_PER_LANE-1:0][15:0]     result_membrane,
  output logic                                done
);

  // A negative bank count fails elaboration on an illegal lane configuration
  localparam bit CONFIG_LEGAL = (BANKS_PER_LANE == 1 || BANKS_PER_LANE == 2)
                                && (FIRST_BANK % BANKS_PER_LANE == 0)
                                && (FIRST_BANK + BANKS_PER_LANE <= 4);
  localparam int LANE_BANKS = CONFIG_LEGAL ? BANKS_PER_LANE : -1;
  localparam logic [BANKS_PER_LANE-1:0] NO_BANK    = {LANE_BANKS{1'b0}};
  localparam logic [BANKS_PER_LANE-1:0] FIRST_SLOT = BANKS_PER_LANE'(1);
  localparam logic [6:0]                LAST_GROUP = 7'd127;

  // UNIT CLOCK GATE
  logic                      unit_enable;
  logic                      unit_clk;

  // READ ISSUE
  logic                      reading_q;
  logic                      gap_q;
  logic [6:0]                read_group_q;
  logic [BANKS_PER_LANE-1:0] read_slot_q;
  logic                      issue;
  logic                      issue_last;
  logic [BANKS_PER_LANE-1:0] read_slot_rotated;
  logic                      reading_next;
  logic                      gap_next;
  logic [6:0]                read_group_next;
  logic [BANKS_PER_LANE-1:0] read_slot_next;

  // PORT REGISTERS
  logic [BANKS_PER_LANE-1:0] lane_read_next;
  logic [BANKS_PER_LANE-1:0] lane_write_next;
  logic [6:0]                lane_address_next;

  // PIPELINE CONTROL
  logic [4:1]                valid_q;      // neuron read 1 to 4 cycles ago
  logic [6:0]                write_group_q;
  logic [BANKS_PER_LANE-1:0] write_slot_q;
  logic [BANKS_PER_LANE-1:0] write_slot_rotated;
  logic                      write_last;
  logic                      last_write_q;
  logic                      readout_neuron;
  logic                      result_valid_q;
  logic [6:0]                result_group_q;
  logic [4:1]                valid_next;
  logic [6:0]                write_group_next;
  logic [BANKS_PER_LANE-1:0] write_slot_next;
  logic                      last_write_next;
  logic                      done_next;
  logic                      result_valid_next;
  logic [6:0]                result_group_next;
  logic                      rotation_holds;   // bank pair registers, for the gate check

  // DATAPATH
  logic [31:0]               state_selected;
  logic [31:0]               parameters_selected;
  logic signed [15:0]        membrane;
  logic [15:0]               adaptation;
  logic [3:0]                membrane_leak;
  logic [3:0]                adaptation_leak;
  logic signed [15:0]        base_threshold;
  logic [3:0]                threshold_scale;
  logic [3:0]                adaptation_increment;
  logic signed [15:0]        membrane_drop;
  logic [15:0]               adaptation_drop;

  logic                      leak_load;
  logic signed [15:0]        leaked_membrane_next;
  logic [15:0]               leaked_adaptation_next;
  logic signed [15:0]        leaked_membrane_q;
  logic [15:0]               leaked_adaptation_q;
  logic signed [15:0]        base_threshold_q;
  logic [3:0]                scale_q;
  logic [3:0]                increment_q;

  logic                      threshold_load;
  logic signed [15:0]        threshold_membrane_q;
  logic [15:0]               threshold_adaptation_q;
  logic signed [17:0]        adaptation_term;
  logic signed [17:0]        threshold_next;
  logic signed [17:0]        threshold_q;
  logic [3:0]                threshold_increment_q;
  logic                      threshold_readout_q;

  logic                      fire;
  logic [8:0]                raised_upper;
  logic [15:0]               raised_adaptation;
  logic [31:0]               state_next;

  logic                      fire_load;
  logic                      results_hold;     // held results of a bank pair, for the gate check
  logic [31:0]               wdata_q;
  logic                      fire_q;

  // UNIT CLOCK GATE
  // The gate is open while reset is asserted, so that every register is cleared on a clock edge from any
  // start state. A two-state simulation applies the asynchronous clear only on a reset or clock edge.
  assign unit_enable = !rst_n
                    || clear
                    || sweep_start
                    || reading_q
                    || gap_q
                    || (lane_read != NO_BANK)
                    || (lane_write != NO_BANK)
                    || (valid_q != 4'd0)
                    || last_write_q
                    || done
                    || result_valid_q;

  hs_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // READ ISSUE
  // Reads go out every second cycle, so every write falls into a free port A slot.
  assign issue      = reading_q && !gap_q;
  assign issue_last = (read_group_q == LAST_GROUP) && read_slot_q[BANKS_PER_LANE-1];

  always_comb begin
    reading_next    = reading_q;
    gap_next        = 1'b0;
    read_group_next = read_group_q;
    read_slot_next  = read_slot_q;
    if (clear) begin
      reading_next    = 1'b0;
      read_group_next = 7'd0;
      read_slot_next  = FIRST_SLOT;
    end else if (sweep_start) begin
      reading_next    = 1'b1;
      read_group_next = 7'd0;
      read_slot_next  = FIRST_SLOT;
    end else if (issue) begin
      gap_next       = 1'b1;
      read_slot_next = read_slot_rotated;
      if (read_slot_q[BANKS_PER_LANE-1]) begin
        read_group_next = read_group_q + 7'd1;
      end
      if (issue_last) begin
        reading_next = 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q    <= 1'b0;
      gap_q        <= 1'b0;
      read_group_q <= 7'd0;
      read_slot_q  <= FIRST_SLOT;
    end else begin
      reading_q    <= reading_next;
      gap_q        <= gap_next;
      read_group_q <= read_group_next;
      read_slot_q  <= read_slot_next;
    end
  end

  // PORT REGISTERS
  always_comb begin
    if (clear) begin
      lane_read_next    = NO_BANK;
      lane_write_next   = NO_BANK;
      lane_address_next = 7'd0;
    end else begin
      lane_read_next  = issue ? read_slot_q : NO_BANK;
      lane_write_next = valid_q[4] ? write_slot_q : NO_BANK;
      if (valid_q[4]) begin
        lane_address_next = write_group_q;
      end else if (issue) begin
        lane_address_next = read_group_q;
      end else begin
        lane_address_next = lane_address;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_read    <= NO_BANK;
      lane_write   <= NO_BANK;
      lane_address <= 7'd0;
    end else begin
      lane_read    <= lane_read_next;
      lane_write   <= lane_write_next;
      lane_address <= lane_address_next;
    end
  end

  // PIPELINE CONTROL
  // Read in cycle 0, data from cycle 2, stages in cycles 2 to 4, write in cycle 5.
  assign write_last     = (write_group_q == LAST_GROUP) && write_slot_q[BANKS_PER_LANE-1];
  assign readout_neuron = (write_group_q[6:2] == 5'b11111);

  always_comb begin
    if (clear || sweep_start) begin
      valid_next        = 4'd0;
      write_group_next  = 7'd0;
      write_slot_next   = FIRST_SLOT;
      last_write_next   = 1'b0;
      done_next         = 1'b0;
      result_valid_next = 1'b0;
      result_group_next = 7'd0;
    end else begin
      valid_next        = {valid_q[3:1], |lane_read};
      last_write_next   = valid_q[4] && write_last;
      done_next         = last_write_q;
      result_valid_next = valid_q[4] && write_slot_q[BANKS_PER_LANE-1];
      result_group_next = result_group_q;
      write_slot_next   = write_slot_q;
      write_group_next  = write_group_q;
      if (valid_q[4]) begin
        result_group_next = write_group_q;
        write_slot_next   = write_slot_rotated;
        if (write_slot_q[BANKS_PER_LANE-1]) begin
          write_group_next = write_group_q + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q        <= 4'd0;
      write_group_q  <= 7'd0;
      write_slot_q   <= FIRST_SLOT;
      last_write_q   <= 1'b0;
      done           <= 1'b0;
      result_valid_q <= 1'b0;
      result_group_q <= 7'd0;
    end else begin
      valid_q        <= valid_next;
      write_group_q  <= write_group_next;
      write_slot_q   <= write_slot_next;
      last_write_q   <= last_write_next;
      done           <= done_next;
      result_valid_q <= result_valid_next;
      result_group_q <= result_group_next;
    end
  end

  // BANK ROTATION
  if (BANKS_PER_LANE == 1) begin : g_single_bank
    assign read_slot_rotated   = FIRST_SLOT;
    assign write_slot_rotated  = FIRST_SLOT;
    assign state_selected      = state[0];
    assign parameters_selected = parameters[0];
    assign rotation_holds      = 1'b1;
  end else begin : g_bank_pair
    logic second_read_q;     // second bank read in the last cycle
    logic select_second_q;   // stage 1 works on the second bank
    logic second_read_next;
    logic select_second_load;
    logic select_second_next;

    assign second_read_next   = !clear && lane_read[1];
    assign select_second_load = clear || valid_q[1];
    assign select_second_next = !clear && second_read_q;

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        second_read_q   <= 1'b0;
        select_second_q <= 1'b0;
      end else begin
        second_read_q <= second_read_next;
        if (select_second_load) begin
          select_second_q <= select_second_next;
        end
      end
    end

    assign read_slot_rotated   = {read_slot_q[0], read_slot_q[1]};
    assign write_slot_rotated  = {write_slot_q[0], write_slot_q[1]};
    assign state_selected      = select_second_q ? state[1] : state[0];
    assign parameters_selected = select_second_q ? parameters[1] : parameters[0];
    assign rotation_holds      = (second_read_next == second_read_q)
                              && (!select_second_load || select_second_next == select_second_q);
  end

  // STAGE 1: LEAK
  assign membrane             = state_selected[15:0];
  assign adaptation           = state_selected[31:16];
  assign base_threshold       = parameters_selected[15:0];
  assign membrane_leak        = parameters_selected[19:16];
  assign adaptation_leak      = parameters_selected[23:20];
  assign threshold_scale      = parameters_selected[27:24];
  assign adaptation_increment = parameters_selected[31:28];
  assign membrane_drop        = (membrane_leak == 4'd0) ? 16'sd0 : (membrane >>> membrane_leak);
  assign adaptation_drop      = (adaptation_leak == 4'd0) ? 16'd0 : (adaptation >> adaptation_leak);

  assign leaked_membrane_next   = membrane - membrane_drop;
  assign leaked_adaptation_next = adaptation - adaptation_drop;

  // Each stage loads once a neuron, in the first of the two cycles that the neuron spends in front of it,
  // and holds in every other cycle.
  assign leak_load = valid_q[2];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      leaked_membrane_q   <= 16'sd0;
      leaked_adaptation_q <= 16'd0;
      base_threshold_q    <= 16'sd0;
      scale_q             <= 4'd0;
      increment_q         <= 4'd0;
    end else if (leak_load) begin
      leaked_membrane_q   <= leaked_membrane_next;
      leaked_adaptation_q <= leaked_adaptation_next;
      base_threshold_q    <= base_threshold;
      scale_q             <= threshold_scale;
      increment_q         <= adaptation_increment;
    end
  end

  // STAGE 2: THRESHOLD
  assign adaptation_term = {2'b00, leaked_adaptation_q >> scale_q};
  assign threshold_next  = 18'(base_threshold_q) + adaptation_term;
  assign threshold_load  = valid_q[3];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_membrane_q   <= 16'sd0;
      threshold_adaptation_q <= 16'd0;
      threshold_q            <= 18'sd0;
      threshold_increment_q  <= 4'd0;
      threshold_readout_q    <= 1'b0;
    end else if (threshold_load) begin
      threshold_membrane_q   <= leaked_membrane_q;
      threshold_adaptation_q <= leaked_adaptation_q;
      threshold_q            <= threshold_next;
      threshold_increment_q  <= increment_q;
      threshold_readout_q    <= readout_neuron;
    end
  end

  // STAGE 3: FIRE AND RESET
  assign fire              = !threshold_readout_q && (18'(threshold_membrane_q) >= threshold_q);
  assign raised_upper      = {1'b0, threshold_adaptation_q[15:8]} + {5'd0, threshold_increment_q};
  assign raised_adaptation = raised_upper[8] ? 16'hFFFF : {raised_upper[7:0], threshold_adaptation_q[7:0]};
  assign state_next        = fire ? {raised_adaptation, 16'd0}
                                  : {threshold_adaptation_q, threshold_membrane_q};
  assign fire_load         = valid_q[4];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      wdata_q <= 32'd0;
      fire_q  <= 1'b0;
    end else if (fire_load) begin
      wdata_q <= state_next;
      fire_q  <= fire;
    end
  end

  assign lane_wdata = wdata_q;

  // RESULTS
  // The last bank of a group is read from the write register, the first one is held.
  if (BANKS_PER_LANE == 1) begin : g_result_direct
    assign result_fire[0]     = fire_q;
    assign result_membrane[0] = wdata_q[15:0];
    assign results_hold       = 1'b1;
  end else begin : g_result_held
    logic        held_fire_q;
    logic [15:0] held_membrane_q;
    logic        held_load;

    assign held_load = valid_q[4] && write_slot_q[0];

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_fire_q     <= 1'b0;
        held_membrane_q <= 16'd0;
      end else if (held_load) begin
        held_fire_q     <= fire;
        held_membrane_q <= state_next[15:0];
      end
    end

    assign result_fire     = {fire_q, held_fire_q};
    assign result_membrane = {wdata_q[15:0], held_membrane_q};
    assign results_hold    = !held_load || ({held_fire_q, held_membrane_q} == {fire, state_next[15:0]});
  end

  assign result_valid = result_valid_q;
  assign result_group = result_group_q;

  // CHECKS
  // While the gate is closed, no register may be due to change.
  always @(posedge clk) begin
    if (rst_n && !scan_en && !unit_enable) begin
      closed_gate_holds: assert (
        {reading_next, gap_next, read_group_next, read_slot_next}
          == {reading_q, gap_q, read_group_q, read_slot_q}
        && {lane_read_next, lane_write_next, lane_address_next} == {lane_read, lane_write, lane_address}
        && {valid_next, write_group_next, write_slot_next, last_write_next, done_next, result_valid_next,
            result_group_next}
          == {valid_q, write_group_q, write_slot_q, last_write_q, done, result_valid_q, result_group_q}
        && rotation_holds
        && (!leak_load
            || {leaked_membrane_next, leaked_adaptation_next, base_threshold, threshold_scale, adaptation_increment}
              == {leaked_membrane_q, leaked_adaptation_q, base_threshold_q, scale_q, increment_q})
        && (!threshold_load
            || {leaked_membrane_q, leaked_adaptation_q, threshold_next, increment_q, readout_neuron}
              == {threshold_membrane_q, threshold_adaptation_q, threshold_q, threshold_increment_q,
                  threshold_readout_q})
        && (!fire_load || {state_next, fire} == {wdata_q, fire_q})
        && results_hold);
    end
  end

endmodule
