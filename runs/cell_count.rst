Cell count and the choice of FFT_W
==================================

The estimate is 31,000 cells over both levels, and ``FFT_W`` (12 to 16) is the
parameter that moves it most. We counted cells at the first synthesis of each
level at ``FFT_W = 14``, then synthesized both levels again at 12 and 13 to see
how the count moves, and set ``FFT_W`` to the width that comes nearest.

The chip count is the flow's first synthesis of ``oderzo`` (``make
synth-oderzo``, slow corner, registers kept, with ``fft_engine`` as a black
box). It includes the 48 pad cells and the six SRAMs of the top. The partition
count is ``make synth-fft_engine`` and includes its five SRAMs. The chip's
change with ``FFT_W`` comes from synthesizing ``oderzo_core`` alone at each
width without a clock (built for area), which moves the count by the same
logic as the flow's run.

.. list-table::
   :header-rows: 1

   * - FFT_W
     - chip (oderzo)
     - fft_engine
     - sum
     - from 31,000
   * - 14
     - 24,408 (flow)
     - 8,550 (flow)
     - 32,958
     - +1,958
   * - 13
     - about 23,408 (24,408 less 1,000)
     - 7,979 (flow)
     - about 31,390
     - about +390
   * - 12
     - about 22,640 (24,408 less 1,769)
     - 7,661 (flow)
     - about 30,300
     - about -700

The ``oderzo_core`` syntheses without a clock gave 24,208 cells at 14, 23,208
at 13 and 22,439 at 12, the differences used above. Macros and pads (59 cells)
do not change the choice.

``FFT_W`` is therefore 13. The flow's own syntheses at 13 then gave 23,319
cells at the chip and 7,979 in ``fft_engine``, 31,298 together (31,239 without
the pads and SRAMs). The reference model finds the planted satellites of
every search case at 13 with the reset scale settings, and the crafted
saturation cases were rebuilt for 13.

Against the architecture's per-unit estimates, the first unit syntheses at
``FFT_W = 14`` were: capture 634 (600), resampler 2,425 (4,000), code unit 620
(900), product unit 4,961 (4,000), peak and noise search 4,936 (3,500), result
file 4,329 (2,500), register file 2,945, SPI 671 and sequencer 1,478 (together
7,500 planned), and ``fft_engine`` 8,544 (9,000). The result file is over its
estimate because each of its 936 storage flops needs a load multiplexer (the
kit has no enable flop), and the search because of its two squarers and the
comparators of the six-entry list.
