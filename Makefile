SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/hearthstone.toml

.PHONY: all test model bench signoff-ci early signoff release clean

all: release

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out build/signoff/bench

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

model:
	$(MAKE) -C model

include flow/flow.mk
include flow/handoff.mk
include scripts/pinout.mk
include scripts/procedures.mk

early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb
include scripts/sim.mk
include scripts/checks.mk
include scripts/power.mk
include eco/eco.mk

# SIGN-OFF
# The whole chip from a clean checkout: flow to the routed database with its spare cells, the ECO stage on it
# up to the sealed and filled GDS, the sign-off command, the project's own checks and the hand-off views, all
# on the ECO stage's result (the base), and then the class-change interrupt made of the base's spare cells by
# metal only, with its own level. Each part runs even if an earlier one fails, and the target fails if any
# did.
RELEASE_VARIANT = $(FLOW_VARIANT)_eco

release:
	$(MAKE) route eco
	$(MAKE) pinout scan-order spare-groups handoff FLOW_VARIANT=$(RELEASE_VARIANT)

signoff:
	$(MAKE) route eco
	mkdir -p build/signoff
	-signoff run $(SIGNOFF_CONFIG) -D variant=$(RELEASE_VARIANT) --out build/signoff/hearthstone; \
	  echo $$? > build/signoff/status
	-$(MAKE) -k sim-checks four-state-netlist four-state-netlist-bad checks checks-bad pinout-bad spare-groups-bad \
	  scan-order-bad test-figures test-figures-bad gate-assert-bad cut-writes-sim cut-writes-sim-bad \
	  FLOW_VARIANT=$(RELEASE_VARIANT); \
	  echo $$? > build/signoff/checks_status
	-$(MAKE) pinout scan-order spare-groups handoff FLOW_VARIANT=$(RELEASE_VARIANT); \
	  echo $$? > build/signoff/handoff_status
	-$(MAKE) class-change; \
	  echo $$? > build/signoff/class_change_status
	test "$$(cat build/signoff/status)" = 0
	test "$$(cat build/signoff/checks_status)" = 0
	test "$$(cat build/signoff/handoff_status)" = 0
	test "$$(cat build/signoff/class_change_status)" = 0

# CI
test: signoff-ci signoff-ci-eco place-ci early cut-writes-sim cut-writes-sim-bad check-antenna-strict-bad

clean:
	rm -rf build/*
