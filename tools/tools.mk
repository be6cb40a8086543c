# Team tools

# Thread counts, pinned so that runs repeat
SYNTH_THREADS := 8
LAYOUT_THREADS := 8
SIM_THREADS := 4
EQUIV_THREADS := 4

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION = $(shell $(SYNTH) --version 2>&1)

# Place and route, on OpenROAD's commands and Tcl
LAYOUT := laypnr -threads $(LAYOUT_THREADS) -no_splash -exit
LAYOUT_VERSION = $(shell laypnr --version 2>&1)

# Settings of the place-and-route tool's own, sourced after each database load
LAYOUT_HOOK := tools/layout_hook.tcl

# Simulation
SIM := poppy sim --threads $(SIM_THREADS)
SIM_VERILATE := poppy verilate
SIM_VERSION = $(shell poppy --version 2>&1)
# Netlists run on the kit's cell models with their specify blocks off, and
# SIM_TOP comes before the name of the bench's top module
SIM_NETLIST := $(SIM) -nospecify
SIM_TOP := --top

# Equivalence. A job file takes the thread count as its key 'threads'.
EQUIV := eqcheck
EQUIV_VERSION = $(shell eqcheck --version 2>&1)

# Synthesize one level: top, output folder, SDC, RTL files, black boxes.
# The log is kept beside the netlist, and a failed run leaves no netlist.
define synth_run
@mkdir -p $(2)
@SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_RTL='$(4)' \
SYNTH_BLACKBOX='$(5)' SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
SYNTH_THREADS='$(SYNTH_THREADS)' SYNTH_MARGIN='$(SYNTH_MARGIN_$(1))' $(SYNTH) $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 \
  || { rm -f $(2)/$(1).v; tail -20 $(2)/synth.log; exit 1; }
endef

# Prove a synthesized netlist equal to its RTL: top, synthesis folder (a
# real path, since the checker refuses links), RTL files, black boxes, clocks.
# The checker also refuses inputs in its working folder, so they lie in in/.
empty :=
comma := ,
equiv_list = [$(subst $(empty) $(empty),$(comma) ,$(foreach item,$(1),'$(item)'))]
define equiv_run
@rm -rf $(2)/equiv
@mkdir -p $(2)/equiv/in
@$(SYNTH) ref --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(foreach box,$(4),--blackbox $(box)) \
  --findings $(2)/equiv/in/ref.findings -o $(2)/equiv/in/ref.v $(3) > $(2)/equiv/ref.log 2>&1 \
  || { tail -20 $(2)/equiv/ref.log; exit 1; }
@cp $(2)/$(1).v $(2)/equiv/in/
@cp -r $(2)/stages $(2)/equiv/in/stages
@{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/$(1).v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: $(call equiv_list,$(SYNTH_LIBS))"; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "clock: $(call equiv_list,$(5))"; \
  $(if $(word 2,$(5)),echo "control_rule: off";) \
  echo "hints: ['in/stages']"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "budget_wall_s: 1800"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'equiv.log'"; } > $(2)/equiv/job.yaml
@cd $(2)/equiv && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
@grep -o 'Verdict: [A-Z ]*([^)]*)' $(2)/equiv/run.log
endef

.PHONY: tool-versions
tool-versions:
	@echo "synthesis: $(SYNTH_VERSION)"
	@echo "layout:    $(LAYOUT_VERSION)"
	@echo "simulator: $(SIM_VERSION)"
	@echo "equivalence: $(EQUIV_VERSION)"
