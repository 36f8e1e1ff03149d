oderzo, whole sign-off run at the frozen RTL
============================================

Command: ``RECORD=1 make signoff`` at commit ``030a4d9`` (both levels rebuilt
from synthesis; fft_engine's part is ``fft_engine_route_3``). The chip's flow
and sign-off took 75 minutes together. Verdict::

    SIGNOFF FAIL oderzo (not signed off): 27 passed; failed: drc, exceptions;
    open: routing; not applicable: frozen, rebuilt, faults, record

What changed since ``oderzo_signoff_1``: the RTL changes of the freeze
(``runs/rtl_freeze.rst``); scan chains that keep each clock's registers
together with lockup latches; a buffer on each SRAM clock pin 400 um or more
from its tree net's driver; CODE0 moved to the east edge so that the core is
near-square; each supply pad joined to the core ring by its own strap; the
crossing, latch, macro and comparison entries of the sign-off configuration.

Of the misses of ``oderzo_signoff_1``, these passed: setup +1.262 ns (was
-2.187), the SRAM clock pins' slew, crossings (19 of 19), equivalence with
synthesis and RTL, the gate-level runs (18 of 18), the macro views (47 of 47),
and the own grid current check (66% of the DC limit, was 355%); the record row
was written. The locked top layer stays open, and density fails in one
window, against Activ, GatPoly and 13 metal windows before. The failures:

.. list-table::
   :header-rows: 1

   * - check
     - report line
     - cause and fix
   * - exceptions
     - ``paths: 6 of 25 exceptions match no path in any mode: set_max_delay at constraints/oderzo.func.sdc:78 ...``
     - the bounds between core_clk, sclk and fe_clk added for the old chain
       order; with the restitched chains no path needs them, and they are
       removed (commit ``d3333a6``)
   * - drc
     - ``rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (800.00, 1200.00)``
     - the window from (400, 800) to (1200, 1600) um held 24.0% of Metal2
       after fill; the fill now also fills the strips between wires (commit
       ``756748b``), which gives 29.5% there on this layout's GDS

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core (floorplan)
     - 2303 x 2283 um, 1609.0 x 1587.6 um
   * - die_area_um2, core_area_um2 (sign-off, core from the rows' extent)
     - 5,257,749, 1,976,607
   * - cells placed, cell area
     - 29,906, 522,471 um2 (56.1% of the core left by macros and halos)
   * - setup slack, func slow / shift slow
     - +1.262 ns / +4.365 ns
   * - hold slack, worst (fast)
     - +0.073 ns
   * - power, workload
     - 42.35 mW
   * - IR drop VDD / VSS (chip alone; with fft_engine)
     - 0.263% / 0.336% (0.292% / 0.359%)
   * - coverage lines / branches
     - 98.5% / 95.6%
   * - mutants, all / control
     - 27 of 30 / 16 of 20

The project's own checks in the same ``make signoff``: flat timing passes
(setup +1.129 ns slow, hold +0.067 ns fast, both modes), utilization 56.1%
(chip) and 55.6% (fft_engine), IR sum 0.29% (VDD) and 0.36% (VSS) against 3%,
grid current 66.4% (Metal2 where a VDD bond pad meets its pad cell), the
four-state reset check, the scan shift simulation at both levels and its
broken-chain and lockup latch cases pass; the throughput check keeps the 1 ms
bin open (R3).
