ifndef ORFS
include flow/flow.mk
endif

# HAND-OFF
# The views for chip integration, from the final database of FLOW_VARIANT
# (the ECO stage's result in a release). Each Liberty view is written in a
# session that loads only its own corner, because with several corners loaded
# the fast view took the slow corner's delays. The pinout and the scan chain
# order are written into the same folder by their own targets and listed
# when present. HANDOFF_CONSTRAINTS can name the constraints that an older
# run was built with, since newer ones may name objects that it lacks.
HANDOFF_DIR         ?= build/handoff
HANDOFF_WORK        ?= $(dir $(HANDOFF_DIR))handoff_work
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_CORNERS      = slow typ fast
HANDOFF_MODES        = $(basename $(notdir $(wildcard $(HANDOFF_CONSTRAINTS)/*.sdc)))
HANDOFF_SIGNOFF     ?= $(FLOW_WORK)/../signoff/hearthstone/report.json
HANDOFF_SCAN         = $(FLOW_WORK)/reports/ihp-sg13g2/hearthstone/$(FLOW_VARIANT)/scan_chains.rpt
HANDOFF_INPUTS       = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_final.spef \
                       $(FINAL_GDS) $(wildcard $(HANDOFF_CONSTRAINTS)/*.sdc)
HANDOFF_RUN          = $(ORFS) LOG_DIR=$(abspath $(HANDOFF_WORK)) REPORTS_DIR=$(abspath $(HANDOFF_WORK)) \
                       OBJECTS_DIR=$(abspath $(HANDOFF_WORK)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) run
PYTHON_EXE          ?= python3

.PHONY: handoff handoff-bad

handoff:
	rm -f $(HANDOFF_DIR)/MANIFEST.txt
	@test -n "$(HANDOFF_MODES)" || { echo "FAIL: no SDC in $(HANDOFF_CONSTRAINTS)"; exit 1; }
	@for input in $(HANDOFF_INPUTS); do \
	  test -s $$input || { echo "FAIL: no $$input"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/hearthstone* $(HANDOFF_DIR)/scan_chains.rpt $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR)/sdc $(HANDOFF_WORK)
	cp $(FINAL_GDS) $(HANDOFF_DIR)/hearthstone.gds
	if [ -f $(HANDOFF_SCAN) ]; then cp $(HANDOFF_SCAN) $(HANDOFF_DIR)/; fi

# Each mode with the files that it sources beside it
	cp $(HANDOFF_CONSTRAINTS)/*.sdc $(HANDOFF_DIR)/sdc/
	for sourced in $$(sed -n 's/^source \[file join \[file dirname \[info script\]\] \(.*\)\]$$/\1/p' \
	  $(HANDOFF_CONSTRAINTS)/*.sdc | sort -u); do \
	  cp $(HANDOFF_CONSTRAINTS)/$$sourced $(HANDOFF_DIR)/sdc/ || exit 1; \
	done

# Timing model and SPEF per corner; netlist and abstract once
	common=1; for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(abspath flow/handoff.tcl) RUN_LOG_NAME_STEM=handoff_$$corner \
	    CORNERS=$$corner HANDOFF_COMMON=$$common || exit 1; \
	  common=0; \
	done

# Read-back
	$(HANDOFF_RUN) RUN_SCRIPT=$(abspath flow/handoff_check.tcl) RUN_LOG_NAME_STEM=handoff_check \
	  HANDOFF_CORNERS="$(HANDOFF_CORNERS)"
	@if grep -m3 "\.spef line [0-9]*, .* not found" $(HANDOFF_WORK)/handoff_check.log; then \
	  echo "FAIL: the SPEF names objects that hearthstone.v does not hold"; exit 1; fi
	for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(abspath flow/handoff_sdc.tcl) RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
	    HANDOFF_MODE=$$mode || exit 1; \
	  if grep "^\[WARNING STA-[0-9]*\] .* not found" $(HANDOFF_WORK)/handoff_sdc_$$mode.log; then \
	    echo "FAIL: sdc/$$mode.sdc names objects that hearthstone.v does not hold"; exit 1; fi; \
	done

	$(PYTHON_EXE) flow/handoff_manifest.py --handoff $(HANDOFF_DIR) --work $(HANDOFF_WORK) \
	  --variant $(FLOW_VARIANT) --flow-work $(FLOW_WORK) --constraints $(HANDOFF_CONSTRAINTS) \
	  --corners "$(HANDOFF_CORNERS)" --kit-sram $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib \
	  --signoff-report $(HANDOFF_SIGNOFF)
	cat $(HANDOFF_DIR)/MANIFEST.txt

# A variant without a final database must stop before any view is written.
# A Liberty view cut short must fail the read-back of a built hand-off.
HANDOFF_BAD = $(HANDOFF_WORK)/bad

handoff-bad:
	@test -f $(HANDOFF_DIR)/hearthstone_slow.lib || { echo "FAIL: no hand-off in $(HANDOFF_DIR) to spoil"; exit 1; }
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/truncated
	! $(MAKE) --no-print-directory -f flow/handoff.mk handoff FLOW_VARIANT=missing \
	  HANDOFF_DIR=$(HANDOFF_BAD)/missing > $(HANDOFF_BAD)/missing_database.log 2>&1
	cat $(HANDOFF_BAD)/missing_database.log
	grep -q "^FAIL: no .*/missing/6_final.odb" $(HANDOFF_BAD)/missing_database.log
	test ! -e $(HANDOFF_BAD)/missing/hearthstone.gds

	ln -s $(abspath $(HANDOFF_DIR))/sdc $(HANDOFF_BAD)/truncated/sdc
	for view in hearthstone.lef hearthstone.v $(foreach corner,$(HANDOFF_CORNERS),hearthstone_$(corner).lib \
	  hearthstone_$(corner).spef); do \
	  ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_BAD)/truncated/$$view; \
	done
	rm $(HANDOFF_BAD)/truncated/hearthstone_slow.lib
	head -c 4000 $(HANDOFF_DIR)/hearthstone_slow.lib > $(HANDOFF_BAD)/truncated/hearthstone_slow.lib
	! $(ORFS) LOG_DIR=$(abspath $(HANDOFF_BAD)) REPORTS_DIR=$(abspath $(HANDOFF_BAD)) \
	  OBJECTS_DIR=$(abspath $(HANDOFF_BAD)) HANDOFF_DIR=$(abspath $(HANDOFF_BAD)/truncated) run \
	  RUN_SCRIPT=$(abspath flow/handoff_check.tcl) RUN_LOG_NAME_STEM=truncated_liberty \
	  HANDOFF_CORNERS="$(HANDOFF_CORNERS)"
	grep -q "^FAIL: hearthstone_slow.lib does not read" $(HANDOFF_BAD)/truncated_liberty.log
