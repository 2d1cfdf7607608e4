Throughput with short segments, latency behind a Content-Length, and the layout of the mends (runs tb-a0, tb-b1, bench-f2, bench-f3, bench-f4b, bench-int1, bench-int2, bench-int3, size-int1, size-main23, place-main22, cts-main22, cts-split22, route-main22, place-int23a, place-main23, cts-main23, route-main23, place-td23, cts-td23, ci22, ci23)
========================================================================================================================================================================================================================================================================================================================================================

Three RTL mends went in here, each behind bench cases that fail on
a8da6ac, and the mended RTL (commit 592e757, whose RTL is that of 00b1834)
was laid out again from synthesis. The retransmission fault is not mended.

Bench cases
-----------

The sip run gains a fourth line-rate window: 700 back-to-back three-beat
messages (flows 768 to 783, both directions) of a start line, ``l: N`` and
a body of 0 to 3 bytes, which rewrite only their Content-Length. The ftp run
gains a window of 700 three-beat segments (flows 832 to 847) in which every
other one holds a PORT field, and 64 SIP segments sent alone (flows 340 to
403) whose ``Content-Length: 0`` CR falls at each lane of its beat, each of
which fails the run if it leaves later than 14 cycles. A last sip case sends
twelve three-beat Content-Length messages behind a Via field whose binding
answers after 40 cycles, so that the dispatch keeps descriptors whose value
is still converting.

On a8da6ac (run tb-a0, the same on B1 in tb-b1)::

    sip: ingress held for 673 cycles in a back-to-back window of 2,099 beats
    ftp: ingress held for 344 cycles in a back-to-back window of 2,099 beats
    ftp: 29 latency errors (6 at 16 cycles, 23 at 17) before the 30-error stop

Re-serializer prepass
---------------------

The re-serializer took a finalized segment only while its prepass was idle,
so a segment with one edit held the delta unit's finalize queue for four
cycles. The prepass now registers a cycle ahead that only one edit is left
and that the edit queue has room, and takes the next segment in the cycle of
that edit. A segment with E edits holds it for E + 1 cycles (E + 2 for
back-to-back segments with texts), and at least two. The sip run's fourth
window is held for no cycle (bench-f2).

Content-Length latency
----------------------

The value converted in two stages and the dispatch held the descriptor back
until it had written the value in, so the first beat left 17 cycles after
the last beat. The scanner now converts in one stage, the offset and length
travel as late fields of the push, and the value is written wherever the
descriptor is when it arrives, also into the delta unit's own register
(``sd_cl_due``). Every segment with a rewritten Content-Length now leaves 14
cycles after its last beat, on the bound with no cycle to spare (bench-f3,
and 832 scratch segments at every lane of the last two beats).
``make prove-delta`` passes its 13 tasks on this delta unit.

Dispatch places
---------------

With the prepass keeping up, the dispatch's six places became the limit: a
segment with a field is finalized about 20 cycles after its descriptor is
queued (record at the converter at +3, parse ends at +9, response at +13,
summary at the delta unit at +18), so seven three-beat segments end in that
time. A seventh queue entry cost about 1,700 cells (150,301, over the bar).
The holding register now keeps its descriptor while the queue is full, with
the late fields in 116 flops of its own, which gives a seventh place within
the bar. The ftp run's window is held for no cycle (bench-f4b).

.. list-table::
   :header-rows: 1

   * - Window (about 700 segments, scratch unless named)
     - a8da6ac
     - 592e757
   * - three-beat, Content-Length in each (sip run)
     - 673
     - 0
   * - three-beat, PORT in every other one (ftp run)
     - 344
     - 0
   * - three-beat, PORT in each
     - 1,373
     - 0
   * - three-beat PORT, one two-beat segment without a field behind each
     - not run
     - 348 (13.3 bytes a cycle)
   * - three-beat PORT, five two-beat segments behind each
     - not run
     - 348 (13.0 bytes a cycle)

Two-beat segments behind a field segment still miss the rate, since they
come one every two cycles and the delta unit finalizes at most one every two
cycles, so the backlog of those 20 cycles never drains. An eighth place
mends the first windows in simulation but synthesized to 151,319 cells
(size-dq10).

Function and size
-----------------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - bench-int1, b1bench-int1
     - 0bb084b (prepass and Content-Length mends)
     - seqmap 21 errors (pending row), ftp 1 error (261 held cycles), the rest pass
   * - bench-int2, b1bench-int2
     - 6c32393 (RTL of this landing, without the last sip case)
     - seqmap 21 errors (pending row), the rest pass
   * - bench-int3, b1bench-int3
     - 592e757
     - seqmap 21 errors (pending row), the rest pass; 16.000 bytes a cycle, latency 13, parse-fail latency 22; 91 s (A0) and 78 s (B1) for the bench level at two jobs beside a layout run
   * - size-int1
     - 0baad4a
     - 148,877 cells without buffers and ties
   * - size-main23
     - 592e757
     - 149,136 cells without buffers and ties (the layout's synthesis)

Split clock gates (cts-main22, cts-split22)
--------------------------------------------

Before laying out the mends, a8da6ac was laid out again at eight threads
(place-main22, -23.6 ps, TNS -0.08 ns, 177,661 cells). After its tree the
worst path, at -335.0 ps, started at converter 1's summary skid flop, whose
output had gone from 7 loads and 13.7 fF at placement to 8 loads and 49.6
fF::

    7   13.66  177.17  127.35  ^ summary_skid_valid$_SDFF_PP0_/QN   (place-main22)
    8   49.62  621.52  304.57  ^ summary_skid_valid$_SDFF_PP0_/QN   (cts-main22)

The tree stage splits a clock gate whose registers lie in groups more than
50 um apart, and each copy is connected to the gate's own enable net, which
then runs unbuffered to the copy. The stage now runs ``repair_design`` after
the split, which inserted 57 buffers in 24 nets and resized 16 cells. On the
same placement the worst slack before repair went from -335.0 ps (TNS -61.5
ns) to -223.9 ps (TNS -45.7 ns), with hold unchanged (cts-split22). The
worst path left is a clock gate enable, the scanner's ``u_e1_gate``, whose
clock pin is 219 ps ahead of the register that launches its enable. Of the
232 endpoints below -50 ps, 13 are gate enables and 219 registers.

cts-main22 went on without the fix and ended at -59.6 ps (TNS -1.84 ns),
hold +15.4 ps (SS) and +6.5 ps (FF), after 970 setup buffers, 6,687 hold
buffers and 2,831 scan input hold buffers, in 47 minutes. Its global route
(route-main22) needed 9 extra iterations and ended without overflow with 2,071,599 um of wire, at -81.2 ps before
repair and -73.8 ps (TNS -6.93 ns) after it, hold +9.2 ps (SS) and +4.3 ps
(FF), in 32 minutes. The layers stay low: M2 47.7%, M3 49.9%, M4 37.2%, M5
24.2%, M6 15.0% and M7 2.7% of their derated resources.

Layout of the mends (place-main23, cts-main23, route-main23)
------------------------------------------------------------

A first placement of 0baad4a (place-int23a, before the dispatch mend) ended
at -97.3 ps, the worst path again ``bb_last`` into ``c_co_beat`` (21
levels), which place-main22 had at -1.3 ps and place-main19 at -37.7 ps. It
was stopped in its tree stage when the dispatch mend joined.

The mended RTL (commit 592e757) was laid out at eight threads with the flow
of 0baad4a, whose global placement is not timing-driven. Synthesis took 531
s, global placement 333 s and the repair stage 1,213 s. Repair started from
-530.5 ps on 2,965 endpoints and stopped at its pass cap::

    setup WNS -186.4 ps, TNS -62443.8 ps (slow corner, placement parasitics)
    -186.4   25     u_front.u_scan.rb_begin[9]$_DFF_P_/QN      u_front.u_scan.rec_reg[82]$_DFF_P_/D
    -181.7   19     u_front.u_scan.c_end_len[1]$_DFF_P_/QN     u_front.u_scan.init_sel_p$_DFF_P_/D
    -178.8   17     u_front.u_scan.a_ctx[7]$_SDFFCE_PP0P_/QN   u_front.u_scan.u_carry.look_record[207]$_DFF_P_/D
    standard cells 179314 (30850 flops, 5263 spares), 26223.2 um2
    SLVT 21403, 11.9% of the standard cells
    utilization 51.5%

On the worst path the first 24 cells lie within 16 um of each other, and the
last one, at the record register, stands 52 um away at x = 102.9 um. The same
scanner paths had met on a8da6ac's placement, so the placement, not the
mends, decided them.

The tree stages (cts-main23, with the enable repair of the split gates) took
12 and 55 minutes. The tree spans 509.3 to 590.4 ps at the slow corner, 81 ps
against cts-main22's 109 ps, with the port registers within 22.0 ps of the
mean. Before repair setup read -296.6 ps (TNS -165.7 ns) and hold -97.4 ps;
after 1,267 setup buffers, 5,818 hold buffers and 3,466 scan input hold
buffers it ended at -130.8 ps (TNS -25.7 ns), hold +16.8 ps (SS) and +6.6 ps
(FF). The global route (route-main23) needed 16 extra iterations and ended
without overflow, with 2,356,586 um of wire against route-main22's 2,071,599,
at -318.9 ps (TNS -79.7 ns) before its repair and hold -70.9 ps at FF.
Its repair mended slew and load with 1,045 buffers, took setup to -157.5 ps
on its own count, and spent its 1,200 hold moves mostly on one scan input
(``u_back.u_delta.fe_wr_data[32]/SI``, -56.7 ps). After the incremental
route, still without overflow::

    groute slow: setup WNS -158.2 ps TNS -43909.9 ps, hold WNS -25.4 ps TNS -25.4 ps
    groute fast: setup WNS 106.9 ps TNS 0.0 ps, hold WNS -56.0 ps TNS -344.3 ps
    groute: 5044 s

The 16 extra iterations and the 285,000 um of wire more than route-main22
cost about 190 ps against the tree stages, so this placement was not routed
in detail.

Timing-driven placement (place-td23)
------------------------------------

The same netlist was placed again with ``PLACE_TIMING_DRIVEN`` set. Its two
timing-driven passes, each a rebuffering of every net, took 57 minutes of
global placement against 5.5, where earlier runs had given up on them after
15 to 53 minutes on an older OpenROAD. The repair stage then had far less to
do:

.. list-table::
   :header-rows: 1

   * - Run
     - After global placement
     - Repair stage
     - After detailed placement
     - SLVT
   * - place-main23
     - -840.3 ps, TNS -468.6 ns
     - 1,213 s, from -530.5 ps on 2,965 endpoints
     - -186.4 ps, TNS -62.4 ns
     - 11.9%
   * - place-td23
     - -188.4 ps, TNS -50.1 ns
     - 816 s, from -193.2 ps on 862 endpoints
     - -40.2 ps, TNS -0.46 ns
     - 6.3%

The worst paths left run from the lanes' ``lok_sel`` into the line state
flags (26 to 29 levels). The flow now places timing-driven, and CI, whose
checks do not judge timing, places without it.

The tree stages on this placement (cts-td23) took 17 minutes for the tree,
which spans 568.9 to 634.4 ps at the slow corner with the port registers
within 16.2 ps of the mean. Before repair setup read -165.6 ps (TNS -45.1
ns) against cts-main23's -296.6 ps (TNS -165.7 ns), and hold -71.9 ps (SS)
and -61.7 ps (FF). The setup repair reached -111.5 ps on its own count after
3,100 moves, still on the lanes' paths, and was stopped there so that the
session could land, so hold repair and the global route did not run on it.

CI
--

``.ci/run`` of commit 592e757 from a clean clone with an empty HOME, beside
one layout run (ci22): 6 passed, 0 failed, in 1,162 s. The bench level took
57 s and stands OPEN on the seqmap row, and coverage and mutants stand OPEN
on theirs. After CI's placement was made to skip the timing-driven passes,
``.ci/run`` of commit 3578626 (ci23), beside two layout runs, passed in
1,236 s with the bench level at 73 s, and its global placement took 355 s.

Not run: detailed routing, the timing ECO, fill, the GDS, the views, the
sign-off of A0 and all of B1's layout steps on this RTL, coverage and mutants
(the seqmap run still fails), gate simulation and static timing of the
helpers' RTL before placement.
