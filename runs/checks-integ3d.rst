Crossings and IR drop on the first full pass's layout (runs crossings1 and ir-grid1)
====================================================================================

Both runs read route-integ3d's final layout (commit 4c4f4cd's RTL) again, after
the whole sign-off run on it had failed crossings for want of entries and
IR drop on VSS.

Crossings (run crossings1)
--------------------------

The configuration now lists every crossing that the first sign-off run found
(67 from six sources) under five entries: the APB bridge's three
synchronizers (request, acknowledge and the clk side's ready flag), the two
resets in function mode, the held access (write, address, data) that clk
captures on the synchronized request, and the answer (error, read data) that
pclk captures on the synchronized acknowledge. ``signoff run --only
crossings`` on that layout::

    FAIL  crossings    6 of 7 items passed, 304 s
        fail reset/rst_n: rst_n to u_rst_sync.stage1: stage 1 of 2 (u_rst_sync.stage1) must feed one
        flip-flop of its own clock and nothing else, and feeds u_rst_sync.g_copy[0].u_stage2.stage,
        u_rst_sync.g_copy[1].u_stage2.stage, u_rst_sync.g_copy[2].u_stage2.stage and 3 more

The clk reset's second stage had one copy for each of six groups of units, all
fed from the first stage, so the copies could resolve a late first stage
differently and release the groups a cycle apart. Commit 5af0922 gives the
synchronizer one second stage and moves the copies to a third stage behind it.
That costs a cycle of reset latency, and rst_n's minimum length rises from 4
to 5 clk cycles (specification, section Clocks, reset and test). The bench at
4 cycles then failed three runs with ``in_ready high while the clk domain is in
reset or clearing its tables``, as it must. The check has not yet run on a
layout of the new synchronizer.

IR drop (run ir-grid1)
----------------------

The first sign-off run read::

    FAIL  ir           1 of 2 items passed, 7441 s
        fail drop/VSS: 3.0211 % (at most 3), 21.1 mV at u_front.u_flow.ctx_ram.u_macro (10.52, 22.944)

The context table's SRAM stands in the southwest corner. The bump grid puts a
VDD bump at the corner, and the nearest VSS bumps land on M9 straps about
39 um away, so the SRAM's ground current crosses that distance on M8 straps of
1.6 um at 0.4 ohm a square. Signals end on M7, so M8 and M9 carry nothing but
the grid and can be made denser without cost to routing.

A scratch session ripped up the final layout's grid (``pdngen -ripup``) and
built it again with the M8 and M9 pitch at 21.6 um (as before, run ir-grid0)
and at 10.8 um (run ir-grid1), with widths, spacing, offsets and every lower
layer unchanged. The 10.8 um straps include the old positions, so the feed
points of the first run still land on straps. ``signoff run --only ir`` then
read each copy as the final layout, beside the old GDS and views:

.. list-table::
   :header-rows: 1

   * - Run
     - M8 and M9 pitch
     - VDD drop
     - VSS drop
     - Verdict
   * - ir-grid0 (control)
     - 21.6 um, rebuilt
     - 2.29%, 16 mV
     - 3.02%, 21.1 mV
     - FAIL, 1 of 2 items
   * - ir-grid1
     - 10.8 um
     - 1.72%, 12 mV
     - 1.95%, 13.6 mV
     - PASS, 2 of 2 items

::

    PASS  ir           2 of 2 items passed, 2053 s
        note: static, with ideal supplies: VDD at the 75 points of power.sources; VSS at the 72 points of power.sources

The control equals the first sign-off figure, so the rebuilt grid is the old
one. Commit 27aba27 sets ``PDN_TOP_PITCH`` to 10.8. The M7 to M8 and M8 to M9
vias keep their cut settings, and DRC has not yet seen the denser straps. The
worst VSS point is still the corner SRAM, and the worst VDD point moved to a
clock buffer of the re-serializer in the middle of the die.
