Level-1 tau finder specification
================================

The tau finder receives one event per microsecond on 32 LVDS lanes, widens and calibrates 1,536 supercell energies into a double-buffered grid, finds up to 16 seeds on the middle electromagnetic layer, forms core and isolation sums around each seed, subtracts pileup, applies per-region cuts and sends the passing candidates on 8 LVDS lanes. Everything after the lane receivers is scheduled from one event strobe, so there is no back-pressure in the datapath. The fixed latency is made at the outputs, where each result waits in a buffer until a fixed time after its input frame.

The device is the LFE5U-85F, speed grade 8, in the CABGA381 package (83,640 LUT4, 208 EBR of 18 Kbit, 156 MULT18X18D, 4 PLLs, 205 user I/O).

The bit-exact model in ``model/`` implements every rule in this document. Where the two disagree, this document is corrected first and then both are changed.

Geometry
--------

The grid has five layers on a common 32-column φ axis. EM2 is the reference layer with 16 η rows. Coarse layers merge 2 or 4 EM2 rows into one row.

.. list-table::
   :header-rows: 1

   * - Layer
     - Code
     - Rows × columns
     - Coarsening c
     - Cell indices in a lane frame
     - Bank offset
   * - EM2
     - 0
     - 16 × 32
     - 1
     - 0–15
     - 0
   * - EM1
     - 1
     - 16 × 32
     - 1
     - 16–31
     - 0
   * - HAD
     - 2
     - 8 × 32
     - 2
     - 32–39
     - 0
   * - PS
     - 3
     - 4 × 32
     - 4
     - 40–43
     - 0
   * - EM3
     - 4
     - 4 × 32
     - 4
     - 44–47
     - 16

Lane k carries column φ = k of every layer. Cell index c within a frame is the layer's first index plus the row, so cell (layer, row, φ) arrives on lane φ at index c = first(layer) + row. The same index c is also the cell's word address in its grid bank. The φ axis does not wrap: the board covers one φ sector, and cells outside the 32 columns or outside a layer's rows count as zero.

The electromagnetic group EM contains PS, EM1, EM2 and EM3. The hadronic group HAD contains the hadronic layer alone.

Regions
~~~~~~~

The grid is split into 8 regions for pileup and cuts: 4 η bands of 4 EM2 rows and 2 φ halves of 16 columns. Region r = 2·band + half, with band = η/4 and half = φ/16 for an EM2 cell. For a coarse cell at row ηl the band is ηl·c/4, so a PS or EM3 row is one band and a HAD row is half a band. A seed's region is the region of its EM2 cell.

Lane frame
----------

A lane runs at 600 Mb/s, so one event period of 1 µs carries 600 bits. The IDDRX2F gearbox delivers 4 bits per 150 MHz lane clock, so a frame is 150 words of 4 bits. Bits are sent MSB first, field by field.

.. list-table::
   :header-rows: 1

   * - Frame bits
     - Words
     - Field
   * - 0–7
     - 0–1
     - sync pattern 0xB4
   * - 8–11
     - 2
     - event tag (event number mod 16)
   * - 12–587
     - 3–146
     - 48 cells of 12 bits, cell c in words 3+3c to 5+3c
   * - 588–599
     - 147–149
     - CRC-12

A cell is ``{flag, code[10:0]}``. The flag is the front end's saturation mark.

The CRC is CRC-12 with polynomial x^12 + x^11 + x^3 + x^2 + x + 1 (0x80F), initial value 0xFFF, no reflection and no final inversion, computed MSB first over the 580 bits of tag and cells, which is exactly 145 gearbox words. The register is shifted one bit at a time as ``fb = crc[11] ^ bit; crc = (crc << 1) & 0xFFF; if fb: crc ^= 0x80F``.

Within one gearbox word the first bit on the wire is the word's MSB. The IDDRX2F output Q0 is the earliest bit, so the fabric word is ``{Q0, Q1, Q2, Q3}`` before the bit slip.

Energy code
-----------

The reference document (NeuralRinger on FPGA, section III.A) gives the cell energy as an 11-bit code that is widened for accumulation, without defining the code. We use a 3-bit exponent and an 8-bit mantissa, which keeps 8 significant bits up to 817 GeV.

.. code-block:: text

   e = code[10:8], m = code[7:0]
   E15 = m                      when e = 0
   E15 = (256 + m) << (e - 1)   when e > 0

E15 is 15 bits (maximum 32,704) with an LSB of 25 MeV. The code is monotonic, so a threshold on energy is a threshold on the code.

Decode and grid energy
----------------------

Each decode unit has one MULT18X18D. The gain and the layer weight are combined in fabric first, because the weight is a per-layer register and the gain a per-cell table word, and the DSP then multiplies the widened energy by the product.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Format
     - Source
   * - gain g
     - 12
     - unsigned, value/1024 (0 to 3.999)
     - gain table, one word per cell
   * - weight w
     - 8
     - unsigned, value/128 (0 to 1.992)
     - weight register per layer
   * - gw
     - 18
     - (g · w) >> 2, value/32768
     - fabric multiplier
   * - product
     - 33
     - E15 · gw
     - MULT18X18D
   * - grid energy G
     - 12
     - min(4095, (product + 2^17) >> 18), LSB 200 MeV
     - rounded to nearest, saturating

With g = 1024 and w = 128 the grid energy is (E15 + 4) >> 3. The grid energy is rounded rather than floored, because a floor would lose half an LSB per cell on average that the pileup estimate, which keeps the 25 MeV LSB, does not lose, and the subtraction would then take about 2 GeV too much from a core at a mean of 60 interactions. A cell with its flag set is written as G = 4095. A cell from a disabled lane, or a deskew word with an uncorrectable error, is written as G = 0, whatever its flag. The gain table and weights are loaded by the host. The gain table index of cell c on lane k is 48·k + c.

Grid store
----------

The grid has 32 banks. Each bank is one DP16KD block in 1K × 18 mode, which holds both buffers. A grid word is the 12-bit energy and 6 SECDED check bits.

Cell (layer, ηl, φ) is in bank (5·ηl + φ + offset(layer)) mod 32 at address 128·buffer + c, with c = first(layer) + ηl. Each decode cycle delivers one index c from all 32 lanes, and the 32 columns of one row land in 32 different banks. Any 5 × 5 window of one layer covers 25 different banks, because 5i + j takes 25 distinct values for i, j in −2 to 2. PS and EM3 windows are 2 rows × 5 columns each and sit 16 banks apart, so both fit in one read.

Every write goes to port A of the bank's block and every window read to its port B, so port A only writes and port B only reads. The grid has one window port, which reads one layer's window (or the PS and EM3 windows together) per cycle, so a seed takes four read cycles and an event 64 of its 90. A bank that holds no cell of a window, or whose cell lies outside the grid, reads a filler word at 128·buffer + 64 + 16·g + 15, with the group g 0 for EM2, 1 for EM1 and 2 for HAD, PS and EM3. Fillers hold zero and are rewritten with zero in the first three cycles after an event's first decoded row in which no row arrives, so an upset in a filler lasts no longer than one in a cell.

Event N writes buffer N mod 2 while buffer (N − 1) mod 2 is read. Every read is checked and corrected. A corrected word and an uncorrectable word are each counted, and an uncorrectable word reads as zero and sets the event's ECC error flag.

Seeds
-----

An EM2 cell at (η, φ) is a local maximum when G > seed_threshold, G is greater than its four preceding neighbours and G is not less than its four following neighbours. The scan index is s = 32·η + φ. The preceding neighbours are (η−1, φ−1), (η−1, φ), (η−1, φ+1) and (η, φ−1). The following neighbours are (η, φ+1), (η+1, φ−1), (η+1, φ) and (η+1, φ+1). A neighbour outside the grid has G = 0.

Two horizontally adjacent cells cannot both be maxima, so at most 16 maxima exist per row and at most 128 in the layer. The seeds are the 16 maxima with the highest G, ordered by G descending and, for equal G, by s ascending. Seed i goes to candidate engine i mod 8, so engine e owns seeds e and e + 8 and takes their window parts in cycles 4e to 4e + 3 and 4e + 32 to 4e + 35 after win_start. The number of maxima past 16, n_lost = max(0, n_max − 16), is 7 bits wide and goes into the event's status word.

Windows and sums
----------------

Each seed at EM2 position (η0, φ0) has a window of 5 columns (φ0 − 2 to φ0 + 2) in every layer. The window rows of a layer with coarsening c are ηl = floor((η0 − 2)/c) + i for i = 0 to n_rows − 1, with n_rows = 5, 3 and 2 for c = 1, 2 and 4. These are exactly the rows that overlap EM2 rows η0 − 2 to η0 + 2.

The distance of a window cell is d² = Δη² + Δφ² in EM2 units, with Δφ = φ − φ0. For a row covering EM2 rows ηl·c to ηl·c + c − 1, Δη is zero if η0 is in that range and otherwise the distance from η0 to the nearest covered row. d² is never above 8.

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Reset
     - Rule
   * - core_d2
     - 4
     - 2
     - a cell is in the core when d² ≤ core_d2
   * - iso_d2
     - 4
     - 8
     - a cell is in the isolation ring when core_d2 < d² ≤ iso_d2

For each group g (EM or HAD) the engine forms the core sum C_g and the ring sum I_g over in-grid cells, and the counts n_core_g and n_iso_g of in-grid window cells of the group's layers in the core and in the ring. The widest sum is 70 cells of 4095, so sums are 19 bits.

Pileup subtraction
------------------

The pileup density ρ of the seed's region and of each group is a 16-bit value in grid LSB/16 per cell (see the pileup section). The subtracted sums are

.. code-block:: text

   C'_g = max(0, C_g − ((ρ_g · n_core_g) >> 4))
   I'_g = max(0, I_g − ((ρ_g · n_iso_g) >> 4))

Ratios, calibration and cuts
----------------------------

.. code-block:: text

   core  = C'_EM + C'_HAD
   ring  = I'_EM + I'_HAD
   E_T   = min(4095, (core · calib[r]) >> 10)
   iso   = 255                                  when core = 0
           min(255, floor(ring · 256 / core))   otherwise
   emf   = 0                                    when core = 0
           min(255, floor(C'_EM · 256 / core))  otherwise
   pass  = E_T ≥ et_min[r] and iso ≤ iso_max[r] and emf_min[r] ≤ emf ≤ emf_max[r]

calib is 12 bits, value/1024. E_T has the grid LSB (200 MeV). The ratios are exact floor divisions, done in each engine by trial multiplication on one MULT18X18D (see the engine notes under unit details). The candidate's saturation bit is set when any in-grid core cell of any layer has G = 4095.

Pileup estimate
---------------

The pileup history outlives the event, so everything that feeds it is protected. The quiet sums are formed from the SECDED-corrected deskew words through a triplicated path, never from the decode outputs. The rule is that a single flip-flop upset anywhere between the deskew EBR and the history write is masked:

- The deskew reader's port B address and strobe, its read pipeline (issue, index and status strobes and the aligned flag) and the lane-bad flags that decide a push are triplicated registers. The lane-bad flags pass two of them, the first beside the status check, which also feeds the decode path's status word, and the second, loaded a cycle later, towards the pileup, so the check's logic and the long wire to the pileup fall in different cycles. The status check takes its tag from a triplicated register of the reader's state that is loaded with the tag of the event being read at its last phase.
- The corrected words go into three copies of a register, and the quiet widening works on the vote of the three. The widening output goes into three copies again, and each copy sums its own quiet cells.
- Each copy keeps its band sums in a 16-word LUT RAM with one side for the event in flight and one for the last complete event. The three copies are voted at the push, so an upset in one copy spoils only that copy until its next event.
- The reader's cell and status registers of the decode path are single and feed only the decode units and the formatter, because an upset there spoils only the event in flight. The decode path's lane-bad word is the exception and comes from the first triplicated lane-bad register.

A cell is quiet when its lane is enabled, its flag is clear, its deskew word had no uncorrectable error and its code is below the ceiling of its group (ceiling_em and ceiling_had, 10 bits, so a quiet code is below 1024 and a quiet E15 is below 2048). In each deskew read cycle all 32 lanes deliver one index c of one layer and one row, so the quiet cells of that cycle belong to one band and two halves. For each half h:

.. code-block:: text

   S_h  = sum of E15 over the quiet cells of lanes 16h to 16h + 15
   Q[band][h][group] += (S_h · w[layer]) >> 7

Q is 20 bits and saturates. After the event's status words are read, the two Q values (EM and HAD) of every region whose half had no bad enabled lane in the event are pushed into that region's history. A region whose half had a bad lane keeps its history unchanged for that event.

Each region and group keeps the last W = 15 pushed values. The history starts at zero. The density used by event N is computed from the history after the pushes of events up to N − 1:

.. code-block:: text

   median = the 8th smallest of the 15 values
   ρ      = min(65535, (median · f[r][g] + 2^15) >> 16)

f is a protected 16-bit factor per region and group, loaded by the host. It carries the region's mean cell gain and its quiet-cell count, so that ρ is in the same units as the grid: for a mean gain of a (as a real number) and n cells in the region and group, f = round(a · 2^17 / n). With f set this way, a flat pileup of x E15 units per cell subtracts within one LSB of the core sum. The factor replaces the fixed reciprocal of the plan, because the quiet path has no gain, while the grid does. The density is rounded, because a floor with f rounded down loses up to 1/16 LSB per cell, which is 2 LSB over a 30-cell core. The density is the group's mean per cell, so EM layers with different weights or pileup levels are subtracted at their mean. The history is written at entry p of the region's pointer, which then advances modulo 15 from 0.

The history sits in four tables of one EBR each. Table t holds the regions of half t mod 2 in bands 2·(t div 2) and 2·(t div 2) + 1, at word {band mod 2, group, entry}. After an event's status the eight push cycles each write both halves of one band and group, and the median reads of the four tables follow on port B under the remaining pushes. One median unit per table selects the 8th smallest of 15 values in 15 cycles, so the 16 medians take four passes.

Candidate words and output frame
--------------------------------

An output frame has the input framing: sync 0xB4, tag, 48 words of 12 bits and the CRC-12 over tag and words. Output lane e carries seeds e and e + 8.

.. list-table::
   :header-rows: 1

   * - Words
     - Content
   * - 0–3
     - candidate of seed e, or four no-data words
   * - 4–7
     - candidate of seed e + 8, or four no-data words
   * - 8
     - event status word
   * - 9–47
     - no-data words

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 11:10
     - Bits 9:0
   * - no-data
     - 00
     - 0x05A
   * - candidate 0
     - 01
     - η[3:0], φ[4:0], sat
   * - candidate 1
     - 10
     - E_T[11:2]
   * - candidate 2
     - 10
     - E_T[1:0], iso[7:0]
   * - candidate 3
     - 10
     - emf[7:0], 2'b00
   * - status
     - 11
     - late, bad_lane, ecc_err, n_lost[6:0]

A candidate is sent only when it exists and passes. When any enabled lane is bad in an event, all candidate words of that event on every output lane are no-data words and the status word carries bad_lane. A lane is bad in an event when it is not aligned, its status word is missing, its tag differs from the expected tag or its CRC failed. A frame whose result has not reached the output buffer when it is due is sent with no-data words and a status word with only late set, and the late result is counted. While the outputs are not aligned, every word of every frame, the status word included, is the no-data word.

Latency
-------

The latency is the time from the last bit of event N's frame on a side's reference input lane, at the input pad, to the first bit of output frame N on that side, at the output pad. Its nominal value is L = 1,380 bit periods (2.300 µs), and it is the same for every event and every output lane of a side. The side's reference lane is its lowest-numbered enabled lane that was locked at alignment.

The time Δ is measured from the start of the last input bit to the start of the first output bit. The transmitter corrects the reference lane's bit slip but not the delay of its DELAYF, so Δ follows the tap that the eye search centres. With the receive lag of the transmitter notes,

.. code-block:: text

   Δ = L − T + tap · 25 ps + s + t_co

T is the bit period and s the time from the start of the delayed last bit to the edge-clock edge that samples it (0 ≤ s < T, near T/2 after the eye search). t_co is the ODDRX2F's clock-to-output delay. The tap step of 25 ps and t_co of 50 ps are those of the behavioural models, and the device figures were not checked. Over the 128 taps (0 to 3,175 ps, 1.905 T) Δ therefore lies between L − 1 and L + 2 bit periods, 1,379 to 1,382 bit periods (2.298 to 2.303 µs). It is fixed by the reference lane's input phase, which sets the tap, and far below the 3 µs of the requirement. A testbench checks on every frame that Δ lies within L − 1 and L + 2 bit periods and within a quarter of a bit period of its first value on each side.

The output frame counter of each side runs modulo 150 lane clocks and is phase-set at alignment from the reference lane's frame end. The word phase alone would let the latency move with the receiver's bit slip, because the slip decides where inside a lane clock the frame's last bit falls. The transmitter therefore delays its bit stream in fabric, ahead of the ODDRX2F, by a number of bits taken from the reference lane's bit slip, so that the sum is constant in bits. A later loss of the reference lane does not move the output phase.

The transmitter never cuts a frame of its own. It decides at each frame boundary whether the next frame goes out or the line is held low, and the output phase is set only while the line is low. The line stays low after a lane reset is released, and from the end of the frame in flight when the side becomes aligned, until at least one whole frame time has passed and, after a phase set, a whole frame time from the set. Frames then start at a frame boundary of the new phase. A 600-bit window that holds the end of one frame therefore never reaches the start of another phase, so a receiver that hunts for a sync with a good CRC finds the first whole frame of the new phase and no window that joins two phases. The counts of a frame held off the line are dropped with it. Only the reset itself cuts a frame, because it is asynchronous. The frame in flight then ends where the reset lands, and it is followed by the rest of the reset and about two frame times of low line.

Latency budget
~~~~~~~~~~~~~~

The budget below runs from the last bit of event N on the processing reference lane. The release point is 25 cycles after that lane's frame start, so the status words are read 114 cycles (1.267 µs) after the frame start, 0.27 µs after its end.

.. list-table::
   :header-rows: 1

   * - Step
     - Ends after the last input bit
   * - status words read at p = 89
     - 0.27 µs
   * - last grid write (cell 47 read at p = 88, decoded at p = 95, written at p = 99)
     - 0.38 µs
   * - window reads of 16 seeds (64 cycles from win_start at p = 110)
     - 1.20 µs
   * - result of seed 15 (33 cycles after its part-3 window, p = 206)
     - 1.57 µs
   * - formatter and output buffer write (20 cycles after the 16th result)
     - 1.80 µs
   * - transmitter reads the slot (30 lane clocks before its frame)
     - 2.10 µs
   * - output frame start, L
     - 2.30 µs

The other side's reference lane can lead the processing reference lane by the full skew of 0.1 µs, so the output buffer is written at least 0.2 µs (18 processing cycles) before the transmitter reads it. The single window port moves the last result 32 cycles later than two ports did, and with the earlier L of 1,200 bit periods the last write would come 0.1 µs after that read. L is therefore 1,380 bit periods, 0.7 µs inside the 3 µs requirement.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Use
   * - clk_bc
     - 40 MHz
     - LVCMOS25 pin on a PLL input
     - reference of the lane PLLs and the processing PLL
   * - eclk_l, eclk_r
     - 300 MHz
     - lane PLL of each side (VCO 600 MHz) through ECLKSYNCB
     - IDDRX2F, ODDRX2F
   * - clk_lane_l, clk_lane_r
     - 150 MHz
     - CLKDIVF /2 of the side's edge clock
     - lane receivers, transmitters
   * - clk_proc
     - 90 MHz
     - processing PLL (VCO 720 MHz)
     - deskew reads, decode, grid, seeds, engines, pileup, output buffers
   * - clk_ctrl
     - 40 MHz
     - processing PLL through a DCCA gate
     - configuration, counters, scrub pacing, host bus
   * - clk_eth_rx
     - 125 MHz
     - PHY RXC on a PCLK pin
     - RGMII receive
   * - clk_eth
     - 125 MHz
     - Ethernet PLL from the PHY's 125 MHz reference
     - RGMII transmit, host protocol
   * - clk_mon
     - 62 MHz
     - OSCG (310 MHz / 5)
     - clock monitor, reset controller

One event is exactly 40 bunch clocks, 150 lane clocks and 90 processing clocks. The lane and processing clocks share a reference but not a VCO, so every crossing between them is asynchronous.

Event timing and deskew
-----------------------

The processing domain runs one event strobe with a period of 90 cycles. After the release point, all 32 deskew readers read cell k of the same event at phase floor(15k/8) (cell 47 at phase 88) and the status word at phase 89. Cells are read while the frame is still arriving.

Cell k is complete at the receiver at word 6 + 3k of its frame, so cells arrive every 20 ns while reads average 20.8 ns. The floor makes cell 1 the tightest, with 8.9 ns less slack than cell 0, and the status word the loosest. The release rule and the routed-delay bound therefore use cell 1 and the status word.

The largest lane skew is 100 ns: every lane's frame start lies within 100 ns of every other lane's. The reader sees no enabled lane until cfg_valid, the first whole configuration copy after its reset. It aligns once every enabled lane is locked, or 200 events after its reset with at least one enabled lane locked, whichever comes first. While an enabled lane is not locked, every event is flagged bad_lane, so waiting loses only the status words of those events. The alignment controller measures the frame start of the reference lane (the lowest-numbered enabled locked lane) against the event strobe and sets the release point D_rel = 25 processing cycles after it. That covers the skew, the write of cell 1, the synchronizer and the fabric register that carries each read word from its EBR to the check, so a lane that locks later needs no new alignment to join as long as it is within the skew.

Each lane writes its cells into its own deskew EBR at address {frame_counter[3:0], c[5:0]} and its status word at c = 48. The frame counter is the lane's own protected counter, loaded from the received tag when the lane locks and reloaded after four consecutive frames with a good CRC whose tags all disagree with it. The reader compares the tag in the status word with the expected tag and writes the status word back as invalid after reading it, so a slot that was not rewritten reads as missing. The 32 blocks lie in the EBR rows across the die, so each read word leaves its block's output register into a register of its own in the fabric, and the SECDED check and the streams start from that register. The port B address therefore leads rd_issue by two cycles, and a read word reaches the check three cycles after its address.

Lane receiver
-------------

.. list-table::
   :header-rows: 1

   * - State
     - Action
     - Exit
   * - SEARCH
     - sweep the DELAYF in steps of 4 taps over 128 taps, two frames per step, marking a step good when sync is found at the same bit and word position in both frames and both CRCs are good
     - centre of the longest good run, to LOCKING
   * - LOCKING
     - hunt the sync at every bit slip and word position, after a lock loss only once the reload is over
     - sync at one position in 3 consecutive frames, to LOCKED; 8 frames of line activity without a sync, to SEARCH
   * - LOCKED
     - write cells and the status word every frame
     - 4 consecutive frames with sync missing or CRC bad, to LOCKING after reloading the DELAYF

A single bad frame is flagged and counted but leaves the tap alone, because reloading the DELAYF steps it from its default through every tap between and would spoil the next event too. Four consecutive bad frames mean a wrong tap (an upset in the I/O cell or a drift), so the DELAYF is reloaded from the voted tap and the reload is counted. An upset of the tap held in the I/O cell in frame U spoils frames U to U + 3. When the fourth of them fails its CRC, the loss is found at word 1 of frame U + 4, the DELAYF has settled within frame U + 6, frames U + 7 and U + 8 give the sync map and the anchor, and frame U + 9 is the first written again, so at most 9 events are spoiled. When the fourth has no sync, the loss is found a frame earlier and 8 events are spoiled. This limit stays listed, because the tap in the I/O cell can be neither triplicated nor read back.

Lane status per frame
~~~~~~~~~~~~~~~~~~~~~

The model follows the receiver at frame level with the rules below, which the RTL must produce exactly when the tap is right and frames start at frame boundaries.

- A dead line shows no transitions, so a LOCKING lane on it stays in LOCKING and never starts an eye search. The rules below assume that.
- A LOCKING lane counts consecutive frames with sync. At the third it becomes LOCKED, loads its frame counter from that frame's tag and writes that frame. A frame without sync clears the count.
- A LOCKED lane writes every frame period into slot frame_counter mod 16 and then increments the counter. A missing frame writes nothing. A frame with sync writes its cells and a status word with its tag and CRC result.
- A LOCKED lane counts consecutive bad frames (missing sync or failed CRC). At the fourth it reloads the DELAYF and returns to LOCKING.
- A lane that returns to LOCKING ignores the next three frames when the fourth bad frame had a sync (its CRC failed) and the next two when it had none, whatever they hold, and only then counts frames with sync. With good frames from then on, its first written frame is the sixth after a fourth bad frame with a failed CRC and the fifth after a missing one, at every tap.
- A LOCKED lane counts consecutive frames with a good CRC whose tag differs from its counter. At the fourth it writes that frame at the old counter and continues from the received tag plus one.
- The reader of event n reads slot n mod 16 of every lane, cells first, then the status word, which it invalidates. The lane is good when the status word is valid, its tag equals n mod 16 and its CRC was good. Cells are used as read, so a bad lane's stale cells still reach the grid, the seed finder and n_lost, while its candidates are replaced by no-data words.
- The fourth bad frame is still written (when it has a sync), and the counter still advances.
- Any frame that is not a good-CRC tag mismatch clears the tag-mismatch count.
- The frame that completes a lock is handled as a LOCKED frame, so a CRC failure in it is the first bad frame.
- Slots start with zero cells and invalid status words.

Resets
------

Each domain has its own reset, asserted asynchronously and released synchronously by the reset controller in clk_mon.

.. list-table::
   :header-rows: 1

   * - Domain reset
     - Effect
   * - lane (one side)
     - receivers return to LOCKING from their stored taps, transmitters hold the line low for about two frames and then send no-data frames until realigned, deskew slots are stale and read as missing
   * - proc
     - event strobe and alignment restart, pileup history is kept (it is a table), densities restart from the history, outputs send no-data until the next alignment, which waits for the first whole configuration copy (cfg_valid)
   * - ctrl
     - configuration returns to its defaults, counters clear, tables are kept. The flash select rises at once and the flash protect bit is set. The MDIO master clocks one released frame (32 µs) before it takes a command.
   * - eth
     - the MAC and protocol engine restart, an in-flight request is dropped without a reply

No port accepts a transfer while the logic behind it is in reset. The host bridge answers 'unavailable' for every address behind a domain in reset.

The reset controller synchronizes each domain reset into its destination clock, and most units take that reset. ``rst_proc`` leaves its synchronizer through a DCCA onto a global network and reaches the whole processing domain, the deskew reader and the engine array included. nextpnr times a reset release like any other path, and a release net on general routing reaches the far side of the die only with delays above the clock period. The lane array and the transmitters therefore take the controller's clk_mon level (``reset_asserted``) into a synchronizer of their own (``reset_sync``, three copies of two flip-flops and a voter). The wire from clk_mon then carries only the asynchronous assertion, which nextpnr reports as a clock crossing and does not check against a period, and each unit's release is timed from its own stage. Note that the placer still puts these stages beside the clk_mon source, so the timed wire from a stage to its voter can remain long (runs/24). Each receiver samples its side's clk_mon level with one clk_mon flip-flop per copy of its synchronizer and then synchronizes it four flip-flops deep. The floorplan binds these flip-flops beside the lane's input pin, so the long wire from the reset controller is a clk_mon path and the crossing into the lane clock starts beside the receiver. The one flip-flop per side that nextpnr's packer pairs with the level's voter LUT stays with that LUT (doc/flow.rst, Floorplan). A receiver enters reset up to one clk_mon period (16.1 ns) after its side's stage and leaves it 2 to 5 lane clocks after that stage, without a timed net from it. The engine front ends and the engines release once more through a stage of their own, fed by ``rst_proc``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Synchronizer
     - Released
   * - lane array, one side
     - one per side, from the clk_mon level
     - with the domain reset
   * - transmitter, one side
     - one per side, from the clk_mon level
     - with the domain reset
   * - deskew reader
     - none, takes ``rst_proc``
     - with the domain reset
   * - engine array
     - none, takes ``rst_proc``
     - with the domain reset
   * - lane receiver
     - one per lane, a clk_mon flip-flop per copy and four deep, from its side's clk_mon level
     - 2 to 5 lane clocks after the domain reset
   * - engine front end
     - one per front end, from ``rst_proc``
     - 2 clk_proc cycles after the domain reset
   * - candidate engine
     - one per engine, from ``rst_proc``
     - 2 clk_proc cycles after the domain reset

Every synchronizer of one level resolves the falling edge on its own, so a unit with a synchronizer of its own can leave reset one destination cycle before or after the rest of its domain. None of these units takes a transfer from another unit in its first cycles. After a proc reset the deskew reader starts again from WAIT and issues no read before it is aligned, so no window reaches an engine in its first cycles. The receivers start from LOCKING and send no frame end before they lock, and a transmitter holds its line low for at least a frame after its release. The added cycles are far shorter than the GAP of 64 clk_mon cycles between the domain releases, so the domains are still released in the order ctrl, proc, lanes. A receiver loads its DELAYF 7 lane clocks after the lane reset is released.

A synchronizer of a level or toggle whose source lies outside the domain being reset has no reset when nothing reads it in the first cycles after the release. It keeps sampling through the reset, so after the release it shows the current level at once, where a reset synchronizer would show its reset value for two cycles.

- The deskew reader's locked levels, frame-start toggles and reference frame counter, and its group select copies. WAIT ignores them, and toggle_last follows the toggles from the first cycle, so no stale edge reaches MEASURE. The locked levels pass one more plain register beside the reader's state logic before WAIT reads them, so a lock reaches the alignment decision three cycles after the lane's level changes. The reader can leave WAIT two cycles earlier than with reset synchronizers, so an alignment whose reference frame start falls into those two cycles is made one event earlier.
- The two transmitter-count toggles in clk_proc and their edge detector. The detector follows the toggles through the reset, so a toggle left at 1 does not count the held counts of a frame again after the release.
- The control-side synchronizers of the configuration copy (acknowledge, retry level and the two proc notices). The first clk_ctrl cycle after a ctrl reset parks the request at the acknowledge and takes the retry level, so these must show the current levels in that cycle.
- The receiver's seven stored-tap synchronizers and its stored-valid synchronizer. They are read only at the reload that ends INIT, after the release.
- Every synchronizer of the control register file. A host word reaches the register file no earlier than the second clk_ctrl cycle after the release, when a reset synchronizer has settled as well, and a scrub request comes no earlier than the scrub interval. The initialization stores each counter's current toggle level. The register that delays the locked level for the tap store keeps its reset, so no tap is stored while clk_ctrl is in reset.

The toggles that the control counters count (the five event toggles of every receiver and the seven toggles of global_event from the processing and lane domains) have no reset and keep their level through every domain reset, so a reset never shows as an event.

Synchronizers of handshakes (the bridge request, the table request and the configuration copy's request) keep their reset, because their reset value is part of the handshake.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
     - Method
     - Bound
   * - lane, proc
     - deskew EBR words
     - timing, tag check, invalidated status word
     - cell 1 and the status word written at least 10 ns before they are read, for a lane up to 100 ns after the reference
   * - lane, proc
     - frame-start toggle and locked level per lane
     - sync_bit
     - 2 to 3 cycles, covered by D_REL
   * - proc, lane
     - output EBR words
     - timing, tag check, invalidated header
     - written at least 0.2 µs before they are read
   * - proc, lane
     - aligned level
     - sync_bit
     - quasi-static
   * - ctrl, proc
     - configuration copy
     - request and acknowledge, host writes held while a copy is in flight or a swap is waiting
     - bus stable while sampled
   * - proc, ctrl
     - staging retry level
     - sync_bit, an event ahead of the acknowledge
     - one retry per aborted swap
   * - ctrl, proc
     - table requests and replies
     - toggle handshake, data held until acknowledged, request fields captured in clk_proc
     - one request in flight, fields stable for two clk_proc cycles before the capture
   * - lane, ctrl
     - counter event toggles, locked level, voted tap
     - sync_bit and edge detect; tap sampled while locked
     - at most one event per microsecond per source
   * - ctrl, lane
     - stored tap
     - quasi-static, read after the lane reset is released
     - stable during the lane reset
   * - eth_rx, eth
     - received bytes
     - asynchronous FIFO with Gray pointers
     - FIFO depth
   * - eth, ctrl
     - host bus words
     - toggle handshake
     - one word in flight
   * - proc, mon
     - activity toggle
     - sync_bit
     - loss seen within 2 µs
   * - mon, every domain
     - resets
     - asynchronous assert, synchronous release in the destination, in the receivers after one clk_mon flip-flop
     - 2 destination cycles, one more when the level falls close to an edge, 2 more in the front ends and engines. A receiver enters reset up to one clk_mon period after the level and leaves it 2 to 5 lane clocks after its side's stage (Resets)

A lane reset drops the locked level and the voted tap together, and each bit has its own synchronizer. The register file therefore stores the synchronized tap only in a cycle in which the synchronized locked level is high in that cycle and the one before and the synchronized notice of the side's lane reset is low, and because the notice comes 8 clk_mon cycles (130 ns) before the reset, a tap that changes with the reset is never stored.

Recovery after a clock or lane loss
-----------------------------------

When the clock monitor sees a PLL unlock or clk_proc stop, it gates clk_ctrl off and holds the lane and processing domains in reset. Configuration, counters and stored taps live in clk_ctrl and survive. When the locks have been stable for the settling time, clk_ctrl is re-enabled, the processing domain is released and then the lane domains. The receivers relock from their stored taps, the reader aligns once every enabled lane is locked or 200 events after the proc release, and the transmitters phase-set, sending no-data frames until then. The configuration is copied again from clk_ctrl after the proc release, and no event runs before that copy is whole (cfg_valid).

The table gives the time of each step from the last of the three PLL locks (lock_proc, lock_lane_l, lock_lane_r), once with every enabled lane back and once with an enabled lane that stays dead. The recovery time is the first output frame of an event read on the restored configuration.

.. list-table::
   :header-rows: 1

   * - Step
     - Every enabled lane back
     - An enabled lane dead
   * - settling time after the locks, clk_ctrl enabled
     - 50 µs
     - 50 µs
   * - proc released (64 clk_mon cycles), lane domains released (64 more)
     - 51 µs, 52 µs
     - 51 µs, 52 µs
   * - DELAYF reload from the stored tap and relock, up to 6 frames
     - 58 µs
     - never, for the dead lane
   * - whole configuration copy (67 words, one per 19 clk_ctrl cycles after the proc release), cfg_valid
     - 83 µs
     - 83 µs
   * - reader starts to align (cfg_valid and every enabled lane locked, or 200 events after the proc release)
     - 83 µs
     - 251 µs
   * - reader aligned (reference frame start, then one event not read), up to 3 events
     - 86 µs
     - 254 µs
   * - recovery: first aligned output frame, 1 to 4 frames after the side alignment, carrying an event read on the restored configuration
     - 90 µs
     - 258 µs, with no-data candidates while the lane is dead

The reader sees no enabled lane until cfg_valid, so it cannot start before the copy is whole, and every event it reads after a recovery uses the configuration as written. The top-level clock-loss test measured 89.4 µs from the clock's return to the first aligned output frame at commit b201121. A lane that returns without a stored tap searches its eye first (up to 195 µs), so the 200-event limit also bounds its case. The PLL lock time is not in the table. The device data sheet's figure is assumed to be 15 ms and was not checked here, which alone exceeds the 1 ms requirement by a factor of 15, so the requirement cannot be shown met with that figure. This gap is listed in the known issues. A lost lane alone needs no PLL lock: it is good again from its third frame after it returns, or from the fifth frame after its fourth missing frame if it returns sooner, and the outputs carry no-data candidates until then.

Configuration flash and fallback
--------------------------------

The device configures itself from a 128 Mbit SPI flash on the configuration pins. The flash holds a working image at address 0 and a golden image at 4 MiB, and its last page holds a jump table that points at the golden image. ecpmulti writes the images uncompressed. A small design packed this way for the device is 1,927,725 bytes (packing test in ``flow/tests/test_multiboot.py``). The full design adds its block RAM contents, which we have not measured, and each slot holds 4 MiB. ``flow/multiboot.mk`` builds the flash image with ecppack and ecpmulti, and ``flow/check_multiboot.py`` checks the layout below in every build.

.. list-table::
   :header-rows: 1

   * - Flash address
     - Contents
     - Next address in the image
   * - 0x000000 – 0x3FFFFF
     - working image, behind 256 bytes of 0xFF
     - 0x400000
   * - 0x400000 – 0x7FFFFF
     - golden image, behind 256 bytes of 0xFF
     - 0x000000
   * - 0x800000 – 0xFEFFFF
     - free
     -
   * - 0xFFFF00 – 0xFFFFFF
     - jump table: preamble and a jump to 0x400000
     -

At power-up the configuration engine loads the working image from address 0. When that load fails, for example on a CRC error after an interrupted update, the engine reads the jump table at the top of the flash and loads the golden image from 0x400000. The next address of each image is the one that a reload started from the running image (PROGRAMN or a refresh) goes to, so a reload from the golden image starts the working image again.

We take this behaviour from the bitstream options of ecppack and ecpmulti and from the jump table that ecpmulti writes. The fallback itself happens inside the configuration engine and cannot be simulated here, so it is unverified. Only the layout of the flash image is checked.

The host updates the working image through the SPI flash master (see the interface document): it erases the 64 KiB blocks 0x00 to 0x3F, programs the image page by page with a read-back compare of each page, and then starts a reload. The master refuses erase and program in the golden slot and in the block of the jump table while its protect bit is set, which it is after every ctrl reset, so a software fault in the host cannot remove the fallback. Rewriting the golden image needs protect cleared first.

Upset protection
----------------

Protected state is every control machine, configuration register, counter, lane-alignment register and event-timing counter, and the quiet-sum path. Each protected bit is three flip-flops, each reloading every clock from its own majority voter of all three, so an upset is gone one cycle later.

The quiet-sum path from the deskew EBR to the history write is protected in three ways (see the pileup section). The reader's port B address, read pipeline and lane-bad flags are triplicated registers as above. The register of corrected words ahead of the quiet widening is three copies that reload every cycle and are voted where they are used, and its upsets are masked but not counted. The quiet copies after the widening run without voters and are voted at the push. A difference between the copies is counted once per push, in the first of its eight write cycles that shows it. One upset can change two pushed words of a copy, because an upset of the cell index moves the cell's energy into another band or group, and it still gives one count. Each voter is its own kept module (``tmr_voter``), so synthesis cannot merge the three. Every table EBR (gains, pileup history) carries SECDED with a scrubber that writes corrected words back. Deskew, grid and output EBRs carry SECDED on data in flight. The deskew and grid EBRs are read through the output register of the block itself, so the check of a read word also covers an upset in that register. The deskew words then pass one more register in the fabric, still coded, before the reader's check, so the check covers that register too. Pipeline registers are not protected, and an upset there spoils only the event in flight.

SECDED is a Hamming code with an overall parity bit. For 12 data bits there are 5 Hamming bits and one parity bit (18 bits). The code of all-zero data is all zero, so an EBR initialised to zero holds valid words.

The Hamming positions run from 1. Check bit i sits at position 2^i, and data bit j takes the j-th position (from 0) that is not a power of two, so 12 data bits take positions 3, 5, 6, 7, 9 to 15 and 17. A stored word is ``{parity, check[4:0], data}``. Check bit i is the XOR of the data bits whose position has bit i set, and parity is the XOR of all data and check bits. The same code with 5 check bits serves every data width up to 26 bits.

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Overall parity
     - Result
   * - 0
     - even
     - clean
   * - 0
     - odd
     - parity bit flipped, data good, counted as corrected
   * - power of two
     - odd
     - check bit flipped, data good, counted as corrected
   * - data position
     - odd
     - that data bit is corrected and counted
   * - other non-zero
     - any
     - uncorrectable, counted

Unit boundaries
---------------

The processing domain is scheduled from the event phase p (0 to 89) after the release point. The units talk through the streams below, and each consumer relies only on the valid strobes and indices, never on a fixed distance from p.

.. list-table::
   :header-rows: 1

   * - Stream
     - From, to
     - Signals
     - Contract
   * - read issue
     - deskew reader to deskew EBRs and gain arbiters
     - ``rd_issue``, ``rd_idx[5:0]``, ``rd_issue_next``, ``rd_idx_next[5:0]``
     - high at p = floor(15k/8) with rd_idx = k; every gain arbiter reads cell k of both its lanes in that cycle; rd_issue_next and rd_idx_next are the same one cycle earlier, from the reader's pipeline, and a proc reset clears both
   * - cell stream
     - deskew reader to decode, pileup, spy
     - ``cs_valid``, ``cs_first``, ``cs_idx[5:0]``, ``cs_cell[32][11:0]``, ``cs_uncorr[32]``
     - exactly 2 cycles after rd_issue, aligned with the corrected gain words
   * - event status
     - deskew reader to pileup, grid, formatter
     - ``st_valid``, ``st_lane_bad[32]``, ``st_tag[3:0]``, ``st_ecc_err``, ``st_aligned``
     - one pulse per event after the status words at p = 89
   * - gain words
     - gain arbiters to decode
     - ``gain[32][11:0]``, ``gain_uncorr[32]``
     - aligned with the cell stream
   * - decoded cells
     - decode to grid and seed finder
     - ``dv_valid``, ``dv_first``, ``dv_idx[5:0]``, ``dv_energy[32][11:0]`` (index is φ)
     - fixed latency after the cell stream
   * - seeds
     - seed finder to grid sequencer
     - ``sd_valid``, ``sd_seed[16]`` (seed_t), ``sd_lost[6:0]``
     - one pulse per event, before p = 89 of the same period
   * - windows
     - grid sequencer to engines
     - ``win_start``, ``win_valid``, ``win_seed[3:0]``, ``win_part[1:0]``, ``win_cells[32][11:0]``, ``win_ecc_err``
     - seed s, part q in cycle 4s + q after win_start, in the period after the event's writes; rotated order p = (bank − base) mod 32, out-of-grid cells zero
   * - densities
     - pileup to engines
     - ``density[8][2][15:0]``
     - changes only at st_valid, and then holds the density of the event whose status just arrived
   * - results
     - engines to formatter
     - ``res_valid``, ``res_seed[3:0]``, ``res`` (cand_t)
     - every seed index 0 to 15 once per event, valid or not
   * - output slots
     - formatter to output EBRs to transmitters
     - slot {tag, word}, 10 words per lane: words 0 to 8 of the frame and a header {valid, tag}
     - the transmitter invalidates the header after reading it

Part 0 carries the EM2 window, part 1 the EM1 window, part 2 the HAD window (positions 0 to 14) and part 3 the PS window (positions 0 to 9) with the EM3 window (positions 16 to 25). The base bank of a layer's window is (5·floor((η0 − 2)/c) + φ0 − 2 + offset) mod 32, with PS's offset used in part 3.

Unit details
------------

The rules below were settled while the units were built. They fix what the unit boundaries leave open.

Lane receivers
~~~~~~~~~~~~~~

- Random cell data contain the sync pattern about twice per frame, so a lane that is not LOCKED writes the sync flags of all four bit slips into indexes 54 to 63 of every deskew slot, at an address taken from the word position, and reads them back one frame later through port A's output register and one register in the fabric. The map is used only after the tag word has passed three times since the lane left LOCKED. Twice would cover the rewrite of every entry, but the reload after a lock loss may move the DELAYF until word 87 of the second frame after the one in which the loss was found, and a map entry written at a partial tap can move the first anchor by a frame, depending on the tap and the bit phase. With the third wrap, the first map that can be used after a lock loss is always written at the final tap, so the relock takes a fixed number of frames. A map entry counts as the first of the three frames that LOCKING needs, and the current frame and the next must show the sync at the same position at the final tap.
- An eye-search step lasts until it is found good or until the sixth frame wrap after the delay has settled, so a full search takes at most about 29,200 lane clocks (195 µs). The centre tap is 4·e − 2·n + 2 for the longest run of n good steps ending at step e, and a later run replaces the best one only when it is strictly longer. With no good step the old voted tap is kept.
- A DELAYF reload is LOADN for one clock, then one MOVE clock and two settle clocks per tap, so it takes 3 + 3·tap lane clocks, at most 2.6 µs. It starts one lane clock after the frame that completes the fourth bad frame, and a lock loss always reloads.
- A missing sync counts as a bad frame at that frame's word 1, a CRC failure at the next frame's word 1. A bad frame clears the tag-mismatch count.
- The event toggles and the frame-start toggle are not reset by a lane reset, so a reset never shows as an event. The stored tap is read 4 clocks after the lane reset is released.
- A lane counts in an event only if its frame start lands within 12 processing cycles of the reference lane's arrival phase, so a lane more than about 155 ns late is flagged bad rather than read stale. This check runs every event, so a lane that locks late joins by itself.
- The first event read after alignment is the second frame after the measured one, and the expected tag is the measured frame counter plus one.
- The status word of slot (expected − 1) is written invalid at phase 1, between the reads of cells 1 and 2. While not aligned, port B writes every status word invalid in turn, in the blocks of the lanes that are not locked.
- A locked lane writes its own status words, and a port B access of a status row in the clock of that write would be undefined. Until reading starts, port B of a locked lane therefore takes index 49 of the swept slot, which no lane writes. A locked lane rewrites each slot every 16 frames, so at the alignment its slots hold frames of its current lock rather than invalid status words. The select comes from the reader's locked synchronizers, which are not triplicated, and the triplicated aligned flag holds it off once reading starts.
- st_valid comes at phase 2 of the next event period, in the cycle of that event's first cs_valid.

Decode, grid and seeds
~~~~~~~~~~~~~~~~~~~~~~

- Decode has a latency of 5 cycles from the cell stream.
- win_start is high with seed 0 part 0. Reads start once cell 47 of an event is written and its seeds have arrived, and all 64 read cycles always run. Invalid seeds read nothing, and unused window positions are zero.
- win_seeds takes the event's list in the cycle after its reads start, nine cycles before win_start, and holds it until the next reads start.
- The grid's corrected and uncorrectable counts are per read, so a word read by several windows counts each time.
- The write buffer toggles on dv_first. If a write and a read meet on port A of one block, the write wins.

Engines and outputs
~~~~~~~~~~~~~~~~~~~

- Eight engines and four front ends share the window stream. The window bus is broadcast to the four front ends only. Front end f captures the four parts of every seed whose win_seed[1:0] is f: 25 EM2 words at part 0, 25 EM1 words at part 1, 15 HAD words at part 2, and 10 PS and 10 EM3 words at part 3 (1,020 flip-flops). It therefore serves seeds f, f + 4, f + 8 and f + 12, which belong to engines f and f + 4, and it feeds its step sums to both. The array loads the seed list at win_start, which comes with the part-0 window of seed 0. It registers the index of the window's seed in every cycle and the seed's place from the list in the next, so the place of seed s is ready in its part-2 cycle. In that cycle the array registers the place, the region's densities, calib and cut values, and core_d2 and iso_d2, and the owning engine keeps them from the part-3 cycle, while the front end keeps only the in-grid row and column flags and η0 mod 4. Both fetch registers run free, because win_seed holds s in all four cycles of seed s, so no window strobe of the grid reaches an enable of the array. The settings register keeps the list and region multiplexers off the paths into the eight engines. Event N's windows start at phase 20 of the next period, after st_valid of event N at phase 2, and seed 15 samples its settings 62 cycles after win_start, at phase 82, before st_valid of event N + 1 and before the result words of event N + 1 reach the engines at phase 91 (B + 1 of the boundary after). A simulation check in the array stops a run in which the densities or the result words change between win_start and that sample. Every engine and front end registers its part-3 strobe from the part-2 window of its seed, and the front end's part-1 and part-2 capture strobes likewise from the part before, so the load enables of the seed state and of the captures after part 0 start at a register of the unit and not at the grid. A simulation check in each of them stops a run in which the four parts of a seed are not in four consecutive cycles. An engine gets its next seed 32 cycles later, one cycle after the cuts of the seed before, so the copy of the seed state made 15 cycles after the part-3 window (the handover) is no longer needed. It is kept, and costs about 45 flip-flops per engine.
- The sums are formed in 7 steps, one d² class per step, in the order 0, 1, 2, 4, 5, 5 and 8. In each step the front end puts one captured word on each of 17 lanes (8 for EM2 and EM1, 6 for PS and EM3, 3 for HAD). Which word a lane carries in which step is fixed at elaboration, and for HAD, PS and EM3 it also depends on η0 mod 2 or η0 mod 4, because the Δη of a coarse row follows the seed's row. A word is put on its lane only when its cell is in the grid, so the same selects give the cell counts. The front end adds the lanes of each group in two register stages and delivers per step the EM and HAD sums, the EM and HAD cell counts and a flag for any lane word of 4095. All words of a step have the same d², so the engine that owns the seed compares the step's class with the seed's own core_d2 and iso_d2 once and, on its own schedule, accumulates the step into the group's core or ring sum and count. The compare is made in the cycle before each add and registered into the engine's two add enables. The saturation flag is set by the 4095 flag of a core step.
- A front end holds a seed's captured words only for its walk. Seed s has its parts in cycles 4s to 4s + 3 after win_start, and its seven steps read the captured words in cycles 4s + 4 to 4s + 10. The front end's next seed, s + 4, has its part-0 window in cycle 4s + 16, five cycles after step 7 of seed s. Across events the same holds, because all 64 read cycles always run and the next win_start comes 90 cycles after the last one. The step sums of seeds s and s + 4 reach the engines 16 cycles apart, in cycles 4 to 10 of each seed's own schedule, so the two engines of a front end never accumulate in the same cycle. A simulation check in every front end stops the run when a window for it arrives in a cycle of steps 1 to 6 of its previous seed. It is left out of synthesis.
- The back end runs one step per cycle. The four pileup products ρ_g · n use one MULT18X18D each, followed by the clipped subtractions and the core and ring sums. The calibration uses one MULT18X18D for core[17:0] · calib and adds calib · 2^18 in fabric when core[18] is set (core is below 2^19). Both ratios use a single MULT18X18D in alternate cycles. For quotient bit k from 7 down to 0, the trial t = q | 2^k is kept when t · core ≤ 256 · num, with t · core[17:0] from the multiplier and the core[18] term subtracted from 256 · num in the same cycle. The difference is formed in the trial cycle and registered beside the product, so the compare in the next cycle never sees the operands of the engine's next seed. Each seed's first trial starts from q = 0. This search gives min(255, floor(256 · num / core)) without a separate saturation check, and it gives 255 for core = 0, which is the iso rule. For emf, core = 0 would keep every trial, so a registered core-is-zero flag makes every emf trial fail and emf is 0. The trials of the two ratios take 16 cycles, half the spacing of an engine's two seeds.
- Every engine has the same fixed schedule, counted from its part-3 window cycle (cycle 0 below), and the array registers the OR of the eight result streams. The result of seed s is therefore on res_valid in cycle 4s + 36 after win_start, in seed order four cycles apart with no arbitration. Seed 15 comes out in cycle 96, at phase 26 of the period after the next one, which is after win_start and st_valid of event N + 1. The schedule is a shift register of the part-3 strobe, not a counter, and every engine register is rewritten for each seed, so a datapath upset in an engine spoils at most the seeds of the event in flight. A proc reset clears the schedules of the engines and the walks of the front ends and drops the seeds in flight, and the outputs send no-data until the next alignment.

  .. list-table::
     :header-rows: 1

     * - Cycle after part 3
       - Step
     * - 1 to 7
       - lane steps in the front end, one d² class each
     * - 2 to 9
       - the front end's two adder-tree stages
     * - 4 to 10
       - accumulation in the engine, each step three cycles behind its lanes, so sums, counts and saturation are final after cycle 10
     * - 11
       - pileup products
     * - 12
       - clipped subtraction
     * - 13
       - core, ring and the divider operands
     * - 14 to 16
       - calibration product, its sum, then the clamp of E_T to 4095
     * - 14 to 30
       - iso trials in cycles 14 to 28 (even), emf trials in 15 to 29 (odd), each compared one cycle later
     * - 31
       - cuts
     * - 33
       - result on res_valid

- An output slot holds words 0 to 8 of the frame and a header {7'b0, valid, tag} at word 9, all SECDED-coded. Slot address is {0, lane mod 2, tag, word}, and output EBR k holds lanes 2k and 2k + 1.
- The results of event N leave after win_start of event N + 1, so the formatter keeps the event's meta in three steps: the status meta at st_valid, the window meta from win_start, into which every window ECC error of the event is ORed (that of the win_start cycle included), and the result meta, copied at the last window (seed 15, part 3) with that cycle's ECC error. It counts results from the result of seed 0, which restarts the count, and writes after the 16th. A stray result or a lost one spoils only the event in flight, because the next event's seed 0 restarts the count, and a slot that is not written goes out as a late frame. A simulation check stops a run whose results leave seed order. bad_lane counts enabled lanes only, and ecc_err is st_ecc_err or any window ECC error of the event.
- A not-aligned frame carries sync, the transmitter's own tag, 48 no-data words and a valid CRC. The transmitter holds whole frames off the line from its frame counter's position 148, one cycle ahead of the slot that starts the next frame. After a reset release, and from the first position 148 at which the side is aligned but the transmitter is not, the line is held low. The phase is loaded at the next reference frame end while the line is low. The line is released at a position 148 once a whole frame has passed, counted from the last load if there was one. The first aligned frame leaves 1 to 4 frames after the side alignment, against 0 to 2 frames if the phase were set at once. A late frame has no-data candidates and the status word 0xE00, and it is counted once per lane frame.
- An uncorrectable header gives no-data candidates and the status word 0xC80. An uncorrectable data word gives no-data candidates and the stored status word with ecc_err set.
- The transmitter reads a slot 30 lane clocks before its frame. With the transmitter's lag of 4 bits from tx_word to the pad and the receiver's lag from the frame-end pulse back to the sample of the last input bit (34 bits through the I/O cell models), the output counter is loaded at the reference frame end with position (−(X div 4 − 3)) mod 150 and bit delay X mod 4, where X = L − rx_lag − tx_lag + slip in bits.

Pileup and tables
~~~~~~~~~~~~~~~~~

- The history write pointer of each region survives a proc reset, because it belongs to the history. A host access to entry 15 returns a bad address, and only the scrubber reaches it.
- After a proc reset the medians are recomputed from the kept history, and the densities are zero until the first st_valid.
- Maintenance (host and scrub) uses only cycles in which the datapath uses neither port of the block. A scrub writes back only a corrected word and leaves an uncorrectable word in place.
- The gain tables decide each cycle's datapath read one cycle ahead. Cell k + 1 is read in the cycle of issue k when k is a multiple of 8, which rd_issue_next announces, and in the cycle after issue k otherwise, which rd_issue gives. Each of the 16 blocks keeps that read address and a read flag in registers of its own, and its address pins take them or the voted maintenance address through one LUT, which the gain tables' registered copy of mt_req selects. The maintenance copy holds the address already split into block and word. A simulation check stops the run when the read decided ahead differs from the one that rd_issue gives. The gain tables register mt_req in a triplicated copy and start an access from that copy, a cycle after the request rises, so the port's voter reaches only that register and not the write enables and address selects of the 16 blocks. After the acknowledge the sequencer waits one more cycle, in which the copy still holds the old request. The write code of the blocks is encoded a cycle ahead into a plain register, from the held mt_wdata for a host write and from the corrected word for a write-back, so the 16 write ports see only that register.
- The table port loads the request fields into a triplicated capture register in the cycle after its synchronizer shows a new toggle, and the decode and the targets' own copies read the capture. The control side changes the fields only together with the toggle, so they have been stable for at least two clk_proc cycles when they are loaded, and the routed delay from clk_ctrl into the capture must stay within one clk_proc period. The capture adds one clk_proc cycle to every table access, and so does the reply stage below. Note that the fields still pass the load multiplexer of the three copies, one LUT, which selects the voted value outside a capture.
- The port raises a target's request from a triplicated register, in the second cycle after the capture, and holds the fields on mt_write, mt_scrub, mt_addr and mt_wdata from the cycle after the capture until the acknowledge. Every target (gain tables, the four history arbiters, spy and processing counters) loads the fields into a triplicated register of its own every cycle and reads only that copy, which therefore holds the new request when its request rises. Every reply leaves its target from a register in the cycle of its acknowledge. The history replies then pass the pileup's table multiplexer, which mt_addr selects, so that one path still runs from the port through the pileup and back in a single cycle. The port registers every acknowledge with its flags in a triplicated register and the reply data of the addressed target in a plain one, and forms the reply, the acknowledge toggle and the scrub results from these a cycle later. The target's request still falls in the cycle after its acknowledge, and the registered acknowledge keeps it low while the reply is formed. The scrub results reach the processing counters from a register, two cycles after the acknowledge.
- The spy acknowledges an access four cycles after its request, or later while a capture write of the same cell holds it off, because the cell buffer output passes a register after a 4-to-1 lane select, each kind of word (cell, seed, result, density and the three status words) is chosen and registered beside its capture, and the kind is chosen into the reply register. The captures are sampled in the same cycle as with one stage less, so a read during a capture returns the same word. A history arbiter starts an access in the cycle after its request at the earliest, once its copy holds the request, which keeps it correct for a driver that changes the fields together with the request.

Configuration changes
---------------------

The processing configuration (words 0x100 to 0x147 of the interface document) is held in triplicated registers in clk_proc, the shadow. Every event uses either the whole old or the whole new configuration. A change is staged in clk_proc word by word and then swapped into the shadow at one event, which the host names by its tag.

Staged change
~~~~~~~~~~~~~

- The host writes the apply register (0x10F) with the hold bit set. From then on every configuration write is copied into the staging set in clk_proc and waits there. Register reads return the staged value.
- The host writes the new words. Words it does not write keep their values.
- The host writes the apply register with the apply bit and a tag t. The staged set takes effect at event T, the first event with tag t whose cell 0 the reader issues in or after the clk_proc cycle in which the apply word is taken. Event T and every later event use the new set in every unit, and event T − 1 and every earlier event use the old set.
- The copy-busy status bit stays set from the apply until the swap is complete, so the host can see that the change was made.

An event's configuration is read at two times, because its results are formed in the period after its cells. The shadow therefore swaps in two steps. The cell words (lane_enable, seed_threshold, the weights, the two ceilings and the pileup factors) take effect at the deskew read of cell 0 of event T. The result words (core_d2, iso_d2, calib and the four cuts) take effect at the read of cell 0 of event T + 1, when the engines have made the last add of event T − 1 and have not started event T. The pileup factors belong to the cell words, because the density of event T is computed during the read period of event T.

The bad-lane mask of an event is taken at its status word, two cycles into the period of the next event. A staged change of lane_enable therefore already applies to the bad-lane flag, the pileup push and the ECC flag of event T − 1. This is the one exception to the rule above, and the model follows it. A separate late copy of lane_enable would remove it.

Event boundary
~~~~~~~~~~~~~~

The shadow sits far from most of the units that read it, so the boundary and the configuration are both pipelined. The event boundary is a strobe formed in tau_core two clk_proc cycles before cell 0 of the event leaves the reader (rd_issue with rd_idx 0, cycle B below). Once the reader is aligned, the strobe is the issue of cell 47 of the event before, which the read schedule places exactly two cycles ahead, or the first aligned cycle for the first event after alignment. cfg_sync registers the strobe together with the reader's status and aligned flag and makes the swap in the next cycle, B − 1. Every unit then takes the shadow through a register of its own that reloads every cycle, so the new cell words reach the units at B + 1. The pileup's weights pass one more register and arrive at B + 2. A simulation check in tau_core stops the run if an aligned strobe is not followed by the issue of cell 0 two cycles later.

The table gives, for each reader of the cell words, the cycles in which it uses the set of event n. B′ = B + 90 is cycle B of event n + 1, and the copy must hold the set of event n from B + 1 to B′.

.. list-table::
   :header-rows: 1

   * - Unit
     - Words
     - First use
     - Last use
   * - reader, quiet entry and ECC counts
     - lane_enable, ceilings
     - B + 1, cell 0
     - B′, the status word counts (cell 47 at B′ − 1)
   * - decoders
     - lane_enable, weights
     - B + 2, cell 0
     - B′, cell 47
   * - pileup quiet copies
     - weights
     - B + 3, cell 0
     - B′ + 1, cell 47, from the extra register
   * - seed finder
     - seed_threshold
     - after B + 7
     - well before B′
   * - pileup density
     - pileup factors
     - after the status of event n − 1 at B + 2
     - about B′ − 2 when the history claim does not wait
   * - engines
     - result words of event n − 1
     - after win_start of event n − 1
     - B + 82, the settings of seed 15

The reader's first use and the decoders' last use leave no slack, so the copies must change exactly between B and B + 1. A swap one cycle late gives cell 0 of event T the old ceilings and enables in the quiet sums, and a swap one cycle early gives cell 47 of event T − 1 the new weights and enables in the decoders. The lane_enable exception above comes from the status word of event T − 1, which is used at B + 1 and B + 2 of event T, after the copies have changed. The result words are swapped at the boundary of event T + 1. The engines take every result word with each seed's settings, so the copies change at B + 91, 9 cycles after the sample of seed 15 of event T − 1 (B + 82) and 21 cycles before that of seed 0 of event T.

The strobe comes ahead by exactly the two cycles that the register in cfg_sync and the copies add, so the event at which a change takes effect is the one named above. An apply word for event T must be taken at the latest in the cycle in which the reader issues cell 0 of event T internally, B − 2. While the reader is not aligned the strobe is the free-running 90-cycle tick. The tick can also fall in the cycle between the rise of the aligned flag and the first aligned boundary, which is harmless because no event is read before that boundary.

Tags repeat every 16 events, so the host must write the apply after event T − 16 has started and early enough for the apply word to reach clk_proc before event T starts. The tag of each event is taken from the reader's status word, so an apply that arrives in the first two events after alignment waits for the next event with its tag.

Timing bound
~~~~~~~~~~~~

A configuration word leaves the register file in its free slot, at most 19 clk_ctrl cycles (475 ns) after the host's write is taken. The transfer register is loaded two clk_ctrl cycles later, the request reaches the staging set within 4 clk_proc cycles and the acknowledge returns within 3 clk_ctrl cycles, so a staged word takes at most 0.67 µs and a whole set of 67 words at most 45 µs. The apply word may wait for the acknowledge of the last staged word and then for its own slot, so it reaches clk_proc at most 1.3 µs after the register file takes it. A host that writes the apply at least 2 µs, plus its own path to the register file, before event T starts is inside the bound.

Writes without a hold
~~~~~~~~~~~~~~~~~~~~~

A configuration write without a hold is staged and swapped alone at the next event boundary, with the same two steps. Its acknowledge, and so the next configuration write, waits for the swap, at most two events. While the reader is not aligned the boundary is the free-running 90-cycle tick, and an apply takes effect at the next tick whatever its tag. The power-up load of a vector case is written this way. The first whole copy after a proc reset is swapped at once, with both steps together. The reader's copy of lane_enable is held at zero until cfg_valid is high, so the reader stays in WAIT and reads no event on the defaults or on a mix of the two sets, and the outputs send no-data frames until it has aligned.

A sweep copies every word from the RAM (after a proc reset, after a ctrl reset, and when a host word met a word in flight). Its words are staged and swapped together after the last one arrives, and a sweep ends a hold. A proc reset during a staged change therefore applies the RAM as the host wrote it, staged words included, once the domain is out of reset.

Protection of the staging set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A staged word is held in two copies, each with an even parity bit over the word. The swap takes the first copy whose parity holds, so a single upset in the staging set is masked. The staging set is reset to the defaults together with the shadow, and a word that is not being changed holds the shadow's value, so each swap step loads every word of its step from the staging set. When both copies of any staged word fail, the swap is aborted before any word is swapped. The retry bit crosses to clk_ctrl an event ahead of the acknowledge of the apply word, the control side then sweeps the whole set from the RAM into the staging set again, and the swap takes place at the first event with tag t after the sweep (32 to 48 events later). The control state, the swap plan and the shadow are triplicated.

The word enables of the shadow start at registers. Whether the armed swap may be made at the next boundary is registered from the next state into a triplicated plan register, so the event at which a set is applied is the same as if it were decided in the boundary cycle itself. The first aligned boundary follows the rise of the registered aligned flag by one cycle, before the plan can see it, so the plan keeps a second bit for a swap that only waits for a tag, and the aligned flag of the boundary cycle decides whether that swap may go. The swap itself is formed once more in every group of eight words, from a triplicated copy of the plan and of the boundary and aligned flags that loads from the same inputs as the central registers, so the swap reaches each group's word multiplexers from registers beside them and still falls in the same cycle. The parity verdicts reach the plan through one register per group of eight words, so the abort sees the staging set as it was two clk_proc cycles before the boundary. A single staging upset is counted once, two cycles after it happens. A second upset in the same group of eight words is not counted while the first one is still in the staging set.

The configuration has 752 bits in 67 words. A triplicated staging set would match the shadow's 3 × 752 = 2,256 flip-flops and voters. Parity alone would need 752 + 67 = 819 flip-flops, but an upset of a result word between the two swap steps could then be detected and not undone, because the cell words are already in the shadow. We chose two copies with parity, 2 × 819 = 1,638 flip-flops and no voters, which mask that upset too. The second copy is stored inverted, because synthesis otherwise merged the two copies into one. Synthesized alone with the project's synthesis script, cfg_sync grew from 2,625 LUT4-equivalent and 2,493 flip-flops (commit cc12a89) to 4,615 LUT4-equivalent and 4,404 flip-flops (commit ce0d620). Without per-word pending flags and with one triplicated shadow register per swap step it takes 4,312 LUT4-equivalent and 4,162 flip-flops (commit 47e3f94). A triplicated staging set was not synthesized for comparison.

The remaining exposure is two upsets in the two copies of one word, either in a result word within the 1 µs between the steps or in a cell word within the two cycles before the first step. That word then keeps its old value, the result step counts it as an upset, and the next swap finds the word bad, aborts and is staged again from the RAM.

Vector files
------------

The model and the testbench share one directory of text vectors per case. Numbers are hexadecimal without prefix.

.. list-table::
   :header-rows: 1

   * - File
     - Line format
     - Meaning
   * - ``config.txt``
     - ``W <addr 8> <data 8>``
     - host writes in order, registers and tables alike, using the addresses of the interface document
   * - ``lanes.txt``
     - ``<event> <frame of lane 0> ... <frame of lane 31>``
     - event index in decimal, then each lane's 600-bit frame as 150 digits (frame bit 0 first) or ``-`` for a missing frame (line held at 0)
   * - ``expected.txt``
     - ``<event> <lane> <tag 1> <words 144>``
     - the output frame of each event and output lane, 48 words of 3 digits each, word 0 first
   * - ``events.txt``
     - ``<event> tag=<t> bad=<mask 8> lost=<n> seeds=<η,φ,G;...>``
     - per-event model state for debugging, not compared
   * - ``changes.txt``
     - ``<event> <addr 8> <data 8>``
     - optional, register writes staged during the case and applied together from vector event ``<event>`` (decimal)

Lines that start with ``#`` are comments. Every generated vector file starts with a comment naming the command that generated it. The tags of the vector events are n mod 16. The testbench drives all-zero frames with consecutive tags until the outputs are aligned, and ends the warm-up on tag 15, so vector event 0 carries tag 0. Zero frames push zero quiet sums, so the pileup history of the model (which starts at zero) stays exact.

A case with ``changes.txt`` names one change event E. The model uses the configuration of ``config.txt`` for events 0 to E − 1 and the changed configuration from event E on, with the lane_enable exception of the section on configuration changes. The testbench stages the writes under a hold before the case starts and writes the apply with tag E mod 16 ten input frames before event E. Only configuration registers may appear in ``changes.txt``, never the apply register or a table word. The generator writes such a case with ``gen --config-change E``, which tightens the cuts of the even regions, loosens those of the odd regions and raises every pileup factor by half.
