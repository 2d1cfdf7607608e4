A reset of a context row queue that holds entries (runs bench20, b1bench20, mut-q20, forced-q20, resetx-q20, ci20)
=================================================================================================================

The RTL is that of commit 39784bb and is not changed here. The bench's
reset_clk run gains a round that resets the flow unit's context row queue
while it holds entries and then sends a back-to-back window, because a
scratch build without the reset of the queue's count (``q_count <= 3'd0`` in
``alg_flow``) passed every run.

Why no run showed the fault
---------------------------

The count keeps the number of segments that have read their context row and
not yet written it back. A count that keeps its value through a reset keeps
that many entries in use for good, which lowers the room that the ingress
sees, and at four stops it. From Verilator's start of zeros the reset at
power-up cannot show the fault, and the earlier mid-traffic reset of
reset_clk came with one entry in use, so it left a count one too high (seen
with a probe of the count at each reset, a scratch build with a display
added, outside the bench). No run checked the rate after that reset, and the
traffic after it passes at a lower rate with the right output.

The round
---------

Egress stops for 300 cycles, sixteen two-beat segments of flows 140 to 155
follow, and ``rst_n`` comes 200 cycles in. On the RTL the queue holds two
entries then (same probe). After the clear, 96 two-beat segments of flows
150 to 165 are sent back to back, in a window in which ingress may not be
held for a cycle. Egress starts again 100 cycles after the reset, before the
clear ends.

Results
-------

Scratch builds are the bench's Verilator build of a copy of ``rtl/`` with one
line of ``alg_flow`` changed, run on reset_clk alone with the committed cases.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - reset_clk
   * - bench20 (``signoff run signoff/eslate_alg.toml --only design,bench``)
     - 39784bb
     - passes, 0 held cycles in the new window of 191 beats, 31,565 cycles;
       the other runs as before (seqmap fails under its pending row, 10
       pass); the twelve runs took 40.1 s, beside b1bench20
   * - b1bench20 (the same on ``signoff/eslate_alg_b1.toml`` after ``make
       b1-rtl``)
     - B1 (39784bb with eco/b1.patch)
     - passes; seqmap fails under its pending row, 10 pass; 40.5 s
   * - mut-q20
     - 39784bb, ``q_count <= 3'd0`` removed
     - fails: ingress held for 470 cycles in the window, the first at cycle
       14,671 on segment 95 (flow 152)
   * - forced-q20
     - 39784bb, ``q_count`` reset to 1, 2 and 3
     - fails with 31, 141 and 470 held cycles
   * - resetx-q20 (``scripts/check_reset_x.py`` on a scratch copy with the
       fault)
     - 39784bb, ``q_count <= 3'd0`` removed
     - passes: the check drives no traffic, so the unknown count reaches no
       control output

ci20 is the ``.ci/run`` rehearsal of commit fd9e347 from a clean clone with
an empty HOME and nothing else running: 6 passed, 0 failed, in 1,528 s. Its
function sign-off is OPEN on the rows of signoff/pending: eleven of the
twelve runs pass (reset_clk among them) and seqmap fails with its 16 errors;
the twelve runs took 47.7 s; coverage and mutants are not measured, as the
mutant check stops on seqmap with no mutant on.

A count reset to 4 stops ingress after the clear, which the bench's watchdog
ends; that build was not run. The sign-off mutant check was not run, since it
needs every run to pass and seqmap fails.
