# Line coverage of the top-level testbench and the tables bench self-test

## Line coverage

The release asks that the testbench reach 90 % of the RTL's lines. We built the top-level model with Verilator line coverage and ran the four CI shards on it, each shard writing its own data file:

```
make -C tb/top coverage COVERAGE_JOBS=2      # c883834 RTL, testbench of 2b8f4c5
make -C tb/top coverage-table                # the table again from the data files
```

The target builds into `build/tb_top_cov` with `--coverage-line` and otherwise the flags of `make -C tb/top build`, runs the shards with the arguments of `make -C tb/top ci`, merges the data files with `verilator_coverage --write` and has `flow/coverage.py` print the table. The line figure is the one `verilator_coverage --write-info` writes for lcov, counted over the files under `rtl/` only. The script fails when the total is under 90 %, when a data file is missing, has an unparsed line, or has fewer points than the other shards, and when the merged counts differ from the sum of the shards.

The shards ran two at a time (`COVERAGE_JOBS=2`) beside other simulations and place-and-route runs at a load average of 12 to 15. The coverage model is much slower than the CI model: the first shard took 2,810 s and the control reset shard 3,088 s, against about 500 s each in CI. To finish within the session, the shard loop (xargs) was stopped after it had started the third shard, and the clock-loss shard was started by hand in the same folder with the target's arguments, so three shards ran at once from then on. The running shards went on and wrote their files, and the table was then made with `make -C tb/top coverage-table`. The summary of the four logs was made with `tb/top/summary.sh` and the target's test lists.

All four shards passed on the coverage model (42 passed, 0 failed with `summary.sh`, walls 2,810, 3,088, 2,869 and 2,937 s). The total is **86.5 %, 2,721 of 3,144 lines, under the 90 % target**. Thirteen of 49 files are under 90 %:

| File | Lines | Reached | Coverage |
|---|---|---|---|
| `rtl/host/spi_flash.sv` | 159 | 48 | 30.2 % |
| `rtl/host/cfg_sync.sv` | 193 | 141 | 73.1 % |
| `rtl/proc/engine_front.sv` | 112 | 73 | 65.2 % |
| `rtl/host/mdio_master.sv` | 63 | 30 | 47.6 % |
| `rtl/host/ctrl_regs.sv` | 254 | 223 | 87.8 % |
| `rtl/host/eth_arp_udp.sv` | 205 | 178 | 86.8 % |
| `rtl/proc/table_arbiter.sv` | 42 | 21 | 50.0 % |
| `rtl/common/secded_dec.sv` | 25 | 13 | 52.0 % |
| `rtl/host/host_protocol.sv` | 111 | 99 | 89.2 % |
| `rtl/host/reset_ctrl.sv` | 52 | 45 | 86.5 % |
| `rtl/proc/grid_check.sv` | 17 | 11 | 64.7 % |
| `rtl/host/scrub_pacer.sv` | 22 | 17 | 77.3 % |
| `rtl/proc/proc_counters.sv` | 36 | 32 | 88.9 % |
| total, 49 files | 3,144 | 2,721 | 86.5 % |

The other 36 files are at 90.8 % or above, 22 of them at 100 %. Eight files have no line point (the packages, `reset_sync`, `tmr_voter`, `decode_array`, `quiet_sum`). The first shard alone gave 85.8 %, the first two 85.8 % and the first three 86.5 %, so the clock-loss shard added nothing and the control reset shard three lines.

144 of the 423 lines never reached lie in functions that only compute parameters and reset values (for example `fine_map` and `coarse_steps` in engine_front, `field_width` and `result_default` in cfg_sync, every `state_reset`). They run at elaboration and never in simulation, but Verilator counts them, and we leave them in. Without them the figure would be 2,721 of 3,000 (90.7 %). This is given for information only, since the check counts every line.

The largest gaps, and what would reach them:

- `spi_flash.sv`, 111 lines: the testbench sends no flash command. `tb/unit/flash` exercises the master, or a top-level test with a JEDEC ID read and one page read through the host would reach the command path.
- `cfg_sync.sv`, 52 lines: 35 in parameter functions. The rest are the named-tag and hold swap variants, abort, retry and cancel, and a sweep requested during a sweep. `tb/unit/config` covers them, and config_change uses a single variant.
- `engine_front.sv`, 39 lines: 37 in the step-table functions and 2 in the simulation check of the walk. Every line that runs in simulation is reached.
- `mdio_master.sv`, 33 lines: no MDIO command is sent (7 are the reset function). `tb/unit/mdio` covers it.
- `ctrl_regs.sv`, 31 lines: the version, status, scrub-enable and lock words are never read, a counter clear never waits, and the unavailable answers in some port modes never occur (7 are the reset function). Host reads of words 0x01 to 0x05 and a clear command in host_traffic would reach most of them.
- `eth_arp_udp.sv`, 27 lines: the host model never sends an ARP request, so the ARP reply path is unused. One ARP exchange before the first UDP request would reach it.
- `table_arbiter.sv`, 21 lines: the history arbiters never leave IDLE. No test reads or scrubs a history word through the host, and the scrubber takes 1,536 gain words at 10 µs each (15.4 ms) before its first history word, beyond the 2 ms of a shard. A host read and a scrub of one history word would reach them, and `tb/unit/tables` covers them.
- `secded_dec.sv`, 12 lines: the corrections are reached only by upsets. The short upset draw runs the same binary and would reach them.
- `host_protocol.sv` and `bus_bridge.sv`: malformed and repeated packets and a few unavailable and bad-address replies. `scrub_pacer.sv`: corrected and uncorrectable scrub counts, reached only by upsets. `reset_ctrl.sv`, `grid_check.sv` and `proc_counters.sv` miss only parameter functions.

The per-line list is written to `build/tb_top_cov/missed.txt` by the target.

The check was seen to fail on bad inputs with the real data files: a copy of the first shard's file cut at 400,000 bytes (`unparsed line` at line 2,680), the same file cut at 2,000 lines (`1999 points where ... has 5768`), a missing shard file (`missing`), and the first shard's file alone with `--min 86` (`total 85.8 % is under 86 %`). Each ended with `0 passed, 1 failed`. `flow/tests/test_coverage.py` plants the same cases on small hand-written data files (7 passed).

## Tables bench self-test

Planted row 0 removes `dp_rd_b` from the free flag of `table_arbiter`. It was missed because no test ever raised a port B read in a cycle in which the arbiter could start an access or write back:

- The gain-style arbiter of the bench reads both ports with one strobe, so `dp_rd_a` alone already holds maintenance off.
- In H5 the pileup read and the host write are raised together, while the request copy is not yet loaded, so the sequencer could not have started in that cycle anyway. In H6 the read falls on the DECIDE cycle and is gone before WRITE_BACK.
- In the tables bench the pileup raises its median reads only in its READ state, which also holds the claim, and a claim already blocks every start. The write-back cannot meet a read either, because the pileup enters its push only once every arbiter is idle. Inside the pileup the fault is therefore masked.

The interface notes say that maintenance uses only cycles in which the datapath uses neither port of the block (specification, pileup and tables) and that the pileup's median reads have priority on the history tables (interface, table access ordering). The new test H7 in `tb_arbiter.sv` holds median reads on port B for ten cycles with no claim, and checks that a host read of another word waits for them and returns its own word, and that a scrub's write-back waits for them and writes the corrected word. A monitor counts every start or write-back of either arbiter in a cycle with a datapath read or write, which must stay at zero. With row 0 planted the bench fails four checks:

```
FAIL H7 host read held off while the pileup reads port B
FAIL H7 host read beside median reads returns 0bbbb
FAIL H7 scrub write-back held while the pileup reads port B
FAIL 2 maintenance cycles shared a port with the datapath
```

Row 7 moves the gain tables' step of one from index 0 to index 7. On c883834 it does not hang. The tables bench stops at 66 ns of simulated time on the gain tables' own check (`read decided a cycle ahead differs from the read issue`), and `plant.py` reports it caught (33 passed, 1 failed) after about 4 minutes of builds. We could not reproduce the earlier run of more than 10 minutes. What could make any row run that long is the benches' own time-outs: 20 ms of simulated time in the tables bench is about 8,000 s of wall time at the 2.4 µs/s it simulates, and 1 ms in the arbiter bench about 550 s, so a wait that never ends went on for hours. The time-outs are now 10 µs and 20 ns, about ten times the length of each sequence (855 ns and 2 ns). A bench that stops on its time-out prints `FAIL time-out`, and `plant.py` now reports such a row as undecided and counts it as a failure of the self-test, as it does for a row without a result line. `plant.py` also stops a row after `ROW_TIMEOUT` seconds (1,200 by default) and counts it the same way.

Each new path was seen to fail on a bad input:

- `ROW_TIMEOUT=20 python3 plant.py planted.txt ... test 7`: `bug 7 ... UNDECIDED (stopped after 20 s), counted as failed`, `0 passed, 1 failed`, and the build it stopped left no process behind.
- A planted file outside the repository whose one row holds the gain tables' acknowledge at zero, so the host handshake of the tables bench never ends: the bench stops at 10 µs with `FAIL time-out`, and `plant.py` gives `bug 0 ... UNDECIDED (the bench reached its time-out), counted as failed` after 231 s, nearly all of it the two builds. With the old limit of 20 ms the same run would have simulated for about two hours.
- A make directory whose test fails before any result line: `UNDECIDED (no result line, the build or the run failed)`.

| Run | Commit | Result |
|---|---|---|
| `make -C tb/unit/tables test` | 068e301 | 1,663 passed, 0 failed (arbiter 33, tables 1,630) |
| arbiter bench with row 0 planted | 068e301 | 29 passed, 4 failed |
| `plant.py planted.txt ... test 0,...,7` | 068e301 | 8 passed, 0 failed in 1,931 s (JOBS=1) |
| `plant.py planted.txt ... test 8` | 068e301 | caught (1,661 passed, 2 failed) |
| `plant.py planted.txt ... test 9,...,14` | 068e301 | 5 passed, 1 failed in 1,223 s (JOBS=1): row 13 no longer applies |

Over the three runs 14 of the 15 rows were caught and none was missed or undecided. Row 13 (the counter hit without the upper address bits) names a line that the processing counters no longer contain, since the hit compare was rewritten (258dd4d, 14397d4), so `plant.py` counts it as failed. It stays listed until the table is revised. Row 7 took 4 minutes like the others. The run of rows 8 to 14 was stopped during row 9 to free a core for the last coverage shard, and rows 9 to 14 were run again.

## CI time

Neither the coverage run nor a bench self-test was added to CI. CI aims at 20 minutes and takes about 15. The coverage model took about 18 minutes to build with three compile jobs, and each of its shards runs 45 to 55 minutes on a loaded machine, so even all four shards side by side would double the length of CI. The tables self-test builds two Verilator models for each of its 15 rows, about 4 minutes a row on one core (32 minutes for rows 0 to 7), and the pileup self-test builds three models for each of its 8 rows. Run side by side they would need cores that the CI targets already fill for most of their 15 minutes.

## Not run

- The pileup self-test (`make -C tb/unit/pileup selftest`) was not run, and its benches have no simulated-time limit of their own, so a hang there ends only at `ROW_TIMEOUT`.
- No unit bench was built with coverage, so the figures above are the top-level testbench alone. The unit benches of the flash, MDIO, configuration, tables and host units reach most of the gaps listed above, but their data files were not merged.
- The short upset draw, which runs the same binary and would reach the SECDED correction paths, was not run on the coverage model.
- CI (`make ci`) was not run on this branch. The change to the shard loop of `make -C tb/top ci` was run only with a stand-in binary (all four shards with their arguments, two and four at a time) and through the coverage run.
