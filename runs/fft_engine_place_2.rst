fft_engine, core sized for the routed area
==========================================

Command: ``make ci-fft_engine`` with ``AREA_GROWTH = 15``.

The core grew to 973.44 x 748.44 um (channel 365.8 um, port gap 140.6 um). The
placed cells fill 52.9% of the area left by macros and halos, which leaves 3.1
points for the clock tree and repairs below 56%.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - core (um)
     - 973.44 x 706.86
     - 973.44 x 748.44
   * - utilization, placed
     - 61.6%
     - 52.9%
   * - setup WNS (ns)
     - +1.395
     - +1.286
   * - global-route overflow
     - 4 (3 gcell edges)
     - 4 (4 gcell edges)

In run 1 the overflowing edges sat at the north-west corner of TWID's halo and at
the east edge beside it, where the north-east bank's pin strip meets the channel;
the router reported free tracks on all of them. Run 2's congestion report was not
read before run 3 replaced it, so where its four edges lay is not known. The
overflow is small enough that nothing was changed for it.

The floorplan and scan check passed all 21 items. The hold miss (-0.541 ns)
is an input of SRAM u_bank3 at the slow corner with ideal clocks; hold is
repaired after the clock tree, which is not built yet.

The early sign-off run on this DEF stopped before any check: the DEF was written
with the kit's own technology LEF, whose via rule ``viaTop1Array`` the sign-off
command's platform LEF names ``viagen56``. That led to run 3.
