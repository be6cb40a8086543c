# Layout through placement

FLOW_HOME ?= /opt/orfs/flow
LAYOUT_STAGES := 1_floorplan 2_pdn 3_tap 4_scan_swap 5_global_place 6_scan_stitch 7_repair 8_detail_place

LAYOUT_CLUSTER_DIR := $(BUILD)/pfe_cluster/layout
LAYOUT_CLUSTER_NETLIST ?= $(BUILD)/pfe_cluster/synth/pfe_cluster.v
LAYOUT_CLUSTER_SDC ?= constraints/pfe_cluster_flow.sdc
LAYOUT_CLUSTER_VIEWS := $(LAYOUT_CLUSTER_DIR)/abstract

LAYOUT_TOP_DIR := $(BUILD)/pfe_top/layout
LAYOUT_TOP_NETLIST ?= $(BUILD)/pfe_top/synth/pfe_top.v
LAYOUT_TOP_SDC ?= constraints/pfe_top_flow.sdc

# Scripts of each stage, besides the common set-up and the level's settings
layout_scripts = $(if $(filter 1_floorplan,$(2)),flow/floorplan_$(1).tcl) \
  $(if $(filter 2_pdn,$(2)),flow/pdn_$(1).tcl) \
  $(if $(filter 3_tap,$(2)),flow/tap.tcl) \
  $(if $(filter 4_scan_swap,$(2)),flow/scan_swap.tcl flow/scan.tcl) \
  $(if $(filter 5_global_place,$(2)),flow/global_place.tcl) \
  $(if $(filter 6_scan_stitch,$(2)),flow/scan_stitch.tcl flow/scan_stitch_$(1).tcl flow/scan.tcl) \
  $(if $(filter 7_repair,$(2)),flow/repair.tcl flow/scan.tcl) \
  $(if $(filter 8_detail_place,$(2)),flow/detail_place.tcl) \
  flow/common.tcl flow/$(1).tcl

# Stage whose database each stage reads
layout_previous_2_pdn := 1_floorplan
layout_previous_3_tap := 2_pdn
layout_previous_4_scan_swap := 3_tap
layout_previous_5_global_place := 4_scan_swap
layout_previous_6_scan_stitch := 5_global_place
layout_previous_7_repair := 6_scan_stitch
layout_previous_8_detail_place := 7_repair

# Stamp the content of a stage's inputs, with the stamp of the stage before
# it standing for the database that it reads. A stamp is rewritten only
# when the hash changes, so a stage reruns for new content alone.
define layout_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(LAYOUT_VERSION)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout inputs changed: $@"; fi
endef

# Run one stage of one level: level, folder, netlist, SDC, environment
define layout_run
@echo "layout: $(1) $(notdir $(basename $@))"
@mkdir -p $(@D)
LEVEL=$(1) LAYOUT_DIR=$(2) NETLIST=$(3) SDC=$(4) FLOW_HOME=$(FLOW_HOME) $(5) \
  $(LAYOUT) flow/$(6) > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
@grep -h -E "^(outline|die |pair |scan |chain |longest|row pieces|Design area|worst slack|tns|stage)" \
  $(basename $@).log || true
endef

layout_stage_script = $(firstword $(call layout_scripts,$(1),$(2)))

.PHONY: layout-always floorplan-cluster place-cluster floorplan-top place-top check-floorplan
.SECONDARY: $(foreach level_dir,$(LAYOUT_CLUSTER_DIR) $(LAYOUT_TOP_DIR),\
  $(foreach stage,$(LAYOUT_STAGES),$(level_dir)/$(stage).sha256 $(level_dir)/$(stage).odb))

# Partition stages
$(LAYOUT_CLUSTER_DIR)/%.sha256: layout-always
	$(call layout_stamp,$(call layout_scripts,pfe_cluster,$*) \
	  $(if $(filter 1_floorplan,$*),$(LAYOUT_CLUSTER_NETLIST),$(LAYOUT_CLUSTER_DIR)/$(layout_previous_$*).sha256) \
	  $(LAYOUT_CLUSTER_SDC) constraints/pfe_cluster.sdc)

$(LAYOUT_CLUSTER_DIR)/1_floorplan.odb: $(LAYOUT_CLUSTER_DIR)/1_floorplan.sha256 $(LAYOUT_CLUSTER_NETLIST)
	$(call layout_run,pfe_cluster,$(LAYOUT_CLUSTER_DIR),$(LAYOUT_CLUSTER_NETLIST),$(LAYOUT_CLUSTER_SDC),,$(notdir $(call layout_stage_script,pfe_cluster,1_floorplan)))

$(LAYOUT_CLUSTER_DIR)/%.odb: $(LAYOUT_CLUSTER_DIR)/%.sha256
	$(call layout_run,pfe_cluster,$(LAYOUT_CLUSTER_DIR),$(LAYOUT_CLUSTER_NETLIST),$(LAYOUT_CLUSTER_SDC),,$(notdir $(call layout_stage_script,pfe_cluster,$*)))

# Partition views for the top, one corner a session
$(LAYOUT_CLUSTER_VIEWS)/pfe_cluster_%.lib: $(LAYOUT_CLUSTER_DIR)/8_detail_place.odb flow/abstract.tcl
	$(call layout_run,pfe_cluster,$(LAYOUT_CLUSTER_DIR),$(LAYOUT_CLUSTER_NETLIST),$(LAYOUT_CLUSTER_SDC),CORNER=$*,abstract.tcl)

$(LAYOUT_CLUSTER_VIEWS)/pfe_cluster.lef $(LAYOUT_CLUSTER_VIEWS)/scan_chains.tsv: $(LAYOUT_CLUSTER_VIEWS)/pfe_cluster_SS.lib

# Top stages, on the partition's views
LAYOUT_TOP_VIEWS := $(LAYOUT_CLUSTER_VIEWS)/pfe_cluster.lef $(LAYOUT_CLUSTER_VIEWS)/pfe_cluster_SS.lib \
  $(LAYOUT_CLUSTER_VIEWS)/pfe_cluster_FF.lib

$(LAYOUT_TOP_DIR)/%.sha256: layout-always
	$(call layout_stamp,$(call layout_scripts,pfe_top,$*) \
	  $(if $(filter 1_floorplan,$*),$(LAYOUT_TOP_NETLIST) $(LAYOUT_TOP_VIEWS) $(LAYOUT_CLUSTER_VIEWS)/scan_chains.tsv,$(LAYOUT_TOP_DIR)/$(layout_previous_$*).sha256) \
	  $(LAYOUT_TOP_SDC) constraints/pfe_top.sdc)

$(LAYOUT_TOP_DIR)/1_floorplan.odb: $(LAYOUT_TOP_DIR)/1_floorplan.sha256 $(LAYOUT_TOP_NETLIST) $(LAYOUT_TOP_VIEWS)
	$(call layout_run,pfe_top,$(LAYOUT_TOP_DIR),$(LAYOUT_TOP_NETLIST),$(LAYOUT_TOP_SDC),PARTITION_DIR=$(LAYOUT_CLUSTER_VIEWS),$(notdir $(call layout_stage_script,pfe_top,1_floorplan)))

$(LAYOUT_TOP_DIR)/%.odb: $(LAYOUT_TOP_DIR)/%.sha256
	$(call layout_run,pfe_top,$(LAYOUT_TOP_DIR),$(LAYOUT_TOP_NETLIST),$(LAYOUT_TOP_SDC),PARTITION_DIR=$(LAYOUT_CLUSTER_VIEWS),$(notdir $(call layout_stage_script,pfe_top,$*)))

# Each stage reads the database of the one before, and its stamp takes in
# that stage's stamp
$(foreach level_dir,$(LAYOUT_CLUSTER_DIR) $(LAYOUT_TOP_DIR),$(foreach stage,$(wordlist 2,99,$(LAYOUT_STAGES)),\
  $(eval $(level_dir)/$(stage).odb: $(level_dir)/$(layout_previous_$(stage)).odb)\
  $(eval $(level_dir)/$(stage).sha256: $(level_dir)/$(layout_previous_$(stage)).sha256)))

# Pictures of the placed levels
%/placed.png: %/8_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$*/8_detail_place.def \
	  PICTURE=$(abspath $@) PICTURE_HEIGHT=900 PICTURE_LAYERS="$(if $(findstring pfe_top,$*),M9,M6)" \
	  $(if $(findstring pfe_top,$*),PARTITION_DIR=$(LAYOUT_CLUSTER_VIEWS)) \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $*/picture.log 2>&1 \
	  || { tail -20 $*/picture.log; exit 1; }
	@echo "picture: $@"

floorplan-cluster: $(LAYOUT_CLUSTER_DIR)/3_tap.odb

place-cluster: $(LAYOUT_CLUSTER_DIR)/8_detail_place.odb $(LAYOUT_CLUSTER_DIR)/placed.png $(LAYOUT_TOP_VIEWS)

floorplan-top: $(LAYOUT_TOP_DIR)/3_tap.odb

place-top: $(LAYOUT_TOP_DIR)/8_detail_place.odb $(LAYOUT_TOP_DIR)/placed.png

# Hold the placed levels to the floorplan and scan targets
check-floorplan: $(LAYOUT_CLUSTER_DIR)/8_detail_place.odb $(LAYOUT_TOP_DIR)/8_detail_place.odb
	python3 scripts/check_floorplan.py --level pfe_cluster --layout $(LAYOUT_CLUSTER_DIR)
	python3 scripts/check_floorplan.py --level pfe_top --layout $(LAYOUT_TOP_DIR) \
	  --partition-lef $(LAYOUT_CLUSTER_VIEWS)/pfe_cluster.lef

# The check against cases with known faults
.PHONY: test-check-floorplan
test-check-floorplan:
	python3 scripts/test_check_floorplan.py
