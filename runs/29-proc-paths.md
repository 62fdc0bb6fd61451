# clk_proc paths between the processing units

On the seed 1 and 2 placements of 4df73ae, clk_proc is estimated at 70.77 and 69.57 MHz against 90 MHz. Apart from reset releases, the longest clk_proc paths ran through the maintenance bus (spy reply, gain table write data and write enable, table port reply), the gain tables' kept read addresses, the engines' accumulation enables, an engine's pileup multiplier and the configuration shadow. We read each one in the placed netlist and the RTL, changed the four units where the cause could be removed without moving an event cycle, and placed the whole design again on the same two seeds.

The spy reply, the gain write data, the gain read addresses and the engines' add enables became shorter on both seeds (by 2.8 to 11.4 ns on seed 1). The port's reply registers and the gain write enables did not, because what is left of those paths lies inside the two units. The whole-design estimate fell to 55.85 and 64.08 MHz. The new worst paths are the configuration copy's triplicated registers, the engines' ratio results and the deskew reader, none of which changed here, and the spy's hold-off decision, which did get longer because of the spy change (see Results).

The placements were made before this work with the committed options (not repeated here) on the netlist of 4df73ae, which is the RTL of c50af0a without the relock rule and the Ethernet and transmitter changes of runs/22 and runs/25. The before column below therefore differs from this branch in those changes as well. Every placement was read with `flow/placed_paths.py`:

```
python3 flow/placed_paths.py <placed.json> --clock '$glbnet$clk_proc' --paths 40
python3 flow/placed_paths.py <placed.json> --clock '$glbnet$clk_proc' --chain PATTERN
```

## Paths and fixes

| Path (seed, estimate) | Cause | Change |
|---|---|---|
| spy `mt_rdata` (s1, 18.66 ns) | one plain `select` register (X74/Y29) drove the 16-way seed select beside the seed captures (X102/Y88), whose output then crossed back to the reply register (X82/Y43) | each kind of word is chosen beside its capture and registered, and the kind is chosen into the reply a cycle later |
| gain table `DIA12` (s1, 17.45 ns) | the voted write data of the request copy passed the SECDED encoder and fanned out to 16 blocks | the write code is encoded a cycle ahead into a register |
| gain table `WEA` (s2, 16.95 ns) | the port's voted `gain_req` crossed the die into `read_now`, the sequencer decode and the 16 write enables | the request is registered in a triplicated copy beside the sequencer |
| gain table read address (s1, 17.24 ns) | the reader's voted `rd_issue_next` passed a 6-bit incrementer before the wire to the kept address copies | the step-one address needs no adder and the step-two terms come from registers |
| table port `scrub_corrected`, `reply_reg`, `toggle_reg`, `ctrl_reg` (s1, 16.27 to 17.28 ns) | an arbiter's voted state (X123/Y73) formed `history_ack` and crossed the die into the done decode and the reply multiplexer | the acknowledges and flags are registered (triplicated) and the reply data (plain) before the reply is formed |
| engine `sat`, `core_cells` and `ring_cells` enables (s1, 16.63 and 16.00 ns, s2 15.58 ns) | synthesis shares the compare of each step's class with `core_d2` and `iso_d2` between the eight engines, and the enable crossed to each engine | the add enables are registered a cycle ahead from `at[9:3]` |
| engine pileup product (s2, 17.93 ns) | `rho_ring` (X18/Y35) to the MULT18X18D (X9/Y10) and back to `pileup` | not changed |
| configuration shadow `cell_shadow`, `result_shadow` (s2, 17.85 ns, s1 16.31 ns) | a staging copy (X43/Y28) far from its parity tree and word multiplexer (X20/Y73) | tried and reverted |

Seed 1 of 4df73ae, the spy reply:

```
   18.66   core.spy_unit.mt_rdata_TRELLIS_FF_Q.DI
    0.45   X74/Y29  core.spy_unit.select_TRELLIS_FF_Q_12
    8.68   X102/Y88  core.spy_unit.mt_rdata_TRELLIS_FF_Q_31_DI_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_B_..._LUT4_Z
   12.21   X85/Y87  core.spy_unit.mt_rdata_TRELLIS_FF_Q_31_DI_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_B_LUT4_D_Z_LUT4_D_Z_LUT4_Z
   17.25   X82/Y43  core.spy_unit.mt_rdata_TRELLIS_FF_Q_31_DI_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_B_LUT4_D_Z_LUT4_D_Z_LUT4_D
```

Seed 1 of 4df73ae, the table port's scrub result:

```
   17.28   core.port.scrub_corrected_TRELLIS_FF_Q.DI
    0.45   X123/Y73  core.pileup_unit.g_table[0].arbiter.seq_reg.flop0.q_TRELLIS_FF_Q_21
    1.31   X123/Y73  core.pileup_unit.g_table[0].arbiter.seq_reg.voter0.y_LUT4_Z_19
    7.50   X100/Y50  core.port.target_reg.d_LUT4_Z_C_LUT4_Z
   10.49   X89/Y43  core.port.target_reg.d_LUT4_Z_C_LUT4_C
   13.09   X81/Y38  core.port.done_uncorr_LUT4_Z_C_LUT4_Z_C_LUT4_D_Z_LUT4_Z
   16.72   X79/Y37  core.port.done_corrected_LUT4_Z
```

### Spy

The reply word was chosen by one plain select register in the choosing cycle from the cell group, the 16 seed captures, the result RAM word, the 16 density pairs and the status words. The seed captures sit beside the seed finder, so the select's wires and the selected word crossed the die in one cycle. Each kind now has its own registered word (cell, seed, result half, density, event, lane-bad and status), loaded in the choosing cycle as the reply was before, and a new `merging` stage chooses the kind into `mt_rdata`. The captures are sampled in the same cycle as before, so a read during a capture returns the same word. The acknowledge comes four cycles after the request, or five when a capture write of the same cell holds the read off. The port waits for the acknowledge, so the extra cycle needs nothing else. The three select registers have a keep, because synthesis otherwise merges them into one again.

### Gain tables

- **Write code.** The code is encoded from the held `mt_wdata` for a host write and from the corrected word for a write-back, and registered. The port holds the fields from the cycle before the request, and the write-back word is `check_data` in DECIDE and `seq.data` in WRITE_BACK, so the register holds the right code in every write cycle. The 12 write-data bits are gone from the triplicated request copy.
- **Request.** `mt_req` is registered in a triplicated copy, and the sequencer and `read_now` use only that copy. Every gain access starts a cycle later. A new CLOSE state follows ACK, because the copy still shows the old request in the cycle after the acknowledge. Idle reads continue in the cycle in which the request rises, which only reads index 0 again.
- **Read index.** The cell after a multiple of 8 only sets bit 0, so the step-one address is `{rd_idx_next[5:3], 3'd1}`. The step-two terms (`rd_issue && rd_idx[2:0] != 0` and `after(rd_idx)`) are registered from `rd_issue_next` and `rd_idx_next`, which the check of the read decided ahead already holds to one cycle ahead of `rd_issue`. With an asynchronous reset on these two registers that check fired in the table bench after a proc reset released during the issue schedule, because the reader's issue runs through the reset, so the registers have no reset.

### Table port

Every acknowledge with its flags (10 bits) is registered in a triplicated register, and the reply data of the addressed target in a plain 32-bit register. The reply, the done decode, the toggle and the scrub results are formed from these a cycle later. A target's request is still cleared from its raw acknowledge, so it falls in the cycle after the acknowledge as before, and the registered acknowledge keeps it low in the cycle of done, while `busy` is still set. Every table access gains one cycle, and the scrub results reach the counters two cycles after the acknowledge. The control side waits for the toggle, so the handshake takes the extra cycle unchanged.

### Engines

The add enables are registered from `at[9:3]` and the step classes of the cycle before, so they take `core_d2` and `iso_d2` one cycle before each add. A simulation check in every engine stops the run when either field changes in cycles 4 to 10 of its schedule. `make d2_change` in tb/unit/engine changes `core_d2` after seed 5 of event 2, inside the adds of seeds 1 to 4, and must see the check fire.

### Not changed

- **Pileup product.** The product of each density copy and cell count goes through a MULT18X18D, and the placer puts the block where a DSP site is free (X9/Y10 for engine 1 on seed 2, 25 rows from the density copy). Both wires are in one cycle, because the counts are final in cycle 11 and the net is formed in cycle 12. The block's own input and output registers would split them without moving a cycle, but the design infers its multipliers, and a direct MULT18X18D instance needs a simulation model that the project does not have.
- **Configuration shadow.** We registered the two parity verdicts of every staged word (set with each write), which takes the parity tree off the wire into the shadow. `tb/unit/config` then gave 49 passed, 3 failed: an upset made in the clock of the result swap was taken into the shadow, because the registered verdict saw it one clock late. The requirement that a single staging upset is masked at any clock outweighs the path, so 64c8ad7 was reverted in f78cda3.
- **Ratio results, ratio loop and cuts.** `emf` into `res` (16.52 ns, s1), the trial loop (16.44 ns, s1) and `iso` and `emf` from the last trial (16.24 ns, s2) are the engine paths of runs/23, which need a different quotient search.
- **Spy buffer address.** The voted request copy through the lane split into the cell buffer address (16.73 ns, s1) was not changed, because a registered address costs the read a cycle and moves the collision hold-off.
- **Other units.** The reset releases, the deskew reader, the counters and the decoders are outside these files.

## Results

The netlist of the branch head was synthesized with `make synth` and placed without routing on seeds 1 and 2, one core per run, with the same options as the placements of 4df73ae:

```
make synth
nextpnr-ecp5 $(cat flow/nextpnr.opts) --lpf flow/tau.lpf --json build/synth/tau_top.json --seed N --no-route \
  --write build/placed-N.json --log build/place-N.log
python3 flow/placed_paths.py build/placed-N.json --clock '$glbnet$clk_proc' --paths 40
```

| Netlist | LUT4 before packing | FF | clk_proc seed 1 (MHz) | clk_proc seed 2 (MHz) |
|---|---|---|---|---|
| 4df73ae | 69,770 | 64,184 | 70.77 | 69.57 |
| this branch | 69,864 | 64,485 | 55.85 | 64.08 |

`make synth` on the branch gives 70,118 LUT4-equivalent (83.8 %), 64,485 FF, 150 DP16KD, 120 MULT18X18D and 323 voters.

The longest estimated path into each group of end pins (ns). Each figure is the longest path into any end pin of the group, the one that `--chain` prints for a pattern matching the whole group:

| End pins | 4df73ae s1 | branch s1 | 4df73ae s2 | branch s2 |
|---|---|---|---|---|
| spy reply (`mt_rdata`, `mt_bad`) | 18.66 | 8.95 | 14.48 | 10.39 |
| spy word registers of the new stage | | 16.21 | | 15.22 |
| spy control (`ctrl_reg`) | 15.17 | 19.48 | 14.49 | 18.84 |
| spy cell buffer address | 16.73 | 17.56 | 14.90 | 16.88 |
| gain block write data | 17.45 | 6.02 | 16.38 | 6.10 |
| gain block write enable | 15.97 | 17.79 | 16.95 | 16.12 |
| gain kept read addresses | 17.24 | 14.46 | 13.67 | 13.02 |
| gain write code register | | 12.96 | | 10.45 |
| gain sequencer | 11.36 | 15.54 | 14.22 | 12.12 |
| port reply, toggle, control, scrub results | 17.28 | 17.75 | 14.27 | 14.94 |
| port target requests | 12.33 | 14.33 | 8.46 | 8.91 |
| port reply stage | | 15.34 | | 13.34 |
| engine sums, counts and `sat` (enables) | 16.63 | 9.01 | 15.87 | 8.45 |
| engine add enable registers | | 12.28 | | 10.98 |
| engine pileup product | 14.51 | 14.96 | 17.93 | 16.18 |
| engine ratio results (`iso`, `emf`) | 15.95 | 18.23 | 16.24 | 19.52 |
| engine trial loop | 16.44 | 12.58 | 14.92 | 15.76 |
| engine cuts (`res`) | 16.52 | 14.78 | 13.05 | 12.55 |
| configuration shadow | 16.31 | 24.46 | 17.85 | 15.60 |
| configuration plan, group and state registers | 16.42 | 20.17 | 15.01 | 18.59 |

- **Removed.** The spy reply, the gain write data and the engines' add enables are no longer near the top (at most 10.39, 6.10 and 9.01 ns). The kept read addresses fell by 2.8 ns on seed 1.
- **Moved but not removed.** The port's reply registers no longer start at a target, but at the port's own request copy, whose copies the placer puts 4 ns from their voter, in front of the `to_gain` decode and the reply multiplexer (17.75 ns, seed 1). The gain write enable still runs from the registered request through `read_now`, the sequencer decode and a per-block LUT to the 16 blocks (17.79 and 16.12 ns). Registering the request only removed the wire from the port. The enables themselves must be registered a cycle ahead, which needs a write state in which the block is written a cycle after the decision, from the registered free flag `early_now`.
- **Made longer.** The spy's hold-off decision (`ctrl_reg`, 19.48 and 18.84 ns) runs from the request copy's voter through the 96-entry address split and the compare with the capture index. The new word registers pull the spy apart, so the request copy and the decision now sit 3 to 6 ns from each other. The split can be moved in front of the request copy, as the gain tables already do, which leaves a voter and a compare on this path and on the cell buffer address.
- **Not changed here.** The configuration copy (24.46 ns on seed 1 from a copy of a group register to its voter, 7 ns apart), the engines' ratio results, the deskew reader's state (20.91 ns on seed 2) and the pileup's multiplier product (17.58 ns on seed 2) got longer on one or both seeds without a change to their RTL, so the two placements spread the triplicated copies differently from those of 4df73ae, which also lacks the relock and Ethernet changes.

Seed 2 of the branch, the spy's hold-off decision:

```
   18.84   core.spy_unit.ctrl_reg.flop1.q_TRELLIS_FF_Q.M
    0.45   X42/Y9  core.spy_unit.request_reg.flop2.q_TRELLIS_FF_Q_4
    3.43   X42/Y32  core.spy_unit.request_reg.voter0.y_LUT4_Z_8
    6.57   X42/Y57  core.spy_unit.reply_kind_TRELLIS_FF_Q_5_DI_LUT4_Z_C_LUT4_Z
   11.76   X41/Y54  core.spy_unit.cell_high_LUT4_Z
   13.83   X46/Y51  core.spy_unit.is_cell_LUT4_C_Z_LUT4_C_Z_LUT4_Z
   16.91   X57/Y52  core.spy_unit.ctrl_reg.d_LUT4_Z_5
```

## New plain and triplicated registers

| Unit | Register | Kind | Why an upset is harmless |
|---|---|---|---|
| spy | `read_lane`, `word_group`, `word_low`, `reply_kind`, `reply_bad` | plain, loaded every cycle | they steer one reply word, which an upset can spoil |
| spy | the seven word registers of the reply stage | plain, loaded in the choosing cycle | read only in the next cycle into one reply |
| gain_tables | `wcode` (18 bits) | plain, loaded every cycle | a flip writes one bad bit of a code word, which the decoders correct and the scrubber repairs |
| gain_tables | `step_two`, `after_two` (7 bits) | plain, loaded every cycle, no reset | a wrong read index is flagged by the existing index check and spoils at most that cell of the event in flight |
| gain_tables | `req_reg` (1 bit) | triplicated | a false request would start an access with stale fields |
| table_port | `answer_reg` (10 bits) | triplicated | a false acknowledge would end an access early |
| table_port | `answer_rdata` (32 bits) | plain, loaded every cycle | read only in the cycle of done, so a flip spoils at most that reply |
| cand_engine | `add_core`, `add_ring` (per engine) | plain, loaded every cycle | a flip adds or drops one step of one seed's sums, which changes at most that seed's result |

None of these registers holds configuration or selects which event sees it. The 12 write-data bits were taken out of the gain tables' triplicated request copy, because the write code no longer reads them.

## Out-of-context timing

```
python3 flow/ooc.py --units flow/ooc_units.txt --build build/ooc-after --seeds "1 2" --jobs 1 \
  --only "spy table_port gain_tables engine_array" <the RTL files of make synth, packages first>
python3 flow/ooc.py --units flow/ooc_units.txt --build build/ooc-before --seeds "1 2" --jobs 1 \
  --only "spy table_port gain_tables" <the same files of c50af0a, from an exported copy>
```

The before figures of engine_array are those of da77b2a in runs/23, the last commit that changed the engine sources before this branch.

| Unit | Target (MHz) | Before, seeds 1 / 2 | After, seeds 1 / 2 | Worst path after |
|---|---|---|---|---|
| spy | 120 | 149.9 / 146.0 | 140.7 / 140.0 | request copy through the address split into the cell buffer address (7.11 and 7.14 ns) |
| table_port | 120 | 141.4 / 139.6 | 135.0 / 135.9 | request copy through the target decode into the reply (7.41 and 7.36 ns) |
| gain_tables | 120 | 131.0 / 144.7 | 142.7 / 142.6 | registered request through `read_now` and the sequencer into a block write enable (7.01 ns) |
| engine_array | 120 | 139.5 / 130.7 | 138.6 / 143.5 | density copy through the pileup multiplier into `pileup` (7.22 and 6.97 ns) |

Every unit keeps at least 12 % above its target. gain_tables and engine_array rose on their worse seed (from 131.0 to 142.6 and from 130.7 to 138.6 MHz). spy and table_port lost 4 to 9 MHz alone, because the new stages make room for paths inside the unit that were shorter than the crossing they replace. Out of context these units have no far neighbours, so the paths removed above do not show here.

## Tests

| Test | Result |
|---|---|
| `make lint MODULES="spy gain_tables table_port cand_engine engine_array engine_front cfg_sync"` | 7 modules clean |
| `make tmr-check` on the branch netlist | 263 protected registers, 6,088 bits, 18,264 flip-flops, 0 problems |
| `make -C tb/unit/engine` (Verilator at `-j 1`) | 28 passed, 0 failed, with the new `d2_change` |
| `make d2_change` with the engines' check removed from a copy of the RTL | fails, the message is not found |
| `make -C tb/unit/tables JOBS=1` | 1,658 passed, 0 failed (arbiter 28, tables 1,630) |
| `make -C tb/unit/config` (Verilator at `-j 1`) | 52 passed, 0 failed, cfg_sync as on c50af0a |
| `make -C tb/unit/config` with the registered parity verdicts of 64c8ad7 | 49 passed, 3 failed (upsets in the swap clocks, plan upsets) |
| top-level shards, below, `tb/top/summary.sh` over the four logs | 42 passed, 0 failed |

The tables bench failed twice on the way, and both failures were fixed: the spy latency check expected the old three cycles (48 of 48 reads at each offset, now four and five cycles), and the gain tables' check of the read decided ahead fired after a proc reset while the step-two registers had an asynchronous reset. The top-level model was built with `make -C tb/top build JOBS=1` (976 s), and the four shards of `make -C tb/top ci` ran one after another from `build/tb_top` with the arguments of that target:

| Shard | Arguments | Result | Wall time |
|---|---|---|---|
| 1 | `+test=ci +only=spy,lane_counters,host_traffic,reset_eth +clkdivf_phase=0 +seed=1` | 11 passed, 0 failed | 533 s |
| 2 | `+test=ci +only=reset_ctrl +clkdivf_phase=0 +seed=1` | 8 passed, 0 failed | 590 s |
| 3 | `+test=ci +only=reset_lane_left,reset_lane_right,reset_proc,clock_loss,config_change +clkdivf_phase=0 +seed=1` | 14 passed, 0 failed | 559 s |
| clock loss | `+test=clockloss +only=lane_counters,clock_loss,lane_late_join +clkdivf_phase=1 +seed=2` | 9 passed, 0 failed | 559 s |

The three main shards also took `+change_case` and `+spy` as in the target. Every shard gave a latency of 1,200.7800 to 1,200.7806 bit periods on both sides, as before, and no simulation check fired in any of them.

## Not run

- Routing of the new netlist, so no routed clk_proc figure exists for it. It was placed on seeds 1 and 2 only.
- Out-of-context timing of cand_engine and cfg_sync alone, `make -C tb/unit/tables selftest`, the engine bench's `mutants` and `array_mutants`, `make -C tb/fourstate`, `make -C tb/top long`, the upset campaigns, `make ci` and the netlist smoke test.
- The upset campaigns were not run on the new registers, so the flips of `answer_reg`, `req_reg` and the plain registers above are argued, not simulated.

## Known weaknesses

- The whole-design estimate is lower than on 4df73ae on both seeds (55.85 and 64.08 against 70.77 and 69.57 MHz). The paths that limit it are listed above, and most of them belong to units that did not change.
- The spy's hold-off decision and its cell buffer address still run through the 96-entry address split behind the request copy's voter, now up to 19.48 ns in the whole design and 7.11 ns alone. Holding the split address in the request copy would leave a voter and a compare.
- The gain write enables still decode `read_now` and the sequencer state in the cycle of the write.
- The table port's request copy through the target decode into the reply is now the port's worst path (17.75 ns on seed 1, 7.41 ns alone). The decode could be held in the capture register, as the gain tables hold their split address.
- The configuration shadow path was not fixed. A fix must keep the masking of an upset in the clock before a swap.
- The engines' check that `core_d2` and `iso_d2` stay put during the adds is a simulation check, and nothing in the top-level shards exercises it: the mid-run change case changes neither field (its words are 0x108 to 0x10A and 0x110 on), and the initial load comes before any window. Whether a swap at an event boundary can fall into cycles 3 to 10 of a seed of the previous event was not worked out. The design before this branch read both fields in every add cycle, so such a swap would already have mixed the two configurations in one seed's sums. The registered enables move the window of exposure one cycle earlier.
- Table accesses take one more cycle at the port, and gain accesses one more in the gain tables. The control side waits for the acknowledge in both cases, and no bound on the access time is given in the interface document.
