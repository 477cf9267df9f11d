BUILD ?= ../build/doc/murphi
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 3
TIMEOUT ?= 300

passing := protocol pipeline pipeline_live pipeline3
failing := protocol_cores_keep_work protocol_done_early \
	pipeline_buffer_only pipeline_writes_while_held \
	pipeline_retire_4 pipeline_hold_3 pipeline_bank_order \
	pipeline_no_lookahead pipeline_no_bypass pipeline_late_4

.PHONY: all pass fail clean
.SECONDARY:
.SECONDEXPANSION:

all: pass fail

pass: $(passing:%=$(BUILD)/%.pass)

fail: $(failing:%=$(BUILD)/%.fail)

# models that must pass
protocol_src := mwl_protocol.m
protocol_edit :=
pipeline_src := mwl_pipeline.m
pipeline_edit := -e '/^liveness/d'
pipeline_live_src := mwl_pipeline.m
pipeline_live_edit := -e 's/^  REWRITES: true;/  REWRITES: false;/' -e 's/^  BOUNDS: true;/  BOUNDS: false;/'
pipeline3_src := mwl_pipeline.m
pipeline3_edit := -e 's/^  DESCS: 2;/  DESCS: 3;/' -e 's/^  REWRITES: true;/  REWRITES: false;/' \
	-e 's/^  EMPTY: true;/  EMPTY: false;/' -e 's/^  BOUNDS: true;/  BOUNDS: false;/' \
	-e 's/(row -> count = BANKS)/!row/' -e '/^liveness/d'

# variants that must give a counterexample
protocol_cores_keep_work_src := mwl_protocol.m
protocol_cores_keep_work_edit := -e 's/^  CORES_RESET_TOO: true;/  CORES_RESET_TOO: false;/'
protocol_done_early_src := mwl_protocol.m
protocol_done_early_edit := -e 's/^  hold_valid & buffer_fill = 0$$/  hold_valid/'
pipeline_buffer_only_src := mwl_pipeline.m
pipeline_buffer_only_edit := $(pipeline3_edit) -e 's/^  DONE_RULE: 0;/  DONE_RULE: 1;/'
pipeline_writes_while_held_src := mwl_pipeline.m
pipeline_writes_while_held_edit := -e 's/^  HOLD_STOPS_WRITES: true;/  HOLD_STOPS_WRITES: false;/' -e '/^liveness/d'
pipeline_retire_4_src := mwl_pipeline.m
pipeline_retire_4_edit := -e 's/^  RETIRE_BOUND: 5;/  RETIRE_BOUND: 4;/' -e '/^liveness/d'
pipeline_hold_3_src := mwl_pipeline.m
pipeline_hold_3_edit := -e 's/^  HOLD_BOUND: 4;/  HOLD_BOUND: 3;/' -e '/^liveness/d'
pipeline_bank_order_src := mwl_pipeline.m
pipeline_bank_order_edit := $(pipeline3_edit) -e 's/^  STRICT_ORDER: false;/  STRICT_ORDER: true;/'
pipeline_no_lookahead_src := mwl_pipeline.m
pipeline_no_lookahead_edit := -e 's/^  DONE_RULE: 0;/  DONE_RULE: 2;/' -e '/^liveness/d'
pipeline_no_bypass_src := mwl_pipeline.m
pipeline_no_bypass_edit := -e 's/^  BYPASS: true;/  BYPASS: false;/' -e '/^liveness/d'
pipeline_late_4_src := mwl_pipeline.m
pipeline_late_4_edit := $(pipeline_retire_4_edit) -e 's/^  LATE_ONLY: false;/  LATE_ONLY: true;/'

$(BUILD)/%.m: $$($$*_src) Makefile
	mkdir -p $(BUILD)
	sed -e '' $($*_edit) $< > $@
	if [ -n "$($*_edit)" ] && cmp -s $< $@; then echo "$*: the edit matched nothing"; exit 1; fi

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --pack-state off --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1 || { tail -n 60 $(BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep "states, " $(BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /' > $@
	grep -q . $@ && cat $@

# a time-out is not a counterexample
$(BUILD)/%.fail: $(BUILD)/%.bin
	timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1; test $$? -eq 1
	grep -q "1 error(s) found" $(BUILD)/$*.log
	grep -m1 -E "Assertion failed|invariant .* failed|liveness .* failed" $(BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /' > $@
	grep -q . $@ && cat $@

clean:
	rm -rf $(BUILD)
