# Release 1.1: the scan outputs gated by scan_en, as an ECO on the routed top of release 1.0
# Release 1.0's sources, scripts and databases stay as they are. The patches in eco/ are applied to a copy
# of its sources under build/, the patched RTL is synthesized as the reference of the ECO, and the ECO
# script edits a copy of the released top's routed database. The ECO is then finished as the top was.

ECO_DIR := build/grebe_eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCHES := eco/10-scan-output-gating-rtl.patch eco/20-scan-output-gating-testbench.patch \
    eco/30-scan-output-gating-constraints.patch
ECO_SOURCE_FOLDERS := rtl tb constraints designs
ECO_DESIGN := $(ECO_DIR)/grebe.json
RESULTS_grebe_eco := $(ECO_DIR)/layout/results
ECO_START_DB := $(RESULTS_grebe)/5_route.odb
ECO_GATE_CELL := AND2x2_ASAP7_75t_R
SDC_grebe_eco := $(ECO_SOURCE)/constraints/grebe.sdc
SDC_TEST_grebe_eco := $(ECO_SOURCE)/constraints/grebe_test_inputs.sdc

# Patched sources
$(ECO_DIR)/stamps/source.sha: FORCE
	@$(call stamp,$(ECO_PATCHES) flow/eco/design_json.py $(shell find $(ECO_SOURCE_FOLDERS) -type f | sort))

$(ECO_DESIGN): $(ECO_DIR)/stamps/source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_SOURCE_FOLDERS) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch -r - < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	python3 flow/eco/design_json.py $(ECO_SOURCE)/designs/grebe.json $(ECO_SOURCE) $@

.PHONY: eco-source
eco-source: $(ECO_DESIGN)

# The file lists are read once the patched design file exists.
eco_files = $(shell test -f $(ECO_DESIGN) && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))

# Synthesis of the patched RTL, the reference of the ECO's netlist
$(ECO_DIR)/stamps/synth.sha: FORCE $(ECO_DESIGN)
	@$(call stamp,$(ECO_DESIGN) $(call eco_files) $(SDC_grebe_eco) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_THREADS) $(RESETS_grebe) $(BLACKBOXES_grebe))

$(ECO_DIR)/synth/grebe.v: $(ECO_DIR)/stamps/synth.sha
	@echo "synthesis of the patched top"
	rm -rf $(ECO_DIR)/synth/stages
	$(call synthesize,grebe,$(ECO_DIR)/synth,$(SDC_grebe_eco),$(RESETS_grebe),$(BLACKBOXES_grebe),$(call eco_files))
	@cat $(ECO_DIR)/synth/cells.rpt

.PHONY: synth-grebe_eco
synth-grebe_eco: $(ECO_DIR)/synth/grebe.v

# ECO on the routed top
$(ECO_DIR)/stamps/eco.sha: FORCE $(ECO_START_DB) $(ECO_DESIGN) $(RULES)
	@$(call stamp,$(ECO_START_DB) $(SDC_grebe_eco) $(SDC_TEST_grebe_eco) flow/grebe/config.mk flow/grebe_eco/config.mk \
	    flow/eco/scan_out_gating.tcl flow/scripts/route_setup.tcl flow/scripts/routing_layers.tcl flow/scripts/padding.tcl \
	    tools/hooks/clock_layers.tcl $(RULES),$(ECO_GATE_CELL) $(FLOW_THREADS))

$(RESULTS_grebe_eco)/5_route.odb: $(ECO_DIR)/stamps/eco.sha
	@echo "ECO of the top: scan-output gating"
	mkdir -p $(RESULTS_grebe_eco) $(ECO_DIR)/layout/logs
	cat $(SDC_grebe_eco) $(SDC_TEST_grebe_eco) > $(RESULTS_grebe_eco)/5_route.sdc
	$(call flow,grebe_eco) run RUN_SCRIPT=flow/eco/scan_out_gating.tcl RUN_LOG_NAME_STEM=eco \
	    ECO_START_DB=$(ECO_START_DB) ECO_GATE_CELL=$(ECO_GATE_CELL) \
	    > $(ECO_DIR)/layout/logs/eco.out 2>&1 || { tail -30 $(ECO_DIR)/layout/logs/eco.out; exit 1; }
	grep "^FIGURE" $(ECO_DIR)/layout/logs/eco.out
	test -f $@

.PHONY: eco-grebe
eco-grebe: $(RESULTS_grebe_eco)/5_route.odb

# Fill, final report, DEF, netlist and the GDS merged with the partition's
FINISH_INPUTS_grebe_eco := $(FINISH_INPUTS_grebe)
FINISH_CHECK_grebe_eco = klayout -zz -r flow/scripts/check_merged_gds.py -rd merged=$(RESULTS_grebe_eco)/6_final.gds \
    -rd block=$(RESULTS_grebe_channel)/6_final.gds -rd cell=grebe_channel \
    > $(ECO_DIR)/layout/logs/merged_gds.log 2>&1 || { cat $(ECO_DIR)/layout/logs/merged_gds.log; exit 1; }

$(ECO_DIR)/stamps/finish.sha: FORCE $(RESULTS_grebe_eco)/5_route.odb $(FINISH_INPUTS_grebe_eco)
	@$(call stamp,$(RESULTS_grebe_eco)/5_route.odb flow/grebe/config.mk flow/grebe_eco/config.mk $(FLOW_SCRIPTS) $(FINISH_INPUTS_grebe_eco))

$(RESULTS_grebe_eco)/6_final.odb $(RESULTS_grebe_eco)/6_final.def $(RESULTS_grebe_eco)/6_final.gds &: $(ECO_DIR)/stamps/finish.sha
	@echo "finishing the ECO of the top"
	$(call flow,grebe_eco) do-finish do-gds > $(ECO_DIR)/layout/logs/finish.log 2>&1 || \
	    { tail -30 $(ECO_DIR)/layout/logs/finish.log; exit 1; }
	$(FINISH_CHECK_grebe_eco)
	$(call export_layout,grebe_eco,6_final)

.PHONY: finish-grebe_eco
finish-grebe_eco: $(RESULTS_grebe_eco)/6_final.gds

# Equivalence of the ECO's netlist with the patched RTL
.PHONY: equiv-grebe_eco
equiv-grebe_eco: $(RESULTS_grebe_eco)/6_final.v $(ECO_DIR)/synth/grebe.v
	@echo "equivalence of the ECO: $<"
	$(call equivalence,grebe,$<,$(ECO_DIR)/equiv,$(CLOCKS_grebe),$(BLACKBOXES_grebe),$(call eco_files),$(ECO_DIR)/synth/stages)

# Routed-database check of the ECO: router violations, unrouted nets, setup at the slow corner and hold at
# the fast corner in both modes, each mode read as sign-off reads it
ECO_MODE_SDCS_func := $(SDC_grebe_eco) $(ECO_SOURCE)/constraints/grebe_func.sdc
ECO_MODE_SDCS_shift := $(ECO_SOURCE)/constraints/grebe_shift.sdc

.PHONY: check-route-grebe_eco
check-route-grebe_eco: $(RESULTS_grebe_eco)/5_route.odb
	for run in slow:func fast:func fast:shift; do \
	    corner=$${run%:*}; mode=$${run#*:}; \
	    sdcs="$(ECO_MODE_SDCS_func)"; test $$mode = func || sdcs="$(ECO_MODE_SDCS_shift)"; \
	    $(call flow,grebe_eco) run RUN_SCRIPT=flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=timing_5_route_$${corner}_$$mode \
	        TIMING_SOURCE=5_route TIMING_CORNER=$$corner "TIMING_SDC_FILES=$$sdcs" \
	        TIMING_MODE_SDC=$(ECO_SOURCE)/constraints/grebe_$$mode.sdc \
	        > $(ECO_DIR)/layout/logs/timing_5_route_$${corner}_$$mode.log 2>&1 || \
	        { tail -30 $(ECO_DIR)/layout/logs/timing_5_route_$${corner}_$$mode.log; exit 1; }; \
	done
	python3 flow/scripts/check_route.py grebe $(ECO_DIR)/layout/reports

# Sign-off of the ECO, with the top's limits, a [frozen] table and its own goals
.PHONY: signoff-grebe_eco
signoff-grebe_eco: $(RESULTS_grebe_eco)/6_final.gds $(ECO_DIR)/synth/grebe.v
	@mkdir -p build/signoff
	signoff run signoff/grebe_eco.toml $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff/grebe_eco.log

# Project checks on the ECO's database
# The same checks as on release 1.0, with every input taken from the ECO and its sign-off run.
ECO_CHECK_SETTINGS = CHECK_DIR=build/checks/grebe_eco \
    FLAT_TOP_NETLIST=build/signoff/grebe_eco/layout/final.v \
    FLAT_TOP_SPEF=build/signoff/grebe_eco/parasitics/CORNER.spef \
    FLAT_REFERENCE_SDC=build/signoff/grebe_eco/timing/MODE/CORNER/effective.sdc \
    "FLAT_SDC_func=$(SDC_grebe_eco) $(ECO_SOURCE)/constraints/grebe_func.sdc" \
    FLAT_SDC_shift=$(ECO_SOURCE)/constraints/grebe_shift.sdc \
    SLVT_NETLIST_grebe=$(RESULTS_grebe_eco)/6_final.v \
    RULES_DB_grebe=$(RESULTS_grebe_eco)/6_final.odb \
    SCAN_NETLIST_grebe=$(RESULTS_grebe_eco)/6_final.v \
    FOUR_STATE_DESIGN=$(ECO_DESIGN)

.PHONY: checks-grebe_eco
checks-grebe_eco: $(ECO_DESIGN)
	$(MAKE) --no-print-directory checks $(ECO_CHECK_SETTINGS)

.PHONY: check-scan-shift-grebe_eco
check-scan-shift-grebe_eco:
	$(MAKE) --no-print-directory check-scan-shift-grebe $(ECO_CHECK_SETTINGS)
