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

Whole-design synthesis, triplication, simulation and CI figures come from the clean-clone CI run of ab0c92f unless a line names another commit or run. 1f49fd5 (read-word register and reference-select release, runs/31) has its own figures in runs/31 and was not placed or routed. Routed figures come from seed 2 of the netlist of c883834 (runs/30), the RTL before the changes of runs/22 to 25 and 29, none of which has been routed. The rest comes from the runs recorded in `runs/`.

| Item | State | Figure, run |
|---|---|---|
| Bit-exact model, generator, vector cases | met | model tests 52 passed; a lane that reloads its DELAYF is out for a fixed number of frames at every tap, in the receiver, the model and the testbench alike (runs/22) |
| Top-level testbench against the model | met | 42 passed, 0 failed in the four shards (setup tests counted in every shard): every output word, resets of each domain with reads inside the reset and the first access after it, late lanes at 100 and 170 ns, spy and counters against the model, back-to-back host traffic, a clock loss in both CLKDIVF phases and a mid-run configuration change; the unsharded long run `make -C tb/top long` passes on ab0c92f: 34 passed, 0 failed (25 in the main run and 9 in the clock-loss run), after the relock rule of runs/22 and the register file's first visit |
| Latency identical for every event, under 3 µs | met in simulation | 1,200.7800 to 1,200.7806 bit periods (2.0013 µs) on both sides across resets and a clock loss |
| Recovery within 1 ms after a clock loss | open | logic part about 64 µs in simulation (runs/15), but the assumed PLL lock time of 15 ms alone exceeds 1 ms |
| Eight candidate engines, seed i to engine i mod 8 | met | four front ends serve two engines each (runs/12); engine unit test 28 passed, 0 failed (runs/29); veto baseline one engine and half a front end, 1,134 LUT4-equivalent, 1,414 flip-flops, 6 MULT18X18D (runs/27) |
| Whole-design synthesis | met | 70,118 LUT4-equivalent (83.8 %), 64,485 FF (77.1 %), 150 DP16KD, 120 MULT18X18D; 73,511 TRELLIS_COMB (87 %) after packing |
| Three kept copies per protected bit | met | 263 protected registers, 6,088 bits, 18,264 flip-flops, 0 problems |
| Configuration changes at one event boundary | met in simulation | boundary two cycles ahead of the read of cell 0, one copy per unit (runs/10), each group of eight shadow words swapping from its own triplicated copy of the plan (runs/19); `tb/unit/config` 52 passed with 8 of 8 planted faults caught (runs/19); the top-level config_change test runs a case on the smoke case's tables that fails with the swap one clock early (events 10 and 12) or late (event 22) (runs/17) |
| Place and route on the device | open | 1d6e6a9 (the RTL of ab0c92f) did not route on any of seeds 1 to 4 after about 17,200 s of router1, with 43,051, 13,588, 84,071 and 21,376 arcs left (runs/31). c883834 (87.7 % of the logic cells) routed on seed 2 of four in 18,416 s of router1: clk_proc 85.5 / 90, clk_lane_l 140.3 / 150, clk_lane_r 114.8 / 150 MHz, clk_eth 138.9 / 125, clk_eth_rx, clk_ctrl and clk_mon met, no hold violation; the committed seed 1 and seed 4 were stopped unrouted and seed 3 was still routing (runs/30). Before it, e4f946f routed on seed 3 with clk_proc 47.2 (runs/16). Placement estimates of clk_proc: c883834 50.3 to 65.0 MHz on four seeds, 4df73ae (engine settings and reset releases) 70.8 and 69.6, ab0c92f 55.9 and 64.1 on seeds 1 and 2 (runs/30) |
| Every clock crossing bounded in the routed delays | met on c883834 | 22 clock pairs inside one destination period on the routed seed 2, clk_proc to clk_ctrl 7.55 ns and clk_ctrl to clk_proc 10.20 ns against 11.11 (runs/30); not checked on any later netlist |
| Every unit a third faster than its clock out of context | open | met: lane_rx (218.0 to 224.1 / 200, runs/20), out_tx (201.5 to 209.0 / 200 on four seeds, runs/25), engine_array (138.6 and 143.5 / 120), gain_tables (142.7 and 142.6), table_port (135.0 and 135.9), spy (140.7 and 140.0, runs/29), cfg_sync clk_proc (142.0 and 143.0), proc_counters (139.5 and 140.8), pileup (133.8 and 133.9, runs/19), the other table units (runs/10); open: lane_array lane clocks 184.8 to 199.3 / 200 (runs/22), host_block clk_eth 152.9 to 160.9 / 167 and clk_eth_rx seed 2 154.9 / 167 (runs/25) |
| Upset campaigns | partly met in simulation | full campaign on the RTL of 34685c6 against the netlist of 4d192bf: 183 passed, 0 failed in 4,210 s, every protected flip-flop (18,228), table word and host word upset once, each counted once, and 800 datapath flips each changing at most the event in flight (runs/09); not run again on the 263 protected registers of ab0c92f; short draw 46 passed, 0 failed; self-check 8 of 8 (0a87018) |
| Four-state run, netlist smoke test, 90 % line coverage | partly met | every module compiles under Icarus and the four-state run passes; the netlist smoke test passed on 6c5cbd7 for reset, PLL lock and host access only; line coverage of the four top-level shards 86.5 % (2,721 of 3,144 rtl/ lines) on c883834, under 90 % (runs/26) |
| SPI flash master, multiboot layout, MDIO master | built | unit tests pass; the multiboot target was run on a small design only, and the device's fallback cannot be simulated |
| Physics figures | met | cuts chosen on seed 20261220, figures on seed 5 (doc/physics.rst) |
| CI time near 20 minutes | met | 1,277 s, 14 of 14 passed, on a clean clone of 1f49fd5 beside four routing runs (runs/31); 1,049 s, 14 of 14 targets passed, on a clean clone of ab0c92f beside two whole-design routing runs, two placements and the long top-level run (doc/flow.rst, runs/17) |

The requirements' LUT and EBR counts are estimates, and we report the synthesized figures beside them without padding or trimming the design. The rows are from `flow/unit_area.py` on c883834 (runs/27). The changes after it (runs/22 to 25 and 29) moved the whole design by 137 LUT4-equivalent and were not measured per unit.

| Unit | Estimate | Synthesized alone |
|---|---|---|
| lane receivers, alignment, CRC, deskew (32) | 13,440 | 19,954 |
| decode, gain and weight (32) | 9,600 | 4,434 (64 MULT18X18D) |
| grid store | 5,000 | 6,689 |
| seed finder | 3,500 | 4,715 |
| candidate engines (8) with four front ends | 13,600 | 9,786 (48 MULT18X18D against 80) |
| pileup | 2,500 | 5,556 |
| output formatter and transmitters | 2,000 | 3,003 |
| host, Ethernet, spy, scrub, voting | 5,000 | 15,600 (cfg_sync 4,484 of it) |

## Known issues

Each item is open, with its reason.

1. **Place and route does not close.** The landed RTL of ab0c92f (netlist of 1d6e6a9) did not route on seeds 1 to 4 within about 17,200 s of router1 (runs/31), and 1f49fd5, which changes the two worst routed paths below, was not placed or routed. The netlist of c883834 (69,981 LUT4-equivalent, 87.7 % of the logic cells after packing) routed on seed 2 in 18,416 s of router1 and misses clk_proc (85.5 against 90 MHz), clk_lane_l (140.3 against 150) and clk_lane_r (114.8 against 150), with no hold violation (runs/30). The worst paths are almost all wire: the deskew EBR of one lane into the reader's lane-bad register (11.69 ns, 9.35 of it routing), the right-side lane reset's release into the lane array's reference-select synchronizers (8.71 ns), and a receiver's tap synchronizer into its state (7.13 ns). The committed seed 1 and seed 4 were stopped after about 6,100 s with 118,099 and 176,846 arcs left, and seed 3 still had 13,372 after 17,750 s, so no clock has a figure from two seeds and the release rule of the committed seed is not met. router2's heatmap puts the overuse that slows routing in the processing core, at the engine front ends, the deskew reader, the configuration copy, the engines and the grid's rotators, which are joined by the widest buses of the design (runs/21). The changes landed after c883834 (runs/22 to 25 and 29) have not been routed. Their clk_proc placement estimates are 70.8 and 69.6 MHz for 4df73ae and 55.9 and 64.1 MHz for ab0c92f (runs/30), against 57.4 for the seed of c883834 that routed at 85.5, so the estimates do not predict the routed figure and two seeds do not resolve a change.
2. **Area above the estimates.** On c883834 the host row is 15,600 LUT4-equivalent against 5,000 (the processing configuration's triplicated shadow of 752 bits and its staging set of two parity copies, 4,484, and the register file, 2,952), the pileup 5,556 against 2,500 (triplicated quiet sums over 32 lanes and four protected history tables), the lane receivers 19,954 against 13,440, and the output row 3,003 against 2,000 (runs/27). The whole design is 83.8 % of the LUTs and 77.1 % of the flip-flops on ab0c92f, and 87 % of the logic cells after packing.
3. **Every unit is not yet a third faster than its clock out of context.** lane_array reaches 184.8 to 199.3 MHz on the lane clocks against 200, its worst paths about 1.3 ns of logic and 3.7 to 4.1 ns of routing from a state voter into the next state, a map word into `data_sync` and a CRC compare into the status word (runs/22). host_block clk_eth reaches 152.9 to 160.9 MHz against 167, its worst paths in eth_arp_udp's receive decision, the bridge's Ethernet state and the protocol's sequence compare, each a voter or plain register and five or six LUTs, and clk_eth_rx misses on seed 2 (154.9 MHz, the receive MAC's commit count, runs/25). `flow/ooc.py` reports a clock as passing when any seed meets it, so its summary line is not the per-seed judgement used here.
4. **Recovery within 1 ms after a lost clock is not shown.** The device data sheet's PLL lock time is taken as an assumed 15 ms (not checked here), which alone exceeds 1 ms. The logic's own part is about 64 µs in simulation.
5. **Upset campaigns.** The full campaign passed on 34685c6 (runs/09) and was not run again, so the registers added since (263 protected registers now against 261) and the new plain registers of item 19 were flipped only as far as the short draw of CI reaches them. The flag that keeps a quiet difference to one count per push (`quiet_seen`) is a plain flip-flop and is not flipped. The copies of the `reset_sync` stages are not flipped either. The datapath draw changes 24 events in 800 flips, so its checks rest on little evidence, and it does not reach the engine schedules or the front-end captures (review rows F1 and F3). The side flags, class pipeline and band-sum LUT RAM of the quiet-sum copies are not public in the build and are never flipped.
6. **One voter per protected register.** All three copies reload through one kept voter (review row A6). A single flip-flop upset is masked, but a transient in that voter or in the shared next-state logic at a clock edge reaches all three copies. The mismatch flag compares parities, so an even number of flips in one copy is masked but not counted.
7. **The three copies of a protected register are not placed in separate regions.** Region constraints stalled nextpnr's refinement (runs/04) and were left out.
8. **An upset in the DELAYF tap** held in the I/O cell can spoil up to 9 events (8 seen in the lane unit test, runs/22). The tap cannot be triplicated or read back.
9. **Configuration changes.** A staged lane_enable change already applies to the bad-lane flag and pileup push of the event before the named one. Two upsets in one staged word between the two swap steps, or in the two clocks before the first step, are flagged but not undone. Tags repeat every 16 events, so an apply must be written within 16 events of the named one. The engines' check that core_d2 and iso_d2 never change in the cycle before an add (runs/29) is exercised in the engine bench only, because the mid-run change case changes neither, and whether a boundary swap can fall in a seed's adds was not worked out.
10. **Release items not run:** the smoke case of the top-level testbench on the synthesized netlist (the netlist test covers reset, PLL lock and one host access), the routed bounds of the deskew and output-buffer crossings, and long Verilator runs at the stated rates. The four-state run sends no traffic, and under Icarus the front ends' spacing check only prints.
11. **SPI flash and multiboot.** The device's fallback to the golden image cannot be simulated here. The multiboot target was run on a small design only, the flash and MDIO pin timing is not constrained, and single errors corrected in the flash page buffer are not counted.
12. **Not built:** the hadronic-leakage veto that follows the first release (baseline: one engine and half a front end, 1,134 LUT4-equivalent, 1,414 flip-flops, 6 MULT18X18D, runs/27).
13. **The receive lag of the transmitters** (34 bits) is the figure measured through the behavioural I/O cell models. It sets the latency to 1,200 bit periods in simulation only.
14. **Physics.** Seeding on EM2 alone loses 32 % of 1-prong and 57 % of 3-prong taus, all of them without an EM2 cell above the seed threshold, and the jet efficiency on the measuring sample sits at the tuning limit of 0.040 (doc/physics.rst).
15. **Crossings on the current netlist.** Every timed clock pair is inside its bound on the routed seed 2 of c883834 (runs/30), but the landed RTL after it was not routed. The transmitter counts into the processing counters still pass a select and two adders in tau_core after the clk_lane to clk_proc crossing. A ctrl reset within two clk_proc cycles of a table request is not covered by the hold argument.
16. **Planted faults.** Row 4 (a dropped keep on a gearbox) is equivalent and stays listed, since all 32 IDDRX2F remain in its netlist. The output bench misses one transmitter mutant (the whole-frame wait after a phase load dropped), because a receiver locked to the old phase hunts only from the end of the last old frame (runs/15). The tables bench self-test caught 14 of its 15 rows on c883834 (runs/26): row 0 is now caught by test H7 and row 7 by the gain tables' own check, and row 13 names a line that the processing counters no longer have, so it counts as failed until the table is revised. The read_now row was rewritten for the registered request of runs/29 and the self-test was not run again after it. Neither the tables nor the pileup self-test is in CI, and the pileup self-test was not run.
17. **A lane reset still cuts the frame in flight.** The asynchronous reset stops the transmitter mid-frame. A window from inside the cut frame into the low line that follows can still pass the receiver's checks: one case for no-data frames, about 1 in 4,096 per sync pattern for data frames (runs/15). No test covers it.
18. **Line coverage is under 90 %.** The four top-level shards reach 86.5 % of the rtl/ lines on c883834 (`make -C tb/top coverage`, runs/26). The SPI flash and MDIO masters are never commanded from the pins, no host access or scrub reaches a history table within a shard, ARP and the rarer configuration swaps are not exercised, and SECDED corrections need upsets. 144 of the missed lines are in functions that only compute parameters and reset values. Unit benches are not merged into the figure, and the coverage run (about an hour) is not in CI.
19. **Plain registers reloaded from protected state.** Some registers added for timing are single flip-flops reloaded every cycle from voted state: the per-unit configuration copies of the decoders, seed finder, engines and formatter, the Ethernet ring write port, the reply start address and the frame-length copy, the spy's reply, lane-group and select registers and its per-kind reply words, the table port's scrub result and registered reply data, the gain tables' per-table read addresses, write code and step terms, the registered clock-loss count, the deskew EBR's port A output register, the engine array's seed-fetch registers, the engines' calibration sum and part-1 strobe registers (runs/23), the transmitters' `sending`, tag and position flags, the receive MAC's `used`, eth_arp_udp's miss flags, the protocol's `accept_held` (runs/25) and the reader's frame-group select copies (runs/24). An upset in one lasts a cycle. In a configuration copy it can spoil the event in flight. In the ring write port it can write one stray byte into the unprotected receive ring. These upsets were argued in the run records, not simulated.
20. **Synchronizers were merged before 8d57235.** Synthesis merged identical `sync_bit` instances, so each triplicated `reset_sync` and the per-lane release stages of a side collapsed into one flip-flop pair in every netlist before the keep attribute, including the routed one of e4f946f. The triplication check did not report it.
21. **Reset releases are timed across the die.** The level synchronizers of the deskew reader, the register file and the transmitter-count toggles no longer take a reset, and the lane array, both transmitters, the reader and the engine array release from stages of their own (runs/24). nextpnr times every release and its `set_false_path` does nothing. A stage has no connection that pulls it towards its loads, so the placer leaves every stage in the top rows beside the clk_mon source, and the longest releases still start with a long wire (clk_proc 16.8 ns, clk_lane_r 14.9 ns on the seed 1 placement of 3160255). A tree of triplicated reset nodes with leaves inside the units brought every tree release under 8.9 ns, but stalled legalisation on two of three seeds, lengthened the wire of the third by 22 % and could not be classed by the upset campaign, so it was taken out again (runs/28).
22. **The spy buffer relies on its hold-off.** The cell buffer has no collision logic, so a read of a row in the clock of its capture write would return undefined data on the device. A simulation check stops such a read, and the tables bench reads every row at and around its write, but the behavioural RAM model returns the old word on a collision (runs/21).
23. **RAM collisions outside the spy are not checked in simulation.** The register file's counter visit after a ctrl reset read word 0 in the clock in which the initialization wrote it, which left lane 0's counters uncleared in the long run (fixed in 9788b91, runs/22). The behavioural RAM model returns the old word on such a collision, where the device's is undefined, and no general check looks for a read and a write of one address in one clock.
24. **One lane-bench check fewer on 1f49fd5.** `tb/unit/lane` reports 35,379 passed against 35,380 on 1d6e6a9, with no failure. The count of per-frame checks changed with the reference-select release of runs/31, and which check ran one time fewer was not traced.
