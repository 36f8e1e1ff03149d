oderzo_ring_1: the chip with its core ring wires 5 um apart
===========================================================

The chip's core ring ran its 10 um wires 4 um apart on TopMetal1 and
TopMetal2. Along the south and north sides the TopMetal2 pair breaks the
kit's rule TM2.bR, 'Min. space beside a line wider than 5.0 um, over a run of
more than 50.0 um, is 5.0 um', and neither the sign-off's DRC nor the kit's
deck run on its own gave a marker. Commit ``c99062e`` sets the ring's spacing
to 5 um (flow/oderzo/grid.tcl) and adds ``make top-metal-space`` and ``make
top-metal-space-eco`` (flow/checks/top_metal_space.py). The RTL, the
constraints, the other layout scripts and ``fft_engine`` are those of
``oderzo_requests_1``; the chip was laid out again from its floorplan on, and
the front-end format change put on the new layout. Commit ``37a921e`` adds the
reset check of ``fft_engine``'s ports (``make partition-reset``), which reads
the RTL and the partition's netlist.

This run is ``RECORD=1 make signoff`` from a fresh clone of ``c99062e`` with
an empty build, from 03:46 to 05:30 UTC on one host. The changed chip's
sign-off failed there on its frozen check, whose except list still named two
wire buffers of the earlier layout that the change no longer removes. Commit
``84d2198`` renews the list, and ``RECORD=1 make signoff-eco`` ran again in
the same clone from 05:35 to 06:17 UTC on the same layouts. ``RECORD=1 make
signoff`` then ran once more, whole, from a fresh clone of ``83620eb`` (this
record's first commit) with an empty build, from 06:21 to 08:03 UTC: the DEF
and final netlists of all three layouts are byte for byte those of the first
clone, the three sign-off runs give SIGNOFF PASS with the same figures,
``runs/signoff.csv`` came out unchanged, and 28 steps passed and 2 failed,
the throughput check at the chip and at the changed chip with the listed
1 ms bin. Neither is a release run.

TopMetal2 spacing
-----------------

``top_metal_space.py`` on three layouts of the chip, each rebuilt from its
commit (the first two only to GDS)::

    release 1.2 (cb8b9e9):
    FAIL rule/TM2.bR: 2 of 'Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um' at (1151.52, 330.76) in oderzo, (1151.52, 1952.36) in oderzo (130 TopMetal2 shapes, 80 parts wider than 5.0 um, in oderzo)
    c13a556:
    FAIL rule/TM2.bR: 2 of 'Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um' at (1151.52, 330.76) in oderzo, (1151.52, 1952.36) in oderzo (130 TopMetal2 shapes, 80 parts wider than 5.0 um, in oderzo)
    this run, chip and changed chip:
    PASS rule/TM2.bR: 0 of 'Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um' (130 TopMetal2 shapes, 80 parts wider than 5.0 um, in oderzo)

The two markers of the earlier layouts lie midway along the ring's south and
north TopMetal2 pairs. The kit's deck (``run_drc.py --table=topmetal2``,
recommended rules on) gave no marker on the layout of ``c13a556``. With the
5 um spacing the ring takes 30 um of the 35 um between the core and the pad
cells.

Verdicts
--------

::

    SIGNOFF PASS fft_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS oderzo: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF FAIL oderzo_eco (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, faults, record
      fail listed: 2 frozen.except names that match no change: max_length38474, max_length38475
    after 84d2198:
    SIGNOFF PASS oderzo_eco: 31 passed; not applicable: rebuilt, faults, record

``fft_engine``'s DEF and netlist are byte for byte release 1.2's, and its
rows of ``runs/signoff.csv`` came out unchanged. The chip's and the changed
chip's rows were renewed. The chip's DEF and netlist from the clone are byte
for byte those of the working build, which ran the same flow from the same
commit.

Timing, area and power
----------------------

Slack in ns from the sign-off runs.

.. list-table::
   :header-rows: 1

   * - figure
     - ``oderzo_requests_1`` chip (ring 4 um)
     - this run, chip
     - this run, with the front-end format change
   * - setup, func slow / typ / fast
     - +1.087 / +4.295 / +5.907
     - +1.501 / +4.581 / +6.112
     - +1.501 / +4.581 / +6.112
   * - setup between registers, func slow
     - +1.387
     - +1.536
     - +1.536
   * - setup, shift slow / typ / fast
     - +2.636 / +5.064 / +6.458
     - +3.345 / +5.610 / +6.895
     - +3.349 / +5.612 / +6.896
   * - hold, slow / typ / fast, both modes
     - +0.269 / +0.149 / +0.070
     - +0.227 / +0.146 / +0.074
     - +0.227 / +0.146 / +0.074
   * - synthesized / placed cells
     - 22,074 / 30,271
     - 22,074 / 29,455
     - 22,091 / 29,530
   * - cell area (um2)
     - 530,540
     - 522,219
     - 523,117
   * - global route overflow / detailed route violations
     - 130 / 0
     - 64 / 0
     -
   * - workload power (goal 34.0 mW)
     - 26.841 mW
     - 26.817 mW
     - 26.828 mW
   * - static IR drop, VDD / VSS
     - 0.225% / 0.284%
     - 0.225% / 0.284%
     - 0.225% / 0.284%
   * - coverage, lines / branches
     - 98.8% / 96.3%
     - 98.8% / 96.3%
     -
   * - mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
     - 28 of 30 / 18 of 20

The functional mode's worst setup is still the static output from chain 2's
last flop, ``u_results.mean_power[7][12]``, to SCAN_OUT2 (+1.501 ns); between
registers it is ``u_product.op[1]`` into ``sum_sat_s7`` (+1.536 ns). The shift
mode's worst is RST_N into the code unit's address register. Hold is worst
into the coherent-sum SRAMs' data pins. Only the grid script changed, and
from the same synthesis the layout has 816 fewer placed cells, 1.6% less cell
area and half the global route overflow of ``oderzo_requests_1``. The worst
hold from CS_N rising at the SPI holding register fell from +0.532 to
+0.168 ns at the fast corner (below).

The front-end format change
---------------------------

On the new layout the change adds 82 cells and removes 7 of 29,455 (0.30%,
limit 2%); the removed cells are seven gates of the old input cones, which
the except list now names. The decode path from the capture read registers
into the resampler has +6.345 ns of setup and +0.146 ns of hold. ``make
eco-equivalence`` gives EQUIVALENT in both steps, and the change's own checks
pass (below). The changed chip's mutant run caught 28 of 30 and 18 of 20; its
survivors are the four rows of the first table of runs/mutants.rst that the
earlier changed chip's run left.

Own checks
----------

``make signoff`` ran every own check after the three sign-off runs::

    failed: signoff_oderzo_eco signoff_scripts throughput_oderzo_eco
    27 passed, 3 failed

``signoff_oderzo_eco`` is the frozen list above. ``signoff_scripts`` fails on
the throughput check alone, and ``throughput_oderzo_eco`` is the same check
on the changed chip: the listed 1 ms bin (24,638 cycles against 20,000,
design review R3). After the second run of the changed chip's sign-off, ``make throughput-eco`` read the same figures and failed on the same bin alone.

.. list-table::
   :header-rows: 1

   * - check
     - ``oderzo_requests_1``
     - this run, chip
     - this run, changed chip
   * - TopMetal2 spacing beside wide lines (TM2.bR)
     - not run (2 markers on a rebuild)
     - 0 markers
     - 0 markers
   * - fft_engine's ports from reset (RTL four states, random starts 1-3,
       netlist)
     - not run
     - 11 items in each of 5 sessions pass
     - runs once
   * - flat timing, setup / hold (func slow / fast)
     - +0.832 / +0.068 ns
     - +1.243 / +0.065 ns
     - +1.243 / +0.065 ns
   * - CS_N rising at the SPI holding register, hold slow / fast
     - +1.420 / +0.532 ns
     - +0.529 / +0.168 ns (``hold_addr[4]``, scan data pin; D pins +0.262)
     - +0.529 / +0.168 ns
   * - utilization, fft_engine / chip
     - 56.8% / 57.0%
     - 56.8% / 56.1%
     - 56.2%
   * - IR sums with fft_engine, VDD / VSS
     - 0.264% / 0.303%
     - 0.264% / 0.303%
     - 0.264% / 0.303%
   * - grid current, worst share of the DC limit
     - 53.5%
     - 53.3% (VDD, Metal2)
     - 53.3%
   * - scan chains
     - 1,420-1,421 flops
     - 1,420, 1,420, 1,420, 1,421 flops, 2 lockup latches, 0.07% apart
     - 1,420, 1,422, 1,420, 1,421 flops, 0.14% apart
   * - spare clusters
     - 30, 193.4 um, 1.31%
     - 30, 193.4 um, 1.33% (farthest cell 190.6 um)
     -
   * - signal layers
     - 24 shapes above Metal5
     - 24 shapes above Metal5, all on the 24 pad connections
     - the same
   * - room at the capture read registers
     - +5.014 ns, 37,292 sites
     - +5.535 ns, 37,758 sites (68,508 um2)
     -
   * - reset-x, clock-slew
     - pass
     - pass
     - reset-x passes

The bad-input tests of the checks, the new ``partition-reset-test`` and
``top-metal-space-test`` among them, the scan checks of both levels and their
bad cases, the spare reports and the placement check's bad copies, the
release comparison and its cases and the power table pass. The power table by
unit and kind is runs/power_oderzo_ring_1.rst.

What was not run
----------------

The release bars (``signoff run --release``) were not run. The stricter
antenna deck was not run. The kit's full deck with its recommended rules was
not run on the new layout; its TopMetal2 table was run on the layout of
``c13a556`` only.
