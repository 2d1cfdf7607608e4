Placement at a target density of 0.50
======================================

Run place-integ packed the cells at the target density of 0.62 over the west
and middle of the core and left the east end above the last SRAMs nearly empty.
The cells fill about 40% of the core less the SRAMs and the keep-out, so this
run lowered the target to 0.50 and placed commit ea9094e, whose RTL is that of 56d213a (the
scanner's index fix included, so all four record copies are in) with ``make
place`` on three threads. Nothing else changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-integ (e355f71, 0.62)
     - This run (0.50)
   * - Standard cells placed (um2)
     - 183,024 (25,388)
     - 183,343 (25,503)
   * - Setup WNS, TNS after detailed placement
     - -351.8 ps, -532 ns
     - -418.8 ps, -704 ns
   * - Endpoints under 0 ps, under -20 ps
     - 4,633, not counted
     - not counted, 4,926
   * - Global-route overflow estimate
     - 3,230
     - 462
   * - SLVT share
     - 11.3%
     - 11.7%
   * - Utilization
     - 50.8%
     - 51.0%

The cells now cover the whole core (runs/place-d50.png), and the overflow
estimate fell by a factor of seven. Setup got worse, for two reasons that this
run cannot separate. The wires are longer, and the worst path is new: the two
record copies that place-integ's netlist had lost now load the scanner's
carry lookup, and the path from ``u_front.u_scan.u_carry.look_record`` to the
end-of-field flags in ``u_lanes`` has 27 levels::

    == u_front.u_scan: 214 kinds, 2169 endpoints
      -418.8  27 lvls      2 ends  u_front.u_scan.u_carry.look_record[*] -> u_front.u_scan.u_lanes.c_end_chk[*]
    == u_back.u_reser: 68 kinds, 764 endpoints
      -354.4  15 lvls    128 ends  u_back.u_reser.select_tail_shift[*] -> u_back.u_reser.merge_data[*]
    == u_front.u_dispatch: 11 kinds, 229 endpoints
    == u_back.u_delta: 79 kinds, 1108 endpoints
      -345.0  25 lvls      1 ends  u_front.u_dispatch.dq_head[*] -> u_back.u_delta.stage0_dir
    == u_front.u_flow: 12 kinds, 324 endpoints
      -282.7  18 lvls     28 ends  _310100_ -> u_front.u_flow.q_pair[*][*]

Global placement took 1,018 s, repair 576 s and detailed placement 324 s. The
target for later runs is set to 0.55, between the two: the spread that lowers
the overflow matters more for detailed routing than the wire length does for
timing, since the worst paths are long in logic and need RTL work either way.
