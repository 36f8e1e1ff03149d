Runs
====

Each row is one run of the flow that decided something; its record is the file
named in the first column. Slack is at the slow corner (1.08 V, 125 C) with the
SRAMs' slow Liberty, 5% OCV and 0.3 ns setup uncertainty, ideal clocks, and
parasitics estimated from placement. Overflow is the global route's, in tracks
over a capacity cut by 30% on Metal2 to Metal5. Area is the standard-cell area
after placement. No run has reached detailed routing, so no DRC count exists yet.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - utilization
   * - ``fft_engine_place_1``
     - fft_engine
     - place
     - +1.395
     - 0
     - -0.544
     - 4
     - not routed
     - 152,341
     - 61.6%
   * - ``fft_engine_place_2``
     - fft_engine
     - place
     - +1.286
     - 0
     - -0.541
     - 4
     - not routed
     - 152,263
     - 52.9%
   * - ``fft_engine_place_3``
     - fft_engine
     - place
     - +1.390
     - 0
     - -0.540
     - 0
     - not routed
     - 152,419
     - 53.0%
