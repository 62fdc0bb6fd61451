`verilator_config
// A package holds constants for every unit, and each module uses only some.
lint_off -rule UNUSEDPARAM -file "*_pkg.sv"
