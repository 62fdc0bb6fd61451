# Area of the units

Each unit was synthesized alone (`flow/synth.tcl`) and placed and routed out of context (`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static`, seed 1). Area is LUT4 plus two per CCU2C, because a carry cell takes a whole slice.

| Unit | Before | After | Fmax after (MHz) | Change |
|---|---|---|---|---|
| host block | 40,300 | 17,549 | clk_eth 89.5, clk_eth_rx 138.9, clk_ctrl 78.1 | counters and configuration in three voted RAM copies, register slices on the Ethernet streams |
| candidate engines | 36,096 (8 engines) | 4,817 (1 engine) | 132.8 | one engine, a seed every two cycles |
| lane receiver (one of 32) | 756 | 465 | 191.3 | 76 protected bits instead of 116, shorter next-state paths |
| grid store | 14,337 | 6,949 | 133.1 | both buffers in each block, filler words |
| seed finder | 4,853 | 4,268 | 121.2 | threshold applied after extraction |
| deskew reader | 2,890 | 2,890 | 135.0 | |
| decode (32) | 8,448 | 8,448 | 171.1 | |

Targets were a third of slack on each clock (120 MHz for clk_proc, 200 MHz for the lane clocks, 167 MHz for the Ethernet clocks). The lane receiver misses 200 MHz by 4 %, the seed finder its area target by 268, and clk_eth its clock.

After these changes the whole design synthesized to 80,354 LUT4-equivalent, 55,606 flip-flops, 147 DP16KD and 45 MULT18X18D (96 % of the device's LUTs), with the pileup unit still at about 22,500. The pileup unit is the next one changed.
