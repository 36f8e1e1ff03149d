release_2, the release run of release 1.1
=========================================

Release 1.1 is commit ``689c954``, the RTL freeze of the low-power spin
(``rtl_freeze``). The release run cloned it into an empty folder with an
empty build and ran, in this order:

1. ``RECORD=1 make signoff``: both levels rebuilt from the RTL to GDS, the
   sign-off command on ``fft_engine`` and the chip, the engineering change on
   the rebuilt chip with its equivalence steps and its own sign-off, then the
   project's own checks, the release comparison with release 1.0's RTL and the
   power table.
2. ``signoff run signoff/fft_engine.toml --release`` (while the chip's flow
   ran, with no other sign-off beside it), then ``signoff run
   signoff/oderzo.toml --release`` and ``signoff run signoff/oderzo_eco.toml
   --release`` once ``make signoff`` had ended, each with its own ``--out``.
3. ``make handoff`` (beside the chip's release run), ``make power-table`` and
   ``make bonding-diagram`` in the same clone. The bonding diagram came out
   byte for byte as committed.

Everything ran on one 15-core host on 2026-12-25 between 09:05 and 13:52 UTC.
The flow uses 4 threads (8 in routing) and the sign-off runs 8 (fft_engine's
release run 6). An earlier release run of the same commit, started at 06:06
the same day, was stopped during the engineering change's sign-off and is not
counted here: this run started again from an empty clone.

Result
------

::

    make signoff:  21 passed, 1 failed (signoff_scripts: throughput, the 1 ms bin)
    SIGNOFF PASS fft_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS oderzo: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS oderzo_eco: 31 passed; not applicable: rebuilt, faults, record

    --release
    SIGNOFF PASS fft_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS oderzo: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS oderzo_eco: 32 passed; not applicable: rebuilt, faults

Every power goal is met: fft_engine 22.595 mW against 22.6, the chip 26.810 mW
and the changed chip 26.823 mW against 34.0. The goals of cycles, die area and
changed cells are met as in release 1.0. In the release runs the record check
compares each main figure with ``runs/signoff.csv`` as the first step had just
written it. ``RECORD=1`` renewed the rows of the chip and the changed chip
(power, slack, cell counts and area, wire length, timed and excepted
endpoints, changed cells) and left fft_engine's unchanged.

The layouts are those of the working build's runs: the chip's and the changed
chip's DEF and netlists are byte for byte those of ``oderzo_power_1``, and
fft_engine's those of release 1.0 (``fft_engine_route_4``), whose RTL release
1.1 does not change. The GDS files are not equal byte for byte (a GDS carries
the time it was written), and their shapes were not compared. The
engineering change rebuilt into the same 92 added and 8 removed cells, so the
frozen check's list of removed cells matched.

Power
-----

The power check's workload run lasts 5.561 ms at the chip and 0.404 ms at
fft_engine (its forward run). fft_engine counts at the chip with its own run's
figure, as in release 1.0. The tables by unit and kind of both releases come
from ``make power-table``: ``power_release_1`` (release 1.0's release run) and
``power_release_2`` (this run; its entries equal those of
``power_oderzo_power_1``, since the layouts are the same).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - workload power, chip with fft_engine (goal 34.0 mW)
     - 43.016
     - 26.810
   * - workload power, the changed chip (goal 34.0 mW)
     - 43.029
     - 26.823
   * - fft_engine (goal 22.6 mW)
     - 22.595
     - 22.595
   * - the chip without fft_engine (mW)
     - 20.421
     - 4.215
   * - workload energy, chip with fft_engine (uJ)
     - 239.2
     - 149.1
   * - workload energy, the changed chip (uJ)
     - 239.3
     - 149.2
   * - clock power at the chip, gates included (mW)
     - 6.132
     - 1.880

The chip without fft_engine, by kind of cell (mW):

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.0
     - release 1.1
   * - register
     - 14.157
     - 2.254
   * - clock tree buffer
     - 6.058
     - 1.745
   * - clock gate
     - 0.074
     - 0.135
   * - logic
     - 0.053
     - 0.042
   * - pad
     - 0.067
     - 0.027
   * - SRAM
     - 0.012
     - 0.012
   * - total
     - 20.421
     - 4.215

The chip by unit (mW; the clock tree is the top level's):

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.0
     - release 1.1
   * - result file (``u_results``)
     - 4.043
     - 0.154
   * - product unit (``u_product``)
     - 2.773
     - 0.621
   * - search (``u_search``)
     - 2.545
     - 0.121
   * - resampler (``u_resampler``)
     - 1.491
     - 0.084
   * - sequencer (``u_sequencer``)
     - 1.420
     - 0.338
   * - capture (``u_capture``)
     - 0.597
     - 0.292
   * - code unit (``u_code``)
     - 0.595
     - 0.334
   * - register file (``u_regs``)
     - 0.530
     - 0.208
   * - SPI (``u_spi``)
     - 0.230
     - 0.230
   * - reset and capture synchronizers
     - 0.018
     - 0.018
   * - top level: clock tree, clock gates outside units, logic, pads
     - 6.179
     - 1.814
   * - fft_engine, its own run
     - 22.595
     - 22.595
   * - total
     - 43.016
     - 26.810

fft_engine by kind, unchanged in both releases (mW): SRAMs 12.833, registers
5.743, logic 2.259, clock tree buffers 1.755, its clock gate 0.004.

Timing, layout and checks
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - fft_engine setup / hold, every corner and mode (ns)
     - +2.401 / +0.077
     - +2.401 / +0.077
   * - chip setup / hold, every corner and mode (ns)
     - +1.241 / +0.078
     - +1.580 / +0.070
   * - chip setup in the shift mode, slow corner (ns)
     - +3.889
     - +3.268
   * - changed chip setup / hold (ns)
     - +1.241 / +0.078
     - +1.576 / +0.070
   * - flat timing across both levels, setup / hold (own check; ns)
     - +1.135 / +0.076
     - +1.400 / +0.067
   * - flat timing of the changed chip, setup / hold (ns)
     - +1.135 / +0.076
     - +1.400 / +0.067
   * - cells, synthesis: fft_engine / chip / changed chip
     - 7,974 / 23,219 / 23,344
     - 7,974 / 22,152 / 22,172
   * - placed cells: fft_engine / chip / changed chip
     - 10,680 / 30,749 / 30,808
     - 10,680 / 28,908 / 28,992
   * - cell area (um2): fft_engine / chip / changed chip
     - 153,877 / 528,339 / 529,141
     - 153,877 / 511,610 / 512,590
   * - utilization of the area left by macros and halos (own check)
     - 55.8% / 56.7% / 56.8%
     - 55.8% / 54.9% / 55.0%
   * - wire length, chip (um)
     - 1,753,640
     - 1,730,384
   * - static IR drop at the chip VDD / VSS, and summed with fft_engine
     - 0.264% / 0.338%, 0.294% / 0.363%
     - 0.224% / 0.282%, 0.253% / 0.307%
   * - grid current, worst share of the DC limit (own check)
     - 66.9%
     - 53.1%
   * - DRC, LVS at all three
     - clean, clean
     - clean, clean
   * - coverage, chip lines / branches
     - 98.5% / 95.6%
     - 98.5% / 95.7%
   * - mutants, chip all / control
     - 27 of 30 / 16 of 20
     - 28 of 30 / 17 of 20
   * - mutants, fft_engine all / control (release run)
     - 28 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - cycles: 4 / 3 / 2 / 1 ms bins, code transform
     - 65,711 / 51,336 / 36,961 / 24,638 / 12,309
     - the same
   * - scan chains, chip / changed chip (flops)
     - 1,418-1,419 / 1,418-1,420
     - 1,418-1,420 / 1,418-1,420
   * - engineering change: added / removed / resized cells
     - 128 / 69 / 0 of 30,749 (0.64%)
     - 92 / 8 / 0 of 28,908 (0.35%)
   * - setup from the capture read registers into the resampler, with the change (ns)
     - +5.846
     - +6.141
   * - room for the change at the capture read registers (make eco-room):
       worst setup, free sites within 100 um
     - +6.345 ns, 51,402 sites (93,264 um2)
     - +6.063 ns, 41,524 sites (75,341 um2)

fft_engine's mutant figure differs between the releases only by the testbench
check that was added after release 1.0's commit (read and stream data 0 while
their valid bits are low, ``mutants``). The chip's mutants are drawn from
the changed RTL, so the two draws differ: four of release 1.1's five
survivors are release 1.0's, and one is new (see the notes below). Where a figure fell, the cause is in ``oderzo_power_1``: chip
hold fell by 8 ps on an SRAM pin register into COH1's data pin at the fast
corner, the same kind of path as in release 1.0; the shift mode's setup fell
by 0.62 ns on the RST_N input into the code unit's SRAM pin register, which
that mode times at 40 ns. The room at the capture read registers is smaller
because the capture's clock gates and their trees now stand among them; the
change itself needed 92 cells there.

The project's own checks in ``make signoff`` all passed but the throughput
check's 1 ms bin (24,638 cycles against 20,000, design review R3): flat timing
in both modes at the slow and fast corners on the chip and the changed chip,
utilization at both levels and the changed chip, the IR sums, grid current,
the four-state reset check (8 items at each chip), signal layers (24 shapes
above Metal5, all on the 24 pad connections), the scan shift simulation
through every chain of fft_engine (261-262 flops), the chip (1,418-1,420) and
the changed chip (1,418-1,420), with its broken-chain and lockup-latch cases,
clock-path slew (not applicable: no SDC sets a clock-path limit), and the own
checks' bad-input cases.

The release comparison (``make equivalence-release``) proved each unit of both
levels and the chip's top equivalent to release 1.0's RTL, with the clock gates
read as enables and the 19 listed intended changes, and its bad cases were
rejected as before (``tests/equivalence/README.rst`` says what it leaves out).

Notes of the release runs
-------------------------

The sign-off command printed these notes, which say what it left out:

- ``drc``: "the kit's extra rules were not run: this is a release of over
  10,000 cells" at every level, and at fft_engine "density was not checked"
  (density is judged in the chip's GDS, where the partition is merged).
- ``rtl``: "not a full proof", with 91 of 4,069 compare points in fft_engine
  and 110 of 14,876 in the chip (111 of 14,882 with the change), the
  butterfly's and the product unit's multiplier registers, resting on 20,000
  random cycles. The ``equiv`` check of the
  synthesized netlists is a full proof at each level.
- ``mutants``: fft_engine's survivors are the stream flag with no reset and
  bank 3's read enable, both listed in ``mutants``. The chip's five (two of
  all, three of control) are the fe_sampler counter bit, the twiddle table word
  with no reset, port 0's clear in the resampler's load valid, the sequencer's
  bin bit, and the sequencer's ``word`` cleared in S_IDLE instead of S_SAT,
  the one new survivor of release 1.1, all listed in ``mutants`` with the test
  each needs. The
  changed chip has the same five.
- ``power``: "activity comes from a run without cell delays, so glitch power
  is left out" at every level.

Hand-off
--------

``make handoff`` built the three folders under ``build/handoff``
(``fft_engine``, ``oderzo``, ``oderzo_eco``), each with 11 files and a
manifest. Against release 1.0's hand-off (release 1.0's release clone), every
fft_engine file but the GDS has the same checksum, and the chip's and the
changed chip's LEF and SDC files are unchanged; their GDS, netlist, Liberty
and SPEF files are new. Each timing model was written in a session of its own
corner.

Beside the release run
----------------------

The sign-off command's antenna check does not see a partition's pins, and the
kit's antenna deck passes most such nets. As for release 1.0, the kit's
antenna deck ran once on this run's chip GDS (``build/oderzo/6_final.gds`` of the
clone, with fft_engine merged), in a scratch copy in which a diode no longer
clears a net's ratio, with 4 threads beside the chip's and the change's release
runs. It took 45
minutes and reported no marker in any of its 31 rules. It is not part of
``make signoff``, and it was not run on a layout with a known antenna error,
so it has not been seen to fail.

Not run
-------

No layout was compared with the working build's other than
by the DEF and netlist files and the recorded figures. No check judges the
chip's LEF and timing models.
