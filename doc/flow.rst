Build flow
==========

The image is built from the committed sources with Yosys (read_slang front end), nextpnr-ecp5 and ecppack. Every stage writes under ``build/``, and a stage runs again only when the content of its inputs changes. Each stage keeps a stamp (``inputs.sha``) with the SHA-256 of every input file, the tool version and its settings, so a touched but unchanged file does not rebuild anything and a fresh or plain ``build/`` folder works the same way.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Net
     - MHz
     - Source
     - Constraint
   * - clk_bc
     - 40
     - pin A4 (ULC_GPLL0T_IN), bunch clock
     - FREQUENCY PORT
   * - clk_bc_global
     - 40
     - DCCA on clk_bc, primary clock line to the right lane PLL and the processing PLL
     - FREQUENCY NET
   * - pll_lane_l_out, pll_lane_r_out
     - 300
     - lane PLL of each side, CLKI_DIV 2, CLKFB_DIV 15, CLKOP_DIV 2 (VCO 600 MHz)
     - FREQUENCY NET
   * - eclk_l, eclk_r
     - 300
     - ECLKSYNCB of each side
     - FREQUENCY NET
   * - clk_lane_l, clk_lane_r
     - 150
     - CLKDIVF ``"2.0"`` of each side's edge clock
     - FREQUENCY NET
   * - clk_proc
     - 90
     - processing PLL, CLKI_DIV 4, CLKFB_DIV 9, CLKOP_DIV 8 (VCO 720 MHz)
     - FREQUENCY NET
   * - pll_ctrl_out, clk_ctrl
     - 40
     - processing PLL CLKOS_DIV 18, then the DCCA gated by ``clk_ctrl_en``
     - FREQUENCY NET
   * - phy_clk125
     - 125
     - pin B12 (PCLKT1_0), PHY reference
     - FREQUENCY PORT
   * - clk_eth, clk_eth_tx90
     - 125
     - Ethernet PLL, CLKOP_DIV 5 and CLKOS_DIV 5 with CPHASE 3, FPHASE 2 (VCO 625 MHz, 90 degrees)
     - FREQUENCY NET
   * - rgmii_rxc (clk_eth_rx)
     - 125
     - pin B11 (PCLKT0_0)
     - FREQUENCY PORT
   * - clk_mon
     - 62
     - OSCG, DIV 5 of the nominal 310 MHz
     - FREQUENCY NET

The lane PLL and Ethernet PLL settings are those that ``ecppll`` gives. For the processing PLL ``ecppll`` picks a 630 MHz VCO with a 42 MHz second output, so we set the dividers by hand: 40 MHz / 4 = 10 MHz at the phase detector, feedback 90 / 9 = 10 MHz, VCO 90 × 8 = 720 MHz, and 720 / 18 = 40 MHz. CPHASE is DIV − 1 on every zero-phase output, as ``ecppll`` sets it.

nextpnr derives every PLL, DCCA and edge-clock output from the input constraints as well. The pack check compares each derived frequency with the LPF's own and fails when they differ, so a wrong divider or a wrong constraint is caught before placement.

Every clock reaches its loads through a DCCA of its own in tau_top (``clock_proc``, ``clock_lane_l`` and so on, beside ``gate_bc`` and ``gate_ctrl``), so the DCCA input nets (``pll_proc_out``, ``div_lane_l``, ``osc_mon_out`` and the others) carry the same FREQUENCY as the clock. nextpnr would add the same buffers itself, but its own buffers take the low global networks first, and only networks 0 to 7 reach slice inputs other than the clock.

The clk_bc pin reaches only the upper-left PLL directly. That PLL is the left lane PLL, because the left edge clock can only be driven from a left PLL. The other two PLLs on clk_bc take it through a DCCA on a primary clock line, never through general routing. In the routed design nextpnr places the left lane PLL at EHXPLL_UL, the processing PLL at EHXPLL_LL, the right lane PLL at EHXPLL_LR and the Ethernet PLL at EHXPLL_UR. Each side has one ECLKSYNCB and one CLKDIVF, and nextpnr carries the edge clock into both banks of the side through the edge clock buffers, so the 16 input lanes and 4 output lanes of a side share one edge clock and one lane clock.

Resets
------

Every domain reset is made inside tau_core by the reset controller in clk_mon from the PLL locks, so the top level has no reset pin. The ECLKSYNCB STOP, the CLKDIVF reset and the IDDRX2F and ODDRX2F resets of a side all come from ``rst_eclk_l`` or ``rst_eclk_r``, which tau_core ties low. None of them is ever asserted, so a lane domain restarts with its edge clock running, and after a clock loss the CLKDIVF can divide in either phase. The top-level testbench runs the clock loss in both phases. The RGMII DDR cells have no reset. The constraints carry ``BLOCK RESETPATHS`` and ``BLOCK ASYNCPATHS``, but nextpnr reads neither, so it times every reset release and every crossing. A release is launched in its own domain, so its path to the LSR pins is a real one-cycle path and counts against its clock (in runs/16 both lane clocks end on one).

The clocks and ``rst_proc`` reach their loads on global networks, each through a DCCA of its own. ``rst_proc`` (about 10,000 flip-flops with the deskew reader and the engine array) leaves its ``reset_sync`` through a DCCA, as ``GLOBAL`` sets it, so it uses no general routing in the processing core, where the router is congested. nextpnr gives a DCCA net that reaches any pin other than a slice or I/O clock pin (a block RAM or multiplier clock, a PLL input, a slice reset) only networks 0 to 7, and any other DCCA net the lowest free network of 0 to 15. It takes the nets one at a time in the order its packer lists them, about the reverse order of the DCCA names and its own buffers first, and leaves a net on general routing, without a message, once no network is left for it. The netlist of d42aa5d had thirteen DCCA nets, twelve of them reaching such pins, and four clocks went to general routing (runs/36). The design now has eight such nets (``clk_proc``, ``clk_ctrl``, ``clk_eth``, ``clk_eth_rx``, both lane clocks, the PLL reference ``clk_bc_global`` and ``rst_proc``) and two that reach clock pins only (``clk_eth_tx90`` and ``clk_mon``), whose DCCAs are named ``buffer_`` so that they come last. ``rst_eth`` and ``rst_ctrl`` are on general routing again. ``flow/check_globals.py`` replays the allocation from the synthesized netlist and the order in the pack log, and ``make pack`` fails when a DCCA net would miss its network or the packer promotes a net of its own. Its test routes a small design and compares the replay with nextpnr's own allocation. ``flow/pnr_report.py`` still fails a routed run unless every DCCA of the log is on a network. nextpnr gives a global network no delay, so the timed release of ``rst_proc`` ends at the DCCA input, and the delay of the network itself is not part of any figure. Crossings are judged from the routed delays against the crossing list by ``flow/check_crossings.py``.

I/O cells
---------

Each lane input is a DELAYF (``USER_DEFINED``, tap 0) into an IDDRX2F on its side's edge and lane clocks, giving ``{Q0, Q1, Q2, Q3}`` to tau_core. Each lane output is an ODDRX2F fed ``{D0, D1, D2, D3}``. Each RGMII input is a DELAYG (``SCLK_CENTERED``) into an IDDRX1F on clk_eth_rx. TXD and TX_CTL leave through ODDRX1F cells on clk_eth, and TXC through an ODDRX1F on clk_eth_tx90 so that the data is centred on the clock at the PHY. The PHY's clock delays and the pin timing of every external interface are given under I/O timing in the interface document. The flash clock leaves through USRMCLK. Every clock and I/O primitive carries ``keep``, so the pin and clock plan is packed and checked even while parts of tau_core leave their outputs unused.

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - Does
     - Fails when
   * - ``lint``
     - Verilator ``--lint-only -Wall`` with each module as its own top, and each model in ``sim/ecp5``
     - any warning
   * - ``model-test``, ``flow-test``
     - pytest over ``tests/model`` and ``flow/tests``
     - a test fails or none runs
   * - ``unit``
     - every ``tb/unit/*/Makefile``
     - a testbench fails, or there is none
   * - ``sim``
     - ``make -C tb/top``
     - the testbench fails
   * - ``synth``
     - ``flow/synth.tcl``: read_slang ``--best-effort-hierarchy``, ``synth_ecp5 -nowidelut``, JSON and utilization against the estimates
     - Yosys fails
   * - ``tmr-check``
     - ``flow/check_tmr.py``: three flip-flops and three kept voters per protected bit
     - a bit lacks either, voters can merge, or the netlist is missing
   * - ``lpf-check``, ``pins-check``
     - ``flow/check_lpf.py`` and ``flow/pinplan.py --check``
     - a port lacks LOCATE or IO_TYPE, a clock lacks FREQUENCY, a bank mixes VCCIO, or the LPF is not what the pin plan generates
   * - ``pack``
     - nextpnr ``--pack-only`` with ``flow/nextpnr.opts`` and the LPF, then ``flow/check_pack.py`` and ``flow/check_globals.py``
     - an error, a derived clock that differs from its constraint, or a DCCA net that nextpnr would leave off the global networks
   * - ``ooc``
     - ``flow/ooc.py``: each unit of ``flow/ooc_units.txt`` alone with ``--out-of-context``, one core per seed, all seeds side by side. nextpnr stops on the reset DCCAs of host_block out of context (runs/37), so synthesis there reads every DCCA as a plain connection (``flow/ooc_dcca.v``), and the global resets are timed to every flip-flop on general routing.
     - any seed of a clock is below four thirds of its frequency, or a run does not finish in 20 minutes
   * - ``pnr``
     - full place and route on the committed seed (``SEED``, 3), with the floorplan script ``flow/floorplan.py`` before placement (``PREPLACE``). Seed 1 never leaves the placer's strict legalisation on the netlist of 4a0bfb7 (runs/38)
     - a clock is not met (nextpnr itself fails without an allow-fail option)
   * - ``bitstream``
     - ecppack
     - ecppack fails
   * - ``multiboot``
     - ``make -f flow/multiboot.mk multiboot``: the release record checked by ``flow/signoff.py``, working and golden image packed and joined into one flash image, then ``flow/check_multiboot.py``
     - there is no release record, the signed-off configuration is missing or has changed, a routed text configuration is missing, a tool fails, or the layout check finds a wrong image, next address or jump table
   * - ``planted``
     - ``flow/mutate.py run`` over ``flow/mutations.tsv``
     - a planted fault is not caught, or fewer than three are caught
   * - ``release``
     - every check, then ``release-pnr``: the four seeds of ``PNR_SEEDS`` (3, 6, 13 and 14) side by side, each in ``build/pnr-seedN``, the verdict of ``flow/release_gate.py`` over all four, ``ooc``, ecppack on the committed seed's own routed configuration (``build/pnr-seed3/tau_top.bit``), and the release record ``build/release.txt``
     - a check fails, the committed seed or every other seed fails (a seed that runs longer than ``PNR_TIMEOUT``, 6 hours, fails), fewer than three other seeds are run, ``ooc`` fails, or ecppack fails. A seed passes when its run ends with status 0, nextpnr meets every clock, ``flow/pnr_report.py`` finds no hold violation and every DCCA net on a global network, ``flow/check_crossings.py`` finds every crossing within its bound, and the routed configuration is written
   * - ``results``
     - clears the stage folders and runs ``release``
     - as ``release``

``flow/tests/test_release.py`` runs ``make release`` in a temporary build folder with stand-ins for nextpnr, yosys and ecppack, with the checks before place and route left out (``make -o``) and the out-of-context step narrowed to one unit. The stand-in nextpnr passes or fails each seed by timing, hold or the crossing check, as the test sets it. The release must fail when the committed seed fails, when every seed fails and when only the committed seed passes. When the committed seed and one other pass, it must succeed, route each of the four seeds exactly once, pack the bitstream from the committed seed's own result and record that configuration's hash. A failed release must leave no record, even where one was left by an earlier run. A case takes about two seconds.

Continuous integration
----------------------

``.ci/run`` checks that the tools are on the path and calls ``make ci``, which runs ``flow/ci.py``. Each target starts as soon as every target it waits for has ended, passed or failed, so the checks after a failed synthesis still run and fail on their own. The run closes with the start and run time of every target and a line ``N passed, N failed``. A target name that ``flow/ci.py`` does not know fails the run.

.. list-table::
   :header-rows: 1

   * - Target
     - Waits for
   * - ``sim-build``, ``synth``, ``unit``, ``lint``, ``four-state``, ``model-test``, ``flow-test``, ``pins-check``
     - nothing
   * - ``sim``
     - ``sim-build``
   * - ``tmr-check``, ``lpf-check``, ``pack``
     - ``synth``
   * - ``upset``
     - ``sim-build``, ``synth``
   * - ``planted``
     - ``synth``, ``lint``, ``unit``, ``pack``, ``pins-check``

``planted`` runs a check that fails on a mutant once more on the clean tree, in the checkout itself, so it waits for every target that writes the same build folders. It does not wait for ``sim``.

The top-level model is built with 10 compile jobs (``JOBS=10`` on ``sim-build``), which leaves cores for synthesis and the unit benches. Lint and the flow tests run at nice 10, so they only take cores that the longer targets leave idle. The four-state run and the model tests keep their priority, because each holds a wall-clock limit (the 600 s time-out of the run, 300 s for the 10,000-event model run) that a starved run reaches. The unit benches all start at once, each with its own job count.

tb_top's main initial block, with every task inlined, is one function of about 15 MB of C++. In the build of a628bd1 at ``-j 6`` (load average 13 to 34) gcc spent 21 minutes at the default ``-Os`` on the compile group that holds it, against about 4 minutes for each of the other groups. ``tb/top/Makefile`` therefore verilates without building, takes that file out of its group and compiles it at ``-O0`` (63 s alone), then builds the rest as generated. The block spends its time waiting on the pins, so its code speed matters little. Only a file that holds nothing but a tb_top initial block is moved, and otherwise the model is built as generated.

``sim-build`` builds the top-level model once. ``sim`` then runs the top-level sequences as five shards of that binary, described in the verification plan, and the longest shard sets the length of the target. ``upset`` runs the short upset draw (three runs of the same binary) beside the shards, as soon as the model and the netlist of ``synth`` exist. Both wait for the build, because two makes building one model at once would write the same object folder.

After ``sim`` ends, ``flow/ci.py`` takes the list of shard logs from ``make -C tb/top shard-logs`` and fails the target when a log is missing, is older than the target's start or holds no ``N passed, N failed`` line. ``tb/top/summary.sh`` already fails such a shard inside the target, and the second test keeps the rule in force when that script or the shard list changes.

Measured times
~~~~~~~~~~~~~~

We ran ``env -i PATH=$PATH HOME=$(mktemp -d) .ci/run`` on a clean clone of commit 5e6d880. Two whole-design nextpnr runs and a third starting up shared the machine, at a load average of 32 at the start, 13 when synthesis ended and 6 at the end. The run took 1,071 s and passed all 14 targets.

.. list-table::
   :header-rows: 1

   * - Target
     - Start
     - Time
     - Result
   * - ``sim-build``
     - 0 s
     - 323 s
     - passed
   * - ``sim``
     - 323 s
     - 673 s
     - passed, 42 tests passed and 0 failed in four shards
   * - ``synth``
     - 0 s
     - 452 s
     - passed
   * - ``unit``
     - 0 s
     - 604 s
     - passed
   * - ``lint``
     - 0 s
     - 333 s
     - passed
   * - ``four-state``
     - 0 s
     - 75 s
     - passed
   * - ``model-test``
     - 0 s
     - 94 s
     - passed
   * - ``flow-test``
     - 0 s
     - 213 s
     - passed
   * - ``pins-check``
     - 0 s
     - 0 s
     - passed
   * - ``tmr-check``, ``lpf-check``, ``pack``
     - 452 s
     - 3 s, 3 s, 17 s
     - passed
   * - ``upset``
     - 452 s
     - 497 s
     - passed, 43 checks
   * - ``planted``
     - 604 s
     - 465 s
     - passed, 3 caught

The longest path is ``sim-build`` and ``sim`` (996 s), then ``unit`` and ``planted`` (1,069 s). The first clean-clone run of the shards, on 4335732 at a load average of 15 to 38, took 1,720 s, and before the shards and the ``-O0`` main block the model build alone took 1,487 s and the main run 1,670 s (a628bd1, targets run one at a time).

A clean-clone run of 58e8772 beside six whole-design nextpnr runs, at a load average of 33 at the start and 7 at the end, took 2,410 s and passed all 14 targets. The mid-run configuration change now runs in a shard of its own and takes 1,818 s of it, because its case loads about 1,550 gain words that differ from the smoke case before the change (README, known issues). The run of 17be78c before it took 3,044 s with that test in the reset shard (2,273 s) and failed only the four-state run, on two Ethernet lines that Icarus does not elaborate.

The change case now shares the smoke case's tables (model notes), so config_change writes only its staged words. Run alone on the same binary, its shard took 1,447 s (4,486 µs simulated) with the old case and 441 s (1,102 µs) with the new one. It runs again in the lane and proc reset shard, and ``python3 flow/ci.py sim`` took 560 s on four cores at a load average of 12 to 18, set by the control reset shard (2,023 µs). After the merges of this round a clean clone of c689f62 took 908 s and failed only the four-state run, because Icarus does not elaborate a system task in the ``always_ff`` block of a simulation check in the spy. With that check in a plain ``always`` block, a clean clone of 047f670 passed all 14 targets in 885 s beside four whole-design nextpnr runs, at a load average of 9 to 15. Its longest path was ``unit`` and ``planted`` (884 s), then ``sim-build`` and ``sim`` (874 s).

Multiboot flash image
---------------------

``flow/multiboot.mk`` turns routed text configurations into one image for the 128 Mbit configuration flash. By default the working image is the routed result that the last passing release signed off. The layout and the fallback are described in the specification.

When the release gate passes, it writes the committed seed, the path of that seed's routed configuration and the configuration's SHA-256 to a record. ``make release`` puts the record in place as ``build/release.txt`` only after ``ooc`` and the bitstream have passed as well, and a new release removes it before its first check. ``flow/signoff.py`` reads the record when the target starts and again just before ecppack runs. It stops the target with a message when the record is missing, holds a line it does not expect or names a folder other than its seed's, or when the configuration cannot be read or its hash differs. A result of ``make pnr`` in ``build/pnr``, a seed folder that the gate did not pass and a configuration routed again after the release are therefore never packed by default.

``WORKING`` and ``GOLDEN`` name other configurations and bypass the record. ``GOLDEN`` should name the configuration of a kept release and defaults to the working one.

- ecppack packs the working image with ``--bootaddr 0x400000``, which enables multiboot and sets its next address to the golden image, and the golden image without options.
- ecpmulti joins them with the golden image at ``--address 0x400000``. It writes the jump table only when given ``--golden``, and with ``--golden`` it insists on a third image whose address becomes the golden image's next address. We therefore run it a second time with ``--golden`` and a spare copy of the working image at 0x800000, and take only the jump table (the last page) from that run.
- ``flow/check_multiboot.py`` unpacks both images with ecpunpack and checks the 0xFF padding, the part name, each image's BOOTADDR (0x400000 for the working image, 0 for the golden one), the free sector below the golden image and the jump command in the last page. The pytest file ``flow/tests/test_multiboot.py`` routes a small counter for the device, builds its flash image, and shows the check failing on a spoiled jump table, a wrong golden address, a missing golden image and a working image without its next address.

``flow/tests/test_multiboot_release.py`` runs the real ``release`` target on stand-in tools that leave a routed counter in each seed folder, with a stale ``build/pnr`` beside it. After a passing release the default target must pack the committed seed's configuration as the working image, and as the golden image when ``GOLDEN`` is not given. It must stop with a message and no ``flash.bin`` when there is no release result, when a later release or the gate failed the committed seed, and when no other seed passed. Each configuration carries a short comment that ecppack copies into the bitstream header, and the test finds it in the header of each slot. On ebce574 all 7 cases fail, and with the release record they pass (runs/43).

Nothing here simulates or exercises the fallback in the device.

Floorplan
---------

``flow/floorplan.py`` runs before placement (``--pre-place``) and binds the three clk_mon flip-flops that take each receiver's reset request into the first logic column (the last on the right edge), one per tile, in the free rows nearest the lane's input pin. The reset stages behind them follow them to the receiver, so the long wire from the reset controller is a clk_mon path. The script stops nextpnr when a lane's pin or request flip-flops are missing.

Region constraints were tried first, over every cell of a lane and over its reset stages alone. Either kept the static placer's strict legalisation running for over 13 minutes on seven of eight seeds, where it took under 7 minutes without them (runs/44). The legaliser tries random sites around a cell's solved position and accepts only a site inside the region whose slice takes the cell's clock, reset and enable, and the constrained cells have rare ones, which we take to be the cause, though it was not traced. Binding a few cells to free sites before placement leaves the legaliser nothing to search for them.

The deskew RAMs are left to the placer. The script of db5f5b1 also bound each of them to the free DP16KD site nearest its lane's pin, so that the receiver lay between two fixed cells at the die edge. Their read buses then crossed to the deskew reader in the middle, and on seed 3 router2 found a quarter more overused wires after its fifth iteration than without a floorplan, about a tenth of it from the request flip-flops. router1 had not finished any release seed after about 11,000 s (runs/44).

The packer puts the first flip-flop on a LUT output into that LUT's slice, and such a flip-flop keeps its DI pin where every other one takes M. A request flip-flop with DI is reported and left unbound, and the lane's other copies take the nearest rows in copy order. Binding it alone split the pair, and on the full design the placer's refinement then stopped on an assertion in bindBel. On the stand-in lane array the placer does not stop but moves the bound flip-flop into its LUT's slice and drops the binding, so ``flow/tests/test_floorplan.py`` reads the bindings with a third pre-place step just after the script. The test places the stand-in as built and with copy 1 of lane 7 fed from a LUT of its own (``PAIRED_REQUEST``), and checks every bound bel against the rule, the paired flip-flop in its LUT's slice and the summary count of 95. It also checks that the script binds no block RAM and no other cell, and that it stops nextpnr on a missing lane pin and on a missing or duplicated request flip-flop.

Placement of protected copies
-----------------------------

nextpnr-ecp5 accepts region constraints from a Python script run before placement (``--pre-place``). The script ``flow/regions.py`` creates three regions with ``ctx.createRectangularRegion`` and fills them with ``ctx.addBelToRegion``, then puts every flip-flop whose output net is ``copy0``, ``copy1`` or ``copy2`` of a triplicated register into its copy's region with ``ctx.constrainCellToRegion``. The regions are interleaved bands of six rows, copy c taking the bands whose index modulo 3 is c. The three copies of a bit therefore never share a row or a tile, and the distance between them stays within about two bands, which keeps the voter paths short. Only the flip-flops are constrained, and the voters are placed freely. We ran the script on a small design with one three-bit register and read the placement back: every copy landed in its own bands. On the whole design it can only be judged once tau_core holds the units.

Planted faults
--------------

``flow/mutate.py draw`` draws a line with a fixed seed from the RTL, the LPF or the flow settings and picks an operator for it from a fixed list. Rows are only added. ``flow/mutate.py run`` copies the tree for each live row, applies its fault and runs the checks for its kind of file, cheapest first, until one fails that passes on the clean tree. A mutant of the RTL that does not synthesize, and a row whose line is gone, leave the table. A mutant that leaves the synthesis inputs unchanged reuses the clean synthesis through its content stamp. An equivalent fault stays listed with the state ``equivalent`` and a reason, and another row is drawn.
