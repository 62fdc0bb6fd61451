# Long clk_proc paths between units

The placement estimate of 17be78c in runs/16 ranked five clk_proc paths that only appear when units lie far apart. Each was traced to its cause in the RTL and changed so that the signal leaving the far unit reaches a register before any logic. The netlist of 594ffe6 was then placed (no routing) and ranked again, which showed that the first deskew change had not taken its path off and named the density copies' load enable next, so both were changed once more (3c82ea8, c1ad077). Every unit stays cycle-exact at its outputs, and the top-level latency stays 1,200.78 bit periods. No routing of the whole design was run for this record.

| Rank | Estimate (ns) | Path in runs/16 | Cause | Fix | Commit |
|---|---|---|---|---|---|
| 1, 2 | 22.69, 22.24 | core.grid > core.engines, info_et_min and info_calib | win_seed from the grid went through the 16-entry list select, the region and the 8-way region selects of the configuration into the info registers in one cycle | next seed index and seed 0 of a new list registered a cycle ahead | e0463bd |
| 3 | 21.35 | engine[7].unit.pileup | the core and ring density copies of a group were merged by synthesis into one register driving two MULT18X18D | keep on the copies' processes, then the copies reload from one held register | 7817612, c1ad077 |
| 4 | 20.66 | lanes.reader.g_frame_sync[1].frame_sync_bit.meta | the reference lane selects a 32-way multiplexer of the lanes' frame counters in front of the synchronizer, and its leaves sit at the lanes on both sides of the die | select and synchronizer per group of eight lanes, group picked after the synchronizers | fb4a70a, 3c82ea8 |
| 5 | 20.28 | gains.g_table[4].ram ADB9 | the read index, its increment, the +48 of port B and the maintenance select were formed once and fanned out to the 32 address ports of 16 blocks | per-block address registers decided a cycle ahead | 816901b, 594ffe6 |

## Engine array

The grid sequencer loads win_seeds in the cycle after a read starts, nine cycles before win_start, and holds it until the next read starts. Its windows then follow in 32 consecutive cycles, seed s in cycles 2s and 2s + 1, and two streams are at least one idle cycle apart. The seed of the next window is therefore known a cycle ahead: the same seed after a part-0 window, the next one after a part-1 window, and seed 0 of a new list after an idle cycle or after seed 15. The array now registers that index, and the place of seed 0 from win_seeds, every cycle. The list and region selects run from these registers in the part-0 cycle as before, so the densities and the configuration are still sampled in the same cycle. The win_start bypass of the list is gone.

The array needs win_seeds to hold the new list from the cycle before the first window. `tb_array` and `tb_engine` used to set the list in the cycle of win_start, which the sequencer never does. `tb_array` now loads it nine cycles ahead, so after a short gap the next list arrives during the previous event's windows, and `tb_engine` one cycle ahead. A simulation check in the array stops a run whose list changes in the cycle of its first window, and `make seed_lead` shows it on the random vectors with `+seed_lead=0`:

```
%Error: engine_array.sv:70: Assertion failed in tb_array.dut: engine_array: seed list changed in the cycle of its first window
```

`tb_info.sv` compares the settings register (valid, place, densities, calib and cut values) with a reference that selects them from the window stream of the same cycle. Densities and configuration change at random in any cycle, gaps run from 0 to 12 cycles, the list arrives 1 to 20 cycles ahead, and every third event sends win_start in the idle cycle before its first window:

```
info: 96000 cycles compared, 48000 of them taken by an engine, 0 errors
```

With the reference's density taken one cycle late (`make info_late`) the same run reports 3,970 errors. Idle cycles are not compared. In an idle cycle the register now holds seed 0 of win_seeds where it used to hold the list entry that win_seed pointed at, and no engine or front end takes it then.

## Pileup multipliers

runs/10 gave each pileup MULT18X18D its own density copy (`rho_core`, `rho_ring`) for the same path. The keep sat on the nets only, and synthesis still merged the two copies of a group into one register, so every density register drove two multipliers that the placer cannot put side by side. The netlist of engine_array before the change shows it:

```
engine[7].unit.pileup_..._MULT18X18D_P9   A: engine[7].unit.group[0].rho_core   B: core_cells
engine[7].unit.pileup_..._MULT18X18D_P9   A: engine[7].unit.group[0].rho_core   B: count_ring
```

With the keep on each process, every multiplier has its own 16-bit register (668 to 700 flip-flops per engine). The placement of 594ffe6 then put each copy beside its multiplier, far from the engine's other logic, and the next long path was the part-1 strobe into the copies' load enable (20.52 ns estimate, from the grid's win_part through the take1 compare). The density is now held in one register of the engine from the part-1 cycle, and the copies reload from it every cycle without an enable (c1ad077, 732 flip-flops per engine). The products read the copies in cycle 11, ten cycles after the load, and the engine's next seed comes 16 cycles after it. Yosys 0.69 packs no register into MULT18X18D for ECP5: a registered 16 × 7 product synthesizes to a MULT18X18D with every REG_* parameter at its default and 46 fabric flip-flops around it. The other input, the cell count, is the accumulator itself, which the multiplier alone reads besides its adder. The calibration and ratio multipliers still share the `den` register, the same shape as before this change, and were not among the ranked paths.

## Deskew reader

The frame_sync path is a clk_proc path, not a crossing. The lane frame counters are on the lane clocks and are not timed into the synchronizer, but the multiplexer select comes from the reader's voted state. The first change (fb4a70a) gave the select a copy register of its own. The placement of 594ffe6 shows why that was not enough: the leaves of the 32-way multiplexer sit at the counters of their lanes, which lie along both edges of the die, and the tree runs from there to the synchronizer, so the path still crossed the die (21.17 ns estimate):

```
(73, 29) TRELLIS_FF    reader ... frame_select
(120, 57) TRELLIS_COMB leaf multiplexer at the right-hand lanes
(52, 45) TRELLIS_COMB  tree
(52, 26)               g_frame_sync[0].frame_sync_bit.meta
```

With 3c82ea8 each group of eight lanes selects its candidate with a kept copy of the reference lane's low three bits and synchronizes it in a synchronizer of its own, beside its lanes. A register then picks the group after the synchronizers with a copy of the two high bits. The copies and the pick add two cycles, so the sample moves from the third to the fourth cycle of PRIME (SAMPLE_DELAY 3 to 4, one more bit of the triplicated state). It still reads the counter sample taken in the cycle after the reference lane changed, as before, and `expected` is used only once the reader is aligned, at least one event period later. A simulation check stops a run in which the sample read was taken with a select that had not yet followed the reference lane. The copies, the group synchronizers and the pick are plain flip-flops, as the synchronizer was before, and an upset in them matters only in the sample cycle after an alignment.

## Gain tables

The read address of a cycle depends on that cycle's rd_issue and rd_idx (cell k + 1 is read in the cycle of issue k when k is a multiple of 8) and on mt_req (idle reads stop while a request waits). The reader's read pipeline already holds each issue one cycle before rd_issue, so it now exports it as rd_issue_next and rd_idx_next, through lane_array to the gain tables. The tables decide each cycle's read a cycle ahead, and each of the 16 blocks keeps the read address of both ports in kept registers of its own. The request copy holds the address already split into block and word, so the split now sits on the path from the port into the copy. In the netlist every address pin is one LUT of its own address register, the request voter and read_now, and read_now is one LUT of the registered read flag and mt_req, shared by all blocks.

A first version also gave every block its own read flag. That flag selected the address, while the common read_now still decided the writes, so an upset in one block's flag during a maintenance write would have written the word to the read address. The select is the common read_now again (594ffe6), which holds off a write whenever it selects the read address.

The reads are the same cycle for cycle. A simulation check compares the read decided ahead with the one that rd_issue gives in every cycle, and the tables bench drives the issue a cycle ahead and rd_issue from a register, as the reader does. The lane bench checks that rd_issue_next is rd_issue one cycle early outside a processing reset, which clears both. The maintenance timing is unchanged.

## Placement

The netlists of 594ffe6 and c1ad077 were placed without routing, with the committed placer options, one core each:

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --threads 1 --timing-allow-fail \
  --lpf flow/tau.lpf --json build/synth/tau_top.json --seed N --no-route --write placed.json
python3 flow/placed_paths.py placed.json --clock '$glbnet$clk_proc' --paths 30
```

| Clock | Target (MHz) | 17be78c seeds 1 / 2 / 3 (runs/16) | 594ffe6 seeds 1 / 3 | c1ad077 seeds 1 / 2 / 3 |
|---|---|---|---|---|
| clk_proc | 90 | 54.7 / 56.0 / 58.3 | 57.7 / 62.1 | 57.1 / 68.7 / 64.6 |
| clk_lane_l | 150 | 96.5 / 94.4 / 89.7 | 89.7 / 102.0 | 83.6 / 59.7 / 71.3 |
| clk_lane_r | 150 | 85.8 / 90.2 / 80.3 | 92.8 / 80.3 | 91.7 / 89.7 / 68.0 |
| clk_eth | 125 | 127.3 / 90.7 / 70.1 | 88.5 / 102.0 | 78.2 / 115.4 / 82.8 |
| wire length | | 851,609 / 795,022 / 824,161 | 838,668 / 773,835 | 836,043 / 825,320 / 890,618 |

These are nextpnr's estimates after placement. On the same seeds the clk_proc estimate of c1ad077 is 2.4 to 12.7 MHz above that of 17be78c, and the best seed is still 21 MHz short of the target. No lane-clock logic changed, but clk_lane_l is lower on every seed of c1ad077 (59.7 to 83.6 MHz against 89.7 to 96.5). Over the six seeds of 17be78c in runs/16 clk_lane_l already ranged from 63.8 to 101.5 MHz, so three seeds cannot tell placement noise from an effect of the reader's 16 group synchronizers and four select copies, which now sit among the lanes and compete for their tiles. This should be settled on more seeds before the netlist is routed.

The five paths of runs/16 on seed 3, with `flow/placed_paths.py` estimates in ns:

| Path | 17be78c | 594ffe6 | c1ad077 |
|---|---|---|---|
| info_et_min | 22.69 | 17.79 | 20.70 |
| info_calib | 22.24 | 19.01 | 21.00 |
| pileup product register (M) | 21.35 | below the 20 shown | 18.84 |
| frame_sync meta (DI) | 20.66 | 21.17 | not among the 3,000 longest |
| gain table address (ADB9) | 20.28 | not among the 3,000 longest | not among the 3,000 longest |

The info paths no longer start in the grid. They now run from next_index through the list and region selects to info registers that the placer spreads towards the eight engines (on seed 3 of c1ad077 from (64, 13) to (17, 88)). On seed 1 of c1ad077 they are the longest clk_proc paths (24.17 ns into info_calib, from (36, 11) to (105, 87)), longer than the 22.69 ns that seed 3 of 17be78c gave for the path through the grid, so taking the grid off these paths did not shorten them on every placement. On seed 2 the longest is the host's result shadow (20.07 ns), with the info paths at 17.6 to 18.7 ns. The gain table address and frame_sync synchronizer paths are not among the 3,000 longest on any seed of c1ad077. The longest clk_proc path on seed 3 of c1ad077 is the reader's own edge select, from its voted state through the 32-way select of edges[reference_lane] among the lanes' toggle synchronizers on both sides of the die into the MEASURE next state (22.24 ns). On 594ffe6 the longest was the host's result shadow (21.97 ns).

## What stays open

- The info registers of the array are still formed in one cycle from next_index through the 16-way list select and the 8-way region selects, and they lie spread towards the engines (20.0 to 21.2 ns on seed 3 and up to 24.17 ns on seed 1 of c1ad077). The grid's strobes allow the index two cycles ahead (win_seed + 1 in both parts), so the region itself could be registered a cycle ahead and the region selects would start at a register. That needs win_seeds two cycles before the first window (the sequencer gives nine) and was not done.
- The reader's MEASURE edge select (22.24 ns on seed 3 of c1ad077) and the host's result shadow (20.07 ns on seed 2, 21.97 ns on seed 3 of 594ffe6) lead the placed ranking and were not touched.
- The window strobes still reach the capture enables of the four front ends (1,020 flip-flops each) and the seed state and held densities of the eight engines through one compare of win_seed (16.9 ns into rho_held on c1ad077).
- The densities still come from the pileup's register through the 8-way region select into info_rho in one cycle. The select is now local, but the data crosses from the pileup. Registering them earlier would move the cycle in which a seed samples its density.
- The calibration and ratio multipliers of each engine share the `den` register.
- mt_req from the table port still enters every gain table's address LUT and the write enables after a long wire, and the split of the maintenance address now sits between the port's voter and the gain tables' copy.
- The deskew group select copies and pick and the 16 sets of gain read address registers are plain flip-flops reloaded every cycle. An upset in a read address register makes its block read the gain word of another cell in that cycle, so one cell of two lanes gets a wrong gain. Before, only the reads one cycle after an issue passed a plain register (early_idx), and now every datapath read does. The upset campaigns were not run on these changes. An upset in a deskew copy matters only in the one cycle whose sample is read after an alignment.

## Out-of-context timing

```
python3 flow/ooc.py --units flow/ooc_units.txt --build build/ooc-before --seeds "1 2" --jobs 3 \
  --only "engine_array cand_engine deskew_reader gain_tables" <rtl/*/*.sv of 5046e7f>
python3 flow/ooc.py --units flow/ooc_units.txt --build build/ooc-after --seeds "1 2" --jobs 3 \
  --only "engine_array cand_engine deskew_reader gain_tables" <rtl/*/*.sv of 816901b>
python3 flow/ooc.py --units flow/ooc_units.txt --build build/ooc-after2 --seeds "1 2" --jobs 2 \
  --only "gain_tables" <rtl/*/*.sv of 594ffe6>
python3 flow/ooc.py --units flow/ooc_units.txt --build build/ooc-after3 --seeds "1 2" --jobs 2 \
  --only "cand_engine deskew_reader engine_array" <rtl/*/*.sv of c1ad077>
```

The engine_array, cand_engine and deskew_reader sources of 816901b are those of 594ffe6, and the gain_tables sources of 594ffe6 are those of c1ad077.

| Unit | Target (MHz) | Before, seeds 1 / 2 | After, seeds 1 / 2 | LUT4 cells before / after | FF before / after |
|---|---|---|---|---|---|
| engine_array, 594ffe6 | 120 | 136.7 / 125.5 | 134.9 / 141.2 | 7,223 / 6,855 | 11,167 / 11,438 |
| engine_array, c1ad077 | 120 | 136.7 / 125.5 | 128.7 / 122.7 | 7,223 / 6,882 | 11,167 / 11,694 |
| cand_engine, 594ffe6 | 120 | 164.8 / 153.6 | 158.8 / 166.9 | 224 / 226 | 668 / 700 |
| cand_engine, c1ad077 | 120 | 164.8 / 153.6 | 162.0 / 152.2 | 224 / 228 | 668 / 732 |
| gain_tables, 816901b | 120 | 135.9 / 137.3 | 138.2 / 141.1 | 1,864 / 2,109 | 1,334 / 1,551 |
| gain_tables, 594ffe6 | 120 | 135.9 / 137.3 | 131.0 / 144.7 | 1,864 / 2,085 | 1,334 / 1,536 |
| deskew_reader, 594ffe6 | 120 | 147.9 / 143.1 | 145.1 / 146.9 | 3,318 / 3,343 | 746 / 751 |
| deskew_reader, c1ad077 | 120 | 147.9 / 143.1 | 141.5 / 136.6 | 3,318 / 3,362 | 746 / 788 |

The carry cells are unchanged in every unit. Out of context the window, density and configuration inputs are ports without placement, so these runs show only that each unit keeps its margin, not the paths between units. The worst engine_array path is now local on every seed: next_index through the list select and the region select into info_emf_min or info_rho (7.41 ns on seed 1 of 594ffe6, 8.14 ns on seed 2 of c1ad077, three quarters of it routing). Before, it ran from the seed list into info_rho on seed 2. With the held density on c1ad077 the array keeps only 2.2 % above 120 MHz on seed 2. The worst gain_tables path on seed 1 ran from the request copy into the write enable of a block before, and runs from the voted sequencer state through the encoder into the write data of a block after (7.63 ns on 594ffe6, 5.98 ns of it routing).

## Whole-design synthesis

`make synth`, LUT4-equivalent counting a carry cell as two LUT4:

| Commit | LUT4-equivalent | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| 58e8772 (same RTL as the branch point 5046e7f) | 70,142 (83.9 %) | 63,842 (76.3 %) | 150 | 120 |
| 594ffe6 | 70,179 (83.9 %) | 64,320 (76.9 %) | 150 | 120 |
| c1ad077 | 70,201 (83.9 %) | 64,616 (77.3 %) | 150 | 120 |

The flip-flops added up to 594ffe6 are mainly the 256 density copies that synthesis no longer merges, the 208 gain read address registers and the array's 15 next-seed registers, and c1ad077 adds the 256 held densities and the deskew groups' synchronizers and copies. `make tmr-check` on c1ad077 finds 249 protected registers, 6,007 bits, 18,021 flip-flops and 0 problems. The one bit more than before is the wider sample counter of the deskew reader's state. The gain tables' request copy keeps its 25 bits.

## Tests

| Test | Commit | Result |
|---|---|---|
| `make lint MODULES="engine_array cand_engine deskew_reader lane_array gain_tables tau_core tau_top"` | c1ad077 | clean |
| `make -C tb/unit/engine` | c1ad077 | 26 passed, 0 failed (22 before, with seed_lead, lint_tb_info, info and info_late added) |
| `make -C tb/unit/lane` | 3c82ea8 | 35,447 passed, 0 failed (27,390 on fb4a70a before the announcement check) |
| `make -C tb/unit/tables` | 594ffe6 | 1,649 passed, 0 failed (arbiter 28, tables 1,621) |
| `python3 plant.py planted.txt ... test 5,6,7` in tb/unit/tables | 594ffe6 | 3 of 3 caught: port B address off by one (2 failed), idle reads dropped (1 failed), step-of-one read at the wrong index (stopped by the new check) |
| `make -C tb/unit/pileup JOBS=2` | c1ad077 | 5,786 passed, 0 failed (3,812, 1,921 and 53) |
| `make -C tb/fourstate compile`, `run` | 2929be0 | 65 passed and 2 passed, 0 failed |
| top-level shard 1 (`+only=spy,lane_counters,host_traffic,reset_eth`) | 816901b, 594ffe6, c1ad077 | 11 passed, 0 failed each (536, 523 and 495 s) |
| top-level shard 3 (`+only=reset_lane_left,reset_lane_right,reset_proc,clock_loss`) | 816901b, 594ffe6, c1ad077 | 13 passed, 0 failed each (565, 471 and 506 s) |
| top-level clock-loss shard (`+test=clockloss +only=lane_counters,clock_loss,lane_late_join +clkdivf_phase=1 +seed=2`) | 594ffe6, c1ad077 | 9 passed, 0 failed each (527 and 551 s) |

Every top-level run gave a latency of 1,200.7800 to 1,200.7806 bit periods on both sides. The shards were run one at a time from `build/tb_top` with the arguments of `make -C tb/top ci`, the binary built by `make -C tb/top build JOBS=4` (JOBS=3 for c1ad077). 816901b differs from 594ffe6 only in the gain tables' address select.

Each new simulation check was seen to fail once on a bad input:

- The array's list check with `+seed_lead=0` (`make seed_lead`, in the default target).
- The late density in `tb_info` (`make info_late`, 3,970 errors, in the default target).
- The gain tables' check on planted row 7 above.
- The deskew reader's check, on copies of fb4a70a and of 3c82ea8 whose select copies take the reference lane plus one: the lane bench stops at 129 µs with `deskew_reader: frame counter sampled before its select followed the reference lane`. With SAMPLE_DELAY one lower on fb4a70a, which samples one cycle too early, the bench passes (35,444 passed), because an early sample is stale only when the reference lane has just changed and its frame starts in the first MEASURE cycle, which these runs never hit.
- The array mutant that drops the first-window path (seed 0 from the list instead of win_seeds) fails array_random with 396 errors.

## Not run

- Routing of any of the new netlists, so no routed clk_proc figure exists for them. c1ad077 was placed on three seeds, 594ffe6 on two.
- Out-of-context lane_array, which contains the deskew reader.
- The remaining rows of `make -C tb/unit/tables selftest`, `make -C tb/unit/engine mutants` and the rest of `array_mutants`.
- The top-level shards for reset_ctrl, config_change and the clock loss in the second CLKDIVF phase, `make -C tb/top long`, the stand-in self-test, the upset campaigns, `make ci` and the netlist smoke test.
