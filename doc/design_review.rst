Oderzo-ACQ design review
========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each finding below has its failing case,
its severity, the fix in the plan (or the reason there is none) and the test
or run that covers it. A second review of the plan added the cases S1 to S3, and the review of
release 1.1's plan (workload power at the same function, cycles, timing and
outline) added P1 to P4. The review of release 1.2's plan (spare cells and a
metal-only change) added M1 to M5.
The last column says what has been run so far, and what has not.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the bank chosen by address parity and bit 0, cycle 10,240 of a
       forward transform has stage 9 writing 0x7E1 and 0x7E3 while stage 10
       reads 0x000 and 0x001, and two of them share a bank for 8 cycles.
     - critical
     - Bank = {parity, bit 10}, so each transform has one diagonal-to-row
       boundary, which waits 8 cycles; a transform takes 11,280 cycles.
     - The reference model's bank proof (``model/r1_check.py``) passes every cycle of both directions and every load, read, write-back and stream order, and fails on the {parity, bit 0} map at cycle 10,240. Assertions in the RTL check every bank access in both testbenches.
   * - R2
     - A 2 ms bin took 40,984 cycles, 20,492 per ms against 20,000.
     - major
     - First product in the forward FFT's last stage, last product at 2 bins
       per cycle, search in the inverse FFT's last stage, CODE and COH split
       by bin bit 10, a second complex multiplier. A 2 ms bin takes 36,912
       cycles plus fill.
     - ``oderzo_tb`` runs workload and bins: 65,711 cycles for a 4 ms bin, 51,336 for 3 ms and 36,961 for 2 ms, held by the limits' goals.
   * - R3
     - A 1 ms bin needs 22,528 cycles for its two transforms alone, over
       20,000.
     - major
     - None within the architecture. The bin takes about 24,600 cycles and
       stays an open item of the throughput check.
     - ``oderzo_tb`` run bins gives 24,638 cycles for a 1 ms bin. It stays open in the throughput check and in the pending list.
   * - R4
     - A reset synchronizer on SCLK releases only after two SCLK edges, so
       the first two bits of the first frame after RST_N are lost.
     - major
     - The SPI bit counter and shift register are reset while RST_N is low or
       CS_N is high, released by CS_N falling; first CS_N fall 100 ns after
       RST_N rises.
     - ``oderzo_tb`` runs rst and soft: a read and a write as the first frame 100 ns after RST_N of 1 us and after the soft reset.
   * - R5
     - CS_N may rise 0 to 12 ns after the last SCLK edge while the core
       samples the word 19.6 to 39.1 ns later, so a CS_N reset of the shift
       register loses the write.
     - major
     - A holding register and the request toggle take the word on the last
       bit and are reset by RST_N alone.
     - ``oderzo_tb`` run spi: writes with CS_N rising right after the last edge at many core clock phases. A copy of the SPI slave whose holding register CS_N clears fails it. ``make cs-n-hold`` times CS_N rising against the holding register and toggle on the routed chip, with the reset-to-output arcs on, at the slow and fast corners.
   * - R6
     - A 1.60 mm core in a 2.06 mm die leaves 230 um per side, less than the
       180 um pad, 70 um bond pad and seal ring need.
     - critical
     - The floorplan script derives the die from the core as core + 2 x (seal
       ring + bond pad + pad + core ring and gap), about 2.30 mm.
     - The floorplan script derives the die (2303 x 2283 um around the frozen 1609.0 x 1587.6 um core), and the floorplan check holds the placed design to its targets (21 of 21 in ``oderzo_signoff_3``'s layout). The chip's whole sign-off run ``oderzo_signoff_5`` passes DRC, so the die clears pads, bond pads and seal ring, and its goal holds the die area to the frozen 5,257,749 um2.
   * - R7
     - Every output drives 10 pF, over the output pads' Liberty limit of
       2.10 pF (16 mA) and 2.63 pF (30 mA) at the slow corner.
     - major
     - The board load stays 10 pF, within the pads' tables (15 pF), and each
       output pad's outside pin is listed as a macro pin with that reason.
     - The chip's sign-off configuration lists the seven output pads' outside pins. The chip's whole sign-off runs (``oderzo_signoff_3`` and ``oderzo_signoff_5``) hold them to the pads' tables, and their electrical checks pass.
   * - R8
     - The ``fe_clk`` reset synchronizer needs FE_CLK edges, which may not
       come before FE_EN is set, so a capture could start against a packer
       still in reset.
     - major
     - The ``fe_clk`` domain reports its release through a synchronizer, and
       a capture is accepted only after that.
     - ``oderzo_tb`` run fe_clock: FE_CLK stopped during and after RST_N, and CAPTURE raised before FE_CLK starts is refused.
   * - R9
     - The east band holds about 119,000 um2 of cells at 56%, while the
       register and result files with the search need about 315,000 um2.
     - minor
     - The bands are placement guides; the register and result files may use
       the middle band, and the partition's load pins sit below CAP0's halo.
     - The chip's placement runs (``runs/oderzo_place_1`` to ``5``): global-route overflow of at most 3 tracks, none in the latest.
   * - R10
     - The north and south edges are almost filled by macros, so their pads
       cannot reach the core head-on.
     - minor
     - 40 um channels between the macros carry those signals, CORE_CLK faces
       the channel between COH0 and COH1, and the west and east signal pads
       sit between the corner macros.
     - The floorplan check of pin sides and channels, and the same placement runs' overflow.
   * - S1
     - A search started right after a 4 ms capture is armed reads millisecond
       0 after about 12,300 cycles, long before the capture (about 409,200
       cycles) has written it, and its reads collide with the capture's
       writes. A capture armed during a search overwrites the samples.
     - major
     - A start during a capture is held until the capture ends; a capture
       request during a search is refused and flagged (STATUS.CAP_REFUSED).
     - ``oderzo_tb`` run interlock: CAPTURE during a search is refused with CAP_REFUSED, and START during a capture waits and gives the model's results.
   * - S2
     - An RST_N pulse during a transform clears the registers that drive
       TWID's pins at an arbitrary time, possibly inside the macro's setup
       window, which can corrupt a twiddle that is loaded only at boot.
     - major
     - Registers that drive SRAM pins have no asynchronous reset and are
       cleared at a clock edge, so TWID keeps its contents across RST_N.
     - A netlist check (``flow/checks/sram_pin_reset.py``) traces every SRAM pin to its register and fails on one with a live asynchronous reset; it passes on both levels' netlists. ``oderzo_tb`` run interlock pulses RST_N in mid-search and searches again without reloading TWID. In RTL simulation the memory keeps its contents whatever happens at its pins, so that run alone would not show the fault.
   * - S3
     - In the scan capture cycle the ``fe_clk`` and ``sclk`` registers pass
       data to ``core_clk`` registers on one clock, which neither mode timed
       when ``shift`` held SCAN_EN at 1.
     - major
     - The ``shift`` mode's constraints leave SCAN_EN free, with every
       register on ``core_clk``, so the capture cycle is timed at 40 ns.
     - The shift mode's constraints leave SCAN_EN free with every register on ``core_clk``. Both levels' whole sign-off runs time the shift mode so. The first chip run missed one scan path by 2.19 ns, which the scan stitch by clock removed; in ``oderzo_signoff_5`` the shift mode's worst setup slack is +3.889 ns at the slow corner.
   * - P1
     - fft_engine's datapath is already gated on ``busy``, its forward run is
       about 82% transform, and its twiddle entry changes at nearly every
       butterfly in eight of the eleven stages, so gating and twiddle reuse
       there save well under 1 mW of the 22.59 mW planned to fall to 21.0.
     - major
     - fft_engine's goal only keeps it from rising (22.6 mW). The chip's goal
       of 34.0 mW asks the chip's own 20.42 mW to fall to about 11.4 mW, from
       the result file, product unit, search, resampler, sequencer and code
       unit, which hold for about 85% of the run.
     - The sign-off's power goals at both levels and the power tables by unit
       and kind (``make power-table``) before and after. fft_engine is
       unchanged at 22.595 mW, since a second gate there raised its power
       (``fft_engine_gating_1``). The gated chip measured 26.81 mW with
       ``--only power`` on its first routed layout; the whole runs are in
       ``oderzo_power_1`` and the release run in ``release_2``, whose tables
       are ``power_release_1`` and ``power_release_2``.
   * - P2
     - The chip's levels check needs fft_engine's run to pass, so an open
       power row at fft_engine leaves the chip and the engineering change
       open, and the change carries the chip's power goal (0.01 mW over the
       chip in release 1.0).
     - major
     - The change's row (``oderzo_eco:goals:power_mw``) stands in the pending
       list beside the chip's until both meet the goal, and any open row means
       the release is not signed off, as the README then says.
     - The release run's verdicts at the three configurations
       (``release_2``): fft_engine 22.595 mW against 22.6, the chip 26.81 mW
       and the change 26.82 mW against 34.0, SIGNOFF PASS at all three with
       and without the release bars; the pending list holds only the 1 ms
       bin's row (R3).
   * - P3
     - A gate enable is control logic, and an enable term that the locked
       bench cannot observe would survive the mutants check, whose bars the
       chip cleared by one or two mutants in release 1.0.
     - major
     - Each enable is the bank's own load condition of release 1.0, so a
       stuck-at-0 enable stops a bank that the bench reads, and bench,
       coverage and mutants run on the gated RTL before any layout. A survivor
       is listed with the test that it needs.
     - ``signoff run --only lock,design,bench,coverage,mutants`` on the gated
       RTL: the chip caught 28 of 30 and 17 of 20 (release 1.0: 27 and 16),
       fft_engine 29 of 30 and 19 of 20; the one new survivor is listed in the
       mutants record with the test it needs.
   * - P4
     - Proving release 1.1's RTL equal to release 1.0's at every register must
       fail, because pipeline banks now hold while empty and the memory read
       registers load only after a read.
     - minor
     - The proof covers every output and every register that the change does
       not mean to alter, with each clock gate read as its registers' enable,
       and lists what it leaves out with a reason.
     - ``make equivalence-release``, unit by unit, with the list of intended
       changes in ``tests/equivalence``: every unit of both levels and the
       chip's top prove equal with 19 registers left out, and about 550 bits
       that only those registers read go unproved. It fails on a gated copy
       with one enable term dropped.
   * - M1
     - fft_engine's goal of 22.6 mW was set against release 1.0's layout at
       22.59 mW. Spares mean a new placement, tree and hold repair, and
       earlier route runs moved its power by 0.04 mW at the same function,
       so a rebuild at 22.63 mW would fail for no fault of the spares.
     - major
     - fft_engine's goal for release 1.2 is 22.8 mW, about 1% over
       release 1.1; the chip's stays 34.0 mW.
     - The working build's sign-off of fft_engine with its 12 clusters
       (``oderzo_spares_1``): 22.69 mW against 22.8, SIGNOFF PASS. The release run's
       figure is not yet recorded.
   * - M2
     - The stitcher takes every scan flop of the design's type right after
       global placement, so spares inserted before it are stitched with a
       tied clock, and spares inserted after it fail the scan check's rule of
       no flop off the chains.
     - major
     - Spares go in after stitching and repair, just before detailed
       placement. The stitcher, the placement check and the scan shift
       simulation leave ``spare_*`` out by name, and still fail on any other
       flop off the chains.
     - The placement stage in CI with the placement check, which holds each
       cluster's mix and the distance bound. ``tests/spares/check_bad.sh``
       in CI (fft_engine) and in ``make signoff`` (chip): the check fails on
       a cluster without its XOR, a moved cluster, a spare output in use and
       a scan flop that is no spare left off the chains, and passes on the
       placed layout. The scan shift simulation passes at both levels.
   * - M3
     - The register file sits beside the SPI's ``sclk`` flops, so the nearest
       chain flop of a new flop may be an ``sclk`` or falling-edge flop, and a
       metal-only change cannot add the lockup latch that such a join needs.
     - major
     - A new flop joins a chain only between two rising-edge flops of the
       core clock, neither a synchronizer stage, with shift-mode hold at the
       fast corner reported before routing, or stays off the chains and is
       listed.
     - ``make metal-eco``: both new flops join chain 2, each between two
       rising-edge ``core_clk`` flops of the sequencer, register file or
       result file, with hold of +0.117 ns or more at the fast corner in both
       modes on estimated wires before routing; the scan shift simulation and sign-off's shift-mode timing on
       the changed layout (``oderzo_spares_1``).
   * - M4
     - A cluster of the planned mix takes about 243 um2, not 200; at a 150 um
       bound about 42 clusters (2%) were needed at the chip, and a grid point
       inside a macro halo leaves sites up to 225 um from a cluster.
     - minor
     - The bound is 200 um, clusters are added along halos where a grid
       point is lost, and the count comes from a coverage computation.
     - ``make spare-report`` on both routed levels (``runs/spares_*.rpt``):
       12 clusters in fft_engine and 30 at the chip, 232 um2 each from the
       kit's LEF, 1.8% and 1.3% of the cell area, farthest row site 190.1
       and 195.2 um from a cluster's centre. fft_engine needs more than the
       plan's 8 because its four SRAM channels lie more than a reach apart.
   * - M5
     - The kit's Liberty limits fan-out to 8 and the trees were built with
       leaves of 8, so a new load on a full clock leaf, the reset, the scan
       enable or a data net fails the electrical check, and tapping a clock
       one level higher cuts the hold margin.
     - minor
     - The change's plan taps each net by load count, the nearest net of the
       same function with room first, a clock leaf of the same root with
       room and the nearest arrival, and buffers a full net with a spare
       AND2. Fan-out and two-corner hold of every touched net are reported
       before routing.
     - ``make metal-eco`` (``reports/5_metal_eco.touched.rpt``): every
       touched net at 8 loads or fewer, no buffer needed; clock leaves with 5
       and 4 sinks whose arrival is within 12 ps of the new flops' partners at
       the fast corner. Sign-off's electrical and slack checks on the changed
       layout (``oderzo_spares_1``).
