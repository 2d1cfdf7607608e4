First full pass on the reworked RTL (run route-integ3, stopped in detailed routing)
===================================================================================

This run took cts-integ3 (commit 4c4f4cd's RTL on place-integ3, tree without
repair) through global and detailed routing on twelve threads, with the stage
scripts of commit d14c421 and every repair after placement skipped
(``ROUTE_REPAIR_DESIGN``, ``ROUTE_REPAIR_PASSES`` and
``ROUTE_HOLD_BUFFER_PERCENT`` at 0), to reach the GDS as fast as possible. It
was stopped at the start of the second detailed-routing iteration, because the
router would not have finished inside the time left for the sign-off run, the
views and B1, and it held the whole machine.

The first try stopped after global routing with a floating-point exception in
the legalizer, called by ``insert_buffer`` in the port-register balance,
because with the slew repair skipped no detailed placement had run in the
session (fixed in c9bb21c). The second try's detailed routing stopped at once on
``-bottom_routing_layer``, which the router no longer takes (DRT-0509, fixed in
d14c421).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Pin access, global route (14 extra iterations), reports
     - 41 min
     - overflow 0, 2,129,339 um, 34.8% of the capacity used
   * - Pin access again, in the detailed router's own session
     - 11 min
     - 3.0 GB
   * - Track assignment, data preparation
     - 1 min
     - 5.8 GB
   * - Detailed routing, iteration 0
     - 85 min
     - 59,601 violations, 1,771,971 um, 2,033,532 vias, peak 47.8 GB
   * - Detailed routing, iteration 1
     - stopped after 4 min
     -

::

    groute before repair slow clk to clk: setup WNS -784.4 ps, hold WNS -276.4 ps
    groute before repair fast clk to clk: setup WNS 30.1 ps, hold WNS -236.7 ps
    [INFO DRT-0199]   Number of violations = 59601.
    [INFO DRT-0267] cpu time = 15:27:59, elapsed time = 01:24:58, memory = 44557.40 (MB), peak = 47760.90 (MB)

The router's memory rose from 5.8 GB to 46.9 GB over the first iteration and
did not fall between batches. The machine has 47 GB and no swap, so a 16 GB
swap file was added during the run (outside the repository), and up to 8 GB
of it was in use at the end of the iteration. Without it the run would have
been killed at about 70% of the first iteration.

The violations of iteration 0 are mostly on M2 and M3, at the cells' pins::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4  ...
    EOL                  0      0   2802      0    463      0    402
    Metal Spacing      308      0   1239      0   2995      0   1480
    Recheck             73      0  10007      0   6823      0   2383
    Short                0      1   3949    134    916     27   1328
    eolKeepOut           0      0  16719      0   1629      0   2016

The congestion map of the global route (below) shows the logic north of the
SRAM row crowded over most of its area, with the densest band across the
middle of the die and down two of the channels between SRAMs, one near the
middle and one near the east end. M2 to M4 carry about half of their capacity
each, M7 only 7%.

.. image:: route-integ3-congestion.png

What this means for the next pass. A detailed route of 162,000 instances on
this machine takes more than the 85 minutes of one iteration, which is most of
what is left of a session once synthesis and placement are counted, and it needs
all of the machine's memory. The next pass must start detailed routing first,
alone, from a saved global route, with an iteration cap
(``ROUTE_END_ITERATION``) that lets it write a database in time. The high M2
count points at pin access in dense rows: a lower placement density near the
SRAM channels and a lower M2 adjustment are the first things to judge at global
route.

Not run: detailed routing past iteration 0, fill, GDS, the views, extraction,
the project's post-layout scripts, power, IR drop, the whole sign-off and B1's
layout patch.
