fft_engine_gating_1: a second clock gate in fft_engine
=====================================================

A trial of release 1.1's power work on the partition, run in a separate build
from the committed flow and not kept. fft_engine's datapath is already gated on
``busy``, and its forward workload is about 82% transform. Of the registers on
the free clock, the load words and addresses load every cycle, the bank read
words follow the SRAMs through each transform, and the bank and twiddle pin
registers must stay clocked in reset. Only the transform settings (``inverse``,
``stream``, ``scale``, 13 flops) hold for the whole run on a load condition of
their own (``start``), so they were put behind a second gate with ``start`` as
its enable.

The function checks passed (bench 13 of 13, lines and branches 100%, mutants 30
of 30 and 19 of 20; the enable stuck at 1 or 0 fails the bench). The whole
sign-off of the routed partition failed its electrical check, and power rose:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - second gate
   * - workload power, mW
     - 22.595
     - 22.839
   * - clock power, mW
     - 1.759
     - 2.009
   * - clock tree cells
     - 291
     - 560
   * - setup / hold slack, ns
     - +2.401 / +0.077
     - +2.322 / +0.074
   * - clock slew at ``u_bank1`` and ``u_bank3`` A_CLK, ns (limit 0.595)
     - within
     - 0.767

The settings gate saves 0.058 mW in its own registers and enable multiplexers.
The tree costs 0.26 mW more, because with two gates the tree builder drove the
414 registers behind the datapath gate through 280 leaf nets, 174 of them with a
single register, where release 1.0 had 80 leaf nets of about six. Removing only
the second gate from the same placement gave 348 tree cells and 9 single-register
leaves, so the gate causes it. On that placement a skew bound of 0.3 ns in place
of 0.15 ns gave 419 tree cells, and ignoring the gates' insertion delay gave 330
but spread the register clock arrivals over 0.93 ns.

fft_engine stays as in release 1.0, with its 22.595 mW under the 22.6 mW goal.
The chip's gates face the same tree builder, so its tree is read at the clock
tree stage (cells, leaf nets and clock power) before routing.
