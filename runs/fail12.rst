Latency after a field that does not parse (run fail12)
======================================================

Cause
-----

On commit 0cfccbd the ftp run gave ``parse_fail_latency_cycles`` 22 against
the bound of 14. Round 11 (runs/round11.rst, Throughput and parse-fail
latency) split the worst segment's wait: 5 cycles from its last beat to the
descriptor push, 3 to the record in its converter, 6 in the parser to the
failing summary, 2 to the finalize issue, 5 in the finalize and 1 at egress.
The finalize waits for the summary of every record of its segment, so a field
that fails near the end of a segment holds the segment for the whole trip
through the dispatch and the parser. A segment without records issues 2
cycles after its push and leaves after 13 cycles, which a scratch build
without FTP records confirmed on the same run.

Change
------

We form the parse verdict in the scanner and take failing FTP records out of
the pipeline before they reach a converter.

* ``alg_scan_verdict`` tests a record's text at once against the field rules
  of the specification for all eight kinds: the characters that the kind
  takes, no empty part, five commas or three dots, at most one port mark after
  the address, three digits for a byte and five for a port, and the ranges.
  It reads the 4-bit character codes of the first waiting record, which are
  formed from both capture engines' registers and picked by a register of
  their own.
* The record carries the verdict (``fails``) and its text as 4-bit codes. The
  parser read only those codes, so its character, terminator and range checks
  and its early fail report from the later stages are gone, and a converter
  rejects a failing field as it takes it.
* A failing FTP record is dropped as the dispatch takes it. The dispatch voids
  its buffer entry in the next cycle, moves the tail back over it and counts
  it as handed. The scanner takes drops before the push off the descriptor's
  ``num_fields`` and ``first_cancel``, and a drop in the push cycle or the
  cycle after reaches the dispatch with the last beat's record count. The
  delta unit counts ``num_dropped`` in ``FIELDS_UNCHANGED``.
* A record is dropped only into an empty dispatch buffer, so drops and
  hand-offs stay in record order, and only while its descriptor's count can
  still be corrected. The specification (Latency and throughput) lists the
  records that are not dropped.

The late drop in the cycle after the push only picks between descriptor
counts and validity flags formed for both outcomes, so the verdict is the last
logic in front of the descriptor registers.

Results
-------

The bench figures are from ``signoff run --only design,bench`` on each commit
(e86e4c9 and ff612cf had the ftp and workload runs of a scratch build only).
The cells are from ``make synth`` on two threads and the size check's count
without buffers and ties, and 0cfccbd's synthesis (fail12-base) was run the
same way from its RTL. The path column is the worst no-wire setup slack of the
unit path report (``flow/unit_paths.tcl`` on the synthesized netlist).

.. list-table::
   :header-rows: 1

   * - Commit
     - parse_fail_latency_cycles
     - max_latency_cycles
     - bytes_per_cycle
     - Cells
     - Worst path without wires
   * - 0cfccbd (before)
     - 22
     - 14
     - 15.66
     - 148,228
     - +146.2 ps, scanner ``body_start`` into ``body_le_len``
   * - 79fa0ac (drop, verdict on bytes)
     - 14
     - 14
     - 15.66
     - 150,028 (fails the bar of 150,000)
     - not measured
   * - 1bbadf3 (verdict carried, codes in the records)
     - 14
     - 14
     - 15.66
     - 146,922
     - -30.9 ps, ``e_pick_copy`` into the dispatch's ``out_first_cancel``
   * - ff612cf (late drop picks)
     - 14 (scratch build)
     - 14 (scratch build)
     - 15.66 (scratch build)
     - 147,501
     - +9.8 ps, ``e_code_eng`` into ``out_num_fields``
   * - e86e4c9 (codes of both engines)
     - 14 (scratch build)
     - 14 (scratch build)
     - 15.66 (scratch build)
     - 146,960
     - +47.2 ps, capture byte into ``out_num_fields`` (23 levels)
   * - acaee9a (verdict reduced as trees)
     - 14
     - 14
     - 15.66
     - 147,502
     - +72.2 ps, capture byte into ``out_num_fields`` (23 levels)

A scratch copy of the bench that prints each segment's latency gave these on
the 27 measured segments (0, 16 and 48 bytes after the field) and the six
checked ones (64 and 80 bytes after). Each cell gives the latency before
(0cfccbd) and after (e86e4c9, the same on 79fa0ac).

.. list-table::
   :header-rows: 1

   * - Field
     - 0 after
     - 16 after
     - 48 after
     - 64, 80 after
   * - ``PORT 10,0,0,1a,4,1``
     - 1, 1
     - 17, 14
     - 15, 13
     - 14, 13 and 13, 13
   * - 227 with ``1x``, EPRT with ``:``
     - 18, 14
     - 17, 14
     - 15, 13
     - 14, 13 and 13, 13
   * - PORT octet 256, PORT with five numbers
     - 21, 14
     - 20, 14
     - 18, 13
     - not sent
   * - PORT port byte 256, PORT with seven numbers, 227 number 300, EPRT
       port 65536
     - 22, 14
     - 21, 14
     - 19, 13
     - not sent

The PORT segment with nothing after the field counts from the cycle after the
segment before it leaves, so its latency is 1 in both.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench, 12 runs (acaee9a)
     - PASS, 16 of 16 items
   * - The 12 runs built with Verilator's ``--assert`` (scratch build of
       e86e4c9, with the bench's own files)
     - every run ends in BENCH PASS and no assertion fails
   * - Verdict against the model's ``parse_field`` (scratch harness, not
       committed)
     - 300,000 texts of the eight kinds (valid ones, edits of them and random
       strings, 249,280 of them failing), no difference on acaee9a
   * - Size (``--only size``)
     - PASS, 147,502 cells without buffers and ties against 150,000 (726
       fewer than 0cfccbd)
   * - Coverage (``--only coverage``, e86e4c9)
     - PASS, 99.74% of lines and 99.09% of branches, and no new line or branch
       among the ones not reached
   * - Goals (``--only design,bench,goals``, 890eb0d)
     - ``bench_parse_fail_latency_cycles`` 14 passes (at most 14). The check
       fails because its pending row has no miss under it now, and on
       ``bench_bytes_per_cycle`` 15.66 against 16, which stays pending
   * - Mutants (``--only mutants``, acaee9a)
     - PASS, 30 of 30 over all modules and 16 of 20 in control logic (17 of
       20 before), 1,481 s on two cores, with one new survivor (below)

Timing without wires
--------------------

The verdict sits between the first waiting record's registers and the
descriptor counts of the dispatch, because a drop in the cycle after the push
must still reach them. On 1bbadf3 this path was the worst of the netlist by
far::

   -30.9  30 lvls      5 ends  u_front.u_scan.e_pick_copy[*] -> u_front.u_dispatch.out_first_cancel[*]
   -16.6  31 lvls      1 ends  u_front.u_scan.e_pick_copy[*] -> u_front.u_dispatch.valid_q

Three steps shortened it. On ff612cf the late drop only picks between counts
and validity flags formed for both outcomes. On e86e4c9 the record's engine
has a register of its own for the code select, and both engines' texts are
encoded from their registers before the pick. On acaee9a the verdict's tests
are reduced as trees, which takes the verdict mapped alone from 651 to 608 ps.
The figures of e86e4c9 were::

    47.2  23 lvls      4 ends  u_front.u_scan.u_capture1.g_byte[*].value[*] -> u_front.u_dispatch.out_num_fields[*]
    59.8  17 lvls     14 ends  u_front.u_scan.u_lanes.c_trig_odd_pick[*] -> u_front.u_scan.eng_nsum[*]

On acaee9a the path is still the worst one without wires, by 11 ps, and its
slack is 74 ps less than that of 0cfccbd's worst path::

    72.2  23 lvls      5 ends  u_front.u_scan.u_capture0.g_byte[*].value[*] -> u_front.u_dispatch.out_num_fields[*]
    82.8  25 lvls      5 ends  u_front.u_scan.e_code_eng -> u_front.u_scan.open_drops[*]
    83.5  18 lvls      1 ends  u_front.u_scan.cl_value[*] -> u_front.u_scan.body_le_len

The other paths of the two netlists differ too (0cfccbd's worst is +146.2 ps,
the same kind of scanner path is +83.5 ps here), because the mapper trades
slack for area on the paths that are not critical, so the figures compare
the depth of the new path and not the netlists.

Not run or not met
------------------

The mutant check on acaee9a kept the three survivors of earlier rounds
(``body_le_len``, the ``wb_valid`` entry, ``c_go & dec_now``) and found a new
one: ``fresh`` stuck at 1 in ``~last_push | fresh``, which lets the scanner
drop a record of a segment already pushed after the one cycle in which the
dispatch still corrects its count. No case has a second failing record in a
segment's last beat. A scratch copy of the ftp case with one more segment, a
16-byte filler and then ``229 (|||1a|)`` CR LF and ``229 (|||6a|)`` CR LF so
that both lines end in the 64-byte segment's last beat, passes on acaee9a.
On a scratch build of that mutant the case fails: the scanner's assertion
that a drop after the push comes in the first cycle fires, and with
assertions off the next segment's summary is taken for this one (segment 48's
third beat and checksum differ from the model). The testbench is not ours to
change, so the case is not added.

Not checked here:

* Timing with wires. The verdict's path from the capture registers to the
  dispatch's descriptor counts is the worst path of the netlist without wires
  (+72.2 ps against +146.2 ps for the worst path of 0cfccbd), and
  placement ran for neither netlist. It crosses from the scanner into the
  dispatch, so it needs the placed figure before it is merged.
* Gate-level simulation, equivalence, the rtl check and every layout check,
  which need a netlist and a layout of this RTL.
* A SIP field that does not parse is not dropped. It is now rejected as its
  converter takes it, but no run measures its latency.
* The records that the scanner does not drop (the second record of a last
  beat, a busy dispatch) are in no case, so their latency is not measured.
* The verdict's check against the model is a scratch harness outside the
  repository, and the project has no bench of the verdict alone.
* The architecture review that the plan asks for when the architecture
  changes was not held, so the design review has no row for the parse verdict
  in the scanner.

Placement of the merged RTL (run place-integ12)
-----------------------------------------------

The branch was merged with the throughput change (runs/thru12.rst) and the
delta unit's rule fixes, and the merged RTL was placed through ``make place``
on four threads (146,950 cells without buffers and ties in the size check)::

    setup WNS -152.4 ps, TNS -47912.1 ps (slow corner, placement parasitics)
    -152.4   20     u_front.u_scan.u_lanes.c_trig_hot[0]$_DFF_P_/QN              u_front.u_scan.p_slot[0]$_DFF_P_/D
    -149.9   24     u_front.u_scan.look_init[6]$_SDFFCE_PP0P_/QN                 u_front.u_scan.u_lanes.c_end_lane[7]$_DFF_P_/D
    -143.8   16     u_front.u_scan.c_resume$_SDFF_PP0_/QN                        u_front.u_scan.rb_open_n[2]$_SDFF_PN0_/D

place-round12 had placed the RTL before this branch at -4.4 ps, and every one
of the worst paths now lies in the scanner and its lanes, so the verdict was
taken out of the merge again (the revert of the merge). The ftp run's last
case, two failing 229 lines that end in one beat, was added at the same time
for a mutant of this branch, and on the branch it gave 19 cycles, because
only the first failing record of a beat is dropped.
