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

Whole-design synthesis figures come from commit 5e6d880 (`make synth`), place-and-route figures from the netlist of b963cf1 (runs/14), simulation figures from the CI run of 5e6d880 unless a line names another commit, and the rest from the runs recorded in `runs/`.

| Item | State | Figure, run |
|---|---|---|
| Bit-exact model, generator, vector cases | met | model tests 46 passed on 8ab0af6 |
| Top-level testbench against the model | met | 42 passed, 0 failed in the four shards of the CI run of 5e6d880 (setup tests counted in every shard): every output word, resets of each domain with reads inside the reset and the first access after it, late lanes at 100 and 170 ns, spy and counters against the model, back-to-back host traffic, a clock loss in both CLKDIVF phases and a mid-run configuration change |
| Latency identical for every event, under 3 µs | met in simulation | 1,200.78 bit periods (2.0013 µs) on both sides, spread 1 ps, across resets and a clock loss (CI run of 5e6d880) |
| Recovery within 1 ms after a clock loss | open | logic part about 64 µs in simulation (runs/15), but the assumed PLL lock time of 15 ms alone exceeds 1 ms |
| Eight candidate engines, seed i to engine i mod 8 | met | four front ends serve two engines each (runs/12); engine unit test 22 passed, 0 failed on 53877e3; veto baseline one engine and half a front end, 1,130 LUT4-equivalent, 1,350 flip-flops, 6 MULT18X18D |
| Whole-design synthesis | met | 68,289 LUT4-equivalent (81.6 %), 60,274 FF (72.1 %), 150 DP16KD, 120 MULT18X18D (5e6d880) |
| Three kept copies per protected bit | met | 204 protected registers, 5,323 bits, 15,969 flip-flops, 0 problems (5e6d880) |
| Configuration changes at one event boundary | met in simulation | `tb/unit/config` 46 passed on 53877e3; top-level config_change test |
| Place and route on the device | open | the eight-engine netlist of b963cf1 (68,629 LUT4-equivalent, 86 % of the logic cells after packing) did not finish routing on four seeds of router1 or two of router2, and the heap placer cannot legalize it (runs/14); placement estimates clk_proc 37 to 40 MHz against 90. Last routed figures, on the one-engine netlist of e739071: clk_proc 68.8, clk_lane_l 139.1, clk_lane_r 142.1, clk_eth 91.3 MHz, no hold violation (runs/11) |
| Every clock crossing bounded in the routed delays | open | the table port now captures its request (a9b7ee9), which removes the path through its address decode that runs/11 measured at 23.43 ns; no routed netlist of the current design exists to check the pairs again |
| Every unit a third faster than its clock out of context | open | cfg_sync (144.4 to 152.5 / 120 on 4c678c4) and host_block clk_proc (130.6 / 120 on fcb3452) now met (runs/10); open: lane_array 168.3 / 200, out_tx 167.4 / 200 (runs/15), host_block clk_eth 135.5 / 167, engine_array on seeds 1 and 3 only (142.0 best, 93.1 worst / 120, runs/12) |
| Upset campaigns | partly met | short draw 43 passed, 0 failed in the CI run of 5e6d880; self-check 7 of 7 (e457a63); full campaign on 5e6d880: 164 passed, 1 failed in 5,392 s, every protected flip-flop (15,969), table word and host word upset once, 800 datapath flips each changing at most the event in flight; slice 5 counted one quiet-sum flip twice (runs/09) |
| Four-state run, netlist smoke test, 90 % line coverage | partly met | every module compiles under Icarus and the four-state run passes (CI run of 5e6d880); the netlist smoke test passed on 6c5cbd7 for reset, PLL lock and host access only; coverage not measured |
| SPI flash master, multiboot layout, MDIO master | built | unit tests pass in the CI run of 5e6d880; the multiboot target was run on a small design only, and the device's fallback cannot be simulated |
| Physics figures | met | cuts chosen on seed 20261220, figures on seed 5 (doc/physics.rst) |
| CI time near 20 minutes | met | 1,071 s, 14 of 14 targets passed, on a clean clone of 5e6d880 with two nextpnr runs on the machine (doc/flow.rst) |

The requirements' LUT and EBR counts are estimates, and we report the synthesized figures beside them without padding or trimming the design. The rows are from runs/12 (commit 3b83944) except the engines, which are from ed73ac7.

| Unit | Estimate | Synthesized alone |
|---|---|---|
| lane receivers, alignment, CRC, deskew (32) | 13,440 | 19,143 |
| decode, gain and weight (32) | 9,600 | 4,358 (64 MULT18X18D) |
| grid store | 5,000 | 6,675 |
| seed finder | 3,500 | 4,715 |
| candidate engines (8) with four front ends | 13,600 | 10,081 (48 MULT18X18D against 80) |
| pileup | 2,500 | 5,172 |
| output formatter and transmitters | 2,000 | 2,975 |
| host, Ethernet, spy, scrub, voting | 5,000 | 15,876 (cfg_sync 4,600 of it, 4,312 on 47e3f94) |

## Known issues

Each item is open, with its reason.

1. **Place and route does not close.** The netlist of b963cf1 (68,629 LUT4-equivalent, 60,404 flip-flops, 86 % of the logic cells after packing) did not finish routing (runs/14). Router1 on four seeds fell much faster than on the eight-engine netlist of runs/13 but seed 1 still had 13,830 overused wires and seed 2 36,254 after three and a half hours, when they were stopped, and seeds 3 and 4 were stopped earlier, and two router2 runs rose again after a floor of 37,500 and 57,900. The heap placer cannot legalize the design. The placement estimates are clk_proc 37 to 40 MHz against 90 and the lane clocks 70 to 102 MHz against 150. The heat map names the proc reset net and the front ends' capture enables as the most overused nets on a die filled evenly. Local reset stages in every processing unit, no reset on datapath registers rewritten for every event, and replicated capture enables are the next changes, then a floorplan. The last routed figures are those of the one-engine netlist (runs/11), all failing: clk_proc 68.8, clk_lane_l 139.1, clk_lane_r 142.1 and clk_eth 91.3 MHz, with no hold violation.
2. **Area above the estimates.** The host row is 15,876 LUT4-equivalent against 5,000 (the processing configuration shadow of 752 bits with its atomic staging, 4,312 on 47e3f94), the pileup 5,172 against 2,500 (triplicated quiet sums, four protected history tables) and the lane receivers 19,143 against 13,440 (runs/12). The engines came down to 10,081 with the shared front ends, and the whole design to 81.6 % of the LUTs, which is still too full to route quickly.
3. **Every unit is not yet a third faster than its clock out of context.** lane_array reaches 168 MHz against 200 (runs/10), the transmitter 167 MHz against 200 (157 to 167 after the whole-frame fix of runs/15, 167 to 186 before), host_block 135.5 MHz on clk_eth against 167 (paths inside eth_arp_udp and from eth_mac_tx into the protocol), and engine_array misses 120 MHz on two seeds of four (93.1 and 125.3 on seeds 1 and 3, a density register through a pileup MULT18X18D placed far from it, runs/12).
4. **Recovery within 1 ms after a lost clock is not shown.** The device data sheet's PLL lock time is taken as an assumed 15 ms (not checked here), which alone exceeds 1 ms. The logic's own part is about 64 µs in simulation.
5. **Upset campaigns.** In the full campaign on 5e6d880, one flip of a quiet-sum copy raised the masked-upset count twice (slice 5, not traced), so `quiet_counted_at_most_once` fails there. (runs/09). The datapath draw changed 1 event in 20 flips, so its checks rest on little evidence, and it does not reach the engine schedules or the front-end captures (review rows F1 and F3). The side flags, class pipeline and band-sum LUT RAM of the quiet-sum copies are not public in the build and are never flipped.
6. **One voter per protected register.** All three copies reload through one kept voter (review row A6). A single flip-flop upset is masked, but a transient in that voter or in the shared next-state logic at a clock edge reaches all three copies. The mismatch flag compares parities, so an even number of flips in one copy is masked but not counted.
7. **The three copies of a protected register are not placed in separate regions.** Region constraints stalled nextpnr's refinement (runs/04) and were left out.
8. **An upset in the DELAYF tap** held in the I/O cell can spoil up to 9 events (7 seen in the lane unit test). The tap cannot be triplicated or read back.
9. **Configuration changes.** A staged lane_enable change already applies to the bad-lane flag and pileup push of the event before the named one. Two upsets in one staged word between the two swap steps, or in the two clocks before the first step, are flagged but not undone. Tags repeat every 16 events, so an apply must be written within 16 events of the named one.
10. **Release items not run:** 90 % line coverage, the smoke case of the top-level testbench on the synthesized netlist (the netlist test covers reset, PLL lock and one host access), the routed bounds of the deskew and output-buffer crossings, and long Verilator runs. The four-state run sends no traffic, and under Icarus the front ends' spacing check only prints.
11. **SPI flash and multiboot.** The device's fallback to the golden image cannot be simulated here. The multiboot target was run on a small design only, the flash and MDIO pin timing is not constrained, and single errors corrected in the flash page buffer are not counted.
12. **Not built:** the hadronic-leakage veto that follows the first release (baseline: one engine and half a front end, 1,130 LUT4-equivalent, 1,350 flip-flops, 6 MULT18X18D, runs/12).
13. **The receive lag of the transmitters** (34 bits) is the figure measured through the behavioural I/O cell models. It sets the latency to 1,200 bit periods in simulation only.
14. **Physics.** Seeding on EM2 alone loses 32 % of 1-prong and 57 % of 3-prong taus, all of them without an EM2 cell above the seed threshold, and the jet efficiency on the measuring sample sits at the tuning limit of 0.040 (doc/physics.rst).
15. **Crossings not yet shown bounded on a routed netlist.** The table port now captures its request, so only the capture's load multiplexer lies after the clk_ctrl to clk_proc crossing (runs/11 had 23.43 ns through the address decode). The transmitter counts into the processing counters still pass a select and two adders in tau_core after the clk_lane to clk_proc crossing, and cfg_sync decodes the held transfer fields in clk_proc in the cycle it loads them. A ctrl reset within two clk_proc cycles of a table request is not covered by the hold argument.
16. **Planted faults.** Row 4 (a dropped keep on a gearbox) is equivalent and stays listed, since all 32 IDDRX2F remain in its netlist. The output bench misses one transmitter mutant (the whole-frame wait after a phase load dropped), because a receiver locked to the old phase hunts only from the end of the last old frame (runs/15).
17. **A lane reset still cuts the frame in flight.** The asynchronous reset stops the transmitter mid-frame. A window from inside the cut frame into the low line that follows can still pass the receiver's checks: one case for no-data frames, about 1 in 4,096 per sync pattern for data frames (runs/15). No test covers it.
18. **Top-level test order.** Each shard starts its tests from the state after the case play, so orders such as the control reset after the proc reset run only in `make -C tb/top long`, which was not run on this commit.
