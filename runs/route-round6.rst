Clock tree and global route of the sixth round's RTL (runs cts-round6, route-round6)
=====================================================================================

place-round6's database (commit 121dc23's RTL) went through the committed tree
stage (balance and repair on, four threads) and the global-route stage (twelve
threads), with the scripts of commit 06edf81, in a scratch copy of the
repository. Detailed routing did not run: at this size it needs the machine to
itself for three hours, which would have stopped every placement of the eighth
round.

Clock tree (run cts-round6)
---------------------------

The stage took 2 hours 26 minutes (8,783 s), most of it in setup repair over
all 3,022 violating endpoints. Its report::

    balance clk: target 560.2 ps, the 97% point of 29406 registers
    balance clk: round 5, 2 branches padded, 509 pad buffers in all
    cts before repair slow: setup WNS -361.4 ps TNS -261928.8 ps, hold WNS -103.7 ps TNS -84102.7 ps
    cts slow: setup WNS -169.1 ps TNS -124688.0 ps, hold WNS -95.8 ps TNS -24522.1 ps
    cts fast: setup WNS 152.2 ps TNS 0.0 ps, hold WNS -64.3 ps TNS -31760.2 ps
    cts slow clk: 29406 registers, latency 489.7 to 601.7 ps, mean 539.1 ps, port registers within 47.1 ps of the mean

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-bal2r (4c4f4cd)
     - cts-round6 (121dc23)
   * - Setup WNS, TNS at SS after repair
     - -266.8 ps, -287 ns
     - -169.1 ps, -124.7 ns
   * - Hold WNS at SS, FF
     - -93.1 ps, -59.0 ps
     - -95.8 ps, -64.3 ps
   * - Hold buffers
     - 21,417
     - 19,067
   * - Register latency at SS
     - 498.9 to 599.3 ps
     - 489.7 to 601.7 ps

Setup after the tree and its repair is 15 ps better than the placed figure
(-184.0 ps). The tree cost 177 ps before repair, most of it on paths into
clock-gate enables, whose gates are clocked ahead of their registers: the worst
path after repair ends on the scanner's ``u_c_gate`` enable, from ``d_done``
through 17 levels. The worst hold is on the binding response inputs
(``u_convert.u_bind.rsp_tag``), which hold repair does not mend. The port
registers drifted to 47.1 ps from the mean during repair, 2.6 ps outside
sign-off's rule of 44.45 ps; the global-route stage balances them again.

The project's clock-slew script crashed (signal 11 in OpenSTA) on the tree
database with placement parasitics, so clock-pin slew was not measured here.

Global route (run route-round6)
-------------------------------

Pin access took 13 minutes on twelve threads, and the router cleared its
overflow in 15 extra iterations (wire 2,228,299 um, 35.6% of the derated
resources, M2 50.8% and M4 49.5% the fullest)::

    groute: overflow 0
    groute before repair slow: setup WNS -313.8 ps TNS -269044.1 ps, hold WNS -154.7 ps TNS -66427.0 ps
    groute before repair fast: setup WNS 55.0 ps TNS 0.0 ps, hold WNS -145.5 ps TNS -102303.9 ps

Global-route parasitics cost 145 ps of setup against the tree stage's
placement estimate, and hold misses grew from -95.8 to -154.7 ps at SS.
The design repair then fixed 777 slew and 29 capacitance misses with 1,723
buffers. Setup repair on 718 of the 3,590 failing endpoints (the stage's cap
of 20%) stood at -195.9 ps and a TNS of -128.4 ns after 1,857 moves, when the
run was stopped by hand after 2 hours 20 minutes in the stage, so that the
eighth round's checks could have the machine. No database of this stage was
written, and hold repair, the port balance and the antenna step did not run.

What this pass shows is that the repair steps after the tree and at global
route now take about five hours of the flow at this size, before detailed
routing. The next full pass starts from the eighth round's placement.
