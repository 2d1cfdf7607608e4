Tree and global route of the eighth round, and the ninth round's placements
===========================================================================

Tree of place-round8c (run cts-round8)
--------------------------------------

place-round8c's database (commit 01faed2's RTL and synthesis) went through the
committed tree stage on four threads in a scratch copy of the repository. The
stage took 1 hour 51 minutes (6,671 s), against 2 hours 26 minutes on the
sixth round's RTL, because setup repair had 2,093 failing endpoints to work
through instead of 3,022. Its report::

    balance clk: target 600.0 ps, the 97% point of 30808 registers
    balance clk: round 5, 2 branches padded, 535 pad buffers in all
    cts before repair slow: setup WNS -263.9 ps TNS -91796.5 ps, hold WNS -89.6 ps TNS -115184.6 ps
    cts slow: setup WNS -134.4 ps TNS -502.4 ps, hold WNS -63.0 ps TNS -20294.7 ps
    cts fast: setup WNS 90.5 ps TNS 0.0 ps, hold WNS -57.1 ps TNS -42314.4 ps
    cts slow clk: 30808 registers, latency 572.0 to 658.7 ps, mean 600.9 ps, port registers within 47.0 ps of the mean

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-round6 (121dc23)
     - cts-round8 (01faed2)
   * - Setup WNS, TNS at SS before repair
     - -361.4 ps, -261.9 ns
     - -263.9 ps, -91.8 ns
   * - Setup WNS, TNS at SS after repair
     - -169.1 ps, -124.7 ns
     - -134.4 ps, -0.5 ns
   * - Hold WNS at SS, FF after repair
     - -95.8 ps, -64.3 ps
     - -63.0 ps, -57.1 ps
   * - Hold buffers
     - 19,067
     - 21,773
   * - Register latency at SS
     - 489.7 to 601.7 ps
     - 572.0 to 658.7 ps

After repair only a few dozen endpoints fail, and the three worst are inputs
that reach a clock-gate enable through logic::

    -134.4  out_ready -> u_back.u_reser.u_egress_gate.u_icg
     -82.3  in_valid  -> u_front.u_ingress.u_entry0_gate.u_icg
     -73.3  in_valid  -> u_front.u_ingress.u_entry1_gate.u_icg
     -57.1  u_back.u_reser.partial -> u_front.u_scan.u_stage_write.wr_ptr

An input's budget counts from the registers' mean latency (about 600 ps), and
these gates are clocked 224 to 338 ps at SS, so each such path loses 260 to
380 ps against a path into a register. The same holds inside the block, where
the setup skew report names ``u_back.u_delta.held_valid`` (clock at 661.8 ps)
into ``u_back.u_delta.u_held_gate`` (337.7 ps). An input that stalls a stage
must therefore reach a register before it reaches a gate, which is RTL work for
the next round. The worst hold misses after repair are all on scan inputs
(``SI`` pins of the chains, -63.0 ps at SS), where hold repair stopped, and the
port registers drifted to 47.0 ps from the mean, 2.6 ps outside the rule of
44.45 ps.

Global route (run route-round8)
-------------------------------

The global-route stage ran on six threads, with the setup repair capped at
five passes (``ROUTE_REPAIR_PASSES=5`` on the command line), because its
twenty passes on the sixth round's RTL had run past two hours. The router
cleared its overflow (wire 2,121,468 um, 31.9% of the derated resources, M3
51.0% and M2 48.8% the fullest)::

    groute before repair slow: setup WNS -109.9 ps TNS -13259.4 ps, hold WNS -81.7 ps TNS -30410.8 ps
    groute before repair fast: setup WNS 119.5 ps TNS 0.0 ps, hold WNS -72.9 ps TNS -63294.4 ps

Unlike the sixth round, global-route parasitics cost no setup against the
tree's placement estimate at the worst endpoint (-109.9 against -134.4 ps),
but TNS grew from 0.5 to 13.3 ns, as many paths lose a little each. The slew
and capacitance repair fixed 161 slew and 1 capacitance misses with 332
buffers. Setup repair ended its five passes at -96.0 ps with 16 endpoints
failing, the worst again the egress gate's enable. Hold repair found 6,142
failing endpoints and had placed 1,283 buffers (worst -52.5 ps at SS, on scan
inputs) when the run was stopped by hand after 1 hour 50 minutes in the
stage, so that the landing's clean-clone CI could have the machine. No
database of this stage was written, and the port balance and the antenna step
did not run.

Crossings on the tree (run crossings2)
--------------------------------------

``signoff run --only crossings`` on cts-round8's database passes every
crossing item (7 of 7), so the third reset stage of commit 5af0922 clears the
item that failed on the first pass. The eighth item only asks for the pending
row to go, which this landing does.

Ninth round placements (runs place-back9, place-conv9, place-round9a, place-round9b)
------------------------------------------------------------------------------------

The ninth round changed the scanner (carry record picked after the stage E
registers, the pending state freed of the hold decision, stage B splice tests
and capture feed flags registered, a one-hot stage E pick, registered carry
age compares), the delta unit (the lookup registered as a ring index and
decoded at issue), the re-serializer (a flag register in place of the steering
start compare, the end beat against a registered last beat), and the converter
group and dispatcher (the record named a cycle early with registered one-hot
writes, registered port digits, a kept full flag for the scanner's take). The
bench passed on each unit's RTL and on both merges with all three figures
unchanged. Every run is ``make place`` on four threads from a clean build.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Setup WNS before repair
     - Setup WNS, TNS after repair
     - Endpoints under -20 ps
   * - place-round8c
     - 01faed2
     - -308.3 ps
     - -119.0 ps, -24.1 ns
     - 405
   * - place-back9
     - delta unit and re-serializer only (b3c5d1d)
     - -420.9 ps
     - -187.1 ps, -51.5 ns
     - 745
   * - place-conv9
     - converter group and dispatcher only (2dd2a76)
     - -483.9 ps
     - -227.7 ps, -92.1 ns
     - 1,238
   * - place-round9a
     - scanner round and the Content-Length fix (fc0daed)
     - -398.3 ps
     - -169.1 ps, -43.4 ns
     - 628
   * - place-round9b
     - the whole round (eae4ca4, merged as a289931)
     - -508.9 ps
     - -157.0 ps, -46.5 ns
     - 739

Failing endpoints by unit (bound -20 ps)::

    unit                place-round8c   place-back9   place-round9a   place-round9b
    u_front.u_scan       221  -119.0     612            466  -169.1     639  -157.0
    u_back.u_delta        85  -104.9       8   -64.2     90  -144.4      24  -102.0
    u_back.u_reser        54   -89.4      81  -114.5     24  -114.4      58   -94.1
    u_convert.g_conv      31  -100.4      24             22  -145.5      14   -66.1
    u_front.u_dispatch    12   -48.8       0              0               1   -20.7
    u_front.u_flow         0              19             25   -99.6       2  -119.1

The main finding of this round is the spread between placements. The
scanner's RTL is the same in place-round8c and place-back9, yet its failing
endpoints went from 221 to 612, and each new netlist placed 90 to 200 ps worse
before repair than place-round8c. A single placement therefore cannot judge
an RTL change worth less than about 50 ps, and place-round8c's -119.0 ps was
a good draw rather than the round's level. Outside the scanner the whole round
leaves 100 failing endpoints against 162 with the scanner's round alone, and
the delta unit's scanner-fed kinds (``late_first_cancel -> lookup_end``) are
gone in both runs that have its change. The landing takes the whole round.
The scanner's stage C to D (``b_fp_field -> c_end_lane``, 17 levels) is again
the worst kind.

Synthesized cells without buffers and ties (sign-off size check): 148,156 for
place-round9a and 147,850 for place-round9b, under the bar of 150,000.
place-round9b has 176,243 placed cells (25,733.9 um2), 12.0% SLVT and 51.1%
utilization.

.. image:: place-round9.png

Not run on the ninth round's RTL: the clock tree, routing and the sign-off
checks after placement.
