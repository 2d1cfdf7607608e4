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

Tree stages (cts-main19)
------------------------

The tree took 26 minutes and the chain order and repair 104 minutes at
eight threads. Before repair the slow corner read -269.5 ps (TNS -64.8 ns),
again mostly at clock gate enables, with hold at -96.6 ps (SS) and -73.0 ps
(FF). The setup repair worked all 1,952 failing endpoints and ended at
-115.7 ps on its own count (363 left, 3,057 cells resized, 1,209 buffers),
and the hold repair put in 5,869 buffers, 2,820 of them the scan input
strings::

    cts slow: setup WNS -116.5 ps TNS -4723.8 ps, hold WNS 11.5 ps TNS 0.0 ps
    cts fast: setup WNS 163.0 ps TNS 0.0 ps, hold WNS 8.5 ps TNS 0.0 ps
    cts slow clk: 30690 registers, latency 498.9 to 594.0 ps, mean 544.4 ps, port registers within 17.1 ps of the mean
    Design area 42888 um^2 54% utilization.

The worst paths end at the re-serializer's steering gates, from
``steer_half`` into ``u_steer_gate.u_icg_split_1`` (-116.5 ps) and
``u_steer_length_gate.u_icg`` (-107.3 ps). The gate's copy is clocked early
in the tree, so the enable loses the subtree's depth under it, as on
cts-main18. That run ended at -55.6 ps with hold met, so the tree stages
of this RTL end 61 ps worse, on paths that neither mend touched. Hold is met
at both corners with the flow's 10 ps margin.

Global route (route-main19)
---------------------------

The route stage ran on fourteen threads. Pin access took 10 minutes, and
the global router ended without overflow after its extra iterations
(runs/round19-congestion.png). The map still shows the hottest patch over
the re-serializer::

    Total         10266763       2923904           28.48%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2045462 um
    groute before repair slow: setup WNS -89.4 ps TNS -14786.4 ps, hold WNS -6.9 ps TNS -20.1 ps
    groute before repair fast: setup WNS 176.6 ps TNS 0.0 ps, hold WNS -11.3 ps TNS -1424.0 ps

Setup reads better at global route than after the tree, which the route
stage's parasitics give. Its repair mended 39 slew violations with 63
buffers. The setup repair, capped at 300 moves, worked 145 of the 728
failing endpoints and ended at -82.4 ps on its own count, last on the lanes'
``b_cl_within[17]``.

The hold repair then put in 357 buffers, and the stage ended after 49
minutes without overflow and with hold met at both corners::

    groute after repair: overflow 0
    groute slow: setup WNS -83.0 ps TNS -13151.9 ps, hold WNS 5.5 ps TNS 0.0 ps
    groute fast: setup WNS 176.6 ps TNS 0.0 ps, hold WNS 2.5 ps TNS 0.0 ps

Not run
-------

Detailed routing, the timing ECO, fill, GDS, the hand-off views, every
layout sign-off check and B1's layout patch. The global route ended at
19:14, and a detailed-routing iteration takes about an hour on fourteen
threads with most of the machine's memory, so it was not started before
this landing. Placement and the tree stages were not repeated at other
thread counts.
