Placement of the early reject and the scanner's gate enables (runs place-conv5, place-round5)
=============================================================================================

Two RTL changes were placed with ``make place`` on four threads at the density
of 0.55, one after the other in the same build:

* place-conv5, commit 94e31e9: the converter reports a field that does not
  parse from the first parser stage that holds its error, which takes the
  latency after such a field from 23 to 18 cycles;
* place-round5, commit d639f58: that, plus the scanner's clock-gate enables
  from registers (one gate per capture engine, the carry record gate on a
  flop, shallow enables with hold muxes for the held record and the
  Content-Length registers), a registered tail sum into the dispatch's
  spliced sums, and the lanes' counts from prefix ORs.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-integ3 (4c4f4cd)
     - place-conv5 (94e31e9)
     - place-round5 (d639f58)
   * - Synthesized cells, without buffers and ties
     - 148,217, 136,188
     - 147,525, 135,491
     - 148,139, 136,007
   * - Setup WNS, TNS after repair and detailed placement
     - -270.3 ps, -243 ns
     - -308.1 ps, -312 ns
     - -277.5 ps, -233 ns
   * - Endpoints under -20 ps
     - 2,288
     - 2,427
     - 2,034
   * - Standard cells placed (um2)
     - 157,763 (23,550)
     - 156,733 (23,443)
     - 157,279 (23,522)
   * - Global-route overflow estimate
     - 905
     - 
     - 621
   * - SLVT share, utilization
     - 12.1%, 51.1%
     - 11.5%, 51.0%
     - 11.7%, 51.0%

The die is 392.3 x 198.7 um. The early reject alone lost 38 ps of WNS, though
most of the change is placement noise: paths that the change does not touch,
such as the flow unit's ``pend_valid -> seg_kept``, moved from -124 to -267 ps
between place-integ3 and place-conv5. One path is its own: the parser's error
flags now reach the converter's ``meta_pick`` through 12 to 13 levels
(``stepping`` -283.3 ps in place-conv5, ``cut_error`` -258.8 ps in
place-round5), where the worst converter path before was -218.4 ps.

With the scanner's change the scanner's endpoints under -20 ps fell from 1,432
to 1,408, and no path into a clock gate's enable is under -20 ps at placement
any more (the capture gates were at -212 ps in place-integ3). The worst kinds
by unit (``make unit-paths``, bound -20 ps)::

    2034 endpoints, 243 kinds
    == u_front.u_scan: 165 kinds, 1408 endpoints
      -277.5  25 lvls      1 ends  u_front.u_scan.bb_bypass -> u_front.u_scan.u_lanes.c_end_ok[*]
    == u_convert.g_conv[*]: 5 kinds, 63 endpoints
      -258.8  13 lvls     32 ends  u_convert.g_conv[*].u_conv.u_parse.cut_error -> u_convert.g_conv[*].u_conv.meta_pick[*][*]
    == u_back.u_reser: 45 kinds, 273 endpoints
      -241.3  18 lvls     16 ends  u_back.u_reser.merge_pass[*] -> u_back.u_reser.out_data[*]
    == u_front.u_flow: 6 kinds, 92 endpoints
      -240.5  16 lvls     16 ends  u_front.u_flow.pend_valid -> u_front.u_flow.seg_kept[*]
    == u_back.u_delta: 17 kinds, 147 endpoints
      -208.9  15 lvls      1 ends  u_back.u_delta.lookup_end[*][*] -> u_back.u_delta.stage0_split_parity
    == u_front.u_dispatch: 4 kinds, 49 endpoints
      -198.3  22 lvls     10 ends  u_front.u_scan.c_use_tail -> u_front.u_dispatch.psum_line_q[*]

The goal of -44 ps is still missed by about 230 ps. The lanes' end and trigger
flags behind the carried line state (20 to 25 levels) are the deepest logic
left, and the converter's new path should take its error flags from a register
one stage earlier. Placement alone moves unrelated paths by up to 140 ps from
run to run, so a single placement judges a change of less than that only on
its own paths.

Not run: the clock tree and routing of this RTL.

.. image:: place-round5.png
