Revision B1
===========

B1 is the metal-only respin of A0. It makes the flow-entry boundary tests a
32-bit serial-number compare, so that flows crossing sequence wrap keep the
right delta, and it adds a sticky carry-overflow bit to STATUS, set by the
existing overflow event and cleared by any write to STATUS. The RTL change is
the patch eco/b1.patch, which the build applies to a copy of the A0 sources. The
layout change is a script on A0's routed database that uses spare and existing
cells only, moves no cell and changes nothing below M1. B1 is signed off as the
level ``eslate_alg_b1`` with the same limits and a ``[frozen]`` table against
A0's final database.

Patch sizing
------------

The patch was sized on the trial netlist (ORFS synthesis at P = 4, run
``synth-p4`` in the runs table). Both changes sit in modules that A0 keeps as
hierarchy, so their nets survive flat mapping.

Each boundary test (``u_back.u_delta.u_seq_test`` and ``u_ack_test``) maps its
select ``alg_boundary_select`` to three cells: an INVx1 on ``x``, an AND2x2 of
``value_top`` and ``x``, and an AO211x2 that gives
``after = low_ge & ~x | change_zero | value_top & x``. B1 needs
``after = change_zero | (x ^ low_ge)``.

.. list-table::
   :header-rows: 1

   * - Change
     - Spare cells
     - Nets
   * - Boundary test, seq and ack (each)
     - 1 XOR2
     - New net ``t = x ^ low_ge`` from the spare, taken to the AO211's A1, A2
       and C pins, so that it gives ``t | change_zero``. The INV and AND2 are
       left without loads.
   * - Sticky carry-overflow bit
     - 4 NOR2, 1 NAND2, 2 INV, 1 AO22, 1 clk scan flop
     - ``g1 = ~(~reg_req | ~reg_write)`` and ``g2 = ~(g1 & ~reg_ack)`` from
       the three flops' QN, ``s_n = ~select`` (the STATUS decode at the status
       mux), ``clear = ~(g2 | s_n)``, ``keep = ~(clear | reset)``,
       ``set = ~(~carry_overflow | reset)`` from the front's event flop,
       ``d = q & keep | set`` into the register block's spare flop, and
       ``q = ~QN`` onto the status mux's ``overflow_seen`` pin in place of its
       tie. The flop's QN stays on its scan chain.

In all, B1 uses 2 XOR2, 4 NOR2, 1 NAND2, 2 INV, 1 AO22 and one clk spare flop,
and 29 nets change. The spare flop is already on a clk leaf and in a scan chain,
so neither the tree nor the chains change. It keeps its name, since the
equivalence check matches renamed registers.

The patch is the script ``flow/eco_b1.tcl``, run by ``make b1`` on A0's final
database after B1's synthesis. It finds every site by instance name and cell
kind, takes each spare from the nearest group that still has one, and stops
with an error where a site is not found exactly once. The netlist part was run
on the placed database of the current RTL, where it found all sites and 11
spares within 21 um of them; its routing part has not run yet. The changed
nets are routed again under the same stall watch as A0's detailed route, and
the script writes the box of each rerouted net to ``6_final.area`` for the XOR
against A0.

``make signoff`` builds B1 after A0's sign-off and judges it in three steps:
``make b1`` (patched RTL, synthesis and the layout patch), ``make check-b1``
(scan flush, the four-state reset check on B1's RTL, utilization, pin sides
and keep-out, SLVT share, spare cells and the XOR against A0) and
``make signoff-b1`` (the signoff command with ``signoff/eslate_alg_b1.toml``).
The target fails if any of them fails.

Testbench
---------

B1 keeps A0's testbench and changes it through the same patch, so that
``make b1-rtl`` writes B1's copy to ``build/eslate_alg_b1/tb``. STATUS reads
0x1 or 0x3 in B1. The bench takes the expected value from the case file,
where the case gives it, and a read at a time that the case does not give
(the random reads of the back-pressure runs) may return either, except that
once 0x3 has been read it must stay until STATUS is written or rst_n is
asserted. The patch also adds two commands to the bench: a register write that
the source starts without waiting for it, and a STATUS read that counts each
of the two values over a sweep.

B1's cases are written by ``model/gen_cases_b1.py`` from the reference model
with B1's two changes: the serial-number compare (``s`` is after ``B`` when
``s - B`` modulo 2^32 is below 2^31) and the sticky bit. B1 runs A0's cases
with two changes. ``b1_carry`` is A0's carry run with B1's STATUS, which reads
0x3 from its first overflow on. ``b1`` holds B1's own cases and takes the
place of A0's second back-pressure seed, since the bench takes twelve runs at
most and neither change is on the back-pressure paths.

The boundary cases of ``b1`` put an edit on each side of the wrap and send
segments and acknowledgments on each side of the compare's turn:

.. list-table::
   :header-rows: 1

   * - Flow
     - Boundary
     - Segments that leave otherwise on A0
   * - 200 (seq and ack test)
     - 0xFFFFFFA1, then moved by an edit at 0x3E
     - the next segment at 0x20, a probe at boundary + 2^31 - 1, the
       acknowledgment of the wrapped data, the edit past the wrap (A0 takes
       it as a retransmission) and the segment and acknowledgment after it
   * - 201 (direction 1)
     - 0xA1
     - probes and acknowledgments at boundary + 2^31 and + 2^31 + 0x100
   * - 202
     - 0x7FFFFFA1
     - a probe at boundary + 2^31; the segment that crosses 2^31 leaves alike

Probes at boundary + 2^31 - 1 on flows 201 and 202 and at boundary + 2^31 on
flow 200 leave alike in both revisions and check that B1 keeps A0's answer
there. The status cases hold all 128 slots with ``CARRY_AGE`` at 0, so that
every segment that ends inside a PORT line overflows. They read 0x3 after an
overflow and again after a read, after a write to SEGMENTS and BIND_TIMEOUT
and after writes that end with ``pslverr``. A write to STATUS with data 0x2 or
0xFFFFFFFF clears the bit, and rst_n clears it too.

A write and an overflow in one cycle cannot be told from a write just before
the overflow at the ports, so the same-cycle rule is an assertion on the
bit's next state in the patched ``alg_regs.sv``. The bench sweeps the
overflowing segment from 12 cycles ahead of the write's start to 30 cycles
after it, one cycle a step, and needs both values among the 43 reads. With
the patch's ``alg_regs.sv`` changed so that the clear wins, the assertion
fails in the sweep (run b1-bench13-mutant), so the sweep reaches that cycle.

Status
------

The RTL patch, the testbench patch, B1's cases, the B1 design description and
the B1 sign-off configuration are written. B1's function sign-off
(``signoff run signoff/eslate_alg_b1.toml --only design,bench``) passes
every run on the RTL of 5088e1c except ``seqmap``, which fails on the
retransmission cases as A0's does (fn-b1c18b, runs/b1-bench18.rst). B1's
bench fails on A0's RTL in ``b1`` and ``b1_carry`` (b1-bench13-a0,
runs/b1-bench13.rst). B1's coverage, mutants
and four-state reset check passed on the RTL of d2e416f and have not run
since. The layout script waits
for A0's routed database, so no B1 database, equivalence run or XOR against
A0 has been made.
