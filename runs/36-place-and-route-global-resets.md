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
| d42aa5d, seed 10 | 988,158 | 60.7 |
| d42aa5d, seed 12 | 929,487 | 55.1 |

On seeds 2, 4 and 5 of d42aa5d the placer's strict legalisation had not finished after 45, 55 and 44 minutes (every other seed of either netlist passed it within a few minutes), and those runs were stopped. Seeds 9 and 11 stalled in the same place in the second set of runs below and were stopped after 21 and 29 minutes, so five of the ten seeds tried stall there. runs/28 saw the same stall with the reset tree. A stack of the stalled seed 11 gave no function names, because the installed nextpnr has no symbols, so the cause was not traced.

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

## Second set of runs

The same RTL was synthesized again (`make synth`, the figures of d42aa5d above to the unit) and placed and routed on seeds 1, 3, 9, 10, 11 and 12 with `make pnr SEED=N PNR=build/pnr-seedN`, router1, beside the full upset campaign, the coverage run and out-of-context runs, at a load of 5 to 35 on 15 cores. Seeds 9 and 11 stalled in strict legalisation (above) and seeds 10 and 12 were stopped once they trailed far behind, so that seeds 1 and 3 had the machine. Placement is the same as in the first set for seeds 1 and 3 (the same wire length and estimates). Arcs left in router1's queue:

| Time (s) | Seed 1 | Seed 3 | Seed 10 | Seed 12 |
|---|---|---|---|---|
| 1,000 | 170,477 | 151,570 | 243,530 | 235,493 |
| 2,000 | 133,496 | 108,139 | 227,331 | |
| 4,000 | 93,753 | 58,984 | 210,056 | |
| 6,000 | 69,369 | 41,650 | | |
| 8,000 | 51,232 | 31,363 | | |
| 10,000 | 41,998 | 22,158 | | |
| 12,000 | 33,749 | 17,979 | | |
| 14,000 | 25,083 | 14,080 | | |
| 16,000 | 18,531 | 10,227 | | |
| last | 15,053 (17,580 s) | routed at 17,370 s | 199,935 (5,152 s) | 230,147 (1,339 s) |

Seed 3 cleared 43 arcs a second between 1,000 and 2,000 s, 14 between 4,000 and 5,000 s, and 1 to 8 from 5,000 s to 16,000 s, with single thousand-iteration steps of up to 70 s, as router1 ripped up and rerouted the same congested nets. It then cleared its last 10,000 arcs in about 1,400 s and finished in 17,370 s of router1. Seed 1 was stopped unrouted with 15,053 arcs left after 17,580 s.

Placement estimates of the four seeds that were placed (MHz):

| Clock | Target | Seed 1 | Seed 3 | Seed 10 | Seed 12 |
|---|---|---|---|---|---|
| clk_proc | 90 | 72.1 | 60.7 | 60.7 | 55.1 |
| clk_lane_l | 150 | 83.2 | 80.3 | 82.8 | 81.1 |
| clk_lane_r | 150 | 83.2 | 82.3 | 72.4 | 80.7 |
| clk_eth | 125 | 112.7 | 80.4 | 92.3 | 72.4 |
| clk_eth_rx | 125 | 142.9 | 120.5 | 106.1 | 125.1 |
| clk_ctrl | 40 | 49.7 | 48.5 | 61.7 | 52.8 |
| clk_mon | 62 | 151.0 | 155.7 | 84.8 | 115.4 |

The longest clk_proc paths of the seed 1 placement (`nextpnr-ecp5 ... --seed 1 --no-route --write placed.json`, then `flow/placed_paths.py placed.json --paths 40`) are spread over every unit of the core, 13.6 to 18.6 ns by the script's estimate against the 11.1 ns period, and most of each is wire:

```
18.63  core.gains     g_table[5].ram.block.ram.WEA      read_now X59/Y43 -> sequencer X48/Y55 -> table 4 X35/Y67 -> table 5 X19/Y68
17.81  core.pileup    mult_product_TRELLIS_FF_Q_18.DI   factor X23/Y55 -> MULT18X18D X18/Y10 (9.0 ns) -> adder X35/Y57 (6.5 ns)
17.56  core.engines   engine[7].unit.iso ... .LSR       carry chain X17/Y37 -> clear LUT X74/Y36 (5.6 ns)
16.99  core.spy_unit  cells ... .ADB9
16.56  core.engines   engine[4].unit.calib_low ... .M
```

The gain tables' write enable crosses half the die from the shared sequencer to table 5, the pileup multiplier sits 45 rows from the register that feeds it, and the placer put an engine's synchronous clear 57 columns away from the engine. Each is a placement of a netlist that fills 89 % of the logic cells, so the fixes that would shorten them (a registered write enable per table, a register on each side of the pileup multiplier, the clear LUT inside the engine) each add logic to a device that already takes hours to route.

## Routed result, seed 3

`make pnr SEED=3` ended with nextpnr's timing errors (no allow-fail option) and a failed global-network check:

| Clock | Target (MHz) | Routed (MHz) | Result |
|---|---|---|---|
| clk_proc | 90 | 88.4 | fail |
| clk_lane_l | 150 | 118.4 | fail |
| clk_lane_r | 150 | 111.8 | fail |
| clk_eth | 125 | 99.2 | fail |
| clk_eth_rx | 125 | 164.1 | pass |
| clk_ctrl | 40 | 68.8 | pass |
| clk_mon | 62 | 148.7 | pass |

`flow/pnr_report.py` reports no hold violation, 74,412 of 83,640 logic cells, 65,996 flip-flops, 150 of 208 EBR, 120 of 156 multipliers, 60 I/O and 4 PLLs. The worst path of each failing clock is mostly wire:

```
clk_proc    11.31 ns  spy request register -> spy cell buffer address (ADB9)        2.01 ns logic, 9.30 ns routing
clk_lane_l   8.45 ns  left lane reset stage -> lane 13 receiver reset stage (LSR)    0.86 ns logic, 7.59 ns routing
clk_lane_r   8.95 ns  transmitter 1 send flag -> its word register (LSR)             1.94 ns logic, 7.01 ns routing
clk_eth     10.08 ns  receive buffer state, copy 2 -> copy 1                          1.65 ns logic, 8.42 ns routing
```

`flow/check_crossings.py` finds 22 clock pairs, none over its bound. The two pairs inside the processing PLL are clk_ctrl to clk_proc, 9.72 ns against 11.11 (the configuration copy's transfer register into the result shadow), and clk_proc to clk_ctrl, 5.16 ns against 25.00 (the scrub pacer's state).

The global-network check failed: `global networks: 9 of 13 DCCA routed on one`. nextpnr routed the four resets, clk_ctrl, clk_bc_global, clk_proc, clk_mon and clk_eth_tx90 on networks 0 to 8 and printed no line for clk_lane_l, clk_lane_r, clk_eth and clk_eth_rx, which router1 then routed through general routing. The same nine lines appear in every log of this netlist, and the test design of the first paragraph stopped at nine networks as well, so nextpnr places at most nine of these DCCA nets on networks here and the four resets took the places of four clocks. The lane clocks and clk_eth lost against c883834 (140.3, 114.8 and 138.9 MHz there, runs/30), while clk_proc gained (85.5 there). Why nextpnr stops at nine was not traced. The resets go back to general routing, or a clock's DCCA moves to a placement that reaches a free network, before the next run.

The picture (runs/placement-36.png, `flow/placement_picture.py` on the routed text configuration of seed 3) fills the logic rows of the whole die, as in runs/30.

## Release timing through the networks

nextpnr gives a global network no delay, so the timed release of these four resets ends at the DCCA input. The Trellis timing database has no figure for the global network either, so the network's own delay is not in any figure of this record (README, known issue 21).
