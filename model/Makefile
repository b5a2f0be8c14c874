BUILD := ../build/model
RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16
THREADS := 4
TIME_LIMIT := 300
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off --set-capacity 1073741824

# POSITIVE RUNS
# Each must explore its whole state space without an error.
PASS_RUNS := xbar_replay xbar_replay_long xbar_replay_wide bank_rmw

xbar_replay: MODEL := xbar_replay

xbar_replay_long: MODEL := xbar_replay
xbar_replay_long: SET := STREAM_WORDS=5

xbar_replay_wide: MODEL := xbar_replay
xbar_replay_wide: SET := SYNAPSES_PER_WORD=3 FIFO_DEPTH=4 NEURONS_PER_BANK=1 WORD_CODES=SYNAPSE_CODES*SYNAPSE_CODES*SYNAPSE_CODES

bank_rmw: MODEL := bank_rmw

# NEGATIVE RUNS
# Each must report the violation named in EXPECT, or the run fails.
FAIL_RUNS := xbar_skid_2 xbar_fifo_2 xbar_fifo_1 xbar_stall_on_skid_only \
	xbar_word_passes_skid bank_forward_1 bank_oldest_write_wins \
	bank_sweep_ignores_write_stage bank_sweep_ignores_read_stage

xbar_skid_2: MODEL := xbar_replay
xbar_skid_2: SET := SKID_DEPTH=2
xbar_skid_2: EXPECT := word arrived while the skid buffer was full

xbar_fifo_2: MODEL := xbar_replay
xbar_fifo_2: SET := FIFO_DEPTH=2
xbar_fifo_2: EXPECT := invariant "stall on a conflict-free stream" failed

# One entry also fails the rate check, so the whole space is explored and the
# hang must be among the errors.
xbar_fifo_1: MODEL := xbar_replay
xbar_fifo_1: SET := FIFO_DEPTH=1
xbar_fifo_1: EXTRA := --max-errors 1000000 --counterexample-trace off
xbar_fifo_1: EXPECT := invariant "stream does not drain" failed

xbar_stall_on_skid_only: MODEL := xbar_replay
xbar_stall_on_skid_only: SET := STREAM_WORDS=5 STALL_ON_FIFO_ROOM=false
xbar_stall_on_skid_only: EXPECT := word arrived while the skid buffer was full

xbar_word_passes_skid: MODEL := xbar_replay
xbar_word_passes_skid: SET := WORD_PASSES_SKID=true
xbar_word_passes_skid: EXPECT := bank received a synapse out of stream order or corrupted

bank_forward_1: MODEL := bank_rmw
bank_forward_1: SET := FORWARD_DEPTH=1
bank_forward_1: EXPECT := membrane write differs from the sequential saturating sum

bank_oldest_write_wins: MODEL := bank_rmw
bank_oldest_write_wins: SET := NEWEST_WRITE_WINS=false
bank_oldest_write_wins: EXPECT := membrane write differs from the sequential saturating sum

bank_sweep_ignores_write_stage: MODEL := bank_rmw
bank_sweep_ignores_write_stage: SET := SWEEP_WAITS_FOR_WRITE_STAGE=false
bank_sweep_ignores_write_stage: EXPECT := macro port used twice in one cycle

bank_sweep_ignores_read_stage: MODEL := bank_rmw
bank_sweep_ignores_read_stage: SET := SWEEP_WAITS_FOR_READ_STAGE=false
bank_sweep_ignores_read_stage: EXPECT := sweep read a membrane that is not the final sum

RUNS := $(PASS_RUNS) $(FAIL_RUNS)

.PHONY: all clean $(RUNS)
.NOTPARALLEL:

all: $(RUNS)
	@echo "$(words $(RUNS)) passed, 0 failed"

# ONE RUN
# The model is copied into the build folder with its constants overridden, and
# every override must match a constant, so that a renamed constant can't leave
# a run checking the wrong size.
$(RUNS):
	@mkdir -p $(BUILD)
	@cp $(MODEL).m $(BUILD)/$@.m
	@set -f; \
	for setting in $(SET); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  if [ "$$(grep -c "^  $$name : " $(BUILD)/$@.m)" != 1 ]; then \
	    echo "FAIL $@: constant $$name not found once in $(MODEL).m"; \
	    exit 1; \
	  fi; \
	  sed -i "s/^  $$name : [^;]*;/  $$name : $$value;/" $(BUILD)/$@.m; \
	done
	@$(RUMUR) $(RUMUR_FLAGS) $(EXTRA) --output $(BUILD)/$@.c $(BUILD)/$@.m
	@$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@expect='$(EXPECT)'; \
	timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; \
	status=$$?; \
	explored=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $(BUILD)/$@.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	if [ $$status = 124 ]; then \
	  echo "FAIL $@: no result within $(TIME_LIMIT) s"; \
	  exit 1; \
	elif [ -z "$$expect" ]; then \
	  if [ $$status = 0 ] && grep -q 'No error found' $(BUILD)/$@.log; then \
	    echo "PASS $@: no violation, $$explored"; \
	  else \
	    echo "FAIL $@: exit $$status, see $(BUILD)/$@.log"; \
	    exit 1; \
	  fi; \
	else \
	  if [ $$status -le 1 ] && grep -q 'error(s) found' $(BUILD)/$@.log && grep -qF "$$expect" $(BUILD)/$@.log; then \
	    echo "PASS $@: expected violation found ($$expect), $$explored"; \
	  else \
	    echo "FAIL $@: expected violation not found ($$expect), exit $$status, see $(BUILD)/$@.log"; \
	    exit 1; \
	  fi; \
	fi

clean:
	rm -rf $(BUILD)
