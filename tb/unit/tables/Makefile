SHELL := /bin/bash
ROOT  := $(abspath ../../..)
# Planted-bug runs point RTL_ROOT at a modified copy of rtl/.
RTL_ROOT ?= $(ROOT)
BUILD ?= $(ROOT)/build/unit/tables
JOBS  ?= 4

PROC   := $(addprefix $(RTL_ROOT)/rtl/proc/,table_arbiter.sv gain_tables.sv pileup_quiet_copy.sv quiet_sum.sv \
            pileup_median.sv pileup.sv table_port.sv proc_counters.sv spy.sv)
PACKAGES := $(RTL_ROOT)/rtl/common/tau_pkg.sv $(RTL_ROOT)/rtl/common/secded_pkg.sv
COMMON   := $(PACKAGES) $(filter-out $(PACKAGES),$(wildcard $(RTL_ROOT)/rtl/common/*.sv))
RTL    := $(COMMON) $(PROC)

VERILATOR := verilator --binary --timing -O2 -Wno-fatal --timescale 1ns/1ps -j $(JOBS) -I$(CURDIR) --Mdir

.PHONY: all test lint selftest clean
all: lint test

lint:
	for top in table_arbiter gain_tables table_port proc_counters spy; do \
	  verilator --lint-only -Wall lint.vlt $(RTL) --top-module $$top || exit 1; done

# The benches run on past the design's own error checks, so every run ends with its result
# line, and summary.sh counts each error line as a failure. The limit is high because a
# planted fault can fire a check twice in every event.
# The issue_in_reset run must give the read-ahead message once and no other error.
ERRORS := +verilator+error+limit+1000000
READ_AHEAD_MESSAGE := gain_tables: read decided a cycle ahead differs from the read issue

test: $(BUILD)/arbiter/Vtb_arbiter $(BUILD)/tables/Vtb_tables
	@set -o pipefail; \
	 $(BUILD)/arbiter/Vtb_arbiter $(ERRORS) | tee $(BUILD)/arbiter.log; a=$$?; \
	 $(BUILD)/tables/Vtb_tables $(ERRORS) | tee $(BUILD)/tables.log; b=$$?; \
	 $(BUILD)/tables/Vtb_tables +issue_in_reset $(ERRORS) > $(BUILD)/issue_in_reset_run.log 2>&1; \
	 grep -E '%Error|passed, ' $(BUILD)/issue_in_reset_run.log; \
	 if [ "$$(grep -c '%Error' $(BUILD)/issue_in_reset_run.log)" -eq 1 ] \
	    && grep -q '%Error.*$(READ_AHEAD_MESSAGE)' $(BUILD)/issue_in_reset_run.log \
	    && grep -qE '^[0-9]+ passed, 0 failed$$' $(BUILD)/issue_in_reset_run.log; \
	 then echo "1 passed, 0 failed"; else echo "FAIL read-ahead check on an issue through a reset"; \
	   echo "0 passed, 1 failed"; fi > $(BUILD)/issue_in_reset.log; \
	 sh summary.sh $(BUILD)/arbiter.log $(BUILD)/tables.log $(BUILD)/issue_in_reset.log && test $$a -eq 0 -a $$b -eq 0

$(BUILD)/arbiter/Vtb_arbiter: $(RTL) tb_arbiter.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) $(BUILD)/arbiter $(RTL) tb_arbiter.sv --top-module tb_arbiter > $(BUILD)/arbiter_build.log 2>&1 \
	  || (tail -30 $(BUILD)/arbiter_build.log; false)

$(BUILD)/tables/Vtb_tables: $(RTL) tb_tables.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) $(BUILD)/tables $(RTL) tb_tables.sv --top-module tb_tables > $(BUILD)/tables_build.log 2>&1 \
	  || (tail -30 $(BUILD)/tables_build.log; false)

selftest:
	python3 plant.py planted.txt $(BUILD) $(CURDIR) test $(ROWS)

clean:
	rm -rf $(BUILD)
