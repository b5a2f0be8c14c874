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
# A spare flop that no chain reaches takes its scan input from a live net.
# A spare flop that no chain reaches has its reset on the design's reset net.
scan-order-bad:
	mkdir -p $(addprefix $(ORDER_BAD_DIR)/,chain_order_rising_phase chain_order_uneven missing_report \
	  spare_flop_live_scan_in spare_flop_reset_released)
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
	ORDER_DATABASE=$(ORDER_DATABASE) ORDER_REPORT=$(ORDER_REPORT) ORDER_OUT=$(ORDER_BAD_DIR)/spare_flop_live_scan_in \
	  ORDER_CASE=tests/cases/spare_flop_live_scan_in.tcl $(ORDER_OPENROAD) scripts/scan_order.tcl \
	  > $(ORDER_BAD_DIR)/spare_flop_live_scan_in/result.txt; \
	  status=$$?; cat $(ORDER_BAD_DIR)/spare_flop_live_scan_in/result.txt; test $$status -ne 0
	grep -q "^FAIL: spare flop .* is in no chain and not tied off: SCD on " \
	  $(ORDER_BAD_DIR)/spare_flop_live_scan_in/result.txt
	ORDER_DATABASE=$(ORDER_DATABASE) ORDER_REPORT=$(ORDER_REPORT) ORDER_OUT=$(ORDER_BAD_DIR)/spare_flop_reset_released \
	  ORDER_CASE=tests/cases/spare_flop_reset_released.tcl $(ORDER_OPENROAD) scripts/scan_order.tcl \
	  > $(ORDER_BAD_DIR)/spare_flop_reset_released/result.txt; \
	  status=$$?; cat $(ORDER_BAD_DIR)/spare_flop_reset_released/result.txt; test $$status -ne 0
	grep -q "^FAIL: spare flop .* is in no chain and not tied off: RESET_B on " \
	  $(ORDER_BAD_DIR)/spare_flop_reset_released/result.txt

# TEST FIGURES
# Clock lags, the scan_in window and the scan_en delay, read from the final database with the sign-off
# parasitics and the cells, pads and SRAMs that sign-off reads. Each corner and mode has its own session,
# because with several corners loaded OpenSTA mixes generated-clock latencies between them.
FIGURES_DATABASE   ?= $(FLOW_WORK)/results/ihp-sg13g2/hearthstone/$(FLOW_VARIANT)/6_final.odb
FIGURES_PARASITICS ?= build/signoff/hearthstone/parasitics
FIGURES_SLOW_SPEF  ?= $(FIGURES_PARASITICS)/slow_1p08V_125C.spef
FIGURES_FAST_SPEF  ?= $(FIGURES_PARASITICS)/fast_1p32V_m40C.spef
FIGURES_REPORT     ?= build/procedures/test_figures.txt
FIGURES_WORK       ?= build/procedures/figures
FIGURES_BAD_DIR    ?= build/procedures/figures_bad
FIGURES_OPENROAD    = openroad -exit -no_init -threads 2

FIGURES_CELLS  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FIGURES_KIT    = $(PDK_ROOT)/ihp-sg13g2/libs.ref
FIGURES_MACROS = RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
                 RM_IHPSG13_2P_256x32_c2_bm_bist
FIGURES_SLOW_LIBERTY = $(FIGURES_CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib \
                       $(FIGURES_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                       $(foreach macro,$(FIGURES_MACROS),$(FIGURES_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
FIGURES_FAST_LIBERTY = $(FIGURES_CELLS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                       $(FIGURES_KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                       $(foreach macro,$(FIGURES_MACROS),$(FIGURES_KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

# $(call figures_run,corner,Liberty files,SPEF,mode,output stem)
figures_run = FIGURES_CORNER=$(1) FIGURES_LIBERTY="$(2)" FIGURES_SPEF=$(3) FIGURES_MODE=$(4) \
  FIGURES_DATABASE=$(FIGURES_DATABASE) FIGURES_OUT=$(5).txt $(FIGURES_OPENROAD) scripts/test_figures.tcl | tee $(5).log

.PHONY: test-figures test-figures-bad

test-figures:
	rm -f $(FIGURES_REPORT) $(FIGURES_WORK)/*.txt
	mkdir -p $(FIGURES_WORK) $(dir $(FIGURES_REPORT))
	set -o pipefail; $(call figures_run,slow_1p08V_125C,$(FIGURES_SLOW_LIBERTY),$(FIGURES_SLOW_SPEF),shift,$(FIGURES_WORK)/shift_slow)
	set -o pipefail; $(call figures_run,slow_1p08V_125C,$(FIGURES_SLOW_LIBERTY),$(FIGURES_SLOW_SPEF),capture,$(FIGURES_WORK)/capture_slow)
	set -o pipefail; $(call figures_run,fast_1p32V_m40C,$(FIGURES_FAST_LIBERTY),$(FIGURES_FAST_SPEF),shift,$(FIGURES_WORK)/shift_fast)
	set -o pipefail; $(call figures_run,fast_1p32V_m40C,$(FIGURES_FAST_LIBERTY),$(FIGURES_FAST_SPEF),capture,$(FIGURES_WORK)/capture_fast)
	{ echo "database $(abspath $(FIGURES_DATABASE))"; \
	  echo "parasitics $(abspath $(FIGURES_SLOW_SPEF)) $(abspath $(FIGURES_FAST_SPEF))"; \
	  cat $(addprefix $(FIGURES_WORK)/,shift_slow.txt capture_slow.txt shift_fast.txt capture_fast.txt); \
	} > $(FIGURES_REPORT)
	cat $(FIGURES_REPORT)

# A SPEF that does not exist stops the session before any timing.
# With the scan_en pad cut off from the core, no scan enable is reached.
test-figures-bad:
	rm -f $(FIGURES_BAD_DIR)/*.txt
	mkdir -p $(FIGURES_BAD_DIR)
	set -o pipefail; ! $(call figures_run,slow_1p08V_125C,$(FIGURES_SLOW_LIBERTY),$(FIGURES_BAD_DIR)/missing.spef,shift,$(FIGURES_BAD_DIR)/missing_spef)
	grep -q "^FAIL: no input .*/missing.spef$$" $(FIGURES_BAD_DIR)/missing_spef.log
	test ! -e $(FIGURES_BAD_DIR)/missing_spef.txt
	set -o pipefail; ! FIGURES_CASE=tests/cases/scan_en_pad_open.tcl \
	  $(call figures_run,slow_1p08V_125C,$(FIGURES_SLOW_LIBERTY),$(FIGURES_SLOW_SPEF),capture,$(FIGURES_BAD_DIR)/scan_en_pad_open)
	grep -q "^FAIL: scan_en reaches 0 of [0-9]* scan-enable pins" $(FIGURES_BAD_DIR)/scan_en_pad_open.log
	test ! -e $(FIGURES_BAD_DIR)/scan_en_pad_open.txt
