ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/tb_upset
JOBS  ?= 4

# SIMULATOR
# The campaigns run the top-level build, in which tb_upset is a second top module.
TOP_BUILD ?= $(ROOT)/build/tb_top
SIM       := $(TOP_BUILD)/rtl/Vtb_top

# CASES
GEN        := cd $(ROOT)/model && python3 -m taumodel gen
FULL_CASE  := $(BUILD)/cases/full
SHORT_CASE := $(BUILD)/cases/short

# NETLIST COUNT
# The campaign must list exactly three flip-flops for every protected bit that the netlist
# check finds, so a missing netlist is a failed run.
NETLIST ?= $(ROOT)/build/synth/tau_top.json
RUN     := python3 $(CURDIR)/run.py --sim $(SIM) --netlist $(NETLIST)

.PHONY: full short selftest sim clean

# FULL
# Every list in slices and the datapath run, PARALLEL runs side by side. Each run stops after
# the case, because the top-level tables test that follows plants single errors and counts
# scrub corrections, and words the campaign flipped are still waiting for the scrubber then.
PARALLEL ?= 3

full: sim $(FULL_CASE)/expected.txt
	$(RUN) --out $(BUILD)/full --case $(FULL_CASE) --slices 6 --parallel $(PARALLEL) --scrub-words 40 --stop-after-case

# SHORT
# A fixed draw from every list, for continuous integration. The protected phases are split
# over two runs beside the datapath run, and the case is only as long as the longer run needs,
# because every run first spends about 806 us on tb_top's configuration load and alignment.
SHORT_GROUPS := registers,counters,host,scrub,tables;quiet,held,moves
SHORT_RUN    := $(RUN) --case $(SHORT_CASE) --groups "$(SHORT_GROUPS)" --tail 80 --stop-after-case

short: sim $(SHORT_CASE)/expected.txt
	$(SHORT_RUN) --out $(BUILD)/short --draw 40 --datapath-flips 20 --scrub-words 4

# SELF-CHECK
# A draw that leaves one item of each list out, a double upset in one register, and a flip
# written at its clock edge must each fail the campaign for its own reason.
selftest: sim $(SHORT_CASE)/expected.txt
	$(SHORT_RUN) --out $(BUILD)/selftest --draw 30 --scrub-words 3 --selftest

sim:
	$(MAKE) -C $(ROOT)/tb/top $(SIM) BUILD=$(TOP_BUILD) JOBS=$(JOBS)

$(FULL_CASE)/expected.txt:
	$(GEN) $(FULL_CASE) --events 7000 --seed 21

$(SHORT_CASE)/expected.txt: Makefile
	$(GEN) $(SHORT_CASE) --events 470 --seed 11

clean:
	rm -rf $(BUILD)
