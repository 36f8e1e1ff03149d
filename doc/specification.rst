Oderzo-ACQ specification
========================

Oderzo-ACQ is a snapshot GPS L1 acquisition chip in IHP SG13G2. It stores up
to 4 ms of 2-bit complex samples from a front-end, then searches up to eight
assisted satellites over a few Doppler bins each by FFT correlation, and leaves
the best code phase, bin, peak and noise power of each satellite in a result
file that the host reads over SPI. The core runs at 102.3 MHz (9.775 ns), 25
times the sample rate. This document is the plan of the design, with its
floorplan and clocking. What the host sees at the pins and registers is in
*Oderzo-ACQ host interface*, and the review findings are in *Oderzo-ACQ design
review*.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Chip level, with pads and seal ring
     - ``oderzo``
   * - Core inside the pad ring, flattened into ``oderzo``
     - ``oderzo_core``
   * - Hardened partition, its own level
     - ``fft_engine``
   * - Clocks (SDC names)
     - ``core_clk`` on CORE_CLK (and on ``clk`` of ``fft_engine``),
       ``fe_clk`` on FE_CLK, ``sclk`` on SCLK
   * - Modes
     - ``func``, ``shift``
   * - Sizing parameter
     - ``FFT_W``, FFT precision per component, 12 to 16

Normal operation
----------------

At boot the host loads the 256 octant twiddles, then writes the assistance
for up to eight satellites and sets the capture length, the coherent length
and the number of bins in CONFIG. It sets FE_EN, waits for STATUS.FE_READY,
and raises CAPTURE (or writes CONTROL.CAPTURE). The capture unit stores the
next CAP_MS milliseconds of samples. The host then writes CONTROL.START. For
each enabled satellite the chip transforms the satellite's Gold code once,
then runs each Doppler bin through the resampler, forward FFT, product unit,
inverse FFT and search, and keeps the best bin. When the last satellite is
done the chip raises IRQ_N (if enabled) and the host reads the results. The
register file has four interrupt sources in IRQ_STATUS (SEARCH_DONE, CAP_DONE,
ERROR and SAT_DONE), and SAT_DONE is set as each satellite's result becomes
valid, so a host that enables it can read the satellites one at a time during
the search.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Job
   * - capture
     - top
     - samples packed 8 to a word in ``fe_clk``, handed to ``core_clk`` by a
       toggle synchronizer, written to CAP0 then CAP1
   * - resampler
     - top
     - code-phase NCO that gives the capture word address, carrier NCO with
       frequency and rate, wipe-off, 2 output points per cycle
   * - fft_engine
     - partition
     - radix-2 2048-point FFT, one butterfly per cycle, in place in four banks,
       DIF forward and DIT inverse, octant unit, bank crossbar, per-stage
       scaling with saturation, stream mode
   * - code unit
     - top
     - Gold code of PRN 1 to 32 at 2048 points per ms, and the store of its
       conjugated spectrum in CODE0 and CODE1
   * - product unit
     - top
     - two complex multipliers, coherent sums in COH0 and COH1
   * - peak and noise search
     - top
     - power of the inverse transform's output, the six largest powers, the
       mean power
   * - result file
     - top
     - 8 satellites by 5 words
   * - SPI and registers
     - top
     - mode 0 slave in ``sclk``, register file and memory windows in
       ``core_clk``
   * - sequencer, resets, clock muxes
     - top
     - acquisition order, capture and search interlock, IRQ_N, FE_EN, reset
       synchronizers, test clock multiplexers

Number formats
--------------

The rounding shift used throughout is round half up,
``rsh(x, n) = (x + 2^(n-1)) >>> n`` for ``n >= 1`` and ``x`` for ``n = 0``.
``sat(x, w)`` clamps ``x`` to the ``w``-bit two's complement range. Every
saturation that changes a value sets a sticky flag.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Front-end sample
     - I and Q, each sign (bit 1) and magnitude (bit 0): 00, 01, 10, 11 mean
       +1, +3, -1, -3
   * - Capture word
     - sample ``j`` of a word (0 first in time) in bits ``[4j+3:4j]`` as
       {I1, I0, Q1, Q0}
   * - FFT bank word
     - real part in bits ``[16+FFT_W-1:16]``, imaginary part in
       ``[FFT_W-1:0]``, other bits 0
   * - Twiddle word
     - cos in ``[31:16]``, sin in ``[15:0]``, signed Q2.14, so that 1.0 is
       16384 exactly
   * - CODE word
     - {re[7:0], im[7:0]}, the conjugated code spectrum, re =
       ``sat8(rsh(X_re, FFT_W-8))``, im = ``-sat8(rsh(X_im, FFT_W-8))``;
       -(-128) becomes 127 and sets CODE_SAT
   * - COH word
     - {re[15:0], im[15:0]}, saturating coherent sums
   * - Code-phase position
     - 14.24 bits unsigned, sample index modulo 16,384
   * - Carrier phase, frequency, rate
     - 32 bits (cycles), 32.16 bits (cycles per point), 32 bits signed added
       to the 48-bit frequency each point

Scaling with FFT_W. Resampled points use at most 6 bits and are placed
sign-extended in ``FFT_W`` bits. The code unit's samples are
``+-2^(FFT_W-6)``. The code spectrum is stored as ``rsh(X, FFT_W-8)``
saturated to 8 bits, the product of an FFT word and a CODE word is stored as
``rsh(p, FFT_W-8)`` saturated to 16 bits, and a coherent sum goes back into
the FFT as ``rsh(v, 16-FFT_W)`` saturated to ``FFT_W`` bits. The per-stage
halving of each transform is set by SCALE_FWD, SCALE_INV and SCALE_CODE. So
the host sees the same result words at every ``FFT_W``, with more or less
rounding noise, as long as nothing saturates. The chip is built with
``FFT_W = 13`` (see the project's cell count record), and the reset values of
the scale settings suit that width: SCALE_FWD 0x000, SCALE_INV 0x7E0 and
SCALE_CODE 0x007. With them the reference model finds a satellite of 40 to
58 dB-Hz at 1 and 4 ms, within one point, with no flag set. The forward
transform peaks at about a third of its range, and the inverse at about 0.6 of
its range at 55 dB-Hz over 4 ms (SCALE_INV 0x780 overflows there at this
width). The code transform needs at least three halvings for every PRN, and
with 0x007 its largest stage value is 2,815 of 4,095 (PRN 6). The inverse
transform's halvings belong on its last stages, because early ones turn the
rounding bias into a spur at point 0. The product of a single bin can saturate
only after FFT_OVF and CODE_SAT, so in practice COH_SAT comes from the coherent
sum.

FFT engine
----------

The engine computes a 2048-point radix-2 transform with one butterfly per
cycle, in place in four 512x32 single-port banks. The forward transform is
decimation in frequency, natural order in and bit-reversed order out (word
``a`` holds bin ``bitrev11(a)``). The inverse is decimation in time,
bit-reversed in and natural out, so neither direction reorders data.

Bank map
~~~~~~~~

Each cycle of a stage the butterfly reads two words and writes back the two
words that it read ``L = 8`` cycles earlier, so each of the four banks must see
exactly one access. A word ``a`` lives in bank ``{parity(a[10:0]), a[10]}`` at
row ``a[9:1]``. The two words of a butterfly differ in one bit, so they always
differ in parity. A stage that pairs on bit 10 puts its words on a diagonal of
the 2 x 2 bank grid, and every other stage puts them on a row.

Butterfly order
~~~~~~~~~~~~~~~

Stage ``s`` (0 to 10) of the forward transform pairs on bit ``b = 10 - s``, and
of the inverse on ``b = s``. With the butterfly counter ``c`` (0 to 1023), the
low word's address ``a`` has bit ``b`` clear and is formed as follows.

* On bit 10 (the diagonal stage), ``a[9:0]`` is ``c`` with bit 3 replaced by the
  parity of ``c``. The low word's parity is then ``c[3]``, so the diagonal
  changes every 8 butterflies.
* On any other bit (a row stage), ``a[10] = c[3]`` and the remaining nine
  address bits, from the lowest, take ``c[0], c[1], c[2], c[4], ..., c[9]``.

Reads in a block of 8 butterflies therefore use the other row or diagonal from
the writes then in flight. Stage ``s+1`` starts the cycle after the last read of
stage ``s``, since its first 8 butterflies read the row that the last 8 writes
of stage ``s`` leave alone. The one boundary where a diagonal stage meets a row
stage (after forward stage 0, before inverse stage 10) waits 8 cycles, because
a diagonal pair and a row pair always share a bank. A transform takes
11 x 1,024 + 8 + 8 = 11,280 cycles from its first read to its last write. The
reference model checks conflict freedom and read-after-write order for every
cycle of both directions (design review R1), and the RTL asserts it on every
bank access.

Twiddles and the octant unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pair with low address ``a`` in a stage of span ``h = 2^b`` uses
``W^k = exp(-j 2 pi k / 2048)`` with ``k = (a mod h) << (10 - b)``. TWID holds
cos and sin for ``k = 0..255``. The octant unit builds any ``k`` from 0 to 1023
by swapping and negating table entries. ``k = 256`` and ``k = 768`` fall just
outside the table and come from the constant 11585 (cos 45 degrees).

.. list-table::
   :header-rows: 1

   * - k
     - cos
     - sin
   * - 0 to 255
     - T_cos[k]
     - T_sin[k]
   * - 256
     - 11585
     - 11585
   * - 257 to 511
     - T_sin[512-k]
     - T_cos[512-k]
   * - 512 to 767
     - -T_sin[k-512]
     - T_cos[k-512]
   * - 768
     - -11585
     - 11585
   * - 769 to 1023
     - -T_cos[1024-k]
     - T_sin[1024-k]

The forward transform uses ``cos - j sin`` and the inverse ``cos + j sin``.

Butterfly
~~~~~~~~~

A complex multiply by a twiddle is rounded as
``(x_r w_r - x_i w_i + 8192) >>> 14`` and ``(x_r w_i + x_i w_r + 8192) >>> 14``.

* Forward: ``u = A + B``, ``t = (A - B) W``.
* Inverse: ``t = B conj(W)``, ``u = A + t``, ``v = A - t``.

If the stage's scale bit is set, every result is halved with ``rsh(., 1)``.
Results are saturated to ``FFT_W`` bits and written back, the first to the low
address. The distance from a butterfly's reads to its writes is exactly 8
cycles, not at most 8, because the butterfly order changes rows every 8
butterflies. A shorter pipeline would have to be padded. A saturation sets the sticky overflow flag (STATUS.FFT_OVF).

Stream mode
~~~~~~~~~~~

In stream mode the last stage sends its two results on the ``fo_`` port
instead of writing them back. The forward transform's last stage pairs words
``2j`` and ``2j+1``, that is bins ``k = bitrev10(j)`` and ``k + 1024``, and the
inverse transform's last stage pairs points ``a`` and ``a + 1024``. The code
unit, the product unit and the search take their data from this stream.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
     - Accesses per cycle
   * - CAP0, CAP1
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 16,384 samples, 8 per word, CAP0 first
     - 1 read (resampler or host) or 1 write (capture)
   * - BANK0 to BANK3
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - FFT data, one complex point per word
     - one each
   * - TWID
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - octant twiddles, loaded by the host
     - 1 read, or a host access when idle
   * - CODE0, CODE1
     - RM_IHPSG13_1P_1024x16_c2_bm_bist
     - conjugated code spectrum, word ``2j`` in CODE0 and ``2j+1`` in CODE1
     - 2 writes, 2 reads or 1 read
   * - COH0, COH1
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - coherent sums, indexed like CODE
     - 2 writes, 2 reads, or 1 read and 1 write on different memories

Every macro sits behind a wrapper that ties BIST off, the delay select high
and the bit masks high. Clock to output at the slow corner is 7.4 ns
(1024x32), 7.3 ns (1024x16), 6.5 ns (512x32) and 5.3 ns (256x32). With 5% OCV
and 0.3 ns of uncertainty a 1024-word read leaves about 1.7 ns, so every read
port goes straight into a register placed at the pins, and every SRAM input
comes straight from a register.

The registers that drive SRAM pins have no asynchronous reset. They are
cleared synchronously by the core reset and the soft reset, so an RST_N pulse
at any moment changes the pins of a memory only at a clock edge, and TWID keeps
its contents across RST_N while CORE_CLK runs.

Processing chain
----------------

Capture
~~~~~~~

In the ``fe_clk`` domain the front-end pins are registered on the rising edge
of FE_CLK and packed eight samples to a word. A complete word is copied to a
holding register and a toggle flips. In ``core_clk`` the toggle passes a
two-flop synchronizer, and the word is written to the next capture address if
a capture is running. A capture starts with the next complete word after it is
accepted and writes ``(CAP_MS x 4092 + 7) / 8`` words (512, 1,023, 1,535 and
2,046 words for 1 to 4 ms). Sample ``n`` of the capture lies in word ``n >> 3``,
in CAP0 below word 1,024 and in CAP1 above.

A capture is requested by a rising edge of CAPTURE or by CONTROL.CAPTURE. A
CAPTURE edge and CONTROL.CAPTURE that reach the core in one cycle are one
request. It is accepted only when the ``fe_clk`` domain reports that it is out
of reset and no capture or search is running. Otherwise it is refused and
STATUS.CAP_REFUSED is set. CAP_MS is taken when a capture is accepted.

Resampler
~~~~~~~~~

The resampler maps each millisecond of samples onto 2048 points corrected for
code Doppler, and wipes off the carrier. Its position NCO starts each bin at
``START << 24`` and adds STEP (format 1.24, from 1.0 to just under 2.0) for
each point, continuing across the bin's milliseconds. Point ``p`` is the sum of
the wiped samples ``floor(pos_p)`` to ``floor(pos_{p+1}) - 1``, which is one or
two samples. Sample indices wrap at 16,384. A search must stay inside the
captured samples: ``START + COH_MS x 2048 x STEP`` must not exceed
``CAP_MS x 4092``. Beyond that the resampler reads words that the capture did
not write, and the result is undefined. With COH_MS equal to CAP_MS this means
a START of 0.

The carrier NCO starts each bin with phase 0 and frequency ``F0 + b x DF`` for
bin ``b`` (cycles per point times 2^32). Each point adds the frequency to the
phase and the rate to the 48-bit frequency, both from the point's own values:
``phase(p+1) = phase(p) + freq(p)[47:16]``, ``freq(p+1) = freq(p) + RATE``.
So the NCO follows a linear Doppler drift. Every sample of point ``p`` is
wiped with the phase of point ``p``. The top three phase bits select a rotation in 45 degree steps, centred
in each step:

.. list-table::
   :header-rows: 1

   * - phase[31:29]
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1
     - 1
     - 2
   * - sin
     - 1
     - 2
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1

A sample (I, Q) becomes ``(I cos + Q sin, Q cos - I sin)``. The resampler
writes points ``2i`` and ``2i+1`` of a millisecond to FFT words ``2i`` and
``2i+1`` in one cycle, and reads at most one capture word per cycle. Its
position-to-address step is one cycle, because each address follows from the
last position.

Code unit
~~~~~~~~~

The code unit generates the C/A Gold code of the satellite from two 10-bit
shift registers (G1 with feedback x^10 + x^3 + 1, G2 with
x^10 + x^9 + x^8 + x^6 + x^3 + x^2 + 1, both starting at all ones), taking the
G2 output from the two phase-selection taps of the PRN, as the *Navstar GPS
Space Segment/Navigation User Interfaces* specification lists them in its code
phase assignments (section 3.2.1.3). Point ``p`` of 2048 takes
chip ``floor(p x 1023 / 2048)``. Chip value 0 gives ``+2^(FFT_W-6)`` and 1 gives
``-2^(FFT_W-6)``. The unit loads two points per cycle, the engine runs a
forward transform with SCALE_CODE in stream mode, and the unit stores each
stream pair as CODE0[j] and CODE1[j], conjugated and scaled to 8 + 8 bits.

Product unit
~~~~~~~~~~~~

For an FFT word X and the CODE word C of the same bin, the product is
``P = sat16(rsh(X C, FFT_W - 8))`` per component. COH holds saturating 16-bit
sums. A bin of N coherent milliseconds runs as follows.

.. list-table::
   :header-rows: 1

   * - Millisecond
     - Forward FFT
     - Product pass
   * - first (N >= 2)
     - stream mode
     - COH0[j], COH1[j] = P, two bins per cycle, inside the last stage
   * - middle
     - written back
     - COH = COH + P, one bin per cycle, reading one COH memory while writing
       the other
   * - last
     - written back
     - FFT word = COH + P, two bins per cycle, written back into the banks as
       the inverse transform's input
   * - only (N = 1)
     - written back
     - FFT word = P, narrowed as a coherent sum, two bins per cycle

In the last pass each cycle reads two FFT words and writes back the two read
``Lp`` cycles earlier. The pass visits the word pairs in the order of the
forward stream, in which bit 10 of the address changes every 8 pairs, and
``Lp`` is 8, so reads and writes never share a bank. The middle pass visits
words ``2j`` and ``2j+1`` in natural order of ``j``, so it alternates between
COH0 and COH1, and writes each sum an odd number of cycles after its read. The
reference model checks both orders. When the last pass narrows a sum into the
FFT banks and clamps it, COH_SAT is set as well.

Peak and noise search
~~~~~~~~~~~~~~~~~~~~~

The inverse transform runs in stream mode, and the search takes both points of
each cycle (point ``a`` first, then ``a + 1024``). Power is ``re^2 + im^2``. The
search keeps the six largest powers with their point indices, sorted. The list
starts each bin empty. A new
point goes in before the first entry with a smaller power, so that of equal
powers the earlier one stays ahead, and the seventh entry falls off. The
peak is the first entry. The second peak is the first entry whose circular
distance from the peak is more than 2 points, which always exists, since at
most five points lie within 2 of the peak. Noise is the sum of all 2048 powers
shifted right by 11. A power needs ``2 FFT_W`` bits and the sum
``2 FFT_W + 11`` bits, so every result word fits 32 bits up to ``FFT_W = 16``. A bin replaces the satellite's kept result only if its
peak power is strictly greater, and bin 0 is always kept.

Sequencer and cycle budget
--------------------------

CONTROL.START latches CONFIG, the scale settings and the assistance, clears
every result's valid bit and runs the satellites with EN set in order 0 to 7.
A start is refused (STATUS.START_REFUSED) during a search, when no capture is
valid, or when COH_MS is longer than the last accepted capture. A start during
a capture is held (STATUS.START_PENDING) and runs when the capture ends. A
capture request during a search is refused, so a search never reads samples
that a capture is still writing.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - resample one millisecond, 2 points per cycle
     - 1,024
   * - FFT, 11 stages of 1,024 butterflies, one 8-cycle wait, drain
     - 11,280
   * - first millisecond's product, inside the forward FFT's last stage
     - 0
   * - middle millisecond's product and sum, one bin per cycle
     - 2,048
   * - last millisecond's product, two bins per cycle
     - 1,024
   * - inverse FFT, with the search in its last stage
     - 11,280
   * - code transform per satellite (load, FFT, store in its last stage)
     - 12,304

A bin of N coherent milliseconds (N of 2 to 4) takes
``N x 12,304 + (N - 2) x 2,048 + 12,304`` cycles plus the fill between passes,
which the testbench measures. That is 36,912 cycles for 2 ms (18,456 per ms),
51,264 for 3 ms and 65,616 for 4 ms (16,404 per ms), within the requirement of
20,000 cycles per coherent millisecond. Eight satellites by five 4 ms bins take
``8 x 12,304 + 40 x 65,616``, about 2.72 M cycles, within 3.3 M.

A 1 ms bin takes about 24,600 cycles (resample, FFT, product, inverse FFT),
because its two transforms alone take 22,528 cycles at one butterfly per cycle.
It does not meet 20,000 cycles per coherent millisecond. This conflict within
the requirements is an open item of the project's throughput check, and the
testbench reports the measured figure as ``bin1_cycles``.

The chip counts cycles in two read-only registers. BIN_CYCLES is the length of
the last finished bin from its first capture read to its result write, and
CODE_CYCLES the length of the last code transform from its first load to its
last CODE write.

The fill between passes is fixed, so a search's length is exact. CODE_CYCLES
reads 12,309, and BIN_CYCLES 24,638, 36,961, 51,336 and 65,711 for 1 to 4
coherent milliseconds. A satellite without EN takes 1 cycle, and an enabled
one CODE_CYCLES + 9 + NBINS x (BIN_CYCLES + 1) cycles. Counting the rise at
which the START write lands as rise 0, the sequencer reaches satellite 0 at
rise 1. A satellite reached at rise r with a length of n cycles sets its valid
bit and SAT_DONE at rise r + n. SEARCH_DONE is set 2 rises after the last
satellite ends, and IRQ_N falls at the next rise. For example, with satellite
0 enabled for one 1 ms bin and the seven others disabled, the valid bit is set
at rise 36,958 and SEARCH_DONE at 36,967, and IRQ_N falls at 36,968. Each
host read of the assistance window while a satellite reads its assistance words delays the
search by one cycle. The testbench's ``search_time`` run checks these figures
over one satellite and over three.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - core_clk
     - 9.775 ns, 40 ns in shift
     - CORE_CLK pad, south
     - everything but the two below
   * - fe_clk
     - 244.379 ns
     - FE_CLK pad, west
     - sample register and packer
   * - sclk
     - 50 ns (20 MHz at most)
     - SCLK pad, east
     - SPI shift register, bit counter and holding register

The three clocks are asynchronous. The crossings are the capture word (held
data, qualified by its toggle's synchronizer), the SPI write request and read
request into ``core_clk`` and the read data back into ``sclk`` (toggle
handshakes, the data held and qualified), CAPTURE (two-flop synchronizer),
the ``fe_clk`` domain's out-of-reset flag (two-flop synchronizer) and RST_N.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - RST_N
     - 1 us (four FE_CLK cycles)
     - asserts at once in every domain and releases through a synchronizer in
       ``core_clk`` and ``fe_clk``; every register returns to its reset value,
       the SPI holding register and toggles included; the memories keep their
       contents while CORE_CLK runs
   * - soft reset (CONTROL.SOFT_RESET)
     - 4 core cycles, generated inside
     - clears the sequencer and datapath in ``core_clk`` synchronously and stops
       any capture or search; CONFIG, the scale settings, FE_CTRL, IRQ_EN, the
       assistance, TWID and the results are kept; STATUS flags, IRQ_STATUS and
       the cycle counters are cleared, and a capture request refused during it
       sets CAP_REFUSED and ERROR once it ends; the ``fe_clk`` and ``sclk``
       domains are not touched
   * - CS_N high
     - one SCLK period between frames
     - holds the SPI bit counter and shift register in reset; the holding
       register is not touched, so a write whose last bit was taken survives

SCLK runs only inside a frame, so no synchronizer on SCLK could release a
reset in time for the first bits (design review R4). The bit counter and shift
register are held in reset while RST_N is low or CS_N is high, and released by
CS_N falling, which is timed as a recovery check against SCLK. The first CS_N
fall must come at least 100 ns after RST_N rises. FE_CLK may stop while FE_EN
is low, so the ``fe_clk`` domain reports its release through a synchronizer and
a capture is accepted only after that (R8).

Test mode and scan
------------------

TEST_MODE high clocks the ``fe_clk`` and ``sclk`` registers from CORE_CLK
through clock multiplexers behind a wrapper, and takes every reset from RST_N
directly. The SPI frame logic is then reset by RST_N alone, not by CS_N, and
shifts on CORE_CLK from the first rising edge after RST_N rises. Scan uses four chains, SCAN_IN[3:0] to SCAN_OUT[3:0], balanced within
2%, each with a segment inside ``fft_engine``, whose scan ports are declared in
its RTL. Shift runs at 25 MHz with TEST_MODE and SCAN_EN high. Every clock gate
is an sg13g2_slgcp_1 behind a wrapper, with its test enable on SCAN_EN. In the
``shift`` mode's constraints SCAN_EN has no constant, so that the capture cycle
after a shift, in which the ``fe_clk`` and ``sclk`` registers pass data to
``core_clk`` registers on one clock, is timed for setup and hold at 40 ns.

Each chain takes the registers of one functional clock together. The chain
that holds the ``sclk`` registers starts with its 32 falling-edge flops, so that
no falling-edge flop follows a rising-edge one (it would only copy it half a
period later). A chain that starts on ``fe_clk`` or ``sclk`` registers passes
into its segment of ``fft_engine`` through a lockup latch (sg13g2_dllrq_1,
reset tied off), open while the launching register's clock is low, whose gate
is on that register's clock; the segment and the ``core_clk`` registers follow,
and every chain ends on a ``core_clk`` register with an asynchronous reset that
holds its value. A synchronizer's first stage is followed on its chain by its
own second stage. The scan shift simulation accepts a lockup latch only behind
a rising-edge flop and with its gate, not inverted, on that flop's own clock
path; a latch at a chain's start, behind a falling-edge flop or behind another
latch fails it. The RTL joins ``fft_engine``'s scan inputs to SCAN_IN[3:0];
the stitching rewires two of them, which ``fft_engine`` reads only with
``scan_en`` high.

During a scan test the tester holds RST_N high and FE_I, FE_Q and MOSI steady,
and the shift constraints assume so.

Partition interface
-------------------

``fft_engine`` is hardened on its own and used at the chip as a macro. Its ports
are grouped by prefix: ``ld_`` (two words written per cycle), ``rd_`` (two words
read per cycle), ``fo_`` (the last stage's stream), ``tw_`` (the host's twiddle
window), ``fft_`` (control and status), ``scan_`` and the clock, reset, test mode
and scan enable.

.. list-table::
   :header-rows: 1

   * - Port group
     - Timing, in cycles from the cycle a request is presented
   * - ``fft_start``
     - ``fft_busy`` rises in the next cycle; the first bank read is 3 cycles
       after the start, and the last write 11,279 cycles after the first read
   * - ``fft_done``
     - 11,283 cycles after ``fft_start``, 11,282 in stream mode; one cycle
       after the last write (after the last ``fo_`` word in stream mode), in
       the cycle that ``fft_busy`` falls; it lasts one cycle
   * - ``fft_clear``
     - ends a transform at the next edge (``fft_busy``, ``fft_done``,
       ``fo_valid`` and ``fft_ovf`` low) and ignores an ``fft_start`` in its
       cycle
   * - ``fft_ovf_clear``
     - clears ``fft_ovf``, and an overflow in its cycle wins
   * - ``ld_``
     - the word is written at the end of the second cycle after it is
       presented; a read presented in the next cycle already sees it
   * - ``rd_``
     - data and ``rd_valid`` are presented 4 cycles after the request
   * - ``tw_``
     - read data 3 cycles after the request; a write lands at the end of the
       next cycle
   * - ``fo_``
     - one pair per cycle, from the registers that would otherwise feed the
       write-back; ``fo_index`` is ``j`` for the forward pair ``2j``,
       ``2j+1``, and ``a`` for the inverse pair ``a``, ``a+1024``

``rd_data`` and ``fo_data`` are 0 in a cycle whose valid bit is low. From the
first clock edge with ``rst_n`` low every output is known but ``scan_out``
(the last register of each chain) and ``tw_rdata`` (defined only beside
``tw_rvalid``), and with no request since the reset the valid bits,
``fft_busy``, ``fft_done`` and ``fft_ovf`` are low. The two
lanes of ``ld_`` and of ``rd_`` must address different banks in one cycle, and ``ld_`` and ``rd_`` together must address four different banks. The
load, read and twiddle ports are used only while ``fft_busy`` is low. The RTL
asserts each of these rules.

Port budgets
~~~~~~~~~~~~

The partition's budgets are the project's own, derived from the chip. An input
is launched by a top register (clock to output about 0.5 ns at the slow
corner), passes the core's source multiplexer of the load and read ports or the
register file's decode (0.6 ns) and up to 1.2 mm of buffered route (1.2 ns).
With 5% derate and 0.5 ns kept for the top's repair that is 3.0 ns, which
leaves the partition 6.5 ns, less uncertainty, to its input registers. An output
is captured by a top register behind at most one multiplexer level (0.5 ns),
the same route (1.2 ns) and its setup (0.2 ns), plus derate and repair room,
which is again 3.0 ns. The fastest top launch at the fast corner gives 0.2 ns
for hold on inputs, and outputs need only the top register's hold, 0 ns. The
budgets count from the mean clock arrival at the partition's registers, every
input is driven by an sg13g2_buf_4 and every output carries 20 fF.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The four banks form a 2 x 2 block. BANK0 and BANK2 sit at the north in R0 and
BANK1 and BANK3 at the south in MX, so that every pin edge faces one central
channel, which holds the bank output registers, the crossbar and the
butterfly. TWID sits at the east end of the channel with its pins down, next to
the octant unit. A gap between the two south banks carries the ``rd_``, ``fo_``,
``fft_``, ``tw_`` and scan pins, and the clock and reset, because no signal can
cross a bank on Metal1 to Metal5. The ``ld_`` pins are on the west edge beside
the channel. The partition has its own grid of Metal1 rails, Metal5 straps over
each SRAM reaching its Metal4 supply pins, and TopMetal1 straps, which are also
its supply pins.

Pads
----

The chip sits in a 48-lead QFN with twelve pads per side, 80 x 180 um, an
sg13g2_Corner at each corner, I/O fillers between the pads and a 70 x 70 um
bond pad outside each. Inputs use sg13g2_IOPadIn and outputs
sg13g2_IOPadOut16mA. The order runs west to east on the north and south edges
and south to north on the west and east edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads
   * - west
     - IOVSS, VSS, VDD, FE_I[0], FE_I[1], FE_CLK, FE_Q[0], FE_Q[1], FE_EN, VSS,
       VDD, IOVDD
   * - east
     - IOVDD, VDD, VSS, RST_N, CAPTURE, SCLK, CS_N, MOSI, MISO, IRQ_N, IOVSS,
       VDD
   * - south
     - VSS, SCAN_IN[0], SCAN_IN[1], IOVDD, TEST_MODE, CORE_CLK, VDD, SCAN_EN,
       IOVSS, SCAN_IN[2], SCAN_IN[3], VSS
   * - north
     - VDD, SCAN_OUT[0], VSS, IOVDD, SCAN_OUT[1], IOVSS, VDD, SCAN_OUT[2], VSS,
       IOVDD, SCAN_OUT[3], IOVSS

That is 24 signal pads, seven VDD and VSS pairs and five IOVDD and IOVSS pairs.
Every output drives a 10 pF board load, above the output pads' Liberty limit
of 2.1 pF at the slow corner but within their delay tables (15 pF), so each
output pad's outside pin is listed as a macro pin with that reason (design
review R7).

Port budgets at the pins follow the requirements. FE_I and FE_Q arrive 2 ns to
110 ns after FE_CLK rises. MOSI and CS_N arrive 0 ns to 12 ns after SCLK rises.
MISO is launched on SCLK's falling edge and must be valid 12 ns later, which is
an output delay of 13 ns before the next rising edge at 20 MHz. In shift,
SCAN_IN and SCAN_EN arrive 0 ns to 10 ns after CORE_CLK and SCAN_OUT is strobed
10 ns before it. IRQ_N and FE_EN come straight from registers and are static,
so they are only held to settle within one CORE_CLK period at the pin. RST_N,
CAPTURE and CS_N (as the SPI frame's reset) are asynchronous and carry a bounded
delay.

Chip floorplan
--------------

The die is core-limited. The core holds the routed cell area at 56% of the
area left by macros and their 20 um halos, with the partition counted as a
macro, and is near-square unless a macro row or column needs more. Before RTL
freeze the cell area was that of the scan netlist grown 15% for the clock
tree, repair and ties; at RTL freeze the outline was fixed from the routed
cell area of the first whole sign-off runs (527,032 um2 at the chip, 153,505
um2 in ``fft_engine``), which the floorplan scripts now read as a setting. The
south row of macros (CAP1, COH0, COH1, CODE1, with 40 um channels for the pad
signals) is the widest, at 1,608.6 um. The die follows from the core as core plus
2 x (core ring and gap 35 um + pad 180 um + bond pad 70 um + seal ring 62 um),
that is 347 um per side, which the floorplan script derives (design review R6).
The seal ring's metal reaches 36.4 um in from the die's edge, and the kit asks
25 um from a bond pad to the seal ring, hence 62 um. The first routed chip had
a core of 1720 x 1497 um and a die of 2415 x 2192 um, with CODE0 in the north
row; the frozen outline moves CODE0 below the partition's south-east corner.

``fft_engine`` stays at 969 x 737 um of core (1.31 : 1): its four 416.64 um banks stand in
two rows facing a central channel, and the ports enter that channel through a
gap between the south banks, so two banks and the gap set its width. A square
outline of the same area would leave no gap for the ports.

Data flows from the front-end pads on the west through capture, resampler and
FFT to the product unit, search and SPI at the east pads.

.. list-table::
   :header-rows: 1

   * - Block
     - Place
     - Pin edge
   * - CAP0, CAP1
     - north-west and south-west corners
     - facing each other across the west band (capture, resampler)
   * - ``fft_engine``
     - against the north edge, east of CAP0
     - ``ld_`` on the west edge, the other ports at the south
   * - COH0, COH1
     - south edge, centre
     - up, onto the product unit in the middle band
   * - CODE0, CODE1
     - east edge, CODE0 below the partition's south-east corner and CODE1 in
       the south-east corner
     - facing each other across the code unit's channel

Every SRAM is in R0 or MX. The bands are placement guides, not fences, so the
register and result files may spread into the middle band (design review R9).

East of the partition, between its top and CODE0, a band 147 um wide holds
logic in its lower half but stays empty above about 1,560 um (375 um tall,
about 55,000 um2, three logic cells in the routed chip of
``oderzo_signoff_3``). It is open to placement, with rows and no blockage. No
net has a reason to go there: the partition's ports are on its west and south
edges, and the highest east signal pad (IRQ_N) enters the core at 1,522 um,
with only the IOVSS and VDD pads above it. The south macro row sets the core's
width, so the band comes with the outline. We leave it as it is, as room for a
later change near the SPI and the search.

Power
-----

A TopMetal1 and TopMetal2 core ring lies inside the pad ring and the seven core
supply pairs feed it. Each VDD and VSS pad joins the ring of its net by one
strap, at most 20 um wide (wider TopMetal needs slits), onto its own core-side
pin, and no other pad cell joins the ring, so that the pad cells' supply rails,
which run round the whole pad ring, carry no core current. The ring's wires
are 10 um wide and 5 um apart on both layers, since the kit asks 5 um beside a
TopMetal2 line wider than 5 um over a run of more than 50 um (rule TM2.bR),
which a project script checks on the chip's GDS. TopMetal2 horizontal and TopMetal1 vertical straps cover
the core, Metal1 rails run the rows, and Metal5 straps over each SRAM reach its
Metal4 VDD!, VDDARRAY! and VSS! pins. ``fft_engine`` has its own Metal1, Metal5
and TopMetal1 grid with its supply pins on TopMetal1, which the top joins from
TopMetal2. The 3% static drop is shared out, 2.0% to the top (fed at the pads)
and 1.0% to the partition (fed at its pins), because the drops add. Grid
currents are held to the technology LEF's DC current density by a project
script. Signals use Metal1 to Metal5 only, except that a bond pad joins its
pad cell on TopMetal2. A project script on the routed chip fails any signal
shape above Metal5 that lies outside a pad or belongs to another net.

Clock gating
------------

Most of the chip's registers hold through the SPI loads and the capture, which
take about 4.7 ms of a 5.6 ms workload run, while the search takes under 1 ms.
Each register bank that holds for most of the run is clocked through its own
clock gate (an sg13g2_slgcp_1 behind the clock gate wrapper), placed with its
registers, and the clock tree is built through the gate, so the tree below a
closed gate stops too. A gate's enable is the load condition of the bank's
registers, or for a pipeline bank the valid bit of the stage that feeds it. A
register whose condition is the whole enable loads at every gated edge, and a
register with a narrower condition keeps it.

Three rules hold for every gate. The enable includes the core reset, so while
``core_rst_n`` is low the gate is open and its registers take their reset
values at each edge, as well as at once through their asynchronous reset. The
test enable is SCAN_EN, so the gate is transparent in scan shift, and the
registers stay on their chains. The enable comes from ``core_clk`` registers
and logic only, and is timed at every corner in both modes. The registers that
drive SRAM pins, the reset synchronizers and every ``fe_clk`` and ``sclk``
register keep the free clock, because they must be clocked in reset or belong
to another clock.

.. list-table::
   :header-rows: 1

   * - Unit and gate
     - Registers (flops)
     - Enable besides the core reset
     - Soft reset
     - Open during the search
   * - result file, ``g_entry[s]``, one for each satellite
     - the satellite's entry: valid, flags, bins, best bin, code phases and
       the three powers (111)
     - a bin end of that satellite that stores or finishes, or the valid clear
       at a START
     - closed, results kept
     - once at the START and at each storing or last bin of the satellite
   * - register file, ``u_gate_config``
     - CONFIG fields, SCALE_FWD, SCALE_INV, SCALE_CODE, FE_EN, IRQ_EN (45)
     - a host write to 0x000 to 0x00F
     - closed, kept
     - on host writes only
   * - register file, ``u_gate_rdata``
     - host read data (32)
     - a host read request, or the return of a result, TWID or capture read
     - on reads only
     - on reads only
   * - capture, ``u_gate_count``
     - busy flag, word counter, length (14)
     - soft reset or abort, a capture accepted, or a word written
     - open for the clear
     - closed
   * - capture, ``u_gate_read``
     - CAP0 and CAP1 read registers (64)
     - a CAP read at the last edge (``macro_read``, set in reset)
     - closed
     - the cycle after each read
   * - resampler, ``u_gate_settings``
     - STEP and RATE held for the run (57)
     - a start while idle
     - closed
     - once a millisecond
   * - resampler, ``u_gate_nco``
     - NCO phase and frequency, end position, first sample (133)
     - a bin's first start, or a point being made
     - closed
     - 1,025 edges a bin, 1,024 each later millisecond
   * - resampler, ``u_gate_pipe``
     - run counter, point pipeline, load words (89)
     - soft reset, a fetch, a point being made, or a point in the pipeline
     - open for the clear
     - while points are made
   * - resampler, ``u_gate_window``
     - two-word sample window (64)
     - a capture word arriving
     - closed
     - once per capture read
   * - sequencer, ``u_gate_settings``
     - latched CONFIG and scale settings, satellite enables (46)
     - an accepted START
     - closed
     - closed
   * - sequencer, ``u_gate_step``, ``u_gate_df``, ``u_gate_rate``,
       ``u_gate_start_pos``
     - the satellite's STEP, DF, RATE and start position (25, 32, 32, 14)
     - its assistance word taken, with no clear or abort
     - closed
     - once a satellite
   * - sequencer, ``u_gate_freq0``
     - the bin's start frequency (32)
     - its assistance word taken, or the step to the next bin
     - closed
     - once a satellite and once a bin
   * - sequencer, ``u_gate_bin_count``, ``u_gate_code_count``
     - the cycle counters (20 each)
     - soft reset, or a bin or code transform being counted
     - open for the clear
     - through each bin or code transform
   * - sequencer, ``u_gate_bin_cycles``, ``u_gate_code_cycles``
     - the last count of each (20 each)
     - soft reset, or the end of a bin or code transform
     - open for the clear
     - once a bin or code transform
   * - code unit, ``u_gate_gen``
     - Gold code generator and its count (31)
     - soft reset, a start, or the generator running
     - open for the clear
     - 1,025 cycles a satellite
   * - code unit, ``u_gate_read``
     - CODE0 and CODE1 read registers (32)
     - a CODE read at the last edge
     - closed
     - the cycle after each read
   * - product unit, ``u_gate_index``
     - the word index of each stage (80)
     - a pass running, a stream word taken, or any stage index not zero
     - runs until the indices are zero
     - every pass
   * - product unit, ``u_gate_delay``
     - first-millisecond stream delay (156)
     - a first-millisecond stream word taken or in stage 2 or 3
     - closed
     - first millisecond
   * - product unit, ``u_gate_operand``, ``u_gate_product``
     - operands (84), products and their flags (66)
     - a word in stage 4, a word in stage 5
     - closed
     - every pass
   * - product unit, ``u_gate_coh_q``, ``u_gate_ld_word``
     - COH read registers (64), FFT load words (52)
     - a stage 5 word of a middle or last pass, a stage 7 word of a last or
       single pass
     - closed
     - those passes
   * - search, ``u_gate_in``, ``u_gate_pw``, ``u_gate_sh``
     - the input, power and shift stages (62, 62, 75)
     - a stream pair taken, a pair in the power stage, a pair in the shift
       stage
     - closed
     - inverse stream
   * - search, ``u_gate_noise``
     - noise sum (37)
     - soft reset, a bin start, or a pair in the power stage
     - open for the clear
     - inverse stream
   * - search, ``u_gate_list``, ``u_gate_result``
     - peak list (222), bin results (100)
     - a pair in the shift stage, the final list
     - closed, kept
     - inverse stream, once a bin

Every gate is closed through a capture, apart from the capture's own counter
bank and the register file's on host accesses. A pipeline bank (product
unit stages, search stages, resampler points and load words) holds while its
stage is empty, where release 1.0 let it follow its input. Nothing reads such a
stage while it is empty, and the load words reach ``fft_engine`` only through
the core's load multiplexer, which is zero while ``ld_en`` is low. The read
registers of CAP, CODE and COH load only in the cycle after a read, which gives
the same values, because a macro's outputs change only at a read. These are the
registers whose values differ from release 1.0 in some cycles. The equivalence
check against release 1.0 lists them and proves the rest.

``fft_engine`` is unchanged. Its datapath is gated on ``busy`` as before, and
the only other bank that holds through its workload (the transform settings, 13
flops) would save about 0.06 mW, while a second gate made the tree builder split
the datapath gate's clusters and cost 0.26 mW of clock tree.

Engineering change provision
----------------------------

CONFIG[16] (FE_FORMAT) is reserved and reads 0. A later engineering change will
decode offset-binary samples with I and Q swapped between the capture read
register and the resampler's unpacker. Every path from the capture read
register keeps at least 1.0 ns of setup slack, and free rows are left next to
it, so that the patch of about 60 cells stays under 2% of instances.
``make eco-room LEVEL=oderzo`` reports both on the routed chip, at the slow
corner with the flow's parasitics: the slack of the paths from each of the 64
read register flops, and the free sites within 100 um of any of them, with fill
counted as free.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a fix found after
the masks are made can be wired from them by a change of Metal1 to Metal5 and
Via1 to Via4 alone. The mix is chosen for common fixes, without regard to any
known change. A cluster holds fourteen cells:

.. list-table::
   :header-rows: 1

   * - cells
     - kit cell
     - names
   * - two inverters
     - sg13g2_inv_1
     - ``spare_cNN_inv0``, ``spare_cNN_inv1``
   * - two NAND2
     - sg13g2_nand2_1
     - ``spare_cNN_nand0``, ``spare_cNN_nand1``
   * - two NOR2
     - sg13g2_nor2_1
     - ``spare_cNN_nor0``, ``spare_cNN_nor1``
   * - one AND2, one OR2
     - sg13g2_and2_1, sg13g2_or2_1
     - ``spare_cNN_and``, ``spare_cNN_or``
   * - one 2:1 multiplexer, one XOR2
     - sg13g2_mux2_1, sg13g2_xor2_1
     - ``spare_cNN_mux``, ``spare_cNN_xor``
   * - two scan flip-flops with asynchronous reset, the design's own type
     - sg13g2_sdfrbpq_1
     - ``spare_cNN_flop0``, ``spare_cNN_flop1``
   * - a tie-low and a tie-high cell
     - sg13g2_tielo, sg13g2_tiehi
     - ``spare_cNN_tielo``, ``spare_cNN_tiehi``

A cluster takes 232 um2 from the kit's LEF. Every input is held by the
cluster's own tie cells: RESET_B high, and every other input low, the flops'
CLK, D, SCD and SCE included. No output is connected. With their clock pins
tied, the flops are off the clock tree and draw no clock power, and having no
output they are not compared by equivalence. The tie nets carry 27 and 2 loads.
They are constants, which the fan-out limit of 8 does not apply to.

Every row site lies within 200 um (Manhattan) of a cluster's centre, the mean
of its cells' centres. A change can then reach a cluster from any register with
a few hundred micrometres of new wire. The clusters come from a coverage
computation over row samples. A staggered grid of centres, rows of centres
190 um apart (185 um at the chip) and twice that between centres in a row,
reaches every point of the plane at that distance, and a centre that falls
into a macro or its halo moves to the nearest row, along the halo. Each of 32
offsets of the grid is tried, as is a greedy cover from the samples themselves,
and centres that no sample needs are dropped. A last pass over every row at
5 um steps adds a cluster where a site is still more than 195 um away, since
legalization moves a centre by a few micrometres. The reach is set 10 um
(15 um at the chip) inside the bound for the samples, which lie 19 um apart
across the rows.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare area, um2
     - share of cell area
     - farthest row site from a centre
   * - ``fft_engine``
     - 12
     - 2,787
     - 1.8%
     - 190.1 um
   * - ``oderzo``
     - 30
     - 6,967
     - 1.3%
     - 195.2 um

``fft_engine`` needs more clusters than its cell area suggests, because the
four SRAM channels and the band between them are each more than a cluster's
reach from the others. The figures are those of the routed layouts, whose
spare reports under runs/ give the clusters by kind and place.

The placement stage inserts the clusters after the scan chains are stitched
and the design is repaired, just before detailed placement, and fixes them
where legalization puts them. Legalization, timing and hold repair, tie
fan-out repair, the clock tree, routing and fill then work around them, and
the gates and tie cells are marked dont-touch. The flops are not, because a
dont-touch flop stops the clock tree builder. The stitcher, the placement
check's scan item and the scan shift simulation leave ``spare_*`` out by name,
and still fail on any other flop off the chains. The flow's constraint report
does not count the spare flops' tied clock pins as unclocked registers.
The placement check holds each cluster to its mix, its ties and its fixed
place, and the distance bound at every cell and row site.
