# lane_array out of context: next states three LUTs behind the voter

lane_array missed 200 MHz on its lane clocks out of context (runs/22), and the lane bench has reported one check fewer since 1f49fd5. We timed the unit again on the RTL of 1f49fd5, traced both, and changed the receiver and the reference select so that both lane clocks pass on all four seeds. The outputs of every receiver are the same in every clock as before.

## Cause

On the RTL of 1f49fd5 the lane clocks reached 175.8 to 200.1 MHz. Every worst lane path had 1.28 to 1.30 ns of logic, that is a voter and four LUTs, or the deskew EBR and three LUTs, and 3.7 to 4.4 ns of wire:

```
seed 1, clk_lane_r: g_lane[21] state copy (eval) -> voter -> 4 LUTs -> frames[1]     1.29 ns logic, 4.39 ns routing
seed 1, clk_lane_l: g_lane[9] data_word -> CRC compare, 4 LUTs -> status word         1.29 ns logic, 3.70 ns routing
seed 2, clk_lane_l: g_lane[2] state copy (phase) -> voter -> 4 LUTs -> anchored      1.29 ns logic, 4.15 ns routing
seed 4, clk_lane_r: g_lane[18] deskew EBR (sync map) -> 3 LUTs -> wpos               1.28 ns logic, 3.87 ns routing
```

A depth count on the synthesized netlist found 15 next states per receiver at a voter and four LUTs (frames, eval, active, anchored, frame_write, bad, tag_miss, frame, locking_last, the frame start and frame end flags) and the CRC step and compare at five LUTs from plain registers. Most of these functions fit in two or three LUTs. The synthesis of lane_array maps all lanes and the reader in one run, whose deepest cone is the reader's (eight and nine LUTs at clk_proc), so the mapper is free to trade depth for area in the lane cones, and it shares decodes such as the mode tests between cones. Once 32 receivers spread over the die, each extra LUT costs a hop of 0.5 to 1.2 ns.

## Fix

- The receiver's next states are built from kept terms of at most four inputs, mostly, so that each maps to one LUT. Each mode has a bit of its own beside `mode` (init, searching, locking, locked), so the mode tests are no longer shared decodes.
- The close of a LOCKED frame is flagged a clock ahead (`at_close`), and the good-step flag takes the word-1 test with it. A LOCKED lane checks no map entry after its first three clocks, so no anchor can move the word position in between.
- `tag_miss` is held at zero outside LOCKED and `bad` needs no clear at the lock, because both are read only in LOCKED and every lock loss clears `bad`. `hit` is cleared whenever the lane is not anchored.
- The CRC register takes the word's share, formed a clock early, and the received CRC is compared word by word as it passes, so the status word select has one LUT behind registers.
- The sync map is written in the cycle in which its flags reach `slip_sync`, and the read passes a fabric register (`map_word`) after the EBR's output register. The map still meets the word three cycles after its flags. Cell writes pass one more register, so they reach the EBR in the same clock as before.
- The state is kept in six triplicated registers of at most 15 bits instead of two of 44, and the six upset flags and the toggle flag are gathered into one register per lane. With two halves the parity trees became the worst lane paths (5.02 ns on seed 3). A masked upset in a receiver is now counted a lane clock later.
- lane_array registers each lane's slip and frame count before the reference select, because the wire from a far lane's voter into the select took 2.9 ns (seed 4). They do not change in the two clocks before a frame end, so the selected values are the same.

After the change one next state per receiver (locking_last) still maps to a voter and four LUTs, because the mapper reuses the LOCKING settle test. The EBR no longer starts a lane path.

## Before and after

`make ooc UNITS="lane_array lane_rx" SEEDS="1 2 3 4" JOBS=3`, MHz:

| Clock | Target | 1f49fd5, seeds 1 / 2 / 3 / 4 | this change, seeds 1 / 2 / 3 / 4 |
|---|---|---|---|
| lane_array clk_lane_l | 200 | 200.1 / 183.6 / 194.4 / 196.5 | 211.4 / 210.3 / 210.6 / 202.1 |
| lane_array clk_lane_r | 200 | 175.8 / 191.9 / 184.6 / 194.4 | 212.1 / 213.9 / 209.7 / 211.7 |
| lane_array clk_proc | 120 | 127.3 / 117.6 / 127.3 / 119.4 | 133.0 / 126.6 / 127.9 / 124.4 |
| lane_rx clk | 200 | 218.0 to 224.1 (runs/20) | 223.8 / 238.3 / 247.9 / 228.3 |

The worst lane paths are now a voter and three or four LUTs, 4.68 to 4.95 ns. The packed lane_array has 22,205 logic cells and 19,647 flip-flops against 21,147 and 18,751.

The intermediate steps show what each part did: the kept terms alone gave 186.6 to 205.0 MHz on three seeds with the EBR map paths worst, the map register 196.9 to 210.3 on four seeds with the reference select and the parity trees worst, the held slip and count 199.4 to 211.5. clk_proc logic did not change. Its worst paths stay in the reader (a read word through the check into the lane-bad register, 7.5 to 8.0 ns, eight LUTs) and it reached 117.2 and 117.8 MHz on seed 1 in two of the intermediate runs, so it passes only by the seed.

## One lane-bench check fewer

The check that ran once fewer on 1f49fd5 is "cell stream index 8 two cycles after its issue". We ran the bench of 1d6e6a9 and of 1f49fd5 with every check printed, and all 35,376 other messages are the same. The processing reset lands at a fixed time, 252,555,000 ps. On 1d6e6a9 cell 8 of the event in flight left at 252,550,333 ps. The read-word register and D_REL 25 of 1f49fd5 start every stream one clk_proc cycle (11,111 ps) later, so cell 8 would leave at 252,561,444 ps, after the reset has cleared the stream. That event's status never comes and its cells are not checked either way. This is a shift of the stream against the bench's reset, not a change in behaviour.

## Tests

| Command | Result |
|---|---|
| `make -C tb/unit/lane` | 35,379 passed, 0 failed (as on 1f49fd5) |
| `make -C tb/unit/lane faults` | 4 of 4 caught (window 486, reload 108, CRC 30, retag 1 failed checks); the reload and CRC edits follow the new lines |
| lane bench with the receiver of 1f49fd5 beside the new one on the same inputs, each with its own EBR (a bench made for this comparison and not committed; map writes, one cycle earlier now, and the upset flag are not compared) | all 32 lanes equal in every lane clock in tap, DELAYF pins, cell writes, frame start and end, slip, frame count, lock and toggle events, with zero and with random power-up state (five seeds); a broken CRC compare was seen to differ on all 32 |
| `make synth`, `make tmr-check` | 70,993 LUT4-equivalent, 66,135 flip-flops; 395 protected registers, 6,234 bits, 0 problems (128 registers and 128 bits of them are the receivers') |
| `make -C tb/top ci` | 42 passed, 0 failed (11, 8, 14 and 9 in the shards), latency 1,200.7800 to 1,200.7806 bit periods on both sides in every shard |
| `make -C tb/upset short` | 46 passed, 0 failed; netlist count 6,234 protected bits in 395 registers, 18,702 copies listed, 40 of 40 flips counted once |
| `make four-state` | 2 passed, 0 failed, 0 unknown values |
| `make lint MODULES="lane_rx lane_array"` | 2 modules clean |

The synthesis and the top-level run used a working tree that also held unrelated changes of the host units, so their totals are not the receiver's alone.

## Not run

- Place and route of the whole design. The lane paths of the routed seed of c883834 were almost all wire, and this change shortens the logic only.
- The depth of the receiver's cones in the whole-design netlist, where the mapper has the deepest processing cones as its bound.
- The full upset campaign. The short draw flips 40 of 18,702 protected flip-flops, so most of the receivers' new registers were not flipped.
- The long top-level run.
