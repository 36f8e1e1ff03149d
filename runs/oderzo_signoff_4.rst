oderzo, first closure run: DRC fails on one corner of the fill
==============================================================

Command: ``RECORD=1 make signoff`` in a fresh clone at commit ``230d56f``
(started 15:16, ended 16:40), with fft_engine's setup repair aimed at 2.0 ns,
the renewed limits (no ``top_layer`` at the chip, a ``die_area_um2`` goal at
both levels), the signal-layer check and the mended fill of
``oderzo_drc_1``.

Verdicts::

    SIGNOFF PASS fft_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL oderzo (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record

fft_engine's lock check was not applicable because the clone had no copy of
the locked limits beside it when that level ran; the chip's ran and passed.
Routing, now without a top layer limit, passed at the chip (``0 nets above
TopMetal2``, 0 of 30,736 signal nets open, 0 violations), and both goals on the
die area passed.

DRC
---

::

    FAIL  drc          3 of 5 items passed, 3030 s
            fail rule/M4Fil.a1: 2 of 'Min. Metal4:filler width = 1.00' at (1148.58, 1148.58) in oderzo, (1148.58, 1148.58) in oderzo
            fail rule/M4Fil.b: 2 of 'Min. Metal4:filler space = 0.42' at (1148.58, 1148.58) in oderzo, (1148.58, 1148.58) in oderzo

The four markers are one point, where a piece of the fill's last pass met
another Metal4 fill shape at a corner. The fill script checks each piece
against the width and space rules, and its own check found this pair too, but
both edges of such a marker lie on one line, so the marker's polygon has no
area and touches no piece, and the piece stayed. The script now grows every
marker by one database unit before it looks for the pieces that it touches
(commit ``3800684``). On this run's sealed GDS, the fill steps with the change
leave no width or space marker on the fill of Metal2 to Metal5 in a scratch
KLayout check, which finds the two pairs on this run's GDS.

Everything else
---------------

Every other check of both levels passed, and every project script but the
listed 1 ms bin: flat timing (setup +1.135 ns, hold +0.076 ns), utilization
55.8% and 56.7%, IR sums 0.294% and 0.363%, grid current 66.9%, the reset check,
the scan shift simulations, clock slew not applicable, signal layers (24 shapes
above Metal5, all on the 24 pad connections). The chip's figures are those of
``oderzo_signoff_5``, which rebuilt the same layout up to the fill.

Not kept: this run's rows in runs/signoff.csv, since the next run renewed them.
