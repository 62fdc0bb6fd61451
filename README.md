# Level-1 tau finder

SystemVerilog image of a radiation-tolerant Level-1 tau finder for a calorimeter trigger board on an ECP5 LFE5U-85F, speed grade 8, CABGA381. It takes 1,536 supercells per event on 32 LVDS lanes at 600 Mb/s, one event per microsecond, finds up to 16 tau seeds, forms isolation, pileup-subtracted energy, ratios and cuts, and sends candidates on 8 LVDS lanes with a fixed latency of 1,200 bit periods (2.000 µs). A host reaches it over RGMII Ethernet.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan, pin plan, flow, model and physics notes |
| `rtl/` | design sources (`common`, `lane`, `proc`, `host`, `top`) |
| `sim/ecp5/` | behavioural models of the ECP5 primitives for simulation |
| `model/` | bit-exact Python model and event generator |
| `tb/` | unit testbenches (`tb/unit/*`), the top-level testbench (`tb/top`), upset campaigns (`tb/upset`), the four-state run (`tb/fourstate`) and the netlist smoke test (`tb/netlist`) |
| `tests/` | model tests and the vector cases the project writes (`tests/cases`) |
| `flow/` | synthesis, place-and-route, constraints, checks and the planted-fault table |
| `runs/` | records of the runs that decided something |

## Test command

```
make ci
```

This is what `.ci/run` calls. It runs the pin-plan and flow-check tests, lint, the model tests, the four-state Icarus run, the unit testbenches, the top-level testbench in four shards, the short upset draw, whole-design synthesis, the netlist triplication check, the constraint check, pack, and the planted-fault check, and closes with a line `N passed, N failed`. Each check starts as soon as the checks it needs have ended (doc/flow.rst).

The full-size flow runs outside CI: `make pnr` (committed seed), `make release` (four seeds side by side, out-of-context timing per unit, bitstream) and `make results` (every result again from committed files in a fresh build folder). The full upset campaigns (`make -C tb/upset full`), the netlist smoke test (`make -C tb/netlist`), the unit areas (`flow/unit_area.py`) and the multiboot image (`make -f flow/multiboot.mk multiboot`, after place and route) also run outside CI.

## Status

Whole-design synthesis figures come from commit 4d192bf (`make synth`), routed figures from the netlist of e4f946f (runs/16), simulation and CI figures from the clean-clone CI run of 047f670 unless a line names another commit, and the rest from the runs recorded in `runs/`. The commits after 4d192bf lengthen the short upset case and move the spy's simulation check into a plain always block, and the commits after 047f670 change only documents and run records.

| Item | State | Figure, run |
|---|---|---|
| Bit-exact model, generator, vector cases | met | model tests 50 passed in the CI run of 047f670 |
| Top-level testbench against the model | met | 42 passed, 0 failed in the four shards of the CI run of 047f670 (setup tests counted in every shard): every output word, resets of each domain with reads inside the reset and the first access after it, late lanes at 100 and 170 ns, spy and counters against the model, back-to-back host traffic, a clock loss in both CLKDIVF phases and a mid-run configuration change |
| Latency identical for every event, under 3 µs | met in simulation | 1,200.7800 to 1,200.7806 bit periods (2.0013 µs) on both sides across resets and a clock loss (CI run of 047f670) |
| Recovery within 1 ms after a clock loss | open | logic part about 64 µs in simulation (runs/15), but the assumed PLL lock time of 15 ms alone exceeds 1 ms |
| Eight candidate engines, seed i to engine i mod 8 | met | four front ends serve two engines each (runs/12); engine unit test 26 passed, 0 failed (runs/18); veto baseline one engine and half a front end, 1,130 LUT4-equivalent, 1,350 flip-flops, 6 MULT18X18D (runs/12) |
| Whole-design synthesis | met | 69,981 LUT4-equivalent (83.7 %), 63,967 FF (76.5 %), 150 DP16KD, 120 MULT18X18D (4d192bf) |
| Three kept copies per protected bit | met | 261 protected registers, 6,076 bits, 18,228 flip-flops, 0 problems (4d192bf) |
| Configuration changes at one event boundary | met in simulation | boundary two cycles ahead of the read of cell 0, one copy per unit (runs/10), each group of eight shadow words swapping from its own triplicated copy of the plan (runs/19); `tb/unit/config` 52 passed with 8 of 8 planted faults caught (runs/19); the top-level config_change test runs a case on the smoke case's tables that fails with the swap one clock early (events 10 and 12) or late (event 22) (runs/17) |
| Place and route on the device | open | the eight-engine netlist of e4f946f (86 % of the logic cells) routed on seed 3 of four in 5,640 s: clk_proc 47.2 / 90, clk_lane_l 134.9 / 150, clk_lane_r 113.8 / 150, clk_eth 112.9 / 125 MHz, clk_eth_rx, clk_ctrl and clk_mon met, no hold violation (runs/16). No later netlist routed: 5046e7f (87.9 % of the logic cells) on six seeds, the best with 28,549 arcs left after 17,000 s, the overuse concentrated in the processing core (runs/21). Placement estimates of 4d192bf: clk_proc 50.3 and 57.4 MHz on seeds 1 and 2 (runs/21) |
| Every clock crossing bounded in the routed delays | met on e4f946f | 22 clock pairs inside one destination period on the routed seed 3, clk_proc to clk_ctrl 6.95 ns and clk_ctrl to clk_proc 8.70 ns (runs/16); not checked on any later netlist |
| Every unit a third faster than its clock out of context | open | met: lane_rx (218.0 to 224.1 / 200, runs/20), cfg_sync clk_proc (142.0 and 143.0 / 120), proc_counters (139.5 and 140.8), pileup (133.8 and 133.9, runs/19), gain_tables (131.0 and 144.7), cand_engine (162.0 and 152.2, runs/18), the other table units (runs/10); open: lane_array lane clocks 187.5 to 204.0 / 200, host_block clk_eth 132.9 to 151.7 / 167 and clk_eth_rx seed 4 162.6 / 167 (runs/20), out_tx seed 4 193.7 / 200, engine_array 128.7 and 122.7 / 120 on seeds 1 and 2 with 2 to 7 % margin (runs/18) |
| Upset campaigns | met in simulation | full campaign on the RTL of 34685c6 against the netlist of 4d192bf: 183 passed, 0 failed in 4,210 s, every protected flip-flop (18,228), table word and host word upset once, each counted once, and 800 datapath flips each changing at most the event in flight (runs/09); short draw 46 passed, 0 failed in the CI run of 047f670; self-check 8 of 8 (0a87018) |
| Four-state run, netlist smoke test, 90 % line coverage | partly met | every module compiles under Icarus and the four-state run passes (CI run of 047f670); the netlist smoke test passed on 6c5cbd7 for reset, PLL lock and host access only; coverage not measured |
| SPI flash master, multiboot layout, MDIO master | built | unit tests pass in the CI run of 047f670; the multiboot target was run on a small design only, and the device's fallback cannot be simulated |
| Physics figures | met | cuts chosen on seed 20261220, figures on seed 5 (doc/physics.rst) |
| CI time near 20 minutes | met | 885 s, 14 of 14 targets passed, on a clean clone of 047f670 beside four whole-design nextpnr runs (doc/flow.rst, runs/17) |

The requirements' LUT and EBR counts are estimates, and we report the synthesized figures beside them without padding or trimming the design. The rows are from `flow/unit_area.py` on 17be78c (runs/16) and were not measured again on 4d192bf.

| Unit | Estimate | Synthesized alone |
|---|---|---|
| lane receivers, alignment, CRC, deskew (32) | 13,440 | 19,877 |
| decode, gain and weight (32) | 9,600 | 4,213 (64 MULT18X18D) |
| grid store | 5,000 | 6,689 |
| seed finder | 3,500 | 4,715 |
| candidate engines (8) with four front ends | 13,600 | 10,127 (48 MULT18X18D against 80) |
| pileup | 2,500 | 5,522 |
| output formatter and transmitters | 2,000 | 3,003 |
| host, Ethernet, spy, scrub, voting | 5,000 | 15,808 (cfg_sync 4,332 of it) |

## Known issues

Each item is open, with its reason.

1. **Place and route does not close.** The netlist of e4f946f (68,289 LUT4-equivalent, 86 % of the logic cells after packing) routed on seed 3 only, in 5,640 s of router1, and misses clk_proc (47.2 against 90 MHz), clk_lane_l (134.9 against 150), clk_lane_r (113.8 against 150) and clk_eth (112.9 against 125), with no hold violation (runs/16). No later netlist has routed: none of the six seeds of 17be78c in about 11,700 s (runs/16) and none of the six of 5046e7f, the best of which still had 28,549 arcs left after 17,000 s and fell by about 3 arcs a second (runs/21). The design fills 87.9 % of the logic cells after packing, so the static placer has no room to spread it, and router2's heatmap puts the overuse that the router cannot clear in the processing core, at the engine front ends, the deskew reader, the configuration copy, the engines and the grid's rotators, which are joined by the widest buses of the design (runs/21). router2 left more overused wires in its sixth iteration than in its fifth on both netlists where it was tried (runs/14, runs/21). Placement estimates of the latest netlist, 4d192bf, are 50.3 and 57.4 MHz for clk_proc on two seeds, limited by the engine array's seed settings and by the processing reset's release into synchronizers across the die (runs/21).
2. **Area above the estimates.** The host row is 15,808 LUT4-equivalent against 5,000 (the processing configuration shadow of 752 bits with its atomic staging, 4,332), the pileup 5,522 against 2,500 (triplicated quiet sums, four protected history tables, each arbiter now with its own triplicated maintenance request), the lane receivers 19,877 against 13,440 (each receiver's word tests now decoded a clock early into voted flags), and the output row 3,003 against 2,000 (each of the eight output lanes assembles its 108-bit frame in fabric registers beside its own SECDED check, and each side keeps a triplicated frame state). The whole design is 83.7 % of the LUTs and 76.5 % of the flip-flops on 4d192bf, up from 81.6 % and 72.1 % on e4f946f, because of the timing and protection changes of runs/10 and runs/18 to 20. The unit rows were not measured again after 17be78c.
3. **Every unit is not yet a third faster than its clock out of context.** lane_array reaches 187.5 to 204.0 MHz on the lane clocks against 200, its remaining paths being receiver next states of a voter and four LUTs (runs/20). host_block clk_eth reaches 132.9 to 151.7 MHz against 167, now limited by host_protocol's next state, and clk_eth_rx misses on seed 4 (162.6, a reset release into the receive MAC, runs/20). out_tx misses on seed 4 (193.7), and two rewrites of that path gave no shallower logic. engine_array keeps only 2 to 7 % above 120 MHz on seeds 1 and 2 (128.7 and 122.7, runs/18).
4. **Recovery within 1 ms after a lost clock is not shown.** The device data sheet's PLL lock time is taken as an assumed 15 ms (not checked here), which alone exceeds 1 ms. The logic's own part is about 64 µs in simulation.
5. **Upset campaigns.** The full campaign passes on 34685c6 (runs/09), but the flag that keeps a quiet difference to one count per push (`quiet_seen`) is a plain flip-flop and is not flipped, and neither are the plain registers of item 19. The datapath draw changes 24 events in 800 flips, so its checks rest on little evidence, and it does not reach the engine schedules or the front-end captures (review rows F1 and F3). The side flags, class pipeline and band-sum LUT RAM of the quiet-sum copies are not public in the build and are never flipped.
6. **One voter per protected register.** All three copies reload through one kept voter (review row A6). A single flip-flop upset is masked, but a transient in that voter or in the shared next-state logic at a clock edge reaches all three copies. The mismatch flag compares parities, so an even number of flips in one copy is masked but not counted.
7. **The three copies of a protected register are not placed in separate regions.** Region constraints stalled nextpnr's refinement (runs/04) and were left out.
8. **An upset in the DELAYF tap** held in the I/O cell can spoil up to 9 events (7 seen in the lane unit test). The tap cannot be triplicated or read back.
9. **Configuration changes.** A staged lane_enable change already applies to the bad-lane flag and pileup push of the event before the named one. Two upsets in one staged word between the two swap steps, or in the two clocks before the first step, are flagged but not undone. Tags repeat every 16 events, so an apply must be written within 16 events of the named one.
10. **Release items not run:** 90 % line coverage, the smoke case of the top-level testbench on the synthesized netlist (the netlist test covers reset, PLL lock and one host access), the routed bounds of the deskew and output-buffer crossings, and long Verilator runs. The four-state run sends no traffic, and under Icarus the front ends' spacing check only prints.
11. **SPI flash and multiboot.** The device's fallback to the golden image cannot be simulated here. The multiboot target was run on a small design only, the flash and MDIO pin timing is not constrained, and single errors corrected in the flash page buffer are not counted.
12. **Not built:** the hadronic-leakage veto that follows the first release (baseline: one engine and half a front end, 1,130 LUT4-equivalent, 1,350 flip-flops, 6 MULT18X18D, runs/12).
13. **The receive lag of the transmitters** (34 bits) is the figure measured through the behavioural I/O cell models. It sets the latency to 1,200 bit periods in simulation only.
14. **Physics.** Seeding on EM2 alone loses 32 % of 1-prong and 57 % of 3-prong taus, all of them without an EM2 cell above the seed threshold, and the jet efficiency on the measuring sample sits at the tuning limit of 0.040 (doc/physics.rst).
15. **Crossings on the current netlist.** Every timed clock pair is inside its bound on the routed netlist of e4f946f (runs/16), but no later netlist was routed. The transmitter counts into the processing counters still pass a select and two adders in tau_core after the clk_lane to clk_proc crossing. A ctrl reset within two clk_proc cycles of a table request is not covered by the hold argument.
16. **Planted faults.** Row 4 (a dropped keep on a gearbox) is equivalent and stays listed, since all 32 IDDRX2F remain in its netlist. The output bench misses one transmitter mutant (the whole-frame wait after a phase load dropped), because a receiver locked to the old phase hunts only from the end of the last old frame (runs/15). The tables bench misses its planted row 0 (the arbiter's free flag without the port B read), and row 7 (the gain tables' step one on index 7) ran for more than 10 minutes without an end and was stopped undecided. Neither bench self-test is in CI.
17. **A lane reset still cuts the frame in flight.** The asynchronous reset stops the transmitter mid-frame. A window from inside the cut frame into the low line that follows can still pass the receiver's checks: one case for no-data frames, about 1 in 4,096 per sync pattern for data frames (runs/15). No test covers it.
18. **The long top-level run fails.** `make -C tb/top long` plays the long case unsharded, keeping orders such as the control reset after the proc reset. On 34685c6 it reports case_outputs wrong in events 46, 47, 59 and 206 in every replay, and the counters count 49 bad events where the model gives 46. The same case_outputs errors come from the testbench of 5046e7f, so they are older than this round. The case has CRC errors on lane 2 in four consecutive events (40 to 43) and lane 25 dead in events 200 to 203. At the fourth consecutive bad frame a lane reloads its DELAYF and relocks (specification, lane receivers). The model relocks after three frames with sync but has no reload time, which the specification puts at up to 127 tap moves of 3 lane clocks each. It therefore expects the lane back in events 46 and 206, where the design still flags a bad lane in events 46, 47 and 206, and a history that differs after event 47 would change event 59. The log was not traced to the lane. The model needs the reload time, or the case a run of bad frames that the reload does not follow.
19. **Plain registers reloaded from protected state.** Some registers added for timing are single flip-flops reloaded every cycle from voted state: the per-unit configuration copies of the decoders, seed finder, engines and formatter, the Ethernet ring write port, the reply start address and the frame-length copy, the spy's reply, lane-group and select registers, the table port's scrub result, the gain tables' per-table read addresses, the registered clock-loss count and the deskew EBR's port A output register. An upset in one lasts a cycle. In a configuration copy it can spoil the event in flight. In the ring write port it can write one stray byte into the unprotected receive ring.
20. **Synchronizers were merged before 8d57235.** Synthesis merged identical `sync_bit` instances, so each triplicated `reset_sync` and the per-lane release stages of a side collapsed into one flip-flop pair in every netlist before the keep attribute, including the routed one of e4f946f. The triplication check did not report it.
21. **Reset releases into synchronizers are timed.** The longest estimated paths of clk_lane_r, clk_eth_rx and on some seeds clk_proc end at the reset pins of synchronizer flip-flops far from the reset controller (runs/21). nextpnr times them like any other path, and its `set_false_path` does nothing, so they lower the reported figures. The paths were not changed.
22. **The spy buffer relies on its hold-off.** The cell buffer has no collision logic, so a read of a row in the clock of its capture write would return undefined data on the device. A simulation check stops such a read, and the tables bench reads every row at and around its write, but the behavioural RAM model returns the old word on a collision (runs/21).
