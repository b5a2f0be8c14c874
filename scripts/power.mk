ifndef CHECKS_RUN
include scripts/checks.mk
endif

# POWER
POWER_STANDBY = $(CHECKS_SIM)/power_standby_activity.txt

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
