oderzo, routed chip with room for the seal ring
===============================================

Command: ``make finish-oderzo``, from the floorplan on.

The DRC of ``oderzo_route_1`` failed on 144 markers between the bond pads and
the kit's seal ring: Pad.d (7.5 um) and Pad.dR (25 um) between the bond pad and
EdgeSeal, and TM2.bR (5 um) between their TopMetal2. The floorplan had left
40 um for the seal ring, whose metal reaches 36.4 um in from the die's edge. A
first run with 42 um (die 2375 x 2153 um) met TM2.bR alone and was not checked
further. The floorplan now leaves 62 um, so the bond pads stand 25.6 um from
the seal ring. The core is unchanged, and the die grows by 44 um each way.

.. list-table::
   :header-rows: 1

   * - figure
     - ``oderzo_route_1``
     - 42 um
     - 62 um (this run)
   * - die (um)
     - 2371 x 2147
     - 2375 x 2153
     - 2415 x 2192
   * - bond pad to seal ring (um)
     - 3.6
     - 5.6
     - 25.6
   * - setup WNS, placed, functional (ns)
     - +0.778
     -
     - +0.737
   * - global route, tracks over the kept capacity
     - 5, on 5 edges
     - 4
     - 17, on 16 edges
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - setup WNS, functional, slow (ns)
     - +1.453
     - +1.330
     - +1.156
   * - hold WNS, functional, slow / fast (ns)
     - +0.279 / +0.079
     - +0.268 / +0.081
     - +0.298 / +0.088
   * - setup WNS, shift, slow (ns)
     - +3.458
     - +3.020
     - +3.450
   * - hold WNS, shift, slow / fast (ns)
     - +0.279 / +0.079
     - +0.268 / +0.081
     - +0.298 / +0.088
   * - cells, routed
     - 29,090
     - 29,486
     - 30,344
   * - cell area, routed (um2)
     - 514,546
     - 518,447
     - 522,636
   * - utilization of the rows
     - 54.1%
     - 54.5%
     - 55.0%

No edge of the global route was over its real capacity in any run. TNS is 0 in
every mode and corner, and the typical corner gives +4.305 ns of setup and
+0.169 ns of hold in the functional mode. The run gave the partition 350 antenna
diodes.

Checks run on this layout: the floorplan and scan check (``make check-oderzo``,
21 of 21), the scan simulation (13 passed), the four-state reset check (8
passed), and a measurement of the merged GDS with the seal ring, in KLayout:
no bond pad within 25 um of EdgeSeal, nor its TopMetal2 within 5 um of the seal
ring's (the same measurement on ``oderzo_route_1``'s layout found 48 of each).
``signoff run --only drc`` with the trial configuration of ``oderzo_route_1``
was still in its last extra deck when this record was written, so it gave no
verdict. Its finished decks (front end, wells, back end, density, five of six
extra parts) show no Pad.d, Pad.dR or TM2.bR marker. What they show:

- density: Activ 32.29% (35% least), GatPoly 10.27% (15%), and 15 windows of
  800 um under 25% on Metal2 to Metal5 (M2Fil.h 5, M3Fil.h 3, M4Fil.h 3,
  M5Fil.h 4); Metal1 to TopMetal2 over the whole die lie between 37.4% and
  48.9%;
- inside the partition's outline, which sign-off checks as a black box and did
  not count in ``oderzo_route_1``: 200 minimum-area markers (M1.d 1, M2.d 153,
  M3.d 20, M4.d 19, M5.d 7), M1.a 1, M1.b 4 and M2.b 1; the partition's own
  DRC on the same GDS found none, and at two such markers of the first run the
  merged GDS had the via pads that the small shapes merge with (0.1449 um2
  against the 0.144 um2 least);
- 705 Pad.fR markers where the bond pads meet their I/O cells, which sign-off
  notes and does not count.
