# Upset campaigns

The campaigns flip bits through VPI while `tb_top` plays a model case through the pins (see the Upset campaigns section of the verification plan). The first runs, on the RTL of commit cc12a89, failed 7 of 12 checks of the short draw and left five findings open. This record traces them on the RTL of commit c428d0f, where the processing counters at 0x3_8000 had already been made readable, and gives the fixes and the runs that followed.

The protected-bit count comes from `make synth` and `flow/check_tmr.py build/synth/tau_top.json` on commit c428d0f. The quiet-sum change below does not touch a triplicated register, and the whole design was not synthesized again after it.

```
check_tmr: tau_top: 268 protected registers, 5155 bits, 15465 flip-flops, 268 voters, 5155 bits reloading through one shared voter, 0 problems
```

## Causes

**Table list of 29,696 words.** The lists were built in one function with `items[cls].push_back(...)` inside the loop over classes. Verilator 5.046 keeps one queue per `push_back` statement across the iterations of that loop, so each class received the items of every class before it that was built by the same statement. A 20-line testbench with a stand-in DPI library shows the same growth (class sizes 20, 50, 90 for lists of 20, 30 and 40). The table list therefore held the 9,216 register-file words ahead of its own 20,480, and the datapath list held both. The self-check that named `regs.gen_copy[0].gen_slice[2].ram[513]` as a left-out table word was this. Each list is now built in a local queue and assigned whole.

**Register-file counter up by 22 for 17 words.** A misfiled host word in the table list was flipped as a host word in the table phase, and the clk_ctrl counter was compared over both phases, so host words flipped there and found by the register file added counts. With the host phase measured alone, every count is logged with the slot that found it, and every one is a visit or a scan that read three different copies:

```
upset: clk_ctrl count at 1174551389 ps: copies differ 1 in word 4f (slot kind 5), own flags 0, other units 0
upset check host_words_counted         passed  clk_ctrl masked-upset counter rose by 16 for 16 found words
```

**Scrub counters at 0 for 57 gain words.** The "found" gain words were misfiled host words whose flip was judged by reading the table word of the same index. The diagnostic run below still had the misfiled list and reported 52 such words in its random table phase. In addition, the scrubber visits one word every 10 µs in address order and a pass takes 17.9 ms, so a random gain word is almost never visited within a short campaign. The campaign now flips the gain words just ahead of the scrubber's address and requires every one to be found and both scrub counters to rise by exactly their number.

**1,098 more copies than three times the netlist count.** Each of the three `pileup_quiet_copy` instances registers its first stage in a bare `tmr_copy` of 14 + 11 × 32 = 366 bits, and 3 × 366 = 1,098. These copies belong to no `tmr_reg`, so `check_tmr.py` does not count them. They are now a list of their own, and the protected list must hold exactly three times the netlist count (15,465 = 3 × 5,155).

**13 of 200 flip-flop upsets not counted.** The old run did not name the 13 flips. The quiet-sum copies were about 6 % of the old protected list, so about 12 of a 200 draw. A quiet-sum copy is voted only at the push of its event's sums, and most of its bits hold nothing that reaches a push (between events, or lanes outside the sum), so such an upset is masked without a count by design. In the short run below, 20 of 40 quiet-sum flips gave no count and none of them changed a pushed word. No upset of a triplicated register has gone uncounted since: 150 of 150 in the diagnostic run and 40 of 40 in each short run were each seen once as they left their domain.

## Design fault: quiet-sum compare

The quiet-sum mismatch compared the parities of the three copies' pushed words. An upset changes a sum by an arithmetic step, which can flip an even number of bits, and then the parities agree. The campaign now also watches whether the copies' pushed words differ at a push. The diagnostic run on the parity compare showed it:

```
upset: tb_top.dut.core.pileup_unit.quiet_path.g_copy[2].path.stage1 bit 35 changed its copy's pushed word, not counted
upset check quiet_changes_counted      FAILED  1 of 150 flips changed their copy's pushed word and were not counted
```

`quiet_sum` now compares the words whole. Synthesized alone with `flow/synth.tcl`, it grows from 3,726 LUT4 and 436 CCU2C (4,598 LUT4-equivalent) to 3,885 LUT4 and 436 CCU2C (4,757), with 4,098 flip-flops in both. Its timing was not run again.

## Runs

The build is the top-level one (`make -C tb/top`), in which `tb_upset` is a second top module. It took 12 to 16 minutes with 4 jobs at a load average of 13 to 27. The diagnostic run used a 1,500-event case and a draw of 150 on the parity compare and before the list fix, so its quiet-sum, counter and table lists were still mixed with others, and only its register and host phases stand as measured. The short runs use the settings of `make -C tb/upset short`, and the short column is the final run on commit 73f323d.

| Check | First runs (cc12a89) | Diagnostic run | Short run |
|---|---|---|---|
| protected flip-flops listed (netlist x 3) | 17,553 (16,455) | 15,465 (15,465) | 15,465 (15,465) |
| table words listed | 29,696 | 29,696 | 20,480 |
| register flips counted once | not traced | 150 of 150 | 40 of 40 |
| sum of masked-upset counters for the flips | 187 for 200 | 150 for 150 | 40 for 40 |
| quiet-sum flips that changed a pushed word, not counted | not traced | 1 | 0 |
| clk_ctrl counter for found host words | 22 for 17 | 16 for 16 | 19 for 19 |
| counter RAM words found, each counted once | not listed | mixed list | 25 of 40 |
| scrub counters for gain words found | 0 and 0 for 57 | 6 and 6 for 6 | 4 and 4 for 4 |
| processing counters readable | no | yes | yes |

The second short run (build of commit 532c46f with the datapath flips moved within their microsecond) passed every protected check and failed one datapath check:

```
datapath only the event in flight            passed  20 flips
datapath detected upsets counted             FAILED  deskew corrected +0 uncorrectable +0, grid and output corrected +0 uncorrectable +0 for 10 SECDED word flips
```

The check was wrong. Flipped deskew and grid words are mostly rewritten before they are read, and 10 random words need not give one correction, so a rise cannot be demanded. It now requires that no single flip is counted uncorrectable and reports the corrections. In the same run one deskew reader flip changed exactly its own event:

```
flip at 1003382000 ps into tb_top.dut.core.lanes.reader.cs_cell bit 261 changed event frame [1004]
```

The counter RAM check of that run passed on 2 found words of 40 only because the fixed draw happened to hit words 0 to 10. A draw now takes counter words from words 0 to 15 and host words from 0x00 to 0xFF.

The final `make -C tb/upset short` on commit 73f323d (a build already made, two runs side by side at a load average of about 19) took 9 min 46 s and ended with `31 passed, 0 failed`:

```
protected_0 masked_upsets                    passed  sum of masked-upset counters rose by 40 for 40 flips, 40 counts seen leaving the domains
  upset: counter RAM flips 40 (3 absorbed by a write-back and flipped again), 25 found, 15 in words never visited
  upset: host RAM flips 40 (0 absorbed by a write-back and flipped again), 19 found, 21 in words never visited
datapath only the event in flight            passed  20 flips
datapath no uncorrectable word               passed  deskew corrected +0 uncorrectable +0, grid and output corrected +0 uncorrectable +0 for 10 SECDED word flips
```

About 808 µs of each 1,522 µs run is the configuration load and alignment of `tb_top`, before the first flip. At the 3 to 3.6 µs/s measured here a run takes 7 to 10 minutes, so the 5 minutes planned for continuous integration hold only if an idle machine simulates about twice as fast. That was not measured. The target is in `make ci` after synthesis, beside the netlist checks.

## Self-check

`make -C tb/upset selftest` on commit 73f323d ended with `5 passed, 0 failed`. The run that leaves the first item of each list unflipped failed exactly the five coverage checks, and the run that flips the same bit in two copies of one register failed exactly `single_upsets`:

```
drop every_flop                              FAILED  29 of 30 protected flip-flops upset, first left out tb_top.dut.core.lanes.g_lane[14].receiver.state_reg.flop2 bit 2
drop every_counter_word                      FAILED  29 of 30 counter RAM words upset, first left out tb_top.dut.core.counters.gen_copy[0].gen_slice[0].ram[1] bit 7
double single_upsets                         FAILED  1 flips left their value in more than one copy of a register
  upset: tb_top.dut.core.lanes.g_lane[14].receiver.state_reg.flop2 bit 2 outvotes its register's other copies
```

The double upset is counted once and the copies then agree on the wrong value, so neither the counts nor the voted-out check see it. Only the check that one copy differs from two right after the flip does. In the previous self-check the two flip-flop lists passed the left-out check although their first item was skipped, because the per-item flags written through a class index were found set. Left-out items are now counted per class, and that run is the one above.

## Full campaign

`make -C tb/upset full` was not run to its end. Slices 0 to 2 of 6 of the 7,000-event case ran side by side on the build of commit 532c46f with `--stop-after-case` and were stopped after about 30 minutes, at 3.5 ms of simulated time of 7.8 ms, when the machine was needed for the short runs:

```
python3 tb/upset/run.py --sim build/tb_top_b/rtl/Vtb_top --netlist build/synth/tau_top.json --out build/fullB/full --case build/tb_upset/cases/full --slices 6 --parallel 3 --scrub-words 40 --stop-after-case --only-slices 0,1,2
```

By then each slice was in its register phase, which flips one register copy bit about every 1.13 µs from 0.83 ms on, so roughly 2,300 flips per slice. Not one of them printed a flip that was not counted exactly once, not voted out, or outvoting its siblings. A slice prints its checks only at its end, so none of the counts were checked against the host counters, and the other phases, slices 3 to 5 and the datapath run were not run.

## Not run or open

- The full campaign beyond the partial slices above.
- The quiet-sum compare was not timed again out of context, and the whole design was not synthesized with it.
- The short draw checks a quiet-sum flip that changes a pushed word only when one occurs. With 40 flips it is likely but not certain that the old parity compare would have failed it.
- The datapath corrections are reported, not checked.
- The speed cost of `--vpi` and the public copies on the top-level simulation was not measured against a build without them. `make -C tb/top ci` on the shared build passed (20 passed, 0 failed), and its main run simulated 3,094 µs at 2.9 µs/s at a load average of about 25.

# Merged design

The campaign had not been run since the eight candidate engines, the shared gain-table sequencer, the processing counters in voted RAM copies, the staged configuration, the new pileup entry and the reset-stage changes were merged. The runs below are on the RTL of commit a628bd1. The protected-bit count comes from `flow/check_tmr.py` on the netlist of that RTL, synthesized outside this worktree, which was copied to `build/net_a628.json`:

```
check_tmr: tau_top: 267 protected registers, 5309 bits, 15927 flip-flops, 267 voters, 5309 bits reloading through one shared voter, 0 problems
```

## Causes

The first `make -C tb/upset short` on a628bd1 ended with `26 passed, 5 failed`, in 621 s at a load average of 21 to 24.

**Scan, word lists and quiet-sum coverage.** The quiet stream is now copied in `pileup_entry`, and `pileup_quiet_copy` keeps its sums in a LUT RAM with no `tmr_copy`. The six copies under `pileup_entry` belonged to no list, so the scan failed in both runs, the quiet-sum list was empty and `every_quiet_flop` failed on 0 of 0. The flash page buffer of `spi_flash` is a new RAM and was not classed either.

```
upset: tb_top.dut.core.host.flash.buffer is a RAM under spi_flash, not classed
upset: tb_top.dut.core.lanes.reader.quiet_entry.g_held[0].flop is a copy under pileup_entry, not classed
upset check word_lists                 FAILED  18432 table words, 9216 host RAM words, 6144 counter RAM words, 0 quiet-sum copy flip-flops
```

The `g_copy` copies after the widening are the quiet-sum copies, compared at the push as before. The `g_held` copies of the corrected words ahead of the widening are voted where they are used and have no compare. The specification states that their upsets are masked but not counted, so they are a list of their own whose flips must reach no pushed word and give no count. The flash buffer holds one command's data in flight and the case sends no flash command, so it is left alone like the spy and Ethernet buffers.

**Counter RAM words, 2 of 40 counted wrongly.** Two flips in a row were judged wrongly:

```
upset: tb_top.dut.core.counters.gen_copy[2].gen_slice[0].ram[10] bit 0 never visited and counted 1 times
upset: tb_top.dut.core.counters.gen_copy[2].gen_slice[0].ram[3] bit 5         found and counted 2 times
```

Word 10 is the masked-upset counter of clk_proc. The flip in it was found and counted, and at the next visit the count of that same flip was folded into the word, which set bit 0 back to the flipped value. The campaign took the bit for a flip never visited and flipped it back as an undo, which was a second upset of word 10, found during the window of the next item. The campaign fault was judging a flip by its bit. Counter and host words are now judged by whether their three RAM copies agree again, both for the write-back that absorbs a flip and for a visit that finds it.

No design fault was found. A reading of `pileup_quiet_copy` suggested that a copy whose side flag is upset might stay out of step with the other two. A small bench of `quiet_sum` alone flipped the side flag of one copy in the middle of an event and showed mismatches in that event's push only, because each copy reads its own side of its own sums. The bench was not kept.

## Short draw

The short draw now runs three simulations side by side. The first takes the register, counter word, host word, scrub and table phases, the second the quiet-sum and corrected-word copies, and the third is the datapath run. The case has 440 events instead of 700 and the flips stop 80 events before its end (`--tail 80`). Every run first spends about 806 µs of simulated time on the configuration load and alignment of `tb_top`, so the whole run shrinks from 1,523 µs to 1,263 µs only. `run.py` fails when a phase check is printed by none of the runs.

The phases of the final short run started at these simulated times:

| Run | Phase | Start (µs) |
|---|---|---|
| 1 | registers | 846.8 |
| 1 | counter words | 908.5 |
| 1 | host words | 958.1 |
| 1 | scrub | 1,082.0 |
| 1 | tables | 1,152.7 |
| 1 | end of campaign | 1,203.7 (case ends at 1,246.1) |
| 2 | quiet-sum copies | 846.8 |
| 2 | corrected-word copies | 951.1 |
| 2 | end of campaign | 1,099.2 |
| 3 | datapath flips end | 1,040.5 |

| Check | First run (a628bd1) | Final short run |
|---|---|---|
| scan | failed, 7 targets not classed | passed |
| quiet-sum copy flip-flops listed | 0 | 1,077 |
| corrected-word copy flip-flops listed | not a list | 1,107 |
| register flips counted once | 40 of 40 | 40 of 40 |
| sum of masked-upset counters for the flips | 40 for 40 | 40 for 40 |
| counter RAM flips counted as expected | 38 of 40 | 40 of 40 (25 found, 15 never visited, 8 absorbed and flipped again) |
| clk_ctrl counter for found host words | 19 for 19 | 19 for 19 |
| scrub counters for gain words found | 4 and 4 for 4 | 4 and 4 for 4 |
| quiet-sum flips | none listed | 40, 21 counted once, 19 not counted, none changed a pushed word uncounted |
| corrected-word flips | none listed | 40, none reached a pushed word, none counted |
| datapath flips changing an event | 0 of 20 | 1 of 20, its own event |
| result | 26 passed, 5 failed | 43 passed, 0 failed |

```
protected_0_1 held_masked                    passed  0 of 40 flips reached a quiet-sum copy's pushed word
protected_0_1 held_not_counted               passed  40 of 40 flips not counted, 0 counted
  flip at 922441000 ps into tb_top.dut.core.lanes.reader.cs_uncorr bit 15 changed event frame [923]
43 passed, 0 failed
```

The final short run (`make -C tb/upset short NETLIST=$PWD/build/net_a628.json` on the build of commit 9071d87, the simulator already built) took 7 min 0 s of wall time, with the three simulations at 407 to 416 s. The load average was 17.6 at the start and 16.9 at the end, on 15 cores, so every simulation shared its core with other work. The simulations ran at about 3.1 µs of simulated time per second. The same draw on an earlier build with identical results took 8 min 35 s at a load average of 27 to 33 (2.5 µs/s). At these speeds the draw does not meet the 5 minutes planned for continuous integration. It needs about 4.2 µs/s, and an idle machine was not available to measure.

For continuous integration, `make upset` at the top level depends on `build/synth/tau_top.json`, which make synthesizes again first when the RTL stamp has changed, so CI must call it after `synth`. It then runs `make -C tb/upset short` with that netlist. That target builds the `tb_top` simulator of `make sim` when it is missing or older than its sources, and writes the 440-event case with the model. On this worktree, with the netlist of a628bd1 in `build/synth` and a current stamp, `make upset` did not start synthesis and ended as below, in 7 min 3 s at a load average of 14.6 at the start and 10.9 at the end:

```
netlist count                                passed  5309 protected bits in 267 registers
every phase checked                          passed  14 checks printed
wall 422 s
43 passed, 0 failed
```

The simulations ran at about 3.0 µs/s in this run too, although the load was lower. The load is therefore not the main cost, and we do not expect an idle machine to reach the 4.2 µs/s that 5 minutes need. Meeting that target would need a shorter configuration load in `tb_top` for campaign runs, or a saved model state after alignment.

## Self-check on the merged design

`make -C tb/upset selftest NETLIST=$PWD/build/net_a628.json` on the build of commit 9071d87 ended with `7 passed, 0 failed` in 7 min 8 s at a load average of 28. The two runs that leave the first item of each of their lists unflipped failed exactly the six coverage checks, and the run that flips the same bit in two copies of a register and then flips quiet-sum copies in place of the corrected-word copies failed exactly `single_upsets`, `held_masked` and `held_not_counted`:

```
upset check every_quiet_flop           FAILED  29 of 30 quiet-sum copy flip-flops upset, first left out tb_top.dut.core.lanes.reader.quiet_entry.g_copy[1].flop bit 154
upset check every_held_flop            FAILED  29 of 30 corrected-word copy flip-flops upset, first left out tb_top.dut.core.lanes.reader.quiet_entry.g_held[0].flop bit 162
double single_upsets                         FAILED  1 flips left their value in more than one copy of a register
double held_masked                           FAILED  20 of 30 flips reached a quiet-sum copy's pushed word
double held_not_counted                      FAILED  10 of 30 flips not counted, 20 counted
selftest phase left out of every run         passed  missing: held_masked
```

The coverage of the runs is checked on a made-up set of printed checks with `held_masked` missing, not on a real run that leaves a phase out. The judgement of counter and host words by their copies was not given a bad input of its own. Its check is the one that failed on the first run above, where the old judgement was wrong.

## Full campaign

The full campaign ran on the RTL of 5e6d880 with its own netlist (`make synth`, 5,323 protected bits in 204 registers) and the build of `make -C tb/upset sim`, all seven runs side by side:

```
make -C tb/upset full PARALLEL=7 NETLIST=$PWD/build/synth/tau_top.json
```

The machine also ran two nextpnr jobs, at a load average of about 10. The simulations ran at about 1.9 µs/s, and every slice ended its flips at 6,857 to 6,890 µs of the 7,850 µs case, about 60 minutes after the start. The runs then go on through the rest of tb_top's tests.

| Check, per slice | Slices 0 to 4 | Slice 5 |
|---|---|---|
| protected flip-flops upset, counted exactly once | 2,661 or 2,662 of each, all | 2,661 of 2,661 |
| sum of masked-upset counters | rose by the number of flips | rose by 2,661 for 2,661 |
| table words upset | 3,072 of 3,072 | 3,072 of 3,072 |
| host RAM words found and counted | 159 or 165, all | 159 of 159 |
| scrub corrected for 40 gain words ahead of the scrubber | 40 (host) and 40 (clk_proc) | the same |
| quiet-sum copy flips counted at most once | 0 of 179 or 180 twice | **1 of 179 counted twice** |
| checks | 24 passed, 0 failed | 23 passed, 1 failed |

The datapath run made 800 flips into 102,400 RAM words and 495 flip-flops and passed its three checks inside the simulation. The comparison of its output stream with that of slice 0 (95,388 frames each) found 24 changed events for 24 of the 800 flips, each changed event in the frame of its own flip, so `datapath only the event in flight` passed. Of the 402 flips into SECDED words, 120 were counted as corrected in grid and output words and none as uncorrectable. The corrected counts are only reported, because a flipped word can be rewritten before it is read. The campaign closed with `164 passed, 1 failed` after 5,392 s of wall time, the one failure being slice 5 below.

Slice 5 failed `quiet_counted_at_most_once`: one flip of a quiet-sum copy raised the count twice. Its upset was masked, since `quiet_changes_counted` passed and no pushed word changed without a count, but the counter overstates it by one. The log names only the count, not the flip, so the cause was not traced. A flip that lands in a bit the copy holds over two push write cycles would be compared in both, which fits the specification's rule that a difference is counted in the push write cycles. The check stays in and fails.

## Open

- The short draw takes about 7 minutes, not the 5 planned, and was not measured on an idle machine (above).
- One quiet-sum copy flip counted twice in the full campaign (slice 5), not traced.
- The side flag, class pipeline and band sums of each quiet-sum copy are not flipped, because they are not public in this build.
- The datapath run changed one event in 20 flips, so the datapath checks rest on little evidence in the short draw.
- The netlist count comes from a netlist of a628bd1 made outside this worktree, not from `make synth` here.

# Quiet-sum flip counted twice

The one failure of the full campaign on 5e6d880, `quiet_counted_at_most_once` in slice 5, is traced here. The campaign now names every quiet-sum flip that is counted more than once, with its time, copy, bit, the cell its copy held and each differing push write and clk_proc count in its window. Slice 5 was run again with the same draw on the RTL of 5e6d880, and the flip is now named.

## Flip

Only the register and quiet-sum phases of slice 5 were rerun, followed by the new index flips described under Fix (`--only-slices 5 --groups "registers,quiet,moves" --stop-after-campaign`). The build held the campaign of commit 2f358b0, with one comment different, and the RTL of 5e6d880. The quiet phase starts after the register phase, so the register phase is needed to place each quiet flip at the same simulated time. The figures of the full campaign come back exactly (2,661 of 2,661 register flips counted once, 179 quiet-sum flips, one of them counted twice):

```
protected_5 quiet_counted_at_most_once       FAILED  1 of 179 flips counted more than once, first tb_top.dut.core.lanes.reader.quiet_entry.g_copy[1].flop bit 354 (copy 1, index bit 2) at 4216812000 ps, holding cell 20, counted 2 times; push 4042 write 0 (regions 0 and 1  EM) at 4217493056 ps, copy 1 differs in both regions; push 4042 write 4 (regions 2 and 3  EM) at 4217537500 ps, copy 1 differs in both regions; count at 4217493056 ps; count at 4217537500 ps
```

(The build printed a few padding blanks after "cell 20" and before "EM", which are left out here. Commit 66ec1c4 removes them.) The log of the full campaign named no flip, so this rerun cannot prove that it is the same one. The draw, the times and every figure are the same, and no other quiet flip of the slice is counted twice.

## Cause

Copy 1 held cell 20 (EM1, row 4, band 1) for one clk_proc cycle when bit 2 of its index was flipped, so for that cycle it read cell 16 (EM1, row 0, band 0). Both are EM1 cells with the same weight and neither starts a band, so copy 1 added the cell's energy to the EM sums of band 0 and not to those of band 1. At the push 681 ns later, copy 1 differed from the other two in two words: band 0 EM (regions 0 and 1, write 0) and band 1 EM (regions 2 and 3, write 4). The vote took the other two copies both times, so no history word changed and `quiet_changes_counted` passed. `pileup` counted `quiet_mismatch && writing` in every write cycle, so the one upset gave two clk_proc cycles with a mismatch, four cycles apart, and the masked-upset count rose by two.

The guess in the Full campaign section above does not hold. The copy register reloads every cycle, so the flip lasted one cycle and was gone long before the push. It was counted twice because it spoiled two words. An energy bit or a valid bit spoils at most one word. Only an index flip can move a cell into another band or group, so such a flip needs exactly the cycle in which its copy holds a valid cell with some quiet energy. That is why random flips hit the case about once in a full campaign.

The specification said only that a difference "is counted in the push write cycles", which does not say how often. The masked-upset counters count upsets, and the verification plan allows a quiet flip one count at most. We treat the double count as a design fault: a count per differing write cycle is not a count per upset.

## Fix

`pileup` now keeps a flag (`quiet_seen`) that is set by a differing write cycle and cleared outside the writes, so a push counts its first differing write cycle only. The specification now says that a difference is counted once per push, in the first of its eight write cycles that shows it, even when one upset changes two pushed words. Processing counter 10 still counts clk_proc cycles with a masked upset, and there is now one such cycle per spoiled push. The flag is a plain flip-flop and the campaign does not flip it. An upset in it alone changes nothing, and together with a second upset in the same push it can hide or repeat one count. The protected count stays at 5,323 bits because the flag is not a triplicated register.

Random flips rarely reach this case, so the campaign now also runs a last phase, `moves`. It flips one of the six index bits of a quiet-sum copy 1 ns after the edge that loaded a chosen valid cell (12 flips, copies in turn). Each flip must be counted exactly once when a pushed word differs and never otherwise, and all the differing words of a flip must lie in one push (`moves_one_event`, and `quiet_one_event` for the random quiet flips).

## Reruns

| Check, slice 5 (registers, quiet, moves) | RTL of 5e6d880 | RTL of d1b76b0 |
|---|---|---|
| register flips counted once | 2,661 of 2,661 | 2,661 of 2,661 |
| quiet-sum flips counted once, not counted, twice | 101, 77, 1 | 102, 77, 0 |
| `quiet_counted_at_most_once` | FAILED, the flip above | passed |
| `quiet_one_event` | passed | passed |
| index flips that changed a pushed word | 7 of 12 | 7 of 12 |
| index flips counted other than once when a word changed | 6 (each counted twice) | 0 |
| `moves_counted_once` | FAILED | passed |
| campaign checks | 16 passed, 2 failed | 18 passed, 0 failed |
| wall time | 2,072 s | 2,087 s |

The two runs went side by side, each from `python3 tb/upset/run.py --case <full case> --slices 6 --only-slices 5 --groups "registers,quiet,moves" --scrub-words 40 --stop-after-campaign` with the netlist of 5e6d880, at a load average of 12 to 18. Both end with `every phase checked`, `datapath run` and the top-level testbench reported FAILED: the first because the other phases were left out, the second because only one slice ran, and the third because the run stopped after the campaign, before `tb_top` judged the case.

The quiet group of slice 5 (`--groups "quiet,held,moves"`) on the RTL of d1b76b0 passed its 15 campaign checks in 863 s: 179 quiet flips (101 counted once, 78 not counted, none twice, none in two pushes), 184 corrected-word flips neither counted nor reaching a pushed word, and 9 of 12 index flips changing a pushed word, each counted once. Its quiet phase starts about 3 ms earlier than in the full campaign, so its flips meet other events than those of the full run.

`make -C tb/upset short` on commit 0a87018 (the simulator of `make -C tb/upset sim`, the netlist of 5e6d880) ended with `46 passed, 0 failed` in 566 s at a load average of 15 to 23. The three new checks are in the second run, where 11 of the 12 index flips changed a pushed word and each was counted once:

```
protected_0_1 quiet_counted_at_most_once     passed  0 of 40 flips counted more than once
protected_0_1 quiet_one_event                passed  0 of 40 flips changed pushed words of more than one event
protected_0_1 moves_counted_once             passed  0 of 12 index flips counted other than once when they changed a pushed word and never otherwise, 11 changed one, 0 not made
protected_0_1 moves_one_event                passed  0 of 12 index flips changed pushed words of more than one event
46 passed, 0 failed
```

## Self-check

The self-check has a fourth bad run, which flips every quiet-sum flip and every index flip again one event later. The same commands as `make -C tb/upset selftest`, with `--parallel 3` to keep to three simulations at a time, ended with `8 passed, 0 failed` in 902 s at a load average of 18 to 20. The drop and double runs failed exactly as before, and the new run failed exactly its four checks:

```
repeat quiet_counted_at_most_once            FAILED  14 of 30 flips counted more than once, first tb_top.dut.core.lanes.reader.quiet_entry.g_copy[1].flop bit 154 (copy 1, lane 14 energy bit 0) at 891503000 ps, holding cell 5, counted 2 times; push 717 write 4 (regions 2 and 3 EM) at 892537500 ps, copy 1 differs in the first; push 718 write 4 ...
repeat quiet_one_event                       FAILED  14 of 30 flips changed pushed words of more than one event, first ...
repeat moves_counted_once                    FAILED  9 of 12 index flips counted other than once when they changed a pushed word and never otherwise, 9 changed one, 0 not made, first ...
repeat moves_one_event                       FAILED  9 of 12 index flips changed pushed words of more than one event, first ...
selftest flip repeated one event later caught passed
```

The new `moves_counted_once` also failed on the RTL of 5e6d880 in the slice 5 rerun above. `quiet_counted_at_most_once` failed there too with its new message. `quiet_one_event` and `moves_one_event` failed only in the repeat run, because no single flip reached two pushes in any run.

## Area, timing and unit bench

`pileup` synthesized alone with `make ooc UNITS=pileup` (flow/synth.tcl, nextpnr out of context, seeds 1 to 4, target 120 MHz), on the RTL of 5e6d880 and of d1b76b0:

| pileup | 5e6d880 | d1b76b0 |
|---|---|---|
| LUT4 + 2 x CCU2C | 2,750 + 2 x 986 = 4,722 | 2,749 + 2 x 986 = 4,721 |
| TRELLIS_DPR16X4 | 60 | 60 |
| flip-flops | 3,768 | 3,769 |
| Fmax, seeds 1 to 4 (MHz) | 137.3 / 136.3 / 136.8 / 133.0 | 126.6 / 135.0 / 132.6 / 136.5 |

Both pass the target. Seed 1 lost 10.7 MHz, and the critical path of that seed was not examined. `make -C tb/unit/pileup test` on d1b76b0 passed 3,812 reference, 1,921 model-trace and 53 upset checks (`5786 passed, 0 failed`). Its upset bench does not look at the counts.

## Not rerun

- The full campaign was not run again on d1b76b0. Only the register, quiet-sum and index-flip phases of slice 5 and the quiet group of slice 5 were. The other phases of slice 5, slices 0 to 4 and the datapath run are not rerun, and no rerun let `tb_top` judge the case.
- The whole design was not synthesized with the fix, so the netlist count is that of 5e6d880. The fix adds no triplicated register.
- `quiet_seen` is not flipped by the campaign.
- The side flag, class pipeline and band sums of each quiet-sum copy are still not flipped (see Open above). An index flip that makes a cell the last one, or the last cell another, toggles the side flag of its copy an extra time or not at all. From a reading of `pileup_quiet_copy`, each copy reads its own side and every band restarts in the next event, so such a flip should spoil that copy's sums of one event only. No flip of any run here hit those cells, so this was not checked.

## Full campaign on the current design

The full campaign ran again on the RTL of 58e8772 (the quiet-count fix, the kept synchronizers, the maintenance-bus registers and the per-unit configuration copies), counting against the netlist of 17be78c (249 protected registers, 6,006 bits), all seven runs side by side beside three nextpnr runs:

```
make -C tb/upset full PARALLEL=7 NETLIST=$PWD/build/synth/tau_top.json
```

| Check, per slice | Slices 0 to 5 |
|---|---|
| protected flip-flops upset, counted exactly once | 3,003 of each slice's list, all (18,018 in all) |
| table words upset | 3,072 of 3,072 |
| quiet-sum copy flips counted at most once, one event each | 179 or 180 of each, 0 twice |
| index flips on valid cells counted once, one event each | 12 of 12 in every slice |
| scrub corrected for 40 gain words ahead of the scrubber | 40 (host) and 40 (clk_proc) |
| campaign checks | 27 passed, 0 failed in each slice |

The datapath run made 800 flips (402 into SECDED words, 398 into flip-flops) and passed its three checks inside the simulation. The comparison of its output stream with that of slice 0 (95,388 frames each) found 24 changed events for 24 of the 800 flips, each in the frame of its own flip, so `datapath only the event in flight` passed. The campaign closed with `183 passed, 0 failed` after 6,159 s of wall time. The slices ran through their flips in about 60 minutes, and the mid-run configuration change that tb_top plays after them took most of the rest (README, known issues).

## Full campaign on 34685c6

The campaign ran on the RTL of 34685c6, with the cfg_sync group registers, the counters' hit flag and the pileup's push registers of runs/19, counting against the netlist of 4d192bf (261 protected registers, 6,076 bits), all seven runs side by side beside four nextpnr runs:

```
make -C tb/upset full PARALLEL=7 NETLIST=<netlist of 4d192bf>
```

| Check, per slice | Slices 0 to 5 |
|---|---|
| protected flip-flops upset, counted exactly once | 3,038 of each slice's list, all (18,228 in all) |
| table words, host RAM words upset | 3,072 of 3,072 and 1,536 of 1,536 |
| quiet-sum copy flips counted at most once, one event each | 180 in slice 0, 0 twice |
| corrected-word copy flips masked and not counted | 185 of 185 in slice 0 |
| campaign checks | 27 passed, 0 failed in each slice |

The datapath run made 800 flips (402 into SECDED words), and its output stream matched the reference in 95,516 frames except in the events of its own flips, so `datapath only the event in flight` passed. The campaign closed with `183 passed, 0 failed` after 4,210 s of wall time, against 6,159 s on 58e8772, probably because the mid-run change case that tb_top plays after the flips now shares the smoke tables (runs/17).
