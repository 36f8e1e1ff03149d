Oderzo-ACQ pads and bonding
===========================

The chip (``oderzo``) sits in a 48-lead QFN, one lead for each of its 48 pads,
twelve on each side of the die. Half of them carry supply: seven VDD and VSS
pairs for the core and five IOVDD and IOVSS pairs for the pad ring. The other
24 carry the signals of *Oderzo-ACQ host interface*, section "Pins". Every pad
cell is 80 x 180 um, and each has a 70 x 70 um bond pad outside it, towards
the die's edge. Inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA, and
the supplies have their own pad cells.

Leads are numbered in the usual QFN way, seen from above with the die's north
edge up. Lead 1 is the top lead of the west side, and the numbers run
counter-clockwise: down the west side (1 to 12), along the south side from left
to right (13 to 24), up the east side (25 to 36) and along the north side from
right to left (37 to 48). Each side's pads take that side's leads in the same
order, so the pad list below is also the bonding list.

Pad list
--------

The function and timing of each signal are those of *Oderzo-ACQ host
interface*. Every output was timed into 10 pF in both the functional and the
shift mode, which is above the output pad's Liberty limit of 2.1 pF at the slow
corner but within its delay tables, as *Oderzo-ACQ specification*, section
"Pads", explains. Every input was timed with a 1.0 ns transition at the pin,
and an input pad presents 0.22 pF at every corner.

.. list-table::
   :header-rows: 1
   :widths: 6 13 7 20 8 34 12

   * - Lead
     - Pad
     - Side
     - Pad cell
     - Direction
     - Function
     - Drive and load
   * - 1
     - IOVDD
     - west
     - sg13g2_IOPadIOVdd
     - supply
     - pad ring supply
     - none
   * - 2
     - VDD
     - west
     - sg13g2_IOPadVdd
     - supply
     - core supply, onto the core ring
     - none
   * - 3
     - VSS
     - west
     - sg13g2_IOPadVss
     - supply
     - core ground, onto the core ring
     - none
   * - 4
     - FE_EN
     - west
     - sg13g2_IOPadOut16mA
     - out
     - front-end enable, static, from FE_CTRL.FE_EN
     - 16 mA, timed into 10 pF
   * - 5
     - FE_Q[1]
     - west
     - sg13g2_IOPadIn
     - in
     - Q sample sign, valid 2 ns to 110 ns after FE_CLK rises
     - 0.22 pF input
   * - 6
     - FE_Q[0]
     - west
     - sg13g2_IOPadIn
     - in
     - Q sample magnitude, timed as FE_Q[1]
     - 0.22 pF input
   * - 7
     - FE_CLK
     - west
     - sg13g2_IOPadIn
     - in
     - front-end sample clock, 4.092 MHz
     - 0.22 pF input
   * - 8
     - FE_I[1]
     - west
     - sg13g2_IOPadIn
     - in
     - I sample sign, valid 2 ns to 110 ns after FE_CLK rises
     - 0.22 pF input
   * - 9
     - FE_I[0]
     - west
     - sg13g2_IOPadIn
     - in
     - I sample magnitude, timed as FE_I[1]
     - 0.22 pF input
   * - 10
     - VDD
     - west
     - sg13g2_IOPadVdd
     - supply
     - core supply, onto the core ring
     - none
   * - 11
     - VSS
     - west
     - sg13g2_IOPadVss
     - supply
     - core ground, onto the core ring
     - none
   * - 12
     - IOVSS
     - west
     - sg13g2_IOPadIOVss
     - supply
     - pad ring ground
     - none
   * - 13
     - VSS
     - south
     - sg13g2_IOPadVss
     - supply
     - core ground, onto the core ring
     - none
   * - 14
     - SCAN_IN[0]
     - south
     - sg13g2_IOPadIn
     - in
     - scan chain 0 input, 0 ns to 10 ns after CORE_CLK in shift
     - 0.22 pF input
   * - 15
     - SCAN_IN[1]
     - south
     - sg13g2_IOPadIn
     - in
     - scan chain 1 input, timed as SCAN_IN[0]
     - 0.22 pF input
   * - 16
     - IOVDD
     - south
     - sg13g2_IOPadIOVdd
     - supply
     - pad ring supply
     - none
   * - 17
     - TEST_MODE
     - south
     - sg13g2_IOPadIn
     - in
     - 0 in operation, 1 puts every register on CORE_CLK for scan
     - 0.22 pF input
   * - 18
     - CORE_CLK
     - south
     - sg13g2_IOPadIn
     - in
     - core clock, 102.3 MHz (25 MHz in scan shift)
     - 0.22 pF input
   * - 19
     - VDD
     - south
     - sg13g2_IOPadVdd
     - supply
     - core supply, onto the core ring
     - none
   * - 20
     - SCAN_EN
     - south
     - sg13g2_IOPadIn
     - in
     - 0 in operation, 1 shifts the scan chains, 0 ns to 10 ns after CORE_CLK
     - 0.22 pF input
   * - 21
     - IOVSS
     - south
     - sg13g2_IOPadIOVss
     - supply
     - pad ring ground
     - none
   * - 22
     - SCAN_IN[2]
     - south
     - sg13g2_IOPadIn
     - in
     - scan chain 2 input, timed as SCAN_IN[0]
     - 0.22 pF input
   * - 23
     - SCAN_IN[3]
     - south
     - sg13g2_IOPadIn
     - in
     - scan chain 3 input, timed as SCAN_IN[0]
     - 0.22 pF input
   * - 24
     - VSS
     - south
     - sg13g2_IOPadVss
     - supply
     - core ground, onto the core ring
     - none
   * - 25
     - IOVDD
     - east
     - sg13g2_IOPadIOVdd
     - supply
     - pad ring supply
     - none
   * - 26
     - VDD
     - east
     - sg13g2_IOPadVdd
     - supply
     - core supply, onto the core ring
     - none
   * - 27
     - VSS
     - east
     - sg13g2_IOPadVss
     - supply
     - core ground, onto the core ring
     - none
   * - 28
     - RST_N
     - east
     - sg13g2_IOPadIn
     - in
     - chip reset, active low, asynchronous, at least 1 us
     - 0.22 pF input
   * - 29
     - CAPTURE
     - east
     - sg13g2_IOPadIn
     - in
     - rising edge requests a capture, asynchronous
     - 0.22 pF input
   * - 30
     - SCLK
     - east
     - sg13g2_IOPadIn
     - in
     - SPI clock, up to 20 MHz, low when idle
     - 0.22 pF input
   * - 31
     - CS_N
     - east
     - sg13g2_IOPadIn
     - in
     - SPI chip select, active low, 0 ns to 12 ns after SCLK rises
     - 0.22 pF input
   * - 32
     - MOSI
     - east
     - sg13g2_IOPadIn
     - in
     - SPI data in, valid 0 ns to 12 ns after SCLK rises
     - 0.22 pF input
   * - 33
     - MISO
     - east
     - sg13g2_IOPadOut16mA
     - out
     - SPI data out, valid 12 ns after SCLK falls
     - 16 mA, timed into 10 pF
   * - 34
     - IRQ_N
     - east
     - sg13g2_IOPadOut16mA
     - out
     - interrupt, active low, static
     - 16 mA, timed into 10 pF
   * - 35
     - IOVSS
     - east
     - sg13g2_IOPadIOVss
     - supply
     - pad ring ground
     - none
   * - 36
     - VDD
     - east
     - sg13g2_IOPadVdd
     - supply
     - core supply, onto the core ring
     - none
   * - 37
     - IOVSS
     - north
     - sg13g2_IOPadIOVss
     - supply
     - pad ring ground
     - none
   * - 38
     - SCAN_OUT[3]
     - north
     - sg13g2_IOPadOut16mA
     - out
     - scan chain 3 output, timed as SCAN_OUT[0]
     - 16 mA, timed into 10 pF
   * - 39
     - IOVDD
     - north
     - sg13g2_IOPadIOVdd
     - supply
     - pad ring supply
     - none
   * - 40
     - VSS
     - north
     - sg13g2_IOPadVss
     - supply
     - core ground, onto the core ring
     - none
   * - 41
     - SCAN_OUT[2]
     - north
     - sg13g2_IOPadOut16mA
     - out
     - scan chain 2 output, timed as SCAN_OUT[0]
     - 16 mA, timed into 10 pF
   * - 42
     - VDD
     - north
     - sg13g2_IOPadVdd
     - supply
     - core supply, onto the core ring
     - none
   * - 43
     - IOVSS
     - north
     - sg13g2_IOPadIOVss
     - supply
     - pad ring ground
     - none
   * - 44
     - SCAN_OUT[1]
     - north
     - sg13g2_IOPadOut16mA
     - out
     - scan chain 1 output, timed as SCAN_OUT[0]
     - 16 mA, timed into 10 pF
   * - 45
     - IOVDD
     - north
     - sg13g2_IOPadIOVdd
     - supply
     - pad ring supply
     - none
   * - 46
     - VSS
     - north
     - sg13g2_IOPadVss
     - supply
     - core ground, onto the core ring
     - none
   * - 47
     - SCAN_OUT[0]
     - north
     - sg13g2_IOPadOut16mA
     - out
     - scan chain 0 output, strobed 10 ns before CORE_CLK in shift
     - 16 mA, timed into 10 pF
   * - 48
     - VDD
     - north
     - sg13g2_IOPadVdd
     - supply
     - core supply, onto the core ring
     - none

Ground reaches the die only through its pads: the core's through the seven VSS
pads and the pad ring's through the five IOVSS pads. No pad is bonded to the
package's exposed paddle (there is no down-bond), and nothing in the flow
connects the die to it, so the paddle is not a ground path of the design.

Bonding diagram
---------------

.. figure:: images/bonding.png
   :width: 100%

   The routed chip in a nominal 7 x 7 mm QFN-48, top view, drawn by
   ``doc/scripts/bonding.py`` from the routed layout of run
   ``oderzo_signoff_3``.

``make bonding-diagram`` (in ``doc/doc.mk``) runs ``doc/scripts/bonding.py``
with KLayout's Python module. The script reads the bond pads (instances of
bondpad_70x70) and their nets from the routed chip's DEF
(``build/oderzo/6_final.def``) and the cell sizes from the LEF views, so no pad
position is written into it. It draws the package body, the paddle and the
leads, the die with its pad ring, each bond pad and a straight wire from the
bond pad's centre to its lead. The picture goes to ``build/doc/bonding.png``
and the lead list with each wire's length and angle to
``build/doc/bonding.log``. The target then copies the picture to
``doc/images/bonding.png``, which is committed with this document. The script
exits with an error if the DEF is missing, if it holds other than 48 bond pads,
if a side has other than twelve, or if two wires cross.

We have no package drawing yet, so the package is a nominal one, and its sizes
are assumptions that hold only for the picture and the wire figures.

.. list-table::
   :header-rows: 1

   * - Package item
     - Size used
   * - body
     - 7.0 x 7.0 mm
   * - lead pitch
     - 0.5 mm, twelve leads centred on each side
   * - lead
     - 0.25 mm wide, 0.40 mm long from the body's edge
   * - die attach paddle
     - 5.2 x 5.2 mm, centred
   * - die
     - centred on the paddle, not rotated
   * - wire bond on the lead
     - 0.1 mm out from the lead's inner end, on its centre line

Wires
~~~~~

Because each side's pads go to its leads in the same order, the wires of a side
fan out without crossing. The script does not take that on trust. It tests
every pair of the 48 wires, as straight lines seen from above, and fails on
any that cross or touch. A copy of the script with the north side's order
reversed reported 66 crossings and exited with an error, so the test does catch
a wrong order.

Run on the layout of ``oderzo_signoff_3`` (die 2303 x 2283 um), ``make
bonding-diagram`` printed the lines below. Run again on the layout of the
release run ``release_1``, it printed the same lines and drew the same
picture, byte for byte.

.. code-block:: text

   longest wire: 3101 um, lead 13 (VSS)
   shortest wire: 2154 um, lead 6 (FE_Q[0])
   wire angle from the edge normal: 1.3 to 46.0 degrees
   closest wires: 91 um apart, leads 13 and 14
   crossings: 0

The lengths are measured in plan, from the bond pad's centre to the bond on the
lead, so the loop adds to each. The wires are long because a 2.3 mm die sits in
a package whose leads start 3.1 mm from its centre. The longest and steepest
wire is at the south-west corner. The south pads are shifted about 140 um east
of the die's centre line so that CORE_CLK faces the channel between COH0 and
COH1, which leaves lead 13 the farthest from its pad. The closest approach is
between the centre lines of the wires of leads 13 and 14, next to their bond
pads.

Not checked
~~~~~~~~~~~

No assembly rule was checked: the wire's diameter and loop height, the longest
wire and the largest angle that a bonding house allows, wire sweep in moulding,
and the clearance of a wire over the pad ring are all open, as is the package
itself. The wires' resistance and inductance are not in the timing, which takes
the 10 pF board load as the whole load of each output.
