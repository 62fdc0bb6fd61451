common=$1
rtl=$2
bench=$3
case_dir=$4
slots=$5
caught=0
missed=0
gone=0

# A row marked gone names a line the RTL no longer has and is kept only as a record.
gone() {
  echo "$1: gone"
  gone=$((gone+1))
}

plant() {
  name=$1 file=$2 from=$3 to=$4 test=$5
  mkdir -p $name
  for f in $rtl/proc/decode.sv $rtl/proc/decode_array.sv $rtl/proc/seed_finder.sv \
           $rtl/proc/grid_check.sv $rtl/proc/grid_rotate.sv $rtl/proc/grid_sequencer.sv $rtl/proc/grid_store.sv; do
    cp $f $name/
  done
  grep -qF "$from" $name/$file || { echo "$name: line not found, counted as missed"; missed=$((missed+1)); return; }
  FROM="$from" TO="$to" perl -pi -e 's/\Q$ENV{FROM}\E/$ENV{TO}/' $name/$file
  verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH --timescale 1ns/1ps -Mdir $name/obj --top-module tb_$test $common \
    $name/decode.sv $name/decode_array.sv $name/seed_finder.sv $name/grid_check.sv $name/grid_rotate.sv $name/grid_sequencer.sv \
    $name/grid_store.sv $bench/tb_$test.sv -o tb > $name/build.log 2>&1
  timeout 600 $name/obj/tb +case=$case_dir +slots=$slots > $name/run.log 2>&1
  if grep -q "^RESULT $test 0$" $name/run.log; then echo "$name: not caught by $test"; missed=$((missed+1));
  else echo "$name: caught by $test ($(grep -c '^FAIL' $name/run.log) failures)"; caught=$((caught+1)); fi
}

plant rounding  decode.sv      "+ 17'd1) >> 1" "+ 17'd0) >> 1" decode
plant weight    decode.sv      "LAYER_HAD: weight = cfg.weight[LAYER_HAD]" "LAYER_HAD: weight = cfg.weight[LAYER_EM2]" trace
plant threshold seed_finder.sv "pair_x.energy > cfg.seed_threshold" "pair_x.energy >= cfg.seed_threshold" seed_finder
plant tie       seed_finder.sv "pair_y.energy > pair_x.energy" "pair_y.energy >= pair_x.energy" seed_finder
gone  zeroing   grid_store.sv  "bad[x][b] ? 12'd0 : fixed[x][b]" "fixed[x][b]" grid_store
plant syndrome  grid_check.sv  "syndrome[1:0] == 2'(data_pos(j) & 3)" "syndrome[1:0] == 2'(data_pos(j) & 1)" code
gone  em3       grid_sequencer.sv "4'd12 + 4'(top_b)" "4'd8 + 4'(top_b)" grid_store
plant filler    grid_store.sv  "dv_valid ? dv_energy : '0" "dv_energy" grid_store
gone  group     grid_sequencer.sv "{delay_part[1], ~delay_part[1]}" "{delay_part[1], 1'b0}" grid_store
plant zeroing_one grid_store.sv "bad[b] ? 12'd0 : fixed[b]" "fixed[b]" grid_store
plant em3_one   grid_sequencer.sv "4'd12 + 4'(top) + 4'(i)" "4'd8 + 4'(top) + 4'(i)" grid_store
plant group_one grid_sequencer.sv "geo_group  <= issue_part == 2'd3 ? 2'd2 : issue_part;" "geo_group  <= issue_part;" grid_store
plant part_order grid_sequencer.sv "issue_part   <= state.step[1:0];" "issue_part   <= {state.step[0], state.step[1]};" grid_store

# a missing case directory must fail the trace bench
mkdir -p missing
verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH --timescale 1ns/1ps -Mdir missing/obj --top-module tb_trace $common \
  $rtl/proc/decode.sv $rtl/proc/decode_array.sv $rtl/proc/seed_finder.sv $rtl/proc/grid_check.sv $rtl/proc/grid_rotate.sv \
  $rtl/proc/grid_sequencer.sv $rtl/proc/grid_store.sv $bench/tb_trace.sv -o tb > missing/build.log 2>&1
timeout 600 missing/obj/tb +case=/nonexistent > missing/run.log 2>&1
if grep -q "^RESULT trace 0$" missing/run.log; then echo "missing case: not caught"; missed=$((missed+1));
else echo "missing case: caught ($(grep -m1 '^FAIL' missing/run.log))"; caught=$((caught+1)); fi

echo "$caught caught, $missed missed, $gone gone"
[ $missed -eq 0 ]
