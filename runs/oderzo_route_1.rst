oderzo, first routed chip
=========================

Command: ``make cts-oderzo route-oderzo finish-oderzo``, on the placement of
``oderzo_place_6``, with fft_engine's routed views and GDS (``FFT_W = 13``).

Clock tree
----------

The tree is built to the fanout limit of 8 (clusters of 8 within 60 um, root
buffers every 160 um). fft_engine's clock pin stays a sink, and the tree clocks
it early by the latency in the partition's timing model (a longest clock tree
path of 1.41 to 1.50 ns at the slow corner). On placement parasitics at the slow
corner the partition's pin sees the clock at 0.79 ns, and the chip's 4,392
core_clk registers between 2.15 and 2.48 ns, 2.29 on average. The six SRAM
clock pins hang on the register tree ahead of the leaves of their pin
registers::

    cts: u_core.u_product.u_coh1.u_macro clocked from clknet_12_7_0__00354_, 0.709 ns ahead of its registers' leaf clknet_leaf_226__00354_
    cts: u_core.u_capture.u_cap0.u_macro clocked from clknet_12_0__f__00354_, 0.824 ns ahead of its registers' leaf clknet_leaf_393__00354_

The tree builder's own figure counts the partition's pin and the clock gates
too::

    [INFO CTS-0901]  Latency 752.5 - 2864.6 ps, skew 2112.1 ps, largest slew at a register 83.6 ps, wire 118694 um

After the constraints were read again for the tree's mean arrival, setup missed
by 0.52 ns at the slow corner, hold by 0.05 ns in the functional mode and by
1.08 ns (slow) and 0.52 ns (fast) in the shift mode, on the scan inputs. Repair
of both modes at once met them, with 351 hold buffers::

    [INFO RSZ-0059] Removed 1900 buffers.
    [INFO RSZ-0040] Inserted 954 buffers.
    [INFO RSZ-0051] Resized 1776 instances: 860 up, 0 up match, 916 down, 0 VT
    [INFO RSZ-9903] Rebuilt 96 cones of logic; ...
    [INFO RSZ-0046] Found 495 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 330 hold buffers.

Routing
-------

The pad cells protect the chip's ports, so no port got a diode. fft_engine's
abstract has no gate area, so each of its inputs got an ``sg13g2_antennanp``
beside its pin, outside the halo, and each gate on one of its outputs got one
beside the gate: 344 diodes. The global route kept 65%, 50%, 15% and 15% of
Metal2 to Metal5 free; against that reduced capacity 5 gcell edges were one
track over, and none over its real capacity::

    [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
    route: global route setup_wns_func_slow_ns 1.408 ... hold_wns_shift_fast_ns 0.078

Repair on the global routes added 64 hold buffers. The detailed router's first
pass left 12,721 violations and the second none. Antenna repair after it
inserted 60 jumpers and a diode on 59 nets, and the check then found none::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Wire length is 1,680,402 um with 226,426 vias, and no signal uses TopMetal1 or
TopMetal2.

Finish
------

The GDS merges the kit's cells, SRAMs, pads and bond pads with the partition's
own GDS, whose cells keep their names. The kit's seal ring follows at the die's
outline, 2371 x 2147 um (its script takes the die's height as its width), then
the kit's metal fill on Metal1 to TopMetal2. That fill took about 8 minutes. It
leaves out Activ and GatPoly (``-rd no_activ``), so their density is not met by
it.

Figures
-------

Flow figures on extracted parasitics, scaled to each corner
(``reports/6_final.metrics``), both modes in one session:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - functional, slow
     - +1.453
     - 0
     - +0.279
   * - functional, fast
     - +6.183
     - 0
     - +0.079
   * - functional, typical
     - +4.506
     - 0
     - +0.155
   * - shift, slow
     - +3.458
     - 0
     - +0.279
   * - shift, fast
     - +6.920
     - 0
     - +0.079
   * - shift, typical
     - +5.681
     - 0
     - +0.155

The worst functional setup path is the product unit's second multiplier
(``u_core.u_product.x1_s5[17]`` into ``p1_re_s6[2]``), and the worst hold path
runs into CODE0's data pins (``u_core.u_code.code_din0[12]``) at the fast
corner.

.. list-table::
   :header-rows: 1

   * - figure
     - placed (``oderzo_place_6``)
     - after the tree
     - routed
   * - cells
     - 27,907
     - 28,676
     - 29,090
   * - cell area (um2)
     - 502,041
     - 512,149
     - 514,546
   * - utilization of the rows
     - 52.8%
     - 53.9%
     - 54.1%

The core is 1720.32 x 1496.88 um and the die 2371 x 2147 um. The routed cell
count includes the 347 antenna diodes.

Checks run on this layout: the scan simulation (``make scan-sim-oderzo``, 13
passed, chains of 1417 to 1419 flops with the partition's segments), and the
four-state reset check (``make reset-x``, 8 passed, SCAN_OUT known after reset
in the RTL and the netlist). The flow's electrical report lists the seven output
pads against their Liberty limits (the board load, see the timing macro pins of
the sign-off configuration), one partition output net with 9 loads, of which
two are its antenna diodes, and CODE0's and CODE1's read data pins against a
capacitance limit of 6.4e-14 pF, which the platform's copy of the 1024x16
Liberty gives in place of the kit's 0.064 pF. Not run on it: sign-off beyond
DRC, flat timing across the partition, equivalence of the routed netlist
(repair rebuilt 96 cones of logic), LVS.

DRC
---

``signoff run --only drc`` ran on this GDS (49 minutes, main, extra and density
rules) with a trial configuration that adds what the chip's configuration
lacks for it: ``[[macro]]`` entries for the bond pad and the pad cells, whose
LEF a run on a routed DEF does not add by itself, and the partition's GDS with
its own passing sign-off report. It failed on 9 of 12 items::

    fail rule/Pad.d: 48 of 'Min. Pad space to EdgeSeal = 7.50' at (39.27, 1374.00) in oderzo, ...
    fail rule/Pad.dR: 48 of 'Min. recommended Pad to EdgeSeal space (...) = 25.00' ...
    fail rule/TM2.bR: 48 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one line is wider than 2.5 um and the parallel run is more than 50.0 um is 5.0 um' ...
    fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
    fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
    fail rule/M2Fil.h: 6 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' ...
    fail rule/M3Fil.h: 3 ..., M4Fil.h: 3 ..., M5Fil.h: 5 ...
    note: not counted: 705 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The kit's seal ring reaches 36.4 um in from the die's edge, and the floorplan
left 40 um for it, so each of the 48 bond pads stood 3.6 um from its metal. The
density table gave Activ 33.54% (35% least), GatPoly 10.72% (15%), and Metal1 to
TopMetal2 between 37.0% and 49.5% over the whole die. The 800 um windows under
25% metal, at (800, 1200), (1200, 800), (1200, 1200), (1600, 1200) and two more,
take in the partition and the SRAMs beside it. The kit's fill script with
``-rd no_activ`` draws no Activ or GatPoly, and the same script's Activ and
GatPoly step had not finished after 45 minutes on this die, so it was stopped.
The front-end, well and extra decks found nothing counted; 199 minimum-area
markers of the extra deck (M2.d to M5.d) and 5 of M1.a and M1.b lie inside the
partition's outline, which sign-off checks there as a black box.
