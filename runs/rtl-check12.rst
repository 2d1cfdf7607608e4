The rtl check and the names of array registers (runs rtl-synth12, rtl-units12, rtl-keep12, rtl-map12, rtl-mapfull12, rtl-rename12)
====================================================================================================================================

The rtl check still fails on the full design, while equivalence of the
synthesized and final netlists and gate-level simulation of the bench pass.
This round we looked for the cause on the synthesized netlist, one unit at a
time, and found most of it in the names that synthesis gives the flops of
unpacked arrays. Renaming the array flops of the flow's netlist by element
brings the full design from 11,600 differing registers to 145 and passes the
outputs and SRAM inputs. No RTL or flow change is made yet, and the pending
rows stay open.

The synthesized netlist fails as the routed one does (run rtl-synth12)
-----------------------------------------------------------------------

``make synth`` on commit 0cfccbd took 738 s and gave 165,508 cells with
30,789 flops. We linked the netlist into a database without a floorplan and
ran ``signoff run --only rtl`` on a scratch copy of the configuration whose
``files.odb`` names that database (1,408 s)::

    OPEN  rtl          3 of 6 items passed, 1408 s
        fail outputs: 2 of 314 outputs differ from the RTL: out_bytes[1], out_bytes[2]
        fail registers: 11600 of 30295 registers' next states differ from the RTL: u_back.u_reser.end_reaches_len, ...
        pass clocks: 29916 of 29916 registers' clocks and edges proved equal to the RTL
        pass resets: 29916 of 29916 registers' resets and sets proved equal to the RTL
        fail macros: 80 of 1465 macro inputs differ from the RTL: u_front.u_scan.u_carry.carry_state1.u_macro/ce_in, ...
        note: 1224 registers of the RTL have no partner: u_regs.increment[11][0], u_regs.increment[10][0], ...
        note: 1011 registers of the final netlist have no partner: u_back.u_delta.field_rewritten[0], ...

These are the figures of route-round11d (11,596 of 30,378 registers, 1,223
and 1,010 without partner), so the back end adds nothing and the cause lies
between the RTL and the synthesized netlist.

What the check reads
--------------------

The check writes its own read script into its folder. It reads the RTL with
``read_slang`` and without ``--no-implicit-memories``, then runs
``memory_collect; memory_map``. Every unpacked array therefore becomes a
memory whose words are named by address: ``increment[11][0]`` is bit 0 of
element 11. Our synthesis passes ``--no-implicit-memories`` (since the eighth
round, to keep the kept copies), and slang then builds the array as one
packed vector with element 0 at its top end. The flops take the flat index of
that vector, so ``increment[11][0]`` is the netlist's ``increment[0]``.

For an array of one-bit elements the same name stands for another register.
A two-entry array ``held`` with ``held[0] <= a`` and ``held[1] <= a & b``
synthesizes to (each instance on one line)::

    AND3x2_ASAP7_75t_SL _10_ (.A(a), .B(b), .C(_04_), .Y(_03_));
    DFFHQNx1_ASAP7_75t_L \held[0]$_SDFF_PP0_ (.CLK(clk), .D(_03_), .QN(_00_));

so the netlist's ``held[0]`` holds the RTL's ``held[1]``. The scanner has
such arrays among its unpaired registers (``e_valid``, ``cl_long``,
``cap_first_q``). The check also names the flops behind a submodule's output
port after the parent's net (RTL ``c_count_copy[1]`` against the netlist's
``u_lanes.c_count_copy[1]``). On small designs its pairing by function sorts
all this out. The two-entry example passes (5 of 5 items), and so do three
other small probes: a renamed register without reset behind a submodule
port, flops merged across a submodule boundary, and the two-entry array
feeding a stall that holds both entries and an 8-bit accumulator.

Units one at a time (runs rtl-units12)
--------------------------------------

Each unit was synthesized on its own with the flow's ORFS settings and
checked in the same way.

.. list-table::
   :header-rows: 1

   * - Unit
     - Result
   * - Scanner lanes (``alg_scan_lanes``)
     - PASS, 5 of 5 items
   * - Carry buffer (``alg_carry``)
     - PASS, 6 of 6 items
   * - Capture (``alg_scan_capture``)
     - PASS, 5 of 5 items
   * - Parity sums (``alg_scan_sum``)
     - PASS, 5 of 5 items
   * - Staging writer (``alg_stage_write``)
     - PASS, 5 of 5 items
   * - Scanner with all of the above (``alg_scan``)
     - FAIL, 4,922 of 6,986 registers, 364 of 1,074 outputs, 856 RTL and 717
       netlist registers without partner

Every part of the scanner passes alone, and the scanner fails as a whole. Its
stall (``run``) is formed from the output stage (``e_valid``), the Content-Length
stages and the descriptor queue, and it enables nearly every stage of the
scanner, so one wrongly paired register in that cone leaves most of the
scanner unproved.

Merged flops are not the cause (run rtl-keep12)
-----------------------------------------------

Flat synthesis merges equal flops across the scanner's boundaries (for
example, the scanner's ``a_valid``, ``u_lanes.a_valid`` and
``u_sum.load_a`` become one flop named ``u_sum.load_a``). We synthesized the
scanner again with the keep attribute set on every flop before synthesis, so
that none is merged. It has 7,993 flops instead of 7,519 and still fails::

    FAIL  rtl          4 of 6 items passed, 465 s
        fail outputs: 345 of 1074 outputs differ from the RTL: desc_push, ev_seg_error, rec_valid, run, ...
        fail registers: 4775 of 7142 registers' next states differ from the RTL: cl_long[0], cl_long[1], ...
        note: 683 registers of the RTL have no partner: c_trig_count[1], c_end_count[1], ...

Array flops named as the check reads them (runs rtl-map12, rtl-mapfull12)
-------------------------------------------------------------------------

We synthesized the scanner with implicit memories and mapped every memory to
flops before synthesis (``memory_collect; memory_map`` in a canonicalize step,
as the check reads the RTL). The flops are then named like the check's
(``e_valid[0]``, ``e_cand[0][12]``), and nearly all of the scanner passes::

    FAIL  rtl          5 of 6 items passed, 452 s
        fail registers: 223 of 7759 registers' next states differ from the RTL: desc_sp_line[0], ...
        note: 2 registers of the RTL have no partner: c_trig_odd_pick[0], c_trig_odd_pick[9]

.. list-table::
   :header-rows: 1

   * - Scanner synthesis
     - Registers that differ
     - Outputs that differ
     - Without partner (RTL, netlist)
   * - flow settings (rtl-units12)
     - 4,922 of 6,986
     - 364 of 1,074
     - 856, 717
   * - every flop kept (rtl-keep12)
     - 4,775 of 7,142
     - 345 of 1,074
     - 683, 681
   * - arrays mapped to flops at once (rtl-map12)
     - 223 of 7,759
     - 0 of 1,074
     - 2, 0

The 223 left are the second capture unit's bytes (``u_capture1``, 184), the
body-start sum ``desc_sp_line`` (28) and the output stage's first pick
(``e_pick1``, ``e_pick_copy``, 10), and 96 more registers are undecided. Their
cause is not found.

The full design with the same synthesis (rtl-mapfull12, 820 s, 165,316 cells
and 30,774 flops) passes the outputs and the SRAM inputs, so the pending rows
of those two items would have to go with it::

    FAIL  rtl          5 of 8 items passed, 1424 s
        fail pending/macros: nothing fails under the pending row eslate_alg:rtl:macros: remove the row
        fail pending/outputs: nothing fails under the pending row eslate_alg:rtl:outputs: remove the row
        fail registers: 330 of 31302 registers' next states differ from the RTL: u_front.u_scan.e_pick1[0], ...
        note: 6 registers of the RTL have no partner: u_front.u_scan.e_cand[2][37], u_front.u_scan.e_cand[1][37], ...

.. list-table::
   :header-rows: 1

   * - Full design synthesis
     - Registers that differ
     - Outputs that differ
     - SRAM inputs that differ
     - Without partner (RTL, netlist)
   * - flow settings (rtl-synth12)
     - 11,600 of 30,295
     - 2 of 314
     - 80 of 1,465
     - 1,224, 1,011
   * - arrays mapped to flops at once (rtl-mapfull12)
     - 330 of 31,302
     - 0 of 314
     - 0 of 1,465
     - 6, 0

Of the 330, 184 are again ``u_capture1``'s bytes and 10 the first pick, and
128 are the dispatch's record buffer (``u_front.u_dispatch.b_rec``), which
the scanner's records feed. So what is left sits in the scanner.

We do not take this synthesis into the flow. With implicit memories the
kept copies of an array are merged again, whether or not the memories are
mapped first: two copies written under ``(* keep *) always_ff`` in a generate
loop give 8 flops with ``--no-implicit-memories`` and 4 without it. That is
the merge that the eighth round removed (runs/rtl-check8.rst). The netlist
of rtl-mapfull12 has 15 flops fewer, and 6 flops named after the delta unit's
kept ``lookup_end`` copies against 12 with the flow's synthesis. A fix has to
give the flops of unpacked arrays their RTL names while keeping
``--no-implicit-memories``.

Array flops renamed after the flow's synthesis (run rtl-rename12)
-----------------------------------------------------------------

We kept the flow's netlist of rtl-synth12, with its kept copies, and renamed
the flops and nets of its arrays in a copy of it. The sizes come from the
check's way of reading the RTL (``read_slang`` with implicit memories,
``flatten``, ``memory_collect``), which gives 29 memories with their
``MEMID``, ``WIDTH`` and ``SIZE``. A name at flat index N of an array of S
elements of W bits becomes element S - 1 - N / W, bit N mod W, so
``u_regs.increment[0]`` becomes ``u_regs.increment[11][0]`` and
``u_front.u_scan.e_valid[0]`` becomes ``u_front.u_scan.e_valid[1]``. That
changed 2,007 names in 27 arrays::

    FAIL  rtl          5 of 8 items passed, 1559 s
        fail pending/macros: nothing fails under the pending row eslate_alg:rtl:macros: remove the row
        fail pending/outputs: nothing fails under the pending row eslate_alg:rtl:outputs: remove the row
        fail registers: 145 of 31364 registers' next states differ from the RTL: u_front.u_scan.e_pick1[0], ...
        note: 6 registers of the RTL have no partner: u_front.u_scan.e_cand[2][37], u_front.u_scan.e_cand[1][37], ...

.. list-table::
   :header-rows: 1

   * - Flow's netlist
     - Registers that differ
     - Outputs that differ
     - SRAM inputs that differ
     - Without partner (RTL, netlist)
   * - as synthesized (rtl-synth12)
     - 11,600 of 30,295
     - 2 of 314
     - 80 of 1,465
     - 1,224, 1,011
   * - array names by element (rtl-rename12)
     - 145 of 31,364
     - 0 of 314
     - 0 of 1,465
     - 6, 0

So the names alone account for all but 145 registers, and the netlist's
function is unchanged, because only names changed. Of the 145, 128 are the
dispatch's record buffer (``u_front.u_dispatch.b_rec``), 10 the scanner's
first pick (``e_pick1``, ``e_pick_copy``), 5 the lanes' ``c_field_open`` and
2 the scanner's held records (``h_keep``, ``e_cand[0]``), and 122 registers
are undecided. The second capture unit's bytes, which failed in rtl-map12 and
rtl-mapfull12, pass here. The first pick and its cone are the next place to
look. A rename step of this kind, after synthesis and before the floorplan,
is the candidate flow change. It is not in the flow yet, because the stage
scripts and constraints that name array registers have not been checked
against the new names, and no placement ran on such a netlist.

Not run or not finished
-----------------------

- No RTL or flow change is committed, so the bench, gate-level simulation and
  placement were not run on another netlist. The netlists of rtl-map12,
  rtl-mapfull12 and rtl-rename12 were neither simulated nor placed.
- The check's lists of points also have undecided registers (121 in
  rtl-mapfull12, 122 in rtl-rename12), which are not among those that
  differ. Its report has no note on how they were judged.
- Our own equivalence of the RTL and the scanner's netlist (yosys
  ``equiv_make`` with the flops named after their instances, then
  ``equiv_simple`` and ``equiv_induct``) did not finish. ``equiv_simple`` ran
  for about two hours on the scanner and ``equiv_induct`` passed 11 GB, and
  both were stopped, so there is no own check that stands in for the rtl
  check, and none ran on the full design.
- The front group without the scanner, the back group and the converter
  group were not checked again on this RTL (rtl-groups9 passed them).
