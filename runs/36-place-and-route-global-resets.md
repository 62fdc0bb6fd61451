# Place and route of d42aa5d, resets on global networks

The four resets with the most loads were routed through general routing across the processing core, which runs/21 found to be the congested part of the die. Counted through the kept copy cells, `rst_proc` reaches 7,304 flip-flops, `rst_reader` 3,016, `rst_eth` 1,513 and `rst_ctrl` 1,422. In d42aa5d each leaves its `reset_sync` through a DCCA, and every clock has a DCCA of its own in tau_top, so that nextpnr puts the four resets on global networks 0 to 5 (only networks 0 to 7 reach slice inputs other than the clock):

```
Info:     routing clock net core.rst_reader using global 0
Info:     routing clock net clk_ctrl using global 1
Info:     routing clock net clk_bc_global using global 2
Info:     routing clock net core.rst_proc using global 3
Info:     routing clock net core.rst_eth using global 4
Info:     routing clock net core.rst_ctrl using global 5
Info:     routing clock net clk_proc using global 6
```

A first test design with the placer's own clock buffers showed the reason for the clock DCCAs. Those buffers took networks 0 to 8, and the reset buffer was left on general routing without a message, so `flow/pnr_report.py` now fails unless every DCCA of the log is on a network. It passes on that test design's log with the clock DCCAs (10 of 10) and fails on the log without them (9 of 10).

Both netlists were synthesized in this session (`make synth`, 4 min 36 s):

| Netlist | LUT4-equivalent | Flip-flops | TRELLIS_COMB after packing | DCCA |
|---|---|---|---|---|
| a68fa0f (the RTL of 81f9adc) | 71,095 | 65,996 | 74,484 (89.1 %) | 2 |
| d42aa5d | 71,027 | 65,996 | 74,412 (89.0 %) | 13 |

Each was placed and routed with the committed options and the command of the `pnr` target, router1 unless stated, side by side on 15 cores with helpers' simulations and the coverage run.

## Placement

| Netlist, seed | Wire length after placement | clk_proc estimate (MHz) |
|---|---|---|
| a68fa0f, seed 1 | 869,952 | 61.4 |
| a68fa0f, seed 2 | 841,348 | 71.4 |
| d42aa5d, seed 1 | 798,618 | 72.1 |
| d42aa5d, seed 3 | 774,803 | 60.7 |
| d42aa5d, seed 6 | 820,101 | 62.9 |
| d42aa5d, seed 7 | 820,745 | |

On seeds 2, 4 and 5 of d42aa5d the placer's strict legalisation had not finished after 45, 55 and 44 minutes (every other seed of either netlist passed it within a few minutes), and those runs were stopped. runs/28 saw the same stall with the reset tree. Its cause was not traced.

## Routing progress

Arcs left in router1's queue:

| Time (s) | a68fa0f seed 1 | d42aa5d seed 1 | d42aa5d seed 3 |
|---|---|---|---|
| 500 | 268,379 | 195,425 | 182,343 |
| 1,000 | 251,460 | 160,050 | 138,250 |
| 2,000 | 220,030 | 119,867 | 86,451 |
| 3,000 | 202,283 | 89,298 (3,297 s) | 58,998 (2,976 s) |
| 3,700 | 191,915 | | |

At 1,000 s the best seed of 1f49fd5 had 190,131 arcs left (runs/32), and at 3,700 s the routed seed of c883834 had 65,203 (runs/30). a68fa0f seed 1 was stopped at 3,763 s and seed 2 at 1,683 s.

router2 (`--router router2 --threads 3`, or 2 on d42aa5d) was run past the six to nine iterations of earlier records. On both netlists its overused wires fell for five iterations and then rose at every iteration to the end of the run:

| Run | Overused wires by iteration |
|---|---|
| a68fa0f seed 1 | 135,495 / 99,941 / 82,144 / 74,504 / 73,224 / 75,721 / 79,948 / 85,556 / 91,755 (stopped) |
| a68fa0f seed 2 | 134,207 / 97,516 / 77,963 / 69,404 / 67,253 / 69,769 / 73,547 / 78,269 / 84,097 (stopped) |
| d42aa5d seed 1 | 129,223 / 90,791 / 69,938 / 59,071 / 55,242 / 55,276 / 56,605 / 59,771 / 64,381 / 69,430 / 75,620 / 82,000 / 88,258 (stopped) |

So router2 is no way out here, and the routing runs went on with router1.

## Release timing through the networks

nextpnr gives a global network no delay, so the timed release of these four resets ends at the DCCA input. The Trellis timing database has no figure for the global network either, so the network's own delay is not in any figure of this record (README, known issue 21).
