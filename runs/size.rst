Cells by unit at P = 2
======================

eslate_alg at P = 2 synthesizes to about 151,000 cells without buffers and ties,
against the plan's estimate of about 50,000 and a sign-off limit of 150,000
synthesized cells (``size_ratio`` 1.5 times the 100,000 ``cells`` of the
limits). This record splits that count by unit, finds the RTL structures that
hold it, and lists reductions with their estimated savings. No RTL was changed
for it, so every saving below is an estimate.

Method
------

We synthesized commit b5c9f40 (the file list of ``design.json``, P = 2) with
Yosys 0.69 on two pinned threads. The sources were read with ``read_slang`` and
the flow's options. The SRAMs are black boxes as in the flow.
``flow/config.mk`` puts the fakeram Liberty files in ``ADDITIONAL_LIBS``, the
flow's synthesis preamble passes every cell of those files to ``read_slang`` as
``--blackboxed-module``, and the kit's ICG inside ``alg_clock_gate`` resolves to
its Liberty cell, read with ``read_liberty -lib``. Every unit module was then
marked with ``setattr -mod -set keep_hierarchy 1``. ``read_slang`` gives each
instance a module of its own, so both converters appear. The rest follows the
flow's synthesis script: ``synth -flatten -noabc`` with the Kogge-Stone extra
map, the latch map, ``dfflibmap`` with the flow's dont-use list, ``abc`` with
the speed script at 889 ps on the SS libraries of LVT, RVT and SLVT, and
``hilomap``. The script was a scratch file under ``build/`` and is not part of
the repository.

Three runs were made from the same script, and the flow's own synthesis of
the same commit (size-orfs, ``make synth`` on two threads, 690 s) was run as
the reference:

* size-hier keeps the units (385 s in ABC).
* size-flat is the same without ``keep_hierarchy``, as a check against the flow.
* size-area keeps the units and uses ABC's area script.

A fourth run (size-gates) stopped before ABC and wrote the netlist of Yosys's
internal gates, whose source attributes give the RTL line of each gate. A dump
at the coarse level gave the width of every register.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Without buffers and ties
     - Flops
     - Buffers
     - Standard-cell area (um2)
   * - size-orfs
     - 163,649
     - 150,767
     - 26,213
     - 12,880
     - 20,582
   * - size-flat
     - 163,475
     - 150,870
     - 26,213
     - 12,603
     - 20,511
   * - size-hier
     - 176,418
     - 162,402
     - 26,967
     - 13,998
     - 21,979
   * - size-area
     - 180,509
     - 169,012
     - 26,967
     - 11,479
     - 21,916

::

    size-orfs   163649  3.5E+04 cells
                Chip area for top module '\eslate_alg': 35029.660820
    size-flat   163475  3.5E+04 cells
                Chip area for top module '\eslate_alg': 34958.627060
    size-hier   176418 3.64E+04 cells
                Chip area for top module '\eslate_alg': 36426.526880

size-flat lies within 0.1% of size-orfs and has the same flops, so the script
maps as the flow does. Keeping the units adds 8%,
because logic is no longer merged across the unit boundaries and 754 more flops
stay (242 of them in the re-serializer and 235 in the dispatch). The flat flow
removes these, because their outputs are not read beyond the unit boundary or
they merge with flops on the other side of it. The area script gave more cells
than the speed script, so the mapping script is not where the count comes from.
Standard-cell area is the chip area less the Liberty area of the eleven SRAMs
(14,447 um2). The figures below are from size-hier. Each instance's cells are
its own, without the kept units inside it, and include its SRAMs and clock
gates.

Cells by unit
-------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Cells
     - Flops
     - Buffers
   * - ``u_back.u_reser``
     - ``alg_reser``
     - 48,425
     - 4,388
     - 4,492
   * - ``u_back.u_delta``
     - ``alg_delta``
     - 30,058
     - 5,098
     - 2,589
   * - ``u_front.u_scan``
     - ``alg_scan``
     - 21,146
     - 2,380
     - 1,430
   * - ``u_front.u_dispatch``
     - ``alg_dispatch``
     - 10,605
     - 3,347
     - 630
   * - ``u_front.u_scan.u_lanes``
     - ``alg_scan_lanes``
     - 8,895
     - 1,559
     - 529
   * - ``u_convert.g_conv[0].u_conv``
     - ``alg_conv``
     - 7,581
     - 2,200
     - 540
   * - ``u_convert.g_conv[1].u_conv``
     - ``alg_conv``
     - 7,581
     - 2,200
     - 540
   * - ``u_front.u_flow``
     - ``alg_flow``
     - 6,733
     - 1,129
     - 525
   * - ``u_front.u_scan.u_carry``
     - ``alg_carry``
     - 6,029
     - 736
     - 748
   * - ``u_convert.g_conv[0].u_conv.u_format``
     - ``alg_conv_format``
     - 4,521
     - 367
     - 360
   * - ``u_convert.g_conv[1].u_conv.u_format``
     - ``alg_conv_format``
     - 4,434
     - 367
     - 342
   * - ``u_regs``
     - ``alg_regs``
     - 2,837
     - 473
     - 216
   * - ``u_convert.u_bind``
     - ``alg_bind``
     - 2,339
     - 386
     - 125
   * - ``u_front.u_scan.u_capture0``
     - ``alg_scan_capture``
     - 2,317
     - 185
     - 186
   * - ``u_front.u_scan.u_capture1``
     - ``alg_scan_capture``
     - 2,317
     - 185
     - 186
   * - ``u_convert.g_conv[0].u_conv.u_parse``
     - ``alg_conv_parse``
     - 2,220
     - 239
     - 131
   * - ``u_convert.g_conv[1].u_conv.u_parse``
     - ``alg_conv_parse``
     - 2,220
     - 239
     - 131
   * - ``u_front.u_scan.u_sum``
     - ``alg_scan_sum``
     - 2,094
     - 484
     - 50
   * - ``u_front.u_scan.u_stage_write``
     - ``alg_stage_write``
     - 1,715
     - 443
     - 116
   * - ``u_front.u_ingress``
     - ``alg_ingress``
     - 1,130
     - 347
     - 62
   * - ``u_bridge``
     - ``alg_apb_bridge``
     - 714
     - 177
     - 50
   * - 17 smaller instances
     - 
     - 507
     - 38
     - 20
   * - Total
     - 
     - 176,418
     - 26,967
     - 13,998

By group, the back (delta unit and re-serializer) holds 78,712 cells, the front
63,165, the two converters with the binding arbiter 30,914 (14,322 for one
converter with its parser and formatter), and the registers and bridge 3,554.
The re-serializer alone is about the plan's whole estimate.

Two properties of the kit and the flow run through every unit. The kit has no
mux cell, so a 2:1 mux bit maps to two or three cells (AO21, OA211 and NAND2 are
the re-serializer's most used cells), and byte shifters are expensive. The kit
has no flop with an enable either, so a register that holds its value pays a
mux cell on every bit unless it sits behind an ``alg_clock_gate``. In the mapped
netlist 2,220 flops of the re-serializer and 1,748 of the delta unit are fed by
a cell that takes their own output, which is that hold mux.

Largest register arrays
-----------------------

.. list-table::
   :header-rows: 1

   * - Register
     - Where
     - Entries x width
     - Flops
   * - Descriptor queue ``dq``
     - ``alg_dispatch.sv:168``
     - 8 x 279
     - 2,232
   * - Record text ``code_q``, each converter
     - ``alg_conv.sv:369``
     - 8 x 92
     - 736
   * - Pinhole store ``pinhole_store``
     - ``alg_delta.sv:1162``
     - 16 x 62
     - 992
   * - Record buffer ``b_rec``
     - ``alg_dispatch.sv:72``
     - 4 x 248
     - 992
   * - Snapshot ring ``ring``
     - ``alg_delta.sv:162``
     - 16 x 55
     - 880
   * - Edit list ``edit_mem``
     - ``alg_reser.sv:271``
     - 3 x 269
     - 807
   * - Staged words ``word_mem``
     - ``alg_reser.sv:489``
     - 3 x 256
     - 768
   * - Finalized queue ``fin_mem``
     - ``alg_delta.sv:1076``
     - 3 x 234
     - 702
   * - Class flags ``a_flags`` and history ``h_flags``
     - ``alg_scan_lanes.sv:323``
     - 2 x 16 x 36
     - 1,152
   * - Carried tail ``tail_buf``
     - ``alg_reser.sv:913``
     - 4 x 128
     - 512
   * - Write buffer ``wb_data`` and row queue ``q_data``
     - ``alg_flow.sv:340``, ``alg_flow.sv:121``
     - 2 x 128, 4 x 64
     - 512
   * - Slot use and age
     - ``alg_carry.sv:45``
     - 128 x 3
     - 384
   * - Event counters
     - ``alg_regs.sv:62``
     - 12 x 32
     - 384
   * - Response address ``addr_q``, each converter
     - ``alg_conv.sv:365``
     - 8 x 32
     - 256
   * - Held descriptor ``held_sd``
     - ``alg_delta.sv:317``
     - 1 x 279
     - 279

The descriptor (``seg_desc_t``, 279 bits) and the field record
(``field_rec_t``, 248 bits, of which 184 are text) are the widest records, and
each is held in several places.

Where the cells go
------------------

The gate counts by line come from size-gates, before ABC, so they show shares
rather than mapped cells.

.. list-table::
   :header-rows: 1

   * - Module
     - Structures that hold the cells
   * - ``alg_reser`` (48,425)
     - Six byte shifters feed the byte select: three 32:1 shifts of the
       window for the bytes before, between and after two edits
       (``alg_reser.sv:1118`` to ``1120``, 1,152 gates each), a 64:1 shift
       of the 512-bit tail buffer (``1121``, 2,432) and one shift of each
       edit text (``1126`` and ``1127``, 1,384 each). The steering stage
       shifts the same window once more, 32:1 over 256 bits out of a 3:1
       word pick (``750``, 2,064). The edit texts travel as 8-bit
       characters in ``edit_mem``, the held text and ``select_text_a`` and
       ``_b``. About 4,400 flops load under an enable and pay a hold mux.
   * - ``alg_delta`` (30,058)
     - The snapshot ring of 16 entries with three 16:1 snapshot picks
       (``alg_delta.sv:360``, 1,570 gates), the bypass of the entry being
       written (``ring_seen``, ``287``, 728) and 16 offset compares for the
       Content-Length split (``347``, 1,008). The pinhole store holds 16
       messages, each with its own flow and direction written by a loop over
       all entries (``1203``). Fourteen ones'-complement adds (functions at
       ``62`` to ``108``), the 32-bit sequence and acknowledgment adders
       (``839`` to ``842``) and a 17-step binary-to-decimal conversion over
       three stages make up much of the rest. The
       finalize keeps a 5-stage copy of seq, ack and the partial sums, and a
       write forward of three 128-bit entries (``stage3_entry_new``,
       ``fe_wr_data``, ``write1_data``) besides the flow unit's own write
       buffer. About 3,000 flops load under an enable, most of them in the
       ring, the pinhole store and ``fin_mem``.
   * - ``alg_scan`` (21,146)
     - Per-lane parity prefix sums for two capture engines
       (``alg_scan.sv:907`` to ``915``, about 2,600 gates), three 128-bit
       copies of the beat through stages A to C, the record register with
       packing of the text to 4-bit codes (``2127``), and the
       Content-Length digit pick, a variable part-select on the 184-bit
       engine text with an integer index (``1411`` to ``1414``, 1,968 gates
       for five digits of at most seven positions).
   * - ``alg_dispatch`` (10,605)
     - The 8-entry descriptor queue of full 279-bit descriptors and its 8:1
       read pick (``alg_dispatch.sv:188``, 1,883 gates). The output buffer of
       four field records with their 184-bit text and the pick for each
       converter (``91``).
   * - ``alg_scan_lanes`` (8,895)
     - 36 one-hot class flags for each of 16 lanes, registered for this beat
       and the previous one (``alg_scan_lanes.sv:297`` to ``300``, about
       2,300 gates for the compares), the keyword matches over the
       32-position window (``209``, 1,786 gates) and the running OR within
       each line piece (``225``, 1,730 gates). This is the 16-lane
       scanner that the specification asks for, and it is already compact.
   * - ``alg_conv`` (7,581 each)
     - Eight records of about 243 flops, of which 92 are text codes, 48 the
       response address and port, 16 a deadline and 48 the checksum parts.
       The 8:1 picks of the record fields for the two output pointers
       (``alg_conv.sv:257`` for the text), the 16-bit deadline compare in
       every record (``183``) and the tag match (``170``). The records are
       clock-gated, so they pay no hold muxes.
   * - ``alg_flow`` (6,733)
     - Five SRAMs, the 128-bit beat register, the 4:1 bank pick with the
       forward (``alg_flow.sv:511``), the write buffer of two entries and
       the row queue of four 64-bit rows.
   * - ``alg_carry`` (6,029)
     - Per-slot state of 128 slots (use bit and 2-bit age) with a decode of
       five slot numbers into every slot (``alg_carry.sv:133`` to ``176``),
       and two 128-input first-set trees for the free slot and the aged
       slot (``115``).
   * - ``alg_conv_format`` (4,521 and 4,434)
     - Decimal conversion of the response address bytes and port by
       shift-and-add (``alg_conv_format.sv:35`` and ``36``) and a variable
       shift that joins the last pieces into the 23-byte text (``369``).
   * - ``alg_regs`` (2,837)
     - Twelve 32-bit counters, each with its own adder (``alg_regs.sv:79``,
       2,005 gates), and the read pick (``124``).

Reductions
----------

Savings are in mapped cells and come from the widths and counts above, taking
two cells for a 2:1 mux bit and one cell for a hold mux. They overlap where
two of them touch the same register.

.. list-table::
   :header-rows: 1

   * - No.
     - Change
     - Saving
     - Specification
     - Risk to throughput and latency
   * - 1
     - Put the wide enabled registers of the re-serializer and delta unit
       (``word_mem``, ``edit_mem``, ``tail_buf``, ``select_*``, ``ring``,
       ``pinhole_store``, ``fin_mem``, ``held_sd``) and the larger ones in
       the flow unit, scanner, carry unit and binding arbiter behind
       ``alg_clock_gate``, as the converters and dispatch already do.
     - 4,000 to 5,000 (the hold muxes counted above), for about 100 more
       clock gates
     - Kept (specification, Clocks, reset and test)
     - None to either. An enable must then arrive before the gate's setup,
       so only registered enables suit (the re-serializer's pass registers
       already load on a registered advance).
   * - 2
     - Carry field text as 4-bit codes from the capture engines to the
       parser, encoding each lane once before the capture, and carry edit
       texts as codes with one bar bit to the re-serializer, widening them
       after its text shifts.
     - 5,000 to 7,000 (capture 1,600, dispatch 800, parsers 1,400,
       re-serializer flops and text shifts 3,000)
     - Kept. The parser already reduces every text to these 16 codes, and
       only the records in ``alg_pkg`` change.
     - None to throughput. The widening adds one gate level after the byte
       select, next to the steering loop that must update its offset in one
       cycle.
   * - 3
     - Hold 8 pinhole messages instead of 16, and keep the flow and
       direction once a segment instead of in every entry.
     - 1,700, and 400 for the flow and direction
     - Kept (specification, Pipeline, and eslate-alg interface, Pinhole,
       both give a queue of 8 messages)
     - Every edit summary waits for store room (``alg_delta.sv:171``), so
       with 8 entries the converters stall while 8 committed messages wait
       on ``pinhole_ready``. Letting only pinhole kinds wait keeps the
       others moving. Latency is unchanged with no back-pressure.
   * - 4
     - Rewrite the Content-Length digit pick as a 7-byte slice with a
       case on ``cl_len``.
     - Up to 1,500 (1,968 gates before ABC, mapped share not measured)
     - Kept
     - None
   * - 5
     - Descriptor queue of 4 instead of 8.
     - 2,600 (1,116 flops and half the read pick)
     - Not stated in the specification
     - A descriptor leaves only after its records are handed on, and the
       delta unit holds one while its bindings resolve. Four entries cover
       about eight cycles of two-beat segments, which is likely less than a
       binding round trip, so short segments behind a slow binding would
       lose line rate. The workload run at the bench's binding latency
       must show otherwise first.
   * - 6
     - Age carry slots by one bit a slot (second chance) instead of two.
     - 800
     - Changes the eslate-alg interface, Registers, where ``CARRY_AGE``
       drops a slot between 2 and 3 units after it was written
     - None
   * - 7
     - One shared counter adder with small per-counter accumulators.
     - 1,000
     - Changes the eslate-alg interface, Registers (a counter read is exact
       up to the increments of the last two cycles)
     - None
   * - 8
     - Take the delta unit's write forward from the flow unit's write
       buffer instead of keeping ``fe_wr_data`` and ``write1_data``.
     - 600
     - Kept (specification, Flow entry)
     - The forward is picked a cycle early for timing, and the
       read-modify-write with bypass is the model-checked pipeline, so the
       Murphi pipeline model must be run again.

Changes 1 to 4 keep every rule and come to about 11,000 to 15,000 cells. With 5
to 8 the total is about 16,000 to 20,000, which would bring the flow's count to
about 131,000 to 135,000 without buffers and ties, or 144,000 to 148,000 with
them. That is under the sign-off limit either way, and still about 2.7 times
the plan. The flops alone
(26,213 in size-orfs) are half the plan's 50,000, so the estimate cannot be
reached by trimming. Reaching it would take a smaller architecture, such as a
re-serializer that splices through one window shift instead of seven (its shifts
are about 11,000 gates before ABC, some 15,000 cells mapped), and such a change
needs its own design review.

Larger than the specification asks
----------------------------------

* The pinhole store holds 16 messages (``PIN_DEPTH``, ``alg_delta.sv:48``),
  while the specification's Pipeline table and the interface give a queue of
  8. Only 8 can be committed (``PIN_LIMIT``), so the visible rule holds, and
  the other 8 entries are claimed by segments not yet finalized.
* The re-serializer keeps three staged words (``WORD_DEPTH``,
  ``alg_reser.sv:49``), while the specification's Pipeline table gives a
  32-byte window over two. Staging is read every other cycle, so two words
  leave no slack at 16 bytes a cycle once a shrinking edit needs 28 bytes past
  the pointer. We expect the third word to be needed and the specification to
  be corrected, rather than the RTL cut (about 1,300 cells).
* The snapshot ring (16), the descriptor queue (8) and the dispatch's record
  buffer (4) are not sized in the specification. The ring is fixed at 16 while
  one segment has at most 4P = 8 rewritten fields at P = 2, so it holds two
  dense segments. Cutting it to 8 would save about 3,000 cells but let one
  dense segment hold back the next one's summaries.

Not measured
------------

* No change was synthesized, so every saving is an estimate from widths and
  counts. No throughput or latency figure was run, and the risks above are
  reasoned from the RTL.
* The gate counts by line are before ABC, where hold muxes and flop output
  inverters stand apart. The mapped split within a module was not measured.
* Timing was not checked on any of these netlists. The cells that repair and
  placement add (171,878 cells after repair in run place-p2) were not
  examined.
* The size-area run was only counted, and its split by unit was not used.
* Which cells the sign-off command counts against ``size_ratio`` was not
  checked here, so the count is compared with and without buffers.
