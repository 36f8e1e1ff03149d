oderzo, placement with the scan order fixed
===========================================

Commands::

    make ci-fft_engine BUILD=build/oderzo/partition
    make ci-oderzo picture-oderzo
    make scan-sim-oderzo SCAN_STAGE=3_place

The chip now takes fft_engine's own views (``build/fft_engine/views``, at
``FFT_W = 13``) instead of an abstract of its placement, and the scan stitch
orders each chain by three rules. The scan simulation failed on the first, and
the second keeps SCAN_OUT known after reset in the four-state reset check
(``make reset-x``), which was not run on the netlist before the fix:

- Falling-edge flops lead their chain. The SPI's MISO shift register
  (``u_spi.tx_shift``, 32 flops on SCLK's falling edge) sat behind rising-edge
  flops of chain 1, where each only copied its neighbour half a period later.
- Every chain ends on a flop with an asynchronous reset that holds its value
  until written (its own Q within four gates of its D). Chains 0 and 2 ended on
  SRAM read registers (``u_capture.cap1_q[13]``, ``u_product.coh1_q[5]``), which
  load the SRAM's unknown output in every cycle after reset.
- No chain ends on a synchronizer's first stage.

A falling-edge flop is one whose clock pin sees a fall at the clock's rising
edge. A reset counts where the reset pin isn't held by a tie cell, directly or
through buffers and inverters: placement's repair had put an inverter pair on
the tie net of the partition's SRAM pin registers, which a first version that
followed buffers alone took for a reset. A partition's segment, whose output
feeds a flop of the chip, may end on any flop with a reset where its slice has
none that holds.

Before the fix (``oderzo_place_5`` netlist)::

    FAIL  edge order: falling-edge flops lead their chain: chain 1 has 32 behind rising-edge flops, first \u_core.u_spi.tx_shift[31]$_DFF_NN0_

After it::

    scan_stitch: chain 0 leads with 0 falling-edge flops, ends on u_core.u_resampler.step_q\[3\]$_DFFE_PP0P_
    scan_stitch: chain 1 leads with 32 falling-edge flops, ends on u_core.u_spi.rd_buffer\[18\]$_DFFE_PN0P_
    scan_stitch: chain 2 leads with 0 falling-edge flops, ends on u_core.u_results.next_power\[6\]\[21\]$_DFFE_PP0P_
    scan_stitch: chain 3 leads with 0 falling-edge flops, ends on u_core.u_search.noise_sum\[30\]$_DFFE_PP0P_
    PASS  edge order: falling-edge flops lead their chain
    13 passed, 0 failed

The falling-edge flops at the head of chain 1 add a crossing from sclk to the
partition's core_clk segment, which the functional constraints already bound
(sclk to core_clk, one core_clk period). The partition's own placement in a
scratch folder passed its floorplan and scan check, 21 of 21, with chains of
261 and 262 flops.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5, partition placed again
     - run 6
   * - partition model
     - abstract of its placement
     - its routed views
   * - setup WNS, functional (ns)
     - +1.142
     - +0.778
   * - setup WNS, shift (ns)
     - +1.958
     - +2.989
   * - setup WNS, global-route parasitics (ns)
     -
     - +1.031
   * - hold WNS, ideal clocks (ns)
     - -0.418
     - -0.521
   * - overflow
     - 0
     - 0
   * - cells, placed
     - 27,732
     - 27,907
   * - cell area, placed (um2)
     - 501,529
     - 502,041
   * - utilization of the rows
     - 52.7%
     - 52.8%

The floorplan and scan check (``make ci-oderzo``) passed 21 of 21. Core and die
are unchanged at 1720.32 x 1496.88 um and 2371 x 2147 um. Setup is at the slow
corner with ideal clocks, so the partition's clock-to-output counts its own
tree's latency against an ideal clock at the chip; the clock tree
(``oderzo_route_1``) clocks its pin early by that latency.
