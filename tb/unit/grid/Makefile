ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/unit/grid
RTL    := $(ROOT)/rtl
COMMON := $(RTL)/common/tau_pkg.sv $(RTL)/common/secded_pkg.sv \
          $(filter-out %_pkg.sv,$(wildcard $(RTL)/common/*.sv))
GRID   := $(RTL)/proc/grid_check.sv $(RTL)/proc/grid_rotate.sv $(RTL)/proc/grid_sequencer.sv $(RTL)/proc/grid_store.sv
DECODE := $(RTL)/proc/decode.sv $(RTL)/proc/decode_array.sv
SEEDS  := $(RTL)/proc/seed_finder.sv
OWN    := $(DECODE) $(SEEDS) $(GRID)
CASE   ?= $(ROOT)/tests/cases/unit
TESTS  := decode seed_finder grid_store trace code
PLANTS := order cycle edge ecc

VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH --timescale 1ns/1ps

.PHONY: all lint timing mutants clean
.SECONDARY:
all: lint $(addprefix $(BUILD)/run/,$(TESTS)) $(addprefix $(BUILD)/plant/,$(PLANTS))
	@pass=0; fail=0; \
	for t in lint $(TESTS) $(addprefix plant_,$(PLANTS)); do \
	  if grep -q "^RESULT $$t 0$$" $(BUILD)/$$t.log 2>/dev/null; then pass=$$((pass+1)); \
	  else fail=$$((fail+1)); echo "FAILED: $$t"; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; test $$fail -eq 0

lint:
	@mkdir -p $(BUILD)
	@if verilator --lint-only -Wall lint.vlt $(COMMON) $(OWN) --top-module grid_store --top-module decode_array \
	    --top-module seed_finder > $(BUILD)/lint.out 2>&1; then echo "RESULT lint 0"; \
	  else cat $(BUILD)/lint.out; echo "RESULT lint 1"; fi > $(BUILD)/lint.log

$(BUILD)/obj_%/tb: tb_%.sv $(COMMON) $(OWN)
	@mkdir -p $(dir $@)
	$(VERILATOR) -Mdir $(dir $@) --top-module tb_$* $(COMMON) $(OWN) $< -o tb > $(dir $@)/build.log 2>&1 \
	  || { cat $(dir $@)/build.log; exit 0; }

$(BUILD)/run/%: $(BUILD)/obj_%/tb
	@mkdir -p $(BUILD)/run
	-@cd $(ROOT) && timeout 600 $< +case=$(CASE) +slots=$(BUILD)/slots.txt > $(BUILD)/$*.log 2>&1; grep -E "^(FAIL|RESULT|[a-z_]+:)" $(BUILD)/$*.log | head -20

# The grid bench compares its own slot rule with the model's window order.
$(BUILD)/slots.txt: window_slots.py $(ROOT)/model/taumodel/geometry.py
	@mkdir -p $(BUILD)
	python3 window_slots.py $(ROOT)/model $@

$(BUILD)/run/grid_store: $(BUILD)/slots.txt

# Each planted expectation of the grid bench must make it fail.
$(BUILD)/plant/%: $(BUILD)/obj_grid_store/tb $(BUILD)/slots.txt
	@mkdir -p $(BUILD)/plant
	-@cd $(ROOT) && timeout 600 $< +slots=$(BUILD)/slots.txt +plant=$* > $(BUILD)/plant/$*.out 2>&1; \
	if grep -q "^RESULT grid_store [1-9]" $(BUILD)/plant/$*.out; then echo "RESULT plant_$* 0"; \
	else echo "RESULT plant_$* 1"; fi > $(BUILD)/plant_$*.log; cat $(BUILD)/plant_$*.log

# Out-of-context place and route of each unit through the project synthesis flow.
timing:
	@mkdir -p $(BUILD)/timing
	cd $(BUILD)/timing && sh $(CURDIR)/timing.sh "$(ROOT)"

# Each planted fault must make its bench fail.
mutants: $(BUILD)/slots.txt
	@mkdir -p $(BUILD)/mutants
	cd $(BUILD)/mutants && sh $(CURDIR)/mutants.sh "$(COMMON)" "$(RTL)" "$(CURDIR)" "$(CASE)" "$(BUILD)/slots.txt"

clean:
	rm -rf $(BUILD)
