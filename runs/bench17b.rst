Random carry mix and a window of trims without takes (runs fn-base2, fn-bench2)
===============================================================================

We added two groups to the end of the carry run, written from the
specification's Context and carry and Latency and throughput sections. Both
runs are ``signoff run signoff/eslate_alg.toml --only design,bench``: fn-base2
on main (86430b0) and fn-bench2 on commit 87e3bb9 (main's RTL with both
groups). The bench allows twelve runs at most, so the mix is part of the carry
run and not a run of its own.

Random carry mix
----------------

600 back-to-back FTP segments of flows 64 to 67 in both directions
(``random_carries``, seed 3). Each holds up to three field or filler lines,
60% end inside a field line of any FTP kind, 15% of the successors complete
only part of the line and are trimmed again, and three bindings in ten change
the text's width. We ran the carry run with scratch copies of the case against
the testbench built on the RTL of b3c4985 (``rtl/`` checked out into a scratch
folder) and on main's. On b3c4985 the mix fails in seeds 3 and 11 of the
first twelve. Seed 3 fails twice, in the fault that 511eb14 mends::

    ERROR at 38727.508 ns (cycle 43563): segment 1960 (record 1960, flow 66) beat 1:
      got 2c3030322c30312054524f500000c4b2, expected 676e697265746e45203732320000c4b2
    ERROR at 43522.774 ns (cycle 48957): segment 2502 (record 2502, flow 66) beat 1:
      got 2c3030322c30312054524f320000cbec, expected 2c3030322c30312054524f500000cbec

The first splices ``PORT`` text in place of ``227 Entering``, and the
second does the reverse. The rest of the carry run passes on b3c4985. A
standalone scratch copy of the mix (300 segments) failed on b3c4985 in 8
of 40 seeds, so the mix only shows the fault when the timing is right, and a
later RTL change that moves the timing can hide it.

Trims without takes
-------------------

A back-to-back window holds one segment for each direction of flows 72 to
103, each ending inside a PORT line or a 227 reply with a tail of 17 to 64
bytes (every length, with 227 text padded ahead of the field for the longest
tails). There are 64 trims and no take, so the window allows 64 held cycles.
The successors come once the window has drained. On main::

    back-to-back window: 1878 beats accepted, 0 cycles held, 64 allowed

The window cannot see a small cost, because staging absorbs several hundred
cycles of egress backlog before ingress is held. We compared the end cycle of
two standalone scratch cases (not committed), one with the window's segments
trimmed and one with the tail replaced by a filler line of the same length.
The trimmed case ended 22 cycles later for 64 trims and 57 cycles later for
128, about 0.35 to 0.45 egress cycles a trim, while each trimmed segment also
sends 17 to 64 fewer bytes. The stated cost of one cycle a trim therefore
holds on this traffic, and no pending row is needed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - main, cases of 86430b0 (fn-base2)
     - main, cases of 87e3bb9 (fn-bench2)
     - b3c4985, cases of 87e3bb9 (scratch)
   * - carry run
     - pass, 1,925 segments, 43,230 cycles
     - pass, 2,658 segments, 52,803 cycles
     - fail, 4 errors (segments 1960 and 2502)
   * - window of trims without takes (held, allowed)
     - none
     - 0 of 64
     - 0 of 64
   * - bench seconds (all runs)
     - 50
     - 56
     -

Both sign-off runs fail sip and seqmap only, each under its own pending row.

Open and not checked
--------------------

Seed 12 of the same mix fails on main, and so do seeds 1, 7 and 11 of a
standalone scratch mix of 600 segments with 80% carries, 25% partial
successors and filler lines of at most 80 bytes. In seed 12 a 229 reply on flow 64 is carried through four
segments: the field ends in the second (``962|)``), the third is only the
CR, and the fourth starts with the LF and is trimmed again inside a new 227
reply. The reference model rewrites the field, while the RTL sends no binding
request and counts it in ``FIELDS_UNCHANGED``::

    ERROR at 38862.636 ns (cycle 43715): pinhole 2128 to 2128 missing: the first is flow 64 kind 3 addr 00000000 port 15962

The same four segments sent one at a time, or back to back on a flow of their
own, pass, so the fault depends on timing that we did not narrow down. The
cases below hold it, and we have not found its cause.

Not run: mutants, coverage, gatesim and every later stage. The README's bench
row still gives the figures of fn-fit15c.

Done fields behind another flow's trim (runs fn-bench3a, fn-bench3b)
--------------------------------------------------------------------

The carry run now ends its directed cases with six carried FTP lines whose
field is done before a later piece of the line ends in CR and is trimmed
again. Each has another flow's segment that is trimmed after a done PORT field
and its CR (``NOOP`` CR LF ``PORT 10,89,239,133,144,48`` CR). The five-segment
form of carry17 goes on flows 432 (each segment after the previous has left)
and 440 (back to back). Flow 448 puts the ``)`` in the first segment and the
dot and the CR in two more, with 30 idle cycles between segments. On flow 456
the other flow's trim comes behind the CR. Flows 464 (back to back) and 472
(each after the previous has left) carry the 229 reply of seed 12 through four
segments, with the other flow's trim ahead of the lone CR and a new 227 reply
completed in a fifth segment. By the specification's Context and carry the
field must get its binding request and be rewritten, and the reference model
does so for all six.

On main's RTL (e7eabd2, cases of 5c6461c) the carry run fails with 21 errors
in fn-bench3a. Every case fails but flow 456, which passes, as carry17 found for
that order::

    ERROR at 38550.597 ns (cycle 43364): pinhole 2069 to 2069 missing: the first is flow 432 kind 2 addr 2f23ff9f port 32610
    ERROR at 38557.709 ns (cycle 43372): segment 1929 (record 1929, flow 432) beat 2: got 31282065646f4d206576697373615020, expected 34282065646f4d206576697373615020
    ERROR at 38840.411 ns (cycle 43690): pinhole 2081 to 2081 missing: the first is flow 464 kind 3 addr cb0071d0 port 28307
    ERROR at 39345.000 ns (cycle 44258): register FIELDS_REWRITTEN read 00000837 (pslverr 0), expected 0000083c
    ERROR at 39375.000 ns (cycle 44292): register FIELDS_UNCHANGED read 00000029 (pslverr 0), expected 00000024
    ERROR at 48211.360 ns (cycle 54231): 1 binding requests never sent: flow 464 dir 0 kind 3 addr 00000000 port 15962

The bench's NAT gives these bindings other addresses and ports, so the output
bytes differ as well. With the carry run's pending row (fn-bench3b) the bench
is open, the carry, seqmap and sip runs failing under their own rows and every
other run passing. The bench time moves by several seconds between runs of the
same cases, so the table's seconds show no cost of the six cases.

.. list-table::
   :header-rows: 1

   * - Figure
     - main, cases of a1dffd2 (fn-base2 to fn-trim17c)
     - main, cases of 5c6461c (fn-bench3a)
   * - carry run
     - pass, 2,658 segments
     - fail, 21 errors (flows 432, 440, 448, 464 and 472)
   * - carry run segments
     - 2,658
     - 2,696
   * - bench seconds (all runs, signoff's note)
     - 54 (fn-trim17c), 56 (fn-bench2)
     - 48 (fn-bench3a), 53 (fn-bench3b)

Flow 456 shows no fault on main, so it only guards the order that passes. The
229 form is sent here only with another flow's trim ahead of the CR, and seed
12's mix, in which it failed without one, was not run again. Not run: mutants,
coverage, gatesim and every later stage. No RTL changed.
