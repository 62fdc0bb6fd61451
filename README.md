# Level-1 tau finder

SystemVerilog image of a radiation-tolerant Level-1 tau finder for a calorimeter trigger board on an ECP5 LFE5U-85F, speed grade 8, CABGA381. It takes 1,536 supercells per event on 32 LVDS lanes at 600 Mb/s, one event per microsecond, finds up to 16 tau seeds, forms isolation, pileup-subtracted energy, ratios and cuts, and sends candidates on 8 LVDS lanes with a fixed latency of L = 1,380 bit periods (2.300 µs) plus the reference lane's DELAYF delay, 1,379 to 1,382 bit periods in all. A host reaches it over RGMII Ethernet.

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

This is what `.ci/run` calls. It runs the pin-plan and flow-check tests, lint, the model tests, the four-state Icarus run, the unit testbenches, the top-level testbench in five shards, the short upset draw, whole-design synthesis, the netlist triplication check, the constraint check, pack, and the planted-fault check, and closes with a line `N passed, N failed`. Each check starts as soon as the checks it needs have ended (doc/flow.rst).

The full-size flow runs outside CI: `make pnr` (committed seed), `make release` (four seeds side by side, out-of-context timing per unit, bitstream) and `make results` (every result again from committed files in a fresh build folder). The full upset campaigns (`make -C tb/upset full`), the netlist smoke test (`make -C tb/netlist`), the unit areas (`flow/unit_area.py`) and the multiboot image (`make -f flow/multiboot.mk multiboot`, after a passing `make release`) also run outside CI.

## Status

Whole-design synthesis, triplication and pack figures come from the RTL of 8e0d583, the last commit that changes the RTL's logic. Its layout, with the floorplan of d542abe that binds the receivers' request flip-flops and leaves the deskew RAMs free, did not finish routing on any release seed, so the routed figures are still those of 73dd3e7 (runs/45, runs/42). Unit figures come from the runs named in each row. Later commits change tests and documents, and the top-level and unit-bench figures come from the clean-clone CI of b7d4437 (56 top-level tests passed, host bench 236 passed, flow tests 92 passed). db83803 and 8e0d583 pass the deskew reader's lane-bad flags through two triplicated registers and take two logic levels out of eth_mac_rx's next-state paths, so host_block's clk_eth_rx and lane_array's clk_proc meet their out-of-context targets on every seed (runs/45). The rest comes from the runs recorded in `runs/`.

| Item | State | Figure, run |
|---|---|---|
| Bit-exact model, generator, vector cases | met | model tests 64 passed on 3fe04b4, with the cases of config_proc_reset and config_ctrl_reset written by their generators; a lane that reloads its DELAYF is out for a fixed number of frames at every tap, in the receiver, the model and the testbench alike (runs/22) |
| Top-level testbench against the model | met | 56 passed, 0 failed in the five shards of `make ci` in a clean clone of b7d4437, with the RTL of 8e0d583: every output word, resets of each domain with reads inside the reset and the first access after it, late lanes at 100 and 170 ns, spy and counters against the model, back-to-back host traffic, a clock loss in both CLKDIVF phases with every candidate after the recovery inside the loaded cuts, a mid-run configuration change of the cuts and pileup factors and one of core_d2 and iso_d2, every event after a proc reset on the written configuration or without data (config_proc_reset), a ctrl reset that cancels an armed apply (config_ctrl_reset), counter clears taken in the cycle of their word's visit (counter_clear), counts across resets (reset_counts), ARP and the request rules, the flash and MDIO masters at the pins, and planted SECDED errors in the gain and history tables with the scrubber (doc/verification.rst); on a43ad85 the new checks fail (45 passed, 4 failed with the configuration tests, and counter_clear and reset_counts each failing in their shard); the unsharded long run `make -C tb/top long` passed on ab0c92f (34 passed, 0 failed) and was not run on the one-port design |
| Latency identical for every event, under 3 µs | met in simulation | 1,380.7800 to 1,380.7806 bit periods (2.3013 µs) on both sides across resets and a clock loss in the clean-clone CI of b7d4437, with the reference lanes at tap 86, inside the 1,379 to 1,382 bit periods that the 128 DELAYF taps allow around L (doc/specification.rst, Latency); L was raised from 1,200 bit periods because one window port writes the output buffer 32 cycles later (review row W4, runs/41) |
| Recovery within 1 ms after a clock loss | open | logic part from the three PLL locks to the first event on the restored configuration about 90 µs with every enabled lane back and about 258 µs with an enabled lane dead, derived from the specification's steps; the top-level clock-loss test measured 89.4 µs from the clock's return to the first aligned output at b201121, with events held until cfg_valid; the dead-lane case is not measured; the assumed PLL lock time of 15 ms alone exceeds 1 ms |
| Eight candidate engines, seed i to engine i mod 8 | met | four front ends serve two engines each (runs/12) on one window bus, four parts per seed (runs/41); engine unit test 30 passed, 0 failed on 7ad9fba; cand_engine alone 547 LUT4-equivalent, 764 flip-flops, 6 MULT18X18D on 7ad9fba, and with half a front end 1,138 LUT4-equivalent, 1,440 flip-flops, 6 MULT18X18D on fdc0b33, the veto baseline (runs/41) |
| Whole-design synthesis | met | 70,097 LUT4-equivalent (83.8 %), 64,762 FF (77.4 %), 118 DP16KD, 120 MULT18X18D, 10 DCCA on 8e0d583, 73,434 TRELLIS_COMB (87.8 %) after packing (runs/45); 9a263ce: 70,130, 64,697 and 73,475 (runs/44); 73dd3e7: 70,150, 64,601 and 73,495; 16a2465: 73,628, 65,940 and 77,013 (92.1 %) (runs/41, runs/42) |
| Three kept copies per protected bit | met | 364 protected registers, 6,166 bits, 18,498 flip-flops, 0 problems on 8e0d583 (`make tmr-check`) |
| Configuration changes at one event boundary | met in simulation | boundary two cycles ahead of the read of cell 0, one copy per unit (runs/10), each group of eight shadow words swapping from its own triplicated copy of the plan (runs/19); `tb/unit/config` 52 passed with 8 of 8 planted faults caught (runs/19); the top-level config_change test runs a case on the smoke case's tables that fails with the swap one clock early (events 10 and 12) or late (event 22) (runs/17); config_distances changes core_d2 and iso_d2 for event 11 in mid-traffic, matches the model event by event with the engine array's settings check compiled in, and fails on event 10 alone with the apply one event early (doc/verification.rst); after a proc reset or a clock loss the reader sees no enabled lane until cfg_valid, so config_proc_reset finds every event after the reset on the written configuration or without data, where a43ad85 ran 30 events on the power-up defaults; a ctrl reset parks the copy's request at the acknowledge level, and config_ctrl_reset and `tb/unit/config` (54 passed, 0 failed on 3fe04b4) find the staged set never applied after a ctrl reset at either request level of the arming word |
| Place and route on the device | open | the RTL of 8e0d583 (87.8 % of the logic cells) placed with the committed options and the floorplan of d542abe on seeds 3, 6, 13 and 14 side by side, and once more without a floorplan, every seed through legalisation and refinement; router1 had finished no seed when this was written: 125,603 and 69,078 of about 322,900 arcs were left on seeds 3 and 14 after about 13,200 s, and seeds 6 and 13 were stopped after 2,038 to 3,540 s with 226,276 to 270,358 left, so the new layout has no routed figure and the release gate fails with no result on any seed (runs/45); 9a263ce with the deskew RAMs bound did not finish routing either (runs/44); 73dd3e7 routed on the same seeds (runs/42): seed 3 in 7,210 s with clk_proc 97.9 / 90, clk_eth 135.3 / 125, clk_eth_rx 167.6, clk_ctrl 69.0 and clk_mon 127.4 passing and clk_lane_l 109.7 / 150 and clk_lane_r 95.4 / 150 failing, seed 14 in 5,879 s with clk_proc 89.3, clk_eth 117.7, clk_lane_l 141.3 and clk_lane_r 129.3 failing, seeds 13 and 6 in 13,493 and 14,194 s with clk_proc 80.5 and 84.1 and both lane clocks (118.0 to 129.6) failing, no hold violation on any seed, all ten DCCA nets on global networks, and `flow/release_gate.py` failing all four; e0f897d routed on seeds 13 and 3 (runs/41) |
| Every clock crossing bounded in the routed delays | open | not measured on the layouts of 9a263ce and 8e0d583, which did not finish routing (runs/44, runs/45); on 73dd3e7 all 22 clock pairs are inside their one-period bound on seed 13 and 21 on seeds 3, 6 and 14 (runs/42); clk_ctrl to clk_proc, from the configuration copy's transfer register, is 8.95 to 9.88 ns against 11.11 on seeds 3, 13 and 14 and 11.52 ns on seed 6, where the handshake gives two clk_proc cycles; clk_mon to clk_lane_r is 7.54 ns against 6.67 on seed 3 and clk_mon to clk_lane_l 10.84 ns on seed 14, each into a later stage of a reset synchronizer whose input equals its reset value until the second lane clock after the release; clk_proc to clk_ctrl is 6.10 to 6.84 ns against 25.00 |
| Every unit a third faster than its clock out of context | open | on 8e0d583, seeds 1 to 4 (runs/45): host_block clk_eth_rx 171.1, 183.6, 197.5 and 184.0 / 167 (met on every seed, where db5f5b1 missed seeds 2 and 4), lane_array clk_proc 129.4, 132.9, 124.3 and 128.2 / 120 (met on every seed, where db5f5b1 missed seed 3), clk_lane_r 201.1 to 216.6 / 200 and clk_lane_l 208.6, 198.8, 201.0 and 202.3 / 200 (seed 2 misses, where db5f5b1 met 203.7 to 215.0), deskew_reader 137.9 to 141.3 / 120, eth_mac_rx 173.4 to 190.4 / 167, lane_rx 216.1 to 229.4 / 200, cfg_sync 164.2 to 188.9 / 53.3 (clk_ctrl) and 142.1 to 145.9 / 120 (clk_proc), host_block clk_proc 128.4 to 139.5 / 120, clk_eth 146.1 to 153.3 / 167 (every seed misses, as before), clk_ctrl and clk_mon met; on 80f3a8d, seeds 1 to 4 (runs/42): out_formatter 152.1 to 156.8 / 120, eth_rx_buffer 191.2 to 199.2 / 167, ctrl_regs 72.8 to 77.6 / 53.3; on f017bd4, seeds 1 to 4 (runs/41): deskew_reader 139.0, 135.4, 134.4 and 136.4 / 120; on abc1d18, seeds 1 and 2: out_tx 206.5 and 200.7 / 200, grid_store 135.8 and 136.5 / 120, engine_array 124.4 and 133.8, spy 153.1 and 149.2; on 16a2465, seeds 1 to 4 (runs/40): grid_store 120.7 to 136.0 / 120, eth_arp_udp 183.9 to 198.5 / 167; earlier runs met: out_tx (201.5 to 209.0 / 200 on four seeds, runs/25), engine_array (138.6 and 143.5 / 120), gain_tables (142.7 and 142.6), table_port (135.0 and 135.9), proc_counters (139.5 and 140.8), pileup (133.8 and 133.9, runs/19), the other table units (runs/10); on the RTL of 519abd4, seeds 1 to 4: spy 145.6 to 147.8 / 120 (runs/38); reset_ctrl clk_mon 168.2 to 174.9 / 82.7 (runs/37). Out of context every DCCA is read as a plain connection, because nextpnr stops on the reset DCCAs there (runs/37) |
| Upset campaigns | partly met in simulation | full campaign on the RTL and netlist of b0c3cc6 (`make -C tb/upset full PARALLEL=7`, 4,904 s): 28 of 28 campaign checks and the top-level testbench check (5 passed, 0 failed) in each of the six protected slices, every one of the 18,372 protected flip-flops and every table, host and counter word upset once; its datapath run failed (185 passed, 2 failed), stopped by the engine array's settings check after a flip of the reader's cs_first (item 5); short draw 48 passed, 0 failed in `make ci` on 7ad9fba, f017bd4, 663e16b, 3fe04b4 and b7d4437; full campaign on the RTL and netlist of 16a2465 (`make -C tb/upset full PARALLEL=6`, six protected slices side by side, 4,572 to 4,708 s each): 28 of 28 campaign checks and the top-level testbench check (5 passed, 0 failed) in every slice, every one of the 18,369 protected flip-flops and every table, host and counter word upset once, the quiet-sum copy flips that changed a pushed word counted once (503 of the 1,077 changed no pushed word, which the campaign allows, because a copy register holds a cell only in some cycles); its datapath run had not ended when this was written; datapath run on db95510 with collisions counted (`run.py --only-datapath`): 800 flips (402 SECDED words, 398 flip-flops), 31 events changed, each by one flip and only the event in flight, no uncorrectable word, 128 block RAM collisions after flips listed (7 passed, 0 failed); full campaign on 34685c6 183 passed, 0 failed (runs/09) |
| Four-state run, netlist smoke test, 90 % line coverage | partly met | every module compiles under Icarus and the four-state run passes; the smoke case of the top-level testbench on the synthesized netlist (`make -C tb/netlist smoke`) failed on 4a0bfb7 (6 passed, 2 failed) and passes on 5211379, 16a2465, b0c3cc6, 73dd3e7 and 8e0d583 (8 passed, 0 failed each, latency 1,380.7800 to 1,380.7806 bit periods on 8e0d583 after a build of 1,871 s and 1,379 s of simulation beside four routing runs, runs/45) and was not run on 9a263ce, item 10; line coverage of the four top-level shards 93.1 % (2,982 of 3,202 rtl/ lines) on the RTL of d42aa5d (`make -C tb/top coverage`); 86.5 % on c883834 (runs/26) |
| SPI flash master, multiboot layout, MDIO master | built | unit tests pass; the MDIO master keeps the line released for one more MDC period after a read frame, and the MDIO bench's write right after a read with the PHY at its 300 ns limit fails on a43ad85 (two drivers for 25 ns) and passes on 663e16b; by default the multiboot target packs only the configuration that a passing release recorded, and its flow test (`flow/tests/test_multiboot_release.py`) fails 7 of 7 on ebce574 and passes on bc614f1 (runs/43); the target was run on a small design only, and the device's fallback cannot be simulated |
| External interface timing budgets | open | doc/interface.rst, I/O timing: the MDIO and flash margins are shown less the pin delays, and the RGMII and LVDS margins cannot be shown, because the data sheet's switching tables were not available and nextpnr times no pin path (item 26) |
| Physics figures | met | cuts chosen on seed 20261220, figures on seed 5 (doc/physics.rst) |
| CI time near 20 minutes | open | a clean clone of b7d4437 passed 14 of 14 targets in 3,636 s (`.ci/run` with an empty HOME) beside four to eight routing runs and seven host-bench builds (runs/45); e4f5f9b in 2,285 s beside six nextpnr runs, 3fe04b4 in 2,095 s beside four routing runs, and c6930b4 in 2,061 s beside four placements (runs/44); f017bd4 took 1,327 s on a machine without other runs |

The requirements' LUT and EBR counts are estimates, and we report the synthesized figures beside them without padding or trimming the design. The rows are from `flow/unit_area.py` on 6d6eaca, whose synthesized logic 16a2465 keeps (runs/40), and on 7ad9fba with one window port (runs/41). The causes of every row above one and a half times its estimate are in runs/40.

| Unit | Estimate | 16a2465 | 7ad9fba |
|---|---|---|---|
| lane receivers, alignment, CRC, deskew (32) | 13,440 | 20,578 | 20,578 |
| decode, gain and weight (32) | 9,600 | 4,436 | 4,436 (64 MULT18X18D) |
| grid store | 5,000 | 10,030 (64 DP16KD) | 6,356 (32 DP16KD) |
| seed finder | 3,500 | 4,715 | 4,715 |
| candidate engines (8) with four front ends | 13,600 | 9,774 | 9,784 (48 MULT18X18D against 80) |
| pileup | 2,500 | 5,556 | 5,556 |
| output formatter and transmitters | 2,000 | 3,027 | 3,041 |
| host, Ethernet, spy, scrub, voting | 5,000 | 15,271 | 15,282 (cfg_sync 4,487 of it) |

## Known issues

Each item is open, with its reason.

1. **Place and route does not close.** The last routed result is that of 73dd3e7 (runs/42), whose netlist fills 87.9 % of the logic cells after packing. On the committed seed 3 it routed in 7,210 s of router1 with clk_proc (97.9 / 90 MHz) and clk_eth (135.3 / 125) met, but clk_lane_l at 109.7 and clk_lane_r at 95.4 / 150 MHz. Seed 14 gave clk_proc 89.3, clk_eth 117.7, clk_lane_l 141.3 and clk_lane_r 129.3, and seeds 13 and 6 missed clk_proc (80.5 and 84.1 MHz) and both lane clocks (118.0 to 129.6 MHz), so no seed passed the release gate, and hold met on every seed. Every lane-clock miss there ended on one long wire inside a receiver spread across the die: a copy of its protected state far from its voter, or a local reset stage running across the die into a tap synchronizer or data register (4.2 to 6.2 ns on one wire). The RTL of 9a263ce gives each receiver's reset a root of clk_mon flip-flops that `flow/floorplan.py` binds beside the lane's pin (runs/44). With each lane's deskew RAM bound beside its pin as well, its layout had not finished any release seed after about 11,000 s of router1, and router2's heatmap put most of the added overuse on the RAMs' read buses, so the floorplan binds the request flip-flops alone since d542abe. The layout of 8e0d583 with that floorplan, and a second one without any floorplan, routed no faster (runs/45). When this was written, 125,603 and 69,078 of about 322,900 arcs were left on seeds 3 and 14 after about 13,200 s of router1 (98,020 and 75,773 after 11,500 and 11,900 s without a floorplan), where 73dd3e7 had finished seed 3 in 7,210 s and seed 14 in 5,879 s, and seeds 6 and 13 of both layouts routed fewer than 20,000 arcs net in their last 1,400 to 1,900 s and were stopped. So no routed figure, crossing check or release gate verdict exists for the mend of the receivers. The netlist of 73dd3e7, placed again on seed 3 with its own Makefile beside these runs, left 197,519 arcs after about 600 s and 116,858 after about 2,700 s, against 154,682 and 56,387 in runs/42 and 203,771 and 150,549 for 8e0d583 without a floorplan, so on this machine most of the slowdown is not in the netlist, and the rest follows the placement. Its placement still ends with less wire (760,179 against 857,628 without a floorplan on 8e0d583), and the strict legaliser moved the cells of 8e0d583 further on every seed, most on seeds 6 and 13, whose routing stalled. We suspect the receivers' added control sets, but did not test it (runs/45). The netlist of e0f897d routed on seeds 13 and 3 with clk_proc 88.2 and 85.0 MHz (runs/41), and 5211379, at 93.6 %, did not route (runs/39). The static placer's strict legalisation stalls on some seeds and netlists (seeds 7 and 8 of 5211379, seeds 3 and 13 of 16a2465, seed 1 of 4a0bfb7, seeds 2, 4, 5, 9 and 11 of d42aa5d), and its cause was not traced, because the installed nextpnr has no symbols. router2 diverges after five iterations (runs/36).
2. **Area above the estimates.** On 7ad9fba the whole design is 70,047 LUT4-equivalent (83.7 %) and 64,533 flip-flops (77.2 %), against the requirements' 54,640. The host row is 15,282 against 5,000 (the processing configuration's triplicated shadow of 752 bits and its staging set of two parity copies, 4,487, and the register file, 2,753), the pileup 5,556 against 2,500 (triplicated quiet sums and four protected history tables), the lane receivers 20,578 against 13,440 and the output row 3,041 against 2,000 (runs/40, runs/41). Protection costs about two LUT4 per protected bit beyond its logic, about 12,000 for the 6,124 bits. A search of the lane receivers, deskew reader, host block, grid store, seed finder and pileup for cost that the function and protection do not need removed about 1,300 (runs/40), and the single window port of 7ad9fba took the grid store from 10,030 to 6,356 and from 64 to 32 DP16KD (runs/41). The causes of every row above one and a half times its estimate are in runs/40.
3. **Every unit is not yet a third faster than its clock out of context.** On 8e0d583 (runs/45) host_block meets clk_eth_rx (171.1 to 197.5 MHz against 167) and lane_array meets clk_proc (124.3 to 132.9 MHz against 120) on every seed. The deskew reader's lane-bad flags pass a first triplicated register that loads every clock beside the status check, so the seven levels of the decode and check no longer end on the long wire to the pileup, and eth_mac_rx forms each pointer and count with one adder whose operands are picked ahead of it, which leaves five logic levels on its worst path (5.85 ns on seed 1). lane_array's clk_lane_l now misses on seed 2 by 0.6 % (198.8 MHz against 200, where db5f5b1 gave 210.7) in a receiver's state logic that this work leaves alone, a voter and three LUTs with 3.91 ns of routing, and lane_rx alone meets 216.1 to 229.4 MHz. host_block clk_eth reaches 146.1 to 153.3 MHz on 8e0d583 and 143.8 to 155.3 MHz on db5f5b1. On 16a2465 host_block clk_eth reaches 142.1, 146.2, 145.2 and 157.7 MHz against 167, against 150.9 to 163.8 on 24ded9b (runs/37). The worst paths of seeds 1 to 3 lie in units that 16a2465 does not change (eth_rx_buffer's decode of its commit synchronizers, the bus_bridge state, the host_protocol state), each with 4.7 to 5.4 ns of routing, so we read the drop as placement, as seeds move by up to 13 MHz between netlists with the same clk_eth logic (runs/37), but it was not shown. On 24ded9b the worst clk_eth path of seeds 1, 3 and 4 was eth_arp_udp's header compare, from the byte position register through six or seven LUTs into its ARP and IP decision flags. Three attempts on clk_eth have missed: the design of 24ded9b and two reworks of the Ethernet units that were timed and not landed. The first gave 151.5 to 173.2 MHz (runs/35). The second made the frame unit one-hot and gave 158.3 to 164.6 MHz, its worst path then in the protocol's state mismatch tree, but it added plain registers and a mutant the bench cannot catch (runs/37). Since the reset DCCAs of d42aa5d, nextpnr stops on host_block out of context (router1 on an assertion), so `make ooc` reads every DCCA as a plain connection and times the global resets to every flip-flop.
4. **Recovery within 1 ms after a lost clock is not shown.** The device data sheet's PLL lock time is taken as an assumed 15 ms (not checked here), which alone exceeds 1 ms. The logic's own part, from the three PLL locks to the first event on the restored configuration, is about 90 µs with every enabled lane back and about 258 µs with an enabled lane dead, because the reader then waits 200 events before it aligns (doc/specification.rst, Recovery). Both figures are derived. The top-level clock-loss test measured 89.4 µs from the clock's return to the first aligned output at b201121, and the dead-lane case is not simulated.
5. **Upset campaigns.** The full campaign of 16a2465, like that of 4a0bfb7, counted every protected flip once in all six slices and passed its top-level testbench check in each, but its datapath run had not ended when this was written, so the datapath figures below are of db95510. Its datapath run stopped on a block RAM collision that a flipped reader index caused, so datapath runs now count such collisions (`+collision_count`) and list them without judging them, and the datapath run of db95510 listed 128 after 800 flips. The model returns the old word there, where the device's is undefined, so what the device would read at those collisions is not compared. The receiver's six state registers per lane of runs/33 were flipped in the full campaign of 4a0bfb7. The flag that keeps a quiet difference to one count per push (`quiet_seen`) is a plain flip-flop and is not flipped. The copies of the `reset_sync` stages are not flipped either. The datapath draw changes 31 events in 800 flips, so its checks rest on little evidence, and it does not reach the engine schedules or the front-end captures (review rows F1 and F3). The side flags, class pipeline and band-sum LUT RAM of the quiet-sum copies are not public in the build and are never flipped. The full campaign of b0c3cc6, the one-port design, passed its six protected slices, but its datapath run stopped at 7,369 µs: a flip of the reader's cs_first at 7,367.7 µs started a second event inside one and toggled the grid's write buffer, the event's writes then met the reads of the event before in all 32 banks (128 collisions listed), and the engine array's check stopped the run on a density change inside an event's windows. The simulation checks that stop a run (the engine array's settings check, the front ends' and engines' part checks, the formatter's order check) are not counted apart in the datapath run as the collisions are, so the datapath figures are still those of db95510. The window reads of an event reach into the next event's cell period, with two ports as with one, so a stray cs_first can spoil the event whose windows are being read as well as the event in flight. This was found by the campaign and not analysed further.
6. **One voter per protected register.** All three copies reload through one kept voter (review row A6). A single flip-flop upset is masked, but a transient in that voter or in the shared next-state logic at a clock edge reaches all three copies. The mismatch flag compares parities, so an even number of flips in one copy is masked but not counted.
7. **The three copies of a protected register are not placed in separate regions.** Region constraints stalled nextpnr's refinement (runs/04) and were left out.
8. **An upset in the DELAYF tap** held in the I/O cell can spoil up to 9 events (8 seen in the lane unit test, runs/22). The tap cannot be triplicated or read back.
9. **Configuration changes.** A staged lane_enable change already applies to the bad-lane flag and pileup push of the event before the named one. Two upsets in one staged word between the two swap steps, or in the two clocks before the first step, are flagged but not undone. Tags repeat every 16 events, so an apply must be written within 16 events of the named one. The engines take the result words with each seed's settings (review row W7), and the engine array's check that they and the densities do not change between win_start and the settings of seed 15 runs at the top level in config_distances, which changes core_d2 and iso_d2 at an event boundary in mid-traffic. The swap falls 9 cycles after the last sample of the event before and 21 cycles before the first sample of the next (doc/verification.rst). After a proc reset or a clock loss the reader sees no enabled lane until the first whole copy has been swapped, so that swap comes before the first event and no event runs on the defaults (outputs aligned again 63.4 µs after a proc reset command and 89.4 µs after a clock's return, b201121). A ctrl reset cancels a swap held for its event from the first clk_ctrl cycle after its release, so a swap whose event falls within about 0.6 µs of the ctrl reset command is still made, which was reasoned from the reset controller's timing and not simulated. config_proc_reset uses a case without pileup subtraction, and the clock-loss test only requires every candidate to pass the loaded cuts, so a wrong pileup factor, weight or seed threshold after a reset that still passes the cuts would not be caught there.
10. **Netlist against RTL.** Until 5211379 `grid_rotate` indexed with `5'(i - STEP)` and `5'(i + STEP)`, signed 5-bit values that the slang frontend of yosys reads as out of range (x) from 16 to 31, while Verilator wraps them. On the netlist of 4a0bfb7 the smoke case of the top-level testbench (`make -C tb/netlist smoke`) lost the candidates of all 16 frames that carry any and four spy result words (6 passed, 2 failed), and `grid_store` synthesized alone differed from its RTL in 2,393 of 3,200 window cycles. With the index cast through `unsigned'` (5211379) the smoke case passes on the netlist (8 passed, 0 failed on the netlists of 5211379 and 16a2465, doc/verification.rst). A search of rtl/ for sized casts, `int'` casts and signed variables inside index expressions found no other signed narrow index: the remaining `int'` casts widen unsigned values, and the signed values of grid_sequencer are compared, not used as indices. The reading of such an index that the language standard requires was not settled. The smoke case on the netlist is not in CI (a 30-minute build). Release items not run: the routed bounds of the deskew and output-buffer crossings, and long Verilator runs at the stated rates. The four-state run sends no traffic, and under Icarus the front ends' spacing check only prints.
11. **SPI flash and multiboot.** The device's fallback to the golden image cannot be simulated here. The multiboot target was run on a small design only. It packs by default only the configuration that a passing release recorded, and no release of the design has passed yet (item 1), so it stops there until one does. A golden image named with `GOLDEN=` is packed as given, without a record of where it came from. The record ties the routed configuration's bytes, not the netlist, so a signed-off configuration is still packed after a later synthesis without a new release. Single errors corrected in the flash page buffer are not counted.
12. **Not built:** the hadronic-leakage veto that follows the first release (baseline: one engine and half a front end, 1,138 LUT4-equivalent, 1,440 flip-flops, 6 MULT18X18D on fdc0b33, runs/41; the seed's distances added since, 8 flip-flops per engine, are not in it).
13. **The receive lag of the transmitters** (34 bits) is the figure measured through the behavioural I/O cell models. It sets L to 1,380 bit periods in simulation only.
14. **Physics.** Seeding on EM2 alone loses 32 % of 1-prong and 57 % of 3-prong taus, all of them without an EM2 cell above the seed threshold, and the jet efficiency on the measuring sample sits at the tuning limit of 0.040 (doc/physics.rst).
15. **Crossings.** The layouts of 9a263ce and 8e0d583 did not finish routing, so their crossings were not checked (runs/44, runs/45). On seeds 3, 6 and 14 of 73dd3e7 21 of 22 timed clock pairs are inside their one-period bound. clk_mon to clk_lane_r is 7.54 ns against 6.67, into the reset pin of the second stage of one copy of the right lane array's two-stage reset synchronizer, and on seed 14 clk_mon to clk_lane_l is 10.84 ns into the last stage of receiver 0's four-stage synchronizer (runs/42). The input of such a stage equals its reset value until the second lane clock after the release, so a release that arrives within two lane periods gives the same result, but the check applies one period and fails both seeds. Seed 13 has every pair inside its bound. clk_ctrl to clk_proc, from the configuration copy's transfer register into the shadow, is 9.72, 8.95 and 9.88 ns on seeds 3, 13 and 14 against 11.11, and 11.52 ns on seed 6 (11.31 on seed 3 of e0f897d). That register is held from before its request toggles until the acknowledge, which comes through a two-stage synchronizer, so the data has two clk_proc cycles, but the check applies one. The transmitter counts into the processing counters still pass a select and two adders in tau_core after the clk_lane to clk_proc crossing. A ctrl reset within two clk_proc cycles of a table request is not covered by the hold argument.
16. **Planted faults.** Row 4 (a dropped keep on a gearbox) is equivalent and stays listed, since all 32 IDDRX2F remain in its netlist. The output bench misses one transmitter mutant (the whole-frame wait after a phase load dropped), because a receiver locked to the old phase hunts only from the end of the last old frame (runs/15). The tables bench self-test caught 14 of its 15 rows on c883834 (runs/26): row 0 is caught by test H7 and row 7 by the gain tables' own check. Row 13 now names the hit compare as it reads since the registered hit, and rows 6 (read_now) and 13 were caught on 1f49fd5 (`make selftest ROWS=6,13`, 2 passed, 0 failed). The other rows were not run again. The pileup upset self-check passes 18 of 18 on 1f49fd5 after its port B address flip was moved to an issued read. The pileup planted-fault self-test (`make -C tb/unit/pileup selftest`) caught all 8 of its rows on f580cd5 (8 passed, 0 failed). Rows 1 and 5 name the bad-lane mask and the band-start sum as they now read, and row 2 (the top exponent widened with 2'd1) is caught only by the bench's second model trace, whose ceilings of 1000 and 900 let quiet codes reach 768 and above. The reference and upset benches still run with ceilings of 100 and 700. Neither self-test is in CI, because each row is a full Verilator build.
17. **A lane reset still cuts the frame in flight.** The asynchronous reset stops the transmitter mid-frame. A window from inside the cut frame into the low line that follows can still pass the receiver's checks: one case for no-data frames, about 1 in 4,096 per sync pattern for data frames (runs/15). The release sweep of the output bench meets such windows by chance. With 1,320 bit periods its `release_3` took a data frame of lane 2 cut at its bit 234 whose CRC over the zeros that follow is 0x000, and the sweep failed this way in 13 of 32 runs on Verilator seeds 1 to 8 (`+verilator+seed+N`, slips 0 to 3), and in 5 of 32 at 1,200 bit periods, where the default seed passed. The sweep now counts such windows apart and lists them, and `make -C tb/unit/output release_strict` judges them: 27 passed, 5 failed at 1,380 bit periods on 7ad9fba. Every other error of the sweep still fails it (runs/41).
18. **Line coverage.** The four top-level shards reach 93.1 % of the rtl/ lines on the RTL of d42aa5d (2,982 of 3,202, `make -C tb/top coverage`), above the 90 % target, but seven files stay under 90 %: engine_front (66.9 %), grid_check (64.7 %), cfg_sync (75.6 %), spi_flash (84.9 %), reset_ctrl (86.5 %), mdio_master and proc_counters (88.9 %). Unit benches are not merged into the figure, the collision check added after it is not in it, and the coverage run (about 3.1 hours on a loaded machine) is not in CI.
19. **Plain registers reloaded from protected state.** Some registers added for timing are single flip-flops reloaded every cycle from voted state: the per-unit configuration copies of the decoders, seed finder, engines and formatter, the Ethernet ring write port, the reply start address and the frame-length copy, the spy's reply, lane-group and select registers and its per-kind reply words, the table port's scrub result and registered reply data, the gain tables' per-table read addresses, write code and step terms, the registered clock-loss count, the deskew EBR's port A output register, the engine array's seed-fetch registers, the engines' calibration sum and part-1 strobe registers (runs/23), the transmitters' `sending`, tag and position flags, the receive MAC's `used`, eth_arp_udp's miss flags, the protocol's `accept_held` (runs/25) the reader's frame-group select copies (runs/24), and the receiver's map word, retag slot, CRC match flags and cell write stage and the lane array's held slip and count (runs/33). An upset in one lasts a cycle. In a configuration copy it can spoil the event in flight. In the ring write port it can write one stray byte into the unprotected receive ring. These upsets were argued in the run records, not simulated.
20. **Synchronizers were merged before 8d57235.** Synthesis merged identical `sync_bit` instances, so each triplicated `reset_sync` and the per-lane release stages of a side collapsed into one flip-flop pair in every netlist before the keep attribute, including the routed one of e4f946f. The triplication check did not report it.
21. **Reset releases are timed across the die.** The level synchronizers of the deskew reader, the register file and the transmitter-count toggles take no reset, and the lane array and both transmitters release from stages of their own (runs/24). nextpnr times every release and its `set_false_path` does nothing. A stage has no connection that pulls it towards its loads, so the placer leaves every stage in the top rows beside the clk_mon source, and the longest releases still start with a long wire (clk_proc 16.8 ns, clk_lane_r 14.9 ns on the seed 1 placement of 3160255). A tree of triplicated reset nodes with leaves inside the units brought every tree release under 8.9 ns, but stalled legalisation on two of three seeds, lengthened the wire of the third by 22 % and could not be classed by the upset campaign, so it was taken out again (runs/28). Since 4a0bfb7 rst_proc, which also resets the deskew reader and the engine array, is the only reset on a global network, each receiver synchronizes its side's clk_mon level four flip-flops deep instead of taking the side stage, and rst_eth and rst_ctrl are on general routing again (runs/38). Since 8479812 the level first passes one clk_mon flip-flop per copy of the receiver's synchronizer, and `flow/floorplan.py` binds these beside the lane's pin, so the long wire from the reset controller is a clk_mon path. nextpnr's packer pairs one of them per side with the level's voter LUT, and those two (lanes 9 and 31, copy 2, on 9a263ce) follow the LUT unbound (runs/44). The stored-tap synchronizers take no reset since 8479812, but they are still drawn towards the register file that drives them: 104 of them lay more than 30 tiles from their receiver in a seed 3 placement without the request flip-flops (runs/44). nextpnr and its timing database give a global network no delay, so the timed release of rst_proc ends at the DCCA input, and the spread of the network to about 10,000 flip-flops is not in any figure.
22. **The spy buffer relies on its hold-off.** The cell buffer has no collision logic, so a read of a row in the clock of its capture write would return undefined data on the device. A simulation check stops such a read, and the tables bench reads every row at and around its write, but the behavioural RAM model returns the old word on a collision (runs/21).
23. **One block RAM collision is open.** The RAM model stops a simulation when one port reads a row that the other port writes, or both ports write one row, at one edge or within 1 ns on two clocks (doc/verification.rst, Block RAM collisions). Six instances waive the reads of an idle port, each with its reason at the instance. A lane later than the skew limit writes its cells while the deskew reader reads them, so on the device an undefined cell word of that lane, which is flagged bad but whose cells are used as read, can reach the grid. The deskew RAMs are therefore still marked as an open collision, which is printed without stopping the normal runs, and `make -C tb/unit/lane collisions` runs with `+collision_strict` and fails on it (lane 30 of the lane bench, 245 ns late, at 130 µs, on e4c32a0). The mark covers every collision of those RAMs. The register-file visit after a host write-back (4337157, host reads of counter words can now wait one frame more) and the deskew status row written by a lane and the pre-alignment sweep (e4c32a0) are fixed, and `make -C tb/unit/host collisions` passes (1 passed, 0 failed). The lane-select of the sweep comes from plain synchronizers, so an upset there can skip or pass one sweep write before alignment. Cross-clock collisions are found only where the simulated clock phases bring two edges within the window, and the datapath upset campaign counts the collisions that its flipped indices cause instead of stopping on them, because the model returns the old word where the device's is undefined.
24. **CI time.** A clean clone of b7d4437 passed 14 of 14 targets in 3,636 s (60.6 minutes) beside four to eight routing runs, a placement and seven host-bench builds, where its planted-fault step alone took 1,764 s. A clean clone of e4f5f9b passed 14 of 14 targets in 2,285 s (38.1 minutes) beside six nextpnr runs and 3fe04b4 in 2,095 s (34.9 minutes) beside four routing runs, above the 20 minutes aimed at, c6930b4 took 2,061 s beside four placements, and f017bd4 1,327 s on a machine without other runs (runs/41). The longest path is the top-level build (901 s on 3fe04b4) followed by the five shards (1,192 s for the target), which hold counter_clear, config_proc_reset and config_ctrl_reset in a fifth shard and reset_counts in the clock-loss shard. The time beside other runs is not the time CI takes alone, which was not measured on this tree.
25. **Global network allocation depends on nextpnr's order.** nextpnr gives a DCCA net that reaches any pin other than a slice or I/O clock only networks 0 to 7, takes the nets in about the reverse order of their DCCA names, and leaves a net on general routing without a message when its networks are taken. That left four clocks on general routing in d42aa5d (runs/36). Since 4a0bfb7 the design has exactly eight such nets, and the two clock-only buffers are named so that they come last, which puts all ten DCCA nets on networks on every seed placed (runs/38). `make pack` replays the allocation (`flow/check_globals.py`) and fails when a net would miss its network, but one more such net, or a change of nextpnr's order, leaves no room. `--no-promote-globals` would stop the placer's own buffers, but router1 stops on an assertion with it.
26. **External interface timing is not shown.** The budgets of doc/interface.rst (I/O timing) carry no device figure, because the switching tables of the ECP5 and ECP5-5G Family Data Sheet were not available here, and the partner figures (RGMII version 2.0, IEEE 802.3 clause 22, a generic SPI NOR part) are assumed from those documents and not checked against the chosen parts. nextpnr times no pin path: it gives pads and global networks no delay and skips INPUT_SETUP and CLOCK_TO_OUT without a message. The RGMII receive inputs now pass a DELAYG in SCLK_CENTERED mode (39 taps in the routed configuration of seed 14, runs/42), the mode of the centred receive interface that the data sheet characterises, but its hold margin against the PHY's 1.0 ns cannot be shown, and no flow check would notice a DELAYG that packs with tap 0. The RGMII transmit margin is 1.0 ns early and 0.6 ns late before the device terms, and the PHY must run without its transmit delay. The LVDS inputs and outputs cannot be shown, because neither the partner's jitter nor the DELAYF step and IDDRX2F window are given, and a lane's eye width is not read back. MDIO reads keep 200 ns and flash reads 92 ns less the pin paths, and the MDIO master now leaves the line released for one MDC period after a read frame, so a PHY at its 300 ns output-delay limit never meets the master's drive.
27. **A result lost to a datapath upset leaves its event's slot unwritten.** The formatter counts the results of an event from the result of seed 0, because they leave after the next event's win_start (review rows W1 and W3). A lost or renumbered result leaves the slot unwritten, and the event goes out as a late frame, counted once per lane frame. The formatter's and the front ends' order checks stop a simulation at such an upset, and the datapath upset campaign does not flip the engine and result registers. The transmitters now write a header back only once their phase is loaded (runs/41), so a slot written before the first phase load after a lane reset stays valid until it is read, and a slot that the formatter then fails to rewrite would be read 16 events later as valid. That case was not analysed further.
28. **Limits of the repairs of 73dd3e7.** The processing upset toggle flips once in every clk_proc cycle with a mismatch flag, so mismatches in two consecutive cycles count as none. The stored tap is guarded by the reset controller's lane-reset notice, and `test_tap_at_lane_reset` drives lane 0 with one order of tap bits and locked level, not at the top level. counter_clear and the host bench time their clears from the register file's visit pointer and frame count, so a renamed or reordered slot schedule breaks them as a failure, not a pass. The global clear was aimed at the word of 0x308 to 0x30A only. The receive clock's phase against clk_eth is varied in the host bench only. With the event toggles kept through resets, events and upsets that happen while a domain is in reset are counted, and the design relies on bad_event, seed_overflow and the mismatch flags staying low in reset, which was read in the RTL and not simulated.
