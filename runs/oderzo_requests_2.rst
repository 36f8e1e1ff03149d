oderzo_requests_2: the changed chip's CS_N hold and throughput in make signoff
==============================================================================

``RECORD=1 make signoff`` from a fresh clone of commit ``cf495e1`` with an
empty build, from 17:38 to 19:52 UTC on one host. At that commit ``make
signoff`` also runs ``make cs-n-hold-eco`` and ``make throughput-eco`` on the
chip with the front-end format change. Before it, the changed layout's own
checks were those of scan, signal layers, utilization, flat timing, IR, grid
current and reset-x, so no check timed CS_N rising against the SPI holding
register and request toggle on that layout, and no check read its bench's
cycle figures. The RTL, constraints, layout scripts and front-end format
change are those of ``oderzo_requests_1``. It is not a release run.

Layouts and verdicts
--------------------

The DEF and final netlists of ``fft_engine``, the chip and the changed chip,
and the slow parasitics of both chips, are byte for byte those of the working
build's ``oderzo_requests_1``, and ``runs/signoff.csv`` came out unchanged::

    SIGNOFF PASS fft_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS oderzo: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS oderzo_eco: 31 passed; not applicable: rebuilt, faults, record

Setup, hold and power of both chips are those of ``oderzo_requests_1``: setup
+1.087 ns (SCAN_OUT2's static output), hold +0.070 ns, 26.841 mW at the chip
and 26.853 mW with the change. The power table by unit and kind is that of
runs/power_oderzo_requests_1.rst, but its title.

Steps of make signoff
---------------------

::

    failed: signoff_scripts throughput_oderzo_eco
    25 passed, 2 failed

Both failures are the 1 ms bin (design review R3, signoff/pending): the
throughput check reads 24,638 cycles against 20,000 from the chip's bench and
from the changed chip's.

The changed chip's CS_N check, on ``build/oderzo_eco/6_final.v`` and its slow
and fast parasitics, with the reset-to-output arcs enabled::

    PASS cs_n_hold/slow/hold_write: worst hold slack 2.786 ns at u_core.u_spi.hold_write$_DFFE_PN0P_/D, 2.786 ns at the D pins
    PASS cs_n_hold/slow/hold_addr: worst hold slack 1.667 ns at u_core.u_spi.hold_addr[0]$_DFFE_PN0P_/SCD, 1.799 ns at the D pins
    PASS cs_n_hold/slow/hold_data: worst hold slack 1.420 ns at u_core.u_spi.hold_data[23]$_DFFE_PN0P_/SCD, 1.565 ns at the D pins
    PASS cs_n_hold/slow/req_toggle: worst hold slack 1.569 ns at u_core.u_spi.req_toggle$_DFFE_PN0P_/SCD, 2.446 ns at the D pins
    PASS cs_n_hold/fast/hold_write: worst hold slack 1.052 ns at u_core.u_spi.hold_write$_DFFE_PN0P_/D, 1.052 ns at the D pins
    PASS cs_n_hold/fast/hold_addr: worst hold slack 0.622 ns at u_core.u_spi.hold_addr[0]$_DFFE_PN0P_/SCD, 0.676 ns at the D pins
    PASS cs_n_hold/fast/hold_data: worst hold slack 0.533 ns at u_core.u_spi.hold_data[23]$_DFFE_PN0P_/SCD, 0.592 ns at the D pins
    PASS cs_n_hold/fast/req_toggle: worst hold slack 0.585 ns at u_core.u_spi.req_toggle$_DFFE_PN0P_/SCD, 0.921 ns at the D pins
    12 passed, 0 failed

The same paths on the frozen chip read +1.420 ns slow and +0.532 ns fast at
``hold_data``, and +1.568 ns slow at ``req_toggle``. The changed chip's
throughput check::

    PASS bin_cycles: 65,711 cycles for a 4 ms bin, 16,428 per ms, limit 20,000 per ms
    PASS bin3_cycles: 51,336 cycles for a 3 ms bin, 17,112 per ms, limit 20,000 per ms
    PASS bin2_cycles: 36,961 cycles for a 2 ms bin, 18,480 per ms, limit 20,000 per ms
    OPEN bin1_cycles: 24,638 cycles for a 1 ms bin, limit 20,000; open item R3 of the design review, not met
    PASS acquisition: 40 x 65,711 + 8 x 12,309 = 2,726,912 cycles, limit 3,300,000
    4 passed, 1 failed

The changed chip's other own checks:

.. list-table::
   :header-rows: 1

   * - check
     - chip with the front-end format change
   * - flat timing, setup / hold, func slow / fast
     - +0.832 / +0.068 ns (shift +1.971 / +0.068 ns)
   * - utilization
     - 57.1% (30,343 cells, 531,416 um2)
   * - IR sums with fft_engine, VDD / VSS
     - 0.264% / 0.303%
   * - grid current, worst share of the DC limit
     - 53.5% (VDD, Metal2)
   * - scan chains
     - 1,420, 1,422, 1,420 and 1,421 flops, 0.14% apart
   * - signal layers
     - 24 shapes above Metal5, all on the 24 pad connections
   * - reset-x
     - IRQ_N, FE_EN, MISO and SCAN_OUT known after reset, patched RTL and
       changed netlist

``clock-slew`` reads only the constraints, which the change uses unchanged,
and runs once. The chip's own checks pass but the 1 ms bin, with the CS_N
figures above; the scan checks of both levels and their bad cases, the room
at the capture read registers, the checks' bad inputs, the spare reports and
the placement check's bad copies, the release comparison and its cases and
the power table pass.

What was not compared
---------------------

The bench's run time was not compared with the earlier runs. The stricter
antenna deck was not run.
