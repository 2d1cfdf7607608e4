Clock tree balance and clock-gate cloning (runs cts-bal1, cts-bal2, clone1)
===========================================================================

The tree of run cts-integ3 (commit 4c4f4cd's RTL, no repair) spread the slow-corner
latency from 490.5 to 665.7 ps. A probe of that database traced every register
back to the root. 21,963 registers sit behind one of 280 clock gates and 7,086
on the ungated register tree::

    gated    21963 registers, latency 490.5 to 621.2 ps, mean 574.1 ps
    ungated   7086 registers, latency 560.5 to 665.7 ps, mean 605.9 ps

The builder's own balancing step (``Balancing latency for clock clk``,
``inserted 115 delay buffers``) put seven BUFx24 on the ungated trunk and up to
eight on gated branches, from its own delay estimate. The ungated tree came out
32 ps late on average, and single branches up to 100 ps off.
``-delay_buffer_derate`` at 0.5 and at 0 gave trees identical to the first
(both runs at two threads on place-integ3), so the builder offers no control
over that step.

Balance from the timer's arrivals
---------------------------------

We now balance the tree again after the builder, from the slow-corner
arrivals that sign-off's SDC helper gives (``balance_clock_tree`` in
``flow/eco_common.tcl``, run by ``flow/cts.tcl``). The builder's delay buffers
that drive one pin come out first. The target is the 97% point of the register
arrivals that are left. Each buffer or clock gate then gets BUFx4 pads at its
input for the deficit of its earliest register, less what its parents get, and
registers that hang on a trunk net beside later branches get a BUFx12 of their
own. Registers later than the target are left alone. A round is re-timed
before the next.

Run cts-bal1 (three rounds, no trunk pads) and cts-bal2 (five rounds with trunk
pads) ran in a scratch session on cts-integ3's database, two threads each::

    balance clk: 65 delay buffers that drive one pin removed
    balance clk: target 566.5 ps, the 97% point of 29049 registers
    balance clk: round 1, latency 399.4 to 613.2 ps
    balance clk: round 2, latency 513.0 to 603.5 ps
    balance clk: round 3, latency 532.4 to 603.5 ps
    balance clk: round 5, 1 branches padded, 496 pad buffers in all

.. list-table::
   :header-rows: 1

   * - Tree (place-integ3, no repair)
     - Latency SS (ps)
     - Port registers from mean (ps)
     - Setup WNS / TNS SS
     - Hold WNS / TNS SS
     - Hold WNS / TNS FF
   * - cts-integ3, builder only
     - 490.5 to 665.7
     - 83.8
     - -464.0 ps / -489 ns
     - -138.3 ps / -165 ns
     - -108.6 ps / -199 ns
   * - cts-bal1, three rounds
     - 491.3 to 605.6
     - 29.5
     - -463.3 ps / -460 ns
     - -85.6 ps / -97 ns
     - -63.9 ps / -142 ns
   * - cts-bal2, five rounds and trunk pads
     - 532.9 to 605.0
     - 28.2
     - -463.3 ps / -449 ns
     - -85.6 ps / -97 ns
     - -58.6 ps / -138 ns

The spread fell from 175 to 72 ps, the port registers came inside the
specification's 44.5 ps, and the hold misses roughly halved. The setup WNS did
not move, because the worst path ends on a clock gate's enable and has not been
repaired (these runs skip repair). The pads measured 25 to 53 ps each on the
worst path, more than the 20 ps that the step assumes, so the tree overshoots
by up to about 40 ps where a chain was needed. A step of 30 ps is the next
thing to try.

Clock gates
-----------

The worst setup path after the balance is a clock gate's enable::

    619.4 ^ clkbuf_leaf_313_clk_regs/Y                launch, u_back.u_reser.skid_valid
   1627.0 ^ u_back.u_reser.g_tail[3].u_tail_gate.u_icg/ENA
   1258.9 ^ u_back.u_reser.g_tail[3].u_tail_gate.u_icg/CLK   capture, 370 ps after the edge
    -85.7    library setup time
   -463.3    slack (VIOLATED)

A gate's clock pin is clocked ahead of its registers by the gate's own delay and
the tree under it, here 178 ps for a gate of 128 registers. Synthesis gives each
enable one gate, and the largest drive 883 (the scanner's lane A), 705 (the
re-serializer's pick stage) and 561 registers. Ideal-clock reports at
placement do not see this, so every path into an enable has about 150 ps less
after the tree than the placed report shows.

Run clone1 split every gate with more than 32 registers by location, with a
copy of the gate for each group (``GATE_CLONE_FANOUT`` at 32 in ``flow/repair.tcl``, ahead
of the placement repair, from place-integ3's stitched database), and then ran
the tree stage with the balance (four rounds converged)::

    repair: 175 clock gates split, 724 copies added
    worst slack max -263.5      (place-integ3: -263.5)
    tns max -243229.8           (place-integ3: -238663.9)

.. list-table::
   :header-rows: 1

   * - Tree, no repair
     - Latency SS (ps)
     - Setup WNS / TNS SS
     - Hold WNS / TNS SS
     - Hold WNS / TNS FF
   * - cts-bal2, 280 gates
     - 532.9 to 605.0
     - -463.3 ps / -449 ns
     - -85.6 ps / -97 ns
     - -58.6 ps / -138 ns
   * - clone1, 999 gates
     - 532.9 to 610.9
     - -387.4 ps / -470 ns
     - -91.2 ps / -85 ns
     - -58.0 ps / -103 ns

The worst path gained 76 ps, and the hold totals fell, but setup TNS grew by
21 ns, since the copies load the enable nets and their wires grow. The worst
path of clone1 is again an enable, now of one of the scanner's small capture
gates (eight registers), whose enable comes through 20 levels from
``c_done_res``. Its gate is clocked 185 ps ahead of the launching register.
No tree can give that back: the enable must come from a register, which is
RTL work. Cloning stays off (``GATE_CLONE_FANOUT`` 0), because it has not been compared
with repair after the tree, and its TNS cost is not understood.

Repair after the balanced tree (runs cts-bal2r and clone1r)
-----------------------------------------------------------

The tree stage of commit 6b17303 with its repairs on (50 setup passes, then
hold) ran on place-integ3 (cts-bal2r) and on clone1's placement (clone1r),
three threads each. clone1r was stopped after 570 setup moves, and cts-bal2r
ran to the end in 95 minutes::

    cts-bal2r  setup final: WNS -265.529 ps, 3,419 violating endpoints, worst u_front.u_scan.u_rb_gate
    cts-bal2r  hold final:  21,417 buffers, +3.9% area, WNS -93.142 ps, worst u_convert.u_bind.rsp_port[0]
    clone1r    Iter 570:    WNS -292.930 ps, 4,114 violating endpoints (cts-bal2r at a similar point: -287.014)

    cts slow clk to clk: setup WNS -266.8 ps, hold WNS -93.1 ps
    cts fast clk to clk: setup WNS 132.1 ps, hold WNS -59.0 ps
    cts slow clk: 29049 registers, latency 498.9 to 599.3 ps, mean 542.1 ps, port registers within 42.7 ps of the mean

With the balanced tree and repair, setup (-266.8 ps, TNS -287 ns) comes out
3.5 ps better than the placed figure of the same RTL (-270.3 ps), so the tree
no longer costs the design its timing. The gate copies gain nothing after
repair, and cloning stays off. Hold repair left -93.1 ps (SS) and -59.0 ps (FF)
with TNS of -32 and -37 ns, and it added 21,417 buffers, which the next pass
must take into account at placement density. The port registers ended 42.7 ps
from the mean, inside the rule of 44.5 ps with little to spare.

Not run: routing of either tree.
