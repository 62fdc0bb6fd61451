# CI time of the mid-run configuration change

The clean-clone CI run of 58e8772 took 2,410 s against an aim of about 20 minutes, and its config_change shard alone took 1,818 s. The change case (`tests/cases/config_change_boundary`) had been generated on seed 3, while the smoke case uses the default seed. The two cases therefore had different gains and pileup factors, and the test first rewrote 1,545 words of the smoke configuration one host write at a time. Each of these writes waits for its copy into clk_proc, so the rewrite took about 3.5 ms of simulated time before the 51 staged words were even written.

## Change case on the smoke tables

The generator draws the gains before any event, so every case made with the default seed and no lane or cut option has the smoke case's gains, weights and pileup factors. The case was regenerated that way, and the top-level test now writes only the staged words:

```
PYTHONPATH=model python3 -m taumodel gen tests/cases/config_change_boundary --events 24 --objects 10 --config-change 11 --change-ceilings
```

The old case had been chosen with a model variant that was never committed. That variant is now `taumodel.skew`. One clock late, the reader gives cell 0 of the change event the old ceilings and enables. One clock early, the decoders and the pileup quiet copies give cell 47 of the event before it the new weights and enables. On the old case it reproduces the events of run 10 exactly (early 13 and 19, late 25). We searched the default seed for 4 to 12, 14 and 16 objects per event and every change event from 10 to four events before the end, and took a 24-event case in which both faults show, the early one in two events:

```
$ PYTHONPATH=model python3 -m taumodel skew tests/cases/config_change_boundary
one clock early: events 10, 12 differ
one clock late: events 22 differ
```

Two model tests keep this in force. One requires the change case to have the smoke tables, and it fails on the old case. The other requires both skews to change some event, and it fails when pointed at `tests/cases/config_change`, which changes neither the ceilings nor the EM3 weight. `make model-test` gives 50 passed, the 10,000-event run included.

## One clock off on the design

The faults were planted in an exported copy of the sources, in cfg_sync only, and are not committed. `+swap_late` loads every shadow word from the swap enables of one clock before. `+swap_early` takes the event boundary before its register in every use of the proc side (the swap, the result step and the state machine's exits), so both steps move a clock earlier together. Without either plusarg the copy behaves as the design. Each run is `Vtb_top +case=tests/cases/smoke +test=ci +only=config_change +clkdivf_phase=0 +seed=1 +change_case=tests/cases/config_change_boundary`, with the case of f86f62e. The design binary was built with `make -C tb/top build JOBS=4` from the RTL and testbench of 5046e7f, which the commits here do not change, and the planted copy from the same sources with JOBS=3.

| Build, plusarg | Result | Events with a wrong frame |
|---|---|---|
| design | 6 passed, 0 failed | none, 192 frames equal to the model |
| planted copy, none | 6 passed, 0 failed | none |
| planted copy, `+swap_late` | config_change FAILED (1 error) | 22 |
| planted copy, `+swap_early` | config_change FAILED (3 errors) | 10, 12 |

The late run fails at the event the model gives:

```
[1100002550 ps] ERROR config_change: event 22 output 0: tag 6 words 4a8 8d8 830 b58 05a 05a 05a 05a c00, expected tag 6 words 4a8 8d8 931 b58 05a 05a 05a 05a c00
```

The early run fails at the two events the model gives, event 10 through the new EM3 weight of its cell 47 and event 12 through the quiet sum of that cell:

```
[1088000883 ps] ERROR config_change: event 10 output 1: tag a words 6e8 85d 92d a10 05a 05a 05a 05a c00, expected tag a words 6e8 85c 92d a0c 05a 05a 05a 05a c00
[1088002550 ps] ERROR config_change: event 10 output 0: tag a words 720 830 92b b40 05a 05a 05a 05a c00, expected tag a words 720 830 82b b40 05a 05a 05a 05a c00
[1090000883 ps] ERROR config_change: event 12 output 2: tag c words 738 857 a19 b30 05a 05a 05a 05a c00, expected tag c words 738 858 91b b34 05a 05a 05a 05a c00
```

A first early copy moved the boundary only in the swap and the result step and left it registered in the state machine's exit from the late state. That state was then left one clock before the result step could see it, so the result words were never swapped after a whole copy, and the run already failed case_outputs (66 errors) on the default cuts. It was rebuilt as above and is not counted.

## Time

Each shard was run on one core of the shared machine beside other place-and-route and simulation jobs, at a load average of 11 to 18. The binary was the same for both cases.

| Run | Before (old case) | After (new case) |
|---|---|---|
| shard with `+only=config_change`, simulated | 4,486 µs | 1,102 µs |
| shard with `+only=config_change`, wall | 1,447 s | 441 s |
| config_change in the CI run of 58e8772, wall | 1,818 s | |
| `python3 flow/ci.py sim`, four shards, wall | | 560 s |

With the short case, config_change fits back into the lane and proc reset shard (1,902 µs), below the control reset shard, which reloads the whole configuration and stays the longest at 2,023 µs. The shards are now four, each on its own core:

| Shard | Simulated | Wall |
|---|---|---|
| spy, lane_counters, host_traffic, reset_eth | 1,854 µs | 519 s |
| reset_ctrl | 2,023 µs | 560 s |
| reset_lane_left, reset_lane_right, reset_proc, clock_loss, config_change | 1,902 µs | 543 s |
| clock-loss sequence: lane_counters, clock_loss, lane_late_join | 1,934 µs | 550 s |

No other split shortens sim, because the control reset shard holds a single test after the 870 µs setup that every shard repeats.

## Shard summaries in flow/ci.py

`tb/top/summary.sh` already counted a shard log without its summary line as a failure. flow/ci.py now makes the same test itself after `sim`, on the list that `make -C tb/top shard-logs` prints, and also fails a log that is missing or older than the target's start. A shard stopped by `timeout 60` left a log without its summary line, and both checks failed on it:

```
['/work/wt/cicase/build/tb_top/ci_main3.log: no summary line']
/work/wt/cicase/build/tb_top/ci_main3.log: no summary line, counted as one failure
28 passed, 1 failed
```

The flow tests cover the check on a log without a summary, a missing log, an empty list and a log from an earlier run.

The stand-in self-test (`make -C tb/top selftest SELFTEST_JOBS=3`), which plays the new change case on a stand-in that replays `expected.txt`, gives 23 passed, 0 failed: the clean run and all 22 planted testbench faults caught, config_change among the catching tests for the word, tag, late, crc, drop and norealign faults. `make model-test` gives 50 passed and `make flow-test` 31 passed.

## Clean-clone CI after the merge

The whole of `make ci` was later run from clean clones with an empty HOME (`env -i PATH=$PATH HOME=$(mktemp -d) TMPDIR=/tmp bash .ci/run`), beside four whole-design nextpnr runs:

| Commit | Targets | Time | Longest path |
|---|---|---|---|
| c689f62 | 13 passed, 1 failed (four-state) | 908 s | `unit` and `planted`, 907 s |
| 047f670 | 14 passed, 0 failed | 885 s | `unit` and `planted`, 884 s |

The four-state run of c689f62 failed to compile the spy, because Icarus does not elaborate `$error` in an `always_ff` block. The check was moved into a plain `always` block in 047f670. In that run `sim` gave 42 passed, 0 failed in four shards and ended at 874 s, so the unit benches and the planted-fault check now set the length of CI, as expected above.

## Not run

- The whole of `make ci` was not run on the commits of this change alone. It starts about ten compile jobs, synthesis, the unit benches and seven simulations at once, which this run could not do within its four cores. The clean-clone times of the merged commits are above. Before the change `sim` set the length of the run. With `sim` at 560 s here, the unit benches followed by the planted-fault check (1,069 s together in the run of 5e6d880) may set it instead.
- The sim time above was measured on four cores beside other jobs, not inside a CI run, where ten compile jobs and the upset runs share the machine.
- `make -C tb/top long` and the upset campaigns were not run. The upset campaigns pass `tests/cases/config_change` as their change case, and that case was not changed.
- The one-clock-off faults were planted in cfg_sync only. A unit that takes its copy a clock off on its own is not covered by this test, apart from the check in tau_core that the boundary strobe precedes cell 0 by two cycles.
