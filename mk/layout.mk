# Layout

FLOW_HOME ?= /opt/orfs/flow
LAYOUT_STAGES := 1_floorplan 2_pdn 3_tap 4_scan_swap 5_global_place 6_scan_stitch 7_repair 8_detail_place \
  9_cts 10_global_route 11_detail_route 12_eco 13_final

# Tcl file of the router's own settings, which the tool include may name;
# each stage sources it after loading its database
LAYOUT_HOOK ?=

# Corners of the repair sessions from the clock tree on, and of the reports
LAYOUT_CORNERS := SS FF
REPORT_CORNERS := SS FF TT

LAYOUT_CLUSTER_DIR := $(BUILD)/pfe_cluster/layout
LAYOUT_CLUSTER_NETLIST ?= $(BUILD)/pfe_cluster/synth/pfe_cluster.v
LAYOUT_CLUSTER_SDC ?= constraints/pfe_cluster_flow.sdc
LAYOUT_CLUSTER_VIEWS := $(BUILD)/pfe_cluster/views
LAYOUT_CLUSTER_FINAL := $(BUILD)/pfe_cluster/final

LAYOUT_TOP_DIR := $(BUILD)/pfe_top/layout
LAYOUT_TOP_NETLIST ?= $(BUILD)/pfe_top/synth/pfe_top.v
LAYOUT_TOP_SDC ?= constraints/pfe_top_flow.sdc
LAYOUT_TOP_FINAL := $(BUILD)/pfe_top/final

# Scripts of each stage, besides the common set-up and the level's settings
layout_scripts = $(if $(filter 1_floorplan,$(2)),flow/floorplan_$(1).tcl) \
  $(if $(filter 2_pdn,$(2)),flow/pdn_$(1).tcl) \
  $(if $(filter 3_tap,$(2)),flow/tap.tcl) \
  $(if $(filter 4_scan_swap,$(2)),flow/scan_swap.tcl flow/scan.tcl) \
  $(if $(filter 5_global_place,$(2)),flow/global_place.tcl) \
  $(if $(filter 6_scan_stitch,$(2)),flow/scan_stitch.tcl flow/scan_stitch_$(1).tcl flow/scan.tcl) \
  $(if $(filter 7_repair,$(2)),flow/repair.tcl flow/scan.tcl) \
  $(if $(filter 8_detail_place,$(2)),flow/detail_place.tcl) \
  $(if $(filter 9_cts,$(2)),flow/cts.tcl flow/clock_tree_$(1).tcl) \
  $(if $(filter 10_global_route,$(2)),flow/global_route.tcl) \
  $(if $(filter 11_detail_route,$(2)),flow/detail_route.tcl) \
  $(if $(filter 12_eco,$(2)),flow/eco.tcl flow/scan.tcl) \
  $(if $(filter 13_final,$(2)),flow/final.tcl) \
  flow/common.tcl flow/$(1).tcl

# Stage whose database each stage reads
layout_previous_2_pdn := 1_floorplan
layout_previous_3_tap := 2_pdn
layout_previous_4_scan_swap := 3_tap
layout_previous_5_global_place := 4_scan_swap
layout_previous_6_scan_stitch := 5_global_place
layout_previous_7_repair := 6_scan_stitch
layout_previous_8_detail_place := 7_repair
layout_previous_9_cts := 8_detail_place
layout_previous_10_global_route := 9_cts
layout_previous_11_detail_route := 10_global_route
layout_previous_12_eco := 11_detail_route
layout_previous_13_final := 12_eco

# Environment of each stage: both corners for repair and routing, and the
# folder of the hand-off files for the final one
layout_env = $(if $(filter 9_cts 10_global_route 11_detail_route 12_eco,$(2)),CORNERS="$(LAYOUT_CORNERS)") \
  $(if $(filter 13_final,$(2)),FINAL_DIR=$(BUILD)/$(1)/final)

# Stamp the content of a stage's inputs, with the stamp of the stage before
# it standing for the database that it reads. A stamp is rewritten only
# when the hash changes, so a stage reruns for new content alone.
define layout_stamp
@mkdir -p $(@D)
@{ sha256sum $(1) $(LAYOUT_HOOK); echo '$(LAYOUT_VERSION)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout inputs changed: $@"; fi
endef

# Run one stage of one level: level, folder, netlist, SDC, environment
define layout_run
@echo "layout: $(1) $(notdir $(basename $@))"
@mkdir -p $(@D)
LEVEL=$(1) LAYOUT_DIR=$(2) NETLIST=$(3) SDC=$(4) FLOW_HOME=$(FLOW_HOME) LAYOUT_HOOK=$(LAYOUT_HOOK) $(5) \
  $(LAYOUT) flow/$(6) > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
@grep -h -E "^(outline|die |pair |scan |chain |longest|row pieces|Design area|worst slack|tns|stage|clock|SRAM|global route|router|antenna|eco:|wrote)" \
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
	$(call layout_run,pfe_cluster,$(LAYOUT_CLUSTER_DIR),$(LAYOUT_CLUSTER_NETLIST),$(LAYOUT_CLUSTER_SDC),$(call layout_env,pfe_cluster,$*),$(notdir $(call layout_stage_script,pfe_cluster,$*)))

# Partition views for the top and for sign-off, from the routed
# partition, one corner a session
# The supply straps are cut one M7 pitch of the top apart, with the cuts
# 1.4 um or more clear of the top's M7 straps over all three partition
# columns, so that the top's grid joins them where it did before the cut.
LEF_SUPPLY_PIECES := --layer M6 --pitch 10.8 --offset 6.5

$(LAYOUT_CLUSTER_VIEWS)/pfe_cluster_%.lib: $(LAYOUT_CLUSTER_DIR)/13_final.odb flow/views.tcl scripts/lef_clear_pins.py \
  scripts/lef_supply_pieces.py
	$(call layout_run,pfe_cluster,$(LAYOUT_CLUSTER_DIR),$(LAYOUT_CLUSTER_NETLIST),$(LAYOUT_CLUSTER_SDC),CORNER=$* VIEW_DIR=$(LAYOUT_CLUSTER_VIEWS) FINAL_DIR=$(LAYOUT_CLUSTER_FINAL),views.tcl)
	$(if $(filter SS,$*),python3 scripts/lef_clear_pins.py $(LAYOUT_CLUSTER_VIEWS)/pfe_cluster.lef)
	$(if $(filter SS,$*),python3 scripts/lef_supply_pieces.py $(LEF_SUPPLY_PIECES) $(LAYOUT_CLUSTER_VIEWS)/pfe_cluster.lef)

$(LAYOUT_CLUSTER_VIEWS)/pfe_cluster.lef $(LAYOUT_CLUSTER_VIEWS)/scan_chains.tsv: $(LAYOUT_CLUSTER_VIEWS)/pfe_cluster_SS.lib

# Views of the whole engine for chip integration, on the partition's own
LAYOUT_TOP_VIEW_DIR := $(BUILD)/pfe_top/views

$(LAYOUT_TOP_VIEW_DIR)/pfe_top_%.lib: $(LAYOUT_TOP_DIR)/13_final.odb flow/views.tcl
	$(call layout_run,pfe_top,$(LAYOUT_TOP_DIR),$(LAYOUT_TOP_NETLIST),$(LAYOUT_TOP_SDC),PARTITION_DIR=$(LAYOUT_CLUSTER_VIEWS) CORNER=$* VIEW_DIR=$(LAYOUT_TOP_VIEW_DIR) FINAL_DIR=$(LAYOUT_TOP_FINAL),views.tcl)

$(LAYOUT_TOP_VIEW_DIR)/pfe_top.lef: $(LAYOUT_TOP_VIEW_DIR)/pfe_top_SS.lib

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
	$(call layout_run,pfe_top,$(LAYOUT_TOP_DIR),$(LAYOUT_TOP_NETLIST),$(LAYOUT_TOP_SDC),PARTITION_DIR=$(LAYOUT_CLUSTER_VIEWS) $(call layout_env,pfe_top,$*),$(notdir $(call layout_stage_script,pfe_top,$*)))

# A first stage's stamp hashes the netlist and views, so those are built
# before it, or a clean build would stamp a missing file and the next make
# would lay the level out again
$(LAYOUT_CLUSTER_DIR)/1_floorplan.sha256: $(LAYOUT_CLUSTER_NETLIST)
$(LAYOUT_TOP_DIR)/1_floorplan.sha256: $(LAYOUT_TOP_NETLIST) $(LAYOUT_TOP_VIEWS) $(LAYOUT_CLUSTER_VIEWS)/scan_chains.tsv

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

# Pictures of the routed levels, with the three upper signal layers,
# smaller than the placed ones
%/routed.png: %/13_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$*/13_final.def \
	  PICTURE=$(abspath $@) PICTURE_HEIGHT=400 \
	  PICTURE_LAYERS="$(if $(findstring pfe_top,$*),M5 M6 M7,M4 M5 M6)" \
	  $(if $(findstring pfe_top,$*),PARTITION_DIR=$(LAYOUT_CLUSTER_VIEWS)) \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $*/picture_routed.log 2>&1 \
	  || { tail -20 $*/picture_routed.log; exit 1; }
	@echo "picture: $@"

# Timing of a stage at one corner, in a session of its own
define layout_report
@echo "layout: $(1) timing of $(2) at $(3)"
LEVEL=$(1) LAYOUT_DIR=$(BUILD)/$(1)/layout SDC=$(4) FLOW_HOME=$(FLOW_HOME) LAYOUT_HOOK=$(LAYOUT_HOOK) \
  STAGE=$(2) CORNER=$(3) \
  $(if $(filter 13_final,$(2)),SPEF=$(BUILD)/$(1)/final/$(1).spef) \
  $(if $(filter pfe_top,$(1)),PARTITION_DIR=$(LAYOUT_CLUSTER_VIEWS)) \
  $(LAYOUT) flow/report_timing.tcl > $(BUILD)/$(1)/layout/reports/timing_$(2)_$(3).log 2>&1 \
  || { tail -20 $(BUILD)/$(1)/layout/reports/timing_$(2)_$(3).log; exit 1; }
endef

# Stage and corner of a report's name, such as 13_final and TT
layout_space := $(subst ,, )
report_corner = $(lastword $(subst _, ,$(1)))
report_stage = $(subst $(layout_space),_,$(filter-out $(call report_corner,$(1)),$(subst _, ,$(1))))

$(LAYOUT_CLUSTER_DIR)/reports/timing_%.rpt: flow/report_timing.tcl
	$(call layout_report,pfe_cluster,$(call report_stage,$*),$(call report_corner,$*),$(LAYOUT_CLUSTER_SDC))

$(LAYOUT_TOP_DIR)/reports/timing_%.rpt: flow/report_timing.tcl
	$(call layout_report,pfe_top,$(call report_stage,$*),$(call report_corner,$*),$(LAYOUT_TOP_SDC))

$(foreach level_dir,$(LAYOUT_CLUSTER_DIR) $(LAYOUT_TOP_DIR),\
  $(foreach corner,$(LAYOUT_CORNERS),$(eval $(level_dir)/reports/timing_9_cts_$(corner).rpt: $(level_dir)/9_cts.odb))\
  $(foreach corner,$(REPORT_CORNERS),$(eval $(level_dir)/reports/timing_13_final_$(corner).rpt: $(level_dir)/13_final.odb)))

# Summary of the reports: stage times, timing by corner, utilization,
# overflow, router violations and the congestion map
define layout_summary_rule
$(1)/reports/summary.rpt: $(1)/13_final.odb scripts/layout_summary.py \
  $(foreach corner,$(LAYOUT_CORNERS),$(1)/reports/timing_9_cts_$(corner).rpt) \
  $(foreach corner,$(REPORT_CORNERS),$(1)/reports/timing_13_final_$(corner).rpt)
	python3 scripts/layout_summary.py --layout $(1) --out $$@
endef
$(foreach level_dir,$(LAYOUT_CLUSTER_DIR) $(LAYOUT_TOP_DIR),$(eval $(call layout_summary_rule,$(level_dir))))

# GDS of each level, merged from the final DEF and the cells' own layouts
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram7_64x256.lef
LAYOUT_CELL_GDS := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The SRAM model ships with no layout and stays a black box in both GDS
define layout_gds
@echo "gds: $(3)"
python3 flow/gds.py flow_home=$(FLOW_HOME) design=$(1) def=$(2) lefs="$(4)" gds="$(5)" blocks="$(6)" \
  empty=fakeram7_64x256 out=$(3) > $(basename $(3)).gds.log 2>&1 || { tail -20 $(basename $(3)).gds.log; exit 1; }
@tail -3 $(basename $(3)).gds.log
endef

$(LAYOUT_CLUSTER_FINAL)/pfe_cluster.gds: $(LAYOUT_CLUSTER_DIR)/13_final.odb flow/gds.py
	$(call layout_gds,pfe_cluster,$(LAYOUT_CLUSTER_FINAL)/pfe_cluster.def,$@,$(LAYOUT_LEFS),$(LAYOUT_CELL_GDS))

$(LAYOUT_TOP_FINAL)/pfe_top.gds: $(LAYOUT_TOP_DIR)/13_final.odb $(LAYOUT_CLUSTER_FINAL)/pfe_cluster.gds flow/gds.py
	$(call layout_gds,pfe_top,$(LAYOUT_TOP_FINAL)/pfe_top.def,$@,$(LAYOUT_LEFS) $(LAYOUT_CLUSTER_VIEWS)/pfe_cluster.lef,$(LAYOUT_CELL_GDS),$(LAYOUT_CLUSTER_FINAL)/pfe_cluster.gds)

.PHONY: layout floorplan-cluster place-cluster cts-cluster route-cluster gds-cluster views-cluster \
  floorplan-top place-top cts-top route-top gds-top views-top

floorplan-cluster: $(LAYOUT_CLUSTER_DIR)/3_tap.odb

place-cluster: $(LAYOUT_CLUSTER_DIR)/8_detail_place.odb $(LAYOUT_CLUSTER_DIR)/placed.png

cts-cluster: $(LAYOUT_CLUSTER_DIR)/9_cts.odb \
  $(foreach corner,$(LAYOUT_CORNERS),$(LAYOUT_CLUSTER_DIR)/reports/timing_9_cts_$(corner).rpt)

route-cluster: $(LAYOUT_CLUSTER_DIR)/13_final.odb $(LAYOUT_CLUSTER_DIR)/routed.png \
  $(LAYOUT_CLUSTER_DIR)/reports/summary.rpt

gds-cluster: $(LAYOUT_CLUSTER_FINAL)/pfe_cluster.gds

views-cluster: $(LAYOUT_CLUSTER_VIEWS)/pfe_cluster.lef \
  $(foreach corner,$(REPORT_CORNERS),$(LAYOUT_CLUSTER_VIEWS)/pfe_cluster_$(corner).lib)

floorplan-top: $(LAYOUT_TOP_DIR)/3_tap.odb

place-top: $(LAYOUT_TOP_DIR)/8_detail_place.odb $(LAYOUT_TOP_DIR)/placed.png

cts-top: $(LAYOUT_TOP_DIR)/9_cts.odb \
  $(foreach corner,$(LAYOUT_CORNERS),$(LAYOUT_TOP_DIR)/reports/timing_9_cts_$(corner).rpt)

route-top: $(LAYOUT_TOP_DIR)/13_final.odb $(LAYOUT_TOP_DIR)/routed.png $(LAYOUT_TOP_DIR)/reports/summary.rpt

gds-top: $(LAYOUT_TOP_FINAL)/pfe_top.gds

views-top: $(LAYOUT_TOP_VIEW_DIR)/pfe_top.lef \
  $(foreach corner,$(REPORT_CORNERS),$(LAYOUT_TOP_VIEW_DIR)/pfe_top_$(corner).lib)

layout: place-cluster cts-cluster route-cluster gds-cluster views-cluster \
  place-top cts-top route-top gds-top views-top

# Hold the placed levels to the floorplan and scan targets
check-floorplan: $(LAYOUT_CLUSTER_DIR)/8_detail_place.odb $(LAYOUT_TOP_DIR)/8_detail_place.odb
	python3 scripts/check_floorplan.py --level pfe_cluster --layout $(LAYOUT_CLUSTER_DIR)
	python3 scripts/check_floorplan.py --level pfe_top --layout $(LAYOUT_TOP_DIR) \
	  --partition-lef $(LAYOUT_CLUSTER_VIEWS)/pfe_cluster.lef

# The check against cases with known faults
.PHONY: test-check-floorplan
test-check-floorplan:
	python3 scripts/test_check_floorplan.py

# Hold each routed level to no router violation that signoff/pending does
# not list, and show the check failing on a layout that has some
.PHONY: route-check test-route-check
route-check: $(LAYOUT_CLUSTER_DIR)/13_final.odb $(LAYOUT_TOP_DIR)/13_final.odb
	python3 scripts/route_check.py --level pfe_cluster --layout $(LAYOUT_CLUSTER_DIR) --pending signoff/pending
	python3 scripts/route_check.py --level pfe_top --layout $(LAYOUT_TOP_DIR) --pending signoff/pending

test-route-check:
	python3 scripts/route_check.py --level case --layout tests/cases/route_check/clean \
	  --pending tests/cases/route_check/pending
	@if python3 scripts/route_check.py --level case --layout tests/cases/route_check/dirty \
	  --pending tests/cases/route_check/pending; then \
	  echo "route check case: FAIL, 7 violations passed"; exit 1; \
	else echo "route check case: passed, the check refused 7 violations"; fi
	python3 scripts/route_check.py --level case --layout tests/cases/route_check/dirty \
	  --pending tests/cases/route_check/pending_listed

# Bump feed points of the top's IR check, written from the routed top into
# the sign-off configuration, and a check that the committed points still
# lie on the routed straps
BUMP_SOURCES := signoff/pfe_top.bumps.toml
.PHONY: bump-sources bump-sources-check
bump-sources: $(LAYOUT_TOP_FINAL)/pfe_top.def
	python3 scripts/bump_sources.py --def $< --out $(BUMP_SOURCES)

bump-sources-check: $(LAYOUT_TOP_FINAL)/pfe_top.def
	python3 scripts/bump_sources.py --def $< --out $(BUILD)/pfe_top/bumps.toml
	@if cmp -s $(BUMP_SOURCES) $(BUILD)/pfe_top/bumps.toml; then \
	  echo "bump sources: $(BUMP_SOURCES) matches the routed top"; \
	else echo "bump sources: FAIL, $(BUMP_SOURCES) differs from the routed top's straps (make bump-sources)"; exit 1; fi
