--- a/rtl/hs_core.sv
+++ b/rtl/hs_core.sv
@@ -93,6 +93,7 @@
   logic              sweep_active;
   logic              sweep_done;
   logic [3:0]        readout_class;
+  logic              class_change;
 
   // SEQUENCER AND REGISTERS
   logic        host_active;
@@ -514,6 +515,7 @@
     .engine_idle          (engine_idle),
     .step_done            (step_done),
     .class_id             (class_id),
+    .class_change         (class_change),
     .step_count           (step_count),
     .prop_cycles          (prop_cycles),
     .synapse_count        (synapse_count),
@@ -1008,7 +1010,8 @@
     .spike_push      (spike_push),
     .spike_entry     (spike_entry),
     .sweep_done      (sweep_done),
-    .class_id        (readout_class)
+    .class_id        (readout_class),
+    .class_change    (class_change)
   );
 
   // LATENCY CHECK
--- a/rtl/hs_readout.sv
+++ b/rtl/hs_readout.sv
@@ -20,7 +20,8 @@
 
   // SEQUENCER
   output logic                  sweep_done,
-  output logic [3:0]            class_id
+  output logic [3:0]            class_id,
+  output logic                  class_change
 );
 
   // A negative lane count fails elaboration when LANES is neither 2 nor 4
@@ -237,6 +238,17 @@
     end
   end
 
+  // CLASS CHANGE
+  // The flag has no engine-reset clear, because that reset also clears CLASS.valid and the first
+  // step after it raises the interrupt whatever the flag holds.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      class_change <= 1'b0;
+    end else if (!clear && finishing && !pair_valid_q) begin
+      class_change <= best_index_q != class_id;
+    end
+  end
+
   // LOCK STEP CHECK
   always @(posedge clk) begin
     if (rst_n) begin
--- a/rtl/hs_regs.sv
+++ b/rtl/hs_regs.sv
@@ -47,6 +47,7 @@
   input  logic        engine_idle,       // no step in progress and the datapath empty
   input  logic        step_done,
   input  logic [3:0]  class_id,
+  input  logic        class_change,      // the class taken at the sweep's end differs from the last one
   input  logic [31:0] step_count,
   input  logic [31:0] prop_cycles,
   input  logic [31:0] synapse_count,
@@ -88,6 +89,8 @@
   localparam int IRQ_EVENT_LOSS = 1;
   localparam int IRQ_BIST_DONE  = 2;
   localparam int IRQ_SPI_ERROR  = 3;
+  localparam int IRQ_CLASS      = 4;
+  localparam int IRQ_SOURCES    = 5;
 
   // REQUEST SYNCHRONIZERS
   logic request_clk;
@@ -326,14 +329,14 @@
   logic [2:0] control_q;
   logic       bist_invert_q;
   logic       bist_start_q;
-  logic [3:0] irq_enable_q;
+  logic [IRQ_SOURCES-1:0] irq_enable_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       control_q     <= 3'd0;
       bist_invert_q <= 1'b0;
       bist_start_q  <= 1'b0;
-      irq_enable_q  <= 4'd0;
+      irq_enable_q  <= '0;
     end else begin
       bist_start_q <= bist_start_request & stopped_q;
       if (register_write && register_index == ADDRESS_CONTROL) begin
@@ -343,7 +346,7 @@
         bist_invert_q <= command_wdata_q[1];
       end
       if (register_write && register_index == ADDRESS_IRQ_ENABLE) begin
-        irq_enable_q <= command_wdata_q[3:0];
+        irq_enable_q <= command_wdata_q[IRQ_SOURCES-1:0];
       end
     end
   end
@@ -381,21 +384,23 @@
 
   // INTERRUPT STATUS
   // A set in the same cycle as a write of 1 wins, so no event is lost to a late clear.
-  logic [3:0] irq_status_q;
-  logic [3:0] irq_set;
-  logic [3:0] irq_clear;
+  logic [IRQ_SOURCES-1:0] irq_status_q;
+  logic [IRQ_SOURCES-1:0] irq_set;
+  logic [IRQ_SOURCES-1:0] irq_clear;
   logic [1:0] spi_error_cause_q;
 
   assign irq_set[IRQ_STEP_DONE]  = step_done;
   assign irq_set[IRQ_EVENT_LOSS] = fifo_loss | ring_loss;
   assign irq_set[IRQ_BIST_DONE]  = bist_done;
   assign irq_set[IRQ_SPI_ERROR]  = frame_error | access_error;
+  assign irq_set[IRQ_CLASS]      = step_done & (class_change | ~class_valid_q);
 
-  assign irq_clear = (register_write && register_index == ADDRESS_IRQ_STATUS) ? command_wdata_q[3:0] : 4'd0;
+  assign irq_clear = (register_write && register_index == ADDRESS_IRQ_STATUS) ? command_wdata_q[IRQ_SOURCES-1:0]
+                                                                              : '0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_status_q      <= 4'd0;
+      irq_status_q      <= '0;
       spi_error_cause_q <= 2'd0;
     end else begin
       irq_status_q <= irq_set | (irq_status_q & ~irq_clear);
@@ -446,8 +451,8 @@
       ADDRESS_ID:            register_rdata = CHIP_ID;
       ADDRESS_CONTROL:       register_rdata = {29'd0, control_q};
       ADDRESS_STATUS:        register_rdata = {27'd0, bist_pass, bist_finished_q, bist_busy, stopped, ~engine_idle};
-      ADDRESS_IRQ_STATUS:    register_rdata = {28'd0, irq_status_q};
-      ADDRESS_IRQ_ENABLE:    register_rdata = {28'd0, irq_enable_q};
+      ADDRESS_IRQ_STATUS:    register_rdata = {27'd0, irq_status_q};
+      ADDRESS_IRQ_ENABLE:    register_rdata = {27'd0, irq_enable_q};
       ADDRESS_CLASS:         register_rdata = {23'd0, class_valid_q, 4'd0, class_id};
       ADDRESS_STEP_COUNT:    register_rdata = step_count;
       ADDRESS_FIFO_LOSS:     register_rdata = {16'd0, fifo_loss_count};
