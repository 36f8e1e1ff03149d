oderzo_power_1: the chip with its register banks gated
======================================================

Release 1.1 asks the chip's workload power to fall from 43.02 mW to 34.0 mW or
less at the same function, cycles, timing and outline. Release 1.0's power
table (``power_release_1``) put 14.2 mW of the chip's own 20.42 mW in register
clock pins and 6.1 mW in the clock tree, with the result file, product unit,
search, resampler, sequencer and code unit holding for about 85% of the
workload run. The RTL of commit ``159820a`` puts 40 register banks of those
units behind clock gates whose enables are the banks' own load conditions
(specification, section Clock gating). fft_engine is unchanged
(``fft_engine_gating_1``).

This run rebuilt the chip in the working build from synthesis to GDS with the
committed flow and no change of setting, and ran the whole sign-off on it
(``make signoff-oderzo``), the project's own checks, and the engineering change
on the new layout. The partition's layout and sign-off are release 1.0's, since
nothing of it changed.

Verdict::

    SIGNOFF FAIL oderzo (not signed off): 29 passed; failed: goals, record
        fail pending/power_mw: nothing fails under the pending row oderzo:goals:power_mw: remove the row
        fail record: cell_area_um2, excepted_endpoints, power_mw, setup_slack_ns, synth_cells moved from runs/signoff.csv

Both misses are bookkeeping: the power goal was met, so its pending row had to
go, and the recorded figures are release 1.0's, which ``RECORD=1 make signoff``
renews. Every other check passed, in both modes at every corner, with DRC and
LVS clean.

Power
-----

The power check's workload run lasts 5.561 ms. fft_engine counts with its own
run's 22.595 mW, as before.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - this run
   * - workload power, chip with fft_engine (mW)
     - 43.016
     - 26.810
   * - the chip's own (mW)
     - 20.421
     - 4.215
   * - workload energy (uJ)
     - 239.2
     - 149.1
   * - the chip's registers (mW)
     - 14.157
     - 2.254
   * - the chip's clock tree buffers (mW)
     - 6.058
     - 1.745
   * - the chip's clock gates (mW)
     - 0.074
     - 0.135
   * - the chip's logic, pads, SRAMs (mW)
     - 0.052, 0.067, 0.012
     - 0.042, 0.027, 0.012

By unit, in mW (release 1.0, then this run): result file 4.043, 0.154;
product unit 2.773, 0.621; search 2.545, 0.121; resampler 1.491, 0.084;
sequencer 1.420, 0.338; capture 0.597, 0.292; code unit 0.595, 0.334;
register file 0.530, 0.208; SPI 0.230, 0.230; clock tree at the top 6.059,
1.745. The tables of both runs come from ``make power-table``
(``power_release_1`` and ``power_oderzo_power_1``). What is left is
mostly the SPI's ``sclk`` registers, the capture's counters and read registers
through the 4 ms capture, the sequencer's state machine and cycle counters,
and the code unit's read registers, which open once for each CODE read during
the search.

Clock tree
----------

``make clock-gate-report`` on both layouts (slow and fast corners, latest
arrival of the rising edge):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - this run
   * - clock gates on CORE_CLK (the assistance words' 48 in both)
     - 48
     - 88
   * - registers behind a gate / free
     - 1,128 / 3,264
     - 3,897 / 497
   * - tree cells above the gates / below them
     - 815 / 775
     - 261 / 1,802
   * - arrival at the gates' clock pins, slow / fast (ns)
     - 1.52-1.89 / 0.64-0.79
     - 1.17-1.78 / 0.49-0.74
   * - register arrivals, slow: min to max (spread)
     - 2.190 to 2.736 (0.546)
     - 2.011 to 2.431 (0.420)
   * - register arrivals, fast: min to max (spread)
     - 0.900 to 1.081 (0.181)
     - 0.832 to 0.975 (0.143)
   * - worst skew below one gate, slow / fast (ns)
     - 0.173 / 0.057
     - 0.190 / 0.077 (search, shift stage)
   * - hold buffers
     - 728
     - 478
   * - clock power at sign-off, gates included (mW)
     - 6.132
     - 1.880

Each gate is placed among its registers by the placer, and the tree builder
treats it as a sink of the root tree and builds a tree below it. Most of the
tree now sits below gates and stops with them, so the 33% more tree cells cost
less than a third of the power. The tree also got shorter: the latest register
arrival fell by 0.3 ns at the slow corner, and the spread by 0.13 ns, which
took 250 hold buffers out.

Timing and layout
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - this run
   * - setup slack, worst corner, functional / shift (ns)
     - +1.241 / +3.889
     - +1.580 / +3.268
   * - hold slack, fast corner, both modes (ns)
     - +0.078
     - +0.070
   * - flat timing across both levels, setup / hold (ns)
     - +1.135 / +0.076
     - +1.400 / +0.067
   * - synthesized / placed cells
     - 23,219 / 30,749
     - 22,152 / 28,908
   * - cell area after routing (um2)
     - 528,339
     - 511,610
   * - utilization of the area left by macros and halos (own check)
     - 56.7%
     - 54.9%
   * - global route overflow over the kept capacity
     - 60
     - 35
   * - static IR drop VDD / VSS, and summed with fft_engine
     - 0.264% / 0.338%, 0.294% / 0.363%
     - 0.224% / 0.282%, 0.253% / 0.307%
   * - grid current, worst share of the DC limit (own check)
     - 66.9%
     - 53.1%

Setup gained 0.34 ns. The worst path moved from the product unit's multiplier
(whose enable multiplexers are gone) to the stream from fft_engine into the
code unit's SRAM pin register. Hold fell by 8 ps, on the same kind of path as
in release 1.0: an SRAM pin register into the COH1 macro's data pin
(``coh1_din[29]`` to A_DIN[29]) at the fast corner, whose clock joins the tree
ahead of the register's leaf by design. The shift mode's setup fell by 0.62 ns
on the RST_N input path into the code unit's SRAM pin register, which the
shift mode times at 40 ns. Utilization fell 1.8 points, because gating
removed the enable multiplexers of about 3,000 flops. The outline, pads,
macros and grid are unchanged.

The project's own checks all passed on this layout but the listed 1 ms bin:
scan shift through every chain (1,418 to 1,420 flops, 13 items), the
four-state reset check (8 items), signal layers, clock slew, utilization at
both levels, IR sum and grid current.

Engineering change
------------------

The front-end format patch was renewed on the gated RTL (its resampler hunk's
context moved) and rebuilt on this layout with ``make eco``: 92 cells added, 8
removed, 0 resized of 28,908 (0.35%), no kept cell moved, no router or
antenna violation. The decode's setup slack from the capture read registers is
+6.141 ns (release 1.0: +5.846 ns). Both equivalence steps passed (patched
synthesis against patched RTL, the changed layout against patched synthesis).
The frozen check's list of removed cells was renewed from this start.

Its whole sign-off (``make signoff-eco``) gave::

    SIGNOFF FAIL oderzo_eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

with the frozen check passing (ports, pins, pin order, outline and placement
unchanged but the 8 listed cells), its goals met (0.35% of cells changed,
26.823 mW against 34.0), setup +1.576 ns and hold +0.070 ns. The record check
fails on figures recorded from release 1.0's change, as at the chip. On the
change's layout the scan shift simulation (chains of 1,418 to 1,420 flops),
signal layers, utilization (55.0%), flat timing (+1.400 / +0.067 ns), the IR
sums (0.253% / 0.307%), grid current (53.1%) and the four-state reset check
passed.

Not done in this run: the release run from a fresh clone, which renews
runs/signoff.csv, and the release bars at the chip and the change.
