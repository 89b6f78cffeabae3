# Protocol models of the queue manager, run outside CI

BUILD ?= ../build/murphi
THREADS ?= 4
MODELS := psb_lists psb_pipeline

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

.PHONY: all seeded clean
.SECONDARY:
.DELETE_ON_ERROR:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m
	@mkdir -p $(dir $@)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on any error, and a run past five minutes counts as a failure.
$(BUILD)/%.log: $(BUILD)/%
	timeout 300 $< > $@.tmp 2>&1 || { grep -v "^	 thread" $@.tmp | tail -n 40; exit 1; }
	mv $@.tmp $@
	@grep -E "error|states, " $@

# Seeded bugs

SEEDED := lists_empty_flush lists_empty_flush_stale pipeline_empty_flush pipeline_no_forwarding \
  pipeline_plan_rule pipeline_once_rule pipeline_no_yield pipeline_enqueue_limit_4 pipeline_flush_limit_7

$(BUILD)/seeded/lists_empty_flush.m: psb_lists.m
	@mkdir -p $(dir $@)
	sed '/empty list must write nothing/,+3d' $< > $@
	! cmp -s $< $@

# Keeps idle links as stale values instead of undefined, so the ownership invariant must catch it.
$(BUILD)/seeded/lists_empty_flush_stale.m: psb_lists.m
	@mkdir -p $(dir $@)
	sed '/empty list must write nothing/,+3d; /undefine pool\[popped\].link;/d; /undefine pool\[head\].link;/d; s/undefine pool\[node\].link;/pool[node].link := NIL;/' $< > $@
	! cmp -s $< $@

$(BUILD)/seeded/pipeline_empty_flush.m: psb_pipeline.m
	@mkdir -p $(dir $@)
	sed 's/if entry.count != 0 then/if true then/; s/elsif operation.entry.count != 0 then/elsif true then/' $< > $@
	! cmp -s $< $@

$(BUILD)/seeded/pipeline_no_forwarding.m: psb_pipeline.m
	@mkdir -p $(dir $@)
	sed 's/if ahead.valid & ahead.station = operation.station then/if false then/' $< > $@
	! cmp -s $< $@

# The plan's rule: a waiting flush leaves dma_ready alone, so enqueues go ahead of it.
$(BUILD)/seeded/pipeline_plan_rule.m: psb_pipeline.m
	@mkdir -p $(dir $@)
	sed 's/return free_count > 0 \& !held.valid \& !flush_valid;/return free_count > 0 \& !held.valid;/' $< > $@
	! cmp -s $< $@

$(BUILD)/seeded/pipeline_once_rule.m: psb_pipeline.m seeded/pipeline_once_rule.sed
	@mkdir -p $(dir $@)
	sed -f seeded/pipeline_once_rule.sed $< > $@
	! cmp -s $< $@

$(BUILD)/seeded/pipeline_no_yield.m: psb_pipeline.m
	@mkdir -p $(dir $@)
	sed 's/return yield \& (held.valid | flush_valid);/return false;/' $< > $@
	! cmp -s $< $@

# The wait limits are the longest waits at this size, so one slot less must fail.
$(BUILD)/seeded/pipeline_enqueue_limit_4.m: psb_pipeline.m
	@mkdir -p $(dir $@)
	sed 's/ENQUEUE_WAIT_LIMIT: 5;/ENQUEUE_WAIT_LIMIT: 4;/' $< > $@
	! cmp -s $< $@

$(BUILD)/seeded/pipeline_flush_limit_7.m: psb_pipeline.m
	@mkdir -p $(dir $@)
	sed 's/FLUSH_WAIT_LIMIT: 8;/FLUSH_WAIT_LIMIT: 7;/' $< > $@
	! cmp -s $< $@

$(BUILD)/seeded/%.c: $(BUILD)/seeded/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

# The verifier exits 1 when it finds an error. A pass or a time-out fails here.
$(BUILD)/seeded/%.result: $(BUILD)/seeded/%
	timeout 300 $< > $@.log 2>&1; test $$? -eq 1
	grep -A2 "error trace for" $@.log | tail -n 1 > $@
	@echo "$*:$$(cat $@)"
	@grep "states, " $@.log

seeded: $(SEEDED:%=$(BUILD)/seeded/%.result)

clean:
	rm -rf $(BUILD)
