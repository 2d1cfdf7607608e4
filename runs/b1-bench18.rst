B1's bench on the RTL of 5088e1c (runs fn-b1c18, fn-b1c18-d2e416f, fn-b1c18-serialack, fn-b1c18-pending)
==========================================================================================================

All four runs are ``signoff run signoff/eslate_alg_b1.toml --only design,bench``
after ``make b1-rtl``, the last three with ``-j 3``. fn-b1c18 is B1's function
check on main's RTL of 5088e1c with the cases of 333bc76. ``seqmap`` fails as it does on A0,
``b1_carry`` passes and ``b1`` fails with three errors, all in beat 0::

    segment 4 (record 4, flow 200) beat 0: got ffff10503d000000000000301600c804,
      expected ffff105044000000000000301600c804
    segment 14 (record 14, flow 201) beat 0: got ffff1050a1000080060000401500c904,
      expected ffff10509a000080060000401500c904
    segment 16 (record 16, flow 201) beat 0: got ffff1050a10100800c0000401500c904,
      expected ffff10509a0100800c0000401500c904

Cause
-----

The bench prints a beat with byte 0 on the right, so beat 0 reads from the
right as ports, sequence number and acknowledgment number, and only the
acknowledgment number (bytes 8 to 11) differs. Each flow had one PORT line
made 7 bytes longer. Segment 4 is flow 200's acknowledgment of the wrapped
data (0x44, against the boundary 0xFFFFFFA1), and segments 14 and 16 are
flow 201's acknowledgments at the boundary 0xA1 plus 2^31 and plus 2^31 +
0x100.

In B1 the acknowledgment test takes the number less the delta before the
edit and is after the other direction's boundary when the difference,
modulo 2^32, is below 2^31. For flow 200 that difference is 0xA3, so the
number is after the boundary and leaves as 0x44 - 7 = 0x3D. For flow 201 it
is exactly 2^31 and 2^31 + 0x100, so both numbers are before the boundary and
leave unchanged. The RTL gives these three answers. The expected values are
A0's, whose unsigned compare does the opposite in all three. The RTL meets
B1's rule, and the cases are wrong.

The RTL is not the source. The A0 modules that the patch touches or feeds
(``alg_boundary_select``, ``alg_boundary_test``, ``alg_regs`` and
``alg_status_mux``) are the same at d2e416f and 5088e1c, the patched copies
are byte for byte the same, and ``eco/b1.patch`` has not changed since
31b44eb. fn-b1c18-d2e416f ran this branch's bench and cases on d2e416f's
``rtl/`` in a scratch copy and gives the same three errors in ``b1``. Its
``sip``, ``b1_carry`` and ``dense`` runs fail too, on cases written after
d2e416f (the first error of ``dense`` is flow 870, a case of 10db21a). Those
three were not looked at further.

The model is the source. e13ea13 gave ``Half`` its own ``translate_ack`` for
the retransmission rules, with unsigned compares, where the acknowledgment
had gone through ``Half.after``. ``SerialHalf`` in
``model/gen_cases_b1.py`` overrides only ``after``, so from then on B1's
model translates acknowledgments with A0's compare. d8b2ccf wrote the B1
cases again from the merged model, and its change to ``b1.hex`` is exactly
these three acknowledgment numbers and their checksums (12 lines).
b1-bench13 had run on the file before that. The generator's own summary line
shows the loss, but nothing checks it::

    b1: 8 of 197 segments leave otherwise on A0

The design description of B1 gives 11 segments.

Check
-----

fn-b1c18-serialack ran in a scratch copy of this branch in which
``SerialHalf`` also makes the acknowledgment test and the older-boundary
test serial. The generator then writes 31b44eb's ``b1.hex`` again (same git
blob, d0111f5), leaves ``b1_carry.hex`` unchanged and reports 11 of 197
segments. On the same RTL ``b1`` passes::

    STATUS after a write and an overflow: 15 reads 00000001, 28 reads 00000003
    BENCH PASS

fn-b1c18-pending is fn-b1c18 with a pending row for ``b1`` added, which
showed it as open with the same three errors.

Mend
----

``SerialHalf`` now makes the acknowledgment test and the older-boundary test
serial too, and ``model/gen_cases_b1.py`` wrote the cases again: ``b1.hex``
is 31b44eb's again, ``b1_carry.hex`` is unchanged, and the generator reports
11 of 197 segments. fn-b1c18b is B1's function check on this, with ``-j 3``::

    PASS  design       14 of 14 items passed, 19 s
    OPEN  bench        15 of 16 items passed, 136 s

``b1`` passes, and ``seqmap`` fails with A0's 15 errors under a pending row
of its own for B1 (A0's row is keyed by A0's design name and does not cover
B1). The pending row for ``b1`` is gone. The bench time was read while the
tree stage ran on eight threads beside it.

.. list-table::
   :header-rows: 1

   * - Run
     - A0 RTL
     - B1 cases
     - b1
     - seqmap
     - Other ten runs
   * - fn-b1c18
     - 5088e1c
     - 333bc76 (from d8b2ccf)
     - 3 errors (flows 200 and 201)
     - 15 errors
     - pass
   * - fn-b1c18-d2e416f
     - d2e416f
     - 333bc76
     - 3 errors, the same
     - 15 errors
     - ``sip``, ``b1_carry`` and ``dense`` fail
   * - fn-b1c18-serialack
     - 5088e1c
     - serial acknowledgment test (as at 31b44eb)
     - pass
     - 15 errors
     - pass
   * - fn-b1c18-pending
     - 5088e1c
     - 333bc76
     - 3 errors, open under its row
     - 15 errors
     - pass
   * - fn-b1c18b
     - 5088e1c
     - the mended model
     - pass
     - 15 errors, open under B1's row
     - pass

Open and unchecked
------------------

Two more gaps in B1's model were seen and not followed up. ``EngineB1.entry``
rebuilds each new ``Half`` from its boundary, delta and change alone, so
B1's model drops the older boundary and the end of the last new segment
after each edit and each restart. The resend test against that end is
unsigned in both models. Both belong to the retransmission rules that
neither revision's RTL builds (``seqmap``), and ``b1`` does not reach them.

Not run on 5088e1c: B1's coverage, mutants, four-state reset check and
synthesis, and every check that needs B1's layout.
