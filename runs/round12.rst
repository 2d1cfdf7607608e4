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
