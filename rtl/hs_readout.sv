// Sweep readout: spike entries for the queue and the class argmax.
module hs_readout #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  clear,

  // LANE RESULTS
  input  logic [LANES-1:0]      result_valid,
  input  logic [LANES-1:0][6:0] result_group,
  input  logic [3:0]            result_fire,       // bank order
  input  logic [3:0][15:0]      result_membrane,   // bank order
  input  logic [LANES-1:0]      lane_done,

  // QUEUE
  output logic                  spike_push,
  output logic [10:0]           spike_entry,

  // SEQUENCER
  output logic                  sweep_done,
  output logic [3:0]            class_id
);

  // A negative lane count fails elaboration when LANES is neither 2 nor 4
  localparam int LANE_COUNT = (LANES == 2 || LANES == 4) ? LANES : -1;
  localparam logic [LANES-1:0] ALL_LANES      = {LANE_COUNT{1'b1}};
  localparam logic [15:0]      MOST_NEGATIVE  = 16'h8000;

  // UNIT CLOCK GATE
  logic                unit_enable;
  logic                unit_clk;

  // GROUP
  logic signed [15:0]  membrane [4];
  logic                group_valid;
  logic [6:0]          group;
  logic                readout_group;
  logic                finishing;
  logic                finish_pending_q;

  // SPIKE ENTRIES
  logic                spike_push_next;
  logic                spike_entry_load;
  logic [10:0]         spike_entry_next;

  // PAIR STAGE
  logic                pair_second_01;
  logic                pair_second_23;
  logic                pair_valid_q;
  logic                pair_first_q;
  logic [1:0]          pair_group_q;
  logic signed [15:0]  pair_value_01_q;
  logic signed [15:0]  pair_value_23_q;
  logic                pair_second_01_q;
  logic                pair_second_23_q;
  logic                pair_take;
  logic                pair_load;
  logic                pair_valid_next;
  logic                pair_first_next;
  logic [1:0]          pair_group_next;
  logic signed [15:0]  pair_value_01_next;
  logic signed [15:0]  pair_value_23_next;
  logic                pair_second_01_next;
  logic                pair_second_23_next;

  // RUNNING MAXIMUM
  logic signed [15:0]  base_value;
  logic [3:0]          base_index;
  logic                above_01;
  logic                above_23;
  logic                second_over_first;
  logic signed [15:0]  best_value_q;
  logic [3:0]          best_index_q;
  logic                best_load;
  logic signed [15:0]  best_value_next;
  logic [3:0]          best_index_next;

  // SWEEP DONE
  logic                class_take;
  logic                class_load;
  logic [3:0]          class_next;
  logic                finish_pending_next;
  logic                sweep_done_next;

  // The lanes run in lock step, so lane 0 stands for all of them
  assign group_valid   = result_valid[0];
  assign group         = result_group[0];
  assign readout_group = (group[6:2] == 5'b11111);

  for (genvar b = 0; b < 4; b++) begin : g_membrane
    assign membrane[b] = result_membrane[b];
  end

  // UNIT CLOCK GATE
  // The gate is open while reset is asserted, so that every register is cleared on a clock edge from any
  // start state. A two-state simulation applies the asynchronous clear only on a reset or clock edge.
  assign unit_enable = !rst_n
                    || clear
                    || group_valid
                    || spike_push
                    || pair_valid_q
                    || finishing
                    || sweep_done;

  hs_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // SPIKE ENTRIES
  // Groups arrive at most every second cycle, so pushes are spaced as the queue needs.
  assign spike_push_next  = !clear && group_valid && (result_fire != 4'd0);
  assign spike_entry_load = clear || group_valid;
  assign spike_entry_next = clear ? 11'd0 : {group, result_fire};

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      spike_push  <= 1'b0;
      spike_entry <= 11'd0;
    end else begin
      spike_push <= spike_push_next;
      if (spike_entry_load) begin
        spike_entry <= spike_entry_next;
      end
    end
  end

  // PAIR STAGE
  // Ties keep the lower bank, so the lowest neuron index wins.
  assign pair_second_01  = membrane[1] > membrane[0];
  assign pair_second_23  = membrane[3] > membrane[2];
  assign pair_take       = group_valid && readout_group;
  assign pair_load       = clear || pair_take;
  assign pair_valid_next = !clear && pair_take;

  always_comb begin
    if (clear) begin
      pair_first_next     = 1'b0;
      pair_group_next     = 2'd0;
      pair_value_01_next  = 16'sd0;
      pair_value_23_next  = 16'sd0;
      pair_second_01_next = 1'b0;
      pair_second_23_next = 1'b0;
    end else begin
      pair_first_next     = (group[1:0] == 2'd0);
      pair_group_next     = group[1:0];
      pair_value_01_next  = pair_second_01 ? membrane[1] : membrane[0];
      pair_value_23_next  = pair_second_23 ? membrane[3] : membrane[2];
      pair_second_01_next = pair_second_01;
      pair_second_23_next = pair_second_23;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid_q     <= 1'b0;
      pair_first_q     <= 1'b0;
      pair_group_q     <= 2'd0;
      pair_value_01_q  <= 16'sd0;
      pair_value_23_q  <= 16'sd0;
      pair_second_01_q <= 1'b0;
      pair_second_23_q <= 1'b0;
    end else begin
      pair_valid_q <= pair_valid_next;
      if (pair_load) begin
        pair_first_q     <= pair_first_next;
        pair_group_q     <= pair_group_next;
        pair_value_01_q  <= pair_value_01_next;
        pair_value_23_q  <= pair_value_23_next;
        pair_second_01_q <= pair_second_01_next;
        pair_second_23_q <= pair_second_23_next;
      end
    end
  end

  // RUNNING MAXIMUM
  // The first readout group starts from the most negative membrane at class 0, and a
  // later candidate replaces the maximum only when strictly greater.
  assign base_value        = pair_first_q ? MOST_NEGATIVE : best_value_q;
  assign base_index        = pair_first_q ? 4'd0 : best_index_q;
  assign above_01          = pair_value_01_q > base_value;
  assign above_23          = pair_value_23_q > base_value;
  assign second_over_first = pair_value_23_q > pair_value_01_q;
  assign best_load         = clear || pair_valid_q;

  always_comb begin
    if (clear) begin
      best_value_next = MOST_NEGATIVE;
      best_index_next = 4'd0;
    end else if (above_23 && second_over_first) begin
      best_value_next = pair_value_23_q;
      best_index_next = {pair_group_q, 1'b1, pair_second_23_q};
    end else if (above_01) begin
      best_value_next = pair_value_01_q;
      best_index_next = {pair_group_q, 1'b0, pair_second_01_q};
    end else begin
      best_value_next = base_value;
      best_index_next = base_index;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_value_q <= MOST_NEGATIVE;
      best_index_q <= 4'd0;
    end else if (best_load) begin
      best_value_q <= best_value_next;
      best_index_q <= best_index_next;
    end
  end

  // SWEEP DONE
  // The lanes report done after their last write. The class is taken once the
  // last readout group has left the pair stage.
  assign finishing           = finish_pending_q || (lane_done == ALL_LANES);
  assign class_take          = finishing && !pair_valid_q;
  assign class_load          = clear || class_take;
  assign class_next          = clear ? 4'd0 : best_index_q;
  assign finish_pending_next = !clear && finishing && pair_valid_q;
  assign sweep_done_next     = !clear && class_take;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_pending_q <= 1'b0;
      sweep_done       <= 1'b0;
      class_id         <= 4'd0;
    end else begin
      finish_pending_q <= finish_pending_next;
      sweep_done       <= sweep_done_next;
      if (class_load) begin
        class_id <= class_next;
      end
    end
  end

  // LOCK STEP CHECK
  always @(posedge clk) begin
    if (rst_n) begin
      for (int i = 1; i < LANES; i++) begin
        assert (result_valid[i] == result_valid[0]);
        assert (!result_valid[0] || result_group[i] == result_group[0]);
        assert (lane_done[i] == lane_done[0]);
      end
    end
  end

  // GATE CHECK
  // While the gate is closed, no register may be due to change.
  always @(posedge clk) begin
    if (rst_n && !scan_en && !unit_enable) begin
      closed_gate_holds: assert (
        spike_push_next == spike_push
        && (!spike_entry_load || spike_entry_next == spike_entry)
        && pair_valid_next == pair_valid_q
        && (!pair_load
            || {pair_first_next, pair_group_next, pair_value_01_next, pair_value_23_next, pair_second_01_next,
                pair_second_23_next}
              == {pair_first_q, pair_group_q, pair_value_01_q, pair_value_23_q, pair_second_01_q, pair_second_23_q})
        && (!best_load || {best_value_next, best_index_next} == {best_value_q, best_index_q})
        && {finish_pending_next, sweep_done_next} == {finish_pending_q, sweep_done}
        && (!class_load || class_next == class_id));
    end
  end

endmodule
