yosys -import

# INPUTS
set top    $::env(TOP)
set out    $::env(OUT)
set files  $::env(FILES)
set cells  [file join [exec yosys-config --datdir] ecp5 cells_bb.v]
set block  [file join [file dirname [info script]] dp16kd_bb.sv]

# ELABORATION
# The ECP5 cell library is read by slang as a library file, because blackboxes
# loaded by read_verilog -lib lose their parameters for slang.
# Voters and copies stay black boxes through slang and are read again
# afterwards, so every instance with one width and copy shares a kept module
# and ABC maps each once.
set kept [list [lsearch -inline $files *tmr_voter.sv] [lsearch -inline $files *tmr_copy.sv]]
read_slang -v $cells --blackboxed-module tmr_voter --blackboxed-module tmr_copy --top $top $block {*}$files
read_verilog -sv -overwrite {*}$kept
hierarchy -check -top $top

# nextpnr stops on the reset DCCAs of host_block out of context (router1 on an assertion,
# router2 with arcs of rst_proc unrouted). ooc.py therefore names a map that turns each DCCA
# into a plain connection, so such a net is timed on general routing there.
if {[info exists ::env(DCCA_MAP)]} {
  techmap -map $::env(DCCA_MAP)
}

# MAPPING
synth_ecp5 -nowidelut -top $top -json $out/$top.json

# REPORTS
tee -q -o $out/stat.txt stat -top $top
tee -q -o $out/stat.json stat -json -top $top
