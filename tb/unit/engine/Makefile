ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/unit/engine
PKGS   := $(ROOT)/rtl/common/tau_pkg.sv $(ROOT)/rtl/common/secded_pkg.sv
COMMON := $(PKGS) $(filter-out $(PKGS),$(wildcard $(ROOT)/rtl/common/*.sv))
RTL    ?= $(ROOT)/rtl
UNIT   = $(RTL)/proc/engine_front.sv $(RTL)/proc/cand_engine.sv $(RTL)/proc/engine_array.sv
# The benches run for a second or two, so the C++ is built without optimisation,
# which cuts the build of tb_engine from about five minutes to one.
VFLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -I$(ROOT)/rtl/common -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"

TESTS  := lint lint_tb_engine engine spacing split d2_change late_change trace_smoke trace_rules

# Port-level tests of the array against the model, with vectors written at run time.
ARRAY  := edges saturation ratios cuts pileup d2 density counts back_to_back random
TESTS  += lint_tb_array $(addprefix array_,$(ARRAY)) array_trace_unit array_trace_smoke array_trace_rules selftest seed_lead \
          density_check parts_check

# The seed settings at the engine inputs against a same-cycle reference.
TESTS  += lint_tb_info info info_late

.PHONY: all lint_tb_engine lint_tb_array lint_tb_info lint engine spacing split d2_change late_change seed_lead density_check parts_check \
        info info_late selftest mutants array_mutants timing FORCE

# A run counts as stopped by a check of the unit only with an error line that names one of its files.
UNIT_STOP := '%(Error|Fatal): [^ ]*(engine_array|engine_front|cand_engine)\.sv:[0-9]+'


all:
	@mkdir -p $(BUILD)
	@pass=0; fail=0; \
	for t in $(TESTS); do \
	  if $(MAKE) --no-print-directory $$t > $(BUILD)/$$t.log 2>&1 && grep -q '^RESULT PASS' $(BUILD)/$$t.log \
	     && ! grep -q 'RESULT FAIL' $(BUILD)/$$t.log; then \
	    pass=$$((pass + 1)); echo "PASS $$t"; \
	  else \
	    fail=$$((fail + 1)); echo "FAIL $$t (see $(BUILD)/$$t.log)"; \
	  fi; \
	done; \
	echo "$$pass passed, $$fail failed"; test $$fail -eq 0

lint:
	verilator --lint-only -Wall lint.vlt $(COMMON) $(UNIT) --top-module engine_array
	@echo "RESULT PASS"

$(BUILD)/engine/tb: $(COMMON) $(UNIT) tb_engine.sv
	verilator $(VFLAGS) --top-module tb_engine -Mdir $(BUILD)/engine $(COMMON) $(UNIT) tb_engine.sv -o tb

lint_tb_engine:
	verilator --lint-only -Wall --timing tb_lint.vlt $(COMMON) $(UNIT) tb_engine.sv --top-module tb_engine
	@echo "RESULT PASS"

engine: $(BUILD)/engine/tb
	$(BUILD)/engine/tb

# The front ends' spacing check must stop the run when a window lands in step 1 of the walk before it.
spacing: $(BUILD)/engine/tb
	-$(BUILD)/engine/tb +crowd_event=2 > $(BUILD)/spacing_run.log 2>&1
	@if ! grep -q "^RESULT PASS" $(BUILD)/spacing_run.log && grep -E $(UNIT_STOP) $(BUILD)/spacing_run.log \
	    && grep -q "engine_front 0:" $(BUILD)/spacing_run.log; then echo "RESULT PASS"; \
	else echo "RESULT FAIL: no stop by a check of the unit"; exit 1; fi

# The four parts of a seed must come in four consecutive cycles, and a run with
# an idle cycle between parts 1 and 2 of seed 5 must stop.
split: $(BUILD)/engine/tb
	-$(BUILD)/engine/tb +split_event=2 +verilator+error+limit+20 > $(BUILD)/split_run.log 2>&1
	@if ! grep -q "^RESULT PASS" $(BUILD)/split_run.log && grep -E $(UNIT_STOP) $(BUILD)/split_run.log; then echo "RESULT PASS"; \
	else echo "RESULT FAIL: no stop by a check of the unit"; exit 1; fi

# A core_d2 change inside the windows of an event must stop the run on the array's check,
# both at the part-0 window of seed 6 and at the part-2 window of seed 15, the last sample.
D2_CYCLES ?= 24 62

d2_change: $(BUILD)/engine/tb
	@verdict=PASS; \
	for c in $(D2_CYCLES); do \
	  log=$(BUILD)/d2_change_$$c.log; \
	  $(BUILD)/engine/tb +d2_event=2 +d2_cycle=$$c > $$log 2>&1; \
	  if ! grep -q "^RESULT PASS" $$log && grep -E $(UNIT_STOP) $$log \
	      && grep -q "engine_array: result words changed between win_start and the settings of seed 15" $$log; then \
	    echo "cycle $$c: stopped by the array"; \
	  else \
	    echo "cycle $$c: not stopped by the array (see $$log)"; verdict=FAIL; \
	  fi; \
	done; \
	if [ $$verdict = PASS ]; then echo "RESULT PASS"; else echo "RESULT FAIL: no stop by the array's check"; exit 1; fi

# Result words written in the cycle after the settings of seed 15 must reach the next event only.
late_change: $(BUILD)/engine/tb
	$(BUILD)/engine/tb +late_event=3

# The model's trace of a committed case, run on a copy outside the tree.
trace_%: FORCE $(BUILD)/engine/tb
	rm -rf $(BUILD)/$@
	mkdir -p $(BUILD)/$@
	cp $(ROOT)/tests/cases/$(subst trace_,,$@)/*.txt $(BUILD)/$@/
	rm -f $(BUILD)/$@/trace.txt
	cd $(ROOT)/model && python3 -m taumodel trace $(BUILD)/$@
	python3 trace_vectors.py $(BUILD)/$@ $(BUILD)/$@/vectors.txt
	$(BUILD)/engine/tb +vectors=$(BUILD)/$@/vectors.txt

# ARRAY TESTS
$(BUILD)/array/tb: $(COMMON) $(UNIT) tb_array.sv
	verilator $(VFLAGS) --top-module tb_array -Mdir $(BUILD)/array $(COMMON) $(UNIT) tb_array.sv -o tb

lint_tb_array:
	verilator --lint-only -Wall --timing tb_lint.vlt $(COMMON) $(UNIT) tb_array.sv --top-module tb_array
	@echo "RESULT PASS"

array_trace_%: FORCE $(BUILD)/array/tb
	rm -rf $(BUILD)/$@
	mkdir -p $(BUILD)/$@
	cp $(ROOT)/tests/cases/$(subst array_trace_,,$@)/*.txt $(BUILD)/$@/
	rm -f $(BUILD)/$@/trace.txt
	cd $(ROOT)/model && python3 -m taumodel trace $(BUILD)/$@
	python3 array_vectors.py trace $(BUILD)/$@/vectors.txt --case $(BUILD)/$@
	$(BUILD)/array/tb +vectors=$(BUILD)/$@/vectors.txt

array_%: FORCE $(BUILD)/array/tb
	mkdir -p $(BUILD)/cases
	python3 array_vectors.py $* $(BUILD)/cases/$*.txt
	$(BUILD)/array/tb +vectors=$(BUILD)/cases/$*.txt

# The bench must fail on each planted fault, and pass on the same vectors without it.
selftest: $(BUILD)/array/tb
	sh selftest.sh $(BUILD)/array/tb $(BUILD)/selftest

# The array loads the seed list at win_start, so a list that arrives with
# win_start itself must give the same results.
seed_lead: $(BUILD)/array/tb
	mkdir -p $(BUILD)/cases
	python3 array_vectors.py random $(BUILD)/cases/seed_lead.txt
	$(BUILD)/array/tb +vectors=$(BUILD)/cases/seed_lead.txt +seed_lead=0 > $(BUILD)/seed_lead_zero.log 2>&1
	grep "^RESULT PASS" $(BUILD)/seed_lead_zero.log
	@echo "RESULT PASS"

# The array must stop a run whose density changes between win_start and the
# part-2 window of seed 15.
density_check: $(BUILD)/array/tb
	mkdir -p $(BUILD)/cases
	python3 array_vectors.py density_mid $(BUILD)/cases/density_mid.txt
	-$(BUILD)/array/tb +vectors=$(BUILD)/cases/density_mid.txt +density_inside > $(BUILD)/density_check_run.log 2>&1
	@if ! grep -q "^RESULT PASS" $(BUILD)/density_check_run.log && grep -E $(UNIT_STOP) $(BUILD)/density_check_run.log; then echo "RESULT PASS"; \
	else echo "RESULT FAIL: no stop by a check of the unit"; exit 1; fi

# The array must stop a run in which the parts of a seed are not in four consecutive cycles.
parts_check: $(BUILD)/array/tb
	mkdir -p $(BUILD)/cases
	python3 array_vectors.py cuts $(BUILD)/cases/parts_check.txt
	-$(BUILD)/array/tb +vectors=$(BUILD)/cases/parts_check.txt +split_seed=9 > $(BUILD)/parts_check_run.log 2>&1
	@if ! grep -q "^RESULT PASS" $(BUILD)/parts_check_run.log && grep -E $(UNIT_STOP) $(BUILD)/parts_check_run.log; then echo "RESULT PASS"; \
	else echo "RESULT FAIL: no stop by a check of the unit"; exit 1; fi

# INFO TESTS
$(BUILD)/info/tb: $(COMMON) $(UNIT) tb_info.sv
	verilator $(VFLAGS) --top-module tb_info -Mdir $(BUILD)/info $(COMMON) $(UNIT) tb_info.sv -o tb

lint_tb_info:
	verilator --lint-only -Wall --timing tb_lint.vlt $(COMMON) $(UNIT) tb_info.sv --top-module tb_info
	@echo "RESULT PASS"

info: $(BUILD)/info/tb
	$(BUILD)/info/tb

# A density taken one cycle late in the reference must make the compare fail.
info_late: $(BUILD)/info/tb
	! $(BUILD)/info/tb +plant_late=1 > $(BUILD)/info_late_run.log 2>&1
	grep "^info: .*, [1-9][0-9]* errors$$" $(BUILD)/info_late_run.log
	@echo "RESULT PASS"

# Each mutant plants one bug in a copy of the RTL and must make a test fail.
mutants:
	sh ../engine/mutants.sh mutants.txt $(BUILD)/mutants

# The same for the array tests. The edits fit the single-engine RTL only.
array_mutants:
	sh mutants.sh array_mutants.txt $(BUILD)/array_mutants

timing:
	sh timing.sh cand_engine 90 $(BUILD)/timing/cand_engine $(COMMON) $(RTL)/proc/cand_engine.sv
	sh timing.sh engine_array 90 $(BUILD)/timing/engine_array $(COMMON) $(UNIT)
