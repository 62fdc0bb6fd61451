# Top-level tests for the host masters, tables and SECDED paths, and a core_d2 change at the pins

The release asks that the top-level testbench reach 90 % of the RTL's lines. On c883834 the four CI shards reached 86.5 % (runs/26). The largest gaps were the SPI flash and MDIO masters, which no test commanded, the history table arbiters, which neither a host access nor the scrubber reached within a shard, ARP, the rarer request and swap variants, and the SECDED corrections, which only upsets reached. The engines' check that core_d2 and iso_d2 never change in the cycle before an add also ran only in the engine bench, because the mid-run change case changes neither field.

## What the tests add

We added five tests to the top-level testbench, written against the interface document and checked against the model or the document. All run on the 1f49fd5 RTL.

- `protocol`: ARP replies to a broadcast and a unicast request, and no reply to an ARP request for another address. Nine request frames that each break one acceptance rule of the Frames section are dropped without a reply. Malformed requests get status 4 and count 0, missing and read-only words status 2 at the failing word, a repeated sequence number the stored reply without a second write, and a second peer its own reply.
- `flash` and `mdio`: the flash and PHY models of the unit benches sit on the pins. The MDIO frames run while the flash is commanded. The flash test reads the JEDEC ID, erases a sector, programs 16 bytes, reads 20 back and checks refusals, protect, and a single and a double error planted in the page buffer. The MDIO test writes and reads a PHY register and reads from an absent PHY.
- `tables`: single and double errors are planted in a gain word and in history words through the RAM models. The scrubber's word index is moved by writing its three copies, because it reaches the history only 15.4 ms after a reset. The test checks the corrected host reads, the 'ECC' answer, the scrub repairs and counts, scrubbing off and on, a history write against the next push, entry 15, and the counter clear command.
- `config_distances`: a new case, `tests/cases/config_change_distances` (written by its `generate.sh` with the model), stages core_d2 2 to 4 and iso_d2 8 to 5 for event 11 of the boundary case's events. Every frame must equal the model. The test then stages the old values under a hold and releases the hold with a plain write of 0 to the apply register.

From the specification, the result words swap two cycles before the read of cell 0 of event T + 1. The engines make the last add of event T − 1 in cycle 41 after win_start, about phase 47 of period T, and the first add of event T about 11 cycles into period T + 1. So a boundary swap cannot fall inside a seed's adds. No seed reaches an engine while the reader is not aligned, so the free-running boundary and the immediate swap after a proc reset cannot meet an add either.

## Runs

`make -C tb/top ci JOBS=3 SHARD_JOBS=3`, three shards at a time, beside other simulations and place-and-route at a load average of 12 to 14:

```
ci_main1.log: 13 passed, 0 failed
ci_main2.log: 8 passed, 0 failed
ci_main3.log: 16 passed, 0 failed
ci_phase1_1.log: 10 passed, 0 failed
47 passed, 0 failed
```

| Shard | Before: simulated, wall | After: simulated, wall |
|---|---|---|
| spy, lane_counters, host_traffic, reset_eth (+ protocol, config_distances) | 1,934 µs, 653 s | 2,081 µs, 693 s |
| reset_ctrl | 2,087 µs, 690 s | 2,087 µs, 688 s |
| lane and proc resets, clock_loss, config_change (+ flash) | 1,934 µs, 661 s | 2,142 µs, 730 s |
| clock-loss sequence (+ tables) | 1,982 µs, 678 s | 2,111 µs, 656 s |

The "before" run is the same target on the same RTL without the new tests, 42 passed, 0 failed. At this load every shard took more than ten minutes already before the new tests. The longest shard grew by 2.6 % of simulated time.

Each new test was seen to fail on a bad input:

```
ERROR protocol: request to another MAC address: answered (first frame back is 60 bytes, a UDP reply with sequence 012b)
ERROR flash: buffer word 0 reads 12569ade after the read, expected 13579bdf            (+model_flip_read)
ERROR mdio: read data: 071 reads 0000a5c2 status 0, expected 0000a5c3                  (+phy_flip_data)
ERROR tables: gain word with a single error: 104a0 reads b3fa2ae2 status 3, expected 000003d8 status 0
ERROR config_distances: event 10 output 0: tag a words 720 82f a2e b54 ..., expected tag a words 720 830 82b b40 ...
%Error: cand_engine.sv:135: ... cand_engine 0: core_d2 or iso_d2 changed in the cycle before an add   (+tb_fault=engine_d2)
```

The first five came from one run with `+tb_fault=protocol +tb_fault=tables +tb_fault=config_distances +model_flip_read +phy_flip_data` (5 passed, 5 failed). In that run the uncorrectable gain word that the tables fault left behind also changed event 7 of config_distances, so config_distances was run again alone with its fault. It then failed on event 10 only, the one event that the model gives for a swap one event early. The last line is a run in which engine 0's core_d2 is forced one higher for two cycles inside a seed's adds, which the engine's check stopped. The tables test now writes the gain word back clean after its checks, so a failed scrub leaves no bad gain for later tests. That line was added after the CI run above and before the coverage run.

## Line coverage

`make -C tb/top coverage COVERAGE_JOBS=3` on the 1f49fd5 RTL with the new tests, three shards at a time beside the routing runs and the full upset campaign. All four shards passed on the coverage model (13, 8, 16 and 10 passed, 0 failed, walls 3,962 to 4,174 s), and the whole run took 9,721 s:

```
total                              3189   2968   93.1%
4 data files merged into .../coverage.dat, 7 files under 90 %
1 passed, 0 failed
```

| File | Lines | Reached | c883834 (runs/26) | 1f49fd5 with the new tests |
|---|---|---|---|---|
| all of rtl/ | 3,189 | 2,968 | 86.5 % | 93.1 % |
| rtl/proc/engine_front.sv | 118 | 79 | | 66.9 % |
| rtl/proc/grid_check.sv | 17 | 11 | | 64.7 % |
| rtl/host/cfg_sync.sv | 193 | 146 | | 75.6 % |
| rtl/host/spi_flash.sv | 159 | 135 | | 84.9 % |
| rtl/host/reset_ctrl.sv | 52 | 45 | | 86.5 % |
| rtl/host/mdio_master.sv | 63 | 56 | | 88.9 % |
| rtl/proc/proc_counters.sv | 36 | 32 | | 88.9 % |

The total passes the 90 % target. The seven files above stay under 90 %. The line count grew from 3,144 to 3,189 with the RTL changes since c883834. The receiver of runs/33 landed after this run and was not measured.

## Not run, and open points

- The stand-in self-test (`make -C tb/top selftest`) and `make -C tb/top long` were not run. The new tests are left out of the stand-in build.
- The flash and PHY models are those of the unit benches, so a misreading shared by a model and its master would pass at the top level too.
- The scrubber is moved by a write of its three state copies and the errors are planted in the RAM models. A pass of the scrubber over the whole history was not simulated.
- The engines' check is shown to fire at the top level only under a forced input. No test applies a change whose swap falls into an add, because the specification leaves none.
- No test checks that `config_change_distances` stays equal to the model's output, because the model tests list their cases by name.
- Ring-full drops (0x405), RX_ER and a frame over 1,540 bytes are not sent.
