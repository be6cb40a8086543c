# Project checks beside sign-off

CHECKS_DIR = $(BUILD)/checks
CHECKS_PYTHON ?= python3
CHECKS_RUN = FLOW_HOME=$(FLOW_HOME) $(CHECKS_PYTHON)
CHECKS_CASES := tests/cases/checks

# Latest stage of a level's layout: the routed one once it exists
latest_db = $(firstword $(wildcard $(BUILD)/$(1)/layout/13_final.odb) $(BUILD)/$(1)/layout/8_detail_place.odb)
latest_def = $(firstword $(wildcard $(BUILD)/$(1)/final/$(1).def) $(BUILD)/$(1)/layout/8_detail_place.def)

# Scan shift on the stitched netlists
SHIFT_CLUSTER_DB ?= $(call latest_db,pfe_cluster)
SHIFT_TOP_DB ?= $(call latest_db,pfe_top)
SHIFT_CLUSTER_CHAINS ?= $(BUILD)/pfe_cluster/layout/scan_chains.tsv
SHIFT_TOP_CHAINS ?= $(BUILD)/pfe_top/layout/scan_chains.tsv

# Write a level's netlist from its database: level, database, netlist
define checks_netlist
@echo "netlist: $(1) from $(2)"
@mkdir -p $(dir $(3))
@CHECK_DB=$(2) CHECK_NETLIST=$(3) $(LAYOUT) scripts/checks/write_netlist.tcl > $(basename $(3)).log 2>&1 \
  || { tail -5 $(basename $(3)).log; exit 1; }
endef

NETLIST_SIM_FLAGS = --simulator '$(SIM_NETLIST)' --top-option='$(SIM_TOP)'

.PHONY: check-shift-cluster check-shift-top check-fourstate check-bist-netlist check-layout-figures flat-timing checks

check-shift-cluster:
	$(call checks_netlist,pfe_cluster,$(SHIFT_CLUSTER_DB),$(CHECKS_DIR)/netlists/pfe_cluster.v)
	$(CHECKS_RUN) scripts/checks/scan_shift.py --module pfe_cluster --expect-chains 4 \
	  --netlist $(CHECKS_DIR)/netlists/pfe_cluster.v --chains $(SHIFT_CLUSTER_CHAINS) \
	  --work $(CHECKS_DIR)/shift/pfe_cluster $(NETLIST_SIM_FLAGS)

# The top's chains run through the partition's own netlist in every copy
check-shift-top:
	$(call checks_netlist,pfe_cluster,$(SHIFT_CLUSTER_DB),$(CHECKS_DIR)/netlists/pfe_cluster.v)
	$(call checks_netlist,pfe_top,$(SHIFT_TOP_DB),$(CHECKS_DIR)/netlists/pfe_top.v)
	$(CHECKS_RUN) scripts/checks/scan_shift.py --module pfe_top --expect-chains 28 \
	  --netlist $(CHECKS_DIR)/netlists/pfe_top.v --partition-netlist $(CHECKS_DIR)/netlists/pfe_cluster.v \
	  --chains $(SHIFT_TOP_CHAINS) --partition-chains $(SHIFT_CLUSTER_CHAINS) \
	  --work $(CHECKS_DIR)/shift/pfe_top $(NETLIST_SIM_FLAGS)

# Four-state simulation of the RTL through each reset
FOURSTATE_RTL ?= $(TOP_RTL_FILES)
FOURSTATE_FILES = $(FOURSTATE_RTL) tb/models/fakeram7_64x256.sv tb/models/ICGx1_ASAP7_75t_R.sv \
  tb/pfe_tb_pkg.sv tb/pfe_tb_memory.sv tb/pfe_tb_ahb.sv tb/pfe_tb_tap.sv scripts/checks/fourstate_tb.sv

# The bench gives its own verdict, and the simulator's exit code counts too
check-fourstate:
	@mkdir -p $(CHECKS_DIR)/fourstate
	@echo "fourstate: simulating the RTL of pfe_top, log in $(CHECKS_DIR)/fourstate/fourstate.log"
	@$(SIM) $(SIM_TOP) fourstate_tb $(FOURSTATE_FILES) > $(CHECKS_DIR)/fourstate/fourstate.log 2>&1; code=$$?; \
	  grep "^fourstate:" $(CHECKS_DIR)/fourstate/fourstate.log; \
	  if [ $$code -ne 0 ] || ! grep -q "^fourstate: PASS" $(CHECKS_DIR)/fourstate/fourstate.log; then \
	    echo "fourstate: FAIL, exit $$code"; exit 1; \
	  fi

# BIST on the whole netlist: the final netlists once both levels have them
bist_final = $(and $(wildcard $(BUILD)/pfe_top/final/pfe_top.v),$(wildcard $(BUILD)/pfe_cluster/final/pfe_cluster.v))
BIST_STAGE = $(if $(bist_final),final,synth)
BIST_TOP_NETLIST ?= $(BUILD)/pfe_top/$(BIST_STAGE)/pfe_top.v
BIST_CLUSTER_NETLIST ?= $(BUILD)/pfe_cluster/$(BIST_STAGE)/pfe_cluster.v
# Partition, macro (0 to 5 the buffers, 6 the template memory), address, bit, value
BIST_STUCK ?= 2,3,37,77,0

check-bist-netlist:
	$(CHECKS_RUN) scripts/checks/bist_netlist.py --top-netlist $(BIST_TOP_NETLIST) \
	  --partition-netlist $(BIST_CLUSTER_NETLIST) --stuck $(BIST_STUCK) \
	  --work $(CHECKS_DIR)/bist $(NETLIST_SIM_FLAGS)

# Figures of the latest layouts, sign-off's IR and the flat timing
FIGURES_CLUSTER_DEF ?= $(call latest_def,pfe_cluster)
FIGURES_TOP_DEF ?= $(call latest_def,pfe_top)
FIGURES_PARTITION_LEF ?= $(BUILD)/pfe_cluster/views/pfe_cluster.lef
FIGURES_TOP_CHAINS ?= $(SHIFT_TOP_CHAINS)
FIGURES_CLUSTER_REPORT ?= $(BUILD)/signoff/pfe_cluster/report.json
FIGURES_TOP_REPORT ?= $(BUILD)/signoff/pfe_top/report.json
FLAT_DIR = $(CHECKS_DIR)/flat

check-layout-figures:
	$(CHECKS_RUN) scripts/checks/layout_figures.py --cluster-def $(FIGURES_CLUSTER_DEF) \
	  --top-def $(FIGURES_TOP_DEF) --partition-lef $(FIGURES_PARTITION_LEF) --top-chains $(FIGURES_TOP_CHAINS) \
	  --flat-dir $(FLAT_DIR) --cluster-report $(FIGURES_CLUSTER_REPORT) --top-report $(FIGURES_TOP_REPORT)

# Flat timing of the routed and extracted levels, each mode and corner in a
# session of its own
FLAT_TOP_NETLIST ?= $(BUILD)/pfe_top/final/pfe_top.v
FLAT_TOP_SPEF ?= $(BUILD)/pfe_top/final/pfe_top.spef
FLAT_CLUSTER_NETLIST ?= $(BUILD)/pfe_cluster/final/pfe_cluster.v
FLAT_CLUSTER_SPEF ?= $(BUILD)/pfe_cluster/final/pfe_cluster.spef
FLAT_MODES := func shift capture mbist
FLAT_PENDING ?= signoff/pending
FLAT_CORNERS := SS FF

# Time the flat design: folder, top, partition, netlists and parasitics of
# both, modes, and the SDC of a mode with MODE in its name
define flat_run
@missing=""; for file in $(4) $(5) $(6) $(7); do test -f $$file || missing="$$missing $$file"; done; \
  if [ -n "$$missing" ]; then echo "flat timing: FAIL, missing$$missing"; exit 1; fi
@mkdir -p $(1)
@rm -f $(1)/*.tsv $(1)/*.ports
@$(CHECKS_RUN) scripts/checks/flat_names.py --partition $(3) --netlist $(4) --spef $(5) \
  --out $(1)/named
@failed=0; listed=0; runs=0; \
for mode in $(8); do \
  for corner in $(FLAT_CORNERS); do \
    runs=$$((runs + 1)); \
    echo "flat timing: $$mode at $$corner, log in $(1)/$${mode}_$$corner.log"; \
    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$(1)/$${mode}_$$corner.rpt FLAT_TOP=$(2) FLAT_PARTITION=$(3) \
      FLAT_TOP_NETLIST=$(1)/named/$(notdir $(4)) FLAT_TOP_SPEF=$(1)/named/$(notdir $(5)) \
      FLAT_PARTITION_NETLIST=$(6) FLAT_PARTITION_SPEF=$(7) \
      FLAT_SDC=$(subst MODE,$$mode,$(9)) FLOW_HOME=$(FLOW_HOME) \
      $(LAYOUT) scripts/checks/flat_timing.tcl > $(1)/$${mode}_$$corner.log 2>&1; code=$$?; \
    grep "^flat timing: .*\(WNS\|FAIL\|pass\|slew\|check_setup\)" $(1)/$${mode}_$$corner.log \
      || { tail -5 $(1)/$${mode}_$$corner.log; echo "flat timing: no result"; code=1; }; \
    if [ $$code -ne 0 ]; then \
      if grep -q "^flat_timing:$(2):$$mode/$$corner[[:space:]]" $(FLAT_PENDING) 2>/dev/null \
        && grep -q "^flat timing: .*WNS" $(1)/$${mode}_$$corner.log \
        && ! grep -q "^flat timing: FAIL, $$mode at $$corner:" $(1)/$${mode}_$$corner.log; then \
        echo "flat timing: $$mode at $$corner misses, listed as flat_timing:$(2):$$mode/$$corner"; listed=$$((listed + 1)); \
      else failed=$$((failed + 1)); fi; \
    fi; \
  done; \
done; \
echo "flat timing: $$((runs - failed - listed)) passed, $$listed listed as pending, $$failed failed"; test $$failed -eq 0
endef

flat-timing:
	$(call flat_run,$(FLAT_DIR),pfe_top,pfe_cluster,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_CLUSTER_NETLIST),$(FLAT_CLUSTER_SPEF),$(FLAT_MODES),constraints/pfe_top_MODE.sdc)

# The top's core ports, wired straight to partition pins, each meet one
# buffer inside the partition; the sign-off command can't see it there
PORT_BUFFERS_TOP_NETLIST ?= $(BUILD)/pfe_top/final/pfe_top.v
PORT_BUFFERS_CLUSTER_NETLIST ?= $(BUILD)/pfe_cluster/final/pfe_cluster.v

.PHONY: check-port-buffers
check-port-buffers:
	$(CHECKS_RUN) scripts/checks/core_port_buffers.py --top-netlist $(PORT_BUFFERS_TOP_NETLIST) \
	  --partition-netlist $(PORT_BUFFERS_CLUSTER_NETLIST)

checks: check-shift-cluster check-shift-top check-fourstate check-bist-netlist flat-timing check-layout-figures \
  check-port-buffers

# Bad inputs. Each case passes only when its check fails, and for the
# reason that the pattern names, on at least the given number of lines.
define expect_failure
@mkdir -p $(CHECKS_DIR)/cases
@echo "case $(1): expecting the check to fail"
@( $(2) ) > $(CHECKS_DIR)/cases/$(1).log 2>&1; code=$$?; \
  found=$$(grep -c -E '$(3)' $(CHECKS_DIR)/cases/$(1).log); \
  grep -E '$(3)' $(CHECKS_DIR)/cases/$(1).log | head -8; \
  if [ $$code -ne 0 ] && [ $$found -ge $(4) ]; then \
    echo "case $(1): passed, the check failed (exit $$code, matching lines: $$found)"; \
  else \
    tail -15 $(CHECKS_DIR)/cases/$(1).log; \
    echo "case $(1): FAIL, exit $$code, matching lines: $$found of $(4)"; exit 1; \
  fi
endef

.PHONY: check-shift-case check-fourstate-case check-bist-netlist-case check-layout-figures-case \
  flat-timing-case check-cases

# The good chain file must pass on the same netlist, so that the failure
# belongs to the bad one
check-shift-case:
	$(CHECKS_RUN) scripts/checks/scan_shift.py --module shift_case --expect-chains 4 \
	  --netlist $(CHECKS_CASES)/shift_case.v --chains $(CHECKS_CASES)/shift_case_good.tsv \
	  --work $(CHECKS_DIR)/cases/shift_good $(NETLIST_SIM_FLAGS)
	$(call expect_failure,shift,$(CHECKS_RUN) scripts/checks/scan_shift.py --module shift_case \
	  --expect-chains 4 --netlist $(CHECKS_CASES)/shift_case.v --chains $(CHECKS_CASES)/shift_case_bad.tsv \
	  --work $(CHECKS_DIR)/cases/shift_bad $(NETLIST_SIM_FLAGS),FAIL chain 1:,1)

check-fourstate-case:
	$(call expect_failure,fourstate,$(MAKE) --no-print-directory check-fourstate \
	  CHECKS_DIR=$(CHECKS_DIR)/cases/fourstate_run \
	  FOURSTATE_RTL="$(filter-out rtl/top/pfe_quiet_window.sv,$(TOP_RTL_FILES)) $(CHECKS_CASES)/pfe_quiet_window_unreset.sv",hdr_ready is unknown,1)

check-bist-netlist-case:
	$(call expect_failure,bist,$(CHECKS_RUN) scripts/checks/bist_netlist.py --runs clean \
	  --top-netlist $(BIST_TOP_NETLIST) --partition-netlist $(BIST_CLUSTER_NETLIST) \
	  --memory-model $(CHECKS_CASES)/fakeram7_64x256_bad_word.sv --work $(CHECKS_DIR)/cases/bist $(NETLIST_SIM_FLAGS),fail flags 0x3ffffffffff,1)

FIGURES_CASE := $(CHECKS_CASES)/figures
check-layout-figures-case:
	$(call expect_failure,figures,$(CHECKS_RUN) scripts/checks/layout_figures.py \
	  --cluster-def $(FIGURES_CASE)/cluster.def --top-def $(FIGURES_CASE)/top.def \
	  --partition-lef $(FIGURES_CASE)/pfe_cluster.lef --top-chains $(FIGURES_CASE)/chains.tsv \
	  --flat-dir $(FIGURES_CASE)/flat --cluster-report $(FIGURES_CASE)/partition_report.json \
	  --top-report $(FIGURES_CASE)/top_report.json,FAIL (SLVT share|plain channels|scan chain balance|scan wiring share|clock insertion|clock skew|port registers, top|IR sum),8)

FLAT_CASE := $(CHECKS_CASES)/flat
FLAT_CASE_MODES ?= case
flat-timing-case:
	$(call expect_failure,flat,$(MAKE) --no-print-directory flat-timing-case-run,FAIL. case at SS has setup WNS -,1)
	$(call expect_failure,flat_slew,$(MAKE) --no-print-directory flat-timing-case-run FLAT_CASE_MODES=slew,FAIL. slew at (SS|FF): clock pin slew,2)
	$(call expect_failure,flat_unbounded,$(MAKE) --no-print-directory flat-timing-case-run FLAT_CASE_MODES=unbounded,FAIL. unbounded at (SS|FF): check_setup: There (is|are) [0-9]+ input ports? missing set_input_delay. data_in,2)

.PHONY: flat-timing-case-run
flat-timing-case-run:
	$(call flat_run,$(CHECKS_DIR)/cases/flat,flat_top,flat_part,$(FLAT_CASE)/flat_top.v,$(FLAT_CASE)/flat_top.spef,$(FLAT_CASE)/flat_part.v,$(FLAT_CASE)/flat_part.spef,$(FLAT_CASE_MODES),$(FLAT_CASE)/flat_MODE.sdc)

# The good netlists must pass, so that each failure belongs to the bad one
PORT_BUFFERS_CASE := $(CHECKS_CASES)/port_buffers
.PHONY: check-port-buffers-case
check-port-buffers-case:
	$(CHECKS_RUN) scripts/checks/core_port_buffers.py --top-netlist $(PORT_BUFFERS_CASE)/top.v \
	  --partition-netlist $(PORT_BUFFERS_CASE)/partition.v
	$(call expect_failure,port_buffers_top,$(CHECKS_RUN) scripts/checks/core_port_buffers.py \
	  --top-netlist $(PORT_BUFFERS_CASE)/top_bad.v --partition-netlist $(PORT_BUFFERS_CASE)/partition.v,FAIL core_rd_addr\[1\]: the top.s net reaches INV,1)
	$(call expect_failure,port_buffers_partition,$(CHECKS_RUN) scripts/checks/core_port_buffers.py \
	  --top-netlist $(PORT_BUFFERS_CASE)/top.v --partition-netlist $(PORT_BUFFERS_CASE)/partition_bad.v,FAIL (core_rd_addr\[0\]|core_ds_valid): inside,2)

check-cases: check-shift-case check-fourstate-case check-bist-netlist-case check-layout-figures-case flat-timing-case \
  check-port-buffers-case
