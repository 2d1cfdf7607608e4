Placement of the eighth RTL round (runs place-round8a, place-round8b)
=====================================================================

The eighth round worked on the kinds that place-round6 left under -20 ps, each
change named for a placed path kind:

* the scanner took the second batch of round 7 (one-hot pick of the last line
  start, prefix adders for the sums, small pick registers at stage E) and
  added registered one-hot views of the lanes, length flags compared a cycle
  early, registered capture views and a two-bit select of the held record in
  place of a copy;
* the delta unit and the re-serializer register the back's reset copy in kept
  flops of their own, take sums registered a cycle ahead from each converter
  and split their wide picks;
* the flow unit selects its head row and waiting write by registered one-hot
  vectors, the carry unit excludes slots by registered masks (aged slots now
  go one every two cycles, interface specification, section Registers), the
  dispatcher takes the scanner's record from a registered full flag and picks
  one-hot, and each converter has its own copy of the formatter's record.

Commit 5af0922's third reset stage is in both runs. The bench passed on both
RTLs with all three figures unchanged (15.66 bytes a cycle, latency 14,
parse-fail latency 22). Both ran ``make place`` on four threads from a clean
build, with the M8 and M9 straps at 10.8 um. place-round8a is the scanner,
delta unit and re-serializer only (branch commit 825ba53), place-round8b the
whole round (01695a7, merged as 443bc00).

.. list-table::
   :header-rows: 1

   * - Figure
     - place-round6 (121dc23)
     - place-round8a
     - place-round8b
   * - Synthesized cells, without buffers and ties (sign-off size check)
     - 139,120
     - 147,510
     - 148,800
   * - Setup WNS, TNS after repair and detailed placement
     - -184.0 ps, -124.5 ns
     - -151.1 ps, -41.9 ns
     - -168.9 ps, -39.5 ns
   * - Endpoints under -20 ps
     - 1,436
     - 662
     - 647
   * - Placed cells, area
     - 162,519, 24,085 um2
     - 175,251, 25,522 um2
     - 177,649, 25,913 um2
   * - SLVT share, utilization
     - 11.6%, 51.0%
     - 11.4%, 51.1%
     - 11.7%, 51.2%

Failing endpoints by unit, worst slack in ps (placement parasitics, bound
-20 ps)::

    unit                place-round6         place-round8a        place-round8b
    u_front.u_scan      1177  -184.0         414  -151.1          430  -168.9
    u_back.u_reser       111  -127.0          95  -134.9           42   -65.7
    u_back.u_delta        48  -131.3          73  -106.5           73   -68.3
    u_front.u_dispatch    43   -64.7          58  -136.8           57  -105.9
    u_front.u_flow        38  -176.5           0                   16   -78.5
    u_convert.g_conv      18   -98.5          19  -107.3           27   -94.1

The scanner's RTL is the same in both runs, and its worst kind moved by 18 ps
between them, which is the placement's own spread. TNS fell to a third and the
failing endpoints to less than half. The worst kinds of place-round8b are all
in the scanner's stage C to D, 18 to 23 levels::

    -168.9  20 lvls   5 ends  u_front.u_scan.u_lanes.c_end_slot[*] -> u_front.u_scan.rb_n[*]
    -141.7  20 lvls   8 ends  u_front.u_scan.u_lanes.b_fp_field -> u_front.u_scan.u_lanes.c_end_lane[*]
    -136.1  23 lvls   4 ends  u_front.u_scan.init_sel_look -> u_front.u_scan.u_lanes.c_trig_lane[*]
    -129.7  20 lvls  24 ends  u_front.u_scan.u_lanes.c_end_slot[*] -> u_front.u_scan.rb_begin[*]

The synthesized count is now 1,200 cells under the size bar of 150,000, so
further kept copies have little room.

.. image:: place-round8.png

Not run on this RTL: the clock tree, routing and the sign-off checks after
placement. The mutant check on place-round8b's RTL passes its bars at 27 of 30
and 17 of 20, with new survivors listed in the verification plan.
