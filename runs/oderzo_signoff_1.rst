oderzo, first whole sign-off run
================================

Command: ``make signoff`` at commit ``69ba0ba`` (the chip rebuilt from
synthesis on fft_engine's signed-off views). fft_engine's run in the same
``make signoff`` gave SIGNOFF PASS (29 checks). The chip's run took 63 minutes
and ended SIGNOFF FAIL with 21 checks passed::

    SIGNOFF FAIL oderzo (not signed off): 21 passed; failed: gatesim, equiv, rtl,
    crossings, macros, routing, drc, slack, electrical, record

Passed: lock, design, size, placement, structure, antenna, grid, bench,
parasitics, corners, clocks, constrained, sdc, exceptions, coverage, lvs,
power (42.2 mW), ir (VDD 0.31%, VSS 0.28%), mutants, levels and goals. Hold
is +0.083 ns at worst. The failures and their causes:

.. list-table::
   :header-rows: 1

   * - check
     - report line
     - cause and next fix
   * - slack
     - ``setup/func/slow_1p08V_125C: -2.1867 ns ... u_core.u_spi.tx_shift[31]$_DFF_NN0_/Q to u_core.u_fe_reset.stage1$_DFF_PN0_/SCD``
     - the one failing endpoint is a scan path: chain 1 now starts with the
       falling-edge SPI flops and then enters an fe_clk synchronizer. A scan
       flop keeps its scan data setup check with SCAN_EN low. The stitcher
       must keep each clock's flops together and not feed a synchronizer's
       scan input from another clock.
   * - electrical
     - ``slew/func/slow_1p08V_125C: ... u_cap1.u_macro/A_CLK 0.9579 ns (at most 0.5952)``
     - the SRAM clock pins hang upstream on a net that the tree did not size
       for them; give them their own buffer.
   * - crossings
     - ``unlisted/func: 4747 crossings with no [[crossing]] entry``
     - the configuration lists no crossing yet; the drafts name CAPTURE's
       synchronizer, the capture and SPI toggles, CS_N and RST_N.
   * - routing
     - ``top_layer: 24 nets above Metal5: CAPTURE on TopMetal2 at 2318.000 916.000 um``
     - the port nets between bond pad and I/O cell. The requirements allow
       TopMetal1 and TopMetal2 for pad connections; the locked limit does
       not, so the item stays pending with that reason.
   * - equiv, rtl
     - ``macros: 3 of 986 macro inputs differ ... u_core.u_fft/scan_in[0]``
     - chain stitching rewires the partition's scan inputs; [[inserted]] must
       name them. 111 product-unit registers are undecided in rtl.
   * - gatesim
     - ``final/test=workload: fails from seed3: ... fft_engine.v:661: Assertion failed ... ld_en while busy``
     - a port-use assertion fires from a random start before reset has acted.
   * - macros
     - ``liberty/sg13g2_IOPadIn: its [[macro]] needs a lib``
     - the pads' Liberty must move into their [[macro]] entries, and the bond
       pad's model must declare its pin an input.
   * - drc
     - ``rule/AFil.g ... Min. global Activ density [%]: 35.00``
     - only density rules fail (Activ 32.29%, GatPoly 10.27%, 13 metal
       windows). An own tiled fill has since passed the kit's density deck on
       a copy of this GDS (Activ 36.31%, GatPoly 15.90%, no low window) and is
       in the GDS stage, not yet through a whole run.

The project's own checks in the same ``make signoff``: the scan shift
simulation passes at both levels (and fails on a broken chain), utilization
is 54.9% (chip) and 55.6% (fft_engine), the IR sum is 0.35% on VDD against 3%,
the four-state reset check passes, and clock-path slew is not limited by the
constraints. Flat timing fails on the same scan path (-2.188 ns), grid
current fails on Metal3 near the east edge (355% of the limit, not yet
diagnosed), and the throughput check keeps the 1 ms bin open.
