The rtl check with array names by element and the first pick's codes (runs rtl-base13, rtl-rename13, rtl-codes13, rtl-retimed13)
==================================================================================================================================

The rtl check on the synthesized netlist failed mostly because synthesis
with ``--no-implicit-memories`` names the flops of unpacked arrays by flat
index, while the check names them by element (runs/rtl-check12.rst). The
rename is now a step of synthesis, and a second step keeps the state codes of
the scanner's first pick. On make's own synthesis the check goes from 11,600
differing registers to 135, with outputs and SRAM inputs passing, and every
difference left comes through six RTL registers that synthesis replaces by
constants.

Array names by element (runs rtl-base13, rtl-rename13)
------------------------------------------------------

After ORFS synthesis, ``flow/array_sizes.tcl`` reads the RTL with implicit
memories (``proc -norom; flatten; memory_collect``), which gives 29 memories
with their width and size, and ``flow/array_names.py`` renames every flop and
net of those arrays from ``1_2_yosys.v`` into ``1_synth.v``. A name at flat
index N of an array of S elements of W bits becomes element S - 1 - N / W,
bit N mod W. The step stops on a name past the array's size, an array that
does not start at address 0, or a new name that is already in the netlist,
and each of these three was seen to stop it on a small bad netlist. It renamed
1,645 names in 27 arrays (2,014 occurrences), and two arrays
(``cap_resume_q``, ``cap_preload_q``) have no flops in the netlist.

Only names change. Mapping the element names back to flat indices with the
inverse formula gives a file byte for byte equal to ``1_2_yosys.v``, and the
55 ports, the 11 SRAM instances and the 29,342 flops outside the arrays keep
their names. No stage script, SDC or project script names an array register
(we searched ``flow/``, ``constraints/``, ``scripts/``, ``eco/`` and the
configurations for every array's name).

Run rtl-base13 renamed the base commit's netlist from the layout build and
gave 145 of 31,383 registers, as rtl-rename12 did by hand. Run rtl-rename13 is
``make synth NUM_CORES=2`` on a220745 (603 s), linked into a database without
a floorplan and checked with ``signoff run --only rtl -j 2`` on a scratch copy
of the configuration that names it::

    FAIL  rtl          5 of 8 items passed, 1017 s
        fail pending/macros: nothing fails under the pending row eslate_alg:rtl:macros: remove the row
        fail pending/outputs: nothing fails under the pending row eslate_alg:rtl:outputs: remove the row
        fail registers: 145 of 31383 registers' next states differ from the RTL: u_front.u_scan.e_pick1[0], u_front.u_scan.e_pick1[1], u_front.u_scan.e_pick_copy[10], ...
        note: 6 registers of the RTL have no partner: u_front.u_scan.e_cand[2][37], u_front.u_scan.e_cand[1][37], u_front.u_scan.c_trig_odd_pick[0], ...

The 145 are the first pick ``e_pick1`` and eight of the twelve bits of its
copies ``e_pick_copy`` (10, which differ), the dispatch's record buffer
``b_rec`` (128), the lanes' ``c_field_open`` (5), ``e_cand[0][37]`` and
``h_keep[37]``. The second capture unit's bytes and ``desc_sp_line``, which
failed in rtl-map12, pass.

The first pick's codes (run rtl-codes13)
----------------------------------------

``e_pick1`` is a two-bit register without a reset that is loaded with 1 or 2
and steers the pick copies. Yosys takes it for a state machine with the two
codes 01 and 10 and no reset state, and recodes it one-hot, so that the
netlist's ``e_pick1[0]`` stands for the RTL's value 2 and the codes 00 and 11,
in which the register powers up, have no counterpart. The synthesis log of a
probe with the flow's read shows it::

    Extracting FSM `\u_front.u_scan.e_pick1' from module `\eslate_alg'.
      found state code: 2'10
      found state code: 2'01
    Recoding FSM `$fsm$\u_front.u_scan.e_pick1$25380' from module `\eslate_alg' using `auto' encoding:
      10 -> -1
      01 -> 1-

The four other state machines that synthesis recodes have a reset state and
pass. The differing copy bits are exactly those whose hold value decodes
``e_pick1``. A small design with the same pattern, recoded in the same way,
passes the check (5 of 5 items), so the check can pair such a register, but
on the full design it does not. We did not find out why.

``flow/fsm_codes.tcl``, sourced by ORFS after the RTL is read
(``SYNTH_CANONICALIZE_TCL``), extracts the state machines on a copy of the
design and marks every one without a reset state with ``fsm_encoding none``.
It marks only ``e_pick1``. This changes the netlist's logic: ``make synth`` on
76d8596 (596 s) gave 164,916 cells against 166,079 and the same 30,817 flops,
the difference being ABC's mapping of the changed logic::

    FAIL  rtl          5 of 8 items passed, 1224 s
        fail registers: 135 of 31383 registers' next states differ from the RTL: u_front.u_dispatch.b_rec[0], ...
        note: 6 registers of the RTL have no partner: u_front.u_scan.e_cand[2][37], u_front.u_scan.e_cand[1][37], ...
        note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

Registers replaced by constants (run rtl-retimed13)
---------------------------------------------------

The six RTL registers without a partner have no reset and a constant input,
so synthesis replaces each by its constant. They are
``u_lanes.b_last_piece[15]`` (``~|(ls >> 16)`` of a 16-bit ``ls``),
``bb_ls_hot[0]``, ``c_trig_odd_pick[0]`` and ``[9]``, and bit 37 of the
candidates ``e_cand[1]`` and ``e_cand[2]``, the ``tfp_sub`` field that both
take as 1. In the RTL they power up at any value and hold the constant from
the first clock on. The 135 registers left read them: ``c_field_open`` reads
``b_last_piece[15]``, ``h_keep[37]`` and ``e_cand[0][37]`` read the candidates'
``tfp_sub``, and the 128 bits of ``b_rec`` are each record's field sum and its
carry, which subtract the first pick's ``fp`` when ``tfp_sub`` is set.

A small design with one such register passes the check, so here too the check
copes on a small design and not on the full one. A keep attribute on the
register's block does not stop yosys from replacing it (``Setting constant
1-bit at position 1 on $driver$last``), so the flow has no plain way to keep
these registers.

Run rtl-retimed13 checked the netlist of rtl-codes13 again with a scratch
configuration that lists the six under ``[[retimed]]``. The register item
then passes, but 134 of the registers that it leaves to the random runs
never changed in them, so it is no proof, and we did not put the entry into
the configuration::

    FAIL  rtl          7 of 10 items passed, 1711 s
        fail pending/registers: nothing fails under the pending row eslate_alg:rtl:registers: remove the row
        note: behind [[retimed]], and never changed in the random cycles: u_front.u_dispatch.b_rec[0], ... and 129 more
        note: not a full proof: 247 of 95134 compare points rest on 20000 random cycles (u_back.u_delta.stage4_seq[19], ...)

The plain fix is in the RTL, where these six registers hold constants. That
is for the RTL owners, and we did not change it.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Registers that differ
     - Outputs that differ
     - SRAM inputs that differ
     - Without partner (RTL, netlist)
   * - as synthesized (rtl-synth12, 0cfccbd)
     - 11,600 of 30,295
     - 2 of 314
     - 80 of 1,465
     - 1,224, 1,011
   * - renamed by hand (rtl-rename12, 0cfccbd)
     - 145 of 31,364
     - 0 of 314
     - 0 of 1,465
     - 6, 0
   * - flow's rename (rtl-rename13, a220745)
     - 145 of 31,383
     - 0 of 314
     - 0 of 1,465
     - 6, 0
   * - flow's rename and first pick's codes (rtl-codes13, 76d8596)
     - 135 of 31,383
     - 0 of 314
     - 0 of 1,465
     - 6, 0
   * - the same with the six under ``[[retimed]]`` (rtl-retimed13, 76d8596)
     - 0 of 31,383, 134 never moved in the random runs
     - 0 of 314
     - 0 of 1,465
     - 6, 0

Not run or not finished
-----------------------

- The netlists of rtl-rename13 and rtl-codes13 were neither simulated at gate
  level nor placed, and the main configuration still names the layout of
  route-round11d, whose netlist predates both steps.
- The check's undecided registers (127 in rtl-rename13, 112 in rtl-codes13,
  most of them ``cl_cand0``, ``cl_cand1`` and the candidates) rest on its
  random runs and are not among those that differ.
- Why the check pairs a recoded first pick and constant registers on small
  designs and not on the full one is not found, and we have no own check that
  stands in for it on the full design.
- The canonicalize hook finds state machines on the design before it is
  flattened, so one that yosys finds only across a module boundary would not
  be marked. We did not compare its list with the flattened synthesis.
