# RTL coverage

COVERAGE_DIR := $(BUILD)/coverage
COVERAGE_MIN := 90

# The simulator builds no coverage counters, so Verilator builds these
# benches. They compile at -O0 because the bench's test sequence becomes one
# C++ function of some 150,000 lines, which takes minutes to optimize.
COVERAGE_VERILATOR := verilator --binary --timing -j 4 --coverage-line --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"

COVERAGE_BENCH := $(COVERAGE_DIR)/bench/pfe_tb
COVERAGE_CLUSTER := $(COVERAGE_DIR)/cluster/part_cluster_tb
COVERAGE_CTRL := $(COVERAGE_DIR)/ctrl/ctrl_tb
COVERAGE_SOURCES := $(wildcard rtl/*/*.sv tb/models/*.sv)

# Points that no input can reach, each named by file, kind and source line
COVERAGE_EXCLUDE := \
  --exclude 'rtl/top/pfe_tap.sv:case:default:\s+state_next' \
  --exclude 'rtl/top/pfe_ahb_slave.sv:case:default:' \
  --exclude 'rtl/top/pfe_parser.sv:if:index >= WINDOW_BYTES'

.PHONY: coverage coverage-check test-coverage-report

$(COVERAGE_BENCH): $(COVERAGE_SOURCES) $(BENCH_FILES) $(BENCH_INCLUDES)
	@echo "build: pfe_tb with coverage"
	@mkdir -p $(@D)
	$(COVERAGE_VERILATOR) --top-module pfe_tb -Itb --Mdir $(@D) -o $(@F) \
	  $(BENCH_RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }

$(COVERAGE_CLUSTER): $(COVERAGE_SOURCES) tb/unit/part_bank_model.sv tb/unit/part_cluster_tb.sv
	@echo "build: part_cluster_tb with coverage"
	@mkdir -p $(@D)
	$(COVERAGE_VERILATOR) --top-module part_cluster_tb --Mdir $(@D) -o $(@F) \
	  $(CLUSTER_RTL_FILES) $(PART_MODELS) tb/unit/part_bank_model.sv tb/unit/part_cluster_tb.sv \
	  > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }

$(COVERAGE_CTRL): $(COVERAGE_SOURCES) tb/unit/ctrl_tb.sv
	@echo "build: ctrl_tb with coverage"
	@mkdir -p $(@D)
	$(COVERAGE_VERILATOR) --assert --top-module ctrl_tb --Mdir $(@D) -o $(@F) $(CTRL_FILES) tb/unit/ctrl_tb.sv \
	  > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }

# Every bench run, four at a time, then the partition and control unit
# tests. The other unit benches reach no point that these miss.
coverage: $(COVERAGE_BENCH) $(COVERAGE_CLUSTER) $(COVERAGE_CTRL)
	@rm -rf $(COVERAGE_DIR)/data $(COVERAGE_DIR)/logs $(COVERAGE_DIR)/annotated $(COVERAGE_DIR)/coverage.dat
	@mkdir -p $(COVERAGE_DIR)/data $(COVERAGE_DIR)/logs
	@number=0; for run in $(BENCH_RUNS); do number=$$((number + 1)); echo "$$number $$run"; done \
	  | xargs -P 4 -L 1 sh -c '$(COVERAGE_BENCH) $$(echo "+$$1" | sed "s/,/ +/g") +period_ns=$(BENCH_PERIOD_NS) \
	    +verilator+coverage+file+$(COVERAGE_DIR)/data/bench_$$0.dat > $(COVERAGE_DIR)/logs/bench_$$0.log 2>&1; \
	    echo "run: pfe_tb +$$1: $$(grep -v "^- " $(COVERAGE_DIR)/logs/bench_$$0.log | tail -n 1)"'
	@for log in $(COVERAGE_DIR)/logs/bench_*.log; do \
	  test "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" || { echo "coverage: $$log did not pass"; exit 1; }; \
	done
	@test $$(ls $(COVERAGE_DIR)/data/bench_*.dat | wc -l) -eq $(words $(BENCH_RUNS))
	@for test in $(PART_CLUSTER_TESTS); do \
	  $(COVERAGE_CLUSTER) +test=$$test +verilator+coverage+file+$(COVERAGE_DIR)/data/cluster_$$test.dat \
	    > $(COVERAGE_DIR)/logs/cluster_$$test.log 2>&1; \
	  grep "^\(PASS\|FAIL\)" $(COVERAGE_DIR)/logs/cluster_$$test.log | sed 's/^/run: /'; \
	  grep -q "^PASS" $(COVERAGE_DIR)/logs/cluster_$$test.log || exit 1; \
	done
	@for test in $(CTRL_TESTS); do \
	  $(COVERAGE_CTRL) +test=$$test +verilator+coverage+file+$(COVERAGE_DIR)/data/ctrl_$$test.dat \
	    > $(COVERAGE_DIR)/logs/ctrl_$$test.log 2>&1 || { tail -20 $(COVERAGE_DIR)/logs/ctrl_$$test.log; exit 1; }; \
	  grep "^$$test: [0-9]* passed" $(COVERAGE_DIR)/logs/ctrl_$$test.log | sed 's/^/run: ctrl_tb /'; \
	  grep -q "^$$test: [0-9]* passed, 0 failed" $(COVERAGE_DIR)/logs/ctrl_$$test.log || exit 1; \
	done
# Merge the runs, annotate the sources and count
	verilator_coverage --write $(COVERAGE_DIR)/coverage.dat $(COVERAGE_DIR)/data/*.dat
	@verilator_coverage --annotate $(COVERAGE_DIR)/annotated --annotate-min 1 $(COVERAGE_DIR)/coverage.dat \
	  > $(COVERAGE_DIR)/annotate.log
	@python3 scripts/coverage_report.py $(COVERAGE_DIR)/coverage.dat --include rtl $(COVERAGE_EXCLUDE) \
	  --missed $(COVERAGE_DIR)/missed.txt > $(COVERAGE_DIR)/report.txt; \
	  code=$$?; cat $(COVERAGE_DIR)/report.txt; exit $$code

coverage-check: coverage
	@python3 scripts/coverage_report.py $(COVERAGE_DIR)/coverage.dat --include rtl $(COVERAGE_EXCLUDE) \
	  --threshold $(COVERAGE_MIN) > $(COVERAGE_DIR)/check.txt; \
	  code=$$?; tail -n 1 $(COVERAGE_DIR)/check.txt; exit $$code

test-coverage-report:
	python3 scripts/test_coverage_report.py
