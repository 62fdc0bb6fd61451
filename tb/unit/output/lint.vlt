`verilator_config
// Shared package constants are used by other units.
lint_off -rule UNUSEDPARAM -file "*tau_pkg.sv"
// True dual-port RAM with one clock per port.
lint_off -rule MULTIDRIVEN -file "*tdp_ram.sv"
