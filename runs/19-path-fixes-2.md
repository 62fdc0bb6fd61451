# Long clk_proc paths between units, second set

The netlist of 5046e7f was placed on seed 1 (`nextpnr-ecp5 ... --seed 1 --no-route --write placed.json`), and `flow/placed_paths.py` ranked its clk_proc paths. nextpnr estimates clk_proc at 59.4 MHz on that placement against 90 MHz. The paths below are among the longest, and every unit on them meets 120 MHz out of context (runs/10), so they come from the distance between units on a die that is 88 % full:

```
python3 flow/placed_paths.py placed.json --clock '$glbnet$clk_proc' --paths 40
   22.35   core.host, core.host.copy.result_shadow.flop1.q_TRELLIS_FF_Q_158.M
   22.18   core.cfg_engine_TRELLIS_FF_Q_44 > core.engines, core.engines.engine[3].unit.sat_TRELLIS_FF_Q.CE
   20.47   core.counters > core.lanes > core.counters > core.lanes > core.counters, core.counters.pending_visit_TRELLIS_FF_Q_2.DI
   19.75   core.cfg_pileup_reg > core.pileup_unit, core.pileup_unit.ctrl_reg.flop2.q_TRELLIS_FF_Q_20.DI
   17.37   core.host > core.lanes, core.lanes.reader.g_lane_sync[5].locked_sync_bit.meta_TRELLIS_FF_Q.LSR
   17.29   core.port > core.host > core.counters > core.host, core.host.regs.gen_global_sync[4].event_sync.d_TRELLIS_FF_Q.CE
```

The estimates rank paths and name units. They are not clock figures. Each path was opened with the new `--chain` option, which prints every cell of the longest path into a matching end pin with its tile and arrival time:

```
python3 flow/placed_paths.py placed.json --chain 'result_shadow.flop1.q_TRELLIS_FF_Q_158.M$'
```

## Paths, causes and fixes

### Swap broadcast in cfg_sync

```
    2.83   X57/Y51  core.host.copy.reader_reg.voter0.y_LUT4_Z_1
    7.29   X50/Y57  core.host.copy.proc_next_LUT4_Z_11_C_LUT4_D_1
   13.62   X21/Y90  core.host.copy.plan_LUT4_C
   17.39   X5/Y87   core.host.copy.result_shadow.d_LUT4_Z_123
```

The swap decision (apply_now, swap_cells, swap_results) was formed once from the voted plan and reader registers and sent in the same cycle to the word multiplexers of both shadows, about 750 bits with three copies each. The shadow spans about 50 tiles, so the net from the decision to the far words took 6 ns.

Every group of eight words now takes the plan's next value and the boundary and aligned inputs into a triplicated register of its own (`gen_group[g].group_reg`, 7 bits, 9 groups, 189 flip-flops) and forms its swap flags from it. The group register loads from the same nets in the same clock as the plan and reader registers, so its flags equal the central swap in every clock, and the words still change in the clock of the boundary. A simulation check in cfg_sync stops on any clock where a group flag differs from the central swap. The register is triplicated, so an upset in one copy is masked and cannot move a swap to another event.

The paths into the group registers are the plan's next state, as before for the plan register, and the event boundary from tau_core, which now reaches 30 flip-flops instead of 3.

### Configuration copy of the engines

```
    0.45   X30/Y74  core.cfg_engine_TRELLIS_FF_Q_44
    5.33   X63/Y64  core.engines.engine[3].unit.add_core_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z
   12.86   X98/Y55  core.engines.engine[3].unit.add_core_LUT4_Z
   15.69   X77/Y55  core.engines.engine[3].unit.sat_TRELLIS_FF_Q_CE_LUT4_Z
```

core_d2 and iso_d2 leave the single cfg_engine register in tau_core for all eight engines, where they select the step classes of each engine's accumulation enables. The fix needs a copy of the two fields per engine in engine_array, loaded from the voted shadow (`cfg` in tau_core) so that it lags the shadow by the same clock as cfg_engine. Each engine's copy would be an always_ff of its own with a keep attribute on the process, because synthesis merges flip-flops with one input into one, and tau_core would pass the two fields of `cfg` beside `cfg_engine`. engine_array was not changed in this set, so the path is still open.

### Host hit in the processing counters

```
    0.45   X81/Y27  core.counters.schedule_reg.flop0.q_TRELLIS_FF_Q_6
    3.28   X102/Y27 core.counters.schedule_reg.voter0.y_LUT4_Z_1
    7.86   X77/Y41  core.counters.ack_next_LUT4_Z_B_LUT4_D_Z_LUT4_Z
   11.55   X80/Y26  core.lanes.reader.ecc_corrected_TRELLIS_FF_DI_Q_LUT4_Z
   14.46   X62/Y28  core.counters.g_pending[1].count_reg.d_LUT4_Z
   19.91   X87/Y25  core.lanes.reader.ecc_uncorrectable_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_2
```

Every cell of this path lies in proc_counters. The cells named after core.lanes are LUTs of the counters that synthesis named after the lane signals their increment registers take, so the path never leaves the unit. It runs from the voted visit through the address compare of the host hit, the clear, the pending counts and the next-visit multiplexer, over the 50 tiles that the unit spans between its six block RAMs and its increment sources. The same hit reaches the fold into the RAM write port and the read register.

The hit is now registered into a triplicated flag, decided a clock ahead from the next visit while the request is pending and unanswered. A pending, unanswered request stays so for the next cycle, so the hit falls on the same visit as before, except in the cycle in which the request reaches the counters, which is no longer served. That adds a round of 11 cycles to one request in eleven and one clock to the longest wait. The table port waits for the acknowledge without a limit of its own, the bridge's time-out of 65,535 clk_eth cycles is far longer, and the interface specification now gives 13 cycles. The clear, the fold and the pending counts start at the voted flag.

### Push flags of the pileup

```
    0.45   X10/Y38  core.cfg_pileup_reg.flop0.q_TRELLIS_FF_Q_51
    4.19   X26/Y50  core.cfg_pileup_reg.voter0.y_LUT4_Z_55
    8.53   X33/Y50  core.pileup_unit.ctrl_reg.d_LUT4_Z_9_D_LUT4_Z
   19.19   X123/Y79 core.pileup_unit.ctrl_reg.d_LUT4_Z_9
```

The push flags were formed at st_valid from the lane status and the lane enables of the triplicated pileup copy (16 lanes per half), and loaded into the control register, whose copies serve the whole unit, so the next-state LUT of one copy sat 90 tiles from the half test. The test of each half is now registered first (`status_reg`, triplicated, with st_valid), and the flags load a clock after st_valid into a triplicated register of their own (`push_reg`). The flags are first read in the push state, which follows at least the five settle steps after st_valid, so the extra clock changes no push.

### Release of the deskew reader

```
    0.45   X55/Y9   core.host.resets.proc_sync.gen_copy[0].copy.stable_TRELLIS_FF_Q
    7.31   X64/Y69  core.host.resets.proc_sync.voter.y_LUT4_Z
   17.37   (LSR of core.lanes.reader.g_lane_sync[5].locked_sync_bit.meta)
```

The deskew reader takes the domain reset straight from the reset controller's voter. A reset stage of its own in tau_core, as the engines have, was tried (commit 89c8f78). On the seed 1 placement of that netlist the stage's voter sat in the middle of the die and the same synchronizers ended 17.75 ns from it:

```
    0.45   X110/Y9  core.reader_reset.gen_copy[0].copy.stable_TRELLIS_FF_Q
    9.44   X54/Y50  core.reader_reset.voter.y_LUT4_Z
   17.75   (LSR of core.lanes.reader.g_lane_sync[2].locked_sync_bit.meta)
```

The reader serves the deskew blocks of both sides, so its synchronizers lie across the die and one stage cannot sit beside all of them. The stage was taken out again (cc07dfd). The cause is inside deskew_reader, which was not changed here. Its synchronizers only carry asynchronous levels (lane locked, start toggles, reference frame) and the reader starts from WAIT after a reset, so they could run without the reset, or each side could take its own stage. The same placement also shows the domain reset reaching the seed finder's registers at up to 18.73 ns, so the long release net is not particular to the reader.

### Mismatch flags into the upset toggle

The last path of the list is the OR of the fifteen registered mismatch flags of clk_proc in tau_core (`proc_mismatch`), which spans the units that raise them, into the upset toggle of the control counters and the processing counters' increment. It was not changed.

## Out-of-context timing

Each changed unit was timed alone on seeds 1 and 2, before on the sources of 5046e7f and after on those of this branch, two runs side by side:

```
make ooc UNITS="cfg_sync proc_counters pileup" SEEDS="1 2" JOBS=2 OOC=build/ooc-base     # 5046e7f
make ooc UNITS="cfg_sync proc_counters pileup" SEEDS="1 2" JOBS=2 OOC=build/ooc-after    # this branch
```

| Unit | Clock | Target (MHz) | Before, seeds 1 / 2 | After, seeds 1 / 2 |
|---|---|---|---|---|
| cfg_sync | clk_proc | 120 | 132.7 / 128.0 | 142.0 / 143.0 |
| cfg_sync | clk_ctrl | 53.3 | 207.3 / 198.2 | 161.1 / 215.8 |
| proc_counters | clk | 120 | 131.6 / 130.7 | 139.5 / 140.8 |
| pileup | clk | 120 | 127.7 / 132.6 | 133.8 / 133.9 |

The clk_ctrl side of cfg_sync has no changed line, so its spread is the placer's. A unit alone is compact, so these runs show the shorter cones but not the distances that the fixes are for.

## Whole-design placement

The netlist of 89c8f78 (the fixes of this branch with the reader's reset stage still in) was placed the same way, on seed 1, with one core:

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --lpf flow/tau.lpf --json build/synth/tau_top.json \
  --seed 1 --no-route --write build/place1/placed.json --log build/place1/nextpnr.log
python3 flow/placed_paths.py build/place1/placed.json --chain PATTERN
```

nextpnr estimates clk_proc at 59.98 MHz on it against 59.39 MHz for 5046e7f, so the clock estimate hardly moves. Two placements of different netlists differ in more than these paths, and the table gives the longest estimated path into the end pins of each fix on each placement:

| End pins | 5046e7f (ns) | 89c8f78 (ns) | Start on 89c8f78 |
|---|---|---|---|
| shadow words of cfg_sync | 22.35 | 17.75 | group register of words 24 to 31 |
| data pins inside proc_counters | 20.47 | 12.40 | the voted RAM copies through the fold |
| counter read register | 18.83 | 13.94 | not traced |
| pileup control register | 19.75 | 10.77 | the reader's status strobe |
| pileup push flags | | 14.88 | the registered status strobe into the push enable |
| synchronizer resets of the deskew reader | 17.37 | 17.75 | the reader's own reset stage |
| accumulation enables of the engines | 22.18 | 19.75 | the engine's own schedule (at[10]), not cfg_engine |

The longest clk_proc paths on the new placement run from the grid into the engine array's region registers (21.08 ns), through the engines' own accumulation enables (19.75 ns), from the reader's frame synchronizer (22.18 ns) and from the domain reset into the seed finder (18.73 ns). The swap of cfg_sync now leaves from a group register, but group 3's words still reach from X59/Y53 to X93/Y92, three LUT levels after the voter. Deciding the two swap flags per group a clock ahead would take two of those levels off. It was not tried.


## Tests

| Check | Command | Commit | Result |
|---|---|---|---|
| lint | `make lint MODULES="cfg_sync proc_counters pileup tau_core"` | cc07dfd | 4 modules clean |
| configuration bench | `make -C tb/unit/config` | 4e3c321 | 52 passed, 0 failed |
| configuration planted faults | `make -C tb/unit/config selfcheck` | 4e3c321 | 8 planted faults caught |
| table bench, counters included | `make -C tb/unit/tables` | 14397d4 | 28 + 1,621 = 1,649 passed, 0 failed |
| pileup bench | `make -C tb/unit/pileup` | 6b760c5 | 5,786 passed, 0 failed |
| host bench | `make -C tb/unit/host` | cc07dfd | 153 passed, 0 failed, and 42 violations caught with the copy interlock forced off |
| top level, five shards one or two at a time | the shard commands of `tb/top/Makefile`, `summary.sh` over the five logs | cc07dfd | 47 passed, 0 failed |
| top level, the same five shards | as above | 89c8f78, with the reader's reset stage | 47 passed, 0 failed |
| short upset draw | `make -C tb/upset short NETLIST=$PWD/build/synth/tau_top.json`, on two cores | cc07dfd | **44 passed, 2 failed** |

The configuration bench gained a planted fault, `grouplate`, in which the first word group takes the registered boundary and swaps a clock late. The group check in cfg_sync stops that run at its first differing clock, so the planted-fault runs now go on past the design's assertions (`+verilator+error+limit+1000000`), and the bench's own checks fail it with 24 passed and 28 failed, among them a copy that changes inside an event. The other seven faults still fail the bench as before.

In the top-level run of cc07dfd the config_change shard (the boundary case, which fails with the swap a clock early or late) took 1,214 s and the other four 481 to 552 s, with latency 1,200.78 to 1,200.7806 bit periods on both sides. The shards ran two at a time.

The short upset draw fails two checks of its first protected run, which ended at 1,304.9 µs while its case ends at 1,290.2 µs (`inside_case`), so its table phase, which comes last, flipped none of its 40 table words (`every_table_word`). Every other check passed, among them the netlist count of 6,073 protected bits in 261 registers, the list of 18,219 flip-flops and both runs' top-level tests. The phases of that run started at 891.5, 954.2, 999.7, 1,175.0 and 1,256.2 µs. The same draw passed 46 of 46 in the CI run of 58e8772. The cause was not found. The counters' longer wait adds at most 11 clk_proc cycles to a counter read, far less than the 14.7 µs overrun, and the draw from the longer register list picks other registers, whose checks may wait longer. No run of the draw on 5046e7f was made to compare the phase times, and the failure stays listed.

After the merge into 4d192bf the short case was lengthened from 440 to 470 events (`tb/upset/Makefile`), which gives the longer run 30 µs more before the case ends. On 22ddf92 the draw passes, 46 passed and 0 failed, its first protected run ending at 1,252.2 µs against a case end of 1,320.2 µs with 40 of 40 table words upset. Its phases did not finish at the 1,304.9 µs of the run above, which used the netlist of cc07dfd without the other branches of the merge, and the two draws were not compared.

## Synthesis

`make synth` on cc07dfd gives 70,255 LUT4-equivalent (84.0 %) and 64,055 flip-flops (76.6 %), against 70,142 and 63,842 for 5046e7f, with 150 DP16KD and 120 MULT18X18D as before. `make tmr-check` finds 261 protected registers, 6,073 bits and 18,219 flip-flops with 0 problems, against 249, 6,006 and 18,018. The 12 added registers are the nine group registers of cfg_sync (63 bits), the counters' hit flag (1 bit) and the pileup's status and push registers (11 bits), less the 8 push bits that left the pileup's control register. Each new register also has its registered mismatch flag.

## Not run

- The engines' configuration copy and the reader's synchronizer resets need changes in engine_array and deskew_reader, which were not made.
- The mismatch OR into the upset toggle was not changed.
- No routing was run, and the placement above is one seed of a netlist with the reader's stage still in.
- The short upset draw fails as above on cc07dfd and passes on the 470-event case of 22ddf92. The full upset campaign, the four-state run, the planted-fault check of the flow, the pileup and table self-tests and `make -C tb/top long` were not run. The short draw lists the new registers, but whether it drew any of them was not checked.
- Out-of-context timing ran on seeds 1 and 2 only.
