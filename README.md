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

Whole-design synthesis, triplication, pack and unit figures come from the clean-clone CI run of 05a01ee, and top-level figures from the four shards run on a clean clone with the build of c061c71, unless a line names another commit or run. These commits hold the lane receiver of runs/33 and the top-level tests of runs/34 on the RTL of 1f49fd5 otherwise. The netlist of 1f49fd5 was placed on ten seeds and routed on none within the session (runs/32), and the receiver change after it was not placed. Routed figures come from seed 2 of the netlist of c883834 (runs/30), the RTL before the changes of runs/22 to 25, 29, 31 and 33, none of which has been routed. The rest comes from the runs recorded in `runs/`.

| Item | State | Figure, run |
|---|---|---|
| Bit-exact model, generator, vector cases | met | model tests 52 passed; a lane that reloads its DELAYF is out for a fixed number of frames at every tap, in the receiver, the model and the testbench alike (runs/22) |
| Top-level testbench against the model | met | 47 passed, 0 failed in the four shards on a clean clone with the build of c061c71 (walls 736 to 773 s, latency 1,200.7800 to 1,200.7806 bit periods on both sides) (setup tests counted in every shard): every output word, resets of each domain with reads inside the reset and the first access after it, late lanes at 100 and 170 ns, spy and counters against the model, back-to-back host traffic, a clock loss in both CLKDIVF phases, a mid-run configuration change of the cuts and pileup factors and one of core_d2 and iso_d2, ARP and the request rules, the flash and MDIO masters at the pins, and planted SECDED errors in the gain and history tables with the scrubber (doc/verification.rst); the unsharded long run `make -C tb/top long` passes on ab0c92f: 34 passed, 0 failed (25 in the main run and 9 in the clock-loss run), after the relock rule of runs/22 and the register file's first visit |
| Latency identical for every event, under 3 µs | met in simulation | 1,200.7800 to 1,200.7806 bit periods (2.0013 µs) on both sides across resets and a clock loss |
| Recovery within 1 ms after a clock loss | open | logic part about 64 µs in simulation (runs/15), but the assumed PLL lock time of 15 ms alone exceeds 1 ms |
| Eight candidate engines, seed i to engine i mod 8 | met | four front ends serve two engines each (runs/12); engine unit test 28 passed, 0 failed (runs/29); veto baseline one engine and half a front end, 1,134 LUT4-equivalent, 1,414 flip-flops, 6 MULT18X18D (runs/27) |
| Whole-design synthesis | met | 71,095 LUT4-equivalent (85.0 %), 65,996 FF (78.9 %), 150 DP16KD, 120 MULT18X18D; 74,484 TRELLIS_COMB (89.1 %) after packing; 1f49fd5 before the receiver change: 70,062, 65,100 and 73,451 (87.8 %) |
| Three kept copies per protected bit | met | 391 protected registers, 6,229 bits, 18,687 flip-flops, 0 problems (the receiver's state is now six registers per lane, runs/33) |
| Configuration changes at one event boundary | met in simulation | boundary two cycles ahead of the read of cell 0, one copy per unit (runs/10), each group of eight shadow words swapping from its own triplicated copy of the plan (runs/19); `tb/unit/config` 52 passed with 8 of 8 planted faults caught (runs/19); the top-level config_change test runs a case on the smoke case's tables that fails with the swap one clock early (events 10 and 12) or late (event 22) (runs/17); config_distances changes core_d2 and iso_d2 for event 11 in mid-traffic, matches the model event by event with every engine's add check compiled in, and fails on event 10 alone with the apply one event early (doc/verification.rst) |
| Place and route on the device | open | 1f49fd5 did not route on any of seeds 1 to 10: the leading seed 6 had 10,098 arcs left after 20,163 s of router1, and the others were stopped after 2,500 to 12,700 s with 89,676 to 215,516 left (runs/32). 1d6e6a9 (the RTL of ab0c92f) did not route on any of seeds 1 to 4 after about 17,200 s of router1, with 43,051, 13,588, 84,071 and 21,376 arcs left (runs/31). c883834 (87.7 % of the logic cells) routed on seed 2 of four in 18,416 s of router1: clk_proc 85.5 / 90, clk_lane_l 140.3 / 150, clk_lane_r 114.8 / 150 MHz, clk_eth 138.9 / 125, clk_eth_rx, clk_ctrl and clk_mon met, no hold violation; the committed seed 1 and seed 4 were stopped unrouted and seed 3 was still routing (runs/30). Before it, e4f946f routed on seed 3 with clk_proc 47.2 (runs/16). Placement estimates of clk_proc: c883834 50.3 to 65.0 MHz on four seeds, 4df73ae (engine settings and reset releases) 70.8 and 69.6, ab0c92f 55.9 and 64.1 on seeds 1 and 2 (runs/30) |
| Every clock crossing bounded in the routed delays | met on c883834 | 22 clock pairs inside one destination period on the routed seed 2, clk_proc to clk_ctrl 7.55 ns and clk_ctrl to clk_proc 10.20 ns against 11.11 (runs/30); not checked on any later netlist |
| Every unit a third faster than its clock out of context | open | met: lane_rx (218.0 to 224.1 / 200, runs/20), out_tx (201.5 to 209.0 / 200 on four seeds, runs/25), engine_array (138.6 and 143.5 / 120), gain_tables (142.7 and 142.6), table_port (135.0 and 135.9), spy (140.7 and 140.0, runs/29), cfg_sync clk_proc (142.0 and 143.0), proc_counters (139.5 and 140.8), pileup (133.8 and 133.9, runs/19), the other table units (runs/10); lane_array 202.1 to 213.9 / 200 on both lane clocks and 124.4 to 133.0 / 120 at clk_proc on four seeds (runs/33); open: host_block clk_eth 152.9 to 160.9 / 167 and clk_eth_rx seed 2 154.9 / 167 (runs/25) |
| Upset campaigns | partly met in simulation | full campaign on the RTL of 34685c6 against the netlist of 4d192bf: 183 passed, 0 failed in 4,210 s, every protected flip-flop (18,228), table word and host word upset once, each counted once, and 800 datapath flips each changing at most the event in flight (runs/09); full campaign on the RTL and netlist of 1f49fd5 (`make -C tb/upset full`, 13,729 s on a loaded machine): 171 passed, 12 failed; every protected flip-flop (18,303), table word, host word, counter word, quiet-sum and corrected-word copy flip-flop upset once, and 800 datapath flips (402 SECDED words, 398 flip-flops) changing 31 events, each only the event in flight; the two failed checks of each of the six slices are one flip of host_protocol's state register not counted (item 5) (runs/32); the receiver registers of runs/33 were flipped by the short draw only; short draw 46 passed, 0 failed; self-check 8 of 8 (0a87018) |
| Four-state run, netlist smoke test, 90 % line coverage | partly met | every module compiles under Icarus and the four-state run passes; the netlist smoke test passed on 6c5cbd7 for reset, PLL lock and host access only; line coverage of the four top-level shards 93.1 % (2,968 of 3,189 rtl/ lines) with the tests of d8d4bb0 on the 1f49fd5 RTL, 47 passed, 0 failed on the coverage model (runs/34); 86.5 % on c883834 before them (runs/26); not measured on the receiver of runs/33 |
| SPI flash master, multiboot layout, MDIO master | built | unit tests pass; the multiboot target was run on a small design only, and the device's fallback cannot be simulated |
| Physics figures | met | cuts chosen on seed 20261220, figures on seed 5 (doc/physics.rst) |
| CI time near 20 minutes | open | the new tests made Verilator list the top-level main block as a class file of its own at ten build jobs, so on a clean clone of d8d4bb0 the model was built as generated and gcc was still compiling that file at -Os after 25 minutes (stopped); the first fix (05a01ee) compiled it at -O0 against the -Os precompiled header and failed the build (`sim-build` and `sim` failed, the ten targets before them passed within 552 s); c061c71 takes it out of the class list as in a group, and a full clean-clone CI run of c061c71 was not made in this session; before: 1,277 s, 14 of 14 passed, on a clean clone of 1f49fd5 beside four routing runs (runs/31); 1,049 s, 14 of 14 targets passed, on a clean clone of ab0c92f beside two whole-design routing runs, two placements and the long top-level run (doc/flow.rst, runs/17) |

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

1. **Place and route does not close.** 1f49fd5, which changes the two worst routed paths below, did not route on any of ten seeds within the session. The leading seed 6 had 10,098 arcs left after 20,163 s, its ten placements measure 778,483 to 922,969 in wire length against 741,186 to 799,354 for c883834, and the committed seed 1 was among the slowest (runs/32). The receiver change of runs/33 adds 1,033 LUT4-equivalent and brings the packed design to 89.1 % of the logic cells, and it was not placed. The landed RTL of ab0c92f (netlist of 1d6e6a9) did not route on seeds 1 to 4 within about 17,200 s of router1 (runs/31). The netlist of c883834 (69,981 LUT4-equivalent, 87.7 % of the logic cells after packing) routed on seed 2 in 18,416 s of router1 and misses clk_proc (85.5 against 90 MHz), clk_lane_l (140.3 against 150) and clk_lane_r (114.8 against 150), with no hold violation (runs/30). The worst paths are almost all wire: the deskew EBR of one lane into the reader's lane-bad register (11.69 ns, 9.35 of it routing), the right-side lane reset's release into the lane array's reference-select synchronizers (8.71 ns), and a receiver's tap synchronizer into its state (7.13 ns). The committed seed 1 and seed 4 were stopped after about 6,100 s with 118,099 and 176,846 arcs left, and seed 3 still had 13,372 after 17,750 s, so no clock has a figure from two seeds and the release rule of the committed seed is not met. router2's heatmap puts the overuse that slows routing in the processing core, at the engine front ends, the deskew reader, the configuration copy, the engines and the grid's rotators, which are joined by the widest buses of the design (runs/21). The changes landed after c883834 (runs/22 to 25 and 29) have not been routed. Their clk_proc placement estimates are 70.8 and 69.6 MHz for 4df73ae and 55.9 and 64.1 MHz for ab0c92f (runs/30), against 57.4 for the seed of c883834 that routed at 85.5, so the estimates do not predict the routed figure and two seeds do not resolve a change.
2. **Area above the estimates.** On c883834 the host row is 15,600 LUT4-equivalent against 5,000 (the processing configuration's triplicated shadow of 752 bits and its staging set of two parity copies, 4,484, and the register file, 2,952), the pileup 5,556 against 2,500 (triplicated quiet sums over 32 lanes and four protected history tables), the lane receivers 19,954 against 13,440, and the output row 3,003 against 2,000 (runs/27). The whole design is 85.0 % of the LUTs and 78.9 % of the flip-flops on d8d4bb0, and 89.1 % of the logic cells after packing.
3. **Every unit is not yet a third faster than its clock out of context.** lane_array now meets its clocks on four seeds (runs/33), but its clk_proc paths are the reader's (a read word through the check into the lane-bad register, eight LUTs) and reached 117.2 and 117.8 MHz on seed 1 in two intermediate runs, so that clock passes by the seed. host_block clk_eth reaches 152.9 to 160.9 MHz against 167, its worst paths in eth_arp_udp's receive decision, the bridge's Ethernet state and the protocol's sequence compare, each a voter or plain register and five or six LUTs, and clk_eth_rx misses on seed 2 (154.9 MHz, the receive MAC's commit count, runs/25). A rework of eth_arp_udp, the bridge, the receive MAC, the protocol and the host block's upset count was tried in this session. It met clk_eth_rx on every seed (185.0 to 199.5 MHz) but gave 151.5 to 173.2 MHz at clk_eth, its worst seed below the 159.7 of before, with the worst paths moved into event_counters and eth_rx_buffer, so it was not landed (runs/35).
4. **Recovery within 1 ms after a lost clock is not shown.** The device data sheet's PLL lock time is taken as an assumed 15 ms (not checked here), which alone exceeds 1 ms. The logic's own part is about 64 µs in simulation.
5. **Upset campaigns.** The full campaign on 1f49fd5 fails two checks in each of its six slices (runs/32). In every slice one single flip of copy 2 of host_protocol's state register, one of bits 43 to 48 (address bits 17 to 22), flipped at 1,974.588 µs, is never counted by the masked-upset counters (3,050 of 3,051 flips counted once), and the counter sum falls short by the same one. The flip was voted out like the others, and why it is not counted was not traced. The receiver's six state registers per lane of runs/33 (391 protected registers now) were flipped only as far as the short draw of CI reaches them. The flag that keeps a quiet difference to one count per push (`quiet_seen`) is a plain flip-flop and is not flipped. The copies of the `reset_sync` stages are not flipped either. The datapath draw changes 24 events in 800 flips, so its checks rest on little evidence, and it does not reach the engine schedules or the front-end captures (review rows F1 and F3). The side flags, class pipeline and band-sum LUT RAM of the quiet-sum copies are not public in the build and are never flipped.
6. **One voter per protected register.** All three copies reload through one kept voter (review row A6). A single flip-flop upset is masked, but a transient in that voter or in the shared next-state logic at a clock edge reaches all three copies. The mismatch flag compares parities, so an even number of flips in one copy is masked but not counted.
7. **The three copies of a protected register are not placed in separate regions.** Region constraints stalled nextpnr's refinement (runs/04) and were left out.
8. **An upset in the DELAYF tap** held in the I/O cell can spoil up to 9 events (8 seen in the lane unit test, runs/22). The tap cannot be triplicated or read back.
9. **Configuration changes.** A staged lane_enable change already applies to the bad-lane flag and pileup push of the event before the named one. Two upsets in one staged word between the two swap steps, or in the two clocks before the first step, are flagged but not undone. Tags repeat every 16 events, so an apply must be written within 16 events of the named one. The engines' check that core_d2 and iso_d2 never change in the cycle before an add (runs/29) runs at the top level in config_distances, which changes both at an event boundary in mid-traffic. By the specification's timing a boundary swap falls about 40 cycles after the last add of the event before and 11 cycles before the first add of the next (doc/verification.rst), so no test can make a swap meet an add, and the check was seen to fire at the top level only under a forced input.
10. **Release items not run:** the smoke case of the top-level testbench on the synthesized netlist (the netlist test covers reset, PLL lock and one host access), the routed bounds of the deskew and output-buffer crossings, and long Verilator runs at the stated rates. The four-state run sends no traffic, and under Icarus the front ends' spacing check only prints.
11. **SPI flash and multiboot.** The device's fallback to the golden image cannot be simulated here. The multiboot target was run on a small design only, the flash and MDIO pin timing is not constrained, and single errors corrected in the flash page buffer are not counted.
12. **Not built:** the hadronic-leakage veto that follows the first release (baseline: one engine and half a front end, 1,134 LUT4-equivalent, 1,414 flip-flops, 6 MULT18X18D, runs/27).
13. **The receive lag of the transmitters** (34 bits) is the figure measured through the behavioural I/O cell models. It sets the latency to 1,200 bit periods in simulation only.
14. **Physics.** Seeding on EM2 alone loses 32 % of 1-prong and 57 % of 3-prong taus, all of them without an EM2 cell above the seed threshold, and the jet efficiency on the measuring sample sits at the tuning limit of 0.040 (doc/physics.rst).
15. **Crossings on the current netlist.** Every timed clock pair is inside its bound on the routed seed 2 of c883834 (runs/30), but the landed RTL after it was not routed. The transmitter counts into the processing counters still pass a select and two adders in tau_core after the clk_lane to clk_proc crossing. A ctrl reset within two clk_proc cycles of a table request is not covered by the hold argument.
16. **Planted faults.** Row 4 (a dropped keep on a gearbox) is equivalent and stays listed, since all 32 IDDRX2F remain in its netlist. The output bench misses one transmitter mutant (the whole-frame wait after a phase load dropped), because a receiver locked to the old phase hunts only from the end of the last old frame (runs/15). The tables bench self-test caught 14 of its 15 rows on c883834 (runs/26): row 0 is caught by test H7 and row 7 by the gain tables' own check. Row 13 now names the hit compare as it reads since the registered hit, and rows 6 (read_now) and 13 were caught on 1f49fd5 (`make selftest ROWS=6,13`, 2 passed, 0 failed). The other rows were not run again. The pileup upset self-check passes 18 of 18 on 1f49fd5 after its port B address flip was moved to an issued read. Neither self-test is in CI, and the pileup planted-fault self-test (`make -C tb/unit/pileup selftest`) was not run.
17. **A lane reset still cuts the frame in flight.** The asynchronous reset stops the transmitter mid-frame. A window from inside the cut frame into the low line that follows can still pass the receiver's checks: one case for no-data frames, about 1 in 4,096 per sync pattern for data frames (runs/15). No test covers it.
18. **Line coverage.** The four top-level shards reach 93.1 % of the rtl/ lines with the tests of d8d4bb0 on the 1f49fd5 RTL (`make -C tb/top coverage`, runs/34), above the 90 % target, but seven files stay under 90 %: engine_front (66.9 %), grid_check (64.7 %), cfg_sync (75.6 %), spi_flash (84.9 %), reset_ctrl (86.5 %), mdio_master and proc_counters (88.9 %). The figure was not measured on the receiver of runs/33, unit benches are not merged into it, and the coverage run (about 2.7 hours on a loaded machine) is not in CI.
19. **Plain registers reloaded from protected state.** Some registers added for timing are single flip-flops reloaded every cycle from voted state: the per-unit configuration copies of the decoders, seed finder, engines and formatter, the Ethernet ring write port, the reply start address and the frame-length copy, the spy's reply, lane-group and select registers and its per-kind reply words, the table port's scrub result and registered reply data, the gain tables' per-table read addresses, write code and step terms, the registered clock-loss count, the deskew EBR's port A output register, the engine array's seed-fetch registers, the engines' calibration sum and part-1 strobe registers (runs/23), the transmitters' `sending`, tag and position flags, the receive MAC's `used`, eth_arp_udp's miss flags, the protocol's `accept_held` (runs/25) the reader's frame-group select copies (runs/24), and the receiver's map word, retag slot, CRC match flags and cell write stage and the lane array's held slip and count (runs/33). An upset in one lasts a cycle. In a configuration copy it can spoil the event in flight. In the ring write port it can write one stray byte into the unprotected receive ring. These upsets were argued in the run records, not simulated.
20. **Synchronizers were merged before 8d57235.** Synthesis merged identical `sync_bit` instances, so each triplicated `reset_sync` and the per-lane release stages of a side collapsed into one flip-flop pair in every netlist before the keep attribute, including the routed one of e4f946f. The triplication check did not report it.
21. **Reset releases are timed across the die.** The level synchronizers of the deskew reader, the register file and the transmitter-count toggles no longer take a reset, and the lane array, both transmitters, the reader and the engine array release from stages of their own (runs/24). nextpnr times every release and its `set_false_path` does nothing. A stage has no connection that pulls it towards its loads, so the placer leaves every stage in the top rows beside the clk_mon source, and the longest releases still start with a long wire (clk_proc 16.8 ns, clk_lane_r 14.9 ns on the seed 1 placement of 3160255). A tree of triplicated reset nodes with leaves inside the units brought every tree release under 8.9 ns, but stalled legalisation on two of three seeds, lengthened the wire of the third by 22 % and could not be classed by the upset campaign, so it was taken out again (runs/28).
22. **The spy buffer relies on its hold-off.** The cell buffer has no collision logic, so a read of a row in the clock of its capture write would return undefined data on the device. A simulation check stops such a read, and the tables bench reads every row at and around its write, but the behavioural RAM model returns the old word on a collision (runs/21).
23. **RAM collisions outside the spy are not checked in simulation.** The register file's counter visit after a ctrl reset read word 0 in the clock in which the initialization wrote it, which left lane 0's counters uncleared in the long run (fixed in 9788b91, runs/22). The behavioural RAM model returns the old word on such a collision, where the device's is undefined, and no general check looks for a read and a write of one address in one clock.
24. **The landed commit has no full clean-clone CI run.** The top-level build was fixed twice while landing (05a01ee, c061c71). On a clean clone, 05a01ee passed the ten targets up to the unit benches, failed the top-level build and simulation, and the short upset draw and planted-fault check were stopped. The top-level build of c061c71 and its four shards were then run in that clone by hand (status row above). `make ci` from a clean checkout of the landed commit, with the short upset draw and the planted-fault check together, was not run, and its time is not known.
