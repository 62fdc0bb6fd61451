# Out-of-context timing of the Ethernet block and the transmitter

The host block missed 167 MHz on clk_eth on every seed and on clk_eth_rx on two, and out_tx missed 200 MHz on seed 4 (runs/20). We timed both units again on c883834, read the worst path of each clock and seed, changed the logic at the cause, and timed them again with the same script, targets and seeds. Every run is `flow/ooc.py` through `make ooc` (`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static`, seeds 1 to 4, one core per run):

```
make ooc JOBS=2 SEEDS="1 2 3 4" UNITS="host_block out_tx" OOC=build/ooc-before   # c883834
make ooc JOBS=2 SEEDS="1 2 3 4" UNITS="out_tx" OOC=build/ooc-tx2                   # e7007e8
make ooc JOBS=2 SEEDS="1 2 3 4" UNITS="host_block" OOC=build/ooc-host3             # e1fa51c
```

The intermediate runs named below (`ooc-tx1`, `ooc-host1`, `ooc-host2`) used the same command on sources between these commits, which were not committed. The before figures of host_block are not those of runs/20, because cfg_sync and tdp_ram changed after c06b6d0.

| Unit | Clock | Target (MHz) | c883834, seeds 1 to 4 | After, seeds 1 to 4 |
|---|---|---|---|---|
| out_tx | clk | 200 | 201.5 / 202.2 / 202.9 / 193.7 | 203.0 / 201.5 / 209.0 / 203.6 |
| host_block | clk_eth | 167 | 142.1 / 164.4 / 148.1 / 159.5 | 160.9 / 152.9 / 157.5 / 155.9 |
| host_block | clk_eth_rx | 167 | 176.1 / 174.0 / 163.4 / 161.2 | 175.3 / 154.9 / 171.6 / 172.9 |
| host_block | clk_proc | 120 | 149.7 / 136.2 / 140.6 / 146.5 | 132.3 / 146.5 / 142.7 / 132.9 (not changed) |
| host_block | clk_ctrl | 53.3 | 78.5 / 80.4 / 78.6 / 75.6 | 77.6 / 75.7 / 80.1 / 82.7 |
| host_block | clk_mon | 82.7 | 138.7 / 143.7 / 147.6 / 141.6 | 137.4 / 132.0 / 138.9 / 144.4 |

out_tx now meets 200 MHz on every seed, with 1.5 MHz to spare on seed 2. host_block still misses 167 MHz on clk_eth on every seed, although its worst seed rose from 142.1 to 152.9 MHz, and clk_eth_rx now misses on seed 2 only (154.9 MHz) where it missed on seeds 3 and 4 before. The lane clocks of host_block drive only synchronizer stages and stay above 1,000 MHz.

## Transmitter

The worst path of seeds 1, 2 and 4 ran from the voted alignment of the frame state through `sending` and four LUTs into the clock enable and set/reset of a lane's 108 word flip-flops (4.95 to 5.16 ns, 3.6 ns of it routing). Seed 3 ran from the voted frame position through the slot decode into the slot register (4.93 ns).

```
seed 4  5.16 ns (1.58 logic, 3.58 routing)  frame_state voter (tx_aligned) -> 4 LUTs -> g_lane[1].words LSR
seed 3  4.93 ns (1.30 logic, 3.63 routing)  frame_state voter (pos) -> 4 LUTs -> slot register
```

- **Tag-slot action.** `sending` and the choice between the two tag-slot rewrites (`tag_hold`, the whole frame as no-data words, and `tag_send`, the status word rewrite) are registered a clock ahead, from the next frame state and a new slot flag `tag_soon` that is set at position 0, a clock before the tag slot. The word enables now start at flip-flops. The formatter's asynchronous ready is taken a clock later than before, the same as one more synchronizer stage.
- **Position marks.** With the words fixed, the next path of seeds 1 and 2 was the slot decode behind the voted position (5.28 ns on seed 2 in `ooc-tx1`, 189.3 MHz). Every position that the slot tests (149, 0, 1, 2, 29, 146, 119, 141, 144) is now a flag registered a clock ahead. Each flag is formed from the next frame state, the phase table entry when a phase load is due and the position compare otherwise, so it equals the compare it replaces in every clock, phase loads included. The slot register is loaded from the same decisions as before.

`ooc-tx1`, with the tag-slot action only, gave 205.6 / 189.3 / 197.4 / 199.8 MHz. On the final sources the worst paths are 4.78 to 4.96 ns: a registered strobe through two LUTs into a word enable (seed 1), the voted tag through its increment into the header tag check (seeds 2 and 3), and the voted position through its increment into the frame state (seed 4).

The frames on the line are unchanged in every test below. `tag_soon` foresees the tag slot from position 0, so only in the clock after a phase load can it miss or add a tag action, in a frame that the transmitter holds off the line and whose words are read and checked again before the line is released.

## Host block, clk_eth

The worst path of each seed on c883834:

```
seed 1  7.04 ns (1.84 logic, 5.20 routing)  mac_tx state voter (count) -> 7 LUTs -> mac_tx count
seed 2  6.08 ns (1.66 logic, 4.43 routing)  protocol state voter (step) -> 6 LUTs -> protocol mode
seed 3  6.75 ns (1.84 logic, 4.92 routing)  mac_tx state voter (count) -> 7 LUTs -> mac_tx count
seed 4  6.27 ns (1.66 logic, 4.61 routing)  protocol state voter (mode) -> 6 LUTs -> protocol mode
```

- **Transmit MAC.** The mode is now one-hot, and the end of each counted mode (preamble 7, padding 59, FCS 3, gap 11) is a voted flag `at_end`, set a clock ahead from the low count bits. The count clears in IDLE and at every end flag. The frame on the wire is unchanged.
- **Protocol.** The mode is one-hot, with the two decision clocks as their own flags (`check`, `decide`), and so is what follows DRAIN. The last step of HEADER, DATA and REPLY_HEADER is a voted flag `step_end`, set with the step. Each mode term uses `payload_valid` beside its own flag instead of the decoded ready. The step clears in IDLE, at the decision and at the last data byte, and no longer takes the value 13 in the check clock, which nothing read. The write flag stands for the read/write compare of the op in ACCESS, where the op is one or the other. The header checks now end in `accept_held` (good magic and a new sequence number) and `bad_held`, so each mode's decision term is one LUT.
- **Field checks of eth_arp_udp.** The destination and IPv4 tests (`unicast`, `broadcast`, `ip_ok`) are registered as misses and applied a clock later (`ooc-host1`, seeds 2 and 3, 6.57 and 6.32 ns into `ip_ok`). Their last byte is 37, several clocks ahead of the decision. The ARP tests run to byte 41, the clock the decision needs them in, and stay as they were.
- **Receive buffer.** The queue slot of the landing byte was picked by `count - take`. It is now picked after the count compares, so `take` passes one multiplexer (`ooc-host1`, seed 4, 6.43 ns).
- **Clock-loss count.** The Gray-to-binary conversion of `losses_eth` runs in two registered halves, as the receive MAC's read pointer does (`ooc-host2`, seed 2, 6.40 ns through a chain of nine LUTs). The count is read two clocks after its synchronizers instead of one.

The final paths lie in four units, each a voter or a plain register and five or six LUTs with 4.6 to 4.9 ns of routing:

```
seed 1  6.22 ns  frames rx state voter -> 6 LUTs -> frames rx state (the DECIDE accept of eth_arp_udp)
seed 2  6.54 ns  bridge eth state voter -> 6 LUTs -> bridge eth state (done and status)
seed 3  6.35 ns  frames has_payload -> 6 LUTs -> frames rx state
seed 4  6.42 ns  protocol last_sequence voter -> sequence compare -> accept_held
```

The receive decision of eth_arp_udp would need its ARP test a clock earlier to be registered ahead, which the ARP field at byte 41 does not allow without a clock more before the decision. The bridge was not changed. The protocol's sequence compare sits behind the voted last sequence because the header field reaches its place only with the last header byte.

## Host block, clk_eth_rx

On c883834 the receive MAC's room test (`write_ptr - read_ptr < 2044`, one carry chain and a compare, seeds 1 and 4, 5.68 and 6.20 ns) and its commit count in LENGTH_LOW (`write_ptr - commit_ptr - publish`, seeds 2 and 3, 5.75 and 6.12 ns, with the publish flag in front of the carry chain) set clk_eth_rx. No reset release appeared among the worst paths of any seed.

- **Room.** The ring fill is registered before its compare, so the room test lags the write pointer by two clocks. The pointer moves by at most two in two clocks, because an SFD is followed by four clocks without a write, so a write that room lets through still leaves a byte of the 2,048-byte ring free.
- **Commit count.** The count is formed with and without the step that the commit pointer takes in the same clock, and `publish` picks one behind the two carry chains.
- **Mode.** The mode is one-hot (`ooc-host1`, seeds 1 and 4, 6.18 and 6.24 ns from the mode through the write decision into the write pointer). IDLE and PREAMBLE were handled alike and are one flag, `hunt`.

Seed 2 of the final run misses at 6.46 ns, from the voted commit pointer through one LUT, the commit-count carry chain and the `publish` multiplexer. The same netlist gives 171.6 to 175.3 MHz on the other seeds.

## Plain registers

Every new register outside a `tmr_reg` reloads every clock, so an upset in it lasts one clock:

| Register | Unit | Effect of an upset in its clock |
|---|---|---|
| `sending`, `tag_hold`, `tag_send` | out_tx | at a tag slot, one frame's words sent as no-data, or the status rewrite of one frame lost |
| position marks `at_*` (9) | out_tx | as an upset in the slot register: one slot field wrong for a frame, and with `at_issue` or `at_stop` the read window open or closed for one frame |
| `used` | eth_mac_rx | one room decision wrong: one byte written into a full ring or one frame counted as an overflow |
| `first_taken`, `unicast_miss`, `broadcast_miss`, `ip_miss` | eth_arp_udp | one frame's destination or IPv4 verdict wrong |
| `accept_held` | host_protocol | in the decision clock, one request drained or run against its header |
| `losses_high`, `losses_low_gray` | host_block | a wrong loss count in one host read |

The new state bits (one-hot modes, `step_end`, `at_end`) are inside the existing `tmr_reg` instances.

## Checks

The host bench has a new check, `mode_errors`: in every clk_eth clock the protocol and transmit MAC modes must be one-hot and `step_end` and `at_end` must equal the decode of the step and count they stand for. The release bench of the output unit checks every position mark against the compare of the frame position in every clock of its 150 releases per slip. Each was seen to fail on a planted bug: the host mutant `gap` (the gap end one count early) fails only the new check (640 errors), and the output mutant on `at_late` fails the release bench.

Lint, unit benches, synthesis and the triplication check on the final sources (e1fa51c), one or two jobs at a time:

| Check | Command | Result |
|---|---|---|
| lint, every module | `make lint JOBS=1` | 53 modules clean |
| host bench | `make -C tb/unit/host JOBS=1` | 154 passed, 0 failed (153 before, and the new mode check), interlock run 42 violations caught |
| host mutants | `make -C tb/unit/host JOBS=1 build/unit/host/mutant_NAME/caught` | 8 of 8 caught on e1fa51c: gap 1, commit 1, repeat 6, pad 55, step 84, drain 94, last 94, ready 94 failed checks (step and commit planted anew on the rewritten lines, gap new) |
| output bench | `make -C tb/unit/output`, with `-j 1` in VFLAGS | 17 passed, 0 failed, every position mark equal to its compare on all four slips |
| output mutant on `at_late` | `sh ../engine/mutants.sh` on that line of `mutants.txt` | caught by release_0 (4,250 clocks with a wrong mark, no frame error) |
| whole-design synthesis | `make synth` | 69,970 LUT4-equivalent (83.7 %), 64,060 FF (76.6 %), 150 DP16KD, 120 MULT18X18D, 315 voters |
| triplication | `make tmr-check` | 261 protected registers, 6,088 bits, 18,264 flip-flops, 0 problems |
| Icarus, every module and the whole design | `make -C tb/fourstate compile` | 65 passed, 0 failed |
| four-state run | `make -C tb/fourstate` | 2 passed, 0 failed |

Against 4d192bf (69,981 LUT4-equivalent, 63,967 FF, 6,076 protected bits) the design has 11 LUT4 fewer and 93 flip-flops more. The 12 protected bits added are the one-hot mode bits and end flags, held in three copies each.

The top-level model was built once from e1fa51c (`make -C tb/top build JOBS=2`, 495 s), and every CI shard, each of which loads its configuration over the host and plays the case through the transmitters, was run one at a time with the command lines of `tb/top/Makefile`. The third main shard was run as two parts:

| Shard | Tests | Result | Wall time |
|---|---|---|---|
| main 1 | spy, lane_counters, host_traffic, reset_eth | 11 passed, 0 failed (host_traffic: 9 back-to-back requests, 8 replies in order) | 500 s |
| main 2 | reset_ctrl | 8 passed, 0 failed | 523 s |
| main 3, without config_change | reset_lane_left, reset_lane_right, reset_proc, clock_loss | 13 passed, 0 failed | 446 s |
| main 3, config_change alone | config_change | 6 passed, 0 failed | 287 s |
| clock loss, CLKDIVF phase 1 | lane_counters, clock_loss, lane_late_join | 9 passed, 0 failed | 517 s |

Every shard counts the setup tests (latency, case files, configuration load, alignment, case outputs) again. The output latency is 1,200.7800 to 1,200.7806 bit periods on both sides in every shard, as in runs/20, the recovery times of main 3 are those of runs/20 (35.0, 35.1, 31.1 and 63.2 µs), and the first host access after the rgmii_rxc release is taken in its cycle 2 (the interface allows 3). The shards were run one at a time and not through `summary.sh`, so each log was read for its own closing line.

## Not met or not run

- **Targets.** host_block misses 167 MHz on clk_eth on every seed (152.9 to 160.9 MHz) and on clk_eth_rx on seed 2 (154.9 MHz). The remaining clk_eth paths lie in eth_arp_udp's receive decision, the bridge and the protocol's sequence compare, and none was changed after the last run. out_tx meets 200 MHz with 1.5 MHz to spare on seed 2.
- **Spread between runs.** host_block's clk_proc paths lie in cfg_sync, which was not changed, yet they moved from 136.2 to 149.7 MHz on c883834 to 107.7 to 130.0 MHz in `ooc-host2` and back to 132.3 to 146.5 MHz on e1fa51c. A change of the Ethernet logic therefore moves the placement of the whole block, and one run of four seeds resolves little better than 10 MHz. The clk_eth gain is mostly on the worst seed (142.1 to 152.9 MHz), and seed 2 is lower than before (152.9 against 164.4).
- **Summary verdict.** `flow/ooc.py` marks a clock PASS when its best seed meets the target, so its summary shows out_tx as PASS on c883834 although seed 4 missed, and clk_eth_rx as PASS on e1fa51c. The per-seed figures above are the ones to read. The script was not changed here.
- **Reset release.** No reset path of clk_eth_rx appeared among the worst paths of c883834 or of any later run, so the receive MAC got no local reset stage, and the release path named in runs/20 is no longer the one that limits clk_eth_rx.
- **Transmitter ready.** The formatter's asynchronous ready is taken a clock later than before. No bench moves it in the clock before a tag slot on purpose. The top-level shards move it through the proc reset and the clock loss, and the frames there are unchanged.
- **Tag action after a load.** `tag_hold` and `tag_send` are not compared with the decode they replace, because they differ from it in the clock after a phase load by design. They are covered through the frames of the output bench and the 600 releases of the release bench.
- **Host mutants not run.** `fcs`, `gray`, `double`, `hold`, `unavailable`, `vote` and `frame` were not run on these commits, although the first four lie in changed files.
- **Not run.** Output mutants other than the new one, the top-level long run, stand-in self-test and bad-input runs, the short and full upset campaigns, the netlist smoke test and place and route of the whole design. The new plain registers are not flipped by any upset campaign.
