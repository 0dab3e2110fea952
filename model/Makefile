# Protocol models of same-ID ordering, checked with rumur

BUILD ?= ../build/model
THREADS ?= 4
CC ?= cc
CFLAGS ?= -O2 -mcx16
TIMEOUT ?= 300

# The pipeline model runs three times. Its progress bound watches the reads in
# the base run and the writes in the second run. The intake run adds one
# request of another bucket at a time, which is what fills the window and
# makes a pop wait behind a bypass, and leaves out refresh and the progress
# bound to fit in time.
MODELS := ordering_messages ordering_pipeline ordering_pipeline_writes ordering_pipeline_intake
WRITES := s/^  WATCH_WRITES: false;/  WATCH_WRITES: true;/
INTAKE := s/^  REFRESHES: 1;/  REFRESHES: 0;/; \
	s/^  OTHER_REQUESTS: 0;/  OTHER_REQUESTS: 1;/; \
	s/^  PROGRESS_CHECK: true;/  PROGRESS_CHECK: false;/

# Each variant turns one rule of the design off, to show whether the model
# needs it. A variant of the base run that finds nothing with the reads
# watched runs again with the writes watched. Rules that matter only beside a
# second eligible entry of one direction also run on the intake run.
VARIANTS := \
	ordering_messages_late_broadcast:BROADCAST_FIRST:ordering_messages \
	ordering_pipeline_pop_bypass:POP_BLOCKS_BYPASS:ordering_pipeline_intake \
	ordering_pipeline_started_line:STARTED_LINE_EXEMPT:ordering_pipeline \
	ordering_pipeline_started_line_intake:STARTED_LINE_EXEMPT:ordering_pipeline_intake \
	ordering_pipeline_started_direction:STARTED_CURRENT_ONLY:ordering_pipeline \
	ordering_pipeline_line_budget:BLOCKED_LINE_BUDGET:ordering_pipeline \
	ordering_pipeline_line_budget_intake:BLOCKED_LINE_BUDGET:ordering_pipeline_intake \
	ordering_pipeline_turn:NO_ROW_AT_TURN:ordering_pipeline \
	ordering_pipeline_turn_intake:NO_ROW_AT_TURN:ordering_pipeline_intake \
	ordering_pipeline_insert_broadcast:BROADCAST_AT_INSERT:ordering_pipeline \
	ordering_pipeline_timed_out_act:TIMED_OUT_ACT:ordering_pipeline \
	ordering_pipeline_timed_out_act_intake:TIMED_OUT_ACT:ordering_pipeline_intake \
	ordering_pipeline_timed_out_exempt:TIMED_OUT_EXEMPT:ordering_pipeline \
	ordering_pipeline_timed_out_exempt_intake:TIMED_OUT_EXEMPT:ordering_pipeline_intake \
	ordering_pipeline_act_direction:ACT_FOR_DIRECTION:ordering_pipeline \
	ordering_pipeline_current_first:CURRENT_FIRST:ordering_pipeline \
	ordering_pipeline_recent_row:RECENT_ROW_HOLD:ordering_pipeline \
	ordering_pipeline_served_guard:SERVED_GUARD:ordering_pipeline \
	ordering_pipeline_read_batch:READ_BATCH_WITH_WATERMARK:ordering_pipeline \
	ordering_pipeline_pop_priority:POP_PRIORITY:ordering_pipeline \
	ordering_pipeline_drain:DRAIN_BEFORE_TURN:ordering_pipeline \
	ordering_pipeline_eligible_turn:TURN_TO_ELIGIBLE:ordering_pipeline \
	ordering_pipeline_stall_escape:STALL_ESCAPE:ordering_pipeline

.PHONY: model variants clean
.SECONDARY:

# A run that timed out or crashed has no verdict line, and fails here.
model: $(addprefix $(BUILD)/,$(addsuffix .log,$(MODELS)))
	@for m in $(MODELS); do \
	  grep -q "No error found" $(BUILD)/$$m.log || { echo "$$m: FAIL"; exit 1; }; \
	  echo "$$m: $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(BUILD)/$$m.log)"; \
	done

$(BUILD)/ordering_pipeline_writes.m: ordering_pipeline.m | $(BUILD)
	sed '$(WRITES)' $< > $@
	@grep -q '^  WATCH_WRITES: true;' $@ \
	  || { echo "$@: the constant of the write run was not found"; rm -f $@; exit 1; }

$(BUILD)/ordering_pipeline_intake.m: ordering_pipeline.m | $(BUILD)
	sed '$(INTAKE)' $< > $@
	@test $$(grep -c -e '^  REFRESHES: 0;' -e '^  OTHER_REQUESTS: 1;' -e '^  PROGRESS_CHECK: false;' $@) -eq 3 \
	  || { echo "$@: a constant of the intake run was not found"; rm -f $@; exit 1; }

$(BUILD)/ordering_messages.c: ordering_messages.m | $(BUILD)
	rumur --threads $(THREADS) --output $@ $<

# The pipeline model steps every cycle, so a repeated state is normal and
# progress is checked by its own bound instead.
$(BUILD)/ordering_pipeline.c: ordering_pipeline.m | $(BUILD)
	rumur --threads $(THREADS) --deadlock-detection off --output $@ $<

$(BUILD)/ordering_pipeline_%.c: $(BUILD)/ordering_pipeline_%.m
	rumur --threads $(THREADS) --deadlock-detection off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%
	timeout $(TIMEOUT) $< > $@ 2>&1 || true

# One variant run: build and check $(BUILD)/NAME.m, and print its verdict.
# A run that did not build, timed out or gave no verdict prints FAIL.
define check_variant
  if ! { rumur --threads $(THREADS) $$deadlock --output $(BUILD)/$$run.c $(BUILD)/$$run.m && \
         $(CC) $(CFLAGS) -o $(BUILD)/$$run $(BUILD)/$$run.c -lpthread; }; then \
    verdict="FAIL, did not build"; \
  else \
    timeout $(TIMEOUT) $(BUILD)/$$run > $(BUILD)/$$run.log 2>&1; status=$$?; \
    counts=$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(BUILD)/$$run.log); \
    if [ $$status -eq 124 ]; then verdict="FAIL, timed out after $(TIMEOUT) s"; \
    elif grep -q "No error found" $(BUILD)/$$run.log; then verdict="no counterexample ($$counts)"; \
    elif grep -q "error trace for" $(BUILD)/$$run.log; then \
      verdict="$$(grep -A2 'error trace for' $(BUILD)/$$run.log | tail -1 | sed 's/^\s*//') ($$counts)"; \
    else verdict="FAIL, no verdict (exit $$status)"; fi; \
  fi
endef

variants: $(BUILD)/ordering_pipeline_intake.m
	@failed=0; \
	for v in $(VARIANTS); do \
	  name=$${v%%:*}; rest=$${v#*:}; flag=$${rest%%:*}; base=$${rest#*:}; \
	  source=$$base.m; [ -f $$source ] || source=$(BUILD)/$$base.m; \
	  case $$base in ordering_messages) deadlock=; ;; *) deadlock="--deadlock-detection off"; ;; esac; \
	  sed "s/^\(  $$flag:\) true;/\1 false;/" $$source > $(BUILD)/$$name.m; \
	  if ! grep -q "^  $$flag: false;" $(BUILD)/$$name.m; then \
	    echo "$$name: FAIL, no rule $$flag"; failed=1; continue; \
	  fi; \
	  run=$$name; $(check_variant); \
	  if [ "$$base" = ordering_pipeline ] && case "$$verdict" in "no counterexample"*) true;; *) false;; esac; then \
	    sed '$(WRITES)' $(BUILD)/$$name.m > $(BUILD)/$${name}_writes.m; \
	    first="$$verdict"; run=$${name}_writes; $(check_variant); \
	    case "$$verdict" in "no counterexample"*) verdict="$$first, writes $$verdict";; \
	      *) verdict="with the writes watched, $$verdict";; esac; \
	  fi; \
	  echo "$$name: $$verdict"; \
	  case "$$verdict" in *FAIL*) failed=1;; esac; \
	done; \
	exit $$failed

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
