# Ethernet clocks out of context, a rework that was not landed

host_block must reach 167 MHz on clk_eth and clk_eth_rx when timed alone, and after runs/25 it missed clk_eth on every seed and clk_eth_rx on seed 2. We timed it again on the landed RTL, read the worst path of each clock and seed, and reworked eth_arp_udp, host_protocol, bus_bridge, eth_mac_rx and the host block's upset count:

```
make ooc UNITS="host_block eth_arp_udp host_protocol bus_bridge eth_mac_rx" SEEDS="1 2 3 4" JOBS=3
```

| Unit | Clock | Target (MHz) | Before, seeds 1 to 4 | After, seeds 1 to 4 |
|---|---|---|---|---|
| host_block | clk_eth | 167 | 161.3 / 164.3 / 164.3 / 159.7 | 155.2 / 169.2 / 151.5 / 173.2 |
| host_block | clk_eth_rx | 167 | 170.7 / 173.1 / 175.8 / 175.1 | 199.5 / 185.3 / 187.7 / 185.0 |
| host_block | clk_ctrl | 53.3 | 83.0 / 74.9 / 72.7 / 80.1 | 76.7 / 81.0 / 75.8 / 77.9 |
| host_block | clk_proc | 120 | 133.1 / 129.9 / 120.6 / 124.3 | 140.0 / 148.4 / 143.6 / 133.7 (not changed) |
| host_block | clk_mon | 82.7 | 135.5 / 149.3 / 143.6 / 141.7 | 140.7 / 142.2 / 143.2 / 133.5 |
| host_block | clk_lane_l, clk_lane_r | 200 | above 1,270 | above 1,230 |
| eth_arp_udp | clk | 167 | 195.6 / 188.2 / 190.4 / 180.7 | 203.4 / 181.9 / 189.4 / 203.2 |
| host_protocol | clk | 167 | 182.3 / 170.3 / 170.2 / 171.7 | 183.4 / 186.0 / 187.5 / 186.0 |
| bus_bridge | clk_eth | 167 | 209.0 / 208.9 / 196.2 / 198.2 | 200.6 / 209.6 / 219.6 / 202.9 |
| bus_bridge | clk_ctrl | 53.3 | 290.0 / 347.2 / 327.7 / 325.2 | 265.3 / 315.2 / 250.8 / 350.0 |
| eth_mac_rx | clk | 167 | 172.1 / 178.6 / 186.3 / 188.3 | 196.7 / 196.9 / 204.2 / 189.5 |

- eth_arp_udp takes every header field test as a registered miss, compares the last header byte a clock ahead and registers both accept decisions the clock before its decision state.
- host_protocol registers its header checks a byte early and splits its 136-bit state into four protected registers, because the parity tree of one mismatch flag was eight LUTs deep. Its reply RAM is read through two more registers.
- bus_bridge sets its timeout a clock ahead and gives the address and write fields sent to clk_ctrl a protected register of their own.
- eth_mac_rx forms the publish count and the write pointer each in one adder, and host_block registers the OR of the clk_eth mismatch flags before the upset counter.

clk_eth_rx now meets 167 MHz on every seed. clk_eth still misses on seeds 1 and 3 (155.2 and 151.5 MHz), below the worst seed before (159.7), and its worst paths moved into event_counters (6.44 ns, the saturation test into the counter load) and eth_rx_buffer (6.60 ns, its state through the slice and back). Single seeds moved between 143.9 and 174.5 MHz over thirteen intermediate runs, so the change is inside the spread of the placer. With registered saturation in event_counters and a two-clock Gray conversion in eth_rx_buffer, tried only as unsimulated copies, host_block reached 152.8 / 174.2 / 162.3 / 175.6 MHz, and seed 3 then stopped at the protocol's reply RAM output (4.3 to 4.4 ns before the first register).

The reworked sources passed the host bench (154 passed, 15 of 15 mutants caught on re-planted lines), the four-state run, `make tmr-check` (395 protected registers, 0 problems) and the top-level shards (47 passed, with the latency unchanged). A clock-by-clock comparison against the old sources over 24 random seeds of a million clocks, in a bench made for it and not committed, showed no difference. The rework adds plain registers that reload every clock, frame or request, and none of them was upset. Because the worst seed did not improve and the worst paths moved to other units, the rework was not landed, and host_block clk_eth stays open (known issue 3 of the README).
