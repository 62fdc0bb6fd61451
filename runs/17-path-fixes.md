# Long clk_proc paths between units

The placement estimate of 17be78c in runs/16 ranked five clk_proc paths that only appear when units lie far apart. Each was traced to its cause in the RTL and changed so that the signal leaving the far unit reaches a register before any logic. Every unit stays cycle-exact, so the output latency of the image is unchanged (1,200.78 bit periods, runs/16). No place and route of the whole design was run for this record.

| Rank | Estimate (ns) | Path in runs/16 | Cause | Fix | Commit |
|---|---|---|---|---|---|
| 1, 2 | 22.69, 22.24 | core.grid > core.engines, info_et_min and info_calib | win_seed from the grid went through the 16-entry list select, the region and the 8-way region selects of the configuration into the info registers in one cycle | next seed index and seed 0 of a new list registered a cycle ahead | e0463bd |
| 3 | 21.35 | engine[7].unit.pileup | the core and ring density copies of a group were merged by synthesis into one register driving two MULT18X18D | keep on the copies' processes | 7817612 |
| 4 | 20.66 | lanes.reader.g_frame_sync[1].frame_sync_bit.meta | the voted reference lane selects the 32-way frame counter multiplexer in front of the synchronizer, a clk_proc path from the reader's state | select from a copy register | fb4a70a |
| 5 | 20.28 | gains.g_table[4].ram ADB9 | the read index, its increment, the +48 of port B and the maintenance select were formed once and fanned out to the 32 address ports of 16 blocks | per-block address registers decided a cycle ahead | 816901b |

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

With the keep on each process, every multiplier has its own 16-bit register (668 to 700 flip-flops per engine). Yosys 0.69 packs no register into MULT18X18D for ECP5: a registered 16 × 7 product synthesizes to a MULT18X18D with every REG_* parameter at its default and 46 fabric flip-flops around it. The other input, the cell count, is the accumulator itself, which the multiplier alone reads besides its adder. The calibration and ratio multipliers still share the `den` register, the same shape as before this change, and were not among the ranked paths.

## Deskew reader

The frame_sync path is a clk_proc path, not a crossing: the lane frame counters are on the lane clocks and are not timed into the synchronizer, but the multiplexer select is the voted reference lane of the reader's triplicated state. The select now comes from a plain copy of it, so the multiplexer and the four synchronizers can be placed together among the counters. The copy lags by a cycle. The reference lane changes only when the reader enters MEASURE, and the counter is read at the earliest three cycles later, in PRIME, from the synchronizer sample taken in the cycle after the change, which the copy already selects. A simulation check stops a run in which the sample was taken with a stale select. An upset in the copy lasts a cycle, as one in the synchronizer flip-flops that follow it does.

## Gain tables

The read address of a cycle depends on that cycle's rd_issue and rd_idx (cell k + 1 is read in the cycle of issue k when k is a multiple of 8) and on mt_req (idle reads stop while a request waits). The reader's read pipeline already holds each issue one cycle before rd_issue, so it now exports it as rd_issue_next and rd_idx_next, through lane_array to the gain tables. The tables decide each cycle's read a cycle ahead, and each of the 16 blocks keeps the read address of both ports in kept registers of its own. The request copy holds the address already split into block and word, so the split now sits on the path from the port into the copy. In the netlist every address pin is one LUT of its own address register, the request voter and read_now, and read_now is one LUT of the registered read flag and mt_req, shared by all blocks.

A first version also gave every block its own read flag. That flag selected the address, while the common read_now still decided the writes, so an upset in one block's flag during a maintenance write would have written the word to the read address. The select is the common read_now again (594ffe6), which holds off a write whenever it selects the read address.

The reads are the same cycle for cycle. A simulation check compares the read decided ahead with the one that rd_issue gives in every cycle, and the tables bench drives the issue a cycle ahead and rd_issue from a register, as the reader does. The lane bench checks that rd_issue_next is rd_issue one cycle early outside a processing reset, which clears both. The maintenance timing is unchanged.

## What stays open

- The window strobes still reach the capture enables of the four front ends (1,020 flip-flops each) and the seed state of the eight engines through one compare of win_seed. This is the same grid to engines distance with one LUT and a large fanout, and it was not among the five paths.
- The densities still come from the pileup's register through the 8-way region select into info_rho in one cycle. The select is now local, but the data crosses from the pileup. Registering them earlier would move the cycle in which a seed samples its density.
- The calibration and ratio multipliers of each engine share the `den` register.
- mt_req from the table port still enters every gain table's address LUT and the write enables after a long wire, and the split of the maintenance address now sits between the port's voter and the gain tables' copy.
- The reference lane copy and the 16 sets of read address registers are plain flip-flops reloaded every cycle. An upset in a read address register makes its block read the gain word of another cell in that cycle, so one cell of two lanes gets a wrong gain. Before, only the reads one cycle after an issue passed a plain register (early_idx), and now every datapath read does. The upset campaigns were not run on these changes. An upset in the lane copy matters only in the one cycle whose sample is read after an alignment.

## Out-of-context timing

```
python3 flow/ooc.py --units flow/ooc_units.txt --build build/ooc-before --seeds "1 2" --jobs 3 \
  --only "engine_array cand_engine deskew_reader gain_tables" <rtl/*/*.sv of 5046e7f>
python3 flow/ooc.py --units flow/ooc_units.txt --build build/ooc-after --seeds "1 2" --jobs 3 \
  --only "engine_array cand_engine deskew_reader gain_tables" <rtl/*/*.sv of 816901b>
python3 flow/ooc.py --units flow/ooc_units.txt --build build/ooc-after2 --seeds "1 2" --jobs 2 \
  --only "gain_tables" <rtl/*/*.sv of 594ffe6>
```

The engine_array, cand_engine and deskew_reader sources of 816901b are those of 594ffe6. gain_tables is given for both.

| Unit | Target (MHz) | Before, seeds 1 / 2 | After, seeds 1 / 2 | LUT4 cells before / after | FF before / after |
|---|---|---|---|---|---|
| engine_array | 120 | 136.7 / 125.5 | 134.9 / 141.2 | 7,223 / 6,855 | 11,167 / 11,438 |
| cand_engine | 120 | 164.8 / 153.6 | 158.8 / 166.9 | 224 / 226 | 668 / 700 |
| gain_tables, 816901b | 120 | 135.9 / 137.3 | 138.2 / 141.1 | 1,864 / 2,109 | 1,334 / 1,551 |
| gain_tables, 594ffe6 | 120 | 135.9 / 137.3 | 131.0 / 144.7 | 1,864 / 2,085 | 1,334 / 1,536 |
| deskew_reader | 120 | 147.9 / 143.1 | 145.1 / 146.9 | 3,318 / 3,343 | 746 / 751 |

The carry cells are unchanged in every unit. Out of context the window, density and configuration inputs are ports without placement, so these runs show only that each unit keeps its margin, not the paths between units. The worst engine_array path is now local: next_index through the list select and the region select into info_emf_min (7.41 ns on seed 1, 5.76 ns of it routing). Before it ran from the seed list into info_rho on seed 2. The worst gain_tables path on seed 1 ran from the request copy into the write enable of a block before, and runs from the voted sequencer state through the encoder into the write data of a block after (7.63 ns on 594ffe6, 5.98 ns of it routing).

## Whole-design synthesis

`make synth` on 594ffe6 gives 70,179 LUT4-equivalent (83.9 %) and 64,320 flip-flops (76.9 %), with 150 DP16KD and 120 MULT18X18D, against 70,142 and 63,842 on 58e8772. The 478 added flip-flops are mainly the 256 density copies that synthesis no longer merges, the 208 gain read address registers and the array's 15 next-seed registers. 58e8772 has the same RTL as the branch point 5046e7f. `make tmr-check` finds 249 protected registers, 6,006 bits, 18,018 flip-flops and 0 problems, as before, since the gain tables' request copy keeps its width of 25 bits.

## Tests

| Test | Commit | Result |
|---|---|---|
| `make lint MODULES="engine_array cand_engine deskew_reader lane_array gain_tables tau_core tau_top"` | 594ffe6 | clean |
| `make -C tb/unit/engine` | eae835c | 26 passed, 0 failed (22 before, with seed_lead, lint_tb_info, info and info_late added) |
| `make -C tb/unit/lane` | 2929be0 | 35,447 passed, 0 failed (27,390 on fb4a70a before the announcement check) |
| `make -C tb/unit/tables` | 594ffe6 | 1,649 passed, 0 failed (arbiter 28, tables 1,621) |
| `python3 plant.py planted.txt ... test 5,6,7` in tb/unit/tables | 594ffe6 | 3 of 3 caught: port B address off by one (2 failed), idle reads dropped (1 failed), step-of-one read at the wrong index (stopped by the new check) |
| `make -C tb/fourstate compile`, `run` | 2929be0 | 65 passed and 2 passed, 0 failed |
| top-level shard 1 (`+only=spy,lane_counters,host_traffic,reset_eth`) | 816901b | 11 passed, 0 failed in 536 s, latency 1,200.7800 to 1,200.7806 bit periods on both sides |
| top-level shard 3 (`+only=reset_lane_left,reset_lane_right,reset_proc,clock_loss`) | 816901b | 13 passed, 0 failed in 565 s, same latency |
| top-level shard 1 | 594ffe6 | 11 passed, 0 failed in 523 s, same latency |

The shards were run one at a time from `build/tb_top` with the arguments of `make -C tb/top ci`, the binary built by `make -C tb/top build JOBS=4`. 816901b differs from 594ffe6 only in the gain tables' address select.

Each new simulation check was seen to fail once on a bad input:

- The array's list check with `+seed_lead=0` (`make seed_lead`, in the default target).
- The late density in `tb_info` (`make info_late`, 3,970 errors, in the default target).
- The gain tables' check on planted row 7 above.
- The deskew reader's check on a copy whose select copy takes the reference lane plus one: the lane bench stops at 129 µs with `deskew_reader: frame counter sampled before its select followed the reference lane`. With SAMPLE_DELAY at 2 instead, which would sample one cycle too early, the bench passes (35,444 passed), because an early sample is stale only when the reference lane has just changed and its frame starts in the first MEASURE cycle, which these runs never hit.
- The array mutant that drops the first-window path (seed 0 from the list instead of win_seeds) fails array_random with 396 errors.

## Not run

- Whole-design place and route and `flow/placed_paths.py` on the new netlist, so the five paths are not shown to be gone from the die.
- Out-of-context lane_array, which contains the deskew reader.
- The remaining rows of `make -C tb/unit/tables selftest`, `make -C tb/unit/engine mutants` and the rest of `array_mutants`.
- The top-level shards for reset_ctrl, config_change and the clock loss in the second CLKDIVF phase, `make -C tb/top long`, the stand-in self-test, the upset campaigns, `make ci` and the netlist smoke test.
