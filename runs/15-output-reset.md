# Output frames around a lane reset and a realignment

In the clean-clone run of 4335732, shard 3 of the top-level testbench (`+only=reset_lane_left,reset_lane_right,reset_proc,clock_loss,config_change`, CLKDIVF phase 0) failed reset_lane_left. We rebuilt that commit from an exported copy and ran the shard alone, and it failed the same way:

```
[912909217 ps] ERROR reset_lane_left: output 0: unaligned frame with word 0 = b40
[912909217 ps] ERROR reset_lane_left: output 1: unaligned frame with word 0 = b40
[912909217 ps] ERROR reset_lane_left: output 2: unaligned frame with word 0 = b40
[912909217 ps] ERROR reset_lane_left: output 3: unaligned frame with word 0 = b40
reset_lane_left FAILED (4 errors)
13 passed, 1 failed
```

The same shard passes at 78f55b0 (14 passed, 0 failed) with the old transmitter, because later RTL changes moved the point of the frame where the reset falls. On 53877e3, still with the old transmitter, the same shard failed reset_lane_right instead, with the same frame on all four right outputs:

```
[1080939217 ps] ERROR reset_lane_right: output 4: unaligned frame with word 0 = b40
reset_lane_right FAILED (4 errors)
ci_main3.log: 13 passed, 1 failed
```

## Cause

The transmitter's frame counter ran free from the release of the lane reset, and the slot register came out of reset as a sync slot, so a no-data frame (sync, tag 0) started one lane clock after the release, only the length of the reset after the frame that the reset had cut. At alignment the phase was loaded into the counter at once, wherever the frame in flight was. The line then held a frame cut by the load, joined to the first frame of the new phase, with a different bit delay on the two sides of the join.

The no-data word 0x05A read one bit late is 0xB40 repeated, so every run of no-data words holds the sync pattern every 12 bits, followed by what reads as tag 0 and words of 0xB40. A receiver loses its lock at the join and hunts bit by bit. Each window it tries from inside the last no-data frame before the join starts with a sync, and its check word lies beyond the join, in bits that no CRC was computed for. Each such window passes with a chance of about 1 in 4,096. Before the first aligned events the four lanes of a side carry the same no-data frames, so one passing window passes on all four outputs at once. That is the frame of the failure: good sync and CRC, no status word, word 0 = 0xB40.

In a stream of frames of one phase the same windows also exist, but they are fixed. We enumerated the 16 pairs of successive no-data frames with the specification's CRC (a short Python script, not kept), and no window passes. The fault therefore needs a join of two phases, or of a cut frame with a new one, and whether it shows depends on where in the frame the reset and the load fall.

## Fix

The transmitter now holds whole frames off the line (rtl/lane/out_tx.sv). A quiet bit in the voted frame state is decided at position 148, one cycle ahead of the slot that starts the next frame, so a frame is either sent whole or not at all. The line is held low after a release, and from the end of the frame in flight when the side becomes aligned. The phase is loaded only while the line is low, and the line is released at a frame boundary once a whole frame time has passed, counted from the load. Every window that holds the end of a frame then runs into at least 600 bits of low line, so a hunting receiver finds the first whole frame of the new phase. We checked that a whole no-data frame of any tag followed by low line gives no passing window at any offset (same script). The counts of a frame held off the line are dropped with it.

The price is up to two more frames before the first aligned frame after an alignment, and about two frames of low line after a release. The top-level testbench shows it in the recovery times of shard 3:

| Recovery | 78f55b0 | After |
|---|---|---|
| reset_lane_left, aligned again after the command | 28.1 µs | 28.1 µs |
| reset_lane_right | 28.0 µs | 28.0 µs |
| reset_proc | 29.9 µs | 30.9 µs |
| clock_loss, aligned output after the clock returned | 62.7 µs | 63.7 µs |

## Checks

The output bench (`make -C tb/unit/output`) has a new sweep, tb_release.sv, that runs one transmitter through 150 lane resets, released at each lane clock of the reference frame and asserted 23 clocks earlier, once per bit slip. A receiver model takes the frames as the top-level testbench does. It locks on a sync with a good CRC, checks every 600 bits and hunts again from the next bit after a bad window. Every frame it takes must be a no-data frame, or a frame of the aligned phase with its event's words or the late words. A second check tries every window that starts inside a no-data frame the receiver took, as a receiver would that begins to hunt there, and none may pass. The output runs now also require a whole frame time of low line ahead of every frame that does not follow the last one by 600 bits.

| Check | Transmitter of 78f55b0 | After |
|---|---|---|
| release sweep, slips 0 to 3 | fails, 4 / 6 / 4 / 4 wrong frames | passes, 0 |
| output runs, low line ahead of a new phase | fails all 8, 16 frames each | passes all 8 |
| output bench, all targets (`make -C tb/unit/output`) | | 17 passed, 0 failed |
| output mutants (`make mutants`) | | 7 caught, 1 missed |
| top-level shard 3 at 4335732 | fails reset_lane_left (13 passed, 1 failed) | passes with the new out_tx.sv (14 passed, 0 failed) |
| top-level, all shards and both phases at 78f55b0 | | 42 passed, 0 failed |
| `make lint` | | 53 modules clean |

The top-level figures at 78f55b0 come from the four shard command lines of `tb/top/Makefile` (three main shards with `+clkdivf_phase=0`, one clock-loss shard with `+clkdivf_phase=1`), run two at a time instead of four to keep within the machine's job limit, and `summary.sh` on their logs with the Makefile's test lists (main shards 11, 8 and 14 passed, clock-loss shard 9 passed). The 4335732 runs used an exported copy of that commit, once as it is and once with only the new out_tx.sv copied in.

The new mutants take the quiet bit out of the slot (caught by release_1) and release the line at the first boundary after a load without the whole frame (missed by output_1_2, and by the release sweep when tried). The second one shortens the low line after a load to less than a frame. A receiver that was locked to the last old frame hunts only from its end, where it finds low line and then the new frame, so neither bench sees a wrong frame. The whole frame is kept for a receiver that starts to hunt inside the last old frame, whose windows then end in low line, but no test shows the difference, and the mutant stays in the list as a miss.

The sweep also shows that the old transmitter sent 120 late frames per slip around the loads (a slot read a second time across the tag jump), and the new one none, since those frames are held off the line. The earlier skip of windows holding bits sent during a reset (4b2c6d7) was removed with its revert and is not needed, because no frame starts at a release any more. The output bench still accepts no-data frames near an unaligned time at any phase, because the frames before alignment run at the free-running phase by design.

## Open

- The reset itself still cuts a frame, because it is asynchronous. The cut frame is followed by the rest of the reset and about two frame times of low line, so a window from inside it passes only when the CRC register happens to be zero at the cut. For the 16 no-data frames we found one such case, tag 7 cut one bit before its end, with a passing window from bit 41. For frames with data the chance is about 1 in 4,096 per sync pattern in the cut frame. Removing it needs the transmitter to stop at a frame boundary ahead of the reset, for which the reset controller's notice of 8 clk_mon cycles is too short. No test covers it. The sweep counts the windows that hold a reset and saw none.
- The transmitter is slower out of context. With `python3 flow/ooc.py --units flow/ooc_units.txt --seeds "1 2 3 4" --jobs 2 --only out_tx`, the RTL of 78f55b0 gives 166.8 / 176.3 / 185.7 / 180.9 MHz (the figures of runs/10) and this change 167.4 / 163.6 / 157.0 / 158.4 MHz, against 200. On all four seeds the worst path still ends at the LSR of the word flip-flops, the tag-slot rewrite named in runs/10, and on seed 4 it starts at the frame state register, which now also holds the quiet bits. The cause of the drop was not found. The faster transmitter of 4b2c6d7 was not tried again on top of this fix, because its top-level clock-loss run needs another build.
