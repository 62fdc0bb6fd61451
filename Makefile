# TOOLS
PYTHON    ?= python3
YOSYS     ?= yosys
NEXTPNR   ?= nextpnr-ecp5
ECPPACK   ?= ecppack
VERILATOR ?= verilator

# DESIGN
BUILD  ?= build
TOP    := tau_top
# Seed 1 never leaves the placer's strict legalisation on the netlist of 4a0bfb7
# (runs/38), nor seeds 7 and 8 on 5211379 (runs/39), so the committed seed is 3.
# SEEDS are the out-of-context seeds.
SEED      ?= 3
PNR_SEEDS ?= 3 6 13 14
SEEDS     ?= 1 2 3 4
LPF    := flow/tau.lpf
OPTS   := $(shell cat flow/nextpnr.opts)
JOBS   ?= 15

RTL_PKG := $(sort $(wildcard rtl/*/*_pkg.sv))
RTL     ?= $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*/*.sv)))
MODELS  := $(sort $(wildcard sim/ecp5/*.sv))
STAMP    = $(PYTHON) flow/stamp.py

SYNTH := $(BUILD)/synth
PACK  := $(BUILD)/pack
PNR   := $(BUILD)/pnr
OOC   := $(BUILD)/ooc

.PHONY: all ci lint model-test flow-test unit sim sim-build synth tmr-check lpf-check pins pins-check pack \
        ooc pnr bitstream release release-clear release-pnr results planted upset four-state clean FORCE
.DELETE_ON_ERROR:

all: synth

# LINT
# Every module is linted as its own top with only the files it needs, so units
# that tau_core does not instantiate yet are covered too. MODULES narrows the
# set, and the runs go side by side.
MODULES ?=
LINT     = $(VERILATOR) --lint-only -Wall --timing --timescale 1ns/1ps -y sim/ecp5 flow/lint.vlt

lint:
	@test -n "$(RTL)" || { echo "lint: no RTL found"; exit 1; }
	@mkdir -p $(BUILD)/lint && rm -f $(BUILD)/lint/*.log
	@modules="$(MODULES)"; \
	test -n "$$modules" || modules=$$(sed -n 's/^\s*module\s\+\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' $(filter-out $(RTL_PKG),$(RTL))); \
	test -n "$$modules" || { echo "lint: no module found"; exit 1; }; \
	for module in $$modules; do echo $$module; done | \
	  xargs -P $(JOBS) -I{} sh -c 'files=$$($(PYTHON) flow/filelist.py {} $(RTL)) && \
	    $(LINT) $$files --top-module {} > $(BUILD)/lint/{}.log 2>&1 || { echo "lint: {} FAILED"; cat $(BUILD)/lint/{}.log; exit 1; }'; \
	fail=$$?; \
	if test -z "$(MODULES)"; then \
	  for model in $(MODELS); do \
	    $(VERILATOR) --lint-only -Wall --timing flow/lint.vlt $$model || { echo "lint: $$model FAILED"; fail=1; }; \
	  done; \
	fi; \
	test $$fail = 0 && echo "lint: $$(echo $$modules | wc -w) modules clean"

# TESTS
model-test:
	$(PYTHON) -m pytest -q tests/model

flow-test:
	$(PYTHON) -m pytest -q flow/tests

unit:
	@dirs="$(sort $(dir $(wildcard tb/unit/*/Makefile)))"; \
	test -n "$$dirs" || { echo "unit: no unit testbench found under tb/unit"; exit 1; }; \
	mkdir -p $(BUILD); \
	for dir in $$dirs; do \
	  ( $(MAKE) -C $$dir > $(BUILD)/unit_$$(basename $$dir).log 2>&1; echo $$? > $(BUILD)/unit_$$(basename $$dir).rc ) & \
	done; \
	wait; \
	fail=0; \
	for dir in $$dirs; do \
	  name=$$(basename $$dir); tail -3 $(BUILD)/unit_$$name.log; \
	  test "$$(cat $(BUILD)/unit_$$name.rc)" = 0 || { echo "unit: $$dir FAILED"; fail=1; }; \
	done; \
	test $$fail = 0

unit-%:
	$(MAKE) -C tb/unit/$*

sim:
	$(MAKE) -C tb/top ci

sim-build:
	$(MAKE) -C tb/top build

four-state:
	$(MAKE) -C tb/fourstate

# The short upset draw runs the simulator of sim (built here when missing) and counts the
# protected bits in the netlist of synth.
upset: $(SYNTH)/$(TOP).json
	$(MAKE) -C tb/upset short NETLIST=$(abspath $<)

# SYNTHESIS
$(SYNTH)/inputs.sha: FORCE
	@$(STAMP) $@ $(RTL) flow/synth.tcl -s "$(TOP)" -s "$$($(YOSYS) -V)"

$(SYNTH)/$(TOP).json: $(SYNTH)/inputs.sha
	@mkdir -p $(SYNTH)
	TOP=$(TOP) OUT=$(SYNTH) FILES="$(RTL)" $(YOSYS) -q -l $(SYNTH)/yosys.log -c flow/synth.tcl
	$(PYTHON) flow/synth_report.py $(SYNTH)/stat.json > $(SYNTH)/utilization.txt

synth: $(SYNTH)/$(TOP).json
	@cat $(SYNTH)/utilization.txt

tmr-check: $(SYNTH)/$(TOP).json
	$(PYTHON) flow/check_tmr.py $<

# CONSTRAINTS
pins:
	$(PYTHON) flow/pinplan.py

pins-check:
	$(PYTHON) flow/pinplan.py --check

lpf-check: $(SYNTH)/$(TOP).json
	$(PYTHON) flow/check_lpf.py $(LPF) $<

# PACK
$(PACK)/inputs.sha: $(SYNTH)/$(TOP).json FORCE
	@$(STAMP) $@ $(SYNTH)/$(TOP).json $(LPF) flow/nextpnr.opts flow/check_pack.py flow/check_globals.py -s "$$($(NEXTPNR) --version 2>&1)"

$(PACK)/pack.log: $(PACK)/inputs.sha
	@mkdir -p $(PACK)
	$(NEXTPNR) $(OPTS) --lpf $(LPF) --json $(SYNTH)/$(TOP).json --pack-only --log $@.tmp \
	  > /dev/null 2>&1 || { grep -E '^ERROR' $@.tmp; }
	$(PYTHON) flow/check_pack.py $@.tmp
	$(PYTHON) flow/check_globals.py $(SYNTH)/$(TOP).json $@.tmp
	mv $@.tmp $@

pack: $(PACK)/pack.log

# OUT-OF-CONTEXT TIMING
# UNITS narrows the run to some units of flow/ooc_units.txt.
UNITS ?=

ooc:
	$(PYTHON) flow/ooc.py --units flow/ooc_units.txt --build $(OOC) --seeds "$(SEEDS)" --jobs $(JOBS) --only "$(UNITS)" $(RTL)

# PLACE AND ROUTE
# flow/floorplan.py binds each receiver's reset request flip-flops beside its
# lane's pin. The copy regions of flow/regions.py stall the placer's
# refinement on the whole design and are not used.
PREPLACE ?= flow/floorplan.py

$(PNR)/inputs.sha: $(SYNTH)/$(TOP).json FORCE
	@$(STAMP) $@ $(SYNTH)/$(TOP).json $(LPF) flow/nextpnr.opts $(PREPLACE) flow/pnr_report.py flow/check_crossings.py -s "$(SEED)" -s "$(PREPLACE)" -s "$$($(NEXTPNR) --version 2>&1)"

$(PNR)/$(TOP).config: $(PNR)/inputs.sha
	@mkdir -p $(PNR)
	@# A run that fails timing still writes its report, so the summary and the
	@# crossing check are made before the result is judged.
	$(NEXTPNR) $(OPTS) --lpf $(LPF) --json $(SYNTH)/$(TOP).json --seed $(SEED) \
	  $(if $(PREPLACE),--pre-place $(PREPLACE)) --report $(PNR)/report.json --textcfg $@.tmp --log $(PNR)/nextpnr.log \
	  > /dev/null 2>&1; echo $$? > $(PNR)/nextpnr.rc
	$(PYTHON) flow/pnr_report.py $(PNR)/report.json $(PNR)/nextpnr.log > $(PNR)/summary.txt; \
	  $(PYTHON) flow/check_crossings.py $(PNR)/report.json > $(PNR)/crossings.txt; \
	  cat $(PNR)/summary.txt $(PNR)/crossings.txt
	@test "$$(cat $(PNR)/nextpnr.rc)" = 0 || { grep -E '^ERROR' $(PNR)/nextpnr.log; exit 1; }
	$(PYTHON) flow/check_crossings.py $(PNR)/report.json > /dev/null
	$(PYTHON) flow/pnr_report.py $(PNR)/report.json $(PNR)/nextpnr.log > /dev/null
	mv $@.tmp $@

pnr: $(PNR)/$(TOP).config

$(PNR)/$(TOP).bit: $(PNR)/$(TOP).config
	$(ECPPACK) --compress --input $< --bit $@

bitstream: $(PNR)/$(TOP).bit

# RELEASE
# Four seeds side by side, each in its own folder with its own run status. The
# gate passes when the committed seed and one other meet every clock, hold and
# crossing, and the bitstream is packed from the committed seed's routed result.
RELEASE_PNR    = $(BUILD)/pnr-seed$(SEED)
RELEASE_RECORD = $(BUILD)/release.txt

release: release-clear lint model-test unit sim synth tmr-check lpf-check pack
	$(MAKE) --no-print-directory release-pnr

# The gate's record of the committed seed's configuration and its hash is put in place only
# when the whole release passes, and flow/multiboot.mk packs that configuration by default.
# A new release withdraws the last record before its first check.
release-clear:
	@rm -f $(RELEASE_RECORD) $(RELEASE_RECORD).tmp

# A seed that stalls in the placer's legalisation would hold the release for ever, so each
# seed is stopped after PNR_TIMEOUT seconds and then counts as failed.
PNR_TIMEOUT ?= 21600

release-pnr: release-clear
	@mkdir -p $(BUILD)
	@for seed in $(PNR_SEEDS); do \
	  rm -f $(BUILD)/pnr-seed$$seed.rc; \
	  ( timeout $(PNR_TIMEOUT) $(MAKE) --no-print-directory pnr SEED=$$seed PNR=$(BUILD)/pnr-seed$$seed \
	      > $(BUILD)/pnr-seed$$seed.log 2>&1; \
	    echo $$? > $(BUILD)/pnr-seed$$seed.rc ) & \
	done; \
	wait
	$(PYTHON) flow/release_gate.py --build $(BUILD) --committed $(SEED) --seeds "$(PNR_SEEDS)" --record $(RELEASE_RECORD).tmp
	$(MAKE) --no-print-directory ooc
	$(ECPPACK) --compress --input $(RELEASE_PNR)/$(TOP).config --bit $(RELEASE_PNR)/$(TOP).bit
	mv $(RELEASE_RECORD).tmp $(RELEASE_RECORD)

# Every result from committed files alone, in a fresh build folder.
results:
	rm -rf $(BUILD)/synth $(BUILD)/pack $(BUILD)/pnr* $(BUILD)/ooc $(BUILD)/planted
	$(MAKE) --no-print-directory release

# PLANTED FAULTS
planted: $(SYNTH)/$(TOP).json
	$(PYTHON) flow/mutate.py run --table flow/mutations.tsv --build $(BUILD)/planted --synth $(SYNTH)

# CONTINUOUS INTEGRATION
ci:
	$(PYTHON) flow/ci.py

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pack $(BUILD)/pnr* $(BUILD)/ooc $(BUILD)/planted $(RELEASE_RECORD)*

FORCE:
