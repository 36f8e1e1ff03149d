oderzo, mended metal fill (not yet through the kit's deck)
==========================================================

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

The kit's deck has not been run on the mended GDS: the whole-chip DRC takes
about 50 minutes, and the item stays in signoff/pending until it has.
