# Equivalence with the RTL

EQUIV_DIR := $(BUILD)/equiv
EQUIV_NETLIST := python3 scripts/equiv_netlist.py

# Scan outputs that the layout flow drives, and the enable that holds the
# scan flops to their functional input
EQUIV_SCAN_OUTPUTS := scan_out
EQUIV_SCAN_HOLD := scan_en

# Stages of synthesis, which guide the search
EQUIV_CLUSTER_HINTS = $(wildcard $(CLUSTER_SYNTH_DIR)/stages)
EQUIV_TOP_HINTS = $(wildcard $(TOP_SYNTH_DIR)/stages)

.PHONY: equiv equiv-cluster equiv-top equiv-final-cluster equiv-final-top equiv-bad-case

equiv: equiv-cluster equiv-top equiv-bad-case equiv-final-cluster equiv-final-top

# Start a work folder afresh
equiv_fresh = rm -rf $(1) && mkdir -p $(1)/in

# Stop when a netlist from an earlier step is missing
equiv_need = test -f $(1) || { echo "equivalence: missing $(1), $(2)"; exit 1; }

# Synthesized netlists, with the stages of synthesis as hints. The top
# keeps the partition as a box.
equiv-cluster: synth-cluster
	@echo "equivalence: synthesized pfe_cluster, log in $(EQUIV_DIR)/pfe_cluster_synth"
	@$(call equiv_fresh,$(EQUIV_DIR)/pfe_cluster_synth)
	@cp $(CLUSTER_NETLIST) $(EQUIV_DIR)/pfe_cluster_synth/in/
	$(call equiv_run,pfe_cluster,$(EQUIV_DIR)/pfe_cluster_synth,$(CLUSTER_RTL_FILES),,clk,$(EQUIV_CLUSTER_HINTS))

equiv-top: synth-top
	@echo "equivalence: synthesized pfe_top, log in $(EQUIV_DIR)/pfe_top_synth"
	@$(call equiv_fresh,$(EQUIV_DIR)/pfe_top_synth)
	@cp $(TOP_NETLIST) $(EQUIV_DIR)/pfe_top_synth/in/
	$(call equiv_run,pfe_top,$(EQUIV_DIR)/pfe_top_synth,$(TOP_RTL_FILES),pfe_cluster,clk hclk tck,$(EQUIV_TOP_HINTS))

# Routed netlists, with scan flops, clock trees and repair buffers. Neither
# target starts the layout. The taps, which have no pins, are left out, and
# scan_out is kept as a wire, since the RTL ties it low until the chains
# are stitched.
equiv-final-cluster:
	@$(call equiv_need,$(LAYOUT_CLUSTER_FINAL)/pfe_cluster.v,written by make route-cluster)
	@echo "equivalence: routed pfe_cluster, log in $(EQUIV_DIR)/pfe_cluster_final"
	@$(call equiv_fresh,$(EQUIV_DIR)/pfe_cluster_final)
	@$(EQUIV_NETLIST) $(LAYOUT_CLUSTER_FINAL)/pfe_cluster.v --top pfe_cluster \
	  --out $(EQUIV_DIR)/pfe_cluster_final/in/pfe_cluster.v --drop-pinless \
	  $(foreach port,$(EQUIV_SCAN_OUTPUTS),--drop-output $(port))
	$(call equiv_run,pfe_cluster,$(EQUIV_DIR)/pfe_cluster_final,$(CLUSTER_RTL_FILES),,clk,$(EQUIV_CLUSTER_HINTS),$(EQUIV_SCAN_OUTPUTS),$(EQUIV_SCAN_HOLD))

# At the top, each partition's scan_in is fed through top scan flops and a
# lockup latch. The copy takes those pins back to the top's scan_in ports,
# as in the synthesized netlist, so that the box pins can be compared.
equiv-final-top:
	@$(call equiv_need,$(LAYOUT_TOP_FINAL)/pfe_top.v,written by make route-top)
	@$(call equiv_need,$(TOP_NETLIST),written by make synth-top)
	@echo "equivalence: routed pfe_top, log in $(EQUIV_DIR)/pfe_top_final"
	@$(call equiv_fresh,$(EQUIV_DIR)/pfe_top_final)
	@$(EQUIV_NETLIST) $(LAYOUT_TOP_FINAL)/pfe_top.v --top pfe_top \
	  --out $(EQUIV_DIR)/pfe_top_final/in/pfe_top.v --drop-pinless \
	  $(foreach port,$(EQUIV_SCAN_OUTPUTS),--drop-output $(port)) \
	  --pins-from $(TOP_NETLIST) --box pfe_cluster --pins scan_in
	$(call equiv_run,pfe_top,$(EQUIV_DIR)/pfe_top_final,$(TOP_RTL_FILES),pfe_cluster,clk hclk tck,$(EQUIV_TOP_HINTS),$(EQUIV_SCAN_OUTPUTS),$(EQUIV_SCAN_HOLD))

# The check must fail on a synthesized partition with one AND gate made
# an OR. This target passes only on a verdict of not equivalent.
EQUIV_BAD_SKIP ?= 0
equiv-bad-case: synth-cluster
	@echo "equivalence: mutated pfe_cluster, log in $(EQUIV_DIR)/pfe_cluster_bad"
	@$(call equiv_fresh,$(EQUIV_DIR)/pfe_cluster_bad)
	@$(EQUIV_NETLIST) $(CLUSTER_NETLIST) --top pfe_cluster --out $(EQUIV_DIR)/pfe_cluster_bad/in/pfe_cluster.v \
	  --mutate AND2x2 OR2x2 --skip $(EQUIV_BAD_SKIP)
	$(call equiv_run,pfe_cluster,$(EQUIV_DIR)/pfe_cluster_bad,$(CLUSTER_RTL_FILES),,clk,$(EQUIV_CLUSTER_HINTS),,,$(EQUIV_EXIT_NOT_EQUAL))
	@echo "equivalence: the mutated netlist was refused, as it must be"
