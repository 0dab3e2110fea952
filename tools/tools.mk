# Tool commands and their options, included by the Makefile

# Slow-corner Liberty
# Standard cells first, because the first file sets the time unit, and the SRAM's view last.
export SLOW_LIBS := $(foreach vt,RVT LVT SLVT,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Synthesis
# The thread count is pinned so that run times compare between runs.
SYNTH_CMD := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS := 4

# $(call synthesize,TOP,OUT_DIR,SDC,RESETS,BLACKBOXES,FILES)
synthesize = mkdir -p $(2) && $(SYNTH_CMD) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(SYNTH_THREADS) "$(4)" "$(5)" $(6) \
    > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }

# Place and route, through the ORFS makefile
OPENROAD_EXE := /usr/local/bin/laypnr

# Simulation
SIM_CMD := poppy

# Equivalence
EQUIV_CMD := eqcheck
EQUIV_BUDGET_S := 1500

# $(call equivalence,TOP,NETLIST,DIR,CLOCKS,BLACKBOXES,FILES,STAGES)
# The checker refuses inputs in its working folder and paths through a link,
# so the job runs in the real folder with its inputs one level below. Scan
# outputs leave both designs, and scan_en is held at 0, so the proof is of the
# functional mode.
define equivalence
	@rm -rf $(3)
	@mkdir -p $(3)/in
	@$(SYNTH_CMD) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --blackbox ,$(5)) \
	    --remove-port scan_out --findings $(3)/findings.txt -o $(3)/in/ref.v $(6) > $(3)/ref.log 2>&1 || { tail -30 $(3)/ref.log; exit 1; }
	@python3 -c 'import re,sys; text = open(sys.argv[1]).read(); \
	    head, body = text.split(";", 1); \
	    head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1); \
	    body = re.sub(r"\boutput(\s*\[[^]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", body, count=1); \
	    open(sys.argv[2], "w").write(head + ";" + body)' $(2) $(3)/in/net.v
	@cp -r $(7) $(3)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(SLOW_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(strip $(4)))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: report.json"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; } > $(3)/job.yaml
	@cd $$(realpath $(3)) && $(EQUIV_CMD) --config job.yaml > eqcheck.log 2>&1 || \
	    { tail -30 eqcheck.log; exit 1; }
	@tail -1 $(3)/eqcheck.log
endef
comma := ,
