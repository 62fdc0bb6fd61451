ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/lane

COMMON := $(addprefix $(ROOT)/rtl/common/,tau_pkg.sv secded_pkg.sv tmr_voter.sv tmr_reg.sv tmr_copy.sv \
            tmr_reg_nr.sv sync_bit.sv reset_sync.sv secded_enc.sv secded_dec.sv tdp_ram.sv)
LANE   := $(addprefix $(ROOT)/rtl/lane/,lane_rx.sv deskew_reader.sv lane_array.sv) $(ROOT)/rtl/proc/pileup_entry.sv
MODELS := $(addprefix $(ROOT)/sim/ecp5/,DELAYF.sv IDDRX2F.sv ODDRX2F.sv ECLKSYNCB.sv CLKDIVF.sv)
TB     := $(CURDIR)/tb_lane.sv

# Overrides for the fault runs, which swap one file for a broken copy.
RTL_FILES ?= $(COMMON) $(LANE)
SEED      ?= 1
TIMEOUT   ?= 1800
JOBS      ?= 4

.PHONY: all lint icarus build run faults timing clean collisions

all:
	@mkdir -p $(BUILD)
	@pass=0; fail=0; \
	if $(MAKE) --no-print-directory lint > $(BUILD)/lint.log 2>&1; then pass=$$((pass+1)); \
	else fail=$$((fail+1)); echo "FAIL lint, see $(BUILD)/lint.log"; fi; \
	if $(MAKE) --no-print-directory icarus > $(BUILD)/icarus.log 2>&1; then pass=$$((pass+1)); \
	else fail=$$((fail+1)); echo "FAIL icarus, see $(BUILD)/icarus.log"; fi; \
	if $(MAKE) --no-print-directory build > $(BUILD)/build.log 2>&1; then \
	  timeout $(TIMEOUT) $(BUILD)/obj/Vtb_lane +verilator+seed+$(SEED) > $(BUILD)/run.log 2>&1; \
	  grep -E '^(FAIL|[0-9]+ ps:|tap upset)' $(BUILD)/run.log; \
	  line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/run.log | tail -1); \
	  if [ -n "$$line" ]; then \
	    pass=$$((pass + $$(echo $$line | cut -d' ' -f1))); fail=$$((fail + $$(echo $$line | cut -d' ' -f3))); \
	  else fail=$$((fail+1)); echo "FAIL simulation ended without a summary, see $(BUILD)/run.log"; fi; \
	  if $(BUILD)/obj/Vtb_lane +dump_frames 2>&1 | PYTHONPATH=$(ROOT)/model python3 $(CURDIR)/check_frames.py \
	     > $(BUILD)/frames.log 2>&1; then pass=$$((pass+1)); \
	  else fail=$$((fail+1)); echo "FAIL frames against the model, see $(BUILD)/frames.log"; fi; \
	else fail=$$((fail+1)); echo "FAIL build, see $(BUILD)/build.log"; fi; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

lint:
	verilator --lint-only -Wall $(CURDIR)/lint.vlt $(COMMON) $(LANE) --top-module lane_array
	verilator --lint-only -Wall --timing $(CURDIR)/lint.vlt $(MODELS) --top-module DELAYF
	verilator --lint-only -Wall --timing $(CURDIR)/lint.vlt $(MODELS) --top-module IDDRX2F
	verilator --lint-only -Wall --timing $(CURDIR)/lint.vlt $(MODELS) --top-module ODDRX2F
	verilator --lint-only -Wall --timing $(CURDIR)/lint.vlt $(MODELS) --top-module ECLKSYNCB
	verilator --lint-only -Wall --timing $(CURDIR)/lint.vlt $(MODELS) --top-module CLKDIVF

# The receiver must elaborate under Icarus for the four-state release run. The only
# message allowed is the note that an always_comb reading a struct field is woken by
# the whole struct, which changes no result.
ICARUS_RX ?= $(ROOT)/rtl/lane/lane_rx.sv

icarus:
	@mkdir -p $(BUILD)/icarus
	iverilog -g2012 -s lane_rx -o $(BUILD)/icarus/lane_rx.vvp $(COMMON) $(ICARUS_RX) \
	  > $(BUILD)/icarus/lane_rx.log 2>&1 || { cat $(BUILD)/icarus/lane_rx.log; exit 1; }
	@if grep -v 'sorry: constant selects in always_\* processes' $(BUILD)/icarus/lane_rx.log; then exit 1; fi
	@echo "icarus: lane_rx elaborates"

build:
	@mkdir -p $(BUILD)
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
	  --top-module tb_lane -Mdir $(BUILD)/obj -o Vtb_lane -CFLAGS -O2 -j $(JOBS) \
	  $(RTL_FILES) $(MODELS) $(TB)

# OPEN RAM COLLISIONS
# The deskew RAMs' open collision stops this run, so it fails until the collision is fixed.
collisions: build
	@timeout $(TIMEOUT) $(BUILD)/obj/Vtb_lane +verilator+seed+$(SEED) +collision_strict > $(BUILD)/collisions.log 2>&1; \
	 code=$$?; grep -m3 "collision" $(BUILD)/collisions.log; \
	 if [ $$code -eq 0 ] && grep -qE '^[0-9]+ passed, 0 failed$$' $(BUILD)/collisions.log; then echo "1 passed, 0 failed"; \
	 else echo "0 passed, 1 failed"; exit 1; fi

run: build
	$(BUILD)/obj/Vtb_lane +verilator+seed+$(SEED)

# FAULT RUNS
# Each fault is a broken copy of one RTL file. The testbench must fail on every one.
FAULTS := window reload crc retag

fault_window_file := deskew_reader.sv
fault_window_sed  := s/status_bad\[l\] = !cur.arrived\[l\] || /status_bad[l] = /
fault_reload_file := lane_rx.sv
fault_reload_sed  := s/      nxt.loadn     = 1.b0;/      nxt.loadn     = is_locked;/
fault_crc_file    := lane_rx.sv
fault_crc_sed     := s/crc_ok    <= crc_match;/crc_ok    <= 1;/
fault_retag_file  := lane_rx.sv
fault_retag_sed   := s/nxt.retag = tag_reload;/nxt.retag = tag_reload \&\& is_init;/

faults:
	@mkdir -p $(BUILD)/faults
	@caught=0; missed=0; \
	for f in $(FAULTS); do \
	  case $$f in \
	    window) file=$(fault_window_file); expr='$(fault_window_sed)';; \
	    reload) file=$(fault_reload_file); expr='$(fault_reload_sed)';; \
	    crc)    file=$(fault_crc_file);    expr='$(fault_crc_sed)';; \
	    retag)  file=$(fault_retag_file);  expr='$(fault_retag_sed)';; \
	  esac; \
	  dir=$(BUILD)/faults/$$f; mkdir -p $$dir; \
	  sed "$$expr" $(ROOT)/rtl/lane/$$file > $$dir/$$file; \
	  if cmp -s $$dir/$$file $(ROOT)/rtl/lane/$$file; then echo "fault $$f: edit did not apply"; missed=$$((missed+1)); continue; fi; \
	  files="$(COMMON) $$(for x in $(LANE); do if [ $$(basename $$x) = $$file ]; then echo $$dir/$$file; else echo $$x; fi; done | tr '\n' ' ')"; \
	  if ! $(MAKE) --no-print-directory build BUILD=$$dir RTL_FILES="$$files" > $$dir/build.log 2>&1; then \
	    echo "fault $$f: build failed"; missed=$$((missed+1)); continue; fi; \
	  timeout $(TIMEOUT) $$dir/obj/Vtb_lane +verilator+seed+$(SEED) > $$dir/run.log 2>&1; \
	  line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$dir/run.log | tail -1); \
	  if [ -n "$$line" ] && [ "$$(echo $$line | cut -d' ' -f3)" != 0 ]; then \
	    echo "fault $$f caught: $$line"; caught=$$((caught+1)); \
	  else echo "fault $$f missed: $${line:-no summary}"; missed=$$((missed+1)); fi; \
	done; \
	echo "$$caught passed, $$missed failed"; test $$missed -eq 0

# OUT-OF-CONTEXT TIMING
# TMR_REG selects the triplicated register used for the figures.
TMR_REG ?= $(ROOT)/rtl/common/tmr_reg.sv
OOC     := $(ROOT)/build/lane/ooc

timing:
	@mkdir -p $(OOC)
	cd $(OOC) && yosys -q -l lane_rx.synth.log -p "read_slang --best-effort-hierarchy --top lane_rx \
	  $(filter-out %tdp_ram.sv %tmr_reg.sv,$(COMMON)) $(TMR_REG) $(ROOT)/rtl/lane/lane_rx.sv; \
	  synth_ecp5 -nowidelut -top lane_rx -json lane_rx.json; stat"
	cd $(OOC) && nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	  --freq 150 --seed 1 --json lane_rx.json > lane_rx.pnr.log 2>&1 || true
	cd $(OOC) && yosys -q -l deskew_reader.synth.log -p "read_slang --best-effort-hierarchy --top deskew_reader \
	  $(filter-out %tdp_ram.sv %tmr_reg.sv,$(COMMON)) $(TMR_REG) $(ROOT)/rtl/lane/deskew_reader.sv; \
	  synth_ecp5 -nowidelut -top deskew_reader -json deskew_reader.json; stat"
	cd $(OOC) && nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	  --freq 90 --seed 1 --json deskew_reader.json > deskew_reader.pnr.log 2>&1 || true
	@for unit in lane_rx deskew_reader; do \
	  grep -q "Max frequency" $(OOC)/$$unit.pnr.log || { echo "$$unit: no timing result"; exit 1; }; \
	  grep -H -E "Max frequency|Total LUT4s|TRELLIS_FF:|DP16KD:" $(OOC)/$$unit.pnr.log; \
	done

clean:
	rm -rf $(BUILD)
