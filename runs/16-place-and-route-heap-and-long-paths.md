# Place and route of e4f946f and the long paths between units

The netlist of e4f946f (`make synth`: 68,289 LUT4-equivalent, 60,274 flip-flops, 150 DP16KD, 120 MULT18X18D; 71,878 TRELLIS_COMB, 86 %, and 60,274 TRELLIS_FF, 72 %, after packing) was placed and routed on seeds 1 to 4 with the committed options, side by side:

```
make pnr SEED=n SYNTH=build/synth-e4f9 PNR=build/pnr-s16-seedn
```

Seed 3 routed, the first routed run of the eight-engine image. Router1 took 5,640 s for 320,886 arcs (1,009,201 arcs tried), beside three other nextpnr runs and up to five unit simulations and syntheses at a load average of 8 to 23. It meets clk_eth_rx, clk_ctrl and clk_mon and misses clk_proc, both lane clocks and clk_eth, with no hold violation, and every timed crossing is inside its bound. Before that, the heap placer was tried again with its attempt limit removed.

## Routed figures, seed 3

| Clock | Target (MHz) | Routed | Placement estimate |
|---|---|---|---|
| clk_proc | 90 | **47.2** | 43.1 |
| clk_lane_l | 150 | **134.9** | 95.5 |
| clk_lane_r | 150 | **113.8** | 73.7 |
| clk_eth | 125 | **112.9** | 91.6 |
| clk_eth_rx | 125 | 159.3 | 145.5 |
| clk_ctrl | 40 | 67.5 | 50.4 |
| clk_mon | 62 | 128.8 | 100.8 |

Utilization after packing: 71,878 of 83,640 TRELLIS_COMB (86 %), 60,274 TRELLIS_FF (72 %), 150 of 208 DP16KD, 120 of 156 MULT18X18D, 60 I/O, 4 of 4 PLLs. `flow/pnr_report.py` finds 0 hold violations.

The worst path of each failing clock:

```
clk_proc    21.18 ns (6.72 logic, 14.46 routing)  core.port.request_reg -> core.port.reply_reg
clk_lane_r   8.79 ns (0.86 logic,  7.93 routing)  core.host.resets.lane_r_sync voter -> core.lanes.g_side[1].valid_sync_bit
clk_lane_l   7.41 ns (0.86 logic,  6.55 routing)  core.lanes.g_lane[15].receiver.local_reset voter -> g_tap_sync[1].tap_sync
clk_eth      8.86 ns (3.00 logic,  5.86 routing)  core.host.frames.ip_length -> core.host.frames.lengths_ok
```

- clk_proc runs through the maintenance bus, as the placement analysis below predicted: from the table port's voted request through the gain tables' address carry chain and the spy's read multiplexer back into the reply register, across about 20 tiles each way.
- Both lane clocks end on the release of a reset. The lane-right one is the side reset from the reset controller to the few lane_array flip-flops that take it directly. The lane-left one is a per-lane release stage, which in this netlist is shared by many lanes, because synthesis merged the identical synchronizers (fixed since by a keep attribute on `sync_bit`, see runs/10).
- clk_eth is the length check of eth_arp_udp, which now goes through registers (runs/10, Ethernet clocks of host_block).

`flow/check_crossings.py` lists 22 clock pairs, none over its bound. The two pairs from one PLL are clk_proc to clk_ctrl (6.95 ns, table port reply into the scrubber, bound 25 ns) and clk_ctrl to clk_proc (8.70 ns, configuration transfer register into cfg_sync's plan register, bound 11.11 ns). Both are handshake crossings of the specification's table (Crossings): the table reply is held from its toggle until the next request, and the configuration copy is held stable by the request and acknowledge while clk_proc samples it. Both routed delays are inside one destination period.

![placement](placement-16.png)

The picture (`flow/placement_picture.py` on the routed text configuration) fills the logic rows evenly, as in runs/14.

## Routing of the four seeds

Arcs left in router1's queue over time:

| Time (s) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 1,600 | 147,174 | 137,126 | 88,633 | 92,926 |
| 3,700 | 99,951 | 105,318 | 27,434 | 60,670 |
| 5,600 | 82,344 | 85,975 | 442 (routed at 5,640) | 46,047 |
| 9,300 | 58,181 (stopped) | 67,188 (stopped) | | 26,115 |
| 11,293 | | | | 25,124 (stopped) |

Seeds 1 and 2 were stopped after about 9,300 and 9,500 s to free the machine for the next netlist, because at their rate neither could finish within the session. Seed 4 stalled between 25,000 and 26,000 arcs for the last 2,000 s and was stopped after 11,293 s. Only seed 3 gives routed figures, so no clock has a spread over seeds.

## Heap placer without an attempt limit

runs/14 reported that the heap placer cannot legalize the design. Its error names an attempt limit (`after 10001 attempts ... Use --placer-heap-cell-placement-timeout to change the number of attempts`), not a full device, so seeds 1 and 2 ran again with `--placer heap --placer-heap-cell-placement-timeout 0` on the same netlist, and seed 1 a third time with router2. The analytical placer then legalized the design in 11 to 20 iterations, and the annealer refined it.

| Placer, seed | Wire length after placement | clk_proc estimate (MHz) | Routing after about 950 s |
|---|---|---|---|
| heap 1, router1 | 858,002 | 36.3 | 254,559 arcs left |
| heap 2, router1 | 832,044 | 36.6 | 242,082 arcs left |
| heap 1, router2 | 858,002 | 36.3 | overused wires 129,682, 95,601, 81,420, 76,808, 78,233, 81,253 in iterations 1 to 6 |
| static 1 to 4, router1 (below) | 692,247 to 759,062 | 36.6 to 43.1 | 110,496 to 172,105 arcs left |

The heap placements are 10 to 24 % longer than the static ones, router1 on them fell at half the rate, and router2 rose again after its fourth iteration, as on the static placements of runs/14. The three heap runs were stopped, and the static placer stays the committed one.

## Placement estimates

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_proc | 90 | 41.5 | 41.7 | 43.1 | 36.6 |
| clk_lane_l | 150 | 106.8 | 95.5 | 95.5 | 91.1 |
| clk_lane_r | 150 | 82.1 | 88.2 | 73.7 | 83.6 |
| clk_eth | 125 | 74.6 | 103.7 | 91.6 | 97.5 |
| clk_eth_rx | 125 | 145.4 | 161.8 | 145.5 | 158.3 |
| clk_ctrl | 40 | 55.9 | 59.9 | 50.4 | 48.0 |
| clk_mon | 62 | 136.8 | 125.8 | 100.8 | 125.8 |

## Long paths between units

nextpnr prints no path after placement, so the placement of seed 1 was written out (`--no-route --write placed.json`, the same placement as the seed 1 run) and its register-to-register paths were estimated with `flow/placed_paths.py`, which takes nextpnr's own ECP5 net-delay estimate for speed grade 8 and fixed cell delays. Its totals are above nextpnr's (32.0 ns for the worst clk_proc path against 24.1 ns from nextpnr's 41.5 MHz), so they rank the paths and name their units, and the clock figures above stay the ones to quote.

```
python3 flow/placed_paths.py placed.json --clock '$glbnet$clk_proc' --paths 30
   32.01   core.port > core.spy_unit > core.gains > core.spy_unit > core.port, core.port.reply_reg...DI
   28.32   core.lanes > core.formatter > core.host, core.host.copy.result_shadow...DI
   25.35   core.lanes, core.lanes.reader.g_frame_sync[3].frame_sync_bit.meta...DI
   24.35   core.port > core.spy_unit > core.gains, core.gains.code_pick...DI
   23.72   core.lanes, core.lanes.reader.lane_bad_reg...DI
   21.93   core.grid > core.engines, core.engines.info_calib...DI
   21.88   core.port > core.counters > core.lanes > core.counters, core.counters.pending_visit...DI
   20.68   core.host > core.engines, core.engines.engine[5].unit.ring_cells...CE
```

Every unit on these paths meets 120 MHz alone (runs/10), so the paths only appear when the units lie tens of tiles apart. They fall into four groups:

- **Maintenance bus.** The voted request of the table port reaches the address arithmetic of the spy (a division by 3 on mt_addr, which synthesis shares with the gain tables' address logic), the history arbiters and the processing counters, and their read multiplexers return into the table port's reply register, all in one cycle.
- **Event boundary into the configuration copy.** The reader's voted state forms st_aligned and event_boundary, which run through cfg_sync's processing-side next state and plan into the load enables of the shadow words, from the bottom of the die to the top.
- **Configuration into the datapath.** The voted shadow reaches the engine array's region multiplexers and enables, the seed finder and the decoders without a register on the way.
- **Deskew reader.** The reader serves the deskew blocks of both sides, and its voted state drives the reference-frame selection, the lane-bad register and the error counts across the width of the die.

The first three were changed at their cause after this run (runs/10): each table unit takes the request into a triplicated register of its own and registers its reply, and the configuration and the event-boundary nets get a register near their consumers. The routed netlist of e4f946f has none of these changes.

## The netlist after the fixes

The netlist of 17be78c has the maintenance bus and the configuration and event-boundary nets registered at their consumers, the lane, transmitter and Ethernet timing changes and the kept synchronizers (runs/10): 70,029 LUT4-equivalent (83.7 %) and 63,842 flip-flops (76.3 %), against 68,289 and 60,274 for e4f946f. It was placed and routed on seeds 1 to 6 side by side (`make pnr SEED=n SYNTH=build/synth-17be PNR=build/pnr-s17-seedn`), on a machine that also ran two clean-clone CI runs.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|---|
| clk_proc | 90 | 54.7 | 56.0 | 58.3 | 58.3 | 57.1 | 56.2 |
| clk_lane_l | 150 | 96.5 | 94.4 | 89.7 | 63.8 | 101.5 | 82.7 |
| clk_lane_r | 150 | 85.8 | 90.2 | 80.3 | 84.5 | 87.7 | 75.4 |
| clk_eth | 125 | 127.3 | 90.7 | 70.1 | 75.3 | 122.5 | 88.5 |
| clk_eth_rx | 125 | 185.6 | 134.5 | 190.0 | 106.9 | 192.2 | 134.5 |
| clk_ctrl | 40 | 53.9 | 66.5 | 46.6 | 48.8 | 63.9 | 52.5 |
| clk_mon | 62 | 154.2 | 152.6 | 114.6 | 134.2 | 140.3 | 109.0 |
| wire length | | 851,609 | 795,022 | 824,161 | 863,910 | 816,233 | 777,741 |

These are placement estimates. The clk_proc estimate rose from 36.6 to 43.1 MHz to 54.7 to 58.3 MHz, while the wire length grew by about 15 % and router1 starts with 331,660 arcs instead of 320,886.

Arcs left in router1's queue:

| Time (s) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|
| 1,600 | 197,937 | 180,129 | 177,364 | 178,622 | 212,884 | 168,203 |
| 3,700 | 166,488 | 144,977 | 142,328 | 142,387 | 173,683 | 120,715 |
| 11,600 to 11,850 | | | 86,437 | 90,087 | | 54,570 |

At 3,700 s the best seed had 4.4 times the arcs left of seed 3 of e4f946f. Seeds 1, 2 and 5 were stopped after about 4,000 s to free the machine for the full upset campaign. Seeds 3, 4 and 6 ran on beside it and were still routing, none near the end, when this record was last updated, so the netlist of 17be78c has no routed figure.

`flow/placed_paths.py` on the seed 3 placement (written out with `--no-route --write`) no longer finds the maintenance bus or the event boundary among the longest clk_proc paths. They now run from the grid's window stream into the engine array's per-seed region registers, where the seed's region selects its calibration, cuts and densities from the configuration copy in the part-0 cycle:

```
   22.69   core.grid > core.engines, core.engines.info_et_min...DI
   22.24   core.grid > core.engines, core.engines.info_calib...DI
   21.35   core.engines, core.engines.engine[7].unit.pileup...M
   20.66   core.lanes, core.lanes.reader.g_frame_sync[1].frame_sync_bit.meta...DI
   20.28   core.gains, core.gains.g_table[4].ram.block.ram.ADB9
```

Taking the region a cycle earlier, from the seed list that the array keeps from win_start, would take this path off. It was not tried.

## Unit areas on 17be78c

Each unit of the requirements' table synthesized alone (`python3 flow/unit_area.py --build build/area_17be --jobs 2 <every file of rtl/, packages first>`), LUT4-equivalent counting a carry cell as two LUT4:

| Unit | Estimate | Synthesized alone | Ratio | FF | EBR | MULT |
|---|---|---|---|---|---|---|
| Lane receiver, alignment, CRC, deskew | 13,440 | 19,877 | 1.48 | 18,000 | 0 | 0 |
| Code decode, gain and weight | 9,600 | 4,213 | 0.44 | 5,636 | 16 | 64 |
| Grid store with SECDED | 5,000 | 6,689 | 1.34 | 5,276 | 64 | 0 |
| Seed finder | 3,500 | 4,715 | 1.35 | 2,850 | 0 | 0 |
| Candidate engine (8) | 13,600 | 10,127 | 0.74 | 11,167 | 0 | 48 |
| Pileup medians | 2,500 | 5,522 | 2.21 | 4,169 | 4 | 8 |
| Output formatter and transmitters | 2,000 | 3,003 | 1.50 | 2,536 | 4 | 0 |
| Host bus, Ethernet, spy, scrub, voting | 5,000 | 15,808 | 3.16 | 13,160 | 30 | 0 |

Against e4f946f (same command) the lane row grew by 627 (the receivers' early word tests), the pileup by 320 (each history arbiter's triplicated maintenance request) and the host row by 144, and the decode row fell by 145 (the gain tables' address map by table). The causes of the rows above one and a half times their estimate are those of runs/12, plus:

- **Pileup (2.21).** The four history arbiters now hold a triplicated copy of the maintenance request each.
- **Output formatter and transmitters (1.50, 3,003 against 2,000).** Each of the eight output lanes assembles its 108-bit frame in fabric registers and checks its own words, each side keeps a triplicated frame state, and the whole-frame gating of runs/15 added the flags that keep a lane off the line around releases and phase loads.

One engine alone is unchanged at 542 LUT4-equivalent, 668 flip-flops and 6 MULT18X18D.
