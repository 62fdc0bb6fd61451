# Place and route of e4f9 and the long paths between units

The netlist of e4f9 (`make synth`: 68,289 LUT4-equivalent, 60,274 flip-flops, 150 DP16KD, 120 MULT18X18D; 71,878 TRELLIS_COMB, 85 %, and 60,274 TRELLIS_FF, 72 %, after packing) was placed and routed on seeds 1 to 4 with the committed options, side by side:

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

The first three are being changed at their cause: each table unit takes the request into a triplicated register of its own and registers its reply, and the configuration and the event-boundary nets get a register near their consumers. The netlist of this run has none of these changes.
