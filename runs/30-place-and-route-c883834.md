# Place and route of c883834 and placements of the merged netlists

The netlist of c883834 (`make synth`: 69,981 LUT4-equivalent, 63,967 flip-flops, 150 DP16KD, 120 MULT18X18D, the same figures as 4d192bf) was placed and routed on seeds 1 to 4 with the committed options, side by side, on a machine that also ran five and later two helpers' simulations, the unit syntheses of runs/27 and three clean-clone CI runs:

```
make pnr SEED=n SYNTH=build/synth-c883 PNR=build/pnr-c883-seedn
```

Seed 2 routed, the first routed run since e4f946f. Router1 took 18,416 s. Seeds 1 and 4 fell far behind seeds 2 and 3 and were stopped after about 6,100 s to make room for placements of the merged netlists. Seed 3 was still routing, with 13,372 arcs left after 17,750 s, when this record was written. The routed seed 2 misses clk_proc by 5 % and both lane clocks. It meets clk_eth, which missed on e4f946f, and every other clock. It has no hold violation, and every timed crossing is inside its bound. The committed seed 1 did not route, so the release rule of the committed seed and one other is not met.

## Routed figures, seed 2

| Clock | Target (MHz) | Routed | Placement estimate | e4f946f seed 3 (runs/16) |
|---|---|---|---|---|
| clk_proc | 90 | **85.5** | 57.4 | 47.2 |
| clk_lane_l | 150 | **140.3** | 91.2 | 134.9 |
| clk_lane_r | 150 | **114.8** | 73.0 | 113.8 |
| clk_eth | 125 | 138.9 | 92.6 | 112.9 |
| clk_eth_rx | 125 | 175.8 | 179.8 | 159.3 |
| clk_ctrl | 40 | 65.2 | 47.2 | 67.5 |
| clk_mon | 62 | 147.3 | 130.0 | 128.8 |

Utilization after packing: 73,366 of 83,640 TRELLIS_COMB (87.7 %), 63,967 TRELLIS_FF, 150 of 208 DP16KD, 120 of 156 MULT18X18D, 60 I/O, 4 of 4 PLLs. `flow/pnr_report.py` finds 0 hold violations. nextpnr exits with an error because three clocks fail, so `make pnr` stops after its reports.

The routed clk_proc figure is half again the placement estimate. The placement estimates of the later netlists below are therefore a poor guide to their routed figures.

The worst path of each failing clock (`report.json`):

```
clk_proc    11.69 ns (2.34 logic, 9.35 routing)  core.lanes.g_lane[6].deskew_ram.block.ram -> core.lanes.reader.lane_bad_reg.flop0
clk_lane_r   8.71 ns (0.86 logic, 7.85 routing)  core.host.resets.lane_r_sync copy -> core.lanes.g_side[1].g_bit[0].lane_sync_bit.meta
clk_lane_l   7.13 ns (0.76 logic, 6.37 routing)  core.lanes.g_lane[13].receiver.g_tap_sync[4].tap_sync.meta -> receiver.state_high.flop0
```

- clk_proc runs from the deskew EBR of lane 6 through the reader's SECDED check into its triplicated lane-bad register. The EBR sits far from the reader, and four fifths of the path is wire.
- clk_lane_r is the release of the reset controller's right-side lane reset into the lane array's reference-select synchronizers. runs/24 and runs/28 name these synchronizers as the worst clk_lane_r release, and their reset was not removed in the landed RTL.
- clk_lane_l runs from a tap synchronizer of receiver 13 into the receiver's state, again almost all wire.

`flow/check_crossings.py` lists 22 clock pairs, 0 over their bound. The two pairs from one PLL are clk_proc to clk_ctrl (7.55 ns, table port reply into the scrubber, bound 25 ns) and clk_ctrl to clk_proc (10.20 ns, the configuration transfer register into the shadow's word multiplexer, bound 11.11 ns). Both are handshake crossings of the specification's table (Crossings) with routed delays inside one destination period, as on e4f946f.

![placement](placement-30.png)

The picture (`flow/placement_picture.py` on the routed text configuration of seed 2) fills the logic rows as in runs/16.

## Routing progress

Arcs left in router1's queue (the "remaining" column of the log):

| Time (s) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 1,000 | 216,562 | 149,269 | 134,988 | 235,311 |
| 3,700 | 148,075 | 65,203 | 66,289 | 195,472 |
| 5,600 | 123,209 | 44,761 | 42,030 | 178,872 |
| 6,100 | 118,099 (stopped) | | | 176,846 (stopped) |
| 9,300 | | 21,712 | 29,494 | |
| 12,000 | | 16,343 | 20,477 | |
| 13,600 | | 12,461 | 19,384 | |
| 16,600 | | 9,493 | 13,765 | |
| 18,416 | | routed | 13,372 (at 17,750) | |

Seeds 2 and 3 led 5046e7f's best seed at every time (65,203 and 66,289 arcs at 3,700 s against 103,699, runs/21), but fell more slowly as they went: seed 2 by about 1.4 arcs a second between 13,600 and 15,500 s.

## Placement estimates

| Clock | Target (MHz) | c883834 seeds 1 / 2 / 3 / 4 | 4df73ae seeds 1 / 2 | ab0c92f seeds 1 / 2 |
|---|---|---|---|---|
| clk_proc | 90 | 50.3 / 57.4 / 55.7 / 65.0 | 70.8 / 69.6 | 55.9 / 64.1 |
| clk_lane_l | 150 | 92.2 / 91.2 / 71.1 / 80.2 | 101.5 / 79.5 | 89.2 / 86.2 |
| clk_lane_r | 150 | 75.4 / 73.0 / 86.8 / 71.3 | 88.7 / 104.7 | 85.3 / 80.7 |
| clk_eth | 125 | 120.2 / 92.6 / 76.7 / 80.6 | 92.6 / 78.0 | 69.5 / 79.9 |
| clk_eth_rx | 125 | 159.9 / 179.8 / 146.8 / 108.3 | 153.8 / 97.2 | 185.6 / 170.0 |
| clk_ctrl | 40 | 58.9 / 47.2 / 42.9 / 54.4 | 54.2 / 61.7 | 48.7 / 54.8 |
| clk_mon | 62 | 151.3 / 130.0 / 160.0 / 101.3 | 117.6 / 128.9 | 85.3 / 137.9 |
| wire length | | 788,592 / 741,186 / 799,354 / 786,652 | 830,724 / 812,210 | 868,529 / 775,078 |

4df73ae holds the engine settings fetched two cycles ahead (runs/23) and the level synchronizers without reset with their local stages (runs/24), and synthesizes to 70,024 LUT4-equivalent and 64,184 flip-flops. ab0c92f adds the relock rule (runs/22), the Ethernet and transmitter paths (runs/25), the register file's first visit, the line-coverage target (runs/26) and the maintenance paths of runs/29, and synthesizes to 70,118 LUT4-equivalent and 64,485 flip-flops. The netlist with the reset tree of runs/28 (48bf5c8) stalled in legalisation on seeds 1 and 2 and gave 54.1 MHz with a wire length of 1,013,738 on seed 3, and was taken out.

The longest estimated clk_proc paths of ab0c92f (`python3 flow/placed_paths.py placed.json --clock '$glbnet$clk_proc' --paths 40`):

```
seed 1
   24.46   core.host, core.host.copy.result_shadow.flop1.q_TRELLIS_FF_Q_384.M
   20.17   core.host, core.host.copy.gen_group[8].group_reg.flop1.q_TRELLIS_FF_Q_2.M
   19.67   core.host, core.host.copy.plan_reg.flop1.q_TRELLIS_FF_Q_2.M
   19.48   core.spy_unit, core.spy_unit.ctrl_reg.flop0.q_TRELLIS_FF_Q_8.M
   18.23   core.engines, core.engines.engine[2].unit.emf_TRELLIS_FF_Q.LSR
   18.16   core.lanes, core.lanes.reader.lane_bad_reg.flop2.q_TRELLIS_FF_Q_13.M
seed 2
   20.91   core.lanes, core.lanes.reader.state_reg.flop2.q_TRELLIS_FF_Q_51.DI
   19.52   core.engines, core.engines.engine[6].unit.iso_TRELLIS_FF_Q_6.LSR
   18.84   core.spy_unit, core.spy_unit.ctrl_reg.flop1.q_TRELLIS_FF_Q.M
   18.59   core.host, core.host.copy.gen_group[1].group_reg.flop0.q_TRELLIS_FF_Q_3.M
   17.58   core.pileup_unit, core.pileup_unit.mult_product_TRELLIS_FF_Q_18.DI
```

The paths that runs/23, 24 and 29 aimed at are off the top on both seeds: the engine settings, the spy's reply, the gain tables' write data and the engines' add enables. What leads now is mostly logic inside one unit that the placer has spread: the configuration copy's triplicated shadow and plan registers, whose logic did not change and which are spread over the lower half of the die, the deskew reader's state and lane-bad registers, and the engines' iso and emf result registers. The spy's request decision got longer with the per-kind reply words of runs/29 (15.2 and 14.5 ns before, 19.5 and 18.8 after). Seed 1 of ab0c92f has 5 % more wire than seed 1 of 4df73ae, and its clk_proc estimate is 15 MHz lower. Between the two netlists the relock rule, the Ethernet paths and the maintenance paths all changed, and two seeds do not tell which change, if any, lowered it.

## Not run

- Only seed 2 of c883834 routed. No netlist after c883834 was routed, so the changes of runs/22 to 25 and 29 have no routed figure, hold result or crossing check.
- The merged netlists were placed on two seeds each, which does not separate a change from placement noise of 8 to 15 MHz on clk_proc.
