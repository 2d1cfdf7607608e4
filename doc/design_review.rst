Design review
=============

The plan was reviewed before design work by readers who had no part in it and
had only the requirements and the plan. Each worked concrete cases through the
plan and reported only faults that they could show. A second round of cases was
later worked through the plan and the requirements in the same way. The table
keeps each failing case, its severity, the fix or the reason for none, and the
test or run that covers it. Bench runs are named by their plusargs
(``test=...``), as in the verification plan.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A 93-beat segment and then a 2-beat one back to back: store and forward
       at equal rates makes the short one wait about 100 cycles, so a bound
       counted from its last beat in fails on any mix of lengths.
     - high
     - Latency counts from the latest of the last beat in, the cycle after the
       previous segment's last beat out, and the cycle after its last binding
       response, with egress ready. That is the wait the egress queue sees.
     - ``test=workload`` prints ``max_latency_cycles`` by this rule, and
       asserts the short-after-long case.
   * - An 1,800-byte INVITE over two segments: Content-Length left in the first
       segment while a body edit in the second changes the body length, so the
       SIP stream is mis-framed; and within one segment Content-Length comes
       before the body fields that set it, so the in-order hand-off stalls.
     - high
     - A SIP message is rewritten only when it lies wholly in one segment. A
       segment that starts inside a message is scanned from the next start
       line. The delta unit computes Content-Length at finalize, and the
       re-serializer splices it by position.
     - ``test=sip``: the split INVITE passes unchanged and is counted, and a
       one-segment INVITE with c= and m= edits gets the model's Content-Length.
   * - Segment 1 grows by 5 bytes and waits 40 cycles for its binding, while
       segment 2 of the same flow reads the flow entry at its own last beat and
       leaves with a sequence number 5 short.
     - high
     - The entry is read when the segment is at the head of the in-order
       finalize queue, with forwarding from the flow unit's write buffer.
       Finalize is budgeted at 5 cycles.
     - Pipeline model (formal models, pipeline). ``test=seqmap`` with a slow
       binding on segment 1 and segment 2 right behind.
   * - A segment ends mid-line and the next one of its flow follows at once, so
       its context read comes before the carry is decided; two flows on one
       context row overwrite each other; rescanning a carried tail holds
       ingress (14.2 bytes a cycle for 93-beat segments that each carry).
     - high
     - The scanner saves its state in the carry slot and resumes from it. The
       re-serializer copies the tail from staging in the cycles that the trim
       saved and splices it into the next segment. A same-flow successor takes
       the state from the scanner. The flow unit keeps each segment's context
       row, merges later writes to it, and writes it once.
     - ``test=workload`` with carried lines and back-to-back segments of one
       flow (bytes_per_cycle at least 16). ``test=carry`` with flows 8 and 9.
   * - "PORT 10,0,0,1,4,1" grows by 8 bytes at byte 40, so output bytes 64 to
       79 need input bytes 56 to 71 across two staging words; a 23-to-11-byte
       shrink needs 28 bytes past the pointer.
     - medium
     - The re-serializer holds two staging words with a 32-byte window sliding
       over them. A beat that needs bytes not yet read waits.
     - ``test=ftp``: growth across a word boundary and the largest shrink.
   * - Tag 11 times out at cycle 200, is reused at cycle 203, and the late
       response at cycle 230 is taken for the new field. Responses from before
       a reset meet new tags the same way.
     - high
     - Tags come from a shared pool of 64, and a timed-out tag stays parked
       until its response arrives. No request is sent for 1,024 cycles after
       ``rst_n``.
     - ``test=bind`` (late response, then a new field), the reset runs with
       responses in flight.
   * - A SIP body without a final CRLF is trimmed and retransmitted without
       end; a lost segment lets a later one splice a tail at the wrong sequence
       number; a flow that ends without FIN or RST leaks its slot.
     - high
     - The slot holds the tail's sequence range and a splice needs an exact
       match. Any mismatch, SYN, FIN, RST or the age drops the slot, and a
       segment whose tail was dropped is not trimmed again. The end of a SIP
       body counts as a line end, and SIP never carries.
     - ``test=carry``: body without CRLF, lost segment, SYN on a flow with a
       slot, the age.
   * - B1's serial compare inverts the 31-bit low compare when the top bits
       differ, which flat mapping need not keep as a net, and rebuilding two
       compares would take about 62 spare cells on a critical path. The pclk
       spare flops were planned beside the clk-domain register block.
     - medium
     - A0 builds each boundary test as a kept low compare and a kept top-bit
       select, so B1 changes only the select. The register block gets clk
       spare flops, and one pclk spare flop sits by the APB bridge.
     - The B1 patch sized on the trial netlist. B1 equivalence to its RTL at
       sign-off.
   * - At P = 6, six field starts per 64 bytes need 1.5 binding requests a
       cycle.
     - medium
     - None needed: one line holds at most one field and the shortest field
       line is 18 bytes, so at most four fields start in 64 bytes.
     - ``test=workload`` and ``test=dense`` at 18-byte field lines.
   * - The 8-bit context entry cannot hold a carry's slot, length, sequence
       number and scanner state.
     - medium
     - The entry holds a slot number or a two-bit scanner state, and the rest
       is in the slot's state record.
     - ``test=carry``.
   * - A dense 1,480-byte segment has about 91 field starts, and holding every
       record until the segment leaves would take about 24,000 flops.
     - medium
     - At most 4P fields of a segment are rewritten. Later ones pass unchanged
       and are counted, and a segment never waits for its own records.
     - ``test=dense``.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Outcome
     - Covered by
   * - In B1, a flow whose first edited segment has a sequence number above
       2^31 after a SYN (boundary 0, change 0) tests as before its boundary, so
       its first length change is never recorded.
     - high
     - Fixed. A zero change counts as after the boundary in both revisions,
       which changes nothing in A0 and makes the B1 select right for every
       sequence number.
     - Flow-entry model, run of B1 with all start numbers. ``test=seqmap``
       (first edited segment at 0x90000000).
   * - Two edited segments in flight, and the first is lost: its resend takes
       the second one's delta before the boundary and leaves shifted.
     - high
     - Still open. One boundary a direction is kept, as in common ALG
       practice, and the case is listed as a known weakness.
     - Flow-entry model counterexample.
   * - An 1,800-byte INVITE over two segments is not rewritten, although the
       requirements ask for fields across segment boundaries.
     - high
     - Still open. The single-segment rule stays in this revision and is
       listed as a known weakness.
     - ``test=sip`` (split INVITE passes unchanged and is counted).
   * - A carried line whose edited output segment is lost goes out unedited
       when its first segment is resent alone, and the flow hangs.
     - high
     - Still open, listed as a known weakness.
     - Flow-entry model counterexample.
   * - A retransmitted SYN-ACK clears the deltas of a live connection.
     - high
     - Fixed. Only a SYN without ACK clears the flow entry and context.
     - Flow-entry model. ``test=seqmap`` (SYN-ACK mid-connection).
   * - Two-beat segments from different flows need three context accesses in
       two cycles, so short segments reach only 10.7 bytes a cycle.
     - medium
     - Fixed. The flow unit keeps each segment's row, merges later writes to
       the same row, and writes it once at the end.
     - Pipeline model. ``test=carry`` (flows 8 and 9).

Formal models
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Counterexample
     - Severity
     - Outcome
     - Covered by
   * - A segment that starts while a SYN of its flow is still in the scanner,
       in the other direction, reads a stale context state.
     - medium
     - Fixed in the specification: the scanner's end state is forwarded
       behind a SYN of the same flow for both directions.
     - Pipeline model.
   * - A resend after its slot aged out is scanned as the rest of a line and
       goes out raw.
     - medium
     - Still open, listed as a known weakness, because the scanner runs
       before the flow entry says that the segment is a resend.
     - Flow-entry model counterexample.
   * - A line that first went out raw is edited on its resend and moves the
       boundary.
     - medium
     - Still open, listed as a known weakness. It needs a next-sequence
       number for each direction, which the entry has no room for.
     - Flow-entry model counterexample.

Architecture changes
--------------------

A change of the architecture after the first layout is written here with its
reason, its cost and its risks, and gets the same review as the plan before
its RTL is written.
Cell counts are synthesized cells without buffers and ties, as the size check
counts them.

.. list-table::
   :header-rows: 1
   :widths: 24 22 30 24

   * - Change
     - Reason
     - Cost
     - Risks
   * - Shared retransmission records (specification, Flow entry, Retransmissions): the
       flow entry unchanged, and a retransmission record (next sequence
       number, a copy of the boundary, the older boundary and its change) for
       each flow and direction that had an edit or a carry, in rows 128 to 255
       of the two carry state macros, one row for the flows that share index
       bits 6 to 0 in each direction. It is read in the carry lookup cycle,
       travels with the descriptor to the finalize and is written there. Not
       built, because a record that another flow of its group takes brings
       the faults back, and the values for every flow do not fit the
       memories.
     - A resend of the first of two edited segments leaves shifted by the
       second one's change, and so does a stale acknowledgment. A resend after
       its slot aged out goes out raw over its edited first copy, and a line
       that first went out raw is edited on its resend and moves the boundary.
       Each corrupts the stream after an ordinary loss. A wider entry for every
       flow would need 128 Kbit more, and the macro list has 32 Kbit unused.
     - SRAM: none, rows that no unit uses. Cells, estimated by hand and
       not synthesized: the copy of the records in each of about 11
       descriptors between the lookup and the finalize (122 bits each, about
       1,340 flops and as many merge muxes), the two flag tests (113 cells
       each), the older-boundary and translation adders, the next-sequence
       update and resend test (about 1,250), and the record write register,
       the second write enable and the clear of the rows (about 200), some
       4,400 in all against the margin of 5,903 (synth-fit15c). Timing: the
       lookup address gains one select on the late context entry, and the
       flag tests sit on the state macros' read data ahead of the scanner's
       start state, where the slot record already arrives.
     - The cell estimate takes three quarters of the margin. Flows of one group
       take the record from each other, so busy SIP flows fall back to the
       present rules. The lookup address and the flag tests are on paths that
       already carry late data. B1 changes the new tests' selects as well.
       The pipeline model checks the record read, the kept copy and the
       writes at two segments, without trims, owner checks and the hold, so
       the line-rate claim rests on the access count. A segment lost or
       reordered before the engine is taken as a resend.
