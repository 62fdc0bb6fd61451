`verilator_config
// The shared package holds constants for every unit, most of them unused here.
lint_off -rule UNUSEDPARAM -file "*tau_pkg.sv"
// Each port of the deskew RAM writes from its own clock, as the block RAM does.
lint_off -rule MULTIDRIVEN -file "*tdp_ram.sv"
// The copies of the reset-less register start from INIT and are then clocked.
lint_off -rule PROCASSINIT -file "*tmr_reg_nr.sv"
// The I/O models act in event order, so they use blocking assignments on purpose.
lint_off -rule BLKSEQ -file "*sim/ecp5/*.sv"
// Model state starts at the primitive's power-up value and is then changed by its pins.
lint_off -rule PROCASSINIT -file "*sim/ecp5/*.sv"
// The branch with the delay runs only for a delay above zero.
lint_off -rule ZERODLY -file "*DELAYF.sv"
// RST clears the output gearbox at once and also stops the bit sequence.
lint_off -rule SYNCASYNCNET -file "*ODDRX2F.sv"
