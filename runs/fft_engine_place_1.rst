fft_engine, first placement
===========================

Command: ``make place-fft_engine reports-fft_engine`` with ``AREA_GROWTH = 0``.

The first full pass through synthesis, floorplan (with scan flops) and placement
sized the core from the scan netlist's cell area alone, 139,899 um2 at 56%. The
core came out 973.44 x 706.86 um with a 324 um channel.

Placement then added port buffers (331), one tie cell for each tied pin (554,
mostly the reset pins of the SRAM pin registers, which have no reset) and repair
buffers, 12,400 um2 in all, so the placed cells filled 61.6% of the rows::

    cell_area_um2 152341
    row_area_um2 247241
    utilization_pct 61.62

The 56% target holds for the routed design, and the clock tree and hold repair
still come on top, so this core is too small. Timing was not the problem (setup
+1.395 ns), and the global route overflowed by 4 tracks on 3 gcell edges.

Fix: the floorplan now sizes the core for the routed cell area, the scan netlist's
area raised by ``AREA_GROWTH = 15`` percent (placement's own 9%, and 6% for the
clock tree and the repairs after it). That figure is an estimate until a routed
run measures it.
