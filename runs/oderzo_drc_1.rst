oderzo, mended metal fill through the kit's deck
================================================

The whole run ``oderzo_signoff_3`` failed DRC on 4,700 markers of the fill
pass that fills the strips between wires: pieces narrower than 1 um
(MFil.a1) and pieces 0.22 um apart (MFil.b), on Metal2 to Metal5. Two fixes
were made in ``flow/scripts/fill.py``:

1. keep only rectangular pieces of 1.42 um or more, shrunk by 0.21 um. Run
   again through the GDS stage (``make finish-oderzo``), this left the window
   from (400, 800) to (1200, 1600) um at 24.8% of Metal2, under the 25% of
   M2Fil.h, so it was dropped before the deck ran.
2. keep every piece opened to 1 um, and leave out any piece that the layout
   tool's own width check (1 um) or space check (0.42 um, against the other
   fill shapes near it and against itself) marks. Through the GDS stage, the
   two windows that were lowest now hold 28.5% and 28.9% of Metal2.

A scratch script with KLayout's width, space and separation checks on the
fill layers gave exactly the deck's counts on the failed GDS (398, 224, 610,
297, 682, 494, 1,251 and 744 markers). Its result on the mended GDS is
no marker on any of Metal2 to Metal5.

The kit's deck then ran alone on the mended GDS of the layout of
``oderzo_signoff_3`` (``signoff run signoff/oderzo.toml --only drc``, 8
threads, 2,771 s). Its items all passed, and the only miss was the pending row
itself::

    FAIL  drc          3 of 4 items passed, 2771 s
            fail pending/rule/*: nothing fails under the pending row oderzo:drc:rule/*: remove the row
            note: not counted: 705 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The 705 markers lie inside the kit's pad cells, where a bond pad meets its pad
cell, and the deck does not count them. The pending row was removed.

.. list-table::
   :header-rows: 1

   * - rule
     - ``oderzo_signoff_3``
     - mended fill
   * - M2Fil.a1 / M2Fil.b (width, space)
     - 398 / 224
     - 0 / 0
   * - M3Fil.a1 / M3Fil.b
     - 610 / 297
     - 0 / 0
   * - M4Fil.a1 / M4Fil.b
     - 682 / 494
     - 0 / 0
   * - M5Fil.a1 / M5Fil.b
     - 1,251 / 744
     - 0 / 0
   * - lowest Metal2 density window (25% or more)
     - 24.0% at ``030a4d9``, passed at ``ff3a31d``
     - 28.5%
   * - total
     - 4,700
     - 0

The whole run of the closure judges the same fill on the rebuilt layout.
