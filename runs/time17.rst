Two scanner paths after the carry mend and the field codes (runs fn-time17a, fn-time17b, size-time17b, place-time17)
===================================================================================================================

Placement of main's RTL (place-main15, runs/round15.rst) missed the
specification's bar of 5% of the period (44.45 ps) with two kinds of path in
the scanner::

    -72.9    16     u_front.u_scan.ctx_wr_valid$_SDFF_PP0_/QN   u_front.u_scan.u_stage_write.queue_os_end$_SDFFE_PP0P_/D
    -71.2    20     u_front.u_scan.eng_q0[32]$_DFF_P_/QN        u_front.u_scan.e_cand[2][81]$_DFF_P_/D
    -53.5    20     u_front.u_scan.eng_q0[32]$_DFF_P_/QN        u_front.u_scan.cl_cand1[25]$_DFF_P_/D
    -43.6    16     u_front.u_scan.ctx_wr_valid$_SDFF_PP0_/QN   u_front.u_scan.u_stage_write.out_os_end$_SDFF_PP0_/D
    -41.2    16     u_front.u_scan.ctx_wr_valid$_SDFF_PP0_/QN   u_front.u_scan.u_stage_write.os_end_valid$_SDFF_PP0_/D

Both have ample slack in the synthesized netlist (+360.8 ps and +186.6 ps
without wires, on a synthesis of 37f4091 in this worktree) and lose it in
wires on the die, so we moved the late signal of each to the last gates
before its flops.

Note that our branch starts from 37f4091, whose RTL and flow differ from
c48bc0c, the RTL of place-main15: the context-entry mends in the scanner,
carry and delta units, the clock gate split ahead of the tree and the repair
without the fanout clone of clock gates. Part of the change between
place-main15 and place-time17 may therefore come from those commits, and
main's own RTL at 37f4091 has not been placed.

Staging writer's oversize end flags
-----------------------------------

The first path leaves the scanner's ``ctx_wr_valid``, forms the flow unit's
forced write and the ingress's context room, enters the pass decision and
comes back across the block as ``b_valid`` into the staging writer. On
place-main15, ``b_valid`` arrived at about 741 ps and then passed four gates
(160 ps) into ``queue_os_end``::

     3   62.6  803.5 v _245676_/Y (OA33x2_ASAP7_75t_SL)
     1   51.4  854.8 v _245679_/Y (AO21x1_ASAP7_75t_SL)
     1   36.9  891.8 v _245681_/Y (OA211x2_ASAP7_75t_SL)
     1   10.0  901.8 ^ _245682_/Y (NOR2x1_ASAP7_75t_SL)

Commit 3da8cd3 forms the next values of ``queue_os_end``, ``out_os_end`` and
``os_end_valid`` twice, for a beat and for no beat, as kept nets, and
``b_valid`` picks between them last. The flags are the same function as
before. In the synthesized netlist, the path from ``ctx_wr_valid`` into
``queue_os_end`` went from 487.2 ps to 372.7 ps, and ``b_valid`` meets two or
three gates where it met five.

Sums of the open engine's field
-------------------------------

``eng_q0[32]`` is engine 0's ``resumed`` flag. It formed ``open_plain``, which
picks between a field's plain sums and its engine's sums, and synthesis had
turned that pick into a mux ahead of one shared adder (Yosys's opt_share does
this for a mux between two sums with a common term, kept nets or not), so the
select ran through 20 levels into ``e_cand`` and ``cl_cand1``. Two commits
mend it:

- dbfb6de registers ``open_plain`` from the next resume flag, open engine and
  engine flags, like ``open_copy``, with an assertion that it equals the old
  term in every cycle out of reset.
- cb0ed42 picks the plain and engine sums by AND and OR, which keeps an adder
  for each candidate, so ``open_plain`` and ``open_len_x`` only meet the last
  select. With dbfb6de alone, the worst path into ``e_cand`` started at
  ``open_len_x`` (+107.8 ps without wires, against +151.3 ps on main).

Results
-------

Function runs are ``signoff run --only design,bench``, and sizes are the
size check's count without buffers and ties. Slacks without wires are on the
synthesized netlist at the slow corner (scratch report_checks to the named
endpoints).

.. list-table::
   :header-rows: 1

   * - Item
     - main (37f4091; cells of place-main15)
     - 3da8cd3 and dbfb6de
     - cb0ed42
   * - Bench
     - seqmap fails (open item)
     - fn-time17a: seqmap fails (15 errors), 15 of 16 pass
     - fn-time17b: seqmap fails (15 errors), 15 of 16 pass
   * - Cells
     - 144,097
     - 144,539 (netlist count)
     - size-time17b: 145,481
   * - Into ``queue_os_end``, no wires
     - +346.4 ps
     - +450.5 ps
     - +447.9 ps
   * - Into ``e_cand[2][81]``, no wires
     - +151.3 ps (``open_len_x``)
     - +107.8 ps (``open_len_x``)
     - +135.9 ps (``c_end_slot``)
   * - Into ``cl_cand1[25]``, no wires
     - +219.8 ps from ``eng_q0[32]`` (worst not read)
     - +119.7 ps (``c_en_before``)
     - +145.5 ps (``c_end_slot``)

The bench figures did not move (15.991 bytes a cycle, 13 cycles, 22 after a
failing field). Synthesis took 819 s on dbfb6de and 681 s on cb0ed42 at four
threads.

Placement (place-time17)
------------------------

We placed cb0ed42 with the flow of main at four threads. Repair began with
2,200 failing endpoints at -384.1 ps and ended at -37.3 ps after 1,095 s, and
detailed placement took 368 s. After repair and detailed placement::

    setup WNS -35.0 ps, TNS -85.0 ps (slow corner, placement parasitics)
    standard cells 174364 (30405 flops, 5191 spares), 25541.3 um2
    SLVT 21264, 12.2% of the standard cells
    utilization 51.3%

That is within the bar of 44.45 ps. The worst paths are now others of the
scanner's stage D, and ``make unit-paths`` finds a single endpoint under
-20 ps::

    -35.0    22     u_front.u_scan.open_view_x$_DFF_P_/QN                        u_front.u_scan.p_slot[1]$_DFF_P_/D
    -14.0    21     u_front.u_scan.u_lanes.b_line_start[15]$_DFF_P_/QN           u_front.u_scan.c_co_beat$_DFF_P_/D
    -6.3     20     u_front.u_scan.open_view_x$_DFF_P_/QN                        u_front.u_scan.p_slot[0]$_DFF_P_/D

The mended endpoints, read with report_checks on the placed database
(placement parasitics, slow corner):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - place-main15
     - place-time17
   * - ``queue_os_end``, from ``ctx_wr_valid``
     - -72.9 ps
     - +101.6 ps
   * - ``queue_os_end``, worst
     - -72.9 ps
     - +88.7 ps (from the ingress's ``staging_room``)
   * - ``out_os_end``
     - -43.6 ps
     - +169.9 ps
   * - ``os_end_valid``
     - -41.2 ps
     - +295.2 ps
   * - ``e_cand``, worst
     - -71.2 ps (``e_cand[2][81]``, from ``eng_q0[32]``)
     - -1.3 ps (``e_cand[2][95]``, from the lanes' ``c_end_hot``)
   * - ``cl_cand1``, worst
     - -53.5 ps (from ``eng_q0[32]``)
     - +10.4 ps (from ``c_end_hot``)

Open points
-----------

- The tree and the routes have not run on this RTL. After the tree of
  main's RTL the worst path was 12 ps worse than after placement. The same
  loss on the new worst path (``open_view_x`` into ``p_slot``, -35.0 ps)
  would come near the bar or past it. That path was better than -23.9 ps on
  place-main15, and this change does not touch its logic, so it moved with
  the placement and the added cells.
- ``queue_os_end`` is still mapped with an enable, because synthesis finds
  its hold term through the kept nets, so ``b_valid`` meets three gates there
  and two at ``out_os_end``.
- The ingress's pass decision still reaches the staging writer from across
  the block. Only the oversize end flags were restructured, and the
  writer's other registers and clock gate enables on ``b_valid`` keep their
  logic.
- The AND and OR pick costs about 940 cells (144,539 against 145,481 on two
  syntheses), which leaves 4,519 under the limit.
- The rtl check, gate simulation, coverage and mutants were not run on these
  commits.
