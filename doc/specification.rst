eslate-alg specification
========================

eslate-alg is the application-level gateway rewrite engine of the firewall chip.
It takes TCP segments of FTP and SIP control flows from the classifier, finds the
address and port text that NAT must translate, fetches the external binding of
each field from the NAT mapping table, writes the new text in, and fixes the
checksum and the sequence and acknowledgment numbers. For fields that announce a
data or media flow it asks the firewall to open a pinhole. The chip has four
engines, one per port group, and each is one instance of this block, closed flat
in ASAP7 at 889 ps.

The port list, the register map and every rule that can be seen at the block's
edge are in the interface specification (doc/interface.rst). This document gives
the function, the pipeline, the memories, clocking and reset, and the sizes.

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Level (revision A0) and top module
     - ``eslate_alg``
   * - Metal-only respin (revision B1)
     - ``eslate_alg_b1``
   * - Clocks
     - ``clk`` (889 ps), ``pclk`` (5 ns, asynchronous to ``clk``)
   * - Resets
     - ``rst_n`` for the clk domain, ``presetn`` for the pclk domain, both active
       low, asynchronous at the pins and synchronized inside
   * - Modes
     - ``func``, and ``shift`` (scan shift, clk and pclk both at 10 ns)
   * - Converter count P
     - 2 (accepted range 2 to 6)

Segments
--------

A segment is a TCP segment, header first. Beat ``b`` of a segment carries
segment bytes ``16b`` to ``16b+15``, and byte ``k`` of a beat is on data bits
``8k+7`` to ``8k`` (byte 0 on the low bits). Multi-byte header fields are in
network order, so the sequence number is bytes 4 to 7 with byte 4 the most
significant. The engine reads these header fields:

.. list-table::
   :header-rows: 1

   * - Field
     - Bytes
   * - Sequence number
     - 4 to 7
   * - Acknowledgment number
     - 8 to 11
   * - Data offset (header length in 32-bit words)
     - byte 12, bits 7 to 4
   * - Flags (FIN bit 0, SYN bit 1, RST bit 2, ACK bit 4)
     - byte 13
   * - Checksum
     - 16 and 17

The payload starts at the header length. Because the header length is a multiple
of four, a payload byte's parity (even or odd segment offset) is also its parity
within the payload, which the checksum rules below rely on.

A segment is malformed when it is shorter than 20 bytes, its data offset is below
5, its header is longer than the segment, or it is cut short by a new first beat.
A malformed segment is forwarded exactly as received and counted. A segment of
more than 4,096 bytes is oversize. It is forwarded with its sequence and
acknowledgment numbers translated and its checksum adjusted for them, and its
payload unchanged. The scanner stops at an oversize segment's 4,097th byte, and
the fields that end before it are counted as unchanged.

A malformed segment is not scanned, except that a segment cut short by a new
first beat is scanned up to the cut: the fields that end there get binding
requests and are counted as unchanged. A malformed segment leaves its flow's
context entry, and a carry slot that the entry points to, as they were. The
exception is a SYN
without ACK of more than one beat whose data offset
is 5 or more. It sets both context entries of its flow to a line start and
frees their carry slots, as a well-formed one does, but leaves the flow entry
as it was. An oversize segment other than a SYN without ACK leaves its context
entry at "inside a line" on FTP and at "inside a SIP message that is not
rewritten" on SIP (states 1 and 2 under Context and carry), whatever its last
byte.

Fields
------

Keywords are matched at the start of a line, with letters in either case. A line
ends with LF, and a field line ends with CR LF. One line holds at most one
field. The field is the text that is replaced, and a field longer than 23 bytes,
or one that does not parse, is left as it is. An empty field text gets no
binding and is left as it is. It counts in ``FIELDS_UNCHANGED`` for PORT, 227
and 229 only, because for the other kinds the line holds no field.

.. list-table::
   :header-rows: 1

   * - Kind (code)
     - Protocol
     - Line starts with
     - Field text
     - Ends before
     - Pinhole
   * - PORT (0)
     - FTP
     - ``PORT``, space
     - ``h1,h2,h3,h4,p1,p2``
     - CR
     - yes
   * - EPRT (1)
     - FTP
     - ``EPRT |1|``
     - ``a.b.c.d|port``
     - ``|`` CR
     - yes
   * - 227 reply (2)
     - FTP
     - ``227``, space, and text up to ``(``
     - ``h1,h2,h3,h4,p1,p2``
     - ``)``
     - yes
   * - 229 reply (3)
     - FTP
     - ``229``, space, and text up to ``(|||``
     - ``port``
     - ``|)``
     - yes
   * - SDP connection (4)
     - SIP body
     - ``c=IN IP4``, space
     - ``a.b.c.d``
     - CR
     - no
   * - SDP media (5)
     - SIP body
     - ``m=``, a media name, space
     - ``port``
     - space
     - yes
   * - Via (6)
     - SIP header
     - ``Via: SIP/2.0/`` or ``v: SIP/2.0/``, a three-letter transport, space
     - ``a.b.c.d`` or ``a.b.c.d:port``
     - ``;``, space or CR
     - no
   * - Contact (7)
     - SIP header
     - ``Contact:`` or ``m:``, space, text up to the first ``@``
     - ``a.b.c.d`` or ``a.b.c.d:port``
     - ``>``, ``;`` or CR
     - no
   * - Content-Length
     - SIP header
     - ``Content-Length:`` or ``l:``, space
     - one to five decimal digits (for other values, see SIP messages)
     - CR
     - no

Content-Length is not a field. It gets no binding and counts neither in the field
counters nor toward the ``4P`` limit.

Address parts are decimal numbers from 0 to 255 and ports from 0 to 65535, with
one to three or one to five digits. The converter sends the parsed address and
port in its binding request (0 where the text has none, as for the 229 reply and
SDP media) and writes the response's address and port back in the same format,
in decimal without leading zeros. Via and Contact keep ``:port`` only where the
original had it. The longest text is 23 bytes (``255,255,255,255,255,255``).

A binding that fails (``bind_rsp_ok`` low), times out, or would overflow the
flow's delta leaves its field unchanged. Timeouts expire one record a cycle in
each converter, the lowest timed-out record first. A response that arrives for
that record in the cycle in which it would expire frees its tag instead of
parking it, and the converter's next timed-out record then expires a cycle
later. The field is left unchanged either way, because a response is in time
only up to its deadline (interface specification, Binding link), however late
its record expires. A field of the pinhole kinds whose
rewrite is made gives one pinhole-create message with the response's address and
port, in field order, when its segment is finalized.

Each segment may have at most ``4P`` fields rewritten (8 at P = 2). Later
fields pass unchanged and are counted, so a segment never waits for converter
records that only its own departure frees. The ``4P`` limit counts every field
found in scope, in order, including fields that do not parse.

SIP messages
~~~~~~~~~~~~

A SIP message is rewritten only when its start line, headers and whole body (by
Content-Length) lie in one segment. A start line is a line that begins with
``SIP/2.0``, space, or ends with space, ``SIP/2.0``, CR LF. The end of the body
counts as a line end. A body line that the body's end cuts before its CR holds
no field. A segment that begins inside a message is scanned from the
next start line. In state 2 the segment's first line can be the next start
line, and in state 1 it is the rest of a line.
Only the first complete message of a segment is rewritten;
fields of later messages in the same segment pass unchanged and are counted as
unsupported. Every message's body ends by its own Content-Length, so text
between a later message's body end and the next start line lies in no message
and holds no field. The context entry that a SIP segment leaves follows its
last message (states under Context and carry): 0 when that message's body ends
with the segment, 2 when the segment ends inside that message or at a line
start behind it, and 1 when it ends inside a line behind it.

The Content-Length value is one to five decimal digits followed by CR, and
leading zeros count as digits. A Content-Length line with any other value (an
empty one, one with a byte that is not a digit, or six digits or more) means
that the message does not lie in one segment, just as a body that would end past
the segment's end does. Such a message is not rewritten. Its fields are counted
in ``FIELDS_UNCHANGED`` and the message in ``SIP_UNSUPPORTED``, the rest of the
segment is taken as its body, and the flow's next segment is scanned from its
next start line. The compact form ``l:`` follows the same rule. For example, a
message with ``Content-Length: 0`` and a space before the CR passes unchanged,
and so does a well-formed message that follows it in the same segment, because
that message lies in the body. Because a segment of more than 4,096 bytes is
never rewritten, every value of 4,096 or more puts the body's end past the
segment. A message without Content-Length has an empty body, so it ends at its
blank line.

The delta unit computes the new Content-Length from the body's length change at
finalize, and the re-serializer writes it in by position, in decimal without
leading zeros, also when the body keeps its length (``00146`` becomes ``146``).

Flow entry
----------

The flow table holds one 128-bit entry for each of the 1,024 flows. Each
direction has one half.

.. list-table::
   :header-rows: 1

   * - Bits (in each 64-bit half)
     - Name
     - Meaning
   * - 63 to 32
     - boundary
     - first sequence number that takes the delta after
   * - 31 to 12
     - delta_after
     - signed byte change of this direction after the boundary
   * - 11 to 0
     - change
     - signed byte change of the segment at the boundary

Direction 0 is bits 63 to 0 and direction 1 bits 127 to 64. The delta before
the boundary is ``delta_after - change``.

We call a sequence number ``s`` after the boundary ``B`` of its half when the
change is zero or ``s >= B``. Revision A0 builds ``s >= B`` as the unsigned
compare ``x ? s[31] : low_ge``, with ``x = s[31] ^ B[31]`` and ``low_ge`` the
31-bit compare of the low bits, kept as a net. Revision B1 changes the select to
``x ^ low_ge``, the serial-number compare. A zero change means the entry has
never recorded an edit, so every segment is after its boundary in either
revision.

For a segment of direction ``d``, with ``o`` the other direction:

* its sequence number ``s`` leaves as ``s + delta_after`` of ``d`` when after,
  else ``s + delta_after - change``;
* when its ACK flag is set, its acknowledgment ``a`` is tested with
  ``a - (delta_after - change)`` of ``o`` against ``o``'s boundary, and leaves as
  ``a - delta_after`` when after, else ``a - (delta_after - change)``;
* when its payload length changed by ``delta`` (not zero) and ``s`` is after,
  the half of ``d`` is written with boundary ``s + 1``, delta_after
  ``delta_after + delta`` and change ``delta``.

A change that would take delta_after outside 20 bits or change outside 12 bits
(signed) is not made. The segment then leaves with every field unchanged and the
event is counted. A segment that is not after its boundary is a retransmission
of an older one, and it is edited in the same way but leaves the entry as it
was. It changes no delta, so it is never tested for overflow. A SYN without
ACK clears the whole entry and both context entries of the flow. Its own
fields are rewritten against the cleared entry, so its numbers leave as they
came, and a length change in them is not recorded. A SYN with ACK, such as a
retransmitted SYN-ACK, clears nothing and is translated, edited and recorded
like any other segment.

The entry is read when the segment reaches the head of the in-order finalize
queue, so every earlier segment's write is either in the table or in the flow
unit's write buffer, which a read of the same flow takes its data from.

Retransmissions
~~~~~~~~~~~~~~~

The 128-bit entry keeps one boundary a direction and no count of the bytes
that have gone out, so this revision sends some retransmissions at the wrong
numbers or edits them a second time (Known weaknesses). The right output of a
resend is its first copy, at the same numbers, and that needs three more values
for each flow and direction:

.. list-table::
   :header-rows: 1

   * - Name
     - Meaning
   * - next_seq
     - sequence number after the last byte of this direction that went out
   * - older_boundary
     - first sequence number that takes the delta between the two boundaries
   * - older_change
     - signed byte change of the segment at the older boundary

With them a sequence number takes ``delta_after`` after the boundary,
``delta_after - change`` between the older boundary and the boundary, and
``delta_after - change - older_change`` before the older boundary. A zero
``older_change`` means there is no older boundary, as a zero change does for
the boundary. An acknowledgment is tested at each boundary of the other
direction with the delta before that boundary, as it is now at the one
boundary. A segment whose sequence number is before ``next_seq`` is a resend,
and any other segment is new.

* A new segment sets ``next_seq`` to the end of the bytes that it sends, and a
  resend that sends a byte past ``next_seq`` moves it there. A trimmed
  segment's bytes end where its tail starts, so a segment that starts there is
  new, while a resend that sends a held or dropped tail's bytes raw moves
  ``next_seq`` past them.
* When a new segment's length changes and it is after the boundary, the
  boundary and its change become the older ones (``older_change`` is set to 0
  when the new boundary minus the old one does not fit in 20 bits), and
  boundary, delta_after and change are written as now.
* A resend before the boundary is scanned from a line start, and it is edited
  and trimmed as a new segment would be, but leaves the entry as it was apart
  from ``next_seq``.
* A resend after the boundary went out unedited the first time. It is neither
  edited nor trimmed, its fields get no binding request and are not counted,
  and it leaves the entry as it was apart from ``next_seq``.

A direction starts to keep the three values at the first new segment with
payload whose later copy could leave otherwise than this one: one that starts
inside a line (context state 1 or 2, a slot dropped by the age, or a slot that
it drops itself), records an edit or would overflow, ends inside an undecided
line whether it is trimmed or not, leaves a field unchanged for any reason, or
is oversize. Until then the rules of the 128-bit entry give the same outputs.
A SYN without ACK clears the values of both directions. The reference model
(eslate-alg verification) follows these rules for every flow and direction,
and the testbench's cases of the faults fail on this revision's RTL.

The values do not fit in the memories of the requirements, and this revision
does not build them. The scanner needs the resend and boundary tests before it
starts on the payload, so the values must be read in the flow unit's lookup
cycle and cannot join the flow entry, whose bank gives a segment only its read
and its write at the finalize. The half of the entry cannot shrink either,
since B1 tests the 32-bit boundary and the overflow rule keeps 20 bits of
delta_after and 12 of change. The only storage that no unit uses is rows 128 to
255 of the two carry state macros, 32 Kbit or 16 bits for each of the 2,048
flows and directions. Even with fewer than 32 KB of a direction in flight, so
that each number can be kept as 16 low bits or as an offset, next_seq takes 16
bits, the older boundary at least 13 (a segment is up to 4,096 bytes) and
older_change at least 8 (eight fields of at most 12 bytes each, and the
Content-Length). That is at least 37 bits, more than twice the spare bits, and
the older boundary with its change does not fit alone. Giving every flow and
direction these values takes at least two more 256x128 macros.

The spare rows can hold one full record for each of 256 rows, shared by the
eight flows whose indices have the same bits 6 to 0 in each direction. The
Murphi models check that arrangement (Protocol models, Flow-entry model and
Pipeline model). It is no mend, because a flow whose record another flow of its
group takes before a resend or an acknowledgment gets the outputs of the
128-bit entry again, and busy SIP flows of one group take it from each other.

Context and carry
-----------------

The context table has one 8-bit entry for each flow and direction, eight to a
row: entry ``{flow, dir}`` is in row ``flow[9:2]``, position ``{flow[1:0],
dir}``. Bit 7 set means that bits 6 to 0 are a carry slot number. Otherwise bits
1 to 0 are the scanner state at the end of the last segment: 0 at a line start,
1 inside a line that holds no field, 2 inside a SIP message that is not
rewritten. The macro has no write mask, so the flow unit reads a segment's row
at its first beat, keeps the row, takes every later write to the same row into
its kept copy, and writes the whole row once at the segment's end. That is two
accesses a segment, so back-to-back two-beat segments keep line rate. A segment
of the same flow and direction that follows one still in the scanner takes the
scanner's end state directly.

Carries are made for FTP only, since a SIP message that spans segments is not
rewritten. A segment that ends inside an undecided FTP line (one whose bytes so
far start a keyword, whose field has begun and not ended, or that starts with a
keyword and has not reached its LF) is trimmed at that
line's start when the tail is at most 64 bytes and a slot is free. The tail and
the scanner's state record wait in the slot, with the tail's sequence range. The
next segment of that flow and direction whose sequence number equals the end of
the tail takes the tail in front of its payload, and its sequence number moves
back by the tail length. If that segment has no line start of its own and
ends inside the line, the line begins in the tail, so its new tail is the old
one followed by its whole payload, and it leaves with no payload. Any other
segment of that flow and direction with
payload, a SYN without ACK, or the age drops the slot. A SYN, FIN or RST with
payload never takes a tail and is never trimmed. It drops a slot held for its
flow and direction. The payload of a SYN with ACK, a FIN or an RST is then
scanned as the rest of the dropped line, whatever its sequence number. A SYN
without ACK clears both context entries of its flow ahead of its own payload,
which then starts at a line start. A segment that finds its context pointing
at a slot whose tail it does not take is not trimmed itself, so a retransmission
can never loop. With no free slot the segment passes untrimmed and the carry
overflow event is counted. A carry costs the scanner no cycles, because it
resumes from the saved state instead of scanning the tail again. It costs the
re-serializer one egress cycle for each trimmed segment (the tail copy) and four
for each segment that takes a tail (the tail read). A segment that is trimmed
again copies the old tail too, at about one more cycle for each 16 bytes of it
or part of them. Egress runs at the ingress
rate and cannot make these cycles up, so sustained carries hold ingress and
lower the throughput below 16 bytes a cycle.

Rules settled by the formal models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Murphi models of the flow-entry rules and of the read-modify-write pipeline
(doc/models.rst) settled these points, which the rules above left open.

* A segment without payload never takes or drops a carry slot and leaves its
  context entry alone. A FIN or RST without payload never takes a tail.
* A segment that drops a slot because its sequence number does not match is
  scanned from a line start, not from the slot's state record.
* A slot dropped by age leaves the context entry at "inside a line".
* A SYN without ACK frees the slots of both directions. After a FIN or RST frees
  a slot, the context entry returns to "line start".
* A trimmed segment whose whole payload is the tail leaves with no payload and
  keeps its acknowledgment.
* The tail's range ends at the end of the trimmed segment. The segment that
  takes it is tested, translated and written back at its moved-back sequence
  number.
* Overflow is tested on the new delta_after (20 bits) and on the change (12
  bits).
* The context macro has one port. A first beat's read goes first, and row
  writes wait for the next cycle without a read, in segment order.
* The scanner's end state is forwarded to a later segment of the same flow and
  direction, and also to either direction behind a SYN of the same flow.

Known weaknesses
~~~~~~~~~~~~~~~~

These faults are shown by the models or were found by working cases through
the rules, and this revision has them. Each has a bench case.

* One boundary a direction. When two edited segments are in flight and the
  first is lost, its retransmission is translated with the second one's delta
  before the boundary and leaves shifted by the second edit's change. A stale
  duplicate acknowledgment is mistranslated in the same way.
* A carried line whose edited output segment is lost, and whose first segment
  is resent alone, goes out unedited at shifted sequence numbers.
* A retransmission whose first copy went out unedited (no free slot, an aged
  slot, or a binding that failed only on the first copy) can be edited on its
  second pass and move the boundary. Preventing it needs a next-sequence number
  for each direction, which the 128-bit entry has no room for.
* A retransmitted edited segment that arrives after its slot aged out is scanned
  as the rest of a line, because the scanner runs before the flow entry tells
  that the segment is a retransmission.
* A SIP message that spans segments is not rewritten, so its addresses pass
  untranslated and no pinhole is created for its media.

The rules under Retransmissions give the right output for the first, third
and fourth of these with up to two edited segments of a direction in flight,
and the seqmap run expects that output, so its cases of them fail. The rules
need storage that the memories lack (Retransmissions). A third edit in flight
merges the two oldest boundaries, so a resend from before the oldest of three
still takes the wrong delta. The carried line of the second needs the tail
kept after it is taken, until the line is acknowledged. No rule for it is
written, and its bench cases expect this revision's output.

Checksum
--------

The output checksum is the input checksum updated incrementally (ones'
complement) for every changed byte and for the change of the TCP length in the
pseudo-header. An output segment therefore verifies with the same pseudo-header
as its input, with the new length, and an input checksum that was wrong stays
wrong by the same amount. The scanner keeps ones'-complement sums of the payload
by byte parity, so that text moved by an odd number of bytes is summed in its new
position without reading it again.

Latency and throughput
----------------------

Latency is counted to the cycle in which the first beat of a segment is valid at
egress, from the latest of three cycles: the one in which its last beat is
accepted, the one after the previous segment's last beat leaves, and the one
after the last binding response of its fields arrives. It is counted with egress
ready. The bound is 14 cycles. The pipeline spends 13 of them, and 14 on a
segment whose Content-Length is rewritten, because the delta unit issues such a
segment no sooner than a cycle after it takes the descriptor, once it has
marked the records that lie before the Content-Length digits. This holds
wherever the Content-Length field ends, also in the segment's last beat. A
segment whose first message is whole and whose last beat ends the
Content-Length field of a later message takes 14 cycles too, because its
descriptor is marked for a value before the scanner knows that the field is
not taken.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - With a rewritten Content-Length
   * - Ingress skid buffer
     - 1
     - 1
   * - Flow unit
     - 1
     - 1
   * - Scanner on the last beat
     - 3
     - 3
   * - Descriptor register and finalize (flow read at the head of the queue, seq and ack, Content-Length, checksum fold)
     - 6
     - 7
   * - Header patch on the preloaded first word
     - 1
     - 1
   * - Egress skid buffer
     - 1
     - 1

Throughput is 16 bytes per cycle, counted at ingress for bindings that keep the
text's length, while at most P (2 as built) address fields start in any 64
bytes and carries are rare (see Context and carry). A segment that grows costs
its extra egress beats.
One line holds at most one field, and the usual field lines are 18 bytes
or longer, so at most four fields start in 64 bytes and one binding request a
cycle serves every P from 2 to 6. Shorter field lines are legal (a 229 reply
can be 13 bytes), and the rate then holds only while the P limit does. The
scanner's two capture engines take the triggers of a beat two at a time, so a
beat with three triggers, or with two behind a field or held record from an
earlier beat, takes two cycles more than it has triggers.

A Content-Length field costs no ingress cycle, also when it ends in the
segment's last beat. The segment closes with that beat while the value is
still converting, and the value reaches the descriptor at most two cycles
later, wherever the descriptor is then (see Pipeline).

The re-serializer turns the edits of a finalized segment (the texts of its
fields, its Content-Length and the pieces of a carried tail) into steering
entries in a prepass, one a cycle, and takes the next segment in the cycle of
the last edit. A segment with E edits holds the prepass for E + 1 cycles, and
for at least 2. Its first text is taken in the cycle after its push, or a
cycle later when the segment before took its last text in the cycle before
the push, so back-to-back segments with texts take E + 2. The delta unit
issues a finalize at most every other cycle.

Segments with fields that follow each other closely need room for their
descriptors. A segment with a field is finalized 20 cycles after the dispatch
queues its descriptor, because the field's summary reaches the delta unit 18
cycles after that when the NAT answers in one cycle. While the delta unit
holds that descriptor, the dispatch holds up to 7 more in its output
register, a queue of 5 and the holding register, which keeps its descriptor
while the queue is full. When more segments end in those 20 cycles, the
scanner holds ingress. Back-to-back segments of three beats with a PORT field
in each or in every other one, and four-beat segments with a PORT field
between two-beat ones without a field, keep the rate (the ftp run's window in
runs bench-f4c and b1bench-f4c on the RTL of commit 48b42e0, scratch windows
f4-e and f4-m on de7f5d1).

Shorter segments behind a field segment still miss 16 bytes a cycle.
Three-beat segments with a PORT field, each followed by two-beat segments
without a field, end eight to ten segments in those 20 cycles. With one
two-beat segment behind each, ``in_ready`` is low in 348 cycles while the
window's 1,749 beats enter (13.3 bytes a cycle), with two behind each in 385
cycles for 1,633 beats (12.9), and with five behind each in 348 cycles for
1,520 beats (13.0). The figures come from scratch windows of 700 and 702
segments on 16 flows (f4-f, f4-ff and f4-f5) on the RTL of commit de7f5d1. Two-beat
segments arrive one every two cycles, so a train of them behind a field
segment needs more than 10 places in the dispatch. A scratch build with a
queue of 8 in place of 5 keeps the rate in all three windows but synthesizes
over the size bar, and still holds ingress when twenty two-beat segments
follow each field segment. Back-to-back segments of three beats with a
Content-Length and no field, and four-beat SIP segments with a Via field and
a Content-Length, keep the rate (f4-a and f4-d).

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Ingress
     - ``alg_ingress``
     - Skid buffer, framing checks, header fields.
   * - Flow unit
     - ``alg_flow``
     - Flow and context tables, the flow-table port of the delta unit with its
       write buffer, a two-entry beat buffer toward the scanner that carries
       each beat's context index, and the clear after reset (256 cycles, with
       ``in_ready`` low).
   * - Scanner
     - ``alg_scan``
     - 16 byte lanes, keyword and field search against the previous beat,
       parity sums, staging writes, carry state.
   * - Converters
     - ``alg_conv`` (P copies), ``alg_conv_format`` (one, shared), ``alg_bind``,
       ``alg_add3``
     - Field queues of 8 records, parsing, binding requests with tags from a
       shared pool of 64, and summaries and texts in field order, each from an
       output register with a skid register behind it, so that the back's
       ready reaches only the output register's clock gate and valid flags.
       One formatter serves every converter, because one response arrives a
       cycle. A record is free again once its summary and its text have moved
       to their output or skid registers.
   * - Re-serializer
     - ``alg_reser``
     - Staging reads in 32-byte words into three staged words, a 32-byte
       window over them that can start in either half of a word, the splice
       of up to two edits a beat, header patch, tail copy and splice, a read
       of the queued segment's tail while the segment ahead is steered, egress
       skid buffer. Staging is read every other cycle, so two words would
       leave no slack at 16 bytes a cycle once a shrinking edit needs 28 bytes
       past the pointer, and the third word covers that.
   * - Delta and pinhole unit
     - ``alg_delta``
     - In-order finalize, flow-entry read-modify-write, sequence and
       acknowledgment translation, Content-Length, checksum fold, pinhole
       queue of 8 messages (4P, so that one segment's fields always fit).
   * - Registers
     - ``alg_regs``, ``alg_apb_bridge``
     - Register block in the clk domain, and the APB bridge with a four-phase
       request and acknowledge.

The units are grouped as ``alg_front`` (ingress, flow unit, scanner and the
field dispatch), ``alg_convert`` (converters and binding arbiter) and
``alg_back`` (delta unit and re-serializer). The records between them are
defined in ``alg_pkg``. Field records are dealt to the converters in turn, so
field order is recovered by reading the converters in the same turn. The
dispatch has an output register for each converter, and an output register for
the segment descriptors that a holding register and a queue of 5 feed. The
delta unit takes the descriptor from flops, except in the cycle after a
descriptor goes straight into the output register, when its ``tail_out``,
``first_cancel``, ``cl_valid``, Content-Length offset and length and its
payload sums pass one select from the registers that complete them. The
scanner registers those late fields, so the dispatch completes them a cycle
after the push. A descriptor in the holding register stays there while the
queue is full, and keeps the fields completed in that cycle, with its
Content-Length value once it arrives, in registers of its own. Each converter
sends its summaries and its texts from output registers of its own. All offsets in the records count in the spliced
segment: header, then any carried tail, then this segment's staged payload.

The Content-Length value and its sums come from the scanner's conversion
stage, whose registers hold them two cycles after the beat in which the field
ends. A segment that closes before then is pushed with the number of cycles
left, and its descriptor goes on without waiting. The value and sums, with
the digit check ANDed into ``cl_valid``, are written wherever the descriptor
is when they arrive: the dispatch's holding register, a queue entry, its
output register, or the delta unit's descriptor register, which a flag
beside the descriptor (``sd_cl_due``) tells to take them in the next cycle.
The delta unit marks the records before the Content-Length from the offset,
which comes with the descriptor, and first reads the value when it issues
the segment, a cycle after it takes the descriptor at the earliest, so the
value is always there in time. For a segment whose Content-Length field
ends in its last beat, with the pipeline empty, the cycles counted from the
one in which the last beat is accepted are these:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Content-Length
     - Descriptor
   * - 5
     - field end in stage D of the scanner
     - pushed with two cycles left
   * - 6
     - conversion stage, offset and length from the candidate registers
     - in the dispatch's output register, taken by the delta unit
   * - 7
     - value and sums in the conversion registers
     - in the delta unit's descriptor register, which takes them
   * - 8
     -
     - issued, with the value into finalize stage 0
   * - 9 to 13
     -
     - finalize stages 0 to 4
   * - 14
     -
     - first beat valid at egress

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Organization
   * - Flow table
     - 4 x fakeram_256x128
     - flow ``f`` in bank ``f[1:0]``, row ``f[9:2]``
   * - Context table
     - 1 x fakeram_256x64
     - eight 8-bit entries a row
   * - Carry buffer
     - 4 x fakeram_256x128
     - 128 slots. The two tail macros hold four 16-byte beats of tail a slot
       (row ``{slot, beat[0]}`` of macro ``beat[1]``). The two state macros
       hold the scanner's state record, 256 bits a slot in one row of each
       (rows 0 to 127). Rows 128 to 255 are unused (Retransmissions)
   * - Staging
     - 2 x fakeram_256x128
     - one circular buffer of 256 words of 32 bytes, the low half of each word
       in one macro and the high half in the other, write and read cycles
       alternating

Each macro is behind ``alg_sram_256x128`` or ``alg_sram_256x64``. The macros
have no reset, so the flow unit clears the flow and context tables after reset.
A macro's read data is valid only in the cycle after the read.

Staging
~~~~~~~

Staging holds the segments back to back, one 16-byte beat after the other and
without padding at segment ends, so that a write slot and a read slot each
carry 32 bytes at the full rate. A segment that follows one ending in a low
half starts in the high half of that word. For example, a 3-beat segment that
starts in word 10 fills both halves of word 10 and the low half of word 11,
and the next segment starts in the high half of word 11. At 16 bytes a cycle
the writes and the reads each need every slot of their own, and a read slot
that the re-serializer cannot take is not made up later.

A segment's last beat in a low half waits a cycle for the next segment's first
beat. If none comes, the writer writes that word with its low half alone and
writes the high half by itself when the beat arrives. The write pointer counts
beats, so the re-serializer can read such a word for the segment that ends in
it. It reads the word again once the high half is written, before any later
word, and a first beat taken from that high half waits for the second read.

The re-serializer follows the half in which each segment starts from the one
before and its beat count, and it frees a shared word only when the next
segment has moved past it. No edit starts in a segment's first beat, which
the header fills, so steering never waits for edits or for a second word
there.

Clocks, reset and test
----------------------

All flops have synchronous resets, because no ASAP7 scan flop has an
asynchronous one. Each reset passes a two-flop synchronizer in its own domain,
which scan_mode holds inactive during shift. The clk reset has a third register
stage behind its synchronizer, with one copy for each group of units (APB
bridge, registers, staging, front, converters and back), which splits its
fanout. The synchronizer's first stage feeds only its second, so every group
leaves reset in the same cycle. The delta unit and the re-serializer register
the back's copy once more, in kept flops near their loads, so they enter and
leave reset one cycle after the other units, while the flow unit is still
clearing its tables. The egress and pinhole valid flops take the back's copy
directly, so those ports are quiet from the same cycle as the others. The crossings are the APB bridge's
request and acknowledge (synchronized), its held address, write data and read
data (qualified by them), and the resets. Each crossing is bounded by one clk
period.

A reset of one domain alone leaves the other running, and no port accepts a
transfer while the logic behind it is in reset. ``rst_n`` must be low for at
least 5 clk cycles and ``presetn`` for at least 4 pclk cycles. These lengths
cover the register stages in front of the synchronous resets (three for
``rst_n``, two for ``presetn``), the cycle in which the resets act, and one
cycle for a first low sample that the synchronizer may miss. The back's extra
stage delays its reset by a cycle but does not shorten it. The clk domain then clears its tables for 256 cycles with ``in_ready`` low,
and the APB bridge answers every access in that time with an error, so the
pclk side always sees the clk domain's reset. A reset of pclk alone abandons the
access in progress, and the clk side completes its handshake when the request
falls.

Eight scan chains are stitched by location in the layout, seven on clk and one
on pclk. Clock gates (``alg_clock_gate``, the kit's ICG) take ``scan_en`` as test
enable.

Sizes
-----

The floorplan, power grid and clock tree are described with their sizes in the
physical design notes (doc/physical.rst).
