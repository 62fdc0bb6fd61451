ROOT     := $(abspath ../..)
BUILD    ?= $(ROOT)/build/netlist
RTL_ROOT ?= $(ROOT)
SYNTH ?= $(ROOT)/build/synth
JOBS  ?= 4

# SOURCES
# Logic cells come from the installed yosys, read where it keeps them, and the
# MDIO tristate stays a generic yosys cell. The block RAM and multiplier are
# black boxes there, so their models live here.
SHARE   := $(shell yosys-config --datdir)
CELLS   := $(SHARE)/ecp5
MODELS  := $(sort $(wildcard $(RTL_ROOT)/sim/ecp5/*.sv)) DP16KD.sv MULT18X18D.sv
BENCH   := $(ROOT)/tb/common/rgmii_host.sv tb_netlist.sv
PACKAGES := $(addprefix $(RTL_ROOT)/rtl/,common/tau_pkg.sv common/secded_pkg.sv host/eth_pkg.sv host/host_pkg.sv)
RTL      := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard $(RTL_ROOT)/rtl/*/*.sv)))

VERILATOR := verilator --binary --timing -O1 -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
             -Wno-MULTIDRIVEN --timescale 1ps/1ps --top-module tb_netlist

.PHONY: all rtl selfcheck smoke smoke-build smoke-selfcheck clean
all: $(BUILD)/netlist/Vtb_netlist
	@sh run.sh $(BUILD)/netlist

# Runs the same bench on the RTL, to check the bench itself.
rtl: $(BUILD)/rtl/Vtb_netlist
	@sh run.sh $(BUILD)/rtl

# PLANTED FAULT
# The bench on the RTL with a wrong identity word must fail.
selfcheck:
	@mkdir -p $(BUILD)/planted
	@python3 ../fourstate/plant.py planted.txt ident $(ROOT) $(BUILD)/planted/src > $(BUILD)/planted/run.log 2>&1 && \
	  $(MAKE) --no-print-directory rtl RTL_ROOT=$(BUILD)/planted/src BUILD=$(BUILD)/planted >> $(BUILD)/planted/run.log 2>&1; \
	  echo "exit $$?" >> $(BUILD)/planted/run.log
	@if grep -q '^plant: ' $(BUILD)/planted/run.log && grep -q '^FAIL identity' $(BUILD)/planted/run.log \
	    && ! grep -q '^exit 0$$' $(BUILD)/planted/run.log; then \
	  echo "caught ident: $$(grep -m1 '^FAIL identity' $(BUILD)/planted/run.log)"; echo "1 passed, 0 failed"; \
	else echo "FAIL ident not caught, see $(BUILD)/planted/run.log"; echo "0 passed, 1 failed"; exit 1; fi

# NETLIST
$(SYNTH)/tau_top.json:
	$(MAKE) -C $(ROOT) synth

$(BUILD)/tau_top.v: $(SYNTH)/tau_top.json
	@mkdir -p $(BUILD)
	@test -d $(CELLS) || { echo "no yosys cell library at $(CELLS)"; echo "0 passed, 1 failed"; exit 1; }
	TMPDIR=/tmp yosys -q -p "read_json $<; write_verilog -noattr $@.tmp"
	@mv $@.tmp $@

# BUILDS
$(BUILD)/netlist/Vtb_netlist: $(BUILD)/tau_top.v $(MODELS) $(BENCH)
	@mkdir -p $(BUILD)/netlist
	@start=$$(date +%s); \
	$(VERILATOR) -I$(CELLS) --Mdir $(BUILD)/netlist/obj -o ../Vtb_netlist \
	  $(CELLS)/common_sim.vh $(CELLS)/ccu2c_sim.vh $(SHARE)/simcells.v $(MODELS) $(BUILD)/tau_top.v $(BENCH) \
	  > $(BUILD)/netlist/build.log 2>&1 || { tail -30 $(BUILD)/netlist/build.log; echo "0 passed, 1 failed"; exit 1; }; \
	echo "netlist build $$(( $$(date +%s) - start )) s"

$(BUILD)/rtl/Vtb_netlist: $(RTL) $(MODELS) $(BENCH)
	@mkdir -p $(BUILD)/rtl
	$(VERILATOR) --Mdir $(BUILD)/rtl/obj -o ../Vtb_netlist $(RTL) $(MODELS) $(BENCH) \
	  > $(BUILD)/rtl/build.log 2>&1 || { tail -30 $(BUILD)/rtl/build.log; echo "0 passed, 1 failed"; exit 1; }

# TOP-LEVEL SMOKE CASE
# The smoke case of tb/top with the netlist in place of the RTL, built and judged by the
# rules of tb/top. TB_NETLIST leaves out the tests that reach into the design, which are
# not selected here and fail if they are.
TOP     := $(ROOT)/tb/top
SMOKE   := $(ROOT)/tests/cases/smoke
SMOKE_TESTS   := latency case_files config_load alignment case_outputs spy counters lane_counters
SMOKE_TIMEOUT ?= 5400
NETLIST_FILES := $(CELLS)/common_sim.vh $(CELLS)/ccu2c_sim.vh $(SHARE)/simcells.v $(abspath $(MODELS)) \
                 $(BUILD)/tau_top.v $(ROOT)/tb/common/rgmii_host.sv
TOP_MAKE := $(MAKE) --no-print-directory -C $(TOP) BUILD=$(BUILD)/smoke JOBS=$(JOBS) \
            RTL_FILES="$(NETLIST_FILES)" UPSET_FILES= TRACE_FILES= MAIN_CLASS=Vtb_top___024root \
            VERILATOR="$(subst tb_netlist,tb_top,$(VERILATOR)) -I$(CELLS) -DTB_NETLIST"

comma := ,

# A run writes its exit code and wall time at the end of its log.
smoke_run = cd $(BUILD)/smoke && start=$$(date +%s); \
  timeout $(SMOKE_TIMEOUT) ./rtl/Vtb_top +case=$(1) +test=ci +only=$(2) +clkdivf_phase=0 +seed=1 \
    +spy=$(BUILD)/smoke/spy/smoke.txt > $(3) 2>&1; \
  echo "exit $$?" >> $(3); echo "wall $$(( $$(date +%s) - start )) s" >> $(3)

smoke-build: $(BUILD)/tau_top.v
	@start=$$(date +%s); \
	$(TOP_MAKE) $(BUILD)/smoke/rtl/Vtb_top $(BUILD)/smoke/spy/smoke.txt || exit 1; \
	echo "smoke build $$(( $$(date +%s) - start )) s"

smoke: smoke-build
	@rm -f $(BUILD)/smoke/smoke.log
	@$(call smoke_run,$(SMOKE),spy$(comma)lane_counters,smoke.log)
	@grep -E '^case ' $(BUILD)/smoke/smoke.log || true
	@sh $(TOP)/summary.sh -r "$(SMOKE_TESTS)" $(BUILD)/smoke/smoke.log

# PLANTED EXPECTED WORD
# The status word of the first frame without candidates is changed in a copy of the case, and
# case_outputs must fail on that frame. The frame must have passed in the log of the last clean
# smoke run, so that the failure comes from the planted word alone, and a missing log fails.
BAD_CASE  := $(BUILD)/smoke/bad_case
CLEAN_LOG := $(BUILD)/smoke/smoke.log

smoke-selfcheck: smoke-build
	@rm -rf $(BAD_CASE) $(BUILD)/smoke/bad.log && cp -r $(SMOKE) $(BAD_CASE)
	@awk -v H=0123456789ABCDEF '!done && $$1 !~ /^#/ && substr($$4, 1, 24) == "05A05A05A05A05A05A05A05A" { \
	   digit = substr($$4, 27, 1); \
	   $$4 = substr($$4, 1, 26) substr(H, index(H, digit) % 16 + 1, 1) substr($$4, 28); \
	   done = 1; print "event " $$1 " output " $$2 > "/dev/stderr" } { print }' \
	  $(SMOKE)/expected.txt > $(BAD_CASE)/expected.txt 2> $(BAD_CASE)/planted.txt
	@planted=$$(cat $(BAD_CASE)/planted.txt); \
	if [ -z "$$planted" ] || ! grep -q '^exit ' $(CLEAN_LOG) 2>/dev/null || grep -q "ERROR case_outputs: $$planted:" $(CLEAN_LOG); then \
	  echo "FAIL no clean smoke log, or the planted frame ($$planted) already fails in $(CLEAN_LOG)"; \
	  echo "0 passed, 1 failed"; exit 1; fi
	@$(call smoke_run,$(BAD_CASE),lane_counters,bad.log)
	@planted=$$(cat $(BAD_CASE)/planted.txt); log=$(BUILD)/smoke/bad.log; \
	if grep -q "ERROR case_outputs: $$planted:" $$log && \
	   grep -q '^case_outputs *FAILED' $$log && ! grep -q '^exit 0$$' $$log; then \
	  echo "caught: $$(grep -m1 "ERROR case_outputs: $$planted:" $$log | cut -c1-160)"; echo "1 passed, 0 failed"; \
	else echo "FAIL planted word ($$planted) not caught, see $$log"; echo "0 passed, 1 failed"; exit 1; fi

clean:
	rm -rf $(BUILD)
