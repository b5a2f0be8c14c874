# Release 1.3's make targets for the class change. Kept for reference, outside the build and CI:
# it runs at commit 74124bb, as eco/eco.mk of that commit, where the Makefile includes it.
ifndef ORFS
include flow/flow.mk
endif

# LATE CHANGE 1: CLASS-CHANGE INTERRUPT
# Release 1.2's RTL, bench and scripts stay as they are. The change is made on copies of rtl/ and tb/ with the
# patches in eco/ applied, synthesized into the variant class_change, and laid out as an ECO on release 1.2's
# final database by class-change-layout.
ECO_SOURCES         ?= build/eco/src
ECO_PATCHES         ?= $(wildcard eco/class_change_rtl.patch eco/class_change_tb.patch)
ECO_SIGNOFF_CONFIG   = signoff/hearthstone_eco.toml
ECO_VARIANT_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/hearthstone/class_change
CLASS_CHANGE_REGISTERS = u_core/u_readout/class_change 'u_core/u_regs/irq_status_q[4]' 'u_core/u_regs/irq_enable_q[4]'

.PHONY: eco-sources eco-sources-bad eco-synth eco-synth-bad check-class-change check-class-change-bad class-change \
        signoff-class-change signoff-ci-eco

# PATCHED SOURCES
# The copies are made afresh in a scratch folder and replace the old ones only where their content differs,
# so that dates in a reused build folder decide nothing. A hunk that needs fuzz is rejected, and a reject
# fails and removes the old copies, so that nothing later reads them.
eco-sources:
	@test -f eco/class_change_rtl.patch || { echo "FAIL: no eco/class_change_rtl.patch"; exit 1; }
	rm -rf $(ECO_SOURCES).next
	mkdir -p $(ECO_SOURCES).next
	cp -r rtl tb $(ECO_SOURCES).next/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCES).next -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- \
	    < $$patch > $(ECO_SOURCES).next/patch.log 2>&1; status=$$?; \
	  sed "s|^|$$patch: |" $(ECO_SOURCES).next/patch.log; \
	  if [ $$status -ne 0 ]; then \
	    echo "FAIL: $$patch does not apply"; rm -rf $(ECO_SOURCES); exit 1; fi; \
	  if grep -q -i -e fuzz -e reject -e reversed $(ECO_SOURCES).next/patch.log; then \
	    echo "FAIL: $$patch does not apply as it stands"; rm -rf $(ECO_SOURCES); exit 1; fi; \
	done
	rm -f $(ECO_SOURCES).next/patch.log
	if diff -r -q $(ECO_SOURCES) $(ECO_SOURCES).next > /dev/null 2>&1; then \
	  rm -rf $(ECO_SOURCES).next; echo "eco-sources: $(ECO_SOURCES) is unchanged"; \
	else \
	  rm -rf $(ECO_SOURCES) && mv $(ECO_SOURCES).next $(ECO_SOURCES) && echo "eco-sources: $(ECO_SOURCES) written"; \
	fi

# A patch whose context differs by one line from the released RTL.
eco-sources-bad:
	rm -rf build/eco/bad/needs_fuzz
	mkdir -p build/eco/bad/needs_fuzz
	! $(MAKE) --no-print-directory eco-sources ECO_SOURCES=build/eco/bad/needs_fuzz/src \
	  ECO_PATCHES=tests/cases/eco_patch_needs_fuzz.patch > build/eco/bad/needs_fuzz/result.txt 2>&1
	cat build/eco/bad/needs_fuzz/result.txt
	grep -q "^FAIL: tests/cases/eco_patch_needs_fuzz.patch does not apply" build/eco/bad/needs_fuzz/result.txt
	test ! -e build/eco/bad/needs_fuzz/src

# SYNTHESIS OF THE PATCHED RTL
# ORFS decides by dates, so the netlist keeps a digest of the sources and settings that it was built from,
# and a different digest removes the old synthesis first.
ECO_SYNTH_DIGEST = $(ECO_VARIANT_RESULTS)/1_2_yosys.sources

eco-synth: eco-sources
	mkdir -p $(ECO_VARIANT_RESULTS)
	LC_ALL=C sha256sum $$(LC_ALL=C ls $(ECO_SOURCES)/rtl/*.sv) flow/config.mk constraints/* \
	  > $(ECO_SYNTH_DIGEST).next
	if ! cmp -s $(ECO_SYNTH_DIGEST) $(ECO_SYNTH_DIGEST).next; then \
	  rm -f $(ECO_SYNTH_DIGEST) $(addprefix $(ECO_VARIANT_RESULTS)/,1_1_yosys_canonicalize.rtlil 1_2_yosys.v \
	    1_2_yosys.sdc 1_synth.odb 1_synth.sdc); \
	fi
	$(ORFS) FLOW_VARIANT=class_change \
	  VERILOG_FILES="$$(LC_ALL=C ls $(abspath $(ECO_SOURCES))/rtl/*.sv | tr '\n' ' ')" synth
	mv $(ECO_SYNTH_DIGEST).next $(ECO_SYNTH_DIGEST)
	set -o pipefail; tclsh eco/check_registers.tcl $(ECO_VARIANT_RESULTS)/1_2_yosys.v $(CLASS_CHANGE_REGISTERS) \
	  | tee $(ECO_VARIANT_RESULTS)/1_2_yosys.registers

# Release 1.2's synthesis has none of the new registers.
eco-synth-bad:
	@test -f $(FLOW_WORK)/results/ihp-sg13g2/hearthstone/base_eco/1_2_yosys.v || \
	  { echo "FAIL: no release synthesis in $(FLOW_WORK)/results/ihp-sg13g2/hearthstone/base_eco"; exit 1; }
	mkdir -p build/eco/bad/release_registers
	! tclsh eco/check_registers.tcl $(FLOW_WORK)/results/ihp-sg13g2/hearthstone/base_eco/1_2_yosys.v \
	  $(CLASS_CHANGE_REGISTERS) > build/eco/bad/release_registers/result.txt
	cat build/eco/bad/release_registers/result.txt
	test "$$(grep -c '^FAIL: 0 flops of ' build/eco/bad/release_registers/result.txt)" = 3

# TARGETS OF THE CHANGE
# The flow's report of the change against the specification's targets, and against the sign-off run's frozen
# comparison.
CLASS_CHANGE_REPORT ?= $(FLOW_WORK)/reports/ihp-sg13g2/hearthstone/class_change/class_change.rpt
ECO_SIGNOFF_REPORT   = build/signoff/hearthstone_eco/report.json

check-class-change:
	tclsh eco/check_class_change.tcl $(CLASS_CHANGE_REPORT) $(ECO_SIGNOFF_REPORT) $(CLASS_CHANGE_REGISTERS)

# The status flop is a plain flop, the enable flop is missing, and a released cell moved and one went.
check-class-change-bad:
	mkdir -p build/eco/bad/class_change_report
	! tclsh eco/check_class_change.tcl tests/cases/class_change_report_bad.rpt $(ECO_SIGNOFF_REPORT) \
	  $(CLASS_CHANGE_REGISTERS) > build/eco/bad/class_change_report/result.txt
	cat build/eco/bad/class_change_report/result.txt
	grep -q "^FAIL: u_core/u_regs/irq_status_q\[4\]\$$_DFF_PN0_ is a sg13g2_dfrbpq_1, not a scan flop" \
	  build/eco/bad/class_change_report/result.txt
	grep -q "^FAIL: the change added 0 flops of u_core/u_regs/irq_enable_q\[4\]" build/eco/bad/class_change_report/result.txt
	grep -q "^FAIL: the change moved 1 released cells" build/eco/bad/class_change_report/result.txt
	grep -q "^FAIL: the change removed 1 released cells" build/eco/bad/class_change_report/result.txt

# SIGN-OFF OF THE CHANGE
# The level hearthstone_eco, the project's own simulations and checks on the variant class_change, and its
# hand-off views in build/handoff_eco. Each part runs even if an earlier one fails, and the target fails if
# any did. Every folder that the release's checks write is moved aside for the change, so that both results
# stay. The checks read the final database only, since the variant also holds release 1.2's placement.
CLASS_CHANGE_SETTINGS = FLOW_VARIANT=class_change CHECK_STAGE=6_final \
  SIM_DATABASE=$(ECO_VARIANT_RESULTS)/6_final.odb SIM_DIR=build/sim/class_change \
  FOUR_STATE_DESIGN=eco/design.json FOUR_STATE_REGISTERS=u_core/u_readout/class_change \
  CHECKS_SIM=build/checks/class_change/sim IR_RTL=$(ECO_SOURCES)/rtl IR_BENCH=$(ECO_SOURCES)/tb \
  ORDER_DIR=build/handoff_eco ORDER_BAD_DIR=build/procedures/class_change/bad \
  FIGURES_PARASITICS=build/signoff/hearthstone_eco/parasitics \
  FIGURES_REPORT=build/procedures/class_change/test_figures.txt FIGURES_WORK=build/procedures/class_change/figures \
  FIGURES_BAD_DIR=build/procedures/class_change/figures_bad \
  HANDOFF_DIR=build/handoff_eco HANDOFF_WORK=build/handoff_eco_work \
  HANDOFF_SIGNOFF=$(FLOW_WORK)/../signoff/hearthstone_eco/report.json

ECO_SIGNOFF_ARGS ?=
CLASS_CHANGE_CHECKS = sim-checks four-state-netlist four-state-netlist-bad checks checks-bad pinout-bad \
  scan-order-bad test-figures test-figures-bad

signoff-class-change:
	mkdir -p build/signoff
	-signoff run $(ECO_SIGNOFF_CONFIG) $(ECO_SIGNOFF_ARGS) --out build/signoff/hearthstone_eco; \
	  echo $$? > build/signoff/eco_status
	-$(MAKE) -k eco-sources-bad eco-synth-bad check-class-change check-class-change-bad $(CLASS_CHANGE_CHECKS) \
	  $(CLASS_CHANGE_SETTINGS); \
	  echo $$? > build/signoff/eco_checks_status
	-$(MAKE) pinout scan-order handoff $(CLASS_CHANGE_SETTINGS); \
	  echo $$? > build/signoff/eco_handoff_status
	test "$$(cat build/signoff/eco_status)" = 0
	test "$$(cat build/signoff/eco_checks_status)" = 0
	test "$$(cat build/signoff/eco_handoff_status)" = 0

# The change alone, from release 1.2's final database
class-change:
	$(MAKE) eco-synth
	$(MAKE) class-change-layout
	$(MAKE) signoff-class-change

# CI
# The level's bench on the patched sources. An early run has nothing to read here: the patched RTL's
# synthesis has no scan yet, which the test modes' constraints need, and the level's first placed database
# is the change's routed layout.
signoff-ci-eco: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/ci_eco
