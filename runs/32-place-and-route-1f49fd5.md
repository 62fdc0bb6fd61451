# Place and route of 1f49fd5 on ten seeds

The netlist of 1f49fd5 (`make synth`: 70,062 LUT4-equivalent, 65,100 flip-flops, 150 DP16KD, 120 MULT18X18D; 263 protected registers, 6,101 bits, 0 problems in `flow/check_tmr.py`) was placed and routed on seeds 1 to 10 side by side, with the committed options and the command of the `pnr` target (nextpnr 0.11.1, `--placer static`, router1). The runs started at the beginning of the session, beside three helpers' out-of-context runs and simulations and later the full upset campaign, at a load average of 12 to 15 on 15 cores.

After packing the netlist takes 73,451 of 83,640 TRELLIS_COMB (87.8 %) and 65,100 TRELLIS_FF, the same share as c883834.

## Routing progress

Arcs left in router1's queue (the "remaining" column of the log; router1 started with about 331,500 arcs on every seed):

| Time (s) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 | Seed 9 | Seed 10 |
|---|---|---|---|---|---|---|---|---|---|---|
| 1,000 | 248,682 | 192,008 | 244,013 | 218,346 | 254,804 | 190,131 | 234,673 | 208,837 | 226,303 | 243,133 |
| 2,500 | 217,768 | 155,297 | 216,717 | 180,477 | 215,667 | 136,229 | 199,298 | 173,465 | 193,848 |  |
| 3,700 | 202,659 | 141,215 |  | 166,488 |  | 114,236 | 179,511 | 161,154 | 177,603 |  |
| 5,600 | 188,020 | 123,182 |  | 153,440 |  | 80,294 | 162,366 | 141,777 | 156,374 |  |
| 7,300 | 175,835 | 111,388 |  | 144,067 |  | 57,606 | 151,403 | 132,078 | 140,646 |  |
| 9,300 |  | 99,455 |  |  |  | 40,458 |  | 119,670 |  |  |
| 12,000 |  | 90,461 |  |  |  | 28,546 |  | 106,680 |  |  |
| last | 172,122 (7,924) | 89,676 (12,614) | 215,516 (2,553) | 140,825 (7,904) | 214,897 (2,624) | 10,098 (20,163) | 149,573 (7,959) | 103,969 (12,741) | 133,920 (7,914) | 215,122 (2,475) |

Seeds 3, 5 and 10 were stopped after about 2,500 s, seeds 1, 4, 7 and 9 after about 7,900 s, and seeds 2 and 8 after about 12,700 s, so that the leading seed had the machine. Seed 6 was still routing when this record was written, with 10,098 arcs left after 20,163 s of router1, and it cleared about 1.7 arcs a second in the last hour. No run wrote a configuration, so this record has no placement picture (runs/30 has the last one).

Every seed routes more slowly than the seeds of 1d6e6a9 and c883834 did. At 3,700 s the best seed of 1f49fd5 had 114,236 arcs left, against 65,315 for the best seed of 1d6e6a9 and 65,203 for the routed seed of c883834 (runs/30, runs/31). These runs shared the machine with more work, so the times alone do not separate the netlist from the load. The placements, which do not depend on the load, are longer too:

| Netlist | Wire length after placement, by seed |
|---|---|
| c883834 (runs/30) | 788,592 / 741,186 / 799,354 / 786,652 (seeds 1 to 4) |
| ab0c92f (runs/30) | 868,529 / 775,078 (seeds 1 and 2) |
| 1f49fd5 | 778,483 / 883,001 / 922,969 / 869,276 / 895,422 / 797,328 / 909,102 / 804,812 / 862,436 / 867,294 (seeds 1 to 10) |

The read-word register of 1f49fd5 adds 576 flip-flops to the deskew reader, which runs/21 found to be the second most congested unit, and each of its 32 words now has a register to place between its block and the check. Whether this register or the machine load slowed routing was not separated.

## Placement estimates

| Clock | Target (MHz) | Seeds 1 to 10 |
|---|---|---|
| clk_proc | 90 | 68.0 / 60.0 / 62.1 / 55.5 / 60.7 / 61.1 / 58.4 / 66.2 / 56.6 / 63.3 |
| clk_lane_l | 150 | 79.1 / 71.6 / 79.6 / 88.7 / 76.1 / 96.6 / 91.0 / 69.0 / 86.2 / 86.5 |
| clk_lane_r | 150 | 76.5 / 85.8 / 91.6 / 97.8 / 102.0 / 69.8 / 70.8 / 79.9 / 54.7 / 85.4 |
| clk_eth | 125 | 99.1 / 79.2 / 105.6 / 95.0 / 70.1 / 102.0 / 94.2 / 82.8 / 70.1 / 125.8 |
| clk_eth_rx | 125 | 183.7 / 183.7 / 194.6 / 163.1 / 121.4 / 140.1 / 101.4 / 144.1 / 81.9 / 179.6 |
| clk_ctrl | 40 | 54.2 / 47.5 / 44.5 / 53.7 / 65.4 / 61.0 / 46.0 / 53.8 / 46.3 / 55.9 |
| clk_mon | 62 | 148.5 / 103.3 / 154.3 / 121.6 / 157.4 / 116.8 / 120.4 / 101.3 / 97.2 / 151.3 |

As in runs/30, the estimates do not predict the routed figure (c883834's routed seed had a clk_proc estimate of 57.4 MHz and routed at 85.5).

## Not reached

- No seed routed within the session, so 1f49fd5 has no routed figure, no hold figure and no crossing report. The committed seed 1 was among the slowest.
- The two worst routed paths of runs/30, which 1f49fd5 changes, are therefore not shown to be fixed on the device.

## Full upset campaign on the same netlist

The full campaign ran on the RTL and netlist of 1f49fd5 in a checkout of its own (`make -C tb/upset full NETLIST=<netlist of 1f49fd5>`, six protected slices and the datapath run, three at a time, 13,729 s beside the routing runs):

```
netlist count                                passed  6101 protected bits in 263 registers
protected_0 flops_counted_once               FAILED  3050 of 3051 flips counted once, 1 not counted, 0 more than once
protected_0 masked_upsets                    FAILED  sum of masked-upset counters rose by 3050 for 3051 flips, 3050 counts seen leaving the domains
datapath only the event in flight            passed  800 flips
171 passed, 12 failed
```

Every protected flip-flop, table word, host word, counter word and quiet-sum and corrected-word copy flip-flop was upset once. The 800 datapath flips (402 SECDED words, 398 flip-flops) changed 31 events, each only the event in flight, among them flips of the reader's cell and uncorrectable-flag registers.

The twelve failures are one flip per slice. In each slice one flip of copy 2 of host_protocol's state register (bits 43 to 48, the access address bits 17 to 22, at 1,974.588 µs) is never counted:

```
upset: tb_top.dut.core.host.protocol.state_reg.flop2 bit 43 counted 0 times, flipped at 1974588000 ps
```

The flip was voted out like every other (0 flips still in place 1,000 ns later). All six flips fall at the same time in their slices, and the cause was not traced. The campaign passed on 34685c6 (runs/09), before the protocol's state was rewritten for timing (runs/25).
