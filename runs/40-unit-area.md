# Unit areas with whole grid rotations, and what they cost

runs/27 measured every unit on c883834, whose grid rotations synthesis pruned by half (runs/38). We measured again on 5211379 and then looked for cost that the function and the protection do not need, unit by unit, on the lane receivers, the host block, the grid store, the seed finder and the pileup.

```
python3 flow/unit_area.py --build <folder> --jobs 13 <every file of rtl/, packages first>
```

Submodules were synthesized alone with flow/synth.tcl to find where each row's LUTs go. LUT4-equivalent counts a carry cell as two LUT4 and a distributed RAM cell as eight.

## Every unit

| Unit | Estimate | 5211379 | Ratio | 16a2465 | Ratio | FF (16a2465) | EBR | MULT |
|---|---|---|---|---|---|---|---|---|
| Lane receiver, alignment, CRC, deskew | 13,440 | 20,901 | 1.56 | 20,578 | 1.53 | 19,319 | 0 | 0 |
| Code decode, gain and weight | 9,600 | 4,436 | 0.46 | 4,436 | 0.46 | 5,830 | 16 | 64 |
| Grid store with SECDED | 5,000 | 10,668 | 2.13 | 10,030 | 2.01 | 5,637 | 64 | 0 |
| Seed finder | 3,500 | 4,715 | 1.35 | 4,715 | 1.35 | 2,850 | 0 | 0 |
| Candidate engine (8) | 13,600 | 9,774 | 0.72 | 9,774 | 0.72 | 11,900 | 0 | 48 |
| Pileup medians | 2,500 | 5,556 | 2.22 | 5,556 | 2.22 | 4,180 | 4 | 8 |
| Output formatter and transmitters | 2,000 | 3,027 | 1.51 | 3,027 | 1.51 | 2,562 | 4 | 0 |
| Host bus, Ethernet, spy, scrub, voting | 5,000 | 15,603 | 3.12 | 15,271 | 3.05 | 12,472 | 30 | 0 |
| Sum of rows | 54,640 | 74,680 | 1.37 | 73,387 | 1.34 | | | |

The 16a2465 columns were measured on 6d6eaca. The two commits after it change no synthesized logic: 093cf29 gave the same whole-design netlist (the pack stage found its input unchanged), and 16a2465 changes only a testbench.

Whole-design synthesis gives 74,928 LUT4-equivalent and 66,574 flip-flops on 5211379, and 73,628 and 65,940 on 16a2465. After packing that is 77,013 TRELLIS_COMB (92.1 %) against 78,313 (93.6 %). The grid row is 3,979 above runs/27, which is the half of every rotation that synthesis used to prune.

## Where the LUTs go

| Module alone (16a2465) | LUT4-eq | FF | Note |
|---|---|---|---|
| lane_rx (one of 32) | 508 | 471 | the protection of its 86 state bits is 185 LUT4 and 176 FF per lane |
| deskew_reader | 4,322 | 4,247 | quiet entry copies about 1,410, 32 SECDED decoders about 1,340, protection of its state about 540 |
| grid_store | 10,030 | 5,637 | write rotation 2,016, two read rotations about 1,730 each, 64 checks of 45 to 47, grid_sequencer 1,488, error counts 224 |
| seed_finder | 4,715 | 2,850 | about 160 twelve-bit compares (996 carry cells), row queue 456, insertion list about 1,050, selects about 580 |
| pileup | 5,556 | 4,180 | quiet_sum 2,125 (three copies of 684), four table arbiters of 386, four medians of 316, control and multiply about 620 |
| cfg_sync | 4,484 | 4,385 | triplicated shadow of 752 bits, and two parity copies of the staging set (about 1,600 LUT4 and 900 FF) |
| ctrl_regs | 2,753 | 2,109 | three voted RAM copies of counters and configuration, 256 protected tap bits |
| eth_arp_udp, host_protocol, bus_bridge, eth_mac_rx | 1,023, 783, 717, 556 | | |
| spy, proc_counters, table_port | 1,345, 647, 439 | | |

A protected register costs about two LUT4 per bit beyond its own logic: a kept voter bit and a share of the three parity trees of its mismatch flag. The design has 6,123 protected bits in 360 registers on 16a2465 (tmr-check, 6,236 in 391 on 5211379), so protection alone is about 12,000 LUT4 and 18,369 flip-flops.

## Changes

| Commit | Change | Gain (unit alone) |
|---|---|---|
| ca62ff7 | lane_rx: the two-bit `mode` repeated the one-hot mode bits and left the triplicated state | 7 LUT4, 6 FF per lane |
| 6ae264d, f864f37 | deskew_reader: the status check takes its tag from a four-bit state field loaded at the event's last phase, instead of a 16-bit triplicated tag pipeline | 99 LUT4, 36 FF |
| 57ebfc4 | ctrl_regs: one protected register for all 32 stored taps, one set of byte incrementers for lane and global counter words | 178 LUT4, 31 FF |
| a9345d8, fb8f5ea, ba6f735 | eth_arp_udp: the reply header from a one-hot byte pick instead of a 42-byte shift register | 66 LUT4, 259 FF |
| 24944c5 | scrub_pacer, clock_monitor: protected timers only as wide as their limits | 49 LUT4, 36 FF |
| a52a566 | mdio_master: command bits from the state, only the data bits shift | 35 LUT4, 48 FF |
| 9e0c0bf | grid_sequencer: row addresses rotate unmasked and the filler is forced at the bank register | 227 LUT4, 16 FF |
| 0078614 | grid_check: the flip decode uses both low syndrome bits in each data LUT, and an uncorrectable word is zeroed at the clean register | 415 LUT4 (grid_store) |

Three changes were taken out again:

- Making the host protocol's two sequence registers one (5dbb0a1) saved 69 LUT4, but host_protocol alone then missed 167 MHz on two of four seeds (156.7 and 162.5 MHz), where it had met on all four. It was reverted.
- `at_close` out of the receiver state made lane_array miss clk_lane_r on seed 1 (198.8 MHz against 200), so it stays.
- The deskew reader's `toggle_last` as a plain register saved about 110 LUT4, but it is a lane-alignment register, which the requirements triplicate, so it stays triplicated.

Tried and not kept, because they gained nothing: three decoded-ahead receiver flags as logic (510, 511 and 508 LUT4 against 505), `record` as logic (lane_rx then failed at 176.8 to 194.9 MHz), other splits of the receiver state (plus or minus 8 LUT4), `secded_dec` replaced by the grid check's decode in the reader (4,440 against 4,322), the staging set of cfg_sync as three voted copies, SECDED per word or one copy repaired from the other (each at least as large), a binary header position in eth_arp_udp (1,128 against 1,023).

## Out-of-context timing of the changed units

| Unit, clock (target MHz) | Before (adc07b3) | After |
|---|---|---|
| lane_rx (200), seeds 1 to 4 | 233.1, 232.0, 231.5, 239.5 | 222.4, 236.2, 235.3, 238.8 |
| lane_array clk_lane_l (200), seeds 1, 2 | 213.2, 212.4 | 211.5, 215.2 |
| lane_array clk_lane_r (200), seeds 1, 2 | 202.6, 203.3 | 210.8, 214.4 |
| lane_array clk_proc (120), seeds 1, 2 | 127.3, 127.4 | 127.3, 122.2 |
| grid_store (120), seeds 1, 2 | 132.5, 123.2 | 121.4, 136.5 |
| eth_arp_udp (167), seeds 1 to 4 | 174.1, 193.2, 191.1, 182.8 | 186.6, 198.5, 183.9, 185.6 |
| ctrl_regs (53.3), seeds 1 to 4 | 78.5, 82.9, 81.5, 79.7 | 79.1, 76.8, 75.8, 75.9 |
| host_block clk_eth (167), seeds 1 to 4 | 154.2, 155.6, 163.7, 157.8 | 155.5, 152.3, 144.2, 158.1 |
| host_block clk_proc (120), seeds 1 to 4 | 128.8, 131.9, 138.0, 117.7 | 133.3, 146.4, 136.8, 128.8 |

The "after" columns are of the branches before they were merged. The lane figures are with a plain `toggle_last` (triplicated again in 6d6eaca), the host figures include 5dbb0a1, and the grid figures precede 093cf29, which only moves two register loops into generate blocks. host_block clk_eth already missed before these changes. Its worst seed fell from 154.2 to 144.2 MHz, on paths through bus_bridge (unchanged) and host_protocol (5dbb0a1, now reverted), and seeds move by up to 13 MHz between netlists with the same clk_eth logic (runs/37), so the change cannot be told from placement noise on four seeds. grid_store's worst seed fell from 123.2 to 121.4 MHz, its path ending at the reset pin of the clean register, and only two seeds were run.

On the merged tree (`make ooc UNITS="lane_array deskew_reader grid_store ctrl_regs eth_arp_udp host_block" SEEDS="1 2 3 4"` on 16a2465, beside the full upset campaign, load up to 20):

```
deskew_reader      clk          120.0    131.9    132.7    132.4    134.9  PASS
lane_array         clk_lane_l   200.0    208.6    208.3    210.4    208.7  PASS
lane_array         clk_lane_r   200.0    212.3    214.2    210.7    209.2  PASS
lane_array         clk_proc     120.0    117.8    126.4    124.7    120.3  FAIL
grid_store         clk          120.0    133.6    120.7    127.6    136.0  PASS
eth_arp_udp        clk          167.0    186.6    198.5    183.9    185.6  PASS
ctrl_regs          clk           53.3     79.1     76.8     75.8     75.9  PASS
host_block         clk_eth_rx   167.0    171.4    180.3    177.7    172.3  PASS
host_block         clk_eth      167.0    142.1    146.2    145.2    157.7  FAIL
host_block         clk_ctrl      53.3     72.6     74.6     75.7     77.2  PASS
host_block         clk_proc     120.0    132.4    122.6    139.1    133.4  PASS
host_block         clk_mon       82.7    144.3    145.8    141.6    142.7  PASS
```

lane_array's clk_proc misses on seed 1 on the reader's path from a read word through the status check into the lane-bad register (1.65 ns of logic, 6.83 ns of routing), the path that reached 117.2 and 117.8 MHz on seed 1 in runs/33. Its status check now reads the tag from the state's `checked` field. host_block's worst clk_eth paths of seeds 1 to 3 lie in units these changes leave alone (eth_rx_buffer's commit synchronizer decode, the bus_bridge state, the host_protocol state), each with 4.7 to 5.4 ns of routing. Both clocks stay open (README, known issue 3).

## Units above one and a half times their estimate

- **Host (3.05).** The estimate has no processing-side copy of the configuration. cfg_sync holds the 752 bits that the datapath reads in parallel as a triplicated shadow and a staging set of two parity copies that makes a change atomic. The register file keeps counters and configuration in three voted RAM copies. The Ethernet path with its ARP, UDP and protocol engine is about 3,300, and the spy, SPI flash and MDIO masters 2,500 more.
- **Pileup (2.22).** The quiet sums that feed the history are triplicated from the deskew words to the push, because the history outlives the event, so there are three adder trees over 32 lanes. The four history tables each carry SECDED check and encode for the datapath, the scrubber and the host. The estimate counts one median path.
- **Grid store (2.01).** Three rotations across 32 banks of 12 bits cost one two-input multiplexer per bit and step (about 5,500 LUT4), and two read ports check 64 words per cycle (about 3,000). A single read port over 64 of the 120 clk_proc cycles of an event would remove about half of the read rotations, checks and address rotations (about 3,900 LUT4 and 32 DP16KD), but it changes the window ports and the engine array and was not attempted.
- **Lane receivers (1.53).** Each receiver's protected alignment state costs 185 LUT4 of its 508, and the deskew reader holds the triplicated widening of the quiet path and 32 SECDED decoders.
- **Output (1.51).** Each output lane assembles its frame in fabric registers beside its own SECDED check, and each side keeps a triplicated frame state.

## One candidate engine

Unchanged from runs/27: `cand_engine` with half an `engine_front`, 1,134 LUT4-equivalent, 1,414 flip-flops and 6 MULT18X18D.

## Result

Together the changes remove about 1,300 LUT4-equivalent, 1.7 % of the design. The image stays about as full as 5211379, which does not route in a working day (runs/39). No unit has a large cost that its function and protection do not need, short of an architecture change such as the single grid read port above.

## Not run

- The grid store's netlist was not simulated against its RTL alone. A bench for it stopped on a block RAM collision of its own stimulus and was not committed. The grid changes are covered by the grid bench and the top-level testbench on the RTL (47 passed, 0 failed in `make ci` of 093cf29), by the short upset draw on the whole netlist (48 passed, 0 failed), and by the smoke case of the top-level testbench on the netlist of 16a2465 (`make -C tb/netlist smoke`: 8 passed, 0 failed, build 1,821 s, run 941 s).
- The full upset campaign ran on 16a2465 (`make -C tb/upset full PARALLEL=6`): 28 of 28 campaign checks and the top-level testbench check (5 passed, 0 failed) in each of the six protected slices, 4,572 to 4,708 s each. Its datapath run had not ended when this was written.
- The planted-fault self-test of the grid bench (`mutants.sh`) was run only for the two changed rows. It now builds with the timescale of the other benches, because without it every grid_store mutant stopped at 15 ns on the collision check and was counted as caught.
