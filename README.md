# Level-1 tau finder

SystemVerilog image of a radiation-tolerant Level-1 tau finder for a calorimeter trigger board on an ECP5 LFE5U-85F, speed grade 8, CABGA381. It takes 1,536 supercells per event on 32 LVDS lanes at 600 Mb/s, one event per microsecond, finds up to 16 tau seeds, forms isolation, pileup-subtracted energy, ratios and cuts, and sends candidates on 8 LVDS lanes with a fixed latency of 1,200 bit periods (2.000 µs). A host reaches it over RGMII Ethernet.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan, pin plan, flow, model and physics notes |
| `rtl/` | design sources (`common`, `lane`, `proc`, `host`, `top`) |
| `sim/ecp5/` | behavioural models of the ECP5 primitives for simulation |
| `model/` | bit-exact Python model and event generator |
| `tb/` | unit testbenches (`tb/unit/*`) and the top-level testbench (`tb/top`) |
| `tests/` | model tests and the vector cases the project writes (`tests/cases`) |
| `flow/` | synthesis, place-and-route, constraints, checks and the planted-fault table |
| `runs/` | records of the runs that decided something |

## Test command

```
make ci
```

This is what `.ci/run` calls. It runs the pin-plan and flow-check tests, lint, the model tests, the unit testbenches, the short top-level testbench, whole-design synthesis, the netlist triplication check, the constraint check, pack, and the planted-fault check, and closes with a line `N passed, N failed`. Independent checks run side by side.

The full-size flow runs outside CI: `make pnr` (committed seed), `make release` (four seeds side by side, out-of-context timing per unit, bitstream) and `make results` (every result again from committed files in a fresh build folder).

## Status

Figures below come from commit 3125028 unless a line names another (the commits after it register the mismatch flag and move one table of reset values, and have passed lint, every unit testbench and the top-level testbench (on e739071) but no new place and route), and from the runs recorded in `runs/`.

| Item | State | Figure, run |
|---|---|---|
| Bit-exact model, generator, vector cases | met | 10,000-event generate-and-run in 68 s, the slow test in `tests/model` |
| Top-level testbench against the model | met | 19 passed, 0 failed, both CLKDIVF phases, every output word of 48 events and 8 lanes, on 6e32fe1 and again on 209f906 (runs/03) |
| Latency identical for every event, under 3 µs | met in simulation | 1,200.78 bit periods (2.0013 µs) on both sides, spread 1 ps, across resets and a clock loss (runs/03) |
| Recovery within 1 ms after a clock loss | open | logic part 62.4 µs in simulation, but the assumed PLL lock time of 15 ms alone exceeds 1 ms |
| Whole-design synthesis | met | 66,627 LUT4-equivalent (79.7 %), 54,466 FF, 147 DP16KD, 77 MULT18X18D (runs/04) |
| Three kept copies per protected bit | met | 5,485 protected bits, 16,455 flip-flops, one kept voter each (runs/04) |
| Place and route on the device | placed and routed once, clocks open | seed 1, 69,808 LUT4 (83 %): clk_proc 47.6 / 90 MHz, clk_lane_l 105.8 / 150, clk_lane_r 97.8 / 150, clk_eth 79.5 / 125 fail; clk_ctrl 71.4 / 40, clk_mon 144.3 / 62, clk_eth_rx 135.3 / 125 pass (runs/04) |
| Every clock met with a third of slack out of context | open | lane receiver 191 MHz against 200, clk_eth 89.5 MHz against 125 (runs/02) |
| Upset campaigns | open | not built |
| 90 % line coverage, netlist smoke test, four-state run | open | not built |

The requirements' LUT and EBR counts are estimates, and we report the synthesized figures beside them without padding or trimming the design.

| Unit | Estimate | Synthesized alone |
|---|---|---|
| lane receivers, alignment, CRC, deskew (32) | 13,440 | 17,770 |
| decode, gain and weight (32) | 9,600 | 8,448 before the second multiplier, not measured alone since |
| grid store | 5,000 | 6,949 |
| seed finder | 3,500 | 4,268 |
| candidate engine | 13,600 (8 engines) | 4,817 (one engine) |
| pileup | 2,500 | 9,003 |
| output formatter and transmitters | 2,000 | 3,200 |
| host, Ethernet, spy, scrub, voting | 5,000 | 17,549 host block, plus 4,132 gain tables, 2,100 spy, 1,798 counters |


## Known issues

Each item is open, with its reason.

1. **Recovery within 1 ms after a lost clock is not shown.** The device data sheet's PLL lock time is taken as an assumed 15 ms (not checked here), which alone exceeds 1 ms. The logic's own part is 62.4 µs in simulation.
2. **Place and route has not met every clock.** The first routed run (seed 1, runs/04) misses clk_proc (47.6 MHz against 90), both lane clocks (105.8 and 97.8 against 150) and clk_eth (79.5 against 125). Each failing critical path ended in a masked-upset counter fed by the combinational mismatch tree of the triplicated registers. The mismatch flag is now registered in every triplicated register, which removes that tree from the paths, but the design has not been placed and routed again since. Hold is not reported separately, and seeds 2 to 4 have not been run to the end.
3. **clk_eth misses 125 MHz out of context** (89.5 MHz). The path runs from the transmit state through the reply RAM address arithmetic in `eth_arp_udp`.
4. **The lane receiver misses a third of slack** (191 MHz out of context against 200 MHz), and the seed finder misses its area target (4,268 against 4,000).
5. **Upset campaigns are not built.** No simulation yet flips every protected flip-flop and every table word, or the datapath flip-flops on the path into the pileup history. Unit tests flip single RAM words, TMR copies of some registers and the DELAYF tap.
6. **One voter per protected register.** All three copies reload through one kept voter (review row A6). A single flip-flop upset is masked, but a transient in that voter or in the shared next-state logic at a clock edge reaches all three copies.
7. **The cell-stream and status registers of the deskew reader are single** on the path into the pileup history. An upset there can change one event's quiet sums or push decision, and so the densities of up to 15 later events.
8. **An upset in the DELAYF tap** held in the I/O cell can spoil up to 9 events (7 seen in the lane unit test). The tap cannot be triplicated or read back.
9. **The host unit test's interlock self-check** has not been seen to fail with the interlock forced off, so the configuration-copy interlock assertion is not shown to catch a violation. It is reported as a known miss on every run.
10. **Release items not run:** four-seed place and route with hold checked on each, 90 % line coverage, the smoke test on the synthesized netlist, the four-state Icarus run (the engine and transmitter do not yet compile under Icarus), the routed bounds of the deskew and output-buffer crossings, and long Verilator runs.
11. **Not built:** the SPI flash master and the golden-image multiboot (the fallback cannot be simulated here in any case), the MDIO master, and the hadronic-leakage veto that follows the first release.
12. **The receive lag of the transmitters** (34 bits) is the figure measured through the behavioural I/O cell models. It sets the latency to 1,200 bit periods in simulation only.
13. **Physics:** seeding on EM2 alone loses about a third of 1-prong and more than half of 3-prong taus, and the default cuts were chosen before the grid energy was rounded and not tuned since (doc/physics.rst).
14. **CI time** was about 54 minutes on this machine from a clean clone with an empty HOME (the first stage 15 minutes, the planted faults 39 minutes), above the 20-minute aim. Most of it is Verilator builds, lint of every module and whole-design synthesis, repeated for each planted fault.
15. **A configuration write during data taking** reaches the processing domain one word per event, so an event can see old and new words mixed.
16. **The three copies of a protected register are not placed in separate regions.** With the interleaved-band constraints of `flow/regions.py` nextpnr's refinement made no progress in 33 minutes on four seeds (runs/04), so the first routed run left them out. The copies are distinct cells, but their separation on the die is not enforced.

