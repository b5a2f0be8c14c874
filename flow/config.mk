FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS  = RM_IHPSG13_2P_512x16_c2_bm_bist \
               RM_IHPSG13_1P_512x32_c2_bm_bist \
               RM_IHPSG13_1P_512x64_c2_bm_bist \
               RM_IHPSG13_2P_256x32_c2_bm_bist

# DESIGN
export WORK_HOME       ?= build/flow
export FLOW_VARIANT    ?= base
export PLATFORM         = ihp-sg13g2
export DESIGN_NAME      = hearthstone
export DESIGN_NICKNAME  = hearthstone
export VERILOG_FILES   ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export NUM_CORES        = 4

# CONSTRAINTS
# The flow copies its SDC into the results, where a relative source of
# common.tcl would fail, so it reads a one-line file that sources FLOW_SDC.
export FLOW_SDC ?= $(PROJECT_DIR)/constraints/func.sdc
FLOW_SDC_SOURCE  = $(WORK_HOME)/sdc/$(FLOW_VARIANT)/hearthstone.sdc
export SDC_FILE  = $(FLOW_SDC_SOURCE)

$(FLOW_SDC_SOURCE): $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.tcl)
	mkdir -p $(@D)
	echo "source $(abspath $(FLOW_SDC))" > $@

# LIBRARIES
# The SRAM fast view is characterized at -55 C and the cells' at -40 C, both at 1.32 V.
export ADDITIONAL_LEFS      = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS       = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS              = slow fast
export LIB_FILES            = $(SLOW_LIB_FILES)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
# Wire capacitance scale per corner, as the sign-off extraction reads it
# (slow with maximum, fast with minimum capacitance); other corners nominal.
export WIRE_CAPACITANCE_SCALE = slow 1.12 fast 0.88

# SYNTHESIS
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export DONT_USE_CELLS         = sg13g2_IOPad*

# FLOORPLAN
# The west pads fix the core height. The core width gives the target
# utilization for the synthesized area on scan flops plus the clock tree,
# repair and hold buffers' share (23% in the first release run);
# FLOORPLAN_CELL_AREA (um2) overrides the estimate.
export FLOORPLAN_CELL_AREA    ?=
export FLOORPLAN_REPAIR_SHARE ?= 0.23
export FLOORPLAN_UTILIZATION  = 52
export FLOORPLAN_MAX_ASPECT   = 1.15
export FLOORPLAN_MAX_DIE_AREA = 4650000
# The compact plan is built by default. FLOORPLAN_PLAN = release11 builds
# release 1.1's floorplan. FLOORPLAN_PLAN_DIE_AREA (um2) is the die of the
# plan's outline, rounded up, which the floorplan check holds.
FLOORPLAN_PLAN ?= compact
ifeq ($(FLOORPLAN_PLAN),release11)
FLOORPLAN_SIDE_MARGIN     ?= 100
FLOORPLAN_CROSSBAR_MIN    ?= 160
FLOORPLAN_KEEPOUT_GAP     ?= 20
MACRO_PLACE_HALO          ?= 20 20
FLOORPLAN_PAD_RING_CLOSED ?= 0
FLOORPLAN_PLAN_DIE_AREA   ?= 5171934
endif
export FLOORPLAN_PLAN_DIE_AREA  ?= 5011098
# Margins (um) west and east of the towers, and the narrowest crossbar strip
# between them, from the routing budget and the outline trials (run records,
# Routing budget). The west margin holds the event receiver beside its pads
# and the east one the lanes that channels C3 and C4 leave over; at 10 and
# 20 um they overflowed round the north-west region and the channel mouths.
# The strip routed clean at 200 um and more between the macros, and not at
# 160 um.
export FLOORPLAN_ARRANGEMENT    ?= towers
export FLOORPLAN_SIDE_MARGIN    ?= 60
export FLOORPLAN_CROSSBAR_MIN   ?= 192
# The rows arrangement of the trials: the four weight RAMs and the four banks
# as 2 x 2 blocks, with the banks' columns this far (um) apart.
export FLOORPLAN_BANK_GAP       ?= 80
# Height (um) between the bank tower's top macro and the keep-out. Wires that
# leave the east margin northward turn west there, since the keep-out blocks
# Metal2 to Metal4; at 20 um they overflowed and stalled detailed routing.
export FLOORPLAN_KEEPOUT_GAP    ?= 40
# Height (um) of the weight channels C1 and C2 between the macros of a pair.
# At 80 and 100 um their mouths overflowed.
export FLOORPLAN_WEIGHT_CHANNEL ?= 120
# Signal wires stay in the core except for a window from each signal pad.
export FLOORPLAN_PAD_RING_CLOSED ?= 1
export FOOTPRINT_TCL          = $(FLOW_DIR)/pad.tcl
export PRE_FLOORPLAN_TCL      = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL    = $(FLOW_DIR)/macro_place.tcl
# Rows stop this far (um) from the macros' sides and from their pin and back
# edges. No macro has pins on a side, so the side halo only keeps the rails
# clear of the macro's edge.
export MACRO_PLACE_HALO      ?= 4 20
# The tap step also places the spare groups. ORFS redoes a step when a script
# that it lists is newer than its result, and lists only this one, so the step
# reads a one-line copy in the build folder that is rewritten only when the
# content of a script it sources changes.
TAPCELL_SCRIPTS       = $(addprefix $(FLOW_DIR)/,tapcell.tcl floorplan_settings.tcl spare_cells.tcl spare_regions.tcl \
                        macro_diodes.tcl)
export TAPCELL_TCL    = $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/tapcell.tcl

$(TAPCELL_TCL): tapcell-inputs
	mkdir -p $(@D)
	{ echo "# inputs $$(cat $(TAPCELL_SCRIPTS) | sha256sum | cut -d ' ' -f 1)"; \
	  echo "source $(FLOW_DIR)/tapcell.tcl"; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: tapcell-inputs
tapcell-inputs:
export PDN_TCL                = $(FLOW_DIR)/pdn.tcl
export MAKE_TRACKS            = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL          = $(FLOW_DIR)/fastroute.tcl
export DONT_BUFFER_PORTS      = 1

# PLACEMENT
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/connect_supplies.tcl

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too, so clusters stay at 8 sinks.
# Timing is repaired in POST_CTS_TCL, after the SRAM clock taps are set.
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 60
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN     = 0.05
export HOLD_SLACK_MARGIN      = 0.08
# Hold in shift mode is repaired once after the tree. Its margin applies to
# the functional data pins too, which the shift constraints still time, and
# many of those sit near 0.1 ns: a margin of 0.2 ns buffered 2,300 of them.
export SHIFT_SDC              = $(PROJECT_DIR)/constraints/shift.sdc
export CAPTURE_SDC            = $(PROJECT_DIR)/constraints/capture.sdc
export SHIFT_HOLD_MARGIN      = 0.05

# ECO
# The touch-up round routes again only what it changes, but its own new nets
# come out longer than estimated: with 0.1 ns, 0.11 ns before routing became
# -0.45 ns after it in a trial on release3.
export ECO_TOUCHUP_SETUP_MARGIN = 0.3
# A buffer ahead of a clock gate's clock pin gains about 0.1 ns at slow, less
# once its wire is routed, so a gate whose enable misses setup takes enough
# for its miss and one more.
export ECO_TOUCHUP_GATE_MARGIN = 0.1
# A net on a path within this setup margin (ns) gets a buffer at its driver
# where a load's slew at slow is over the limit (ns); the cells' own limit is
# 2.51 ns.
export ECO_SETUP_BUFFER_MARGIN = 0.05
export ECO_SETUP_SLEW_LIMIT    = 0.6
# Clock pins over 190 ps at slow were over the 150 ps limit at typical on
# release3 (one pin, 223 and 166 ps), and the rest stayed under 140 ps.
export ECO_CLOCK_SLEW_LIMIT     = 0.19
export ECO_CLOCK_BUFFER         = sg13g2_buf_8
# SRAM inputs over 0.55 ns at slow are buffered at the pin (the macros' limit
# is 0.5952 ns).
export ECO_MACRO_SLEW_LIMIT     = 0.55
export ECO_MACRO_BUFFER         = sg13g2_buf_4
# A macro clock pin over 0.45 ns at slow gets a buf_4 as the last cell of its
# delay chain. The queue RAM's B_BIST_CLK was 1.22 ns at slow and 0.71 ns at
# typical on release5, where the limit is 0.476 ns.
export ECO_MACRO_CLOCK_SLEW_LIMIT = 0.45
# Nets over 2.2 ns at a cell input (the cells' limit is 2.51 ns) get a buf_8
# at their driver.
export ECO_NET_SLEW_LIMIT       = 2.2
export ECO_NET_BUFFER           = sg13g2_buf_8

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS        = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
# Antennas are repaired after detailed routing only: each round at global
# route reruns the incremental router.
export SKIP_ANTENNA_REPAIR = 1
# Global routing leaves a few dozen overflowing gcells in the channel mouths,
# which the detailed router resolves.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose -allow_congestion

# FINAL
# Static IR drop is analysed by the project's own check, with the pads as sources.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
