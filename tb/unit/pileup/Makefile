SHELL := /bin/bash
ROOT  := $(abspath ../../..)
# Planted-bug runs point RTL_ROOT at a modified copy of rtl/.
RTL_ROOT ?= $(ROOT)
BUILD ?= $(ROOT)/build/unit/pileup
JOBS  ?= 8

PACKAGES := $(RTL_ROOT)/rtl/common/tau_pkg.sv $(RTL_ROOT)/rtl/common/secded_pkg.sv
COMMON   := $(PACKAGES) $(filter-out $(PACKAGES),$(wildcard $(RTL_ROOT)/rtl/common/*.sv))
RTL    := $(COMMON) $(addprefix $(RTL_ROOT)/rtl/proc/,table_arbiter.sv pileup_entry.sv pileup_quiet_copy.sv quiet_sum.sv \
            pileup_median.sv pileup.sv)
READER := $(RTL_ROOT)/rtl/lane/deskew_reader.sv

VERILATOR := verilator --binary --timing -O2 -Wno-fatal --timescale 1ns/1ps -j $(JOBS) --Mdir

# The model writes the trace case at test time. A missing model fails the target.
CASE     ?= $(BUILD)/case
GEN_ARGS := --events 40 --seed 7 --crc-error 5:3 --crc-error 9:20 --crc-error 9:21 --disable-lane 7 \
            --dead-lane 12:14:16 --dead-lane 30:25:25 --tie 20 --spike 22

.PHONY: all test lint selftest upset-selfcheck clean
all: lint test

lint:
	verilator --lint-only -Wall lint.vlt $(RTL) --top-module pileup
	verilator --lint-only -Wall lint.vlt $(RTL) --top-module pileup_entry

test: $(BUILD)/obj/Vtb_pileup $(BUILD)/trace/Vtb_trace $(BUILD)/upset/Vtb_upset $(BUILD)/stimulus.txt \
      $(BUILD)/stimulus_top.txt
	@set -o pipefail; \
	 $(BUILD)/obj/Vtb_pileup | tee $(BUILD)/test.log; a=$$?; \
	 $(BUILD)/trace/Vtb_trace +stimulus=$(BUILD)/stimulus.txt | tee $(BUILD)/trace.log; b=$$?; \
	 $(BUILD)/trace/Vtb_trace +stimulus=$(BUILD)/stimulus_top.txt | tee $(BUILD)/trace_top.log; d=$$?; \
	 $(BUILD)/upset/Vtb_upset | tee $(BUILD)/upset.log; c=$$?; \
	 sh ../tables/summary.sh $(BUILD)/test.log $(BUILD)/trace.log $(BUILD)/trace_top.log $(BUILD)/upset.log \
	   && test $$a -eq 0 -a $$b -eq 0 -a $$c -eq 0 -a $$d -eq 0

# Each upset again alone, with every copy of its bit flipped. Upsets 0 to 5
# hit the single registers of the decode path and upset 6 the register of
# coded read words, which the check corrects, and they must still leave the
# history alone. Every later one must then reach it, or the test could not
# tell a masked upset from one that never mattered.
DECODE_UPSETS := 7
UPSETS        := 26

upset-selfcheck: $(BUILD)/upset/Vtb_upset
	@seen=0; wrong=0; \
	 for n in $$(seq 0 $$(($(UPSETS) - 1))); do \
	   $(BUILD)/upset/Vtb_upset +flip_all +only=$$n > $(BUILD)/upset_all_$$n.log 2>&1; \
	   grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/upset_all_$$n.log \
	     || { echo "upset $$n: no result line"; wrong=$$((wrong + 1)); continue; }; \
	   line=$$(grep -E "^FAIL upset $$n .*cycles differ" $(BUILD)/upset_all_$$n.log); \
	   if [ $$n -lt $(DECODE_UPSETS) ]; then \
	     if [ -n "$$line" ]; then echo "$$line (decode path)"; wrong=$$((wrong + 1)); fi; \
	   elif [ -n "$$line" ]; then echo "$$line"; seen=$$((seen + 1)); \
	   else echo "upset $$n: no difference with every copy flipped"; wrong=$$((wrong + 1)); fi; \
	 done; \
	 echo "$$seen passed, $$wrong failed"; \
	 test $$wrong -eq 0 -a $$seen -eq $$(($(UPSETS) - $(DECODE_UPSETS)))

$(BUILD)/stimulus.txt: trace_stimulus.py
	@mkdir -p $(BUILD)
	cd $(ROOT)/model && python3 -m taumodel gen $(CASE) $(GEN_ARGS) --trace > $(BUILD)/model.log 2>&1 \
	  || (cat $(BUILD)/model.log; false)
	python3 trace_stimulus.py $(CASE) $@

# Under the default ceilings (64) no quiet code reaches 768, so a second case
# raises them and takes objects of 100 to 300 GeV to put quiet cells in the top
# exponent. Its stimulus step fails when the case has no such cell.
CASE_TOP     ?= $(BUILD)/case_top
GEN_TOP_ARGS := --events 40 --seed 7 --objects 4 --et-range 100:300 --ceilings 1000:900

$(BUILD)/stimulus_top.txt: trace_stimulus.py
	@mkdir -p $(BUILD)
	cd $(ROOT)/model && python3 -m taumodel gen $(CASE_TOP) $(GEN_TOP_ARGS) --trace > $(BUILD)/model_top.log 2>&1 \
	  || (cat $(BUILD)/model_top.log; false)
	python3 trace_stimulus.py $(CASE_TOP) $@ --top-quiet-min 1

$(BUILD)/trace/Vtb_trace: $(RTL) tb_trace.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) $(BUILD)/trace $(RTL) tb_trace.sv --top-module tb_trace > $(BUILD)/trace_build.log 2>&1 || (tail -30 $(BUILD)/trace_build.log; false)

$(BUILD)/upset/Vtb_upset: $(RTL) $(READER) tb_upset.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) $(BUILD)/upset $(RTL) $(READER) tb_upset.sv --top-module tb_upset > $(BUILD)/upset_build.log 2>&1 || (tail -30 $(BUILD)/upset_build.log; false)

$(BUILD)/obj/Vtb_pileup: $(RTL) tb_pileup.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) $(BUILD)/obj $(RTL) tb_pileup.sv --top-module tb_pileup > $(BUILD)/build.log 2>&1 || (tail -30 $(BUILD)/build.log; false)

selftest:
	python3 ../tables/plant.py planted.txt $(BUILD) $(CURDIR) test $(ROWS)

clean:
	rm -rf $(BUILD)
