root=$1
here=$(pwd)
status=0

# Out-of-context place and route at four thirds of the 90 MHz processing clock,
# with each unit's LUT4-equivalent limit (LUT4 + 2 x CCU2C, none when 0).
run() {
  top=$1 mults=$2 limit=$3
  mkdir -p $top
  files=$(cd $root && python3 flow/filelist.py $top rtl/*/*_pkg.sv $(ls rtl/*/*.sv | grep -v _pkg.sv))
  (cd $root && TOP=$top OUT=$here/$top FILES="$files" yosys -q -l $here/$top/yosys.log -c flow/synth.tcl) \
    > /dev/null 2>&1 || { echo "$top: yosys failed"; status=1; return; }
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 120 --seed 1 \
    --json $top/$top.json --log $top/pnr.log > /dev/null 2>&1 || { echo "$top: nextpnr failed"; status=1; return; }

  cells() { grep -E "^ +[0-9]+ +$1\$" $top/stat.txt | tail -1 | awk '{print $1}'; }
  lut=$(cells LUT4) ccu=$(cells CCU2C) ff=$(cells TRELLIS_FF) ebr=$(cells DP16KD) mult=$(cells MULT18X18D)
  area=$(( ${lut:-0} + 2 * ${ccu:-0} ))
  fmax=$(grep "Max frequency for clock" $top/pnr.log | tail -1 | sed 's/.*: \([0-9.]*\) MHz.*/\1/')
  echo "$top: Fmax $fmax MHz, LUT4 $lut, CCU2C ${ccu:-0}, area $area, FF $ff, EBR ${ebr:-0}, MULT18X18D ${mult:-0}"

  [ -n "$fmax" ] || { echo "$top: no timing report"; status=1; return; }
  awk "BEGIN { exit !($fmax >= 120) }" || { echo "$top: below 120 MHz"; status=1; }
  [ "${mult:-0}" = "$mults" ] || { echo "$top: expected $mults MULT18X18D"; status=1; }
  [ "$limit" = 0 ] || [ $area -le $limit ] || { echo "$top: area above $limit"; status=1; }
}

run decode 1 0
run decode_array 32 0
run seed_finder 0 4000
run grid_store 0 9000
exit $status
