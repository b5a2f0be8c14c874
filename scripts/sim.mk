FLOW_WORK    ?= build/flow
FLOW_VARIANT ?= base
SIM_RESULTS   = $(FLOW_WORK)/results/ihp-sg13g2/hearthstone/$(FLOW_VARIANT)
SIM_DATABASE ?= $(firstword $(wildcard $(addprefix $(SIM_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)) \
                $(SIM_RESULTS)/3_place.odb)
SIM_CHAINS   ?= $(FLOW_WORK)/reports/ihp-sg13g2/hearthstone/$(FLOW_VARIANT)/scan_chains.rpt
SIM_OPENROAD  = openroad -exit -no_init -threads 4
SIM_DIR      ?= build/sim

.PHONY: sim-checks four-state scan-sim bist-sim four-state-bad scan-sim-bad bist-sim-bad four-state-netlist \
        four-state-netlist-bad scan-sim-gate-left-out scan-sim-nested-gate

sim-checks: four-state scan-sim scan-sim-nested-gate bist-sim four-state-bad scan-sim-bad bist-sim-bad

# FOUR-STATE RTL SIMULATION
FOUR_STATE_DESIGN ?= design.json

four-state:
	SIM_WORK=$(SIM_DIR)/four_state SIM_DESIGN=$(FOUR_STATE_DESIGN) tclsh scripts/four_state_sim.tcl

# The event FIFO's write pointer has no reset value, so it is unknown after reset.
four-state-bad:
	mkdir -p $(SIM_DIR)/bad/four_state_lost_reset
	SIM_WORK=$(SIM_DIR)/bad/four_state_lost_reset SIM_DESIGN=$(FOUR_STATE_DESIGN) \
	  SIM_CASE=tests/cases/four_state_lost_reset.tcl \
	  tclsh scripts/four_state_sim.tcl > $(SIM_DIR)/bad/four_state_lost_reset/result.txt; \
	  status=$$?; cat $(SIM_DIR)/bad/four_state_lost_reset/result.txt; test $$status -ne 0
	grep -q "u_event_rx.write_binary_q is unknown after reset" $(SIM_DIR)/bad/four_state_lost_reset/result.txt

# FOUR-STATE NETLIST SIMULATION
# The same sequence on the netlist of SIM_DATABASE, with the kit's cell and SRAM models. FOUR_STATE_REGISTERS
# adds registers to those that the RTL check names.
FOUR_STATE_REGISTERS ?=

four-state-netlist:
	SIM_WORK=$(SIM_DIR)/four_state_netlist SIM_DATABASE=$(SIM_DATABASE) SIM_REGISTERS="$(FOUR_STATE_REGISTERS)" \
	  $(SIM_OPENROAD) scripts/four_state_sim.tcl

# The interrupt flop's data pin is left open, so irq is unknown from the first clock edge after reset.
four-state-netlist-bad:
	mkdir -p $(SIM_DIR)/bad/four_state_netlist_open_data
	SIM_WORK=$(SIM_DIR)/bad/four_state_netlist_open_data SIM_DATABASE=$(SIM_DATABASE) \
	  SIM_CASE=tests/cases/four_state_netlist_open_data.tcl \
	  $(SIM_OPENROAD) scripts/four_state_sim.tcl > $(SIM_DIR)/bad/four_state_netlist_open_data/result.txt; \
	  status=$$?; cat $(SIM_DIR)/bad/four_state_netlist_open_data/result.txt; test $$status -ne 0
	grep -q "FAIL: .* irq is unknown" $(SIM_DIR)/bad/four_state_netlist_open_data/result.txt

# SCAN SHIFT AND CAPTURE ON THE NETLIST
# The passing run also records the shift activity, which the static IR drop check reads for its shift mode.
SCAN_SIM_DIR  ?= $(SIM_DIR)
SCAN_ACTIVITY ?= $(SCAN_SIM_DIR)/scan/shift_activity.vcd
SCAN_SIM_RUN   = SIM_WORK=$(SCAN_SIM_DIR)/scan SIM_ACTIVITY=$(abspath $(SCAN_ACTIVITY)) SIM_DATABASE=$(SIM_DATABASE) \
                 SIM_CHAINS=$(SIM_CHAINS) $(SIM_OPENROAD) scripts/scan_shift_sim.tcl

scan-sim:
	$(SCAN_SIM_RUN)

$(SCAN_ACTIVITY): $(SIM_DATABASE) $(SIM_CHAINS) scripts/scan_shift_sim.sv scripts/scan_shift_sim.tcl
	$(SCAN_SIM_RUN)

# A unit gate with an enable from three other groups, inserted above the crossbar's gates and in front of
# any ungated crossbar flops, is predicted with the gates below it.
scan-sim-nested-gate:
	mkdir -p $(SCAN_SIM_DIR)/nested_gate
	SIM_DATABASE=$(SIM_DATABASE) NESTED_DATABASE=$(SCAN_SIM_DIR)/nested_gate/nested.odb \
	  $(SIM_OPENROAD) tests/cases/scan_nested_unit_gate.tcl
	SIM_WORK=$(SCAN_SIM_DIR)/nested_gate SIM_DATABASE=$(SCAN_SIM_DIR)/nested_gate/nested.odb SIM_CHAINS=$(SIM_CHAINS) \
	  $(SIM_OPENROAD) scripts/scan_shift_sim.tcl > $(SCAN_SIM_DIR)/nested_gate/result.txt; \
	  status=$$?; cat $(SCAN_SIM_DIR)/nested_gate/result.txt; test $$status -eq 0
	grep -q "^GATE scan_case_unit_gate phase [0-9]* flops [0-9]* open [1-9][0-9]* closed [1-9]" \
	  $(SCAN_SIM_DIR)/nested_gate/result.txt
	grep -q "^GATE u_core/u_xbar/u_transport_gate/u_cell .* unclocked [1-9]" $(SCAN_SIM_DIR)/nested_gate/result.txt

# Bad cases fail in the chain check or in the first capture, so they load two patterns.
SCAN_BAD_PATTERNS ?= 2

# A clock gate with a logic enable is left out of the capture prediction.
scan-sim-gate-left-out:
	mkdir -p $(SCAN_SIM_DIR)/bad/scan_gate_left_out
	SIM_WORK=$(SCAN_SIM_DIR)/bad/scan_gate_left_out SIM_CASE=tests/cases/scan_gate_left_out.tcl \
	  SIM_DATABASE=$(SIM_DATABASE) SIM_CHAINS=$(SIM_CHAINS) SIM_PATTERNS=$(SCAN_BAD_PATTERNS) \
	  $(SIM_OPENROAD) scripts/scan_shift_sim.tcl > $(SCAN_SIM_DIR)/bad/scan_gate_left_out/result.txt; \
	  status=$$?; cat $(SCAN_SIM_DIR)/bad/scan_gate_left_out/result.txt; test $$status -ne 0
	grep -q "^SCAN FAIL: clock gate .* drives scan flops and has no capture prediction$$" \
	  $(SCAN_SIM_DIR)/bad/scan_gate_left_out/result.txt

# Two flops of different phase trade places, so the chain shoots through twice and shifts short.
# One flop is bypassed, so the chain shifts one short.
# A chain ending on a lower group is sampled at its own group's edge, a cycle after its last flop took the bit.
# A read data gate opens on test_mode, so its register takes the macro's output in the capture cycle.
# scan_en stays high through the capture, so no group sees a capture pulse and every flop shifts instead.
# A spare flop that no chain lists takes its scan input from a live net.
scan-sim-bad: scan-sim-gate-left-out
	mkdir -p $(addprefix $(SCAN_SIM_DIR)/bad/,scan_swapped_flops scan_skipped_flop scan_wrong_tail \
	  scan_capture_gate_open scan_capture_scan_en_high spare_flop_live_scan_in)
	SIM_WORK=$(SCAN_SIM_DIR)/bad/scan_swapped_flops SIM_CASE=tests/cases/scan_swapped_flops.tcl \
	  SIM_DATABASE=$(SIM_DATABASE) SIM_CHAINS=$(SIM_CHAINS) SIM_PATTERNS=$(SCAN_BAD_PATTERNS) \
	  $(SIM_OPENROAD) scripts/scan_shift_sim.tcl > $(SCAN_SIM_DIR)/bad/scan_swapped_flops/result.txt; \
	  status=$$?; cat $(SCAN_SIM_DIR)/bad/scan_swapped_flops/result.txt; test $$status -ne 0
	grep -q "chain [0-7]: the pattern arrives after" $(SCAN_SIM_DIR)/bad/scan_swapped_flops/result.txt
	SIM_WORK=$(SCAN_SIM_DIR)/bad/scan_skipped_flop SIM_CASE=tests/cases/scan_skipped_flop.tcl \
	  SIM_DATABASE=$(SIM_DATABASE) SIM_CHAINS=$(SIM_CHAINS) SIM_PATTERNS=$(SCAN_BAD_PATTERNS) \
	  $(SIM_OPENROAD) scripts/scan_shift_sim.tcl > $(SCAN_SIM_DIR)/bad/scan_skipped_flop/result.txt; \
	  status=$$?; cat $(SCAN_SIM_DIR)/bad/scan_skipped_flop/result.txt; test $$status -ne 0
	grep -q "chain 0: the pattern arrives after" $(SCAN_SIM_DIR)/bad/scan_skipped_flop/result.txt
	SIM_WORK=$(SCAN_SIM_DIR)/bad/scan_wrong_tail SIM_CASE=tests/cases/scan_wrong_tail.tcl \
	  SIM_DATABASE=$(SIM_DATABASE) SIM_CHAINS=$(SIM_CHAINS) SIM_PATTERNS=$(SCAN_BAD_PATTERNS) \
	  $(SIM_OPENROAD) scripts/scan_shift_sim.tcl > $(SCAN_SIM_DIR)/bad/scan_wrong_tail/result.txt; \
	  status=$$?; cat $(SCAN_SIM_DIR)/bad/scan_wrong_tail/result.txt; test $$status -ne 0
	grep -q "chain [0-7]: the pattern arrives after" $(SCAN_SIM_DIR)/bad/scan_wrong_tail/result.txt
	SIM_WORK=$(SCAN_SIM_DIR)/bad/scan_capture_gate_open SIM_CASE=tests/cases/scan_capture_gate_open.tcl \
	  SIM_DATABASE=$(SIM_DATABASE) SIM_CHAINS=$(SIM_CHAINS) SIM_PATTERNS=$(SCAN_BAD_PATTERNS) \
	  $(SIM_OPENROAD) scripts/scan_shift_sim.tcl > $(SCAN_SIM_DIR)/bad/scan_capture_gate_open/result.txt; \
	  status=$$?; cat $(SCAN_SIM_DIR)/bad/scan_capture_gate_open/result.txt; test $$status -ne 0
	grep -q "flop [0-9]* u_core/u_queue_ram/a_rdata.* (held) captured" \
	  $(SCAN_SIM_DIR)/bad/scan_capture_gate_open/result.txt
	SIM_WORK=$(SCAN_SIM_DIR)/bad/scan_capture_scan_en_high SIM_CASE=tests/cases/scan_capture_scan_en_high.tcl \
	  SIM_DATABASE=$(SIM_DATABASE) SIM_CHAINS=$(SIM_CHAINS) SIM_PATTERNS=$(SCAN_BAD_PATTERNS) \
	  $(SIM_OPENROAD) scripts/scan_shift_sim.tcl > $(SCAN_SIM_DIR)/bad/scan_capture_scan_en_high/result.txt; \
	  status=$$?; cat $(SCAN_SIM_DIR)/bad/scan_capture_scan_en_high/result.txt; test $$status -ne 0
	grep -q "group [0-3] had 0 capture pulses, expected 1" $(SCAN_SIM_DIR)/bad/scan_capture_scan_en_high/result.txt
	grep -q "mismatched held [0-9]* copied [1-9]" $(SCAN_SIM_DIR)/bad/scan_capture_scan_en_high/result.txt
	SIM_WORK=$(SCAN_SIM_DIR)/bad/spare_flop_live_scan_in SIM_CASE=tests/cases/spare_flop_live_scan_in.tcl \
	  SIM_DATABASE=$(SIM_DATABASE) SIM_CHAINS=$(SIM_CHAINS) SIM_PATTERNS=$(SCAN_BAD_PATTERNS) \
	  $(SIM_OPENROAD) scripts/scan_shift_sim.tcl > $(SCAN_SIM_DIR)/bad/spare_flop_live_scan_in/result.txt; \
	  status=$$?; cat $(SCAN_SIM_DIR)/bad/spare_flop_live_scan_in/result.txt; test $$status -ne 0
	grep -q "^SCAN FAIL: spare flop .* is in no chain and not tied off: SCD on " \
	  $(SCAN_SIM_DIR)/bad/spare_flop_live_scan_in/result.txt

# BIST ON THE NETLIST
bist-sim:
	SIM_WORK=$(SIM_DIR)/bist SIM_DATABASE=$(SIM_DATABASE) $(SIM_OPENROAD) scripts/bist_netlist_sim.tcl

# Weight SRAM 2's fail flag is tied low, so the run with inverted expectation misses flag 4.
bist-sim-bad:
	mkdir -p $(SIM_DIR)/bad/bist_fail_flag_tied
	SIM_WORK=$(SIM_DIR)/bad/bist_fail_flag_tied SIM_CASE=tests/cases/bist_fail_flag_tied.tcl \
	  SIM_DATABASE=$(SIM_DATABASE) $(SIM_OPENROAD) scripts/bist_netlist_sim.tcl \
	  > $(SIM_DIR)/bad/bist_fail_flag_tied/result.txt; \
	  status=$$?; cat $(SIM_DIR)/bad/bist_fail_flag_tied/result.txt; test $$status -ne 0
	grep -q "fail flag 4 is 0, expected 1" $(SIM_DIR)/bad/bist_fail_flag_tied/result.txt

# CLOSED-GATE ASSERTIONS
# Each case removes one term from a unit gate's enable in a copy of rtl/ and runs one bench test on it,
# which must stop on that unit's closed_gate_holds without BENCH PASS. Assertions are left at Verilator's
# default, which keeps them on, as in the sign-off bench.
# - lane: without the engine reset, the interrupt test resets the engine with the lanes idle, so their gate
#   stays closed while lane_address is due to clear
# - fetch: without the host weight read, the first host read of a weight word with the engine stopped finds
#   the gate closed while read_load must rise
# - queue: without the readout's spike push, the first push after a sweep finds the gate closed while the
#   write register must load
# Arguments: case name, patch, bench test, unit instance pattern
define gate_assert_bad
	rm -rf $(SIM_DIR)/bad/$(1)
	mkdir -p $(SIM_DIR)/bad/$(1)
	cp -r rtl $(SIM_DIR)/bad/$(1)/
	patch -d $(SIM_DIR)/bad/$(1) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- \
	  < tests/cases/$(2)
	verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -j 4 --Mdir $(SIM_DIR)/bad/$(1)/obj --top-module hearthstone_tb -o bench -Itb \
	  $(CELL_MODELS) $(SRAM_MODELS) $(SIM_DIR)/bad/$(1)/rtl/*.sv tb/hs_reference_model.sv tb/hearthstone_tb.sv \
	  > $(SIM_DIR)/bad/$(1)/build.log 2>&1
	$(SIM_DIR)/bad/$(1)/obj/bench +test=$(3) +verilator+seed+1 +period_ns=8.333 > $(SIM_DIR)/bad/$(1)/result.txt 2>&1; \
	  status=$$?; tail -n 4 $(SIM_DIR)/bad/$(1)/result.txt; test $$status -ne 0
	grep -q "Assertion failed in .*$(4)\.closed_gate_holds" $(SIM_DIR)/bad/$(1)/result.txt
	! grep -q "^BENCH PASS" $(SIM_DIR)/bad/$(1)/result.txt
endef

.PHONY: gate-assert-bad gate-assert-bad-lane gate-assert-bad-fetch gate-assert-bad-queue

gate-assert-bad: gate-assert-bad-lane gate-assert-bad-fetch gate-assert-bad-queue

gate-assert-bad-lane:
	$(call gate_assert_bad,lane_gate_without_clear,lane_gate_without_clear.patch,irq,u_lane_[0-3])

gate-assert-bad-fetch:
	$(call gate_assert_bad,gate_assert_fetch,gate_assert_bad_fetch.patch,spi,u_fetch)

gate-assert-bad-queue:
	$(call gate_assert_bad,gate_assert_queue,gate_assert_bad_queue.patch,latency,u_queue)

# WRITES CUT BY RST_N
# The sign-off bench is locked, so the cut-write cases and the check of every other word of bank RAM 1 are a
# patch on a copy of it. test=spi runs with the patch and must pass. The bad case makes the clk domain's
# reset assert at once again, with the SRAM enables never gated, and runs the locked bench's test=spi, which
# must stop on the bank RAM's pin check.
SRAM_RESET_BUILD = verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -j 4 --top-module hearthstone_tb -o bench

.PHONY: cut-writes-sim cut-writes-sim-bad

cut-writes-sim:
	rm -rf $(SIM_DIR)/cut_writes
	mkdir -p $(SIM_DIR)/cut_writes
	cp -r tb $(SIM_DIR)/cut_writes/
	patch -d $(SIM_DIR)/cut_writes -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- \
	  < tests/cases/bench_cut_writes.patch
	$(SRAM_RESET_BUILD) --Mdir $(SIM_DIR)/cut_writes/obj -I$(SIM_DIR)/cut_writes/tb \
	  $(CELL_MODELS) $(SRAM_MODELS) rtl/*.sv $(SIM_DIR)/cut_writes/tb/hs_reference_model.sv \
	  $(SIM_DIR)/cut_writes/tb/hearthstone_tb.sv > $(SIM_DIR)/cut_writes/build.log 2>&1
	$(SIM_DIR)/cut_writes/obj/bench +test=spi +verilator+seed+1 +period_ns=8.333 > $(SIM_DIR)/cut_writes/result.txt 2>&1; \
	  status=$$?; grep -e " ERROR " -e "bank RAM 1" -e "new word" -e "^BENCH" $(SIM_DIR)/cut_writes/result.txt; test $$status -eq 0
	grep -q "^BENCH PASS" $(SIM_DIR)/cut_writes/result.txt

cut-writes-sim-bad:
	rm -rf $(SIM_DIR)/bad/reset_asserts_at_once
	mkdir -p $(SIM_DIR)/bad/reset_asserts_at_once
	cp -r rtl $(SIM_DIR)/bad/reset_asserts_at_once/
	patch -d $(SIM_DIR)/bad/reset_asserts_at_once -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch \
	  --reject-file=- < tests/cases/reset_asserts_at_once.patch
	$(SRAM_RESET_BUILD) --Mdir $(SIM_DIR)/bad/reset_asserts_at_once/obj -Itb \
	  $(CELL_MODELS) $(SRAM_MODELS) $(SIM_DIR)/bad/reset_asserts_at_once/rtl/*.sv tb/hs_reference_model.sv \
	  tb/hearthstone_tb.sv > $(SIM_DIR)/bad/reset_asserts_at_once/build.log 2>&1
	$(SIM_DIR)/bad/reset_asserts_at_once/obj/bench +test=spi +verilator+seed+1 +period_ns=8.333 \
	  > $(SIM_DIR)/bad/reset_asserts_at_once/result.txt 2>&1; \
	  status=$$?; tail -n 4 $(SIM_DIR)/bad/reset_asserts_at_once/result.txt; test $$status -ne 0
	grep -q "Assertion failed in .*u_bank_ram_[0-3]\.[ab]_pins_change_at_edge" $(SIM_DIR)/bad/reset_asserts_at_once/result.txt
	! grep -q "^BENCH PASS" $(SIM_DIR)/bad/reset_asserts_at_once/result.txt
