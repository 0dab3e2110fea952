# Grebe-MSC build: synthesis, layout stages, checks and CI

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

include tools/tools.mk

LEVELS := grebe_channel grebe

# A clean checkout has no build link, so build/ becomes a plain folder.
$(shell test -e build || test -L build || mkdir -p build)

.PHONY: all synth floorplan place cts route finish early equiv signoff model bench check-floorplan ci FORCE
all: place

# Content stamps
# $(call stamp,FILES) rewrites $@ only when the sums of FILES or the stage's
# words change, so a stage is redone when its inputs' content changes and
# never for a date alone. A missing input fails the stamp.
# Each writer takes a file of its own, because CI's lanes can stamp the same stage at once.
stamp = mkdir -p $(@D) && { sha256sum $(1) && echo '$(2)'; } > $@.new.$$$$ && \
    if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_$(1)))

# Level settings
# The flow reads the functional constraints with the test inputs' budgets added (SDC_TEST), which no sign-off
# mode takes, because both modes hold scan_en and test_mode constant. A level's top module, design file and
# constraints folder default to its own name and the checkout's folders.
SDC_grebe_channel := constraints/grebe_channel.sdc
SDC_TEST_grebe_channel := constraints/grebe_channel_test_inputs.sdc
RESETS_grebe_channel := rst_n
BLACKBOXES_grebe_channel :=
CLOCKS_grebe_channel := clk

SDC_grebe := constraints/grebe.sdc
SDC_TEST_grebe := constraints/grebe_test_inputs.sdc
RESETS_grebe := rst_n presetn
BLACKBOXES_grebe := grebe_channel
CLOCKS_grebe := clk pclk

LAYOUT_LEVELS := $(LEVELS)

$(foreach level,$(LAYOUT_LEVELS),\
    $(eval TOP_$(level) ?= $(level))\
    $(eval DESIGN_$(level) ?= designs/$(level).json)\
    $(eval SDC_DIR_$(level) ?= constraints))

# Manufacturability rules, generated from the kit's LEF
RULES := build/rules/manufacturing_rules.tcl
RULE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

build/rules/rules.sha: FORCE
	@$(call stamp,flow/rules/make_rules.tcl $(RULE_LEFS))

$(RULES): build/rules/rules.sha
	tclsh flow/rules/make_rules.tcl $@ $(RULE_LEFS)

.PHONY: rules
rules: $(RULES)

# Layout
# The ORFS makefile runs each stage with its do- target, which starts from the
# saved database of the stage before and checks no dates. This makefile
# decides when a stage is redone.
FLOW_THREADS := 4
# Scripts that only read a finished layout (checks, pictures and hand-off views) restamp no stage. A
# level's own hook scripts, beside its config.mk, restamp only that level.
FLOW_READERS = flow/scripts/check_% flow/scripts/handoff_% flow/scripts/layout_image.tcl flow/scripts/top_abstract.tcl
FLOW_SCRIPTS = $(sort $(filter-out $(FLOW_READERS),$(wildcard flow/scripts/*.tcl flow/scripts/*.py tools/hooks/*.tcl)) $(RULES))
CHANNEL_ABSTRACT_SOURCE ?= 6_final
VIEW_CORNERS := slow typical fast

flow = mkdir -p build/$(1)/layout && cat $(SDC_$(1)) $(SDC_TEST_$(1)) > build/$(1)/layout/flow.sdc && \
    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=flow/$(1)/config.mk \
    WORK_HOME=build/$(1)/layout \
    RESULTS_DIR=build/$(1)/layout/results \
    LOG_DIR=build/$(1)/layout/logs \
    REPORTS_DIR=build/$(1)/layout/reports \
    OBJECTS_DIR=build/$(1)/layout/objects \
    SDC_FILE=build/$(1)/layout/flow.sdc \
    LEVEL_SDC_FILE=build/$(1)/layout/flow.sdc \
    OPENROAD_EXE=$(OPENROAD_EXE) \
    MANUFACTURING_RULES=$(RULES) \
    NUM_CORES=$(FLOW_THREADS)

# $(call export_layout,LEVEL,STAGE) writes the stage's DEF and netlist beside its database.
export_layout = \
    ODB_FILE=build/$(1)/layout/results/$(2).odb DEF_FILE=build/$(1)/layout/results/$(2).def \
        $(OPENROAD_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl > build/$(1)/layout/logs/$(2)_def.log 2>&1 && \
    ODB_FILE=build/$(1)/layout/results/$(2).odb VERILOG_FILE=build/$(1)/layout/results/$(2).v \
        $(OPENROAD_EXE) -exit $(FLOW_HOME)/scripts/write_verilog.tcl > build/$(1)/layout/logs/$(2)_verilog.log 2>&1

define level_rules
RESULTS_$(1) := build/$(1)/layout/results

# Synthesis
SYNTH_NETLIST_$(1) := build/$(1)/synth/$$(TOP_$(1)).v

build/$(1)/stamps/synth.sha: FORCE $$(DESIGN_$(1))
	@$$(call stamp,$$(DESIGN_$(1)) $$(call json_files,$(1)) $$(SDC_$(1)) $$(SYNTH_SCRIPT) tools/tools.mk,$$(SYNTH_THREADS) $$(RESETS_$(1)) $$(BLACKBOXES_$(1)))

$$(SYNTH_NETLIST_$(1)): build/$(1)/stamps/synth.sha
	@echo "synthesis of $(1)"
	rm -rf build/$(1)/synth/stages
	$$(call synthesize,$$(TOP_$(1)),build/$(1)/synth,$$(SDC_$(1)),$$(RESETS_$(1)),$$(BLACKBOXES_$(1)),$$(call json_files,$(1)))
	@cat build/$(1)/synth/cells.rpt

.PHONY: synth-$(1)
synth-$(1): $$(SYNTH_NETLIST_$(1))
synth: synth-$(1)

# Floorplan, from the synthesized netlist
build/$(1)/stamps/floorplan.sha: FORCE $$(SYNTH_NETLIST_$(1)) $$(RULES)
	@$$(call stamp,$$(SYNTH_NETLIST_$(1)) $$(SDC_$(1)) $$(SDC_TEST_$(1)) flow/$(1)/config.mk $$(wildcard flow/$(1)/*.tcl) $$(FLOW_SCRIPTS) $$(FLOORPLAN_INPUTS_$(1)))

$$(RESULTS_$(1))/2_floorplan.odb: build/$(1)/stamps/floorplan.sha
	@echo "floorplan of $(1)"
	mkdir -p $$(RESULTS_$(1)) build/$(1)/layout/logs
	cp $$(SYNTH_NETLIST_$(1)) $$(RESULTS_$(1))/1_2_yosys.v
	cat $$(SDC_$(1)) $$(SDC_TEST_$(1)) > $$(RESULTS_$(1))/1_2_yosys.sdc
	$$(call flow,$(1)) do-1_synth do-floorplan > build/$(1)/layout/logs/floorplan.log 2>&1 || \
	    { tail -30 build/$(1)/layout/logs/floorplan.log; exit 1; }

.PHONY: floorplan-$(1)
floorplan-$(1): $$(RESULTS_$(1))/2_floorplan.odb
floorplan: floorplan-$(1)

# Placement, scan swap and stitch included
build/$(1)/stamps/place.sha: FORCE $$(RESULTS_$(1))/2_floorplan.odb
	@$$(call stamp,$$(RESULTS_$(1))/2_floorplan.odb flow/$(1)/config.mk $$(wildcard flow/$(1)/*.tcl) $$(FLOW_SCRIPTS))

$$(RESULTS_$(1))/3_place.odb $$(RESULTS_$(1))/3_place.def $$(RESULTS_$(1))/3_place.v &: build/$(1)/stamps/place.sha
	@echo "placement of $(1)"
	$$(call flow,$(1)) do-place > build/$(1)/layout/logs/place.log 2>&1 || \
	    { tail -30 build/$(1)/layout/logs/place.log; exit 1; }
	$$(call export_layout,$(1),3_place)

.PHONY: place-$(1)
place-$(1): $$(RESULTS_$(1))/3_place.odb
place: place-$(1)

# Clock tree
build/$(1)/stamps/cts.sha: FORCE $$(RESULTS_$(1))/3_place.odb
	@$$(call stamp,$$(RESULTS_$(1))/3_place.odb $$(SDC_$(1)) $$(SDC_TEST_$(1)) flow/$(1)/config.mk $$(wildcard flow/$(1)/*.tcl) $$(FLOW_SCRIPTS))

$$(RESULTS_$(1))/4_cts.odb: build/$(1)/stamps/cts.sha
	@echo "clock tree of $(1)"
	$$(call flow,$(1)) do-cts > build/$(1)/layout/logs/cts.log 2>&1 || \
	    { tail -30 build/$(1)/layout/logs/cts.log; exit 1; }

.PHONY: cts-$(1)
cts-$(1): $$(RESULTS_$(1))/4_cts.odb
cts: cts-$(1)

# Routing
build/$(1)/stamps/route.sha: FORCE $$(RESULTS_$(1))/4_cts.odb
	@$$(call stamp,$$(RESULTS_$(1))/4_cts.odb flow/$(1)/config.mk $$(wildcard flow/$(1)/*.tcl) $$(FLOW_SCRIPTS))

$$(RESULTS_$(1))/5_route.odb: build/$(1)/stamps/route.sha
	@echo "routing of $(1)"
	$$(call flow,$(1)) do-route > build/$(1)/layout/logs/route.log 2>&1 || \
	    { tail -30 build/$(1)/layout/logs/route.log; exit 1; }

.PHONY: route-$(1)
route-$(1): $$(RESULTS_$(1))/5_route.odb
route: route-$(1)

# Fill, final report, DEF, netlist and GDS
build/$(1)/stamps/finish.sha: FORCE $$(RESULTS_$(1))/5_route.odb $$(FINISH_INPUTS_$(1))
	@$$(call stamp,$$(RESULTS_$(1))/5_route.odb flow/$(1)/config.mk $$(wildcard flow/$(1)/*.tcl) $$(FLOW_SCRIPTS) $$(FINISH_INPUTS_$(1)))

$$(RESULTS_$(1))/6_final.odb $$(RESULTS_$(1))/6_final.def $$(RESULTS_$(1))/6_final.gds &: build/$(1)/stamps/finish.sha
	@echo "finishing $(1)"
	$$(call flow,$(1)) do-finish do-gds > build/$(1)/layout/logs/finish.log 2>&1 || \
	    { tail -30 build/$(1)/layout/logs/finish.log; exit 1; }
	$$(FINISH_CHECK_$(1))
	$$(call export_layout,$(1),6_final)

.PHONY: finish-$(1)
finish-$(1): $$(RESULTS_$(1))/6_final.gds
finish: finish-$(1)

# Early sign-off on the placed DEF
.PHONY: early-$(1)
early-$(1): $$(RESULTS_$(1))/3_place.def
	signoff run signoff/$(1).toml --early $$< --out build/signoff/early_$(1)
early: early-$(1)

# Equivalence of the last netlist of the flow with the RTL
EQUIV_STAGE ?= 6_final
.PHONY: equiv-$(1)
equiv-$(1): $$(RESULTS_$(1))/$$(EQUIV_STAGE).v $$(SYNTH_NETLIST_$(1))
	@echo "equivalence of $(1): $$<"
	$$(call equivalence,$$(TOP_$(1)),$$<,build/$(1)/equiv,$$(CLOCKS_$(1)),$$(BLACKBOXES_$(1)),$$(call json_files,$(1)),build/$(1)/synth/stages)
equiv: equiv-$(1)

# Whole sign-off of the level, on its finished layout
# SIGNOFF_FLAGS adds flags of the sign-off command, such as --record or --release.
.PHONY: signoff-$(1)
signoff-$(1): $$(RESULTS_$(1))/6_final.gds
	signoff run signoff/$(1).toml $$(SIGNOFF_FLAGS) 2>&1 | tee build/signoff/$(1).log
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call level_rules,$(level))))

# Partition views for the top
# Each corner's timing view is written in a session of its own, because with
# several corners loaded every view gets the slow corner's clock-to-output.
define partition_views
VIEW_FILES_$(1) := $$(RESULTS_$(1))/grebe_channel.lef $$(foreach corner,$$(VIEW_CORNERS),$$(RESULTS_$(1))/grebe_channel_$$(corner).lib)

build/$(1)/stamps/views.sha: FORCE $$(RESULTS_$(1))/$$(CHANNEL_ABSTRACT_SOURCE).odb $$(RULES)
	@$$(call stamp,$$(RESULTS_$(1))/$$(CHANNEL_ABSTRACT_SOURCE).odb flow/$(1)/config.mk $$(wildcard flow/$(1)/*.tcl) $$(FLOW_SCRIPTS),$$(CHANNEL_ABSTRACT_SOURCE) $$(VIEW_CORNERS))

$$(VIEW_FILES_$(1)) &: build/$(1)/stamps/views.sha
	@echo "views of $(1) from $$(CHANNEL_ABSTRACT_SOURCE)"
	for corner in $$(VIEW_CORNERS); do \
	    $$(call flow,$(1)) run RUN_SCRIPT=flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$$$corner \
	        ABSTRACT_SOURCE=$$(CHANNEL_ABSTRACT_SOURCE) ABSTRACT_CORNER=$$$$corner \
	        > build/$(1)/layout/logs/views_$$$$corner.log 2>&1 || \
	        { tail -30 build/$(1)/layout/logs/views_$$$$corner.log; exit 1; }; \
	done

.PHONY: views-$(1)
views-$(1): $$(VIEW_FILES_$(1))
endef

$(eval $(call partition_views,grebe_channel))
CHANNEL_VIEW_FILES := $(VIEW_FILES_grebe_channel)

FLOORPLAN_INPUTS_grebe := $(CHANNEL_VIEW_FILES)

# The top's GDS takes the partition's GDS as its own run judged it. The top's grid names its vias apart
# (flow/scripts/top_via_names.tcl), and the merged GDS is compared with the partition's cell by cell.
FINISH_INPUTS_grebe := $(RESULTS_grebe_channel)/6_final.gds flow/scripts/check_merged_gds.py
FINISH_CHECK_grebe = klayout -zz -r flow/scripts/check_merged_gds.py -rd merged=$(RESULTS_grebe)/6_final.gds \
    -rd block=$(RESULTS_grebe_channel)/6_final.gds -rd cell=grebe_channel \
    > build/grebe/layout/logs/merged_gds.log 2>&1 || { cat build/grebe/layout/logs/merged_gds.log; exit 1; }
build/grebe/stamps/floorplan.sha: $(CHANNEL_VIEW_FILES)

# Floorplan and scan targets on the placed design
FLOORPLAN_DB_grebe_channel ?= $(RESULTS_grebe_channel)/3_place.odb
FLOORPLAN_DB_grebe ?= $(RESULTS_grebe)/3_place.odb

.PHONY: check-floorplan
check-floorplan: $(foreach level,$(LEVELS),$(FLOORPLAN_DB_$(level)))
	@status=0; \
	$(foreach level,$(LEVELS),CHECK_LEVEL=$(level) CHECK_CONFIG=flow/$(level)/config.mk CHECK_DB=$(FLOORPLAN_DB_$(level)) \
	    $(OPENROAD_EXE) -exit flow/scripts/check_floorplan.tcl || status=1;) \
	exit $$status

# Slow-corner setup report of a saved stage, in the functional mode
# Usage: make timing-LEVEL [TIMING_SOURCE=3_place]
TIMING_SOURCE ?= 3_place
.PHONY: $(foreach level,$(LAYOUT_LEVELS),timing-$(level))
$(foreach level,$(LAYOUT_LEVELS),timing-$(level)): timing-%:
	$(call flow,$*) run RUN_SCRIPT=flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(TIMING_SOURCE) \
	    TIMING_SOURCE=$(TIMING_SOURCE) TIMING_MODE_SDC=$(SDC_DIR_$*)/$(TOP_$*)_func.sdc \
	    > build/$*/layout/logs/timing_$(TIMING_SOURCE).log 2>&1 || \
	    { tail -30 build/$*/layout/logs/timing_$(TIMING_SOURCE).log; exit 1; }
	@head -12 build/$*/layout/reports/$(TIMING_SOURCE)_timing_slow_$(TOP_$*)_func.txt

# Top timing of a saved stage at both corners in both modes, and the core clock's arrival across the
# hierarchy, each in a session with one corner loaded
# Usage: make corners-grebe [TIMING_SOURCE=5_route]
MODE_SDCS_func := constraints/grebe.sdc constraints/grebe_func.sdc
MODE_SDCS_shift := constraints/grebe_shift.sdc
.PHONY: corners-grebe
corners-grebe:
	@for corner in slow fast; do \
	    for mode in func shift; do \
	        sdcs="$(MODE_SDCS_func)"; test $$mode = func || sdcs="$(MODE_SDCS_shift)"; \
	        $(call flow,grebe) run RUN_SCRIPT=flow/scripts/top_timing.tcl RUN_LOG_NAME_STEM=timing_$(TIMING_SOURCE)_$${corner}_$$mode \
	            TIMING_SOURCE=$(TIMING_SOURCE) TIMING_CORNER=$$corner TIMING_MODE=$$mode "TIMING_MODE_SDCS=$$sdcs" \
	            > build/grebe/layout/logs/timing_$(TIMING_SOURCE)_$${corner}_$$mode.log 2>&1 || \
	            { tail -30 build/grebe/layout/logs/timing_$(TIMING_SOURCE)_$${corner}_$$mode.log; exit 1; }; \
	        head -3 build/grebe/layout/reports/$(TIMING_SOURCE)_timing_$${corner}_$$mode.txt; \
	    done; \
	    $(call flow,grebe) run RUN_SCRIPT=flow/scripts/top_clock_skew.tcl RUN_LOG_NAME_STEM=clock_skew_$(TIMING_SOURCE)_$$corner \
	        TIMING_SOURCE=$(TIMING_SOURCE) SKEW_CORNER=$$corner \
	        > build/grebe/layout/logs/clock_skew_$(TIMING_SOURCE)_$$corner.log 2>&1 || \
	        { tail -30 build/grebe/layout/logs/clock_skew_$(TIMING_SOURCE)_$$corner.log; exit 1; }; \
	    cat build/grebe/layout/reports/$(TIMING_SOURCE)_clock_skew_$$corner.txt; \
	done

# Routed-database check: router violations, unrouted nets, setup at the slow corner and hold at the
# fast corner in both modes, each mode read as sign-off reads it
# The check is seen to fail on run 02's report of 742 violations (runs/02-partition-first-route.rst),
# and on a report with one unrouted net (tests/README.rst).
ROUTE_MODE_SDCS_func = $(SDC_DIR_$(1))/$(TOP_$(1)).sdc $(SDC_DIR_$(1))/$(TOP_$(1))_func.sdc
ROUTE_MODE_SDCS_shift = $(SDC_DIR_$(1))/$(TOP_$(1))_shift.sdc

.PHONY: $(foreach level,$(LAYOUT_LEVELS),check-route-$(level))
$(foreach level,$(LAYOUT_LEVELS),check-route-$(level)): check-route-%: build/%/layout/results/5_route.odb
	$(MAKE) --no-print-directory timing-$* TIMING_SOURCE=5_route
	for mode in func shift; do \
	    sdcs="$(call ROUTE_MODE_SDCS_func,$*)"; test $$mode = func || sdcs="$(call ROUTE_MODE_SDCS_shift,$*)"; \
	    $(call flow,$*) run RUN_SCRIPT=flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=timing_5_route_fast_$$mode \
	        TIMING_SOURCE=5_route TIMING_CORNER=fast "TIMING_SDC_FILES=$$sdcs" TIMING_MODE_SDC=$(SDC_DIR_$*)/$(TOP_$*)_$$mode.sdc \
	        > build/$*/layout/logs/timing_5_route_fast_$$mode.log 2>&1 || \
	        { tail -30 build/$*/layout/logs/timing_5_route_fast_$$mode.log; exit 1; }; \
	done
	python3 flow/scripts/check_route.py $(TOP_$*) build/$*/layout/reports

# Models and bench
model:
	$(MAKE) -C model

bench:
	tests/run_bench.sh

# Whole sign-off at every level, partition first, then the project's own checks
# The top is laid out against the views of the finished partition. Each part runs even after one fails.
SIGNOFF_TARGETS := signoff-grebe_channel signoff-grebe checks
SIGNOFF_LOGS := build/signoff/grebe_channel.log build/signoff/grebe.log
signoff:
	@mkdir -p build/signoff; status=0; \
	for target in $(SIGNOFF_TARGETS); do \
	    $(MAKE) --no-print-directory CHANNEL_ABSTRACT_SOURCE=6_final $$target || status=1; \
	done; \
	grep -h "^SIGNOFF" $(SIGNOFF_LOGS) || status=1; \
	test $$(cat $(SIGNOFF_LOGS) | grep -c "^SIGNOFF PASS") -eq $(words $(SIGNOFF_LOGS)) || status=1; \
	exit $$status

# CI
# Four lanes run side by side: the sign-off command's checks of the sources at each level, the layout of
# both levels at full size through GDS, and the checks of each layout result, which start as soon as the
# layout lane has made their input. Every step of a lane runs even after one fails, and the closing line
# counts the steps of all lanes. Coverage runs from the RTL freeze on (README.rst).
CI_SIGNOFF_GROUPS := lock,design,bench,mutants,coverage
CI_PARTITION_STEPS := \
    "signoff run signoff/grebe_channel.toml --only $(CI_SIGNOFF_GROUPS) --out build/signoff/ci_grebe_channel"
CI_TOP_STEPS := \
    "signoff run signoff/grebe.toml --only $(CI_SIGNOFF_GROUPS) --out build/signoff/ci_grebe"
CI_LAYOUT_STEPS := \
    "$(MAKE) --no-print-directory place-grebe_channel" \
    "$(MAKE) --no-print-directory check-route-grebe_channel" \
    "$(MAKE) --no-print-directory finish-grebe_channel" \
    "$(MAKE) --no-print-directory views-grebe_channel" \
    "$(MAKE) --no-print-directory place-grebe" \
    "$(MAKE) --no-print-directory check-route-grebe" \
    "$(MAKE) --no-print-directory finish-grebe" \
    "$(MAKE) --no-print-directory equiv-grebe" \
    "$(MAKE) --no-print-directory check-rules-grebe" \
    "$(MAKE) --no-print-directory check-slvt-grebe"
CI_WAIT = .ci/wait_step build/ci/layout.log
CI_CHECK_STEPS := \
    "$(MAKE) --no-print-directory check-four-state" \
    "$(CI_WAIT) place-grebe_channel" \
    "$(MAKE) --no-print-directory early-grebe_channel" \
    "$(CI_WAIT) finish-grebe_channel" \
    "$(MAKE) --no-print-directory equiv-grebe_channel" \
    "$(MAKE) --no-print-directory check-slvt-grebe_channel" \
    "$(MAKE) --no-print-directory check-scan-shift-grebe_channel" \
    "$(CI_WAIT) views-grebe_channel" \
    "$(MAKE) --no-print-directory check-rules-grebe_channel" \
    "$(CI_WAIT) place-grebe" \
    "$(MAKE) --no-print-directory check-floorplan" \
    "$(MAKE) --no-print-directory early-grebe" \
    "$(CI_WAIT) finish-grebe" \
    "$(MAKE) --no-print-directory check-scan-shift-grebe"
CI_LANES := partition top layout check

# $(call ci_lane,STEPS,LOG) runs the steps in order and ends the log with its count.
ci_lane = passed=0; failed=0; \
    for step in $(1); do \
        echo "== $$step"; \
        start=$$(date +%s); \
        if eval "$$step"; then result=passed; passed=$$((passed + 1)); \
        else result=FAILED; failed=$$((failed + 1)); fi; \
        echo "== $$result in $$(( $$(date +%s) - start )) s: $$step"; \
    done > $(2) 2>&1; \
    echo "lane: $$passed passed, $$failed failed" >> $(2)

.PHONY: ci
ci:
	@mkdir -p build/ci && rm -f build/ci/*.log
	@start=$$(date +%s); \
	( $(call ci_lane,$(CI_PARTITION_STEPS),build/ci/partition.log) ) & partition_lane=$$!; \
	( $(call ci_lane,$(CI_TOP_STEPS),build/ci/top.log) ) & top_lane=$$!; \
	( $(call ci_lane,$(CI_LAYOUT_STEPS),build/ci/layout.log) ) & layout_lane=$$!; \
	( $(call ci_lane,$(CI_CHECK_STEPS),build/ci/check.log) ) & check_lane=$$!; \
	wait $$partition_lane; wait $$top_lane; wait $$layout_lane; wait $$check_lane; \
	logs="$(foreach lane,$(CI_LANES),build/ci/$(lane).log)"; \
	for log in $$logs; do echo "==== $$log"; cat $$log; done; \
	echo "==== steps"; grep -h "^== [a-zA-Z]* in " $$logs; \
	passed=$$(cat $$logs | grep -c "^== passed in " || true); \
	failed=$$(cat $$logs | grep -c "^== FAILED in " || true); \
	finished=$$(cat $$logs | grep -c "^lane: " || true); \
	test $$finished -eq $(words $(CI_LANES)) || { echo "a lane did not finish"; failed=$$((failed + 1)); }; \
	echo "CI took $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Project checks
# The targets that sign-off does not measure, each with its own figure lines. Flat timing reads the
# sign-off command's outputs, and the other checks read the flow's results. Every input can be set on
# the command line, for example FLAT_TOP_SPEF= for a trial without the top's parasitics. No check
# builds its input, and a missing input fails the check.
CHECK_DIR := build/checks

# Flat timing and skew across the hierarchy
# One session for each corner and mode, one at a time. CORNER in a SPEF path stands for SS or FF.
# The layout tool runs the sessions, because the stand-alone timer took over 16 GB and had not read the
# top's constraints after 15 minutes (tests/README.rst). FLAT_TIMER=sta runs them there.
FLAT_TIMER ?= $(OPENROAD_EXE)
FLAT_TOP_NETLIST ?= build/signoff/grebe/layout/final.v
FLAT_PARTITION_NETLIST ?= build/signoff/grebe_channel/layout/final.v
FLAT_TOP_SPEF ?= build/signoff/grebe/parasitics/CORNER.spef
FLAT_PARTITION_SPEF ?= build/signoff/grebe_channel/parasitics/CORNER.spef
# Sign-off names its parasitics after the kit's corners.
FLAT_SPEF_CORNER_slow := SS
FLAT_SPEF_CORNER_fast := FF
FLAT_SDC_func := constraints/grebe.sdc constraints/grebe_func.sdc
FLAT_SDC_shift := constraints/grebe_shift.sdc
# The port budgets count from the reference pins that sign-off's own run of the top took in that mode and corner.
FLAT_REFERENCE_SDC ?= build/signoff/grebe/timing/MODE/CORNER/effective.sdc
flat_reference = $(subst MODE,$(2),$(subst CORNER,$(FLAT_SPEF_CORNER_$(1)),$(FLAT_REFERENCE_SDC)))
SKEW_LIMIT_PS := 120

define flat_session
$(CHECK_DIR)/flat_timing/$(1)_$(2).sha: FORCE
	@$$(call stamp,flow/checks/flat_timing.tcl $$(FLAT_TOP_NETLIST) $$(FLAT_PARTITION_NETLIST) $$(subst CORNER,$$(FLAT_SPEF_CORNER_$(1)),$$(FLAT_TOP_SPEF) $$(FLAT_PARTITION_SPEF)) $$(FLAT_SDC_$(2)) $$(call flat_reference,$(1),$(2)),$$(FLAT_TIMER) $$(FLAT_TOP_NETLIST) $$(FLAT_PARTITION_NETLIST) $$(subst CORNER,$$(FLAT_SPEF_CORNER_$(1)),$$(FLAT_TOP_SPEF) $$(FLAT_PARTITION_SPEF)))

# The log is kept whatever the session's verdict, which its .code file holds.
$(CHECK_DIR)/flat_timing/$(1)_$(2).log: $(CHECK_DIR)/flat_timing/$(1)_$(2).sha
	@echo "flat timing at the $(1) corner in $(2) mode"
	status=0; \
	FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC="$$(FLAT_SDC_$(2))" FLAT_REPORT_DIR=$(CHECK_DIR)/flat_timing \
	FLAT_REFERENCE_SDC=$$(call flat_reference,$(1),$(2)) \
	FLAT_TOP_NETLIST=$$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$$(FLAT_PARTITION_NETLIST) \
	FLAT_TOP_SPEF="$$(subst CORNER,$$(FLAT_SPEF_CORNER_$(1)),$$(FLAT_TOP_SPEF))" FLAT_PARTITION_SPEF=$$(subst CORNER,$$(FLAT_SPEF_CORNER_$(1)),$$(FLAT_PARTITION_SPEF)) \
	    timeout 3600 $$(FLAT_TIMER) -exit flow/checks/flat_timing.tcl > $$@.new 2>&1 || status=$$$$?; \
	echo $$$$status > $$(@:.log=.code); mv $$@.new $$@
endef
$(foreach corner,slow fast,$(foreach mode,func shift,$(eval $(call flat_session,$(corner),$(mode)))))

.NOTPARALLEL: check-flat-timing check-skew checks
.PHONY: check-flat-timing check-skew
check-flat-timing: $(foreach corner,slow fast,$(foreach mode,func shift,$(CHECK_DIR)/flat_timing/$(corner)_$(mode).log))
	python3 flow/checks/flat_summary.py timing 0 $^

check-skew: $(CHECK_DIR)/flat_timing/slow_func.log $(CHECK_DIR)/flat_timing/fast_func.log
	python3 flow/checks/flat_summary.py skew $(SKEW_LIMIT_PS) $^

# Utilization of the partition and channels between partitions, from the floorplan check

# $(call floorplan_item,LEVEL,ITEM) runs the floorplan check and judges only the item's line.
floorplan_item = mkdir -p $(CHECK_DIR)/floorplan && \
    { CHECK_LEVEL=$(1) CHECK_CONFIG=flow/$(1)/config.mk CHECK_DB=$(FLOORPLAN_DB_$(1)) \
        $(OPENROAD_EXE) -exit flow/scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan/$(1).log 2>&1 || true; } && \
    grep -E "^(FIGURE|PASS $(2)|FAIL $(2)|FAIL utilization|FAIL config)" $(CHECK_DIR)/floorplan/$(1).log; \
    grep -q "^PASS $(2):" $(CHECK_DIR)/floorplan/$(1).log

.PHONY: check-utilization check-channels
check-utilization:
	@$(call floorplan_item,grebe_channel,utilization)

check-channels:
	@$(call floorplan_item,grebe,channels)

# SLVT share of each level's final netlist
SLVT_NETLIST_grebe_channel ?= $(RESULTS_grebe_channel)/6_final.v
SLVT_NETLIST_grebe ?= $(RESULTS_grebe)/6_final.v
SLVT_LIMIT_PCT := 25

.PHONY: $(foreach level,$(LEVELS),check-slvt-$(level))
$(foreach level,$(LEVELS),check-slvt-$(level)): check-slvt-%:
	python3 flow/checks/slvt_share.py $* $(SLVT_NETLIST_$*) $(SLVT_LIMIT_PCT)

# Manufacturability rule exceptions on each level's routed database
# The partition's abstract is counted too, since it carries the reserved tracks to the top.
RULES_DB_grebe_channel ?= $(RESULTS_grebe_channel)/6_final.odb
RULES_DB_grebe ?= $(RESULTS_grebe)/6_final.odb
RULES_ABSTRACT_grebe_channel ?= $(RESULTS_grebe_channel)/grebe_channel.lef
RULES_ABSTRACT_grebe ?=

.PHONY: $(foreach level,$(LEVELS),check-rules-$(level))
$(foreach level,$(LEVELS),check-rules-$(level)): check-rules-%: $(RULES)
	@mkdir -p $(CHECK_DIR)/rules
	@for file in $(RULES_DB_$*) $(RULES_ABSTRACT_$*); do \
	    test -f $$file || { echo "FAIL rules $*: missing $$file"; exit 1; }; \
	done
	@status=0; \
	MANUFACTURING_RULES=$(RULES) RULES_DB=$(RULES_DB_$*) $(if $(RULES_ABSTRACT_$*),RULES_ABSTRACT=$(RULES_ABSTRACT_$*)) \
	    $(OPENROAD_EXE) -exit flow/rules/count_exceptions.tcl > $(CHECK_DIR)/rules/$*.log 2>&1 || status=$$?; \
	python3 flow/checks/rule_exceptions.py $* $(CHECK_DIR)/rules/$*.log $$status

# Scan shift through every chain of each level's final netlist, the top's with the partition's
SCAN_NETLIST_grebe_channel ?= $(RESULTS_grebe_channel)/6_final.v
SCAN_NETLIST_grebe ?= $(RESULTS_grebe)/6_final.v
SCAN_PARTITION_NETLIST_grebe ?= $(SCAN_NETLIST_grebe_channel)

.PHONY: $(foreach level,$(LEVELS),check-scan-shift-$(level))
$(foreach level,$(LEVELS),check-scan-shift-$(level)): check-scan-shift-%:
	SCAN_BUILD=$(CHECK_DIR)/scan_shift_$* tests/run_scan_shift.sh $* $(SCAN_NETLIST_$*) $(SCAN_PARTITION_NETLIST_$*)

# Four-state run: no control output unknown after reset
FOUR_STATE_DESIGN ?= designs/grebe.json

.PHONY: check-four-state
check-four-state:
	FOUR_STATE_DESIGN=$(FOUR_STATE_DESIGN) tests/run_four_state.sh reset_core

# Every check, each run even after one fails, and a closing count
CHECKS := check-utilization check-channels \
    $(foreach level,$(LEVELS),check-slvt-$(level) check-rules-$(level) check-scan-shift-$(level)) \
    check-four-state check-flat-timing check-skew

.PHONY: checks
checks:
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	    echo "== $$check"; \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "== FAILED: $$check"; fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

include flow/handoff.mk
include flow/images.mk
