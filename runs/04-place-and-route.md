# First place and route of the whole design

Commit 3125028, `make synth`: 66,627 LUT4-equivalent (79.7 %), 54,466 flip-flops, 147 DP16KD and 77 MULT18X18D, 10 minutes. The netlist check found 280 protected registers with 5,485 bits, each in three kept copies. After packing nextpnr reports:

```
Info: 	              DP16KD:     147/    208    70%
Info: 	          MULT18X18D:      77/    156    49%
Info: 	          TRELLIS_FF:   54466/  83640    65%
Info: 	        TRELLIS_COMB:   69808/  83640    83%
```

## Region constraints stall the placer

`make pnr` for seeds 1 to 4 side by side (`--placer static`, with `flow/regions.py` as the pre-place script) reached the simulated-annealing refinement after 8 minutes, each with about 5,300 copy flip-flops per region:

```
regions: copies constrained per region 5315 5314 5308
Info: Running simulated annealing placer for refinement.
Info:   at iteration #1: temp = 0.000000, timing cost = 12909, wirelen = 881727
```

None of the four printed a second refinement iteration in the next 33 minutes, and `--parallel-refine --threads 6` did the same. The same netlist without the pre-place script reached refinement iteration 10 within 4 minutes of it, with the wire length falling from 880,000 to 580,000. The interleaved 6-row bands that keep the three copies of a bit apart leave the annealer almost no legal moves for the 16,000 constrained flip-flops. The region constraint is therefore left out of this first run and stays an open item: the copies are distinct cells, but their separate placement is not enforced.

## Continuous integration from a clean clone

A clean clone of the tree, run as `bash .ci/run` with an empty HOME and CI=true, passed every check: lint, model tests, every unit testbench, the top-level testbench, synthesis, the netlist check, the constraint check and pack in the first two stages (about 15 minutes), and the planted faults in 39 minutes:

```
mutate: row 1: rtl/proc/cand_engine.sv:313 and-to-or caught by unit-engine
mutate: row 2: rtl/host/ctrl_regs.sv:132 equal-to-unequal caught by unit-host
mutate: row 3: flow/tau.lpf:148 drop-statement caught by lpf-check
mutate: 3 caught, 0 missed, 0 to leave the table
```

The first attempt of the planted stage failed on the clean tree, because `BUILD=build` on the command line reached the unit testbench Makefiles and the engine bench looked for its model case in the wrong folder. The runner now leaves BUILD to each Makefile.

## Routed result, seed 1, without region constraints

`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --seed 1 --lpf flow/tau.lpf`, every clock constrained by the LPF and no allow-fail option. Placement took about 20 minutes and routing 54 minutes (`Router1 time 3215.99s`). nextpnr ends with 4 timing errors.

| Clock | Achieved (MHz) | Target (MHz) | Result |
|---|---|---|---|
| clk_proc | 47.6 | 90 | fail |
| clk_lane_l | 105.8 | 150 | fail |
| clk_lane_r | 97.8 | 150 | fail |
| clk_eth | 79.5 | 125 | fail |
| rgmii_rxc (clk_eth_rx) | 135.3 | 125 | pass |
| clk_ctrl | 71.4 | 40 | pass |
| clk_mon | 144.3 | 62 | pass |

| Resource | Used | Device | Requirements' estimate |
|---|---|---|---|
| LUT4 (TRELLIS_COMB) | 69,808 | 83,640 | 54,640 |
| flip-flops | 54,466 | 83,640 | |
| DP16KD | 147 | 208 | 140 |
| MULT18X18D | 77 | 156 | 112 |
| I/O | 60 | 365 | |
| PLL | 4 | 4 | |

Worst paths from `flow/pnr_report.py`:

```
posedge clk_ctrl -> posedge clk_proc: 23.58 ns, core.host.regs.state_reg.flop2 to core.counters.g_counter[5].counter_reg.flop1
posedge clk_proc -> posedge clk_proc: 21.01 ns, core.lanes.reader.state_reg.flop2 to core.host.copy.gen_shadow[0].gen_field.word.flop1
posedge clk_ctrl -> posedge clk_ctrl: 14.00 ns, core.host.regs.gen_copy[1].gen_slice[2].ram.block.ram to core.host.regs.upset_counter.flop1
posedge clk_eth -> posedge clk_eth: 12.58 ns, core.host.mac_tx.state_reg.flop1 to core.host.eth_upset_counter.flop1
```

The critical path of every failing clock ends in a masked-upset counter or toggle (`counters.g_counter[5]`, the TMR mismatch counter of clk_proc, `lane_l_upset_toggle`, `lane_r_upset_toggle`, `eth_upset_counter`). Each protected register's parity compare was combinational, and the flags of hundreds of registers were ORed across the chip into one counter in the same clock: the clk_proc path is 7.2 ns of logic and 16.4 ns of routing through that tree. The fix, in the commit that follows this run, registers the mismatch flag inside every triplicated register, so the OR tree starts from flip-flops. It has not been placed and routed again in this session. clk_ctrl to clk_proc appears as a timed pair because both come from the processing PLL.

![placement](placement.png)

The picture (`flow/placement_picture.py` on the routed text configuration) shows used logic tiles in blue, darker where more of a tile's settings are used, and block RAM and multiplier tiles in red. The logic fills the device evenly, with no region left for the copies of the protected registers.
