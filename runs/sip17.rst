SIP bodies by their own Content-Length, with no hold (runs fn-base17, fn-sip17a to fn-sip17e, size-base17, size-e4a, size-sip17)
===================================================================================================================================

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

Not met or not checked
----------------------

Timing is not met. The SIP region chain of stage C now runs from the
segment's first-beat flag and the body count through the body end, the
region, the later-message flags and the field-end masks into the state
flops and ``tail_ls``, 42 levels at -481.5 ps without wires. The planned
second step, precomputing the end masks in stage B and registering the
select flags so that stage C only selects, was not done. Placement, gate
simulation, coverage and mutants were not run. The lanes find one body end
in a beat, so a second end is lost when a later message without a header
line starts and ends its headers in the beat of the body end before it.
