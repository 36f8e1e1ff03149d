oderzo_spares_1: spare cells at both levels and the metal-only change
=====================================================================

Release 1.2 puts spare clusters into the base layers of both levels and shows
their use with a metal-only change on the chip, the per-satellite interrupt
SAT_DONE (``eco/sat_done.patch``). The RTL is release 1.1's. This run rebuilt
fft_engine and the chip in the working build from placement to GDS with the
spare stage (specification, section Spare cells), signed both off, put the
metal-only change and the front-end format change on the new chip, and ran
the project's own checks. Figures are beside release 1.1's release run
(``release_2``).

Two misses on the way
---------------------

The first rebuild of the chip with spares failed sign-off's port skew at IRQ_N's
register: its clock arrived 0.92 ns after the mean of the six port registers
at the slow corner (limit 0.5 ns), and the read path of the code memory CODE1
fell to +0.84 ns. Both code memories had joined their clock to nets driven by
sg13g2_buf_1 tree buffers, whose one hop buffer stood beside the SRAM, 473 and
587 um away. The long wire loaded the weak buffers, slowed every sink behind
them (IRQ_N's register among them) and the SRAMs' own clocks. The hop buffer
now stands beside the tree net's driver, so the tree takes a short stub
(commit ``666bf73``); at the tree stage IRQ_N's register is clocked at 2.66 ns
instead of 3.69 ns, and sign-off's clock checks pass.

The first sign-off of fft_engine after that change failed the port-buffer item:
hold repair on the shift paths had hung a flop's SCE pin on the ``scan_en``
port itself. The port's net is dont-touch from placement on (commit
``c317f7e``), and the port drives only its buffer and antenna diode.

Verdicts
--------

::

    SIGNOFF PASS fft_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS oderzo: 30 passed; not applicable: frozen, rebuilt, faults, record

    SIGNOFF PASS oderzo_metal_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS oderzo_eco: 31 passed; not applicable: rebuilt, faults, record

All four ran with ``RECORD=1``, so runs/signoff.csv holds their figures. The
front-end format change's figures are in the section on it below.

Spare cells
-----------

``make spare-report`` on the routed levels (``runs/spares_fft_engine.rpt``,
``runs/spares_oderzo.rpt``):

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare area (um2)
     - share of cell area
     - farthest cell / row site from a cluster's centre
   * - fft_engine
     - 12
     - 2,787
     - 1.78%
     - 190.1 / 190.1 um
   * - oderzo
     - 30
     - 6,967
     - 1.34%
     - 191.3 / 195.2 um

The placement check passes on both placed layouts and fails on the four bad
copies of each (``tests/spares/check_bad.sh``). Sign-off's electrical check
passes with the tie nets of 27 loads, which are constants.

Timing and area
---------------

Slack in ns from the sign-off runs; hold buffers counted in the final netlists.

.. list-table::
   :header-rows: 1

   * - figure
     - fft_engine, release 1.1
     - fft_engine, this run
     - chip, release 1.1
     - chip, this run
   * - setup, func slow / typ / fast
     - +2.401 / +4.200 / +5.004
     - +2.536 / +4.256 / +5.055
     - +1.580 / +4.644 / +6.137
     - +1.618 / +4.579 / +6.157
   * - setup, shift slow / typ / fast
     - +32.63 / +34.43 / +35.23
     - +32.76 / +34.48 / +35.28
     - +3.268 / +5.527 / +6.829
     - +3.656 / +5.786 / +6.996
   * - hold, slow / typ / fast (both modes alike)
     - +0.141 / +0.143 / +0.077
     - +0.262 / +0.144 / +0.067
     - +0.198 / +0.134 / +0.070
     - +0.258 / +0.143 / +0.076
   * - hold buffers
     - 612
     - 361
     - 478
     - 477
   * - placed cells / cell area (um2)
     - 10,680 / 153,877
     - 10,697 / 156,585
     - 28,908 / 511,610
     - 29,249 / 518,563
   * - utilization (own check)
     - 55.8%
     - 56.8%
     - 54.9%
     - 55.7%
   * - flat timing, setup / hold
     -
     -
     - +1.400 / +0.067
     - +1.413 / +0.068

fft_engine's setup grew by 0.13 ns and its hold buffers fell from 612 to 361:
with the first hop beside the tree's driver its SRAMs are clocked earlier,
which eases hold at their pins. Its fast-corner hold fell by 10 ps, to
+0.067 ns, on a path of the same kind. The chip's slow-corner shift setup grew
by 0.39 ns.

Power, IR drop and grid current
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - this run
   * - fft_engine workload power (goal 22.8 mW)
     - 22.595 mW
     - 22.687 mW
   * - chip workload power with fft_engine (goal 34.0 mW)
     - 26.810 mW
     - 26.948 mW
   * - chip's own registers / clock tree / pads (mW)
     - 2.254 / 1.880 / 0.027
     - 2.253 / 1.880 / 0.073
   * - IR sums VDD / VSS (own check, limit 3%)
     - 0.253% / 0.307%
     - 0.264% / 0.304%
   * - grid current, worst (own check)
     - 53.1%
     - 53.5%

``runs/power_oderzo_spares_1.rst`` (``make power-table`` on this run's four
sign-off runs) gives the power by unit and kind of cell. fft_engine's power
rose 0.09 mW (0.4%), within the 22.8 mW goal of design
review M1. The spare flops have tied clocks and draw no clock power. Of the
chip's 0.14 mW rise, 0.09 mW is fft_engine's own and 0.05 mW the pads'.

The metal-only change
---------------------

``make metal-eco`` on this run's chip (``build/oderzo_metal_eco``):

- Registers: ``irq_enable[3]`` on ``spare_c18_flop0`` and ``irq_status[3]`` on
  ``spare_c11_flop1``. Changed inputs: ``host_rdata[3]`` (rebuilt from its old
  net and two terms of two literals each, on a window of 24 inputs) and
  ``irq_active`` (its old net OR both new flops).
- Spare gates: 15 (AND2 x 6, OR2 x 4, NAND2 x 3, NOR2 x 1, MUX2 x 1) from
  clusters c07, c08, c11, c13, c14, c15 and c18, so 17 of the chip's 420 spare
  cells are in use.
- Nets tapped: 18, none above 8 loads after the change, no buffer needed.
  Clock leaves: ``clknet_leaf_0__00376_`` (the configuration bank's gated
  clock, 5 sinks before) and ``clknet_leaf_81__00355_`` (the core clock, 4
  sinks), whose sinks arrive within 12 ps and 1 ps of the new flops'
  partners at the fast corner.
- Scan: both flops on chain 2, between ``u_core.u_sequencer.scale_inv_q[10]``
  and ``u_core.u_regs.scale_code[2]``, and between ``u_core.u_results.seen[0][1]``
  and ``u_core.u_results.seen[3][1]``, all rising-edge core clock flops. Chains
  of 1,418, 1,419, 1,420 and 1,420 flops (0.14% apart); the scan shift
  simulation passes on the changed layout.
- Before routing, on estimated wires: every touched net at 8 loads or fewer,
  worst hold slack through a touched net +0.117 ns at the fast corner in both
  modes (the net of the flop ahead of a scan join), worst setup slack at the
  slow corner +1.698 ns (the new read-back path into ``host_rdata[3]``).
- Routing: 46 nets touched, 29 rerouted, 19 bridges for antenna ratios, no
  diode, 0 router violations, 0 antenna violations, no cell added, removed,
  moved or resized. The longest new net is 815 um (the new OR into
  ``irq_active``'s input).
- Equivalence: the patched synthesis equals the patched RTL, and the changed
  layout's netlist equals the patched synthesis (``make
  metal-eco-equivalence``, both EQUIVALENT). The final netlist leaves the map
  nothing to connect.
- Masks: ``make mask-compare`` passes (62 items): 0 differences on every layer
  but Metal1 to Metal5 and Via1 to Via4, their fill included, in 23 s.
  ``make mask-compare-test`` passes (8 cases).
- Own checks on the changed layout: flat timing +1.411 / +0.068 ns, utilization
  55.7%, IR sums 0.264% / 0.304%, grid current 53.5%, signal layers and the
  four-state reset check pass.
- Sign-off (``signoff/oderzo_metal_eco.toml``): SIGNOFF PASS, 31 checks. The
  frozen check finds 0 changes of base layers, placement, ports, pins, pin
  order, outline and the four top layers (cells added, removed, resized and
  moved 0, 74 nets rerouted, the router's neighbours included). Setup
  +1.618 ns and hold +0.076 ns, as on the base chip; power 26.956 mW against
  34.0 (base 26.948). The patched bench passes its 12 runs, which take 85 s in
  all. Mutants 28 of 30 and 18 of 20, the same survivors as the base chip.

The front-end format change
---------------------------

``make eco`` on this run's chip: 87 cells added, 6 removed, 0 resized of 29,249
(0.32%), decode setup +6.035 ns, both equivalence steps EQUIVALENT. The frozen
table's list of removed cells was renewed from this start. ``RECORD=1 make
signoff-eco``::

    SIGNOFF PASS oderzo_eco: 31 passed; not applicable: rebuilt, faults, record

Setup +1.617 ns, hold +0.076 ns, 26.961 mW against 34.0, 265 nets rerouted.
Its own checks pass: flat timing +1.412 / +0.068 ns, utilization 55.8%, IR
sums 0.264% / 0.304%, grid current 53.5%, scan shift, signal layers and the
four-state reset check.

Hand-off
--------

``make handoff`` in the working build: 11 files each for fft_engine, the chip
and the front-end format change, and 12 for the metal-only change, whose
``oderzo.masks.txt`` lists Metal1 to Metal5 and Via1 to Via4 with their shape
counts before and after, and says that every other layer is the same.

Not run or open
---------------

- The plan's buffering of a net at the fan-out limit by a spare AND2 did not
  run, since no tapped net was full, and no case exercises it.
- The release run of release 1.2 from a clean checkout, with the release bars.
- The chip bench's runs take 56 s in all against the 40 s guidance, and the
  bench is at the design check's limit of 12 runs once a patch adds two.
- The chip's global route reports an overflow of 71 (release 1.1: 35) and
  fft_engine's 331, while detailed routing ends with no violation.
