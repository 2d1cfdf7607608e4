Placement at P = 2
==================

This is the first run of the whole flow through ``make place``, from ORFS
synthesis to detailed placement, with the changes that run place-p4 led to:
the core sized for the scan flops and spares, global placement without its
timing-driven mode, the scan enable tree built at stitching, and
``global_connect`` after repair. It took the RTL of the working tree at 10:44,
after P was set to 2 (commit 3ec8418) and before the front-end fixes of commit
4f65120. Every check that the flow writes passes, and setup misses the aim by
about 400 ps on paths whose depth comes from the RTL.

Synthesis and outline
---------------------

::

    cells 163143, flops 26208, SLVT 19809, ICG 178
    Chip area for top module '\eslate_alg': 34948.333580
    floorplan: synthesized cells 20501.0 um2, scan growth 1910.6 um2 (26208 flops), spares 560.3 um2
    floorplan: core 390.528 x 194.400 um (75918.6 um2, keep-out 400 um2), die 394.848 x 198.720 um

The synthesized figure in the floorplan log is taken after each tie load has
its own tie cell, which is why it is 300 um2 above the chip area less the SRAMs.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, placement parasitics)
     - After global placement
     - After repair and detailed placement
   * - Setup WNS
     - -723.7 ps
     - -435.6 ps
   * - Setup TNS
     - -1,666 ns
     - -1,369 ns
   * - Standard cells
     - 163,143 at synthesis
     - 171,878 (26,286 flops, 4,752 spares), 23,676 um2
   * - SLVT share
     - 12.1% at synthesis
     - 12.3%
   * - Utilization
     - 50.6% with spares and chains
     - 50.9%

Repair swapped 1,177 cells to a lower Vt on the worst path and gave up there
(``RSZ-0062``). The pre-tree global route on a scratch copy:

::

    M2             1589816        538787           33.89%             1 /  0 / 34
    M4             1677730        418877           24.97%             1 /  0 / 122
    M6             1267524        200945           15.85%             3 /  0 / 266
    Total          9766135       2297576           23.53%             5 /  0 / 422

Run times on four threads: synthesis 725 s, floorplan to scan flops 220 s,
global placement 534 s, spares and chains 104 s, repair 423 s, detailed
placement and reports 282 s. The picture is ``place-p2.png`` beside this record.

Worst paths
-----------

The worst path of each pair of units, from ``build/eslate_alg/reports/`` and a
search over all failing endpoints:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Levels
     - From
     - To
     - RTL
   * - -435.6
     - 25
     - ``u_front.u_scan.c_bypass``
     - ``u_front.u_dispatch.dq``
     - ``alg_scan.sv`` ``src_rec`` select into the descriptor queue of ``alg_dispatch.sv``
   * - -425.1
     - 25
     - ``u_front.u_scan.c_bypass``
     - ``u_front.u_scan.u_rb_gate`` enable
     - ``alg_scan.sv``, the same select into a clock gate's enable
   * - -407.7
     - 19
     - a flop that synthesis left unnamed (``_291587_``)
     - ``u_back.u_delta.stage0_dir``
     - ``alg_delta.sv``, its first stage
   * - -399.3
     - 22
     - ``u_back.u_delta.stage2_pick_forward``
     - ``u_back.u_delta.stage3_seq_out``
     - ``alg_delta.sv``, the bypass pick to the translated sequence number
   * - -394.9
     - 25
     - ``u_back.u_reser.stg_rd_ptr``
     - ``u_front.u_scan.u_stage_write.wr_ptr``
     - ``alg_reser.sv`` read pointer into the staging write side in ``alg_stage_write.sv``
   * - -388.4
     - 22
     - ``u_back.u_reser.word_loaded``
     - ``u_back.u_reser.out_data``
     - ``alg_reser.sv``, the window to the output beat
   * - -379.4
     - 20
     - ``u_front.u_scan.u_carry.rel_q``
     - ``u_front.u_carry_drop.count_q``
     - ``alg_carry.sv`` release into the carry-drop event counter
   * - -360.4
     - 15
     - ``u_convert.g_conv[1].u_conv.text_ptr``
     - ``u_back.u_reser.held``
     - ``alg_conv.sv`` edit text hand-off into ``alg_reser.sv``

Placement and sizing alone cannot recover 400 ps at 889 ps.

Checks
------

On ``4_4_scan_stitch.odb``, ``flow/check.tcl`` passes in both modes (no
unmatched query, six of six exceptions matching paths, all 65 crossing
endpoints bounded, no unconstrained endpoint in functional mode, 17,195 in
shift that are unconstrained only while ``scan_en`` holds the clock gates), and
``scripts/check_floorplan.tcl`` passes every rule:

::

    PASS utilization: 50.6%
    PASS chains: 26286 flops in 8 chains, 7 on clk and 1 on pclk
    PASS spares: 73 groups, every core point within 25.4 um, 2.50% of the standard-cell area

On the placed database (``4_place.odb``) both checks pass as well, with
``check_placement`` clean, every supply pin on its net, utilization at 50.9%
and the spares at 2.48% of the standard-cell area after repair.

``signoff run --early`` on the stitched database, from a scratch configuration,
passed lock, placement (taps), sdc, constrained and exceptions. That
configuration lists both SRAMs under ``[[macro]]`` and has ``[[timing.port]]``
entries for every port in shift mode and for ``scan_*`` in functional mode;
without the shift entries sdc fails.

What failed or was not checked
------------------------------

- Setup misses the -44 ps aim by about 390 ps. Hold is not repaired before
  the clock tree.
- Timing-driven global placement is off (``PLACE_TIMING_DRIVEN = 0``), since
  it did not finish at this size in run place-p4.
- The static drop, routing and DRC of the grid have not been run.
- The RTL has changed since, so the next ``make`` synthesizes again.
