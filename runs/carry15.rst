A tail taken and trimmed again (runs fn-carry15 and synth-carry15)
==================================================================

Cause
-----

On commit 3db978f the carry run failed with 19 errors, all on segments that
take a tail and end inside the same line. The scanner's carry test at the
segment end needed a line start inside the segment's own beats
(``next_ls_valid``), but the open line of such a segment starts in the tail
that it took. The segment passed whole, so flow 991's second segment left as
``227 Enter`` and its 227 reply got no binding request::

    ERROR at 32996.125 ns (cycle 37116): segment 1705 (record 1705, flow 991) beat 1:
      got 0000007265746e45203732320000a81c, expected 0000000000000000000000000000d7b1

Change
------

Commit 41551ab joins the tails. Where the segment spliced a tail and has no
line start of its own, its new tail is the old tail followed by its whole
payload, and the carry test takes that length against 64. The record takes
its line start in front of the payload, adds the old tail's sum to its tail
and prefix sums, keeps the prefix of a field that began in the old tail and
makes up that field's sum, and holds a carried done record as the line's
field. The lanes carry a keyword prefix or a 229 opener that the payload
continues without completing it. The re-serializer copies the joined tail
from the old tail in the tail buffer and then from staging at the header's
end. Commit cac5cb9 adds five such lines to the carry run (flows 1016 to
1020), and commit d4e817a shortens the record's field sum and the carry test,
which 41551ab had put on the longest paths of the synthesized netlist.

Results
-------

The bench rows are from ``signoff run --only design,bench``, and the cells
are the size check's count without buffers and ties on ``make NUM_CORES=3
synth``. The slack is the worst setup slack on clk at the slow corner without
wires on that netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Carry run
     - Other runs
     - Cells
     - Worst slack without wires
   * - fn-base15, synth-base15
     - 3db978f
     - 19 errors
     - sip (29) and seqmap (15) fail
     - 149,625
     - +131.3 ps, ``e_cand[1][95]``
   * - fn-try15, synth-carry15a
     - 41551ab
     - passes
     - as before
     - 149,634
     - +6.3 ps, ``rb_pick_w1`` into ``rec_reg`` (field sum, 26 levels)
   * - fn-carry15b, synth-carry15b
     - d4e817a
     - passes, with flows 1016 to 1020
     - as before
     - 150,710 (over 150,000)
     - +129.0 ps, ``e_cand[1][82]``

The figures did not move (15.991 bytes a cycle, 13 cycles, 22 after a
failing field), and the runs took 61 s in all against 54 s on 3db978f.

The netlist of 41551ab is smaller and slower everywhere. Paths that the
change does not touch lost 100 to 150 ps with it, among them the delta
unit's ``stage2_dabble`` into ``stage3_bcd`` (+212.0 ps on 3db978f, +64.3 ps
on 41551ab, +228.9 ps on d4e817a). At the timing of 3db978f the mend costs
about 1,085 cells (51 of them registers), which leaves the design 710 cells
over the size limit. A generic-gate synthesis of the units alone (Yosys
``abc -g``, scratch) puts about 1,180 gates of the increase in the scanner's
own logic, 480 in the lanes and 260 in the re-serializer.

Scratch cases of 227, 229, PORT and EPRT lines cut three and four ways at
every byte, with 20- to 32-byte headers, back to back, drained and behind
other flows, and with random keyword pieces passed on 41551ab and d4e817a and
failed on 3db978f where they were run. Scratch builds that each drop one part
of the mend failed the carry run (commit cac5cb9 lists them).

Not checked
-----------

No layout was built from either netlist, so the slack with wires is not
known. The size is over its limit on d4e817a, and no saving has been made
for it.
