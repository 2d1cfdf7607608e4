Routing pass from run full-1's clock tree
=========================================

This run took the clock-tree database of run full-1 (the netlist of cfaf971,
173,421 cells placed, with its tree and repair) through ``flow/route.tcl`` of
commit 1af8c32, on eight threads, to reach detailed routing and measure its
memory at full size. Global-route repair was capped by settings of the run's
own copy: one setup pass over the worst 20% of the violating endpoints, and
hold buffers for 1% of the instances. A first try with 20 passes was stopped
after 30 minutes of setup repair, because at that rate detailed routing could
not have started within the session.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Pin access
     - 25 min
     - 2.8 GB, peak 3.0 GB
   * - Global route
     - 11 min
     - overflow 0, setup WNS -429.0 ps, hold WNS -71.8 ps (fast)
   * - Setup repair, one pass
     - about 60 min
     - WNS -307.0 ps, TNS -789 ns, 8,016 violating endpoints
   * - Hold repair
     - about 25 min
     - 1,995 buffers, WNS -66.5 ps at the cap, then ``RSZ-0060``

::

    groute: overflow 0
    groute before repair slow: setup WNS -429.0 ps TNS -1279086.9 ps, hold WNS -87.2 ps TNS -20856.4 ps
        final |      19 |    3423 |      266 |      3 |   137 |    +0.1% | -307.006 |  -256798.9 |  -789130.8 |   8016 | u_front.u_scan.u_rb_gate.u_icg/ENA
    [INFO RSZ-0032] Inserted 1995 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    Error: route.tcl, 51 RSZ-0060

The hold repair reached its buffer cap, and OpenROAD reports that as an
error, which ended the script before the global-route database was written.
The stages now catch ``RSZ-0060`` around hold repair (clock tree, global route
and the timing ECO) and go on with the misses left. The session's memory use
peaked at 6.3 GB, far below the 22 GB seen in detailed routing at 55,000
instances, but detailed routing itself never started, so its memory and time
at this size are still unknown. Hold repair stalled again on the scanner's
``seg_csum`` scan inputs at about -66 ps.
