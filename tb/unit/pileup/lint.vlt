`verilator_config
// The shared package holds parameters of every unit, most unused here.
lint_off -rule UNUSEDPARAM -file "*rtl/common/tau_pkg.sv"
