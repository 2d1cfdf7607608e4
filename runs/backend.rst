Back-end stages: route-trial and cts-full
=========================================

These runs tried the stages after placement (flow/cts.tcl, route.tcl,
finish.tcl, views.tcl, flow/backend.mk). Neither netlist is a landed commit, so
the figures show what the scripts do, not where the design stands.

route-trial
-----------

The placed database of an early RTL version (54,915 instances, placed at 06:22
on the day of the run, before the units were complete) went through the clock
tree, global and detailed routing, fill, GDS and all views. Its SDC of that time
timed the APB bridge's pclk-to-clk paths into ``u_regs`` as synchronous, and
those paths set the overall figure. The bracketed figures are clk-to-clk.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS slow (ps)
     - Hold WNS slow (ps)
     - Hold WNS fast (ps)
   * - Clock tree, after repair
     - 522 s
     - -195.9 (-62.6)
     - -172.0 (+15.5)
     - -130.1 (-19.2)
   * - Global route, after repair
     - 974 s
     - -192.0
     - -176.7
     - -134.4
   * - Detailed route (SPEF of the views)
     - 5,665 s
     - -204.2 (-46.0)
     - -162.9 (-2.5)
     - -118.9 (-10.0)

Global-route overflow was 0. Detailed routing converged
(10,873, 661, 297, 22, 0 violations) in about 22 GB with 8 threads. The SLVT
check passed at 12.24%, and the spare check at 2.15% with every core point
within 24.6 um.

Three faults were found and fixed on the way. On the second SDC read, with
the timing graph built, ``set_load`` on the supply ports crashed OpenSTA
(``Signal 11 ... sta::Sta::delaysInvalidFromFanin``), so the tree stage drops
supply ports from that command. A converged route was lost when its script was
edited while it ran (``invalid command name "out_image"``), so the database is
now written right after detailed routing. And 2,324 supply pins of dont_touch
spare gates were on no net (``ODB-0383``), so the finish stage lifts dont_touch
around ``global_connect`` and stops if any supply pin is left open.

The clock-slew check fails in every mode and corner, because the SDC sets no
clock-path limit. With a 60 ps limit added to a copy, 4 leaf-buffer inputs on
two trunk nets were over at the typical corner (worst 76.2 ps) and 7 at the
slow one. No register or SRAM clock pin was over.

cts-full
--------

The clock tree of the full P = 4 netlist (199,184 cells, run place-p4) took
4,746 s and added 15,992 hold buffers. Setup WNS after repair was -385.6 ps
clk-to-clk at the slow corner, hold WNS -74.3 ps at slow and -84.1 ps at fast.
clk latency spread from 451.8 to 570.7 ps, and port registers lay up to 47.0 ps
from the mean, over sign-off's 30 ps rule. The spread comes from the clock-gate
branches, which the tree builder balances coarsely. This database was not
routed.
