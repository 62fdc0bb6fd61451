`verilator_config
// Shared package constants are used by other units.
lint_off -rule UNUSEDPARAM -file "*tau_pkg.sv"
// True dual-port RAM with one clock per port.
lint_off -rule MULTIDRIVEN -file "*tdp_ram.sv"
// Testbenches drive inputs with non-blocking assignments after clock edges, to avoid races.
lint_off -rule INITIALDLY -file "*tb_*.sv"
// Testbench monitors and models keep their bookkeeping in blocking assignments.
lint_off -rule BLKSEQ -file "*tb_*.sv"
// Counters and clocks start from declared values and are changed by processes.
lint_off -rule PROCASSINIT -file "*tb_*.sv"
// Helper functions take int arguments of which only the low bits matter.
lint_off -rule UNUSEDSIGNAL -file "*tb_*.sv"
// The I/O cell reset is asynchronous in the gearbox models and synchronous in the clock divider.
lint_off -rule SYNCASYNCNET -file "*tb_*.sv"
// Only the output testbench and the I/O cell models set a timescale.
lint_off -rule TIMESCALEMOD
// The I/O cell models belong to the simulation library.
lint_off -file "*sim/ecp5/*"
