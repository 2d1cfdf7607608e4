A second SIP message behind a short first body (runs fn-main15, fn-sip15, synth-sip15-base, synth-sip15)
===========================================================================================================

Cause
-----

On commit 3db978f the sip run failed with 29 errors. Behind a first body of 5
to 100 bytes, the second message of a segment was rewritten as part of that
body, its length change went into the first Content-Length, and it was not
counted in ``SIP_UNSUPPORTED``::

    ERROR at 7379.590 ns (cycle 8301): pinhole 28: flow 300 dir 1 kind 5 addr cb00712d port 8111, expected 1015 0 0 04050608 2057
    ERROR at 7430.263 ns (cycle 8358): unexpected binding request: flow 345 dir 0 kind 6 addr 01020304 port 0
    ERROR at 7570.000 ns (cycle 8516): APB read 06c: 00000035, expected 0000003a

The lanes compared the body end with each beat in stage A (``be_here``), but
``body_end_valid`` rises only after the blank line has reached stage D and the
Content-Length value has been converted. The beats that passed stage A in the
meantime never matched the end, so the region stayed body to the segment's
end. Separately, ``lane_ok`` took every kind in every line after the first
message, so a Via line in a later body or a ``c=`` line in later headers got a
binding request.

Change
------

Commit b9128ac compares the body end again for the beat in stage B's register
(``be_past`` in ``alg_scan``), which is in time for every value of 100 or
more. For a smaller value (one or two digits, or a leading zero with more
digits, seen in stage B) the first message's blank line holds the pipeline
once stage D has taken it, until the end is known. A body end inside that
held beat sets the lanes' state after the beat again (``be_fix``, one more
cycle), and a response start line that begins at a body end that stage A
missed is found from the unanchored ``SIP/2.0`` match. Later messages are
taken to run from their start line to the next one, with headers up to their
blank line, and ``lane_ok`` passes header kinds only in their headers and
body kinds only in their body.

The sip run gained three segments (flows 349 to 351, commit b068879) whose
start line begins right at a short body's end inside a line. They fail on
3db978f, and flow 349 also failed on the first form of the change, whose
later-body flag was not cleared by such a start line.

Results
-------

``signoff run --only design,bench`` (runs fn-main15 on 3db978f with the old
case file, and fn-sip15 on b9128ac). The cells are the size check's count
without buffers and ties, after ``make synth`` on three threads of each
commit's RTL (synth-sip15-base and synth-sip15). Two threads gave the same
counts for both commits. The last column is the worst
setup slack without wires of ``flow/unit_paths.tcl`` on each netlist.

.. list-table::
   :header-rows: 1

   * - Commit
     - sip run
     - carry and seqmap runs
     - Other runs
     - Cells
     - Registers
     - Worst path without wires
   * - 3db978f (before)
     - 29 errors
     - 19 and 15 errors
     - pass
     - 149,625
     - 30,978
     - +131.3 ps, ``open_len_x`` into ``e_cand``
   * - b9128ac
     - pass
     - 19 and 15 errors
     - pass
     - 149,545
     - 31,009
     - +115.1 ps, ``open_len_x`` into ``e_cand``

The workload run gave 15.991 bytes a cycle and 13 cycles of latency on both.
Two path kinds are new under 150 ps on b9128ac: ``resume_view_x`` into
``body_end`` (+127.0 ps) and ``body_end`` into the carry queue's owner flags
(+150.0 ps), the second through ``be_fix`` and the pipeline's run enable.

A scratch copy of the bench that prints each segment's latency showed no
segment of the sip run slower by more than 3 cycles than on 3db978f. Scratch
cases (not in the repository) swept first bodies of 0 to 140 bytes at every
lane of the blank line, with a request or a response behind them and text
between, and passed on b9128ac. The same scratch cases showed two differences
from the model, which the verification notes list under Not covered: a body
field cut by its body's end before its CR is not rewritten when more of the
segment follows (on 3db978f too), and a later message's body runs to the
next start line rather than to its own Content-Length.

Not checked
-----------

Timing with wires was not run, so the new path through ``be_fix`` into the
run enable has no placed figure. Coverage and mutants were not run, because
the carry and seqmap runs still fail.
