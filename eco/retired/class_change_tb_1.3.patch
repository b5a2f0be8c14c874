Release 1.3's bench patch for the class change. Kept for reference, outside the build and CI:
it applies at commit 74124bb, as eco/class_change_tb.patch of that commit, where make signoff runs it.
patch skips these lines, since they precede the first file header.

--- a/tb/hs_reference_model.sv
+++ b/tb/hs_reference_model.sv
@@ -8,6 +8,14 @@
   localparam int END_OF_STEP = -1;
   localparam int MAX_STEPS = 4096;
 
+  // IRQ_STATUS and IRQ_ENABLE bits
+  localparam int IRQ_STEP_DONE    = 0;
+  localparam int IRQ_EVENT_LOSS   = 1;
+  localparam int IRQ_BIST_DONE    = 2;
+  localparam int IRQ_SPI_ERROR    = 3;
+  localparam int IRQ_CLASS_CHANGE = 4;
+  localparam int IRQ_SOURCES      = 5;
+
   // NEURON ARITHMETIC
 
   function automatic logic [15:0] accumulate(logic [15:0] membrane, logic [5:0] weight);
@@ -96,6 +104,8 @@
     logic [3:0]  class_index;
     bit          class_valid;
     bit          class_known;
+    bit          class_changed;        // the last step's class differs from the one before, or CLASS was not valid
+    bit          class_change_known;
     logic [3:0]  class_history [MAX_STEPS];
     bit          class_known_history [MAX_STEPS];
     logic [31:0] synapse_count;
@@ -106,6 +116,11 @@
     int          clamped_low;
     string       fault;
 
+    // Interrupt registers. The bits that a step does not set are known only once the bench raises or clears them.
+    logic [IRQ_SOURCES-1:0] irq_status;
+    logic [IRQ_SOURCES-1:0] irq_status_known;
+    logic [IRQ_SOURCES-1:0] irq_enable;
+
     function new();
       for (int i = 0; i < POINTER_WORDS; i++) pointer_known[i] = 0;
       for (int i = 0; i < WEIGHT_WORDS; i++) weight_known[i] = 0;
@@ -114,7 +129,7 @@
         parameters_known[n] = 0;
       end
       fault = "";
-      engine_reset();
+      chip_reset();
     endfunction
 
     // HOST WRITES
@@ -158,6 +173,39 @@
       return (source % 2 == 0) ? word[15:0] : word[31:16];
     endfunction
 
+    // INTERRUPT
+
+    function void chip_reset();
+      irq_status = '0;
+      irq_status_known = '0;
+      irq_status_known[IRQ_STEP_DONE] = 1;
+      irq_status_known[IRQ_CLASS_CHANGE] = 1;
+      irq_enable = '0;
+      engine_reset();
+    endfunction
+
+    function void raise_irq(logic [31:0] bits);
+      irq_status |= bits[IRQ_SOURCES-1:0];
+      irq_status_known |= bits[IRQ_SOURCES-1:0];
+    endfunction
+
+    // Write of 1s to IRQ_STATUS
+    function void clear_irq(logic [31:0] bits);
+      irq_status &= ~bits[IRQ_SOURCES-1:0];
+      irq_status_known |= bits[IRQ_SOURCES-1:0];
+    endfunction
+
+    function void write_irq_enable(logic [31:0] value);
+      irq_enable = value[IRQ_SOURCES-1:0];
+    endfunction
+
+    // The level irq settles to once its minimum width has passed, x when an enabled bit is unknown
+    function logic irq_level();
+      if ((irq_status & irq_enable) != 0) return 1'b1;
+      if ((~irq_status_known & irq_enable) != 0) return 1'bx;
+      return 1'b0;
+    endfunction
+
     // ENGINE
 
     function void engine_reset();
@@ -167,6 +215,8 @@
       class_index = 0;
       class_valid = 0;
       class_known = 1;
+      class_changed = 0;
+      class_change_known = 1;
       synapse_count = 0;
       fired_last_step = 0;
       synapses_last_step = 0;
@@ -226,6 +276,12 @@
       logic [3:0] mask;
       int best;
       bit readouts_known;
+      logic [3:0] previous_index;
+      bit previous_valid;
+      bit previous_known;
+      previous_index = class_index;
+      previous_valid = class_valid;
+      previous_known = class_known;
       fired_last_step = 0;
       for (int group = 0; group < GROUPS; group++) begin
         mask = 0;
@@ -260,6 +316,10 @@
       class_index = 4'(best - READOUT_FIRST);
       class_known = readouts_known;
       class_valid = 1;
+
+      // CLASS CHANGE
+      class_changed = !previous_valid || class_index != previous_index;
+      class_change_known = !previous_valid || (previous_known && class_known);
     endfunction
 
     // One timestep: spike ring, event ring up to its end-of-step entry, sweep
@@ -284,6 +344,11 @@
       end
       sweep();
       step_count++;
+
+      // STEP INTERRUPTS
+      raise_irq(1 << IRQ_STEP_DONE);
+      if (!class_change_known) irq_status_known[IRQ_CLASS_CHANGE] &= irq_status[IRQ_CLASS_CHANGE];
+      else if (class_changed) raise_irq(1 << IRQ_CLASS_CHANGE);
       if (step_count < MAX_STEPS) begin
         class_history[step_count] = class_index;
         class_known_history[step_count] = class_known;
--- a/tb/hearthstone_tb_tests.svh
+++ b/tb/hearthstone_tb_tests.svh
@@ -1353,9 +1353,9 @@
 
     // WRITE THEN READ BACK AT THE MINIMUM CS_N HIGH TIME
     write_word(IRQ_ENABLE, 32'hFFFF_FFFF);
-    expect_word(IRQ_ENABLE, 32'h0000_000F, "IRQ_ENABLE read back in the next frame, unlisted bits 0");
-    write_word(IRQ_ENABLE, 32'h0000_0005);
-    expect_word(IRQ_ENABLE, 32'h0000_0005, "IRQ_ENABLE read back");
+    expect_word(IRQ_ENABLE, 32'h0000_001F, "IRQ_ENABLE read back in the next frame, unlisted bits 0");
+    write_word(IRQ_ENABLE, 32'h0000_0015);
+    expect_word(IRQ_ENABLE, 32'h0000_0015, "IRQ_ENABLE read back");
     write_word(BIST_CONTROL, 32'h0000_0002);
     expect_word(BIST_CONTROL, 32'h0000_0002, "BIST_CONTROL invert read back");
     write_word(BIST_CONTROL, 32'h0);
@@ -1412,6 +1412,15 @@
     expect_word(WEIGHT_BASE + 16'd42, 32'h1111_2222, "weight high half takes the staged low half of another word");
     expect_word(WEIGHT_BASE + 16'd43, 32'h3333_4444, "weight high half of that word");
 
+    // Only a low-half weight write loads the staging register: other memory writes and high halves leave it
+    write_word(POINTER_BASE + 16'd9, 32'h5555_AAAA);
+    write_word(STATE_BASE + 16'd9, 32'h6666_BBBB);
+    write_word(QUEUE_BASE + 16'd9, 32'h0000_CCCC);
+    write_word(WEIGHT_BASE + 16'd45, 32'h7777_8888);
+    expect_word(WEIGHT_BASE + 16'd44, 32'h1111_2222, "weight high half after pointer, state and queue writes takes the staged low half");
+    write_word(WEIGHT_BASE + 16'd47, 32'h9999_0000);
+    expect_word(WEIGHT_BASE + 16'd46, 32'h1111_2222, "a second high half alone takes the same staged low half");
+
     // UNMAPPED ADDRESSES
     unmapped = '{16'h000F, 16'h0FFF, 16'h1200, 16'h1FFF, 16'h3400, 16'h3FFF, 16'h4200, 16'hFFFF};
     foreach (unmapped[i]) begin
@@ -1613,7 +1622,7 @@
       foreach (channels[i]) if (channels[i] == 9) channels[i] = 8;
       send_step(channels);
     end
-    write_word(IRQ_ENABLE, 32'($urandom_range(0, 15)));
+    write_word(IRQ_ENABLE, 32'($urandom_range(0, 31)));
     write_word(CONTROL, RUN);
     wait_bus_done();
     #(real'($urandom_range(0, 15000)));
@@ -1705,9 +1714,11 @@
     check_window(what, "BAD_CODE", value, released_at, edge_after(released_at, 2), 8'h40, 8'hFE);
     expect_chip_reset(what);
     rebase_bad_codes();
-    model.engine_reset();
+    model.chip_reset();
     reload_known();
     step_after_reset(what);
+    expect_word(IRQ_STATUS, STEP_DONE | CLASS_CHANGE, {what, ": the first step after rst_n sets class_change"},
+                STEP_DONE | CLASS_CHANGE);
   endtask
 
   task automatic engine_reset_iteration(int index);
@@ -1736,9 +1747,19 @@
     expect_word(BAD_CODE, expected_bad_codes(), {what, ": BAD_CODE kept and counting"});
     expect_word(FIFO_LOSS, 0, {what, ": the FIFO held the codes sent during the reset"});
     reload_known();
+    write_word(IRQ_STATUS, STEP_DONE | CLASS_CHANGE);
     step_now(what);
     compare_class(what);
     compare_states({what, ": the codes held in the FIFO form the first step"});
+    expect_word(IRQ_STATUS, STEP_DONE | CLASS_CHANGE, {what, ": the first step after the engine reset sets class_change"},
+                STEP_DONE | CLASS_CHANGE);
+
+    // The readouts hold their class, so the next step repeats it
+    write_word(IRQ_STATUS, STEP_DONE | CLASS_CHANGE);
+    send_step(no_events);
+    step_now(what);
+    check(model.class_change_known && !model.class_changed, {what, ": the stimulus repeats the class"});
+    expect_word(IRQ_STATUS, STEP_DONE, {what, ": a repeated class sets step_done alone"}, STEP_DONE | CLASS_CHANGE);
   endtask
 
   task automatic event_reset_iteration(int index);
@@ -1819,6 +1840,38 @@
     expect_word(IRQ_STATUS, 0, {what, ": no SPI error"});
   endtask
 
+  // clk stops the given number of cycles after a write request and rst_n is pulsed while it is stopped, so
+  // the clk domain sees only the two edges of its reset release. The access must be lost whole.
+  task automatic handshake_reset_clk_stopped(int cycle);
+    logic [31:0] value;
+    real delay;
+    string what;
+    what = $sformatf("rst_n with clk stopped %0d clk cycles after a write request", cycle);
+    delay = cycle * clk_period + 0.37 * cycle;
+    fork
+      begin
+        @(request_raised);
+        #(delay);
+        clk_running = 0;
+      end
+    join_none
+    write_word(IRQ_ENABLE, 32'hF);
+    wait (clk_running === 1'b0 && clk === 1'b0);
+    #(20.0);
+    rst_n = 0;
+    #(100.0);
+    rst_n = 1;
+    #(20.0);
+    clk_running = 1;
+    #(80.0);
+    read_word(ID, value);
+    check(value == CHIP_ID, $sformatf("%s: first frame after the reset reads ID 0x%08h", what, value));
+    expect_word(IRQ_ENABLE, 0, {what, ": IRQ_ENABLE cleared"});
+    write_word(IRQ_ENABLE, 32'h9);
+    expect_word(IRQ_ENABLE, 32'h9, {what, ": write then read back"});
+    expect_word(IRQ_STATUS, 0, {what, ": no SPI error"});
+  endtask
+
   // One read of ID at the specified SCLK period with clk stopped from before the frame, optionally across
   // a chip reset, and restarted the given time ahead of rising edge 32. The margin is the time from the
   // first clk edge after the restart to edge 32.
@@ -1937,12 +1990,13 @@
     expect_chip_reset("rst_n during both soft resets");
     expect_word(BAD_CODE, 0, "rst_n during both soft resets: BAD_CODE cleared");
     rebase_bad_codes();
-    model.engine_reset();
+    model.chip_reset();
     reload_known();
     step_after_reset("rst_n during both soft resets");
 
     // RST_N IN EACH CYCLE OF THE SPI HANDSHAKE
     for (int cycle = 0; cycle < 16; cycle++) handshake_reset(cycle);
+    for (int cycle = 0; cycle < 10; cycle++) handshake_reset_clk_stopped(cycle);
 
     // CLK STOPPED ACROSS THE RELEASE
     // rst_n rises long before clk returns, so the clk domain leaves reset at exactly the second rising
@@ -1976,33 +2030,208 @@
     expect_miso_quiet("reset test");
   endtask
 
+  // CLASS CHANGE NETWORK
+  // Channel 10 raises readout 2 and lowers readout 5, channel 11 does the reverse, and channel 12 reaches
+  // silent neurons only. The readouts halve at every sweep, so that a switch between 10 and 11 soon moves
+  // the class. Host-run steps move it by writing the readout states instead.
+  localparam int RAISE_TWO  = 10;
+  localparam int RAISE_FIVE = 11;
+  localparam int NEUTRAL    = 12;
+
+  longint aligned_lead = 0;      // clk cycles from an aligned frame's start to its request
+
+  task automatic load_class_rows();
+    for (int w = 0; w < 2; w++) begin
+      set_weight_word(60 + w, {synapse(READOUT_FIRST + 2, 31), synapse(READOUT_FIRST + 5, -32),
+                               synapse(READOUT_FIRST + 2, 31), synapse(READOUT_FIRST + 5, -32)});
+      set_weight_word(62 + w, {synapse(READOUT_FIRST + 5, 31), synapse(READOUT_FIRST + 2, -32),
+                               synapse(READOUT_FIRST + 5, 31), synapse(READOUT_FIRST + 2, -32)});
+    end
+    set_weight_word(64, {synapse(0, 1), synapse(1, 1), synapse(2, -1), synapse(3, -1)});
+    for (int n = 0; n < 4; n++) set_state(n, 32'd0);
+    set_pointer(channel_source(RAISE_TWO), 60, 2);
+    set_pointer(channel_source(RAISE_FIVE), 62, 2);
+    set_pointer(channel_source(NEUTRAL), 64, 1);
+  endtask
+
+  task automatic set_readouts(int leader, int value);
+    for (int r = 0; r < 16; r++) set_state(READOUT_FIRST + r, {16'd0, r == leader ? 16'(value) : 16'd0});
+  endtask
+
+  // Hands the lead to the class that differs from the present one in a single bit, taking the four bits in
+  // turn, so that a compare that misses one bit of the class shows
+  int flipped_bit = 0;
+
+  task automatic lead_next_class();
+    int next;
+    next = int'(model.class_index) ^ (1 << flipped_bit);
+    flipped_bit = (flipped_bit + 1) % 4;
+    set_state(READOUT_FIRST + int'(model.class_index), 32'd0);
+    set_state(READOUT_FIRST + next, 32'd4000);
+  endtask
+
+  // A host-run step, with the stimulus checked against the intended class change
+  task automatic class_step(int channels [$], bit change, string what);
+    send_step(channels);
+    step_now(what);
+    check(model.class_change_known && model.class_changed == change,
+          $sformatf("%s: the stimulus %s the class (now %0d)", what, change ? "changes" : "repeats", model.class_index));
+  endtask
+
+  // A frame that starts just after a rising clk edge raises its request a fixed number of cycles later, so
+  // a step started this way sets its status bits a fixed number of cycles after the run request.
+  task automatic aligned_step(output longint run_request);
+    longint start;
+    send_step(no_events);
+    wait_bus_done();
+    @(posedge clk);
+    #(0.1);
+    start = clk_cycles;
+    write_word(CONTROL, RUN);
+    run_request = request_cycle;
+    aligned_lead = run_request - start;
+    write_word(CONTROL, 0);
+  endtask
+
+  localparam int CLEAR_EARLY = 0;
+  localparam int CLEAR_SAME  = 1;
+  localparam int CLEAR_LATE  = 2;
+
+  // With step_done and class_change set and only class_change enabled, an aligned step that changes the
+  // class meets a write of 1s to both bits. The write's request is placed offset cycles from the cycle of
+  // the irq rise that such a step gave (rise_after). A clear before the set shows as an irq dip as long as
+  // the gap, a clear after it as a fall.
+  task automatic clear_against_set(input longint rise_after, input int offset, input string what, output int outcome,
+                                   output longint dip);
+    longint run_request;
+    longint start;
+    int falls;
+    int rises;
+    logic [31:0] unused;
+    lead_next_class();
+    aligned_step(run_request);
+    start = run_request + rise_after + longint'(offset) - aligned_lead;
+    check(clk_cycles < start, $sformatf("%s: the clearing frame can start at cycle %0d after the run request", what,
+                                        start - run_request));
+    while (clk_cycles < start) begin
+      @(posedge clk);
+      #(0.1);
+    end
+    falls = irq_falls;
+    rises = irq_rises;
+    spi_frame(0, IRQ_STATUS, STEP_DONE | CLASS_CHANGE, unused);
+    wait_stopped(what);
+    dip = 0;
+    if (irq_falls == falls) outcome = CLEAR_SAME;
+    else if (irq_rises > rises) begin
+      outcome = CLEAR_EARLY;
+      dip = irq_rise_cycle - irq_fall_cycle;
+    end else outcome = CLEAR_LATE;
+
+    // The model takes the clear before the step unless irq showed it after
+    if (outcome == CLEAR_LATE) begin
+      sync_model(what);
+      model.clear_irq(STEP_DONE | CLASS_CHANGE);
+    end else begin
+      model.clear_irq(STEP_DONE | CLASS_CHANGE);
+      sync_model(what);
+    end
+    check(model.class_change_known && model.class_changed, {what, ": the stimulus changes the class"});
+    compare_interrupt(what);
+  endtask
+
+  realtime clk_rise_time = 0;
+  always @(posedge clk) clk_rise_time = $realtime;
+
+  // Waits for an evt_clk edge that falls 2.5 to 5.9 ns after a rising clk edge. A code queued just after it
+  // is sampled one evt_clk cycle later.
+  task automatic phased_evt_edge(output realtime edge_time, output longint edge_cycle);
+    forever begin
+      @(posedge evt_clk);
+      #(0.01);
+      if ($realtime - clk_rise_time > 2.5 && $realtime - clk_rise_time < 5.9) break;
+    end
+    edge_time = $realtime;
+    edge_cycle = clk_cycles;
+  endtask
+
+  // With event_loss set and enabled and the FIFO full, a code is dropped while a write of 1 to the bit is
+  // placed offset cycles from the irq rise that such a drop gave (latency cycles after the edge that
+  // queues the code). A clear before the set shows as an irq dip as long as the gap, a clear after it as
+  // a fall.
+  task automatic loss_clear_trial(input longint latency, input int offset, input string what, output int outcome,
+                                  output longint dip);
+    realtime edge_time;
+    longint edge_cycle;
+    longint start;
+    int periods;
+    int falls;
+    int rises;
+    logic [31:0] unused;
+    check(irq === 1'b1, {what, ": event_loss set and irq high before the trial"});
+    phased_evt_edge(edge_time, edge_cycle);
+    periods = 1;
+    while (edge_cycle + 12 * periods + latency + offset - aligned_lead <= clk_cycles + 2) periods++;
+    start = edge_cycle + 12 * periods + latency + offset - aligned_lead;
+    while (clk_cycles < start) begin
+      @(posedge clk);
+      #(0.1);
+    end
+    falls = irq_falls;
+    rises = irq_rises;
+    fork
+      begin
+        #(edge_time + 100.0 * periods - $realtime);
+        send_ignored(0);
+      end
+    join_none
+    spi_frame(0, IRQ_STATUS, EVENT_LOSS, unused);
+    wait_cycles(IRQ_MIN_CYCLES + 20);
+    dip = 0;
+    if (irq_falls == falls) outcome = CLEAR_SAME;
+    else if (irq_rises > rises) begin
+      outcome = CLEAR_EARLY;
+      dip = irq_rise_cycle - irq_fall_cycle;
+    end else outcome = CLEAR_LATE;
+  endtask
+
   // INTERRUPT
   task automatic test_irq();
     logic [31:0] value;
+    logic [31:0] count;
     longint rise;
     longint width;
+    longint rise_after [4];
+    int rises;
+    int previous;
+    int repeated_classes [4] = '{1, 6, 11, 15};
 
     power_on();
     check(irq === 1'b0, "irq low after rst_n");
     pulse_engine_reset();
     plan_silent_network();
+    for (int n = READOUT_FIRST; n < NEURONS; n++) planned_parameters[n] = parameter_word(0, 1, 0, 0, 0);
     load_planned_parameters();
-    for (int n = READOUT_FIRST; n < NEURONS; n++) set_state(n, {16'd0, 16'(n % 5)});
+    set_readouts(3, 4000);
+    load_class_rows();
 
     // STATUS WITHOUT ENABLE
     read_word(16'h0FFF, value);
     expect_word(IRQ_STATUS, SPI_FAULT, "spi_error set with its enable clear");
     check(irq === 1'b0, "irq stays low while no status bit is enabled");
     send_step(no_events);
-    step_now("a step with step_done disabled");
-    expect_word(IRQ_STATUS, SPI_FAULT | STEP_DONE, "step_done set with its enable clear");
-    check(irq === 1'b0, "irq stays low with both bits set and no enable");
+    step_now("the first step after the engine reset, with every enable clear");
+    expect_word(IRQ_STATUS, SPI_FAULT | STEP_DONE | CLASS_CHANGE,
+                "step_done and class_change set by the first step after the engine reset, enables clear");
+    check(irq === 1'b0, "irq stays low with three bits set and no enable");
 
     // W1C
     write_word(IRQ_STATUS, 32'h0);
-    expect_word(IRQ_STATUS, SPI_FAULT | STEP_DONE, "writing 0 clears nothing");
+    expect_word(IRQ_STATUS, SPI_FAULT | STEP_DONE | CLASS_CHANGE, "writing 0 clears nothing");
     write_word(IRQ_STATUS, STEP_DONE | EVENT_LOSS | BIST_DONE);
-    expect_word(IRQ_STATUS, SPI_FAULT, "writing 1 clears only the bits written");
+    expect_word(IRQ_STATUS, SPI_FAULT | CLASS_CHANGE, "writing 1 clears only the bits written");
+    write_word(IRQ_STATUS, CLASS_CHANGE);
+    expect_word(IRQ_STATUS, SPI_FAULT, "writing 1 to bit 4 clears class_change alone");
 
     // ENABLE RAISES IRQ FOR A BIT ALREADY SET
     write_word(IRQ_ENABLE, SPI_FAULT);
@@ -2024,25 +2253,316 @@
 
     // MINIMUM WIDTH WHEN CLEARED AT ONCE
     // The clearing frame waits before its last edge until irq rises, so the status is cleared a few
-    // cycles after the rise.
+    // cycles after the rise. The first three steps repeat the class; the last two change it, with
+    // class_change enabled alone.
     write_word(IRQ_ENABLE, STEP_DONE);
-    for (int trial = 0; trial < 3; trial++) begin
+    for (int trial = 0; trial < 5; trial++) begin
       logic [31:0] unused;
+      logic [31:0] bit_under_test;
+      bit_under_test = trial < 3 ? STEP_DONE : CLASS_CHANGE;
+      if (trial == 3) write_word(IRQ_ENABLE, CLASS_CHANGE);
+      if (trial >= 3) lead_next_class();
       send_step(no_events);
       wait_bus_done();
+      rises = irq_rises;
       write_word(CONTROL, RUN);
       write_word(CONTROL, 0);
-      spi_frame(0, IRQ_STATUS, STEP_DONE, unused, 0, 0, 1);
+      spi_frame(0, IRQ_STATUS, bit_under_test, unused, 0, 0, 1);
+      check(irq_rises == rises + 1, $sformatf("irq width trial %0d: irq rose once for IRQ_STATUS bit 0x%02h", trial,
+                                              bit_under_test));
       rise = irq_rise_cycle;
       wait (irq === 1'b0);
       width = clk_cycles - rise;
       check(width >= IRQ_MIN_CYCLES && width <= IRQ_MIN_CYCLES + 24,
-            $sformatf("irq cleared %0d cycles after its rise stays high %0d clk cycles (at least %0d)", request_cycle - rise,
-                      width, IRQ_MIN_CYCLES));
+            $sformatf("irq cleared %0d cycles after its rise stays high %0d clk cycles (at least %0d), IRQ_STATUS bit 0x%02h",
+                      request_cycle - rise, width, IRQ_MIN_CYCLES, bit_under_test));
       wait_stopped("irq width trial");
       sync_model("irq width trial");
+      check(model.class_change_known && model.class_changed == (trial >= 3),
+            $sformatf("irq width trial %0d: the stimulus %s the class", trial, trial >= 3 ? "changes" : "repeats"));
+    end
+
+    // CLASS CHANGE WITH ITS ENABLE OFF AND ON
+    // From here the model predicts IRQ_STATUS bits 0 and 4, IRQ_ENABLE and irq.
+    write_irq_enable(0);
+    clear_irq_bits(32'h1F);
+    lead_next_class();
+    class_step(no_events, 1, "class change with every enable clear");
+    compare_interrupt("class change with every enable clear");
+    clear_irq_bits(STEP_DONE);
+    write_irq_enable(STEP_DONE | EVENT_LOSS | BIST_DONE | SPI_FAULT);
+    compare_interrupt("class_change set, every other bit enabled");
+    write_irq_enable(CLASS_CHANGE);
+    wait_cycles(20);
+    check(irq === 1'b1, "irq rises when the enable of class_change is written with the bit set");
+    wait_cycles(300);
+    compare_interrupt("class_change set and enabled");
+    write_irq_enable(0);
+    compare_interrupt("class_change kept with its enable cleared");
+    write_irq_enable(CLASS_CHANGE);
+    wait_cycles(20);
+    check(irq === 1'b1, "irq rises again when class_change is re-enabled");
+    clear_irq_bits(CLASS_CHANGE);
+    compare_interrupt("class_change cleared by writing 1");
+
+    // REPEATED CLASS
+    rises = irq_rises;
+    class_step(no_events, 0, "repeated class with class_change enabled");
+    compare_interrupt("repeated class with class_change enabled");
+    check(irq_rises == rises, "a repeated class does not raise irq");
+    clear_irq_bits(STEP_DONE);
+    lead_next_class();
+    class_step(no_events, 1, "class change with class_change enabled");
+    compare_interrupt("class change with class_change enabled");
+    check(irq_rises == rises + 1, "a class change raises irq once");
+
+    // The argmax ends with one group of four readouts, so a repeat is tried in each group
+    foreach (repeated_classes[i]) begin
+      string what;
+      what = $sformatf("class %0d repeated", repeated_classes[i]);
+      set_readouts(repeated_classes[i], 4000);
+      class_step(no_events, model.class_index != repeated_classes[i], $sformatf("class %0d taken", repeated_classes[i]));
+      clear_irq_bits(STEP_DONE | CLASS_CHANGE);
+      class_step(no_events, 0, what);
+      compare_interrupt(what);
+    end
+
+    // SAME EDGE AS STEP_DONE
+    // Aligned steps that change the class, enabled by step_done alone or by class_change alone, must
+    // raise irq the same number of cycles after their run requests.
+    write_irq_enable(0);
+    clear_irq_bits(STEP_DONE | CLASS_CHANGE);
+    for (int trial = 0; trial < 4; trial++) begin
+      longint run_request;
+      bit by_class;
+      string enabled;
+      by_class = trial == 1 || trial == 2;
+      enabled = by_class ? "class_change" : "step_done";
+      write_irq_enable(by_class ? CLASS_CHANGE : STEP_DONE);
+      rises = irq_rises;
+      lead_next_class();
+      aligned_step(run_request);
+      wait_stopped("aligned step");
+      sync_model("aligned step");
+      check(model.class_change_known && model.class_changed, "aligned step: the stimulus changes the class");
+      check(irq_rises == rises + 1, $sformatf("aligned step raises irq with only %s enabled", enabled));
+      rise_after[trial] = irq_rise_cycle - run_request;
+      clear_irq_bits(STEP_DONE | CLASS_CHANGE);
+      compare_interrupt("aligned step, status cleared");
+    end
+    check(rise_after[1] == rise_after[0] && rise_after[2] == rise_after[0] && rise_after[3] == rise_after[0],
+          $sformatf("irq rises %0d, %0d, %0d and %0d cycles after the run request, enabled by step_done, class_change, class_change and step_done",
+                    rise_after[0], rise_after[1], rise_after[2], rise_after[3]));
+
+    // SET AND CLEAR IN THE SAME CYCLE
+    // The first trial clears well before the set, and its irq dip gives the offset of the set's cycle. The
+    // clear is then placed two and one cycles before it, in it, and one and two cycles after it. Reading
+    // both bits back after each trial shows that step_done and class_change are set at the same edge.
+    if (rise_after[1] <= 0 || rise_after[2] != rise_after[1]) begin
+      check(0, "set and clear in the same cycle: not tried, since class_change gave no steady irq rise");
+    end else begin
+      int outcome;
+      longint dip;
+      longint same;
+      string names [3];
+      names = '{"before the set", "in the set's cycle", "after the set"};
+      write_irq_enable(CLASS_CHANGE);
+      lead_next_class();
+      class_step(no_events, 1, "status set before the clearing trials");
+      clear_against_set(rise_after[1], -12, "clear 12 cycles ahead of the irq rise", outcome, dip);
+      check(outcome == CLEAR_EARLY && dip > 2, $sformatf("clear 12 cycles ahead of the irq rise lands %s, irq dip of %0d cycles",
+                                                        names[outcome], dip));
+      same = -12 + dip;
+      for (int k = -2; k <= 2; k++) begin
+        string what;
+        int expected;
+        what = $sformatf("clear %0d cycles from the set", k);
+        clear_against_set(rise_after[1], int'(same) + k, what, outcome, dip);
+        expected = k < 0 ? CLEAR_EARLY : k == 0 ? CLEAR_SAME : CLEAR_LATE;
+        check(outcome == expected && (k >= 0 || dip == -k),
+              $sformatf("%s: lands %s (irq dip %0d cycles), expected %s", what, names[outcome], dip, names[expected]));
+        if (outcome == CLEAR_LATE) begin
+          lead_next_class();
+          class_step(no_events, 1, "status set again after a late clear");
+        end
+      end
+    end
+
+    // WEIGHT ACCESS AROUND THE STEP END
+    // A host weight access starts a cycle ahead of the other memories, so it is placed at every cycle that a
+    // frame can reach after the aligned step's clearing write, through the step's end and a few cycles past
+    // it. A refused write must leave the word as it was and a served one must write it, reads alike.
+    begin
+      localparam int PROBE_WORD = 65;
+      logic [63:0] word;
+      logic [31:0] low;
+      logic [31:0] high;
+      logic [31:0] status;
+      int refused;
+      int served;
+      longint first;
+      longint read_lead;
+      write_irq_enable(0);
+      clear_irq_bits(32'h1F);
+      word = 64'h5A5A_0000_0000_A5A5;
+      set_weight_word(PROBE_WORD, word);
+      refused = 0;
+      served = 0;
+
+      // A read frame raises its request earlier than a write frame, so its lead is measured apart
+      @(posedge clk);
+      #(0.1);
+      first = clk_cycles;
+      read_word(ID, low);
+      read_lead = request_cycle - first;
+      aligned_step(first);
+      first = clk_cycles - first + aligned_lead + 2;
+      wait_stopped("weight access around the step end");
+      sync_model("weight access around the step end");
+
+      for (longint offset = first; offset <= rise_after[0] + 6; offset++) begin
+        longint run_request;
+        longint start;
+        logic [31:0] data;
+        logic [31:0] unused;
+        bit read;
+        string what;
+        read = offset % 2;
+        aligned_step(run_request);
+        start = run_request + offset - (read ? read_lead : aligned_lead);
+        check(clk_cycles < start, $sformatf("weight access %0d cycles after the run request can be placed", offset));
+        while (clk_cycles < start) begin
+          @(posedge clk);
+          #(0.1);
+        end
+        data = {16'(offset), 16'hC0DE};
+        spi_frame(read, WEIGHT_BASE + 16'(2 * PROBE_WORD + 1), data, unused);
+        what = $sformatf("weight %s %0d cycles after the run request (irq at %0d)", read ? "read" : "write",
+                         request_cycle - run_request, rise_after[0]);
+        wait_stopped(what);
+        sync_model(what);
+        read_word(IRQ_STATUS, status);
+        if (status & SPI_FAULT) begin
+          refused++;
+          expect_word(SPI_ERROR, CAUSE_REFUSED, {what, ": refused with cause 2"});
+          if (read) check(unused == 0, $sformatf("%s: refused read returns 0, got 0x%08h", what, unused));
+          write_word(IRQ_STATUS, SPI_FAULT);
+        end else begin
+          served++;
+          if (read) check(unused == word[63:32], $sformatf("%s: served read returns 0x%08h, got 0x%08h", what,
+                                                           word[63:32], unused));
+          else word[63:32] = data;
+        end
+        model.write_weight_word(PROBE_WORD, word);
+        read_word(WEIGHT_BASE + 16'(2 * PROBE_WORD), low);
+        read_word(WEIGHT_BASE + 16'(2 * PROBE_WORD + 1), high);
+        check({high, low} == word, $sformatf("%s: weight word 0x%016h, expected 0x%016h", what, {high, low}, word));
+      end
+      note($sformatf("weight accesses from %0d cycles after the run request: %0d refused, %0d served", first, refused,
+                     served));
+      check(refused > 0 && served > 0, "weight accesses around the step end are both refused and served");
+      compare_interrupt("weight accesses around the step end", STEP_DONE);
     end
 
+    // FIRST STEP AFTER AN ENGINE RESET
+    // The class before the reset repeats after it, and class_change is set because CLASS.valid was 0.
+    write_irq_enable(CLASS_CHANGE);
+    clear_irq_bits(STEP_DONE | CLASS_CHANGE);
+    previous = model.class_index;
+    pulse_engine_reset();
+    expect_word(CLASS, 0, "engine reset clears CLASS.valid");
+    class_step(no_events, 1, "first step after an engine reset");
+    check(model.class_index == previous, $sformatf("first step after an engine reset keeps class %0d", previous));
+    compare_class("first step after an engine reset");
+    compare_interrupt("first step after an engine reset, same class as before it");
+    clear_irq_bits(STEP_DONE | CLASS_CHANGE);
+    class_step(no_events, 0, "second step after an engine reset");
+    compare_interrupt("second step after an engine reset, class repeated");
+
+    // Class 0 before and after the reset, so CLASS reads the same class with and without valid
+    set_readouts(0, 4000);
+    class_step(no_events, model.class_index != 0, "class 0 taken");
+    class_step(no_events, 0, "class 0 repeated");
+    clear_irq_bits(STEP_DONE | CLASS_CHANGE);
+    pulse_engine_reset();
+    class_step(no_events, 1, "class 0 as the first step after an engine reset");
+    compare_class("class 0 as the first step after an engine reset");
+    compare_interrupt("class 0 as the first step after an engine reset");
+
+    // Class 15 before and after the reset, so the class alone cannot tell the first step from a repeat
+    set_readouts(15, 4000);
+    class_step(no_events, 1, "class 15 taken");
+    class_step(no_events, 0, "class 15 repeated");
+    clear_irq_bits(STEP_DONE | CLASS_CHANGE);
+    pulse_engine_reset();
+    expect_word(CLASS, 0, "engine reset clears CLASS with class 15 before it");
+    class_step(no_events, 1, "class 15 as the first step after an engine reset");
+    check(model.class_index == 15, $sformatf("class 15 kept across the engine reset (now %0d)", model.class_index));
+    compare_class("class 15 as the first step after an engine reset");
+    compare_interrupt("class 15 as the first step after an engine reset");
+    clear_irq_bits(STEP_DONE | CLASS_CHANGE);
+    class_step(no_events, 0, "class 15 repeated after the engine reset");
+    compare_interrupt("class 15 repeated after the engine reset");
+
+    // MID-TRAFFIC
+    // The engine runs while the bus keeps sending. After each step the host reads and clears the status
+    // while the next step's inputs arrive. A step spans about 7 us on the bus and the host's frames take
+    // under 5 us.
+    begin
+      int plan [$];
+      int changes;
+      int repeats;
+      logic [31:0] status;
+      plan = '{RAISE_TWO, RAISE_TWO, RAISE_FIVE, NEUTRAL, RAISE_FIVE, RAISE_TWO, NEUTRAL, RAISE_FIVE, RAISE_FIVE,
+               RAISE_TWO};
+      set_readouts(0, 0);
+      write_irq_enable(CLASS_CHANGE);
+      clear_irq_bits(STEP_DONE | CLASS_CHANGE);
+      changes = 0;
+      repeats = 0;
+      rises = irq_rises;
+      write_word(CONTROL, RUN);
+      foreach (plan[s]) begin
+        send_event(plan[s]);
+        send_idle(120);
+        send_event(NEUTRAL);
+        send_idle(120);
+        send_event(NEUTRAL);
+        send_idle(120);
+        send_end_of_step();
+      end
+      foreach (plan[s]) begin
+        string what;
+        what = $sformatf("mid-traffic step %0d", s + 1);
+        wait_step_count(model.step_count + 1, 100.0, what);
+        read_word(STEP_COUNT, count);
+        check(count == model.step_count + 1, $sformatf("%s: STEP_COUNT %0d, one step past the model's %0d", what, count,
+                                                       model.step_count));
+        model.run_to(count);
+        if (model.class_changed) changes++;
+        else repeats++;
+        read_word(IRQ_STATUS, status);
+        check((status & (STEP_DONE | CLASS_CHANGE)) == 32'(model.irq_status),
+              $sformatf("%s: IRQ_STATUS 0x%02h, model 0x%02h (class %0d)", what, status & (STEP_DONE | CLASS_CHANGE),
+                        model.irq_status, model.class_index));
+        check(irq_rises == rises + changes, $sformatf("%s: %0d irq rises for %0d class changes", what, irq_rises - rises,
+                                                      changes));
+        write_word(IRQ_STATUS, STEP_DONE | CLASS_CHANGE);
+        model.clear_irq(STEP_DONE | CLASS_CHANGE);
+        read_word(STEP_COUNT, count);
+        check(count == model.step_count, $sformatf("%s: the clear came before the next step ended", what));
+      end
+      check(changes >= 3 && repeats >= 3, $sformatf("mid-traffic: %0d class changes and %0d repeats", changes, repeats));
+      stop_engine("mid-traffic");
+      compare_class("mid-traffic");
+      compare_interrupt("mid-traffic, after the stop");
+      expect_no_loss("mid-traffic");
+    end
+
+    // Leaves class_change set for the reset below
+    lead_next_class();
+    class_step(no_events, 1, "class change before rst_n");
+
     // EVENT LOSS
     write_word(IRQ_ENABLE, EVENT_LOSS);
     write_word(CONTROL, ENGINE_RESET);
@@ -2052,15 +2572,54 @@
     wait_bus_done();
     expect_word(FIFO_LOSS, 1, "17 inputs during the engine reset overflow the FIFO by one");
     check(irq === 1'b1, "event_loss raises irq");
+
+    // EVENT_LOSS SET AND CLEAR IN THE SAME CYCLE
+    // With the FIFO full, every input code is dropped and sets event_loss a fixed number of clk cycles after
+    // the evt_clk edge that samples it, as long as that edge falls at the same point of the clk cycle. Such
+    // edges recur every 100 ns (12 clk and 5 evt_clk cycles), so the clear is placed by the clk edge at
+    // which its frame starts.
+    begin
+      realtime edge_time;
+      longint edge_cycle;
+      longint latency;
+      longint same;
+      longint dip;
+      int outcome;
+      string names [3];
+      names = '{"before the set", "in the set's cycle", "after the set"};
+      clear_irq_status(EVENT_LOSS, "before the event_loss clearing trials");
+      wait_cycles(IRQ_MIN_CYCLES + 20);
+      phased_evt_edge(edge_time, edge_cycle);
+      send_ignored(0);
+      wait_cycles(40);
+      check(irq === 1'b1, "a code dropped at the full FIFO raises irq");
+      latency = irq_rise_cycle - edge_cycle;
+      loss_clear_trial(latency, -12, "event_loss clear 12 cycles ahead of the irq rise", outcome, dip);
+      check(outcome == CLEAR_EARLY && dip > 2, $sformatf("event_loss clear 12 cycles ahead of the irq rise lands %s, irq dip of %0d cycles",
+                                                        names[outcome], dip));
+      same = -12 + dip;
+      for (int k = -1; k <= 1; k++) begin
+        string what;
+        int expected;
+        what = $sformatf("event_loss clear %0d cycles from the set", k);
+        loss_clear_trial(latency, int'(same) + k, what, outcome, dip);
+        expected = k < 0 ? CLEAR_EARLY : k == 0 ? CLEAR_SAME : CLEAR_LATE;
+        check(outcome == expected && (k >= 0 || dip == -k),
+              $sformatf("%s: lands %s (irq dip %0d cycles), expected %s", what, names[outcome], dip, names[expected]));
+        expect_word(IRQ_STATUS, expected == CLEAR_LATE ? 32'h0 : EVENT_LOSS, {what, ": IRQ_STATUS"}, EVENT_LOSS);
+      end
+      expect_word(FIFO_LOSS, 6, "each code after the full FIFO is counted");
+    end
     write_word(CONTROL, 0);
     clear_irq_status(EVENT_LOSS, "event loss");
     write_word(CONTROL, EVENT_RESET);
     write_word(CONTROL, 0);
 
     // IRQ UNDER RST_N
-    write_word(IRQ_ENABLE, SPI_FAULT);
+    write_word(IRQ_ENABLE, SPI_FAULT | CLASS_CHANGE);
     read_word(16'h5000, value);
     wait_cycles(20);
+    expect_word(IRQ_STATUS, SPI_FAULT | CLASS_CHANGE, "spi_error and class_change set before rst_n", SPI_FAULT | CLASS_CHANGE);
     check(irq === 1'b1, "irq high before rst_n");
     rst_n = 0;
     #(20.0);
@@ -2069,12 +2628,14 @@
     rst_n = 1;
     #(100.0);
     expect_word(IRQ_STATUS, 0, "rst_n clears IRQ_STATUS");
-    note("an IRQ_STATUS event in the same cycle as its clearing write cannot be aimed from the pins and is not tested");
+    expect_word(IRQ_ENABLE, 0, "rst_n clears IRQ_ENABLE");
+    note("a clearing write in the same cycle as an event is placed for every bit but spi_error");
   endtask
 
   // BIST
   task automatic test_bist();
     logic [31:0] value;
+    logic [3:0] class_before;
     int known [$];
     int channels [$];
     bit ok;
@@ -2131,7 +2692,9 @@
     write_word(BIST_CONTROL, 32'h0);
 
     // RELOAD AND RUN
-    // Inputs and the next end-of-step code after BIST are discarded; the rings start empty.
+    // Inputs and the next end-of-step code after BIST are discarded; the rings start empty. CLASS is kept,
+    // and the next step's class is compared with it.
+    class_before = model.class_index;
     model.engine_reset();
     model.forget_memories();
     for (int i = 0; i < 5; i++) send_ignored(i % 4);
@@ -2142,17 +2705,141 @@
     read_word(SYNAPSE_COUNT, value);
     model.synapse_count = value;
     model.class_valid = 1;
+    model.class_index = class_before;
     bist_network(known);
+
+    // The class before BIST leads again, so that the first step repeats it
+    set_state(READOUT_FIRST + int'(class_before), {16'd0, 16'd20000});
     for (int s = 0; s < 3; s++) begin
       random_channels(channels, $urandom_range(1, 6), 0, 3);
       send_step(channels);
     end
+    write_word(IRQ_STATUS, STEP_DONE | CLASS_CHANGE);
     step_now("after BIST 1");
+    if (model.class_change_known)
+      expect_word(IRQ_STATUS, model.class_changed ? STEP_DONE | CLASS_CHANGE : STEP_DONE,
+                  $sformatf("after BIST 1: class %0d after class %0d before BIST", model.class_index, class_before),
+                  STEP_DONE | CLASS_CHANGE);
+    else note("after BIST 1: class_change not compared, a readout state is unknown");
     step_now("after BIST 2");
     step_now("after BIST 3");
     compare_class("after BIST");
     compare_states("after BIST: reload runs as if from an empty queue");
     expect_no_loss("after BIST");
+
+    // BIST_DONE SET AND CLEAR IN THE SAME CYCLE
+    // BIST runs a fixed number of clk cycles, so a start written just after a clk edge sets bist_done a fixed
+    // number of cycles after its request. The clearing write is placed around that cycle as for
+    // class_change, and the bit must stay set when both meet.
+    begin
+      longint request;
+      longint rise_after;
+      longint same;
+      longint dip;
+      int outcome;
+      string names [3];
+      names = '{"before the set", "in the set's cycle", "after the set"};
+      class_before = model.class_index;
+      clear_irq_status(BIST_DONE, "before the bist_done clearing trials");
+      aligned_bist(request);
+      wait_status(STATUS_BUSY | STATUS_DONE, STATUS_DONE, 3000.0, "aligned BIST", ok);
+      check(irq === 1'b1 && irq_rise_cycle > request, "aligned BIST raises irq");
+      rise_after = irq_rise_cycle - request;
+      bist_clear_trial(rise_after, -12, "bist_done clear 12 cycles ahead of the irq rise", outcome, dip);
+      check(outcome == CLEAR_EARLY && dip > 2, $sformatf("bist_done clear 12 cycles ahead of the irq rise lands %s, irq dip of %0d cycles",
+                                                        names[outcome], dip));
+      same = -12 + dip;
+      for (int k = -1; k <= 1; k++) begin
+        string what;
+        int expected;
+        what = $sformatf("bist_done clear %0d cycles from the set", k);
+        bist_clear_trial(rise_after, int'(same) + k, what, outcome, dip);
+        expected = k < 0 ? CLEAR_EARLY : k == 0 ? CLEAR_SAME : CLEAR_LATE;
+        check(outcome == expected && (k >= 0 || dip == -k),
+              $sformatf("%s: lands %s (irq dip %0d cycles), expected %s", what, names[outcome], dip, names[expected]));
+        expect_word(IRQ_STATUS, expected == CLEAR_LATE ? 32'h0 : BIST_DONE, {what, ": IRQ_STATUS"}, BIST_DONE);
+      end
+      expect_word(BIST_RESULT, 32'h0001_0000, "BIST passes after the clearing trials");
+    end
+
+    // CLASS CHANGE ACROSS BIST
+    // Another class leads after the reload, so the first step after BIST changes the class
+    model.engine_reset();
+    model.forget_memories();
+    for (int i = 0; i < 5; i++) send_ignored(i % 4);
+    send_ignored(END_CODE);
+    wait_bus_done();
+    read_word(STEP_COUNT, value);
+    model.step_count = value;
+    read_word(SYNAPSE_COUNT, value);
+    model.synapse_count = value;
+    model.class_valid = 1;
+    model.class_index = class_before;
+    bist_network(known);
+    set_state(READOUT_FIRST + int'(class_before ^ 4'hA), {16'd0, 16'd20000});
+    for (int s = 0; s < 2; s++) begin
+      random_channels(channels, $urandom_range(1, 6), 0, 3);
+      send_step(channels);
+    end
+    write_word(IRQ_STATUS, STEP_DONE | CLASS_CHANGE);
+    step_now("class change across BIST 1");
+    check(model.class_change_known && model.class_changed,
+          $sformatf("class change across BIST: the stimulus moves class %0d to %0d", class_before, model.class_index));
+    expect_word(IRQ_STATUS, STEP_DONE | CLASS_CHANGE,
+                $sformatf("class change across BIST: class %0d after class %0d before BIST", model.class_index, class_before),
+                STEP_DONE | CLASS_CHANGE);
+    write_word(IRQ_STATUS, STEP_DONE | CLASS_CHANGE);
+    step_now("class change across BIST 2");
+    if (model.class_change_known)
+      expect_word(IRQ_STATUS, model.class_changed ? STEP_DONE | CLASS_CHANGE : STEP_DONE,
+                  "class change across BIST, second step", STEP_DONE | CLASS_CHANGE);
+    compare_class("class change across BIST");
+  endtask
+
+  task automatic aligned_bist(output longint request);
+    @(posedge clk);
+    #(0.1);
+    write_word(BIST_CONTROL, 32'h1);
+    request = request_cycle;
+  endtask
+
+  // With bist_done set and enabled, a BIST started just after a clk edge meets a write of 1 to the bit placed
+  // offset cycles from the irq rise that such a BIST gave. A clear before the set shows as an irq dip as
+  // long as the gap, a clear after it as a fall.
+  task automatic bist_clear_trial(input longint rise_after, input int offset, input string what, output int outcome,
+                                  output longint dip);
+    longint request;
+    longint start;
+    longint lead;
+    int falls;
+    int rises;
+    bit ok;
+    logic [31:0] unused;
+    @(posedge clk);
+    #(0.1);
+    start = clk_cycles;
+    write_word(BIST_CONTROL, 32'h1);
+    request = request_cycle;
+    lead = request - start;
+    start = request + rise_after + longint'(offset) - lead;
+    check(irq === 1'b1, {what, ": bist_done set and irq high before the trial"});
+    check(clk_cycles < start, $sformatf("%s: the clearing frame can start at cycle %0d after the BIST start", what,
+                                        start - request));
+    while (clk_cycles < start) begin
+      @(posedge clk);
+      #(0.1);
+    end
+    falls = irq_falls;
+    rises = irq_rises;
+    spi_frame(0, IRQ_STATUS, BIST_DONE, unused);
+    wait_status(STATUS_BUSY | STATUS_DONE, STATUS_DONE, 3000.0, what, ok);
+    wait_cycles(IRQ_MIN_CYCLES + 20);
+    dip = 0;
+    if (irq_falls == falls) outcome = CLEAR_SAME;
+    else if (irq_rises > rises) begin
+      outcome = CLEAR_EARLY;
+      dip = irq_rise_cycle - irq_fall_cycle;
+    end else outcome = CLEAR_LATE;
   endtask
 
   task automatic bist_network(int known [$]);
--- a/tb/hearthstone_tb.sv
+++ b/tb/hearthstone_tb.sv
@@ -43,6 +43,7 @@
   localparam logic [31:0] EVENT_LOSS     = 32'h2;
   localparam logic [31:0] BIST_DONE      = 32'h4;
   localparam logic [31:0] SPI_FAULT      = 32'h8;
+  localparam logic [31:0] CLASS_CHANGE   = 32'h10;
 
   localparam int CAUSE_OPEN_REQUEST = 1;
   localparam int CAUSE_REFUSED      = 2;
@@ -177,6 +178,8 @@
   realtime irq_rise_time = 0;
   realtime reset_fall_time = -1;
   int     irq_rises = 0;
+  int     irq_falls = 0;
+  longint irq_fall_cycle = 0;
   longint irq_last_width = 0;
   int     scan_out_errors = 0;
 
@@ -189,6 +192,8 @@
   end
 
   always @(negedge irq) begin
+    irq_fall_cycle = clk_cycles;
+    irq_falls++;
     irq_last_width = clk_cycles - irq_rise_cycle;
     if (monitors_on && rst_n && reset_fall_time < irq_rise_time && irq_last_width < IRQ_MIN_CYCLES) begin
       check(0, $sformatf("irq fell after %0d clk cycles, under the minimum of %0d", irq_last_width, IRQ_MIN_CYCLES));
@@ -334,7 +339,12 @@
     spi_cs_n = 0;
     #(half > CS_SETUP_NS ? half : CS_SETUP_NS);
     for (int e = 1; e <= edges; e++) begin
-      if (frame_hold_for_irq && e == edges) wait (irq === 1'b1);
+      // The hold gives up after 20 us, so that an irq that never rises fails a check, not the watchdog
+      if (frame_hold_for_irq && e == edges) begin
+        realtime hold_limit;
+        hold_limit = $realtime + 20000.0;
+        while (irq !== 1'b1 && $realtime < hold_limit) #(1.0);
+      end
       spi_sclk = 1;
       // The func constraints give the CS_n to MISO path two SCLK periods, which holds only while MISO is
       // never taken at rising edge 1 and is driven low from rising edge 2 on.
@@ -435,7 +445,7 @@
     sclk_period = saved;
     check(value == CHIP_ID, $sformatf("first frame after rst_n is a read of ID: 0x%08h", value));
     expect_miso_quiet("first frame");
-    model.engine_reset();
+    model.chip_reset();
   endtask
 
   // ENGINE CONTROL
@@ -508,6 +518,36 @@
           $sformatf("%s: CLASS 0x%03h, model valid %0d class %0d", what, value, model.class_valid, model.class_index));
   endtask
 
+  // Compares the IRQ_STATUS bits in mask that the model knows, IRQ_ENABLE and the irq level, with the engine
+  // stopped and the model synchronized. The two reads outlast the minimum irq width, so the level has settled.
+  task automatic compare_interrupt(string what, logic [31:0] mask = STEP_DONE | CLASS_CHANGE);
+    logic [31:0] status;
+    logic [31:0] enable;
+    logic [31:0] known;
+    logic expected_irq;
+    known = mask & 32'(model.irq_status_known);
+    read_word(IRQ_STATUS, status);
+    read_word(IRQ_ENABLE, enable);
+    check((status & known) == (32'(model.irq_status) & known),
+          $sformatf("%s: IRQ_STATUS 0x%02h under mask 0x%02h, model 0x%02h", what, status & known, known,
+                    32'(model.irq_status) & known));
+    check(enable == 32'(model.irq_enable), $sformatf("%s: IRQ_ENABLE 0x%02h, model 0x%02h", what, enable, model.irq_enable));
+    expected_irq = model.irq_level();
+    if (expected_irq !== 1'bx)
+      check(irq === expected_irq, $sformatf("%s: irq %b, model %b", what, irq, expected_irq));
+  endtask
+
+  task automatic write_irq_enable(logic [31:0] value);
+    write_word(IRQ_ENABLE, value);
+    model.write_irq_enable(value);
+  endtask
+
+  // The model must be synchronized, with the engine stopped
+  task automatic clear_irq_bits(logic [31:0] bits);
+    write_word(IRQ_STATUS, bits);
+    model.clear_irq(bits);
+  endtask
+
   task automatic compare_synapses(string what);
     logic [31:0] value;
     read_word(SYNAPSE_COUNT, value);
