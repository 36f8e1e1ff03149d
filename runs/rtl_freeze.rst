RTL freeze
==========

The RTL is frozen at commit ``030a4d9``: the tree ``rtl/`` there has the git
object name ``90fe9224d5f522839956569b0f1a85a6fb791811``, and its last change is
commit ``79c0a48``. From here on an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit message, and coverage
runs in CI beside the mutants.

The last changes before freeze, each with its reason:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - fft_engine and its bank ports check their port-use assertions from the
       first fall of rst_n on (no cell changes)
     - the chip's whole sign-off run (``oderzo_signoff_1``), gatesim: from a
       random start, 'ld_en while busy' fired at time 0 in every run, before
       RST_N had acted
   * - reset_sync's test-mode bypass is an sg13g2_mux2_1
     - the crossing check on the first chip layout: synthesis had built the
       bypass with a consensus term (RST_N and the second stage), so RST_N
       reached 4,376 reset pins without passing a flip-flop and the reset
       scheme could be verified only on the synchronizers' own stages

The whole pass that preceded the freeze is ``oderzo_signoff_1`` (at ``69ba0ba``),
and the runs at the frozen RTL are ``oderzo_signoff_2`` (at ``030a4d9``) and
``oderzo_signoff_3`` (at ``ff3a31d``), with ``fft_engine_route_3``.

Outline
-------

At freeze both levels size their core from the routed cell area of the first
whole sign-off runs, at 56% of the area left by the macros and their halos,
with fft_engine counted as a macro at the chip (the floorplan setting
``ROUTED_CELL_AREA``, 153,505 um2 for fft_engine and 527,032 um2 for the chip).

.. list-table::
   :header-rows: 1

   * - level
     - core (um)
     - die (um)
     - die area (um2)
     - shape
   * - fft_engine
     - 969.12 x 737.10
     - 984.72 x 752.22
     - 740,726
     - 1.31 : 1, set by two 416.64 um banks and the port gap between them
   * - oderzo
     - 1609.0 x 1587.6
     - 2303 x 2283
     - 5,257,749
     - 1.01 : 1

The chip's die is the core plus 347 um per side for the core ring and gap,
the pad, the bond pad and the seal ring allowance. Its outline moved from
1720 x 1497 um (die 2415 x 2192 um) when CODE0 left the north row for the
east edge, so that the south row of macros sets the width. fft_engine could
not be made near-square: a square core of its area is 845 um wide, less than
two banks and a gap for its ports (969 um), and ports on its side edges would
face the chip's neighbouring macros across 40 um channels.

Release 1.1
-----------

Release 1.1 leaves the freeze of ``030a4d9`` for one reason, the workload
power goal of 34.0 mW (design review P1). Its RTL changes are the scan enable
wired to the core units (``e8c3ed7``) and the register-bank clock gates
(``159820a``), which keep every port, cycle count and output of release 1.0.
The locked testbench passes on them unchanged, and the release comparison
proves every unit equal to release 1.0's RTL at every output and at every
register but the 19 listed rows (tests/equivalence). fft_engine's RTL is
unchanged.

The RTL of release 1.1 is frozen at commit ``689c954`` (tree ``rtl/`` =
``b811777``), the commit that its release run (``release_2``) builds. The
outline, pads, pad order, macro places and grid are those of release 1.0.
