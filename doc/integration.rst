Oderzo-ACQ integration
======================

Oderzo-ACQ is a 2303 x 2283 um die in IHP SG13G2 for a 48-lead QFN. Its ring
holds 24 signal pads and 24 supply pads, each with a 70 x 70 um bond pad
outside it. The core runs from 1.2 V and the pad drivers from 3.3 V. Three
clocks come in from the board, the host reaches the chip over SPI, and the
front-end delivers its samples on a forwarded clock. Which pad sits where and
how it is bonded is given in *Oderzo-ACQ pads and bonding*, and what each pin
does in *Oderzo-ACQ host interface*.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Supply
     - Nominal
     - Range timed (slow to fast corner)
     - Pads
     - Feeds
   * - VDD, VSS
     - 1.2 V
     - 1.08 V to 1.32 V
     - seven of each
     - the core ring and everything inside it, including the SRAMs and
       ``fft_engine``, and the pad ring's core-voltage rail
   * - IOVDD, IOVSS
     - 3.3 V
     - 3.0 V to 3.6 V
     - five of each
     - the pad cells' drivers and receivers

Each VDD and VSS pad joins the core ring of its net by one strap, and no other
pad cell touches the ring, so the pad cells' own rails carry no core current.
The static drop of the core was analysed with the current entering at these
pads, so every supply pad must be bonded. The project sets no order for
bringing up the two supplies. RST_N is held low until both are within range
and CORE_CLK runs.

Workload power
~~~~~~~~~~~~~~

Power is the sign-off's, at the typical corner (1.2 V, 25 C), from the activity
of the testbench's workload run. That run lasts 5.56 ms: the host loads the
twiddles, configuration and one satellite's assistance over SPI, the chip
captures 4 ms of samples, transforms the satellite's code and searches one
4 ms bin, and the host reads the results. ``fft_engine`` counts with the
average of its own forward-transform run (82% transform), which is more than it
draws over the chip's run, where it works for about 0.8 ms.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 (release run ``release_2``)
     - release 1.2 (release run ``release_3``)
   * - chip, ``fft_engine`` included
     - 43.02 mW
     - 26.81 mW
     - 26.95 mW
   * - chip without ``fft_engine``
     - 20.42 mW
     - 4.22 mW
     - 4.26 mW
   * - ``fft_engine``
     - 22.59 mW
     - 22.59 mW
     - 22.69 mW
   * - energy of the workload run
     - 239 uJ
     - 149 uJ
     - 150 uJ

Release 1.1 clocks most of the chip's register banks through clock gates that
open only when a bank loads (specification, section Clock gating), so the
core draws little between searches. Its figures come from release 1.1's
release run, whose layouts are those of the working build's run
``oderzo_power_1``. The chip with the front-end format change draws 26.82 mW
(release 1.0: 43.03 mW). Release 1.2 lays both levels out again with their
spare cells, whose clocks are tied, and ``fft_engine`` draws 0.09 mW more. The
chip with the front-end format change draws 26.96 mW and the chip with the
metal-only change 26.96 mW. The chip laid out again with SAT_DONE in its RTL
and its ring wires 5 um apart draws 26.82 mW, and with the front-end format
change 26.83 mW (``runs/power_oderzo_ring_1.rst``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Source
     - Notes
   * - CORE_CLK
     - 102.3 MHz (9.775 ns), 25 MHz (40 ns) in scan shift
     - the board
     - clocks the core and ``fft_engine``, 25 times the sample rate
   * - FE_CLK
     - 4.092 MHz (244.379 ns)
     - forwarded by the front-end with FE_I and FE_Q
     - may stop while FE_EN is low
   * - SCLK
     - up to 20 MHz (50 ns)
     - the host
     - SPI mode 0, low when idle, runs only inside a frame

The three clocks are asynchronous to each other, and any phase or frequency
offset between them is allowed. Every crossing passes a synchronizer or a
toggle handshake (see *Oderzo-ACQ specification*, section "Clocks and
crossings"). The constraints take each clock at a 50% duty cycle with 0.3 ns
of setup and 0.05 ns of hold uncertainty. Note that MISO is launched on the
falling edge of SCLK and read on the next rising edge, so a low phase shorter
than 25 ns shortens the host's margin on it.

Reset
-----

The chip has one reset pin and two internal resets. Their minimum lengths
come from the specification's section "Resets".

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - RST_N low
     - 1 us (four FE_CLK cycles)
     - asserted at once in every domain and released through a synchronizer
       in ``core_clk`` and ``fe_clk``, and every register returns to its reset
       value
   * - CONTROL.SOFT_RESET
     - 4 core cycles, made inside
     - clears the sequencer and datapath, and keeps the settings, TWID and
       the results
   * - CS_N high
     - one SCLK period between frames
     - holds the SPI bit counter and shift register in reset

A power-up runs in this order:

1. Bring up VDD and IOVDD with RST_N, TEST_MODE and SCAN_EN low and CORE_CLK
   running.
2. Hold RST_N low for at least 1 us.
3. Release RST_N, and wait at least 100 ns before the first CS_N fall.
4. Load the twiddle table TWID, write the assistance and CONFIG, then set
   FE_CTRL.FE_EN.
5. Wait for STATUS.FE_READY before the first capture. FE_CLK need not run
   until FE_EN is set, and a capture requested before the ``fe_clk`` domain is
   out of reset is refused.

CORE_CLK must run while RST_N is low, because the registers at the SRAM pins
have no asynchronous reset and are cleared on its edges. The memories keep
their contents across RST_N only while CORE_CLK runs, so TWID needs loading
only once after power-up. CAPTURE must stay high or low for at least two
CORE_CLK periods.

Board loads and pin timing
--------------------------

Every output was timed into a 10 pF board load in both modes, and every input
with a 1.0 ns transition. The outputs are sg13g2_IOPadOut16mA cells, whose
Liberty limit is 2.1 pF at the slow corner. The 10 pF lies within their delay
tables (up to 15 pF), and sign-off accepts the outside pin of each output pad
for that reason (design review R7). A heavier load on the board has not been
timed.

.. list-table::
   :header-rows: 1

   * - Pins
     - Reference
     - Budget at the pin
   * - FE_I[1:0], FE_Q[1:0]
     - FE_CLK rising
     - valid from 2 ns to 110 ns after the edge
   * - MOSI, CS_N
     - SCLK rising
     - valid from 0 ns to 12 ns after the edge
   * - MISO
     - SCLK falling
     - valid 12 ns after the edge into 10 pF, that is 13 ns before the next
       rising edge at 20 MHz
   * - FE_EN, IRQ_N
     - CORE_CLK
     - static, settle within one CORE_CLK period
   * - RST_N, CAPTURE
     - none
     - asynchronous, and inside the chip each change reaches its registers
       within one CORE_CLK period
   * - CS_N as the SPI frame reset
     - none
     - its release reaches the frame logic within 25 ns, ahead of the first
       SCLK rise
   * - SCAN_IN[3:0], SCAN_EN (shift)
     - CORE_CLK rising
     - valid from 0 ns to 10 ns after the edge
   * - SCAN_OUT[3:0] (shift)
     - CORE_CLK rising
     - strobed 10 ns before the next rising edge

Test mode and scan
------------------

In operation the board holds TEST_MODE and SCAN_EN low, and the functional
constraints assume both at 0. TEST_MODE high moves the ``fe_clk`` and ``sclk``
registers onto CORE_CLK through clock multiplexers and takes every reset from
RST_N directly. Scan uses four chains, SCAN_IN[k] to SCAN_OUT[k], balanced
within 2%, and each passes through its own segment in ``fft_engine``. Shift
runs at 25 MHz with TEST_MODE and SCAN_EN high. The capture cycle between
shifts (SCAN_EN low) is timed at the same 40 ns period. During a scan test the
tester holds RST_N high and FE_I, FE_Q and MOSI steady. The chain order and
the lockup latches are described in the specification's section "Test mode
and scan".

The project simulates a shift through every chain, but it has no test
patterns, and none are part of the hand-off.

Metal-only fixes
----------------

Both levels carry spare cells in their base layers, so a fix found after the
base masks are made can be wired from them by changing Metal1 to Metal5 and
Via1 to Via4 alone. The specification's section "Spare cells" gives the mix of
a cluster: two inverters, two NAND2, two NOR2, an AND2, an OR2, a 2:1
multiplexer, an XOR2 and two scan flops with asynchronous reset, on a tie-low
and a tie-high cell of their own. fft_engine has 12 clusters and the chip 30,
and every row site lies within 200 um of a cluster's centre (190.1 and
195.2 um measured). ``runs/spares_fft_engine.rpt`` and
``runs/spares_oderzo.rpt`` list each cluster's cells by kind and place.

The flow for such a fix runs at commit ``36d6f45``, where it put the
per-satellite interrupt SAT_DONE on release 1.2's chip. The chip has carried
SAT_DONE in its RTL since, so the Makefile no longer includes
``eco/metal_eco.mk``, and a new fix starts from that file with a patch of its
own. A fix is made as ``eco/sat_done.patch`` shows. The patch holds the RTL,
the testbench and the documents, and ``make metal-eco-src`` applies it to a
copy. ``make metal-eco`` then works on the signed-off database:

- ``flow/scripts/metal_eco_map.py`` compares the patched synthesis with the
  layout's netlist, register by register. A changed input is rebuilt from its
  old net and the new registers where it only grows with them. Otherwise the
  patched gates are copied. Either way the result is decomposed into the spare
  mix and given the nearest free spare cells. New registers take spare flops
  on a clock leaf of their own clock with room under the fan-out limit and the
  nearest arrival. They join a scan chain between two rising-edge core clock
  flops. A net at the fan-out limit is buffered by a spare AND2. The plan only
  connects pins to nets. ``make metal-eco-buffer-test`` plans the change
  again with a limit of 7 loads, so that two taps need such a buffer, and
  proves the unrouted result equal to the patched synthesis.
- ``flow/scripts/metal_eco.tcl`` applies the plan, reports the load count and
  the setup and hold slack of every touched net at both corners in both modes
  before routing, and routes only the nets whose pins changed. Antenna repair
  bridges a wire on a higher metal and adds no diode. The stage stops if any
  cell was added, removed, moved or resized.
- The chip's own finish and GDS rules then run on the result, and the final
  netlist is compared with the patched synthesis once more.

``make metal-eco-equivalence`` proves the patched synthesis equal to the
patched RTL and the changed layout's netlist equal to the patched synthesis.
``make signoff-metal-eco`` runs the sign-off, whose frozen check holds the base
layers, the placement, the ports, pins and outline, and TopMetal1, TopMetal2,
TopVia1 and TopVia2 to the signed-off chip. It reads the database, so ``make
mask-compare`` compares the two GDS files on every layer but Metal1 to Metal5
and Via1 to Via4, their fill included, and fails on any difference. The
masks that such a fix changes are Metal1 to Metal5 and Via1 to Via4.

Hand-off files
--------------

``make handoff`` collects the files of the frozen chip (``oderzo``), of the
engineering-change chip (``oderzo_eco``) and of the partition
(``fft_engine``) into ``build/handoff/<name>/``. ``HANDOFF_LEVELS`` narrows the
set, for instance to ``"oderzo fft_engine"`` while the engineering-change
chip is not yet built. Each file is copied from the finished build and never
rebuilt by the hand-off, except that the chip's LEF and Liberty models are
made from its final database. A level whose finished build is missing stops
the whole hand-off with a list of what it lacks. The engineering-change chip
takes the chip's constraints.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``<top>.gds``
     - the layout, at the chip with seal ring and metal fill and with
       ``fft_engine``'s layout merged in
   * - ``<top>.lef``
     - abstract with the outline and pins, every metal layer blocked across
       the block (the chip's has its 48 bond pads as 70 x 70 um pins on
       TopMetal2, the supply pads under VDD, VSS, IOVDD and IOVSS)
   * - ``<top>.<corner>.lib``
     - timing model at one corner, from the final database with that
       corner's parasitics and the functional constraints
   * - ``<top>.v``
     - final netlist, without fill cells
   * - ``<top>.<corner>.spef``
     - parasitics of the routed layout at one corner
   * - ``<top>.func.sdc``, ``<top>.shift.sdc``
     - constraints of the functional and the scan shift mode
   * - ``MANIFEST``
     - name, size in bytes and sha256 of each file above

The corners are those of the kit's libraries. The parasitics come from one
nominal extraction, with the capacitance scaled for each corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - VDD
     - IOVDD
     - Temperature (C)
     - Capacitance
   * - ``slow``
     - 1.08 V
     - 3.0 V
     - 125
     - 1.12 x nominal
   * - ``typ``
     - 1.20 V
     - 3.3 V
     - 25
     - nominal
   * - ``fast``
     - 1.32 V
     - 3.6 V
     - -40 (-55 in the SRAMs' fast library)
     - 0.88 x nominal

Each timing model is written in a session with only its own corner loaded,
since with several corners every model gets the slow corner's clock to
output. The models have some limits that a reader should know:

- They cover the functional mode only. The shift mode has no model, only its
  constraints.
- Their voltage map gives IOVDD the core voltage of the corner (1.08 V in the
  slow model). The pad supply is as in the table above.
- Each output carries the pad's Liberty limit as its maximum capacitance
  (2.1 pF slow, 4.2 pF typical, 6.5 pF fast), so a tool that reads a model
  flags the 10 pF board load, which was timed within the pad's tables as
  described above.
- The exceptions of the constraints that name an end point or a point
  passed through (the bounds between clocks) are left out, so a model may be
  tighter than the chip.
- The scan inputs appear with setup arcs to the clock of the first register
  of each chain, from the functional mode's bound on them.

Sign-off status
---------------

The chip laid out with SAT_DONE in its RTL, the mended request interlock and
its core ring wires 5 um apart (run ``oderzo_ring_1``, from a fresh clone of
commit ``c99062e`` with the changed chip's frozen list of ``84d2198``, not a
release run) gives SIGNOFF PASS at ``fft_engine`` (release 1.2's layout), at
the chip (setup +1.501 ns, hold +0.074 ns, both modes at every corner, DRC and
LVS clean, 26.82 mW against 34.0) and at the chip with the front-end format
change (0.30% of cells changed, setup +1.501 ns, hold +0.074 ns,
26.83 mW). CS_N rising has +0.168 ns of hold at the SPI holding
register at the fast corner (``make cs-n-hold``), and the same on the changed
chip (``make cs-n-hold-eco``). The ring keeps the kit's TopMetal2 spacing
beside wide lines (TM2.bR; ``make top-metal-space``, no marker on either).
Every project script passes at both but the listed 1 ms bin. The figures of
releases 1.2, 1.1 and 1.0 follow.

Release 1.2 (spare cells and a metal-only change) is commit ``cb8b9e9``. Its
release run rebuilt every level from a fresh clone and gives SIGNOFF PASS,
with the release bars too, at ``fft_engine`` (setup +2.536 ns, hold
+0.067 ns, 22.69 mW against 22.8), at the frozen chip (setup +1.618 ns, hold
+0.076 ns, both modes at every corner, DRC and LVS clean, 26.95 mW against
34.0), at the chip with the front-end format change (0.32% of cells changed,
setup +1.617 ns, hold +0.076 ns, 26.96 mW) and at the chip with the
metal-only change (no cell changed, only Metal1 to Metal5 and Via1 to Via4
changed, setup +1.618 ns, hold +0.076 ns, 26.96 mW). Every project script
passes but the listed 1 ms bin. The chip's GDS in every release up to 1.2,
and so in each of its changes, breaks the kit's rule TM2.bR at two places,
(1151.52, 330.76) and (1151.52, 1952.36), where the core ring's 10 um
TopMetal2 wires run 4 um apart along the south and north sides; the
sign-off's DRC did not show it. The figures of releases 1.1 and 1.0 follow.

Release 1.1 (workload power) is commit ``689c954``. Its release run rebuilt
every level from a fresh clone and gives SIGNOFF PASS, with the release bars
too, at ``fft_engine`` (unchanged: setup +2.401 ns, hold +0.077 ns,
22.59 mW against 22.6), at the frozen chip (setup +1.580 ns, hold +0.070 ns,
both modes at every corner, DRC and LVS clean, 26.81 mW against 34.0) and at
the chip with the front-end format change (0.35% of cells changed, setup
+1.576 ns, hold +0.070 ns, 26.82 mW). Every project script passes but the
listed 1 ms bin. The hand-off of release 1.1 has the same ``fft_engine``
files as release 1.0's but the GDS, and the same chip LEF and SDC files; the
chip's GDS, netlist, Liberty and SPEF files are new. The figures of release
1.0 follow.

Release 1.0 is commit ``ee4a554``. Its release run rebuilt every level
from a fresh clone and gives SIGNOFF PASS, with the release bars too, at
``fft_engine`` (setup +2.401 ns, hold +0.077 ns), at the frozen chip (setup
+1.241 ns, hold +0.078 ns, both modes at every corner, DRC and LVS clean,
43.02 mW in the workload) and at the chip with the front-end format change
(0.64% of cells changed, same slacks, 43.03 mW). Every project script passes
but the listed 1 ms bin.

A 1 ms coherent bin takes 24,638 cycles in the testbench's bins run, against
20,000 (design review R3), so a host that needs 1 ms bins gets them at about
81% of the planned rate. The scan shift simulation has no delays, so the
lockup latches' hold margin rests on the shift mode's timing alone. The chip's
LEF and timing models are made by the hand-off and are not judged by any
sign-off check. The release runs' DRC left out the kit's extra rules, as the sign-off command
does for a release of over 10,000 cells.
