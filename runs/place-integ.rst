Placement of the pipelined RTL
==============================

This run placed the RTL after the timing work of this round in all three
groups (commit e355f71): registered hand-offs between the groups, registered
staging room and flow-unit room in the front, converter output registers in
the dispatch and text output registers in the converters, the re-serializer's
word counts and edit pointer held in registers, and the delta unit's
arithmetic split and precomputed, with the clk reset's second stage copied for
each group. It ran ``make place`` on four threads with the flow of that
commit. The scanner's record select then had a signed index (fixed in the next
commit, before landing), which made synthesis drop two of its four register
copies, so those two copies are missing from this netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-full1 (cfaf971)
     - This run (e355f71)
   * - Synthesized cells, without buffers and ties
     - 164,695, 151,840
     - 174,222, 160,540
   * - Flops
     - 26,208
     - 28,702
   * - Setup WNS after repair (ps)
     - -346.1
     - -344.6
   * - Setup WNS, TNS after detailed placement
     - -343.0 ps, -968 ns
     - -351.8 ps, -532 ns
   * - Failing endpoints
     - 7,437 (reset copies in, run of ef21f5f)
     - 4,633
   * - Standard cells placed (um2)
     - 173,421 (23,847)
     - 183,024 (25,388)
   * - SLVT share
     - 13.4%
     - 11.3%
   * - Utilization
     - 50.9%
     - 50.8%
   * - Global-route overflow estimate at placement
     - 105
     - 3,230

The unit path report of this run gave its bound to the timer in seconds, where
the timer takes picoseconds, so it listed every endpoint under 0 ps although
its header said -20 ps. The failing-endpoint counts above are of all endpoints
under 0 ps. The report's bound was corrected after this run.

TNS halved and the failing endpoints fell by 38%, but the worst path is where
it was. The worst kinds by unit (``make unit-paths``)::

    == u_front.u_scan: 173 kinds, 1997 endpoints
      -351.8  24 lvls      7 ends  _310310_ -> u_front.u_scan.u_carry.carry_state1.u_macro/addr_in[*]
    == u_front.u_flow: 9 kinds, 315 endpoints
      -320.3  16 lvls     17 ends  _310311_ -> u_front.u_flow.q_pair[*][*]
    == u_back.u_delta: 76 kinds, 908 endpoints
      -314.1  29 lvls     41 ends  _310307_ -> u_back.u_delta.base[*]
    == u_back.u_reser: 58 kinds, 885 endpoints
      -297.7  14 lvls    128 ends  u_back.u_reser.select_tail_shift[*] -> u_back.u_reser.merge_data[*]
    == u_front: 1 kinds, 1 endpoints
      -279.4  21 lvls      1 ends  u_front.u_scan.u_lanes.c_trig_count[*] -> u_front.carry_overflow_q
    == u_convert.g_conv[*]: 15 kinds, 161 endpoints
      -216.4  17 lvls      1 ends  u_convert.g_conv[*].u_conv.u_parse.step[*] -> u_convert.g_conv[*].u_conv.full
    == u_front.u_ingress: 2 kinds, 54 endpoints
      -203.9  14 lvls      8 ends  u_front.u_scan.u_stage_write.queue_valid -> u_front.u_ingress.reserve_ptr[*]
    == u_convert.u_bind: 6 kinds, 119 endpoints
      -166.6  18 lvls      6 ends  u_convert.u_bind.rsp_valid -> u_convert.u_bind.free_tag[*]
    == u_front.u_dispatch: 7 kinds, 162 endpoints
      -146.4  21 lvls     44 ends  u_front.u_scan.e_q0[*] -> u_front.u_dispatch.b_rec[*]
    == u_regs.g_counter[*]: 2 kinds, 28 endpoints
       -83.3  21 lvls     10 ends  u_regs.g_counter[*].count[*] -> u_regs.g_counter[*].count[*]

The unnamed start points are registers that synthesis renamed. Traced by
their fan-in and fan-out in earlier netlists, those in the delta unit are the
read addresses of its arrays and those in the flow unit probably its context
write controls; the one into the carry macro was not traced. Yosys merged most register copies written for fanout; a
separate ``(* keep *) always_ff`` block for each copy keeps them, a kept
declaration does not.

The layout picture (runs/place-integ.png) shows the logic packed at the target
density of 0.62 over the west and middle of the die, with the east end above
the last SRAMs nearly empty, and the overflow estimate rose from 105 to 3,230.
A lower target density would spread the cells over the core.

The cell count is now 7% over the size bar, and the added flops (2,494) and
copies account for most of the growth; runs/size.rst lists reductions.

Not run: the clock tree and routing of this netlist, the mutant check on this
commit (its baseline failed, which led to the fix of the signed index), and a
placement of the fixed RTL.
