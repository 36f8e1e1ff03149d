oderzo_eco, the second-source front-end format on the signed-off chip
=====================================================================

Commands, on the databases of ``oderzo_signoff_5`` (commit ``3800684``):
``make eco`` (copy of the project with ``eco/fe_format.patch``, synthesis of
the patched RTL, the change on ``build/oderzo/6_final.odb``, finish and GDS in
``build/oderzo_eco``), ``make eco-equivalence``, then
``RECORD=1 make signoff-eco`` (``signoff run signoff/oderzo_eco.toml --record``),
at commit ``0c43c0c``.

The change
----------

The patched synthesis has 23,344 cells (sign-off's count) against the frozen design's 23,219;
most of the difference is synthesis choosing other gates elsewhere, so the
layout takes only what changed. Simulating the frozen and the patched
synthesis on the same random register, macro and port values, the stage found
33 changed inputs (``word_cur[31:0]`` of the resampler and ``host_rdata[16]``
of the register file) and two new registers (``u_regs.fe_format`` and
``u_sequencer.rs_fe_format``). It copied their 106 new gates, took 79 nets of
the layout that already carry the same function, and swept the old cones'
dead gates::

    placed cells at the start, fill aside: 30749
    added 128, removed 69, resized 0: 197 changed, 0.64%
    unchanged cells moved: 0
    outline, pins, pads, macros and the partition's connections: unchanged

Both new flops are scan flops on chain 1: ``rs_fe_format`` between
``word_prev[13]`` and ``word_cur[7]``, ``fe_format`` between
``host_rdata[16]`` and ``source1[0]``. The chip's own segments went from 1157,
1156, 1157, 1157 flops to 1157, 1158, 1157, 1157 (0.09% apart). The router
rerouted the touched nets with 0 violations and 0 antenna violations.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (``oderzo_signoff_5``)
     - change
   * - placed cells, fill aside
     - 30,749
     - 30,808
   * - cell area (um2), utilization (flow)
     - 528,339, 57.1%
     - 529,141, 57.2%
   * - flow's setup, functional, slow (ns)
     - +1.135
     - +1.135
   * - flow's hold, fast (ns)
     - +0.076
     - +0.076
   * - setup from the capture read registers into the resampler, slow (ns)
     - +6.725
     - +5.846
   * - hold on the same paths, fast (ns)
     - +0.222
     - +0.222

Equivalence: the patched synthesis against the patched RTL, and the changed
layout's netlist against the patched synthesis, are both EQUIVALENT with
SCAN_EN held at 0. A direct proof of the routed netlist against the RTL ends
undecided on the product unit's multiplier registers, on the frozen layout
too, so it is not used.

Project checks on the changed layout: the scan shift simulation passes (5,675
of 5,675 scan flops on four chains of 1,418 to 1,420, 0.14% apart, 2 lockup
latches), the signal-layer check finds the 24 shapes above Metal5 all on pad
connections, and utilization is 56.8%.

Sign-off
--------

::

    SIGNOFF PASS oderzo_eco: 31 passed; not applicable: rebuilt, faults, record

    PASS  frozen       6 of 6 items passed    (ports, pins, pin_order, outline, placement: 0 changes;
                                               0 frozen.except names that match no change)
    PASS  goals        6 of 6 items passed    (eco_changed_cells_pct 0.64067, at most 2)
    PASS  drc          3 of 3 items passed
    PASS  lvs          25 of 25 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (``oderzo_signoff_5``)
     - change
   * - setup slack, worst corner, functional / shift (ns)
     - +1.241 / +3.889
     - +1.241 / +3.889
   * - hold slack, worst corner (ns)
     - +0.078
     - +0.078
   * - frozen check: cells added / removed / resized / moved
     -
     - 128 / 69 / 0 / 0, 418 nets rerouted
   * - changed cells over the start's placed cells
     -
     - 0.64%
   * - DRC markers
     - 0
     - 0
   * - power, workload (mW)
     - 43.02
     - 43.03
   * - IR drop, worst rail
     - 0.338%
     - 0.338%
   * - coverage lines / branches
     - 98.5% / 95.6%
     - 98.5% / 95.7%
   * - mutants, all / control
     - 27 of 30 / 16 of 20
     - 28 of 30 / 16 of 20
   * - bench, all runs
     - 9 runs, 33.9 s
     - 11 runs, 38.6 s

The run added the ``oderzo_eco`` row to runs/signoff.csv. The present testbench
runs pass on the patched RTL unchanged but one: the registers run expected
CONFIG bit 16 to read 0 (reserved), and now expects it to read back.

Not run: the release run (``make signoff`` with the change from a fresh clone,
then ``signoff run --release`` at every level); the stage ran in the working
build on the chip databases of ``oderzo_signoff_5``, not from a fresh clone.
