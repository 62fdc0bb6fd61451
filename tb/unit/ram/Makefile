ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/ram
RAM   := $(ROOT)/rtl/common/tdp_ram.sv

VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

# COLLISION KINDS
# Each run drives one collision and must stop with the message given here.
KINDS := read_b read_a write_both cross_read_b cross_read_a cross_write cross_read_b_late waived_write wide

read_b_RUN             := +kind=read_b
read_b_MESSAGE         := tb_ram.shared: collision, port B reads while port A writes, row 5,
read_a_RUN             := +kind=read_a
read_a_MESSAGE         := tb_ram.shared: collision, port A reads while port B writes, row 5,
write_both_RUN         := +kind=write_both
write_both_MESSAGE     := tb_ram.shared: collision, ports [AB] and [AB] both write, row 5,
cross_read_b_RUN       := +kind=cross_read_b +offset_ps=500
cross_read_b_MESSAGE   := tb_ram.crossed: collision, port B reads while port A writes, row 5, edges 0.500 ns apart
cross_read_a_RUN       := +kind=cross_read_a +offset_ps=500
cross_read_a_MESSAGE   := tb_ram.crossed: collision, port A reads while port B writes, row 5, edges 0.500 ns apart
cross_write_RUN        := +kind=cross_write +offset_ps=500
cross_write_MESSAGE    := tb_ram.crossed: collision, ports B and A both write, row 5, edges 0.500 ns apart
cross_read_b_late_RUN     := +kind=cross_read_b +offset_ps=9500
cross_read_b_late_MESSAGE := tb_ram.crossed: collision, port B reads while port A writes, row 5, edges 0.500 ns apart
waived_write_RUN       := +kind=waived_write
waived_write_MESSAGE   := tb_ram.waived: collision, ports [AB] and [AB] both write, row 5,
wide_RUN               := +kind=wide
wide_MESSAGE           := tb_ram.wide: collision window 20.000 ns not below the port [AB] clock period

.PHONY: all clean

# The clean run must end with its summary and exit 0, and every collision run must exit
# with an error and print its message.
all: $(BUILD)/obj/Vtb_ram
	@cd $(BUILD) && ./obj/Vtb_ram > clean.log 2>&1; echo "exit $$?" >> $(BUILD)/clean.log
	@pass=0; fail=0; \
	 if grep -q "^exit 0" $(BUILD)/clean.log && grep -q "^[1-9][0-9]* passed, 0 failed$$" $(BUILD)/clean.log; then \
	   pass=$$((pass + 1)); echo "PASS clean: $$(grep 'passed, 0 failed' $(BUILD)/clean.log)"; \
	 else \
	   fail=$$((fail + 1)); echo "FAIL clean:"; grep -E "^FAIL|%Error|passed," $(BUILD)/clean.log | head -5; \
	 fi; \
	 $(foreach kind,$(KINDS),\
	 cd $(BUILD) && ./obj/Vtb_ram $($(kind)_RUN) > $(kind).log 2>&1; echo "exit $$?" >> $(kind).log; \
	 if ! grep -q "^exit 0" $(kind).log && grep -qE "$($(kind)_MESSAGE)" $(kind).log; then \
	   pass=$$((pass + 1)); echo "PASS $(kind) stopped: $$(grep -m1 -oE '$($(kind)_MESSAGE).*' $(kind).log)"; \
	 else \
	   fail=$$((fail + 1)); echo "FAIL $(kind) not stopped with its message:"; grep -E "Error|passed," $(kind).log | head -3; \
	 fi;) \
	 echo "$$pass passed, $$fail failed"; test $$fail -eq 0

$(BUILD)/obj/Vtb_ram: $(RAM) tb_ram.sv
	@mkdir -p $(BUILD)
	@$(VERILATOR) -Mdir $(BUILD)/obj -o Vtb_ram --top-module tb_ram $(RAM) tb_ram.sv > $(BUILD)/build.log 2>&1 \
	  || { tail -30 $(BUILD)/build.log; echo "0 passed, 1 failed"; exit 1; }

clean:
	rm -rf $(BUILD)
