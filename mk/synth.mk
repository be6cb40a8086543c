# Synthesis

FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow corner in three threshold voltages, the macro last
asap7_slow_libs = $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz
SYNTH_LIBS := $(foreach vt,RVT LVT SLVT,$(call asap7_slow_libs,$(vt))) \
  $(ASAP7_LIB_DIR)/fakeram7_64x256.lib

# Cells kept out of synthesis. The platform bars the smallest sizes for pin
# access, and scan flops come from the layout flow. Flops with a Q output
# have no scan twin, so every register maps to a DFFHQN or DFFLQN that the
# scan swap can replace. DFFASRHQNx1 stays for the reset synchronizers and
# the TAP, which keep their asynchronous resets and are not scanned.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

ifdef PFE_THREADS
SYNTH_ROOT := $(BUILD)/flowa/threads_$(PFE_THREADS)
else
SYNTH_ROOT := $(BUILD)
endif

# Setup margin in ps that synthesis keeps inside the clock, by level.
# Placement lost 50 to 100 ps on the partition's paths (run r02).
SYNTH_MARGIN_pfe_cluster := 60
SYNTH_MARGIN_pfe_top := 30

CLUSTER_SYNTH_DIR := $(SYNTH_ROOT)/pfe_cluster/synth
CLUSTER_NETLIST := $(CLUSTER_SYNTH_DIR)/pfe_cluster.v
CLUSTER_SDC := constraints/pfe_cluster_func.sdc
CLUSTER_SDC_FILES := $(CLUSTER_SDC) constraints/pfe_cluster.sdc

TOP_SYNTH_DIR := $(SYNTH_ROOT)/pfe_top/synth
TOP_NETLIST := $(TOP_SYNTH_DIR)/pfe_top.v
TOP_SDC := constraints/pfe_top_func.sdc
TOP_SDC_FILES := $(TOP_SDC) constraints/pfe_top.sdc

.PHONY: synth synth-cluster synth-top synth-always early-cluster early-top

synth: synth-cluster synth-top
synth-cluster: $(CLUSTER_NETLIST)
synth-top: $(TOP_NETLIST)

# Stamp the content of every input. A stamp changes only when its hash does,
# so a netlist is rebuilt for new content, never for a new date.
define synth_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(SYNTH_LIBS) $(SYNTH_DONT_USE) $(2)'; echo '$(SYNTH_VERSION)'; } \
  | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis inputs changed: $@"; fi
endef

$(CLUSTER_SYNTH_DIR)/inputs.sha256: synth-always $(CLUSTER_RTL_FILES)
	$(call synth_stamp,$(CLUSTER_RTL_FILES) $(CLUSTER_SDC_FILES) $(SYNTH_SCRIPT),pfe_cluster margin $(SYNTH_MARGIN_pfe_cluster))

$(TOP_SYNTH_DIR)/inputs.sha256: synth-always $(TOP_RTL_FILES)
	$(call synth_stamp,$(TOP_RTL_FILES) $(TOP_SDC_FILES) $(SYNTH_SCRIPT),pfe_top pfe_cluster margin $(SYNTH_MARGIN_pfe_top))

# Partition, flat, with its own macros
$(CLUSTER_NETLIST): $(CLUSTER_SYNTH_DIR)/inputs.sha256
	@echo "synthesis: pfe_cluster, log in $(CLUSTER_SYNTH_DIR)/synth.log"
	$(call synth_run,pfe_cluster,$(CLUSTER_SYNTH_DIR),$(CLUSTER_SDC),$(CLUSTER_RTL_FILES),)
	@{ echo 'set ::pfe_mode func'; cat constraints/pfe_cluster.sdc; } > $(CLUSTER_SYNTH_DIR)/pfe_cluster.sdc
	@cat $(CLUSTER_SYNTH_DIR)/pfe_cluster.cells.rpt

# Top, with the hardened partition as a box
$(TOP_NETLIST): $(TOP_SYNTH_DIR)/inputs.sha256
	@echo "synthesis: pfe_top, log in $(TOP_SYNTH_DIR)/synth.log"
	$(call synth_run,pfe_top,$(TOP_SYNTH_DIR),$(TOP_SDC),$(TOP_RTL_FILES),pfe_cluster)
	@{ echo 'set ::pfe_mode func'; cat constraints/pfe_top.sdc; } > $(TOP_SYNTH_DIR)/pfe_top.sdc
	@cat $(TOP_SYNTH_DIR)/pfe_top.cells.rpt

# Constraints and taps before layout, on the synthesized netlists
early-cluster: $(CLUSTER_NETLIST)
	signoff run -j $(JOBS) signoff/pfe_cluster.toml --early $(CLUSTER_NETLIST)

early-top: $(TOP_NETLIST)
	signoff run -j $(JOBS) signoff/pfe_top.toml --early $(TOP_NETLIST)
