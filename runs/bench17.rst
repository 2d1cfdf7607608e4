Bench cases for the short Content-Length hold, later SIP bodies, cut body lines and the carry cost (runs fn-h17-base, fn-h17-sip, fn-h17-carry)
===============================================================================================================================================

We added bench cases for four faults of the RTL of 3c66077, written from the
specification's SIP messages, Latency and throughput, and Context and carry
sections. All three runs are ``signoff run signoff/eslate_alg.toml --only
design,bench`` on that RTL. Run fn-h17-base had the cases of 3c66077, run
fn-h17-sip those of commit c87a079 (the SIP cases), and run fn-h17-carry
those of the carry window's commit on top of it.

The sip run starts with a back-to-back window of 160 whole SIP messages
whose Content-Length is 0 to 99, which must hold ingress for no cycle. With
the same generator and Content-Length 100 to 130 instead (a scratch hex file,
not committed) the RTL held for no cycle, so the window is held only by the
conversion of the short value::

    back-to-back window: 4694 beats accepted, 318 cycles held, 0 allowed
    ERROR at 5686.045 ns (cycle 6396): ingress held for 318 cycles in a back-to-back window of 4694 beats, 0 allowed

The later-message cases then get binding requests for text behind a later
body, and the counters read high::

    ERROR at 5845.176 ns (cycle 6575): unexpected binding request: flow 352 dir 0 kind 4 addr 0a000005 port 0
    ERROR at 5965.000 ns (cycle 6710): APB read 048: 00000005, expected 00000001
    ERROR at 6000.000 ns (cycle 6750): APB read 06c: 00000006, expected 00000005

The cut-line cases rewrite the ``c=`` text of a 22-byte body with CR LF
``t=0 0`` behind it (flow 358, 96 bytes out against 89) and every ``m=`` line
whose port ends at a space before the cut, at every body length (flows 362
to 364 and 371 to 373). The run stops at 30 errors, in the middle of the
cut-line cases, so their counter reads and the older cases behind them were
not reached on this RTL.

The reference model took a body line cut by the body's end before its CR as a
field line. It now skips such a line, as the SIP messages section says. Two
older cases change with it: flow 217's last ``m=`` line is no longer
rewritten, and the ``m=`` line of the later message on flows 300 and 340 to
344, which a Content-Length of 46 cuts, no longer gets a request or a count.
The RTL of 3c66077 rewrites the first and requests the second.

The carry run gains a second back-to-back window of 120 FTP segments on 16
flows, each ending inside a 227 reply with a tail of 24 to 56 bytes. The
window allows one held cycle a trim and four a take::

    back-to-back window: 3671 beats accepted, 776 cycles held, 600 allowed

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - sip
     - carry
     - Bench seconds
   * - fn-h17-base
     - 3c66077
     - pass (141 segments, 10,007 cycles)
     - pass (1,774 segments, 39,135 cycles)
     - 47
   * - fn-h17-sip
     - c87a079
     - fail, 30 errors (332 segments)
     - pass
     - 51
   * - fn-h17-carry
     - carry window
     - fail, 30 errors
     - fail, 776 held cycles against 600
     - 52

The seqmap run fails in every run on the open retransmission fault, as
listed. The bench takes more than its 40 s aim already before these cases.
