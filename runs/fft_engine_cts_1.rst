fft_engine, first clock tree: SRAMs on the leaves
=================================================

Command: ``make cts-fft_engine``, with the SRAM clock pins joined to the leaf of
the registers that drive their pins.

The tree itself came out as planned: 1,080 register sinks in clusters of 8 at
most, 247 buffers and inverters, latency 1.06 to 1.13 ns and 63 ps of skew at
the slow corner. Setup stayed at +1.32 ns. Hold repair at the slow and fast
corners then spent 1,636 buffers, and cell area rose from 152,700 to 169,679 um2
(58.97% of the rows, over the 56% target)::

    [INFO RSZ-0046] Found 215 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1608 hold buffers.

Almost all of them sat in chains of about seven ``sg13g2_buf_1`` in front of
every SRAM input (``A_ADDR``, ``A_DIN``, ``A_MEN``, ``A_WEN``, ``A_REN``). The
SRAM's hold time is 0.836 ns at the slow corner (0.339 ns at the fast), against
about 0.1 ns for a flop, and the pin registers drive the pins directly, so every
input missed hold by up to 0.65 ns before repair::

    u_bank3.u_macro/A_DIN[25]    hold -0.651 ns (slow corner)

The same pins have over 8 ns of setup slack (``A_ADDR[3]``: +8.32 ns at the
slow corner), and the read data leaves the SRAM 2.2 ns after its clock at the
fast corner, so its capture registers have over 2 ns of hold slack.

Fix: each SRAM clock pin now joins the register tree upstream of its pin
registers' leaf, at the first net of the same polarity that the clock reaches
at least ``SRAM_CLOCK_ADVANCE`` (0.7 ns) earlier at the slow corner and that
has room under the fanout limit of 8. The clock then meets the SRAM hold time,
and the read path gains the same time.

.. list-table::
   :header-rows: 1

   * - figure
     - SRAMs on the leaves
     - SRAMs 0.7 ns ahead (``fft_engine_route_1``)
   * - hold WNS before repair, slow / fast (ns)
     - -0.651 / -0.281
     - -0.010 / -0.023
   * - hold buffers
     - 1,636
     - 224
   * - setup WNS, slow corner, after repair (ns)
     - +1.330
     - +1.320
   * - hold WNS, slow / fast, after repair (ns)
     - +0.234 / +0.096
     - +0.226 / +0.100
   * - cells, cell area (um2), utilization
     - 12,293, 169,679, 58.97%
     - 10,882, 157,655, 54.80%

Figures are from placement parasitics after the tree, at both corners in the
functional mode.
