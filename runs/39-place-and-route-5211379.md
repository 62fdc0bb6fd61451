# Place and route of 5211379, the grid with whole rotations

This is the first place-and-route run of a netlist in which synthesis keeps both halves of every grid rotation (runs/38). The netlist of 5211379 has 74,928 LUT4-equivalent, 66,574 flip-flops, 150 DP16KD and 120 MULT18X18D, and after packing 78,313 TRELLIS_COMB (93.6 %) and 66,574 TRELLIS_FF (79.6 %). `check_globals` puts all ten DCCA nets on global networks, and every placement log lists the same ten networks as runs/38.

```
make pnr SEED=N PNR=build/pnr-seedN      # seeds 3, 6, 7, 8, then 13 and 14, side by side
```

The runs shared the machine's 15 cores with three synthesis and simulation jobs (load 5 to 12).

## Placement

| Seed | Wire length after placement | clk_proc | clk_lane_l | clk_lane_r | clk_eth | clk_eth_rx | clk_ctrl | clk_mon |
|---|---|---|---|---|---|---|---|---|
| 3 | 916,699 | 68.4 | 63.7 | 76.8 | 83.9 | 114.5 | 45.8 | 135.8 |
| 6 | 926,303 | 60.9 | 79.1 | 77.2 | 89.5 | 173.6 | 48.4 | 144.4 |
| 13 | 866,278 | 64.1 | 82.8 | 75.0 | 105.6 | 144.1 | 54.8 | 128.9 |
| 14 | 867,861 | 65.8 | 87.8 | 91.7 | 70.1 | 100.2 | 50.2 | 131.6 |

Figures are the placer's estimates in MHz against 90 (clk_proc), 150 (lanes), 125 (Ethernet), 40 (clk_ctrl) and 62 (clk_mon). Seeds 7 and 8, two of the four seeds of `make release`, stayed in the strict legalisation of 105,204 cells for 20 minutes, after seeds 3 and 6 had passed it in a few minutes, and were stopped. Seeds 13 and 14 took their place and passed it at once. This is the same stall as seed 1 in runs/38 and seeds 2, 4, 5, 9 and 11 in runs/36, and its cause was not traced.

## Routing

Arcs left in router1's queue (341,216 in all):

| Router time (s) | Seed 3 | Seed 6 | Seed 13 | Seed 14 |
|---|---|---|---|---|
| 1,000 | 246,152 | 257,020 | 257,415 | 270,893 |
| 2,000 | 233,776 | 246,249 | 235,447 | 262,072 |
| 4,000 | 218,008 | 232,565 | 213,391 | 250,374 |
| 6,000 | 209,050 | 225,468 | 191,702 | 233,979 |
| 8,000 | 202,043 | 218,097 | 182,784 | 224,704 |
| 10,000 | 196,706 | 214,528 | | |
| stopped | 194,706 (10,731 s) | 213,728 (10,588 s) | 178,689 (9,329 s) | 220,040 (9,249 s) |

At 4,000 s the seed 3 placement of 4a0bfb7 had 120,462 arcs left and d42aa5d's seed 3 58,984 (runs/36 and 38). Over the last 2,000 s each seed cleared 2,700 to 4,500 arcs per 1,000 s, so even the best seed (13) would need more than ten hours more. All four were stopped after 2.6 to 3.0 hours of routing, to free the cores for the checks of runs/40. None of these runs can route in a working day, so no routed figure, hold check or crossing check comes from this netlist.

## Cause

The logic cells are 93.6 % full. With the grid rotations whole the netlist grew by 3,854 TRELLIS_COMB over 4a0bfb7, whose best seed already had 42,288 arcs left after 14,428 s. We read this as congestion: router1 keeps ripping up arcs, and the arcs left fall more slowly the fuller the device (d42aa5d at 89.0 %, 4a0bfb7 at 89.0 % with about 2,900 more reset arcs, 5211379 at 93.6 %). The router's congestion was not measured directly. The design needs fewer logic cells before it can close. The unit areas and the reductions found so far are in runs/40.

## Not run

- No seed routed, so there is no placement picture of this netlist. runs/placement-36.png is of d42aa5d.
- router2 was not tried again on this netlist (it diverged after five iterations in runs/36).
- The stalls of seeds 7 and 8 were not traced, because the installed nextpnr has no symbols.
