# Lane relock after four bad frames

`make -C tb/top long` plays the 400-event long case unsharded. On 34685c6 it failed case_outputs in events 46, 47, 59 and 206 in every replay, and the counters counted 49 bad events where the model gave 46. The case has CRC errors on lane 2 in events 40 to 43 and lane 25 dead in events 200 to 203. We traced both lanes through their relock, found that the model left out frames the receiver cannot use after a lock loss and that the number of those frames depended on the tap, fixed the receiver so that a relock always takes the same number of frames, and gave the model, the testbench's lane rules and the specification the same rule.

## Trace

The tb_top build now holds a relock trace (`tb/top/lane_trace.sv`, a third top module that only prints). `make -C tb/top long LONG_TRACE=02000004` prints every lock loss, reload, settle, map age, anchor and frame close of lanes 2 and 25 into `long_main.log`, with the input frame and case event. Lines from the first play on 4f730f1:

```
[926137500 ps] lane 2 frame 924 event 44 wpos 1: word 1 mode 3 sync 1 previous CRC 0 bad 3 anchored 1, lock lost
[926144167 ps] lane 2 frame 924 event 44 wpos 2: reload from mode 3, voted tap 32, DELAYF tap 32, bad 0
[926810833 ps] lane 2 frame 924 event 44 wpos 102: DELAYF settled at tap 32, 99 lane clocks after the reload
[927150833 ps] lane 2 frame 925 event 45 wpos 3: map age 1
[928150833 ps] lane 2 frame 926 event 46 wpos 3: map age 2
[929150833 ps] lane 2 frame 927 event 47 wpos 3: map age 3
[930137500 ps] lane 2 frame 928 event 48 wpos 1: anchor at slip 0
[931137500 ps] lane 2 frame 929 event 49 wpos 1: word 1 mode 2 sync 1 previous CRC 1 bad 0 anchored 1, locked

[1085117500 ps] lane 25 frame 1083 event 203 wpos 1: word 1 mode 3 sync 0 previous CRC 0 bad 3 anchored 0, lock lost
[1085124167 ps] lane 25 frame 1083 event 203 wpos 2: reload from mode 3, voted tap 62, DELAYF tap 62, bad 0
[1086130833 ps] lane 25 frame 1084 event 204 wpos 3: map age 1
[1086390833 ps] lane 25 frame 1084 event 204 wpos 42: DELAYF settled at tap 62, 189 lane clocks after the reload
[1087130833 ps] lane 25 frame 1085 event 205 wpos 3: map age 2
[1088130833 ps] lane 25 frame 1086 event 206 wpos 3: map age 3
[1089117500 ps] lane 25 frame 1087 event 207 wpos 1: anchor at slip 3
[1090117500 ps] lane 25 frame 1088 event 208 wpos 1: word 1 mode 2 sync 1 previous CRC 1 bad 0 anchored 1, locked
```

Lane 2 fails its CRC in events 40 to 43. A CRC failure counts at word 1 of the next frame, so the fourth is found in frame 44, which is not written either. The DELAYF reloads to tap 32 in 99 lane clocks, inside frame 44. Lane 25 misses its sync in events 200 to 203, and a missing sync counts at word 1 of its own frame, so the loss is found in frame 203 and the reload to tap 62 settles at word 42 of frame 204.

The trace is of the fixed receiver, but the map age counts the same way in both. On 34685c6 the map was trusted at age 2, which lane 2 reached at word 3 of event 46, after that frame's sync had passed. Its first anchor therefore came at event 47 against event 46's map entry and its lock at word 1 of event 48, so the lane was out in events 40 to 47. The model relocked after three frames with sync (44 to 46) and expected event 46 written. Lane 25 reached age 2 in event 205, anchored in 206 and locked in 207, where the model relocked in 206. Those are the three extra bad events (46, 47, 206) of the failing run, and 49 against 46 in the counters. Events 46 and 47 also held back the left half's pileup pushes, which moved the densities of event 59. The model with the fix expects exactly the words the failing run sent for event 59 (output 1, `4D8 869 82C A94`).

## Cause

Two things were missing. The model relocked after three frames with sync, but the receiver finds a lock loss a frame late after a CRC failure and then waits for its sync map to age. And the receiver's own count was not fixed. The reload takes 3 + 3·tap lane clocks from word 2 of the frame in which the loss is found, up to word 87 of the second frame after it at tap 127. With the map trusted at age 2, the entries of that second frame, which the first anchor reads, can be written while the DELAYF is still moving, about 28 taps (700 ps) short of its final tap at the sync word when that tap is 127.

The behavioural I/O cells have an eye as wide as the bit, so in the long case (taps 32 and 62) the old rule always gave the anchor in the third frame after the loss. The lane bench shows the dependence once the final tap is both high and off centre. On the receiver of 34685c6, lane 18 at tap 127, which is its searched tap plus one bit less 8 taps (200 ps, inside the bench's own ±250 ps eye check), missed its sync in the second frame after the loss and relocked a frame later than lanes at taps 36 to 125 under the same four CRC failures:

```
291129110 ps: lane 18 word 1 mode 3 sync 1 previous CRC 0 bad 3 tag 0 lock lost
291135777 ps: lane 18 reload from mode 3 at word 2, voted tap 127, DELAYF tap 127
293129110 ps: lane 18 word 1 mode 2 sync 0 previous CRC 0 bad 0 tag 5 -
293702443 ps: lane 18 DELAYF settled at tap 127, 384 lane clocks after the reload, word 87
295129110 ps: lane 18 anchor at slip 1
296129110 ps: lane 18 word 1 mode 2 sync 1 previous CRC 1 bad 0 tag 5 locked
```

On the device, whose sampled eye is narrower than the bit, a tap near the top of the range leaves the sync of that frame sampled up to 700 ps from its final point, so the number of lost events would depend on the tap and the eye, which the model cannot know.

## Fix

- The receiver trusts its sync map from the third frame wrap after leaving LOCKED instead of the second (`lane_rx`, `map_age == 3`). The reload is always over before the third frame after the loss starts, so the map that the first anchor reads is written at the final tap. After a loss found in frame D, the anchor falls in D + 4 and the lock and first write in D + 5 at every tap, provided frames from D + 3 on carry their sync. This costs one event per lock loss against the old receiver at ordinary taps.
- The model ignores the next three frames after a fourth bad frame with a failed CRC and the next two after a missing one, and then counts three frames with sync as before (`Lane.ignored`). The testbench's frame-level lane rules (`tb_pkg.sv`) do the same. Neither changes any count of the smoke or long case, because no bad frame falls inside the ignored frames there.
- The specification states the map age, the ignored frames, and the tap-upset limit frame by frame: frames U to U + 3 bad, loss found in U + 4, DELAYF settled within U + 6, map and anchor in U + 7 and U + 8, U + 9 written, so at most 9 events spoiled (8 when the fourth bad frame has no sync). The limit of 9 is unchanged.
- After a lane reset the map age also starts from zero. Age 3 comes about 2 µs after the release, inside the longest reload of 2.6 µs, so the recovery figures of the specification stay. The lane and proc resets of the long run realigned in 28.1, 35.1 and 31.1 µs, as on 34685c6.
- The long case and its spy file are written again whenever a model source changes (`tb/top/Makefile`), so a build folder cannot keep expectations of an older model.

The committed vector cases were written again with the commands in their first lines and came out identical. The long case now expects lane 2 bad in events 40 to 48 and lane 25 in 200 to 207, 51 bad events, and changed candidates in events 50, 59 and 212, which follow from the pushes those events hold back.

## Before and after

| Run | 34685c6 | 4f730f1 |
|---|---|---|
| long, main run | 15 passed, 10 failed | 24 passed, 1 failed |
| long, clock-loss run | 8 passed, 1 failed | 9 passed, 0 failed |
| case_outputs of the long case | events 46, 47, 59 and 206 wrong in every replay | passed in every replay |
| bad events counted in the play | 49, model 46 | 51, model 51 |
| lane 2 out (CRC failures in 40 to 43) | events 40 to 47, model 40 to 45 | events 40 to 48, model the same |
| lane 25 out (dead in 200 to 203) | events 200 to 206, model 200 to 205 | events 200 to 207, model the same |
| lane bench, tap upset of lane 9 | 7 events spoiled | 8 events spoiled |

## Tests

| Command | Commit | Result |
|---|---|---|
| `make -C tb/top long`, main run (seed 3, CLKDIVF phase 0) | 4f730f1 | 24 passed, 1 failed (reset_ctrl, below), 11,262 µs simulated in 53 min |
| `make -C tb/top long`, clock-loss run (seed 4, phase 1) | 4f730f1 | 9 passed, 0 failed, 669 s |
| four shards of `make -C tb/top ci`, one at a time | 4f730f1 | 42 passed, 0 failed (11, 8, 14 and 9; 490, 535, 511 and 516 s) |
| `make model-test` | 300c033 | 52 passed in 40 s |
| `make -C tb/unit/lane` | 15dccf9 | 35,380 passed, 0 failed (lint, Icarus elaboration, 35,377 bench checks, frames against the model) |
| lane bench with the `lane_rx` of 34685c6 | 15dccf9 | 35,381 passed, 6 failed: lanes 6, 10, 11, 12, 28 and 31 good a frame early, lane 18 (tap 127) as the fixed rule |
| `make -C tb/unit/lane faults` | 300c033 | 4 of 4 planted faults caught (window 486, reload 108, CRC 30 and retag 1 failed checks) |

The lane bench gained seven relock lanes: four CRC failures on lanes 6 (tap 36), 11 (tap 62, drifting up by 500 ps over 100 events), 28 (tap 125) and 18 (tap 127, 200 ps off centre), and four missing frames on lanes 10 (tap 86), 12 (tap 42, drifting down) and 31 (tap 125). The taps of lanes 18, 28 and 31 are placed by their stored taps at the right side reset, one bit period (67 taps) above their searched taps, and the bench fails if they end below 120. Every lane is checked bad in exactly 9 events after four CRC failures and 8 after four missing frames, good before and after, with one lock loss and one reload. The tap upset of lane 9 now spoils 8 events (7 before).

The shards were run by a script with the commands of the `ci` target, one at a time, because the machine allowed two cores for this work. They used the binary of 4f730f1, whose relock trace printed padded lines and search steps; 4f1c79f changes only that printing and was not rebuilt.

## Out-of-context timing of lane_array

lane_array was timed before and after the receiver change with the Makefile's `ooc` target (`flow/ooc.py`, seeds 1 to 4, two runs side by side), the before run on the same sources with the `lane_rx` of 34685c6:

```
make ooc JOBS=2 SEEDS="1 2 3 4" UNITS="lane_array" OOC=build/ooc-relock     # 4f730f1
```

| Clock | Target (MHz) | 34685c6 receiver, seeds 1 to 4 | 4f730f1, seeds 1 to 4 |
|---|---|---|---|
| clk_lane_l | 200 | 194.3 / 187.1 / 200.7 / 183.4 | 191.9 / 195.6 / 191.4 / 197.2 |
| clk_lane_r | 200 | 196.2 / 195.0 / 196.0 / 190.9 | 184.8 / 199.3 / 193.0 / 196.4 |
| clk_proc | 120 | 119.7 / 123.4 / 116.1 / 113.3 | 117.2 / 117.8 / 114.2 / 113.8 |

The packed design has 20,089 LUT4 against 20,154 and 18,145 flip-flops in both. The lane clocks span 183.4 to 200.7 MHz before and 184.8 to 199.3 MHz after, and clk_proc, whose logic did not change, moves by as much between the runs, so the change is within the seed spread. The worst lane paths after the change have 1.28 to 1.29 ns of logic and 3.7 to 4.1 ns of routing: receiver next states behind the state voters (seeds 1, 3 and 4), the map word from the EBR into `data_sync` (seed 1, clk_lane_l), the frame-end flag (seed 2) and the CRC compare into the status word (seeds 2 and 4). None goes through the map age. These paths were not changed, so lane_array still misses 200 MHz on the lane clocks.

## Still failing

reset_ctrl in the long main run. After the control reset and the replay, the lock-loss and reload counters of lane 0 read 6 where the replay gives 1:

```
[5098708000 ps] ERROR reset_ctrl: replay after the control reset: lane 0 lock losses read 6, expected 1
[5098708000 ps] ERROR reset_ctrl: replay after the control reset: lane 0 reloads read 6, expected 1
```

A run of the long case with `+only=reset_ctrl +trace_lanes=00000001` reads 2 against 1, and its trace shows exactly one lock loss of lane 0 after the control reset (event 123 of the replay). Lane 0 is dead in events 120 to 150 of the case, so it loses its lock once per play, and 6 and 2 are its lock losses since power-up in the two runs. The control reset therefore leaves lane 0's counter word as it was. In `ctrl_regs` the initialization round counts down and ends with word 0, and the first counter visit after it is also word 0, whose read falls in the clock in which the initialization writes it. The behavioural RAM returns the old word on that collision, and the visit writes it back with its old counts. On the device the read would be undefined. Only word 0 is affected, and the smoke case does not show it, because its lane 0 has no event before the control reset. This is not caused by the relock change: reset_ctrl on 34685c6 counted 27 errors against 25 in the other replays, and the testbench prints only the first 20 errors of a test. It was not fixed here, because `ctrl_regs` is outside this change. The visit round could start from word 1 after the initialization, or the initialization could end on a word that is not visited next.

## Not run

- A fix of the worst lane_array paths. They were only timed and read (above).
- `make ci` as one command, lint, the four-state run, the short upset draw, synthesis and the triplication check. The map age stays a 2-bit field of the protected state, so the protected bit count does not change, but this was not checked on a netlist.
- The tb_top build after 300c033, whose lane rules in `tb_pkg.sv` were only linted. They give the same counts as before on both cases.
- A top-level run of the receiver of 34685c6 with the trace. Its behaviour above is read from the map age times of the fixed receiver, the failing log and the lane bench with the old receiver.
- The partial-tap effect on the device eye is argued, not measured.
- A data word that repeats the sync pattern at one position in two frames during a relock can still anchor falsely and delay the lock, as before.
