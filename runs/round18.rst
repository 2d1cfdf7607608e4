Layout of the landing RTL 5088e1c (runs place-main18, split18, cts-split18, cts-main18, route-main18, droute-main18)
=================================================================================================================

We took main at 65bdf81 (RTL 5088e1c) through the flow at eight threads for
placement and the tree stages and fourteen for routing, with the layer
adjustments of adjC50 (runs/round17.rst). The probes below are scratch
scripts outside the repository that read the flow's databases.

Placement (place-main18)
------------------------

Synthesis took 796 s and the repair stage 1,605 s. Placement ends at
-66.1 ps (TNS -2.03 ns), against -4.0 ps for e7eabd2 at six threads
(place-main17) and -14.5 ps for 2dfbb0d at five (place-main17b). Every one
of the worst paths runs from the scanner's ``a_use_tail`` through 27 or 28
levels into the lanes' ``b_cl_within`` bits, the Content-Length window test
that the SIP mend added::

    setup WNS -66.1 ps, TNS -2026.3 ps (slow corner, placement parasitics)
    -66.1    28     u_front.u_scan.a_use_tail$_SDFFE_PP0P_/QN    u_front.u_scan.u_lanes.b_cl_within[20]$_DFF_P_/D
    standard cells 177157 (30759 flops, 5191 spares), 25973.3 um2
    SLVT 22024, 12.4% of the standard cells
    utilization 51.4%

Clock gate enables before repair (icg17, split18, cts-split18)
--------------------------------------------------------------

cts-main17 read -338.3 ps of setup before repair, most of it at clock gate
enables. A probe on its tree database lists each of the 265 gates with the
worst slack at its enable: 31 gates miss by more than 50 ps. On the worst one
(the flow unit's ``u_f_gate`` copy, 152 registers) the enable's launching
register is clocked at 656.5 ps and the gate at 449.4 ps, so the path loses
207 ps to the depth of the subtree under the gate, and the gate's setup time
is another 89 ps at the slow corner. The rest is the enable logic itself
(880 ps before repair, with slews up to 302 ps).

We tried splitting every gate down to leaf level: each gate group was halved
across its wider side until a copy drove at most 20 registers, and split gates
became ICGx2 (split18: 198 gates split, 1,362 copies, 1,602 gates in all,
HPWL +1%). The tree stage on e7eabd2's placement (cts-split18) then read
-767.7 ps before repair (TNS -320 ns). The copies were still clocked at
478 ps against a register mean of 586.7 ps, only 29 ps later than before,
because each copy keeps a leaf buffer under it, while every enable now drove
up to 59 gate pins (701 ps on one NOR2x1). The change was not kept.

Tree stages (cts-main18)
------------------------

The tree stages kept the flow's gate split at gaps (28 gates split, 30
copies) and took 1,248 s to the tree and 5,404 s for the chain order and
repair at eight threads. Before repair the slow corner read -347.6 ps
(TNS -68.0 ns), again mostly at gate enables, with hold at -65.8 ps (SS) and
-52.4 ps (FF). The setup repair worked the 2,002 failing endpoints from
-356.2 ps to -54.9 ps (432 left, 3,497 cells resized, 1,138 buffers), with
the scanner's lanes (``c_end_ok_mask``, ``c_wait_open``, ``sl_after_q``) and
``desc_sp_all`` last, and the hold repair mended 3,584 endpoints with 6,363
buffers (+1.1% area). 2,624 scan input hold buffers went in::

    cts slow: setup WNS -55.6 ps TNS -3654.8 ps, hold WNS 14.2 ps TNS 0.0 ps
    cts fast: setup WNS 128.1 ps TNS 0.0 ps, hold WNS 8.9 ps TNS 0.0 ps
    cts slow clk: 30688 registers, latency 537.6 to 622.3 ps, mean 569.0 ps, port registers within 17.4 ps of the mean
    Design area 43021 um^2 54% utilization.

Setup ends 11 ps outside 5% of the period, and hold is met at both corners
with the flow's 10 ps margin. The port registers sit within 17.4 ps of the
mean.

Global route (route-main18)
---------------------------

The route stage ran on fourteen threads. Pin access took 11.5 minutes, and
the global router needed six extra iterations, about eight minutes, to end
without overflow, with the layer adjustments of adjC50
(runs/round18-congestion.png)::

    Total         10270829       2942952           28.65%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2060077 um
    groute before repair slow: setup WNS -97.3 ps TNS -15367.9 ps, hold WNS 1.5 ps TNS 0.0 ps
    groute before repair fast: setup WNS 189.5 ps TNS 0.0 ps, hold WNS -18.0 ps TNS -613.4 ps

Setup before repair is -97.3 ps, against -285.9 ps on gate16's tree with the
same adjustments (adjC50) and -624.5 ps with the old ones (route-gate16), and
the wire is 2,060,077 um against 2,286,308. The map still shows the hottest
patch over the re-serializer, at about x 230 to 260 um and y 110 to 140 um,
with no overflow.

The route stage's repair_design mended 43 nets with 87 buffers. Setup repair
on the global-route parasitics then worked 865 endpoints and stood at
-82.0 ps (TNS -50.5 ns at its own count) after about 750 moves; we stopped the
run there, 55 minutes into the stage, for the landing, and no database of the
stage was written. Detailed routing of this
RTL has not started.

Not run
-------

Detailed routing, the timing ECO, fill, GDS, the hand-off views, every
layout sign-off check and B1's layout patch. Placement and the tree stages
were not repeated at other thread counts, so we cannot say how much of the
-66.1 ps at placement is the thread count's scatter.
