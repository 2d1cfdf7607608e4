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
spares within 21 um of them; its routing part has not run yet.

Status
------

The RTL patch, the B1 design description and the B1 sign-off configuration
are written. The layout script waits for A0's routed database, which does not
exist yet, so no B1 database, equivalence run or XOR against A0 has been made.
