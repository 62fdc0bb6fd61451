# Ethernet clocks out of context, the rework on the global resets

host_block must reach 167 MHz on clk_eth and clk_eth_rx when timed alone. A second rework of the Ethernet units (event_counters, eth_rx_buffer, eth_mac_rx, host_block, bus_bridge, host_protocol and eth_arp_udp) was rebased onto 24ded9b, which carries the reset DCCAs of runs/36. We timed it on four seeds, read the worst path of every failing clock and seed, changed eth_mac_rx, bus_bridge and eth_arp_udp, and timed the result again:

```
make ooc UNITS="host_block eth_rx_buffer event_counters eth_mac_rx eth_arp_udp host_protocol bus_bridge reset_ctrl" SEEDS="1 2 3 4" JOBS=2
```

## DCCAs out of context

Since the reset DCCAs moved into reset_sync, nextpnr stops on host_block out of context, on every seed. router1 asserts, and router2 (tried on seed 1) leaves an arc of the processing reset unrouted:

```
Assertion failure: it->second.pip != PipId() (/.in/nextpnr/common/route/router1.cc:445)
ERROR: Failed to route arc 960.0 of net 'rst_proc', from X0/Y0/G_CLKO_RDCC5 to X43/Y32/LSR1_SLICE.
```

The ooc target therefore gave no figure for any clock of host_block after d42aa5d. Synthesis for ooc now reads `flow/ooc_dcca.v`, which turns every DCCA into a plain connection. host_block and reset_ctrl then route on all four seeds. rst_eth, rst_ctrl and rst_proc are timed to every flip-flop on general routing, as they were before runs/36, so the figures stay comparable with runs/35. In the whole design these nets are on global networks and are timed only up to the DCCA input. On seed 1 of the rebased rework the eth reset release was the worst clk_eth path:

```
clk-to-q  0.40  0.40 Source resets.eth_sync.gen_copy[2].copy.stable_TRELLIS_FF_Q.Q
routing   2.88  3.27 Net resets.eth_sync.stage[2] (39,62) -> (91,56)
routing   2.94  6.39 Net rst_eth (91,56) -> (31,61)
0.86 ns logic, 5.82 ns routing
```

## Causes and fixes

Apart from that reset, the worst paths of the rebased rework were next-state cones of protected registers, five to seven LUTs deep, with about two thirds of the delay in routing. We changed three of them:

- eth_mac_rx formed its write pointer in one adder whose addend was picked from the flags. That put three LUTs in front of the carry chain, the worst clk_eth_rx path on the two seeds that missed (seeds 1 and 3, 6.01 and 6.48 ns). Both sums are now formed straight from the voted pointer and picked after the chains. The rework's `keeping` flag was computed from the next `storing` and `bad`, which put the frame-length compare in front of it (6.40 ns on seed 3 of the netlist with the other changes), so the ring write tests `storing` and `bad` again.
- bus_bridge kept its test of address bits 31:18 as one wire, and synthesis built it three LUTs deep (seed 4 of the rebased rework, 166.0 MHz). Its four groups are kept as well.
- eth_arp_udp formed its ready flag as a chain of overrides, mapped seven LUTs deep after the decide flag (6.73 ns on seed 1 after the receive MAC change). It is now one term per one-hot mode. The word-load flag compares six index bits inside the header instead of nine.

clk_eth_rx now meets 167 MHz on every seed. clk_eth still misses on every seed. On seeds 1, 3 and 4 the worst path runs from a copy of host_protocol's 136-bit state through seven LUTs into the register's own mismatch flag (tmr_reg.sv line 32), which is the parity tree that runs/35 split by dividing the state into four protected registers. On seed 2 it is the bridge's local word read, from the protocol address through four LUTs into `local_data`, with 1.99 ns on the first net:

```
seed 1  Source protocol.state_reg.flop2.q_TRELLIS_FF_Q_97.Q   1.65 ns logic, 4.52 ns routing  (6.17 ns)
seed 2  Source protocol.state_reg.flop0.q_TRELLIS_FF_Q_23.Q   1.29 ns logic, 4.95 ns routing  (6.25 ns)
```

We did not split the protocol state in this session. The placer moves these figures a long way between netlists whose clk_eth logic is the same. The last two netlists below differ only in the receive MAC, which is on clk_eth_rx, and seed 4 of clk_eth moved from 177.3 to 164.6 MHz.

| host_block netlist | clk_eth, seeds 1 to 4 | clk_eth_rx, seeds 1 to 4 |
|---|---|---|
| 24ded9b, before the rework | 163.8 / 150.9 / 162.0 / 158.2 | 170.4 / 183.5 / 179.5 / 175.6 |
| rework rebased | 149.7 / 170.1 / 168.6 / 166.0 | 166.5 / 187.1 / 154.4 / 183.7 |
| with both receive MAC sums and the bridge compare | 148.6 / 166.4 / 162.2 / 161.6 | 188.1 / 179.5 / 167.0 / 182.6 |
| with the ready flag and word load | 172.5 / 163.3 / 157.8 / 177.3 | 157.9 / 173.0 / 156.3 / 177.1 |
| with the ring write from storing and bad (final) | 162.0 / 160.0 / 158.3 / 164.6 | 180.5 / 175.4 / 176.8 / 181.5 |

## Before and after

Before is the before column of runs/35 (81f9adc, the same Ethernet RTL as a68fa0f, no reset DCCA). runs/35 did not time event_counters or eth_rx_buffer, so their before figures come from 24ded9b in this session, where both units are unchanged from a68fa0f. After is the final RTL of the rework in one run of the command above.

| Unit | Clock | Target (MHz) | Before, seeds 1 to 4 | After, seeds 1 to 4 |
|---|---|---|---|---|
| host_block | clk_eth | 167 | 161.3 / 164.3 / 164.3 / 159.7 | 162.0 / 160.0 / 158.3 / 164.6 |
| host_block | clk_eth_rx | 167 | 170.7 / 173.1 / 175.8 / 175.1 | 180.5 / 175.4 / 176.8 / 181.5 |
| host_block | clk_ctrl | 53.3 | 83.0 / 74.9 / 72.7 / 80.1 | 80.5 / 79.4 / 79.0 / 81.0 |
| host_block | clk_proc | 120 | 133.1 / 129.9 / 120.6 / 124.3 | 142.8 / 139.2 / 147.0 / 134.5 |
| host_block | clk_mon | 82.7 | 135.5 / 149.3 / 143.6 / 141.7 | 132.0 / 146.7 / 134.2 / 135.7 |
| host_block | clk_lane_l, clk_lane_r | 200 | above 1,270 | above 1,089 |
| eth_arp_udp | clk | 167 | 195.6 / 188.2 / 190.4 / 180.7 | 199.7 / 198.5 / 185.8 / 191.8 |
| host_protocol | clk | 167 | 182.3 / 170.3 / 170.2 / 171.7 | 188.8 / 189.8 / 178.2 / 191.1 |
| bus_bridge | clk_eth | 167 | 209.0 / 208.9 / 196.2 / 198.2 | 229.1 / 195.9 / 195.2 / 203.6 |
| bus_bridge | clk_ctrl | 53.3 | 290.0 / 347.2 / 327.7 / 325.2 | 350.3 / 303.4 / 342.6 / 307.3 |
| eth_mac_rx | clk | 167 | 172.1 / 178.6 / 186.3 / 188.3 | 178.1 / 190.5 / 185.4 / 194.9 |
| eth_rx_buffer | clk | 167 | 190.2 / 197.0 / 197.0 / 198.2 | 191.5 / 196.6 / 192.2 / 198.5 |
| event_counters | clk | 167 | 218.1 / 223.9 / 222.5 / 226.2 | 228.2 / 218.6 / 198.8 / 217.7 |
| reset_ctrl | clk_mon | 82.7 | not timed | 168.2 / 170.9 / 174.9 / 170.9 |
| reset_ctrl | six other clocks | 53.3 to 200 | not timed | above 842 |

## Behaviour at the ports

Nothing changes in the protocol, the replies or the counter values. The changes in timing are:

- eth_arp_udp decides on a frame two clk_eth cycles later (fields, check, decide), so every reply and ARP answer leaves 16 ns later.
- eth_rx_buffer sees a committed frame three clk_eth cycles later, because the commit pointer is converted in two registered halves and compared a clock ahead.
- The clk_eth masked-upset counter (0x407) counts each upset one clk_eth cycle later, because the OR of the flags is registered.
- The receive MAC's byte count wraps past 2,047 instead of stopping. A frame that long is already bad, so it is dropped and counted in 0x404 as before.

The reply store in host_protocol is now read two clocks after its address, and eth_arp_udp loads a word at most every fourth clock, so the second clock has settled by then.

## Tests

| Check | Rebased rework | Final rework |
|---|---|---|
| `make -C tb/unit/host` (lint, bench) | 155 passed, 0 failed | 155 passed, 0 failed |
| host mutants (`make -C tb/unit/host mutants` targets, one at a time) | not run | 16 of 17 caught, timeout not caught |
| `make lint MODULES=...` (seven changed modules) | clean | clean |
| `make synth` | 71,154 LUT4-equivalent, 66,210 FF, 150 DP16KD, 120 MULT18X18D | 71,259 LUT4-equivalent, 66,207 FF, 150 DP16KD, 120 MULT18X18D |
| `make tmr-check` | 391 registers, 6,248 bits, 0 problems | 391 registers, 6,247 bits, 0 problems |
| `make four-state` | not run | 2 passed, 0 failed |
| `make sim` (four shards) | 47 passed, 0 failed, walls 854 to 951 s | 47 passed, 0 failed, walls 803 to 843 s |

The latency was 1,200.7800 to 1,200.7806 bit periods on both sides in every shard of both runs.

The timeout mutant of the rework moves the bridge's timeout flag a clock early, and the bench does not catch it. No test holds a clk_ctrl access for 65,535 clk_eth cycles, so the flag and its check are never reached. It stays in the list as a miss, and `make -C tb/unit/host mutants` fails on it. The rework added a mutant (early) that sets the receive buffer's last flag a byte early. The bench catches it with 93 failed checks and then stops on its time-out, and the check of the flags registered ahead printed its first mismatch at 42,784 ns, but the run ended before that check's own result line.

## Not checked

- The whole design was not placed or routed, so the rework has no routed clk_eth figure, and its reset releases through the DCCAs are not timed by this run.
- The upset campaigns were not run. The rework adds plain registers that reload every clock: the commit pointer stages and the two read-ahead flags of eth_rx_buffer, the position flags, expected bytes, field flags and accept flags of eth_arp_udp, the first header check stage, next word address and reply store write and read registers of host_protocol, and the registered OR of the clk_eth flags in host_block. An upset in the read-ahead flags can fetch one byte past the commit pointer, as an upset in the old commit pointer register could, and the reader then runs through the ring until the pointers meet again. An upset in the next word address in the clock of a good bus answer moves the rest of that request to another address.
- Only seeds 1 to 4 were timed, and the protocol's mismatch tree was not split.

## Decision

The rework was not landed. On the same flow and seeds its worst clk_eth seed rose from 150.9 to 158.3 MHz, but single seeds move by up to 13 MHz between netlists whose clk_eth logic is the same, so the gain is inside the spread of the placer, and no seed reaches 167 MHz. Against that it adds the plain registers listed above, moves replies 16 ns later and leaves a mutant that the bench cannot catch. The landed RTL is therefore unchanged, and its host_block figures are the 24ded9b row of the table above: clk_eth 150.9 to 163.8 MHz against 167, clk_eth_rx 170.4 to 183.5 MHz, met on all four seeds.

The DCCA map for out-of-context synthesis was landed on its own, so that `make ooc` times host_block and reset_ctrl again. On the landed RTL the worst clk_eth path of seeds 1, 3 and 4 is eth_arp_udp's header compare, from the byte position register through six or seven LUTs into its ARP and IP decision flags, and on seed 2 the transmit MAC's voted state into the frame unit's transmit state. These are the paths that the one-hot frame unit of the rework removed, after which the protocol's mismatch tree became the worst.
