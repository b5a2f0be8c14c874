SHELL := /bin/bash

ifndef ORFS
include flow/flow.mk
endif

OPENROAD_EXE ?= openroad
HANDOFF_DIR  ?= build/handoff
PINOUT_PADS   = 56
PINOUT_LOGS   = build/checks/$(FLOW_VARIANT)
PINOUT_STAGE ?= 6_final
PINOUT_RUN    = PINOUT_ODB=$(abspath $(FLOW_RESULTS)/$(PINOUT_STAGE).odb) PINOUT_PADS=$(PINOUT_PADS) \
                $(OPENROAD_EXE) -exit -no_init -no_splash -threads 2 scripts/pinout.tcl

.PHONY: pinout pinout-doc pinout-bad

# PINOUT
# The hand-off gets the pinout as csv, and the log reports the keep-out and what crosses it.
pinout:
	@mkdir -p $(PINOUT_LOGS) $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/pinout.csv
	set -o pipefail; PINOUT_CSV=$(abspath $(HANDOFF_DIR)/pinout.csv) \
	  PINOUT_RST=$(abspath $(PINOUT_LOGS)/pinout.rst) $(PINOUT_RUN) | tee $(PINOUT_LOGS)/pinout.log

# Writes the table into the integration notes.
pinout-doc:
	@mkdir -p $(PINOUT_LOGS)
	set -o pipefail; PINOUT_DOC=$(abspath doc/integration.rst) $(PINOUT_RUN) | tee $(PINOUT_LOGS)/pinout_doc.log

# One case removes a scan output pad, the other unplaces the event valid pad. Neither may write a table.
pinout-bad:
	@mkdir -p $(PINOUT_LOGS)
	rm -f $(PINOUT_LOGS)/pinout_removed_pad.csv $(PINOUT_LOGS)/pinout_unplaced_pad.csv
	set -o pipefail; ! PINOUT_CASE_TCL=$(abspath tests/cases/pinout_removed_pad.tcl) \
	  PINOUT_CSV=$(abspath $(PINOUT_LOGS)/pinout_removed_pad.csv) $(PINOUT_RUN) | tee $(PINOUT_LOGS)/pinout_removed_pad.log
	grep -q "^FAIL: 55 pad cells in the database, expected 56" $(PINOUT_LOGS)/pinout_removed_pad.log
	grep -q "^FAIL: port scan_out\[3\] is on 0 placed pads" $(PINOUT_LOGS)/pinout_removed_pad.log
	test ! -e $(PINOUT_LOGS)/pinout_removed_pad.csv
	set -o pipefail; ! PINOUT_CASE_TCL=$(abspath tests/cases/pinout_unplaced_pad.tcl) \
	  PINOUT_CSV=$(abspath $(PINOUT_LOGS)/pinout_unplaced_pad.csv) $(PINOUT_RUN) | tee $(PINOUT_LOGS)/pinout_unplaced_pad.log
	grep -q "^FAIL: pad u_pad_evt_valid (sg13g2_IOPadIn) is not placed" $(PINOUT_LOGS)/pinout_unplaced_pad.log
	grep -q "^FAIL: port evt_valid is on 0 placed pads" $(PINOUT_LOGS)/pinout_unplaced_pad.log
	test ! -e $(PINOUT_LOGS)/pinout_unplaced_pad.csv
