SHELL := /bin/bash

ifndef ORFS
include flow/flow.mk
endif

CHECKS_DIR  = build/checks/$(FLOW_VARIANT)
CHECKS_SIM ?= build/checks/sim
CHECKS_RUN  = $(ORFS) LOG_DIR=$(abspath $(CHECKS_DIR)) run
PYTHON_EXE ?= python3

# The latest database of the flow; a check that needs a later one fails on it.
CHECK_STAGE ?= $(basename $(notdir $(firstword $(wildcard \
  $(foreach stage,6_final 5_route 5_1_grt 4_cts 3_place 2_floorplan,$(FLOW_RESULTS)/$(stage).odb)))))
CHECK_LAYOUT ?= $(firstword $(wildcard $(FLOW_RESULTS)/6_final.gds) $(wildcard $(FLOW_RESULTS)/$(CHECK_STAGE).odb))
FINAL_STAGE ?= 6_final
IR_CORNER ?= slow

define require_stage
	@test -n "$(CHECK_STAGE)" || { echo "FAIL: no database in $(FLOW_RESULTS)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
endef

.PHONY: checks checks-bad check-clock-tap check-clock-tap-bad check-hold-buffers check-hold-buffers-bad \
        check-utilization check-utilization-bad check-tm2-spacing check-tm2-spacing-bad check-ir-drop check-ir-drop-bad \
        check-signal-layers check-signal-layers-bad check-gds-layers check-gds-layers-bad \
        check-clock-paths check-clock-paths-bad check-reset-clear check-reset-clear-bad \
        check-antenna-strict check-antenna-strict-bad

checks: check-clock-tap check-clock-paths check-hold-buffers check-utilization check-tm2-spacing check-ir-drop \
  check-signal-layers check-power check-reset-clear check-antenna-strict

checks-bad: check-clock-tap-bad check-clock-paths-bad check-hold-buffers-bad check-utilization-bad check-tm2-spacing-bad \
  check-ir-drop-bad check-signal-layers-bad activ-fill-bad check-power-bad check-reset-clear-bad check-antenna-strict-bad

# SRAM CLOCK TAP
# One session for each corner, so that no arrival mixes the two.
check-clock-tap:
	$(require_stage)
	$(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/check_clock_tap.tcl) RUN_LOG_NAME_STEM=clock_tap_slow \
	  CHECK_STAGE=$(CHECK_STAGE) CORNERS=slow; slow=$$?; \
	$(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/check_clock_tap.tcl) RUN_LOG_NAME_STEM=clock_tap_fast \
	  CHECK_STAGE=$(CHECK_STAGE) CORNERS=fast; fast=$$?; \
	test $$slow -eq 0 -a $$fast -eq 0

# The macro clock buffers are slowed down, so every tap must fail.
check-clock-tap-bad:
	$(require_stage)
	! $(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/check_clock_tap.tcl) RUN_LOG_NAME_STEM=clock_tap_bad \
	  CHECK_STAGE=$(CHECK_STAGE) CORNERS=slow CHECK_EXTRA_SDC=$(abspath tests/cases/clock_tap_late_macro.sdc)
	grep -q "^FAIL: .*/u_macro/A_CLK tap .* limit" $(CHECKS_DIR)/clock_tap_bad.log

# RESET CLEAR PATHS
# The hold checks at the SRAM pins, taken over the clear-to-Q arcs of the flops that the clk domain's reset
# tree clears at the edge at which the macro enables drop, and the order in which the clk domain's reset and
# the evt_clk domain's reset reach the clk synchronizer. One session for each corner.
check-reset-clear:
	$(require_stage)
	$(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/check_reset_clear.tcl) RUN_LOG_NAME_STEM=reset_clear_slow \
	  CHECK_STAGE=$(CHECK_STAGE) CORNERS=slow; slow=$$?; \
	$(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/check_reset_clear.tcl) RUN_LOG_NAME_STEM=reset_clear_fast \
	  CHECK_STAGE=$(CHECK_STAGE) CORNERS=fast; fast=$$?; \
	test $$slow -eq 0 -a $$fast -eq 0

# The SRAM clock pins take 10 ns of hold uncertainty, so every clear path must miss, and the clk
# synchronizer's first stage is slowed down, so the evt_clk reset must come first.
check-reset-clear-bad:
	$(require_stage)
	! $(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/check_reset_clear.tcl) RUN_LOG_NAME_STEM=reset_clear_bad \
	  CHECK_STAGE=$(CHECK_STAGE) CORNERS=fast CHECK_EXTRA_SDC="$(abspath tests/cases/reset_clear_hold_margin.sdc \
	  tests/cases/reset_order_late_clk_stage.sdc)"
	grep -q "^FAIL: u_core/u_weight_ram_0/u_macro A_ADDR at fast: 9 of 9 clear paths miss hold" \
	  $(CHECKS_DIR)/reset_clear_bad.log
	grep -q "^Reset clear summary at fast: \([0-9]*\) clear paths timed .*, \1 negative," $(CHECKS_DIR)/reset_clear_bad.log
	grep -q "^FAIL: reset order at fast: the evt_clk reset clears the clk synchronizer" $(CHECKS_DIR)/reset_clear_bad.log

# CLOCK PATHS
check-clock-paths:
	$(require_stage)
	$(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/check_clock_paths.tcl) RUN_LOG_NAME_STEM=clock_paths \
	  CHECK_STAGE=$(CHECK_STAGE) CORNERS=slow

# A copy of the database with one clock buffer moved across the weight RAMs
# from its loads, so the check must name it.
check-clock-paths-bad:
	$(require_stage)
	$(CHECKS_RUN) RUN_SCRIPT=$(abspath tests/cases/clock_buffer_across_macro.tcl) RUN_LOG_NAME_STEM=clock_paths_moved \
	  CHECK_STAGE=$(CHECK_STAGE) CASE_ODB=$(abspath $(CHECKS_DIR))/clock_buffer_across_macro.odb
	! $(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/check_clock_paths.tcl) RUN_LOG_NAME_STEM=clock_paths_bad \
	  RESULTS_DIR=$(abspath $(CHECKS_DIR)) CHECK_STAGE=clock_buffer_across_macro CORNERS=slow
	moved=$$(sed -n 's/^Clock path case: moved \(\S*\) .*/\1/p' $(CHECKS_DIR)/clock_paths_moved.log); \
	  test -n "$$moved" && grep "^FAIL: clock net .* takes .* um through the open area" $(CHECKS_DIR)/clock_paths_bad.log \
	  | grep -qF " $$moved/X to "

# HOLD BUFFERS
check-hold-buffers:
	$(require_stage)
	$(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/check_hold_buffers.tcl) RUN_LOG_NAME_STEM=hold_buffers \
	  CHECK_STAGE=$(CHECK_STAGE) FLOW_LOG_DIR=$(abspath $(FLOW_LOGS))

# Delay cells named as hold repair names them make up a tenth of the area.
check-hold-buffers-bad:
	$(require_stage)
	! $(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/check_hold_buffers.tcl) RUN_LOG_NAME_STEM=hold_buffers_bad \
	  CHECK_STAGE=$(CHECK_STAGE) FLOW_LOG_DIR=$(abspath $(FLOW_LOGS)) \
	  CHECK_CASE_TCL=$(abspath tests/cases/hold_buffers_excess.tcl)
	grep -q "^FAIL: hold buffers take" $(CHECKS_DIR)/hold_buffers_bad.log

# UTILIZATION
# The floorplan check reports utilization at any stage; on the final layout
# it is held to the target of 52% within 2 points, and the die to its aspect.
check-utilization:
	@test -f $(FLOW_RESULTS)/$(FINAL_STAGE).odb || { echo "FAIL: no $(FINAL_STAGE).odb in $(FLOW_RESULTS)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	$(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=utilization \
	  CHECK_STAGE=$(FINAL_STAGE) UTILIZATION_BAND= OUTLINE_HELD=1

# The placed design lacks the clock tree and repairs, so it misses the final band.
check-utilization-bad:
	@mkdir -p $(CHECKS_DIR)
	! $(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=utilization_bad \
	  CHECK_STAGE=3_place UTILIZATION_BAND=
	grep -q "^FAIL: utilization .* is outside 50% to 54%" $(CHECKS_DIR)/utilization_bad.log

# SIGNAL LAYERS
# Stands in for the sign-off command's top-layer item, which counts the bond
# pads' own TopMetal2 pins as signal routing.
check-signal-layers:
	@test -f $(FLOW_RESULTS)/$(FINAL_STAGE).odb || { echo "FAIL: no $(FINAL_STAGE).odb in $(FLOW_RESULTS)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	$(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/check_signal_layers.tcl) RUN_LOG_NAME_STEM=signal_layers \
	  CHECK_STAGE=$(FINAL_STAGE)

# A core clock net gets a TopMetal1 wire.
check-signal-layers-bad:
	@test -f $(FLOW_RESULTS)/$(FINAL_STAGE).odb || { echo "FAIL: no $(FINAL_STAGE).odb in $(FLOW_RESULTS)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	! $(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/check_signal_layers.tcl) RUN_LOG_NAME_STEM=signal_layers_bad \
	  CHECK_STAGE=$(FINAL_STAGE) CHECK_CASE_TCL=$(abspath tests/cases/signal_layer_top_metal.tcl)
	grep -q "^FAIL: .*special wire on TopMetal1" $(CHECKS_DIR)/signal_layers_bad.log

# TOPMETAL2 SPACING
# On the final GDS, or on the database's shapes until it exists.
check-tm2-spacing:
	@test -n "$(CHECK_LAYOUT)" || { echo "FAIL: no GDS or database in $(FLOW_RESULTS)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(PYTHON_EXE) scripts/check_tm2_spacing.py $(CHECK_LAYOUT) --out $(CHECKS_DIR) \
	  | tee $(CHECKS_DIR)/tm2_spacing.log

# Two wide straps 3 um apart over 200 um, beside pairs that the rule allows.
check-tm2-spacing-bad:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; ! $(PYTHON_EXE) scripts/check_tm2_spacing.py tests/cases/tm2_close_straps.txt --out $(CHECKS_DIR) \
	  | tee $(CHECKS_DIR)/tm2_spacing_bad.log
	grep -q "^TM2.bR violations: 1$$" $(CHECKS_DIR)/tm2_spacing_bad.log

# ANTENNAS IN THE GDS
# The kit's antenna deck, with a diode counted only from the metal that joins it, on the sealed GDS with
# the SRAMs' own wires and gates, which the flow's antenna check reads only from their LEF. It takes
# over half an hour.
ANTENNA_THREADS ?= 4

check-antenna-strict:
	@mkdir -p $(CHECKS_DIR)/antenna
	set -o pipefail; $(PYTHON_EXE) scripts/check_antenna_strict.py $(FINAL_GDS) --top hearthstone \
	  --odb $(FLOW_RESULTS)/6_final.odb --out $(CHECKS_DIR)/antenna --threads $(ANTENNA_THREADS) \
	  | tee $(CHECKS_DIR)/antenna_strict.log

# A gate under a 20 x 20 um Metal1 plate with no diode, beside one with a diode.
check-antenna-strict-bad:
	@mkdir -p $(CHECKS_DIR)/antenna_bad
	$(PYTHON_EXE) tests/cases/antenna_long_gate_wire.py $(CHECKS_DIR)/antenna_bad/case.gds
	set -o pipefail; ! $(PYTHON_EXE) scripts/check_antenna_strict.py $(CHECKS_DIR)/antenna_bad/case.gds \
	  --top antenna_case --out $(CHECKS_DIR)/antenna_bad --threads 1 | tee $(CHECKS_DIR)/antenna_strict_bad.log
	grep -q "^Gates over the ratio limit of 200: 1, over 220: 1$$" $(CHECKS_DIR)/antenna_strict_bad.log
	grep -q "^  ratio 3076.9 on Metal1 at (0.43, 0.00) um" $(CHECKS_DIR)/antenna_strict_bad.log

# GDS LAYERS OF THE LATE CHANGE
# The change is made by metal only, so every front-end layer of its GDS, fill included, must equal the
# base's. The table lists every layer and datatype that changed.
BASE_GDS       ?= $(RELEASE_RESULTS)/6_final_sealed.gds
ECO_GDS        ?= $(CLASS_CHANGE_RESULTS)/6_final_sealed.gds
GDS_LAYERS_DIR ?= build/checks/gds_layers

check-gds-layers:
	@mkdir -p $(GDS_LAYERS_DIR)
	set -o pipefail; $(PYTHON_EXE) scripts/check_gds_layers.py $(BASE_GDS) $(ECO_GDS) \
	  | tee $(GDS_LAYERS_DIR)/gds_layers.log

# One scan flop of the base moved 10 um, and a change GDS that does not exist.
check-gds-layers-bad:
	@mkdir -p $(GDS_LAYERS_DIR)
	$(PYTHON_EXE) tests/cases/gds_moved_cell.py $(BASE_GDS) $(GDS_LAYERS_DIR)/moved_cell.gds
	set -o pipefail; ! $(PYTHON_EXE) scripts/check_gds_layers.py $(BASE_GDS) $(GDS_LAYERS_DIR)/moved_cell.gds \
	  | tee $(GDS_LAYERS_DIR)/moved_cell.log
	grep -q "^FAIL: front-end layer Activ.drawing (1/0) differs" $(GDS_LAYERS_DIR)/moved_cell.log
	set -o pipefail; ! $(PYTHON_EXE) scripts/check_gds_layers.py $(BASE_GDS) $(GDS_LAYERS_DIR)/missing.gds \
	  | tee $(GDS_LAYERS_DIR)/missing.log
	grep -q "^FAIL: $(GDS_LAYERS_DIR)/missing.gds does not exist" $(GDS_LAYERS_DIR)/missing.log

# STATIC IR DROP
# The dense burst's activity comes from an RTL simulation of the testbench, and the shift activity from
# the scan simulation of the netlist. IR_RTL and IR_BENCH can name patched copies of rtl/ and tb/.
IR_RTL        ?= rtl
IR_BENCH      ?= tb
IR_SIM_SOURCES = $(sort $(wildcard $(IR_RTL)/*.sv)) $(IR_BENCH)/hs_reference_model.sv $(IR_BENCH)/hearthstone_tb.sv \
                 scripts/ir_trace.sv
SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_512x16_c2_bm_bist.v)
CELL_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/, sg13g2_udp.v sg13g2_stdcell.v) \
  scripts/ir_pads.sv

$(CHECKS_SIM)/obj/ir_trace: $(IR_SIM_SOURCES) $(IR_BENCH)/hearthstone_tb_tests.svh $(CELL_MODELS)
	@mkdir -p $(CHECKS_SIM)
	verilator --binary --timing --timescale 1ns/1ps --trace-saif -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-SPECIFYIGN -j 4 --Mdir $(CHECKS_SIM)/obj --top-module ir_trace -o ir_trace -I$(IR_BENCH) \
	  $(CELL_MODELS) $(SRAM_MODELS) $(IR_SIM_SOURCES) > $(CHECKS_SIM)/build.log 2>&1

$(CHECKS_SIM)/dense.saif: $(CHECKS_SIM)/obj/ir_trace
	$< +test=dense +period_ns=8.333 +verilator+seed+1 +trace_file=$@.part > $(CHECKS_SIM)/dense.log 2>&1
	grep -q "^ir_trace: window closed" $(CHECKS_SIM)/dense.log
	mv $@.part $@

$(CHECKS_SIM)/dense_activity.txt: $(CHECKS_SIM)/dense.saif scripts/ir_activity.py
	$(PYTHON_EXE) scripts/ir_activity.py $< $@

IR_RUN = $(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/ir_drop.tcl) CHECK_STAGE=$(CHECK_STAGE) CORNERS=$(IR_CORNER) \
  IR_ACTIVITY=$(abspath $(CHECKS_SIM)/dense_activity.txt) IR_SHIFT_ACTIVITY=$(abspath $(SCAN_ACTIVITY))

check-ir-drop: $(CHECKS_SIM)/dense_activity.txt $(SCAN_ACTIVITY)
	$(require_stage)
	$(IR_RUN) RUN_LOG_NAME_STEM=ir_drop_func IR_OUT=$(abspath $(CHECKS_DIR)/ir) IR_MODE=func \
	  IR_SDC=$(abspath constraints/func.sdc); func=$$?; \
	$(IR_RUN) RUN_LOG_NAME_STEM=ir_drop_shift IR_OUT=$(abspath $(CHECKS_DIR)/ir) IR_MODE=shift \
	  IR_SDC=$(abspath constraints/shift.sdc); shift=$$?; \
	test $$func -eq 0 -a $$shift -eq 0

# Every register output switches once a nanosecond.
check-ir-drop-bad: $(CHECKS_SIM)/dense_activity.txt
	$(require_stage)
	! $(IR_RUN) RUN_LOG_NAME_STEM=ir_drop_bad IR_OUT=$(abspath $(CHECKS_DIR)/ir_bad) IR_MODE=func \
	  IR_SDC=$(abspath constraints/func.sdc) \
	  CHECK_CASE_TCL=$(abspath tests/cases/ir_drop_hot_registers.tcl)
	grep -q "^FAIL: func VDD drop .* limit 2.0%" $(CHECKS_DIR)/ir_drop_bad.log

# CLOCK GATE TIMING
# A report, not a check: the enable of each unit clock gate, timed as a clock gating check in every mode
# at the slow corner (setup) and the fast one (hold).
gate-timing:
	$(require_stage)
	for mode in func bist shift capture; do \
	  for corner in slow fast; do \
	    $(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/gate_timing.tcl) RUN_LOG_NAME_STEM=gate_timing_$${mode}_$${corner} \
	      CHECK_STAGE=$(CHECK_STAGE) CORNERS=$$corner GATE_MODE=$$mode || exit 1; \
	  done; \
	done
	grep -h "^Gate timing: .* worst" $(CHECKS_DIR)/gate_timing_*.log
