SIP bodies by their own Content-Length, with no hold (runs fn-base17, fn-sip17a to fn-sip17m, size-base17, size-e4a, size-sip17, size-sip17k)
==============================================================================================================================================

Cause
-----

The scanner converted only the first message's Content-Length, in stage D
and two stages behind it, so the body's end reached the lanes some beats
after the blank line. For a value below 100 the end could lie in those
beats, and the first message's blank line held the pipeline until the
value was known (``body_hold_q`` in the lanes, ``c_body_hold`` into
``d_hold``), two ingress cycles a segment. A body end inside the held beat
set the lanes' state again (``be_fix``), which ended a cut body line in
another way than the anchor that stage A gave longer bodies. Later
messages had no body end at all and ran from their start line to the next
one. On main's RTL (commit 3c66077, the bench binary of fn-base17) the sip
run of the merged bench cases fails::

    ERROR at 5686.045 ns (cycle 6396): ingress held for 318 cycles in a back-to-back window of 4694 beats, 0 allowed
    ERROR at 5845.176 ns (cycle 6575): unexpected binding request: flow 352 dir 0 kind 4 addr 0a000005 port 0
    BENCH FAIL 30 errors, stopping (run sip)

Fix
---

The lanes now read every message's first Content-Length value themselves.
Stage A registers each byte's low nibble and a digit flag. Stage B finds
the first value end of the beat in the 32-byte window (the first byte after
the keyword that is not a digit, or a sixth digit) and registers the five
digits in front of it. Stage C takes the value of the message whose headers
hold that end, and at the blank line forms the body's end: directly in the
same beat for a value below 16, otherwise as a count that the next beats
decrement, with the end lanes decoded into flops as the count loads. One
body end is found in a beat. The first message's end moves it to the
region after it, and a later message's end closes that message until the
next start line. Start lines inside a later body are body text. A body end
cuts its line, so a field there counts only when its line has a CR before
the end, in the beat, across beats (``h_cr`` on a held record) and at the
segment's end. The segment's end state follows its last message.

This removes the blank-line hold, ``be_past``, ``be_fix``, the stage A
body-end anchor and the scanner's ``body_end`` registers. The blank line in
a segment's last beat no longer holds the pipeline either, because the
descriptor takes the body start directly (a one-cycle hold at the end of
every short SIP segment, seen in a scratch window once the first hold had
gone). Commits e4a5f7d (the change), 72e5548 (start lines inside a later
body, which the merged flow 354 showed) and 29d9bcf (a combinational loop
through a later blank line's own body end, and the decoded end lanes).

Results
-------

``signoff run --only design,bench`` on each commit, ``--only size`` after
``make NUM_CORES=4 synth``, and ``ESLATE_SLACK_BOUND=150 make unit-paths``
on the synthesized netlist (no wires, slow corner). The worst slack is that
of each unit's worst path kind under 150 ps.

.. list-table::
   :header-rows: 1

   * - Run, commit
     - sip
     - Other runs
     - Cells (buffers and ties aside)
     - Worst slack by unit (ps)
   * - fn-base17, size-base17, 3c66077
     - fails the merged cases (30 errors, stopped)
     - pass but seqmap
     - 144,035
     - scan +119.1, reser +137.8, delta +144.9, dispatch +149.2
   * - fn-sip17b, size-e4a, e4a5f7d
     - fails only on the old flow 217 case, which the new rule changes
     - pass but seqmap
     - 144,940
     - scan -1,246.1 (62 levels, ``body_left`` into ``tail_ls``, a loop),
       dispatch +83.7, reser +93.3, delta +117.7
   * - fn-sip17e, size-sip17, 29d9bcf
     - pass
     - pass but seqmap and carry
     - 146,570
     - scan -481.5 (42 levels, ``b_fp_region`` into ``left_lanes``,
       ``c_cut``, ``tail_ls`` and 23 more kinds below 0), delta +93.4,
       reser +97.9, dispatch +87.6, bind +110.6

The workload run gave 15.991 bytes a cycle and 13 cycles on every commit.
The carry run's failure is the carry-cost window that the merged bench
branch added, which fails on main's RTL too and stands in signoff/pending.

Scratch probes outside the repository (build/scratch, not committed) ran
the issue's inputs on both RTLs: 500 back-to-back SIP segments on 16 flows
with Content-Length 0 to 99, each flagged to fail on any hold inside it,
held 30 segments for 1 or 2 cycles on main and none on 29d9bcf. With
Content-Length 100 to 400 neither RTL held for 1 or 2 cycles. Both RTLs
held one segment for about 600 cycles in each of these windows, at the same
place; the cause was not looked into. Later messages with bodies of 0 to
300 bytes and fields behind them, first bodies of 0 to 99 bytes with a
later message behind, and cut ``c=`` and ``m=`` lines with and without a CR
before the end all matched the model with the cut-line rule (0 errors),
against 30 errors on main.

Timing of the body end
----------------------

Synthesis of 29d9bcf reported 20 combinational loops in the lanes, and
timing cut them at random. A later message's blank line was still found
from the blank lines since each start line, and those start lines took in
the ones that the beat's own body end begins, which in turn came from that
blank line and the value choice. The blank lines since a start line now
count only start lines of stage B and those behind a running body, as the
headers already did (650c0f9). Yosys reports no loop in the lanes since.

The rest moves work out of stage C (70270ae, 77ddeae, f56d394, 9360f82):

* Stage B registers the value as over its range (above 4095 or without
  its CR) and, for k up to 31, whether it is at most k. Stage C shifts
  both the beat's value and the carried one to the blank line before it
  chooses between them, for the end lanes of this beat, the end right
  behind it, and the end lanes of the next beat. A running body's next end
  lanes come from the count before its step, not from the adder.
* Stage B registers the first message's blank line for the header and
  skip regions, the first blank line after each lane, and for the value's
  end lane whether start and blank lines lie before it. Stage C takes a
  later message's blank line as the first one after its first start line,
  from stage B's start lines or from one behind a body end, and decides
  whether a later message takes the value at that one lane.
* The first payload beat flag has copies for the line start and body
  selects, and the line start select is registered from the flags that it
  selects.

Assertions hold the blank line, the value choice and the line start
select to the lane searches that they replace, and the bench runs with
them on. A mutant that took the beat's first blank line for a later
message, and one that inverted the blank line test of the value choice,
each failed the sip run on these assertions (scratch builds, not
committed).

We timed scanner-only synthesis runs while working (scratch, outside the
repository, same ORFS script and corner, timed without wires with a clock
constraint only; the last two hold the merged main), then the full netlist with ``make NUM_CORES=4 synth`` and
``ESLATE_SLACK_BOUND=150 make unit-paths`` on it.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Scanner worst slack (ps), levels, path
   * - scanner only, 29d9bcf
     - -413.4, 41, ``b_fp_region`` to ``left_lanes``
   * - scanner only, 650c0f9
     - -53.4, 25, ``b_anchored`` to ``c_wait_open``
   * - scanner only, 70270ae
     - -36.8, 27, ``a_use_tail`` to ``b_cl_whole`` (the value's multiply in
       stage B, moved back in 77ddeae)
   * - scanner only, the blank line candidates of f56d394 alone
     - +8.7, 25, ``b_fp_region`` to ``sl_after_q``
   * - scanner only, f56d394
     - +61.2, 20, ``c_prev15`` to ``e_cand`` (the lanes +73.1, 25 levels,
       ``b_fp_lok`` to ``c_field_open``)

On the full netlist (no wires, slow corner, kinds under 150 ps):

.. list-table::
   :header-rows: 1

   * - Run, commit
     - Scanner worst slack (ps), levels, path
     - Other units' worst (ps)
     - Cells (buffers and ties aside)
   * - size-base17, 3c66077 (main before)
     - +119.1, 21, ``rb_pick_w1`` to ``rec_reg``
     - reser +137.8, delta +144.9, dispatch +149.2
     - 144,035
   * - size-sip17, 29d9bcf
     - -481.5, 42, ``b_fp_region`` to ``left_lanes``, 26 kinds below 0
     - dispatch +87.6, delta +93.4, reser +97.9, bind +110.6
     - 146,570
   * - unit-paths-sip17h, 77ddeae
     - +7.6, 26, ``b_fp_region`` to ``c_field_open``
     - dispatch +55.5, delta +71.3, reser +80.4, bind +137.1
     - not run
   * - unit-paths-sip17k, size-sip17k, 9360f82
     - +42.0, 22, ``c_region`` to ``c_end_ok_mask``; then ``lok_sel`` to
       ``c_lane_ok`` +45.3 (25 levels), ``c_region`` to ``c_end_open_mask``
       +52.9, none below 0
     - reser +74.4, delta +106.4, dispatch +109.4
     - 148,046

The netlists of 77ddeae and 9360f82 hold the merged main (carry fix and
h17-time), so their other units are not those of 29d9bcf. The scanner's
paths under 150 ps went from 470 endpoints to 495, all above +42 ps.

Every commit ran ``signoff run --only design,bench``: fn-sip17f on
70270ae (carry and seqmap fail, as on 29d9bcf), fn-sip17g on the merge of
main (33cb938), fn-sip17h on 77ddeae, fn-sip17i on the blank line
candidates alone (not committed), fn-sip17j on f56d394, fn-sip17k on 9360f82, and fn-sip17l on the merge of main after it
(b46d91d, no RTL change), and fn-sip17m on the last merge of main,
which brings the lost done field's mend into stage D of the scanner. From
fn-sip17g on, design passes and every bench run but seqmap passes, with
16 bytes a cycle and 13 cycles of latency.

Not met or not checked
----------------------

The scanner's worst slack is +42.0 ps without wires, against +119.1 ps on
main and the +100 ps that was asked, so timing is still short by 58 to 77
ps. The worst paths now start at the carried region and the line start
select and run through the blank line choice, the body end and the field
end masks or lane gates, 22 to 25 levels. The region decode and its fanout
could be registered in the same way as the line start select, and the end
lane tests (``end_in``, the LF past the end) shifted from stage B flags like
the end lanes; neither was tried. The reser and dispatch figures of this
netlist lie below main's too and were not looked into. The last merge of
main changes one register of stage D (``rb_q_bad``) and was not synthesized. Placement, gate simulation, coverage and mutants were not
run. No bench case reaches a later message whose start line follows a
body end and whose blank line is in the same beat, so that part of the
blank line choice is held only by its assertion and by reasoning: a mutant
that ignored those start lines passed every run. A mutant that dropped the
blank line test of a later message's value choice passed the sip run too.
The lanes find one body end in a beat, so a second end is lost when a
later message without a header line starts and ends its headers in the
beat of the body end before it.
