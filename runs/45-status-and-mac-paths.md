# Shorter status and MAC paths, the floorplan without RAMs, and the image placed again

The out-of-context runs of db5f5b1 (runs/44) missed lane_array's clk_proc on seed 3 and host_block's clk_eth_rx on seeds 2 and 4, each on a path of seven logic levels, and the layout with each deskew RAM bound beside its pin did not finish routing on any release seed. We cut the logic levels of both paths in the RTL, dropped the RAM binding from the floorplan and kept the request flip-flops bound, and placed and routed the new netlist on the four release seeds with the committed options, with a second set of the same seeds without any floorplan beside it.

## Status check of the deskew reader

The seed 3 path of runs/44 ran from the reader's coded read word through the SECDED decode and the status check (seven LUTs) into the load mux of the triplicated lane-bad register, and on a 2.08 ns wire to a copy placed towards the pileup. The lane-bad flags now pass two triplicated registers. The first loads every clock, so no enable mux follows the check, and holds stage 4's flags in stage 5, where the decode path's status word and the second register take them. The second loads in stage 5 and holds the flags from the cycle of q_st_valid on, as the old register did, so the pileup samples the same flags in the same cycle. The single status register of the decode path is gone, and the decode path's lane-bad word now comes from the first triplicated register.

The pileup upset bench flipped the lane-bad register in stage 5, where it held the loaded flags. It now flips the second register in the cycle of q_st_valid, and a 26th upset flips the first register in stage 5. `make -C tb/unit/pileup upset-selfcheck` flips every copy of each upset alone: 19 passed, 0 failed, with the new upset changing 176 cycles of the history. The pileup bench passed 7,711 checks.

## Receive MAC next-state logic

host_block's clk_eth_rx paths all ran from a copy of eth_mac_rx's state register through its voter into the next-state logic of one pointer or count: the byte count with its stop at 2,047 (seeds 2 and 4 of runs/44), then, once that was gone, the write pointer with its +2 at the SFD, +1 per stored byte and rewind to the frame start, and the commit count, formed from one of two subtractions and a decrement. Each path had five to seven logic levels, with 4.2 to 4.8 ns of routing in 6.1 to 6.5 ns.

- The count wraps instead of stopping at its top. A frame that reaches the length limit is bad until the next SFD, stores nothing more and is dropped at its check, so the wrap changes no frame.
- Each pointer and count has one adder, with its operands picked ahead of it: the write pointer adds {start, store} and then takes the frame start on a rewind, the count adds one when data and valid and clears at the SFD.
- The commit count's two cases, the bytes to publish after a frame (write pointer less the commit pointer and its step in the same clock) and the step down while publishing, are one subtraction a + ~b + !publish with the carry-in as an extra low bit.
- storing clears when the frame turns bad, so the write select reads four bits.
- The length limit is a test of the limit's three set bits. The count rises by one from zero, so it first has all of them at the limit itself.

The host bench, now with a case of frames at and past the length limit written for this change (1,536, 1,537, 2,200 and 4,200 bytes, the last two passing the count's wrap once and twice), passed 236 checks, 0 failed, on b7d4437. Its seven planted faults of the MAC's limit and commit count, planted again on the restructured MAC, each fail the bench:

| Plant | Bench on b7d4437 | First failure |
|---|---|---|
| limit a byte late | 224 passed, 7 failed | the read behind a 1,537-byte frame and the frame's write answered |
| limit a byte early | 225 passed, 6 failed | the 1,536-byte frame dropped |
| no limit | 220 passed, 11 failed | the 1,537-byte frame kept |
| bad cleared when the count wraps | 112 passed, 38 failed, time-out | no reply to the read behind the 2,200-byte frame |
| length drop not counted | 228 passed, 3 failed | 0x404 unchanged after the 1,537-byte frame |
| bad frame counted again at each wrap | 229 passed, 2 failed | 0x404 up by 2 after the 2,200-byte frame |
| bytes to publish without the commit pointer's step | 230 passed, 1 failed | the commit pointer does not step to the end of each frame (818 frames, 3,086 errors) |

## Out of context

`make ooc UNITS="lane_rx lane_array deskew_reader cfg_sync eth_mac_rx host_block"` on 8e0d583, seeds 1 to 4, beside eight place-and-route runs:

```
unit               clock       target   seed 1   seed 2   seed 3   seed 4  result
lane_rx            clk          200.0    216.1    224.1    223.1    229.4  PASS
deskew_reader      clk          120.0    138.4    141.3    137.9    140.1  PASS
lane_array         clk_lane_l   200.0    208.6    198.8    201.0    202.3  FAIL
lane_array         clk_lane_r   200.0    208.8    207.1    201.1    216.6  PASS
lane_array         clk_proc     120.0    129.4    132.9    124.3    128.2  PASS
eth_mac_rx         clk          167.0    190.4    173.4    183.2    184.0  PASS
cfg_sync           clk_ctrl      53.3    167.9    180.0    164.2    188.9  PASS
cfg_sync           clk_proc     120.0    145.9    142.1    145.2    145.8  PASS
host_block         clk_eth_rx   167.0    171.1    183.6    197.5    184.0  PASS
host_block         clk_eth      167.0    146.1    150.2    153.3    153.0  FAIL
host_block         clk_ctrl      53.3     75.7     75.9     72.8     74.1  PASS
host_block         clk_proc     120.0    139.2    128.4    139.5    129.2  PASS
host_block         clk_mon       82.7    140.0    148.7    151.2    153.6  PASS
host_block         clk_lane_l   200.0   1282.1   1406.5   1230.0   1406.5  PASS
host_block         clk_lane_r   200.0   1230.0   1282.1   1283.7   1412.4  PASS
```

| Unit, clock (target, MHz) | db5f5b1 (runs/44) | 8e0d583 |
|---|---|---|
| host_block clk_eth_rx (167) | 170.2, 153.8, 175.0, 165.4 | 171.1, 183.6, 197.5, 184.0 |
| lane_array clk_proc (120) | 125.4, 123.2, 116.2, 135.5 | 129.4, 132.9, 124.3, 128.2 |
| lane_array clk_lane_l (200) | 215.0, 210.7, 209.9, 203.7 | 208.6, 198.8, 201.0, 202.3 |
| lane_array clk_lane_r (200) | 191.5, 205.5, 214.0, 201.1 | 208.8, 207.1, 201.1, 216.6 |
| deskew_reader clk (120) | 139.0, 135.4, 134.4, 136.4 (f017bd4, runs/41) | 138.4, 141.3, 137.9, 140.1 |
| host_block clk_proc (120) | 136.4, 146.5, 134.4, 132.5 | 139.2, 128.4, 139.5, 129.2 |
| host_block clk_eth (167) | 147.4, 143.8, 155.3, 147.9 | 146.1, 150.2, 153.3, 153.0 |

host_block's clk_eth_rx and lane_array's clk_proc now meet on every seed. The remaining seed 1 path of clk_eth_rx is the write select and the write pointer's adder, 5.85 ns with five logic levels. lane_array's clk_lane_l now misses on seed 2 by 0.6 % (198.8 MHz), in a receiver's state logic that this work does not change: a copy of the state through its voter and three LUTs, 1.12 ns of logic and 3.91 ns of routing, of which 1.06 ns is a one-tile hop. lane_rx alone meets 216.1 to 229.4 MHz. Four intermediate runs of these changes gave host_block clk_eth_rx 163.2 to 178.7 MHz (count wrap alone), 160.1 to 174.6 MHz (a write pointer that reserved the length bytes one a clock, dropped), 162.0 to 173.8 MHz (one adder per pointer, storing not yet cleared when bad) and 167.6 to 192.5 MHz (without the limit's bit test).

## Floorplan

`flow/floorplan.py` no longer binds the deskew RAMs. It binds the request flip-flops as before, and those that the packer pairs with their side's voter LUT follow it (94 of 96 bound on 9a263ce, runs/44). The floorplan test was rewritten for this script and checks that no RAM and no other cell is bound (19 passed in 32 s). It fails 7 times on the script of db5f5b1 and on each of the broken copies of the script tried.

## Place and route

The netlist of 8e0d583 (73,434 TRELLIS_COMB after packing, 87.8 %) was placed and routed with the committed options on seeds 3, 6, 13 and 14 side by side (`make pnr SEED=N PNR=build/b/pnr-seedN`, set B), and 26 minutes later on the same seeds without any floorplan (`PREPLACE=`, set C). The netlist of db83803, which has the reader change and only the MAC's count wrap, had been started on the same seeds 27 minutes before B and was stopped after about 1,800 to 2,000 s of routing with 163,246, 182,308, 197,356 and 167,619 arcs left on seeds 3, 6, 13 and 14, to leave the machine to B and C. Every placement passed strict legalisation. The simulated-annealing refinement took 655, 766, 927 and 571 s on B and 884, 784, 798 and 565 s on C. Placer estimates (MHz, not routed):

| Clock | Target | B seed 3 | B seed 6 | B seed 13 | B seed 14 | C seed 3 | C seed 6 | C seed 13 | C seed 14 |
|---|---|---|---|---|---|---|---|---|---|
| clk_lane_l | 150.0 | 75.0 | 79.8 | 85.7 | 78.9 | 66.3 | 71.9 | 82.4 | 90.6 |
| clk_lane_r | 150.0 | 118.4 | 101.4 | 92.1 | 102.2 | 94.4 | 89.3 | 81.0 | 100.6 |
| clk_proc | 90.0 | 69.9 | 70.2 | 52.8 | 63.3 | 69.0 | 63.0 | 58.5 | 68.7 |
| clk_eth | 125.0 | 100.1 | 80.6 | 95.9 | 132.0 | 103.3 | 80.6 | 85.4 | 104.1 |
| clk_eth_rx | 125.0 | 156.7 | 209.8 | 147.5 | 101.2 | 134.5 | 204.3 | 134.1 | 138.0 |

router1 then ran slower still than on 9a263ce with the RAMs bound in runs/44 (137,686, 244,484, 93,919 and 118,203 arcs left after about 2,700 s), with or without the floorplan. Arcs left in its queue (about 322,900 in all), where 73dd3e7 had 154,682 on seed 3 after about 600 s and finished seed 3 in 7,210 s and seed 14 in 5,879 s (runs/42):

| Router time (s) | B seed 3 | B seed 6 | B seed 13 | B seed 14 | C seed 3 | C seed 6 | C seed 13 | C seed 14 |
|---|---|---|---|---|---|---|---|---|
| about 600 | 223,444 | 286,879 | 266,351 | 225,203 | 203,771 | 259,769 | 272,936 | 198,820 |
| about 1,600 | 181,948 | 276,856 | 244,846 | 161,290 | 172,632 | 247,529 | 264,925 | 160,268 |
| about 2,700 | 166,581 | 273,811 | 232,676 | 137,072 | 150,549 |  |  | 140,310 |
| about 4,500 | 152,846 |  |  | 116,701 | 130,343 |  |  | 115,050 |
| about 7,000 | 141,545 |  |  | 94,813 | 113,758 |  |  | 97,508 |
| about 9,000 | 132,936 |  |  | 85,732 | 106,881 |  |  | 87,260 |
| about 11,000 | 128,955 |  |  | 75,699 | 99,028 |  |  | 79,088 |
| about 13,000 | 126,248 |  |  | 69,489 |  |  |  |  |
| last line | 125,603 at 13,169 s | 270,358 at 3,540 s (stopped) | 226,276 at 3,392 s (stopped) | 69,078 at 13,250 s | 98,020 at 11,484 s | 243,695 at 2,105 s (stopped) | 262,049 at 2,038 s (stopped) | 75,773 at 11,866 s |

Seeds 6 and 13 of both sets routed fewer than 20,000 arcs net in their last 1,400 to 1,900 s, with most batches ripping up other nets, so they were stopped with 226,276 to 270,358 arcs left, to leave the machine to seeds 3 and 14. No seed finished before this record was written. B and C move at about the same rate on seed 14, and C is ahead on seed 3, so the bound request flip-flops are not what slows router1 on this netlist. Without the RAM binding the estimates put clk_lane_r at 92.1 to 118.4 MHz on B, against 79.7 to 94.2 with it on 9a263ce in runs/44, and clk_proc and clk_eth about where they were, but on seed 3 of 73dd3e7 the estimates were 20 to 32 % below the routed figures, so they do not show the mend.

To tell the netlist from the machine, the netlist of 73dd3e7 was synthesized and placed again on seed 3 from its own commit, with its own Makefile (no floorplan), beside the four remaining runs. It placed with a wirelength of 760,179 after 20 refinement iterations, against 857,628 for C and 883,968 for B on seed 3, but router1 then left 197,519 arcs after 601 s, 148,047 after 1,604 s and 116,858 after 2,702 s, where runs/42 had 154,682 after about 600 s and 56,387 after about 2,700 s. So on this machine, with five routing runs side by side, the netlist of 73dd3e7 routes at about half the pace it had in runs/42, and that of 8e0d583 without a floorplan keeps about a third more arcs than 73dd3e7 after about 2,700 s (C seed 3: 203,771, 172,632 and 150,549 after about 600, 1,600 and 2,700 s). Most of the slowdown against runs/42 is therefore outside the netlist, and the rest follows the placements below. The machine's processor and its load in runs/42 were not recorded, so this cannot be split further.

The placements still differ. nextpnr's static placer reports the wirelength after its strict legalisation, and the legaliser added 372,656 to 640,766 to the analytic solution's wirelength on the eight placements of 8e0d583, against 313,924 on seed 3 of 73dd3e7 and 335,276 on seed 3 of 9a263ce without a floorplan (runs/44). The seeds with the largest moves, 6 and 13 (507,677 to 640,766 on db83803 and 8e0d583), are the ones whose routing stalled in B and C. The strict legaliser accepts only a slice whose shared clock, reset and enable fit the cell, and 9a263ce gave each of the 32 receivers three clk_mon flip-flops, a reset net per synchronizer copy and unreset tap synchronizers, so we suspect its control sets, but this was read from the logs and not tested.

runs/placement-45.png is the placement of B seed 3 (the same run repeated with `--no-route --placed-svg`, whose estimates match the table above), drawn by `flow/placement_picture.py`. The logic fills the die evenly.

The floorplan's report lines go to nextpnr's standard output, which `make pnr` discards, so the number of request flip-flops bound on this netlist was not read back. The floorplan test covers the script on its stand-in, and runs/44 read 94 of 96 bound on 9a263ce.

`flow/release_gate.py --build build/b --committed 3 --seeds "3 6 13 14"`, run while seeds 3 and 14 were still routing:

```
  seed      run  nextpnr  clocks  crossings  routed  result
     3  missing  missing    FAIL       FAIL      no  FAIL committed
     6        2  missing    FAIL       FAIL      no  FAIL
    13        2  missing    FAIL       FAIL      no  FAIL
    14  missing  missing    FAIL       FAIL      no  FAIL
release_gate: the committed seed 3 fails
release_gate: no other seed passes
release_gate: committed seed 3 fails, 0 of 3 other seeds pass
```

The routed timing check over the four seeds, the test of the lane-clock mend, has no verdict, and the crossings and hold of the new layout were not checked. Before and after on the release seeds, in MHz:

| Clock (target) | Seed 3, e0f897d | Seed 3, 73dd3e7 | Seed 3, 8e0d583 | Seed 13, e0f897d | Seed 13, 73dd3e7 | Seed 13, 8e0d583 | Seed 6, 73dd3e7 | Seed 14, 73dd3e7 | Seeds 6 and 14, 8e0d583 |
|---|---|---|---|---|---|---|---|---|---|
| clk_lane_l (150) | 139.7 | 109.7 | not routed | 145.2 | 129.6 | not routed | 118.0 | 141.3 | not routed |
| clk_lane_r (150) | 128.6 | 95.4 | not routed | 144.8 | 121.0 | not routed | 120.7 | 129.3 | not routed |
| clk_proc (90) | 85.0 | 97.9 | not routed | 88.2 | 80.5 | not routed | 84.1 | 89.3 | not routed |
| clk_eth (125) | 111.4 | 135.3 | not routed | 134.0 | 127.9 | not routed | 136.5 | 117.7 | not routed |

## Checks on the tree

Synthesis of 8e0d583 (`make synth`, 447 s beside four routing runs): 70,097 LUT4-equivalent (83.8 %), 64,762 flip-flops, 118 DP16KD, 120 MULT18X18D and 420 voters, against 70,130, 64,697 and 419 on 9a263ce. `make tmr-check`: 364 protected registers, 6,166 bits, 18,498 flip-flops, 0 problems (the first lane-bad register adds one register of 32 bits).

The clean-clone CI of b7d4437 (`.ci/run` with an empty HOME) passed 14 of 14 targets in 3,636 s, beside four to eight routing runs, the placement for the picture and seven host-bench builds of the planted MAC faults. The top-level testbench passed 56 tests in five shards, with the latency at 1,380.7800 to 1,380.7806 bit periods on both sides, the host bench 236 passed, the lane bench 35,381 passed, the pileup bench 7,711 passed, the config bench 54 passed, the flow tests 92 passed, the model tests 64 passed and the short upset draw 48 passed, each with 0 failed. Its planted-fault step took 1,764 s of the total.

The netlist smoke case on the netlist of 8e0d583 (`make -C tb/netlist smoke JOBS=6`) passes: 8 passed, 0 failed, latency 1,380.7800 to 1,380.7806 bit periods on both sides, 1,746.7 µs simulated in 1,379 s after a build of 1,871 s, beside four routing runs.

The specification's reset crossing row and its list of synchronizers without reset were brought in line with the receivers of 8479812 in 3e65885, a change of documents alone.

## Not run or open

- No layout of 8e0d583 finished routing, so there is no routed figure, crossing check, hold check or release gate verdict for it, and whether the lane clocks are back at or above the figures of e0f897d is not shown.
- On this machine the netlist of 73dd3e7 routed at about half the pace it had in runs/42, and 8e0d583 kept about a third more arcs than it after about 2,700 s, so most of the slowdown against runs/42 lies outside the netlist, and on this machine a full route of the four seeds takes longer than the three to three and a half hours of routing these runs had. Why the strict legaliser moves the cells of the newer netlists further, and whether that stalls seeds 6 and 13, was not traced.
- lane_array's clk_lane_l misses out of context on seed 2 (198.8 MHz against 200) in receiver logic this work does not change. It met on every seed of db5f5b1.
- host_block's clk_eth still misses out of context on every seed (146.1 to 153.3 MHz against 167), as before.
- The full upset campaign and line coverage were not run on 8e0d583. The upset short draw ran in CI.
- The host bench's frame-limit case sends each long frame into an empty ring and sends no frame shorter than 64 bytes or with RX_ER.
