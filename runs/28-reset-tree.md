# Release trees for the proc units and the lane receivers

After runs/24 most of the longest clk_proc paths on the seed 1 and 2 placements of main (4df73ae with the merges after it) were still reset releases, from the controller's proc stage or a unit's own stage in the top rows to LSR pins across the die:

```
   17.21   core.host > core.seeds, core.seeds.row_valid_TRELLIS_FF_Q.LSR
   17.21   core.host > core.grid, core.grid.write_buffer_reg.copy0_..._TRELLIS_FF_Q_1.LSR
   17.14   core.host > core.decoders, core.decoders.g_lane[0].unit.valid_pipe_TRELLIS_FF_Q_1.LSR
   17.44   core.host > core.counters, core.counters.late_result_TRELLIS_FF_DI.LSR
   16.76   engine array's stage into engine 6's stage (runs/24)
```

## Cause

A reset stage drives thousands of LSR pins, and its only other connections are its request and a constant input. Moving it does not change the length of its output net, so the placer leaves it beside the clk_mon source in the sparse top rows, and every release starts with a wire across the die. The stages of runs/24 for the reader, the engine array and the lane sides had the same problem.

## Fix

The proc units and the lane receivers now release through trees of small nodes.

- `reset_node` (new) is three flip-flops and one voter. The flip-flops are set asynchronously by the parent's output and load 0, so a node asserts with the request without a clock and releases one clock after its parent. Its copies are `tmr_copy` cells reloading through one voter, which `make tmr-check` checks like any protected register.
- proc: a root `reset_sync` on the clk_mon level in tau_core feeds eight unit nodes (reader, engine array, decode array, seed finder, grid store, pileup, formatter, counters). The decode array, seed finder, grid store and formatter have one leaf inside. The pileup has a control leaf, one leaf per history table and one per pair of density regions (the densities fan out to every engine). The counters have a control leaf and two leaves for the pending counts.
- lane: each side's stage feeds a node per group of four receivers and a node for the reference select.
- The reference lane-index synchronizers of the lane array lost their reset. The reader sets the index as it leaves WAIT, a whole MEASURE and PRIME before it raises the valid, and changes it only while the valid is low, so the index is stable through every lane release. The valid synchronizer keeps its reset.

The gain tables, table port, spy, configuration copies and event tick stay on the controller's rst_proc, so that they leave reset in the same cycle as the configuration copy in host_block. The reader and the engine stages are inside files this change does not own, so the reader's 3,000 flip-flops still hang on one node, and the engine array node feeds the twelve engine and front-end stages as before.

Each node is set by its parent rather than by the domain request. A set from the request would need a request port on every unit and on every testbench that instantiates one, and it would put all the nodes of a domain on one LSR net, which lets the packer pair flip-flops of unrelated nodes in one slice, as it did with the stages of runs/24. The assertion still reaches every node without a clock, through the chain of sets.

Added release cycles, counted from the controller's domain reset (the specification, resets, has the table):

| Unit | Before | After |
|---|---|---|
| decode array, seed finder, grid store, pileup, formatter, counters | 0 | 2 |
| deskew reader | 0 | 1 |
| engine front ends and engines | 2 | 3 |
| lane reference select | 0 | 1 |
| lane receivers | 2 | 3 |

A receiver's first DELAYF load is therefore 7 lane clocks after the lane array's reset instead of 6, and the stored tap is read 5 clocks after it instead of 4. The domain order (ctrl, proc, lanes, GAP of 64 clk_mon cycles) is unchanged. A host table request reaches a pileup table or the counters at least 60 ns after the proc level falls (two clk_ctrl synchronizer stages, a register-file cycle and two clk_proc stages), and the slowest of these units is out of reset about 45 ns after it.

## Netlist

`make synth` on b6821f8: 70,111 LUT4-equivalent, 64,373 flip-flops, 150 EBR, 120 MULT18X18D, 354 voters. The triplication check counts 295 protected registers, 6,122 bits, 18,366 flip-flops and 0 problems.

The 34 new nodes (24 in clk_proc, 5 in each lane clock) are the difference from the 261 protected registers of runs/24. The controller's rst_proc still resets 5,463 flip-flops, 4,218 of them inside host_block and the rest in the gain tables, the table port, the spy and the configuration copies and tick of the core (counted per cell from the netlist).

## Placement

The netlist of b6821f8 was placed without routing on seeds 1 and 2, side by side (`nextpnr-ecp5 $(cat flow/nextpnr.opts) --lpf flow/tau.lpf --json build/synth/tau_top.json --seed N --no-route --write build/placed-N.json --log build/place-N.log`). Seed 1 finished in 11 minutes (SA 376 s). Seed 2 stayed in its second strict legalisation (99,976 cells) for more than 20 minutes and was stopped after 36 minutes, so there is no seed 2 figure after the change. The paths were ranked with `python3 flow/placed_paths.py build/placed-1.json --clock CLOCK --paths 30`, with and without `--resets`. The before placements are those of main before this change (4df73ae with the later merges), ranked again with the same script.

Clock estimates after placement, from the nextpnr log (MHz):

| Clock | Target | main seed 1 | main seed 2 | b6821f8 seed 1 |
|---|---|---|---|---|
| clk_proc | 90 | 70.8 | 69.6 | 59.6 |
| clk_lane_l | 150 | 101.5 | 79.5 | 89.7 |
| clk_lane_r | 150 | 88.7 | 104.7 | 91.7 |
| clk_eth | 125 | 92.6 | 78.0 | 111.3 |
| clk_eth_rx | 125 | 153.8 | 97.2 | 199.6 |
| clk_ctrl | 40 | 54.2 | 61.7 | 60.3 |
| clk_mon | 62 | 117.6 | 128.9 | 147.0 |

Longest release into each unit, estimate in ns (`placed_paths.py --resets --paths 20000`, maximum per endpoint unit). Flip-flops of tau_core are named after the nets they drive, so a few of them show under a unit's name (for example `core.counters.hit_reg.copy1_..._TRELLIS_FF_Q_1` at 15.39 ns is a tau_core flip-flop on rst_proc). The after column gives the tree's own release for the units on the tree.

| Unit (clk_proc) | main seed 1 | main seed 2 | b6821f8 seed 1 |
|---|---|---|---|
| seed finder | 17.21 | 13.34 | 6.95 |
| grid store | 17.21 | 14.48 | 7.71 |
| decode array | 17.14 | 14.33 | 7.11 |
| processing counters | 15.85 | 17.44 | 8.32 |
| output formatter | 14.93 | 16.76 | 6.42 |
| pileup | 15.01 | 15.92 | 8.17 |
| deskew reader (one node) | 14.40 | 16.00 | 12.43 |
| engine and front-end stages | 13.57 | 12.43 | 8.85 |
| unit nodes, from the root | | | 4.67 |
| table port (rst_proc) | 14.86 | 16.45 | 16.61 |
| host_block (rst_proc) | 16.23 | 17.37 | 16.38 |
| transmitter-count edge detector (rst_proc) | 15.85 | 16.00 | 16.38 |
| gain tables (rst_proc) | 15.09 | 15.47 | 15.85 |
| spy (rst_proc) | 12.35 | 15.47 | 15.85 |

| Unit (lane clocks) | main seed 1 | main seed 2 | b6821f8 seed 1 |
|---|---|---|---|
| left receivers | 11.97 | 15.31 | 13.57 |
| left reference select | 10.07 | 13.41 | 9.31 |
| left transmitter | 8.70 | 12.81 | 10.75 |
| right receivers | 11.29 | 11.06 | 13.26 |
| right reference select | 13.72 | 10.60 | 5.89 |
| right transmitter | 11.06 | 11.36 | 9.39 |

Among the 30 longest clk_proc paths, releases made up 14 (seed 1) and 22 (seed 2) before, and 6 after. Every one of the six starts at the controller's rst_proc and ends in a unit that is not on the tree (table port, host_block, the transmitter-count edge detector, gain tables, spy). Every release from the proc tree is estimated at 8.85 ns or less, except the reader's, whose single node drives about 3,000 flip-flops (12.43 ns).

The clock figures did not improve. The longest clk_proc paths after the change are data paths, the shadow of the configuration copy in host_block (22.63 ns into `core.host.copy.result_shadow`) and the engine configuration into the clock enables of engines 2 and 6 (20.66 ns), which this change does not touch. With one seed after and a 10 MHz spread of clk_proc and 20 to 25 MHz of the lane clocks between the two seeds before, a single placement cannot separate the change from placement noise.

The lane trees did not help. Each receiver's own stage (`reset_sync` inside lane_rx) is again a stage whose flip-flops are tied only to their request and their voter. On seed 1 the group nodes sit in the upper part of the die with the side stage, the receiver's stage flip-flops sit beside its group node, and the long hop has moved to the wire from the stage flip-flops to the stage's voter at the die edge:

```
   13.26   core.lanes.g_lane[28].receiver.valid_sync.meta_TRELLIS_FF_Q.LSR
    0.45   X120/Y9  core.lanes.g_lane[28].receiver.local_reset.gen_copy[0].copy.stable_TRELLIS_FF_Q
    8.53   X115/Y89  core.lanes.g_lane[28].receiver.local_reset.voter.y_LUT4_Z  (core.lanes.g_lane[28].receiver.reset)
```

A chain of two-pin hops has the same wire length wherever its middle nodes sit on the line between its ends, so the placer has no reason to share the distance between the hops. The proc tree did better on this seed (4.67 ns from the root to the unit nodes, 8.85 ns or less from there), but why the placer shared that distance better than the lane distance was not examined. The lane root and the receiver stages would need either a placement constraint or a receiver stage that loads from its group node (a `reset_node` in lane_rx), which was not tried.

## Tests

| Test | Command | Result |
|---|---|---|
| lint of the changed modules | `make lint JOBS=2 MODULES="reset_node lane_array tau_core decode_array seed_finder grid_store pileup out_formatter proc_counters tau_top"`, then `MODULES="tau_core tau_top pileup"` after the pileup fix | clean (the first run failed on an unused `density_next`, which was removed) |
| triplication check | `make tmr-check` | 295 protected registers, 6,122 bits, 18,366 flip-flops, 295 voters, 0 problems |
| lane unit bench | `make -C tb/unit/lane JOBS=1` | 35,381 passed, 0 failed |
| pileup unit bench | `make -C tb/unit/pileup JOBS=1` | 5,786 passed, 0 failed (3,812, 1,921 and 53 in its parts) |
| grid unit bench (decode, seed finder, grid store) | `make -C tb/unit/grid` with `-j 1` | 6 passed, 0 failed |
| output unit bench (formatter) | `make -C tb/unit/output` with `-j 1` | 17 passed, 0 failed |
| tables unit bench (pileup tables, counters) | `make -C tb/unit/tables JOBS=1` | 1,658 passed, 0 failed (arbiter 28, tables 1,630) |
| top-level shards, one at a time | the four `ci` shards of tb/top with their own arguments, then `summary.sh` | 42 passed, 0 failed (14, 8, 11 and 9; 575, 625, 580 and 590 s) |

The simulations, the triplication check and the placement ran on b6821f8. The commits after it realign `else` branches and change documents only (`git diff -w b6821f8 -- rtl` is empty), and the lint, grid, output and tables runs were on the later sources. Every domain's reset test passed. The register file took its first access in clk_ctrl cycle 2, the receive MAC in rgmii_rxc cycle 2, and the table port took the first proc access in cycle 11, one cycle after it arrived in cycle 10 (cycles 9 and 10 in runs/24). After the proc reset the outputs realigned 31.1 µs after the command, after each lane reset 35.0 and 35.1 µs, as in runs/24, and the latency stayed 1,200.7800 to 1,200.7806 bit periods.

## Not run

- Placement of seed 2 after the change (stopped in legalisation, see above), and any other seed. With one placement after, the clock figures do not show whether the tree changed the clocks at all.
- Routing. No netlist of this change was routed, so there is no routed figure, hold result or crossing check.
- The full `make lint`, the four-state run (`make four-state`), the flow tests, the engine, config, host, flash and mdio benches, the short upset draw and the planted faults. The four-state run is the check that the reference lane-index synchronizers without reset hold a known value at the first release after power-up. It was not run.
- The lane bench's new DELAYF load figure (7) was not seen to fail with the old figure on the new RTL. The lane bench counted 35,381 checks against 35,447 in runs/24. The bench was not run on main before this change, so the difference is not explained here.
- A placement constraint for the lane side stages and group nodes, or a `reset_node` in place of the receivers' own stage, both of which the lane result above calls for. lane_rx, deskew_reader and engine_array were outside this change.
- The units that stay on the controller's rst_proc (gain tables, table port, spy, configuration copies and tick, transmitter-count edge detector, and host_block's proc logic) keep releases of 15.4 to 16.6 ns on seed 1.

## Not kept

The tree was merged with the engine, output, Ethernet, relock and maintenance-path changes (48bf5c8) and then taken out again, so the RTL of the tree is on the merge's second parent (fcedb89 and before) and not in the design. Two results decided it:

- The merged netlist (70,126 LUT4-equivalent, 64,581 flip-flops, 356 voters) was placed on seeds 1, 2 and 3 side by side. Seeds 1 and 2 were still in strict legalisation after 15 minutes and were stopped, as seed 2 was in the run above. Seed 3 finished with a wire length of 1,013,738, against 812,210 and 830,724 for the netlist before the tree and the maintenance-path changes (4df73ae, seeds 2 and 1), and estimated clk_proc at 54.1 MHz, led by the configuration copy's own registers (24.2 ns). Every node and leaf adds a reset net of its own, and the two flip-flops of a slice must share one, which we take to be what makes legalisation and packing harder on a die that is 88 % full. This was not shown separately.
- The short upset draw of the clean-clone CI run on 48bf5c8 failed (41 passed, 5 failed): the campaign's scan reached the 102 copies of the 34 nodes but could not class them, and its list of copies fell short of the netlist check by the same 102. A node has no mismatch flag, so a masked upset in it would not be counted either. Every other CI target passed on that run (model 52, top level 42, unit benches, synthesis, triplication 297 registers and 0 problems, planted faults 3 of 3).

A tree for the release paths would need leaves that do not split the slices' reset nets, for example one node per unit whose leaves are the unit's existing stages, and a mismatch flag per node.
