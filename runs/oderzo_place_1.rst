oderzo, first placement
=======================

Command: ``make place-oderzo reports-oderzo picture-oderzo``, with fft_engine as
the abstract of its placed database of this date (LEF and slow Liberty, written
by ``flow/oderzo/partition_abstract.tcl``). Synthesis aimed at a core_clk setup
uncertainty of 1.3 ns (``constraints/oderzo.synth.sdc``).

The floorplan derived a core of 1724.64 x 1519.56 um and a die of 2376 x 2170 um
from 482,364 um2 of scan-netlist cells and 1,626,230 um2 of macros with halos.
The width is set by the north macro row (CAP0, fft_engine at 989.04 um, CODE0
and two 40 um channels), the height by the area at 56%.

The functional mode's worst slack was not a core path::

    u_core.u_capture.u_fe_sampler.word[31]$_DFFE_PP0P_/SCD  243.69  244.78  -1.10 (VIOLATED)
    u_core.u_spi.tx_shift[21]$_DFF_NN0_/SCD            31524.33 31525.22 -0.89 (VIOLATED)

The chains were stitched by location through registers of all three clocks, and
the scan data pins keep their setup check in the kit's Liberty whatever SCAN_EN
holds. So a core_clk register fed an fe_clk register's scan data pin, and the
timer paired the clocks at their nearest edges. The core_clk group itself was at
+0.80 ns (``u_core.u_sequencer.rs_freq0[31]``, a 32-bit add).

Placement had also grown the cells by 28%: timing-driven global placement
rebuffered 7,203 nets with 12,644 buffers (``rebuffer*``), 912 of them on the
scan enable, though no core path was near its limit. The rows held 604,805 um2
of 981,705 um2, 61.6%. The report counted pads, corners, I/O fillers and bond
pads as cells (utilization 222.9%); it counts core cells only since.

Global-route overflow was 3 tracks on 3 gcell edges, beside the north-west
corner of CODE1's halo, where its pin edge meets the channel from COH1.

Fixes: runs 2 and 3.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
   * - setup WNS, functional (ns)
     - -1.095 (core_clk +0.80)
   * - setup TNS (ns)
     - -17.185
   * - hold WNS, ideal clocks (ns)
     - -0.511 (SRAM pins)
   * - overflow
     - 3
   * - cells, placed (um2)
     - 604,805, 61.6%
