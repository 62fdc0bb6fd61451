`verilator_config
// The shared package serves every unit, and this block uses only part of it
lint_off -rule UNUSEDPARAM -file "*rtl/common/tau_pkg.sv"
// Power-up values of the unreset triplicated register are intended
lint_off -rule PROCASSINIT -file "*rtl/common/tmr_reg_nr.sv"
// A held reset level feeds its reset synchronizer and, as status, a data synchronizer
lint_off -rule SYNCASYNCNET -file "*rtl/common/sync_bit.sv"
// Model state starts at the primitive's power-up value and is then changed by its pins
lint_off -rule PROCASSINIT -file "*sim/ecp5/*.sv"
