oderzo, scan chains ordered by clock
====================================

Command: ``make place-oderzo reports-oderzo picture-oderzo check-oderzo``, with
``SCAN_CLOCK_ORDER = fe_clk core_clk sclk`` and ``PLACE_TIMING_REPAIR = 0``.

Each chain still takes a vertical slice of the flops in serpentine order, but
the flops of each functional clock now follow one another: fe_clk first, then
core_clk, then sclk. A chain then crosses clocks only from fe_clk into core_clk
and from core_clk into sclk, where the functional constraints already bound the
crossings. The first try kept the partition's segment at the head of each chain,
as the RTL wires SCAN_IN to fft_engine, which put a core_clk segment in front of
the fe_clk flops::

    Startpoint: u_core.u_fft (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_core.u_capture.u_fe_sampler.count[2]$_DFFE_PP0P_
      1.49  245.87 ^ u_core.u_fft/scan_out[0] (fft_engine)
                    -3.77   slack (VIOLATED)

The stitch now places a partition's segment ahead of the flops of its own clock
(the clock at its pins), so chain 0 runs SCAN_IN[0], fe_clk flops, fft_engine's
segment 0, core_clk flops. After that, every group met:

.. list-table::
   :header-rows: 1

   * - figure
     - segment first
     - segment in its clock
   * - setup WNS, functional (ns)
     - -3.767
     - +0.739
   * - setup TNS (ns)
     - -9.039
     - 0
   * - setup WNS, shift (ns)
     -
     - +1.313
   * - setup WNS, global-route parasitics (ns)
     - -3.255
     - +1.268
   * - hold WNS, ideal clocks (ns)
     - -0.529
     - -0.529
   * - overflow
     - 2
     - 2
   * - cells, placed
     - 29,084, 518,381 um2
     - 29,093, 518,447 um2
   * - utilization of the rows
     - 52.80%
     - 52.81%

The worst functional path leaves fft_engine's ``fo_data1[11]`` at 2.83 ns (the
abstract's clock to output, within the partition's 3.0 ns output budget), runs
through two wire buffers and the code unit's saturation logic to
``u_core.u_code.code_sat``, and loses 1.54 ns in one ``sg13g2_nand3_1`` that
drives 139 fF of wire. Placement runs no timing repair, so this is left to the
clock tree stage's ``repair_timing``. Hold misses only at SRAM pins under ideal
clocks (``u_core.u_product.coh1_din[1]`` into COH1, -0.529 ns); hold is repaired
after the clock tree.

The two overflowing gcell edges (one track each) lie in the east band beside
CODE1's and CODE0's column, at x 1778 and 1937 um, y 806 um; the placement there
is sparse, so nothing was changed for them.

The floorplan and scan check passed all 20 items (chains of 1181 and 1182 top
flops, each with one fft_engine segment; ports at their pads' edges). The
supply pins were first on TopMetal1 and TopMetal2 and failed ``supply/pins``;
the chip grid now makes them on TopMetal2 only.
