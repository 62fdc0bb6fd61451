# Place and route of 5046e7f and where the router is congested

The netlist of 5046e7f (the RTL of 58e8772, `make synth`: 70,142 LUT4-equivalent, 63,842 flip-flops, 150 DP16KD, 120 MULT18X18D; 73,531 TRELLIS_COMB, 87.9 %, and 63,842 TRELLIS_FF, 76.3 %, after packing) was placed and routed on seeds 1 to 6 with the committed options, side by side, on a machine that also ran four unit-timing and testbench jobs:

```
make pnr SEED=n SYNTH=build/synth-5046 PNR=build/pnr-s18-seedn
```

None of the six seeds had routed when this record was written. Seeds 4 and 6 were stopped after about 8,600 s to make room for the placements of the next netlists, and seeds 1, 2, 3 and 5 were still routing, none near the end. This netlist therefore has no routed figure, no hold result and no crossing check, and the last routed figures stay those of e4f946f (runs/16).

## Placement estimates

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|---|
| clk_proc | 90 | 59.4 | 56.2 | 51.6 | 58.7 | 61.4 | 54.0 |
| clk_lane_l | 150 | 92.7 | 88.7 | 90.7 | 72.4 | 98.4 | 107.4 |
| clk_lane_r | 150 | 74.0 | 80.3 | 75.7 | 88.6 | 74.7 | 73.7 |
| clk_eth | 125 | 109.9 | 95.9 | 102.6 | 97.9 | 83.1 | 108.3 |
| clk_eth_rx | 125 | 189.8 | 196.1 | 185.8 | 190.4 | 192.3 | 203.5 |
| clk_ctrl | 40 | 58.7 | 61.9 | 58.5 | 62.9 | 55.9 | 61.4 |
| clk_mon | 62 | 148.0 | 148.5 | 163.8 | 133.1 | 102.7 | 116.1 |
| wire length | | 805,432 | 775,619 | 789,633 | 802,272 | 818,460 | 856,926 |

## Routing progress

Arcs left in router1's queue (the "remaining" column of the log):

| Time (s) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|
| 1,000 | 227,770 | 171,847 | 177,297 | 217,441 | 210,373 | 218,735 |
| 3,700 | 170,375 | 103,699 | 123,086 | 175,404 | 156,391 | 173,485 |
| 5,600 | 150,739 | 76,740 | 105,324 | 154,797 | 135,678 | 157,342 |
| 7,600 | 137,423 | 62,062 | 91,498 | 140,767 | 120,744 | 143,136 |
| 8,600 | | | | 134,435 (stopped) | | 138,757 (stopped) |
| 9,300 | 124,395 | 53,640 | 81,889 | | 110,857 | |
| 11,300 | 114,926 | 45,276 | 70,712 | | 102,887 | |
| 15,000 | 105,561 | 34,334 | 61,700 | | 87,574 | |
| 17,000 | 96,907 | 28,549 | 56,007 | | 85,077 | |

Seed 2 led from the start. It fell by about 14 arcs a second between 3,700 and 5,600 s and by about 3 a second after 11,300 s, so at that rate it needed about 10,000 s more when this record was written. At 3,700 s every seed had more than 3.7 times the arcs left of seed 3 of e4f946f, the one routed run (27,434, runs/16).

## Where the router is congested

router1 reports no congestion, so the seed 1 placement was routed once more with router2 and its heatmap (`--router router2 --router2-heatmap`), with the same options and seed, which gives the same placement. router2 left fewer overused wires in each of its first five iterations and more in the sixth, as in runs/14, and was stopped there:

| router2 iteration | 1 | 2 | 3 | 4 | 5 | 6 |
|---|---|---|---|---|---|---|
| overused wires | 130,974 | 94,522 | 75,835 | 67,476 | 65,569 | 66,602 |

`flow/congestion.py` shares each tile's overuse out over the cells placed in it (the placement written by `nextpnr-ecp5 ... --seed 1 --no-route --write placed.json`). After six iterations the overuse that the router cannot resolve sits in the processing core, not in the lane receivers, which are the largest unit but lie along the edges beside their pins:

```
python3 flow/congestion.py h_congestion_by_coordinate_6.csv placed.json --units 16
overuse 136012 over 128 x 97 tiles
 share   cells  per 1000  unit
 11.4%   10274    1510.5  core.engines.front[*]
  8.1%    7713    1435.4  core.lanes.reader
  8.0%    8914    1220.1  core.host.copy
  7.8%   30192     349.9  core.lanes.g_lane[*]
  7.6%    9609    1068.9  core.engines.engine[*]
  4.6%    6490     961.5  core.decoders.g_lane[*]
  3.5%    3547    1326.4  core.pileup_unit.quiet_path
  2.8%    4991     759.8  core.host.regs
  2.7%    1731    2082.5  core.grid.write_rotate
  2.4%    2059    1618.0  core.grid.sequencer
  1.9%    2038    1263.0  core.gains.g_table[*]
  1.9%    1411    1798.8  core.spy_unit.cells
  1.4%    1311    1427.7  core.grid.read_rotate_a
  1.3%    1359    1270.1  core.grid.read_rotate_b
```

The densest units are the ones joined by the widest buses of the design, and they all sit in the middle of the die:

- The grid's rotators and the four engine front ends. Each front end captures the whole window of the 32 banks (two ports of 12 bits each), so the window stream is fanned out to four places of about 1,200 flip-flops each.
- The deskew reader, which sends the 32 lanes' cells to the decoders, the spy and the triplicated quiet sums.
- The configuration shadow (`core.host.copy`, cfg_sync), whose 752 bits in three copies feed the per-unit copies.
- The spy's cell buffer, a 416-bit row of all lanes.

![congestion](congestion-21.png)

The picture (`flow/congestion.py ... --picture`) shows the overuse of the sixth iteration per tile, white for none and full red at the 99th percentile, with X across and Y down. The overuse fills the lower half of the die, where the placer put the grid, the configuration copy, the engines and their front ends (mean cell rows 55 to 81 of 95), while the lane receivers, with a third of the placed cells, have a mean row of 36.

## Spy cell buffer without collision logic

The spy's buffer is a 64-deep, 416-bit RAM written by the capture on port A and read by the host on port B in the same clock. yosys cannot rely on the block RAM for a read of the row written in the same clock, so it added a bypass of 769 flip-flops and 630 LUTs (the registered write row, an address compare and a 416-bit multiplexer) in the densest part of the die. The spy already holds off a cell read in the clock of a capture write of the same row (doc/interface.rst, spy), so the buffer is now marked collision-free (`tdp_ram` parameter COLLISION_FREE, yosys attribute `no_rw_check`) and the bypass is gone. A simulation check in spy.sv stops a run in which a consumed cell read collided, and the tables bench reads every row one edge before, at and one edge after its capture write. The bench catches a spy without the hold-off (planted row 14).

| Figure | Before | After |
|---|---|---|
| spy alone, LUT4-equivalent | 1,638 | 1,318 |
| spy alone, flip-flops | 1,765 | 925 |
| tables bench | 1,649 passed | 1,658 passed |

## Domain resets on primary clock nets

rst_proc reaches 2,667 LSR pins and rst_ctrl 1,089 through general routing. A copy of the design with a DCCA after each of the two voters was synthesized and placed with seed 2. A small test design had shown nextpnr routing a DCCA-driven reset onto a primary clock net to its LSR pins. In the whole design nextpnr promoted both reset nets, but its global router gave primary nets 0 to 7 to eight clocks and routed neither reset on a primary net, so both went to general routing as before. The run was stopped in router1, and the change was not kept.

## The netlists after the fixes

The fixes of runs/18 to 20 and the spy buffer were merged in two steps and each merge was placed on seeds 1 and 2 without routing (`nextpnr-ecp5 ... --seed n --no-route --write placed.json`):

| Clock | Target (MHz) | 5046e7f seeds 1 / 2 | d023341 seeds 1 / 2 | 4d192bf seeds 1 / 2 |
|---|---|---|---|---|
| clk_proc | 90 | 59.4 / 56.2 | 67.8 / 62.1 | 50.3 / 57.4 |
| clk_lane_l | 150 | 92.7 / 88.7 | 94.9 / 100.7 | 92.2 / 91.2 |
| clk_lane_r | 150 | 74.0 / 80.3 | 73.0 / 59.3 | 75.4 / 73.0 |
| clk_eth | 125 | 109.9 / 95.9 | 85.8 / 106.2 | 120.2 / 92.6 |
| clk_eth_rx | 125 | 189.8 / 196.1 | 107.6 / 181.5 | 159.9 / 179.8 |
| clk_ctrl | 40 | 58.7 / 61.9 | 55.1 / 60.9 | 58.9 / 47.2 |
| clk_mon | 62 | 148.0 / 148.5 | 133.4 / 99.5 | 151.3 / 130.0 |
| wire length | | 805,432 / 775,619 | 774,064 / 797,924 | 788,592 / 741,186 |

d023341 holds the spy buffer, the lane and Ethernet changes of runs/20 and the paths of runs/18, and synthesizes to 69,949 LUT4-equivalent and 63,754 flip-flops. 4d192bf adds runs/19 (cfg_sync group swaps, counters, pileup flags) and synthesizes to 69,981 LUT4-equivalent (83.7 %) and 63,967 flip-flops (76.5 %), with 261 protected registers, 6,076 bits and 18,228 flip-flops and 0 problems in `make tmr-check`.

Two seeds per netlist do not separate the fixes from placement noise: clk_proc moved by 8 MHz between the two seeds of one netlist and by up to 17 MHz between netlists on one seed. The longest estimated paths (`flow/placed_paths.py`) show what is left:

```
4d192bf seed 1
   26.93   core.engines, core.engines.info_emf_min_TRELLIS_FF_Q_2.DI
   26.78   core.engines, core.engines.info_et_min_TRELLIS_FF_Q_4.DI
   20.77   core.engines, core.engines.info_rho_TRELLIS_FF_Q_16.DI
   19.93   core.spy_unit, core.spy_unit.mt_rdata_TRELLIS_FF_Q_2.DI
4d192bf seed 2
   21.24   core.host > core.lanes, core.lanes.reader.g_lane_sync[4].locked_sync_bit.meta_TRELLIS_FF_Q.LSR
   19.57   core.host > core.lanes, core.lanes.reader.g_frame_group[0].g_frame_sync[2].frame_sync_bit.meta_TRELLIS_FF_Q.LSR
   19.34   core.host > core.tx_count_sync[0], core.tx_count_sync[0].toggle_sync.stable_TRELLIS_FF_Q.LSR
```

- The engine array's seed settings (calibration, cuts and densities chosen by the seed's region) still go from the seed list through the region multiplexers of the configuration copy into one set of registers for all eight engines. Choosing the region a further cycle ahead needs the seed list two cycles before the first window (runs/18). It was not done.
- The processing reset is released into the reset pins of synchronizer flip-flops across the die, and on clk_lane_r and clk_eth_rx the longest estimated paths are of the same kind. nextpnr times these paths. They were not changed.

## Not run

- No netlist after 5046e7f was routed, so none has routed figures, a hold result or a crossing check.
- The placements of d023341 and 4d192bf used two seeds each, and the other four seeds of the routing runs were not placed for them.
- The heatmap was taken on seed 1 only.
