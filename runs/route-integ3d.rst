First full pass to the GDS (run route-integ3d)
==============================================

This run took route-integ3's saved global route (``6_1_groute.odb``: commit
4c4f4cd's RTL on place-integ3, cts-integ3's tree, every repair after placement
skipped) through detailed routing, fill, the GDS, the hand-off views, the
project's post-layout scripts and the whole sign-off run. The stage scripts are
those of commit d14c421, with the iteration cap and the sign-off settings of
this landing. Detailed routing ran alone on twelve threads with
``ROUTE_END_ITERATION`` at 1, so the router stopped after iterations 0 and 1
and wrote its database. The timing ECO did not run (``ECO_TIMING`` of 0).

The layout is dirty. Its purpose was to run every stage and every check once on
the full design, and to learn what each costs.

.. image:: route-integ3d.png

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Pin access, track assignment, data preparation
     - 12 min
     - 5.8 GB
   * - Detailed routing, iteration 0
     - 72 min
     - 59,601 violations (as in route-integ3), peak 47.6 GB
   * - Detailed routing, iteration 1
     - 110 min
     - 8,804 violations, 1,767,219 um, 2,004,911 vias
   * - Extraction and timing report (same session)
     - 13 min
     - see below
   * - Fill and GDS
     - 3 min
     - 1,168,636 fill cells, GDS of 329 MB
   * - Views, three corners side by side
     - 8 min
     - LEF, netlist, Liberty and SPEF a corner, both SDCs

The router's resident memory stayed at 47 GB from the middle of iteration 0 to
the end, and up to 15 GB more went to two swap files outside the repository.
Iteration 1 took half as long again as iteration 0, although it had fewer
windows to rework, because the machine was swapping.

The violations left after iteration 1, by layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    254      0     76      0     21      0      6      0
    EOL                  0    606      0     77      0    111      0     11      0      5      0      0
    Metal Spacing       89    152      0   1249      0    170      0     17      0      6      0      0
    Recheck             39    864      0    551      0     63      0      1      0      0      0      0
    Short                0    304      7    213      1    138      1      4      0      0      0      1
    eolKeepOut           0   2895      0    298      0    505      0     48      0     21      0      0

M2 end-of-line keep-outs at the cells' pins are still the largest group, and M3
spacing the second. Both fall by a factor of five to seven from iteration 0.

Timing on extracted parasitics, from the router's session::

    droute slow: setup WNS -842.7 ps TNS -733919.1 ps, hold WNS -248.9 ps TNS -226786.4 ps
    droute fast: setup WNS 23.6 ps TNS 0.0 ps, hold WNS -212.9 ps TNS -339814.4 ps
    droute slow clk: 29049 registers, latency 532.4 to 771.9 ps, mean 608.1 ps, port registers within 115.1 ps of the mean

These are the figures of a tree that was neither balanced nor repaired, on an
RTL two rounds older than this landing's. They say nothing about the balanced
and repaired tree of run cts-bal2r (setup -266.8 ps, hold -93.1 ps), which has
not been routed.

The project's post-layout scripts on ``6_final.odb``:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Clock-path slew, func and shift at the slow, typical and fast corners
     - FAIL: 614, 478 and 452 of 38,739 clock pins over 60 ps (both modes
       alike), worst 444.2 ps (slow) at a leaf buffer under the
       re-serializer's ``select_clk`` gate, and up to 379 ps at the SRAM clock
       buffers
   * - SLVT share
     - PASS: 12.13% of 162,287 standard cells
   * - Spare cells
     - PASS: 4,687 cells in 73 groups, 2.34% of the standard-cell area,
       every core point within 24.5 um of a complete group
   * - Final layout
     - PASS: utilization 52.8%, 589 ports on their edges, keep-out clear
   * - Scan flush
     - PASS: all eight chains (seven of 4,150 flops on clk, one of 71 on pclk)
   * - Four-state reset
     - PASS: six control outputs known after each reset and after both

The clock-slew misses come from the tree's slew repair, which the first pass
skipped at the tree and at global route. The gated leaves under large clock
gates and the SRAM clock buffers are the worst.

The whole sign-off run (``signoff run signoff/eslate_alg.toml``, with the
configuration of this pass's snapshot and ``patience = 4``) started at 16:48
and had not ended when this record was written at 18:50. Its lines by then::

    PASS  size         2 of 2 items passed, 84 s
    PASS  design       14 of 14 items passed, 115 s
    FAIL  structure    5 of 6 items passed, 148 s
    PASS  bench        16 of 16 items passed, 166 s
    PASS  coverage     3 of 3 items passed, 325 s
    PASS  equiv        6 of 6 items passed, 420 s
    PASS  gatesim      24 of 24 items passed, 780 s
    PASS  mutants      2 of 2 items passed, 837 s
    FAIL  drc          3 of 11 items passed, 2121 s
    FAIL  rtl          4 of 6 items passed, 2392 s
    FAIL  lvs          6 of 7 items passed, 2715 s
    PASS  placement    4 of 4 items passed, 2731 s
    PASS  power        4 of 4 items passed, 4666 s
    PASS  parasitics   3 of 3 items passed, 5170 s
    FAIL  electrical   0 of 13 items passed, 5171 s
    FAIL  slack        28 of 36 items passed, 5180 s
    PASS  corners      11 of 11 items passed, 5180 s
    PASS  grid         7 of 7 items passed, 5313 s
    FAIL  crossings    1 of 2 items passed, 7163 s

What each miss says:

* structure: bits 31 to 16 of ``apb_pwdata`` have no load, since the writable
  registers are 16 bits wide. The configuration now lists them under
  ``[[allow]]`` with that reason, which this run did not yet read.
* drc: the deck ran on 160 of the die's 800 windows and found 257 markers in
  eight rules, M4 bends and spacing in a knot near (250, 115) um and V4 to V6
  spacing. The router's own count is 8,804.
* lvs: 336 shorts, among them VDD and VSS to signal nets, which match the
  router's shorts.
* rtl: 13,716 of 29,288 registers' next states differ from the RTL, with 315
  registers of the RTL and 126 of the netlist unmatched and 62 SRAM inputs
  different. The same netlist passes gatesim, the bench on the final netlist
  from random starts, and is proved equal to the synthesized netlist (equiv),
  so the cause lies between the RTL and synthesis or in the matching. It is
  not found yet.
* electrical: 5,448 pins over the slew limit at SS (worst 11.22 ns on the
  scan-enable buffer tree at the flow unit's output gate) and 69 drivers over
  the capacitance limit, because the pass skipped slew repair.
* slack: setup -842.7 ps at SS (5,172 endpoints) and -297 ps at TT, hold
  -248.9 ps at SS and -215.5 ps at FF, since the pass repaired neither.
* crossings: the configuration has no ``[[crossing]]`` entry, so all 67
  crossings are unlisted: the APB bridge's request, ready and acknowledge
  synchronizers, its held address, data and answer registers, and the two
  reset synchronizers. The check's drafts name them, and the entries are still
  to be written.

The misses stand in signoff/pending with these figures. The checks that had
not reported by 18:50 are routing, IR drop, clocks, the SDC checks, macros,
levels, goals, faults and the record.

Not run: the timing ECO, B1's layout patch and its sign-off (each needs
another detailed-routing session of the whole machine).
