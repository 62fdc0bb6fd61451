# Place and route of 4a0bfb7, every clock on a global network

runs/36 left four clocks (clk_lane_l, clk_lane_r, clk_eth, clk_eth_rx) on general routing, because nextpnr placed only nine of the thirteen DCCA nets on global networks. This record finds the rule, fixes the allocation and places and routes the result.

## Allocation rule

nextpnr-ecp5 0.11.1 routes the DCCA nets after placement, one at a time. A net that reaches any pin other than a slice flip-flop clock, a distributed RAM write clock or an I/O register clock (a DP16KD or MULT18X18D clock, a PLL input, a slice LSR) takes the lowest free network of 0 to 7. Any other net takes the lowest free network of 0 to 15. A net that finds no network is left to the router on general routing, and nothing is printed. The order is the order in which the packer lists the nets ("promoting clock net"), with the packer's own buffers first. For the design's DCCAs it is about the reverse order of the cell names.

In d42aa5d twelve of the thirteen nets reach such pins, clk_mon reaches clock pins only and took network 7, and so only eight such nets fitted. `flow/check_globals.py` replays the rule from the synthesized netlist and the pack log. On the d42aa5d netlist and its seed 3 log it gives exactly the nine networks that nextpnr routed, and the four clocks it leaves off are the four that nextpnr left off. Its test routes a small design with ten DCCA nets and one placer buffer and compares the replay with the router's lines. `--no-promote-globals` would keep the placer from adding buffers, but router1 stops on an assertion with it whenever the design has a DCCA, so it is not used.

## Change (4a0bfb7)

- Eight DCCA nets reach non-clock pins: clk_proc, clk_ctrl, clk_eth, clk_eth_rx, clk_lane_l, clk_lane_r, clk_bc_global (the PLL reference) and rst_proc. clk_eth_tx90 and clk_mon reach clock pins only, and their DCCAs are named `buffer_` so that they come last.
- rst_eth (about 1,500 flip-flops) and rst_ctrl (about 1,400) are on general routing again. The deskew reader and the engine array take rst_proc instead of stages of their own.
- Each receiver synchronizes its side's clk_mon level four flip-flops deep, instead of its side's stage. It still leaves reset two lane clocks after the side, and the side stage's release net, the worst clk_lane_l path of runs/36, is gone.
- The spy's lane split of the cell word moved before its request copy, off the worst clk_proc path of runs/36.

`make pack` on the new netlist (71,078 LUT4-equivalent, 66,197 flip-flops) lists the nets in this order and the replay puts all ten on networks:

```
clk_ctrl        gate_ctrl        non-clock pins   network 0
clk_bc_global   gate_bc          non-clock pins   network 1
core.rst_proc   proc_sync buffer non-clock pins   network 2
clk_proc        clock_proc       non-clock pins   network 3
clk_lane_r      clock_lane_r     non-clock pins   network 4
clk_lane_l      clock_lane_l     non-clock pins   network 5
clk_eth_rx      clock_eth_rx     non-clock pins   network 6
clk_eth         clock_eth        non-clock pins   network 7
clk_mon         buffer_mon       clock pins only  network 8
clk_eth_tx90    buffer_eth_tx90  clock pins only  network 9
check_globals: 10 of 10 DCCA nets on a network, 0 problems
```

The placement logs of every seed below show the same ten lines under "Routing globals".

## Placement

`make pnr SEED=N PNR=build/pnr-seedN`, router1, side by side on 15 cores beside the full upset campaign and other simulations (load 7 to 13).

| Seed | Wire length after placement | clk_proc | clk_lane_l | clk_lane_r | clk_eth | clk_eth_rx | clk_ctrl | clk_mon |
|---|---|---|---|---|---|---|---|---|
| 3 | 819,658 | 70.9 | 44.2 | 70.2 | 108.4 | 199.1 | 65.7 | 132.6 |
| 6 | 852,538 | 60.6 | 85.7 | 84.1 | 73.3 | 179.6 | 55.9 | 144.5 |
| 7 | 822,463 | 67.8 | 72.2 | 90.7 | 102.8 | 116.2 | 63.8 | 140.9 |
| 8 | 898,514 | 71.6 | 85.4 | 79.5 | 78.6 | 185.9 | 67.6 | 109.9 |
| 13 | 819,921 | 69.8 | 102.1 | 89.0 | 66.6 | 105.2 | 48.8 | 88.6 |
| 14 | 918,678 | 60.5 | 90.7 | 95.6 | 68.3 | 145.4 | 49.7 | 160.5 |

Figures are the placer's estimates in MHz. Seed 1, the committed seed until now, stayed in the static placer's strict legalisation of 102,198 cells for more than 25 minutes, after the other seeds had passed it within a few minutes, and was stopped. This is the stall that runs/36 saw on seeds 2, 4, 5, 9 and 11. The committed seed is now 3, and `make release` places seeds 3, 6, 7 and 8.

## Routing progress

Arcs left in router1's queue (329,115 arcs in all):

| Time (s) | Seed 3 | Seed 6 | Seed 7 | Seed 8 | Seed 13 | Seed 14 |
|---|---|---|---|---|---|---|
| 1,000 | 177,340 | 178,591 | 239,122 | 219,811 | 172,933 | 195,699 |
| 2,000 | 148,846 | 150,186 | 221,276 | 199,019 | 138,447 | 171,900 |
| 4,000 | 120,462 | 121,298 | | | 98,113 | |
| 6,000 | 101,528 | 101,832 | | | 78,236 | |
| 8,000 | 89,500 | 86,826 | | | 64,592 | |
| 10,000 | 82,691 | 79,385 | | | 57,088 | |
| 12,000 | 80,526 | 72,581 | | | 47,448 | |
| 14,000 | 73,789 | 64,087 | | | | |
| stopped | 73,210 (14,821 s) | 60,769 (14,744 s) | 201,522 (3,934 s) | 176,611 (3,993 s) | | 150,262 (3,885 s) |

Seeds 7, 8 and 14 fell far behind and were stopped. d42aa5d's seed 3 had 58,984 arcs left at 4,000 s and routed in 17,370 s, and its seed 1 had 93,753 at 4,000 s and 15,053 at 17,580 s (runs/36). So this netlist routes no faster than d42aa5d, although four clocks with about 10,000 pins left general routing. What makes it slower was not traced. rst_eth and rst_ctrl, about 2,900 reset pins in the host block, are back in the router's queue and in the placer's wire length, and every seed's placement is longer than d42aa5d's seed 3 (774,803).

## The netlist prunes the grid rotations

The netlist smoke case, run here for the first time (`make -C tb/netlist smoke`, doc/verification.rst), failed on the netlist of 4a0bfb7: every one of the 16 frames of the smoke case that carries candidates came out without them, and four spy result words differed. `grid_rotate` indexed each level with `5'(i - STEP)` and `5'(i + STEP)`. A sized cast of a signed int stays signed, and the slang frontend of yosys reads the indices 16 to 31 as out of range (x), where Verilator wraps them. `grid_store` synthesized alone differed from its RTL in 2,393 of 3,200 window cycles. With the index cast through `unsigned'`, the smoke case passed on the netlist of a copy (8 passed, 0 failed), and 5211379 lands the cast.

The index has read this way since 0156958, so every whole-design area and routing figure since then, those of runs/30, 36 and this record included, is of a grid with half of every rotation pruned. The correct rotations cost 3,994 LUT4-equivalent and 377 flip-flops (519abd4, which has the collision fixes of this session, against 5211379):

| Netlist | LUT4-equivalent | Flip-flops | TRELLIS_COMB after packing |
|---|---|---|---|
| 4a0bfb7 | 71,078 (85.0 %) | 66,197 | 74,459 (89.0 %) |
| 519abd4 | 70,934 (84.8 %) | 66,197 | |
| 5211379 | 74,928 (89.6 %) | 66,574 | 78,313 (93.6 %) |

`check_globals` gives 10 of 10 on 5211379 as well. Seeds 3 and 6 of 4a0bfb7 were stopped for placements of 5211379 on the same seeds, and seed 13 of 4a0bfb7 went on.

## Placement of 5211379

The same command on the netlist with whole rotations:

| Seed | Wire length after placement | clk_proc | clk_lane_l | clk_lane_r | clk_eth | clk_eth_rx | clk_ctrl | clk_mon |
|---|---|---|---|---|---|---|---|---|
| 3 | 916,699 | 68.4 | 63.7 | 76.8 | 83.9 | 114.5 | 45.8 | 135.8 |
| 6 | 926,544 | | | | | | | |

Seed 3 left the strict legalisation in minutes and started router1 on 341,216 arcs, 12,101 more than 4a0bfb7. Seed 6 was still in its last placement iterations when this was written. Neither had routed when this record was written. No new placement picture was made, because no run of this record routed; runs/placement-36.png is of d42aa5d.

## Not run

- No seed of 4a0bfb7 or 5211379 routed, so there is no routed figure, hold check, crossing check or utilization after routing in this record.
- The reason why 4a0bfb7 routes more slowly than d42aa5d was not traced.
- The stall of seed 1 in strict legalisation was not traced.
