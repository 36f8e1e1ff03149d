oderzo, first clock trees
=========================

Command: ``make cts-oderzo``, on the placement of ``oderzo_place_6``.

The clock tree stage was written for fft_engine, and its first two runs at the
chip failed. Both causes are fixed in the shared stage scripts.

SRAM clock pins behind a pad
----------------------------

The stage takes each SRAM's clock pin off the clock net before the tree is built
and hangs it on the register tree afterwards. It looked for the pins on the
clock port's net, where the chip has only the pad and its bond pad, so the
SRAMs stayed sinks of the tree. It now starts from the pad's core-side pin
(``core_pin_of_port``), and leaves a hardened partition's clock pin on the net,
so that the tree clocks it early by the latency that its timing model gives.
The next run stopped at CAP1::

    Error: cts.tcl, 138 no register drives the pins of u_core.u_capture.u_cap1.u_macro

CAP0 and CAP1 share their address and data registers, and placement had
buffered those nets to reach both. The search for the pin registers now
follows buffers back to the register.

Constraints of one mode left in the other
-----------------------------------------

The third run finished, and reported a functional setup WNS of -71.8 ns, a
cell area of 2,084,359 um2 and 219% utilization::

    Startpoint: FE_I[0] (input port clocked by fe_clk)
    Endpoint: u_core.u_capture.u_fe_sampler.sample[2]$_DFF_PP0_
      40.000   40.000   max_delay
           -71.798   slack (VIOLATED)

Reading an SDC adds to what is loaded, so after the shift-mode hold repair the
shift mode's 40 ns bound on the front-end inputs stayed in force when the
functional constraints were read again, against their 110 ns input delay. The
functional mode's hold false path on SCAN_IN also stayed in force during the
shift-mode repair, so the scan inputs' hold went unrepaired. A session that
read the two modes apart showed -1.73 ns of shift hold at the slow corner and
-0.73 ns at the fast one, the latter from SCAN_IN[3] into the first flop of
chain 3 (the slow corner's path was not read). The area counted the pads and
bond pads.

The stages now time both modes in one session, each in a mode of its own with a
scene for every corner (``add_shift_mode`` in ``flow/scripts/figures.tcl``), and
repair both at once. The area counts core cells only.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3, modes read in turn
     - run 4, modes apart
   * - setup WNS, functional, slow (ns)
     - -71.798 (as reported)
     - +1.398
   * - hold WNS, functional, slow / fast (ns)
     - +0.282 / +0.090 (as reported)
     - +0.281 / +0.097
   * - hold WNS, shift, slow / fast (ns)
     - -1.734 / -0.728 (read apart)
     - +0.281 / +0.097
   * - cell area (um2)
     - 2,084,359 (pads counted)
     - 512,149
   * - utilization of the rows
     - 219.1%
     - 53.9%

Run 4 goes on in ``oderzo_route_1``.
