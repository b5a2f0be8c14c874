FLOW_WORK    ?= build/flow
FLOW_VARIANT ?= base

ORDER_DATABASE ?= $(FLOW_WORK)/results/ihp-sg13g2/hearthstone/$(FLOW_VARIANT)/6_final.odb
ORDER_REPORT   ?= $(FLOW_WORK)/reports/ihp-sg13g2/hearthstone/$(FLOW_VARIANT)/scan_chains.rpt
ORDER_DIR      ?= build/handoff
ORDER_BAD_DIR  ?= build/procedures/bad
ORDER_OPENROAD  = openroad -exit -no_init -threads 2

.PHONY: scan-order scan-order-bad

# SCAN CHAIN ORDER
# The order is read from the final database and held against the stitching report.
scan-order:
	ORDER_DATABASE=$(ORDER_DATABASE) ORDER_REPORT=$(ORDER_REPORT) ORDER_OUT=$(ORDER_DIR) \
	  $(ORDER_OPENROAD) scripts/scan_order.tcl

# A flop moved up past a phase step makes the phase rise.
# Two flops moved from chain 0 to chain 1 leave the chains four flops apart.
# A layout without its stitching report cannot give the order.
scan-order-bad:
	mkdir -p $(ORDER_BAD_DIR)/chain_order_rising_phase $(ORDER_BAD_DIR)/chain_order_uneven $(ORDER_BAD_DIR)/missing_report
	ORDER_DATABASE=$(ORDER_DATABASE) ORDER_REPORT=$(ORDER_REPORT) ORDER_OUT=$(ORDER_BAD_DIR)/chain_order_rising_phase \
	  ORDER_CASE=tests/cases/chain_order_rising_phase.tcl $(ORDER_OPENROAD) scripts/scan_order.tcl \
	  > $(ORDER_BAD_DIR)/chain_order_rising_phase/result.txt; \
	  status=$$?; cat $(ORDER_BAD_DIR)/chain_order_rising_phase/result.txt; test $$status -ne 0
	grep -q "^FAIL: chain [0-7]: the phase rises from" $(ORDER_BAD_DIR)/chain_order_rising_phase/result.txt
	ORDER_DATABASE=$(ORDER_DATABASE) ORDER_REPORT=$(ORDER_REPORT) ORDER_OUT=$(ORDER_BAD_DIR)/chain_order_uneven \
	  ORDER_CASE=tests/cases/chain_order_uneven.tcl $(ORDER_OPENROAD) scripts/scan_order.tcl \
	  > $(ORDER_BAD_DIR)/chain_order_uneven/result.txt; \
	  status=$$?; cat $(ORDER_BAD_DIR)/chain_order_uneven/result.txt; test $$status -ne 0
	grep -q "^FAIL: chain lengths [0-9]* to [0-9]* differ by more than one flop" $(ORDER_BAD_DIR)/chain_order_uneven/result.txt
	ORDER_DATABASE=$(ORDER_DATABASE) ORDER_REPORT=$(ORDER_BAD_DIR)/missing_report/scan_chains.rpt \
	  ORDER_OUT=$(ORDER_BAD_DIR)/missing_report $(ORDER_OPENROAD) scripts/scan_order.tcl \
	  > $(ORDER_BAD_DIR)/missing_report/result.txt; \
	  status=$$?; cat $(ORDER_BAD_DIR)/missing_report/result.txt; test $$status -ne 0
	grep -q "^FAIL: no stitching report" $(ORDER_BAD_DIR)/missing_report/result.txt
