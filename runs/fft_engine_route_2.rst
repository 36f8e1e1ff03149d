fft_engine, routed layout at FFT_W 13 and sign-off
==================================================

Command: ``make finish-fft_engine``, then
``signoff run signoff/fft_engine.toml --out build/signoff/fft_engine -j 8``.

The RTL moved to ``FFT_W = 13``, so every stage ran again from synthesis
(7,974 cells in the synthesized netlist). The settings and scripts are those of
``fft_engine_route_1``. The routing stage now runs the router on 8 threads
and every other stage on 4. Before, the routing target's thread count also
reached the stages that make built for it.

Clock tree and repair
---------------------

::

    [INFO CTS-0901]  Latency 1232.9 - 1263.3 ps, skew 30.4 ps, largest slew at a register 78.0 ps, wire 22136 um
    cts: u_bank0.u_macro clocked from clknet_6_0_0_clk, 0.700 ns ahead of its registers' leaf clknet_leaf_35_clk
    cts: u_bank2.u_macro clocked from clknet_3_2_0_clk, 0.966 ns ahead of its registers' leaf clknet_leaf_2_clk
    [INFO RSZ-0046] Found 79 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 149 hold buffers.

The tree has 311 buffers and inverters, 10 to 14 levels. Before repair, hold was
met by 84 ps at the slow corner and 23 ps at the fast one. The 149 buffers come
from the 0.1 ns margin. Repair on the global routes added 18 more.

Routing
-------

The 166 input ports got their diodes. Against the reduced global-route
capacity, 118 gcell edges were over by 133 tracks, with free tracks on all of
them. The router's first pass left 4,147 violations, and every pass after it
none. Antenna repair inserted 46 jumpers, and check_antennas found nothing.
Wire length is 590,505 um with 74,440 vias.

Figures
-------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS, flow (ns)
     - setup WNS, sign-off (ns)
     - hold WNS, flow (ns)
     - hold WNS, sign-off (ns)
   * - func, slow
     - +1.340
     - +1.455
     - +0.220
     - +0.213
   * - func, typical
     - +3.688
     - +3.790
     - +0.125
     - +0.123
   * - func, fast
     - +4.729
     - +4.777
     - +0.059
     - +0.061
   * - shift, slow
     - +31.565
     - +31.680
     - +0.220
     - +0.213
   * - shift, fast
     - +34.788
     - +34.784
     - +0.059
     - +0.061

TNS is 0 everywhere. The flow's figures come from ``reports/6_final.metrics``,
and sign-off's from its own extraction. The sign-off run also measured clock
latency 1.335 ns, clock skew 0.229 ns, port skew 0.155 ns, clock slew 53.9 ps,
22.62 mW and a static drop of 0.02%. It found no router violations and no DRC
markers. There are 10,231 placed cells (150,250 um2, 54.9% of the rows) in a
die of 0.741 mm2.

Sign-off
--------

``SIGNOFF FAIL``, with 23 checks passed. Every layout and timing check passed:
placement, grid, antenna, parasitics, corners, electrical, slack (42 of 42),
clocks, constrained, exceptions, sdc, macros, routing, power, rtl, ir, lvs,
drc, crossings and equiv. These failed, and none of them is in the layout:

- ``structure``: ``test_mode`` is an unread input, with no ``[[allow]]`` entry.
- ``bench``, ``coverage``, ``mutants`` and ``gatesim`` (``synth`` and
  ``final``): the run ``test=model`` stops at ``no model case named
  (+case=DIR)``, since its plusargs name no case folder. ``gatesim`` passed
  every other test on both netlists.
- ``record``: ``runs/signoff.csv`` has no row for fft_engine.

Not checked here: DRC density (the configuration does not ask for it), and the
stricter antenna deck of the kit's notes, which belongs to the chip's GDS.
