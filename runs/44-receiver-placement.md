# Receivers kept at their pins, and the image placed again

The netlist of 73dd3e7 routed both lane clocks slower than e0f897d on the two seeds routed with both (runs/42), and every lane-clock miss ended on one long wire inside a receiver. We traced the spread of the receivers in placements of 73dd3e7, tried three ways to keep them together, and landed the one that kept the placer's legalisation short: the receiver's reset request sampled by clk_mon flip-flops that the floorplan binds beside its pin, the stored-tap synchronizers without a reset, and each lane's deskew RAM bound to the nearest free block RAM site. The same netlist carries a rewrite of cfg_sync's swap plan for host_block's clk_proc. The image was then placed on the four release seeds with the committed options, and router1 ran on each until this record was written without finishing.

## Cause

A dump of every cell's site from the seed 3 placement of 73dd3e7, with the committed options and no floorplan, reproduced runs/42 (placer estimates 74.7, 65.0 and 78.4 MHz for clk_lane_l, clk_lane_r and clk_proc, which routed at 109.7, 95.4 and 97.9). For each receiver we took the median site of its cells and counted the cells more than 30 tiles from it: 491 in all. The largest groups were the local reset stages (275), the stored-tap synchronizers (87), the cell word and address registers (36 and 26), the shared data registers (23), the valid synchronizer (13) and copies of the protected state (13).

The reset stages and the tap synchronizers have their inputs in the reset controller and the register file, which lie in the die's upper rows, and loads in the receiver. The stored-tap synchronizers also took their reset from the local stages, so a stage drew its fan-out towards the control domain and the tap path followed. The deskew RAM of each lane was free to move towards the deskew reader, and pulled its receiver's write registers with it. Nothing held a receiver at its pin but the pin and the IDDRX2F.

## Attempts

| Attempt | Netlist | Seed | Far cells | Placer estimate clk_lane_l / clk_lane_r / clk_proc (MHz) | Outcome |
|---|---|---|---|---|---|
| none (runs/42 again) | 73dd3e7 | 3 | 491 | 74.7 / 65.0 / 78.4 | routed 109.7 / 95.4 / 97.9 in runs/42 |
| A: deskew RAM bound to the nearest free site | 73dd3e7 | 3 | not counted | 89.3 / 77.1 / 68.7 | placement only |
| B: A, and tap synchronizers without reset | 73dd3e7 with tap synchronizers without reset (not committed alone) | 3 | 359 (reset stages 158, tap synchronizers 104) | 103.5 / 69.2 / 67.8 | placement only |
| B | the same | 13 | not counted | 100.8 / 77.6 / 65.6 | placement only |
| C1: region per lane over all its cells (31,630 in all) | a netlist of this work before the request flip-flops | 3 | | | strict legalisation over 40 minutes, stopped |
| C2: region per lane over its reset stages (416 cells), or its reset stages and state copies (15,573 cells) | a netlist of this work before the request flip-flops | 8 seeds | | | over 13 minutes of strict legalisation on 7 of 8, stopped; without regions under 7 minutes |
| D: B, and three clk_mon request flip-flops per receiver bound at the die edge beside the pin | 9a263ce | 3, 6, 13, 14 | | | stopped in the refinement on every seed, mended below, then routed |

A left clk_proc worse, because the deskew reader's reads now cross from edge RAMs to the middle. B cut the far reset stages from 275 to 158, but the stored-tap synchronizers, whose inputs come from the register file, stayed far (104), and clk_lane_r stayed low, as the reset stages still had nothing near the receiver to follow. Regions are the plain way to keep a lane together, but the static placer's strict legalisation accepts only a site inside the region whose slice takes the cell's clock, reset and enable, and the constrained cells use rare sets of them. We read that as the cause of the long legalisation, but did not trace it. D gives each receiver's reset tree a root inside the receiver: the side's clk_mon level is taken by one clk_mon flip-flop per copy of the local four-stage synchronizer, and the floorplan binds these 96 flip-flops to the first or last logic column, in the rows nearest the lane's pin. The reset stages then sit between a bound root and their loads, and the long wire from the reset controller is a clk_mon path, where the clock is slower and the check is a crossing bound. The stored-tap synchronizers are read only at the reload that ends INIT, so they need no release.

The placements of A to C were run during the work, and their scripts and logs were not kept, so their figures are quoted from the notes of that work and cannot be rerun from the tree.

## Refinement stop and its mend

The first layout of D (c6930b4, seeds 3, 6, 13 and 14 side by side) passed strict legalisation on every seed, and every seed then stopped in the first iteration of the simulated-annealing refinement with exit status 134. The Makefile sends nextpnr's own output to /dev/null, so the message came from a rerun of seed 3:

```
Info: Running simulated annealing placer for refinement.
Info:   at iteration #1: temp = 0.000000, timing cost = 4733, wirelen = 1074650
terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
  what():  Assertion failure: slot == nullptr (/.in/nextpnr/ecp5/arch.h:585)
```

That assertion is in the architecture's bindBel, so the refinement bound a cell to a bel that was already taken. Four placements of seed 3 side by side narrowed it down. With the request flip-flops bound at STRONG or WEAK strength in place of USER, or with `--parallel-refine`, which the static placer's refinement does not take, seed 3 stopped the same way, and with the deskew RAMs bound alone it passed the refinement (720 s) and the placement was written. nextpnr's packer puts the first flip-flop on a LUT output into that LUT's slice (pack_ffs), and the side's voted reset level leaves the reset controller's voter as one LUT with 48 request flip-flops on it. A script run just ahead of the floorplan listed the request flip-flops that kept their DI pin after packing, which only a paired flip-flop does: lane 9 copy 2 and lane 31 copy 2. Binding such a flip-flop alone split it from its LUT. The floorplan now reports a paired request flip-flop and leaves it unbound, so on this netlist 94 of the 96 are bound (db5f5b1). The other two follow their side's voter LUT.

The floorplan flow test places its stand-in lane array as built and with copy 1 of lane 7 fed from a LUT of its own (`PAIRED_REQUEST`), and reads the bindings with a third pre-place step just after the script, because on the stand-in the placer moves a bound paired flip-flop into its LUT's slice without stopping. `python3 -m pytest -q flow/tests/test_floorplan.py` gives 21 passed in 35 s. Against copies of the script that were made for the check and not committed, it fails as it should:

| Script | Result |
|---|---|
| c6930b4, every request flip-flop bound | 4 failed, 17 passed (lane 7 copy 2 bound to X2/Y45/SLICEA.FF0, expected X2/Y43/SLICEA.FF0; "paired flip-flop bound before placement"; summary line 96 against 95) |
| db5f5b1 with only the skip removed | 3 failed, 18 passed |
| c6930b4 with the RAM pairs taken in a shifted order and the request rows shifted by one, against the test before the paired case (10 tests) | 3 failed, 7 passed ("lane 1 at 18 tiles passed over free X6/Y22/EBR1 at 14", request bels and RAM sites wrong) |

## Checks on the tree

The clean-clone CI of c6930b4 (`.ci/run` with an empty HOME), which holds the RTL of 9a263ce, passed 14 of 14 targets in 2,061 s, beside the four placements of D and the reruns above. The top-level testbench passed 56 tests in five shards with the latency at 1,380.7800 to 1,380.7806 bit periods on both sides, the lane bench 35,381 passed, 0 failed, the host bench 195 passed, 0 failed, the config bench 54 passed, 0 failed, the flow tests 83 passed and the model tests 64 passed. The floorplan test has grown to 21 tests since and was run alone (above).

Synthesis of 9a263ce (`make synth`, 308 s on an idle machine): 70,130 LUT4-equivalent (83.8 %), 64,697 flip-flops, 118 DP16KD, 120 MULT18X18D and 419 voters, 73,475 TRELLIS_COMB (87.8 %) after packing, against 70,150, 64,601 and 73,495 on 73dd3e7. `make tmr-check`: 363 protected registers, 6,134 bits, 18,402 flip-flops, 0 problems.

## Out of context

The cfg_sync change of 2fdcccc writes the swap plan's ready, now and late terms out from the registered state, where they were taken from the next-state value. yosys equiv_make and equiv_simple against the previous cfg_sync prove all 23,280 matched signals equal with every register as a cut point, and the same check finds 11 unproven signals when the boundary term is dropped from the late flag. `make ooc UNITS="lane_rx lane_array host_block cfg_sync" JOBS=6` on db5f5b1, seeds 1 to 4, 638 s beside the four routing runs:

```
unit               clock       target   seed 1   seed 2   seed 3   seed 4  result
lane_rx            clk          200.0    216.1    224.1    223.1    229.4  PASS
lane_array         clk_lane_l   200.0    215.0    210.7    209.9    203.7  PASS
lane_array         clk_lane_r   200.0    191.5    205.5    214.0    201.1  FAIL
lane_array         clk_proc     120.0    125.4    123.2    116.2    135.5  FAIL
cfg_sync           clk_ctrl      53.3    167.9    180.0    164.2    188.9  PASS
cfg_sync           clk_proc     120.0    145.9    142.1    145.2    145.8  PASS
host_block         clk_eth_rx   167.0    170.2    153.8    175.0    165.4  FAIL
host_block         clk_eth      167.0    147.4    143.8    155.3    147.9  FAIL
host_block         clk_ctrl      53.3     72.8     78.2     69.5     75.8  PASS
host_block         clk_proc     120.0    136.4    146.5    134.4    132.5  PASS
host_block         clk_mon       82.7    140.6    140.9    148.6    152.3  PASS
```

host_block meets clk_proc on every seed, where 80f3a8d gave 134.1, 117.4, 129.1 and 128.5 MHz. Three figures are worse than on the units' last runs, each in logic that this work does not change:

- host_block clk_eth_rx misses on seeds 2 and 4 (153.8 and 165.4 MHz, where 80f3a8d gave 167.3 to 187.4). The seed 2 path is eth_mac_rx's state register, from a copy through its voter and six LUTs of next-state logic back into a copy, 6.50 ns against 5.99, with 4.84 ns of routing inside three tiles. Seven logic levels leave little room for routing, so the seed decides.
- lane_array clk_lane_r misses on seed 1 (191.5 MHz against 197.9 on f017bd4) in receiver state logic.
- lane_array clk_proc misses on seed 3 (116.2 MHz, where f017bd4 gave 123.7 to 127.5). The path runs from the deskew reader's read word through a seven-LUT decode into the status flag and on a 2.08 ns wire into the lane-bad register, the same path as the full design's clk_proc on seeds 3 and 6 of run 42.

The lane units are timed without a clk_mon target, because their clk_mon flip-flops take a port and drive only reset pins, and `make ooc` otherwise fails the clock as unrouted.

## Place and route

The netlist of 9a263ce was placed and routed with the committed options and the floorplan of db5f5b1 on seeds 3, 6, 13 and 14 side by side (`make pnr SEED=N PNR=build/pnr-seedN`, started together), with the clean-clone CI and the out-of-context runs beside them for part of the time. The floorplan reported lanes 9 and 31 copy 2 as paired and bound the other 94 request flip-flops. Every seed passed strict legalisation, and the refinement took 621, 733, 615 and 683 s. Placer estimates after the refinement (MHz, not routed):

| Clock | Target | Seed 3 | Seed 6 | Seed 13 | Seed 14 | Seed 3, 73dd3e7, no floorplan |
|---|---|---|---|---|---|---|
| clk_lane_l | 150.0 | 79.5 | 79.8 | 109.7 | 83.7 | 74.7 |
| clk_lane_r | 150.0 | 79.7 | 90.7 | 94.2 | 93.8 | 65.0 |
| clk_proc | 90.0 | 64.8 | 64.0 | 67.8 | 65.4 | 78.4 |
| clk_eth | 125.0 | 79.8 | 67.7 | 88.5 | 71.3 | |

router1 then ran far slower than on 73dd3e7. Arcs left in its queue (about 322,600 in all), against the same seeds of runs/42:

| Router time (s) | Seed 3 | Seed 6 | Seed 13 | Seed 14 | Seed 3, runs/42 | Seed 13, runs/42 |
|---|---|---|---|---|---|---|
| about 600 | 197,973 | 271,328 | 168,318 | 189,141 | 154,682 | 151,685 |
| about 2,700 | 137,686 | 244,484 | 93,919 | 118,203 | 56,387 | 71,212 |
| about 4,500 | 117,521 | 234,807 | 62,745 | 89,921 | 28,799 | 52,110 |
| about 7,300 | 96,061 | 222,041 | 40,527 | 66,640 | 0 (7,210 s) | 30,826 |
| about 9,600 | 84,411 | 214,000 | 28,589 | 55,829 | | |
| about 11,000 | 78,007 | 210,006 | 27,799 | 50,370 | | 0 (13,493 s) |

No seed finished routing before this record was written, and the runs end with the working session. Seed 13 routed 640 arcs net between 9,800 and 11,100 s, so its last 28,000 arcs alone would take hours, and seed 6 would need about 12 more hours at its rate. The rip-up count shows why: from about 3,000 s on, about half of every thousand arcs that router1 routed ripped up another net, which we read as the router moving the same congested nets again and again.

## Congestion

router1 reports no congestion, so seed 3 of 9a263ce was placed again three ways with `--threads 4` and routed with router2 and its heatmap (`--router router2 --router2-heatmap`) for five or six iterations, with a pre-route script that wrote every cell's bel for `flow/congestion.py`. With the floorplan the placer estimates match the seed 3 run above to the digit, so the placement is the same. Overused wires after each router2 iteration:

| Iteration | Floorplan of db5f5b1 | Request flip-flops bound, RAMs free | No floorplan |
|---|---|---|---|
| 1 | 132,736 | 129,393 | 125,125 |
| 3 | 72,845 | 68,258 | 64,135 |
| 5 | 59,901 | 52,794 | 48,054 |
| total wire after 5 | 1,625,797 | 1,608,288 | 1,591,496 |

The floorplan leaves a quarter more overuse after the fifth iteration (heat 121,777 against 97,400), about 10 % from the request flip-flops and the rest from the RAM binding. Overuse per thousand cells of each unit, iteration 5:

| Unit | Floorplan | No floorplan |
|---|---|---|
| receivers (31,759 cells) | 420.5 | 317.5 |
| deskew reader | 1,182.1 | 832.0 |
| configuration copy | 1,111.9 | 800.3 |
| decoders | 1,129.7 | 831.2 |
| engines | 902.8 | 707.6 |
| engine front ends | 1,349.3 | 1,402.1 |

The receivers and the deskew reader gain the most, as the 32 RAMs now sit at the side edges and their read buses run to the reader in the middle, and the units around the reader follow. runs/congestion-44.png is the overuse per tile of the floorplan placement after iteration 5. runs/placement-44.png shows the used logic tiles of the same placement, drawn from `--placed-svg` of one more placement of seed 3 with `--threads 4`, whose estimates for the lane clocks match the run above.

To see how much of the slowdown the floorplan causes, seed 3 of 9a263ce was also placed with the request flip-flops bound and the RAMs free, and with no floorplan, and routed with router1 beside the other runs for about half an hour. Arcs left:

| Router time (s) | Floorplan of db5f5b1 | Request flip-flops bound, RAMs free | No floorplan | 73dd3e7, runs/42 |
|---|---|---|---|---|
| about 600 | 197,973 | 190,496 | 179,678 | 154,682 |
| about 1,200 | 169,139 | 156,537 | 142,690 | |
| about 1,600 | 155,838 | 145,616 | 128,118 | |

The floorplan leaves a fifth more arcs at 1,600 s than no floorplan, and the request flip-flops alone about half of that. The netlist of 9a263ce without a floorplan is slower as well than 73dd3e7 was in runs/42, but the machine carried more runs this time (up to six nextpnr jobs and the clean-clone CI), so that comparison is weak. These runs were stopped with the session.

## Sign-off

`flow/release_gate.py --build build --committed 3 --seeds "3 6 13 14"`, run while the four seeds were still routing:

```
  seed      run  nextpnr  clocks  crossings  routed  result
     3  missing  missing    FAIL       FAIL      no  FAIL committed
     6  missing  missing    FAIL       FAIL      no  FAIL
    13  missing  missing    FAIL       FAIL      no  FAIL
    14  missing  missing    FAIL       FAIL      no  FAIL
release_gate: committed seed 3 fails, 0 of 3 other seeds pass
```

The gate fails because no seed has a result. The routed timing check over the four seeds, the test of the mend, therefore has no verdict yet, and neither the crossings nor hold of the new layout were checked.

## Not run or open

- The new layout was not routed to the end on any seed, so no routed figure shows whether the lane clocks are back at or above the figures of e0f897d.
- Whether the RAM binding is worth its congestion was not settled. A layout with the request flip-flops bound and the RAMs free was placed and routed for five router2 iterations only. Its placer estimate for clk_lane_r on seed 3 was 52.3 MHz, which says little, since the estimates of 73dd3e7 were 20 to 32 % below its routed figures.
- The two paired request flip-flops (lanes 9 and 31, copy 2) follow their side's voter LUT. Where that LUT lands and how long their wires to the receivers are was not read from a placement.
- The stored-tap synchronizers of attempt B were still drawn towards the register file. That was not measured again with the request flip-flops in place.
- The out-of-context misses listed above are in logic that this work leaves alone and were not addressed.
