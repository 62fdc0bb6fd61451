# Place and route with the shared front ends

The eight-engine netlist of runs/13 did not route, and nextpnr's heap placer could not even legalize it. Three changes took area out before this run:

- The deskew and grid reads come through the DP16KD output register (bf2acb1), 1,728 fabric flip-flops fewer.
- Four engine front ends capture the windows and walk the lanes for the eight engines (runs/12, ed73ac7), 4,478 LUT4-equivalent and 5,368 flip-flops fewer.
- The table port captures its request (a9b7ee9), 170 LUT4-equivalent and 166 flip-flops more.

The netlist of b963cf1 (`make synth`) has 68,629 LUT4-equivalent (82.1 %), 60,404 flip-flops (72.2 %), 150 DP16KD and 120 MULT18X18D. After packing nextpnr counts 72,226 TRELLIS_COMB (86 %) and 60,404 TRELLIS_FF (72 %).

| Netlist | LUT4-eq | FF | Placer | Wire length after placement |
|---|---|---|---|---|
| e739071, one engine (runs/11) | 66,305 | 54,746 | static | 550,000 |
| 3b83944, eight engines (runs/13) | 73,188 | 67,233 | static | 769,000 to 832,000 |
| b963cf1, four front ends | 68,629 | 60,404 | static | 682,000 to 740,000 |

## Heap placer

Before the front ends, the heap placer was tried on the netlist of a628bd1 (72,950 LUT4-equivalent) with its default density and with `--placer-heap-beta 0.7`, seed 1. All three runs stopped in the analytical placer:

```
ERROR: Unable to find legal placement for cell 'core.engines.engine[3].unit.calib_high_TRELLIS_FF_Q_7' of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
```

The static placer is the only one that places this design, so every run below uses the committed options (`--placer static`, router1, no allow-fail option, no region constraints).

## Placement estimate

Seeds 1 to 4 ran side by side (`make pnr SEED=n SYNTH=build/synth-b963 PNR=build/pnr-s14-seedn`). The machine was shared with simulation and synthesis jobs at a load average of 7 to 46. Placement took about 20 minutes.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_proc | 90 | 37.3 | 40.2 | 36.9 | 38.9 |
| clk_lane_l | 150 | 96.1 | 95.5 | 89.2 | 93.8 |
| clk_lane_r | 150 | 102.1 | 69.9 | 93.2 | 82.8 |
| clk_eth | 125 | 84.8 | 69.2 | 76.0 | 73.3 |
| clk_eth_rx | 125 | 165.3 | 152.2 | 109.1 | 155.1 |
| clk_ctrl | 40 | 53.5 | 55.7 | 50.5 | 47.1 |
| clk_mon | 62 | 143.2 | 134.4 | 150.5 | 140.7 |

Against runs/13 the lane clocks gained about 25 MHz on the worst seed, while clk_proc stayed at 37 to 40 MHz. nextpnr prints no path report after placement, so the clk_proc paths behind this estimate are not known from this run.

## Routing

Router1 started with 320,900 arcs, against 343,807 in runs/13. The overuse fell faster than in runs/13, but not fast enough:

| Time (s) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| about 875 | 143,929 | | | |
| about 1,600 | 111,531 | 119,408 | 123,188 | 127,377 |
| about 3,700 | 63,741 | 79,762 | 89,569 | 88,652 |
| about 5,800 | 38,262 | 59,045 | 70,221 | 65,443 |

runs/13 had 145,000 to 227,000 overused wires after 4,500 s. Seeds 3 and 4 were stopped after about 6,800 s, their last reports (6,111 s and 6,780 s) at 69,299 and 65,561 overused wires, to free the machine for the CI run, because at their rate neither could finish before this record was written.

Seeds 1 and 2 ran on for three and a half hours. Their overuse kept falling, but more and more slowly (seed 1 lost about 1,000 overused wires in its last ten minutes), and they were stopped when this record was committed:

| Seed | Time (s) | Arcs tried | Overused wires |
|---|---|---|---|
| 1 | 12,748 | 1,096,000 | 13,830 |
| 2 | 12,713 | 996,000 | 36,254 |
| 3 | 6,111 | 778,000 | 69,299 (stopped) |
| 4 | 6,780 | 774,000 | 65,561 (stopped) |

Two router2 runs on the same netlist did not converge either:

| Run | Iterations, overused wires |
|---|---|
| seed 5, `--router router2 --threads 4` | 125,107, 87,944, 69,044, 60,771, 57,875, 58,469, 60,371 (stopped) |
| seed 1, `--router router2 --threads 2` | 116,663, 78,403, 57,168, 45,147, 39,796, 37,748, 37,515, 39,105, 41,003 (stopped) |

Both fell to a floor after five to seven iterations and then rose again, as the router2 run of runs/13 did.

## Where the congestion is

A third router2 run (seed 1, `--threads 2`, `--router2-heatmap`, `--placed-svg`) wrote the overuse per net and per tile after each iteration. After its fifth iteration (39,796 overused wires) the nets with the most overused wires were:

```
core.rst_proc,288
core.engines.front[0].unit.take0,198
core.engines.front[3].unit.take0,166
core.engines.front[1].unit.take0,162
core.engines.front[2].unit.take0,149
core.spy_unit.cells.inferred.mem.0.0_DOA0[1],140
core.gains.g_table[0].ram.addr_a_LUT4_Z_1_D[1],128
core.lanes.reader.issue_3,103
core.engines.front[0].unit.take1,100
```

- The processing reset still goes straight to most processing units, whose flip-flops are spread over the die. Only the lanes, the transmitters and the engines release it through their own stages (runs/10).
- take0 and take1 are the capture enables of a front end, each driving 600 and 420 word flip-flops spread as widely as the window bus they capture.
- Summed over an 8 by 8 grid of the die, the overuse is highest in the middle rows and toward one side, up to 4,052 overused wires in one block against 253 in the quietest.

The placement of that run (runs/placement-14.png, drawn by `flow/placement_picture.py` from nextpnr's placed SVG) fills the logic rows of the whole die evenly, with no spare region to spread into.

![placement](placement-14.png)


## What follows

No routed figure, hold result or crossing check exists for the eight-engine image, and the last routed figures are still those of the one-engine netlist in runs/11. The causes named by the heat map have direct fixes, which were not made here:

- A reset stage of its own in every processing unit, and no reset at all on datapath registers that are rewritten for every event, so that rst_proc stops reaching most of the die.
- The capture enable of a front end registered in several copies, one per group of words, so that no single net drives 600 flip-flops.
- After those, a floorplan that keeps the front ends beside the grid store and the lane receivers along their banks.

The placement estimate of clk_proc (37 to 40 MHz against 90) is far from closure, and its paths need a routed report.
