# Unit timing of the lane array, the host block and the transmitter

The three units that still missed their out-of-context target (runs/10) were timed again on commit 5046e7f, changed at the cause of their worst paths, and timed again with the same script, targets and seeds. The runs use `flow/ooc.py` through `make ooc` (`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static`, seeds 1 to 4, one core per run):

```
make ooc JOBS=4 SEEDS="1 2 3 4" UNITS="lane_array host_block out_tx" OOC=build/ooc-before   # 5046e7f
make ooc JOBS=2 SEEDS="1 2 3 4" UNITS="lane_array" OOC=build/ooc-lane2                        # 1f2f273
make ooc JOBS=2 SEEDS="1 2 3 4" UNITS="host_block" OOC=build/ooc-host3                        # c06b6d0
make ooc JOBS=2 SEEDS="1 2 3 4" UNITS="lane_rx" OOC=build/ooc-lane2                           # 1f2f273
```

The intermediate runs named below (`ooc-lane1`, `ooc-host1`, `ooc-host2`) used the same command on sources between these commits, which were not committed.

The before figures of the lane units equal those of aaab82c in runs/10 seed for seed, so the netlists did not change in between.

| Unit | Clock | Target (MHz) | 5046e7f, seeds 1 to 4 | After, seeds 1 to 4 |
|---|---|---|---|---|
| lane_array | clk_lane_l | 200 | 183.9 / 179.3 / 184.7 / 190.2 | 199.0 / 197.7 / 204.0 / 196.2 |
| lane_array | clk_lane_r | 200 | 182.6 / 185.3 / 190.4 / 176.7 | 195.9 / 194.1 / 187.8 / 187.5 |
| lane_array | clk_proc | 120 | 118.2 / 120.4 / 114.0 / 113.4 | 119.4 / 115.5 / 113.4 / 115.8 (not changed) |
| host_block | clk_eth | 167 | 150.6 / 112.8 / 152.9 / 142.5 | 132.9 / 144.8 / 151.7 / 138.5 |
| host_block | clk_eth_rx | 167 | 175.1 / 176.0 / 179.1 / 169.6 | 176.8 / 176.4 / 173.3 / 162.6 |
| host_block | clk_proc | 120 | 143.2 / 140.0 / 135.9 / 143.7 | 131.6 / 137.9 / 135.8 / 143.0 |
| host_block | clk_ctrl | 53.3 | 77.3 / 75.5 / 75.7 / 78.8 | 75.3 / 77.2 / 78.0 / 77.2 |
| host_block | clk_mon | 82.7 | 133.4 / 141.0 / 139.8 / 135.1 | 138.7 / 139.4 / 135.8 / 145.7 |
| out_tx | clk | 200 | 201.5 / 202.2 / 202.9 / 193.7 | not changed |

None of the three units meets its target on every seed. lane_rx alone, whose sources changed with lane_array, now meets 200 MHz on every seed (218.0 / 224.1 / 221.0 / 223.0 against 197.4 / 217.4 / 212.9 / 180.0 on 5046e7f, from an exported copy of that commit). lane_array's lane clocks moved from 176.7 to 190.4 MHz up to 187.5 to 204.0 MHz, and the worst seed of host_block's clk_eth from 112.8 up to 132.9 MHz.

## Lane array

The worst lane paths of 5046e7f were of two kinds, each on about half of the eight clock and seed pairs:

```
seed 1 clk_lane_r  5.48 ns (4.10 logic, 1.38 routing)  g_lane[23].deskew_ram DOA3 -> g_lane[23].receiver.map_flags
seed 4 clk_lane_l  5.26 ns (4.10 logic, 1.16 routing)  g_lane[3].deskew_ram DOA2 -> g_lane[3].receiver.map_flags
seed 4 clk_lane_r  5.66 ns (1.48 logic, 4.18 routing)  g_lane[25].receiver mode voter -> 5 LUTs -> anchored
seed 2 clk_lane_r  5.40 ns (1.48 logic, 3.92 routing)  g_lane[16].receiver loss_rule voter -> 5 LUTs -> bad
```

- **Sync map read.** Port A of the deskew EBR had no output register, so its 4.10 ns clock to output went straight into the receiver's map register. Port A now reads through the block's own output register (0.74 ns clock to output in the report), which takes the place of the receiver's map register in the same clock. The map therefore reaches the anchor logic in the clock it did before, the receive lag does not move, and lane_array has 128 flip-flops fewer (18,100 against 18,228 in the synthesis statistics of the runs above, with 18,554 LUT4 against 18,521). `tdp_ram` has a new `OUTREG_A` parameter for this, off by default.
- **Anchor.** With the map now coming from the EBR row, the first try (EBR register only) gave 167.3 to 174.7 MHz, because the anchor's cone of five LUTs followed the route from the block (`DOA0` through `anchor` into the word position, 5.75 to 5.98 ns). The slip test is now two kept halves, the anchor a kept LUT behind them, and the first slip is decoded from the halves without the map check, which it only needs at an anchor. The word position, slip and data flags are then three LUTs behind the EBR register.
- **Anchored flag and bad-frame count.** Both next states were mapped as chains of five LUTs behind the voter. They are built from kept terms (`anchor_drop`, `anchor_hold`, `bad_clear`, `bad_count`) of the same logic.

The receiver's function is unchanged. The rewritten terms equal the old ones wherever they are used: the first slip is taken only at an anchor, and a lock never falls in the clock of a frame close, because a lane locks from LOCKING. In a copy of the lane bench with the receiver and lane_array of 5046e7f side by side (a wrapper not kept), every lane_array output at every edge of the three clocks (116,824 compares) and the full voted state of all 32 receivers at every lane clock agree, with no difference. The same run with one term of the first-slip decode left out reports 714,325 output and 698,845 state differences, and the lane bench itself fails 7 checks.

The paths left are all receiver next states, a voter and four LUTs with 3.6 to 4.0 ns of routing: the bad-frame count through `bad_clear` (5.33 ns, seed 3 clk_lane_r), the LOCKING activity flag (5.33 ns, seed 4 clk_lane_r), the frame count (5.06 to 5.10 ns), the frame slot (5.15 ns) and the voted tap behind the centre subtraction (5.10 ns). A further version with kept terms for each of these was synthesized alone, and every one of its cones still came out as a voter and four LUTs (LUT levels counted on the yosys netlist by a script that is not kept), so it was not placed.

## Host block, clk_eth

The worst clk_eth path of each seed on 5046e7f lay in a different unit:

```
seed 1  6.64 ns  mac_tx.crc -> crc_final (CRC step of the last byte) -> byte_out -> rgmii_txd, eight LUTs
seed 2  8.87 ns  mac_tx state voter (tx_ready) -> frames transmit state -> word_load -> frames.tx_state_reg, 7.21 ns routing
seed 3  6.54 ns  protocol state voter -> payload_ready -> protocol next mode, eight LUTs
seed 4  7.02 ns  as seed 3
```

The changes:

- **FCS.** The transmit MAC formed each FCS byte in the clock that sent it, from the CRC step of the frame's last byte. Every byte now passes a stage register before the output register, and the FCS bytes are put in at the output register from the CRC register, which holds the whole frame by then. The CRC runs on the stage register a clock late, as it did on the output register. The frame on the wire is the same, and it leaves one clk_eth cycle later.
- **Word load.** eth_arp_udp decided the reply word load from the byte index, lane and `tx_ready` in one clock. The decision is held as a voted flag a byte ahead (`word_due`), so `tx_ready` passes one LUT before the word and fetch enables.
- **Protocol.** The operation's write test (`op == OP_WRITE`, eight bits) fed the next mode in ACCESS. It is held as a voted flag, taken at the decision from a registered compare of the header. The short-payload compare (`payload_length < 12`) is registered. The protocol now needs the payload length a clock before `payload_start`, and eth_arp_udp holds it from the clock after byte 39, at least three clocks before the start.
- **Enables.** The transmit state registers of the MAC and of eth_arp_udp loaded only under an enable decoded from their own state. Their next states already hold every field when idle, so they now reload every clock, which takes the load multiplexer off every next-state cone.
- **Clock-loss count.** The Gray-to-binary conversion of the clock-loss count (`losses_eth`) is registered, so the chain of up to fifteen XORs no longer runs into the bridge's reply word. The count is read as a level, a clock later.

A version that held the protocol's payload ready as a voted flag beside the mode was tried and taken back. The flag's next state followed the next mode, which added a LUT at the end of the deepest protocol cone, and clk_eth gave 130.8 to 141.8 MHz.

On the final sources every seed's worst clk_eth path is the next state of the host protocol, from its voted state through seven or eight LUTs into its mode and step (6.59 to 7.53 ns, 4.6 to 5.5 ns of it routing). The run before the enable change (build folder `ooc-host2`) gave 148.6 / 146.0 / 154.3 / 148.4 MHz, with the protocol on seed 1 (6.73 ns), the transmit MAC's next state through its enable multiplexer on seeds 2 and 3 (6.85 and 6.48 ns) and the receive buffer's commit on seed 4 (6.74 ns). The enable change removed the MAC paths, but host_protocol, unchanged between the two runs, then set all four seeds, at 6.59 to 7.53 ns against 6.73 ns on seed 1 of the first run. We read the difference between the two runs as the spread of mapping and placement, about 10 MHz, and the protocol's next state as what holds clk_eth below 167 MHz. Against 5046e7f the worst seed rose from 112.8 to 132.9 MHz, but seeds 1 and 4 are lower than before (132.9 against 150.6, 138.5 against 142.5).

The protocol's mode was also rewritten with a kept term for each change of mode and the mode bits as ORs of the terms. Synthesized alone it still came out at a voter and six LUTs (seven before), so it was taken back without a placement run. A shallower protocol needs its mode and step changes decided a clock ahead, as the lane receiver's word tests are, which was not tried.

clk_eth_rx misses on seed 4 of the final run (162.6 MHz). Its path is the release of the clk_eth_rx reset from the reset controller's voter into the reset pins of the receive MAC's state (6.15 ns, 5.29 ns of it routing). No clk_eth_rx logic was changed, and the other seeds and the earlier runs meet it.

## Transmitter

out_tx was not changed. Its seed 4 path runs from the voted alignment through `sending` and four LUTs into the set and reset of the word registers (`g_lane[1].words`, 5.16 ns). Moving `sending` behind the rewrite flags with a kept multiplexer, synthesized alone, put the word enables seven LUTs behind the voter instead of four, because synthesis folds the multiplexer into the enable and set and reset logic of the 108 word flip-flops. Holding `sending` as a voted bit of the frame state, with the formatter's asynchronous ready seen a clock later, left the word enables four LUTs behind that bit's voter, synthesized alone. Neither version was placed, and out_tx is as before.

## Checks

Lint, unit benches and the four-state run on the final sources (c06b6d0):

| Check | Command | Result |
|---|---|---|
| lint, every module | `make lint JOBS=1` | 53 modules clean |
| lane bench | `make -C tb/unit/lane JOBS=2` | 27,390 passed, 0 failed |
| lane fault runs | `make -C tb/unit/lane faults JOBS=2` | 4 of 4 caught (window 486, reload 2, crc 1, retag 1 failed checks) |
| host bench | `make -C tb/unit/host JOBS=2` | 153 passed, 0 failed, interlock run 42 violations caught |
| output bench | `make -C tb/unit/output`, with `-j 3` in VFLAGS | 17 passed, 0 failed |
| host mutants of the changed units | `make -C tb/unit/host JOBS=2 build/unit/host/mutant_NAME/caught` (JOBS=3 for the last four) | 8 of 8 caught: pad 55, double 3, step 84, last 94, repeat 6, hold 1, ready 94, drain 94 failed checks |
| Icarus, every module and the whole design | `make -C tb/fourstate compile` | 65 passed, 0 failed |
| four-state run | `make -C tb/fourstate` | 2 passed, 0 failed |

The top-level model was built once from the final sources (`make -C tb/top build JOBS=2`), and the five CI shards were run one at a time with the command lines of `tb/top/Makefile`. `summary.sh` with the required test lists of the `ci` target gives 47 passed, 0 failed over the five logs.

| Shard | Tests | Result | Wall time |
|---|---|---|---|
| main 1 | spy, lane_counters, host_traffic, reset_eth | 11 passed, 0 failed (host_traffic: 9 back-to-back requests, 8 replies in order, as in runs/10) | 495 s |
| main 2 | reset_ctrl | 8 passed, 0 failed | 552 s |
| main 3 | reset_lane_left, reset_lane_right, reset_proc, clock_loss | 13 passed, 0 failed | 490 s |
| main 4 | config_change | 6 passed, 0 failed | 1,211 s |
| clock loss, CLKDIVF phase 1 | lane_counters, clock_loss, lane_late_join, lane_beyond_skew | 9 passed, 0 failed | 531 s |

Every shard counts the setup tests (latency, case files, configuration load, alignment, case outputs) again. The output latency is 1,200.78 bit periods on both sides in every shard (`latency side 0: 2001300 to 2001301 ps (1200.7800 to 1200.7806 bit periods)`, the same on side 1), the figure of the CI run of 58e8772. The receivers behave clock for clock as before, and the recovery times of main 3 are those of runs/10 (reset_lane_left 35.0 µs, reset_lane_right 35.1 µs, reset_proc 31.1 µs, clock_loss 63.2 µs).

## Not met or not run

- **Targets.** lane_array misses 200 MHz on clk_lane_r on every seed (187.5 to 195.9 MHz) and on clk_lane_l on three seeds (196.2 to 199.0 MHz), host_block misses 167 MHz on clk_eth on every seed (132.9 to 151.7 MHz) and on clk_eth_rx on seed 4 (162.6 MHz), and out_tx still misses on seed 4 (193.7 MHz). lane_array's clk_proc (113.4 to 119.4 MHz, the deskew reader) was not worked on.
- **Spread between runs.** With host_protocol unchanged, two host_block runs put its next state at 6.73 and 7.53 ns on the same seed. One run per version therefore resolves about 10 MHz, and the host after figures are lower than the before figures on seeds 1 and 4.
- **Top level not run.** `make -C tb/top long`, the stand-in self-test and the bad-input runs were not run.
- **Not run.** The host mutants of units not changed here (`fcs`, `unavailable`, `gray`, `commit`, `vote`, `frame`), the output mutants, the upset campaigns, whole-design synthesis, the triplication check and place and route of the whole design were not run on these commits. The EBR output register of port A is a plain register, like the receiver's map register it replaces, and is not flipped by the upset campaign.
- **No new check.** No bench compares the new host flags (`word_due`, `write`, `short_payload`) with the decodes they replace in every clock, as the host bench does for `frame_ready`. They are covered only through the reply frames, the bus checks and the mutants above.
- **Plain register.** The converted clock-loss count (`losses_eth`) is a plain register reloaded every clock from the synchronizers, so an upset in it lasts one clock of a host read.
- **Lockstep run not kept.** The comparison with the old receiver was a wrapper around a copy of the lane bench and the receiver of 5046e7f, and it is not in the repository.
