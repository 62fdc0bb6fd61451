# One window port, and the image placed again

The image with whole grid rotations did not route at 93.6 % of the logic cells (runs/39), and the search of runs/40 found no large cost that function and protection did not need. The largest lever left was the grid's second read port: a second DP16KD per bank, a second set of 32 SECDED checks, a second read rotation and bank-address rotation, and a second 384-bit window bus to the four front ends. The event period has 90 processing cycles and two ports used 32 of them, so one port fits in 64.

## Design

Each bank is now one DP16KD, port A writing and port B reading. Seed s has four window parts in cycles 4s + q after win_start: EM2, EM1, HAD, and PS with EM3. The front ends capture one part per cycle and walk after part 3, and the engines count their schedule from part 3, so seed s leaves its result in cycle 4s + 36 (specification, "Engines and outputs"). The design text was reviewed twice from the requirements alone, and the findings are rows W1 to W7 of doc/design_review.rst. Three of them changed more than the grid:

- Event N's last results now leave after win_start and st_valid of event N + 1. The formatter counts the results from the result of seed 0 and copies the event's meta at its last window, and the spy takes its results from the first result of seed 0 after the captured status (W1, W2, W6).
- With win_start at p = 110, seed 15's result leaves at p = 206 and the output buffer is written 1.80 µs after the last input bit. The transmitter reads a slot 30 lane clocks ahead of its frame, at L − 0.2 µs, so with L at 1,200 bit periods the write would come after the read. L is now 1,380 bit periods (2.3 µs), which leaves 0.2 µs with the full skew of the other side's reference lane (W4). The review had placed win_start at p = 97 from the old budget, and the worked pipeline gives p = 110.
- The engines read core_d2 and iso_d2 at every add, and the last add of an event now falls two cycles after the result words of the next event reach them. The engines take every result word with each seed's settings instead (W7).

## Area

`flow/unit_area.py` on 7ad9fba, against 6d6eaca (runs/40):

| Unit | Estimate | 16a2465 | 7ad9fba | EBR | MULT |
|---|---|---|---|---|---|
| Grid store with SECDED | 5,000 | 10,030 | 6,356 | 64 to 32 | 0 |
| Candidate engine (8) | 13,600 | 9,774 | 9,784 | 0 | 48 |
| Output formatter and transmitters | 2,000 | 3,027 | 3,041 | 4 | 0 |
| Host bus, Ethernet, spy, scrub, voting | 5,000 | 15,271 | 15,282 | 30 | 0 |
| Sum of the eight rows | 54,640 | 73,387 | 69,748 | | |

The other four rows are unchanged. The grid store lost 3,674 LUT4-equivalent and 1,486 flip-flops, about 230 less than the estimate of runs/40. The engine array did not shrink, because the front ends still hold every window word for their walk.

| Whole design | LUT4-equivalent | FF | DP16KD | TRELLIS_COMB after packing |
|---|---|---|---|---|
| 16a2465 | 73,628 | 65,940 | 150 | 77,013 (92.1 %) |
| e0f897d, the netlist placed below | 69,979 | 64,461 | 118 | 73,328 (87.7 %) |
| 7ad9fba | 70,047 | 64,533 | 118 | 73,392 (87.7 %) |

7ad9fba adds the per-seed distances (8 flip-flops per engine), L of 1,380 bit periods, the cfg_sync and transmitter fixes below.

## Out of context

| Unit (target MHz) | Seeds | Figures |
|---|---|---|
| grid_store (120), db7f53a | 1 to 4 | 135.8, 136.5, 136.5, 139.1 (16a2465: 133.6, 120.7, 127.6, 136.0) |
| engine_array (120), fdc0b33 | 1, 2 | 125.9, 139.0 |
| out_formatter (120), dfc0ec4 | 1, 2 | 152.5, 156.2 |
| spy (120), 32ac2b6 | 1, 2 | 153.1, 149.2 |

On abc1d18, whose RTL the landed commit keeps (`make ooc UNITS="engine_array out_formatter cfg_sync out_tx grid_store spy" SEEDS="1 2"`, beside six routing runs):

```
unit               clock       target   seed 1   seed 2  result
out_tx             clk          200.0    206.5    200.7  PASS
grid_store         clk          120.0    135.8    136.5  PASS
engine_array       clk          120.0    124.4    133.8  PASS
out_formatter      clk          120.0    156.9    149.5  PASS
spy                clk          120.0    153.1    149.2  PASS
cfg_sync           clk_ctrl      53.3    174.4    221.8  PASS
cfg_sync           clk_proc     120.0    125.9    144.4  PASS
```

out_tx keeps 0.7 MHz on seed 2 (201.5 to 209.0 on four seeds in runs/25), and cfg_sync's clk_proc 125.9 MHz on seed 1 (142.0 and 143.0 in runs/19). The worst paths of these two seeds were not read. On fdc0b33 engine_array seed 1 had 4.9 % of margin. Its worst path is engine 5's `den` through the calibration multiplier into `calib_low` (7.94 ns, 4.48 ns of it routing), the same path as on 890e917 (7.41 ns), so it moved with the placement.

## Found on the way

- The clock-loss test stopped on the engine array's settings check. After a clock loss the reader aligns before the first whole configuration copy reaches clk_proc, and that copy was swapped at once, inside an event's window reads. It now waits for an event boundary once the reader is aligned. Events read before the copy still run on the defaults (README known issue 26).
- At 1,320 bit periods the transmitter's release sweep showed 40 late frames per slip. Before the phase load the transmitter's tag counts from the reset, and its header write-back emptied the slot of the first frame after the load. Headers are now written back only once the phase is loaded. The bench now expects each frame at the time LATENCY_BITS gives and counts a late frame as an error, where it had learned the phase from its first frame and passed late frames.
- The same sweep failed on a frame cut by a reset whose CRC over the following zeros is 0x000 (known issue 17). Such windows are now counted apart, and `release_strict` judges them (27 passed, 5 failed on eight simulator seeds and four slips).
- The tables bench kept its read schedule running through a proc reset, which the reader never does, and the new spy timing moved a reset onto a read-ahead cycle. The bench now stops the schedule at the reset and restarts it an event later, and an `+issue_in_reset` run must fire the gain tables' check once.
- The formatter dropped an uncorrectable word of seed 0's part 0, because the load at win_start did not take that cycle's flag. This was already so with two ports.

## Place and route

The netlist of e0f897d was placed and routed with the committed options on seeds 3, 6, 13, 14, 1 and 2 side by side, sharing the machine with `make ci` runs and unit simulations. Every seed passed strict legalisation within about 15 minutes. Two seeds of 16a2465 (3 and 13), started first, stayed in strict legalisation for more than 35 minutes and were stopped.

Arcs left in router1's queue (322,386 in all):

| Router time (s) | Seed 3 | Seed 6 | Seed 13 | Seed 14 | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| 1,000 | 163,090 | 234,348 | 132,655 | 233,121 | 197,810 | 200,753 |
| 2,000 | 106,923 | 199,557 | 73,722 | 190,231 | 154,526 | 160,853 |
| 4,000 | 51,848 | 169,649 | 33,048 | 160,140 | 124,284 | 123,509 |
| 6,000 (by the log's own clock) | 28,562 | 155,348 | 20,147 | 146,025 | 108,005 | 106,931 |
| stopped or ended | 0 (9,257 s) | 153,302 (6,272 s) | 0 (8,492 s) | 143,785 (6,259 s) | 105,387 (6,305 s) | 103,477 (6,330 s) |

At 4,000 s seed 3 of 5211379 had 218,008 arcs left and seed 3 of d42aa5d, which routed, 58,984 (runs/36, runs/39). Seeds 6, 14, 1 and 2 were stopped after about 6,300 s, because at their rate none could end within the working day, to free cores for the upset campaign and the netlist smoke case.

Seed 13 routed in 8,492 s of router1. It is the first routed netlist with whole grid rotations:

```
clock                               achieved    target  result
clk_ctrl                                65.1      40.0  PASS
clk_eth                                134.0     125.0  PASS
clk_eth_rx                             173.9     125.0  PASS
clk_lane_l                             145.2     150.0  FAIL
clk_lane_r                             144.8     150.0  FAIL
clk_mon                                146.1      62.0  PASS
clk_proc                                88.2      90.0  FAIL
global networks: 10 of 10 DCCA routed on one
hold violations: 0
```

Utilization: 73,328 TRELLIS_COMB (87.7 %), 64,461 TRELLIS_FF, 118 of 208 DP16KD, 120 of 156 MULT18X18D, 60 I/O, 4 of 4 PLLs, 10 DCCA. clk_eth meets for the first time in a routed run (99.2 MHz on d42aa5d). The picture of the placement is runs/placement-41.png.

The three failing clocks miss by 2 to 4 %, each on a long wire:

- clk_proc, 11.34 ns against 11.11: from a locked-level synchronizer of the deskew reader at (9,5) through 5.03 ns of wire to the reader at (69,59), then eight LUTs of the reader's state logic. The synchronizers sit near their lanes and the reader in the centre, so the wire crosses the die. A register after the synchronizers beside the reader would take the wire out of the logic path.
- clk_lane_l, 6.89 ns against 6.67: a receiver's protected state copy at (29,27) to its voter at (7,18) and back (1.93 and 2.13 ns of wire), with three LUTs between. The copies of one protected register are placed apart with no constraint that keeps them near their logic (README known issue 7).
- clk_lane_r, 6.91 ns against 6.67: the voted local reset of receiver 31, from a copy at (119,21) through the voter at (119,87) to the reset pin of a tap synchronizer at (110,48), 6.05 ns of wire (known issue 21).

Of the 22 timed clock pairs, one is over its bound: clk_mon to clk_lane_l, 10.31 ns against 6.67, from the reset controller's state to the first stage of receiver 2's local reset synchronizer. That stage is a synchronizer input, so a late release moves the receiver's release by one lane clock. The two pairs from one PLL are synchronized crossings inside their bounds: clk_ctrl to clk_proc 10.17 ns against 11.11 (the configuration copy's group registers) and clk_proc to clk_ctrl 6.40 ns against 25.00 (the scrub pacer's state).

Seed 3, the committed seed, routed in 9,257 s, with no hold violation and all ten DCCA nets on global networks, but slower:

```
clock                               achieved    target  result
clk_ctrl                                56.3      40.0  PASS
clk_eth                                111.4     125.0  FAIL
clk_eth_rx                             142.6     125.0  PASS
clk_lane_l                             139.7     150.0  FAIL
clk_lane_r                             128.6     150.0  FAIL
clk_mon                                153.7      62.0  PASS
clk_proc                                85.0      90.0  FAIL
```

Its clk_proc path runs through the seed finder's compare chains (2.30 ns of logic, 9.46 ns of routing), clk_eth from the receive ring's state (7.32 ns of routing), clk_lane_r again from a receiver's voted local reset (6.92 ns of routing) and clk_lane_l through a receiver's state copy and voter (5.64 ns of routing). Two of its 22 clock pairs are over their bound: clk_mon to clk_lane_l (10.17 ns against 6.67, the same reset synchronizer input as on seed 13) and clk_ctrl to clk_proc, 11.31 ns against 11.11, from the configuration copy's transfer register into the cell shadow's load logic. That transfer register is held from before its request toggles until the acknowledge, and the request reaches clk_proc through a two-stage synchronizer, so the data has two clk_proc cycles, but the bound that the check applies is one period and the path misses it by 0.2 ns.

None of the fixes above could be placed and routed again in this session, because a routing run takes more than two hours.

## After the routing runs

The deskew reader's locked levels now pass one plain register beside its state logic before WAIT reads them (f017bd4), for the clk_proc path of seed 13. It synthesizes to 69,963 LUT4-equivalent and 73,308 TRELLIS_COMB, and `make ci` passes 14 of 14 on it. It was not placed and routed. Out of context (`make ooc UNITS="lane_array deskew_reader" SEEDS="1 2 3 4"`):

```
unit               clock       target   seed 1   seed 2   seed 3   seed 4  result
deskew_reader      clk          120.0    139.0    135.4    134.4    136.4  PASS
lane_array         clk_lane_l   200.0    204.5    204.0    207.3    203.5  PASS
lane_array         clk_lane_r   200.0    197.9    209.9    192.1    207.4  FAIL
lane_array         clk_proc     120.0    125.8    127.5    123.7    124.3  PASS
```

lane_array's clk_proc, which missed on seed 1 of 16a2465 (117.8 MHz) on this path, now meets on every seed. Its clk_lane_r misses on seeds 1 and 3, on receiver 28's state logic and on receiver 29's voted local reset into its deskew RAM's write enable (4.32 ns of routing), which the change leaves alone. 16a2465 gave 209.2 to 214.2 MHz there.

The netlist smoke case passes on b0c3cc6 (`make -C tb/netlist smoke`: 8 passed, 0 failed, latency 1,380.78 bit periods, 985 s of simulation). The full upset campaign of b0c3cc6 (`make -C tb/upset full PARALLEL=7`, 4,904 s) passed 28 of 28 checks and the top-level testbench check in each of the six protected slices. Its datapath run stopped at 7,369 µs on the engine array's settings check, 1.7 µs after a flip of the reader's cs_first started a second event inside one, which toggled the grid's write buffer and made the event's writes meet the reads of the event before in all 32 banks (185 passed, 2 failed). The run counts block RAM collisions apart but not the simulation checks that stop a run.

## Not run

- The line coverage was not run on the one-port design.
- The out-of-context runs of host_block, whose logic changed only in cfg_sync.
