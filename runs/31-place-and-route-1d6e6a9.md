# Routing of the landed RTL (1d6e6a9), and the read-word register of 1f49fd5

## Routing of 1d6e6a9

The netlist of 1d6e6a9 (the RTL of ab0c92f, `make synth`: 70,118 LUT4-equivalent, 64,485 flip-flops, 150 DP16KD, 120 MULT18X18D) was placed and routed on seeds 1 to 4 with the committed options, side by side, from 11:36 on a machine that also ran the unit and top-level benches, one synthesis and one clean-clone CI run:

```
make pnr SEED=n SYNTH=build/synth-1d6e PNR=build/pnr-1d6e-seedn
```

None of the four seeds had routed when this record was written, after about 17,200 s of router1, so this netlist has no routed figure, no hold result and no crossing check. The last routed figures stay those of c883834 seed 2 (runs/30).

Placement estimates (nextpnr's figure after placement, MHz):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_proc | 90 | 55.9 | 64.1 | 52.5 | 65.3 |
| clk_lane_l | 150 | 89.2 | 86.2 | 90.8 | 96.6 |
| clk_lane_r | 150 | 85.3 | 80.7 | 78.3 | 79.9 |
| clk_eth | 125 | 69.5 | 79.9 | 102.2 | 81.6 |
| clk_eth_rx | 125 | 185.6 | 170.0 | 101.6 | 135.7 |
| clk_ctrl | 40 | 48.7 | 54.8 | 50.8 | 54.2 |
| clk_mon | 62 | 85.3 | 137.9 | 117.0 | 131.3 |

Seeds 1 and 2 repeat the estimates of runs/30 for ab0c92f (55.9 and 64.1), so placement is deterministic per seed and netlist. runs/30 showed that these estimates do not predict the routed figure.

Arcs left in router1's queue (the "remaining" column of the log; router1 started with 331,089 arcs on seed 2):

| Time (s) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | c883834 seed 2 (runs/30) |
|---|---|---|---|---|---|
| 1,000 | 161,839 | 143,805 | 219,705 | 152,895 | 149,269 |
| 3,700 | 102,086 | 65,315 | 152,277 | 80,224 | 65,203 |
| 5,600 | 80,962 | 44,394 | 128,177 | 59,114 | 44,761 |
| 9,300 | 58,956 | 25,348 | 105,307 | 37,586 | 21,712 |
| 12,000 | 50,972 | 20,294 | 97,840 | 30,806 | 16,343 |
| 16,000 | 43,977 | 13,948 | 86,842 | 21,508 | 9,493 (16,600) |
| 17,200 | 43,051 | 13,588 | 84,071 | 21,376 | routed at 18,416 |

Seed 2 follows the seed of c883834 that routed up to about 5,600 s and then falls behind, and it cleared only about 1,600 arcs in the last 3,000 s. The committed seed 1 is ahead of where c883834's seed 1 was stopped (118,099 after 6,100 s there, 80,962 after 5,600 s here), but it still holds 43,051 arcs. Router1 spends these hours on the congestion that runs/21 located in the processing core.

## The read-word register and the reference-select release (1f49fd5)

The two worst routed paths of runs/30 were changed at their cause:

- clk_proc, 11.69 ns, 9.35 of it wire: the output register of the deskew EBR of lane 6 through the reader's SECDED check into the triplicated lane-bad register. The 32 deskew blocks lie in the EBR rows across the die and the reader in one place. Each read word now passes a register in the fabric, still coded, before the check, so the long wire from each block ends at a register with no logic behind it, and the check and its loads start from that register. The check corrects an upset in the new register as in the block's own register. The read stream is one cycle later relative to the port B address. D_REL becomes 25 and LEAD 3, so the EBR addresses keep their phase relative to the reference frame start (PHASE_AT_EDGE stays 68) and every stream keeps its place relative to rd_issue and st_valid. The aligned flag leaves through the triplicated read pipeline for the same reason, since tau_core's boundary check expects it two cycles ahead of the read of cell 0. The latency is made at the outputs and stays 1,200.7800 to 1,200.7806 bit periods in the top-level shards.
- clk_lane_r, 8.71 ns, 7.85 of it wire: the right-side lane reset's release into the lane array's reference-select synchronizers. The lane index, the group selects, the slip and the frame count of each side matter only with the valid, which the reader raises long after it sets the lane, so they lose their reset. The release now reaches only the valid synchronizer and the valid and frame-end registers of each side.

Results on 1f49fd5:

| Check | Figure |
|---|---|
| `make synth` | 70,062 LUT4-equivalent (83.8 %), 65,100 flip-flops (77.8 %), 150 DP16KD, 120 MULT18X18D; 615 flip-flops more than ab0c92f, of which 576 are the read-word register |
| `make tmr-check` | 263 protected registers, 6,101 bits (13 more: the read pipeline's fourth issue, index and tag stages, a sixth status stage and the aligned flag), 18,303 flip-flops, 0 problems |
| `tb/unit/pileup` | 5,788 passed, 0 failed; the upset bench flips the new register once (25 upsets, the register among those that must leave the history alone) |
| `tb/unit/lane` | 35,379 passed, 0 failed, against 35,380 on 1d6e6a9; the one check fewer was not traced |
| `make -C tb/top ci` | 42 passed, 0 failed |
| clean-clone CI | 14 passed, 0 failed in 1,277 s, beside the four routing runs |

1f49fd5 was not placed or routed, so whether the two paths and their classes now meet is not known.
