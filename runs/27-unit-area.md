# Area of every unit on c883834

Every unit of the requirements' table was synthesized alone again, on the RTL of c883834 (the whole design gives 69,981 LUT4-equivalent, 63,967 flip-flops, 150 DP16KD and 120 MULT18X18D, as on 4d192bf). The last table was from 17be78c (runs/16), before the path fixes of runs/18 to 20 and the spy buffer of runs/21.

```
python3 flow/unit_area.py --build build/area --jobs 6 <every file of rtl/, packages first>
```

Submodules were synthesized alone with the same script (`TOP=<module> OUT=... FILES="$(python3 flow/filelist.py <module> <files>)" yosys -q -c flow/synth.tcl`) to find where each row's LUTs go. LUT4-equivalent counts a carry cell as two LUT4 and a distributed RAM cell as eight.

| Unit | Estimate | Synthesized alone | Ratio | FF | EBR | MULT |
|---|---|---|---|---|---|---|
| Lane receiver, alignment, CRC, deskew | 13,440 | 19,954 | 1.48 | 17,917 | 0 | 0 |
| Code decode, gain and weight | 9,600 | 4,434 | 0.46 | 5,838 | 16 | 64 |
| Grid store with SECDED | 5,000 | 6,689 | 1.34 | 5,276 | 64 | 0 |
| Seed finder | 3,500 | 4,715 | 1.35 | 2,850 | 0 | 0 |
| Candidate engine (8) | 13,600 | 9,786 | 0.72 | 11,694 | 0 | 48 |
| Pileup medians | 2,500 | 5,556 | 2.22 | 4,180 | 4 | 8 |
| Output formatter and transmitters | 2,000 | 3,003 | 1.50 | 2,536 | 4 | 0 |
| Host bus, Ethernet, spy, scrub, voting | 5,000 | 15,600 | 3.12 | 12,558 | 30 | 0 |

The rows add up to 69,737 LUT4-equivalent, within 0.4 % of the whole design.

## Where the LUTs go

| Module alone | LUT4-eq | FF | Note |
|---|---|---|---|
| lane_rx (one of 32) | 488 | 445 | 15,616 for 32 |
| deskew_reader | 4,338 | 3,677 | holds `pileup_entry` (1,564 and 2,184 FF), the triplicated widening of the quiet path |
| engine_front (one of 4) | 1,176 | 1,364 | window capture of 85 cells and the lane walk |
| cand_engine (one of 8) | 546 | 732 | 6 MULT18X18D |
| cfg_sync | 4,484 | 4,385 | 752-bit triplicated shadow and two parity copies of the staging set |
| ctrl_regs | 2,952 | 2,140 | three voted RAM copies of counters and ctrl configuration |
| eth_arp_udp, host_protocol, bus_bridge | 1,093, 786, 717 | 913, 629, 332 | |
| eth_mac_rx, eth_rx_buffer, eth_mac_tx | 549, 283, 179 | 359, 239, 103 | |
| spy | 1,315 | 925 | |
| quiet_sum | 2,125 | 1,551 | three adder trees over 32 lanes (648 CCU2C) |
| pileup_quiet_copy | 684 | 517 | |
| grid_sequencer | 1,057 | 1,450 | |
| out_tx (one of 2), out_formatter | 1,114, 775 | 838, 860 | |
| spi_flash, mdio_master | 774, 392 | 346, 302 | |

## One candidate engine

One engine is `cand_engine` with half of an `engine_front`: 1,134 LUT4-equivalent, 1,414 flip-flops and 6 MULT18X18D. The hadronic-leakage veto may grow this by a tenth (113 LUT4-equivalent). The eight engines use 48 multipliers against the estimate's 80.

## Units above one and a half times their estimate

- **Host (3.12).** The estimate has no processing-side copy of the configuration. cfg_sync holds the 752 bits that the datapath reads in parallel as a triplicated shadow (2,256 flip-flops) and a staging set of two parity copies (1,638 flip-flops) that makes a change atomic (specification, configuration changes). The register file keeps counters and ctrl configuration in three voted RAM copies. The Ethernet path with its ARP, UDP and protocol engine is about 3,600, and the spy, SPI flash and MDIO masters 2,500 more.
- **Pileup (2.22).** The quiet sums that feed the history are triplicated from the deskew words to the push, because the history outlives the event, so there are three adder trees over 32 lanes. The four history tables each carry SECDED check and encode for the datapath, the scrubber and the host. The estimate counts one median path and no triplicated quiet sums.
- **Output (1.50).** Each output lane assembles its frame in fabric registers beside its own SECDED check, and each side keeps a triplicated frame state.

The lane row is at 1.48, 32 receivers with 445 flip-flops each, of which the protected alignment state is triplicated, and the deskew reader, which now holds the widening of the protected quiet path.

## Not run

No unit here was placed or routed. The unit rows count each module once per instance and do not include tau_core's per-unit configuration copies and synchronizers.
