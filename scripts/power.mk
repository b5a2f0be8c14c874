ifndef CHECKS_RUN
include scripts/checks.mk
endif

# POWER
# The final database with its extraction at sign-off's power corner, typical (the flow's TYP_LIB_FILES: the
# kit's sg13g2_stdcell_typ_1p20V_25C, the SRAMs' typ_1p20V_25C and the pads' sg13g2_io_typ_1p2V_3p3V_25C
# Liberty), in func mode, with activity from RTL simulations. The dense burst is the IR check's window (steps
# 2 to 5 of test=dense), but with SCLK at the specified 80 ns as in sign-off's workload, where the IR check's
# run polls at the bench's bulk 16 ns.
POWER_DIR     = $(CHECKS_DIR)/power
POWER_DENSE   = $(CHECKS_SIM)/power_dense_activity.txt
POWER_STANDBY = $(CHECKS_SIM)/power_standby_activity.txt
POWER_WHOLE   = $(CHECKS_SIM)/power_run_activity.txt
POWER_RUN     = $(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/power_report.tcl) CHECK_STAGE=$(FINAL_STAGE) CORNERS=typ \
                POWER_SDC=$(abspath constraints/func.sdc)

# Arguments: run name, workload, activity table, results folder, further settings
power_run = $(POWER_RUN) RUN_LOG_NAME_STEM=power_$(1) POWER_WORKLOAD="$(2)" POWER_ACTIVITY=$(abspath $(3)) \
            RESULTS_DIR=$(abspath $(4)) POWER_OUT=$(abspath $(POWER_DIR))/$(1) $(5)

.PHONY: power-breakdown power-estimate check-power check-power-bad

# DENSE BURST
# The IR check's simulation binary.
$(CHECKS_SIM)/power_dense.saif: $(CHECKS_SIM)/obj/ir_trace
	$< +test=dense +period_ns=8.333 +sclk_ns=80 +verilator+seed+1 +trace_file=$@.part > $(CHECKS_SIM)/power_dense.log 2>&1
	grep -q "^ir_trace: window closed" $(CHECKS_SIM)/power_dense.log
	mv $@.part $@

$(POWER_DENSE): $(CHECKS_SIM)/power_dense.saif scripts/ir_activity.py
	$(PYTHON_EXE) scripts/ir_activity.py $< $@

# STANDBY
POWER_STANDBY_SOURCES = $(sort $(wildcard $(IR_RTL)/*.sv)) tests/cases/standby_trace.sv

$(CHECKS_SIM)/obj_standby/standby_trace: $(POWER_STANDBY_SOURCES) scripts/spi_host.svh $(CELL_MODELS)
	@mkdir -p $(CHECKS_SIM)
	verilator --binary --timing --timescale 1ns/1ps --trace-saif -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-SPECIFYIGN -j 4 --Mdir $(CHECKS_SIM)/obj_standby --top-module standby_trace -o standby_trace -Iscripts \
	  $(CELL_MODELS) $(SRAM_MODELS) $(POWER_STANDBY_SOURCES) > $(CHECKS_SIM)/standby_build.log 2>&1

$(CHECKS_SIM)/power_standby.saif: $(CHECKS_SIM)/obj_standby/standby_trace
	$< +period_ns=8.333 +verilator+seed+1 +trace_file=$@.part > $(CHECKS_SIM)/power_standby.log 2>&1
	cycles=$$(sed -n 's/^standby_trace: window closed .* after \([0-9]*\) clk cycles$$/\1/p' \
	  $(CHECKS_SIM)/power_standby.log); test -n "$$cycles" && test "$$cycles" -ge 10000
	mv $@.part $@

$(POWER_STANDBY): $(CHECKS_SIM)/power_standby.saif scripts/ir_activity.py
	$(PYTHON_EXE) scripts/ir_activity.py $< $@ --top standby_trace --design dut

# WHOLE DENSE RUN
# The workload of sign-off's power item, for the breakdown's closed fractions and clock pin figures.
POWER_WHOLE_SOURCES = $(sort $(wildcard $(IR_RTL)/*.sv)) $(IR_BENCH)/hs_reference_model.sv $(IR_BENCH)/hearthstone_tb.sv \
                      tests/cases/dense_run_trace.sv

$(CHECKS_SIM)/obj_run/dense_run_trace: $(POWER_WHOLE_SOURCES) $(IR_BENCH)/hearthstone_tb_tests.svh $(CELL_MODELS)
	@mkdir -p $(CHECKS_SIM)
	verilator --binary --timing --timescale 1ns/1ps --trace-saif -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-SPECIFYIGN -j 4 --Mdir $(CHECKS_SIM)/obj_run --top-module dense_run_trace -o dense_run_trace -I$(IR_BENCH) \
	  $(CELL_MODELS) $(SRAM_MODELS) $(POWER_WHOLE_SOURCES) > $(CHECKS_SIM)/run_build.log 2>&1

$(CHECKS_SIM)/power_run.saif: $(CHECKS_SIM)/obj_run/dense_run_trace
	$< +test=dense +period_ns=8.333 +sclk_ns=80 +verilator+seed+1 +trace_file=$@.part > $(CHECKS_SIM)/power_run.log 2>&1
	grep -q "^BENCH PASS" $(CHECKS_SIM)/power_run.log
	grep -q "^dense_run_trace: window closed" $(CHECKS_SIM)/power_run.log
	mv $@.part $@

$(POWER_WHOLE): $(CHECKS_SIM)/power_run.saif scripts/ir_activity.py
	$(PYTHON_EXE) scripts/ir_activity.py $< $@ --top dense_run_trace

# BREAKDOWN
# Sign-off's own per-instance table of the same database, from make signoff's run of this level, is summed
# the same way as the project's three runs.
POWER_SIGNOFF ?= build/signoff/hearthstone

power-breakdown: $(POWER_DENSE) $(POWER_STANDBY) $(POWER_WHOLE)
	@mkdir -p $(POWER_DIR)
	$(call power_run,breakdown_dense,dense burst,$(POWER_DENSE),$(FLOW_RESULTS)); dense=$$?; \
	$(call power_run,breakdown_standby,standby,$(POWER_STANDBY),$(FLOW_RESULTS)); standby=$$?; \
	$(call power_run,breakdown_run,whole dense run,$(POWER_WHOLE),$(FLOW_RESULTS)); whole=$$?; \
	test $$dense -eq 0 -a $$standby -eq 0 -a $$whole -eq 0
	$(PYTHON_EXE) scripts/power_tables.py --classes $(POWER_DIR)/breakdown_dense/classes.tsv \
	  --workload "sign-off, whole dense run" $(POWER_SIGNOFF)/power/instances.tsv \
	    $(POWER_DIR)/breakdown_run/registers.tsv $(POWER_WHOLE) \
	  --workload "dense burst" $(POWER_DIR)/breakdown_dense/instances.tsv $(POWER_DIR)/breakdown_dense/registers.tsv \
	    $(POWER_DENSE) \
	  --workload standby $(POWER_DIR)/breakdown_standby/instances.tsv $(POWER_DIR)/breakdown_standby/registers.tsv \
	    $(POWER_STANDBY) \
	  --groups "sign-off, whole dense run" $(POWER_SIGNOFF)/report.json \
	  --groups "own, whole dense run" $(POWER_DIR)/breakdown_run/groups.tsv \
	  --groups "dense burst" $(POWER_DIR)/breakdown_dense/groups.tsv \
	  --groups standby $(POWER_DIR)/breakdown_standby/groups.tsv \
	  --rst $(POWER_DIR)/breakdown.rst

# CHECK
# Release 1.4's figures on the same stimuli and corner, measured by this script on run release15's final base
# database (commit c98e495, variant base_eco). Release 1.5 must come at least 10% below the dense burst's and
# to at most 40% of standby's.
POWER_RELEASE14_DENSE_MW   = 80.413
POWER_RELEASE14_STANDBY_MW = 31.884
POWER_DENSE_LIMIT          = POWER_BASELINE_MW=$(POWER_RELEASE14_DENSE_MW) POWER_LIMIT_FRACTION=0.90
POWER_STANDBY_LIMIT        = POWER_BASELINE_MW=$(POWER_RELEASE14_STANDBY_MW) POWER_LIMIT_FRACTION=0.40

check-power: $(POWER_DENSE) $(POWER_STANDBY)
	@mkdir -p $(POWER_DIR)
	$(call power_run,dense,dense burst,$(POWER_DENSE),$(FLOW_RESULTS),$(POWER_DENSE_LIMIT)); dense=$$?; \
	$(call power_run,standby,standby,$(POWER_STANDBY),$(FLOW_RESULTS),$(POWER_STANDBY_LIMIT)); standby=$$?; \
	test $$dense -eq 0 -a $$standby -eq 0

# Every unit clock gate held open: standby then misses its limit.
check-power-bad: $(POWER_STANDBY)
	@mkdir -p $(POWER_DIR)
	! $(call power_run,gates_open,standby,$(POWER_STANDBY),$(FLOW_RESULTS),$(POWER_STANDBY_LIMIT) \
	  CHECK_CASE_TCL=$(abspath tests/cases/power_gates_open.tcl))
	grep -q "^FAIL: standby power .* of release 1.4's $(POWER_RELEASE14_STANDBY_MW) mW: over$$" \
	  $(CHECKS_DIR)/power_gates_open.log

# POWER ESTIMATE
# A trial's figures at the latest stage before routing, with estimated parasitics, for judging ideas.
power-estimate: $(POWER_DENSE) $(POWER_STANDBY) $(POWER_WHOLE)
	@mkdir -p $(POWER_DIR)
	for run in dense:$(POWER_DENSE) standby:$(POWER_STANDBY) run:$(POWER_WHOLE); do \
	  $(call power_run,estimate_$${run%%:*},$${run%%:*},$${run#*:},$(FLOW_RESULTS),POWER_ESTIMATE=1) || exit 1; \
	done
	grep -h "^Power: \|^POWER " $(CHECKS_DIR)/power_estimate_*.log
