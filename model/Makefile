# Protocol models of same-ID ordering, checked with rumur

BUILD ?= ../build/model
THREADS ?= 4
CC ?= cc
CFLAGS ?= -O2 -mcx16
TIMEOUT ?= 300

MODELS := ordering_messages ordering_pipeline

# Each variant turns one fix off and must end in a counterexample.
VARIANTS := \
	ordering_messages_late_broadcast:BROADCAST_FIRST \
	ordering_pipeline_oldest_act:OLDEST_STARVED_ACT \
	ordering_pipeline_started_line:STARTED_LINE_EXEMPT \
	ordering_pipeline_pop_bypass:POP_BLOCKS_BYPASS \
	ordering_pipeline_insert_broadcast:BROADCAST_AT_INSERT \
	ordering_pipeline_starved_mode:OLDEST_STARVED_MODE

.PHONY: model variants clean
.SECONDARY:

model: $(addprefix $(BUILD)/,$(addsuffix .log,$(MODELS)))
	@for m in $(MODELS); do \
	  grep -q "No error found" $(BUILD)/$$m.log || { echo "$$m: FAIL"; exit 1; }; \
	  echo "$$m: $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(BUILD)/$$m.log)"; \
	done

$(BUILD)/ordering_messages.c: ordering_messages.m | $(BUILD)
	rumur --threads $(THREADS) --output $@ $<

# The pipeline model steps every cycle, so a repeated state is normal and
# progress is checked by its own bound instead.
$(BUILD)/ordering_pipeline.c: ordering_pipeline.m | $(BUILD)
	rumur --threads $(THREADS) --deadlock-detection off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%
	timeout $(TIMEOUT) $< > $@ 2>&1 || true

variants: | $(BUILD)
	@for v in $(VARIANTS); do \
	  name=$${v%%:*}; flag=$${v##*:}; \
	  case $$name in ordering_messages*) base=ordering_messages; deadlock=; ;; \
	    *) base=ordering_pipeline; deadlock="--deadlock-detection off"; ;; esac; \
	  sed "s/^\(  $$flag:\) true;/\1 false;/" $$base.m > $(BUILD)/$$name.m; \
	  rumur --threads $(THREADS) $$deadlock --output $(BUILD)/$$name.c $(BUILD)/$$name.m && \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread && \
	  { timeout $(TIMEOUT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1 || true; }; \
	  if grep -q "No error found" $(BUILD)/$$name.log; then \
	    echo "$$name: no counterexample"; \
	  else \
	    echo "$$name: $$(grep -A2 'error trace for' $(BUILD)/$$name.log | tail -1 | sed 's/^\s*//')"; \
	  fi; \
	done

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
