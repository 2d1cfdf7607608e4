First full pass
===============

The first pass of the whole P = 2 design past placement. It placed the RTL of
commit cfaf971 with ``make finish`` (synthesis to detailed placement in one
run), then built the clock tree three times on that placement, by hand from a
copy of the flow scripts, because the first tree was lost and the second tried
a setting that made it worse. The clock-tree and routing stages read the SDC
with the 60 ps clock-path slew limit of commit ef21f5f.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Synthesized cells
     - 164,695 (151,840 without buffers and ties), 26,208 flops
   * - Setup WNS, TNS after repair and detailed placement
     - -343.0 ps, -968 ns
   * - Standard cells placed
     - 173,421, of them 26,286 flops and 4,752 spares (23,847 um2)
   * - SLVT share
     - 13.4%
   * - Utilization
     - 50.9%
   * - Global-route overflow estimate at placement
     - 105
   * - Run time, four threads
     - global placement 669 s, spares 77 s, chains 46 s, repair 456 s, detailed placement 282 s

The worst paths are those of the placement at P = 2 before it: the scanner's
record decode into the dispatch queue (25 levels), the re-serializer's read
pointer into the ingress, flow unit and staging writes, and the delta unit's
first stage. Synthesis with ABC given a 600 ps period instead of 889 ps (run
x600, same RTL) gave 163,649 cells against 164,695 and the same area within
0.3%, so the mapping does not follow the period and the paths have to be cut in
the RTL.

The size check fails on this netlist::

    FAIL  size         1 of 2 items passed, 48 s
            fail cells: 1.5184e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned

runs/size.rst splits the count by unit.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Try
     - Setting
     - Slow latency (ps)
     - Port registers from the mean, slow / fast (ps)
     - Setup WNS before / after repair (ps)
     - Outcome
   * - 1
     - stock tree, repair by iterations
     - 384.5 to 490.2, mean 444.9
     - 42.0 / 31.0
     - -524.6 / -277.6
     - lost: the script was edited while it ran
   * - 2
     - ``-balance_levels``
     - 427.4 to 540.5, mean 474.5
     - 54.6 / 47.9
     - -564.1 / -296.6
     - stopped after 5,576 repair moves
   * - 3
     - stock tree, repair by passes
     - 384.5 to 490.2, mean 444.9
     - 42.0 / 31.0
     - -524.6 / -324.1
     - 2,561 s, kept

The tree has 26,215 clk registers and 71 pclk registers. The SRAM clock pins
come off the net before the tree and hang on register leaves afterwards, each
within 18 um of its leaf buffer. The first try's setup repair levelled off at
-277.6 ps within 600 moves and then ran for over 40 minutes, which is why repair
after the tree is now capped by passes. Its hold repair stopped at -82.4 ps on
a scan input of the scanner's checksum register with about 7,400 hold buffers.
Level balancing raised every latency and the port registers' spread, so it is
not used.

The third tree is the one kept (``5_cts.odb``). After repair::

    cts slow: setup WNS -324.1 ps TNS -1031185.4 ps, hold WNS -75.9 ps TNS -15058.9 ps
    cts fast: setup WNS 50.3 ps TNS 0.0 ps, hold WNS -67.2 ps TNS -34984.5 ps
    cts slow clk: 26215 registers, latency 359.1 to 483.7 ps, mean 430.5 ps, port registers within 59.5 ps of the mean
    cts fast clk: 26215 registers, latency 225.9 to 311.5 ps, mean 272.1 ps, port registers within 33.7 ps of the mean
    [INFO RSZ-0032] Inserted 11635 hold buffers.

Setup repair by passes stopped at -321.6 ps, 44 ps short of the first try's,
and hold repair left -67.2 ps at the fast corner on scan inputs after 11,635
buffers. The port registers lie up to 59.5 ps from the mean at the slow corner,
over the sign-off rule for registers on port paths (5% of the period,
44.5 ps, or 30 ps).

Clock skew costs about 180 ps of setup here (-343 ps at placement, -525 ps
with the tree). In the tree of the P = 4 netlist (run cts-full) the worst setup
skew, 286 ps, was from a converter register to the clock pin of a text clock
gate, which the builder places high in the tree, and the worst path of this
tree also ends at a clock gate's enable (the scanner's ``u_rb_gate``).

Global route
------------

Global routing of the kept tree ran with the layer adjustments of
``flow/backend.mk`` and ended without overflow after its extra iterations.
Before repair on its parasitics::

    groute: overflow 0
    groute before repair slow: setup WNS -429.0 ps TNS -1279086.9 ps, hold WNS -87.2 ps TNS -20856.4 ps
    groute before repair fast: setup WNS 78.6 ps TNS 0.0 ps, hold WNS -71.8 ps TNS -41030.9 ps

Setup reads 105 ps worse on global-route parasitics than after the tree.
Setup repair on them ended at -299.0 ps (``final`` line of the repair log, TNS
-817 ns, 8,072 violating endpoints), and hold repair was still at -78.7 ps on
the scanner's checksum scan input when the session ended, so no repaired
global-route database was saved. The session's memory use stayed under 15 GB
through global routing.

Not run
-------

Detailed routing, fill, GDS, the views and the whole sign-off were not run on
this design. Detailed routing of the 55,000-instance route-trial database took
22 GB and 94 minutes on eight threads, so at 173,000 instances it would need
more memory than the machine has, and the design has to shrink before it can be
routed (runs/size.rst).
