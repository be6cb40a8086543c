# Partition unit tests and lint

# The RTL file lists come from a later include, so the prerequisites that
# name them are expanded a second time
.SECONDEXPANSION:

PART_BUILD := $(BUILD)/part
PART_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
PART_MODELS := tb/models/fakeram7_64x256.sv tb/models/ICGx1_ASAP7_75t_R.sv
PART_CLUSTER_TESTS := hit_latency hit_stream forward release shifted_edit \
  release_during_edit release_run misses miss_burst oldest_woken expand_rate dispatch_credit \
  edit_limits template_staging absent stress reset bist

.PHONY: part-test part-lint

$(PART_BUILD)/tracker/part_tracker_tb: $$(CLUSTER_RTL_FILES) tb/unit/part_tracker_tb.sv
	@echo "build: part_tracker_tb"
	@mkdir -p $(@D)
	$(PART_VERILATOR) --Mdir $(@D) --top-module part_tracker_tb -o $(@F) \
	  $(RTL_COMMON_FILES) rtl/cluster/pfe_cluster_pkg.sv rtl/cluster/pfe_tracker_thread.sv \
	  rtl/cluster/pfe_tracker_bank.sv tb/unit/part_tracker_tb.sv > $(@D).log 2>&1 \
	  || { tail -20 $(@D).log; exit 1; }

$(PART_BUILD)/cluster/part_cluster_tb: $$(CLUSTER_RTL_FILES) $(PART_MODELS) tb/unit/part_bank_model.sv tb/unit/part_cluster_tb.sv
	@echo "build: part_cluster_tb"
	@mkdir -p $(@D)
	$(PART_VERILATOR) --Mdir $(@D) --top-module part_cluster_tb -o $(@F) \
	  $(CLUSTER_RTL_FILES) $(PART_MODELS) tb/unit/part_bank_model.sv tb/unit/part_cluster_tb.sv \
	  > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }

# Each test prints PASS or FAIL, and a missing PASS fails the target
part-test: $(PART_BUILD)/tracker/part_tracker_tb $(PART_BUILD)/cluster/part_cluster_tb
	@$(PART_BUILD)/tracker/part_tracker_tb | tee $(PART_BUILD)/tracker.out | grep -E "^(ok|ERROR|PASS|FAIL)"
	@grep -q "^PASS" $(PART_BUILD)/tracker.out
	@for test in $(PART_CLUSTER_TESTS); do \
	  echo "run: part_cluster_tb +test=$$test"; \
	  $(PART_BUILD)/cluster/part_cluster_tb +test=$$test > $(PART_BUILD)/$$test.out 2>&1; \
	  grep -E "^(ERROR|PASS|FAIL)|: " $(PART_BUILD)/$$test.out | grep -v "^-"; \
	  grep -q "^PASS" $(PART_BUILD)/$$test.out || exit 1; \
	done
	@echo "run: BIST with a stuck bit in buffer 3 and in the template memory"
	@$(PART_BUILD)/cluster/part_cluster_tb +test=bist +stuck_macro=g_core[3].u_port \
	  +stuck_addr=37 +stuck_bit=200 +stuck_value=1 +expect_macro=3 | grep -E "^(ERROR|PASS|FAIL)" \
	  | tee $(PART_BUILD)/bist_stuck.out
	@grep -q "^PASS" $(PART_BUILD)/bist_stuck.out
	@$(PART_BUILD)/cluster/part_cluster_tb +test=bist +stuck_macro=u_expander \
	  +stuck_addr=0 +stuck_bit=3 +stuck_value=0 +expect_macro=6 | grep -E "^(ERROR|PASS|FAIL)" \
	  | tee $(PART_BUILD)/bist_stuck.out
	@grep -q "^PASS" $(PART_BUILD)/bist_stuck.out

# Lint with Verilator and with the SystemVerilog front end of Yosys. The
# macro and clock gate are boxes for Yosys.
part-lint:
	@mkdir -p $(PART_BUILD)
	@echo "lint: verilator"
	verilator --lint-only -Wall -Wno-fatal --top-module pfe_cluster $(CLUSTER_RTL_FILES) $(PART_MODELS) \
	  2>&1 | grep -E "^%(Warning|Error)" | grep -v "pfe_pkg.sv\|tb/models" || true
	@printf '(* blackbox *)\nmodule fakeram7_64x256 (input clk, input ce_in, input we_in, input [5:0] addr_in, input [255:0] wd_in, output [255:0] rd_out);\nendmodule\n(* blackbox *)\nmodule ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\nendmodule\n' > $(PART_BUILD)/boxes.sv
	@echo "lint: yosys read_slang"
	yosys -q -p "read_slang $(PART_BUILD)/boxes.sv $(CLUSTER_RTL_FILES) --top pfe_cluster; hierarchy -top pfe_cluster" \
	  > $(PART_BUILD)/slang.log 2>&1 || { cat $(PART_BUILD)/slang.log; exit 1; }
	@echo "lint: done"
