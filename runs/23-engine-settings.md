# Engine settings a cycle further ahead

The placement estimates of c883834 give clk_proc 50.31 and 57.42 MHz on seeds 1 and 2 against 90 MHz, and the longest estimated clk_proc paths on seed 1 were the engine array's seed settings (26.93 ns into info_emf_min, 26.78 ns into info_et_min, 20.77 ns into info_rho). We moved the seed fetch of the array a cycle further ahead, then fixed the two engine paths that came next, one out of context and one on the whole-design placement. Every engine and front end takes the same values in the same cycle as before, and the results leave in the same cycle.

| Commit | Change | Path it removes |
|---|---|---|
| df3f53a | the seed's place is fetched two cycles ahead, so the region selects start at a register | next_index through the 16-way list select and the 8-way region selects into the info registers |
| 53c0e51 | the calibrated sum is registered beside its adder and clamped into et a cycle later | calib_high through the sum's carry chain and the 4095 compare into et |
| da77b2a | engines and front ends register their part-1 strobe from the part-0 window | win_seed from the grid through the take1 decode into the load enables of the engine's seed state |

## Seed fetch

Before this change, next_index held the index of the current window's seed, registered from the previous window. The list select, the region and the 8-way selects of calib, et_min, iso_max, emf_min, emf_max and the densities all ran in the part-0 cycle into the info registers, which the placer spreads towards the eight engines. On the seed 1 placement of c883834 the region bit is formed at the lower right of the die and the selects end at the top left:

```
python3 flow/placed_paths.py build/place-c883-s1/placed.json --chain 'info_emf_min_TRELLIS_FF_Q_2.DI'
   26.93   core.engines.info_emf_min_TRELLIS_FF_Q_2.DI
    0.45   X101/Y83  core.engines.next_index_TRELLIS_FF_Q  (core.engines.next_index[0])
    9.82   X119/Y84  core.engines.seed_now_LUT4_Z  (core.engines.region[0])
   23.90   X32/Y7  core.engines.info_emf_min_TRELLIS_FF_Q_DI_LUT4_Z_5_D_LUT4_Z_D_LUT4_Z  (...)
   26.37   X36/Y6  core.engines.info_emf_min_TRELLIS_FF_Q_DI_LUT4_Z_5  (...)
```

Two cycles after a window comes the same part of the next seed, because seed s has its windows in cycles 2s and 2s + 1. The array now registers win_seed + 1 (ahead_index) in the first cycle and the seed's place (seed_now) from the list in the second, so the region bits are a register when the part-0 cycle starts. Two cycles after seed 15 or an idle cycle the window is idle or seed 0 of a new list. That list is loaded at win_start, which comes with the first window, so seed 0's place is taken from win_seeds (first_place) two cycles before its part-0 window and one cycle before its part-1 window. The grid sequencer loads win_seeds nine cycles before win_start, so the new requirement of two cycles is met with seven to spare.

The densities still pass through the region select in the part-0 cycle into info_rho. Only the select moved ahead, so a seed samples its density in the same cycle as before.

The array's simulation check now stops a run in which win_seeds changes in the two cycles before the first window or in that window's cycle. `make seed_lead` runs the random array vectors with the list one cycle ahead (`+seed_lead=1`, which the old array accepted) and must stop on the check, then runs them with `+seed_lead=2` and must pass:

```
[455] %Error: engine_array.sv:83: Assertion failed in tb_array.dut: engine_array: seed list changed in the two cycles before its first window
array: 400 events, 6400 results checked (5204 valid seeds), 0 errors
```

`tb_info` compares the settings register with a reference that selects the settings from the window stream of the same cycle. The list now comes 2 to 20 cycles ahead instead of 1 to 20, and exactly 2 cycles ahead for every fourth event. The run counts those events and fails below 750:

```
info: 96000 cycles compared, 48000 of them taken by an engine, 880 lists two cycles ahead, 0 errors
```

With the reference's density taken a cycle late (`make info_late`) it reports 4,003 errors. `tb_engine` now sends the list two cycles ahead of the first window, the least the array takes, where it sent it one cycle ahead before. The array mutant that drops the first-window path was rewritten for the new select.

## Calibration

Out of context on df3f53a, the worst engine_array path on seed 1 ran inside an engine from calib_high through the 21-bit sum and its compare with 4095 into the set of et, then across to et, which the placer puts towards the cuts and the result merge:

```
engine[5].unit.calib_high_TRELLIS_FF_Q_11.Q (116,62) -> carry chain (116,60)-(117,59) -> (95,61) -> engine[5].unit.et_TRELLIS_FF_Q_11.LSR (70,66)
2.22 ns logic, 5.52 ns routing, 7.74 ns
```

The sum is now registered (scaled) in cycle 15 and clamped into et in cycle 16. et is read only by the cuts in cycle 31, and the engine's next seed writes scaled in its own cycle 15, which is cycle 31 of the seed before, so neither register is overwritten before it is read. This adds 21 flip-flops per engine. The schedule table of the specification has the new cycles.

## Part-1 strobe

On the seed 1 placement of df3f53a the info registers were no longer near the top (the longest path into info_rho is 9.65 ns, into seed_now 12.73 ns, rank 173). The longest clk_proc path of the whole design was now the part-1 strobe of engine 2:

```
python3 flow/placed_paths.py build/place-df3f-s1/placed.json --chain 'engine\[2\].unit.eta_TRELLIS_FF_Q_2.CE'
   20.20   core.engines.engine[2].unit.eta_TRELLIS_FF_Q_2.CE
    0.45   X53/Y16  core.grid.stage_seed_TRELLIS_FF_Q_19  (core.win_seed[0])
    8.53   X80/Y74  core.engines.front[2].unit.take1_LUT4_Z  (core.engines.front[2].unit.take1)
   14.93   X92/Y23  core.engines.engine[2].unit.take1_LUT4_Z  (core.engines.engine[2].unit.take1)
```

Synthesis shares the front end's decode of win_seed[1:0], win_part and win_valid with the engine's, so the strobe crossed the die twice before it reached the load enables of about a hundred seed-state flip-flops. A part-1 window always follows the part-0 window of the same seed in the next cycle, so every engine and front end now registers take1 from its own part-0 decode. The engine's seed state, its schedule and the front end's part-1 capture and flags are enabled from that register. A simulation check in each unit compares the register with the decoded part-1 window in every cycle. `make split` sends seed 5 of event 2 in `tb_engine` with an idle cycle between its two windows and must see both checks fire:

```
[1915] %Error: engine_front.sv:116: Assertion failed in tb_engine.dut.front[1].unit: engine_front 1: part-1 window not in the cycle after its part-0 window
[1915] %Error: cand_engine.sv:78: Assertion failed in tb_engine.dut.engine[5].unit: cand_engine 5: part-1 window not in the cycle after its part-0 window
```

The grid and the engines share rst_proc, and the grid drops win_valid with the reset and starts no window until an event's writes and seeds have arrived, so a reset never splits the two windows of a seed. The top-level shards below ran with these checks compiled in, through lane, processing and control resets, and none fired.

## Out-of-context timing

```
python3 flow/ooc.py --units flow/ooc_units.txt --build build/ooc-before --seeds "1 2" --jobs 2 --only engine_array <rtl/*/*.sv of c883834, packages first>
python3 flow/ooc.py --units flow/ooc_units.txt --build build/ooc-after  --seeds "1 2" --jobs 1 --only engine_array <the same files of df3f53a>
python3 flow/ooc.py --units flow/ooc_units.txt --build build/ooc-after2 --seeds "1 2" --jobs 1 --only engine_array <the same files of 53c0e51>
python3 flow/ooc.py --units flow/ooc_units.txt --build build/ooc-da77  --seeds "1 2" --jobs 1 --only engine_array <the same files of da77b2a>
```

Each run used an exported copy of its commit. The before figures equal those of c1ad077 in runs/18 seed for seed.

| Commit | Target (MHz) | Seed 1 | Seed 2 | LUT4 | FF | CCU2C | Worst path |
|---|---|---|---|---|---|---|---|
| c883834 | 120 | 128.7 | 122.7 | 6,882 | 11,694 | 1,446 | next_index through the list and region selects into info_emf_min (7.77 ns) and info_rho (8.15 ns) |
| df3f53a | 120 | 129.2 | 136.2 | 6,862 | 11,704 | 1,448 | calib_high into et (7.74 ns), bound into emf (7.34 ns) |
| 53c0e51 | 120 | 136.4 | 143.6 | 6,918 | 11,872 | 1,448 | the ratio loop, product through the compare into trial (7.33 and 6.97 ns) |
| da77b2a | 120 | 139.5 | 130.7 | 6,908 | 11,884 | 1,446 | the ratio loop, bound through the compare into trial (7.17 and 7.65 ns) |

The ratio loop did not change between 53c0e51 and da77b2a, so its 7.65 ns on seed 2 of da77b2a against 6.97 ns on 53c0e51 is the placer's spread. The array keeps at least 8.9 % above 120 MHz on both seeds, against 2.2 % before.

## Whole-design placement

Each netlist was synthesized with `make synth SYNTH=build/synth-<commit>` and placed without routing, one core per run:

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --lpf flow/tau.lpf --json build/synth-<commit>/tau_top.json \
  --seed N --no-route --write build/place-<commit>-sN/placed.json --log build/place-<commit>-sN/nextpnr.log
python3 flow/placed_paths.py build/place-<commit>-sN/placed.json --paths 400
```

The seed 2 figure of c883834 is the estimate printed after placement in a place-and-route run of that netlist with the same options, whose sources match c883834 file for file. Its seed 1 was placed again here and gives the same estimate and the same wire length at every annealing step as that run.

| Commit | LUT4-equivalent | FF | clk_proc seed 1 (MHz) | clk_proc seed 2 (MHz) |
|---|---|---|---|---|
| c883834 | 69,981 | 63,967 | 50.31 | 57.42 |
| df3f53a | 70,145 | 63,977 | 61.99 | 67.80 |
| da77b2a | 69,941 | 64,157 | 70.81 | 64.03 |

Longest estimated path into each group of end pins (ns):

| End pins | c883834 s1 | df3f53a s1 | df3f53a s2 | da77b2a s1 | da77b2a s2 |
|---|---|---|---|---|---|
| info registers | 26.93 | 9.65 | 11.25 | 10.87 | 12.47 |
| seed_now | | 12.73 | 9.92 | 10.99 | 10.83 |
| load enables of an engine's seed state | 16.95 | 20.20 | 16.65 | 6.86 | 8.38 |
| the engines' take1 registers | | | | 13.23 | 8.36 |
| et of an engine | 13.49 | 12.61 | 14.91 | 9.69 | 9.73 |

On seed 1 of da77b2a the longest clk_proc path is the gain tables' write enable from the table port (19.01 ns), and the longest in the engine array are the ratio loop of engine 3 (16.31 ns into trial) and the configuration's core_d2 and iso_d2 through the accumulation enables into ring_cells and sat (16.31 and 15.95 ns). On seed 2 the spy's maintenance read data leads (22.03 ns), followed by the ratio results of engines 3 and 6 (19.62 ns into emf, 19.14 ns into iso). Seed 2 of da77b2a estimates clk_proc lower than seed 2 of df3f53a (64.03 against 67.80 MHz), although no path of the array that changed is among its 250 longest, so the two placements differ elsewhere. The best estimate is still 19 MHz short of 90 MHz.

## Tests

| Test | Commit | Result |
|---|---|---|
| `make lint MODULES="engine_array engine_front cand_engine grid_sequencer"` | df3f53a, da77b2a | 4 modules clean |
| `make -C tb/unit/engine` | df3f53a, 53c0e51 | 26 passed, 0 failed each |
| `make -C tb/unit/engine` | da77b2a | 27 passed, 0 failed (split added) |
| top-level shards (below), `tb/top/summary.sh` over the four logs | da77b2a | 42 passed, 0 failed |
| `make tmr-check SYNTH=build/synth-da77` | da77b2a | 261 protected registers, 6,076 bits, 18,228 flip-flops, 0 problems |
| `make -C tb/fourstate compile` | da77b2a | 65 passed, 0 failed |
| `make -C tb/fourstate run` | da77b2a | 2 passed, 0 failed, 0 unknown values 5 µs after the reset release |
| `make mutants` and `make array_mutants` in tb/unit/engine, the same loop with the Verilator build at `-j 1` | da77b2a | 7 of 7 and 13 of 13 caught, among them the two rewritten lines: seed 0 from the list instead of win_seeds (array_random, 396 errors) and the clamp at 4094 (array_ratios, 322 errors) |

The engine bench builds were run with `-j 1` in VFLAGS instead of the Makefile's `-j 4`, to keep to two cores. The top-level model was built with `make -C tb/top build JOBS=1`, and the four shards of `make -C tb/top ci` ran one after another from `build/tb_top` with the arguments of that target.

| Shard | Arguments | Result | Wall time |
|---|---|---|---|
| 1 | `+test=ci +only=spy,lane_counters,host_traffic,reset_eth +clkdivf_phase=0 +seed=1` | 11 passed, 0 failed | 502 s |
| 2 | `+test=ci +only=reset_ctrl +clkdivf_phase=0 +seed=1` | 8 passed, 0 failed | 545 s |
| 3 | `+test=ci +only=reset_lane_left,reset_lane_right,reset_proc,clock_loss,config_change +clkdivf_phase=0 +seed=1` | 14 passed, 0 failed | 523 s |
| clock loss | `+test=clockloss +only=lane_counters,clock_loss,lane_late_join +clkdivf_phase=1 +seed=2` | 9 passed, 0 failed | 525 s |

The three main shards also took `+change_case` and `+spy` as in the target. Every shard gave a latency of 1,200.7800 to 1,200.7806 bit periods on both sides, as before. The array's list check and the new part-1 checks are compiled into the top-level model, and none fired.

## Not run

- Routing of any of the new netlists, so no routed clk_proc figure exists for them. da77b2a and df3f53a were placed on seeds 1 and 2 only.
- `make -C tb/fourstate selfcheck`, `make -C tb/top long`, the stand-in self-test, the upset campaigns, `make ci` and the netlist smoke test.
- The 53c0e51 and df3f53a commits on the top-level shards.

## Known weaknesses

- The ratio loop of each engine (product and bound through the 28-bit compare into the next trial and the multiplier operand) is now the worst engine_array path out of context (7.17 to 7.65 ns on da77b2a), and at 16.31 ns one of the two worst engine paths on the seed 1 placement. It is one step of the quotient search, so a register inside it needs a different search, for example with both trials of a bit formed side by side.
- The accumulation enables still decode core_d2 and iso_d2 from the configuration register of the core in the cycle of the add. Synthesis shares the decode between the eight engines, so it lies between them and each enable crosses to its engine (16.31 ns into ring_cells on seed 1 of da77b2a). Registering the enables a cycle ahead from at[9:3] would move the configuration compare off that path, but needs a check that core_d2 and iso_d2 never change in the cycle before an add.
- The ratio results iso and emf are written from the last trial's compare into registers that the placer puts towards the cuts. On seed 2 of da77b2a these are the longest engine paths and the second and third of the design (19.62 ns into emf of engine 3, 19.14 ns into iso of engine 6). The last emf trial is in cycle 30 and the cuts in cycle 31, so emf has no spare cycle. iso has one (cycle 30), so a copy near the cuts could take it.
- A density copy of the pileup multipliers can still sit far from its MULT18X18D (engine 1 on seed 2 of df3f53a, copy at (91, 57), multiplier at (27, 58), 18.08 ns, and 15.87 ns on seed 1 of da77b2a). Why the placer keeps the copy away from its multiplier was not traced.
- The new registers (ahead_index, ahead_first, first_place, seed_now, scaled and the twelve take1 registers) are plain flip-flops rewritten every cycle or every seed. An upset in the first four or in scaled spoils the settings or the E_T of one seed. An upset in a take1 register acts like one in the first stage of the schedule or walk behind it, which was possible before: it starts a walk or a schedule with no window, and that engine's result can collide with another's in the merge. The upset campaigns were not run on these changes.
