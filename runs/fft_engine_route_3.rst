fft_engine, frozen outline and SRAM clock buffers
=================================================

Command: ``RECORD=1 make signoff`` at commit ``030a4d9``, whose fft_engine part
runs ``make finish-fft_engine`` and then
``signoff run signoff/fft_engine.toml --out build/signoff/fft_engine -j 8 --record``.

What changed since ``fft_engine_route_2``:

- RTL: the port-use assertions hold from the first reset on (no cell changes;
  7,974 cells after synthesis as before).
- Floorplan: the core is sized from the routed cell area of the first whole
  sign-off run (153,505 um2) at 56% of the area left by the macros and halos,
  in place of the synthesized area grown by 15%. The core stays 969.12 x
  737.10 um: two banks and the port gap set the width.
- Clock tree: a bank whose clock pin lies 400 um or more from the chosen tree
  net's driver gets an sg13g2_buf_8 for each such stretch; BANK2 and BANK3 got
  one each (726 and 412 um).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``fft_engine_route_2``
     - this run
   * - setup WNS after the tree and repair, slow (ns)
     - +1.330
     - +1.329
   * - setup WNS routed, flow's timing, slow (ns)
     - +1.608
     - +1.201
   * - sign-off setup slack, worst corner (ns)
     - +2.026
     - +1.321 (butterfly multiplier, x_re to prod_rr)
   * - sign-off hold slack, worst corner (ns)
     - +0.066
     - +0.066
   * - cell area, routed (um2), utilization
     - 153,505, 56.1%
     - 153,275, 56.0%
   * - power, workload (mW)
     - 22.55
     - 22.55
   * - IR drop VDD (sign-off)
     -
     - 0.029%
   * - DRC, LVS
     - clean, clean
     - clean, clean

Sign-off: ``SIGNOFF PASS fft_engine: 28 passed; not applicable: frozen, rebuilt,
levels, goals, faults, record``. The run renewed fft_engine's row in
``runs/signoff.csv`` (setup slack 1.321 ns, 0.70 ns below the old row, which is
more than 2% of the period). Coverage 100% of lines (308) and branches (122);
mutants 28 of 30 and 19 of 20 of the control ones.

The setup slack fell by 0.7 ns. Its worst path is now inside the butterfly's
multiplier, which none of the changes touched; the cause of the drop was not
investigated, as 1.32 ns remain.
