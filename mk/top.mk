# Top-level data path unit tests and lint

TOP_BUILD := $(BUILD)/topfix
TOP_VERILATOR := verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
TOP_MODELS := tb/models/fakeram7_64x256.sv tb/models/ICGx1_ASAP7_75t_R.sv

# Files of the data path, the control block's files aside
TOP_DATA_FILES := $(addprefix rtl/top/,pfe_top.sv pfe_dispatcher.sv pfe_parser.sv pfe_classifier.sv \
  pfe_thread_picker.sv pfe_rr_arbiter.sv pfe_rr_mask_arbiter.sv pfe_req_xbar.sv pfe_voq.sv pfe_ret_xbar.sv pfe_ret_store.sv \
  pfe_spine_port.sv pfe_spine_stage.sv pfe_cfg_fanout.sv pfe_quiet_window.sv pfe_engine_idle.sv)

TOP_UNIT_TESTS := parser classifier picker xbar quiet

# Files of each test beyond the common ones
TOP_UNIT_parser := rtl/top/pfe_parser.sv
TOP_UNIT_classifier := tb/models/ICGx1_ASAP7_75t_R.sv rtl/top/pfe_classifier.sv
TOP_UNIT_picker := rtl/top/pfe_rr_arbiter.sv rtl/top/pfe_thread_picker.sv
TOP_UNIT_xbar := tb/models/ICGx1_ASAP7_75t_R.sv $(addprefix rtl/top/,pfe_rr_arbiter.sv pfe_rr_mask_arbiter.sv pfe_voq.sv \
  pfe_ret_store.sv pfe_req_xbar.sv pfe_ret_xbar.sv pfe_quiet_window.sv)
TOP_UNIT_quiet := $(TOP_MODELS) $(filter-out $(RTL_COMMON_FILES),$(TOP_RTL_FILES))

.PHONY: top-test top-lint ctrl-test

$(TOP_BUILD)/%/top_tb: tb/unit/top_%_tb.sv $(TOP_RTL_FILES)
	@echo "build: top_$*_tb"
	@mkdir -p $(@D)
	$(TOP_VERILATOR) --Mdir $(@D) --top-module top_$*_tb -o $(@F) \
	  $(RTL_COMMON_FILES) $(TOP_UNIT_$*) $< > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }

# Each test prints its progress and PASS or FAIL, and a missing PASS fails the target
top-test: $(foreach test,$(TOP_UNIT_TESTS),$(TOP_BUILD)/$(test)/top_tb) ctrl-test
	@for test in $(TOP_UNIT_TESTS); do \
	  echo "run: top_$${test}_tb"; \
	  $(TOP_BUILD)/$$test/top_tb > $(TOP_BUILD)/$$test.out 2>&1; \
	  grep -E "^(ERROR|\[|%)|: " $(TOP_BUILD)/$$test.out | grep -v "^- "; \
	  grep -q "PASS" $(TOP_BUILD)/$$test.out || exit 1; \
	done

# Control block: AHB slave, registers, TAP and BIST sequencer
CTRL_FILES := $(RTL_COMMON_FILES) $(addprefix rtl/top/,pfe_ahb_slave.sv pfe_cfg_regs.sv pfe_bist_seq.sv \
  pfe_tap.sv pfe_ctrl.sv)
CTRL_TESTS := ahb reset tap bist testmode

$(TOP_BUILD)/ctrl/ctrl_tb: tb/unit/ctrl_tb.sv $(CTRL_FILES)
	@echo "build: ctrl_tb"
	@mkdir -p $(@D)
	$(TOP_VERILATOR) --Mdir $(@D) --top-module ctrl_tb -o $(@F) $(CTRL_FILES) $< \
	  > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }

$(TOP_BUILD)/bist_seq/ctrl_tb: tb/unit/ctrl_bist_seq_tb.sv $(CTRL_FILES)
	@echo "build: ctrl_bist_seq_tb"
	@mkdir -p $(@D)
	$(TOP_VERILATOR) --Mdir $(@D) --top-module ctrl_bist_seq_tb -o $(@F) $(CTRL_FILES) $< \
	  > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }

# A control test passes when it exits cleanly and reports no failed check
ctrl-test: $(TOP_BUILD)/ctrl/ctrl_tb $(TOP_BUILD)/bist_seq/ctrl_tb
	@for test in $(CTRL_TESTS); do \
	  echo "run: ctrl_tb +test=$$test"; \
	  $(TOP_BUILD)/ctrl/ctrl_tb +test=$$test > $(TOP_BUILD)/ctrl_$$test.out 2>&1 \
	    || { tail -20 $(TOP_BUILD)/ctrl_$$test.out; exit 1; }; \
	  grep -E "^(FAIL|[a-z]+: )" $(TOP_BUILD)/ctrl_$$test.out; \
	  grep -q "^$$test: [0-9]* passed, 0 failed" $(TOP_BUILD)/ctrl_$$test.out || exit 1; \
	done
	@echo "run: ctrl_bist_seq_tb"
	@$(TOP_BUILD)/bist_seq/ctrl_tb > $(TOP_BUILD)/ctrl_bist_seq.out 2>&1 \
	  || { tail -20 $(TOP_BUILD)/ctrl_bist_seq.out; exit 1; }
	@grep -E "^(FAIL|bist_seq: )" $(TOP_BUILD)/ctrl_bist_seq.out
	@grep -q "^bist_seq: [0-9]* passed, 0 failed" $(TOP_BUILD)/ctrl_bist_seq.out

# Lint the whole top with Verilator and with the SystemVerilog front end of
# Yosys. Only warnings in the data path's own files fail the target.
top-lint:
	@mkdir -p $(TOP_BUILD)
	@echo "lint: verilator"
	@verilator --lint-only -Wall -Wno-fatal --top-module pfe_top tb/unit/top_lint.vlt $(TOP_RTL_FILES) $(TOP_MODELS) \
	  > $(TOP_BUILD)/lint.log 2>&1; \
	  grep -E "^%(Warning|Error)" $(TOP_BUILD)/lint.log | grep -F -e "$(firstword $(TOP_DATA_FILES))" \
	  $(foreach file,$(wordlist 2,99,$(TOP_DATA_FILES)),-e "$(file)") > $(TOP_BUILD)/lint.own || true; \
	  cat $(TOP_BUILD)/lint.own; test ! -s $(TOP_BUILD)/lint.own
	@printf '(* blackbox *)\nmodule fakeram7_64x256 (input clk, input ce_in, input we_in, input [5:0] addr_in, input [255:0] wd_in, output [255:0] rd_out);\nendmodule\n(* blackbox *)\nmodule ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\nendmodule\n' > $(TOP_BUILD)/boxes.sv
	@echo "lint: yosys read_slang"
	yosys -q -p "read_slang $(TOP_BUILD)/boxes.sv $(TOP_RTL_FILES) --top pfe_top; hierarchy -top pfe_top" \
	  > $(TOP_BUILD)/slang.log 2>&1 || { cat $(TOP_BUILD)/slang.log; exit 1; }
	@echo "lint: done"
