# Top-level testbench on the whole design

The testbench drives the chip's pins only: 32 serial lanes at 600 Mb/s through the DELAYF and IDDRX2F models, the bunch clock, and a host on RGMII that loads `tests/cases/smoke` (48 events from the model's generator with a CRC error, a wrong tag, a lane dead for 18 events, seed overflow and a saturated cell). It compares every output word and CRC with the model and measures the latency at the pads. `make -C tb/top` runs the full sequence with CLKDIVF phase 0 and the clock-loss sequence with phase 1 side by side.

## First runs

The first run on the integrated design failed 15 of 19 tests. The causes, in the order they were found:

| Symptom | Cause | Fix |
|---|---|---|
| latency grew by 0.12 bit periods per frame | the PLL model rounded each 1,666.667 ps half period to 1 ps, so the edge clock ran 200 ppm slow | the model places edges on an absolute time grid |
| latency 1,221.78 bit periods, constant in both CLKDIVF phases | the transmitters' receive lag assumed 13 bits from the pad to the reference frame-end pulse | the lag is set to the 34 bits measured through the I/O cell models |
| output tag one above the input tag | the lane's frame counter has already stepped when its frame-end pulse arrives | the core passes the counter minus one |
| configuration writes answered 'malformed' or not at all | the testbench sent blocks of 128 words (the protocol takes 64) with a 20 µs timeout, while each configuration word waits for its copy into clk_proc | blocks of 64 and a 1 ms timeout while loading |
| lane counters and reset commands answered 'bad address' | the testbench assumed other register offsets than the interface document | offsets and command bits from the interface document; command bits added to reset ctrl and eth alone |
| candidates differing from the model around a reset, with a clean status word | the pushes of flagged events are missing from the pileup history, so the medians differ from an undisturbed run until the history turns over | such frames are accepted in the disruption window only with the expected tag and status word, counted, and the replay after 18 zero frames is compared exactly |

## Passing run

On commit 6e32fe1 (before the shared-voter change) both runs pass: 19 passed, 0 failed.

```
latency side 0: 2001300 to 2001301 ps (1200.7800 to 1200.7806 bit periods)
latency side 1: 2001300 to 2001301 ps (1200.7800 to 1200.7806 bit periods)
disrupted frames differing in candidates only: 8
[2541100000 ps] aligned output 62.4 us after the clock returned
```

The main run simulates 2,766 µs and the clock-loss run 1,454 µs. Every domain reset realigns in about 12 µs, the ctrl reset in 770 µs because the testbench reloads the whole configuration after it. The fraction of a bit period above 1,200 is the phase at which the lane models sample, the same for every event.
The build took 8 minutes and the two runs 5 minutes on the loaded machine.
On commit 209f906 (one shared voter per register, gain times weight in a DSP) the same pair of runs again gives 19 passed, 0 failed.
On commit e739071 (mismatch flags registered) the pair again gives 19 passed, 0 failed, and every unit testbench passes.
