Channel blockages, run place-chan
=================================

This run placed the netlist of run place-integ2 (commit d822b8f's RTL) again
with the flow of commit 30d4c77, whose global placement puts a soft blockage
over each SRAM channel that macro pins face. It ran ``make place`` on six
threads at the target density of 0.55, from the floorplan of place-integ2.

In place-integ2 the placer had filled the channels with the logic that talks
to the flow banks, the staging macros and the carry tails, and the global-route
estimate overflowed there on M4, the SRAM pin layer (16,490 in all, almost all
of it in the channels between x = 120 and 280 um). Lower density made it worse
(run place-d50b). The seven blockages cover the channels from the core's south
edge to the top of the taller neighbour. The pin gap between the carry tails
and the staging macros, which no macro pins face, is left open for the logic
of the south ports.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-integ2
     - place-chan
   * - Global-route overflow estimate
     - 16,490 (M4 11,386, M6 3,175, M2 1,843)
     - 490 (M4 283, M6 72, M3 44, M2 37)
   * - Wire length estimate
     - 1,908,933 um
     - 1,817,411 um
   * - Setup WNS, TNS after detailed placement
     - -541.4 ps, -600 ns
     - -505.4 ps, -626 ns
   * - Standard cells (um2)
     - 150,956 (22,461)
     - 151,350 (22,573)
   * - SLVT share
     - 12.2%
     - 11.6%
   * - Utilization
     - 51.0%
     - 51.1%

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1509700        628599           41.64%             2 /  0 / 37
    M3             2084344        754325           36.19%             0 /  4 / 44
    M4             1609027        630544           39.19%             5 /  0 / 283
    M6             1225057        356770           29.12%             3 /  0 / 72
    Total          9366579       2606710           27.83%            10 /  9 / 490

The routability pass of global placement needed no cell inflation this time
(place-integ2 inflated by 0.09% and went back to a snapshot twice). The worst
paths are those of place-integ2, now led by the scanner's decode into the
dispatch's descriptor register::

    -505.4   31     u_front.u_scan.c_dec$_DFFE_PP_/QN     u_front.u_dispatch.sd[133]$_DFF_P_/D
    -496.2   27     u_front.u_scan.bb_bypass$_DFF_P_/QN   u_front.u_scan.u_lanes.c_trig_count[1]$_DFF_P_/D
    -464.7   16     u_back.u_reser.select_tail_shift[22]$_DFF_P_/QN   u_back.u_reser.merge_data[116]$_DFF_P_/D

The spare groups that fall in the channels stay there, since the spare stage
places them by rule after global placement, and a few repair buffers were put
there too, as a soft blockage allows. Only the estimate was read; global route
of this placement runs in the first full pass (runs/route-chan.rst).

.. image:: place-chan.png
