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

# Equivalence. A job file takes the thread count as its key 'threads', and
# a run that finds no answer within its budget exits 2, which fails.
EQUIV := eqcheck
EQUIV_BUDGET_S := 900
EQUIV_EXIT_NOT_EQUAL := 1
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

# Prove a netlist equal to its RTL: top, work folder, RTL files, black boxes,
# clocks, hint folder, outputs taken off the reference, inputs held low, and
# the exit code expected (0 when empty). The netlist must already lie in
# in/ of the work folder. The checker refuses a path through a link and
# inputs in its working folder, so it runs in the real folder with its
# inputs one folder below.
empty :=
comma := ,
equiv_list = [$(subst $(empty) $(empty),$(comma) ,$(foreach item,$(1),'$(item)'))]
equiv_map = {$(subst @, ,$(subst $(empty) $(empty),$(comma) ,$(foreach item,$(1),$(item):@0)))}
define equiv_run
@test -f $(2)/in/$(1).v || { echo "equivalence: no netlist in $(2)/in"; exit 1; }
@$(SYNTH) ref --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(foreach box,$(4),--blackbox $(box)) \
  $(foreach port,$(7),--remove-port $(port)) \
  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(3) > $(2)/ref.log 2>&1 \
  || { tail -20 $(2)/ref.log; exit 1; }
$(if $(6),@cp -r $(6) $(2)/in/hints)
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
  $(if $(8),echo "constants: $(call equiv_map,$(8))";) \
  $(if $(6),echo "hints: ['in/hints']";) \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'equiv.log'"; } > $(2)/job.yaml
@cd -P $(2) && { $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
@grep -o 'Verdict: [A-Z -]*([^)]*)' $(2)/run.log || echo "equivalence: no verdict in $(2)/run.log"
@python3 -c 'import json, sys; use = json.load(open(sys.argv[1]))["resources"]; \
  print("equivalence: %.0f s, peak %d MB" % (use["wall_s"], use["peak_rss_mb"]))' $(2)/report.json 2>/dev/null || true
@test "$$(cat $(2)/exit_code)" = "$(or $(9),0)" \
  || { tail -20 $(2)/run.log; echo "equivalence: $(1) exit $$(cat $(2)/exit_code), expected $(or $(9),0)"; exit 1; }
endef

.PHONY: tool-versions
tool-versions:
	@echo "synthesis: $(SYNTH_VERSION)"
	@echo "layout:    $(LAYOUT_VERSION)"
	@echo "simulator: $(SIM_VERSION)"
	@echo "equivalence: $(EQUIV_VERSION)"
