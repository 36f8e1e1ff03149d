fft_engine, first routed layout and sign-off (FFT_W 14)
=======================================================

Command: ``make finish-fft_engine``, then
``signoff run signoff/fft_engine.toml --out build/signoff/fft_engine -j 8``.

The placement was rebuilt first, since the synthesis script and the shared
stage script had changed (the synthesized netlist has 8,545 cells). The stages
then ran from the placed database to the GDS and the views without a manual
step.

Clock tree
----------

The tree has 363 buffers and inverters over 1,080 register sinks, at most 8 on a
leaf and 10 to 13 levels deep. At the slow corner::

    [INFO CTS-0901]  Latency 1064.1 - 1127.0 ps, skew 62.9 ps, largest slew at a register 78.9 ps, wire 23172 um

The SRAM clock pins hang on the register tree 0.73 to 0.87 ns ahead of the
leaves of their pin registers (``SRAM_CLOCK_ADVANCE``, see ``fft_engine_cts_1``)::

    cts: u_bank0.u_macro clocked from clknet_5_0_0_clk, 0.755 ns ahead of its registers' leaf clknet_leaf_51_clk
    cts: u_twid.u_macro clocked from clknet_3_2_0_clk, 0.814 ns ahead of its registers' leaf clknet_leaf_152_clk

After the constraints were read again for the tree's mean arrival, hold missed
by 10 ps at the slow corner and 23 ps at the fast one. Repair to a 0.1 ns margin
took 224 buffers in the functional mode, and the shift mode (``scan_en`` free)
needed none::

    [INFO RSZ-0046] Found 98 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 224 hold buffers.
    [INFO RSZ-0033] No hold violations found.

Routing
-------

Each of the 170 input ports got an ``sg13g2_antennanp`` beside its pin, because
the chip's wire to the pin is not seen in this layout. The global route ran
with 65%, 50%, 15% and 15% of the capacity of Metal2 to Metal5 held back. Against
that reduced capacity 99 gcell edges were over by 121 tracks, and none was over
its real capacity::

    [INFO GRT-9010] 99 gcell edges exceed the adjusted capacity by 121 tracks; all have free tracks.

Repair on the global routes added 13 hold buffers. The router's first pass left
4,396 violations and the second none. Antenna repair inserted 45 jumpers, and
the antenna check then found nothing::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

Wire length is 619,574 um with 80,501 vias, and no signal uses TopMetal1 or
TopMetal2.

Figures
-------

Flow figures on extracted parasitics (``reports/6_final.metrics``), with the
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - func, slow
     - +1.608
     - 0
     - +0.244
   * - func, fast
     - +4.835
     - 0
     - +0.062
   * - func, typical
     - +3.831
     - 0
     - +0.132
   * - shift, slow
     - +30.555
     - 0
     - +0.244
   * - shift, fast
     - +34.290
     - 0
     - +0.062

Cells 11,065 (without fill), cell area 158,655 um2, 55.1% of the rows (target
56%). Sign-off's own extraction gave setup +1.702 ns and hold +0.060 ns over all
modes and corners, and 22.96 mW.

Sign-off
--------

The run ended ``SIGNOFF FAIL``, with 23 checks passed. Every check of the
layout passed: placement, grid, antenna, parasitics, corners, electrical,
slack (42 of 42), clocks, sdc, macros, routing, power, ir, lvs and drc. These
failed:

- ``structure``: ``test_mode`` is an unread input. The RTL of the partition does
  not use it, and the configuration has no ``[[allow]]`` entry for it.
- ``bench``, ``coverage``, ``mutants``: the testbench's ``test=model`` run
  stops with ``no model case named (+case=DIR)``, since the configuration's
  plusargs give no case folder.
- ``gatesim``: besides ``test=model``, the final netlist failed
  ``saturation``, ``twiddle`` and ``ports`` with ``transform took 11282
  cycles, an earlier one 11283``. The transform that took 11282 cycles runs in
  stream mode, which ends one cycle earlier than the in-place mode by the
  specification. The testbench was changed during the run to hold each mode to
  its own count. The simulator then passed the same three tests on
  ``6_final.v`` (``BENCH PASS``, ``inverse stream no scaling: inverse stream
  scale 000, 11282 cycles``).
- ``record``: ``runs/signoff.csv`` has no row for fft_engine.

None of these is in the layout.

A second sign-off run on the same layout started just before the RTL moved to
``FFT_W = 13``. Its ``gatesim`` then compared the 14-bit netlist with the
13-bit RTL and testbench, and failed on data (``inverse: word 0 lane 0: got
2047fea (-4061, -22), expected 3ffa012 (-3, 18)``), as did ``power`` and
``ir``, whose workload runs on that netlist. It was stopped during ``drc``, and
the layout was rebuilt from synthesis (``fft_engine_route_2``).
