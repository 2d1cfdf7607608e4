Twelfth round: the tree stage in two, clock-net slew, chain order by leaf
========================================================================

The build folder was empty at the start of this round, so the whole flow ran
again from synthesis on the RTL of commit 0cfccbd (the tenth round's RTL with
the Content-Length rule of ded0433), and the back end with the flow changes of
this round. Every stage ran on four threads through ``make``.

Placement (run place-round12)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 731 s
   * - Floorplan, macros, pins, taps, grid
     - 147 s
   * - Scan swap, global placement, spares, stitch
     - 659 s
   * - Repair, detailed placement
     - 1,266 s

The stage's own lines::

    setup WNS -4.4 ps, TNS -46.3 ps (slow corner, placement parasitics)
    standard cells 177038 (30866 flops, 5191 spares), 25843.7 um2
    SLVT 20475, 11.6% of the standard cells
    utilization 51.2%

Against place-round10 (b031f30) the setup WNS is 1.2 ps worse and there are
124 more cells, from the scanner's Content-Length change. The worst paths are
the re-serializer's ``steer_reset`` into ``word_after_read`` and the scanner's
``desc_sp_base`` into the dispatcher, all within 5 ps.

Chain order by leaf (probe order12)
-----------------------------------

The second tree stage was first run on place-round12's stitched database,
before any tree, with its repairs off, to try the chain order and the test
control trees. Every flop kept its chain, and the scan flush of all eight
chains passed on the result (``make check-scan-flush`` on the probe's
database, 4 minutes 23 s)::

    scan order: 30638 flops moved in 8 chains, chain wire 62519 um to 114390 um (Manhattan)
    cts: 16 buffers on scan_en past scan_en
    PASS chain 0: clk, 4399 flops, 4465 bits out of scan_out[0] in order after 4399 shifts
    PASS chain 7: pclk, 71 flops, 4465 bits out of scan_out[7] in order after 71 shifts

Without a tree the flops group by gate rather than by leaf, so the chain wire
here is only a first figure. ``scan_en`` drove 239 clock gates and 31 enable
buffers straight from its port. The fanout of the control trees was then cut
from 32 to 8.

Clock-net slew
--------------

route-round11d read 255 ps at a leaf input under the delta unit's ``held_clk``
gate on routed wires, where the tree stage had estimated 96.9 ps. The new step
first split every clock net with a load over 50 ps at the slow corner in
halves. On place-round12's tree (run cts-round12a) that multiplied the nets
over the limit round by round::

    clock slew: round 1, 66 clock nets over 50 ps, 132 buffers in all
    clock slew: round 2, 121 clock nets over 50 ps, 374 buffers in all
    clock slew: round 3, 206 clock nets over 50 ps, 786 buffers in all
    clock slew: round 4, 235 clock nets over 50 ps, 1256 buffers in all

and the balance then stopped on a branch with no register below it. A probe
of the tree before the step (slew12) listed the 94 slow nets by cause: 25
ICGx1 gates whose own output is slow while they drive one root buffer, leaf
nets behind gates spread over 74 to 120 um, and trunk nets whose driver stands
22 to 72 um from the middle of its loads. The step now takes the next ICG size
for a slow gate, puts one buffer between a far driver and its loads, and
halves the rest. On the same tree this left one net over 50 ps after four
rounds (140 buffers, 25 larger gates).

With four rounds the tree stage (cts-round12b) strung up to five of the new
buffers in a row on the re-serializer's ``merge_clk`` branches, whose
registers spread over 185 um. After the balance those registers came 100 ps
after its target::

    balance clk: target 604.0 ps, the 97% point of 30795 registers
    balance clk: round 5, latency 569.4 to 705.4 ps
    cts before repair slow: setup WNS -283.9 ps TNS -60640.8 ps, hold WNS -126.7 ps TNS -107136.7 ps

The step now runs one round, which mends 88 of the 93 nets (run cts-round12).

Tree of place-round12 (run cts-round12)
---------------------------------------

The tree stage took 1,365 s and the second stage 2,772 s on four threads.
The stage's own lines::

    cts: 130 clock slew buffers, 25 clock gates resized
    balance clk: target 604.0 ps, the 97% point of 30795 registers
    balance clk: round 5, latency 569.4 to 654.6 ps
    cts before repair slow: setup WNS -283.5 ps TNS -53623.6 ps, hold WNS -91.0 ps TNS -99400.3 ps
    cts before repair fast: setup WNS 111.4 ps TNS 0.0 ps, hold WNS -62.0 ps TNS -141656.8 ps
    scan order: 30406 flops moved in 8 chains, chain wire 64179 um to 126158 um (Manhattan)
    cts: 56 buffers on scan_en past scan_en
    cts after scan order fast: setup WNS 99.6 ps TNS 0.0 ps, hold WNS -56.9 ps TNS -40680.8 ps
    scan hold: round 1, 2203 SI pins short of 10 ps, 2422 buffers in all
    scan hold: round 3, 110 SI pins short of 10 ps, 3309 buffers in all
    [INFO RSZ-0032] Inserted 1019 hold buffers.
    cts slow: setup WNS -19.0 ps TNS -118.6 ps, hold WNS 21.5 ps TNS 0.0 ps
    cts fast: setup WNS 137.6 ps TNS 0.0 ps, hold WNS 9.8 ps TNS 0.0 ps
    cts slow clk: 30795 registers, latency 569.4 to 654.7 ps, mean 599.5 ps, port registers within 17.2 ps of the mean
    Design area 42846 um^2 54% utilization.

The chain order took the fast corner's hold TNS from -141.7 to -40.7 ns before
any hold buffer, and the scan input step then found 2,203 SI pins short of the
margin, where cts-tns10 had found 16,139. The hold buffers fell from 30,421 to
4,328, and the design area from 44,289 um2 to 42,846 um2 (54.1% of the core
less the keep-out).

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-round10 (b031f30)
     - cts-round12 (0cfccbd's RTL)
   * - Clock nets over 50 ps at SS before the balance
     - not measured
     - 93, of which the step mended 88
   * - Register latency at SS after the balance
     - 524.4 to 596.4 ps
     - 569.4 to 654.7 ps
   * - Setup WNS, TNS at SS before repair
     - 
     - -283.5 ps, -53.6 ns
   * - Setup WNS, TNS at SS after repair
     - -6.8 ps (one endpoint)
     - -19.0 ps, -118.6 ps
   * - Hold WNS at SS, FF after repair
     - +10.4 ps, +7.0 ps
     - +21.5 ps, +9.8 ps
   * - Scan input hold buffers, timer hold buffers
     - 25,033, 5,388
     - 3,309, 1,019
   * - Port registers from the mean at SS
     - 15.7 ps
     - 17.2 ps

The tree is 41 ps later on the mean than cts-round10's, since the slew step
adds a level on 93 nets and the balance pads the rest up to a target 35 ps
higher, and setup before repair is worse. The worst path before repair,
``summary_skid_valid`` into the converter's ``em`` registers (-283.5 ps),
starts at an SDFHx1 whose QN drives 48.7 fF at 614.8 ps of slew, because the
builder cloned the converter's summary skid gate and its enable net now
reaches the copy. The second kind is the binding response into the
converters' record value gates (-143.1 ps): the gates' clock pins arrive
474 ps after the edge, 160 ps before the registers that launch into them, and
the path crosses from the binding unit to the converters.

Global route of cts-round12 (run route-round12)
-----------------------------------------------

cts-round12's database went through the global-route stage of this round
(``make groute``, twelve threads), with the hold repair capped at 1,200
iterations. It took 3,073 s, against 7,687 s for route-round11 on eight
threads. The stage's own lines::

    groute: overflow 0
    groute before repair slow: setup WNS -75.8 ps TNS -6930.8 ps, hold WNS 16.2 ps TNS 0.0 ps
    groute before repair fast: setup WNS 49.9 ps TNS 0.0 ps, hold WNS -2.9 ps TNS -11.6 ps
    [INFO RSZ-0038] Inserted 198 buffers in 95 nets.
    [INFO RSZ-0051] Resized 819 instances: 117 up, 0 up match, 0 down, 702 VT
    [INFO RSZ-0032] Inserted 137 hold buffers.
    groute after repair: overflow 0
    groute slow: setup WNS -7.0 ps TNS -14.6 ps, hold WNS 16.2 ps TNS 0.0 ps
    groute fast: setup WNS 162.0 ps TNS 0.0 ps, hold WNS 4.6 ps TNS 0.0 ps

The project's scripts on the stage's database (``make check-layout``,
``check-slvt``, ``check-spares`` and ``check-scan-flush`` with the database
named)::

    PASS utilization: 53.7% (cells 27833.9 um2, SRAMs 14747.0 um2, core less keep-out 79266.1 um2), limit 55%
    PASS slvt: 22287 of 192071 standard cells are SLVT (11.60%, limit 25%)
    PASS spares: 5191 cells in 73 groups (1 incomplete), 2.30% of the standard-cell area, farthest core point 24.6 um from a complete group, 0 failures
    check_scan_flush: PASS

The scan flush first stopped in Verilator on the ICGx2 gates that the slew step
made, for which the project's clock gate models had no module; every size
from x1 to x5 has one now. One spare group, at (184.0, 94.6) um, lacks its
gates in the spare check, whose cause was not looked into, and the other
groups still reach every core point.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-round11 (cts-round10, b031f30)
     - route-round12 (cts-round12, 0cfccbd's RTL)
   * - Overflow, usage, wire
     - 0, 31.3%, 2,089,044 um
     - 0, 32.1%, 2,106,678 um
   * - Setup WNS, TNS at SS before repair
     - -176.1 ps, -12.2 ns
     - -75.8 ps, -6.9 ns
   * - Hold WNS at SS, FF before repair
     - -29.0 ps, -50.4 ps
     - +16.2 ps, -2.9 ps
   * - Setup WNS, TNS at SS after repair
     - -26.1 ps, -129.4 ps
     - -7.0 ps, -14.6 ps
   * - Hold WNS at SS, FF after repair
     - -7.4 ps, -40.1 ps
     - +16.2 ps, +4.6 ps
   * - Hold buffers of the stage
     - 1,573
     - 137
   * - Standard cells, utilization
     - 216,236, 55.9% (on the routed layout)
     - 192,071, 53.7%
   * - Stage time
     - 7,687 s on eight threads
     - 3,073 s on twelve threads

.. image:: round12-congestion.png

The congestion map from the global route shows no overflow. The densest areas
are in the logic around (75, 140) um and (240, 145) um, where route-round11d's
detailed routing left most of its M4 markers, and at the channel mouths above
the SRAM row.

Setup and hold now meet at both corners within 7 ps after the global route,
with no overflow, so this database is ready for detailed routing. That takes
the whole machine for one to three hours and was not started, because it
could not end with its sign-off run before this landing. The database is of
0cfccbd's RTL; the RTL of this landing (throughput, the parse verdict and the
delta unit's rules) was placed on its own (run place-integ12) and has no tree
yet.

Placement of this landing's RTL (runs place-integ12 and place-integ12b)
-----------------------------------------------------------------------

The RTL changes of this round were merged and placed through ``make place`` on
four threads, beside the runs above:

.. list-table::
   :header-rows: 1

   * - Figure
     - place-round12 (0cfccbd)
     - place-integ12 (with the parse verdict)
     - place-integ12b (579ce75)
   * - Setup WNS, TNS at SS after repair
     - -4.4 ps, -46.3 ps
     - -152.4 ps, -47.9 ns
     - -37.6 ps, -94.6 ps
   * - Cells without buffers and ties (size check)
     - 148,230
     - 146,950
     - 148,733
   * - Standard cells, area
     - 177,038, 25,844 um2
     - 175,646, 25,567 um2
     - 177,715, 25,946 um2
   * - SLVT share, utilization
     - 11.6%, 51.2%
     - 12.0%, 51.2%
     - 11.2%, 51.3%

place-integ12 had the staging change, the delta unit's rule fixes and the
parse verdict of runs/fail12.rst. Its worst paths all lie in the scanner and
its lanes (``c_trig_hot`` into ``p_slot``, ``look_init`` into ``c_end_lane``
and ``c_count_copy``, ``c_resume`` into ``rb_open_n``), so the verdict was
taken out again. place-integ12b, without it, places within the
specification's aim of -44 ps::

    setup WNS -37.6 ps, TNS -94.6 ps (slow corner, placement parasitics)
    -37.6    19     u_front.u_scan.u_lanes.c_count_copy[0]$_DFF_P_/QN            u_front.u_scan.desc_extra_m1[0]$_SDFFE_PP0P_/D
    -16.4    23     u_front.u_scan.init_sel_p$_DFF_P_/QN                         u_front.u_scan.u_lanes.c_end_lane[4]$_DFF_P_/D
    -11.7    23     u_front.u_scan.init_sel_p$_DFF_P_/QN                         u_front.u_scan.u_lanes.c_end_lane[6]$_DFF_P_/D

Its three worst paths are again in the scanner's lanes, which this round did
not change, so they move with the placement of the rest: place-round12 had
them within 5 ps. The re-serializer's paths are not among its worst. The die
is 405.6 x 203.0 um. The tree and routing of this RTL have not run.
