Context and flow-entry mends of round 16 (runs fn-ctx-base, fn-ctx-before, fn-ctx4, fn-ctx5 and fn-ctx6)
===========================================================================================================

Cause
-----

Four faults of the context and flow entries, each shown by a new case that
fails on the RTL of commit f826b9b:

* An oversize SYN without ACK kept the flow entry, because the delta unit's
  flow-table write left out every oversize segment. Flow 880 of the dense
  run grows by 3 bytes in both directions, and the segment of each
  direction after the SYN left 3 high::

    ERROR at 7189.344 ns (cycle 8087): segment 33 (record 33, flow 880) beat 0:
      got ffff10505dea0000a9d3000015007007, expected ffff105060ea0000a6d3000015007007

* An oversize segment wrote the right context entry, but a segment of its
  flow and direction right behind it starts from the scanner's ``tail_ls``,
  which for an oversize segment came from the entry it started with,
  because its last beat has no payload lanes. FTP flows 870 to 873 of the
  dense run then took the rest of a line for a PORT field
  (``unexpected binding request: flow 870 dir 0 kind 0``), and SIP flow 875
  scanned its message as the rest of a line.
* A SYN without ACK cleared the context entries only at its own write, so its
  payload was scanned from the previous segment's end state. Flows 230 to 235
  and 239 of the carry run left their PORT line or SIP message unrewritten.
* A segment cut short by a new first beat released its flow's slot at its
  first payload beat and counted the drop, before the cut was known. Flows
  216 to 219 of the carry run found no tail, and flow 220's resend from the
  line's start was taken as the rest of a line.

Change
------

Commit 7910dcc lets an oversize SYN without ACK write the cleared entry.
Commit 10db21a sets ``tail_ls`` from the protocol alone at an oversize
segment's last beat. Commit 78a2ff2 gives a SYN without ACK a line start
and no carried state, and keeps the rest-of-line rule for a SYN with ACK, a
FIN and an RST. Commit 4dfac54 gives a cut segment's slot back at its end
through the carry unit's allocation path, without a new age, and counts a
drop only for a segment that ends whole. Commit c717d66 lets free slots age,
so that a slot given back has the age it would have had. The reference
model follows the specification in the same places (an oversize segment's
entry, the SYN's clear ahead of its own translation and scan, and the
rest-of-line rule of a SYN with ACK, FIN or RST at any sequence number).

Results
-------

The runs are ``signoff run signoff/eslate_alg.toml --only
design,bench,coverage,mutants -j 2``, and fn-ctx-base and fn-ctx-before
check only design and bench. Commit 6b47ec0 only moves two register reads of
the new cases.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Cases
     - Carry run
     - Dense run
     - Other runs
   * - fn-ctx-base
     - f826b9b
     - f826b9b
     - passes
     - passes
     - seqmap fails (15 errors)
   * - fn-ctx-before
     - f826b9b
     - 6b47ec0
     - 37 errors (flows 216 to 220, 230 to 235 and 239, and the counters)
     - 18 errors (flows 870 to 873, 875 and 880, and the counters)
     - seqmap fails as before
   * - fn-ctx4
     - 4dfac54
     - 4dfac54
     - passes
     - passes
     - seqmap fails as before
   * - fn-ctx5
     - c717d66
     - c717d66
     - passes
     - passes
     - seqmap fails as before
   * - fn-ctx6
     - 6b47ec0
     - 6b47ec0
     - passes
     - passes
     - seqmap fails as before

The figures did not move: 15.991 bytes a cycle, 13 cycles of latency and 22
after a failing field. Coverage and mutants were not measured, because the
seqmap run fails on the open retransmission fault. The size was not
measured. A generic-gate synthesis of the carry unit alone (Yosys ``abc
-g``, scratch) gives 8,153 gates on f826b9b and 8,393 on c717d66. The count
moves with the mapper's choices: 4dfac54 gave 8,539, and a variant that
starts a kept slot's age again gave 8,189. The changes in the scanner and the delta
unit add a few gates each. The new cases lengthen dense by 3 us and carry by
1 us of simulated time, and the bench runs took 48 s in fn-ctx-base and 52 s
in fn-ctx6, at a load average of 8 to 14 on the 15 cores.

A scratch case of a cut segment that holds a whole PORT line still gets a
binding request and counts in ``FIELDS_UNCHANGED`` and ``BIND_FAILS`` on
c717d66, as on f826b9b, because the scanner learns of the cut only at the
new first beat. That is listed under Not covered in the verification notes,
and the cut segments of the carry run hold no line end.
