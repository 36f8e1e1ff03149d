Runs
====

Each row is one run of the flow that decided something; its record is the file
named in the first column. Slack is at the slow corner (1.08 V, 125 C) with the
SRAMs' slow Liberty, 5% OCV and 0.3 ns setup uncertainty, ideal clocks, and
parasitics estimated from placement. Overflow is the global route's, in tracks
over a capacity cut by 30% on Metal2 to Metal5. Area is the standard-cell area
after placement. From the clock tree on (``fft_engine_cts_1`` and later), clocks
are propagated, setup is at the slow corner and hold is the worse of the slow
and fast corners (1.32 V, -40 C). A routed run gives slack on extracted
parasitics, overflow against the full capacity, the router's violation count as
DRC, and area after routing without fill.
The chip's rows up to ``oderzo_place_5`` time fft_engine by an abstract of its
placed database, so their figures are estimates. From ``oderzo_place_6`` on they
use the timing models that the partition's flow writes from its routed layout,
and a routed chip row gives the functional mode; the shift mode's figures are in
its record.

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
   * - ``fft_engine_cts_1``
     - fft_engine
     - cts
     - +1.330
     - 0
     - +0.096
     - not routed
     - not routed
     - 169,679
     - 59.0%
   * - ``fft_engine_route_1``
     - fft_engine
     - finish (GDS)
     - +1.608
     - 0
     - +0.062
     - 0
     - 0
     - 158,655
     - 55.1%
   * - ``fft_engine_route_2``
     - fft_engine
     - finish (GDS), sign-off
     - +1.340
     - 0
     - +0.059
     - 0
     - 0
     - 150,250
     - 54.9%
   * - ``oderzo_place_1``
     - oderzo
     - place
     - -1.095
     - -17.185
     - -0.511
     - 3
     - not routed
     - 604,805
     - 61.6%
   * - ``oderzo_place_2``
     - oderzo
     - place
     - -0.663
     - -0.663
     - -0.502
     - 1
     - not routed
     - 517,948
     - 52.8%
   * - ``oderzo_place_3``
     - oderzo
     - place
     - +0.739
     - 0
     - -0.529
     - 2
     - not routed
     - 518,447
     - 52.8%
   * - ``oderzo_place_4``
     - oderzo
     - place
     - +0.736
     - 0
     - -0.475
     - 2
     - not routed
     - 517,233
     - 52.7%
   * - ``oderzo_place_5``
     - oderzo
     - place
     - +1.096
     - 0
     - -0.523
     - 2
     - not routed
     - 501,535
     - 52.7%
   * - ``oderzo_place_5``, partition placed again
     - oderzo
     - place
     - +1.142
     - 0
     - -0.418
     - 0
     - not routed
     - 501,529
     - 52.7%
   * - ``oderzo_place_6``
     - oderzo
     - place
     - +0.778
     - 0
     - -0.521
     - 0
     - not routed
     - 502,041
     - 52.8%
   * - ``oderzo_cts_1``
     - oderzo
     - cts
     - +1.398
     - 0
     - +0.097
     - not routed
     - not routed
     - 512,149
     - 53.9%
   * - ``oderzo_route_1``
     - oderzo
     - finish (GDS)
     - +1.453
     - 0
     - +0.079
     - 0
     - 0
     - 514,546
     - 54.1%
   * - ``oderzo_route_2``
     - oderzo
     - finish (GDS)
     - +1.156
     - 0
     - +0.088
     - 0
     - 0
     - 522,636
     - 55.0%
   * - ``fft_engine_route_3``
     - fft_engine
     - finish (GDS), sign-off
     - +1.201
     - 0
     - +0.067
     - 312 (the route stage's sum of congestion over the kept capacity, on
       138 edges near the port gap); not measured against the full capacity
     - 0
     - 153,275
     - 56.0%
   * - ``oderzo_signoff_2`` (at ``030a4d9``) and ``oderzo_signoff_3`` (same
       layout)
     - oderzo
     - finish (GDS), sign-off
     - +1.129
     - 0
     - +0.077
     - 196 (as above, on 99 edges between the partition's south-east corner
       and CODE0); not measured against the full capacity
     - 0
     - 522,471
     - 56.5%
   * - ``fft_engine_setup_1`` (trial rebuilds) and ``fft_engine_route_4``
       (setup repair aimed at 2.0 ns, the closure runs)
     - fft_engine
     - finish (GDS), sign-off
     - +2.313
     - 0
     - +0.078
     - 313 (as in ``fft_engine_route_3``); not measured against the full
       capacity
     - 0
     - 153,877
     - 56.3%
   * - ``oderzo_signoff_4`` (at ``230d56f``, DRC failed on one fill corner)
       and ``oderzo_signoff_5`` (at ``3800684``, same layout, mended fill)
     - oderzo
     - finish (GDS), sign-off
     - +1.135
     - 0
     - +0.076
     - 60 (as above); not measured against the full capacity
     - 0
     - 528,339
     - 57.1%
   * - ``oderzo_eco_1`` (the front-end format change on the layout of
       ``oderzo_signoff_5``)
     - oderzo_eco
     - finish (GDS), sign-off
     - +1.135
     - 0
     - +0.076
     - not measured (incremental global route)
     - 0
     - 529,141
     - 57.2%
   * - ``release_1`` (release 1.0, commit ``ee4a554``, from a fresh clone:
       both levels and the change rebuilt, signed off, then the release bars)
     - fft_engine, oderzo, oderzo_eco
     - finish (GDS), sign-off, release sign-off
     - +2.313, +1.135, +1.135 (the same layouts as ``fft_engine_route_4``,
       ``oderzo_signoff_5`` and ``oderzo_eco_1``)
     - 0
     - +0.078, +0.076, +0.076
     - as in those runs
     - 0
     - 153,877, 528,339, 529,141
     - 56.3%, 57.1%, 57.2%
   * - ``fft_engine_gating_1`` (a second clock gate in fft_engine, in a
       separate build; not kept)
     - fft_engine
     - finish (GDS), sign-off (failed clock slew at two SRAMs)
     - +2.322
     - 0
     - +0.074
     - not recorded
     - 0
     - 156,427
     - not measured
   * - ``oderzo_power_1`` (release 1.1's gated chip at ``159820a``, in the
       working build, with fft_engine of ``fft_engine_route_4``; flat timing)
     - oderzo
     - finish (GDS), sign-off
     - +1.400
     - 0
     - +0.067
     - 35 over the kept capacity
     - 0
     - 511,610
     - 54.9%
   * - ``oderzo_power_1``, the front-end format change rebuilt on that layout
     - oderzo_eco
     - finish (GDS), sign-off
     - +1.400
     - 0
     - +0.067
     - not measured (incremental global route)
     - 0
     - 512,590
     - 55.0%
   * - ``release_2`` (release 1.1, commit ``689c954``, from a fresh clone:
       both levels and the change rebuilt, signed off, then the release bars)
     - fft_engine, oderzo, oderzo_eco
     - finish (GDS), sign-off, release sign-off
     - +2.313, +1.400, +1.400 (the same layouts as ``fft_engine_route_4``
       and ``oderzo_power_1``)
     - 0
     - +0.078, +0.067, +0.067
     - as in those runs
     - 0
     - 153,877, 511,610, 512,590
     - 56.3%, 54.9%, 55.0%
   * - ``oderzo_spares_1`` (release 1.2's spare cells in the working build:
       both levels rebuilt from placement, signed off, and the metal-only
       change on the chip)
     - fft_engine, oderzo, oderzo_metal_eco
     - finish (GDS), sign-off
     - +2.484, +1.413, +1.411
     - 0
     - +0.068, +0.077, +0.077
     - 331, 71, not measured (incremental global route)
     - 0
     - 156,585, 518,563, 518,563
     - 56.8%, 55.7%, 55.7%
   * - ``release_3`` (release 1.2, commit ``cb8b9e9``, from a fresh clone:
       both levels and both changes rebuilt, signed off, then the release bars)
     - fft_engine, oderzo, oderzo_eco, oderzo_metal_eco
     - finish (GDS), sign-off, release sign-off
     - +2.484, +1.413, +1.412, +1.411 (the same layouts as ``oderzo_spares_1``)
     - 0
     - +0.068, +0.077, +0.078, +0.077
     - as in that run
     - 0
     - 156,585, 518,563, 519,515, 518,563
     - 56.8%, 55.7%, 55.8%, 55.7%
   * - ``oderzo_requests_1`` (the chip laid out anew with SAT_DONE in its RTL
       and the mended request interlock, the front-end format change renewed
       on it, signed off in the working build at commit ``45e18b4``)
     - fft_engine, oderzo, oderzo_eco
     - finish (GDS), sign-off
     - +2.484, +0.832, +0.832 (SCAN_OUT2's static output path)
     - 0
     - +0.068, +0.077, +0.077
     - 331, 130, not measured (incremental global route)
     - 0
     - 156,585, 530,540, 531,416
     - 56.8%, 57.0%, 57.1%
   * - ``oderzo_requests_1``, again from a fresh clone of ``0621a3c`` with an
       empty build
     - fft_engine, oderzo, oderzo_eco
     - finish (GDS), sign-off
     - the same layouts, byte for byte
     - 0
     - as above
     - as above
     - 0
     - as above
     - as above
   * - ``oderzo_requests_2`` (``make signoff`` with the changed chip's CS_N
       hold and throughput checks, from a fresh clone of ``cf495e1`` with an
       empty build)
     - fft_engine, oderzo, oderzo_eco
     - finish (GDS), sign-off
     - the same layouts as ``oderzo_requests_1``, byte for byte
     - 0
     - as in that run
     - as in that run
     - 0
     - as in that run
     - as in that run
   * - ``oderzo_ring_1`` (the chip with its core ring wires 5 um apart, from
       a fresh clone of ``c99062e`` with an empty build; the changed chip's
       sign-off again at ``84d2198``)
     - fft_engine, oderzo, oderzo_eco
     - finish (GDS), sign-off
     - +2.536, +1.501, +1.501 (SCAN_OUT2's static output path)
     - 0
     - +0.067, +0.074, +0.074
     - 331 (release 1.2's layout), 64, not measured (incremental global
       route)
     - 0
     - 156,585, 522,219, 523,117
     - 56.8%, 56.1%, 56.2%
