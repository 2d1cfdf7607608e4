First pass to the GDS from run place-chan (stopped in detailed routing)
=======================================================================

This run was meant to take run place-chan (d822b8f's RTL with the channel
blockages) to the GDS as fast as possible, however dirty, to measure detailed
routing at full size and to run the whole sign-off once. It ran the stage
scripts of commit 30d4c77 on eight threads with every repair after placement
skipped (``CTS_REPAIR_PASSES``, ``CTS_HOLD_BUFFER_PERCENT``,
``ROUTE_REPAIR_PASSES`` and ``ROUTE_HOLD_BUFFER_PERCENT`` all 0) and detailed
routing capped at 25 iterations. It was stopped 17 minutes into the first
detailed-routing iteration, when the router's memory reached 40 GB of the
machine's 47 and still rose.

A try just before it, on place-integ2's repaired tree (cts-integ2), spent
50 minutes in global routing's extra iterations (18 of 50) without clearing the
overflow of the crowded channels and was stopped. The channel blockages are
what let this run's global route finish.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Clock tree, no repair
     - 10 min
     - latency 503.8 to 626.4 ps at SS (mean 554.6), port registers within
       70.5 ps of the mean, setup -600.9 ps, hold -85.9 ps (SS), -74.3 ps (FF)
   * - Pin access before global route
     - 19 min
     - 2.9 GB
   * - Global route
     - 17 min
     - overflow 0, 2,024,083 um
   * - ``repair_design`` on global-route parasitics
     - about 45 min
     - 712 slew and 19 capacitance misses, 1,416 buffers, 104 cells resized
   * - Pin access again, in the detailed router
     - 16 min
     - 6.4 GB
   * - Track assignment
     - 1.5 min
     - 8.7 GB
   * - Detailed routing, iteration 0
     - stopped at 17 min
     - 23.4 GB at 10%, 38.8 GB at 20%, 40.5 GB when stopped

::

    groute: overflow 0
    groute slow clk to clk: setup WNS -722.5 ps, hold WNS -243.6 ps
    groute fast clk to clk: setup WNS -75.7 ps, hold WNS -206.5 ps
        Completing 10% with 0 violations.
        elapsed time = 00:05:43, memory = 23410.68 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:12:10, memory = 38829.54 (MB).

Detailed routing at this size does not fit beside other work on this machine.
Memory rose by about 15 GB for each tenth of the first iteration and then
levelled off near 40 GB over the last four minutes, so a full iteration may
fit alone, but nothing else can run beside it. At the rate seen, the first
iteration alone would take about an hour. The next pass must run with the
machine to itself, and the pin access before global route, which the
detailed router repeats once the repair has changed cells, costs 19 minutes
that a first pass can save.

The tree of this run shows where its latency goes. On the worst setup path
the launching register sits on the ungated register tree, which the builder
delays by five BUFx24 (about 130 ps) to match its estimate of the gated
branches, and the capturing register sits behind a clock gate and arrives
118 ps earlier, so skew costs that path 118 ps::

    25.81  291.75 ^ clkbuf_regs_0_clk/Y (BUFx24_ASAP7_75t_L)        after delaybuf_93 to _97
    46.95  595.14 ^ clkbuf_leaf_37_clk_regs/Y (BUFx12_ASAP7_75t_L)  launch, u_front.u_scan.c_dec
    43.07 1253.30 ^ u_front.u_dispatch.u_out_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    41.87 1366.15 ^ clkbuf_leaf_6_u_front.u_dispatch.out_clk/Y      capture, 477.2 ps after the edge

Three variants of the tree were tried on the same placement, four threads
each, without repair:

.. list-table::
   :header-rows: 1

   * - Tree
     - Latency at SS (ps)
     - Setup, hold at SS (ps)
     - Hold at FF (ps)
   * - As committed
     - 503.8 to 626.4, mean 554.6
     - -600.9, -85.9
     - -74.3
   * - ``-balance_levels``
     - identical
     - identical
     - identical
   * - ``-no_insertion_delay``
     - 382.7 to 661.1, mean 511.8
     - -580.1, -268.6
     - -178.1
   * - As committed, then all 97 delay buffers removed
     - 432.6 to 622.2, mean 490.6
     - -586.7, -171.5 (worst of both corners)
     - 

The delay buffers are spread over many leaves, so removing them all widens
the spread and doubles the hold misses. None of the variants is better than
the committed tree, which stays. The next step is to balance the gated and
ungated branches directly, for example by building the ungated registers'
tree from the clock gates' level rather than from the root.

Not run: detailed routing to the end, fill, GDS, the views, extraction and
the sign-off run.
