# Area of every unit with eight candidate engines

Each unit of the requirements' table was synthesized alone with `flow/synth.tcl` at commit 3b83944 (the RTL of the eight-engine image, whose whole-design synthesis gave 73,188 LUT4-equivalent, 67,233 flip-flops, 150 DP16KD and 120 MULT18X18D):

```
python3 flow/unit_area.py --build build/area7 --jobs 4 <every file of rtl/, packages first>
```

LUT4-equivalent counts a carry cell as two LUT4 and a distributed RAM cell as eight. A row's figure is the sum of its modules times their instances (32 lane receivers, two transmitter blocks of four lanes).

| Unit | Estimate | Synthesized alone | Ratio | FF | EBR | MULT |
|---|---|---|---|---|---|---|
| Lane receiver, alignment, CRC, deskew | 13,440 | 19,143 | 1.42 | 17,296 | 0 | 0 |
| Code decode, gain and weight | 9,600 | 4,358 | 0.45 | 5,556 | 16 | 64 |
| Grid store with SECDED | 5,000 | 6,675 | 1.33 | 6,428 | 64 | 0 |
| Seed finder | 3,500 | 4,715 | 1.35 | 2,850 | 0 | 0 |
| Candidate engine (8) | 13,600 | 14,732 | 1.08 | 16,399 | 0 | 48 |
| Pileup medians | 2,500 | 5,172 | 2.07 | 3,768 | 4 | 8 |
| Output formatter and transmitters | 2,000 | 2,975 | 1.49 | 2,490 | 4 | 0 |
| Host bus, Ethernet, spy, scrub, voting | 5,000 | 15,876 | 3.18 | 12,781 | 30 | 0 |

The lane row is 32 receivers of 457 and the deskew reader of 4,519, which now holds the widening of the protected quiet path (about 1,035, moved from the pileup unit). The decode row is under its estimate because the gain and weight products sit on two MULT18X18D per lane and the 16 gain tables share one maintenance sequencer (runs/08).

## One candidate engine

`cand_engine` alone: 1,725 LUT4-equivalent (1,313 LUT4 and 206 carry cells), 2,013 flip-flops, 6 MULT18X18D, 139.2 MHz out of context against 120 MHz (seed 1). This is the baseline for the hadronic-leakage veto, which may grow each engine by at most a tenth (172 LUT4-equivalent). The eight engines use 48 multipliers against the estimate's 80: four pileup products, one calibration and one divider per engine.

## Units above one and a half times their estimate

- **Host bus, Ethernet, spy, scrub, voting (3.18).** host_block is 13,191, of which the configuration copy (cfg_sync) is 4,600 and the register file 2,918. The copy holds the 752 bits of processing configuration that the datapath reads in parallel (lane enables, weights, ceilings, 16 pileup factors, per-region calibration and cuts) as a triplicated shadow in clk_proc (2,256 flip-flops with their voters), plus the staging set that makes a change atomic (two parity-checked copies, about 1,600 flip-flops). The estimate has no processing-side copy of the configuration. The register file keeps counters and control-domain configuration in three voted block RAM copies (runs/05) and its largest piece of logic is the lane-status read multiplexer (about 440). The rest is the Ethernet path (arp/udp 1,103, protocol 778, bridge 697, MACs), the spy (1,567), the processing counters (665), the table port (453), the SPI flash master (763) and the MDIO master (392).
- **Pileup medians (2.07).** The quiet sums that feed the history are triplicated from the deskew words to the push, as the history outlives the event, so three adder trees over 32 lanes and three sum RAMs stay (about 1,900 after runs/06). The four history tables each have an arbiter with SECDED check and encode for the datapath, the scrubber and the host (about 285 each), and the four median units take 1,264. The estimate counts one median path and no triplicated quiet sums.

The remaining rows are within one and a half times their estimates. The whole design is at 87.5 % of the device's LUTs and 80.4 % of its flip-flops, so it fits, with the placement consequences recorded with the place-and-route run.

## Front ends shared by engine pairs

An engine holds its captured window only for the seven steps of its lane walk, and seed s + 4 has its part-0 window in the cycle of step 7 of seed s. The window capture, in-grid flags, lane selects, lanes, adder tree, cell counts and 4095 flag therefore moved into four front ends (`engine_front`), where front end f serves seeds f, f + 4, f + 8 and f + 12 for engines f and f + 4. Every engine keeps its own schedule, accumulation, pileup products, divider, calibration, cuts and handover, and takes the step sums in the same cycles as before. The spacing argument and the simulation check that guards it are in the specification (engines and outputs). On ed73ac7 the engine bench passes 22 tests with 0 failures (21 before, the new one being the spacing test that shows the check firing), its mutant lists catch 7 of 7 and 13 of 13, and the top-level testbench passes 32 tests with 0 failures at the same latency of 1,200.78 bit periods.

Before is a628bd1 (exported to a folder of its own), after is ed73ac7. `engine_array` was synthesized with `flow/synth.tcl` by `flow/ooc.py`, which also placed and routed it out of context at 120 MHz:

```
python3 flow/ooc.py --units flow/ooc_units.txt --build build/ooc_after --seeds "1 2" --jobs 2 --only engine_array <every file of rtl/, packages first>
python3 flow/ooc.py --units flow/ooc_units.txt --build build/ooc_after --seeds "3 4" --jobs 2 --only engine_array <the same files>
TOP=cand_engine OUT=build/area_after/cand_engine FILES="$(python3 flow/filelist.py cand_engine <files>)" yosys -q -c flow/synth.tcl
```

`engine_front` was synthesized alone in the same way as `cand_engine`.

| Figure | a628bd1 | ed73ac7 |
|---|---|---|
| engine_array LUT4-equivalent | 14,559 (11,323 LUT4, 1,618 CCU2C) | 10,081 (7,189 LUT4, 1,446 CCU2C) |
| engine_array flip-flops | 16,465 | 11,097 |
| engine_array MULT18X18D | 48 | 48 |
| engine_array Fmax, seeds 1 to 4 (MHz) | 131.3, 141.4, 133.5, 137.5 | 93.1, 142.0, 125.3, 137.7 |
| cand_engine alone | 1,754 LUT4-eq, 2,021 FF, 6 MULT18X18D | 542 LUT4-eq, 668 FF, 6 MULT18X18D |
| engine_front alone | | 1,176 LUT4-eq, 1,364 FF |
| whole design (`make synth`) | 72,950 LUT4-eq (87.2 %), 67,322 FF (80.5 %) | 68,339 LUT4-eq (81.7 %), 61,954 FF (74.1 %) |

Both whole-design runs keep 150 DP16KD and 120 MULT18X18D, and `make tmr-check` finds the same 267 protected registers (5,309 bits) with 0 problems. The four front ends add four reset stages, so the voter count goes from 317 to 321. The a628bd1 figures are above those of 3b83944 in the table at the top (14,732 and 16,399 for the eight engines, 1,725 and 2,013 for one engine), because the engines gained their own reset stages, per-multiplier density registers and registered in-grid flags in between.

The baseline for the hadronic-leakage veto is now one engine and half a front end: 542 + 588 = 1,130 LUT4-equivalent, 668 + 682 = 1,350 flip-flops and 6 MULT18X18D, so a tenth is 113 LUT4-equivalent.

## What stays open after the split

- The best seed is unchanged (142.0 against 141.4 MHz), but seeds 1 and 3 got slower, and seed 1 misses 120 MHz. On both, the worst path runs from a density register through a pileup MULT18X18D into its product register, with the multiplier placed far from both ends. Seeds 1 and 3 before the split were limited in the same way, by the calibration and a pileup multiplier. The split does not touch these paths.

  ```
  Net engine[1].unit.group[0].rho_core[1] (49,59) -> (114,58)
  Net engine[1].unit.pileup_TRELLIS_FF_Q_DI[9] (114,58) -> (30,59)
  Info: 3.46 ns logic, 7.28 ns routing
  ```

- Synthesis merges the two density registers of each group (the net named rho_core above is driven by a rho_ring flip-flop, and engine 1 group 0 keeps 16 of its 32 flip-flops in the ed73ac7 netlist), so the separate copy per multiplier does not reach the netlist. The a628bd1 netlist has the same 16.
- The modules alone add up to 8 × 542 + 4 × 1,176 = 9,040 LUT4-equivalent against 10,081 for the array, while at a628bd1 they added up to 8 × 1,754 = 14,032 against 14,559. We did not trace where the array's extra 500 LUT4 come from.
- Place and route of the whole design was not run on ed73ac7.
