FLOW_WORK    ?= build/flow
FLOW_VARIANT ?= base
SIM_RESULTS   = $(FLOW_WORK)/results/ihp-sg13g2/hearthstone/$(FLOW_VARIANT)
SIM_DATABASE ?= $(firstword $(wildcard $(addprefix $(SIM_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)) \
                $(SIM_RESULTS)/3_place.odb)
SIM_CHAINS   ?= $(FLOW_WORK)/reports/ihp-sg13g2/hearthstone/$(FLOW_VARIANT)/scan_chains.rpt
SIM_OPENROAD  = openroad -exit -no_init -threads 4

.PHONY: sim-checks four-state scan-sim bist-sim four-state-bad scan-sim-bad bist-sim-bad

sim-checks: four-state scan-sim bist-sim four-state-bad scan-sim-bad bist-sim-bad

# FOUR-STATE RTL SIMULATION
four-state:
	SIM_WORK=build/sim/four_state tclsh scripts/four_state_sim.tcl

# The event FIFO's write pointer has no reset value, so it is unknown after reset.
four-state-bad:
	mkdir -p build/sim/bad/four_state_lost_reset
	SIM_WORK=build/sim/bad/four_state_lost_reset SIM_CASE=tests/cases/four_state_lost_reset.tcl \
	  tclsh scripts/four_state_sim.tcl > build/sim/bad/four_state_lost_reset/result.txt; \
	  status=$$?; cat build/sim/bad/four_state_lost_reset/result.txt; test $$status -ne 0
	grep -q "u_event_rx.write_binary_q is unknown after reset" build/sim/bad/four_state_lost_reset/result.txt

# SCAN SHIFT ON THE NETLIST
scan-sim:
	SIM_WORK=build/sim/scan SIM_DATABASE=$(SIM_DATABASE) SIM_CHAINS=$(SIM_CHAINS) \
	  $(SIM_OPENROAD) scripts/scan_shift_sim.tcl

# Two flops of different phase trade places, so the chain shoots through twice and shifts short.
# One flop is bypassed, so the chain shifts one short.
# A chain ending on a lower group is sampled at its own group's edge, a cycle after its last flop took the bit.
scan-sim-bad:
	mkdir -p build/sim/bad/scan_swapped_flops build/sim/bad/scan_skipped_flop build/sim/bad/scan_wrong_tail
	SIM_WORK=build/sim/bad/scan_swapped_flops SIM_CASE=tests/cases/scan_swapped_flops.tcl \
	  SIM_DATABASE=$(SIM_DATABASE) SIM_CHAINS=$(SIM_CHAINS) \
	  $(SIM_OPENROAD) scripts/scan_shift_sim.tcl > build/sim/bad/scan_swapped_flops/result.txt; \
	  status=$$?; cat build/sim/bad/scan_swapped_flops/result.txt; test $$status -ne 0
	grep -q "chain [0-7]: the pattern arrives after" build/sim/bad/scan_swapped_flops/result.txt
	SIM_WORK=build/sim/bad/scan_skipped_flop SIM_CASE=tests/cases/scan_skipped_flop.tcl \
	  SIM_DATABASE=$(SIM_DATABASE) SIM_CHAINS=$(SIM_CHAINS) \
	  $(SIM_OPENROAD) scripts/scan_shift_sim.tcl > build/sim/bad/scan_skipped_flop/result.txt; \
	  status=$$?; cat build/sim/bad/scan_skipped_flop/result.txt; test $$status -ne 0
	grep -q "chain 0: the pattern arrives after" build/sim/bad/scan_skipped_flop/result.txt
	SIM_WORK=build/sim/bad/scan_wrong_tail SIM_CASE=tests/cases/scan_wrong_tail.tcl \
	  SIM_DATABASE=$(SIM_DATABASE) SIM_CHAINS=$(SIM_CHAINS) \
	  $(SIM_OPENROAD) scripts/scan_shift_sim.tcl > build/sim/bad/scan_wrong_tail/result.txt; \
	  status=$$?; cat build/sim/bad/scan_wrong_tail/result.txt; test $$status -ne 0
	grep -q "chain [0-7]: the pattern arrives after" build/sim/bad/scan_wrong_tail/result.txt

# BIST ON THE NETLIST
bist-sim:
	SIM_WORK=build/sim/bist SIM_DATABASE=$(SIM_DATABASE) $(SIM_OPENROAD) scripts/bist_netlist_sim.tcl

# Weight SRAM 2's fail flag is tied low, so the run with inverted expectation misses flag 4.
bist-sim-bad:
	mkdir -p build/sim/bad/bist_fail_flag_tied
	SIM_WORK=build/sim/bad/bist_fail_flag_tied SIM_CASE=tests/cases/bist_fail_flag_tied.tcl \
	  SIM_DATABASE=$(SIM_DATABASE) $(SIM_OPENROAD) scripts/bist_netlist_sim.tcl \
	  > build/sim/bad/bist_fail_flag_tied/result.txt; \
	  status=$$?; cat build/sim/bad/bist_fail_flag_tied/result.txt; test $$status -ne 0
	grep -q "fail flag 4 is 0, expected 1" build/sim/bad/bist_fail_flag_tied/result.txt
