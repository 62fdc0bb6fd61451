common=$1
rtl=$2
status=0

run() {
  top=$1 mults=$2; shift 2
  yosys -q -l $top.yosys.log -p "read_slang --best-effort-hierarchy -top $top $common $*; synth_ecp5 -nowidelut -top $top -json $top.json" \
    > /dev/null 2>&1 || { echo "$top: yosys failed"; status=1; return; }
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 90 \
    --json $top.json --log $top.pnr.log > /dev/null 2>&1 || { echo "$top: nextpnr failed"; status=1; return; }
  fmax=$(grep "Max frequency for clock" $top.pnr.log | tail -1 | sed 's/.*: \([0-9.]*\) MHz.*/\1/')
  used() { grep -E "^Info:[[:space:]]+$1:" $top.pnr.log | tail -1 | awk '{print $3}' | tr -d /; }
  mult=$(used MULT18X18D)
  echo "$top: Fmax $fmax MHz, LUT $(used TRELLIS_COMB), FF $(used TRELLIS_FF), EBR $(used DP16KD), MULT18X18D $mult"
  [ -n "$fmax" ] || { echo "$top: no timing report"; status=1; }
  [ "$mult" = "$mults" ] || { echo "$top: expected $mults MULT18X18D, found $mult"; status=1; }
}

run decode 1 $rtl/proc/decode.sv
run decode_array 32 $rtl/proc/decode.sv $rtl/proc/decode_array.sv
run seed_finder 0 $rtl/proc/seed_finder.sv
run grid_store 0 $rtl/proc/grid_rotate.sv $rtl/proc/grid_sequencer.sv $rtl/proc/grid_store.sv
exit $status
