The carry and SIP mends together, brought under the size limit (runs fn-fit15 to fn-fit15c, synth-fit15a to synth-fit15c)
=========================================================================================================================

Merge
-----

The carry mend (carry15.rst) and the SIP short-body mend (sip15.rst) both
edit the scanner and its lanes, but in different places, so the RTL merged
without conflicts. Only the verification notes and the run table needed a
hand merge. On the merge (commit 492acf5) the carry and sip runs pass and
seqmap fails alone, on its own open fault::

    PASS  design       14 of 14 items passed, 12 s
    OPEN  bench        15 of 16 items passed, 85 s
            fail run/test=seqmap: BENCH FAIL 15 errors, after: ERROR at 1001.904 ns (cycle 1127): segment 8 ...
    figures: bench_bytes_per_cycle=15.991 bench_max_latency_cycles=13 bench_parse_fail_latency_cycles=22

The merge synthesized to 151,481 cells without buffers and ties, 1,481 over
the limit and 1,936 above the SIP mend alone (149,545), with 31,060
registers::

    FAIL  size         1 of 2 items passed, 81 s
            fail cells: 1.5148e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned

Its worst setup path without wires also got longer, at +82.8 ps from the
lanes' ``c_trig_hot`` through the open field's sum into ``rb_begin`` (21
levels), against +115.1 ps on the SIP mend and +129.0 ps on the carry mend.

Where the cells went
--------------------

We looked at the carry mend's own logic first. Its reduction of the carried
field sum (four carry-save steps over six terms) is the dispatch's
``reduce_field`` written again, so both now share one function in
``alg_pkg`` (commit 8fa32ee). That changes no logic. The rest of the mend
(the joined tail test, the record's join terms, the lanes' partial rests and
the re-serializer's tail lead) has no part that other logic already
computes. We kept d4e817a's restructured sums, because the smaller count of
41551ab came with a worst path of +6.3 ps and slower paths across the design
(carry15.rst). A scratch mapping of the scanner alone (Yosys and the flow's
ABC script on ``alg_scan`` with its lanes, not in the repository) gave 48,154
cells on main and 49,339 on the merge, so the mend's cost there is logic that
it needs rather than mapping noise.

Change 4 of the size record's reductions (the Content-Length digit pick as a
case on the length) has been in the RTL since commit cc858ba, and the SIP mend
left that pick alone (its short-value test reads the lanes' bytes). Change 2
had not been made. It keeps field text as 4-bit codes, which is all that the
parser reads.

Change
------

Commit 7c2bf7e codes the beat once in stage C (``char_code``: the ten digits,
comma, dot, bar and colon, and ``CODE_NONE`` for every other byte). The two
capture engines then rotate and hold codes instead of bytes, and the field
record, the dispatch's four entries and the converters' input registers carry
92 bits of text in place of 184. The parser takes the codes as they come and
only marks the field's end. The carried record and the Content-Length pick
read the engines' codes directly, so the pack and unpack functions went. We
did not do the re-serializer part of change 2, since its edit texts come from
the formatter and are not on the path that this change touches.

A carried colon now comes back as the colon's code instead of a byte that
fails to parse. Only FTP lines are carried, and no FTP kind takes a colon, so
such a field fails to parse as before (read from the parser's kind checks,
not from a bench case).

Results
-------

Cells are the size check's count without buffers and ties after ``make
NUM_CORES=3 synth``, and the slack is the worst setup slack on clk at the slow
corner of ``make unit-paths`` on the synthesized netlist, without wires. The
bench columns are from ``signoff run --only design,bench``.

.. list-table::
   :header-rows: 1

   * - Runs
     - Commit
     - Bench
     - Cells
     - Registers
     - Worst path without wires
   * - synth-sip15 (sip15.rst)
     - b9128ac (SIP mend)
     - carry and seqmap fail
     - 149,545
     - 31,009
     - +115.1 ps, ``open_len_x`` into ``e_cand``
   * - fn-fit15, synth-fit15a
     - 492acf5 (merge)
     - seqmap fails
     - 151,481 (over)
     - 31,060
     - +82.8 ps, ``c_trig_hot`` into ``rb_begin``
   * - fn-fit15b, synth-fit15b
     - 7c2bf7e (codes)
     - seqmap fails
     - 144,857
     - 30,324
     - +124.6 ps, ``c_en_before`` into ``e_cand``
   * - fn-fit15c, synth-fit15c
     - 8fa32ee (shared sums)
     - seqmap fails
     - 144,097
     - 30,324
     - +123.6 ps, ``c_trig_odd_pick`` into ``rb_begin``

Every bench run gave 15.991 bytes a cycle, a latency of 13 cycles and 22
after a failing field. The registers fell by 736, which is 92 bits in each of
the two engines, the four dispatch entries and the two converter inputs. The
rest of the saving was not split by unit. We expect most of it in the
engines' four rotations each and the parser's character compares, which now
work on half the bits.

Commit 8fa32ee changes no logic, yet its synthesis counted 760 cells fewer
than 7c2bf7e's, and its worst path moved to another kind. That is the spread
of one synthesis against the next, so the margin of 5,903 cells under the
limit matters more than the exact saving. The worst paths without wires on
8fa32ee::

   123.6  22 lvls      7 ends  u_front.u_scan.u_lanes.c_trig_odd_pick[*] -> u_front.u_scan.rb_begin[*]
   127.9  21 lvls      5 ends  u_front.u_scan.rb_begin[*] -> u_front.u_scan.rec_reg[*]
   131.6  20 lvls      1 ends  u_back.u_reser.edit_mem[*] -> u_back.u_reser.steer_lead[*]
   132.8  21 lvls      8 ends  u_front.u_scan.rb_pick_w0 -> u_front.u_scan.rec_reg[*]

Not checked
-----------

No layout was built from these netlists, so the slack with wires is not
known. Coverage and mutants were not run, because the seqmap run still fails
on its open fault. The re-serializer's part of change 2 was not made, and
no bench case carries a colon in an FTP field.
