The rtl check and memory inference in synthesis (runs rtl-place6, rtl-units8, rtl-nomem8, place-round8c)
=========================================================================================================

The first full pass failed sign-off's rtl check with 13,716 of 29,288 registers
whose next states differ from the RTL. The check compares the final netlist,
register by register, with the RTL. The snapshot of that run had exactly the
RTL of its layout (commit 4c4f4cd), so an old layout is not the cause.

Run rtl-place6 ran ``signoff run --only rtl`` on place-round6's database with
its own RTL (121dc23)::

    OPEN  rtl          4 of 6 items passed, 2333 s
        fail registers: 12313 of 29620 registers' next states differ from the RTL: ...
        note: 455 registers of the RTL have no partner: u_regs.increment[11][0], ...
        note: 198 registers of the final netlist have no partner: _256592_, u_back.u_delta.field_rewritten[0], ...

So the miss comes from synthesis, not from the back end. In its list of points
the same names stand on both sides (``only in the RTL: u_front.u_scan.seg_q[0]``
and ``only in the final netlist: u_front.u_scan.seg_q[0]``).

Units on their own (runs rtl-units8)
------------------------------------

Small scratch projects synthesized one unit at a time with the project's ORFS
settings and ran the same check. A counter, a register array, pipeline
registers and the register block passed. The scanner and the delta unit
failed as in the full design. The slang front end turns every unpacked array
into a Yosys memory, and the memory passes merge the array into one wide word,
drop its ``keep`` and name its flops ``array[0][flat index]``. Kept copies
were merged as well, for example the delta unit's ``lookup_end`` kept 18 of its
54 flops and the finalize head ``fin_head`` 3 of 36.

.. list-table::
   :header-rows: 1

   * - Unit
     - Stock synthesis
     - ``SYNTH_SLANG_ARGS = --no-implicit-memories``
   * - Scanner
     - FAIL, 11 of 6,819 registers
     - PASS, 6,630 of 6,631 (one on random runs)
   * - Delta unit
     - FAIL, 851 of 4,947 registers, 272 of 479 outputs
     - PASS, 5,108 of 5,123 (15 on random runs)

The yosys hint of renaming flops after their wires (``splitnets; rename -wire``)
changed no name and no result.

Full design with the option (runs rtl-nomem8, place-round8c)
------------------------------------------------------------

``flow/config.mk`` now passes ``--no-implicit-memories`` to the front end. On the
eighth round's RTL (commit fb08d84 and the option) the full design's
synthesis has 148,360 cells without buffers and ties (size check: PASS), and
the rtl check on its floorplan database still fails, while gatesim passes (24 of 24)::

    FAIL  rtl          3 of 6 items passed, 1924 s
        fail outputs: 4 of 314 outputs differ from the RTL: out_bytes[0], out_bytes[1], out_bytes[2], out_bytes[3]
        fail registers: 11006 of 30422 registers' next states differ from the RTL: ...
        note: 1263 registers of the RTL have no partner: u_regs.increment[11][0], ...
        note: 996 registers of the final netlist have no partner: u_back.u_delta.field_rewritten[0], ...

The units' result does not carry over to the whole block, and the cause there
is not found. The option stays, because the kept copies that the RTL asks for
now survive, and placement shows it:

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis
     - Setup WNS, TNS
     - Endpoints under -20 ps
   * - place-round8b
     - stock
     - -168.9 ps, -39.5 ns
     - 647
   * - place-round8c
     - ``--no-implicit-memories``
     - -119.0 ps, -24.1 ns
     - 405

place-round8c has 176,650 placed cells (25,783.5 um2), 12.2% SLVT and 51.1%
utilization on a die of 405.216 x 203.040 um. Its worst kinds are the scanner's
``c_end_hot -> rb_begin`` (-119.0 ps, 15 levels, 26 endpoints) and
``b_fp_field -> c_end_lane`` (-118.9 ps, 22 levels), and
``late_first_cancel -> u_delta.lookup_end`` (-104.9 ps, 48 endpoints).
