# Hand-off views of both levels, from the last layout of each, included by the Makefile
# Nothing here builds a layout. The databases are read where the flow left them and hashed into the
# stamps, so a view is redone when its database or script changes and a missing database stops make.

HANDOFF := build/handoff

# Both levels are handed over from their own layouts, whose sign-off configurations give their modes.
HANDOFF_RESULTS_grebe_channel := $(RESULTS_grebe_channel)
HANDOFF_RESULTS_grebe := $(RESULTS_grebe)
HANDOFF_CONFIG_grebe_channel := grebe_channel
HANDOFF_CONFIG_grebe := grebe
HANDOFF_FINISH_STAMP := build/grebe/stamps/finish.sha
HANDOFF_LAYOUT_STAMP := build/grebe/stamps/floorplan.sha
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_SOURCE := 6_final
HANDOFF_THREADS := 4

# Corners
# The partition's views cover the three corners that the top reads. The top's views and the standalone
# constraints cover the corners that sign-off times.
HANDOFF_CORNERS_grebe_channel := $(VIEW_CORNERS)
HANDOFF_CORNERS_grebe := slow fast
HANDOFF_SDC_CORNERS := slow fast

# Modes and their files, as sign-off reads them
# Each level's table has one word a mode, such as func:constraints/grebe.sdc,constraints/grebe_func.sdc.
handoff_mode_table = $(shell python3 -c 'import sys, tomllib; \
    modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
    print(" ".join(mode["name"] + ":" + ",".join(mode["sdc"]) for mode in modes))' signoff/$(HANDOFF_CONFIG_$(1)).toml)
$(foreach level,$(LEVELS),$(eval HANDOFF_MODE_TABLE_$(level) := $(call handoff_mode_table,$(level))))
handoff_modes = $(foreach entry,$(HANDOFF_MODE_TABLE_$(1)),$(firstword $(subst :, ,$(entry))))
handoff_mode_sdcs = $(subst $(comma), ,$(patsubst $(2):%,%,$(filter $(2):%,$(HANDOFF_MODE_TABLE_$(1)))))

# $(call handoff_run,LEVEL,SCRIPT,LOG,SETTINGS) runs SCRIPT in the layout tool through the ORFS makefile,
# with every folder of the session under the level's work folder.
handoff_run = mkdir -p $(HANDOFF_WORK)/$(1)/logs && \
    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=flow/$(1)/config.mk \
    WORK_HOME=$(HANDOFF_WORK)/$(1) \
    RESULTS_DIR=$(HANDOFF_WORK)/$(1)/results \
    LOG_DIR=$(HANDOFF_WORK)/$(1)/logs \
    REPORTS_DIR=$(HANDOFF_WORK)/$(1)/reports \
    OBJECTS_DIR=$(HANDOFF_WORK)/$(1)/objects \
    OPENROAD_EXE=$(OPENROAD_EXE) \
    MANUFACTURING_RULES=$(RULES) \
    NUM_CORES=$(HANDOFF_THREADS) \
    run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3) $(4) \
    > $(HANDOFF_WORK)/$(1)/logs/$(3).out 2>&1 || \
    { tail -30 $(HANDOFF_WORK)/$(1)/logs/$(3).out; exit 1; }

# $(call handoff_copy,SOURCE,TARGET) copies a file of the flow when its content changes.
define handoff_copy
$(HANDOFF_WORK)/stamps/$(subst /,_,$(patsubst $(HANDOFF)/%,%,$(2))).sha: FORCE
	@$$(call stamp,$(1))

$(2): $(HANDOFF_WORK)/stamps/$(subst /,_,$(patsubst $(HANDOFF)/%,%,$(2))).sha
	mkdir -p $$(@D) && cp $(1) $$@.new && mv $$@.new $$@
endef

# Manifest entries, as LEVEL|SOURCES|FILE with the sources joined by +
HANDOFF_ITEMS :=

# Settings and inputs of the top's sessions
# The top's sessions read the partition views handed over here.
HANDOFF_SETTINGS_grebe := CHANNEL_VIEWS=$(abspath $(HANDOFF)/grebe_channel)
HANDOFF_INPUTS_grebe = $(HANDOFF)/grebe_channel/grebe_channel.lef \
    $(foreach corner,$(HANDOFF_CORNERS_grebe_channel),$(HANDOFF)/grebe_channel/grebe_channel_$(corner).lib)

# Layout and netlist of each level
# The top's GDS is the merged one that the flow writes, with the four partitions in it.
define handoff_level
$(call handoff_copy,$(HANDOFF_RESULTS_$(1))/$(HANDOFF_SOURCE).gds,$(HANDOFF)/$(1)/$(1).gds)
$(call handoff_copy,$(HANDOFF_RESULTS_$(1))/$(HANDOFF_SOURCE).v,$(HANDOFF)/$(1)/$(1).v)
HANDOFF_ITEMS += $(1)|$(HANDOFF_RESULTS_$(1))/$(HANDOFF_SOURCE).gds|$(HANDOFF)/$(1)/$(1).gds
HANDOFF_ITEMS += $(1)|$(HANDOFF_RESULTS_$(1))/$(HANDOFF_SOURCE).v|$(HANDOFF)/$(1)/$(1).v
endef

# $(call handoff_mode_file,LEVEL,MODE,SDC) hands over one of a mode's own files.
define handoff_mode_file
$(call handoff_copy,$(3),$(HANDOFF)/$(1)/sdc/$(2)/$(notdir $(3)))
HANDOFF_ITEMS += $(1)|$(3)|$(HANDOFF)/$(1)/sdc/$(2)/$(notdir $(3))
endef

# $(call handoff_standalone,LEVEL,MODE,CORNER) writes the mode's constraints as one file, resolved on the
# final database at the corner. The mode's files source sign-off's SDC procedures, which pick the
# reference pins, so those procedures are an input too.
define handoff_standalone
$(HANDOFF_WORK)/stamps/sdc_$(1)_$(2)_$(3).sha: FORCE $(HANDOFF_INPUTS_$(1))
	@$$(call stamp,$(HANDOFF_RESULTS_$(1))/$(HANDOFF_SOURCE).odb $(call handoff_mode_sdcs,$(1),$(2)) /opt/signoff/sdc.tcl \
	    flow/scripts/handoff_sdc.tcl flow/$(1)/config.mk tools/tools.mk $(HANDOFF_INPUTS_$(1)),$(HANDOFF_SOURCE) $(2) $(3))

$(HANDOFF)/$(1)/sdc/$(1)_$(2)_$(3).sdc: $(HANDOFF_WORK)/stamps/sdc_$(1)_$(2)_$(3).sha
	@echo "standalone constraints of $(1) in $(2) at the $(3) corner"
	mkdir -p $$(@D)
	$$(call handoff_run,$(1),flow/scripts/handoff_sdc.tcl,sdc_$(2)_$(3), \
	    HANDOFF_DB=$(HANDOFF_RESULTS_$(1))/$(HANDOFF_SOURCE).odb HANDOFF_CORNER=$(3) \
	    "HANDOFF_MODE_SDCS=$(call handoff_mode_sdcs,$(1),$(2))" HANDOFF_SDC=$$(abspath $$@.new) $(HANDOFF_SETTINGS_$(1)))
	mv $$@.new $$@

HANDOFF_ITEMS += $(1)|$(subst $(eval) ,+,$(HANDOFF_RESULTS_$(1))/$(HANDOFF_SOURCE).odb $(call handoff_mode_sdcs,$(1),$(2)))|$(HANDOFF)/$(1)/sdc/$(1)_$(2)_$(3).sdc
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(LEVELS),$(foreach mode,$(call handoff_modes,$(level)),\
    $(foreach sdc,$(call handoff_mode_sdcs,$(level),$(mode)),$(eval $(call handoff_mode_file,$(level),$(mode),$(sdc))))))
$(foreach level,$(LEVELS),$(foreach mode,$(call handoff_modes,$(level)),\
    $(foreach corner,$(HANDOFF_SDC_CORNERS),$(eval $(call handoff_standalone,$(level),$(mode),$(corner))))))

# Abstracts, timing views and parasitics
# Each corner has a session of its own, as for the partition views that the top is built with. The
# session reads the flow's constraints of the final database without the port driving cells and
# extracts the routes, and those parasitics are handed over as the corner's SPEF.
HANDOFF_VIEW_SCRIPT_grebe_channel := flow/scripts/abstract.tcl
HANDOFF_VIEW_SCRIPT_grebe := flow/scripts/top_abstract.tcl
HANDOFF_VIEW_INPUTS_grebe_channel := flow/scripts/abstract.tcl
HANDOFF_VIEW_INPUTS_grebe := flow/scripts/abstract.tcl flow/scripts/top_abstract.tcl

define handoff_views
HANDOFF_VIEWS_$(1) := $(HANDOFF)/$(1)/$(1).lef \
    $(foreach corner,$(HANDOFF_CORNERS_$(1)),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef)

$(HANDOFF_WORK)/stamps/views_$(1).sha: FORCE $(HANDOFF_INPUTS_$(1))
	@$$(call stamp,$(HANDOFF_RESULTS_$(1))/$(HANDOFF_SOURCE).odb $(HANDOFF_RESULTS_$(1))/$(HANDOFF_SOURCE).sdc flow/$(1)/config.mk \
	    $(HANDOFF_VIEW_INPUTS_$(1)) $(RULES) tools/tools.mk $(HANDOFF_INPUTS_$(1)),$(HANDOFF_SOURCE) $(HANDOFF_CORNERS_$(1)))

$$(HANDOFF_VIEWS_$(1)) &: $(HANDOFF_WORK)/stamps/views_$(1).sha
	@echo "views of $(1) from $(HANDOFF_SOURCE)"
	rm -rf $(HANDOFF_WORK)/$(1)/results $(HANDOFF_WORK)/$(1)/objects
	mkdir -p $(HANDOFF_WORK)/$(1)/results $(HANDOFF)/$(1)
	ln -s $$(abspath $(HANDOFF_RESULTS_$(1))/$(HANDOFF_SOURCE).odb $(HANDOFF_RESULTS_$(1))/$(HANDOFF_SOURCE).sdc) \
	    $(HANDOFF_WORK)/$(1)/results/
	for corner in $(HANDOFF_CORNERS_$(1)); do \
	    $$(call handoff_run,$(1),$(HANDOFF_VIEW_SCRIPT_$(1)),views_$$$$corner, \
	        ABSTRACT_SOURCE=$(HANDOFF_SOURCE) ABSTRACT_CORNER=$$$$corner $(HANDOFF_SETTINGS_$(1))); \
	    grep -E "^(top )?abstract: " $(HANDOFF_WORK)/$(1)/logs/views_$$$$corner.out | tail -1; \
	    mv $(HANDOFF_WORK)/$(1)/results/$(1)_$$$$corner.lib $(HANDOFF)/$(1)/; \
	    mv $(HANDOFF_WORK)/$(1)/objects/$(HANDOFF_SOURCE)_views_$$$$corner.spef $(HANDOFF)/$(1)/$(1)_$$$$corner.spef; \
	done
	mv $(HANDOFF_WORK)/$(1)/results/$(1).lef $(HANDOFF)/$(1)/

HANDOFF_ITEMS += $$(foreach file,$$(HANDOFF_VIEWS_$(1)),$(1)|$(HANDOFF_RESULTS_$(1))/$(HANDOFF_SOURCE).odb|$$(file))
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_views,$(level))))

# Reserved tracks in both abstracts
# Every reserved M6 track over every partition must be free of obstructions and pins in the level's
# abstract. The tracks are counted from the partition's own grid and each copy's place in the top.
ABSTRACT_LEF_grebe_channel ?= $(HANDOFF)/grebe_channel/grebe_channel.lef
ABSTRACT_LEF_grebe ?= $(HANDOFF)/grebe/grebe.lef
ABSTRACT_DEF_grebe_channel ?= $(HANDOFF_RESULTS_grebe_channel)/$(HANDOFF_SOURCE).def
ABSTRACT_DEF_grebe ?= $(HANDOFF_RESULTS_grebe)/$(HANDOFF_SOURCE).def
ABSTRACT_TECH_LEF := $(firstword $(RULE_LEFS))

.PHONY: $(foreach level,$(LEVELS),check-abstract-$(level))
$(foreach level,$(LEVELS),check-abstract-$(level)): check-abstract-%:
	python3 flow/checks/rule_exceptions.py abstract $* $(ABSTRACT_LEF_$*) $(ABSTRACT_DEF_$*) \
	    $(ABSTRACT_DEF_grebe_channel) $(RULES) $(ABSTRACT_TECH_LEF)

$(HANDOFF_WORK)/stamps/abstracts.sha: FORCE
	@$(call stamp,$(foreach level,$(LEVELS),$(ABSTRACT_LEF_$(level)) $(ABSTRACT_DEF_$(level))) \
	    $(RULES) $(ABSTRACT_TECH_LEF) flow/checks/rule_exceptions.py)

# The log of a failed check is kept as .new beside the target.
$(HANDOFF)/checks/abstracts.log: $(HANDOFF_WORK)/stamps/abstracts.sha
	mkdir -p $(@D)
	rm -f $@.new
	status=0; \
	for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory check-abstract-$$level >> $@.new 2>&1 || status=1; \
	done; \
	grep -E "^(FIGURE|PASS|FAIL)" $@.new; \
	test $$status -eq 0
	mv $@.new $@

$(HANDOFF_WORK)/stamps/abstracts.sha: $(foreach level,$(LEVELS),$(HANDOFF_VIEWS_$(level)))

# Manifest and README
# Both are rewritten only when their content changes. The commit is marked +dirty when the work tree
# differs from it.
HANDOFF_FILES = $(foreach item,$(HANDOFF_ITEMS),$(lastword $(subst |, ,$(item))))

# The two levels are handed over together only when the top was finished with exactly this partition GDS,
# and laid out against exactly these partition views, as its stamps record them.
HANDOFF_PARTITION_VIEWS := grebe_channel.lef $(foreach corner,$(VIEW_CORNERS),grebe_channel_$(corner).lib)
HANDOFF_VIEW_NOTES := $(HANDOFF)/checks/views.txt

.PHONY: handoff
handoff: $(HANDOFF_FILES) $(HANDOFF)/checks/abstracts.log
	@partition=$$(sha256sum < $(HANDOFF)/grebe_channel/grebe_channel.gds | cut -d ' ' -f 1); \
	grep -q "^$$partition  $(HANDOFF_RESULTS_grebe_channel)/$(HANDOFF_SOURCE).gds$$" $(HANDOFF_FINISH_STAMP) || \
	    { echo "FAIL handoff: the top was not finished with the partition's present GDS"; exit 1; }
	@rm -f $(HANDOFF_VIEW_NOTES).new; \
	for view in $(HANDOFF_PARTITION_VIEWS); do \
	    sum=$$(sha256sum < $(HANDOFF)/grebe_channel/$$view | cut -d ' ' -f 1); \
	    grep -q "^$$sum  $(HANDOFF_RESULTS_grebe_channel)/$$view$$" $(HANDOFF_LAYOUT_STAMP) || \
	        { echo "FAIL handoff: the top was not laid out against the handed-over $$view"; exit 1; }; \
	    echo "$$view: the view that the top was laid out against (SHA-256 $$sum)" >> $(HANDOFF_VIEW_NOTES).new; \
	done; \
	mv $(HANDOFF_VIEW_NOTES).new $(HANDOFF_VIEW_NOTES); cat $(HANDOFF_VIEW_NOTES)
	python3 flow/scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF)/checks/abstracts.log $(foreach item,$(HANDOFF_ITEMS),'$(item)')

# Read-back of the top's views
# Each corner's session reads the kit, the top's abstract and timing model and its standalone functional
# constraints into a wrapper, as a chip's flow would, and its port slacks are compared with flat timing of
# the same layout. READBACK_CHECK_DIR is the check folder whose flat timing tables are read. Like the project's checks, this builds none of its inputs.
READBACK_CHECK_DIR ?= build/checks
READBACK_GAP_PS := 10
READBACK_LOG := $(HANDOFF)/checks/readback.log
readback_table = $(HANDOFF)/checks/readback_$(1).tsv
readback_flat_table = $(READBACK_CHECK_DIR)/flat_timing/ports_$(1)_func.tsv

# A session that fails leaves no table, so the comparison fails too. The log is kept either way.
.PHONY: handoff-readback
handoff-readback:
	mkdir -p $(HANDOFF)/checks
	rm -f $(READBACK_LOG).new $(foreach corner,$(HANDOFF_CORNERS_grebe),$(call readback_table,$(corner)))
	status=0; \
	for corner in $(HANDOFF_CORNERS_grebe); do \
	    echo "read-back of the top's views at the $$corner corner" >> $(READBACK_LOG).new; \
	    ( $(call handoff_run,grebe,flow/scripts/handoff_readback.tcl,readback_$$corner, \
	        READBACK_CORNER=$$corner READBACK_VIEWS=$(abspath $(HANDOFF)/grebe) \
	        READBACK_SDC=$(abspath $(HANDOFF)/grebe/sdc/grebe_func_$$corner.sdc) \
	        READBACK_TABLE=$(abspath $(call readback_table,$$corner)) $(HANDOFF_SETTINGS_grebe)) ) \
	        >> $(READBACK_LOG).new 2>&1 || status=1; \
	    grep -hE "^(INFO|FAIL|PORT|readback)" $(HANDOFF_WORK)/grebe/logs/readback_$$corner.out >> $(READBACK_LOG).new || true; \
	done; \
	python3 flow/checks/readback_compare.py $(READBACK_GAP_PS) \
	    $(foreach corner,$(HANDOFF_CORNERS_grebe),$(corner) $(call readback_table,$(corner)) $(call readback_flat_table,$(corner))) \
	    >> $(READBACK_LOG).new 2>&1 || status=1; \
	mv $(READBACK_LOG).new $(READBACK_LOG); \
	grep -E "^(FIGURE|UNCHECKED|PASS|OPEN|FAIL|readback)" $(READBACK_LOG) || true; \
	echo "$$(grep -c "^GAP" $(READBACK_LOG) || true) GAP lines in $(READBACK_LOG)"; \
	test $$status -eq 0
