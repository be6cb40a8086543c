# Top-level testbench

BENCH_DIR := $(or $(BUILD),build)/bench
BENCH_BIN := $(BENCH_DIR)/obj/pfe_tb
BENCH_PERIOD_NS ?= 0.6666

# The simulator takes Verilator's options. Sign-off builds the bench with
# Verilator itself, so BENCH_VERILATE=verilator repeats its build.
BENCH_VERILATE ?= $(SIM_VERILATE)

BENCH_FILES := tb/pfe_tb_pkg.sv tb/pfe_tb_memory.sv tb/pfe_tb_ahb.sv tb/pfe_tb_tap.sv tb/pfe_tb.sv
BENCH_INCLUDES := tb/pfe_tb_core.svh tb/pfe_tb_tests.svh
BENCH_MODELS := tb/models/fakeram7_64x256.sv tb/models/ICGx1_ASAP7_75t_R.sv

# mk/rtl.mk defines RTL_FILES. This list stands in for it when it is absent.
BENCH_RTL_FALLBACK = rtl/common/pfe_pkg.sv \
  $(filter-out rtl/common/pfe_pkg.sv,$(sort $(wildcard rtl/common/*.sv rtl/cluster/*.sv rtl/top/*.sv)))
BENCH_RTL_FILES = $(or $(RTL_FILES),$(BENCH_RTL_FALLBACK))

BENCH_VFLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module pfe_tb --timescale 1ns/1ps -Itb -CFLAGS -O1 --Mdir $(BENCH_DIR)/obj -o pfe_tb

# One entry a run, with commas between its plusargs. The design
# descriptions list the same runs for sign-off.
BENCH_RUNS := test=workload test=aligned_2k test=parse test=edits test=misses test=ahb test=tap \
  test=bist test=bist_fault,stuck_macro=gpart2ucluster,stuck_addr=37,stuck_bit=77,stuck_value=0 \
  test=reset_clk test=reset_hclk test=reset_tck
BENCH_DESIGNS := designs/pfe_top.json designs/pfe_cluster.json

.PHONY: bench-build bench-run bench-runs-check

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(wildcard rtl/*/*.sv) $(BENCH_MODELS) $(BENCH_FILES) $(BENCH_INCLUDES)
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATE) $(BENCH_VFLAGS) $(BENCH_RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }
	@echo "bench built: $@"

# Compare the design descriptions' run lists with BENCH_RUNS.
bench-runs-check:
	@mkdir -p $(BENCH_DIR)
	@for design in $(BENCH_DESIGNS); do \
	  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $$design \
	    > $(BENCH_DIR)/runs.json.txt || exit 1; \
	  for run in $(BENCH_RUNS); do echo "+$$run" | sed 's/,/ +/g'; done > $(BENCH_DIR)/runs.make.txt; \
	  if cmp -s $(BENCH_DIR)/runs.json.txt $(BENCH_DIR)/runs.make.txt; then \
	    echo "bench runs match $$design"; \
	  else \
	    echo "bench runs differ from $$design:"; diff $(BENCH_DIR)/runs.make.txt $(BENCH_DIR)/runs.json.txt; exit 1; \
	  fi; \
	done

# Run every entry from the project root, as the sign-off check does, and
# fail unless each ends with BENCH PASS.
bench-run: $(BENCH_BIN) bench-runs-check
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; begin=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/logs/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }'); \
	  printf '%-40s %6.1f s  %s\n' "$$run" "$$seconds" "$$last"; \
	  case "$$last" in "BENCH PASS") ;; *) failed=$$((failed + 1));; esac; \
	done; \
	total=$$(awk -v start=$$begin -v end=$$(date +%s.%N) 'BEGIN { print end - start }'); \
	printf 'total %.1f s, %d of %d runs failed\n' "$$total" "$$failed" "$(words $(BENCH_RUNS))"; \
	test $$failed -eq 0
