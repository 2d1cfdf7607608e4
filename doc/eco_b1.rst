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
     - 1 NAND2, 1 INV, 2 NOR2, 1 AOI22, 1 clk scan flop
     - ``n1 = ~(taking & reg_write)``, ``s_n = ~select`` (the STATUS decode at
       the status mux), ``clear = ~(n1 | s_n)``, ``keep = ~(clear | reset)``,
       ``d_n = ~(q & keep | overflow)`` into the spare flop by ``u_regs``,
       whose QN is the bit ``q``. ``q`` replaces the tie on the status mux's
       ``overflow_seen`` pin.

In all, B1 uses 2 XOR2, 1 NAND2, 1 INV, 2 NOR2, 1 AOI22 and one clk spare flop,
with about twelve nets rerouted. The spare flop is already on a clk leaf and in
a scan chain, so neither the tree nor the chains change.

Status
------

The RTL patch, the B1 design description and the B1 sign-off configuration
are written. The layout script waits for A0's routed database, which does not
exist yet, so no B1 database, equivalence run or XOR against A0 has been made.
