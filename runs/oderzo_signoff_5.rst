oderzo, closure run: SIGNOFF PASS at both levels
================================================

Command: ``RECORD=1 make signoff`` in a fresh clone of commit ``3800684``
(started 17:07, ended 18:32, about 85 minutes on a shared host), with a copy
of the locked limits beside the clone. It rebuilt both levels from the RTL to
GDS, ran the sign-off command on each, and then the project's scripts.

Verdicts::

    SIGNOFF PASS fft_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS oderzo: 30 passed; not applicable: frozen, rebuilt, faults, record

    pass  signoff_fft_engine (637 s)
    pass  signoff_oderzo
    pass  scan_sim_fft_engine, scan_sim_oderzo, scan_sim_broken_fft_engine, scan_sim_lockup_case
    pass  eco_room (3 s)
    FAIL  signoff_scripts (36 s)    only the throughput check: OPEN bin1_cycles, listed (R3)
    pass  signoff_scripts_bad_inputs (3 s)

Both modes are timed at every corner at both levels, and the run renewed both
levels' rows in runs/signoff.csv. fft_engine's part is
``fft_engine_route_4``.

What changed since ``oderzo_signoff_3``
---------------------------------------

- The locked limits: the chip no longer sets ``routing.top_layer``, so the
  routing check now passes (``0 nets above TopMetal2``, 0 of 30,736 signal nets
  open, 0 violations, 0 shorts), and the project's signal-layer check holds
  signal shapes above Metal5 to the pad connections. Both levels have a goal
  on the frozen die area.
- fft_engine's setup repair aims at 2.0 ns (``fft_engine_setup_1``). Its views
  changed, so the chip was rebuilt from synthesis on.
- The fill pass leaves out pieces that break the fill width or spacing,
  including a corner contact (``oderzo_drc_1``, ``oderzo_signoff_4``).

.. list-table::
   :header-rows: 1

   * - figure (chip)
     - ``oderzo_signoff_3``
     - this run
   * - verdict
     - FAIL (drc), routing open
     - PASS, 30 checks
   * - setup slack, worst corner, functional / shift (ns)
     - +1.262 / +4.365
     - +1.241 / +3.889
   * - hold slack, fast corner, both modes (ns)
     - +0.073
     - +0.078
   * - DRC markers
     - 4,700
     - 0
   * - routing, nets above Metal5
     - 24 (limit Metal5, open)
     - 24, all on pad connections (own check)
   * - synthesized / placed cells
     - 23,234 / 29,906
     - 23,219 / 30,749
   * - cell area (um2)
     - 522,471
     - 528,339
   * - wire length (um)
     - 1,819,691
     - 1,753,642
   * - power, workload (mW)
     - 42.35
     - 43.02
   * - IR drop (sign-off), worst rail
     - 0.336%
     - 0.338%
   * - global route congestion over the kept capacity
     - 196
     - 60
   * - die area (um2), goal at most 5,257,749
     - 5,257,749
     - 5,257,749

Sign-off report lines::

    PASS  drc          3 of 3 items passed, 3092 s     (deck: ran 863 KLayout rules, density)
    PASS  lvs          25 of 25 items passed            (compared 72029 instances, 30740 nets and 28 ports)
    PASS  crossings    19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  goals        5 of 5 items passed              (die_area_um2 5.2577e+06, at most 5.2577e+06)

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - flat timing, both modes, slow and fast
     - pass: setup +1.135 ns, hold +0.076 ns (functional); shift setup +2.656 ns
   * - utilization
     - pass: 55.8% (fft_engine), 56.7% (chip), target 56%
   * - IR sum
     - pass: VDD 0.294%, VSS 0.363%, limit 3%
   * - grid current
     - pass: worst 66.9% of the DC limit (chip Metal2 at a supply pad), 12.1% in fft_engine
   * - four-state reset check
     - pass: IRQ_N, FE_EN, MISO, SCAN_OUT known after reset, RTL and netlist
   * - scan shift simulation
     - pass: chip chains of 1,418 to 1,419 flops (0.07% apart), 2 lockup latches; fft_engine 261 to 262
   * - clock-path slew
     - not applicable: no SDC sets a clock-path slew limit
   * - signal layers
     - pass: 30,736 signal nets, 24 shapes above Metal5, all on the 24 pad connections
   * - throughput
     - fails on the 1 ms bin only: 24,638 cycles against 20,000 (design review R3, listed in signoff/pending); 4 ms, 3 ms and 2 ms bins and the acquisition pass
   * - room for the front-end change (report)
     - 64 read register flops, worst setup slack +6.345 ns, 51,402 free sites (93,264 um2) within 100 um

Not run in this record: the engineering change (its stage was not yet part of
``make signoff``), the hand-off views, and the landing checks, which ran on a
separate clone of the same commit (16 passed, 933 s, with this run beside it).
