release_1, the release run of release 1.0
=========================================

Release 1.0 is commit ``ee4a554``. The release run cloned it into an empty folder with an
empty build and ran, in this order:

1. ``RECORD=1 make signoff``: both levels rebuilt from the RTL to GDS, the
   sign-off command on ``fft_engine`` and the chip, the engineering change on
   the rebuilt chip with its equivalence steps and its own sign-off, then the
   project's own checks.
2. ``signoff run signoff/fft_engine.toml --release`` (while the chip's flow
   ran, with no other sign-off beside it), then ``signoff run
   signoff/oderzo.toml --release`` and ``signoff run signoff/oderzo_eco.toml
   --release`` once ``make signoff`` had ended, each with its own ``--out``.
3. ``make handoff`` and ``make bonding-diagram`` in the same clone.

Everything ran on one 15-core host between 20:53 and 00:56 UTC. The flow and
the sign-off runs use 8 threads (the first release run 6).

Result
------

::

    make signoff:  14 passed, 1 failed (signoff_scripts: throughput, the 1 ms bin)
    SIGNOFF PASS fft_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS oderzo: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS oderzo_eco: 31 passed; not applicable: rebuilt, faults, record

    --release
    SIGNOFF PASS fft_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS oderzo: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS oderzo_eco: 32 passed; not applicable: rebuilt, faults

In the release runs the record check compares each main figure with
``runs/signoff.csv`` as the first step had just written it, so every level's
release figures equal those of ``make signoff`` within 2%. They are also the
figures of the closure runs: ``RECORD=1`` left ``runs/signoff.csv`` unchanged,
and the chip's and the partition's DEF and netlists are byte for byte those of
``oderzo_signoff_5`` and ``fft_engine_route_4``. The GDS files are not equal
byte for byte (a GDS carries the time it was written), and their shapes were not
compared. Since the start
database is the same, the change rebuilt into the same 128 added and 69
removed cells, so the frozen check's list of removed cells still matched.

.. list-table::
   :header-rows: 1

   * - figure
     - fft_engine
     - oderzo
     - oderzo_eco
   * - setup slack, every corner and mode (ns)
     - +2.401
     - +1.241
     - +1.241
   * - hold slack, every corner and mode (ns)
     - +0.077
     - +0.078
     - +0.078
   * - cells, synthesis (sign-off's count)
     - 7,974
     - 23,219
     - 23,344
   * - cell area (um2)
     - 153,877
     - 528,339
     - 529,141
   * - power in the workload (mW)
     - 22.59
     - 43.02
     - 43.03
   * - DRC, LVS
     - clean, clean
     - clean, clean
     - clean, clean
   * - cells changed by the engineering change
     -
     -
     - 128 added, 69 removed, 0 resized of 30,749 (0.64%)
   * - setup from the capture read registers into the resampler (ns)
     -
     - +6.725
     - +5.846

The project's own checks in ``make signoff`` gave the same figures as in
``oderzo_signoff_5``: flat setup +1.135 ns and hold +0.076 ns, utilization
55.8% and 56.7%, IR sums 0.294% (VDD) and 0.363% (VSS), grid current at most
66.9% of the DC limit, every control output known after reset, the 24 shapes
above Metal5 all on pad connections, and throughput passing every bin but the
1 ms one (24,638 cycles against 20,000, design review R3). On the changed
layout, ``make signoff`` ran the scan shift simulation (chains of 1,418 to
1,420 flops, 0.14% apart), the signal-layer check and utilization (56.8%),
all passing, and both equivalence steps were EQUIVALENT.

Notes of the release runs
-------------------------

The sign-off command printed these notes, which say what it left out:

- ``drc``: "the kit's extra rules were not run: this is a release of over
  10,000 cells" at both levels, and at fft_engine "density was not checked"
  (density is judged in the chip's GDS, where the partition is merged).
- ``rtl``: "not a full proof", with 91 of 4,069 compare points in fft_engine
  and 110 of 14,870 in the chip (the butterfly's and the product unit's
  multiplier registers) resting on 20,000 random cycles. The ``equiv`` check
  of the synthesized netlists is a full proof at both levels.
- ``mutants``: the chip's seven survivors are those listed in
  ``runs/mutants.rst``. Of fft_engine's three, the stream flag with no reset
  and the bank 3 read enable are listed there. The third, lane 1's read data
  passing through while ``rd_valid[1]`` is low, breaks a rule of the
  specification that the testbench did not check. The check was added after
  the release commit (see ``runs/mutants.rst``). Release 1.0's testbench still
  lacks it.

What was run after the release run
----------------------------------

``make signoff`` at ``ee4a554`` runs only the scan, signal-layer and
utilization checks of the project's own on the changed layout. Targets for the
other four were added after the release commit (``flat-timing-eco``,
``ir-drop-eco``, ``grid-current-eco``, ``reset-x-eco``) and run in the
release clone on its layouts:

::

    flat-timing-eco   PASS func/slow/setup: worst slack 1.135 ns; func/fast/hold: worst slack 0.076 ns
                      PASS shift/slow/setup: worst slack 2.656 ns; shift/fast/hold: worst slack 0.076 ns
    ir-drop-eco       PASS sum/VDD: 0.0297% (fft_engine) + 0.2642% (oderzo_eco) = 0.2940%, limit 3%
                      PASS sum/VSS: 0.0248% (fft_engine) + 0.3381% (oderzo_eco) = 0.3629%, limit 3%
    grid-current-eco  PASS oderzo_eco/VSS: worst Metal2 at 66.9% of its limit (1.339 mA/um against 2)
    reset-x-eco       8 passed, 0 failed (patched RTL and the changed layout's netlist)

The sign-off command's antenna check does not see a partition's pins, and
the kit's antenna deck passes most such nets because it counts a driver that
only a higher metal joins. The kit's antenna deck ran once on the release
chip's GDS (``build/oderzo/6_final.gds``, with fft_engine merged), in a
scratch copy in which a diode no longer clears a net's ratio. It took 42 minutes and reported no marker
in any of its 31 rules. It is not part of ``make signoff``, and it was not run
on a layout with a known antenna error, so it has not been seen to fail.

Hand-off
--------

``make handoff`` built the three folders under ``build/handoff``
(``fft_engine``, ``oderzo``, ``oderzo_eco``), each with 11 files: GDS, LEF,
Liberty and SPEF at the slow, typical and fast corners, the netlist, the
functional and shift SDC, and a manifest. Each timing model was written in a
session of its own corner: in fft_engine's models the clock-to-output values
run from 2.13 ns in the slow model down to 0.80 ns in the fast one.
``make bonding-diagram`` redrew the bonding diagram from the release layout
byte for byte as committed (longest wire 3,101 um, 0 crossings).

Not run
-------

No layout was compared with the closure run's other than by the DEF and
netlist files and the recorded figures. The hand-off views are built but no
check judges the chip's LEF and timing models.
