#!/bin/sh
set -e
[ $# -ge 4 ] || { echo "usage: timing.sh TOP FREQ_MHZ OUT_DIR SOURCES..." >&2; exit 2; }
top=$1
freq=$2
out=$3
shift 3
mkdir -p "$out"
yosys -q -l "$out/synth.log" -p "read_slang --best-effort-hierarchy $* --top $top; synth_ecp5 -nowidelut -top $top -json $out/$top.json; tee -o $out/stat.txt stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/$top.json" --out-of-context --placer static \
  --freq "$freq" --threads 2 --seed 1 -l "$out/pnr.log" > /dev/null 2>&1
grep -E "Max frequency for clock|TRELLIS_COMB|TRELLIS_FF|MULT18X18D|DP16KD" "$out/pnr.log" | tail -8
