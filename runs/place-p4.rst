First placement of the real RTL (A0, P = 4)
===========================================

This run took the RTL as it stood before its units were finished into our own
stages, from synthesis through detailed placement. It decided three things:
the outline is sized for the scan flops and spares as well as the synthesized
cells, global placement runs without its timing-driven mode, and the scan
enable gets its buffer tree at stitching. The placed design misses the setup
aim by about 500 ps on paths whose depth comes from the RTL.

The netlist is ORFS's synthesis of the RTL as of 07:07 on the day of the run
(693 s, on four threads). The RTL changed again while the run went on, and the
later version stopped in synthesis (see below), so the stages ran from that
netlist with each stage script called directly, outside ``make``. A ``make``
from a clean checkout therefore starts again at synthesis.

Synthesis
---------

::

    cells 188977, flops 31343 (DFFHQNx1), SLVT 21913, ICG 216
    Chip area for top module '\eslate_alg': 38405.368220   (14,747.0 of it SRAM)

That is 23,958 um2 of standard cells, 3.4 times the plan's estimate of 7,000,
and 189,000 cells against the 50,000 that the plan sizes P for.

Outline
-------

The first try sized the core from the synthesized area alone (396.1 x 196.6 um)
and reached 54.6% utilization already at global placement, before any repair.
The floorplan script now adds the known growth before it sizes the core:

::

    floorplan: synthesized cells 23958.0 um2, scan growth 2284.9 um2 (31343 flops), spares 656.1 um2
    floorplan: placed cells 26899.0 um2, SRAM 14747.0 um2, utilization 50%
    floorplan: core 408.240 x 205.200 um (83770.8 um2, keep-out 400 um2), die 412.560 x 209.520 um

Global placement
----------------

With its timing-driven passes on, placement never finished its first
timing-driven iteration: after 53 minutes with the synthesis buffers removed,
after 20 minutes with them kept and one ``repair_design`` ahead, and after 15
minutes more with SE left open. Stack samples showed the resizer's rebuffering
inside ``findResizeSlacks`` spending its time in ``dbNetITermItr::size``. The
31,559-pin ``scan_en`` net looked like the cause, so SE now stays open until
stitching, but the stall remained without it. Placement now runs routability-driven after one ``repair_design`` on the
first placement (``PLACE_TIMING_DRIVEN = 0``), in 713 s:

::

    [INFO GPL-0043] Average top 0.5% routing congestion: 1.0001
    [INFO GPL-0046] Average top 5.0% routing congestion: 0.7479
    worst slack max -938.1
    tns max -3104638.2

Repair
------

``repair_timing`` over 20% of the 8,447 violating endpoints printed no
progress in 35 minutes and was stopped. The stage now repairs from the worst
endpoint with at most 50 passes, which took 403 s and swapped 1,781 cells to
SLVT:

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, placement parasitics)
     - Before repair
     - After repair and detailed placement
   * - Setup WNS
     - -948.4 ps
     - -545.0 ps
   * - Setup TNS
     - -3,226,017 ps
     - -2,596,041 ps
   * - Standard cells
     - 188,977 at synthesis
     - 199,184 (31,427 flops, 5,695 spares), 27,708 um2
   * - SLVT share
     - 11.6% at synthesis
     - 11.9%
   * - Utilization
     - 50.7% with spares and chains
     - 50.9%

Congestion
----------

A global route on a scratch copy of the placed database, with three extra
iterations, gives the congestion estimate. The clock nets are still unbuffered
(``clk`` has 15,047 pins), which adds to it:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1778939        765966           43.06%             3 /  0 / 425
    M4             1890131        695819           36.81%             4 /  1 / 3434
    M6             1398226        423943           30.32%             5 /  0 / 1645
    M7             1414515         39908            2.82%             0 /  3 / 16
    Total         10908702       3118637           28.59%            14 / 11 / 5562

The overflow is on the horizontal layers, M4 most, where the SRAM pins are.
The picture of the placed design is ``place-p4.png`` beside this record.

Worst paths
-----------

About 9,000 endpoints fail. The worst ones sit near -540 ps, at 20 to 27
levels, in four places:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Levels
     - From
     - To
     - RTL
   * - -545.0
     - 20
     - ``u_convert.u_bind.rsp_tag``
     - ``u_convert.u_bind.parked``
     - ``alg_bind.sv``, the response tag decoded into ``parked`` in the cycle after it is taken
   * - -543.8
     - 22
     - ``u_convert.g_conv[3].u_conv.meta_ptr``
     - ``u_front.u_flow.ctx_ram`` address, ``u_front.u_flow.q_data``
     - ``alg_conv.sv`` ``em_valid`` through ``alg_delta.sv`` to the flow unit's request and queue merge in ``alg_flow.sv``
   * - -542.9
     - 27
     - ``u_front.u_scan.rec_reg``
     - ``u_front.u_scan.e_q0``
     - ``alg_scan.sv``, the state record to the engine queue
   * - -542.2
     - 22 to 25
     - ``u_front.u_scan.c_bypass``
     - ``u_front.u_dispatch.dq``, ``u_front.u_scan.u_carry.in_use``
     - ``alg_scan.sv`` ``src_rec`` select into ``alg_dispatch.sv`` and ``alg_carry.sv``

Each needs a register stage in the RTL. Placement and sizing alone cannot
recover 500 ps at 889 ps.

Checks
------

On the stitched database (``4_4_scan_stitch.odb``) both modes pass
``flow/check.tcl``: no query matches nothing, all six exceptions match paths,
all 65 crossing endpoints are bounded, and no endpoint is unconstrained in
functional mode. In shift mode 21,115 endpoints are unconstrained only while
``scan_en`` is held, behind the clock gates, which OpenSTA leaves unclocked.
``scripts/check_floorplan.tcl`` passes every rule:

::

    PASS utilization: 50.7%
    PASS chains: 31427 flops in 8 chains, 7 on clk and 1 on pclk
    PASS spares: 79 groups, every core point within 25.8 um, 2.55% of the standard-cell area

On the placed database, ``flow/check.tcl`` failed in functional mode: 1,582
supply pins of the buffers that repair had added were off ``VDD`` and ``VSS``,
while ``check_power_grid`` still passed both nets. The repair and placement
stages now run ``global_connect`` before they save, and the database of this
run keeps the defect. ``check_placement`` and the macro checks passed. The
floorplan check first failed three chains, because repair had put buffers
between a flop's QN and the next SI; its chain trace now follows buffers, and
then every rule passed, with utilization at 50.9% and the spares at 2.53%.

What failed or was not checked
------------------------------

- The RTL as changed after 08:00 stops ORFS synthesis: ``alg_conv.sv`` writes
  each element of ``slot_addr``, ``slot_port``, ``slot_flow`` and ``slot_dir``
  under its own gated clock, Yosys makes a memory with a write port per clock,
  ``memory_map`` leaves it as ``$mem_v2``, and ``check -assert`` fails with 16
  problems.
- Setup misses the aim of -44 ps by about 500 ps, as above. Hold is not
  repaired before the clock tree.
- The static drop, routing and DRC of the grid (the M7 to M8 vias in
  particular) have not been run.
- ``signoff run --early`` was run only from a scratch configuration on the
  synthesized netlist. It passed constrained and exceptions and failed sdc in
  shift mode, because no ``[[timing.port]]`` entry gives the shift budgets.
- The run time from synthesis to detailed placement is about an hour, far
  past the 20 minutes that CI aims at.
