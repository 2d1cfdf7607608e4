B1's testbench on B1's and A0's RTL (runs b1-bench13, b1-bench13-a0, b1-bench13-mutant)
========================================================================================

B1's bench used to run A0's cases unchanged, so it failed on the carry run,
whose overflow sets B1's STATUS bit 1, and it had no case in which the two
revisions differ. The testbench patch and ``model/gen_cases_b1.py`` now give
it B1's STATUS and B1's own cases (doc/eco_b1.rst, Testbench). All three runs
are ``signoff run --only design,bench -j 2`` after ``make b1-rtl``, on A0's RTL
of commit d2e416f.

b1-bench13 is B1's configuration as committed. Every run passes, and the
sweep in ``b1`` reads each STATUS value::

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 59 s
    STATUS after a write and an overflow: 15 reads 00000001, 28 reads 00000003

b1-bench13-a0 is the same bench and cases on A0's RTL, from a scratch copy of
the configuration whose design names ``rtl/``, with the runs ``b1`` and
``b1_carry`` only. Both fail where the model says A0 differs. The eleven
segments of ``b1`` that the model gives otherwise for A0 are the eleven that
fail, for example the first one after the wrap::

    segment 1 (record 1, flow 200) beat 0: got ffff105000000030200000001500c804,
      expected ffff105000000030270000001500c804
    APB read 004: 00000001, expected 00000003
    STATUS after a write and an overflow: 43 reads 00000001, 0 reads 00000003
    the sweep of write and overflow offsets gave only one STATUS value

``b1_carry`` fails at its first register dump after the overflow (STATUS
00000001, expected 00000003).

b1-bench13-mutant is B1's configuration with the built ``alg_regs.sv`` edited
so that a write to STATUS wins over an overflow in the same cycle. Only ``b1``
fails, on the patch's assertion, at 4,806 ns inside the sweep, which shows
that the sweep brings the write's clear and the overflow into one cycle.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - b1
     - b1_carry
     - A0's other ten runs
   * - b1-bench13
     - B1
     - pass
     - pass
     - pass
   * - b1-bench13-a0
     - A0
     - 17 errors (11 segments, 5 STATUS reads and the sweep)
     - 9 errors (STATUS in each dump)
     - not run
   * - b1-bench13-mutant
     - B1, clear wins
     - assertion
     - pass
     - pass

B1's other checks without a layout
----------------------------------

On the same RTL and bench, B1's coverage and mutants (``signoff run --only
coverage`` and ``--only mutants``, each with ``-j 2``) and the project's
four-state reset check on B1's RTL (``make check-reset-x`` with B1's design
description) pass. ``make b1-synth`` with two threads took 430 s and gave
165,811 cells.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - coverage
     - 99.7% of lines (6,178 of 6,196), 99.0% of branches (2,092 of 2,113),
       every line of the patched ``alg_regs.sv`` and ``alg_boundary_select.sv``
       reached
   * - mutants
     - 30 of 30 over all modules, 18 of 20 in control logic (1,261 s), with
       A0's two survivors (``wb_valid`` and ``c_go & dec_now``); the drawn
       mutant of B1's select (``x ^ low_ge`` inverted) is caught by the ftp run
   * - four-state reset
     - PASS: six control outputs known after each reset, alone and together

Not run: gate-level simulation, equivalence and every layout check of B1,
which need B1's layout.
