The SIP hold and second body end mends, and their layout (runs tb38_bench, tb38_f2f3_bench, bench19, fn-b1c19, probe19-cl0, place-main19, cts-main19, route-main19)
====================================================================================================================================================================

Two scanner faults of the RTL of 5088e1c are mended here, and the mended
RTL (commit 39784bb) was laid out again from synthesis at eight threads, with
the route stage on fourteen. The retransmission faults are not mended, and
their record arrangement exists only in the specification and the models.

SIP hold at a segment's last beat
---------------------------------

Stage D held the pipeline at a SIP segment's last beat whenever any field
ended in that beat (``c_end_count`` not zero), although only a
Content-Length end needs its value converted before the segment ends. Stage
D then took the beat again, the flow unit's beat buffer filled, and
``in_ready`` fell for a cycle behind every segment whose last beat held the
CR of its ``c=`` field. The lanes now register ``c_end_cl`` in stage C from
the same end counts and end slots as ``c_end_count``, set when one of the
beat's ends carries the Content-Length slot, and ``d_hold`` takes it in place
of the end count. An assertion holds ``cl_new`` inside ``c_end_cl``. The flag
is wider than ``cl_new`` only for a second Content-Length or one whose view
does not qualify, which costs the cycle it cost before.

Synthesized alone (Yosys and ABC, ASAP7 RVT at SS, no wires), the worst path
into ``run`` went from 6 levels and 398.8 ps to 5 levels and 351.9 ps.

Second body end in a beat
-------------------------

The lanes counted one body end a beat. A message without a Content-Length
that starts and ends its headers in the beat of the body end before it was
lost, and its region ran on over the lines behind it, so a ``c=`` line that
lies in no message got a binding request and a count in
``FIELDS_UNCHANGED``. Past the first end, a lane now lies in a later message
when the last start line or blank line below it is a start line past that
end, and the message stays open after the beat only when such a start line
has no blank line above it. A segment that ends exactly at such a blank line
hands on state 0. In the generic gate map before ABC, every endpoint kept
its depth except the exact-end flag (40 to 43 levels, below the 51 of the
message-open flag that it joins), and ``b_cl_within`` stayed at 61.

Bench
-----

The sip run gains a second line-rate window (60 messages whose bodies end in
a ``c=`` line, flows 560 to 575) and 34 status lines behind body ends at every
lane (flows 500 to 533).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - sip
     - Others
   * - tb38_bench
     - 5088e1c
     - 13 errors: ingress held 55 cycles in the window's 1,910 beats; 8 binding requests for ``c=`` lines in no message, then ``FIELDS_UNCHANGED`` 8 high at 4 reads
     - seqmap fails (pending row), 10 pass
   * - tb38_f2f3_bench
     - 39784bb
     - pass, no held cycle in either window
     - seqmap fails (pending row), 10 pass
   * - bench19
     - 39784bb, with the two record-lost seqmap cases
     - pass
     - seqmap fails with 16 errors (pending row), 10 pass; 56 s in all
   * - fn-b1c19
     - 39784bb with B1's patch
     - pass
     - seqmap fails with 16 errors (pending row), the rest pass

Two weaknesses were found on the way and are not mended. A scratch window
of 400 header-only messages ending in ``Content-Length: 0`` CR LF CR LF
holds ingress for 1,131 cycles in 6,463 beats on 39784bb (probe19-cl0),
since a Content-Length end in the last beat still holds stage D while the
value converts. A SIP segment whose message ends before lines without a
start line hands on state 2 where the model hands on 0 (scratch case
``f3more``, on 5088e1c and 39784bb alike).

Placement (place-main19)
------------------------

Synthesis took 723 s, global placement 445 s and the repair stage 1,454 s,
52 minutes to detailed placement in all. Setup ends at -37.7 ps, inside 5%
of the period, against -66.1 ps for 5088e1c at the same thread count
(place-main18). The Content-Length window test is no longer the worst path::

    setup WNS -37.7 ps, TNS -290.5 ps (slow corner, placement parasitics)
    -37.7    20     u_front.u_scan.bb_last[0]$_DFF_P_/QN                    u_front.u_scan.c_co_beat$_DFF_P_/D
    -22.3    24     u_front.u_scan.u_lanes.c_trig_even_pick[17]$_DFF_P_/QN  u_front.u_scan.rb_begin[26]$_DFF_P_/D
    -21.7    25     u_front.u_scan.u_lanes.lok_sel$_DFF_P_/QN               u_front.u_scan.u_lanes.sl_after_q[0]$_DFF_P_/D
    -4.6     24     u_front.u_scan.u_lanes.h_flags[229]$_DFF_P_/QN          u_front.u_scan.u_lanes.b_cl_within[20]$_DFF_P_/D
    standard cells 176281 (30761 flops, 5263 spares), 25843.2 um2
    SLVT 21690, 12.3% of the standard cells
    utilization 51.3%

The layout picture (runs/layout.png) is this database.
