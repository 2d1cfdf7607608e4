The layout of 3db978f's RTL, its rtl check, and the function sign-off of the SIP mend (runs rtl-phys15, place-phys15, cts-phys15, route-phys15, fn-main15b, place-main15)
=========================================================================================================================================================================

We took commit 3db978f (the RTL of the previous landing with its six
constant registers written as constants) through the flow at eight threads,
with the route stage at twelve, and the flow's settings of e702486. The run
reached the repair after global routing, where this landing stopped it.
Once the SIP mend, the carry mend and the field codes were merged, we placed
that RTL with the same flow (place-main15).

Synthesis and the rtl check (rtl-phys15)
----------------------------------------

``make synth`` took 891 s, and the array rename changed 1,645 names in 27 of
29 arrays. The size check counts 149,625 cells without buffers and ties
(167,070 in all, 30,978 registers), 375 under the limit of 150,000.

The rtl check ran on this synthesized netlist through a scratch copy of the
configuration whose ``odb`` names the floorplan database, since the check
reads the netlist from a database (``--only rtl -j 2``, 1,841 s)::

    PASS  rtl          7 of 7 items passed, 1841 s
        note: compared only with scan_en = 0, scan_mode = 0
        note: not a full proof: 24 of 95606 compare points rest on 20000 random cycles (u_back.u_delta.fin_mem[273], ...)

Every register, output and SRAM input is paired, against 135 registers that
differed on 76d8596 (runs/rtl-check13.rst). The check has not run on a
placed or routed netlist of this RTL, so the rtl rows of signoff/pending stay
until the final layout is checked.

Placement (place-phys15)
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - global placement
     - 653
   * - spares and chains
     - 158
   * - repair
     - 1,252
   * - detailed placement
     - 392

Repair began at -534.4 ps over 1,855 endpoints and ended at -0.003 ps. After
detailed placement::

    setup WNS -2.9 ps, TNS -13.3 ps (slow corner, placement parasitics)
    standard cells 179085 (31056 flops, 5263 spares), 26120.0 um2
    SLVT 20336, 11.4% of the standard cells
    utilization 51.3%

The six worst paths (-2.9 to -1.0 ps) end in the scanner, the delta unit's
held body delta and the dispatch, with 17 to 21 levels (picture:
runs/place-phys15.png). place-phys13 gave
-42.6 ps on 579ce75's RTL at the same thread count, but the RTL differs by
the mends of 3d8a371 and the constant bits, so the two runs do not tell what
gained the time.

Clock tree (cts-phys15)
-----------------------

The tree stage built the clock tree, balanced it and ordered the chains by
leaf; the repair stage then added the scan input hold buffers, repaired
setup and repaired hold. Before the repair stage setup read -363.1 ps at SS
with the tree's real latencies, and hold -95.1 ps (SS) and -60.9 ps (FF).
Setup repair ended at -78.5 ps, and hold repair then lost 45 ps of it::

    scan hold: round 3, 125 SI pins short of 10 ps, 3613 buffers in all
    [INFO RSZ-0046] Found 3485 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5781 hold buffers.
    cts slow: setup WNS -123.7 ps TNS -4642.0 ps, hold WNS 10.1 ps TNS 0.0 ps
    cts fast: setup WNS 128.4 ps TNS 0.0 ps, hold WNS 7.0 ps TNS 0.0 ps
    cts slow clk: 30985 registers, latency 511.1 to 640.6 ps, mean 565.8 ps, port registers within 41.6 ps of the mean

cts-phys13 ended at -40.5 ps (TNS -0.21 ns) with 3,161 scan input hold
buffers. Here the register arrivals spread over 129.5 ps at SS against
88.9 ps there, and the port registers lie within 41.6 ps of the mean, over
the flow's own 30 ps and inside sign-off's 44.45 ps. The worst path,
``pend_prefix[3]`` into ``c_end_lane[4]`` in the scanner's lanes, starts at a
leaf 653 ps late, 87 ps after the mean. We did not find out why the balance
step left the spread wider than on cts-phys13; the register tree's balance
and the hold repair's share of the lost setup are the next things to read.

Function sign-off of the SIP mend (fn-main15b)
----------------------------------------------

After the SIP mend was merged (d688a7f), ``signoff run --only
lock,design,bench,coverage,mutants`` gave lock and design PASS and bench
OPEN at 14 of 16 items, with carry (19 errors) and seqmap (15 errors)
failing under their rows, and the runs took 59 s in all. Coverage and
mutants stopped at the carry run, as their rows say. The carry mend and the
field codes came after it (runs/fit15.rst).

Global route (route-phys15)
---------------------------

Pin access took 13 minutes at twelve threads. Global routing then needed 31
extra iterations against overflow, where route-integ3 and route-round6 took
14 and 15, and ended with none::

    Total          9457806       3988386           42.17%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2739371 um

That is 28% more wire than route-phys13 (2,142,533 um) and 42.2% of the
derated resources against 32.1% on route-round12. We have not read where
the extra wire lies; the 9,394 hold buffers of the tree stages, against
about 4,300 before, are the first suspect. The timing on global-route parasitics shows
the detours, the clock nets' among them::

    groute before repair slow: setup WNS -645.2 ps TNS -473150.4 ps, hold WNS -368.2 ps TNS -125258.3 ps
    groute before repair fast: setup WNS -329.4 ps TNS -6684.0 ps, hold WNS -254.2 ps TNS -152494.7 ps

route-phys13 read -49.9 ps of setup at this point. The route stage's
design repair was still running, past 53,000 of its nets, when
this landing stopped the run, so no repaired figure and no
detailed route exist for this tree. A hold miss of 368 ps at the slow
corner comes from the clock, not the data, so the next run must read the
clock nets' global routes and the congestion map before it is routed again;
we did not read them in this session.

Placement of this landing's RTL (place-main15)
----------------------------------------------

Once the SIP mend, the carry mend and the field codes were merged, we placed
c48bc0c (the RTL of 4242a86) with the same flow at eight threads, beside the
global route above. Synthesis took 789 s, and the size check counts 144,097
cells without buffers and ties (160,888 in all, 30,324 registers), as
synth-fit15c did on three threads. After repair and detailed placement::

    setup WNS -72.9 ps, TNS -1486.4 ps (slow corner, placement parasitics)
    standard cells 172675 (30402 flops, 5263 spares), 25329.7 um2
    SLVT 20822, 12.1% of the standard cells
    utilization 51.3%

Repair began with 2,170 failing endpoints and ended at -75.0 ps. The worst
paths are new ones of the carry mend and the field codes in the scanner::

    -72.9    16     u_front.u_scan.ctx_wr_valid$_SDFF_PP0_/QN   u_front.u_scan.u_stage_write.queue_os_end$_SDFFE_PP0P_/D
    -71.2    20     u_front.u_scan.eng_q0[32]$_DFF_P_/QN        u_front.u_scan.e_cand[2][81]$_DFF_P_/D
    -53.5    20     u_front.u_scan.eng_q0[32]$_DFF_P_/QN        u_front.u_scan.cl_cand1[25]$_DFF_P_/D

This misses the specification's bar of 5% of the period after placement
(44.45 ps), so the scanner's paths from ``ctx_wr_valid`` into the staging
write and from ``eng_q0`` into the stage E candidates are the next RTL work
before this RTL is routed. The picture is runs/layout.png. The tree and the
routes have not run on this RTL.
