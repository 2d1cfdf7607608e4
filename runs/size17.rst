Clock gates for the re-serializer's spare record (runs size-base17, fn-spare17, size-spare17)
=============================================================================================

Main at e7eabd2 synthesizes to 147,799 cells without buffers and ties
(size-base17, the same figure as size-main17), against the limit of 150,000.
We looked for the wide registers that still load under an enable on the
ungated clock, since the kit has no flop with an enable and each such bit pays
a hold mux, and put the ones with a registered enable behind
``alg_clock_gate``.

Where the hold muxes are
------------------------

We counted, in the synthesized netlist of e7eabd2, the flops on the ungated
clock whose D is driven by a gate that takes the flop's own output, directly
or through one inverter. The count is a scratch script under ``build/`` and is
not part of the repository. Of the back's 10,083 flops, 6,616 already sit
behind clock gates (the ring, pinhole store, ``fin_mem``, ``held_sd``,
``word_mem``, ``edit_mem``, ``tail_buf`` and the pass registers), and 511 have a
hold mux:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits with a hold mux
     - Enable
   * - ``u_reser.out_data``
     - 128
     - ``out_ready``, a late port input, held through the D select on purpose
   * - ``u_reser.spare_sums``
     - 113
     - ``!spare_valid``, a register
   * - ``u_reser.spare``
     - 106
     - ``!spare_valid``, a register
   * - ``u_reser.oversize_len``
     - 32
     - ``os_end_valid``, a register of the staging writer, with the entry pick
   * - ``u_delta.running``
     - 10 of 36
     - none, a running sum
   * - 40 smaller registers
     - 122
     - at most 10 bits each

Over the whole design the same count gives 2,224 flops, and those of at least
16 bits outside the scanner files are the flow unit's row queue (320, merged
bit by bit from the write hits), the carry unit's slot ages and masks
(per-slot state), the parsers' address and port sums (accumulators), the
binding arbiter's per-tag bits and the APB bridge's pclk registers (about
100). None of them is a wide register with one registered enable, so
reduction 1 of the size record (Cells by unit at P = 2, Reductions) has little
left to give after this change.

Change
------

Commit 6545c7b clocks ``spare`` and ``spare_sums`` (219 bits) from one gate
enabled by ``!spare_valid``, and each of the two ``oversize_len`` entries
(16 bits) from a gate enabled by ``os_end_valid`` and its entry pick. The
registers load in exactly the cycles in which they loaded before, and the
gates take ``scan_en`` as their test enable like the others.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Cells without buffers and ties
     - Flops
     - Clock gates
   * - size-base17
     - e7eabd2
     - 147,799
     - 30,339
     - 
   * - size-spare17
     - 6545c7b
     - 145,589
     - 30,339
     - 3 more

::

    size-base17   1.478e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
    size-spare17  1.4559e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned

The change saves 2,210 cells, far more than the 251 hold muxes that it
removes. We split both netlists by the unit of the flops that each gate's
fan-out reaches (a scratch script, a gate reaching two units counted apart):
the re-serializer went from 40,204 to 38,508 cells (-1,696), the scanner from
42,918 to 42,288 (-630) and the delta unit from 17,405 to 17,550 (+145), and
the rest moved by less than 60. The scanner and delta unit are unchanged, so
their shifts are the run-to-run spread of the mapping, and roughly 1,700 of
the saving belongs to the change. Within the re-serializer the cut is spread
over the cones of the window and text pick registers (``pick_window``,
``pick_text``, ``pick_tail``) as well as the hold muxes themselves. Why the
gated spare shrinks those cones was not looked into.

Checks
------

fn-spare17 (design and bench on 6545c7b): design passes 14 of 14, bench 14 of
16 with the same two failures as fn-main17a on main, seqmap (15 errors,
segment 8 beat 0) and sip (30 errors, ingress held for 318 cycles), with
identical messages. The carry run passes on both. Throughput and latency
figures are unchanged (16 bytes a cycle, 13 cycles, 22 cycles for a parse
failure).

Timing on the synthesized netlist without wires (``make unit-paths`` with a
bound of 150 ps): no path falls below +80 ps. The worst re-serializer path is
+133.2 ps (``tail_second_chosen`` into ``prepass_shift_source``) and the worst
delta unit path +142.5 ps, neither touching the changed registers. The new gate
enables meet with +739.9 ps (``u_spare_gate``) and +608.8 ps (the oversize
gates). The scanner's worst path went from +138.5 to +108.9 ps with no change to
its RTL, which is the same mapping spread as above.

Not done
--------

* The count of 147,799 plus the SIP mend's 2,500 was to be brought under the
  limit with a margin of at least 3,000. This change gives 2,210, of which
  about 500 may be spread, so the margin after the mend is about 150,000 -
  145,589 - 2,500 = 1,911 cells, and smaller if the spread goes the other way.
* ``out_data`` keeps its hold mux, because ``out_ready`` arrives late and was
  moved off the egress gate's enable for timing.
* No placement was run, so the gates' effect on the clock tree and on placed
  timing is not known. The scan flush, the gate-level simulation and the rtl,
  equiv and structure checks were not run (structure needs the final layout,
  which this branch does not have).
