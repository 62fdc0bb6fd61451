ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/unit/output
PKGS   := $(ROOT)/rtl/common/tau_pkg.sv $(ROOT)/rtl/common/secded_pkg.sv
COMMON := $(PKGS) $(filter-out $(PKGS),$(wildcard $(ROOT)/rtl/common/*.sv))
RTL    ?= $(ROOT)/rtl
UNIT   = $(RTL)/proc/out_formatter.sv $(RTL)/lane/out_tx.sv
VFLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -I$(ROOT)/rtl/common

# Both CLKDIVF phases and input offsets of 0 to 3 UI, which together give
# every bit slip on both sides.
PHASES := 0_0 0_1 0_2 0_3 1_0 1_1 1_2 1_3
SLIPS  := 0 1 2 3
TESTS  := lint_formatter lint_tx lint_tb_output lint_tb_release icarus_tx $(addprefix output_,$(PHASES)) \
          $(addprefix release_,$(SLIPS))

.PHONY: all lint_tb_output lint_tb_release lint_formatter lint_tx icarus_tx build mutants timing release_strict FORCE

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

lint_formatter:
	verilator --lint-only -Wall lint.vlt $(COMMON) $(UNIT) --top-module out_formatter
	@echo "RESULT PASS"

lint_tx:
	verilator --lint-only -Wall lint.vlt $(COMMON) $(UNIT) --top-module out_tx
	@echo "RESULT PASS"

# The four-state release run needs the transmitter under Icarus. The only message
# allowed is the note that an always_comb reading a struct field is woken by the
# whole struct, which changes no result.
icarus_tx:
	@mkdir -p $(BUILD)/icarus
	iverilog -g2012 -s out_tx -o $(BUILD)/icarus/out_tx.vvp $(COMMON) $(RTL)/lane/out_tx.sv \
	  > $(BUILD)/icarus/out_tx.log 2>&1 || { cat $(BUILD)/icarus/out_tx.log; exit 1; }
	@if grep -v 'sorry: constant selects in always_\* processes' $(BUILD)/icarus/out_tx.log; then exit 1; fi
	@echo "RESULT PASS"

ECP5   := $(addprefix $(ROOT)/sim/ecp5/,CLKDIVF.sv IDDRX2F.sv ODDRX2F.sv)

lint_tb_output:
	verilator --lint-only -Wall --timing tb_lint.vlt $(COMMON) $(UNIT) $(ECP5) tb_output.sv --top-module tb_output
	@echo "RESULT PASS"


$(BUILD)/sim/tb: $(COMMON) $(UNIT) $(ECP5) tb_output.sv
	verilator $(VFLAGS) --top-module tb_output -Mdir $(BUILD)/sim $(COMMON) $(UNIT) $(ECP5) tb_output.sv -o tb

build: $(BUILD)/sim/tb

# Event 27 drops the result of seed 9, which the formatter's order check reports.
# The run goes on past that one message, and any other error line fails it.
ORDER_MESSAGE := out_formatter: result of seed 10 where seed 9 was due

output_%: FORCE build
	-$(BUILD)/sim/tb +clkdivf_phase=$(word 2,$(subst _, ,$@)) +offset=$(word 3,$(subst _, ,$@)) \
	  +verilator+error+limit+2 > $(BUILD)/$@_run.log 2>&1
	grep -v '^tdp_ram' $(BUILD)/$@_run.log
	grep -q "$(ORDER_MESSAGE)" $(BUILD)/$@_run.log
	! grep -E '%(Error|Fatal)' $(BUILD)/$@_run.log | grep -v "$(ORDER_MESSAGE)"
	grep -q '^RESULT PASS' $(BUILD)/$@_run.log

# RELEASE SWEEP
# The transmitter alone, released at each of the 150 lane clocks of the frame, once per bit slip.
lint_tb_release:
	verilator --lint-only -Wall --timing tb_lint.vlt $(COMMON) $(RTL)/lane/out_tx.sv tb_release.sv --top-module tb_release
	@echo "RESULT PASS"

$(BUILD)/release/tb: $(COMMON) $(RTL)/lane/out_tx.sv tb_release.sv
	@mkdir -p $(BUILD)/release
	verilator $(VFLAGS) --top-module tb_release -Mdir $(BUILD)/release $(COMMON) $(RTL)/lane/out_tx.sv tb_release.sv -o tb

release_%: FORCE $(BUILD)/release/tb
	$(BUILD)/release/tb +slip=$*

# Cut frames judged as errors, over eight simulator seeds and every slip. Not in all, because
# a reset cuts the frame in flight (README known issues), so this target fails.
release_strict: FORCE $(BUILD)/release/tb
	@fail=0; for seed in 1 2 3 4 5 6 7 8; do for slip in 0 1 2 3; do \
	  $(BUILD)/release/tb +slip=$$slip +cut_strict +verilator+seed+$$seed > $(BUILD)/strict_$${seed}_$${slip}.log 2>&1 \
	    || { fail=$$((fail + 1)); echo "FAIL seed $$seed slip $$slip"; }; \
	done; done; echo "$$((32 - fail)) passed, $$fail failed"; test $$fail = 0

# Each mutant plants one bug in a copy of the RTL and must make a test fail.
mutants:
	sh ../engine/mutants.sh mutants.txt $(BUILD)/mutants

timing:
	sh ../engine/timing.sh out_formatter 90 $(BUILD)/timing/out_formatter $(COMMON) $(RTL)/proc/out_formatter.sv
	sh ../engine/timing.sh out_tx 150 $(BUILD)/timing/out_tx $(COMMON) $(RTL)/lane/out_tx.sv
