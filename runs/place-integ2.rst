Placement of the reduced RTL
============================

This run placed commit d822b8f, the RTL after this round's unit work: the delta
unit with a pinhole queue of 8 and clock-gated wide registers, the
re-serializer with clock gates, 4-bit text codes and one window select per
byte lane, one shared formatter and registered summaries in the converters,
split counters in the register block, a registered descriptor output and queue
head in the front, and the scanner's carry read by beat position. It ran
``make place`` on six threads at the target density of 0.55.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-d50 (ea9094e, 0.50)
     - This run (d822b8f, 0.55)
   * - Synthesized cells, without buffers and ties (sign-off size check)
     - 174,222, 160,540
     - 142,294, 131,171
   * - Registers
     - 28,702
     - 27,579
   * - Standard cells placed (um2)
     - 183,343 (25,503)
     - 150,956 (22,461)
   * - Die (um)
     - 403.9 x 203.0
     - 386.2 x 196.6
   * - Setup WNS, TNS after detailed placement
     - -418.8 ps, -704 ns
     - -541.4 ps, -600 ns
   * - Endpoints under -20 ps
     - 4,926
     - 3,148
   * - Global-route overflow estimate
     - 462
     - 16,490 (M4 11,386, M6 3,175, M2 1,843)
   * - SLVT share
     - 11.7%
     - 12.2%
   * - Utilization
     - 51.0%
     - 51.0%

The cell count fell by 29,369 without buffers and ties, and the design is now
under the size bar of 150,000. The failing endpoints fell by a third, but the
worst paths got longer::

    == u_front.u_dispatch: 17 kinds, 124 endpoints
      -541.4  28 lvls     17 ends  u_front.u_scan.c_proto -> u_front.u_dispatch.sd[*]
    == u_front.u_scan: 190 kinds, 1597 endpoints
      -524.2  28 lvls      1 ends  u_front.u_scan.bb_ctx[*] -> u_front.u_scan.u_lanes.c_end_open[*]
    == u_back.u_reser: 62 kinds, 694 endpoints
      -454.8  16 lvls     10 ends  u_back.u_reser.select_a_stop[*] -> u_back.u_reser.merge_data[*]
    == u_front.u_flow: 13 kinds, 189 endpoints
      -317.2  19 lvls     16 ends  u_front.u_ingress.entry0[*] -> u_front.u_flow.seg_kept[*]
    == u_back.u_delta: 32 kinds, 232 endpoints
      -305.4  26 lvls     14 ends  u_back.u_delta.running[*] -> u_back.u_delta.running[*]
    == u_convert.g_conv[*]: 13 kinds, 288 endpoints
      -244.2  18 lvls     64 ends  u_back.u_reser.held_valid -> u_convert.g_conv[*].u_conv.text_pick[*][*]

The worst is new. The dispatch now loads a descriptor straight into its output
register when nothing older waits, and that load takes the scanner's
record-count logic of the same cycle (28 levels). Each unit was timed only on
its own synthesized netlist before it was merged, where this path read
-11 ps, and placement added about 530 ps to it.

The overflow estimate is the larger problem. The congestion report puts almost
all of it in the SRAM row, in the channels between the macros from x = 120 to
280 um and below y = 120 um (tiles of 40 um, overflow summed)::

    y 80-120      0     3     0    93   109   131     6     0     0     0
    y 40-80       0     4     0  1759   244  2058  1101     0     0     0
    y 0-40        1     0     0  3767   195  4550  2469     0     0     0

The SRAMs keep their width, so the smaller die took its width out of the
channels, while the placer still packs the logic that talks to the flow banks
and staging into them at the target density. The SRAM pins are on M4, the most
overflowed layer.

Lower density, run place-d50b
-----------------------------

The same netlist was placed again at the target density of 0.50 to see
whether a wider spread empties the channels, as it had lowered the estimate
from 3,230 to 462 on the larger die (runs/place-d50.rst). It did the
opposite::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1509737        649104           42.99%             4 /  1 / 5239
    M4             1609027        616672           38.33%             7 /  1 / 18243
    M6             1225057        427124           34.87%             4 /  0 / 1718

The total rose to 25,292, with setup WNS -517.3 ps and TNS -638 ns, so the
target stays at 0.55. Density does not reach the cause. The next step is to
keep logic out of the channels (placement blockages over them, or wider
channels from a larger margin between the macros) and to judge it at this
stage before the clock tree.

Clock tree, run cts-integ2
--------------------------

The tree stage (``make cts``, six threads, scripts of d822b8f) was run on this
placement to try the port-register balance. Before repair::

    cts before repair slow clk to clk: setup WNS -648.3 ps, hold WNS -119.8 ps
    cts before repair fast clk to clk: setup WNS 10.2 ps, hold WNS -100.0 ps
    cts before repair slow clk: 27585 registers, latency 466.5 to 598.5 ps, mean 529.2 ps, port registers within 68.3 ps of the mean
    cts before repair fast clk: 27585 registers, latency 278.9 to 382.5 ps, mean 325.3 ps, port registers within 56.1 ps of the mean
    balance: 0 buffers ahead of early port registers

The latency is about 100 ps longer than on run full-1's tree (359 to 484 ps),
and the port registers now stray on the late side, which the balance step does
not mend: no port register was more than 30 ps early, so it added nothing.
This RTL has 270 clock gates against 183 before, and the new gated registers
sit deeper in the tree. Setup repair by passes ended at -382.2 ps (TNS
-577 ns, 4,353 violating endpoints), with 360 buffers and 3,466 cells resized.
Hold repair started with 19,882 violating endpoints. It ended after this
record was first written, with 16,936 hold buffers and misses left at both
corners::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 16936 hold buffers.
    cts slow clk to clk: setup WNS -382.2 ps, hold WNS -82.1 ps
    cts fast clk to clk: setup WNS 142.6 ps, hold WNS -74.4 ps
    cts slow clk: 27585 registers, latency 433.5 to 591.9 ps, mean 503.5 ps, port registers within 87.4 ps of the mean

The hold buffers are about a tenth of the design, and the misses left come
from the tree's spread (158 ps at the slow corner) rather than from short
paths, so more buffers are not the fix. Which port registers are late was not
read out.
