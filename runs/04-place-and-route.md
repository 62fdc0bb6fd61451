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
