Carry cost at egress (runs fn-base17 to fn-claim17, synth-claim17)
=================================================================

Cause
-----

Every held ingress cycle in the carry windows was a lost egress cycle. We
counted the re-serializer's steering state in each cycle of the window with a
scratch copy of the testbench (not committed). The scratch case had 550
segments on 16 flows, each ending inside a 227 reply with a tail of 24 to 56
bytes and 100 to 200 letters a filler line. On main (37f4091) it held
``in_ready`` for 3,721 cycles, where 550 trims and 518 takes allow 2,622::

    PROBE cycles 19803 held 3721 push 15756 | tailcopy 1475 body 15790 | wait tail 2474 | tail reads 491

Of those cycles 1,475 were tail copy passes and 2,474 were passes waiting for
a taken tail, about five for each of the 491 reads from the tail macros.
A taken slot was read only once its segment was steering and once the
trimmed beats of the segment ahead had left the merge stage, because those
beats were captured in the one tail buffer. The splice pass then waited for
the two row reads and their capture.

The workload run lost two egress cycles in each of its 24 groups, one for the
tail copy and one in which the splice pass of the back-to-back taker waited
while the last trimmed beat was in the pick stage. The backlog of those 48
cycles reached ``in_ready`` for 10 cycles, hence 15.991 bytes a cycle.

Change
------

* Commit 52284a6 reads the queued segment's slot while the steering segment
  moves through its payload, once that segment no longer needs the buffer
  (prepass done, no tail piece in the edit queue, no joined tail) and no tail
  write is in flight. The buffer is then claimed, and the steering segment's
  trimmed beats go to the macros only. A slot that the steering segment will
  write is not read ahead.
* Commit b3c4985 lets the tail shift take a beat in the merge stage ahead of
  its capture, and counts a trimmed beat in the pick stage in the slot match.
* Commit 511eb14 mends a fault of 52284a6. A read ahead in the cycle in which
  the queued segment starts set the claim for the new steering segment, whose
  trimmed beats then missed the buffer, and a successor of its flow and
  direction spliced the slot's old content::

      ERROR at 5589.144 ns (cycle 6287): segment 272 (record 272, flow 1009) beat 1:
        got 2c3134322c303145203732320000450b, expected 2c3134322c30312054524f500000450b

  The bench passed on 52284a6 and b3c4985 (fn-ahead17, fn-bypass17). Only a
  scratch random carry case found it, in 3 of 16 seeds.

Commit 460bb9f merges the carry-cost window of h17-bench, which held
``in_ready`` for 776 cycles against 600 on 3c66077.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - main (37f4091)
     - 511eb14 with the merged cases
   * - Workload bytes_per_cycle, max_latency_cycles
     - 15.991, 13 (fn-base17)
     - 16.000, 13 (fn-claim17)
   * - Carry window, 30% PORT carries (held, allowed)
     - 619 of 875 (fn-base17)
     - 159 of 875 (fn-claim17)
   * - Carry window, every segment in a 227 reply (held, allowed)
     - 776 of 600 on 3c66077 (fn-h17-carry)
     - 335 of 600 (fn-claim17)
   * - Scratch, 227 tails of 24 to 56 bytes (held, allowed)
     - 3,721 of 2,622
     - 1,264 of 2,622
   * - Scratch, 30% PORT carries (held, allowed)
     - 381 of 713
     - 36 of 713
   * - Scratch, middle segment trimmed again (held, about allowed)
     - 2,504 of 2,270
     - 1,539 of 2,270
   * - Cells without buffers and ties
     - 144,097 (synth-fit15c)
     - 145,216 (synth-claim17; 145,635 on b3c4985, synth-bypass17)

Bench (``signoff run --only design,bench``): on main and on b3c4985 every run
passes but seqmap (fn-base17, fn-bypass17). With the merged cases (fn-merge17,
fn-claim17) the sip run fails too, on the SIP cases of the merged branch and
under its own pending row, and the carry run passes, so its pending row and
the ``bench_bytes_per_cycle`` row go. The goals check passes
``bench_bytes_per_cycle`` without its row (fn-goals17, fn-claim17). The 16
scratch random carry seeds and the scratch cases above pass on 511eb14.

Timing without wires (``make unit-paths`` on synth-claim17, slow corner, bound
+150 ps): the re-serializer's worst path is +111.3 ps (``steer_half`` to
``word_after_read``, 18 levels). The only new logic under the bound is the
slot match (``edit_mem`` to ``slot_hit_late``, +145.0 ps, 20 levels). The
design's worst is the scanner's +80.5 ps, which the change does not touch.

Open and not checked
--------------------

No bench case catches the fault of 52284a6. Random carry mixes added to the
carry run with seven seeds did not meet its timing, so none was committed.

Not run: mutants, coverage, gatesim, equivalence, placement and every later
stage. The README's bench and size rows still give the figures of fn-fit15c.

Trims without takes (scratch probe-trim17, fn-trim17a)
------------------------------------------------------

The record above counted a trim's copy passes, one for each 16 bytes of its
tail or part of them, as its cost, so a trim with a tail of more than 16 bytes
looked dearer than the specification's one cycle when no take paid for it. We
built a scratch copy of the testbench (not committed) that sends
back-to-back windows of 120 trims each, every segment on its own flow and
direction so that nothing takes a tail inside the window, and counts the
steering passes. On 511eb14's RTL none of these windows held ``in_ready``,
whatever the tail::

    PROBE cycles 3575 held 0 out 3039 | body 3038 tail 464 trims 116 idle 62 wait 11

That window had tails of 49 to 64 bytes and 464 copy passes. The copy passes
take the egress cycles of the bytes that the trimmed segment no longer sends,
so a trim costs only the part of the copy's last pass that the shorter output
does not free, which is at most one cycle. The take then sends the tail's
bytes, up to four beats, which is the specification's cost of a take. No RTL
change is needed, and none was made.

The one-cycle rounding shows where a segment's whole payload is the tail. A
segment with a 40-byte header and a tail of 1 to 8 bytes past a multiple of 16
takes one cycle more at egress than at ingress, and one of 9 to 16 bytes past
it takes none. Those windows held ``in_ready`` for 32 to 70 cycles against
120, and longer tails held it no longer. The same windows with complete filler
lines in place of the cut replies held it for none.

.. list-table::
   :header-rows: 1

   * - Scratch window, 120 trims and no take (held, allowed)
     - Tails 1 to 16
     - 17 to 32
     - 33 to 48
     - 49 to 64
     - 1 to 64
   * - Payload of 60 to 570 bytes, four seeds
     - 0 of 120
     - 0 of 120
     - 0 of 120
     - 0 of 120
     - 0 of 120
   * - Payload of 1 to 60 bytes and the tail, one seed
     - 0 of 120
     - 0 of 120
     - 0 of 120
     - 0 of 120
     - 0 of 120
   * - Payload that is only the tail, three seeds
     - 61 to 70 of 120
     - 56 to 61 of 120
     - 46 to 60 of 120
     - 32 to 43 of 120
     - 43 to 63 of 120

A short segment sent right behind a trim with a tail of 8, 16, 17, 32, 33, 48,
49 or 64 bytes left within 13 cycles, so the copy passes overlap its own
finalize. A scratch random carry mix (one to 40 flows, tails of 1 to 64 bytes,
a quarter of the takes trimmed again, some tails dropped for a lost segment,
a back-to-back window of 400 segments and then 300 with egress stalls and
binding latencies of up to 30 cycles) passed the model's check in all 16
seeds, and its windows held ``in_ready`` for 699 to 999 cycles against 1,153
to 1,406 allowed.

A second scratch mix of 16 seeds with short segments (payloads of 0 to 80
bytes and two fifths of the takes trimmed again) passed in 15 seeds, and its
windows held ``in_ready`` for 942 to 1,164 cycles against 1,118 to 1,410. In
seed 8 one 227 field was found and counted in ``FIELDS_UNCHANGED``, and it got
no binding request and no pinhole::

    ERROR at 8337.043 ns (cycle 9378): pinhole 440 to 440 missing: the first is flow 600 kind 2 addr 0a58b8f4 port 54333
    ERROR at 11446.765 ns (cycle 12876): 1 binding requests never sent: flow 600 dir 0 kind 2 addr 0a58b8f4 port 54333

The output bytes matched, because the scratch NAT answers with the address and
port that it was asked. We cut the case down to five segments, and it fails
with idle time between them too:

#. flow 600, ``NOOP`` CR LF ``227 Entering Passive Mode (10,88,184,244,212,61``,
   trimmed inside the field,
#. flow 600, ``)``, trimmed again with the field done,
#. flow 605, ``PORT 10,89,239,133,144,48`` CR, trimmed with its field done and
   its CR seen,
#. flow 600, ``.`` CR, trimmed again with its CR seen,
#. flow 600, LF and a PORT line, which takes the tail.

It fails in the same way with the field's ``)`` in the first segment and the
dot and the CR in two more, the other flow's trim coming before the CR. It
passes when the other flow's tail does not end in CR, when flow 600's last
piece does not end in CR, or when ``).`` CR comes in one segment ahead of the
other flow's trim. So a segment trimmed again whose piece ends in CR, behind
another flow's trim whose tail ends in CR after a done field, loses its done
field. The fault is on the scanner's side of
the carry, not in the re-serializer, and it is not mended here. The carry
run now holds it (runs/bench17b.rst, Done fields behind another flow's trim).

The bench runs fn-trim17a on 86430b0 and fn-trim17b on 7ab9a61 give the
figures of fn-claim17. Every run passes but seqmap and sip, which fail on
their known faults under their own pending rows. Synthesis and the unit paths
were not run again, because the RTL did not change.

Commit 4642720 merges the random carry mix of h17-bench2 (bbea70c) into the
carry run, which passes with it (fn-trim17c). That branch had no trim-only
window yet. Every other run gives what it gave on fn-trim17a, and the runs
take 54 s in all, over the bench's 40 s.

Done field lost behind another flow's trim (probe-lost, fn-lost2, synth-lost)
-----------------------------------------------------------------------------

A scratch copy of the testbench with a monitor on the carry record (not
committed) showed that the field was lost at the carry of flow 600's fourth
segment, which was written with the field length 24, so its successor
released the field as unparsable::

    PROBE 1629 DGO flow 605 h01 0 hbad 0 hbadnow 0 done_load 0 xhold 01 co 1
    PROBE 1665 DGO flow 600 h01 1 hbad 0 hbadnow 1 done_load 0 xhold 00 co 0
    PROBE 1666 DGO flow 600 h01 0 hbad 1 hbadnow 1 done_load 1 xhold 00 co 1
    PROBE 1667 RB flow 600 slot 2 done 1 cr 1 phase 3 n 24 fo 27 pickq 1

The held record's CR test (``h_01``, "the byte after a CR delimiter is still
to come") and its result (``h_bad``) are single registers in stage D. Flow
605's PORT field, held at its CR at the segment's end, left ``h_01`` set, and
the next beat of any segment then set ``h_bad``, which only a new hold clears.
A segment that resumes a done record and is trimmed again before the LF
(``done_hold``) took the record's badness for its carry from ``h_bad_now``,
so it took another flow's stale result. The candidate record in stage E
already used the done record's own test (``d_bad``) in that cycle, which is
why the field was whole when its LF came in the same segment. The fault needs
the last held record in the scanner to be a PORT or EPRT field held at its CR
at a segment end, of any flow, ahead of the done record's resume. The 229 form
of seed 12 is the same fault, with the other flow's trim between the field's
end and the lone CR.

Commit db4707c loads the carry's flag as stage E does, ``done_load ? d_bad :
h_bad_now``. Commit cc920fb merges the six cases of h17-bench3 (5c6461c,
18e3a1e), and 9539301 removes the carry run's pending row.

.. list-table::
   :header-rows: 1

   * - Figure
     - main (e7eabd2)
     - db4707c, cases of 5c6461c
   * - carry run with the merged cases
     - fail, 21 errors (build of main's RTL, scratch)
     - pass (fn-lost2)
   * - scratch reduced cases, five 227 forms and the 229 form with the trim
       ahead of the CR, back to back and drained
     - 6 fail
     - 6 pass
   * - scratch carry run, mix seeds 1 to 16
     - seed 12 fails (6 errors)
     - 16 pass
   * - scratch mix of 600 segments, 80% carries, 25% partial, lines of at
       most 80 bytes, seeds 1 to 16
     - seeds 1, 7, 11 and 13 fail
     - 16 pass
   * - Cells without buffers and ties
     - 147,799 (size-main17 of phys17)
     - 147,655 (size-lost)

Bench (fn-lost2): every run passes but sip and seqmap, which fail on their
known faults under their own rows, and the workload gives 16.000 bytes a
cycle and 13 cycles of latency. The carry run's windows hold ``in_ready`` for
159 of 875, 335 of 600 and 0 of 64 cycles, as on fn-claim17. On main with
these cases (fn-base, before the merge) the same two runs fail.

Contrary to the notes above, the scratch five-segment form with flow 600's
fourth piece ending in the dot alone, and CR LF in the fifth, also failed on
main, which fits the cause. The size figure moves by synthesis alone: the
change adds one select of two flops, and main itself now synthesizes to
147,799 cells, not the 145,216 of synth-claim17.

Timing without wires (``make unit-paths`` on synth-lost, slow corner, bound
+150 ps) finds three path kinds, all in the scanner, the worst +133.8 ps
(``c_trig_hot`` to ``rb_begin``, 22 levels). ``rb_q_bad`` is not among them:
its new select reads ``c_done_res``, ``c_resume_slot``, ``c_src_tail_cr``,
``c_fp_lf`` and ``c_fp_payload``, all flops. We did not run unit-paths on
main's netlist for this record, so the list is not compared path by path.

The flag ``rb_q_bad`` now repeats the length that stage E already gives the
candidate record in the carry cycle, so a mutant of it alone may survive. We
kept the flag rather than rely on stage E loading in every carry cycle, which
the comments state and an assertion (``alloc`` only with ``c_co_beat``) covers
only in part. Not run: mutants, coverage, gatesim and every later stage.
