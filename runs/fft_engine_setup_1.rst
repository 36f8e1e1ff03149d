fft_engine, the setup slack drop in the butterfly multiplier
============================================================

The signed-off setup slack of fft_engine fell from +2.026 ns to +1.321 ns at
the whole run of commit ``030a4d9`` (``fft_engine_route_3``), on the path
``x_re[2]`` to ``prod_rr[28]`` inside the butterfly's multiplier, which no
change had touched. We rebuilt the runs before and after in clones of their
commits and read the path at each stage.

Which runs
----------

The +2.026 ns figure is not ``fft_engine_route_2``. It comes from the sign-off
run of the flow at ``aee4dbb`` (recorded in ``69ba0ba``), while
``fft_engine_route_2`` itself (``e4bfbd2``) signed off at +1.455 ns, so the
route_2 column of the ``fft_engine_route_3`` record mixes two runs. Rebuilt at
their commits with 4 threads, ``e4bfbd2`` gave +1.455 ns and ``69ba0ba``
+2.026 ns, and ``030a4d9`` gave a final DEF equal byte for byte to the one that
``fft_engine_route_3`` judged.

From ``69ba0ba`` to ``030a4d9`` the synthesized netlist, the floorplan DEF and
the placed DEF are equal byte for byte: the RTL change added no cell, the
outline is set by the banks and channels, not by the area setting, and with one
clock the scan stitch by clock changes nothing here. The first difference is at
the clock tree, where the two SRAM clock hop buffers were added (BANK2 over
726 um and BANK3 over 412 um). Rebuilding ``030a4d9`` with the hops switched
off (``SRAM_CLOCK_HOP=100000``) gives the final DEF of the +2.026 ns run byte
for byte, and sign-off's slack check then reads 2.026388 ns.

The path
--------

.. list-table::
   :header-rows: 1

   * - ``x_re[2]`` to ``prod_rr[28]``, routed
     - +2.026 ns run
     - ``fft_engine_route_3``
   * - launch / capture clock (ns)
     - 1.460 / 1.302
     - 1.470 / 1.312
   * - data path delay (ns)
     - 6.934
     - 7.871
   * - logic cells and drives
     - 35: 19 x1, 15 x2, 1 x4
     - 39, all x1
   * - distance from cell to cell along the path
     - 492 um
     - 509 um
   * - fanout buffers on the path
     - fanout2465, fanout2470 as buf_2
     - the same two as buf_1

Both flops are clocked through the same branches of the datapath clock gate,
with the same cells in the same places, within 0.01 ns. Cells common to both
runs stand at the same coordinates. The 0.94 ns lies in the data path's drive
strengths and in the cones that the repair rebuilt.

Cause
-----

The flow asked setup repair for a margin of 0.05 ns on a design that already
had about 1.3 ns. Everything that repair did beyond that was optional, and it
keeps or undoes such a pass by its own measure of the whole design. In the
+2.026 ns run the route stage kept a sizing pass::

    [INFO RSZ-0051] Resized 226 instances: 198 up, 28 down

which took the flow's worst slack from 1.411 to 2.232 ns, and the clock tree
stage kept a pass that rebuilt 48 cones. In ``fft_engine_route_3`` both passes
were undone and no cell changed. The hop buffers moved hold at the SRAM pins
just enough to flip those choices. They are not on the path, and timing showed
nothing wrong with them.

.. list-table::
   :header-rows: 1

   * - worst setup slack, slow corner (ns)
     - ``e4bfbd2``
     - +2.026 ns run
     - ``030a4d9``
   * - after the clock tree
     - 1.449
     - 1.421
     - 1.329
   * - global route, before repair
     - 1.297
     - 1.411
     - 1.325
   * - after the route stage's repair
     - 1.286
     - 2.232
     - 1.325
   * - final, flow's timing
     - 1.340
     - 2.104
     - 1.201
   * - sign-off
     - 1.455
     - 2.026
     - 1.321

Fix
---

The repair's aim is the flow setting at fault: it asked for less than the
design is meant to keep, so the slack came from chance. fft_engine's
``SETUP_SLACK_MARGIN`` is now 2.0 ns. Trial rebuilds at ``030a4d9`` with only
that setting changed:

.. list-table::
   :header-rows: 1

   * - ``SETUP_SLACK_MARGIN`` (ns)
     - flow final (ns)
     - sign-off setup (ns)
     - sign-off hold (ns)
     - cell area (um2)
   * - 0.05
     - 1.201
     - 1.321
     - 0.066
     - 153,275
   * - 1.0
     - 1.201 (same layout as 0.05)
     -
     -
     - 153,275
   * - 1.5
     - 2.032
     - 2.100
     - 0.080
     - 154,943
   * - 2.0
     - 2.313
     - 2.401
     - 0.077
     - 153,877
   * - 2.5
     - 2.496
     - not run
     -
     - 154,621

At 2.0 ns the clock tree stage resized 1,627 cells and rebuilt 135 cones, and
the result held on the other two netlists as well (2.401 ns with the hops off,
2.420 ns at ``e4bfbd2``), where 0.05 ns had given 2.104 and 1.340 ns. The cost
is 602 um2 of cells (utilization 56.0% to 56.3%, within the frozen outline) and
0.04 mW. The hold aim stays at 0.1 ns.

Not run: a whole sign-off on the trial layout (only sign-off's slack, power,
equiv and electrical checks ran on it); each setting ran once per netlist. The
whole run of the closure judges the new layout.
