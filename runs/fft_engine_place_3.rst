fft_engine, flow platform views and early sign-off
==================================================

Command: ``make ci-fft_engine``, then ``make early-fft_engine``.

Sign-off reads the layout with the flow platform's technology and cell LEFs. The
kit's own technology LEF differs from it in the TopVia1 generate rule (name and
enclosures), the TopMetal1 pitch and a Metal5 spacing table, so sign-off could not
read our DEF::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

Fix: ``flow/platform.mk`` now takes the technology LEF, cell LEF and cell Liberty
from the flow platform, and SRAM views from the platform where it has them, else
from the kit. TopMetal1 tracks follow the LEF's pitch.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - setup WNS, placement estimate (ns)
     - +1.286
     - +1.390
   * - setup WNS, global-route estimate (ns)
     - +1.412
     - +1.272
   * - global-route overflow
     - 4
     - 0
   * - utilization, placed
     - 52.9%
     - 53.0%
   * - floorplan and scan check
     - 21 passed
     - 21 passed

The worst path runs in the butterfly, from the operand register
``u_butterfly.x_re[0]`` through the multiplier to ``u_butterfly.prod_ri[29]``
(+1.39 ns); the SRAM read into ``bank2_word[8]`` follows at +1.75 ns.

The early run then read the DEF, and its lock, exceptions and constrained
checks passed. Its sdc check failed on every port for want of a
``[[timing.port]]`` entry in the sign-off configuration (input and output
budgets, driver, load). With a trial configuration in the build folder that
adds one entry for all ports (input 0.2 to 3.0 ns, output 0 to 3.0 ns, driver
sg13g2_buf_4, load 20 fF, against the mean arrival), the early run gave
SIGNOFF PARTIAL with sdc 20 of 20 items passed. The committed configuration
does not have that entry yet.

Faults seen to fail the check (``make check-fft_engine``), each on a copy of the
build folder:

- an SDC line on a port that does not exist: ``FAIL flow/func/sdc`` with the
  timer's ``STA-0366`` and ``STA-0471`` warnings;
- the output delays removed: ``FAIL flow/func/unconstrained_endpoints: 165``
  and ``FAIL flow/func/constraint_gaps: 330``;
- the hand-written bad layout ``tests/cases/floorplan_bad/fft_engine.def``
  (``make check-def-fft_engine DEF=tests/cases/floorplan_bad/fft_engine.def``):
  9 of 11 items failed, namely utilization, macros/placement (a bank in R180, banks
  outside the core), macros/halo, macros/pin_edges, macros/channel, ports/edges
  (``ld_en[0]`` on the south edge, ``rd_en[0]`` on TopMetal1), supply/pins
  (VDD on Metal5), scan/chains (two chains, a plain flop) and scan/balance.

Not checked yet: hold (no clock tree), the fast corner, routed congestion.
