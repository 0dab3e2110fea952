# Release 1.2: the channel partition's power recovered inside its released abstract
# The sources of release 1.1 are copied under build/ with the patches of both releases applied. The partition
# is laid out again from them (level grebe_channel_power in the Makefile), and the top is release 1.1's routed
# top, unchanged, with its GDS merged again with the new partition's.

POWER_DIR := build/grebe_power
POWER_PATCHES := $(ECO_PATCHES) eco/40-retired-table-clock-gates.patch eco/41-window-count-clock-gates.patch \
    eco/42-age-matrix-block-clock-gates.patch eco/43-timer-clock-gates.patch eco/44-config-capture-clock-gate.patch \
    eco/45-partition-design-file.patch eco/46-top-checks-after-scan-shift.patch
POWER_DESIGN := $(POWER_DIR)/grebe.json
RESULTS_grebe_power := $(POWER_DIR)/layout/results
SDC_grebe_power := $(POWER_SOURCE)/constraints/grebe.sdc
SDC_TEST_grebe_power := $(POWER_SOURCE)/constraints/grebe_test_inputs.sdc

# Patched sources, with a design file for each level
$(POWER_DIR)/stamps/source.sha: FORCE
	@$(call stamp,$(POWER_PATCHES) flow/eco/design_json.py $(shell find $(ECO_SOURCE_FOLDERS) -type f | sort))

$(POWER_DESIGN) $(DESIGN_grebe_channel_power) &: $(POWER_DIR)/stamps/source.sha
	rm -rf $(POWER_SOURCE)
	mkdir -p $(POWER_SOURCE)
	cp -r $(ECO_SOURCE_FOLDERS) $(POWER_SOURCE)/
	for patch in $(POWER_PATCHES); do \
	    patch -s -p1 -d $(POWER_SOURCE) --no-backup-if-mismatch -r - < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	python3 flow/eco/design_json.py $(POWER_SOURCE)/designs/grebe.json $(POWER_SOURCE) $(POWER_DESIGN)
	python3 flow/eco/design_json.py $(POWER_SOURCE)/designs/grebe_channel.json $(POWER_SOURCE) $(DESIGN_grebe_channel_power)

.PHONY: power-source
power-source: $(POWER_DESIGN)

power_files = $(shell test -f $(POWER_DESIGN) && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(POWER_DESIGN))

# Synthesis of the top from the patched sources, the reference of its netlist
$(POWER_DIR)/stamps/synth.sha: FORCE $(POWER_DESIGN)
	@$(call stamp,$(POWER_DESIGN) $(call power_files) $(SDC_grebe_power) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_THREADS) $(RESETS_grebe) $(BLACKBOXES_grebe))

$(POWER_DIR)/synth/grebe.v: $(POWER_DIR)/stamps/synth.sha
	@echo "synthesis of the top of release 1.2"
	rm -rf $(POWER_DIR)/synth/stages
	$(call synthesize,grebe,$(POWER_DIR)/synth,$(SDC_grebe_power),$(RESETS_grebe),$(BLACKBOXES_grebe),$(call power_files))
	@cat $(POWER_DIR)/synth/cells.rpt

.PHONY: synth-grebe_power
synth-grebe_power: $(POWER_DIR)/synth/grebe.v

# The top of release 1.1, finished, with its GDS merged with the new partition's
# The top's cells, placement and wires are release 1.1's, so its database, DEF and netlist are copied as they
# are, and only the GDS is written again.
POWER_TOP_FILES := 6_final.odb 6_final.def 6_final.v 6_final.sdc
POWER_GDS_INPUTS := $(RESULTS_grebe_channel_power)/6_final.gds $(VIEW_FILES_grebe_channel_power)

$(POWER_DIR)/stamps/layout.sha: FORCE $(RESULTS_grebe_eco)/6_final.gds $(POWER_GDS_INPUTS) $(POWER_DESIGN)
	@$(call stamp,$(addprefix $(RESULTS_grebe_eco)/,$(POWER_TOP_FILES)) $(POWER_GDS_INPUTS) flow/grebe/config.mk \
	    flow/grebe_power/config.mk flow/scripts/check_merged_gds.py)

$(RESULTS_grebe_power)/6_final.def $(RESULTS_grebe_power)/6_final.v $(RESULTS_grebe_power)/6_final.gds &: $(POWER_DIR)/stamps/layout.sha
	@echo "merging the top of release 1.1 with the partition of release 1.2"
	rm -rf $(POWER_DIR)/layout
	mkdir -p $(RESULTS_grebe_power) $(POWER_DIR)/layout/logs
	cp $(addprefix $(RESULTS_grebe_eco)/,$(POWER_TOP_FILES)) $(RESULTS_grebe_power)/
	$(call flow,grebe_power) do-gds > $(POWER_DIR)/layout/logs/gds.log 2>&1 || \
	    { tail -30 $(POWER_DIR)/layout/logs/gds.log; exit 1; }
	klayout -zz -r flow/scripts/check_merged_gds.py -rd merged=$(RESULTS_grebe_power)/6_final.gds \
	    -rd block=$(RESULTS_grebe_channel_power)/6_final.gds -rd cell=grebe_channel \
	    > $(POWER_DIR)/layout/logs/merged_gds.log 2>&1 || { cat $(POWER_DIR)/layout/logs/merged_gds.log; exit 1; }

.PHONY: finish-grebe_power
finish-grebe_power: $(RESULTS_grebe_power)/6_final.gds

# Equivalence of the top's netlist with the patched RTL
.PHONY: equiv-grebe_power
equiv-grebe_power: $(RESULTS_grebe_power)/6_final.v $(POWER_DIR)/synth/grebe.v
	@echo "equivalence of the top of release 1.2: $<"
	$(call equivalence,grebe,$<,$(POWER_DIR)/equiv,$(CLOCKS_grebe),$(BLACKBOXES_grebe),$(call power_files),$(POWER_DIR)/synth/stages)

# The partition's sign-off compares its pins with the released partition's routed DEF.
signoff-grebe_channel_power: $(RESULTS_grebe_channel)/6_final.def

# Sign-off of the top of release 1.2, after the partition's own run
.PHONY: signoff-grebe_power
signoff-grebe_power: $(RESULTS_grebe_power)/6_final.gds $(POWER_DIR)/synth/grebe.v
	@mkdir -p build/signoff
	signoff run signoff/grebe_power.toml $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff/grebe_power.log

# Project checks on release 1.2
# The same checks as on the earlier releases, with the partition's inputs taken from release 1.2 and the
# top's from its copy of release 1.1's top and from its sign-off run.
POWER_CHECK_SETTINGS = CHECK_DIR=build/checks/grebe_power \
    FLAT_TOP_NETLIST=build/signoff/grebe_power/layout/final.v \
    FLAT_PARTITION_NETLIST=build/signoff/grebe_channel_power/layout/final.v \
    FLAT_TOP_SPEF=build/signoff/grebe_power/parasitics/CORNER.spef \
    FLAT_PARTITION_SPEF=build/signoff/grebe_channel_power/parasitics/CORNER.spef \
    FLAT_REFERENCE_SDC=build/signoff/grebe_power/timing/MODE/CORNER/effective.sdc \
    "FLAT_SDC_func=$(SDC_grebe_power) $(POWER_SOURCE)/constraints/grebe_func.sdc" \
    FLAT_SDC_shift=$(POWER_SOURCE)/constraints/grebe_shift.sdc \
    FLOORPLAN_DB_grebe_channel=$(RESULTS_grebe_channel_power)/3_place.odb \
    SLVT_NETLIST_grebe_channel=$(RESULTS_grebe_channel_power)/6_final.v \
    SLVT_NETLIST_grebe=$(RESULTS_grebe_power)/6_final.v \
    RULES_DB_grebe_channel=$(RESULTS_grebe_channel_power)/6_final.odb \
    RULES_ABSTRACT_grebe_channel=$(RESULTS_grebe_channel_power)/grebe_channel.lef \
    RULES_DB_grebe=$(RESULTS_grebe_power)/6_final.odb \
    SCAN_NETLIST_grebe_channel=$(RESULTS_grebe_channel_power)/6_final.v \
    SCAN_NETLIST_grebe=$(RESULTS_grebe_power)/6_final.v \
    SCAN_PARTITION_NETLIST_grebe=$(RESULTS_grebe_channel_power)/6_final.v \
    FOUR_STATE_DESIGN=$(POWER_DESIGN)

.PHONY: checks-grebe_power
checks-grebe_power: $(POWER_DESIGN)
	$(MAKE) --no-print-directory checks $(POWER_CHECK_SETTINGS)

.PHONY: check-scan-shift-grebe_power
check-scan-shift-grebe_power:
	$(MAKE) --no-print-directory check-scan-shift-grebe_channel check-scan-shift-grebe $(POWER_CHECK_SETTINGS)

# Any check of the Makefile with release 1.2's inputs, for example power-check-slvt-grebe_channel
.PHONY: power-check-%
power-check-%: $(POWER_DESIGN)
	$(MAKE) --no-print-directory check-$* $(POWER_CHECK_SETTINGS)

# Early sign-off of release 1.2, the partition on its placed DEF and the top on release 1.0's placed DEF
.PHONY: early-grebe_power
early-grebe_power: $(RESULTS_grebe)/3_place.def $(VIEW_FILES_grebe_channel_power) $(POWER_DESIGN)
	signoff run signoff/grebe_power.toml --early $< --out build/signoff/early_grebe_power
