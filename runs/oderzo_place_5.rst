oderzo, placement at FFT_W = 13
===============================

Command::

    make place-fft_engine BUILD=build/oderzo/partition
    make place-oderzo reports-oderzo picture-oderzo check-oderzo \
      PARTITION_DB=build/oderzo/partition/3_place.odb PARTITION_VIEWS=build/oderzo/no_views

The RTL moved to ``FFT_W = 13`` while runs 1 to 4 used 14. The partition's own
views in ``build/fft_engine/views`` were still those of 14 bits, and synthesis
refused them::

    ERROR: [SV-025] rtl/fft_engine/fft_engine.v:7: port 'ld_data0' of 'fft_engine' is not as the library has it

So the partition was placed again at 13 bits from its own configuration in a
build folder of the chip, and the chip took the abstract of that placement. The
partition came out 984.72 x 752.22 um, and the chip's floorplan derived a core
of 1720.32 x 1496.88 um and a die of 2371 x 2147 um from 468,266 um2 of
scan-netlist cells.

.. list-table::
   :header-rows: 1

   * - figure
     - FFT_W = 14 (run 3)
     - FFT_W = 13
   * - setup WNS, functional (ns)
     - +0.739
     - +1.096
   * - setup WNS, shift (ns)
     - +1.313
     - +1.823
   * - setup WNS, global-route parasitics (ns)
     - +1.268
     - +1.182
   * - hold WNS, ideal clocks (ns)
     - -0.529
     - -0.523
   * - overflow
     - 2
     - 2
   * - cells, placed
     - 29,093
     - 27,796
   * - cell area, placed (um2)
     - 518,447
     - 501,535
   * - utilization of the rows
     - 52.8%
     - 52.7%
   * - scan chains (top flops)
     - 1181, 1182, 1182, 1182
     - 1156, 1157, 1157, 1157

The worst functional path is now the product unit's second multiplier,
``u_core.u_product.x1_s5`` into ``p1_im_s6[3]`` (+1.10 ns). Placement grew the
scan netlist's cells by 7.1%, against the 15% that the floorplan allows for
placement, clock tree and repair together. The 48 clock gates are kept
(``sg13g2_slgcp_1``), and all 4,627 flops are scan flops on the four chains.
The floorplan and scan check (``make ci-oderzo``) passed 21 of 21 items, the
channel between CAP0 and CAP1 at 820.2 um against the 60 um least.

The early sign-off run on this DEF, with a trial configuration that adds the
partition's views as a ``[[macro]]``, gives the pads their Liberty through
``[[corner]] extra_lib`` instead of ``[[macro]]`` entries, and adds three port
entries to ``signoff/oderzo.toml``, gave SIGNOFF PARTIAL with lock, sdc (22
items), constrained (19) and exceptions (3) passed. With the pads as
``[[macro]]`` entries, their ports are taken as macro pins and the budgets count
against the mean clock arrival, where an output delay of 0 fails
(``output_delay/func: FE_EN, IRQ_N, SCAN_OUT[0] and 1 more: [0, 0] ns as written
at slow_1p08V_125C (max above 0)``). With the committed configuration the run
stops at reading the DEF, since fft_engine has no ``[[macro]]`` entry there::

    [WARNING ODB-0092] error: unknown library cell referenced (fft_engine) for instance (u_core.u_fft)

The partition's placement was then redone in the same folder with the flow
scripts as they now stand, and the chip placed again on its abstract: setup WNS
+1.142 ns (``u_core.u_product.sum_sat_s7``), shift +1.958 ns, hold -0.418 ns,
no global-route overflow, 27,732 cells of 501,529 um2 (52.7% of the rows),
check 21 of 21 and the same early sign-off result.

Figures rest on an abstract of the partition's placed database (ideal clocks
inside it), so they are estimates. Hold is not repaired before the clock tree.
