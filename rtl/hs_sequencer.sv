// Timestep control, step count, class register and performance counters.
module hs_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,

  input  logic        run,
  input  logic        bist_active,

  input  logic        spike_empty,
  input  logic        event_head_valid,
  input  logic        event_head_end,
  output logic        event_pop,

  input  logic        fetch_busy,
  input  logic        xbar_busy,
  input  logic [3:0]  bank_busy,
  input  logic [3:0]  accumulate,

  output logic        spike_phase,
  output logic        event_phase,
  output logic        sweep_start,
  output logic        sweep_active,
  input  logic        sweep_done,
  input  logic [3:0]  readout_class,

  output logic        host_active,
  output logic        engine_idle,
  output logic        step_done,
  output logic [3:0]  class_id,
  output logic [31:0] step_count,
  output logic [31:0] prop_cycles,
  output logic [31:0] synapse_count
);

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    SPIKE  = 3'd1,
    EVENT  = 3'd2,
    DRAIN  = 3'd3,
    SWEEP  = 3'd4,
    REPORT = 3'd5
  } state_t;

  state_t      state;
  logic        end_of_step;
  logic        pipeline_idle;
  logic [3:0]  accumulate_q;
  logic [2:0]  accumulate_sum;

  logic        propagating;
  logic        unit_enable;
  logic        unit_clk;
  logic        counter_enable;
  logic        counter_clk;
  logic [31:0] step_count_next;
  logic [3:0]  accumulate_next;
  logic [31:0] prop_cycles_next;
  logic [31:0] synapse_count_next;

  // STEP CONTROL
  assign end_of_step   = (state == EVENT) & event_head_valid & event_head_end;
  assign event_pop     = end_of_step;

  // Each unit's busy covers the stage that feeds the next unit, so a synapse in flight always
  // shows in at least one of them.
  assign pipeline_idle = ~fetch_busy & ~xbar_busy & (bank_busy == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      sweep_start <= 1'b0;
    end else if (clear) begin
      state       <= IDLE;
      sweep_start <= 1'b0;
    end else begin
      sweep_start <= 1'b0;
      case (state)
        IDLE: begin
          if (run && !bist_active) begin
            state <= SPIKE;
          end
        end
        SPIKE: begin
          if (spike_empty) begin
            state <= EVENT;
          end
        end
        EVENT: begin
          if (end_of_step) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (pipeline_idle) begin
            state       <= SWEEP;
            sweep_start <= 1'b1;
          end
        end
        SWEEP: begin
          if (sweep_done) begin
            state <= REPORT;
          end
        end
        default: begin                  // REPORT
          if (run) begin
            state <= SPIKE;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign spike_phase  = state == SPIKE;
  assign event_phase  = state == EVENT;
  assign sweep_active = state == SWEEP;
  assign engine_idle  = state == IDLE;
  assign step_done    = state == REPORT;

  // Host ownership of the memories follows STATUS.stopped one cycle late, when no engine access is left.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_active <= 1'b0;
    end else begin
      host_active <= (state == IDLE) & ~run & ~clear & ~bist_active;
    end
  end

  // STEP RESULT
  // The class register stays on the ungated clock with the step control. Behind the counters' gate it
  // would bring the readout's sweep_done into the enable for four flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_id <= 4'd0;
    end else if (clear) begin
      class_id <= 4'd0;
    end else if (state == SWEEP && sweep_done) begin
      class_id <= readout_class;
    end
  end

  // COUNTER CLOCK GATES
  // PROP_CYCLES counts every cycle of a step, the engine's wait for events included, so it has a gate of
  // its own. The step count, the accumulate copy and the synapse count change only in REPORT and while
  // accumulates are in flight, so their gate stays shut while the engine waits.
  assign propagating = (state == SPIKE) | (state == EVENT) | (state == DRAIN);

  assign counter_enable = propagating
                        | clear
                        | ~rst_n;

  assign unit_enable = (state == REPORT)
                     | (accumulate != 4'd0)
                     | (accumulate_q != 4'd0)
                     | clear
                     | ~rst_n;

  hs_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  hs_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // STEP AND PERFORMANCE COUNTERS
  assign accumulate_sum = 3'(accumulate_q[0]) + 3'(accumulate_q[1]) + 3'(accumulate_q[2]) + 3'(accumulate_q[3]);

  always_comb begin
    step_count_next    = 32'd0;
    accumulate_next    = 4'd0;
    prop_cycles_next   = 32'd0;
    synapse_count_next = 32'd0;
    if (!clear) begin
      step_count_next    = (state == REPORT) ? step_count + 32'd1 : step_count;
      accumulate_next    = accumulate;
      prop_cycles_next   = propagating ? prop_cycles + 32'd1 : prop_cycles;
      synapse_count_next = synapse_count + 32'(accumulate_sum);
    end
  end

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      prop_cycles <= 32'd0;
    end else begin
      prop_cycles <= prop_cycles_next;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count    <= 32'd0;
      accumulate_q  <= 4'd0;
      synapse_count <= 32'd0;
    end else begin
      step_count    <= step_count_next;
      accumulate_q  <= accumulate_next;
      synapse_count <= synapse_count_next;
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n && !counter_enable && !scan_en) begin
      closed_gate_holds_prop_cycles: assert (prop_cycles_next == prop_cycles);
    end
    if (rst_n && !unit_enable && !scan_en) begin
      closed_gate_holds: assert (step_count_next == step_count
                                 && accumulate_next == accumulate_q
                                 && synapse_count_next == synapse_count);
    end
  end

endmodule
