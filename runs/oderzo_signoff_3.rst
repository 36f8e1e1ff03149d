oderzo, whole sign-off run after the exceptions and fill fixes
==============================================================

Command: ``RECORD=1 make signoff`` at commit ``ff3a31d``. The RTL is the frozen
RTL of ``030a4d9``; the constraints lose the six unused clock-pair bounds, and
the metal fill also fills the strips between wires. fft_engine gave SIGNOFF
PASS again (28 checks, ``fft_engine_route_3``'s figures). The chip's layout is
that of ``oderzo_signoff_2`` (the flow's figures are equal to the last digit)
but for its fill. Verdict::

    SIGNOFF FAIL oderzo (not signed off): 28 passed; failed: drc; open: routing;
    not applicable: frozen, rebuilt, faults, record

The exceptions check now passes (3 of 3), and no density window fails. The
run renewed the chip's row in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - report line
     - cause and fix
   * - drc
     - ``rule/M2Fil.a1: 398 of 'Min. Metal2:filler width = 1.00'``,
       ``rule/M2Fil.b: 224 of 'Min. Metal2:filler space = 0.42'``, and the
       same two rules on Metal3 to Metal5: 4,700 markers in all
     - the new fill pass cut the free space into pieces that were not all
       rectangles, some narrower than 1 um and some 0.22 um apart (for
       instance at (1482.19, 1406.88) um). The pass now keeps only rectangular
       pieces of at least 1.42 um each way and shrinks each by 0.21 um
       (``runs/oderzo_drc_1.rst``)
   * - routing (open, pending)
     - ``top_layer: 24 nets above Metal5: CAPTURE on TopMetal2 at 2206.000 962.000 um ...``
     - the locked Metal5 limit misstates the requirement for pad connections

Every other check passed with the figures of ``oderzo_signoff_2``: setup
+1.262 ns, hold +0.073 ns, 42.35 mW, IR drop 0.336% (VSS), LVS, crossings,
equivalence, gate-level runs, coverage 98.5% of lines and 95.6% of branches,
mutants 27 of 30 and 16 of 20. The project's own checks gave the same results
as in ``oderzo_signoff_2``; only the throughput check's 1 ms bin is open.
