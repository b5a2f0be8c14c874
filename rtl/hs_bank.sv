// Accumulation bank: saturating read-modify-write with forwarding, and bank RAM port ownership.
module hs_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  // CROSSBAR
  input  logic        syn_valid,
  input  logic [6:0]  syn_address,
  input  logic [5:0]  syn_weight,

  // LANE
  input  logic        lane_read,
  input  logic        lane_write,
  input  logic [6:0]  lane_address,
  input  logic [31:0] lane_wdata,

  // HOST
  input  logic        host_cs,
  input  logic        host_we,
  input  logic [7:0]  host_address,
  input  logic [31:0] host_wdata,

  // OWNERSHIP
  input  logic        sweep_active,
  input  logic        host_active,

  // BANK RAM
  output logic        a_cs,
  output logic        a_we,
  output logic [7:0]  a_address,
  output logic [31:0] a_wdata,
  input  logic [31:0] a_rdata,
  output logic        b_cs,
  output logic        b_we,
  output logic [7:0]  b_address,
  output logic [31:0] b_wdata,

  // STATUS
  output logic        busy,
  output logic        accumulate
);

  // UNIT CLOCK GATE
  logic               unit_enable;
  logic               unit_clk;

  // READ STAGE (cycle 7)
  logic               read_valid_q;
  logic [6:0]         read_address_q;
  logic [5:0]         read_weight_q;
  logic               read_stage_load;
  logic               read_valid_next;

  // WRITE STAGE (cycle 8)
  logic               write_valid_q;
  logic [6:0]         write_address_q;
  logic [5:0]         write_weight_q;
  logic               forward_newer_q;   // take the write of the last cycle
  logic               forward_older_q;   // take the write of two cycles ago
  logic               write_stage_load;
  logic               write_valid_next;
  logic               forward_newer_next;
  logic               forward_older_next;

  // WRITE HISTORY
  logic               newer_valid_q;
  logic [6:0]         newer_address_q;
  logic [31:0]        newer_data_q;
  logic [31:0]        older_data_q;
  logic               newer_load;
  logic               older_load;
  logic               newer_valid_next;

  // ADD
  logic [31:0]        current;
  logic signed [16:0] sum;
  logic [15:0]        membrane_next;

  // UNIT CLOCK GATE
  // Sweep and host accesses pass through the port select alone and load no register here. The gate is open
  // while reset is asserted, so that every register is cleared on a clock edge from any start state.
  assign unit_enable = !rst_n
                    || clear
                    || syn_valid
                    || read_valid_q
                    || write_valid_q
                    || newer_valid_q
                    || forward_newer_q
                    || forward_older_q;

  hs_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ACCUMULATE PIPELINE
  // The forward compare for cycle 8 is made in cycle 7 against the write leaving in
  // cycle 7 and the one that left in cycle 6, so cycle 8 keeps only a select and the add.
  always_comb begin
    if (clear) begin
      read_valid_next    = 1'b0;
      write_valid_next   = 1'b0;
      newer_valid_next   = 1'b0;
      forward_newer_next = 1'b0;
      forward_older_next = 1'b0;
    end else begin
      read_valid_next    = syn_valid;
      write_valid_next   = read_valid_q;
      newer_valid_next   = write_valid_q;
      forward_newer_next = write_valid_q && (read_address_q == write_address_q);
      forward_older_next = newer_valid_q && (read_address_q == newer_address_q);
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q    <= 1'b0;
      write_valid_q   <= 1'b0;
      newer_valid_q   <= 1'b0;
      forward_newer_q <= 1'b0;
      forward_older_q <= 1'b0;
    end else begin
      read_valid_q    <= read_valid_next;
      write_valid_q   <= write_valid_next;
      newer_valid_q   <= newer_valid_next;
      forward_newer_q <= forward_newer_next;
      forward_older_q <= forward_older_next;
    end
  end

  // Each stage and the write history load with their synapse only, so that they hold through a sweep, when
  // port B's write data follows the lanes' reads.
  assign read_stage_load  = syn_valid;
  assign write_stage_load = read_valid_q;
  assign newer_load       = write_valid_q;
  assign older_load       = newer_valid_q;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address_q <= 7'd0;
      read_weight_q  <= 6'd0;
    end else if (read_stage_load) begin
      read_address_q <= syn_address;
      read_weight_q  <= syn_weight;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_q <= 7'd0;
      write_weight_q  <= 6'd0;
    end else if (write_stage_load) begin
      write_address_q <= read_address_q;
      write_weight_q  <= read_weight_q;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      newer_address_q <= 7'd0;
      newer_data_q    <= 32'd0;
    end else if (newer_load) begin
      newer_address_q <= write_address_q;
      newer_data_q    <= b_wdata;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      older_data_q <= 32'd0;
    end else if (older_load) begin
      older_data_q <= newer_data_q;
    end
  end

  // FORWARD AND SATURATING ADD
  // The newer write wins. Adaptation passes through from the same word.
  always_comb begin
    if (forward_newer_q) begin
      current = newer_data_q;
    end else if (forward_older_q) begin
      current = older_data_q;
    end else begin
      current = a_rdata;
    end
  end

  assign sum = 17'(signed'(current[15:0])) + 17'(signed'(write_weight_q));

  always_comb begin
    if (sum[16] != sum[15]) begin
      membrane_next = sum[16] ? 16'h8000 : 16'h7FFF;
    end else begin
      membrane_next = sum[15:0];
    end
  end

  assign b_wdata = {current[31:16], membrane_next};

  // PORT OWNERSHIP
  // Port B belongs to the accumulate writes except in a sweep, where the lanes read
  // parameters on it. The host uses port A alone.
  always_comb begin
    if (host_active) begin
      a_cs      = host_cs;
      a_we      = host_we;
      a_address = host_address;
      a_wdata   = host_wdata;
      b_cs      = 1'b0;
      b_we      = 1'b0;
      b_address = {1'b0, write_address_q};
    end else if (sweep_active) begin
      a_cs      = lane_read || lane_write;
      a_we      = lane_write;
      a_address = {1'b0, lane_address};
      a_wdata   = lane_wdata;
      b_cs      = lane_read;
      b_we      = 1'b0;
      b_address = {1'b1, lane_address};
    end else begin
      a_cs      = syn_valid;
      a_we      = 1'b0;
      a_address = {1'b0, syn_address};
      a_wdata   = lane_wdata;
      b_cs      = write_valid_q;
      b_we      = 1'b1;
      b_address = {1'b0, write_address_q};
    end
  end

  // STATUS
  assign busy       = syn_valid || read_valid_q || write_valid_q;
  assign accumulate = write_valid_q;

  // CHECKS
  // A port A read of the address that port B writes in the same cycle returns
  // undefined data. It may only be an accumulate read two synapses behind that write,
  // which the older forward replaces in cycle 8.
  always @(posedge clk) begin
    if (rst_n) begin
      if (a_cs && !a_we && b_cs && b_we && (a_address == b_address)) begin
        assert (!sweep_active && !host_active && syn_valid && write_valid_q);
      end
      assert (!((sweep_active || host_active) && (syn_valid || read_valid_q || write_valid_q)));
    end
  end

  // While the gate is closed, no register may be due to change.
  always @(posedge clk) begin
    if (rst_n && !scan_en && !unit_enable) begin
      closed_gate_holds: assert (
        {read_valid_next, write_valid_next, newer_valid_next, forward_newer_next, forward_older_next}
          == {read_valid_q, write_valid_q, newer_valid_q, forward_newer_q, forward_older_q}
        && (!read_stage_load || {syn_address, syn_weight} == {read_address_q, read_weight_q})
        && (!write_stage_load || {read_address_q, read_weight_q} == {write_address_q, write_weight_q})
        && (!newer_load || {write_address_q, b_wdata} == {newer_address_q, newer_data_q})
        && (!older_load || newer_data_q == older_data_q));
    end
  end

endmodule
