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

Whole-design synthesis, triplication, pack, unit and top-level figures come from the clean-clone CI run of 07349ab, the last commit that changes code, unless a line names another commit or run. The synthesized netlist of 07349ab has the same cells and connections as that of d42aa5d (the two JSON netlists compared cell by cell, attributes aside), which was placed on six seeds and routed on seed 3 (runs/36). Routed figures come from that seed. The rest comes from the runs recorded in `runs/`.

| Item | State | Figure, run |
|---|---|---|
| Bit-exact model, generator, vector cases | met | model tests 55 passed; a lane that reloads its DELAYF is out for a fixed number of frames at every tap, in the receiver, the model and the testbench alike (runs/22) |
| Top-level testbench against the model | met | 47 passed, 0 failed in the four shards on a clean clone of 07349ab (walls 778 to 802 s, latency 1,200.7800 to 1,200.7806 bit periods on both sides) (setup tests counted in every shard): every output word, resets of each domain with reads inside the reset and the first access after it, late lanes at 100 and 170 ns, spy and counters against the model, back-to-back host traffic, a clock loss in both CLKDIVF phases, a mid-run configuration change of the cuts and pileup factors and one of core_d2 and iso_d2, ARP and the request rules, the flash and MDIO masters at the pins, and planted SECDED errors in the gain and history tables with the scrubber (doc/verification.rst); the unsharded long run `make -C tb/top long` passes on ab0c92f: 34 passed, 0 failed (25 in the main run and 9 in the clock-loss run), after the relock rule of runs/22 and the register file's first visit |
| Latency identical for every event, under 3 µs | met in simulation | 1,200.7800 to 1,200.7806 bit periods (2.0013 µs) on both sides across resets and a clock loss |
| Recovery within 1 ms after a clock loss | open | logic part about 64 µs in simulation (runs/15), but the assumed PLL lock time of 15 ms alone exceeds 1 ms |
| Eight candidate engines, seed i to engine i mod 8 | met | four front ends serve two engines each (runs/12); engine unit test 28 passed, 0 failed (runs/29); veto baseline one engine and half a front end, 1,134 LUT4-equivalent, 1,414 flip-flops, 6 MULT18X18D (runs/27) |
| Whole-design synthesis | met | 71,027 LUT4-equivalent (84.9 %), 65,996 FF (78.9 %), 150 DP16KD, 120 MULT18X18D, 13 DCCA, the same as d42aa5d; 74,412 TRELLIS_COMB (89.0 %) after packing (runs/36); 1f49fd5 before the receiver change: 70,062, 65,100 and 73,451 (87.8 %) |
| Three kept copies per protected bit | met | 391 protected registers, 6,229 bits, 18,687 flip-flops, 0 problems (the receiver's state is now six registers per lane, runs/33) |
| Configuration changes at one event boundary | met in simulation | boundary two cycles ahead of the read of cell 0, one copy per unit (runs/10), each group of eight shadow words swapping from its own triplicated copy of the plan (runs/19); `tb/unit/config` 52 passed with 8 of 8 planted faults caught (runs/19); the top-level config_change test runs a case on the smoke case's tables that fails with the swap one clock early (events 10 and 12) or late (event 22) (runs/17); config_distances changes core_d2 and iso_d2 for event 11 in mid-traffic, matches the model event by event with every engine's add check compiled in, and fails on event 10 alone with the apply one event early (doc/verification.rst) |
| Place and route on the device | open | d42aa5d, the netlist of the landed commit (89.0 % of the logic cells), routed on seed 3 in 17,370 s of router1: clk_proc 88.4 / 90, clk_lane_l 118.4 / 150, clk_lane_r 111.8 / 150, clk_eth 99.2 / 125 MHz, clk_eth_rx 164.1 / 125, clk_ctrl 68.8 / 40 and clk_mon 148.7 / 62 met, no hold violation, but only 9 of its 13 DCCA nets on global networks (clk_lane_l, clk_lane_r, clk_eth and clk_eth_rx on general routing); the committed seed 1 was stopped with 15,053 arcs left after 17,580 s, seeds 10 and 12 were stopped far behind, and seeds 2, 4, 5, 9 and 11 stalled in the placer's strict legalisation (runs/36). c883834 routed on seed 2 with clk_proc 85.5, clk_lane_l 140.3, clk_lane_r 114.8 and clk_eth 138.9 MHz (runs/30) |
| Every clock crossing bounded in the routed delays | met on d42aa5d | 22 clock pairs inside one destination period on the routed seed 3, clk_ctrl to clk_proc 9.72 ns and clk_proc to clk_ctrl 5.16 ns against 11.11 and 25.00 (runs/36); c883834 the same on its routed seed (runs/30) |
| Every unit a third faster than its clock out of context | open | met: lane_rx (218.0 to 224.1 / 200, runs/20), out_tx (201.5 to 209.0 / 200 on four seeds, runs/25), engine_array (138.6 and 143.5 / 120), gain_tables (142.7 and 142.6), table_port (135.0 and 135.9), spy (140.7 and 140.0, runs/29), cfg_sync clk_proc (142.0 and 143.0), proc_counters (139.5 and 140.8), pileup (133.8 and 133.9, runs/19), the other table units (runs/10); lane_array 202.1 to 213.9 / 200 on both lane clocks and 124.4 to 133.0 / 120 at clk_proc on four seeds (runs/33); reset_ctrl clk_mon 168.2 to 174.9 / 82.7 (runs/37); host_block clk_eth_rx 170.4 to 183.5 / 167 on four seeds (24ded9b, runs/37); open: host_block clk_eth 150.9 to 163.8 / 167 on the same run. Out of context every DCCA is read as a plain connection, because nextpnr stops on the reset DCCAs there (runs/37) |
| Upset campaigns | partly met in simulation | full campaign on the RTL and netlist of d42aa5d (`make -C tb/upset full` before 53fb1db, six protected slices in 5,840 to 6,040 s each): 28 of 28 campaign checks passed in every slice, every protected flip-flop (18,687 in six slices), table word, host word, counter word, quiet-sum and corrected-word copy flip-flop upset once, every flip in place after it was made and each counted once; the top-level testbench check failed in every slice on tests that run after the case (config_distances had no case, and the tables test met words the campaign left for the scrubber), which 53fb1db fixes by stopping after the case, not run again; the datapath run's 800 flips passed its three checks, and its comparison with the model had not ended when the results were taken; short draw 48 passed, 0 failed and self-check 9 of 9 on 24ded9b (CI: 48 passed on 07349ab); full campaign on 34685c6 183 passed, 0 failed (runs/09) |
| Four-state run, netlist smoke test, 90 % line coverage | partly met | every module compiles under Icarus and the four-state run passes; the netlist smoke test passed on 6c5cbd7 for reset, PLL lock and host access only; line coverage of the four top-level shards 93.1 % (2,982 of 3,202 rtl/ lines) on the RTL of d42aa5d (`make -C tb/top coverage`, 47 passed, 0 failed on the coverage model, shards 4,584 to 4,778 s); 93.1 % (2,968 of 3,189) on 1f49fd5 (runs/34); 86.5 % on c883834 (runs/26) |
| SPI flash master, multiboot layout, MDIO master | built | unit tests pass; the multiboot target was run on a small design only, and the device's fallback cannot be simulated |
| Physics figures | met | cuts chosen on seed 20261220, figures on seed 5 (doc/physics.rst) |
| CI time near 20 minutes | open | a clean clone of 07349ab passed 14 of 14 targets in 1,451 s beside two whole-design routing runs and the full upset campaign (`.ci/run` with an empty HOME); the landing CI of 81f9adc passed in 1,387 s; 1,277 s on a clean clone of 1f49fd5 beside four routing runs (runs/31) |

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

1. **Place and route does not close.** The netlist of d42aa5d, which has the same cells and connections as the landed commit's, fills 89.0 % of the logic cells after packing. It routed on seed 3 in 17,370 s of router1 and misses clk_proc (88.4 against 90 MHz), clk_lane_l (118.4 against 150), clk_lane_r (111.8 against 150) and clk_eth (99.2 against 125), with no hold violation (runs/36). The worst path of each is mostly wire: the spy's request register into its cell buffer address (9.30 of 11.31 ns routing), the left lane reset stage into a receiver's reset stage, a transmitter's send flag into its word register, and the receive buffer's state copies. The committed seed 1 was stopped with 15,053 arcs left after 17,580 s of router1, so the committed seed has no routed figure and no clock has a figure from two seeds. router2 diverges after five iterations on this netlist. Five of the ten seeds tried (2, 4, 5, 9 and 11) never leave the placer's strict legalisation, and the cause was not traced, because the installed nextpnr has no symbols. The longest clk_proc paths of the seed 1 placement are estimated at 13.6 to 18.6 ns, long wires in every unit of the core (the gain tables' write enable across half the die, the pileup multiplier placed 45 rows from its inputs, an engine's synchronous clear placed 57 columns from the engine). The design needs fewer logic cells, or fewer long buses through the processing core, before it can close; the per-unit areas and their causes are in item 2 and runs/27.
2. **Area above the estimates.** On c883834 the host row is 15,600 LUT4-equivalent against 5,000 (the processing configuration's triplicated shadow of 752 bits and its staging set of two parity copies, 4,484, and the register file, 2,952), the pileup 5,556 against 2,500 (triplicated quiet sums over 32 lanes and four protected history tables), the lane receivers 19,954 against 13,440, and the output row 3,003 against 2,000 (runs/27). The whole design is 85.0 % of the LUTs and 78.9 % of the flip-flops on d8d4bb0, and 89.1 % of the logic cells after packing.
3. **Every unit is not yet a third faster than its clock out of context.** lane_array now meets its clocks on four seeds (runs/33), but its clk_proc paths are the reader's (a read word through the check into the lane-bad register, eight LUTs) and reached 117.2 and 117.8 MHz on seed 1 in two intermediate runs, so that clock passes by the seed. host_block clk_eth reaches 150.9 to 163.8 MHz against 167 on four seeds of 24ded9b, and clk_eth_rx meets on all four (170.4 to 183.5 MHz, runs/37). The worst clk_eth path of seeds 1, 3 and 4 is eth_arp_udp's header compare, from the byte position register through six or seven LUTs into its ARP and IP decision flags, and on seed 2 the transmit MAC's voted state into the frame unit's transmit state. Two reworks of the Ethernet units were timed and not landed. The first gave 151.5 to 173.2 MHz (runs/35). The second made the frame unit one-hot and gave 158.3 to 164.6 MHz, its worst path then in the protocol's state mismatch tree, but seeds move by up to 13 MHz between netlists with the same clk_eth logic and it added plain registers and a mutant the bench cannot catch (runs/37). Since the reset DCCAs of d42aa5d, nextpnr stops on host_block out of context (router1 on an assertion), so `make ooc` reads every DCCA as a plain connection and times the global resets to every flip-flop.
4. **Recovery within 1 ms after a lost clock is not shown.** The device data sheet's PLL lock time is taken as an assumed 15 ms (not checked here), which alone exceeds 1 ms. The logic's own part is about 64 µs in simulation.
5. **Upset campaigns.** The flip of host_protocol's state that the full campaign on 1f49fd5 never counted (runs/32) was the campaign's own: VPI wrote it in the time step of a clk_eth edge after the edge had sampled the copies, so the load overwrote it before any logic saw it. Every flip is now made 1 ns after its copy's own clock edge and must still be in place 1 ps later, and a self-check run that writes the flip at the edge fails (9 of 9). The full campaign of d42aa5d then counted every one of its flips once in all six slices, but its top-level testbench check failed in every slice on the tests after the case, and the fix (each run stops after the case) was not run in full. Its datapath comparison had not ended when the results were taken. The receiver's six state registers per lane of runs/33 (391 protected registers now) were flipped only as far as the short draw of CI reaches them. The flag that keeps a quiet difference to one count per push (`quiet_seen`) is a plain flip-flop and is not flipped. The copies of the `reset_sync` stages are not flipped either. The datapath draw changes 24 events in 800 flips, so its checks rest on little evidence, and it does not reach the engine schedules or the front-end captures (review rows F1 and F3). The side flags, class pipeline and band-sum LUT RAM of the quiet-sum copies are not public in the build and are never flipped.
6. **One voter per protected register.** All three copies reload through one kept voter (review row A6). A single flip-flop upset is masked, but a transient in that voter or in the shared next-state logic at a clock edge reaches all three copies. The mismatch flag compares parities, so an even number of flips in one copy is masked but not counted.
7. **The three copies of a protected register are not placed in separate regions.** Region constraints stalled nextpnr's refinement (runs/04) and were left out.
8. **An upset in the DELAYF tap** held in the I/O cell can spoil up to 9 events (8 seen in the lane unit test, runs/22). The tap cannot be triplicated or read back.
9. **Configuration changes.** A staged lane_enable change already applies to the bad-lane flag and pileup push of the event before the named one. Two upsets in one staged word between the two swap steps, or in the two clocks before the first step, are flagged but not undone. Tags repeat every 16 events, so an apply must be written within 16 events of the named one. The engines' check that core_d2 and iso_d2 never change in the cycle before an add (runs/29) runs at the top level in config_distances, which changes both at an event boundary in mid-traffic. By the specification's timing a boundary swap falls about 40 cycles after the last add of the event before and 11 cycles before the first add of the next (doc/verification.rst), so no test can make a swap meet an add, and the check was seen to fire at the top level only under a forced input.
10. **Release items not run:** the smoke case of the top-level testbench on the synthesized netlist (the netlist test covers reset, PLL lock and one host access), the routed bounds of the deskew and output-buffer crossings, and long Verilator runs at the stated rates. The four-state run sends no traffic, and under Icarus the front ends' spacing check only prints.
11. **SPI flash and multiboot.** The device's fallback to the golden image cannot be simulated here. The multiboot target was run on a small design only, the flash and MDIO pin timing is not constrained, and single errors corrected in the flash page buffer are not counted.
12. **Not built:** the hadronic-leakage veto that follows the first release (baseline: one engine and half a front end, 1,134 LUT4-equivalent, 1,414 flip-flops, 6 MULT18X18D, runs/27).
13. **The receive lag of the transmitters** (34 bits) is the figure measured through the behavioural I/O cell models. It sets the latency to 1,200 bit periods in simulation only.
14. **Physics.** Seeding on EM2 alone loses 32 % of 1-prong and 57 % of 3-prong taus, all of them without an EM2 cell above the seed threshold, and the jet efficiency on the measuring sample sits at the tuning limit of 0.040 (doc/physics.rst).
15. **Crossings.** Every timed clock pair is inside its bound on the routed seed 3 of d42aa5d (runs/36), a single seed. The transmitter counts into the processing counters still pass a select and two adders in tau_core after the clk_lane to clk_proc crossing. A ctrl reset within two clk_proc cycles of a table request is not covered by the hold argument.
16. **Planted faults.** Row 4 (a dropped keep on a gearbox) is equivalent and stays listed, since all 32 IDDRX2F remain in its netlist. The output bench misses one transmitter mutant (the whole-frame wait after a phase load dropped), because a receiver locked to the old phase hunts only from the end of the last old frame (runs/15). The tables bench self-test caught 14 of its 15 rows on c883834 (runs/26): row 0 is caught by test H7 and row 7 by the gain tables' own check. Row 13 now names the hit compare as it reads since the registered hit, and rows 6 (read_now) and 13 were caught on 1f49fd5 (`make selftest ROWS=6,13`, 2 passed, 0 failed). The other rows were not run again. The pileup upset self-check passes 18 of 18 on 1f49fd5 after its port B address flip was moved to an issued read. The pileup planted-fault self-test (`make -C tb/unit/pileup selftest`) caught all 8 of its rows on f580cd5 (8 passed, 0 failed). Rows 1 and 5 name the bad-lane mask and the band-start sum as they now read, and row 2 (the top exponent widened with 2'd1) is caught only by the bench's second model trace, whose ceilings of 1000 and 900 let quiet codes reach 768 and above. The reference and upset benches still run with ceilings of 100 and 700. Neither self-test is in CI, because each row is a full Verilator build.
17. **A lane reset still cuts the frame in flight.** The asynchronous reset stops the transmitter mid-frame. A window from inside the cut frame into the low line that follows can still pass the receiver's checks: one case for no-data frames, about 1 in 4,096 per sync pattern for data frames (runs/15). No test covers it.
18. **Line coverage.** The four top-level shards reach 93.1 % of the rtl/ lines on the RTL of d42aa5d (2,982 of 3,202, `make -C tb/top coverage`), above the 90 % target, but seven files stay under 90 %: engine_front (66.9 %), grid_check (64.7 %), cfg_sync (75.6 %), spi_flash (84.9 %), reset_ctrl (86.5 %), mdio_master and proc_counters (88.9 %). Unit benches are not merged into the figure, the collision check added after it is not in it, and the coverage run (about 3.1 hours on a loaded machine) is not in CI.
19. **Plain registers reloaded from protected state.** Some registers added for timing are single flip-flops reloaded every cycle from voted state: the per-unit configuration copies of the decoders, seed finder, engines and formatter, the Ethernet ring write port, the reply start address and the frame-length copy, the spy's reply, lane-group and select registers and its per-kind reply words, the table port's scrub result and registered reply data, the gain tables' per-table read addresses, write code and step terms, the registered clock-loss count, the deskew EBR's port A output register, the engine array's seed-fetch registers, the engines' calibration sum and part-1 strobe registers (runs/23), the transmitters' `sending`, tag and position flags, the receive MAC's `used`, eth_arp_udp's miss flags, the protocol's `accept_held` (runs/25) the reader's frame-group select copies (runs/24), and the receiver's map word, retag slot, CRC match flags and cell write stage and the lane array's held slip and count (runs/33). An upset in one lasts a cycle. In a configuration copy it can spoil the event in flight. In the ring write port it can write one stray byte into the unprotected receive ring. These upsets were argued in the run records, not simulated.
20. **Synchronizers were merged before 8d57235.** Synthesis merged identical `sync_bit` instances, so each triplicated `reset_sync` and the per-lane release stages of a side collapsed into one flip-flop pair in every netlist before the keep attribute, including the routed one of e4f946f. The triplication check did not report it.
21. **Reset releases are timed across the die.** The level synchronizers of the deskew reader, the register file and the transmitter-count toggles no longer take a reset, and the lane array, both transmitters, the reader and the engine array release from stages of their own (runs/24). nextpnr times every release and its `set_false_path` does nothing. A stage has no connection that pulls it towards its loads, so the placer leaves every stage in the top rows beside the clk_mon source, and the longest releases still start with a long wire (clk_proc 16.8 ns, clk_lane_r 14.9 ns on the seed 1 placement of 3160255). A tree of triplicated reset nodes with leaves inside the units brought every tree release under 8.9 ns, but stalled legalisation on two of three seeds, lengthened the wire of the third by 22 % and could not be classed by the upset campaign, so it was taken out again (runs/28). Since d42aa5d the four resets with the most loads (rst_proc, rst_reader, rst_eth and rst_ctrl) leave their synchronizers on global networks (runs/36). nextpnr and its timing database give a global network no delay, so the timed release of these four resets ends at the DCCA input, and the spread of the network to about 13,000 flip-flops is not in any figure.
22. **The spy buffer relies on its hold-off.** The cell buffer has no collision logic, so a read of a row in the clock of its capture write would return undefined data on the device. A simulation check stops such a read, and the tables bench reads every row at and around its write, but the behavioural RAM model returns the old word on a collision (runs/21).
23. **Two block RAM collisions are open.** The RAM model stops a simulation when one port reads a row that the other port writes, or both ports write one row, at one edge or within 1 ns on two clocks (doc/verification.rst, Block RAM collisions). Six instances waive the reads of an idle port, each with its reason at the instance. The check found two collisions that are real on the device, which the model had hidden because it returns the old word. A register-file counter visit reads a lane counter word in the clock in which the host slot before it writes that word back, so on the device the visit counts from an undefined word. A deskew RAM status row is written by its lane and by the reader's pre-alignment sweep at the same edge, which leaves the row undefined until it is written again. Both RAMs are marked as open collisions, which are printed without stopping the normal runs, and `make -C tb/unit/host collisions` and `make -C tb/unit/lane collisions` run with `+collision_strict` and fail on them (0 passed, 1 failed each, on the sources of 07349ab). The mark covers every collision of those RAMs, so reads of the lane bench's stale lane within 1 ns of its writes, which were not classed, pass too. Cross-clock collisions are found only where the simulated clock phases bring two edges within the window.
24. **CI time.** A clean clone of 07349ab passed 14 of 14 targets in 1,451 s (24 minutes), above the 20 minutes aimed at. It ran beside two whole-design routing runs and the full upset campaign, and its longest path is the top-level build (649 s) followed by the four shards (778 to 802 s). The landing CI of 81f9adc passed in 1,387 s.
25. **Four clocks on general routing.** nextpnr routes at most nine of the design's thirteen DCCA nets on global networks. Since the four resets with the most loads got DCCAs of their own (d42aa5d), clk_lane_l, clk_lane_r, clk_eth and clk_eth_rx are left to router1 on general routing, without a message from nextpnr, and `flow/pnr_report.py` fails the routed seed on it (9 of 13, runs/36). The lane clocks and clk_eth are slower than on c883834, where every clock had a network. Why nextpnr stops at nine networks was not traced, and the resets or the clock DCCAs must change before the next run.
