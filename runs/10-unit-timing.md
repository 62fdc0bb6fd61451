# Unit timing out of context

Every unit of `flow/ooc_units.txt` was synthesized alone and placed and routed with `flow/ooc.py` (`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static`, seeds 1 to 4, one core per run). The targets are four thirds of each clock: 120 MHz for clk_proc, 200 MHz for the lane clocks, 167 MHz for clk_eth and clk_eth_rx, 53.3 MHz for clk_ctrl and 82.7 MHz for the nominal 62 MHz of clk_mon. `ooc.py` passes a clock when its best seed reaches the target. We give every seed, because a unit that passes on one seed only keeps no margin for the whole design.

The before figures are from commit c428d0f, run from an exported copy of that commit with two runs side by side:

```
python3 flow/ooc.py --units flow/ooc_units.txt --build build/ooc-before --seeds "1 2 3 4" --jobs 2 <rtl/*/*.sv of c428d0f>
ooc: 35 clocks met, 13 missed or not run
```

The after figures are from the sources of commit 5ee38bc, for the units whose sources changed:

```
python3 flow/ooc.py --units flow/ooc_units.txt --build build/ooc-after --seeds "1 2 3 4" --jobs 2 \
  --only "lane_rx out_tx cand_engine engine_array proc_counters eth_rx_buffer host_protocol lane_array host_block" <rtl/*/*.sv>
```

which is what `make ooc JOBS=2 UNITS="..."` runs, with its own build folder. host_protocol and host_block were run again the same way (`--jobs 3`, build folder `build/ooc-after-hb`) after two host protocol changes were taken back (below).

`ooc.py` now keeps a content hash of each unit's sources (`inputs.sha`), and for every other unit the hash of this commit equals that of c428d0f, so their netlists and figures are unchanged. For bus_bridge and reset_ctrl only the position of `reset_sync.sv` in the file list moved. Two clocks of the first list had no flip-flop of their own in the unit and gave no figure (`none`): clk_rx of eth_rx_buffer and the lane clocks of out_formatter. They are left out of the list, since the whole design times those paths.

| Unit | Clock | Target (MHz) | Before, seeds 1 to 4 | After, seeds 1 to 4 | Cause | Fix |
|---|---|---|---|---|---|---|
| lane_rx | clk | 200 | 198.1 / 195.0 / 212.1 / 196.2 | 201.1 / 194.8 / 198.2 / 204.7 | voter and four to five LUT levels into the next state (lock_done, DUE, the tag-mismatch count at word 1) | LOCKED held as its own voted bit, tag mismatch registered with the CRC result, reset stage per lane |
| out_tx | clk | 200 | 166.8 / 176.3 / 185.7 / 180.9 | 193.7 / 201.7 / 195.1 / 193.7 | voted alignment bit through the tag-slot rewrite into the enables of 108 word flip-flops per lane; slot decode; SECDED decode of the read word | rewrite decoded a cycle ahead into three flip-flops per lane, sending registered from the next state, slot kinds decoded by case, reset stage per side |
| deskew_reader | clk | 120 | 138.6 / 142.0 / 139.9 / 133.6 | sources unchanged |  |  |
| lane_array | clk_lane_l | 200 | 171.2 / 172.5 / 167.3 / 166.5 | 171.1 / 161.5 / 160.8 / 168.2 | the receiver cones again, with longer routes among 32 receivers | only through lane_rx, lane_array not changed |
| lane_array | clk_lane_r | 200 | 173.3 / 169.1 / 164.8 / 158.0 | 163.9 / 165.6 / 168.3 / 155.4 |  |  |
| lane_array | clk_proc | 120 | 131.9 / 126.4 / 135.3 / 137.5 | 127.5 / 133.6 / 131.2 / 124.3 |  |  |
| gain_tables | clk | 120 | 134.5 / 128.5 / 147.8 / 143.0 | sources unchanged |  |  |
| decode_array | clk | 120 | 139.2 / 133.7 / 134.3 / 138.1 | sources unchanged |  |  |
| seed_finder | clk | 120 | 142.3 / 144.7 / 141.0 / 145.5 | sources unchanged |  |  |
| grid_store | clk | 120 | 138.3 / 129.3 / 127.4 / 134.2 | sources unchanged |  |  |
| pileup | clk | 120 | 132.2 / 121.0 / 128.4 / 127.5 | sources unchanged |  |  |
| cand_engine | clk | 120 | 146.9 / 150.6 / 143.8 / 145.8 | 158.2 / 152.0 / 154.0 / 158.0 |  | as in engine_array |
| engine_array | clk | 120 | 118.8 / 110.7 / 113.0 / 114.1 | 131.3 / 141.4 / 133.5 / 137.5 | engine density register to a pileup multiplier far away; in-grid compare on the lane-select path | density copied per multiplier, in-grid flags registered with the seed, reset stage per engine |
| out_formatter | clk | 120 | 151.6 / 150.5 / 156.1 / 140.7 | sources unchanged |  |  |
| table_port | clk | 120 | 140.8 / 143.6 / 151.0 / 143.5 | sources unchanged |  |  |
| proc_counters | clk | 120 | 122.7 / 117.4 / 119.8 / 114.7 | 140.3 / 148.9 / 138.0 / 139.8 | voted visit through the 11-way pending mux and the 33-bit fold into the RAM write port | next visit's pending count selected a cycle early, increments registered on entry |
| spy | clk | 120 | 196.4 / 197.5 / 203.0 / 196.5 | sources unchanged |  |  |
| eth_mac_rx | clk | 167 | 165.0 / 169.1 / 174.1 / 174.9 | sources unchanged | seed 1 only | not changed |
| eth_rx_buffer | clk | 167 | 144.4 / 154.0 / 154.5 / 157.3 | 187.7 / 183.8 / 189.1 / 190.0 | voted read pointer through the commit compare and the increment into the RAM address; RAM output into the state | four-byte read-ahead queue, address from the state with its increment muxed after the adder, read data registered |
| eth_arp_udp | clk | 167 | 169.6 / 160.5 / 167.1 / 168.4 | sources unchanged | seed 2 only | not changed |
| host_protocol | clk | 167 | 157.1 / 161.1 / 163.0 / 156.1 | 163.9 / 175.9 / 165.7 / 177.0 | mode and step decode of the voted state ahead of the DECIDE update | decision taken on its own voted flag |
| eth_mac_tx | clk | 167 | 170.2 / 169.8 / 174.8 / 172.1 | sources unchanged |  |  |
| bus_bridge | clk_eth | 167 | 186.8 / 214.0 / 186.4 / 185.4 | sources unchanged |  |  |
| bus_bridge | clk_ctrl | 53.3 | 343.6 / 309.7 / 301.4 / 333.9 | sources unchanged |  |  |
| ctrl_regs | clk | 53.3 | 83.2 / 79.9 / 77.7 / 78.2 | sources unchanged |  |  |
| cfg_sync | clk_ctrl | 53.3 | 195.8 / 176.6 / 193.6 / 201.7 | sources unchanged | clk_proc: a tree across the configuration words into every word's load | not changed |
| cfg_sync | clk_proc | 120 | 81.9 / 93.9 / 87.6 / 85.6 | sources unchanged |  |  |
| scrub_pacer | clk | 53.3 | 186.4 / 186.3 / 201.6 / 180.0 | sources unchanged |  |  |
| event_counters | clk | 167 | 218.1 / 223.9 / 222.5 / 226.2 | sources unchanged |  |  |
| clock_heartbeat | clk | 120 | 262.1 / 271.7 / 263.1 / 261.1 | sources unchanged |  |  |
| clock_monitor | clk | 82.7 | 162.0 / 175.0 / 153.0 / 151.0 | sources unchanged |  |  |
| reset_ctrl | clk_mon | 82.7 | 186.3 / 172.6 / 174.8 / 172.5 | sources unchanged |  |  |
| reset_ctrl | clk_lane_l | 200 | 1406.5 / 1283.7 / 1416.4 / 1412.4 | sources unchanged |  |  |
| reset_ctrl | clk_lane_r | 200 | 1418.4 / 1416.4 / 1412.4 / 1283.7 | sources unchanged |  |  |
| reset_ctrl | clk_proc | 120 | 1406.5 / 1282.1 / 1230.0 / 1406.5 | sources unchanged |  |  |
| reset_ctrl | clk_ctrl | 53.3 | 1416.4 / 823.7 / 1412.4 / 1412.4 | sources unchanged |  |  |
| reset_ctrl | clk_eth | 167 | 1406.5 / 1282.1 / 1406.5 / 1282.1 | sources unchanged |  |  |
| reset_ctrl | clk_eth_rx | 167 | 1416.4 / 1282.1 / 1416.4 / 1416.4 | sources unchanged |  |  |
| host_block | clk_eth_rx | 167 | 164.7 / 149.0 / 160.1 / 161.0 | 144.1 / 154.9 / 155.2 / 148.4 | clk_eth: protocol state through the bus bridge into the ctrl_regs status; clk_proc: cfg_sync; clk_eth_rx: eth_mac_rx | through host_protocol and eth_rx_buffer only, the rest open |
| host_block | clk_eth | 167 | 129.1 / 124.3 / 129.6 / 130.6 | 133.3 / 126.9 / 122.0 / 131.4 |  |  |
| host_block | clk_ctrl | 53.3 | 74.7 / 79.9 / 74.8 / 80.6 | 76.9 / 75.6 / 78.8 / 77.3 |  |  |
| host_block | clk_proc | 120 | 100.6 / 90.9 / 90.8 / 91.1 | 92.5 / 94.2 / 91.7 / 93.2 |  |  |
| host_block | clk_mon | 82.7 | 150.5 / 155.0 / 146.8 / 136.6 | 141.7 / 145.2 / 140.9 / 146.6 |  |  |
| host_block | clk_lane_l | 200 | 1406.5 / 1412.4 / 1412.4 / 1406.5 | 1412.4 / 1418.4 / 1416.4 / 1283.7 |  |  |
| host_block | clk_lane_r | 200 | 1418.4 / 1412.4 / 1282.1 / 1418.4 | 1412.4 / 1406.5 / 1416.4 / 1406.5 |  |  |

## Causes and fixes

Most misses were a voted state register feeding four to six LUT levels, or one register driving logic spread across the die.

- **Transmitter.** The voted alignment bit went through the tag-slot decode into the clock enables of the 108 word flip-flops of each lane (`frame_state.voter0` to `g_lane[1].words` LSR, 5.99 ns on seed 1). The rewrite is now decided a cycle ahead from `state.pos == 1` and the next alignment into three flip-flops per lane (clear, mark, empty), so each lane's enables start at its own registers. `sending` is registered from the next state, which gives the formatter's flag one more synchronizer stage. The worst paths left are the slot decode from the voted position into the slot register and the SECDED decode of the read word, both about 5.15 ns.
- **Lane receiver.** The paths run from the voted mode through `lock_done`, the word-1 decode and the tag-mismatch count (`cur[72]` through `is_locked` and `tag_match` to `tag_miss`). LOCKED is now a voted bit of its own and the tag mismatch is registered with the CRC result. That removed the named path, but the next ones (`step_miss`, `lock_lost`, the CRC toggle) have the same depth, so the figures did not move. In lane_array the same cones have longer routes and stay near 160 to 170 MHz.
- **Engine array.** Seed 1 ran from an engine's density register through a MULT18X18D 55 columns away (`engine[2].unit.rho` to `pileup`, 2.73 ns routing in, 3.07 ns in the block, 2.22 ns out). Seed 2 ran from the seed's phi through the in-grid compare and 2.45 ns of routing into the lane selects. Each multiplier now has its own copy of the density, and the in-grid row and column flags are registered when the seed is taken.
- **Processing counters.** The voted visit index selected one of eleven pending counts, and the 33-bit fold went into the RAM write port (8.15 ns). The next visit's count is now selected a cycle early from its next value, and every increment is registered on entry, which also cuts the whole-design path from the pileup arbiter. A read now returns the increments presented up to two cycles before its visit (Interface, Processing counters). The table bench checks that cycle on a second counter block driven directly, and with the counters of c428d0f the check fails (335 against 329).
- **Receive buffer.** The voted read pointer went through the commit compare and the pointer increment into the RAM address (6.93 ns on seed 1), and on other seeds the RAM output went into the state. The ring is now read ahead into a queue of four bytes. The address comes straight from the state, the read data lands in a register, and the pointer increment is selected after its adder, so the read decision no longer ripples through the carry chain. A byte reaches the protocol three clocks later than before, at the same rate.
- **Host protocol.** The mode and step decode of the voted state came ahead of the DECIDE update, which takes the three held header checks. The decision is now taken on its own voted flag. Two further changes were tried and taken back. Holding the op as voted read and write bits lowered the protocol to 156.1 to 164.9 MHz. Registering the bus request from the next state, to cut host_block's clk_eth path from the protocol state through the bus bridge, lowered it to 158.5 to 165.9 MHz and left host_block's clk_eth at 121.8 MHz on the two seeds run.

## Resets

In the routed whole design the release of the lane-left reset ran from the reset controller's synchronizer to every lane flip-flop (9.54 ns, 8.68 ns of it routing). Each lane receiver, each transmitter and each candidate engine now releases the domain reset again through its own `reset_sync` (three copies of two flip-flops and a voter). The release net of a side then reaches 16 receiver stages, one transmitter stage and the few flip-flops of lane_array and tau_core that still take the side reset directly (the reference-lane synchronizers among them), instead of every lane flip-flop. The order of the domain releases is unchanged, because the two added cycles are far shorter than the 64 clk_mon cycles between domains. The specification (Resets) lists the stages and the added cycles, and three benches check them:

| Check | Bench | Result | Same check on the unit without its stage |
|---|---|---|---|
| DELAYF load 6 lane clocks after the release | lane | pass | fails with the stage replaced by a wire, load after 4 lane clocks |
| serializer words leave zero on the fourth lane clock | output | pass | fails, words leave zero on the second clock (c428d0f transmitter) |
| engines released with a two-flop pipe on the array reset | engine (array) | pass | fails with the stage replaced by a wire, `engine resets 00000000, 0 clocks after the release` |

The out-of-context runs time the units with their reset as a port, so they show nothing of the release nets. Whether the routed clk_lane_l path is gone needs a new whole-design run, which was not made here.

## Not run or not met

- **Lane units miss 200 MHz.** lane_rx passes on two seeds of four and out_tx on one, both within 3.5 % of 200 MHz on the others. lane_array misses on every seed, before and after, at 155 to 171 MHz, and the after figures are 2 to 4 MHz lower on average than the before ones. Its paths are the receiver's next-state cones (voter and four LUT levels, about 4.3 ns of routing). A shallower receiver next state, for example voted one-hot copies of the mode and phase decodes, was not tried.
- **Host clocks.** host_protocol passes on seeds 2 and 4 (175.9 and 177.0 MHz) and stays at 163.9 and 165.7 MHz on seeds 1 and 3. eth_mac_rx (seed 1, 165.0) and eth_arp_udp (seed 2, 160.5) were not changed.
- **host_block** misses clk_eth (122.0 to 133.3 MHz), clk_eth_rx (144.1 to 155.2) and clk_proc (91.7 to 94.2) after as before. clk_eth runs from the protocol state through the bus bridge into the ctrl_regs status and back into the bridge's state, clk_eth_rx through the Gray-to-binary chain of the read pointer in eth_mac_rx, and clk_proc is the cfg_sync tree below. bus_bridge, ctrl_regs, eth_mac_rx and cfg_sync were not changed here.
- **cfg_sync misses clk_proc by a third** (81.9 to 93.9 MHz on the four seeds). The path is a tree across the configuration words into every word's load (`gen_word[40].gen_field.copy_a` to `gen_word[42].gen_field.word.flop0`, 12.2 ns, 10 ns of it routing). cfg_sync was not changed here.
- **Reset release nets of the other units.** The other proc units (gain tables, decode, seed finder, grid store, pileup, formatter, table port, spy and the small processing counters) and the flip-flops of lane_array and tau_core still take their domain reset directly, so the proc release net still reaches most of the die. The same stage in each large one would finish the job.
- **No whole-design run.** Neither the routed reset paths nor the full-chip figures were measured after these changes.
- **Table bench.** `request raised during reset is done after it` fails on c428d0f and here (1,642 passed, 1 failed). Reading the RTL, the table port clears its acknowledge toggle with the proc reset while the control side keeps its request toggle, so after an odd number of earlier requests a request raised during the reset would look acknowledged. This was not confirmed in simulation, and table_port was not changed here.
- **Output bench.** Windows that hold bits sent while a transmitter is in reset are no longer taken as frames. With the transmitter's release two clocks later, an idle line cut by the right-side reset gave a window with a sync and a matching check word (offsets 0_2 and 1_0), which the bench reported as a frame out of place.

## Transmitter change taken back

The transmitter change above (own reset stage per side, tag-slot rewrite decided a cycle ahead) was merged with the rest of the design and then taken back. With it, the top-level testbench's clock-loss test on the CLKDIVF phase 0 run saw, on every left-side output lane, a frame with a good sync and CRC but one word out of place while the outputs realigned (`unaligned frame with word 0 = b40`), the same bogus frame that the output bench had started to skip around a reset. The transmitter is back at its earlier figures (166.8 to 185.7 MHz against 200) until a version that sends no partial frame around a release is found.

## Host clocks and the configuration copy

The units of the host rows above were timed again on commit a628bd1 (two seeds) and after the changes below on commit 4c678c4 (four seeds), with the same script and targets. On a628bd1 cfg_sync gave 87.1 and 88.7 MHz where the table above has 81.9 and 93.9 for the same sources, so a few MHz between runs are placement noise.

```
python3 flow/ooc.py --units flow/ooc_units.txt --build build/ooc-final --seeds "1 2 3 4" --jobs 2 \
  --only "cfg_sync host_block bus_bridge eth_mac_rx host_protocol" <rtl/*/*.sv>
ooc: 12 clocks met, 1 missed or not run
```

| Unit | Clock | Target (MHz) | a628bd1, seeds 1 and 2 | 4c678c4, seeds 1 to 4 | Cause | Fix |
|---|---|---|---|---|---|---|
| cfg_sync | clk_proc | 120 | 87.1 / 88.7 | 144.4 / 145.7 / 152.5 / 151.6 | staging parity of every word ORed into the abort, which gated the enables of all 752 shadow bits | swap plan registered from the next state, staging verdicts through group registers |
| cfg_sync | clk_ctrl | 53.3 | 199.6 / 204.2 | 218.2 / 214.1 / 199.2 / 204.6 |  |  |
| host_block | clk_proc | 120 | 93.1 / 97.1 | 141.8 / 148.4 / 136.5 / 143.1 | the cfg_sync tree | as in cfg_sync |
| host_block | clk_eth | 167 | 131.5 / 130.1 | 127.6 / 129.4 / 135.5 / 126.5 | protocol address through the bridge's local decode and word mux into its reply registers | bridge registers the request and its decode; the misses left are inside eth_arp_udp and from eth_mac_tx through eth_arp_udp into the protocol |
| host_block | clk_eth_rx | 167 | 154.2 / 158.6 | 177.2 / 174.1 / 172.0 / 164.5 | Gray-to-binary chain of the read pointer in eth_mac_rx, eleven LUTs in a row | conversion in two registered halves |
| host_block | clk_ctrl | 53.3 | 78.8 / 74.5 | 82.0 / 85.2 / 79.2 / 79.0 |  |  |
| host_block | clk_mon | 82.7 | 158.3 / 151.8 | 155.5 / 138.7 / 144.5 / 148.7 |  |  |
| bus_bridge | clk_eth | 167 | 186.8 / 214.0 | 213.6 / 208.5 / 193.2 / 217.2, on fcb3452 209.0 / 208.9 / 196.2 / 198.2 |  | as above |
| bus_bridge | clk_ctrl | 53.3 | 343.6 / 309.7 | 316.4 / 288.0 / 351.1 / 328.7, on fcb3452 290.0 / 347.2 / 327.7 / 325.2 |  |  |
| eth_mac_rx | clk | 167 | 165.0 / 169.1 | 170.5 / 167.0 / 185.1 / 184.9 | voted count through the frame verdict into the write pointer | frame verdict registered a clock ahead of CHECK |
| host_protocol | clk | 167 | 163.9 / 175.9 | 175.1 / 159.1 / 167.3 / 158.4 | step and byte count decode into the mode and step | DRAIN exit no longer clears the step |

The lane clocks of host_block stay above 750 MHz and are left out. host_block on fcb3452, seeds 1 and 2: clk_eth_rx 173.0 / 153.8, clk_eth 133.1 / 133.6, clk_ctrl 75.8 / 80.3, clk_proc 130.6 / 124.6, clk_mon 132.7 / 138.9 MHz. Its seed 2 runs from the voted byte count through the ring write enable into the block RAM (6.50 ns) on clk_eth_rx and from the voted acknowledge through the plan's next state into `plan_reg` (8.02 ns) on clk_proc, so those two clocks keep little margin.

### Causes and fixes

- **cfg_sync.** Every word's staging verdict went through a 67-word OR into `abort`, which gated `swap_cells` and so the load of every shadow bit (`gen_word[61].gen_field.copy_a` to `gen_word[62].gen_field.word.flop1`, 11.48 ns with 9.29 ns of routing on seed 1). Whether an armed swap may be made at the next boundary is now held in a triplicated plan register (`ready`, `dirty`, `now`, `late`), computed from the next state, so the swap still lands on the boundary it would have landed on before. The parity verdicts of eight words at a time are registered and ORed into the plan, two clocks behind the staging set. Each word keeps its own enable (`swap_word`), so the swap fans out to one LUT per word. A ctrl reset's cancel now reaches the swap through the plan, a clock later than before, so a swap that falls in the clock of a cancel goes ahead whole, as if the request had crossed a clock later. The worst clk_proc paths of host_block are now the plan's next state (the voted acknowledge through `load` into `plan_reg`, 7.33 ns on seed 3), the staging copy select into the shadow (6.74 ns on seed 2) and the upset parity of the 360-bit cell shadow (7.05 ns on seed 1).
- **Bus bridge.** The protocol's address went through the bridge's local-word decode and 16-word multiplexer into its reply registers in the clock of the request. The bridge now registers the request with its write flag, its low 18 address bits and the decode flags (triplicated), and the addressed local word, all in the clock of the request, and acts on them a clock later. Every access takes one more clk_eth cycle. In 4c678c4 the write flag and address were still taken from the port a clock after the request. The top-level reset checks drive the port for one clock only, and three of them failed on that build (below), so fcb3452 takes both into the stage and the port keeps its one-clock request. bus_bridge was timed again on fcb3452 with four seeds and host_block with two (below).
- **Receive MAC.** The read pointer was converted from Gray code with a chain of eleven XOR LUTs in one clock (`gen_read_sync[11]` through `gen_read_sync[0]` into `read_ptr`, 6.30 ns). It is converted in two registered halves, so the pointer and the room test are two clocks late, which only makes the room test stricter. The frame verdict (`frame_good`) is registered in the clock that leaves DATA, where no count or flag changes, instead of being formed from the voted state in CHECK.
- **Host protocol.** Every way into DRAIN leaves the step at zero, so DRAIN no longer clears it on exit, and the byte count is off the step's next state. The figures alone moved both ways (four seeds average 165.0 against 170.6 for the unchanged protocol), and seeds 2 and 4 now run from `done` through the ACCESS decision into the mode (6.3 ns).

### Area of cfg_sync

cfg_sync was synthesized alone by `flow/synth.tcl` (`TOP=cfg_sync`, the netlists of the `ooc.py` runs above). The pending flags were not needed once the staging set resets with the shadow. A word that is not being changed then holds the shadow's value, so each swap step loads all of its words and the 72 triplicated pending bits go. Each step's words are packed into one triplicated register, so the 67 per-word upset flags and parity compares become two.

| | a628bd1 | 4c678c4 |
|---|---|---|
| LUT4-equivalent | 4,569 | 4,317 |
| flip-flops | 4,404 | 4,162 |
| kept voter LUTs | 895 | 827 |
| flip-flops in kept copies | 2,685 | 2,481 |

The LUTs of 4c678c4 were split by synthesizing two changed copies of cfg_sync. Leaving the shadow's upset flags unconnected gives 3,529 LUT4-equivalent, and taking every staged word from its first copy gives 3,561.

| Part | LUT4-equivalent |
|---|---|
| kept voters of 827 protected bits | 827 |
| parity trees of the shadow's upset flags | 788 |
| choice between the two staged copies | 756 |
| shadow loads, staging parity, write decode, both control sides | 1,946 |

Commit 47e3f94 rewrites two loops of cfg_sync so that Icarus elaborates it without warnings, and synthesizes to 4,312 LUT4-equivalent and 4,162 flip-flops.

Each shadow bit needs its voter, a load that picks between the old value and the two staged copies (five inputs, two LUT4), and its share of three parity trees, so what is left cannot shrink much without giving up masking or upset counting.

### Checks

- `tb/unit/config`: 46 passed, 0 failed, and `make selfcheck` catches all six planted faults. The new checks are an apply taken one and two clocks before its boundary (shortened events), single upsets in the clocks of both swap steps, an upset in one copy of the plan, an idle staging upset counted once, two upsets in a result word between the steps flagged, and the plan compared every clock with the voted state. Run with the cfg_sync of a628bd1 (the shadow flips renamed to its per-word registers and the plan flips left out) the bench fails three of them (plan upsets flagged, idle staging upset counted, two upsets between the steps flagged), and with two plan copies flipped at once it fails the early-swap check.
- `tb/unit/host`: 145 passed, 0 failed on 4c678c4 and again on fcb3452 (144 in the main run and the interlock run), with 879 word-bus requests and 6 wraps of the receive read pointer checked. The new checks are the bus fields held from each request to its done, the receive read pointer against the conversion of its Gray code two clocks earlier, and the protocol's step at zero throughout DRAIN. The mutants `hold` (address valid only in the request clock), `step` (ACCESS entered with a step left over) and `gray` (low half of the read pointer not folded with the high half) are added to `make mutants`. On 4c678c4 each of the three fails the bench: `hold` with 9,149 bus violations and wrong register reads (37 passed, 69 failed), `step` with the step at 4 in DRAIN and wrong table replies (25 passed, 81 failed), and `gray` with read-pointer differences and host reads that time out (44 passed, 62 failed). The five older mutants were not run again, and none was run on fcb3452, where `hold` can only show in the bus check because the bridge no longer reads the address after the request clock.
- Top-level testbench, built from 4c678c4 (`tb/top`, Verilator with 6 jobs): a run with `+test=change` (configuration load, the smoke case, lane counters, clock loss and the mid-run configuration change) gave 8 passed, 0 failed, with a latency of 1,200.78 bit periods on both sides. The main CI run on that build (`+test=ci`, CLKDIVF phase 0, seed 1) gave 20 passed, 3 failed: `window_proc`, `first_proc` and `first_ctrl` read wrong words, because the testbench forces the bridge's port for one clock and that bridge took the address a clock later. The CLKDIVF phase 1 run (`+test=clockloss`, seed 2) gave 9 passed, 0 failed. Rebuilt from fcb3452, the same main CI run gave 23 passed, 0 failed, config_change and the three reset checks included. The phase 1 run and the `+test=change` run were not repeated on fcb3452.

### Not met or not run

- host_block clk_eth still misses 167 MHz on every seed (126.5 to 135.5). Its worst paths on seeds 1 and 2 are inside eth_arp_udp (receive state through `take` into the receive state, 7.83 ns) and from eth_mac_tx's state through eth_arp_udp's transmit state and `reply_done` into the protocol's mode (7.73 ns). Neither unit was changed here. Registering `reply_done` in the protocol needs `reply_request` to fall in the same clock, or eth_arp_udp starts a second reply.
- host_block clk_eth_rx misses on seed 4 of 4c678c4 (164.5 MHz) and on seed 2 of fcb3452 (153.8 MHz). The first runs from the voted commit pointer through its compare with the commit target and the increment back into the commit pointer (6.08 ns), the second is the ring write enable above. Neither was changed.
- host_protocol alone meets 167 MHz on seeds 1 and 3 only. A registered, triplicated `done == count` flag for the ACCESS decision would take the seed 2 and 4 path off, since `bus_done` comes at least a clock after the request, and was not tried.
- cfg_sync was not compared with a triplicated staging set, and the remaining exposure (two upsets in one word between the steps, or within the two clocks before the first step) is flagged but not undone.

## Ethernet clocks of host_block

The Ethernet units and host_block were timed again on commit e4f946f (before) and on commit 4255f00 (after), with the same script and targets. host_block ran on seeds 1 to 4, two runs side by side, and the units alone on seeds 1 and 2.

```
python3 flow/ooc.py --units flow/ooc_units.txt --build build/ooc-before --seeds "1 2 3 4" --jobs 3 --only "host_block" <rtl/*/*.sv>
python3 flow/ooc.py --units flow/ooc_units.txt --build build/ooc-before --seeds "1 2" --jobs 3 \
  --only "eth_arp_udp eth_mac_tx host_protocol eth_rx_buffer eth_mac_rx" <rtl/*/*.sv>
python3 flow/ooc.py --units flow/ooc_units.txt --build build/ooc-final --seeds "1 2 3 4" --jobs 2 --only "host_block" <rtl/*/*.sv>
python3 flow/ooc.py --units flow/ooc_units.txt --build build/ooc-final --seeds "1 2" --jobs 2 \
  --only "eth_arp_udp eth_mac_tx host_protocol eth_rx_buffer eth_mac_rx" <rtl/*/*.sv>
```

The unit runs after are from commit 856d194, which differs from 4255f00 in one comment of eth_mac_tx, and the eth_mac_tx netlist gave the same figures as on 4255f00.

| Unit | Clock | Target (MHz) | e4f946f | 4255f00 | Worst path after |
|---|---|---|---|---|---|
| host_block | clk_eth | 167 | 128.2 / 135.2 / 127.2 / 106.3 | 148.1 / 140.1 / 143.1 / 145.1 | losses Gray chain into the bridge reply word (seed 1), bridge state through `done_next` (seed 2), protocol mode next state (seeds 3 and 4) |
| host_block | clk_eth_rx | 167 | 158.4 / 158.5 / 156.9 / 158.1 | 171.4 / 171.4 / 170.5 / 171.5 | write pointer less commit pointer into the bytes left to publish |
| host_block | clk_proc | 120 | 128.9 / 136.0 / 139.1 / 131.5 | 145.6 / 145.0 / 141.6 / 139.0 | not changed here |
| host_block | clk_ctrl | 53.3 | 80.5 / 80.8 / 80.4 / 79.5 | 76.4 / 77.3 / 77.4 / 79.0 | not changed here |
| host_block | clk_mon | 82.7 | 148.4 / 141.8 / 147.5 / 143.4 | 151.9 / 139.7 / 148.8 / 147.4 | not changed here |
| eth_arp_udp | clk | 167 | 169.6 / 160.5 | 179.8 / 177.8 | |
| eth_mac_tx | clk | 167 | 170.2 / 169.8 | 187.9 / 183.2 | |
| host_protocol | clk | 167 | 175.1 / 159.1 | 166.4 / 167.4 | mode decode through the next mode |
| eth_mac_rx | clk | 167 | 170.5 / 167.0 | 184.7 / 184.4 | |
| eth_rx_buffer | clk | 167 | 198.9 / 197.4 | sources unchanged | |

The lane clocks of host_block stay above 700 MHz and are left out. Seed 4 of e4f946f ran from eth_mac_tx's voted state through eth_arp_udp's transmit state and `reply_done` into the protocol's mode (9.41 ns, 7.21 ns of it routing).

### Causes and fixes

- **Reply handshake.** `reply_done` was decoded from eth_arp_udp's transmit state and eth_mac_tx's `tx_ready`, and went straight into the protocol's next mode (`mac_tx.state_reg` to `protocol.state_reg`, 7.80 ns on seed 1 of e4f946f). It is now a voted bit of the transmit state, set in the clock of the last byte. The protocol leaves SEND a clock later, so `reply_request` is still up in the clock of `reply_done`. eth_arp_udp starts no reply while its own done bit is set, so the request of that clock is the reply just sent and not a new one. The frame on the wire is unchanged, and the protocol is back in IDLE one clk_eth cycle later than before after every reply.
- **Receive ready.** `frame_ready` came from the voted receive mode and the compare of the index with 42, and `take` then went through the payload count into the receive state (7.39 ns on seed 2). The ready in HEADER and DRAIN, the PAYLOAD mode, the end of the header and the last payload byte are now voted flags set beside each change of mode, so `frame_ready` is one LUT after the voters. The index is six bits, since it stops at 42.
- **Receive decision.** With the above, the decision in DECIDE ran from the ethertype compare (6.88 ns) and the length checks ran from the IPv4 length and the receive buffer's frame length through two adders and a compare (6.87 ns, then 7.72 ns with 2.09 ns of routing across from the buffer). The ethertype is compared into two registers, the length checks run in two stages, and the frame length is registered in eth_arp_udp before its compare. The UDP length is taken a clock after byte 39 and the decision two clocks after byte 41, so the stages are settled in time and the decision is taken in the same clock as before.
- **Transmit MAC.** `tx_ready` was the decode of the voted mode, and the DATA exit compared the 11-bit count with 59 through a carry chain. DATA and the 60-byte limit are now voted flags, and the end compares of PREAMBLE, PAD, FCS and GAP take only the low bits that the count spans in each mode.
- **Commit pointer.** The voted commit pointer went through its compare with the commit target and then through the increment back into itself (6.08 ns on seed 4 of 4c678c4, not among the worst paths of e4f946f). The commit now steps on a voted flag, and the bytes left to publish are counted down, so the flag compares one register with a constant. A first version, not committed, compared the pointer with the last byte of the frame and left a chain of seven LUTs from the voted pointer into the flag (6.23 ns on seeds 1 and 2).
- **Ring write.** The voted byte count went through the FCS-delay test (`|count[10:2]`) and the room test into the write pointer (6.31 to 6.38 ns on seeds 1, 3 and 4) and into the block RAM write enable (6.31 ns on seed 2). The FCS delay is a voted flag, and the write enable, address and data are registered in front of the RAM. Each write lands a clock later, still ahead of the commit that publishes it, so a frame reaches clk_eth at the same time as before.
- **Host protocol.** The ACCESS exit compared `done` with `count` (6.28 ns on seed 2 of the unit alone). It now takes a voted flag registered from that compare every clock. The flag is a clock late, and it holds because `bus_done` never comes in the clock of its request and `done` and `count` change only with `bus_done` or the decision. The DRAIN exit takes voted flags for a byte count of zero and one, and the reply's address word is registered from the voted state instead of passing through a subtractor into the reply store.

### Checks

- `tb/unit/host`: 152 passed, 0 failed on 4255f00. The new checks are one reply frame started for each entry of the protocol into SEND and `reply_request` down in the clock after `reply_done`, `frame_ready` equal to the decode of the receive mode and index every clock, the commit pointer stepping one byte a clock to the write pointer taken in LENGTH_LOW, every transmitted frame padded to 60 bytes, and a 64-word write followed at once by a read, whose frame is committed while the write's 310 bytes are still being published.
- `tb/unit/host` on e3014cf: 153 passed, 0 failed. That commit adds two checks of the protocol's flags, `last_word` against `done == count` at every `bus_done` in ACCESS, which is the condition that the one-clock-late flag relies on, and the byte count flags against `left` throughout DRAIN.
- Six mutants are added to `make mutants`, and each was run once on e3014cf, where the bench fails on every one of them.

| Mutant | Planted bug | Result |
|---|---|---|
| `double` | a reply starts while done is set | every reply sent twice (630 sends, 1,260 frames started), the back-to-back replies out of step, 149 passed, 3 failed |
| `ready` | HEADER stays ready at byte 42 | `frame_ready` up at index 42 of the first frame, so byte 42 is taken in HEADER, and every request times out, 15 passed, 94 failed and a time-out |
| `commit` | the bytes left ignore a commit still being published | 2,842 commit pointer errors, the only failing check, 151 passed, 1 failed |
| `pad` | the 60-byte flag set two bytes early | 382 frames of 642 sent unpadded (70 bytes on the wire for 58 taken), 97 passed, 55 failed |
| `last` | `last_word` registered from `done + 1 == count` | `last_word` errors at `bus_done`, longer requests end a word early and one-word requests run on to a bad address, 15 passed, 94 failed and a time-out |
| `drain` | the zero flag never set from a byte taken | DRAIN with `left` at 0 and both flags clear, every later request times out, 15 passed, 94 failed and a time-out |

The eight older mutants were not run again.

- Top-level testbench, built from 856d194, whose RTL and tb/top equal those of e3014cf (`make -C tb/top build JOBS=4`), with the first two shards of the main CI run (`+test=ci +clkdivf_phase=0 +seed=1`): `+only=spy,lane_counters,host_traffic,reset_eth` gave 11 passed, 0 failed (host_traffic with 9 back-to-back requests and 8 replies in order, the ninth has a bad FCS), and `+only=reset_ctrl` gave 8 passed, 0 failed. The latency was 1,200.78 bit periods on both sides. The third main shard and the CLKDIVF phase 1 run were not made.

### Not met or not run

- host_block clk_eth still misses 167 MHz on every seed (140.1 to 148.1 MHz). The worst paths are no longer in the Ethernet units. Seed 1 runs through the Gray-to-binary conversion of the clock-loss count in host_block (`losses_eth[i] = ^losses_seen[15:i]`, nine LUTs in a row) into the bridge's reply word (6.75 ns), seed 2 from the bridge's voted eth state through `done_next` back into that state (7.14 ns), and seeds 3 and 4 through the protocol's mode decode into its next mode (6.99 and 6.89 ns, seed 4 through `payload_ready` and eth_arp_udp's payload slice). host_block.sv and bus_bridge.sv were not changed here. The conversion could be split into two registered halves as in eth_mac_rx, and the protocol could hold its ready and exit decodes as voted flags beside each mode change, as eth_arp_udp now does. Neither was tried.
- host_protocol alone gives 166.4 MHz on seed 1, 0.6 MHz short of its target, and 167.4 MHz on seed 2. Seeds 3 and 4 were not run for the units.
- host_block clk_eth_rx passes on every seed, with 2 % to 3 % over the target. Its worst path is now the update of the bytes left to publish in LENGTH_LOW (the write pointer less the commit pointer and the publish flag, 5.84 ns).
- Every reply now keeps the protocol in SEND one clk_eth cycle longer, so the protocol and eth_arp_udp's receive side return to idle one cycle later after each reply. The reply frame, the receive decision and the commit of a received frame take the same clocks as before, and a ring write lands one rgmii_rxc cycle later.
- Three new registers are plain flip-flops reloaded from protected state: the ring write port of eth_mac_rx (enable, address and data, one clock), the reply's start address in host_protocol, and the frame length copy in eth_arp_udp. An upset of the write port can write one stray byte into the ring, which is not protected either. An upset of the start address reaches a reply only in the clock before its address word is stored.
- No whole-design place and route was made with these changes.

## Lane receiver, lane array and transmitter

The lane units were timed again on the RTL of e4f946f and after the changes below, with `make ooc` (`flow/ooc.py`, `--out-of-context --placer static`, seeds 1 to 4, up to three runs side by side):

```
make ooc JOBS=3 SEEDS="1 2 3 4" UNITS="lane_rx out_tx lane_array" OOC=build/ooc-before   # e4f946f
make ooc JOBS=2 SEEDS="1 2 3 4" UNITS="lane_array out_tx lane_rx" OOC=build/ooc-after    # bd4447a
make ooc JOBS=1 SEEDS="1 2" UNITS="lane_array" OOC=build/ooc-sync12                      # aaab82c
make ooc JOBS=1 SEEDS="3 4" UNITS="lane_array" OOC=build/ooc-sync34
make ooc JOBS=1 SEEDS="1 2 3 4" UNITS="lane_rx out_tx" OOC=build/ooc-final                # aaab82c
```

On e4f946f lane_array's clk_proc no longer passes (108.8 to 113.7 MHz, against 124.3 to 133.6 in the table above). Its path runs from a deskew EBR's registered output through the reader's SECDED decode and the lane-bad logic into `lane_bad_reg` (9.19 ns on seed 2), nine LUT levels since the reads come through the DP16KD output register (bf2acb1).

| Unit | Clock | Target (MHz) | e4f946f, seeds 1 to 4 | bd4447a, seeds 1 to 4 | aaab82c, seeds 1 to 4 |
|---|---|---|---|---|---|
| lane_rx | clk | 200 | 201.1 / 194.8 / 198.2 / 204.7 | 214.4 / 220.8 / 213.5 / 213.8 | 197.4 / 217.4 / 212.9 / 180.0 |
| out_tx | clk | 200 | 167.4 / 163.6 / 157.0 / 158.4 | 201.5 / 202.2 / 202.9 / 193.7 | 201.5 / 202.2 / 202.9 / 193.7 |
| lane_array | clk_lane_l | 200 | 159.9 / 159.6 / 163.5 / 152.5 | 178.6 / 172.0 / 157.3 / 174.4 | 183.9 / 179.3 / 184.7 / 190.2 |
| lane_array | clk_lane_r | 200 | 156.9 / 156.5 / 158.3 / 161.8 | 167.1 / 172.1 / 174.7 / 167.2 | 182.6 / 185.3 / 190.4 / 176.7 |
| lane_array | clk_proc | 120 | 113.7 / 108.8 / 111.4 / 112.8 | 118.2 / 118.4 / 120.8 / 114.9 | 118.2 / 120.4 / 114.0 / 113.4 |

bd4447a holds the receiver, array and transmitter changes and the SECDED table, aaab82c adds the kept synchronizers. The bd4447a runs were made on its logic before a comment and line-wrap edit of lane_rx and out_tx. With the kept synchronizers lane_rx alone falls to 197.4 and 180.0 MHz on seeds 1 and 4. Its three reset copies and voter are now real, the logic cones are unchanged, and both seeds run through the same `anchored` cone as the other seeds (5.55 ns on seed 4), so we read the drop as placement.

### Causes and fixes

The receiver's misses were word tests decoded from the voted state in the clock that used them, four to five LUT levels behind the voter. In lane_array two more path kinds came up: the reference select for the transmitters and, after the receiver fixes, the side reset.

- **Receiver word tests.** `lock_done`, `step_good`, `step_miss`, the tally's last-step test, the INIT and LOCKING reload tests and `lock_lost` each took the mode, phase, frame count, anchor and bad count in the clock of word 1 or word 149 (seed 2 of e4f946f: `cur[16]` through `step_miss` into the run length, 5.13 ns). The receiver now decodes each of them in the clock before the word into a voted flag of its own (`lock_armed`, `good_armed`, `miss_armed`, `search_last`, `init_due`, `locking_settled`, `locking_last` and a two-bit `loss_rule`), plus `at_first` for word position 0. None of the terms a flag reads can change in that clock, so each flag equals its old decode at the word, and only the received sync and CRC are left in the cone. The lock loss keeps `at_sync` as an input, because an anchor in the clock before can still move the word position.
- **Tap compare.** `more` compared the 7-bit position with the tap and was mapped as a chain of seven LUTs (seed 1 of the first try, 187.5 MHz). The compare is now two kept halves.
- **Upset flag.** With 84 state bits the parity tree of each copy needs four levels, and the registered mismatch flag became the worst lane_array path on seed 1 (6.10 ns). The state is kept in two triplicated registers of 42 bits, each with its own flag, ORed at the output.
- **Reference select.** lane_array chose the reference lane's frame end, slip and frame count with one 16-way multiplexer per side, after a route of 2.5 ns from a receiver on the die edge (seed 1: `bit_slip[7]` to `tx_ref_bit_slip`, 6.25 ns). The select now runs in two registered stages of four lanes. The receiver gives its frame end a clock ahead (`frame_end_ahead`, which replaces `frame_end`), so `tx_ref_frame_end` keeps its clock. Slip and frame count pass the stages a clock late. The slip cannot change in that clock, and the count has just been incremented, so one is added after the select. `tx_ref_frame` therefore equals the old value only in the clock of `tx_ref_frame_end`, which is the only clock the transmitter reads it.
- **Transmitter.** The voted alignment and the tag-slot decode went through `bad`, `good` and the OR of `word_bad` into the enables of the 108 word flip-flops of every lane (seed 3 of e4f946f, 6.37 ns). The slot register now carries one-hot `tag` and `payload` bits, and the rewrite reads three flags per lane (`mark_words`, `lost_words`, `empty_words`) registered a clock after the checks. A check can fall in the clock before a tag slot only right after a phase load, when that frame is held off the line and every word is read and checked again before a frame is sent. `take_any` is registered with the word strobes instead of ORed from them.
- **SECDED decode.** The single-bit test `(syndrome & (syndrome - 1)) == 0` in `secded_dec` was mapped to a carry chain, which set the transmitter's path on seed 1 (5.64 ns). It is now a case table. `secded_dec` is common to the whole design, so every decoder now maps without that chain. Over all 2^18 code words the new decoder gives the same data and flags as the old one (Icarus, a short testbench not kept). The same bench with one table entry left out shows 4,096 differences.

### Area

Synthesized alone with `flow/synth.tcl` (the netlists of the runs above, "After" is bd4447a):

| Unit | e4f946f LUT4-equivalent | After | e4f946f flip-flops | After |
|---|---|---|---|---|
| lane_rx | 460 | 486 | 414 | 445 |
| lane_array (32 receivers) | 19,318 | 20,162 | 16,992 | 18,040 |
| lane_rx, aaab82c | | 487 | | 449 |
| lane_array, aaab82c | | 20,109 | | 18,228 |
| out_tx | 1,119 | 1,114 | 822 | 838 |

Each receiver gains 26 LUT4-equivalent and 31 flip-flops (ten voted bits and the second upset flag), and lane_array 56 flip-flops for the select stages. lane_array also has 27 carry cells fewer (821 against 794), which we take to come from the SECDED change in the reader's 32 decoders. That was not isolated.

### Checks

- Lane bench (`make -C tb/unit/lane`): 27,390 passed, 0 failed (lint, Icarus, the simulation and the frames against the model). A new check compares `tx_ref_bit_slip` and `tx_ref_frame` at every `tx_ref_frame_end` with the reference receiver's slip and count of the clock before (330 frame ends). It passes on the lane RTL of e4f946f, and with the increment after the select left out it fails 330 times.
- Output bench (`make -C tb/unit/output`): 17 passed, 0 failed (lint, Icarus, the eight output runs and the four release sweeps).
- `make lint MODULES="lane_rx lane_array out_tx secded_dec sync_bit reset_sync deskew_reader tau_core"`: 8 modules clean.
- Top-level testbench on aaab82c (`make -C tb/top build JOBS=4`, then the four shard command lines of the `ci` target run two at a time instead of four, and `summary.sh` on their logs): 42 passed, 0 failed (main shards 11, 8 and 14, clock-loss shard 9), latency 1,200.78 bit periods on both sides. Recovery in shard 3: reset_lane_left 35.0 µs, reset_lane_right 35.1 µs, reset_proc 31.1 µs, clock_loss 63.2 µs. Shard 3 built from an exported copy of e4f946f gives the same four times and 14 passed, 0 failed, so the changes move no recovery.
- Lane fault runs (`make -C tb/unit/lane faults`): all four faults caught (window, reload, crc, retag). Output mutants (`make -C tb/unit/output mutants`): 7 caught, 1 missed, the known miss of the low line after a load.
- Both units were run in lockstep with their e4f946f versions (a wrapper and a copy of the old module, not kept). In the lane bench all 32 receivers agree with the old ones on every output in every clock, the frame end ahead agrees with the old frame end a clock later, and the reference outputs agree at all 330 frame ends. With `miss_armed` taken at STEP_FRAMES − 2 instead of STEP_FRAMES − 1, the lockstep reports 796,600 differences, while the lane bench itself still passes (29,027 passed, 0 failed), so the bench does not check the length of a search step. In the output bench (eight runs) and the release sweep (four slips, 342,000 clocks each) both transmitters agree on every output in every clock.

### Not met or not run

- **lane_array misses 200 MHz on every seed**, at 179.3 to 190.4 MHz on the lane clocks with all changes. On seed 1 clk_lane_r now runs from a deskew EBR's port A to the receiver's `map_flags` (`g_lane[23].deskew_ram` DOA3, 4.10 ns clock to output and 1.38 ns of routing, 5.48 ns). Port A has no output register, so this path alone holds the lane clocks near 182 MHz. Registering it adds a clock to the sync-map check, and keeping the anchor on the same word then needs a stage in the receiver's data path, which moves the receive lag that sets the output latency. That was not tried. The receiver paths left are the next state of `anchored` (mode decode through the clear terms, 5.44 ns on seed 1 clk_lane_l) and of the bad-frame count (`bad`, 5.40 ns on seed 2 clk_lane_r), each five LUT levels behind the voter.
- **Reset stages merged by synthesis.** Yosys merges identical synchronizers, so the three copies of every `reset_sync` and the stages of all 16 receivers of a side became one pair of flip-flops, whose output was routed to every receiver's voter (seed 1, clk_lane_r: `g_lane[31]` stage to `g_lane[27]` voter, 4.34 ns of routing, 5.99 ns). The local stages of the earlier section and the triplication of the reset stage were therefore absent from the netlist. `sync_bit` now keeps its flip-flops (`keep` on the process), which gives 12 flip-flops and two voters for two stages in a small test where there were 2 and none before. lane_array then has 188 flip-flops more, and its lane clocks rise to 176.7 to 190.4 MHz (table above), with the reset stage off the worst paths. This changes every synchronizer of the design, and whole-design synthesis, the triplication check and the upset campaigns were not run on it.
- **clk_proc of lane_array** reaches 120 MHz on one seed of four (120.8 on seed 3 of bd4447a, 120.4 on seed 2 of aaab82c) and misses on the others, from the reader's SECDED decode above. The deskew reader was not changed here.
- The transmitter misses on seed 4 (193.7 MHz), from the voted alignment through `sending` into the word enables (5.16 ns), and its next paths are the slot decode from the voted position.
- The lane bench passes with a receiver whose search step is a frame short (above). Only the lockstep run, which was not kept, sees it.
- The upset campaigns, whole-design synthesis and place and route were not run on these changes.

## Maintenance bus

The placement of the whole e4f9 netlist (static placer, seed 1) put the table port, the spy, the gain tables, the history arbiters of the pileup and the processing counters far apart, and it estimated the longest clk_proc paths of the image at 24 to 32 ns against 11.1 ns. All of them ran through the maintenance bus in one cycle:

- the voted `request_reg` of table_port through `mt_addr`, the spy's lane split (`mt_addr[10:4] / 3` and the cell subtraction), the spy read multiplexer and `reply_next` into `reply_reg`
- the same start through the address split of the gain tables and the history arbiters into the DP16KD address pins, `code_pick` and `seq_reg`
- table_port into proc_counters (`hit`, `pending_visit`, the pending counts, the RAM write data), and `mt_bad` back into `reply_reg`

Each unit met its clock alone, because the out-of-context reports hold only register-to-register paths (the e4f9 logs have a single `posedge -> posedge` report per unit), so the address arithmetic behind the `mt_addr` input port was never timed there. The whole design was not placed again after the change below.

### Change

Every target now loads mt_write, mt_scrub, mt_addr and mt_wdata every cycle into a triplicated register of its own (`request_reg`, its flag ORed into the unit's mismatch output) and reads only that copy. table_port raises each request from a triplicated register in the second cycle after its capture, the same cycle as before, so the copy already holds the new fields when the request rises. The table bench checks that hold on every request cycle. Every reply leaves its unit from a register in the cycle of its acknowledge (spy data and bad flag, the counters' bad flag with `ack_reg`), and the scrub results leave table_port from a register.

Once the fields came from a register, the out-of-context runs timed the address arithmetic for the first time, and gain_tables fell to 63.5 MHz and the spy to 54.3 MHz. The restoring dividers by 3 are replaced by a table of the 48 (gain) or 96 (spy) values of the high address bits, which gives the table or lane and the top bits of the local word with no subtraction. The gain pick reads the table number from a register of its own. The spy's cell buffer output is late (4.1 to 4.3 ns clock to output), so a 4-to-1 lane select by `lane[1:0]` is registered after it and the word is chosen by `lane[4:2]` and a registered address decode in the next cycle.

Two accesses take longer. A spy access is acknowledged three cycles after its request instead of one. A history arbiter starts one cycle after its request at the earliest, because it waits until its copy holds the request. The pileup and arbiter benches present the fields in the same cycle as the request, and the arbiter bench raises a new request right after an acknowledge, both of which a copy used at once would get wrong. The specification (Pileup and tables) gives both.

### Figures

Out of context, 120 MHz target, seeds 1 and 2, before on an exported copy of e4f9 and after on 258dd4d:

```
python3 flow/ooc.py --units flow/ooc_units.txt --build <folder> --seeds "1 2" --jobs 1 \
  --only "table_port spy proc_counters gain_tables" <rtl/*/*.sv>
```

| Unit | e4f9, seeds 1 / 2 (MHz) | After (MHz) | Worst path after |
|---|---|---|---|
| table_port | 140.8 / 143.6 | 141.4 / 139.6 | voted capture through the ack select into `target_reg` |
| gain_tables | 134.5 / 128.5 | 127.2 / 124.0 | copy through the split and the port A/B address select into ADB (8.06 ns) |
| proc_counters | 140.3 / 148.9 | 131.6 / 130.7 | voted visit through the pending counts into `pending_visit` (7.60 ns) |
| spy | 196.7 / 211.2 | 138.7 / 140.2 | cell buffer output through the 4-to-1 select into `group_word` (7.21 ns) |

The before figures do not time the paths from `mt_addr`, so the two columns do not compare like for like. The after figures include every path from the copies.

Area of each unit synthesized alone by `flow/synth.tcl` (the netlists of the runs above, and of pileup alone for its four arbiters), LUT4-equivalent = LUT4 + 2 × CCU2C:

| Unit | LUT4-equivalent e4f9 | After | Flip-flops e4f9 | After |
|---|---|---|---|---|
| table_port | 453 | 449 | 282 | 297 |
| gain_tables | 2,057 | 2,099 | 1,380 | 1,460 |
| proc_counters | 663 | 696 | 426 | 457 |
| spy | 1,484 | 1,558 | 1,566 | 1,765 |
| pileup | 4,722 | 5,046 | 3,768 | 4,168 |

The spy also holds 10 TRELLIS_DPR16X4 before and after. Whole-design synthesis (`make synth`) went from 68,289 LUT4-equivalent on e4f9 to 69,225 on c40c1f7 and 69,179 on 4eb0caf, and from 60,274 to 60,999 flip-flops, which is about twice the sum of the unit changes (469). The rest was not traced. `make tmr-check` found 204 protected registers with 5,323 bits (15,969 flip-flops) on e4f9 and 212 registers with 5,506 bits (16,518 flip-flops) on c40c1f7 and 4eb0caf, with 0 problems.

### Checks

The table bench gives 1,649 passed, 0 failed (arbiter 28, tables 1,621) on 4eb0caf, and the pileup bench 5,786 passed, 0 failed. Two shards of the top-level testbench (`+only=spy,lane_counters,host_traffic,reset_eth` and `+only=reset_lane_left,reset_lane_right,reset_proc,clock_loss,config_change`, smoke case, seed 1) gave 11 passed, 0 failed and 14 passed, 0 failed, with the 1,602 spy words and the counters equal to the model. The other shards were not run. The pileup bench, the top-level shards, the first planted rows and the pileup area ran on the RTL of c40c1f7. It differs from 258dd4d in comments, alignment and the two proc_counters simplifications below, and the latter were not run through those benches again. Each broken version below was planted with `tb/unit/tables/plant.py` and caught:

| Planted change | Result |
|---|---|
| spy acknowledge one cycle early (`ctrl.reading`), the reply taken before it is registered | caught, 1,638 passed, 8 failed (spy cells, seeds, densities, event word, bad addresses) |
| table_port requests raised in the cycle after the capture, while the copies still hold the old fields | caught, 1,636 passed, 10 failed, among them the new hold check (14,726 request cycles, 3,533 early) |
| arbiter starting on `mt_req` without waiting for its copy | caught, 1,640 passed, 6 failed (G2, G4 to G7, H1 of the arbiter bench) |
| counter hit without its test of the upper address bits | caught on 4eb0caf, 1,648 passed, 1 failed (a write to 0x10 cleared counter 0 once in eleven visits); a single bad write through the port missed it |

The four earlier rows of `planted.txt` on the changed lines (arbiter claim and write-back, scrub count, result pick) were moved to the new names and are still caught (`make -C tb/unit/tables selftest ROWS=1,2,3,4,10,11,12`, 7 passed, 0 failed, and row 8, the counter clear, on 258dd4d). The other rows were not run again.

### Open

- The history replies still pass the pileup's table multiplexer (`mt_rdata = table_rdata[mt_table]`, with `mt_table` taken from `mt_addr`), so one path still runs from the capture through the pileup and back into `reply_reg` in one cycle. A table index from the arbiters' copies, or replies zeroed outside the acknowledge and ORed, would close it in pileup.sv, which this change does not touch.
- The requests themselves still cross from table_port into each unit's start logic in one cycle (`target_reg` to `mt_start`, `read_now`, `hit` and the EBR write enables). They now leave a register with no decode in front, but the route is as long as before.
- proc_counters fell from 140.3 / 148.9 to 125.7 / 129.0 MHz once the copy to `hit` and the pending counts was timed. A clear no longer compares the counter index again (it is a hit, so it falls in its own visit), and a hit tests only the upper address bits for a bad address, because the visit index is always below 11. That gave 131.6 / 130.7 MHz. gain_tables keeps 3 % to 6 %.
- No whole-design placement was made after the change, so the estimated 24 to 32 ns paths are not measured again.
- The upset campaign finds the new triplicated registers from the netlist and the simulation by name, and tb/upset was not changed. It was not run here.

## Configuration and event-boundary nets

A static placement of the whole design (nextpnr static placer, seed 1, netlist of e4f946f) spread the units over the die and estimated 18 to 28 ns against 11.1 ns on clk_proc paths that run on unregistered nets between units, each of which meets 120 MHz alone. That placement was not repeated after the change below.

- The deskew reader's voted state through `st_aligned` and the event boundary (formed in tau_core from `st_aligned`, `rd_issue`, `rd_idx` and the tick) into cfg_sync's next state and plan (`proc_next`, `plan`) and on into the load enables of `result_shadow`, `cell_shadow`, `plan_reg` and `proc_state_reg`. The reader sits near the bottom of the die and cfg_sync near the top.
- The voted shadow (`cfg_proc`, `cfg` in tau_core) into the region multiplexers and enables of engine_array (`info_calib`, `info_emf_*`, `info_et_min`, `info_iso_max`, `ring_cells` and the `core_sum` enable), the seed finder (`sorted_first`, `sorted_second`), the decoders and the pileup factors.

### Change

- The boundary strobe is formed two cycles before cell 0 of an event leaves the reader: at the issue of cell 47 of the event before, which the read schedule puts exactly two cycles ahead (read phase 88 of 90), or in the first aligned cycle for the first event. While not aligned it is still the 90-cycle tick. A simulation check in tau_core stops the run if an aligned strobe is not followed two cycles later by `rd_issue` with `rd_idx` 0.
- cfg_sync registers the strobe with the reader's status, tag and aligned flag in one triplicated register (`reader_reg`) and swaps one cycle later, so nothing of the reader reaches the plan or the shadow enables in the same cycle.
- tau_core gives every unit its own copy of the shadow, reloaded every cycle: plain registers for the decoders, seed finder, pileup factors, engines and formatter, and triplicated ones for the lane array (enables and ceilings, also used for the bad-event count) and the pileup (enables and weights), whose fields reach the pileup history. Synthesis keeps only the fields each unit uses. The decoders' enables are stored inverted, because Yosys otherwise merged them with the formatter's copy.
- The plan gets a second bit, `armed`. The first aligned boundary comes one cycle after the registered aligned flag rises, before the plan can see it, so a swap that only waits for a tag is released by the aligned flag of the boundary cycle.

### Boundary analysis

From the RTL, with B the cycle in which the reader issues cell 0 of event n (`rd_issue`, `rd_idx` 0) and B′ = B + 90:

| Unit | Words | First use | Last use |
|---|---|---|---|
| reader, quiet entry and ECC counts | lane_enable, ceilings | B + 1 | B′ (status word counts) |
| decoders | lane_enable, weights | B + 2 | B′ (cell 47) |
| pileup quiet copies | weights | B + 3 | B′ + 1 (cell 47) |
| seed finder | seed_threshold | after B + 7 | before B′ |
| pileup density | pileup factors | after B + 2 | about B′ − 2 if the history claim does not wait |
| engines | result words of event n − 1 | after win_start | about B + 70 |

Before the change the shadow changed at B + 1, which is where the copies now change, so the named event is unchanged. The reader's first use and the decoders' last use leave no slack at all. The quiet copies take a cell's weight two cycles after the reader has passed it, so cell 47 of event T − 1 met the first cycle of the new set. On e4f946f a weight change therefore already reached that cell's quiet sum, against the rule that every event uses one set. The pileup's weights now pass one more triplicated register. The lane_enable exception of the specification (bad-lane flag, pileup push and ECC flag of event T − 1) is unchanged. The only timing that moves is the latest cycle in which an apply word can be taken for event T, now B − 2 instead of B − 1.

### Figures

cfg_sync was timed alone again with `make ooc UNITS=cfg_sync SEEDS="1 2 3 4" JOBS=1` (`ooc: 2 clocks met, 0 missed or not run`).

| Unit | Clock | Target (MHz) | 4c678c4, seeds 1 to 4 | 9f734e4, seeds 1 to 4 |
|---|---|---|---|---|
| cfg_sync | clk_proc | 120 | 144.4 / 145.7 / 152.5 / 151.6 | 132.7 / 128.0 / 144.3 / 143.6 |
| cfg_sync | clk_ctrl | 53.3 | 218.2 / 214.1 / 199.2 / 204.6 | 207.3 / 198.2 / 217.2 / 208.6 |

The registered aligned flag now enters the swap decision, and on seed 2 the worst path runs from `reader_reg` through its voter and four LUTs into the load of a result word in `result_shadow` (7.82 ns, 6.16 ns of it routing). cfg_sync alone synthesizes to 4,332 LUT4-equivalent and 4,187 flip-flops, against 4,312 and 4,162 on 47e3f94.

`make synth` on the sources of 9f734e4 in the worktree's own build folder, against the same command on an exported copy of e4f946f:

| | e4f946f | 9f734e4 |
|---|---|---|
| LUT4 | 56,675 | 57,137 |
| CCU2C | 5,299 | 5,268 |
| LUT4-equivalent (LUT4 + 2 × CCU2C) | 67,273 | 67,673 |
| flip-flops | 60,274 | 61,562 |
| protected registers, bits (`make tmr-check`) | 204, 5,323 | 209, 5,496 |
| flip-flops in kept copies | 15,969 | 16,488 |

The 1,288 added flip-flops are 764 in plain copies (engines 392, pileup factors 256, decoders 72, formatter 32, seed finder 12), 519 in the triplicated reader register, aligned flag, lane, pileup and weight copies and the plan bit, and 5 upset flags. `make tmr-check` reports 0 problems. The LUT4-equivalent grows by 400, mostly the voters of the 173 new protected bits and their parity flags.

### Checks

- `tb/unit/config`: 52 passed, 0 failed. The boundary input now comes two cycles before the event's first cell, as in tau_core, and cfg_out is sampled in the cycle before the units' copies use it. New checks are that a valid cfg_out never changes inside an event (only from its phase 89 to phase 0), the apply take timed by the request synchronizer a clock ahead, and a named apply armed while not aligned with the aligned flag rising in the boundary cycle. `make selfcheck` catches all seven planted faults, the new `early` fault (the swap taken from the boundary input before its register) among them. Two hand-made cfg_sync variants also fail the bench: the swap one clock late (32 passed, 20 failed) and one clock early (45 passed, 7 failed). A variant that takes the aligned flag at plan time fails the new alignment check only, applying at the first aligned event instead of the named one.
- The mid-run change of the top-level testbench now uses `tests/cases/config_change_boundary` (`gen --config-change 14 --change-ceilings`, 8 objects, seed 3). It adds lower quiet ceilings and a higher EM3 weight to the cuts and pileup factors. The seed and event were chosen with a model variant that is not committed. Giving cell 0 of event 14 the old ceilings and enables (a swap one cycle late) changes the output words of event 25, giving cell 47 of event 13 the new weights in the decoders and the quiet sums (one cycle early) changes events 13 and 19, and the new weight in cell 47's quiet sum alone, which is what e4f946f does, changes event 19.
- Top-level testbench, built from the sources of 5ab2f6c (the RTL of 9f734e4 and the new case) with `make -C tb/top build JOBS=3` into the worktree's build folder and run with `make -C tb/top ci`: main shards 11 passed, 0 failed, 8 passed, 0 failed and 14 passed, 0 failed (config_change, the proc reset and the clock loss among them), and the CLKDIVF phase 1 shard 9 passed, 0 failed, 42 passed, 0 failed in all. The latency stayed at 1,200.78 bit periods on both sides. The tau_core boundary check did not fire in any shard. Three more builds were made from earlier states of this branch, which differ from the final sources only in how the decoders' enable copy is stored and how the reset values are spelled, and run with `+test=ci +only=config_change`. With the two hand-made cfg_sync variants, config_change fails one clock late at event 25 (`event 25 output 1: tag 9 words 4e2 86f b53 b04 ..., expected ... 4e2 870 a54 b08 ...`) and one clock early at events 13 and 19. With the pileup weights through one register only (the weight timing of e4f946f) it fails at event 19 alone (`event 19 output 0: ... 839 ..., expected ... b3a ...`), so the new case also shows the weight fault that the extra stage removes. The build with both weight registers passed (6 passed, 0 failed).
- `tb/unit/host` 145 passed, 0 failed, the four-state run (`make -C tb/fourstate`) 2 passed and its module compile 65 passed, the model tests 48 passed, and lint of cfg_sync and tau_core is clean.

### Not met or not run

- The whole-design placement was not repeated, so the new figures of the paths above are not known. The copies are placed by nextpnr with no constraint, and a copy placed near the shadow instead of near its unit would leave the long net after the register.
- Yosys merges plain registers with the same input, so the copies must differ in their input to stay apart. The decoders' enables are stored inverted for that reason. Nothing checks that a later change does not merge two copies again.
- cfg_sync on its own lost margin (128.0 MHz on seed 2 against 145.7 before). host_block and the whole design were not timed again.
- The pileup factors are read until about two cycles before the next boundary, counted from the RTL when the history claim does not wait for a table access. A longer wait would let the next event's factors reach the density of the event in flight. This margin predates the change and was not checked in simulation.
- The lane_enable exception of the specification stays. A late copy of lane_enable for the status uses would remove it and was not built.
- The upset campaigns were not run. The five new triplicated registers (173 bits) are found by the campaign's scan, and the plain copies are not among its datapath flips.
- The choice of seed and change event rests on a model variant that is not committed, and the named event of a one-cycle-late swap shows only through the pileup median of event 25, eleven events after the change.
