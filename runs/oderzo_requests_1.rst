oderzo_requests_1: the chip laid out with SAT_DONE and the mended interlock
=========================================================================

Six faults were found in the signed-off release 1.2 design: five where two
requests meet in the sequencer and register file, and the hold exception on
CS_N. All of them touch the chip's RTL or constraints, so the chip was laid out
anew rather than changed by an ECO. The new layout also takes the per-satellite
interrupt SAT_DONE into the RTL (``eco/sat_done.patch`` applied to the tree),
so the metal-only change that put it on release 1.2's chip is no longer built.
The front-end format change was renewed and put on the new layout as before.
``fft_engine`` is unchanged.

This run is ``RECORD=1 make signoff`` in the working build at commit
``45e18b4``, after the chip's flow from synthesis to GDS. It is not a release
run. Release 1.2's figures (``release_3``) are given beside this run's.

The faults and their fixes
--------------------------

The cases run on release 1.2's RTL with both changes' patches. A write "lands
at rise L" when its command is high in the cycle after that CORE_CLK rise, and
E is the rise at which IRQ_STATUS.CAP_DONE is set.

.. list-table::
   :header-rows: 1

   * - case
     - release 1.2
     - cause and fix
   * - START landing at E-1, in the capture's last cycle
     - no search ever runs, no flag (STATUS 0x14)
     - in the ``cap_done`` cycle the start was deferred and its pending flag
       cleared by the capture's end in the same cycle. A start deferred in that
       cycle now starts the search as the capture ends
   * - ABORT landing at E-1 with a start held
     - the held search starts and runs to its end
     - the held start's term ignored ABORT; it is now dropped by ABORT and by
       the soft reset in that cycle, and the capture completes
   * - a CAPTURE pin edge in an ABORT's cycle
     - neither accepted nor refused
     - ``~abort_cmd`` masked the pin's request; the ABORT now acts first and
       the request is accepted or refused (CAP_REFUSED, ERROR) as usual
   * - a CAPTURE edge in the soft reset's command cycle or its four clear
       cycles, and CONTROL.CAPTURE written with SOFT_RESET
     - dropped without a flag
     - the request is refused, held in a flag over the clear, which wipes
       STATUS and IRQ_STATUS, and reported in the first cycle after it. The
       register file passes CAPTURE written with SOFT_RESET to the sequencer
   * - CAPTURE held high across the release of RST_N
     - CAP_REFUSED and ERROR after every reset
     - the synchronizer and the edge register leave reset at 0, so a high pin
       looked like an edge. Edges count from the third cycle after reset
   * - CS_N rising 0 ns after a write's last SCLK rise
     - the clear of the frame flops against the holding register is untimed
     - ``set_false_path -hold -from [get_ports CS_N]`` now has ``-fall_from``,
       so that it covers the release alone, and ``make cs-n-hold`` times the
       rising edge with the timer's reset-to-output arcs on

The chip bench's ``interlock`` and ``rst`` runs got a case for each of the
first five rows. On the RTL before the fix (commit ``1156f82``) both runs fail,
the first at ``START with CAPTURE taken 1 rise before CAP_DONE: STATUS: read
00000114, expected 00000115`` and ``STATUS with CAPTURE held high through
RST_N: read 00000110, expected 00000010``; with the simulator's error limit
raised each case fails on its own. On the fixed RTL all eleven runs pass.

The CS_N check, on this layout's final netlist and parasitics::

    PASS cs_n_hold/slow/hold_data: worst hold slack 1.420 ns at u_core.u_spi.hold_data[23]$_DFFE_PN0P_/SCD, 1.565 ns at the D pins
    PASS cs_n_hold/fast/hold_data: worst hold slack 0.532 ns at u_core.u_spi.hold_data[23]$_DFFE_PN0P_/SCD, 0.591 ns at the D pins
    PASS cs_n_hold/fast/hold_addr: worst hold slack 0.622 ns at u_core.u_spi.hold_addr[0]$_DFFE_PN0P_/SCD, 0.676 ns at the D pins
    PASS cs_n_hold/fast/req_toggle: worst hold slack 0.585 ns at u_core.u_spi.req_toggle$_DFFE_PN0P_/SCD, 0.921 ns at the D pins
    PASS cs_n_hold/fast/hold_write: worst hold slack 1.052 ns at u_core.u_spi.hold_write$_DFFE_PN0P_/D, 1.052 ns at the D pins

The worst path at the fast corner (``build/checks/oderzo/cs_n_hold.fast.rpt``,
buffers between the pad and the frame reset's gate left out)::

       0.000    0.000 ^ CS_N (in)
       0.044    0.044 ^ u_pad_CS_N/p2c (sg13g2_IOPadIn)
       ...      0.544 ^ max_length38278/X (sg13g2_buf_1)
       0.034    0.577 v _25032_/Y (sg13g2_nand2b_1)
       ...      0.821 v max_length38506/X (sg13g2_buf_4)
       0.073    0.895 v _25033_/X (sg13g2_and2_2)
       0.097    0.991 v load_slew39200/X (sg13g2_buf_1)
       0.120    1.111 v u_core.u_spi.rx_shift[13]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       0.000    1.111 v u_core.u_spi.hold_data[23]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
                1.111   data arrival time
       0.624    0.624   clock network delay (propagated)
       0.050    0.674   clock uncertainty
      -0.095    0.579   library hold time
                0.532   slack (MET)

The path runs from the pad through the wire buffers to the frame reset's gate
and buffers, a frame flop's reset-to-output arc and the holding register's
input, 1.111 ns at the fast corner, against SCLK's tree of 0.624 ns.
No hold repair was needed. With the old exception every group reads ``no
timed hold path``, which ``make signoff-scripts-test`` expects.

The CS_N crossing entry of the chip's sign-off configuration first listed the
holding register and toggle as end points. The sign-off's crossing check
failed the entry (``matches no crossing that an earlier entry has not taken``),
because it traces no reset-to-output arc. The entry keeps the frame flops and
names the holding register and toggle in its reason.

Verdicts
--------

::

    SIGNOFF PASS fft_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS oderzo: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS oderzo_eco: 31 passed; not applicable: rebuilt, faults, record

All three ran with ``RECORD=1``. ``fft_engine``'s rows of ``runs/signoff.csv``
came out unchanged: its layout and figures are release 1.2's, and a run of
its sign-off alone before, without ``RECORD``, passed the record check too
(30 passed). The chip's and the changed chip's rows were renewed.

Timing, area and power
----------------------

Slack in ns from the sign-off runs.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 chip
     - this run, chip
     - this run, with the front-end format change
   * - setup, func slow / typ / fast
     - +1.618 / +4.579 / +6.157
     - +1.087 / +4.295 / +5.907
     - +1.087 / +4.295 / +5.907
   * - setup between registers, func slow
     -
     - +1.387
     - +1.385
   * - setup, shift slow / typ / fast
     - +3.656 / +5.786 / +6.996
     - +2.636 / +5.064 / +6.458
     - +2.624 / +5.056 / +6.452
   * - hold, slow / typ / fast, both modes
     - +0.258 / +0.143 / +0.076
     - +0.269 / +0.149 / +0.070
     - +0.262 / +0.149 / +0.070
   * - synthesized / placed cells
     - 22,036 / 29,249
     - 22,074 / 30,271
     - 22,091 / 30,343
   * - cell area (um2)
     - 518,563
     - 530,540
     - 531,416
   * - hold buffers
     - 477
     - 392
     -
   * - global route overflow / detailed route violations
     - 71 / 0
     - 130 / 0
     -
   * - workload power (goal 34.0 mW)
     - 26.948 mW
     - 26.841 mW
     - 26.853 mW
   * - static IR drop, VDD / VSS
     - 0.284% worst
     - 0.225% / 0.284%
     - 0.225% / 0.284%
   * - coverage, lines / branches
     - 98.7% / 96.0%
     - 98.8% / 96.3%
     -
   * - mutants, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 19 of 20
     -

The worst setup of the functional mode is now a static output: chain 2's
last flop, ``u_results.mean_power[7][12]``, is placed far from the SCAN_OUT2
pad, and its path to the pin (one core_clk period) takes nine buffers, +1.087
ns. The shift mode's worst is RST_N into the code unit's address register
(40 ns shift timing). The chip has 1,022 more placed cells and 2.3% more cell
area than release 1.2's from a new synthesis and placement of the changed RTL;
synthesis adds 38 cells. Detailed routing ends with no violation at a global
overflow of 130 (71 in release 1.2).

The front-end format change
---------------------------

The patch was rebased onto the new RTL; its RTL is unchanged, its two bench
runs join into one, so that the patched bench has twelve runs, and its
documents follow the new wording. On the new layout it adds 81 cells and
removes 9 of 30,271 (0.30%), with the decode path from the capture read
registers into the resampler at +5.964 ns setup and +0.144 ns hold. The
frozen table's except list names the nine removed cells. Both equivalence
steps give EQUIVALENT (patched synthesis against the patched RTL, changed
layout against the patched synthesis).

Own checks
----------

``make signoff`` ran every own check after the three sign-off runs::

    23 passed, 2 failed
    failed: signoff_scripts equivalence_release

``signoff_scripts`` fails on the throughput check alone, the listed 1 ms bin
(24,638 cycles against 20,000). ``equivalence_release`` compared every unit
with release 1.0's RTL and failed where the function changed on purpose:
``reg_file`` (refused, a new port ``sat_done_event``), ``sequencer``
(NOT-EQUIVALENT at ``cap_refused_event`` and 65 more points) and the chip's
top (refused). Those three are now left out (commit ``fbb7a80``,
tests/equivalence/README.rst), and ``make equivalence-release`` on the same
build then proved fft_engine and the seven other chip units EQUIVALENT, with
the bad cases failing as they must.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2
     - this run
   * - flat timing, setup / hold (slow / fast)
     - +1.413 / +0.068 ns
     - +0.832 / +0.068 ns (the SCAN_OUT2 path above, with the partition's
       parasitics on its instance)
   * - utilization, fft_engine / chip / changed chip
     - 56.8% / 55.7% / 55.8%
     - 56.8% / 57.0% / 57.1%
   * - IR sums, VDD / VSS
     - 0.264% / 0.304%
     - 0.264% / 0.303%
   * - grid current, worst share of the DC limit
     - 53.5%
     - 53.5% (chip VDD, Metal2)
   * - scan chains, chip
     - 1,418-1,420 flops
     - 1,420-1,421 flops, 2 lockup latches, 0.14% apart in shift cycles
   * - spare clusters, chip
     - 30, 195.2 um, 1.34%
     - 30, 193.4 um, 1.31% (runs/spares_oderzo.rpt)
   * - signal layers
     - 24 shapes above Metal5
     - 24 shapes above Metal5, all on the 24 pad connections
   * - reset-x, cs-n-hold, clock-slew
     - pass (cs-n-hold new)
     - pass
   * - room at the capture read registers
     - +5.941 ns, 40,870 sites
     - +5.014 ns, 37,292 free sites (67,663 um2)

The changed chip's own checks (scan, signal layers, utilization, flat timing,
IR, grid current, reset-x) pass. The power table by unit and kind is
runs/power_oderzo_requests_1.rst: fft_engine 22.687 mW, the chip 26.841 mW and
the changed chip 26.853 mW.

The run from a fresh clone
--------------------------

``RECORD=1 make signoff`` then ran once more in a fresh clone of commit
``0621a3c`` (the release comparison's fix and this record included) with an
empty build, from 14:49 to 16:47 UTC. It rebuilt both levels and the change:
the DEF and netlists of the chip and the changed chip are byte for byte those
above, the three sign-off runs give the same verdicts and every figure but the
bench's run time (52.6 s at the chip, 59.1 s with the change), and
``runs/signoff.csv`` came out unchanged::

    24 passed, 1 failed
    failed: signoff_scripts          (throughput: the 1 ms bin)

What did not run or was stopped
-------------------------------

A first sign-off of the new chip ran while the bench cases were still being
written, so its bench, coverage and mutant checks saw an unfinished bench. It
was stopped before DRC ended and is not counted; the run above repeated every
check on the committed bench. The bench's eleven runs take 55 s in this run
(64 s with the change's patch) against the 40 s guidance. The stricter antenna
deck was not run on this layout.
