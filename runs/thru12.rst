Workload throughput of 16 bytes a cycle (run thru12)
====================================================

Cause
-----

In the workload run of commit 0cfccbd every one of the 95 stall cycles in the
steady window was the ingress holding the last beat of a segment with an odd
beat count, because the staging writer's one-word queue was full. Staging
stored each segment from the low half of a new word, so an odd segment padded
its last word, and in the window the words to write equalled the write slots.

Change
------

Staging now holds the segments back to back, one beat after the other. A
segment that follows one ending in a low half starts in the high half of that
word, and every beat in a high half closes its word (commit 28c82b0).

* Ingress toggles its half flag on every data beat, also across segments, and
  a first beat in a high half takes the word of the last low-half beat as its
  base word.
* The writer holds a segment's last beat in a low half for one cycle. If the
  next segment's first beat comes, the two go out as one word. If not, the low
  half is written alone and the high half later by itself. ``wr_ptr`` counts
  beats, and the staging macros take the low half only when the write starts
  at an even beat.
* The re-serializer follows the half in which each segment starts from the
  one before and its beat count. The window offset, the words freed within and
  at the end of a segment and the first-beat pick take that half into account,
  and a word shared with the next segment is freed only once the next segment
  has moved past it.
* A word read before its high half was written is marked stale and read again
  into its own slot once the high half is written, ahead of any other read. A
  first beat in that high half waits for the second read.

With packing alone the workload gave 15.909 bytes a cycle, with 25 stall
cycles. A probe of that RTL (a scratch copy of the testbench with counters, not
committed) showed that all 25 were the flow unit's beat buffer full behind the
scanner, which stopped because the descriptor queue to the delta unit was full.
At 16 bytes a cycle the re-serializer's staging reads need every read slot, and
it lost 79 read slots with its three words held, 54 of them while a segment was
in hand. Most followed a cycle in which steering waited: 47 cycles for a second
word, 23 for the edits of the next segment and 22 for a carried tail. A chained
segment behind a two-beat one had its prepass start two cycles before its first
pass, so that pass waited for the edit list.

No edit starts in a segment's first beat, because the header fills it, so the
first pass now waits neither for the edits nor for a second word. That took the
workload to 16.000 bytes a cycle with no stall cycle (commit 28c82b0).

The free count within a segment was first summed with the start half in front
of the read decision. Timed without wires, that made the re-serializer's
read-pointer path (``steer_source`` to ``word_after_read``) the unit's worst
at +155.9 ps, 88 ps below commit 0cfccbd. The count is now formed for both
values of the carry that the half gives, and the carry picks one (commit
49a2f5a).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 0cfccbd
     - Packed staging alone (not committed)
     - Commit 49a2f5a
   * - bytes_per_cycle, max_latency_cycles
     - 15.66, 14
     - 15.909, 13
     - 16.000, 13
   * - Window cycles, beats accepted
     - 4,467, 4,372
     - 4,397, 4,372
     - 4,372, 4,372
   * - Stall cycles in the window
     - 95 (staging write queue)
     - 25 (descriptor queue full)
     - 0
   * - Synthesized cells without buffers and ties
     - 148,230
     - 148,540 (commit 28c82b0)
     - 148,610
   * - Mutants (all modules, control logic)
     - 30 of 30, 17 of 20
     - 
     - 30 of 30, 17 of 20
   * - Coverage (lines, branches)
     - 99.7%, 99.1%
     - 
     - 99.74%, 98.96%

The bench figures of 0cfccbd and 49a2f5a are from the sign-off bench check
(``signoff run signoff/eslate_alg.toml --only design,bench``), which passed
all twelve runs on both. Those of packed staging alone are from a scratch build
of its RTL. The parse-fail latency figure stays at 22 cycles, and the twelve
runs took 24.0 s together on 49a2f5a (two threads, against 40 s).

The cell counts are the sign-off size check on each synthesis (ORFS, run
synth-thru12 for 49a2f5a, two threads). The 147,874 cells of place-round10
were commit b031f30. Commit 0cfccbd, synthesized on four threads with the same
settings, gives 148,230, so the change costs 380 cells and leaves 1,390 under
the bar.

The mutant and coverage figures of 0cfccbd are those of the tenth round (run
mut-int10 and the coverage check then) and were not run again here. The
sign-off mutant check on 49a2f5a took 1,506 s on two threads. Its three
survivors are those of mut-int10, in the scanner and the flow unit
(``body_le_len``, ``wb_valid`` and ``c_go & dec_now``). Twelve of the draw fall
in the changed files, among them the stale flag in the read decision and the
writer's flush, and all twelve are caught. The sign-off coverage check on
49a2f5a misses two arms that were reached before: a one-beat segment in a high
half that leaves by the first-beat path (``start_single`` with ``steer_half``
set) and the length check of a queued one-beat segment's first beat
(``head_last``).

At 16 bytes a cycle the margin is small. In the window the descriptor queue
held at most 5 of its 6 descriptors (18 cycles at 5), and steering still
waited 35 cycles for a second word and 14 for a carried tail, with 33 read
slots lost while a segment was in hand (the same scratch probe, on 49a2f5a).
A workload with more or shorter segments a group can stall again. The tail
wait is the cheapest left. The splice pass waits while the trimmed tail is in
the pick stage, and a bypass from the merge stage would remove it.

Timing without wires
--------------------

The netlists were timed with the func constraints and no wires
(``flow/unit_paths.tcl`` on the synthesized netlist, and ``report_checks`` on
the listed endpoints). The figures are setup slack at the slow corner.

.. list-table::
   :header-rows: 1

   * - Path
     - 0cfccbd
     - 28c82b0
     - 49a2f5a
   * - ``steer_source`` to ``word_after_read``
     - +244.1
     - +155.9
     - +224.3
   * - ``steer_source`` to ``words_claimed``
     - +425.2
     - +203.4
     - +273.3
   * - Read enable of the staging macros (``ce_in``)
     - +374.2
     - +281.1
     - +346.5
   * - First-beat pick (``first_pick``)
     - +226.8
     - +191.3
     - +244.1
   * - Worst path in the re-serializer
     - +164.0
     - +155.9
     - +156.2 (``edit_mem`` to ``steer_source``)
   * - Worst path in the design (scanner)
     - +146.2
     - +132.2
     - +138.6

The scanner did not change, so its 14 ps of spread between the netlists is
ABC's. The re-serializer's worst path on 49a2f5a is the steering loop that the
change did not touch, 8 ps below 0cfccbd, within that spread.

Not run and open
----------------

The four-state reset check (``make check-reset-x``) passes on 49a2f5a. Not
run: gate-level simulation, equivalence, placement and every later stage of
this RTL, so no figure here has wires.

The hold that keeps a first beat until a stale word is read again is never
taken in any run. A stale word is read again within a few cycles, and the next
segment's first beat is needed only after that segment's finalize. A test
would need egress held low while such a read is due, with the segment
finalized and the first-beat path offered.

