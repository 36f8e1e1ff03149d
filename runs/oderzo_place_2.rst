oderzo, placement without the placer's own repair
=================================================

Command: run 1's floorplan, placed with ``global_placement ...
-keep_resize_below_overflow 0`` (a scratch copy of the stage script), then the
functional report. In the flow this is ``PLACE_TIMING_REPAIR = 0``.

Of run 1's 12,644 buffers from global placement, the drivers they hang on were
traced back: 7,203 distinct nets, at most a few buffers on each, besides the
scan enable tree. With the placer only weighting nets by timing and
``repair_design`` doing the buffering afterwards (4,052 buffers for slew, load,
fanout and wire length), the result was:

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - cells, placed (um2)
     - 604,805
     - 517,948
   * - utilization of the rows
     - 61.6%
     - 52.8%
   * - setup WNS, core_clk (ns)
     - +0.80
     - +0.63
   * - setup WNS, functional (ns)
     - -1.095
     - -0.663
   * - overflow
     - 3
     - 1

The core_clk group lost 0.17 ns (worst end ``u_core.u_product.p0_im_s6[0]``) for
86,857 um2 less area, which keeps the rows below the 56% target before the clock
tree. The remaining miss was again a chain crossing, now from sclk into fe_clk::

    u_core.u_fe_reset.stage2$_DFF_PN0_/SCD  19549.66  19550.32  -0.66 (VIOLATED)

A set_max_delay for each pair of clocks that a chain may join would match a
path in one placement and none in the next, which the sign-off exceptions
check fails. Run 3 orders the chains instead.
