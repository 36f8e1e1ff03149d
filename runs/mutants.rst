Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in control
logic at each level. The first chip run (``--only mutants``, RTL of commit
``e1b45d2``) caught 23 of 30 and 13 of 20, under the bars of 26 and 14. The
testbench then got the checks below, each seen to catch its mutant, and the run
on the sharpened benches caught 27 of 30 and 15 of 20 at the chip, and 28 of 30
and 19 of 20 in ``fft_engine`` (with one and two mutants proved equivalent).

.. list-table::
   :header-rows: 1

   * - Survivor
     - New check
   * - CONFIG written by other accesses (``reg_file``)
     - CONFIG must keep its value across writes and reads of other registers
   * - CAPTURE edge detection (``sequencer``)
     - CAPTURE held high, an ABORT while high, its fall and a pulse: only rising
       edges capture
   * - test-mode clock multiplexer
     - a run with TEST_MODE high in which an SPI frame on CORE_CLK sets FE_EN and
       a CAPTURE pulse completes a capture
   * - bin logic (``sequencer``) and the search list's entries
     - a case of two satellites and two 1 ms bins whose second peak is the list's
       sixth entry
   * - the per-satellite COH_SAT flag (``result_file``)
     - the coh_sat case in satellite slot 7
   * - ``fft_engine`` bank port selection
     - loads and reads on four banks at random rows
   * - ``fft_engine`` read lane 1 selected while its valid bit is low
       (survivor of the release run)
     - ``rd_data0``, ``rd_data1``, ``fo_data0`` and ``fo_data1`` must be 0 in
       every cycle whose valid bit is low, as the specification's fft_engine
       port timing says; the model and ports runs catch the mutant

The release run of release 1.0 (``runs/release_1.rst``) left one more
``fft_engine`` survivor that an output shows: lane 1's read data passed through
while ``rd_valid[1]`` was low. The testbench got the check in the table's last
row after the release commit. ``signoff run signoff/fft_engine.toml --only
bench,mutants`` on the new testbench then caught 29 of 30 and 19 of 20, with
all ten bench runs passing; the same mutant applied by hand to a scratch copy
fails the model and ports runs with ``rd_data1 00cffb5 with rd_valid[1] low``.
Each of the other three new lines was seen to fail on a mutant of its own.

These survivors change no output that the specification defines, so no test at
the pins can catch them. They stay as survivors and are listed here.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no output changes
   * - ``fe_sampler`` sample counter bit 1 inverted
     - the counter runs 2, 1, 0, 3, 6, 5, 4, 7 and still completes a word on the
       same edge, with the same words
   * - resampler pipeline flag with no reset
     - CORE_CLK runs through RST_N, so the flag takes its neighbour's reset value
       at the first edge; at worst one write lands in FFT words that every search
       loads again before reading
   * - twiddle table output register with no reset
     - it follows the table every cycle, and the host reads it three cycles
       after its own request
   * - resampler load valid not cleared by the soft reset
     - the extra cycle falls inside the clear, during which ``fft_engine`` drops
       every load
   * - search's second index loaded every cycle
     - the list does not change between the final result and the result write
   * - sequencer bin bit 0 during the code transform
     - the bin is set to 0 on leaving that state, before it is read
   * - bin cycle counter not stopped by the soft reset
     - it is loaded again at the first capture read of every bin
   * - code unit's generator count with no reset
     - every start loads it, and the load bus is gated by its valid bit
   * - ``fft_engine`` stream flag with no reset
     - every start loads it, and it is read only during a transform
   * - ``fft_engine`` bank 3 read enable stuck on
     - only the SRAM's pins and reads that no output uses change

Release 1.1's clock gating
--------------------------

The testbench is locked in release 1.1, so a survivor in the gating logic
could get no new check (design review P3). ``signoff run signoff/oderzo.toml
--only lock,design,bench,coverage,mutants`` on the gated RTL (commit
``159820a``) caught 28 of 30 and 17 of 20 at the chip, one mutant proved
equivalent, with lines at 98.5% and branches at 95.7%. No drawn mutant fell in
a gate's enable. Four survivors are the rows above (``fe_sampler`` counter,
twiddle output register, resampler load valid, sequencer bin bit 0). The fifth
is new to the draw, because the sequencer's state machine was rewritten around
the parameter banks.

.. list-table::
   :header-rows: 1

   * - Survivor
     - What changes
     - Test it needs
   * - sequencer ``word`` cleared in S_IDLE instead of S_SAT (the case label's
       bit 0 inverted for ``word`` alone)
     - from the second satellite on, the assistance words are read in the order
       6, 7, 0 to 5 instead of 0 to 5, which loads the same values (word 5 is
       still the last start position loaded) two cycles later. The search ends
       two cycles later per satellite, and no result changes
     - a check of the search's total cycle count, or of the assistance read
       addresses, on a run of two or more satellites

The enables of the gates are built from each bank's own load conditions, so a
stuck-at-0 enable stops a bank that the bench reads. A stuck-at-1 enable on a
bank whose registers keep a narrower condition, or on a pipeline or read bank,
restores release 1.0's clocking and changes no output. The sign-off replaces
such a mutant when its proof shows no output change, and otherwise it would
survive. None was drawn in this run.

Release 1.2's testbench
-----------------------

The testbench is no longer locked in release 1.2. Its new ``search_time`` run
checks the exact number of cycles from the START write to IRQ_N over one
satellite and over three (specification, section Sequencer and cycle budget).
The sequencer mutant above ends each satellite after the first two cycles
later, and applied by hand to a scratch copy it fails that run (184,805
cycles against 184,801 over three satellites) while the other runs pass.

The working build's sign-off of the chip with spares (``oderzo_spares_1``),
whose RTL is release 1.1's, drew the same mutants as release 1.1's release run:
28 of 30 and now 18 of 20 are caught, one proved equivalent. The sequencer
mutant (control mutant 106, the case label's bit 0 inverted for ``word``) is
caught. The four survivors are those listed above: the ``fe_sampler``
counter, the twiddle output register, the resampler load valid and the
sequencer bin bit 0. fft_engine caught 29 of 30 and 19 of 20, its survivors
the stream flag and the bank 3 read enable, as in release 1.0.

The chip laid out with SAT_DONE and the mended request interlock
(``oderzo_requests_1``), with the bench's new interlock and reset cases,
caught 28 of 30 and 19 of 20, one mutant of each draw proved equivalent. The
survivors are rows of the first table above: the ``fe_sampler`` counter, the
twiddle output register and the resampler load valid. The changed chip's run
caught 28 of 30 and 18 of 20, its survivors those three and the sequencer bin
bit 0 during the code transform, also a row of that table.

Lost reset of the read lanes' request register
----------------------------------------------

A mutant outside the sign-off's draws takes ``lane_en_pin <= 2'd0`` out of the
reset branch of ``fft_engine``'s read lanes (``rtl/fft_engine/fft_engine.v``,
the first register of the pipeline that presents ``rd_valid``). With it every
run of both levels' benches passes (``signoff run ... --only bench`` on a copy
of commit ``83620eb`` with the mutant applied), and so does the RTL session of
the chip's reset check, which samples the chip's pins from 20 cycles after the
reset. With the clock running through the reset, the register keeps its start
value until the reset ends, and that value reaches ``rd_valid``, ``rd_data0``
and ``rd_data1`` in the second cycle after ``rst_n`` rises. From a start of
zeros it holds its reset value anyway, so no run that starts every register at
0 can show it.

The partition reset check (``make partition-reset``,
``partition_reset_tb.sv``) samples ``fft_engine``'s ports at every cycle from
the reset on, in four states and from random two-state starts. ``make
partition-reset-test``, in CI, applies the mutant to a copy of the RTL
(``tests/cases/partition_reset``) and passes only when the check fails: in
four states ``rd_valid`` reads X, and from the random starts 1, 2 and 3 one
lane presents a word with no read in flight (``rd_valid`` 2, 1 and 2). The
random start 4, run once outside the test, left both lanes at 0 and passed: a
random start shows the mutant only when it sets the register, so the
four-state session is the one that always sees it.

The chip laid out with its core ring wires 5 um apart (``oderzo_ring_1``)
drew the same mutants: 28 of 30 and 19 of 20 caught at the chip, 28 of 30 and
18 of 20 at the changed chip and 29 of 30 and 19 of 20 in ``fft_engine``, with
the survivors named above: at both chips those of ``oderzo_requests_1``, in
``fft_engine`` the stream flag and the bank 3 read enable.
