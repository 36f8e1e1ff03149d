Oderzo-ACQ host interface
=========================

The host controls Oderzo-ACQ over a mode 0 SPI port and reads its results from
a register file. The front-end delivers samples on a forwarded clock. This
document gives everything that can be seen at the pins and registers, with
the outcome wherever two requests meet on one address or resource.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Edge
     - Function
   * - CORE_CLK
     - in
     - south
     - core clock, 102.3 MHz (25 MHz in scan shift)
   * - RST_N
     - in
     - east
     - chip reset, active low, asynchronous, at least 1 us
   * - FE_CLK
     - in
     - west
     - front-end sample clock, 4.092 MHz, may be stopped while FE_EN is low
   * - FE_I[1:0], FE_Q[1:0]
     - in
     - west
     - samples, sign (bit 1) and magnitude (bit 0), valid 2 ns to 110 ns after
       FE_CLK rises
   * - FE_EN
     - out
     - west
     - front-end enable, FE_CTRL.FE_EN, static
   * - CAPTURE
     - in
     - east
     - a rising edge requests a capture (asynchronous, held high or low for at
       least two CORE_CLK periods); a level held across the release of RST_N,
       or an edge before the third CORE_CLK rise after RST_N rises, is not a
       request
   * - SCLK
     - in
     - east
     - SPI clock, up to 20 MHz, low when idle
   * - CS_N
     - in
     - east
     - SPI chip select, active low
   * - MOSI
     - in
     - east
     - SPI data in, valid 0 ns to 12 ns after SCLK rises
   * - MISO
     - out
     - east
     - SPI data out, changes on SCLK falling edges and is valid 12 ns after
       them into 10 pF
   * - IRQ_N
     - out
     - east
     - interrupt, active low, static, from a register
   * - TEST_MODE
     - in
     - south
     - 0 in operation; 1 puts every register on CORE_CLK for scan
   * - SCAN_EN
     - in
     - south
     - 0 in operation; 1 shifts the scan chains
   * - SCAN_IN[3:0]
     - in
     - south
     - scan chain inputs
   * - SCAN_OUT[3:0]
     - out
     - north
     - scan chain outputs

Every output drives a 10 pF board load. The 24 supply pads are listed in the
specification's pad table.

SPI frames
----------

The port is SPI mode 0 (SCLK idles low, data is sampled on the rising edge),
most significant bit first. A frame begins with CS_N falling and a 16-bit
header.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Meaning
   * - 15
     - 1 for a write, 0 for a read
   * - 14:12
     - 0
   * - 11:0
     - word address of the first word

A write frame continues with 32-bit data words. The first goes to the header's
address and each further word to the next address. A word is written once its
last bit has been taken on a rising edge of SCLK, so CS_N may rise right after
that edge. A partial word at the end of a frame is dropped.

A read frame continues with 8 dummy bits, during which MISO is 0, and then
32-bit data words from the header's address and the following addresses, for
as long as SCLK runs. MISO changes on each falling edge of SCLK, and the first
data bit appears on the falling edge after the last dummy bit.

Between frames CS_N must stay high for at least one SCLK period. The first
CS_N fall after RST_N rises must come at least 100 ns later. Header bits 14:12
are ignored, and a burst's address wraps from 0xFFF to 0x000.

A write word is taken on the rising edge of its bit 31 and lands in the core
at the fourth CORE_CLK rise after that edge when the edge comes half a core
cycle before a CORE_CLK rise. An edge nearer a rise may land one rise earlier
or later, as the request's synchronizer resolves. A read request leaves the SPI side on the header's
last bit, and the answer returns after about 10 core cycles, well inside the 8
dummy bits at 20 MHz. Each data word of a read frame, the last too, requests
the next address on its first rising edge, and that request counts as a host
read. MISO is 0 during the header and the dummy bits, in
write frames and while CS_N is high.

Register map
------------

Addresses are word addresses. An address that is not listed reads 0 and
ignores writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ID
     - read
     - 0x0DE20001
   * - 0x001
     - CONFIG
     - read, write
     - capture length, coherent length, bins; FE_FORMAT reserved
   * - 0x002
     - CONTROL
     - write, reads 0
     - START, CAPTURE, SOFT_RESET, ABORT
   * - 0x003
     - STATUS
     - read; write 1 clears a sticky bit
     - state and sticky flags
   * - 0x004
     - IRQ_EN
     - read, write
     - interrupt enables
   * - 0x005
     - IRQ_STATUS
     - read; write 1 clears
     - interrupt events
   * - 0x006
     - SCALE_FWD
     - read, write
     - stage halving of the forward transform of the samples
   * - 0x007
     - SCALE_INV
     - read, write
     - stage halving of the inverse transform
   * - 0x008
     - SCALE_CODE
     - read, write
     - stage halving of the code transform
   * - 0x009
     - FE_CTRL
     - read, write
     - FE_EN
   * - 0x00A
     - BIN_CYCLES
     - read
     - cycles of the last finished bin
   * - 0x00B
     - CODE_CYCLES
     - read
     - cycles of the last code transform
   * - 0x100 to 0x1FF
     - TWID
     - read, write
     - twiddle ``k`` at 0x100 + k
   * - 0x200 to 0x23F
     - ASSIST
     - read, write
     - satellite ``s``, word ``w`` (0 to 5) at 0x200 + 8s + w
   * - 0x240 to 0x27F
     - RESULT
     - read
     - satellite ``s``, word ``w`` (0 to 4) at 0x240 + 8s + w
   * - 0x800 to 0xFFF
     - CAP
     - read
     - capture word ``i`` at 0x800 + i

Fields
~~~~~~

A bit that no field below names reads 0, and writes to it are ignored, as for
bits 31:4 of IRQ_EN and IRQ_STATUS.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Reset
     - Meaning
   * - CONFIG
     - 1:0
     - CAP_MS
     - 3
     - capture length minus 1, in ms
   * - CONFIG
     - 3:2
     - COH_MS
     - 3
     - coherent length minus 1, in ms
   * - CONFIG
     - 6:4
     - NBINS
     - 4
     - number of Doppler bins minus 1
   * - CONFIG
     - 16
     - FE_FORMAT
     - 0
     - reserved, reads 0, writes ignored
   * - CONTROL
     - 0
     - START
     - 0
     - start a search
   * - CONTROL
     - 1
     - CAPTURE
     - 0
     - request a capture; it starts with the first complete sample word after
       it is accepted
   * - CONTROL
     - 2
     - SOFT_RESET
     - 0
     - clear the sequencer and datapath
   * - CONTROL
     - 3
     - ABORT
     - 0
     - stop a running capture or search at once
   * - STATUS
     - 0
     - BUSY
     - 0
     - a search is running
   * - STATUS
     - 1
     - CAP_BUSY
     - 0
     - a capture is running
   * - STATUS
     - 2
     - CAP_VALID
     - 0
     - a complete capture is stored; cleared when a capture is accepted, kept
       over the soft reset
   * - STATUS
     - 3
     - START_PENDING
     - 0
     - a start waits for the capture to end
   * - STATUS
     - 4
     - FE_READY
     - 0
     - the front-end clock domain is out of reset
   * - STATUS
     - 8
     - CAP_REFUSED
     - 0
     - sticky, a capture request was refused
   * - STATUS
     - 9
     - START_REFUSED
     - 0
     - sticky, a start was refused
   * - STATUS
     - 10
     - FFT_OVF
     - 0
     - sticky, a transform saturated
   * - STATUS
     - 11
     - COH_SAT
     - 0
     - sticky, a product or coherent sum saturated
   * - STATUS
     - 12
     - CODE_SAT
     - 0
     - sticky, the code spectrum saturated
   * - STATUS
     - 13
     - WINDOW_REFUSED
     - 0
     - sticky, a window access was refused
   * - IRQ_EN, IRQ_STATUS
     - 0
     - SEARCH_DONE
     - 0
     - the search has ended
   * - IRQ_EN, IRQ_STATUS
     - 1
     - CAP_DONE
     - 0
     - the capture has ended
   * - IRQ_EN, IRQ_STATUS
     - 2
     - ERROR
     - 0
     - a capture, start or window access was refused
   * - IRQ_EN, IRQ_STATUS
     - 3
     - SAT_DONE
     - 0
     - a satellite's result has become valid
   * - SCALE_FWD
     - 10:0
     - stage bits
     - 0x000
     - bit ``s`` halves the results of stage ``s``
   * - SCALE_INV
     - 10:0
     - stage bits
     - 0x7E0
     - as above
   * - SCALE_CODE
     - 10:0
     - stage bits
     - 0x007
     - as above
   * - FE_CTRL
     - 0
     - FE_EN
     - 0
     - drives the FE_EN pin

IRQ_N is low while any bit of IRQ_STATUS that IRQ_EN enables is set, and it
follows a change of either register one core cycle later. Writing 1 to a bit of
IRQ_STATUS clears it and writing 0 leaves it alone. If an event comes in the
cycle of the clearing write, the event wins and the bit stays set. RST_N clears
both registers. The soft reset clears IRQ_STATUS and keeps IRQ_EN, and other
events during its four core cycles are lost.

SAT_DONE is set in the same cycle as a satellite's valid bit (RESULT word 0,
bit 31), at the end of the satellite's last bin, so the host can read each
satellite while the search goes on. The bit is shared by the eight satellites
and does not count them. After an interrupt the host clears it and reads the
valid bits to learn which satellites have finished. Each enabled satellite
that the search finishes sets it once, the last one before SEARCH_DONE is set.

Twiddles
~~~~~~~~

Entry ``k`` (0 to 255) holds ``round(16384 cos(2 pi k / 2048))`` in bits 31:16
and ``round(16384 sin(2 pi k / 2048))`` in bits 15:0. The host writes the table
once after power-up. It survives RST_N and the soft reset while CORE_CLK runs.

Assistance
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Meaning
   * - 0
     - 4:0
     - PRN
     - satellite PRN minus 1
   * - 0
     - 7
     - EN
     - search this satellite
   * - 1
     - 24:0
     - STEP
     - samples per point, 1.24 format, from 1.0 to under 2.0 (nominal
       4092/2048 corrected for code Doppler)
   * - 2
     - 31:0
     - F0
     - carrier frequency of bin 0, signed, cycles per point times 2^32
   * - 3
     - 31:0
     - DF
     - bin spacing, signed, same unit
   * - 4
     - 31:0
     - RATE
     - frequency change per point, signed, in units of 2^-48 cycles per point
   * - 5
     - 13:0
     - START
     - first sample of the search

Words 6 and 7 of each satellite read 0, and so do the bits that no field
uses. RST_N clears the assistance to 0, and the soft reset keeps it. The
search must stay inside the captured
samples: START + COH_MS x 2048 x STEP must not exceed CAP_MS x 4092, and
COH_MS must not exceed the length of the last accepted capture.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31
     - valid, set when the satellite's last bin has ended
   * - 0
     - 30, 29, 28
     - FFT overflow, product saturation and code saturation seen during the
       satellite
   * - 0
     - 26:24
     - best bin
   * - 0
     - 10:0
     - code phase, the point index of the peak (2048 points per ms)
   * - 1
     - 31:0
     - peak power
   * - 2
     - 31:0
     - second peak power, the largest more than 2 points from the peak
   * - 3
     - 31:0
     - noise, the mean power of the bin's 2048 points
   * - 4
     - 26:16
     - point index of the second peak
   * - 4
     - 3:0
     - bins searched

A search start clears every valid bit. A satellite that the search does not
enable keeps its older words with the valid bit clear. The soft reset keeps
the results. RST_N clears every result word to 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Capture requested during a search
     - refused, STATUS.CAP_REFUSED set, the stored capture is kept
   * - Capture requested during a capture
     - refused, STATUS.CAP_REFUSED set, the running capture goes on
   * - Capture requested before the front-end domain is out of reset
     - refused, STATUS.CAP_REFUSED set
   * - START during a capture
     - held, STATUS.START_PENDING set, the search starts when the capture ends
   * - START during a search, or with no valid capture, or COH_MS over the
       length of the last accepted capture
     - refused, STATUS.START_REFUSED set
   * - Host write to TWID during a search
     - dropped, STATUS.WINDOW_REFUSED set
   * - Host read of TWID during a search, or of CAP during a capture or search
     - returns 0, STATUS.WINDOW_REFUSED set
   * - Host write to CONFIG or a scale register during a search
     - taken; the running search keeps the values latched at START
   * - Host write to ASSIST during a search
     - taken; a satellite reads its six words when its turn starts, so the
       write reaches the satellites not yet started (the EN bits are latched at
       START)
   * - Host read of a result while it is written
     - never refused; the read returns either the old or the new word, each
       whole, and a burst across a result write may mix two bins
   * - Soft reset during an SPI transfer
     - the transfer completes; the soft reset does not touch the SPI path, and
       a write that lands after it is taken
   * - CAPTURE or CONTROL.CAPTURE during a soft reset
     - refused, STATUS.CAP_REFUSED and IRQ_STATUS.ERROR set
   * - SOFT_RESET, ABORT, START and CAPTURE in one CONTROL write
     - SOFT_RESET wins over ABORT, which wins over START and CAPTURE; CAPTURE
       with START accepts the capture and holds the start until it ends; a
       losing START, and a CAPTURE that loses to ABORT, are dropped without a
       flag; a CAPTURE written with SOFT_RESET is refused as during a soft
       reset
   * - START while a start is held
     - held again, with the settings latched anew, and no flag
   * - A sticky event in the cycle that the host clears the same bit
     - the event wins and the bit stays set
   * - ABORT during a search
     - the sequencer and datapath are cleared, no SEARCH_DONE; satellites
       already finished keep their valid results
   * - ABORT during a capture
     - the capture stops, CAP_VALID stays 0 and there is no CAP_DONE, and a
       held start is dropped
   * - RST_N during an SPI frame
     - the frame is lost; CS_N must be high when RST_N rises
   * - SPI frame while RST_N is low
     - ignored; MISO stays 0
   * - CS_N rising right after a write's last edge
     - the write is taken

ABORT and SOFT_RESET stop a running capture or search within two core cycles
after the write lands, and a valid bit or event set in those cycles stands. A
capture request in the five core cycles after ABORT lands may be refused.
