# SETTINGS

# Leave the default goal of the including Makefile alone.
model_default_goal := $(.DEFAULT_GOAL)

MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -O2 -mcx16 -pthread
MODEL_RUMUR := rumur --deadlock-detection stuttering --counterexample-trace diff
MODEL_NAMES := buffer_line buffer_pipeline

.PHONY: model model-broken

$(MODEL_DIR):
	mkdir -p $@

# GENERATE AND COMPILE

$(MODEL_DIR)/%.c: model/%.m model/model.mk | $(MODEL_DIR)
	$(MODEL_RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(addprefix $(MODEL_DIR)/,$(MODEL_NAMES)): %: %.c
	cc $(MODEL_CFLAGS) -o $@ $<

# CHECK

# The models run one after the other to stay within the thread budget.
model: $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))
	@for name in $(MODEL_NAMES); do \
	  echo "model: checking $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E 'error|failed|states,' $(MODEL_DIR)/$$name.log | grep -v 'liveness'; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "model: $$name failed with exit status $$status, see $(MODEL_DIR)/$$name.log"; \
	    exit 1; \
	  fi; \
	done

# NEGATIVE RUNS

# Each run sets one BROKEN_ constant and must stop on the named property. One
# thread makes the search breadth first, so the trace is a shortest one.
define model_broken
model-broken: $(MODEL_DIR)/broken_$(1).log

$(MODEL_DIR)/broken_$(1).log: model/$(2).m model/model.mk | $(MODEL_DIR)
	sed 's/^  BROKEN_$(3): false;/  BROKEN_$(3): true;/' $$< > $(MODEL_DIR)/broken_$(1).m
	grep -q '^  BROKEN_$(3): true;' $(MODEL_DIR)/broken_$(1).m
	$(MODEL_RUMUR) --threads 1 --output $(MODEL_DIR)/broken_$(1).c $(MODEL_DIR)/broken_$(1).m
	cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/broken_$(1) $(MODEL_DIR)/broken_$(1).c
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/broken_$(1) > $$@.tmp 2>&1; test $$$$? -eq 1
	grep -q '$(4)' $$@.tmp
	mv $$@.tmp $$@
	@echo 'model: broken_$(1) stopped as expected ($(4))'
endef

$(eval $(call model_broken,line_fill_poisoned,buffer_line,FILL_POISONED,invariant "valid slot holds the current data" failed))
$(eval $(call model_broken,line_write_no_poison,buffer_line,WRITE_NO_POISON,invariant "valid slot holds the current data" failed))
$(eval $(call model_broken,line_late_fill,buffer_line,LATE_FILL,invariant "outstanding command names a reserved slot" failed))
$(eval $(call model_broken,pipeline_invalidate_wins,buffer_pipeline,INVALIDATE_WINS,invariant "outstanding command names a reserved slot" failed))
$(eval $(call model_broken,pipeline_fill_poisoned,buffer_pipeline,FILL_POISONED,invariant "valid slot holds the current data or a write to it is in flight" failed))
$(eval $(call model_broken,pipeline_poison_wins,buffer_pipeline,POISON_WINS,invariant "reserved slot has exactly one command that will free it" failed))

.DEFAULT_GOAL := $(model_default_goal)
