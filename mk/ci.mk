# Continuous integration: the README's test command

CI_DIR := $(BUILD)/ci
SIGNOFF_JOBS ?= 4

.PHONY: ci ci-quick ci-function ci-layout ci-early designs-check

# Run the function checks and the layout side by side
ci:
	@mkdir -p $(CI_DIR)
	$(MAKE) ci-quick
	$(MAKE) -j2 ci-function ci-layout
	$(MAKE) ci-early
	@echo "ci: all steps passed"

# Reference model, vectors and the floorplan checker's own case
ci-quick: designs-check
	$(MAKE) model-test
	$(MAKE) vectors CHECK=1
	$(MAKE) test-check-floorplan

# Lock, design, bench and mutants at both levels. The partition is tested
# where it stands, by the top's bench.
ci-function:
	signoff run -j $(SIGNOFF_JOBS) signoff/pfe_top.toml --only lock,design,bench,mutants --out $(CI_DIR)/pfe_top.function
	signoff run -j $(SIGNOFF_JOBS) signoff/pfe_cluster.toml --only lock,design,bench --out $(CI_DIR)/pfe_cluster.function

# Synthesis and layout at full size, as far as the flow goes
ci-layout:
	$(MAKE) place-cluster place-top
	$(MAKE) check-floorplan

# Constraints and taps of each level on the database it placed
ci-early:
	signoff run -j $(SIGNOFF_JOBS) signoff/pfe_cluster.toml --early $(LAYOUT_CLUSTER_DIR)/8_detail_place.def --out $(CI_DIR)/pfe_cluster.early
	signoff run -j $(SIGNOFF_JOBS) signoff/pfe_top.toml --early $(LAYOUT_TOP_DIR)/8_detail_place.def --out $(CI_DIR)/pfe_top.early

# Hold the design descriptions' RTL lists to the RTL folders
designs-check:
	@python3 -c 'import json, sys; \
	rtl = sys.argv[1].split(); \
	top = json.load(open("designs/pfe_top.json"))["files"]; \
	cluster = json.load(open("designs/pfe_cluster.json")); \
	bench = cluster["files"] + cluster["bench"]["files"]; \
	bad = [name for name in rtl if name not in top or name not in bench]; \
	print("design files: " + ("missing " + " ".join(bad) if bad else "every RTL file listed")); \
	sys.exit(1 if bad else 0)' "$(TOP_RTL_FILES)"
