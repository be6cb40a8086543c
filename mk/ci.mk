# Continuous integration: the README's test command

CI_DIR := $(BUILD)/ci
SIGNOFF_JOBS ?= 4

.PHONY: ci ci-quick ci-function ci-layout ci-route ci-early designs-check

# Run the function checks and the layout side by side
ci:
	@mkdir -p $(CI_DIR)
	$(MAKE) ci-quick
	$(MAKE) -j2 ci-function ci-layout
	@echo "ci: all steps passed"

# Reference model, vectors, the top's unit benches and the project checks' own cases
ci-quick: designs-check
	$(MAKE) model-test
	$(MAKE) top-test
	$(MAKE) vectors CHECK=1
	$(MAKE) test-check-floorplan
	$(MAKE) test-route-check
	$(MAKE) check-port-buffers-case
	$(MAKE) flat-timing-case

# Lock, design, bench and mutants at both levels. The partition is tested
# where it stands, by the top's bench.
ci-function:
	$(MAKE) coverage-check
	signoff run -j $(SIGNOFF_JOBS) signoff/pfe_top.toml --only lock,design,bench,mutants --out $(CI_DIR)/pfe_top.function
	signoff run -j $(SIGNOFF_JOBS) signoff/pfe_cluster.toml --only lock,design,bench --out $(CI_DIR)/pfe_cluster.function

# Synthesis and layout at full size. The top is placed on the routed
# partition's views; its early sign-off then runs beside its routing.
ci-layout:
	$(MAKE) -j2 synth-top views-cluster
	$(MAKE) place-cluster place-top
	$(MAKE) check-floorplan
	$(MAKE) -j2 ci-early ci-route

# Routing of both levels: no router violation and no negative slack that
# signoff/pending does not list, then the routed netlists against the RTL.
# Slack is judged by the flat timing of both levels in every mode at SS and
# FF, since the sign-off slack check of the top takes about 16 minutes a
# mode and corner; the whole sign-off runs stay outside CI.
ci-route:
	$(MAKE) route-cluster route-top
	$(MAKE) route-check bump-sources-check check-port-buffers
	$(MAKE) flat-timing
	$(MAKE) equiv-final-cluster equiv-final-top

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
