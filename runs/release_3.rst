release_3, the release run of release 1.2
=========================================

Release 1.2 is commit ``cb8b9e9``: release 1.1's RTL (``689c954``) with
spare cells in the base layers of both levels (specification, section Spare
cells), and the per-satellite interrupt SAT_DONE put on the chip as a
metal-only change on those spares (``eco/sat_done.patch``, doc/integration.rst,
section Metal-only fixes). The release run cloned that commit into an empty
folder with an empty build and ran, in this order:

1. ``RECORD=1 make signoff``: both levels rebuilt from the RTL to GDS with
   their spares, the sign-off command on ``fft_engine`` and the chip, the
   front-end format change and the metal-only change on the rebuilt chip,
   each with its equivalence steps and its own sign-off, the mask comparison
   of the metal-only change with its bad cases, then the project's own checks
   on every layout, the spare reports with the placement check's bad copies,
   the release comparison with release 1.0's RTL and the power table.
2. ``signoff run signoff/NAME.toml --release`` on each of the four
   configurations, each with its own ``--out``, started as soon as the first
   step had written that configuration's row of ``runs/signoff.csv``, so that
   each ran beside the first step's later work.
3. ``make handoff`` and ``make power-table`` in the same clone.

Everything ran on one 15-core host from 21:15 UTC on 2026-12-25 to 01:56 UTC
on 2026-12-26, when the last release run ended; the hand-off and the power
table ran after the first step. The flow uses 4 threads (8 in routing), the
first step's sign-off runs 8 and the release runs 5 to 7.

Result
------

::

    make signoff:  36 passed, 1 failed (signoff_scripts: throughput, the 1 ms bin)
    SIGNOFF PASS fft_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS oderzo: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS oderzo_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS oderzo_metal_eco: 31 passed; not applicable: rebuilt, faults, record

    --release
    SIGNOFF PASS fft_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS oderzo: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS oderzo_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS oderzo_metal_eco: 32 passed; not applicable: rebuilt, faults

Every power goal is met: fft_engine 22.687 mW against 22.8, the chip
26.948 mW, the front-end format change 26.961 mW and the metal-only change
26.956 mW against 34.0. The goals of cycles, die area and changed cells are
met. In the release runs the record check compares each main figure with
``runs/signoff.csv`` as the first step had just written it. The rows that
``RECORD=1`` wrote are those of the working build's run ``oderzo_spares_1``,
figure for figure, so ``runs/signoff.csv`` came out unchanged.

The layouts are those of the working build's run: the DEF and netlist of
fft_engine, the chip, the front-end format change and the metal-only change
are byte for byte those of ``oderzo_spares_1``, and so are the metal-only
change's plan and map report. Every figure of the four first-step sign-off
runs equals that run's but the bench's run time (50.5 s against 56.4 s at the
chip). The GDS files are not equal byte for byte (a GDS carries the time it
was written), and the mask comparison, not a byte comparison, holds the
metal-only change to its base.

Release 1.2 beside release 1.1
------------------------------

Release 1.1's figures are from its release run (``release_2``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - spare clusters, fft_engine / chip
     - none
     - 12 / 30 (168 / 420 cells)
   * - spare area and share of cell area, fft_engine / chip
     -
     - 2,787 um2, 1.78% / 6,967 um2, 1.34%
   * - farthest row site from a cluster's centre, fft_engine / chip (limit 200 um)
     -
     - 190.1 / 195.2 um
   * - fft_engine setup, func slow / typ / fast (ns)
     - +2.401 / +4.200 / +5.004
     - +2.536 / +4.256 / +5.055
   * - fft_engine hold, slow / typ / fast (ns)
     - +0.141 / +0.143 / +0.077
     - +0.262 / +0.144 / +0.067
   * - chip setup, func slow / typ / fast (ns)
     - +1.580 / +4.644 / +6.137
     - +1.618 / +4.579 / +6.157
   * - chip setup, shift slow / typ / fast (ns)
     - +3.268 / +5.527 / +6.829
     - +3.656 / +5.786 / +6.996
   * - chip hold, slow / typ / fast, both modes (ns)
     - +0.198 / +0.134 / +0.070
     - +0.258 / +0.143 / +0.076
   * - flat timing across both levels, setup / hold (own check; ns)
     - +1.400 / +0.067
     - +1.413 / +0.068
   * - hold buffers, fft_engine / chip
     - 612 / 478
     - 361 / 477
   * - synthesized cells, fft_engine / chip
     - 7,974 / 22,152
     - 7,974 / 22,036
   * - placed cells, fft_engine / chip
     - 10,680 / 28,908
     - 10,697 / 29,249
   * - cell area (um2), fft_engine / chip
     - 153,877 / 511,610
     - 156,585 / 518,563
   * - utilization of the area left by macros and halos (own check), fft_engine / chip
     - 55.8% / 54.9%
     - 56.8% / 55.7%
   * - workload power, fft_engine (goal 22.6 mW in release 1.1, 22.8 mW in 1.2)
     - 22.595 mW
     - 22.687 mW
   * - workload power, chip with fft_engine (goal 34.0 mW)
     - 26.810 mW
     - 26.948 mW
   * - workload energy, chip (5.56 ms run)
     - 149.1 uJ
     - 149.9 uJ
   * - static IR sums VDD / VSS (own check, limit 3%)
     - 0.253% / 0.307%
     - 0.264% / 0.304%
   * - grid current, worst share of the DC limit (own check)
     - 53.1%
     - 53.5%
   * - DRC, LVS at every configuration
     - clean, clean
     - clean, clean
   * - coverage, chip lines / branches
     - 98.5% / 95.7%
     - 98.7% / 96.0%
   * - mutants, chip all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 18 of 20
   * - mutants, fft_engine all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - cycles: 4 / 3 / 2 / 1 ms bins, code transform
     - 65,711 / 51,336 / 36,961 / 24,638 / 12,309
     - the same
   * - front-end format change: added / removed / resized cells
     - 92 / 8 / 0 of 28,908 (0.35%)
     - 87 / 6 / 0 of 29,249 (0.32%)
   * - front-end format change: setup / hold (ns), power
     - +1.576 / +0.070, 26.823 mW
     - +1.617 / +0.076, 26.961 mW
   * - metal-only change: spare cells used, cells changed
     -
     - 15 gates and 2 flops, none added, removed, moved or resized
   * - metal-only change: setup / hold (ns), power
     -
     - +1.618 / +0.076, 26.956 mW

Where a margin moved, the cause is in ``oderzo_spares_1``. In short:
fft_engine's setup grew by 0.13 ns and its hold buffers fell from 612 to 361
because the SRAM clock's first hop buffer now stands beside the tree's driver,
which clocks its SRAMs earlier; its fast-corner hold fell by 10 ps on a path
of the same kind. fft_engine's power rose by 0.09 mW (0.4%) with the rebuilt
layout, within design review M1's goal. The chip's rise of 0.14 mW is
fft_engine's 0.09 mW and 0.05 mW of pads. The spare flops' clocks are tied and
draw no clock power. The chip's synthesis reads fft_engine's timing models, which the rebuilt
partition changed, and from the same RTL it maps 116 fewer cells (22,036
against 22,152). It was not run on release 1.1's models to confirm that this
is the cause. The chip's
mutant figure for control rose by one because
the testbench's ``search_time`` run catches the sequencer mutant that survived
release 1.1.

The metal-only change
---------------------

In this run, as in ``oderzo_spares_1``: ``irq_enable[3]`` on
``spare_c18_flop0`` (the configuration bank's gated clock leaf) and
``irq_status[3]`` on ``spare_c11_flop1`` (a core clock leaf), both joined to
scan chain 2 between rising-edge core clock flops, 15 spare gates, 18 nets
tapped with none above 8 loads, 46 nets touched and 29 rerouted with 19
antenna bridges and no diode, 0 router and antenna violations, and no cell
added, removed, moved or resized. Both equivalence steps gave EQUIVALENT.
``make mask-compare`` passed with 62 items and 0 differences on every layer
but Metal1 to Metal5 and Via1 to Via4, their fill included, in both
directions (11 s), and ``make mask-compare-test`` rejected its 8 bad cases.
By shape count, the drawing layers of Metal1 to Metal5 and Via1 to Via4 and
the fill of Metal2 to Metal5 changed (``oderzo.masks.txt`` of the hand-off).

Spare cells used and the new paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan (``reports/5_metal_eco.map.rpt``, the same in this run and in
``oderzo_spares_1``) took these spare cells, places in um:

.. list-table::
   :header-rows: 1

   * - function
     - spare cells
   * - ``irq_enable[3]``, ``irq_status[3]``
     - ``spare_c18_flop0`` (893.3, 1156.7), ``spare_c11_flop1`` (854.9, 1016.8)
   * - AND2
     - ``spare_c07_and`` (830.9, 892.1), ``spare_c08_and`` (859.2, 892.1),
       ``spare_c11_and`` (855.4, 1005.5), ``spare_c13_and`` (659.0, 1081.1),
       ``spare_c14_and`` (1041.1, 1081.1), ``spare_c18_and`` (908.2, 1145.3)
   * - OR2
     - ``spare_c07_or`` (840.5, 888.3), ``spare_c11_or`` (857.8, 1005.5),
       ``spare_c13_or`` (662.9, 1077.3), ``spare_c15_or`` (1399.2, 1081.1)
   * - NAND2
     - ``spare_c11_nand1`` (876.5, 1009.3), ``spare_c13_nand0`` (678.7, 1081.1),
       ``spare_c13_nand1`` (673.9, 1088.6)
   * - NOR2, MUX2
     - ``spare_c11_nor1`` (881.3, 1013.0), ``spare_c18_mux`` (915.4, 1152.9)

``runs/metal_eco_paths.rpt`` (``make metal-eco-paths``, run after the release
run on the working build's final database of the change, whose database and
parasitics are byte for byte this run's) gives each of the 46 touched nets
with its routed length, its load count and the worst setup and hold slack
through it, in both modes at the slow and fast corners, on the extracted
parasitics. The worst are +1.983 ns of setup at the slow corner (through
``_15925_``, the old input net of ``host_rdata[3]``, which now feeds a new
OR) and
+0.129 ns of hold at the fast corner. The longest new net is
``metal_eco_spare_c15_or`` (815 um, the new OR into ``irq_active``'s input),
then ``net39747`` (664 um, the write data into the new enable flop's mux) and ``irq_status[3]``'s output (595 um). Clock leaves and tie nets
carry no timed path, nor do the tapped reset nets for hold in the shift mode
or the tapped scan enable nets in the functional mode; the report marks
those with inf.

The project's own checks
------------------------

The project's own checks in ``make signoff`` all passed but the throughput
check's 1 ms bin (24,638 cycles against 20,000, design review R3):

- flat timing in both modes at the slow and fast corners: chip setup
  +1.413 ns and hold +0.068 ns, front-end format change +1.412 / +0.068 ns,
  metal-only change +1.411 / +0.068 ns;
- utilization: fft_engine 56.8%, chip 55.7%, front-end format change 55.8%,
  metal-only change 55.7% (target 56%, accepted 50% to 62%);
- IR sums with fft_engine: 0.264% on VDD and 0.304% on VSS at all three
  chips (limit 3%); grid current: worst 53.5% of the DC limit at the chip
  (Metal2 of VDD) and 12.2% in fft_engine;
- the scan shift simulation through every chain: fft_engine 261-262 flops,
  the chip 1,418-1,420, the front-end format change 1,418-1,421 and the
  metal-only change 1,418-1,420 (both new flops on chain 2), with the
  broken-chain and lockup-latch cases;
- the four-state reset check (8 items) on the chip and both changes, signal
  layers (24 shapes above Metal5, all on the 24 pad connections) on all three,
  clock-path slew (not applicable: no SDC sets a clock-path limit), and the own
  checks' bad-input cases;
- the spare reports of both levels, equal to ``runs/spares_fft_engine.rpt``
  and ``runs/spares_oderzo.rpt``, and the placement check on the chip's four
  bad copies;
- room for the front-end format change at the capture read registers:
  +5.941 ns, 40,870 free sites (74,155 um2) within 100 um;
- the release comparison with release 1.0's RTL and its bad cases, as in
  release 1.1, and the power table (``power_release_3``, whose tables equal
  ``power_oderzo_spares_1``'s).

Notes of the release runs
-------------------------

The sign-off command printed these notes, which say what it left out:

- ``drc``: "the kit's extra rules were not run: this is a release of over
  10,000 cells" at every configuration, and at fft_engine "density was not
  checked" (density is judged in the chip's GDS, where the partition is
  merged).
- ``rtl``: "not a full proof", with 91 of 4,069 compare points in fft_engine
  (101 in the first step's run), 110 of 14,876 in the chip and 110 of 14,882
with either change, the
  butterfly's and the product unit's multiplier registers, resting on 20,000
  random cycles. The ``equiv`` check of the synthesized netlists is a full
  proof at each level.
- ``mutants``: fft_engine's survivors are the stream flag with no reset and
  bank 3's read enable. The chip's four are the fe_sampler counter bit, the
  twiddle table word with no reset, port 0's clear in the resampler's load
  valid and the sequencer's bin bit, each listed in ``mutants`` with the test
  it needs. Release 1.1's fifth survivor, the sequencer's word counter
  cleared in S_IDLE, is now caught.
- ``bench``: the runs took 49 to 51 s in all at the chip, 61 to 70 s with
  the front-end format change and 58 to 79 s with the metal-only change, over
  the 40 s guidance. The patched benches add two runs each.
- ``frozen``: 0 changes of each kept item at both changes. With the
  metal-only change these are the base layers, the placement, the ports,
  pins, pin order and outline, and TopVia1, TopMetal1, TopVia2 and
  TopMetal2; with the front-end format change the placement allows the 6
  listed removed cells.
- ``power``: "activity comes from a run without cell delays, so glitch power
  is left out" at every configuration.

Hand-off
--------

``make handoff`` built the four folders under ``build/handoff``
(``fft_engine``, ``oderzo``, ``oderzo_eco`` with 11 files each, and
``oderzo_metal_eco`` with 12, its list of changed masks included), each
with a manifest. Every file but the GDS and the manifest has the same
checksum as the working build's hand-off of ``oderzo_spares_1``. Each timing
model was written in a session of its own corner.

Beside the release run
----------------------

The sign-off command's antenna check does not see a partition's pins, and the
kit's antenna deck passes most such nets. The kit's antenna deck, in a
scratch copy in which a diode no longer clears a net's ratio, ran once on the
working build's GDS of the metal-only change (whose DEF is byte for byte this
run's, and which holds the chip with fft_engine merged and the change's new
wires), with 3 threads beside this run. It took 45 minutes and reported no
marker in any of its 31 rules. It is not part of ``make signoff``, and it was
not run on a layout with a known antenna error, so it has not been seen to
fail.

Not run
-------

No layout was compared with the working build's other than by the DEF,
netlist and plan files and the recorded figures. No check judges the chip's
LEF and timing models. ``make metal-eco-buffer-test`` (a plan at a fan-out
limit of 7, whose taps take spare AND2 buffers) was added after
``cb8b9e9`` and is not part of this run.
