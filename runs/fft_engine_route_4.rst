fft_engine, closure run with setup repair aimed at 2.0 ns
=========================================================

Command: ``RECORD=1 make signoff`` in a fresh clone at commit ``3800684``
(``oderzo_signoff_5``), whose fft_engine part runs ``make finish-fft_engine``
and ``signoff run signoff/fft_engine.toml --out build/signoff/fft_engine -j 8
--record``. The run at ``230d56f`` (``oderzo_signoff_4``) built the same
layout and gave the same figures, run time of the testbench aside.

What changed since ``fft_engine_route_3``: setup repair aims at 2.0 ns in
place of 0.05 ns (``fft_engine_setup_1``), and the limits hold the die area
to the frozen 740,727 um2.

::

    SIGNOFF PASS fft_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``fft_engine_route_3``
     - this run
   * - sign-off setup slack, worst corner and mode (ns)
     - +1.321
     - +2.401
   * - sign-off hold slack, worst corner and mode (ns)
     - +0.066
     - +0.077
   * - flow's final setup / hold, slow and fast (ns)
     - +1.201 / +0.067
     - +2.313 / +0.078
   * - cell area, routed (um2), utilization (own check)
     - 153,275, 55.6%
     - 153,877, 55.8%
   * - placed cells
     - 10,673
     - 10,680
   * - power, workload (mW)
     - 22.55
     - 22.59
   * - IR drop VDD / VSS (sign-off)
     - 0.029%
     - 0.030% / 0.025%
   * - die area (um2), goal at most 740,727
     - 740,726
     - 740,726
   * - DRC, LVS
     - clean, clean
     - clean, clean

Coverage is 100% of lines and branches, mutants 28 of 30 and 19 of 20 of the
control ones, as before. The scan shift simulation passes four chains of 261
to 262 flops (0.38% apart). The run renewed fft_engine's row in
``runs/signoff.csv``.

The route stage's global route still reports 313 of congestion over the
capacity that it keeps, near the port gap, with no detailed-route violation.
