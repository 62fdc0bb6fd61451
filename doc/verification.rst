Verification plan
=================

The tau finder is checked at three levels. Unit testbenches exercise each unit at its stream boundaries. The top-level testbench drives the chip only at its pins, through the behavioural models of the ECP5 primitives, and compares every output word against the bit-exact model. Campaigns, coverage and netlist runs at release close the gaps that neither level sees. The status column of each table says whether a check has been run, and every check not yet run is marked open.

Reference model and cases
-------------------------

The model (``python3 -m taumodel``) writes the case directories under ``tests/cases/``. A case holds the host writes, the lane frames of every event, the expected output frame of every event and output lane, and the model's per-event state for debugging. The file formats are those of the specification's Vector files section. The testbench never computes a candidate itself, so any disagreement is between the RTL and the model.

.. list-table::
   :header-rows: 1

   * - Case
     - Use
     - Contents
   * - ``smoke``
     - continuous integration
     - 48 events with a CRC error, a wrong tag, a lane dead for 18 events and then back, more than 16 local maxima and a saturated cell
   * - ``long``
     - release (``make -C tb/top long``)
     - 400 events with pileup, repeated CRC errors that unlock a lane, a dead reference lane, a short dead lane, a spike and a seed tie, written by the Makefile with the model when the directory is not checked in
   * - ``config_change_boundary``
     - continuous integration, config_change
     - 24 events on the smoke case's tables, with cuts, pileup factors, both quiet ceilings and the EM3 weight staged for event 11
   * - ``config_change_distances``
     - continuous integration, config_distances
     - the events and tables of ``config_change_boundary``, with only core_d2 (2 to 4) and iso_d2 (8 to 5) staged for event 11, written by its ``generate.sh`` with the model
   * - ``config_proc_reset``
     - continuous integration, config_proc_reset
     - 80 events on the smoke case's tables with a tighter set (seed threshold 30, other weights, calib 1280, et_min 60, iso_max 100, emf 8 to 240) and no pileup subtraction, so that no event depends on the history, and ``expected_defaults.txt``, the same events on the power-up defaults; every event differs between the two, written by its ``generate.sh``
   * - ``config_ctrl_reset``
     - continuous integration, config_ctrl_reset
     - 56 events on the smoke case's tables with a configured set that differs from the power-up defaults in calib (1407) alone, the staged words of ``staged.txt`` (seed threshold 40, calib 700) and the model's outputs on the configured, the staged and the defaults' set. No set subtracts pileup, so no event depends on the history, and every event differs between the three sets. Written by its ``generate.sh``

Unit testbenches
----------------

Each unit testbench is owned with its unit and runs in its own directory under ``tb/unit/``.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Scope
     - Status
   * - ``tb/unit/lane``
     - eye search, bit slip, frame lock, CRC, the frame-level lane rules, deskew slots and tag check, the read issue announced a cycle ahead, relock after four bad frames at taps 36 to 127 and on drifting lanes
     - 35,380 passed, 0 failed on e4c32a0, with the receivers' four-deep reset stage of 4a0bfb7 and the DELAYF load 7 lane clocks after the side's release; its ``make collisions`` run fails on the reads of a lane beyond the skew limit (see Block RAM collisions)
   * - ``tb/unit/grid``
     - grid store bank mapping and SECDED with four window parts per seed in cycles 4s + q, every EM2 position in every part and both buffers, single and double flips counted and flagged, four planted wrong expectations (order, cycle, edge, ECC); seed finder order and ties
     - 10 passed, 0 failed on 7ad9fba in ``make unit``; ``make mutants`` 11 caught, 0 missed, 3 rows gone
   * - ``tb/unit/engine``
     - window sums, pileup subtraction, dividers, calibration and cuts, results 4s + 36 cycles after win_start, the seed settings (densities and result words) at the engine inputs in the part-3 cycle against a same-cycle reference, the registered part-3 strobes and the four-part check, the array's settings check (a core_d2 change inside an event's windows must stop the run), and result words changed just after seed 15's sample taken by the next event only
     - 30 passed, 0 failed on 7ad9fba (self-check, spacing, split windows, d2_change, late_change, density and part checks included)
   * - ``tb/unit/output``
     - formatter slots with the results of one event leaving after the next win_start, window ECC errors at seed 0 part 0 and seed 15 part 3, late results, transmitter bit delay, the release sweep with every frame expected at the time LATENCY_BITS gives; windows cut by a reset that pass the sync and CRC check are counted apart, and ``make release_strict`` judges them over eight simulator seeds
     - 17 passed, 0 failed on 7ad9fba; ``release_strict`` 27 passed, 5 failed (README known issues)
   * - ``tb/unit/pileup``
     - quiet sums, history pushes, medians and densities against a reference of its own and two model traces, the second with ceilings 1000 and 900 so that quiet codes reach the top exponent, single upsets on the path from the deskew reader (``make upset-selfcheck`` flips every copy); ``make selftest`` plants 8 faults that it must catch
     - 7,709 passed, 0 failed (reference 3,812, traces 1,921 each, upsets 55) on f580cd5; self-test 8 of 8 caught on f580cd5
   * - ``tb/unit/tables``
     - table arbiters: host write, scrub write-back and datapath read on one word in every order, and maintenance held off by median reads on port B without a claim; ``make selftest`` plants 15 faults that it must catch
     - 1,665 passed, 0 failed on abc1d18 (arbiter 33, tables 1,631, and the ``+issue_in_reset`` run, which must give the read-ahead check once); the bench stops its read schedule at a proc reset and restarts it an event later, as the reader does; self-test 14 of 15 caught on c883834, row 13 names a line the counters no longer have, runs/26
   * - ``tb/unit/host``
     - RGMII, UDP protocol, bus bridge, configuration copy, resets and clock monitor, counter visits after host accesses of their words; ``test_clear_at_visit`` (a clear taken in the cycle that visits a word of its range), ``test_tap_at_lane_reset`` (tap bits and locked level 4 ns apart at a lane reset) and ``test_reset_counts`` (source toggles held through their resets), ``test_frame_limit`` (frames at and past the length limit, below); two runs (``+only_ring_phase``) read the identity and version words with the receive clock's rising edges 0.4 ns before and after those of clk_eth (``+rgmii_rx_delay_ps`` of 1,600 and 2,400), which must stay clear of the receive ring's collision check
     - 160 passed, 0 failed on e4c32a0 with the RAM collision check and the counter-visit case, and its ``make collisions`` run passes (see Block RAM collisions); on a43ad85 the three register-file cases gave 182 passed, 9 failed, every failure in those cases (below), and both ring runs stopped at the receive ring's collision check (port B reads while port A writes, row 0, edges 0.400 ns apart), 160 passed, 2 failed; 195 passed, 0 failed in the clean-clone CI of 663e16b; 236 passed, 0 failed on 28495d1 with the frame-limit case, whose six planted faults each fail the bench (below)
   * - ``tb/unit/config``
     - staged configuration swap: whole-set events around a named tag, staging and shadow upsets, an aborted swap and its retry, a change during a sweep, a proc reset during a staged change, an apply one and two clocks ahead of its boundary, upsets in the swap clocks and in one plan copy, a ctrl reset six events before the named event with the arming word at either request level, after which every event up to the defaults' swap must see the old set and none the staged one; ``make selfcheck`` plants six faults that it must catch
     - run on 53877e3 in ``make unit``, 46 passed, 0 failed; with the ctrl reset rounds checked event by event, 53 passed, 1 failed on a43ad85, where round 0 runs events 334 to 366 on the staged set; 54 passed, 0 failed in the clean-clone CI of 663e16b
   * - ``tb/unit/flash``
     - SPI flash master against a flash model: JEDEC ID, erase, page program, read-back compare, program without write enable, golden protection, status polling while busy, page buffer ECC, upsets and a reset inside a program
     - run on 53877e3 in ``make unit``, 5 targets passed (lint, bench lint, Icarus, flash model run, self-check)
   * - ``tb/unit/ram``
     - the block RAM collision check: a clean run of legal accesses, then a read on either port, writes on both ports, the same on two clocks 0.5 ns apart in either order, writes on both ports of an instance with waived reads, and a window not below the clock period, each of which must stop the run with its own message
     - 10 passed, 0 failed
   * - ``tb/unit/mdio``
     - MDIO master against a PHY register model: every bit and driver of each frame, MDC and MDIO timing, bad turnaround, absent PHY, upsets, a reset in mid-frame, and a write taken in the first cycle after a read with the PHY at the 300 ns output-delay limit, which must find the line released (two drivers are summed in time as well as counted per clock)
     - run on 53877e3 in ``make unit``, 5 targets passed (lint, bench lint, Icarus, PHY model run, self-check)

The planted faults of the tables and pileup benches are listed in each bench's ``planted.txt`` and run by ``make selftest`` (``tb/unit/tables/plant.py``), one row at a time in a copy of ``rtl/``. A row counts as caught only when the bench ends with a failed check. A row stopped after ``ROW_TIMEOUT`` seconds (1,200 by default), a bench that ends on its own time-out and a row without a result line are undecided, and each counts as a failure of the self-test. Each tables bench stops itself at about ten times its own simulated length (20 µs for the arbiter sequence, 10 ms for the tables sequence), so a wait that never ends costs seconds. The tables, pileup and grid benches are built with a 1 ns time unit, like the other unit benches, so that their clocks have the periods that the RAM collision check below expects. Neither self-test is in CI, because each row is two or three full Verilator builds.

The three register-file cases of the host bench run in its main sequence and alone with ``+only_regs``.

- ``test_clear_at_visit`` sends each clear so that the register file takes it in the cycle whose slot visits a chosen word: lane 8's word for the lane clear (0x1), the word of 0x308 to 0x30A for the global clear (0x2) and lane 20's word for both (0x3). Every lane and global toggle changes once before each clear. The bench steps the slot schedule of the interface from the register file's visit pointer and frame count, and measures the delay from a send to the cycle that takes it with a write of the scratch word. A clear that lands on another word is judged as well and sent again, four times at most, and a clear that never meets its word fails. Every counter of the cleared range must read 0 at the reply.
- ``test_tap_at_lane_reset`` stores tap 84 for lane 0 and sends a lane reset. After rst_lane_l rises, the tap bits fall to 0 2 ns before a clk_ctrl edge and the locked level 2 ns after it. The stored tap must read 84 with its valid bit in every clk_ctrl cycle until 2 µs after the release, and lane 0 must relock at it.
- ``test_reset_counts`` holds global_event bits 4, 5 and 6 through rst_proc, rst_lane_l and rst_lane_r, as tau_core keeps its toggles through those resets. One change of bit 4, 5 or 6 must make its counter (0x30C, 0x30D, 0x30E) rise by one, and the matching reset with the toggle at 1 must leave it there. On a43ad85 the bench cleared the toggles at each reset, as tau_core then did, and each reset added a count. tau_core no longer clears them, so the case now shows only that the register file counts no reset, and the top-level reset_counts test is the one that fails on a43ad85.

On the RTL of a43ad85 the lane clear left lane 8 at 1, the global clear left 0x308 to 0x30A at 2 and the combined clear left lane 20 at 2, each taken at the visit of its word on the first try. The stored tap of lane 0 read 0 with its valid bit for 92 clk_ctrl cycles and 0x200 read 0x0100_0000 after the release, and each of the three resets added one count (3 against 2).

The frame-limit case of the host bench (``test_frame_limit``, alone with ``+only_frame_limit``) sends frames of 1,536, 1,537, 2,200 and 4,200 bytes without the FCS, each with a good FCS. Each frame carries a one-word write of the scratch word, padded with zeros after its datagram, and a read of the scratch word leaves straight behind it. The frame of 1,536 bytes is the longest kept (1,540 bytes with the FCS), so its write must be answered and the read must return the written word. Every longer frame must get no reply and leave the scratch word as it was. 0x404 must rise by exactly one, and 0x405 must not change. The bench also records the frames that the ring hands to the frame unit with their sizes, the requests that reach the protocol and the frames that the receive MAC commits, and in each round only the read and the kept frame may appear there. The byte count after the SFD passes 2,048 once in the 2,200-byte frame and twice in the 4,200-byte frame, and both frames end more than 64 bytes past the last wrap, so a count that lost the bytes before a wrap would see a frame of legal length.

Six faults of the receive MAC in ``make mutants`` belong to this case, and a seventh (``commit``) is the older plant of the commit count, written again for the single subtraction that now forms it. Each is planted in a copy of ``rtl/host`` in the build folder. On b7d4437, whose MAC tests the limit's set bits and forms each pointer with one adder, each fails the bench, the six as they did against the MAC of 28495d1:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Planted
     - Result
   * - ``late``
     - length limit a byte late
     - 224 passed, 7 failed: the 1,537-byte write done and answered, two frames committed, 0x404 unchanged
   * - ``early``
     - length limit a byte early
     - 225 passed, 6 failed: the 1,536-byte frame dropped, counted in 0x404 and not answered
   * - ``nolimit``
     - no length limit
     - 220 passed, 11 failed: the 1,537-byte write done, the 2,200 and 4,200-byte frames counted in 0x405 in place of 0x404
   * - ``wrap``
     - bad cleared when the byte count wraps
     - 112 passed, 38 failed and the time-out: the 2,200-byte frame committed as a frame of 152 bytes, after which no request gets a reply
   * - ``uncounted``
     - a frame dropped for its length not counted
     - 228 passed, 3 failed: 0x404 unchanged after each long frame
   * - ``recount``
     - a bad frame counted again at every wrap
     - 229 passed, 2 failed: 0x404 up by 2 after the 2,200-byte frame and by 3 after the 4,200-byte frame
   * - ``commit``
     - the bytes to publish after a frame formed without the commit pointer's step in the same clock
     - 230 passed, 1 failed: the commit pointer does not step to the end of each frame (818 frames, 3,086 errors)

The six faults change nothing in a frame of fewer than 1,540 bytes after the SFD without RX_ER, and the bench sent no other frame before this case, so we expect the earlier bench to pass them. This was not run. The case does not send frames shorter than 64 bytes or with RX_ER asserted, and it sends each long frame into an empty ring.

Block RAM collisions
~~~~~~~~~~~~~~~~~~~~

Every block RAM of the design is ``rtl/common/tdp_ram.sv``, read-before-write on each port. When one port reads a row in the clock in which the other port writes it, the device returns an undefined word on the reading port, and when both ports write one row the row itself is undefined. The behavioural model returns the old word instead, so the model carries a check, compiled only in simulation, that stops the run with ``$error`` on either event. The message names the instance, the row, the ports, the distance between the two edges and the time. Under Verilator the first ``$error`` ends the run with a non-zero exit, which fails every unit bench and leaves a top-level shard without its summary line.

Two ports on one clock collide when their rows match at the same edge. For two different clocks the design rule is that a read and a write, or two writes, of one row must be more than ``COLLISION_WINDOW_NS`` apart, 1 ns by default. The window is not a device figure. It has to stay below both clock periods, and the check stops the run when a port's period is not longer. The read of a row by the port that writes it is defined and is not checked.

Neither port has a read enable, so a port reads in every clock, and an idle port that rests on a row the other port writes is reported even when its word is never used. Such an instance may waive the reads of that port with ``CHECK_READ_A`` or ``CHECK_READ_B`` and must give the reason at the instance. Writes on both ports stay checked, and each waiver prints one line at the start of a run. The waivers are:

.. list-table::
   :header-rows: 1

   * - Instance
     - Reads waived
     - Reason
   * - ``spy`` cell buffer
     - port B
     - the host read is held off in the clock of a capture write to its row, and the spy has its own check of that hold-off
   * - ``spi_flash`` page buffer
     - ports A and B
     - the host reaches the buffer only while no transfer runs, and a transfer starts only from an idle host
   * - ``gain_tables``, every table
     - port B
     - outside datapath reads port B takes the maintenance address, and a word read in a write clock is never picked
   * - ``proc_counters``, every copy
     - port A
     - slot runs two words ahead of visit after the reset, and the first round ignores the word read
   * - ``table_arbiter``, every pileup history table
     - port B
     - outside datapath reads port B rests on the maintenance address, the sequencer reads only in a free clock, and the datapath takes port B data only after its own read
   * - ``out_formatter`` buffers
     - port B
     - only the transmitter's issued reads are taken, and a late write into an issued read is left to the tag check, unchecked here

The deskew RAM that the pileup upset bench builds around the reader waives port A as well, because that port only writes.

``tb/unit/ram`` checks the check itself. Its clean run makes only legal accesses (a read a clock after the write, a read-before-write on one port, two reads of one row, accesses of one row by two clocks 3 ns apart, and a waived read). Each further run makes one collision and must stop with its message.

The check has found three collisions in the design that are real on the device. Two are fixed. The RAM with the third sets ``OPEN_COLLISION``, with the reason at the instance, so that a run prints its first three collisions as ``open collision`` and goes on. The plusarg ``+collision_strict`` stops such a run like any other, and ``make collisions`` in ``tb/unit/host`` and ``tb/unit/lane`` runs the bench that way.

- Register file (``ctrl_regs``), fixed. A host access of a counter word takes the free slot at the end of a frame and writes the word back in the next clock, in which the first visit of the next frame reads its own word. When both were the same word, the visit read an undefined word on the device and wrote it back with its new counts. The free slot is now not given to a host access of the word that this visit reads, so that access waits one frame. Before the fix the strict host bench stopped at 2,275 µs (word 17).
- Deskew RAMs (``lane_array``), fixed. Until the reader is aligned, port B writes an invalid status word into one slot per clock, and a locked lane's status write could fall on the same row at the same edge, which left the row undefined. Port B of a locked lane now takes the unused index 49 of the swept slot until reading starts, and only the blocks of lanes that are not locked are swept. Before the fix the strict lane bench stopped at 118 µs (lane 26, row 240).
- Deskew RAMs, open. A lane later than the skew limit writes its cells while the reader reads them. The lane is flagged bad, but its cells are used as read, so on the device an undefined cell word of that lane can reach the grid. The lane bench's lane 30, 245 ns late, shows it, and the strict lane bench stops at 130 µs (lane 30, row 4). ``OPEN_COLLISION`` covers every collision of its RAM, so any other collision of the deskew RAMs also passes the normal runs.

The host bench has a directed case for the register file (``test_visit_after_host``, alone with ``+only_visit``). It reads the CRC count of lane 9 and global counter 0 while both toggles change every 1.1 µs, at the most that a source may send, until four reads have waited at a free slot whose next visit is of their own word. Every count read must lie within one toggle of the toggles sent, and the final counts must equal them. On the sources of 4a0bfb7, before the fix, its strict run stops at 148 µs (word 9). With a RAM model that returns all ones on such a read, as the device may, the same run on those sources fails its count checks (65,535 against 174 toggles). The deskew collision needs no case of its own, because the lane bench met it at 118 µs before the fix.

We checked the deskew fix with a copy of the RAM model that prints every collision and never stops, run on the lane bench. On 4a0bfb7 the run showed five writes of one status row by both ports and 658 port B reads of lane 30's cell rows 4, 9, 14 and 19. On e4c32a0 it shows the same 658 reads and no other collision. The bench passed 35,377 checks in both runs.

Top-level testbench
-------------------

The testbench (``tb/top/tb_top.sv``) instantiates ``tau_top`` and works only through its pins. It runs under Verilator with ``--timing`` and a 1 ps time precision.

Stimulus
~~~~~~~~

- The bunch clock runs at 40 MHz and the PHY reference at 125 MHz. The RGMII receive clock comes from the host model.
- All 32 lanes are driven as 600 Mb/s serial lines. Bit n of a lane starts at (n · 5000) div 3 ps after the lane's own offset, so 600 bits take exactly 1 µs and no lane drifts against the bunch clock unless told to.
- Lane offsets are drawn from a seed within 1 to 90 ns. The side's reference lanes sit 0.75 bit after the bunch-clock bit grid. Lane 23 is placed exactly 100 ns after the left reference lane, which is the specification's largest skew.
- Lane 9 drifts by up to 0.3 bit and back, over 200 µs each way.
- The lanes send all-zero frames with consecutive tags from power-up. When every output has sent a frame with a status word, the warm-up continues to the next tag 15 and the case's events follow back to back. A missing frame holds the line at 0.
- The host model loads ``config.txt`` over RGMII, with runs of consecutive addresses sent as block writes of up to 128 words, and reads back a sample of registers and gain words.

Output checks
~~~~~~~~~~~~~

Every output line is deserialized from its edge times. A frame is found by its sync and a good CRC, and from then on every 600 bits are checked.

- A frame with a bad sync or CRC is an error outside a disruption window.
- A frame without a status word must hold 48 no-data words. Outside a disruption window such a frame is an error, because the outputs must stay aligned.
- A frame with a status word is matched to its input frame by time. For a case event its tag and all 48 words must equal ``expected.txt``. For a zero frame the tag must be the frame's own, all candidate words must be no-data and the status word must be clear.
- Every event of a play must appear exactly once on each of the 8 outputs.

Inside a disruption window (a reset or a clock loss and the events in flight around it), a case event may instead carry no candidate and a status word with bad_lane or late set. For a control reset, whose defaults change the cuts, any well-formed frame is accepted in the window.

Latency
~~~~~~~

The latency of an output frame is measured from the start of the last bit of its event's frame on the side's reference lane at the input pin to the start of its first bit at the output pin. The reference lane is the lowest-numbered enabled lane of the side (lanes 0 to 15 feed outputs 0 to 3, lanes 16 to 31 feed outputs 4 to 7), and its nominal frame timing is used even where the case holds that lane's frame missing.

- Every frame with a status word must leave between L − 1 and L + 2 bit periods (1,379 and 1,382) after its last input bit, the range that the 128 DELAYF taps allow in the specification's Latency section.
- Every measurement of a side must lie within a quarter bit of the side's first one, across resets and clock losses.

The summary prints each side's range of Δ and the reference lane's tap read from its lane status word. ``+tb_fault=latency_range`` moves every measured time of side 1 by 1.25 bit periods and ``+tb_fault=latency_step`` one frame of side 1 by 0.3 bit period, and ``make -C tb/top badinput`` runs both on the clock-loss sequence with lane_counters alone. The first must fail latency on the range of side 1 alone and the second on the quarter-bit rule alone.

Tests
~~~~~

``make -C tb/top`` builds the testbench with the design into ``build/tb_top`` and runs the full sequence with ``+clkdivf_phase=0`` and the clock-loss sequence with ``+clkdivf_phase=1``. Each sequence is cut into shards, which are simulations of the same binary run side by side. A shard does its own power-up, configuration load, alignment and case play, and then only the tests that ``+only`` names, so case_files, config_load, alignment, case_outputs and latency are checked in every shard. A test therefore starts from the state after the case play, not from the state left by the tests before it in the full sequence. ``make -C tb/top long`` runs the two sequences unsharded on the long case with every replay at full length, which keeps that order.

Each simulation ends with one line ``N passed, N failed`` and exits non-zero on any failure. A simulation that ends without its summary line counts as failed, and so does a test of the sequence that has no result line in any shard. ``+only`` with a name that is not a test after the case play fails case_files and stops the run.

.. list-table::
   :header-rows: 1

   * - Sequence
     - ``+only``
     - Simulated
     - Wall
   * - full
     - spy, lane_counters, host_traffic, reset_eth, protocol, config_distances
     - about 2,195 µs
     - 768 s
   * - full
     - reset_ctrl
     - about 2,213 µs
     - 761 s
   * - full
     - counter_clear, config_proc_reset, config_ctrl_reset
     - about 1,643 µs
     - 600 s
   * - full
     - reset_lane_left, reset_lane_right, reset_proc, clock_loss, flash (with mdio), config_change
     - about 2,341 µs
     - 834 s
   * - clock-loss
     - lane_counters, clock_loss, lane_late_join, reset_counts, tables
     - about 2,404 µs
     - 857 s

The figures are from ``make ci`` in a clean clone of 663e16b, beside four place-and-route runs at a load average of 6 to 18. The simulated time of each shard is Verilator's speed times the wall time, because the run prints it only to the millisecond. The five shards run side by side (``SHARD_JOBS`` is 5). counter_clear, config_proc_reset and config_ctrl_reset share a shard of their own, because each of the other shards was already above 2,000 µs and the three take about 590 µs together.

The tests take 71 µs (protocol), 76 µs (config_distances), 201 µs (flash and mdio), 129 µs (tables), 182 µs (counter_clear), 52 µs (reset_counts), 144 µs (config_proc_reset) and 264 µs (config_ctrl_reset) of simulated time, the last four measured on a43ad85. In the unsharded main run of a628bd1 the setup up to the end of the case play took 870 µs of simulated time, of which the configuration load was 805 µs, and 1,422 µs where the spy and counters are read during the play. The control reset reloads the whole configuration (1,050 µs), so it runs in a shard of its own. The mid-run change cases share the smoke case's tables, so config_change writes only its 51 staged words and adds about 180 µs to its shard, and config_distances its 2 words.

In the CI run of 4335732 reset_lane_left failed in the third shard, where it follows the case play directly. All four left outputs sent a frame with a good sync and CRC, no status word and word 0 = 0xB40, about 9 µs after the reset command (at 912.9 µs). The transmitter started a frame right after a release and loaded a new phase in the middle of a frame, and a hunting receiver found a window across the join (runs/15). The transmitter now sends whole frames only and holds the line low around every release and phase load. In the clean-clone CI run of 5e6d880 every shard passed, 42 tests in all. With the tests below added, the four shards pass 47 tests on the 1f49fd5 RTL.

In the clean-clone CI run of 663e16b the five shards passed 56 tests.

``make -C tb/top ci`` starts all five shards at once. ``SHARD_JOBS`` sets how many run side by side, and the coverage run uses it to stay within its cores.

A name of a pair selects both tests of the pair (spy and counters, lane_late_join and lane_beyond_skew), because one sequence drives them.

.. list-table::
   :header-rows: 1

   * - Test
     - Drives
     - Checks and pass criterion
     - Status
   * - case_files
     - reads the case directory
     - every line of the three files parses, events run 0, 1, 2 in order, and every event and output lane has an expected frame
     - run (stand-in)
   * - config_load
     - identity reads until the host port answers, then ``config.txt``
     - an answer within 500 µs, every write answered OK, and every sampled register and gain word reads back as written under its field mask
     - run (stand-in), fails on the design
   * - alignment
     - zero frames from power-up
     - every output sends a frame with a status word and no bad lane within 1 ms
     - run (stand-in), fails on the design
   * - case_outputs
     - every event of the case
     - every frame, tag and word equal to the model, on all 8 outputs
     - run (stand-in), fails on the design
   * - latency
     - every aligned frame of the run
     - within L − 1 and L + 2 bit periods and within a quarter bit of the side's first measurement
     - run (stand-in), fails on the design
   * - lane_counters
     - reads the 8 counter words of every lane after the case
     - CRC errors, lock losses and DELAYF reloads per lane equal those of the frame-level lane rules of the specification applied to ``lanes.txt``
     - run (stand-in), fails on the design
   * - reset_eth
     - Ethernet reset through the command register at event 6 of a 12-event play, with reads of the identity register streamed through the reset
     - no wrong answer, a good answer within 200 µs, and all 12 events exact, because the datapath must not notice
     - run (stand-in), fails on the design
   * - reset_lane_left, reset_lane_right
     - one side's lane reset at event 6, with reads of a lane status word streamed through it
     - every answer OK or unavailable, output aligned again within 1 ms, then after 18 zero frames a replay of 8 events (all in ``long``) exact
     - run (stand-in), fails on the design
   * - reset_proc
     - processing reset at event 6, with reads of a gain word streamed through it
     - answers unavailable or the loaded gain, aligned within 1 ms, replay exact
     - run (stand-in), fails on the design
   * - reset_ctrl
     - control reset during zero frames, with reads of calib of region 0 streamed through it
     - answers unavailable, the old value before the reset or the default after it, then every sampled register at its default, gains kept, lane counters zero, and after a reload the replay exact
     - run (stand-in), fails on the design
   * - clock_loss
     - the bunch clock stopped for 20 µs during zero frames, run with each CLKDIVF phase
     - during the loss a control register answers unavailable and the monitor status and clock-loss counter answer OK, aligned output within 1 ms of the return, sampled configuration and counters unchanged, the loss counted once, and a replay exact at the same latency as before the loss. From the return until 16 frames after the alignment, events 0 to 9 of the case play in every 16 frames, and every candidate sent must pass the loaded cuts of its region (at least one candidate)
     - run (stand-in); with the cut check, fails on the RTL of a43ad85 in both CLKDIVF phases, 24 of the 27 candidates after the alignment failing the loaded cuts (for example E_T 196, iso 135 against iso_max 68); passes in both phases in the clean-clone CI of 663e16b
   * - protocol
     - ARP requests, request frames that each break one acceptance rule of the interface's Frames section, malformed requests, reads and writes of missing and read-only words, a read of words 0x000 to 0x007, a repeated sequence number, and a request from a second peer
     - a correct ARP reply to a broadcast and a unicast request for the board's address; no reply to an ARP request for another address, to a frame for another MAC or IPv4 address, with a bad header checksum, fragmented, ICMP, to another port, with a UDP length longer than the IPv4 length, with a wrong magic or with an 11-byte payload; status 4 and count 0 for op 3, count 0, count 65, a read with data and a short write; status 2 at the failing word; identity, version 0x0001_0000, status 0x5, scrub enable 1 and all lanes locked; the stored reply for a repeat, which leaves the scratch word alone; the reply addressed to the second peer; identification 0, DF, TTL 64 and UDP checksum 0 in every reply
     - passed on the 1f49fd5 RTL
   * - flash, mdio
     - the flash model of ``tb/unit/flash`` on the SPI pins (MCLK read from the USRMCLK model), with erase and program times of 3 to 6 µs, and the PHY model of ``tb/unit/mdio`` at PHY address 3 on MDC and MDIO. The MDIO frames run while the flash is commanded: a write frame, a read frame of the written register, and a read frame to the absent address 9
     - MDIO: reset values, bad address for writes to 0x071 and 0x072, busy and 'unavailable' for command and PHY address writes during a frame, the written register in the PHY model, the read data back, the turnaround error and 0xFFFF from the absent PHY, 64 MDC periods of 500 ns per frame and no frame error in the PHY model. Flash: reset values, bad addresses, the JEDEC ID, the write enable latch, a sector erase, a 16-byte page program and a 20-byte read back into the buffer checked against the model's memory, 'unavailable' during the program, refusal with no select of a program across a page, of erases of the golden image and of the jump table block and of command 9, the protect bit, a corrected single error and an 'ECC' answer for a double error planted in the page buffer, a program from that buffer refused with status bit 2 and no select while the write enable latch stays set, and every flash clock period 100 ns
     - passed on the 1f49fd5 RTL
   * - tables
     - single and double errors planted in a gain word, in a history entry and in entry 15 of two history regions, through the RAM models, and the scrubber moved to those words by writing the three copies of its state; scrubbing switched off and on; a history write; the counter clear command
     - the gain word reads corrected with the host counter 0x303 counting it, is not repaired while scrubbing is off (status 0x1) and is repaired at the scrubber's next visit once it is on (status 0x5); history entries of zero frames read zero and entry 15 answers bad address; a written entry reads back, reads corrected with a single error and answers 'ECC' with a double error, and reads zero after its next push; the scrubber repairs a single error in entry 15 and leaves a double error in place; scrub counts 0x300 and 0x301 and processing counters 4 and 5 rise by exactly 2 and 1, 0x303 by 2; after the clear command the scrub, host, lane and global counters read zero, and a write clears processing counter 4
     - passed on the 1f49fd5 RTL
   * - counter_clear
     - a frame with a failed CRC on all 32 lanes in one input frame, then the lane counter clear sent so that the register file takes it in the cycle that visits lane 8's word; a failed CRC on one enabled lane that is not a reference lane, then the global clear sent for the cycle that visits the word of 0x308. Each clear is sent again after a new error until it meets its word, five times at most. The send time comes from the register file's visit pointer and frame count, stepped by the slot schedule of the interface, and from the delay of a scratch write
     - every output frame of each error event with bad_lane; every lane's CRC count, and 0x308, nonzero before the clear and 0 at its reply; each clear taken at the visit of its word once
     - fails on the RTL of a43ad85 (first main shard 13 passed, 1 failed): both clears met their word on the first try, the lane clear left lane 8's CRC count at 1 and the global clear left 0x308 at 25; passes in the clean-clone CI of 663e16b
   * - reset_counts
     - a processing reset, a failed CRC on one enabled lane that is not a reference lane, a second processing reset
     - aligned within 1 ms of each reset, every output frame of the error event with bad_lane, 0x308 one higher after the error and unchanged by the second reset
     - fails on the RTL of a43ad85 (clock-loss shard 10 passed, 1 failed): 0x308 read 124 after the second reset, against 123; passes in the clean-clone CI of 663e16b

counter_clear and reset_counts come after the flash test and before the tables test, and run in the main and the clock-loss sequence respectively. counter_clear reads the register file's state to time its clears, so neither test is built into the stand-in, and the netlist build fails both when they are selected.

The main run ends with four more tests on their own cases, ``tests/cases/config_change_distances`` given by ``+distance_case``, ``tests/cases/config_change_boundary`` given by ``+change_case``, ``tests/cases/config_proc_reset`` given by ``+proc_reset_case`` and ``tests/cases/config_ctrl_reset`` given by ``+ctrl_reset_case``. The two reset tests keep every aligned frame of their play and judge each event against the model's runs of each set, with the frames of the play relaxed in the output checks, so that only their own criteria apply.

.. list-table::
   :header-rows: 1

   * - Test
     - Drives
     - Checks and pass criterion
     - Status
   * - config_change
     - the case's configuration where it differs from the one loaded (nothing after the smoke case, whose tables it shares), a hold, the 51 writes of ``changes.txt`` (cuts, pileup factors, both quiet ceilings and the EM3 weight), then the 24 case events after 18 zero frames, with the apply for event 11 written ten input frames ahead
     - every write answered OK, the copy-busy bit cleared no earlier than the input frame of event 11, and every frame of every event equal to the model, which switches the whole set at event 11
     - passed on the design (RTL of 5046e7f, 14 passed in its main shard), and seen to fail with the swap one clock late (event 22 differs) or one clock early (events 10 and 12 differ), as the model's skew check predicts, see the run record on CI time
   * - config_distances
     - the same sequence on ``config_change_distances``, whose 2 staged words change core_d2 and iso_d2 for event 11, then a hold, the old values staged again and a release with a write of 0 to the apply register
     - every frame of every event equal to the model, which changes events 11 to 14, 16 to 20, 22 and 23, and no stop from the engines' check of core_d2 and iso_d2; after the release the copy-busy bit clears within four frames, the apply register reads 0 and both words read their old values
     - passed on the 1f49fd5 RTL
   * - config_proc_reset
     - the register words of ``config_proc_reset`` that differ, staged under a hold and released, then its 80 events from the next tag 0 with a proc reset (0x10 to 0x003) written in the input frame of event 8
     - every frame of the events before event 5 and of the last 16 events equal to the model on the written set on all 8 outputs, and every frame in between either equal to it, without a status word, or without candidates and with late or bad_lane set. A frame equal to the defaults' model is reported as processed on the defaults
     - fails on the RTL of a43ad85: events 11 to 40 on the power-up defaults and event 41, at the copy's swap, on neither set; passes in the clean-clone CI of 663e16b
   * - config_ctrl_reset
     - a ctrl reset and the defaults' swap, then two rounds of: the configured set of ``config_ctrl_reset`` staged and released, a hold, the staged words of ``staged.txt`` (the first one written twice in the second round, so that the arming word goes with the other request level), its 56 events after 18 zero frames, the apply for event 12 written in the input frame of event 4 and a ctrl reset (0x80 to 0x003) in that of event 6
     - every event on all 8 outputs equal to one set's model, the configured set up to the defaults' swap and the defaults from it on, the defaults in use after the reset and by event 52, and no event on the staged set
     - fails on the RTL of a43ad85 in round 0: events 12 to 44 on the staged set, defaults from event 45; round 1 passes; both rounds pass in the clean-clone CI of 663e16b

The result words (core_d2, iso_d2, calib and the cuts) swap at the boundary of event T + 1, two cycles before the read of its cell 0, and reach the engine array at B + 1 of that boundary. The array takes them with each seed's settings, from win_start of event T − 1 at B + 20 of event T to the part-2 cycle of seed 15 at B + 82, so the copies change 9 cycles after the last sample of event T − 1 and 21 cycles before the first of event T. While the reader is not aligned no seed reaches an engine, so the free-running boundary and the swap made at once after a proc reset cannot meet a sample either. config_distances runs this swap at the pins with the array's settings check compiled in. With the distances read at every add, as before the window port was single, this test stopped on the engines' add check (W7 in doc/design_review.rst).

Each new test was seen to fail on a bad input. The plusargs below are kept in the testbench for that purpose.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ``+tb_fault=protocol``, the frame for another MAC address sent unchanged
     - protocol failed, the frame was answered
   * - ``+model_flip_read`` of the flash model, bit 0 of every byte read inverted
     - flash failed on the read-back words, the erased word 0xFEFEFEFE and the corrected byte
   * - ``+phy_flip_data`` of the PHY model, bit 0 of every read inverted
     - mdio failed, 0x071 read 0xA5C2
   * - ``+tb_fault=tables``, double errors planted where single ones belong
     - tables failed on the 'ECC' answers of the gain word and the history entry and on the scrub counts
   * - ``+tb_fault=config_distances``, the apply for event 10
     - config_distances failed on event 10 alone (outputs 0 to 5), which the model gives as the one event that an early swap changes
   * - ``+tb_fault=engine_d2``, core_d2 at the engine array forced one higher for two cycles from cycle 5 of a schedule of engine 0 in the second event of the play
     - the array's check stopped the run at 980.7 µs (``engine_array: result words changed between win_start and the settings of seed 15``) on the testbench build of 7ad9fba

A streamed read is sent back to back from the reset command until three good answers arrive, so a request is waiting at the bridge when the reset ends. That is the closest the pins can come to an access in the first cycle after the reset, and the unit test of the host block covers the exact cycle.

The pileup history outlives every disruption. Each replay is therefore preceded by at least 18 zero frames, which push 15 zero quiet sums into every region and return the history to the model's starting state.

Registers used by the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface document does not yet define the identity, command, lane counter and clock monitor words. The testbench uses the words below, gathered in one block at the top of ``tb_top.sv``, and must follow the interface document once it defines them.

.. list-table::
   :header-rows: 1

   * - Address
     - Use in the testbench
   * - 0x000
     - identity, read until the host port answers
   * - 0x002
     - command, bit 0 left lane reset, 1 right lane reset, 2 processing reset, 3 control reset, 4 Ethernet reset
   * - 0x200 + 8·lane + 1
     - CRC errors (sync found, CRC failed, while locked)
   * - 0x200 + 8·lane + 4
     - lock losses (four bad frames in a row while locked)
   * - 0x200 + 8·lane + 5
     - DELAYF reloads
   * - 0x400
     - clock monitor status
   * - 0x401
     - bunch-clock losses

Host status codes are those of the package: 0 OK, 1 unavailable, 2 bad address, 3 ECC. The host model returns −1 when no reply comes within its timeout, which the testbench sets to 20 µs.

Checking the testbench
~~~~~~~~~~~~~~~~~~~~~~

``make -C tb/top selftest`` builds the testbench around a pin-compatible stand-in for ``tau_top`` (``tb/top/tb_standin.sv``). The stand-in deserializes the lanes, recognises each case frame by its content and sends the model's expected frame at exactly L bit periods on the bunch-clock grid, with lane counters from the frame-level lane rules, a register file, resets, a clock monitor and an 'unavailable' answer during a clock loss. The clean run must pass, and each planted fault below must make the run fail.

.. list-table::
   :header-rows: 1

   * - Fault
     - Planted in the stand-in
     - Caught by
   * - latency
     - right outputs two bits late, outside L − 1 to L + 2
     - latency
   * - latency_step
     - right outputs one bit later after the realignment that follows a clock loss
     - latency
   * - word, tag, late
     - one candidate word, one tag, one late bit wrong
     - case_outputs
   * - crc, drop
     - one output CRC flipped, one output frame not sent
     - case_outputs
   * - counter
     - one lane's CRC error count off by one
     - lane_counters
   * - config
     - a gain word reads back with bit 0 flipped
     - config_load
   * - unavailable
     - control registers answered during a clock loss
     - clock_loss
   * - clockloss_config
     - calib of region 0 returns to its default over a clock loss
     - clock_loss
   * - norealign
     - no alignment after a clock loss
     - clock_loss

Design review findings
----------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Covered by
     - Status
   * - R1 deskew tag check could never fail
     - case_outputs on the smoke case (wrong tag, lane dead for 18 events) and the long case (lane dead for 31 events, CRC errors), lane unit test for a lane dropped mid-frame
     - smoke case and lane unit test passed in the CI run of 5e6d880, long case not run
   * - R2 pileup history fed by unprotected registers
     - datapath upset campaign on the path into the history, case_outputs on CRC errors inside a region
     - short draw and smoke case passed in the CI run of 5e6d880
   * - R3 pileup subtraction scaled by the region's cell count
     - model unit test with flat pileup, case_outputs on the long case with pileup
     - model tests passed in the CI run of 5e6d880, long case not run
   * - R4 bunch-clock loss reset configuration and counters
     - clock_loss
     - passed in both CLKDIVF phases in the CI run of 5e6d880
   * - R5 alignment waited for every lane
     - a lane dead at power-up, a dead reference lane and a late lane, each aligned within 1 ms
     - open, needs a case whose lanes are dead during the warm-up
   * - R6 recovery budget left out the PLL lock
     - clock_loss prints the time from the clock return to aligned output
     - 89.4 µs from the clock's return to the first aligned output in the top-level clock-loss test at b201121, which holds events until cfg_valid (63.7 µs before, runs/15); the specification's recovery table derives about 90 µs from the PLL locks with every enabled lane back, and about 258 µs with an enabled lane dead, which no test measures; the PLL lock time is assumed (known issues)
   * - R7 table EBRs without a scrub or host port
     - tables unit test in every order, table upset campaign
     - tables unit test and the tables phase of the short draw passed in the CI run of 5e6d880
   * - R8 synthesis could merge the voters
     - netlist check of three flip-flops and three voters per protected bit
     - ``make tmr-check`` passed in the CI run of 5e6d880 (5,323 bits, one shared voter per register, review row A6)
   * - R9 DELAYF tap not protected
     - an upset of the DELAYF model's tap, checking the reload, its count and at most 9 spoiled events
     - open, needs an upset hook in the DELAYF model
   * - R10 release rule checked only the loosest word
     - lane 23 at the largest skew in every top-level run, routed delays of both deskew paths against the release margin
     - top-level runs passed in the CI run of 5e6d880, routed delays open (no routed netlist of the design)

Upset campaigns
---------------

The campaigns live in ``tb/upset``. The wrapper ``tb_upset`` is a second top module of the top-level build, so ``tb_top`` runs unchanged beside it and every output word is still compared with the model while bits are flipped through VPI. The wrapper stays idle unless ``+campaign`` is given. The build adds ``--vpi`` and ``tb/upset/upset.vlt``, which makes the copies and their clock ports, the RAM arrays, the deskew reader registers and the scrubber's address public.

Target lists
~~~~~~~~~~~~

The lists are found in the elaborated design at run time, never written by hand. The wrapper walks the VPI hierarchy once and classes every ``tmr_copy`` and ``tdp_ram`` instance by the module that holds it:

.. list-table::
   :header-rows: 1

   * - List
     - Found as
     - Flipped
   * - protected flip-flops
     - every bit of every ``tmr_copy`` inside a ``tmr_reg`` or ``tmr_reg_nr``
     - every bit once
   * - quiet-sum copy flip-flops
     - every bit of the three ``tmr_copy`` copies of the quiet stream in ``pileup_entry`` (``g_copy``)
     - every bit once
   * - corrected-word copy flip-flops
     - every bit of the three ``tmr_copy`` copies of the corrected words ahead of the quiet widening in ``pileup_entry`` (``g_held``)
     - every bit once
   * - host RAM words
     - every word of the nine ``tdp_ram`` instances of ``ctrl_regs``
     - every word once, one bit
   * - counter RAM words
     - every word of the six ``tdp_ram`` instances of ``proc_counters``
     - every word once, one bit below bit 32 of the counter
   * - table words
     - every word of the gain table RAMs of ``gain_tables`` and of the RAMs of the pileup's table arbiters
     - every word once, one bit
   * - datapath words
     - every word of the deskew, grid and output buffer RAMs
     - a random draw
   * - datapath flip-flops
     - the public registers of ``deskew_reader`` (cell stream and status)
     - a random draw

The spy snapshot RAM, the Ethernet receive ring and the flash page buffer are found and left alone. They hold data in flight, and the case sends no flash command. The run fails when a copy or RAM cannot be reached or belongs to no list, when a list is empty, when the netlist is missing, or when the protected list does not hold exactly three flip-flops for every protected bit that ``flow/check_tmr.py`` counts in the synthesized netlist. The quiet-sum and corrected-word copies are not ``tmr_reg`` instances, so the netlist check does not count them.

Protected campaign
~~~~~~~~~~~~~~~~~~

Flips start 25 µs into the case and stop ``+tail`` events (150 by default) before its end, so every counter read finishes before ``tb_top`` uses the host port again. Each masked-upset count leaves its domain as a toggle or a counter step (the clk_proc, lane and clk_mon toggles, the clk_eth_rx toggle, and the clk_eth and clk_ctrl upset counters), and the wrapper counts these changes as they happen. The host counters are read over RGMII before and after each phase.

A flip-flop flip (register, quiet-sum or corrected-word copy) is made 1 ns after a rising edge of its copy's own clock, which the wrapper polls every 100 ps. A flip written through VPI in the time step of a clock edge can run after that edge has sampled the copies and before they load, so the load overwrites it and no logic ever sees it. One flip of host_protocol's state in each slice of the full campaign was lost this way at a clk_eth edge and showed as a flip never counted (runs/32). Every flip must still be in place 1 ps after it is made, and a flip for which no rising edge of its clock came within 50 ns fails the same check (``flips_in_place``).

- Register copies are flipped one at a time, each followed by a 1 µs window. Right after the flip exactly one copy of the register must differ from the other two. Every flip must give exactly one count in its window and be voted out by its end. The sum of the masked-upset counters (0x304, 0x30C to 0x30E, 0x402, 0x406, 0x407) must rise by the number of flips, and processing counter 10 by as much as its global event (0x30C).
- Quiet-sum copies are flipped one at a time with a 2.5 µs window, because their copies are compared only when their event's sums are pushed. A flip may be counted once at most, and every flip whose copy's pushed word then differs from the other two must be counted. The differing words of one flip must all lie in one push. A flip that changes no pushed word has no effect and is not counted, as designed. A flip counted more than once or seen in two pushes is printed with its time, copy, bit and the cell its copy held, and with every differing push write and clk_proc count of its window.
- Index flips are placed last. Each flips one of the six cell index bits of a quiet-sum copy 1 ns after the clk_proc edge that loaded a chosen valid cell (``+moves``, 12 by default, copies in turn). Such a flip moves the cell into another band or group of that copy, which random flips reach only a few times in a full campaign. Each must be counted exactly once when a pushed word differs and never otherwise, all in one push, and at least one of them must change a pushed word.
- Corrected-word copies are flipped one at a time with the same window. The specification has their upsets masked by the vote but not counted, so no pushed word of the quiet-sum copies may differ and no count may arrive.
- Counter RAM words are flipped 1 ns after a clk_proc edge. A word whose three copies agree again within two cycles was overwritten by a write-back of a read taken before the flip, and is flipped again later. Any other word whose copies agree again within 1 µs was found by its visit and must be counted exactly once. A word never visited (11 to 1023) must not be counted. The flipped bit alone cannot tell a visit, because counter 10 steps by the count of the flip found in it. Bits 35:32 of the second block are spare, written with zero and never compared, so they are not flipped.
- Host RAM words are flipped 1 ns after a clk_ctrl edge, 150 ns apart, and the same word address is left alone for 50 µs. A flip whose copies agree again after the next edge was overwritten by a write-back already under way and is flipped again later. After 40 µs, longer than a scan of the configuration words, clk_ctrl's masked-upset counter must have risen by exactly the number of flips whose copies agree again. Each count of this phase is logged with the slot that found it.
- Gain words are flipped just ahead of the scrubber (``+scrub_words``, gain word i in table i / 96 at word i mod 96). Every one must be found, and the scrub counters (0x300 and processing counter 4) must rise by exactly their number.
- The drawn table words are flipped last, 50 ns apart, and reported. The uncorrectable scrub counters (0x301 and processing counter 5) must not move during the campaign.

A run takes the phases named by ``+phases`` (``registers``, ``quiet``, ``held``, ``counters``, ``host``, ``scrub``, ``tables``, ``moves``, all by default) and prints the checks of those phases only. ``tb/upset/run.py`` fails when a phase check is printed by none of the runs. After the phases the testbench reads back its configuration sample. With ``+stop_after_case=1`` the run ends when ``tb_top`` has judged the case and prints the results of its tests so far, otherwise the rest of ``tb_top`` runs as usual. With ``+stop_after_campaign=1`` (``run.py --stop-after-campaign``) it ends right after the campaign, for a narrowed rerun of one slice, and ``run.py`` then fails the top-level testbench of that run as not judged.

Datapath campaign
~~~~~~~~~~~~~~~~~

``tb_top`` cannot let one event differ, so the datapath campaign runs the same case and seeds with a flip every 8 µs into a datapath word or deskew reader register, and dumps every output frame. The reference is the output stream of the first protected run, which the model has matched frame by frame when that run passes. ``tb/upset/run.py`` ties each differing frame to its event by time. Every changed event must lie between the start of its input frame and the end of its output frame of one flip, a flip may change one event at most, and a flip into a SECDED word may change none. A single flip must never be counted as uncorrectable. The corrected counts are reported only, because a flipped word can be rewritten before it is read. The campaign keeps its own random generator, so ``tb_top`` draws the same lane offsets in every run. A flipped index can make one block RAM port meet the other port's row, which the collision check would stop on. The datapath run passes ``+collision_count``, so ``tdp_ram`` prints each such collision and the run goes on, and ``run.py`` lists their number and the first five. They are not judged, because the model returns the old word where the device's is undefined, so the stream comparison cannot see what the device would read there. ``--only-datapath`` runs the datapath run alone against the stream that ``--reference`` names, from an earlier slice 0.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make -C tb/upset full``
     - every list in six slices, three runs side by side on a 7,000-event case, 40 gain words ahead of the scrubber, and the datapath run with flips until the window ends
   * - ``make -C tb/upset short``
     - a fixed draw of 40 items from each list on a 470-event case with flips ending 80 events before its end, 4 gain words ahead of the scrubber, and the datapath run with 20 flips. The protected phases are split over two runs (registers, counter words, host words, scrub and tables, then the two quiet path lists and the index flips), and the three runs go side by side and stop after the case. A draw takes counter RAM words from words 0 to 15 and host RAM words from 0x00 to 0xFF, where the visited words lie
   * - ``make -C tb/upset selftest``
     - bad runs that must fail on the short case: two that leave the first item of each list of their phases unflipped, one that flips the same bit in two copies of a register in one cycle and then flips quiet-sum copies in place of the corrected-word copies, one that flips every quiet-sum and index flip again one event later (``+repeat_flip=1``), which must fail the two at-most-once and the two one-event checks, and one that writes its first register flip (host_protocol's state, copy 2, bit 43) in the time step of a clk_eth rising edge (``+edge_flip=1``), which must fail ``flips_in_place``. Two made-up output streams check the comparator, and a made-up set of printed checks with one phase check missing checks the coverage of the runs

Each target ends with one line ``N passed, N failed``. The protected count comes from ``build/synth/tau_top.json`` (``make synth``). Results are kept in the run records.

Every run first spends about 806 µs of simulated time on the configuration load and alignment of ``tb_top``, so the short draw is a few runs side by side on a short case rather than one long run. ``make upset`` at the top level runs it for continuous integration. It needs the netlist of ``make synth`` and the ``tb_top`` simulator of ``make sim``, which it builds when missing.

Limits
~~~~~~

- The expected counts rest on the flips being single. The campaign does not flip the voter, the shared next-state logic or a clock, so a transient that reaches all three copies is not covered.
- A quiet-sum copy is compared only at the push of its event's sums, so an upset there is counted only when it changes the pushed word. Flips between events or in lanes that are not summed leave no trace and cannot be checked beyond the outputs.
- The band sums of each quiet-sum copy sit in a small LUT RAM, and its side flag and class pipeline are plain flip-flops. None of these is public in this build, so they are not flipped.
- History words are rewritten by pushes within 15 events, long before the scrubber reaches them in a campaign of a few milliseconds, so their scrub count is not checked. Only their masking at the outputs is. A full scrub pass takes 17.9 ms, so only the gain words flipped ahead of the scrubber are checked for their count.
- Host RAM words that the register file never visits (0x89 to 0x3FF) and counter RAM words 11 to 1023 keep their flip to the end. They are flipped and reported but cannot be counted.
- Datapath flip-flops are limited to the public deskew reader registers. Other pipeline registers are not public in this build. A flip there can spoil an event without any counter moving, because those registers carry no check.
- The exact count of SECDED corrections per datapath flip is not checked, because a word can be read several times or overwritten before it is read.
- The DELAYF tap and the spy and Ethernet buffers are not flipped.

Coverage, netlist and four-state runs
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Pass criterion
     - Status
   * - line coverage (``make -C tb/top coverage``, Verilator ``--coverage-line`` on the four CI shards)
     - at least 90% of the lines under ``rtl/``
     - met on the RTL of d42aa5d: 93.1 %, 2,982 of 3,202 lines; 93.1 % on 1f49fd5 with the tests of d8d4bb0 (runs/34); 86.5 % on c883834 before those tests (runs/26)
   * - netlist smoke test (``make -C tb/netlist smoke``, the synthesized netlist in place of the RTL)
     - every candidate word of the smoke case matches the model at the pins
     - passed on the netlist of 5211379: 8 passed, 0 failed (1,742.6 µs simulated, 713 s run after a 1,609 s build); failed on the netlist of 4a0bfb7: 6 passed, 2 failed (case_outputs 16 frames without their candidates, spy 4 words), because synthesis pruned the grid rotations (below)
   * - netlist smoke run (``make -C tb/netlist``)
     - PLL lock, reset release and four host requests answered at the pins
     - passed, 5 passed, 0 failed on the netlist of the RTL of 4a0bfb7 and of 6c5cbd7 (below)
   * - four-state run (``make -C tb/fourstate``, Icarus)
     - no unknown value on any control output after reset
     - passed with the Icarus rewrites of nine files applied in a copy, fails to compile on the committed files (below)

Line coverage
~~~~~~~~~~~~~

``make -C tb/top coverage`` builds the top-level model with ``--coverage-line`` in ``build/tb_top_cov`` and runs the four CI shards on it, three at a time by default (``COVERAGE_JOBS``), each writing its own data file. ``flow/coverage.py`` merges the files with ``verilator_coverage``, counts the lines of the lcov output that belong to files under ``rtl/`` and prints one row per file. A line counts as reached when a coverage point on it counted at least once. The check fails when the total is under 90 %, and also when a shard's data file is missing, holds a line it cannot parse or has fewer points than the other shards. A failing shard stops at ``$fatal`` and writes no data, so it fails the check too. ``make -C tb/top coverage-table`` prints the table again from the last data files. Unit benches are not merged, so the figure is that of the top-level testbench alone.

Verilator counts the lines of functions that only compute parameters and reset values, which run at elaboration and never in simulation, and the lines of simulation checks that run only when a check fails. Both stay in the count.

With the protocol, flash, mdio, tables and config_distances tests the four shards reach 2,968 of 3,189 lines (93.1 %) on the RTL of 1f49fd5, and 7 files stay under 90 %: engine_front, grid_check, cfg_sync, spi_flash, reset_ctrl, mdio_master and proc_counters (runs/34). Before those tests the shards reached 86.5 % on c883834 (runs/26). On the RTL of d42aa5d, with the receiver of runs/33 and the reset DCCAs, the shards reach 2,982 of 3,202 lines (93.1 %) with the same seven files under 90 %. The coverage run is not in CI, because its shards take 45 to 80 minutes each.

Four-state run
~~~~~~~~~~~~~~

The four-state run simulates ``tau_top`` under Icarus (``iverilog -g2012``) with the ECP5 models of ``sim/ecp5``. Icarus starts every variable at X, so a register that has neither a reset nor a power-up value shows up wherever its value reaches a checked signal. The bunch clock runs at 40 MHz, the PHY reference at 125 MHz and the RGMII receive clock free-runs at 124.9 MHz. The lanes and the RGMII receive pins are held at 0, and MDIO has a pull-up as on the board. The run ends 5 µs after the last of the six domain resets is released, and fails when the release takes more than 100 µs.

.. list-table::
   :header-rows: 1

   * - Signal
     - Checked
   * - ``lane_tx``, ``rgmii_txc``, ``rgmii_tx_ctl``, ``phy_mdc``, ``phy_mdio``, ``phy_rst_n``, ``spi_cs_n``
     - from the reset release
   * - ``rgmii_txd``
     - from the reset release, while ``rgmii_tx_ctl`` is high
   * - ``spi_mosi``
     - from the reset release, while ``spi_cs_n`` is low
   * - ``rst_lane_l``, ``rst_lane_r``, ``rst_proc``, ``rst_ctrl``, ``rst_eth``, ``rst_eth_rx``, ``rst_eclk_l``, ``rst_eclk_r``, ``clk_ctrl_en``, the four PLL locks
     - from 1 µs after power-up
   * - clock monitor ``clocks_ok``, ``eth_ok``, ``seen`` and ``losses``
     - from 1 µs after power-up

``rgmii_txd`` and ``spi_mosi`` are data pins, which the PHY ignores while TX_CTL is low and the flash ignores while it is deselected, so their value is free outside those windows. The resets and the clock monitor run from power-up values and are checked well before the release, once their input synchronizers have filled. Every change of a checked signal is tested, and each group once more when it starts to count.

``make -C tb/fourstate compile`` compiles every module of ``rtl/`` and ``sim/ecp5`` alone with the files it needs, and then the whole design under ``tau_top``, with ``-Wall``. The only messages allowed are the note that an always_comb reading part of a vector is woken by the whole vector and the notes on files without a timescale. ``make -C tb/fourstate selfcheck`` plants two faults in a copy of the sources, and the run must fail on each:

.. list-table::
   :header-rows: 1

   * - Fault
     - Planted
     - Caught
   * - lane_state
     - the frame state of ``out_tx`` with its reset tied off
     - ``lane_tx`` unknown at the release (52.6 µs)
   * - monitor_init
     - the clock monitor state without its power-up value
     - clock monitor unknown at 1 µs

Results (Icarus 13.0, RTL of commit 8a949b6 with the Icarus rewrites of ``cfg_sync``, ``reset_ctrl``, ``host_protocol``, ``pileup``, ``pileup_quiet_copy``, ``quiet_sum``, ``proc_counters``, ``deskew_reader`` and ``tau_core`` applied in a copy):

- run: resets released at 52.587 µs, 5 µs checked after it, no unknown value, 2 passed, 0 failed, 55 s of CPU time (2 min 6 s wall time on the loaded machine, build included)
- compile: 61 passed, 0 failed (49 modules, 11 models and the whole design)
- selfcheck: both faults caught
- on the committed files alone, compile gives 31 passed, 30 failed, and every failure traces to one of the nine files above, so ``make -C tb/fourstate`` stops at its build until they change

Limits:

- Icarus takes an X in an if or case condition as false and runs the else or default branch. A register without a reset can therefore stay X while the outputs it controls look clean. With the reset of the Ethernet transmitter's state register tied off, ``rgmii_tx_ctl`` stayed 0 and the run passed. The run finds X that reaches a checked signal through assignments and operators, not every flip-flop without a reset.
- No lane data and no host request are sent, so ``rgmii_tx_ctl`` never toggles and the lane outputs send no frame. ``phy_rst_n`` is released only after 10 ms and stays low through the run.
- The run is not part of ``make ci``, because it cannot build until the nine files compile under Icarus.

Netlist smoke run
~~~~~~~~~~~~~~~~~

The smoke run simulates the whole-design netlist of ``make synth``, written out by yosys as Verilog, under Verilator. The LUT, flip-flop, carry and distributed RAM cells are those of the installed yosys (``ecp5/common_sim.vh`` and ``ecp5/ccu2c_sim.vh``, with ``simcells.v`` for the one MDIO tristate), read from the yosys share folder at build time and never copied. That library has DP16KD only as a black box and no MULT18X18D, so ``tb/netlist`` models both in the shapes synthesis places: DP16KD in its 9, 18 and 36-bit shapes with every reset pin low, and MULT18X18D without registers. Clock and I/O cells use the models of ``sim/ecp5`` as in the RTL runs, and the RGMII side is the host model of ``tb/common``.

.. list-table::
   :header-rows: 1

   * - Test
     - Pass criterion
   * - pll_lock
     - all four PLL lock outputs high within 20 µs
   * - identity
     - identity reads from power-up until one is answered OK, with 0x4C315441, within 500 µs
   * - monitor_status
     - 0x400 reads 0x07E (every lock, clk_proc active, clk_ctrl on, no reset held)
   * - config_default
     - lane_enable (0x100) reads its reset value 0xFFFFFFFF
   * - gain_readback
     - gain word 77 written with 0x123 reads back 0x123

The run covers the PLL and clock cell models, the clock monitor and reset sequence, the RGMII receive and transmit paths, the UDP protocol, the bus bridge, the register file and its block RAM copies, and the table path into clk_proc down to a gain table block RAM and its SECDED. It does not cover the lane receivers, deskew, processing, pileup, engines, output formatter or transmitters, which see no lane data, and the multipliers are evaluated but never checked. The netlist is simulated without delays.

``make -C tb/netlist rtl`` runs the same bench on the RTL, and ``make -C tb/netlist selfcheck`` runs it on a copy whose identity word is wrong, which must fail.

Results (yosys 0.69, Verilator 5.046, netlist of the RTL of commit 6c5cbd7, on a shared machine under load):

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - ``make synth``
     - 11 min 20 s
     - 73,939 LUT, 67,462 FF, 153 DP16KD, 120 MULT18X18D
   * - ``write_verilog``
     - about 2 min
     - 72.7 MB of Verilog
   * - Verilator build of the netlist (``-O1``, 4 jobs)
     - 43 min
     - one binary, about 60 min of CPU time
   * - netlist run, 71.0 µs simulated
     - 22 s
     - 5 passed, 0 failed, identity answered at 62.413 µs after 4 requests
   * - RTL run of the same bench (build, run)
     - 8 min 36 s, 3 s
     - 5 passed, 0 failed, identity answered at 62.413 µs after 4 requests
   * - selfcheck (RTL build with a wrong identity word)
     - 9 min 18 s
     - caught, the identity read returned 0x4C315442

The Verilator build dominates, so the run is kept outside ``make ci``. The netlist uses DP16KD in three shapes: 131 in the 18-bit shape placed by ``tdp_ram``, 21 in the 36-bit shape and one in the 9-bit shape, the last two inferred by yosys. The MULT18X18D cells carry no register settings.

Smoke case on the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~

``make -C tb/netlist smoke`` runs the top-level testbench on the smoke case with the same netlist and cell models in place of the RTL of ``tau_top``. It is built by the ``tb_top`` rule of ``tb/top`` with the netlist files passed in, so the bench, the case files, the spy contents of the model and the verdict of ``summary.sh`` are those of the RTL runs. The netlist is flat, so ``TB_NETLIST`` leaves out the tests that reach into the design (the domain resets, flash and MDIO, tables and the engine force of config_change). Each of them fails when it is selected. The run selects the case play with the spy and counter reads during it, then lane_counters, and fails unless latency, case_files, config_load, alignment, case_outputs, spy, counters and lane_counters each have a result line and none failed. It is stopped after 5,400 s.

``make -C tb/netlist smoke-selfcheck`` changes the status word of the first frame without candidates in a copy of ``expected.txt`` (event 0, output 0, C00 to C01) and must see case_outputs fail on that frame. It refuses to run, and fails, unless the log of the last clean ``make -C tb/netlist smoke`` exists and that frame passed in it, so a catch comes from the planted word alone.

Results (yosys 0.69, Verilator 5.046, netlist of the RTL of commit 4a0bfb7, builds at 3 jobs beside other runs at a load average of about 12):

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - ``make synth``
     - 5 min 23 s
     - 71,078 LUT, 66,197 FF, 150 DP16KD, 120 MULT18X18D
   * - ``write_verilog``
     - 6 s
     - 70.0 MB of Verilog
   * - ``tb_top`` build on the netlist (2 jobs)
     - 1,790 s
     - one binary, 2,418 s of CPU time, 5.6 GB peak in Verilator
   * - ``make -C tb/netlist smoke``
     - 727 s
     - 6 passed, 2 failed, 1,739.7 µs simulated (2.4 µs per second)
   * - ``make -C tb/netlist smoke-selfcheck``
     - 542 s
     - 1 passed, 0 failed, the planted frame caught beside the 16 misses below
   * - ``tb_netlist`` build (Verilator 7 min, C++ 1,804 s at 1 job)
     - about 37 min
     - one binary
   * - ``make -C tb/netlist`` run, 71.069 µs simulated
     - 13 s
     - 5 passed, 0 failed, identity answered at 62.444 µs after 4 requests

The configuration load, alignment, latency (1200.78 bit periods on both sides), counters and lane counters pass. In case_outputs, 16 of the 384 frames of the case come out with the expected tag and status word but no candidates, where the model has four, for example:

.. code-block:: text

   [920000883 ps] ERROR case_outputs: event 2 output 0: tag 2 words 05a 05a 05a 05a 05a 05a 05a 05a c00, expected tag 2 words 44a 87c 842 b44 05a 05a 05a 05a c00
   [1575024000 ps] ERROR spy: event 29 spy word 610 reads 4149ff47, the model 42b345a4
   [1578096000 ps] ERROR spy: 4 of 1602 spy words differ

The missing frames are those of events 2, 8, 9, 13, 15, 18 to 22, 44 and 45 on outputs 0 to 3, which are all 16 frames of the case that carry candidates. The four spy words are the results of seeds 0 to 3 of event 29. Their et is lower than the model's or zero, iso reads 255 and emf is low or zero, so the engines saw too little core energy. The cells, seeds, densities, counters and status words all match.

The selfcheck planted C01 in the status word of event 0 output 0, a frame that passed in the clean run, and its run failed case_outputs on that frame with 17 errors, the 16 of the clean run and the planted one:

.. code-block:: text

   [902000883 ps] ERROR case_outputs: event 0 output 0: tag 0 words 05a 05a 05a 05a 05a 05a 05a 05a c00, expected tag 0 words 05a 05a 05a 05a 05a 05a 05a 05a c01

Pointed at a log in which the planted frame fails, and at a missing log, the target failed before the run (0 passed, 1 failed each).

Trace of the misses
^^^^^^^^^^^^^^^^^^^

The cause is in the netlist, not in the cell models. We first read both models against every parameter set that synthesis places in the netlist of 4a0bfb7:

- DP16KD, 18-bit, 132 cells from ``tdp_ram`` (36 with both ports NOREG, 64 with port B OUTREG, 32 with both OUTREG), all READBEFOREWRITE, CSDECODE 0b000, GSR disabled, reset pins low, ADx3 and ADx2 low and both byte enables high
- DP16KD, 36-bit, 17 inferred cells (NOREG, NORMAL, ASYNC reset mode with the pins low), ADA3 to ADA0 as byte enables, ADA4 and ADB4 to ADB0 low
- DP16KD, 9-bit, the Ethernet receive ring (READBEFOREWRITE), ADx2 to ADx0 low
- MULT18X18D, 120 cells, all with SIGNEDA, SIGNEDB, SOURCEA and SOURCEB low, no register settings and only P connected

The models cover each of these, and no parameter in use is ignored. We then synthesized single units with ``flow/synth.tcl`` and ran each netlist beside its RTL under Verilator on random input, with the cell models of the smoke run:

.. list-table::
   :header-rows: 1

   * - Netlist against RTL
     - Cells modelled
     - Result
   * - one DP16KD (18-bit, port B OUTREG) against ``tdp_ram``, 20,000 cycles
     - DP16KD
     - every cycle matches
   * - ``engine_array``, 200 events
     - 48 MULT18X18D
     - 3,200 results (303 passing) match in every cycle
   * - ``grid_store``, 100 events
     - 64 DP16KD
     - 2,393 of 3,200 window cycles differ
   * - ``grid_rotate`` in its three grid settings, 4,996 cycles
     - LUT and FF only
     - 4,823 cycles differ in each setting
   * - ``grid_store`` with the rotation index cast through ``unsigned'``
     - 64 DP16KD
     - all 3,200 window cycles match

``grid_rotate`` indexes each level with ``5'(i - STEP)`` or ``5'(i + STEP)``. The loop index and STEP are int, and a size cast keeps the sign, so the index is a signed 5-bit value. The slang frontend of yosys takes it as signed, so every index from 16 to 31 is negative, out of range and reads as x, and synthesis is then free to put anything on those bits. Verilator takes the five bits as unsigned and rotates as intended, which is why every RTL run passes. A two-line module shows it after ``read_slang``, ``proc`` and ``opt``:

.. code-block:: text

   in[5'(i - 1)]             gives  { 15'hxxxx, in[15:0], 1'hx }
   in[5'(unsigned'(i - 1))]  gives  { in[30:0], in[31] }

Every grid write and window read passes through these rotations (the write rotation, both read rotations and the sequencer's bank rotations), so the netlist's windows hold the wrong cells, and the engines sum the wrong energies. The index has read this way since 0156958, so every netlist since then has a partly pruned grid, including the ones routed in the run records. We confirmed the cause on the whole design with a copy of the 4a0bfb7 sources in which only that index is cast through ``unsigned'``:

.. list-table::
   :header-rows: 1

   * - Step, copy with the cast
     - Wall time
     - Result
   * - ``make synth``
     - 357 s
     - 75,020 LUT (89.7 %), 66,574 FF, 150 DP16KD, 120 MULT18X18D
   * - ``tb_top`` build on the netlist (2 jobs)
     - 1,799 s
     - one binary
   * - ``make -C tb/netlist smoke``
     - 725 s
     - 8 passed, 0 failed, 1,739.7 µs simulated, latency 1200.78 bit periods on both sides

On 4a0bfb7 the same synthesis gives 71,078 LUT and 66,197 FF, so the correct rotations cost 3,942 LUT and 377 FF. The fix belongs to the RTL and is not made on this branch. Until it lands, the smoke test on the netlist stays failed.

Results so far
--------------

The stand-in runs were made when the testbench was first built. The design runs below are those of the clean-clone CI run of commit 5e6d880.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - lint of the testbench files (Verilator ``-Wall``)
     - clean
   * - stand-in, smoke case, full sequence
     - 12 passed, 0 failed, 1,710 µs simulated, about 50 µs per second
   * - stand-in, 11 planted faults
     - every fault caught
   * - design, smoke case, four shards (``make sim``)
     - 42 passed, 0 failed (setup tests counted in every shard), 673 s after a build of 323 s
   * - design, short upset draw (``make upset``)
     - 43 passed, 0 failed, 497 s
