yosys -import

# INPUTS
set top    $::env(TOP)
set out    $::env(OUT)
set files  $::env(FILES)
set cells  [file join [exec yosys-config --datdir] ecp5 cells_bb.v]

# ELABORATION
# The ECP5 cell library is read by slang as a library file, because blackboxes
# loaded by read_verilog -lib lose their parameters for slang.
read_slang -v $cells --best-effort-hierarchy --top $top {*}$files
hierarchy -check -top $top

# MAPPING
synth_ecp5 -nowidelut -top $top -json $out/$top.json

# REPORTS
tee -q -o $out/stat.txt stat -top $top
tee -q -o $out/stat.json stat -json -top $top
