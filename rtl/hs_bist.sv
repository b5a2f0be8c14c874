// March C- memory BIST controller broadcasting to every SRAM wrapper.
module hs_bist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       bist_start,      // pulse, accepted only while idle
  input  logic       bist_invert,
  input  logic [9:0] macro_fail,      // 0 queue, 1 pointer, 2..5 weight 0..3, 6..9 bank 0..3
  output logic       bist_busy,
  output logic       bist_done,
  output logic [9:0] bist_fail,

  output logic       bist_enable,
  output logic       bist_port_b,
  output logic       bist_write,
  output logic       bist_read,
  output logic [8:0] bist_address,
  output logic       bist_data,
  output logic       bist_compare,
  output logic       bist_expect,
  output logic       bist_clear
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] DRAIN_CYCLES = 3'd5;

  logic       running_q;      // walking the March elements
  logic       draining_q;     // waiting for the last compare to reach the fail flags
  logic [2:0] drain_count_q;
  logic [2:0] element_q;
  logic       phase_q;        // 0 first operation at this address, 1 second
  logic [8:0] address_q;
  logic       background_q;   // 0 solid, 1 alternating by address
  logic       port_q;
  logic       invert_q;

  logic       element_descending;
  logic       element_has_read;
  logic       element_has_write;
  logic       operation_read;
  logic       operation_write;
  logic       operation_inverted;
  logic       background_bit;
  logic       operation_value;
  logic       address_done;
  logic       address_last;
  logic       element_last;
  logic       pass_last;
  logic [2:0] following_element;
  logic       next_descending;

  logic       compare_stage_q;
  logic       expect_stage_q;
  logic       expect_launch_q;

  logic        unit_enable;
  logic        unit_clk;
  logic        start;

  logic        running_next;
  logic        draining_next;
  logic [2:0]  drain_count_next;
  logic [2:0]  element_next;
  logic        phase_next;
  logic [8:0]  address_next;
  logic        background_next;
  logic        port_next;
  logic        invert_next;
  logic [15:0] broadcast_next;    // {enable, port_b, write, read, address, data, clear, expect_launch}
  logic [3:0]  compare_next;      // {compare_stage, expect_stage, compare, expect}
  logic        done_next;
  logic [9:0]  fail_next;

  // OPERATION DECODE
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign element_descending = (element_q == 3'd3) | (element_q == 3'd4);
  assign element_has_read   = (element_q != 3'd0);
  assign element_has_write  = (element_q != LAST_ELEMENT);

  assign operation_read  = running_q & element_has_read & ~phase_q;
  assign operation_write = running_q & element_has_write & (phase_q | ~element_has_read);

  // Reads of elements 2 and 4 and writes of elements 1 and 3 use the inverse background
  assign operation_inverted = operation_read ? ((element_q == 3'd2) | (element_q == 3'd4))
                                             : ((element_q == 3'd1) | (element_q == 3'd3));

  assign background_bit  = background_q & address_q[0];
  assign operation_value = background_bit ^ operation_inverted;

  // SEQUENCE
  assign address_done      = ~element_has_read | ~element_has_write | phase_q;
  assign address_last      = element_descending ? (address_q == 9'd0) : (address_q == 9'd511);
  assign element_last      = address_done & address_last;
  assign pass_last         = element_q == LAST_ELEMENT;
  assign following_element = pass_last ? 3'd0 : element_q + 3'd1;
  assign next_descending   = (following_element == 3'd3) | (following_element == 3'd4);
  assign start             = bist_start & ~running_q & ~draining_q;

  always_comb begin
    running_next     = running_q;
    draining_next    = draining_q;
    drain_count_next = drain_count_q;
    element_next     = element_q;
    phase_next       = phase_q;
    address_next     = address_q;
    background_next  = background_q;
    port_next        = port_q;
    invert_next      = invert_q;
    if (start) begin
      running_next    = 1'b1;
      element_next    = 3'd0;
      phase_next      = 1'b0;
      address_next    = 9'd0;
      background_next = 1'b0;
      port_next       = 1'b0;
      invert_next     = bist_invert;
    end else if (running_q) begin
      if (!address_done) begin
        phase_next = 1'b1;
      end else if (!element_last) begin
        phase_next   = 1'b0;
        address_next = element_descending ? address_q - 9'd1 : address_q + 9'd1;
      end else begin
        phase_next   = 1'b0;
        element_next = following_element;
        address_next = next_descending ? 9'd511 : 9'd0;
        if (pass_last) begin
          background_next = ~background_q;
          if (background_q) begin
            port_next = ~port_q;
            if (port_q) begin
              running_next     = 1'b0;
              draining_next    = 1'b1;
              drain_count_next = 3'd0;
            end
          end
        end
      end
    end else if (draining_q) begin
      drain_count_next = drain_count_q + 3'd1;
      if (drain_count_q == DRAIN_CYCLES) begin
        draining_next = 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q     <= 1'b0;
      draining_q    <= 1'b0;
      drain_count_q <= 3'd0;
      element_q     <= 3'd0;
      phase_q       <= 1'b0;
      address_q     <= 9'd0;
      background_q  <= 1'b0;
      port_q        <= 1'b0;
      invert_q      <= 1'b0;
    end else begin
      running_q     <= running_next;
      draining_q    <= draining_next;
      drain_count_q <= drain_count_next;
      element_q     <= element_next;
      phase_q       <= phase_next;
      address_q     <= address_next;
      background_q  <= background_next;
      port_q        <= port_next;
      invert_q      <= invert_next;
    end
  end

  // BROADCAST
  assign broadcast_next = {running_q | (draining_q & (drain_count_q != DRAIN_CYCLES)),
                           port_q,
                           operation_write,
                           operation_read,
                           address_q,
                           operation_value,
                           start,
                           operation_value ^ invert_q};

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable     <= 1'b0;
      bist_port_b     <= 1'b0;
      bist_write      <= 1'b0;
      bist_read       <= 1'b0;
      bist_address    <= 9'd0;
      bist_data       <= 1'b0;
      bist_clear      <= 1'b0;
      expect_launch_q <= 1'b0;
    end else begin
      {bist_enable, bist_port_b, bist_write, bist_read, bist_address, bist_data, bist_clear, expect_launch_q}
        <= broadcast_next;
    end
  end

  // COMPARE TIMING
  // The wrappers' read data is registered, so the compare follows the read by two cycles.
  assign compare_next = {bist_read, expect_launch_q, compare_stage_q, expect_stage_q};

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_stage_q <= 1'b0;
      expect_stage_q  <= 1'b0;
      bist_compare    <= 1'b0;
      bist_expect     <= 1'b0;
    end else begin
      {compare_stage_q, expect_stage_q, bist_compare, bist_expect} <= compare_next;
    end
  end

  // RESULT
  always_comb begin
    done_next = draining_q & (drain_count_q == DRAIN_CYCLES);
    fail_next = bist_fail;
    if (start) begin
      fail_next = 10'd0;
    end else if (draining_q && drain_count_q == DRAIN_CYCLES) begin
      fail_next = macro_fail;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 10'd0;
    end else begin
      bist_done <= done_next;
      bist_fail <= fail_next;
    end
  end

  assign bist_busy = running_q | draining_q;

  // UNIT CLOCK GATE
  // The only host access that reaches the controller is the start pulse. The invert bit and BIST_RESULT
  // are served by the register file, which samples bist_busy and bist_fail without a load here. The gate
  // stays open one cycle after the run for bist_done to fall, and while rst_n is asserted.
  assign unit_enable = bist_start
                     | running_q
                     | draining_q
                     | bist_done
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
      closed_gate_holds: assert ({running_next, draining_next, drain_count_next, element_next, phase_next,
                                  address_next, background_next, port_next, invert_next}
                                 == {running_q, draining_q, drain_count_q, element_q, phase_q,
                                     address_q, background_q, port_q, invert_q}
                                 && broadcast_next == {bist_enable, bist_port_b, bist_write, bist_read,
                                                       bist_address, bist_data, bist_clear, expect_launch_q}
                                 && compare_next == {compare_stage_q, expect_stage_q, bist_compare, bist_expect}
                                 && done_next == bist_done
                                 && fail_next == bist_fail);
    end
  end

endmodule
