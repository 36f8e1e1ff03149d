oderzo, synthesis without the extra aim
=======================================

Command: ``make place-oderzo reports-oderzo BUILD=build/oderzo/nomargin SDC_SYNTH=``,
beside run 3, which synthesized against a core_clk setup uncertainty of 1.3 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - aim 1.3 ns (run 3)
     - aim 0.3 ns (run 4)
   * - synthesis estimate
     - missed by 0.03 ns (RST_N to fft_engine's rst_n)
     - met by 0.03 ns
   * - scan netlist cells (um2)
     - 482,364
     - 481,834
   * - setup WNS, placed, functional (ns)
     - +0.739
     - +0.736
   * - hold WNS, ideal clocks (ns)
     - -0.529
     - -0.475
   * - cells, placed (um2)
     - 518,447
     - 517,233

The aim made no difference after placement. Run 3 ends on the partition's output
into the code unit's saturation logic, whose delay is the abstract's clock to
output and one long wire, which no synthesis aim moves. Run 4 ends at the same
slack in the product unit's second multiplier (``u_core.u_product.x1_s5[14]`` to
``p1_re_s6[5]``, +0.74 ns), which the aim had sped up in run 3. The aim costs
0.1% of cell area, so it stays, as room for the derates and the clock tree until
a run after the tree shows whether it is needed.
