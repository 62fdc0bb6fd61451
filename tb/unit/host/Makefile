ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/host
RTL   := $(ROOT)/rtl
HOST  ?= $(RTL)/host
JOBS  ?= 4

SOURCES := $(RTL)/common/tau_pkg.sv $(RTL)/common/secded_pkg.sv \
           $(HOST)/eth_pkg.sv $(HOST)/host_pkg.sv \
           $(filter-out %_pkg.sv,$(wildcard $(RTL)/common/*.sv)) \
           $(filter-out %_pkg.sv,$(wildcard $(HOST)/*.sv))
MODELS  := $(ROOT)/sim/ecp5/IDDRX1F.sv $(ROOT)/sim/ecp5/ODDRX1F.sv $(ROOT)/sim/ecp5/DCCA.sv $(ROOT)/sim/ecp5/OSCG.sv
BENCH   := $(ROOT)/tb/common/rgmii_host.sv table_stub.sv tb_host.sv

.PHONY: all lint test mutants timing clean ramcheck collisions

all: lint test

lint:
	verilator --lint-only -Wall lint.vlt -I$(RTL)/common $(SOURCES) $(ROOT)/sim/ecp5/DCCA.sv --top-module host_block

$(BUILD)/obj/Vtb_host: $(SOURCES) $(MODELS) $(BENCH) tests.svh lint.vlt
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps lint.vlt \
	  -I. -I$(RTL)/common --top-module tb_host -Mdir $(BUILD)/obj -o Vtb_host \
	  $(SOURCES) $(MODELS) $(BENCH) > $(BUILD)/build.log 2>&1 || (tail -40 $(BUILD)/build.log; exit 1)

# The second run forces the copy interlock off and passes only if the bench catches the change.
# The ring runs read with the receive clock 0.4 ns before and after clk_eth.
test: $(BUILD)/obj/Vtb_host
	@cd $(BUILD) && ./obj/Vtb_host > main.log 2>&1; echo "exit $$?" >> main.log
	@cd $(BUILD) && ./obj/Vtb_host +no_interlock > interlock.log 2>&1; echo "exit $$?" >> interlock.log
	@cd $(BUILD) && ./obj/Vtb_host +only_ring_phase +rgmii_rx_delay_ps=1600 > ring_early.log 2>&1; \
	  echo "exit $$?" >> ring_early.log
	@cd $(BUILD) && ./obj/Vtb_host +only_ring_phase +rgmii_rx_delay_ps=2400 > ring_late.log 2>&1; \
	  echo "exit $$?" >> ring_late.log
	@python3 summary.py $(BUILD)/main.log $(BUILD)/interlock.log $(BUILD)/ring_early.log $(BUILD)/ring_late.log

# OPEN RAM COLLISIONS
# The register file's open collision stops this run, so it fails until the collision is fixed.
collisions: $(BUILD)/obj/Vtb_host
	@cd $(BUILD) && ./obj/Vtb_host +collision_strict > collisions.log 2>&1; echo "exit $$?" >> collisions.log
	@grep -m3 "collision" $(BUILD)/collisions.log || true
	@grep -q "^SUMMARY .* 0 failed" $(BUILD)/collisions.log && grep -q "^exit 0" $(BUILD)/collisions.log \
	  && echo "1 passed, 0 failed" || { echo "0 passed, 1 failed"; exit 1; }

# PLANTED BUGS
# Each mutant copies the RTL with one planted bug and passes only when the bench fails on it.
MUTANTS := repeat fcs unavailable vote frame hold step gray double ready commit pad last drain gap \
           late early nolimit wrap uncounted recount

mutants: $(MUTANTS:%=$(BUILD)/mutant_%/caught)
	@echo "$(words $(MUTANTS)) planted bugs caught"

$(BUILD)/mutant_%/caught: $(SOURCES) $(MODELS) $(BENCH) tests.svh mutants.py
	rm -rf $(BUILD)/mutant_$*
	mkdir -p $(BUILD)/mutant_$*
	cp -r $(RTL)/host $(BUILD)/mutant_$*/host
	python3 mutants.py $* $(BUILD)/mutant_$*/host
	$(MAKE) --no-print-directory HOST=$(BUILD)/mutant_$*/host BUILD=$(BUILD)/mutant_$* \
	  $(BUILD)/mutant_$*/obj/Vtb_host
	cd $(BUILD)/mutant_$* && ./obj/Vtb_host > main.log 2>&1; true
	@grep -q "^SUMMARY [0-9]* passed, [1-9][0-9]* failed" $(BUILD)/mutant_$*/main.log \
	  && { echo "mutant $* caught:"; grep "^FAIL" $(BUILD)/mutant_$*/main.log | head -3; touch $@; } \
	  || { echo "mutant $* not caught"; exit 1; }

clean:
	rm -rf $(BUILD)

# OUT-OF-CONTEXT TIMING
timing: $(BUILD)/timing/report.json

$(BUILD)/timing/host_block.json: $(SOURCES)
	mkdir -p $(BUILD)/timing
	yosys -q -l $(BUILD)/timing/synth.log -p "read_slang --best-effort-hierarchy -I$(RTL)/common $(SOURCES) --top host_block; \
	  synth_ecp5 -nowidelut -top host_block -json $@; tee -o $(BUILD)/timing/stat.txt stat"

$(BUILD)/timing/report.json: $(BUILD)/timing/host_block.json clocks.py
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed 1 \
	  --json $< --pre-pack clocks.py --report $@ --log $(BUILD)/timing/pnr.log

# RAM COPIES IN THE NETLIST
# The second build votes one copy three times and passes only if the check rejects it.
SYNTH_FILES = $(shell cd $(ROOT) && python3 flow/filelist.py host_block rtl/*/*_pkg.sv $$(ls rtl/*/*.sv | grep -v _pkg.sv))

ramcheck: $(BUILD)/netlist/host_block.json $(BUILD)/onecopy/rejected
	python3 check_ram_copies.py $<

$(BUILD)/netlist/host_block.json: $(SOURCES)
	mkdir -p $(BUILD)/netlist
	cd $(ROOT) && TOP=host_block OUT=$(BUILD)/netlist FILES="$(SYNTH_FILES)" yosys -q -c flow/synth.tcl

$(BUILD)/onecopy/rejected: $(SOURCES) check_ram_copies.py
	rm -rf $(BUILD)/onecopy
	mkdir -p $(BUILD)/onecopy
	sed 's/\.b(copy_data\[1\]), \.c(copy_data\[2\])/.b(copy_data[0]), .c(copy_data[0])/' $(RTL)/host/ctrl_regs.sv > $(BUILD)/onecopy/ctrl_regs.sv
	! cmp -s $(RTL)/host/ctrl_regs.sv $(BUILD)/onecopy/ctrl_regs.sv
	cd $(ROOT) && TOP=host_block OUT=$(BUILD)/onecopy \
	  FILES="$(subst rtl/host/ctrl_regs.sv,$(BUILD)/onecopy/ctrl_regs.sv,$(SYNTH_FILES))" yosys -q -c flow/synth.tcl
	! python3 check_ram_copies.py $(BUILD)/onecopy/host_block.json
	touch $@
