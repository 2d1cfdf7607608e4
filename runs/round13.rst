Detailed routing to completion on the new tree, and the function faults (runs place-phys13, cts-phys13, route-phys13, route-phys13d, fn-integ13)
===============================================================================================================================================

We took commit 579ce75's RTL through the flow of b937859 at eight threads,
to see the new tree routed in detail with the router's iteration cap
removed. The tree and global route came out close to route-round12, and
the detailed router needed 72 minutes for iteration 0 and 102 for
iteration 1, at the machine's whole 47 GB. We stopped it in iteration 2, so
no routed layout of the new tree exists yet.

Placement, tree and global route
--------------------------------

Placement at eight threads gave -42.6 ps (TNS -0.11 ns), against -37.6 ps
for place-integ12b at four: the thread count changes the placement, and the
worst paths are still the scanner's lanes. The tree stages added 3,161 scan
input hold buffers and ended with setup -40.5 ps and hold met at both
corners::

    cts slow: setup WNS -40.5 ps TNS -205.8 ps, hold WNS 16.9 ps TNS 0.0 ps
    cts fast: setup WNS 135.3 ps TNS 0.0 ps, hold WNS 8.6 ps TNS 0.0 ps
    cts slow clk: 30824 registers, latency 537.3 to 626.2 ps, mean 570.0 ps, port registers within 22.7 ps of the mean

Global routing (2,392 s) had no overflow at 2,142,533 um of wire
(runs/round13-congestion.png). Setup before repair was -49.9 ps, which is
far from route-round12's -75.8 ns, because the scan_en tree and chain order
now come before the route stage's repair::

    groute after repair: overflow 0
    groute slow: setup WNS -23.3 ps TNS -119.3 ps, hold WNS 17.0 ps TNS 0.0 ps
    groute fast: setup WNS 131.3 ps TNS 0.0 ps, hold WNS 1.5 ps TNS 0.0 ps

Detailed route
--------------

The route stage ran with ROUTE_END_ITERATION 64 and eight threads (the
stage's hash still names twelve, so that the global route was kept; the
thread count came from the command line)::

    [INFO DRT-0199]   Number of violations = 59811.
    [INFO DRT-0267] cpu time = 08:51:42, elapsed time = 01:12:23, memory = 44830.94 (MB), peak = 47701.78 (MB)
    [INFO DRT-0199]   Number of violations = 8605.
    [INFO DRT-0267] cpu time = 12:18:26, elapsed time = 01:42:15, memory = 43826.07 (MB), peak = 47701.78 (MB)

Iteration 1 ran partly in swap (17 GB), since other work shared the
machine. The counts are those of route-round11d (59,579) and route-integ3d
(8,804 after two iterations), so the new tree does not change the router's
load. The route was stopped 37 minutes into iteration 2 to give the memory
to this landing's checks. A route to the end needs the machine alone, at
about 45 GB, for what we estimate at four to eight hours; that is not
measured.

Function sign-off of the merged RTL (fn-integ13)
------------------------------------------------

Commit 3d8a371 holds the mends of five faults and the cases of all eight.
``signoff run --only design,bench`` gave design PASS and bench OPEN, with
carry (19 errors, segments that take a tail and end in the same line), sip
(29 errors, a second message as a short body) and seqmap (15 errors,
retransmissions after an edit) failing under their pending rows, and the
figures bytes a cycle 15.991, latency 13 and parse-fail latency 22. The
carry run's window of sustained carries held ``in_ready`` low for 619
cycles against the 875 that the stated cost allows.

Not run: the merged RTL has not been synthesized in the flow, placed or
timed; mutants and coverage of it run only in CI.
