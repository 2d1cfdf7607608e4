Placement of the reworked RTL, run place-integ3
===============================================

This run placed the RTL of commit 4c4f4cd with its flow (the channel
blockages of run place-chan included), ``make place`` on six threads at the
target density of 0.55. The RTL is this round's timing work on every unit
group, merged and run together for the first time here:

* the scanner hands the dispatch its late descriptor fields from registers,
  and stores the decoded carry context for its lanes;
* the carry unit queues its owner checks, which also mends the SYN weakness;
* the re-serializer picks bytes in a stage of its own, takes the window shift
  out of the steering cycle and sends the converters a registered ready;
* the converters, the formatter and the binding unit have skid registers,
  carry-save sums and a split deadline add;
* the ingress, flow and delta units have registered head flags and queue room,
  a registered converter ready and rebalanced delta stages on a prefix adder.

Each group had been placed on its own with the other units unchanged, and
those runs gave the whole design -372 to -425 ps. Together:

.. list-table::
   :header-rows: 1

   * - Figure
     - place-chan (d822b8f)
     - place-integ3 (4c4f4cd)
   * - Synthesized cells, without buffers and ties
     - 142,294, 131,171
     - 148,217, 136,188
   * - Registers, clock gates
     - 27,579, 270
     - 29,043, 280
   * - Setup WNS, TNS after repair and detailed placement
     - -505.4 ps, -626 ns
     - -270.3 ps, -243 ns
   * - Endpoints under -20 ps
     - 3,148 (place-integ2)
     - 2,288
   * - Standard cells placed (um2)
     - 151,350 (22,573)
     - 157,763 (23,550)
   * - Global-route overflow estimate
     - 490
     - 905 (M4 556, M6 188)
   * - Die (um)
     - 386.2 x 196.6
     - 391.8 x 198.7
   * - SLVT share, utilization
     - 11.6%, 51.1%
     - 12.1%, 51.1%

The goal of -44 ps is still missed by about 225 ps. The failing kinds by unit
(``make unit-paths``, bound -20 ps)::

    2288 endpoints, 267 kinds
    == u_front.u_scan: 160 kinds, 1432 endpoints
      -254.6  24 lvls      2 ends  u_front.u_scan.bb_ctx[*] -> u_front.u_scan.u_lanes.c_trig_count[*]
    == u_front.u_dispatch: 6 kinds, 161 endpoints
      -270.3  24 lvls     14 ends  u_front.u_scan.c_bypass_rec[*] -> u_front.u_dispatch.psum_line_q[*]
      -232.9  12 lvls    125 ends  u_front.u_dispatch.c_ptr[*][*] -> u_front.u_dispatch.fr_rec[*]
    == u_back.u_delta: 23 kinds, 142 endpoints
      -248.5  15 lvls      9 ends  u_back.u_delta.stage1_dabble[*] -> u_back.u_delta.stage2_dabble[*]
    == u_back.u_reser: 61 kinds, 458 endpoints
      -221.1  17 lvls     24 ends  u_back.u_reser.g_segment[*].segment_q[*] -> u_back.u_reser.out_data[*]
    == u_convert.g_conv[*]: 11 kinds, 44 endpoints
      -218.4  12 lvls      1 ends  u_convert.g_conv[*].u_conv.u_parse.stepping -> u_convert.g_conv[*].u_conv.text_present
    == u_convert.u_format: 2 kinds, 16 endpoints
      -203.8  14 lvls     13 ends  u_convert.u_bind.rsp_port[*] -> u_convert.u_format.s0_port_column[*][*]
    == u_front.u_flow: 3 kinds, 34 endpoints
      -123.8  16 lvls     16 ends  u_front.u_flow.pend_valid -> u_front.u_flow.seg_kept[*]

The scanner still holds most of the failing endpoints, and its carry context
into the lanes' trigger and end flags is the deepest family left. The
dispatch's payload-sum folds, new in this round, now lead the list. Several
kinds that were clean when their unit was placed alone came back in the
merged run (the converter's parser step, the formatter's port column behind
the binding unit's response, the delta unit's double-dabble stage), so the
placement of each unit moves with the others.

The CI run of this commit then failed the floorplan check on the stitched
database: global placement had left eight cells on the keep-out's hard
blockage, which detailed placement would have moved out. The global placement
stage now moves such cells north of the keep-out (commit b33cbcc). The
figures above come from the run before that change, whose detailed placement
had legalized the same eight cells.

Synthesis with ``ABC_CLOCK_PERIOD_IN_PS`` at 600 in place of 889 was tried on
the same RTL. It gave a netlist identical to the first but for its file
paths, so the delay target does not reach this mapping and the setting stays.
Clock tree, run cts-integ3
--------------------------

The tree stage of the same commit ran on this placement on four threads with
its repairs skipped (``CTS_REPAIR_PASSES`` and ``CTS_HOLD_BUFFER_PERCENT`` at
0), to see what the tree costs the reworked RTL::

    cts before repair slow clk to clk: setup WNS -464.0 ps, hold WNS -138.8 ps
    cts before repair fast clk to clk: setup WNS 153.3 ps, hold WNS -107.4 ps
    cts before repair slow clk: 29049 registers, latency 490.5 to 665.7 ps, mean 581.9 ps, port registers within 83.8 ps of the mean
    cts before repair fast clk: 29049 registers, latency 299.8 to 423.6 ps, mean 355.8 ps, port registers within 67.8 ps of the mean

The spread at the slow corner is 175 ps, and setup falls by about 190 ps from
the placed figure, so the tree now costs this design more than any one logic
path does. Run route-chan (runs/route-chan.rst) shows the cause on the older
RTL: the ungated register tree is delayed to match the gated branches and
overshoots. Balancing the tree is the next step for timing, ahead of more RTL
work.

.. image:: place-integ3.png
