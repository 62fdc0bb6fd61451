# Reset releases into synchronizers and the units' own release stages

nextpnr times the release of an asynchronous reset like any other path, from the flip-flops of the reset synchronizer through its voter to the LSR pin of every flip-flop that takes the reset, and `set_false_path` has no effect. On 4d192bf the longest estimated paths of clk_lane_r, and of clk_proc on seed 2, ended at the reset pins of synchronizer flip-flops far from the reset controller (runs/21):

```
4d192bf seed 2, clk_proc
   21.24   core.host > core.lanes, core.lanes.reader.g_lane_sync[4].locked_sync_bit.meta_TRELLIS_FF_Q.LSR
   19.57   core.host > core.lanes, core.lanes.reader.g_frame_group[0].g_frame_sync[2].frame_sync_bit.meta_TRELLIS_FF_Q.LSR
   19.34   core.host > core.tx_count_sync[0], core.tx_count_sync[0].toggle_sync.stable_TRELLIS_FF_Q.LSR
```

The chain of such a path shows two long wires, first from the synchronizer's flip-flops, which sit beside the clk_mon source in the top rows, to its voter, then from the voter to the far flip-flop:

```
   21.24   core.lanes.reader.g_lane_sync[4].locked_sync_bit.meta_TRELLIS_FF_Q.LSR
    0.45   X40/Y6  core.host.resets.proc_sync.gen_copy[0].copy.stable_TRELLIS_FF_Q
    9.89   X76/Y73  core.host.resets.proc_sync.voter.y_LUT4_Z  (core.rst_proc)
```

## Flip-flops on each reset net

`flow/reset_pins.py` counts the flip-flops with an asynchronous reset on each net of the synthesized netlist, and splits them into synchronizer stages of a level (`sync_bit` with a data input), stages of reset synchronizers and the rest. Nets that differ only in an index are summed. Before is the RTL of 4d192bf (synthesized from c883834, 69,981 LUT4-equivalent and 63,967 flip-flops as in the README), after is 3160255 (70,023 and 63,994, 321 voters against 315).

```
make synth && python3 flow/reset_pins.py build/synth/tau_top.json
```

| Reset net | Takes | Before: flip-flops (level sync) | After: flip-flops (level sync) |
|---|---|---|---|
| rst_proc | proc units | 10,528 (168) | 7,302 (4) |
| rst_reader, new | deskew reader | | 2,977 (0) |
| rst_engines, new | engine array stages, res_valid | | 73 (0) |
| rst_ctrl | control units | 2,274 (862) | 1,422 (10) |
| rst_lane_l, rst_lane_r | lane array, transmitters, upset toggles | 952 (24) | 2 (0) |
| rst_lanes, two new | lane array and the receivers' stages | | 284 (20) |
| rst_transmit, two new | transmitters | | 666 (4) |
| rst_eth | Ethernet units | 1,466 (94) | 1,466 (94) |
| rst_eth_rx | receive MAC | 276 (24) | 276 (24) |
| receivers' own stages, 32 | receivers | 8,896 (512) | 8,896 (512) |
| engine and front-end stages, 12 | engines, front ends | 284 (0) | 284 (0) |
| clk_mon levels | reset synchronizer stages | 36 | 72 |

The level synchronizers that still take a reset are the handshake requests (bridge, table port, configuration copy), the Gray pointers of the Ethernet FIFOs, the status words and event toggles of host_block in clk_eth, the transmitters' aligned level, the lane array's reference select and the receivers' stored tap. Level-synchronizer flip-flops with a reset fall from 1,684 to 668. Note that runs/21 counts packed LSR pins (2,667 for rst_proc and 1,089 for rst_ctrl), and two flip-flops of a slice share one pin.

## Cause and fix

- **Level synchronizers without reset.** A synchronizer whose source is not reset with its domain, and which nothing reads in the first cycles after the release, needs no reset. It then samples through the reset and shows the current level at once. This covers the deskew reader's 32 locked levels, 32 frame-start toggles, 16 reference frame-counter bits and its 12 group select bits, the two transmitter-count toggles in clk_proc, and all 427 synchronizers of the register file in clk_ctrl. The reasons per unit, and the two cycles by which the reader can now leave WAIT earlier, are in the specification (resets). No long release into these flip-flops is left in any clock.
- **Stages of their own.** The lane array (one per side), both transmitters, the reader and the engine array now take the controller's clk_mon level (new host_block output `reset_asserted`) into a `reset_sync` of their own, so the wire from the controller carries only the asynchronous assertion, which nextpnr reports as a clock crossing (clk_mon to clk_lane_r 4.83 ns on the seed 1 placement) and does not check against a period. The rest of each domain keeps the controller's reset. Each stage resolves on its own, so these units can leave reset one cycle before or after the rest of their domain, and the specification states why none of them takes a transfer in its first cycles.

The stages did not move the timed release where it was meant to go. On the seed 1 placement every new stage sits in rows 3 to 11 beside the clk_mon source, like the controller's own synchronizers, and the release still starts with a long wire from its flip-flops to its voter:

```
   16.76   core.engines.engine[6].local_reset.gen_copy[0].copy.meta_TRELLIS_FF_Q.LSR
    0.45   X20/Y6  core.engines_reset.gen_copy[1].copy.stable_TRELLIS_FF_Q  (core.engines_reset.stage[1])
    8.98   X90/Y27  core.engines_reset.voter.y_LUT4_Z  (core.rst_engines)
   14.86   core.lanes.g_side[1].g_bit[3].lane_sync_bit.meta_TRELLIS_FF_Q.LSR
    0.45   X66/Y6  core.lanes_r_reset.gen_copy[2].copy.stable_TRELLIS_FF_Q  (core.lanes_r_reset.stage[2])
    7.69   X103/Y43  core.lanes_r_reset.voter.y_LUT4_Z  (core.rst_lanes[1])
```

The stages of one domain share their clock and their reset net, and the packer put flip-flops of different stages into common slices (the reader's, the engine array's and the controller's proc stage share the slices at X19/Y5 and X20/Y6). Two variants were synthesized and placed on seed 1 from copies of the sources that were not committed. In the first, each copy's second flip-flop reloaded through the voted output, to tie it to the unit. In the second, each stage took its request through a kept cell of its own, so that no two stages share a reset net. Neither moved the stages: their flip-flops stayed in the top rows (X44/Y5 and X44/Y6 for the lane and engine stages in the first, X56/Y4 and X48/Y4 for the lane stages in the second), and the longest release estimates stayed at 12.9 to 15.4 ns. A stage has only its request, its constant input and its voter as connections, so the placer's spreading is free to move it to the sparse top rows. Holding the stages beside their units needs a placement constraint, which was not tried.

## Placement before and after

The whole design was placed once without routing (`nextpnr-ecp5 $(cat flow/nextpnr.opts) --lpf flow/tau.lpf --json build/synth/tau_top.json --seed 1 --no-route --write build/placed.json --log build/place.log`, 674 s on one core), and each clock's paths ranked with `python3 flow/placed_paths.py build/placed.json --clock CLOCK --paths 40`, where clk_eth_rx is `$glbnet$rgmii_rxc$TRELLIS_IO_IN` and clk_ctrl is `clk_ctrl`. The new option `--resets` ranks only the LSR pins of flip-flops with an asynchronous reset, because the engines' synchronous clears on LSR would hide them otherwise. The before figures are the seed 1 and 2 placements of 4d192bf from runs/21, ranked again the same way.

| Clock | Target (MHz) | 4d192bf seed 1 | 4d192bf seed 2 | 3160255 seed 1 |
|---|---|---|---|---|
| clk_proc | 90 | 50.3 | 57.4 | 62.3 |
| clk_lane_l | 150 | 92.2 | 91.2 | 101.0 |
| clk_lane_r | 150 | 75.4 | 73.0 | 81.9 |
| clk_eth | 125 | 120.2 | 92.6 | 118.7 |
| clk_eth_rx | 125 | 159.9 | 179.8 | 192.2 |
| clk_ctrl | 40 | 58.9 | 47.2 | 64.1 |
| clk_mon | 62 | 151.3 | 130.0 | 124.4 |

Longest reset release, estimate in ns (`placed_paths.py --resets`):

| Clock | 4d192bf seed 1 | 4d192bf seed 2 | 3160255 seed 1 | Endpoint on 3160255 |
|---|---|---|---|---|
| clk_proc | 14.93 | 21.24 | 16.76 | engine 6's stage, from the engine array's stage |
| clk_lane_r | 16.15 | 16.68 | 14.86 | lane array's reference select, from the right stage |
| clk_lane_l | 13.19 | 13.34 | 9.77 | receiver 2's stage, from the left stage |
| clk_eth_rx | 7.56 | 3.76 | 5.36 | receive MAC, not changed |
| clk_eth | 7.64 | 10.83 | 10.22 | receive FIFO pointers, not changed |
| clk_ctrl | 14.10 | 15.01 | 10.45 | tap store of the register file |

On 4d192bf the worst release of clk_proc and clk_ctrl ended at level synchronizers (reader and register file). On 3160255 none does. The next clk_proc releases are the controller's rst_proc into the pileup and grid (15.9 ns) and into the transmitter-count edge detector in tau_core, which kept its reset (15.0 ns). With one seed after and two before, the clock figures do not separate the change from placement noise, which runs/21 puts at 8 MHz of clk_proc between two seeds of one netlist. clk_eth_rx, whose releases were not changed, moved by 20 MHz between the two earlier seeds.

## Left open

- Every reset stage is placed beside the clk_mon source, so the timed release of the new stages, of the controller's own stages and of the receivers' and engines' stages still starts with a long wire. A placement constraint for the stages was not tried.
- The lane array's reference select synchronizers keep their reset and end the worst clk_lane_r release. The select is set long before its valid rises, so they could go without one, but the file was not changed here.
- The transmitter-count edge detector in tau_core keeps its reset, so that the counts after a proc reset stay as they were. Its release is estimated at 15.0 ns on seed 1.
- The configuration copy, the pileup, the grid and the rest of the proc domain keep the controller's rst_proc. A stage of their own would let cfg_sync and tau_core leave reset a cycle apart, and cfg_sync then sees the event boundary that tau_core's tick shows through the reset once more.

## Tests

| Test | Command | Result |
|---|---|---|
| flow tests, with the new reset_pins tests | `python3 -m pytest -q flow/tests` | 35 passed |
| lint | `make lint JOBS=1` | 53 modules clean |
| lane unit bench (reader, lane array) | `make -C tb/unit/lane JOBS=1` | 35,447 passed, 0 failed (173 s) |
| host unit bench (host_block, register file) | `make -C tb/unit/host JOBS=1` | 153 passed, 0 failed (369 s) |
| pileup unit bench (reader's quiet stream) | `make -C tb/unit/pileup JOBS=1` | 5,786 passed, 0 failed (664 s) |
| four-state run | `make four-state` | 2 passed, 0 failed, no unknown value 5 µs after the release |
| triplication check | `make tmr-check` | 261 protected registers, 6,076 bits, 18,228 flip-flops, 0 problems |
| top-level shards, one at a time | tb/top `ci` shards with their own arguments | 42 passed, 0 failed (11, 8, 14 and 9) |

The simulations ran on 3160255, and the commits after it change flow scripts, comments and documents only. Lint, the flow tests and the triplication check ran on the last of them. The top-level shards ran one after another (569, 577, 562 and 569 s). Every domain's reset test passed, with the reads inside each reset and the first access after it: the register file took its access in clk_ctrl cycle 2, the table port one cycle after its request arrived (cycles 9 and 10), and the receive MAC in rgmii_rxc cycle 2. After the proc reset the outputs realigned 31.1 µs after the command, after each lane reset 35.0 and 35.1 µs, and the latency stayed 1,200.7800 to 1,200.7806 bit periods.

The count test of `reset_pins.py` was seen to fail with the reset stages not told apart from level synchronizers.

## Not run

- Routing. No netlist of this change was routed, so there is no routed figure, hold result or crossing check.
- Placement on seeds other than 1, and a placement with a constraint that holds the stages beside their units.
- The other unit benches (config, engine, flash, grid, mdio, output, tables), whose sources did not change, the short upset draw, the planted-fault run, the four-state self-check and the netlist smoke test.
- No test covers the earlier WAIT exit of the reader with a reference frame start in the first two cycles after a proc reset.
