The tree stages and global route of c48bc0c's placement, and the crowding over the re-serializer (runs cts16, gate16, route-gate16, gr0, gpl-ref, gpl-rc85, gpl-grt, pad1, pad2, cugr-cts, adjA, adjB, adjA50, adjC50)
==============================================================================================================================================================================================================================

We took place-main15's database (RTL of c48bc0c) through the tree stages
twice at eight threads, then through global routing at twelve, and used the
tree database for probes of the global router. The probes are scratch
scripts outside the repository. Each judges one idea on the same placement,
at zero extra iterations unless said.

Tree stages (cts16, gate16)
---------------------------

On cts-phys15 four SRAMs were clocked well before the balance target
(carry_tail1 at 417 ps, flow_bank1 at 399.5 ps and the staging high macro at
443 ps, against 585.5 ps), and the worst path ran from an ungated leaf at
653 ps to a register behind the scanner's ``u_cp_gate`` at 477 ps. The gate
drove 145 registers in two clusters 80 um apart, so its branch was long for
one half and short for the other. Two changes followed: each SRAM's clock pin
gets pad buffers up to the balance target at the input of its own clock
buffer (f355346, with a balance step of 30 ps), and a clock gate whose
registers lie in groups more than 50 um apart is split into one copy a group,
placed at the group's centre, ahead of the tree builder (6bb7bf0).

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - cts16 (SRAM pads)
     - gate16 (SRAM pads and gate split)
   * - latency after the builder
     - 574.9 to 789.6 ps
     - 527.3 to 707.8 ps
   * - latency after the balance
     - 575.1 to 747.0 ps
     - 558.6 to 658.6 ps (target 611.3, 337 pad buffers)
   * - port registers from the mean
     - 108.1 ps
     - 29.9 ps
   * - setup before repair
     - -209.6 ps
     - -211.1 ps
   * - hold before repair, SS / FF
     - -175.7 / -129.2 ps
     - -96.6 / -68.2 ps
   * - after repair
     - stopped
     - setup -85.3 ps (TNS -2.38 ns), hold +16.8 / +6.9 ps

gate16 split 25 gates into 26 more copies, and every SRAM ended within 576.4
to 621.1 ps after two rounds of pads. Its repair took 3,672 s and added 3,345
scan input hold buffers, and the latency after it is 529.0 to 643.4 ps (mean
580.2 ps, port registers within 39.9 ps)::

    cts slow: setup WNS -85.3 ps TNS -2384.0 ps, hold WNS 16.8 ps TNS 0.0 ps
    cts fast: setup WNS 159.1 ps TNS 0.0 ps, hold WNS 6.9 ps TNS 0.0 ps

The worst path ends at the staging writer's ``queue_os_end`` from
``ctx_wr_valid``, which the RTL of e7eabd2 mends (runs/time17.rst).

Global route (route-gate16)
---------------------------

Pin access took 10 minutes, and global routing needed 37 extra iterations
and 1 h 59 min to end without overflow::

    Total          9263843       3643366           39.33%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2506217 um
    groute before repair slow: setup WNS -624.5 ps TNS -180689.6 ps, hold WNS -189.8 ps TNS -21323.8 ps
    groute before repair fast: setup WNS -359.1 ps TNS -1656.6 ps, hold WNS -201.3 ps TNS -59567.5 ps

The repair on these parasitics was still running when the session ended, so
no global-route database was saved.

Where the router is short (gr0)
-------------------------------

Routed once with no extra iteration, the same tree reads -87.5 ps of setup
at the slow corner, so the 537 ps lost above come from the detours of the
extra iterations, not from the placement. The first pass overflows almost
only on the horizontal layers, while the vertical layers sit at 2 to 42% of
their resources::

    M2             1086066        616548           56.77%            13 /  0 / 22193
    M3             1739677        737059           42.37%             1 /  8 / 350
    M4             1564269        836505           53.48%            10 /  0 / 16472
    M5             1854982        335916           18.11%             1 /  8 / 494
    M6             1500480        654044           43.59%             8 /  0 / 4921
    M7             1518369         26252            1.73%             0 /  3 / 85
    Total          9263843       3206324           34.61%            33 / 19 / 44515

Summed in tiles of 25 x 20 um, 80% of the overflow lies in one patch of
about 75 x 60 um over the flow-table bank 0 and the staging high macro, at x
225 to 300 um and y 80 to 140 um, with 11,280 in its worst tile. The named
registers there belong to the re-serializer (390 of the patch's registers,
then 26 of the delta unit and 26 of the dispatcher), and its nets
(``select_window``, ``select_a_shift``, ``select_data``, ``lane_mid``,
``lane_pre``) head the list of nets through the overflowing cells. The other
patches are a channel between flow-table banks 2 and 3 (x 350 to 375 um, y 20
to 40 um, 2,650) and the area above the carry-state macros (x 50 to 100 um).

Placement trials (gpl-ref, gpl-rc85, gpl-grt, pad1, pad2)
---------------------------------------------------------

Each trial redid the global placement of gate16's scan-swapped database and
routed the result once. The placer's own estimate of routing congestion
(RUDY) saw nothing to mend: its weighted congestion was 0.976 against its
target of 1.01, and it inflated no cell. With a target of 0.85 (gpl-rc85) it
still inflated none. With the global router as its estimate (gpl-grt) it
inflated cells by 13.45% and left a placement of 5.77 m of HPWL that routed
at 283% of M2. Padding the cells of every overflowing 5 um tile by one site a
side (pad1, 9,845 cells) or two sites (pad2, 13,938 cells) moved the patch but
did not shrink it, since most of its demand is wire that passes through:

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (M2 / M4 / M6)
     - Total
     - Wire (um)
   * - gpl-ref (placement as built)
     - 16,533 / 12,159 / 3,657
     - 33,222
     - 1,899,823
   * - gpl-rc85
     - 14,098 / 11,545 / 3,642
     - 30,088
     - 1,879,630
   * - pad1
     - 15,655 / 9,871 / 3,549
     - 29,735
     - 1,814,725
   * - pad2
     - 15,324 / 10,549 / 3,595
     - 30,114
     - 1,815,862

Router trials (cugr-cts, adjA, adjB, adjA50, adjC50)
----------------------------------------------------

The CUGR router (``global_route -use_cugr``) on the tree database ended in
172 s with 46,058 of overflow left and 2,808,103 um of wire, so it is no way
out. The layer adjustments hold back part of each layer for the detailed
router. M2 keeps its 0.5, because the detailed router's violations of earlier
runs were mostly there (runs/route-integ3.rst), but the upper horizontal
layers carry wider tracks and no cell pins:

.. list-table::
   :header-rows: 1

   * - Run
     - Adjustments M2 to M7
     - Overflow (M2 / M4 / M6)
     - Total
   * - gr0
     - 0.5 0.4 0.3 0.2 0.15 0.15
     - 22,193 / 16,472 / 4,921
     - 44,515
   * - adjA
     - 0.5 0.4 0.15 0.2 0.05 0.15
     - 8,939 / 9,759 / 2,711
     - 22,318
   * - adjB
     - 0.4 0.4 0.15 0.2 0.05 0.15
     - 7,066 / 7,818 / 1,763
     - 17,536

Routed to the end with 50 extra iterations allowed, at three threads (the
slack is the worst over both corners, on global-route parasitics, before any
repair):

.. list-table::
   :header-rows: 1

   * - Run
     - Extra iterations
     - Time
     - Wire (um)
     - Setup
     - Hold
   * - route-gate16 (twelve threads)
     - 37
     - 1 h 59 min
     - 2,506,217
     - -624.5 ps
     - -201.3 ps
   * - adjA50
     - 16
     - 25 min
     - 2,347,881
     - -298.1 ps
     - -103.6 ps
   * - adjC50 (0.5 0.4 0.1 0.2 0.0 0.15)
     - 15
     - 18 min
     - 2,286,308
     - -285.9 ps
     - -108.7 ps

The flow now takes adjC50's adjustments. The detours still cost about 200 ps
against the first pass, because the patch over the re-serializer stays
crowded on M2 and M4; spreading it needs the placement to see the horizontal
shortage, which neither of the placer's estimates did here.

Not run: the repair on any of these routes, detailed routing, and a look at
which paths the remaining 200 ps are on (clock or data).

Placement of e7eabd2 (place-main17)
-----------------------------------

With the carry mends and the two scanner paths of runs/time17.rst merged, we
placed commit e7eabd2 with the flow at six threads. After repair and
detailed placement::

    setup WNS -4.0 ps, TNS -18.7 ps (slow corner, placement parasitics)
    standard cells 176712 (30417 flops, 5263 spares), 25776.7 um2
    SLVT 21280, 12.0% of the standard cells
    utilization 51.2%

The worst paths are the scanner's lanes into the engine's ``eng_lv`` and
``c_done_start``, 14 to 21 levels, all within 5 ps. This is inside the bar
of 5% of the period, where place-main15 missed it at -72.9 ps.

Tree stages of e7eabd2 (cts-main17)
-----------------------------------

The tree stages of place-main17, at six threads, split 25 gates into 25 more
copies and padded seven SRAM clock pins. The tree is the tightest so far::

    cts before repair slow: setup WNS -338.3 ps TNS -53224.5 ps, hold WNS -102.6 ps TNS -96011.1 ps
    cts before repair fast: setup WNS 139.9 ps TNS 0.0 ps, hold WNS -68.6 ps TNS -146691.5 ps
    cts before repair slow clk: 30346 registers, latency 570.0 to 636.9 ps, mean 598.3 ps, port registers within 19.1 ps of the mean

Setup before repair is 127 ps worse than gate16's, although the registers'
latency spreads over 66.9 ps against 100.0. The repair worked on clock-gate
enables first (the dispatcher's ``g_dq[1]`` gate, then the lanes'
``c_field_open``) and had reached -133.5 ps when we stopped it to free the
machine for the landing checks, so no tree database of this RTL was saved.
Which gates' clock pins sit early in the tree, and how far the split copies
moved from their enable drivers, was not read.

Placement with the SIP mend (place-main17b)
-------------------------------------------

Commit 2dfbb0d adds the SIP body-end mend of runs/sip17.rst to e7eabd2's RTL
(and the carried done field of db4707c). Placed with the flow at five
threads::

    setup WNS -14.5 ps, TNS -124.7 ps (slow corner, placement parasitics)
    standard cells 177916 (30760 flops, 5263 spares), 26008.8 um2
    SLVT 22164, 12.5% of the standard cells
    utilization 51.3%

The worst path is the lanes' ``b_fp_region`` into the scanner's ``tail_ls``
(21 levels), then the capture engines' byte values from ``c_data``. The
landing commit 5088e1c differs from 2dfbb0d by the re-serializer's two
clock-gated registers of runs/size17.rst and two declarations moved, and
was not placed.
