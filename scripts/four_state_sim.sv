`timescale 1ns/1ps

`define KNOWN(path) check_known(`"path`", $isunknown(path));

module four_state_sim_tb;

  // The MISO pad's enable, which the output check reads
  `define MISO_ENABLE dut.u_core.spi_miso_enable
  `include "four_state_common.svh"

  task automatic check_state();
    // CLOCKS AND RESETS
    `KNOWN(dut.u_core.rst_n_clk)
    `KNOWN(dut.u_core.rst_n_evt)
    `KNOWN(dut.u_core.clk_group0)
    `KNOWN(dut.u_core.clk_group3)
    `KNOWN(dut.u_core.u_test_clocks.phase_q)
    `KNOWN(dut.u_core.shift_clk0)
    `KNOWN(dut.u_core.shift_clk3)

    // EVENT RECEIVER
    `KNOWN(dut.u_core.u_event_rx.capture_valid_q)
    `KNOWN(dut.u_core.u_event_rx.write_binary_q)
    `KNOWN(dut.u_core.u_event_rx.write_gray_q)
    `KNOWN(dut.u_core.u_event_rx.pending_q)
    `KNOWN(dut.u_core.u_event_rx.loss_binary_q)
    `KNOWN(dut.u_core.u_event_rx.bad_binary_q)
    `KNOWN(dut.u_core.u_event_rx.read_binary_q)
    `KNOWN(dut.u_core.u_event_rx.read_gray_q)
    `KNOWN(dut.u_core.u_event_rx.write_gray_clk)
    `KNOWN(dut.u_core.u_event_rx.read_gray_evt)
    `KNOWN(dut.u_core.u_event_rx.head_valid_q)
    `KNOWN(dut.u_core.u_event_rx.loss_count_q)
    `KNOWN(dut.u_core.u_event_rx.bad_count_q)
    `KNOWN(dut.u_core.u_event_rx.fifo_loss_q)
    `KNOWN(dut.u_core.event_valid)

    // QUEUE
    `KNOWN(dut.u_core.u_queue.spike_write_pointer)
    `KNOWN(dut.u_core.u_queue.spike_read_pointer)
    `KNOWN(dut.u_core.u_queue.spike_count)
    `KNOWN(dut.u_core.u_queue.spike_unread)
    `KNOWN(dut.u_core.u_queue.spike_held)
    `KNOWN(dut.u_core.u_queue.spike_in_flight)
    `KNOWN(dut.u_core.u_queue.event_write_pointer)
    `KNOWN(dut.u_core.u_queue.event_read_pointer)
    `KNOWN(dut.u_core.u_queue.event_count)
    `KNOWN(dut.u_core.u_queue.event_unread)
    `KNOWN(dut.u_core.u_queue.event_held)
    `KNOWN(dut.u_core.u_queue.event_in_flight)
    `KNOWN(dut.u_core.u_queue.read_1_valid)
    `KNOWN(dut.u_core.u_queue.read_2_valid)
    `KNOWN(dut.u_core.u_queue.discard_after_bist)
    `KNOWN(dut.u_core.spike_head_valid)
    `KNOWN(dut.u_core.event_head_valid)
    `KNOWN(dut.u_core.spike_empty)
    `KNOWN(dut.u_core.ring_loss_count)
    `KNOWN(dut.u_core.queue_a_cs)
    `KNOWN(dut.u_core.queue_b_cs)

    // FETCH
    `KNOWN(dut.u_core.u_fetch.expand_mask)
    `KNOWN(dut.u_core.u_fetch.pointer_1_valid)
    `KNOWN(dut.u_core.u_fetch.pointer_2_valid)
    `KNOWN(dut.u_core.u_fetch.row_count)
    `KNOWN(dut.u_core.u_fetch.stream_remaining)
    `KNOWN(dut.u_core.u_fetch.read_valid)
    `KNOWN(dut.u_core.u_xbar.word_valid)
    `KNOWN(dut.u_core.u_xbar.transport_valid_q)
    `KNOWN(dut.u_core.fetch_busy)
    `KNOWN(dut.u_core.pointer_cs)
    `KNOWN(dut.u_core.weight_cs)

    // CROSSBAR
    `KNOWN(dut.u_core.u_xbar.from_skid_q)
    `KNOWN(dut.u_core.u_xbar.skid_count_q)
    `KNOWN(dut.u_core.u_xbar.skid_read_q)
    `KNOWN(dut.u_core.u_xbar.skid_write_q)
    `KNOWN(dut.u_core.u_xbar.g_bank[0].head_valid_q)
    `KNOWN(dut.u_core.u_xbar.g_bank[0].read_pointer_q)
    `KNOWN(dut.u_core.u_xbar.g_bank[0].write_pointer_q)
    `KNOWN(dut.u_core.u_xbar.g_bank[0].stored_q)
    `KNOWN(dut.u_core.u_xbar.g_bank[3].head_valid_q)
    `KNOWN(dut.u_core.u_xbar.g_bank[3].read_pointer_q)
    `KNOWN(dut.u_core.u_xbar.g_bank[3].write_pointer_q)
    `KNOWN(dut.u_core.u_xbar.g_bank[3].stored_q)
    `KNOWN(dut.u_core.syn_valid)
    `KNOWN(dut.u_core.stall)
    `KNOWN(dut.u_core.xbar_busy)

    // BANKS
    `KNOWN(dut.u_core.u_bank_0.read_valid_q)
    `KNOWN(dut.u_core.u_bank_0.write_valid_q)
    `KNOWN(dut.u_core.u_bank_0.forward_newer_q)
    `KNOWN(dut.u_core.u_bank_0.forward_older_q)
    `KNOWN(dut.u_core.u_bank_0.newer_valid_q)
    `KNOWN(dut.u_core.u_bank_3.read_valid_q)
    `KNOWN(dut.u_core.u_bank_3.write_valid_q)
    `KNOWN(dut.u_core.u_bank_3.newer_valid_q)
    `KNOWN(dut.u_core.bank_busy)
    `KNOWN(dut.u_core.accumulate)
    `KNOWN(dut.u_core.bank_a_cs[0])
    `KNOWN(dut.u_core.bank_b_cs[0])
    `KNOWN(dut.u_core.bank_a_cs[3])
    `KNOWN(dut.u_core.bank_b_cs[3])

    // LANES AND READOUT
    `KNOWN(dut.u_core.u_lane_0.reading_q)
    `KNOWN(dut.u_core.u_lane_0.gap_q)
    `KNOWN(dut.u_core.u_lane_0.valid_q)
    `KNOWN(dut.u_core.u_lane_0.last_write_q)
    `KNOWN(dut.u_core.u_lane_1.reading_q)
    `KNOWN(dut.u_core.u_lane_1.valid_q)
    `KNOWN(dut.u_core.lane_done)
    `KNOWN(dut.u_core.lane_read)
    `KNOWN(dut.u_core.lane_write)
    `KNOWN(dut.u_core.result_valid)
    `KNOWN(dut.u_core.u_readout.finish_pending_q)
    `KNOWN(dut.u_core.u_readout.pair_valid_q)
    `KNOWN(dut.u_core.u_readout.best_index_q)
    `KNOWN(dut.u_core.spike_push)
    `KNOWN(dut.u_core.sweep_done)

    // SEQUENCER
    `KNOWN(dut.u_core.u_sequencer.state)
    `KNOWN(dut.u_core.u_sequencer.accumulate_q)
    `KNOWN(dut.u_core.sweep_start)
    `KNOWN(dut.u_core.sweep_active)
    `KNOWN(dut.u_core.spike_phase)
    `KNOWN(dut.u_core.event_phase)
    `KNOWN(dut.u_core.host_active)
    `KNOWN(dut.u_core.engine_idle)
    `KNOWN(dut.u_core.step_done)
    `KNOWN(dut.u_core.class_id)
    `KNOWN(dut.u_core.step_count)
    `KNOWN(dut.u_core.prop_cycles)
    `KNOWN(dut.u_core.synapse_count)

    // SPI AND REGISTERS
    `KNOWN(dut.u_core.u_spi.edge_count_q)
    `KNOWN(dut.u_core.u_spi.read_frame_q)
    `KNOWN(dut.u_core.u_spi.ignored_q)
    `KNOWN(dut.u_core.u_spi.miso_q)
    `KNOWN(dut.u_core.u_spi.ack_sclk)
    `KNOWN(dut.u_core.spi_request)
    `KNOWN(dut.u_core.spi_error)
    `KNOWN(dut.u_core.reg_ack)
    `KNOWN(dut.u_core.u_regs.request_clk)
    `KNOWN(dut.u_core.u_regs.request_seen_q)
    `KNOWN(dut.u_core.u_regs.error_seen_q)
    `KNOWN(dut.u_core.u_regs.stage_q)
    `KNOWN(dut.u_core.u_regs.stopped_q)
    `KNOWN(dut.u_core.u_regs.control_q)
    `KNOWN(dut.u_core.u_regs.bist_start_q)
    `KNOWN(dut.u_core.u_regs.bist_invert_q)
    `KNOWN(dut.u_core.u_regs.bist_finished_q)
    `KNOWN(dut.u_core.u_regs.class_valid_q)
    `KNOWN(dut.u_core.u_regs.irq_enable_q)
    `KNOWN(dut.u_core.u_regs.irq_status_q)
    `KNOWN(dut.u_core.u_regs.spi_error_cause_q)
    `KNOWN(dut.u_core.u_regs.irq_q)
    `KNOWN(dut.u_core.u_regs.irq_hold_q)
    `KNOWN(dut.u_core.u_regs.memory_read_stage_q)
    `KNOWN(dut.u_core.u_regs.pointer_cs_q)
    `KNOWN(dut.u_core.u_regs.weight_cs_q)
    `KNOWN(dut.u_core.u_regs.bank_cs_q)
    `KNOWN(dut.u_core.u_regs.queue_cs_q)
    `KNOWN(dut.u_core.host_pointer_cs)
    `KNOWN(dut.u_core.host_weight_cs)
    `KNOWN(dut.u_core.host_bank_cs)
    `KNOWN(dut.u_core.host_queue_cs)
    `KNOWN(dut.u_core.run)
    `KNOWN(dut.u_core.engine_reset)
    `KNOWN(dut.u_core.event_reset)

    // BIST
    `KNOWN(dut.u_core.u_bist.running_q)
    `KNOWN(dut.u_core.u_bist.draining_q)
    `KNOWN(dut.u_core.u_bist.drain_count_q)
    `KNOWN(dut.u_core.u_bist.element_q)
    `KNOWN(dut.u_core.u_bist.phase_q)
    `KNOWN(dut.u_core.u_bist.port_q)
    `KNOWN(dut.u_core.bist_busy)
    `KNOWN(dut.u_core.bist_done)
    `KNOWN(dut.u_core.bist_fail)
    `KNOWN(dut.u_core.macro_fail)
    `KNOWN(dut.u_core.bist_enable)
    `KNOWN(dut.u_core.bist_write)
    `KNOWN(dut.u_core.bist_read)
    `KNOWN(dut.u_core.bist_compare)
    `KNOWN(dut.u_core.bist_clear)

    // SRAM WRAPPERS
    `KNOWN(dut.u_core.u_queue_ram.a_read_q)
    `KNOWN(dut.u_core.u_queue_ram.b_read_q)
    `KNOWN(dut.u_core.u_pointer_ram.a_read_q)
    `KNOWN(dut.u_core.u_weight_ram_0.a_read_q)
    `KNOWN(dut.u_core.u_weight_ram_3.a_read_q)
    `KNOWN(dut.u_core.u_bank_ram_0.a_read_q)
    `KNOWN(dut.u_core.u_bank_ram_0.b_read_q)
    `KNOWN(dut.u_core.u_bank_ram_3.a_read_q)
    `KNOWN(dut.u_core.u_bank_ram_3.b_read_q)
    `KNOWN(dut.u_core.u_queue_ram.u_bist_adapter_a.check_q)
    `KNOWN(dut.u_core.u_bank_ram_3.u_bist_adapter_b.check_q)

    // LATENCY CHECK
    `KNOWN(dut.u_core.latency_probe)
    `KNOWN(dut.u_core.latency_expect)
  endtask

  // SEQUENCE
  logic [31:0] data;

  initial begin
    $timeformat(-9, 1, " ns", 10);

    // Reset falls before the first clock edge, so every domain sees it asynchronously
    #1;
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    watch_outputs = 1'b1;

    repeat (40) @(posedge clk);
    check_state();

    spi_read(16'h0000, data);
    if (data !== CHIP_ID) fail($sformatf("ID reads %h", data));
    spi_read(16'h0002, data);
    if (data !== 32'h2) fail($sformatf("STATUS reads %h", data));
    spi_read(16'h0003, data);
    if (data !== 32'h0) fail($sformatf("IRQ_STATUS reads %h", data));
    spi_read(16'h000D, data);
    if (data !== 32'h0) fail($sformatf("BIST_RESULT reads %h", data));
    if (spi_miso_unknown != 0) fail($sformatf("spi_miso unknown at %0d sampling edges", spi_miso_unknown));

    #2000;
    check_state();

    if (errors == 0) begin
      $display("FOUR-STATE PASS: %0d signal checks, outputs watched from 101 ns to %t", checked, $realtime);
    end else begin
      $display("FOUR-STATE FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FOUR-STATE FAIL: time-out");
    $finish;
  end

endmodule
