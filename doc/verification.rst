eslate-alg verification
=======================

The engine is verified at its ports by one self-checking testbench,
``eslate_alg_tb``, against a reference model written from the eslate-alg
specification and interface specification alone. The model
(``model/alg_model.py``) computes the function of the engine on whole segments:
the egress bytes of every segment, the binding requests and pinhole messages it
causes, and every register. ``model/gen_cases.py`` builds each run's traffic,
feeds it through the model and writes one file per run into ``tests/cases/``,
which the testbench reads with ``$readmemh``. Regenerate the cases with
``python3 model/gen_cases.py`` after changing either script.

The model follows the carry rules that the formal models settled (eslate-alg
specification, Rules settled by the formal models). A segment without payload
leaves a held slot alone, except for a SYN without ACK, and a FIN or RST that
frees a slot leaves its context entry at a line start.

For retransmissions the model follows the rules of the specification (Flow
entry, Retransmissions) for every flow and direction. A direction that keeps
its values has the edit before the boundary (an older boundary and its change)
and the end of the bytes that went out, and no other flow can take them. A
segment that starts below that end is a resend. A resend before the boundary
is scanned from a line start and edited as a new segment would be, but leaves
the entry alone, and a resend after the boundary passes unedited and
untrimmed. These are the resend rules that the flow-entry model applies
(Protocol models, Decisions for the specification), and the older boundary
removes its case a (Protocol models, Counterexamples). They give the right
output for the first, third and fourth retransmission faults that the
specification lists under Known weaknesses, so the seqmap cases of those faults
fail on the RTL and stand in signoff/pending. The end of the last new segment
counts only bytes that went out, so a held tail is not taken as sent. Because of the resend rule, the
cases continue each flow's sequence numbers from one segment to the next
within a run.

Testbench
---------

The testbench drives the ports with valid and ready at the block edge (inputs
change on the falling clock edge and are sampled on the rising one, and
``rst_n`` is placed as described under the port rules) and plays
the blocks around the engine:

* The source sends each segment of the case file and can insert random gaps.
* The NAT table model answers every request exactly once, from the case file's
  mapping of (flow, dir, kind, addr, port) to (ok, addr, port) and a latency per
  entry, plus a seeded jitter where a run asks for it. Responses therefore come
  back out of order, and some fail. Every latency is either far below or far
  beyond ``BIND_TIMEOUT`` (the model refuses a latency between half and twice
  the time-out plus 64 cycles), so each field's outcome is certain. When
  ``rst_n`` falls, every response still due is sent 60 cycles after the clear,
  inside the drain time, and must then be counted as stale.
* The egress, binding and pinhole consumers drop ready at random by seed, with
  long stalls that fill the pinhole queue and the egress path.
* An APB master on ``pclk`` (5 ns) runs register accesses, reads registers at
  random in the background, and sweeps resets across accesses. ``clk`` runs at
  the ``+period_ns`` value, which sign-off appends.

Every egress segment is compared byte for byte with the model, with its flow,
direction, protocol, ``out_sop``, ``out_eop``, ``out_bytes`` and zero bytes past
the last valid one. The checksum bytes are judged end to end instead: the ones'
complement sum of each output segment over its pseudo-header (each flow has its
own addresses, shared with the model) with the output length must equal that of
the input segment, so a correct input verifies and a wrong one stays wrong by
the same amount. Segments that must pass exactly as received are compared on
every byte. Binding requests are matched by content against the model's list
(a few, such as fields of a SIP message that is not rewritten, are allowed but
not required), and pinhole messages must arrive in the model's order. Register
reads are compared with the model at quiet points, where every output has left
and nothing has moved at the ports for 16 cycles. The end of a run waits 64
quiet cycles before its last checks, so that a late extra output still shows.
A background read is not compared when it overlaps ``rst_n`` or the clear
after it, which ends in the first cycle with ``in_ready`` high.

The port rules are checked in every cycle:

.. list-table::
   :header-rows: 1

   * - Rule
     - Check
   * - No transfer while in reset
     - From the fifth rising edge after ``rst_n`` falls ``in_ready``,
       ``out_valid`` and pinhole transfers are low, and ``pready`` never
       completes an access from the fourth edge of ``presetn`` low
   * - Clear after ``rst_n``
     - ``in_ready``, ``out_valid`` and pinhole transfers stay low for 256 cycles
       after ``rst_n`` rises, and an APB access in that time ends with
       ``pslverr`` and reads zero
   * - Binding drain
     - No binding request is taken for 1,024 cycles after ``rst_n`` rises
   * - Tags
     - A request never carries a tag whose response can still come, including
       tags parked by a time-out and tags in flight across a reset
   * - Held outputs
     - ``out_*``, ``bind_req_*`` and ``pinhole_*`` stay unchanged while valid is
       high and ready is low
   * - Lowest free tag
     - A request's tag is the lowest one free at its grant (interface
       specification, Binding link). Every lower tag must be waiting for
       its response, or have had it no more than 16 cycles before the transfer
       four requests back, which is earlier than the request can have been
       granted
   * - Ready inside the access
     - ``pready`` is high only while ``psel`` and ``penable`` are, once ``presetn``
       has been high for 7 pclk cycles
   * - Back-to-back window
     - Where a run marks one, the source offers a beat in every cycle and
       ``in_ready`` must never be low, except in the carry run's window,
       where it may be low for one cycle a trimmed segment and four a segment
       that takes a tail
   * - Pinhole queue
     - Where a run marks it, a segment with a pinhole field starts at egress with
       at most 8 earlier pinhole messages waiting
   * - Errors read zero
     - Any read that ends with ``pslverr`` reads zero
   * - First access after a reset
     - An APB access started on the first pclk cycle after ``rst_n`` rises ends
       with ``pslverr``, one after ``presetn`` rises completes with the right
       data, and one on the first pclk cycle after ``in_ready`` rises from the
       clear reads ``STATUS`` as 1

Every ``rst_n`` pulse after power-up has the minimum length of 5 cycles at its
worst alignment. It falls on a rising edge, which still samples it high, since
a synchronizer can miss a first low sample, and rises 1 ps before the fifth
edge after that, so the synchronizer sees four low samples. A scratch copy of
the bench with the pulse one cycle shorter failed runs bind, reset_clk and
reset_both on the first rule above.

Each run has a watchdog in cycles, written into its case file, and a second one
that stops the run when no port has moved for 4,000 cycles. A run stopped by
either still prints the figures it has measured. The bench stops
with ``BENCH FAIL`` after 30 errors. The last line of a passing run is
``BENCH PASS``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
     - Rule or review case
   * - ``test=workload``
     - Sustained traffic with a beat offered in every cycle, egress always
       ready and a fixed NAT latency of 10 cycles. Field-free segments fill the
       binding drain after reset, then 24 groups each hold a 93-beat segment
       followed by a 2-beat one, a dense segment of sixteen 18-byte PORT lines,
       four back-to-back segments of one flow, a carried PORT line and a SIP
       INVITE. Bindings keep the text width, so no segment grows. Sustained
       field traffic follows in the measured window: 550 FTP segments of 60
       to 570 bytes on 16 flows, in both directions. Each field line (PORT
       only in every other segment, every FTP kind in the rest) is followed
       by ``NOOP``, a space, 30 to 60 letters and CR LF, so at most two
       fields start in any 64 bytes, and the NAT answers in one cycle with
       the address and port it was asked. It is the power workload.
     - Throughput and latency rules; design review cases of the short segment
       behind a long one and the carried line that costs ingress cycles
   * - ``test=ftp``
     - Every FTP kind in both directions with pinholes, ``PORT
       10,0,0,1,4,1`` growing by 8 at byte 40, the 23-to-11-byte shrink at two
       offsets, two edits in one output beat, keywords in mixed case, fields that
       do not parse (a letter or a space inside a number of every FTP kind, a
       29-byte text, and a 23-byte text with leading zeros that does parse),
       header options, an input checksum that is wrong, seven 13-byte 229 lines
       in a row, four pairs of 229 replies whose field starts fall in one beat
       (the first at lanes 0 to 2) and whose second field ends in the next
       beat, header-only segments, a pinhole queue held full while single-PORT
       segments follow, the last four answering late, fifteen segments sent
       alone that end 0 to 80 bytes after a PORT, 227 or EPRT field with a
       letter or a mark that its kind never takes, and eighteen that end 0, 16
       or 48 bytes after a field whose numbers are out of range or of the wrong
       count (a PORT address octet or port byte of 256, PORT with five or with
       seven numbers, a 227 number of 300, an EPRT port of 65536), and three
       PORT texts whose field sum is 0xffff, each in four segments in a row.
       A back-to-back window follows with 700 three-beat segments on flows
       832 to 847 in both directions, each with a 20-byte payload that is a
       ``PORT 10,1,2,x,5,6`` line in every other segment and ``NOOP``, a
       space and 13 letters in the others. Field starts are therefore 80
       bytes apart, the NAT answers in one cycle with the address and port
       that it was asked, and ingress must not be held for a single cycle.
       The run ends with 64 SIP messages in direction 0 on flows 340 to 403,
       each sent 0 to 6 idle cycles after the one before has left. Behind
       the start line each has no field, a Via line, or a Via and a Contact
       line (answered in 1 to 3 cycles), and then a ``Subject:`` line whose
       length puts the CR of the closing ``Content-Length: 0`` at one of the
       16 lanes of its beat. Every one of them must leave within the bound of
       14 cycles, counted as under Figures, or the run fails
     - Field table, throughput and latency rules; design review case of
       growth across a staging word
   * - ``test=sip``
     - A back-to-back window first, once the 1,024 cycles after reset without
       binding requests have passed: 160 whole SIP messages on 16 flows in
       both directions, each a 200 OK or a BYE with ``Subject:`` lines of 20
       to 70 letters between its Via, Contact and Content-Length lines and a
       body of 0 to 99 bytes (``v=0`` and ``a=`` lines, from 80 bytes on an
       ``s=`` and a ``c=`` line), with field starts at least 32 bytes apart
       and bindings that keep the text. Ingress must not be held for a single
       cycle. A second window follows at once: 60 whole messages on flows 560
       to 575 in both directions, each a 200 OK or a BYE with a Via line,
       ``Subject:`` lines of 20 to 70 letters and a body of 100 to 300 bytes
       of ``v=0`` and ``a=`` lines that ends with a ``c=IN IP4 10.7.x.y``
       line, so that the CR that ends the ``c=`` field falls in the last
       beat of 56 of the segments. The NAT answers each request in one
       cycle with the address that it was asked, and ingress must not be
       held from the window's first beat to its last. A window that accepts
       no beat fails the run. A third window follows with 700 whole 200 OK
       and BYE messages without a body on flows 580 to 595 in both
       directions, each with a Via line, one ``Subject:`` line of 20 to 70
       letters and a Contact line and ending with ``Content-Length: 0``
       CR LF CR LF, so that the CR that ends the Content-Length field falls
       in the last beat of 579 segments. Ingress must not be held there
       either. A fourth window of 700 three-beat segments on flows 768 to
       783 in both directions follows, each a whole message of 23 to 28
       bytes without a field. It holds a start line (``SIP/2.0 200 OK``,
       ``SIP/2.0 180 x``, ``ACK sip:a SIP/2.0`` or ``BYE a SIP/2.0``), the
       line ``l: N`` and a body of N = 0 to 3 letters, so every segment has
       its Content-Length rewritten without a change of length, and ingress
       may not be held in this window either. Then later messages behind a
       200 OK with a
       Content-Length of 0,
       each ending at its own Content-Length: an INVITE with an empty body and
       a ``c=`` line behind it, one with a 5-byte body and a ``c=`` and an
       ``m=`` line behind it, one whose 60-byte body holds a BYE start line,
       and one with an ``m=`` line and a BYE behind it. The text behind the
       bodies is in no message, so only the last BYE's Via counts. Then 27
       bodies whose last line (``c=IN IP4 10.0.0.7``, ``m=audio 4007`` or
       ``m=audio 4007 RTP/AVP``) is cut by the body's end before its CR, with
       no ``s=`` line and with ones of 32 and 112 bytes, each followed by
       nothing, an INVITE or CR LF ``t=0 0`` CR LF. Each of these lines has a
       binding of another width, and none may get a request or a count.
       Then a one-segment INVITE whose ``c=`` and ``m=`` change length, compact forms
       with Content-Length going from three to four digits, a response in the
       other direction, an 1,800-byte INVITE over two segments (unchanged and
       counted) followed by an ACK that is rewritten, two messages in one
       segment, a Via with a host name, text before the start line, eight
       messages whose new Content-Length runs from 530 to 4,040 (the last in a
       4,096-byte output segment), letters inside a ``c=`` address and an
       ``m=`` port, a body whose last line is a long ``m=`` line without
       CR LF (no field, because the body's end cuts it before its CR), an INVITE with six 8-byte media lines (``m=a N``), two fields
       to a beat, and sixteen BYE messages whose blank line ends at each
       lane of the next-to-last beat, with keep-alive CR LFs in the last beat,
       sent three times: with a Content-Length of 000000 (six digits, so not
       rewritten and counted), with 00000 (an empty body, rewritten and
       written back as 0), and without a Content-Length. The Content-Length
       rule is checked by values of 8,192, 8,312, 10,192, 16,684 and 99,999
       with a body as long as the value modulo 8,192, each followed on its
       flow by body text and a BYE that is rewritten, bodies that end one byte
       before, at and one byte past the segment's end, 4,095- and 4,096-byte
       segments whose bodies end at their end, a 4,096-byte one whose value is
       one more, an oversize one of 4,097 bytes, values of 4,095, 4,096 and
       4,097 with short bodies, and leading zeros (000146, 0000000146 and
       values of 24 and 30 digits, not rewritten, and 00146, written back in
       three digits, also when the body keeps its length). Values that are
       not one to five digits before the CR follow: an empty one, ``abc``,
       ``12a`` and ``0`` with a space before the CR (the empty one and ``0``
       with the space also as ``l:``), each on an INVITE whose Via, Contact,
       ``c=`` and ``m=`` would otherwise be rewritten, and an empty value
       followed in its segment by a whole INFO message, with the flow's next
       segment holding body text and a BYE that is rewritten. None of these
       INVITE or INFO messages is rewritten. Each group except the 4,095- and
       4,096-byte segments is sent in the full and the compact form, and each
       ends with reads of ``FIELDS_UNCHANGED`` and ``SIP_UNSUPPORTED``. The
       sign-off bench check on the RTL of commit 2987e61, which rewrites a
       message with an empty value, fails this run with 18 errors. The three
       INVITEs with an empty value leave rewritten with unexpected pinhole
       messages (the first wrong byte is in the Via), and so do the ``c=`` and
       ``m=`` of the INFO behind one of them. The BYE after the INFO leaves
       with its sequence number 2 high, and both counters read low at both of
       their checks. The non-digit values pass on that RTL. The run ends with
       an INVITE whose Via field ends at lane 0 of a beat that also holds a
       ``l: 5`` line and a Contact line with one-byte fields, and whose blank
       line and five-byte body fill the last beat. Then each of six segments
       holds a 200 OK whose ``c=`` field grows by five and an INVITE behind it
       whose ``c=`` field must pass unchanged and be counted, while its
       Content-Length of 46 cuts its ``m=`` line before the CR, with
       first bodies of 5 to 200 bytes (flow 300 gives a Content-Length of 23
       over a 24-byte body). Last come two later messages with no fields at
       all, one with Via and Contact lines in its body and one with ``c=`` and
       ``m=`` lines among its headers, and three whose start line begins right
       at a short body's end inside a line: a 180 Ringing at lane 0 of the
       beat after the blank line (flow 349), and an INVITE and a 180 Ringing
       at lane 14 of the blank line's own beat, which run on into the next
       beat (flows 350 and 351). Eight status lines without a header line
       then start at a later INVITE's body end inside a line, at lanes 9 to
       15 of a beat or at its end, so that their blank line falls in the
       beat in which their first eight bytes end (flows 384 to 391).
       Thirty-four more begin at the line end that ends a later INVITE's
       body: bodies of 40 to 55 bytes that end at each of the 16 lanes
       of a beat, once with ``SIP/2.0 x`` and once with ``x SIP/2.0``
       (flows 500 to 531), and two empty bodies that end at their blank line
       at lanes 1 and 2, one with ``Content-Length: 0`` and one without
       (flows 532 and 533). These status lines are 13 bytes long, so behind a
       body end at lanes 0 to 2 their blank line ends in the same beat, and a
       ``c=`` and a Via line follow them. Twelve later INVITEs without a
       Content-Length have ``l: 30`` right behind their blank line in the
       same beat (flows 440 to 451). The Via
       and ``c=`` lines behind these empty bodies lie in no message and must
       get no request or count. The run ends with field lines shorter
       than 13 bytes, whose beats hold more triggers than the scanner's two
       engines take at once: twelve empty PORT lines (``PORT`` and a space,
       twelve fields), a 180 Ringing whose short Contact, Via and
       Content-Length lines end in one beat, PORT lines whose CR falls at
       lane 0, 1 or 2 with two empty PORT lines behind them, and an EPRT and a
       PORT line whose LF falls in the segment's last beat with two empty PORT
       lines, followed by two segments without fields that must still leave.
       Last, three times, a four-beat 200 OK with a Via field on flow 880
       whose binding answers after 40 cycles is followed back to back by
       twelve of the fourth window's three-beat messages on flows 881 to 884,
       so that the dispatch fills and its holding register keeps descriptors
       whose Content-Length value is still converting. A scratch build that
       drops the value from the kept descriptor fails the run there.
     - SIP messages; design review case of the split INVITE
   * - ``test=carry``
     - PORT, 227 and EPRT lines split in the keyword and in the field in both
       directions, a segment that is all tail, a SIP body without a final CRLF,
       a lost segment, a retransmission covering a held tail, a carried PORT
       field resumed right behind a SIP segment whose line ends after the first
       payload beat (three without CR LF, one with it), a SYN on a flow that
       holds a slot, flows 8 and 9 (one context row) carrying at once in both
       directions, 128 held slots whose tails all differ (PORT tails of 9 to 16
       bytes, 227 tails of 50 to 64 bytes with the reply number in bytes 33 to
       35, a quarter of the bindings failing so the field text comes from the
       tail too) and a carry overflow, the age with ``CARRY_AGE`` at 1, all 128
       slots held and aged out in one sweep at ``CARRY_AGE`` = 8 with 24 SYNs
       sent into it, a SYN on a flow holding slots in both directions, PORT,
       EPRT and 227 fields that end in the tail with only their CR LF in the
       next segment, behind a carry of another length, 227 and 229 replies
       whose field ends in the tail while the line runs on past the first
       payload beat of the next segment, which follows at once or behind a
       segment of another flow, with 20- and 32-byte headers and one line that
       ends in a bare LF, a FIN and an RST with payload whose sequence numbers
       match a held tail, each ending inside a line and followed by a segment
       whose first line is a PORT field again, a pure ACK and a bare FIN at a
       held tail's end sequence number, which leave the slot to the segment
       after them, each FTP keyword cut
       after each of its prefixes and the 227 and 229 replies cut at their
       opener, with the rest at every first payload lane, three SYNs
       without ACK at line rate on flows that hold slots in both directions,
       two-beat segments of the four flows of twelve context rows, back to
       back, each leaving a PORT line in a slot, and twice 20 SYNs without ACK,
       one every five cycles, whose owner checks meet the age sweep of their
       own slots, started 1,110 and 1,111 cycles after the ``CARRY_AGE`` write.
       A back-to-back window follows with the workload run's sustained field
       traffic, but with 100 to 200 letters a filler line and 30% of the
       segments ending inside a PORT line that the next segment of their flow
       and direction completes (175 trims and 175 takes). A second window
       sends 120 such segments on 16 other flows, each ending inside a 227
       reply with a tail of 24 to 56 bytes that the flow's next segment of
       that direction completes (120 trims and 120 takes, so 600 held cycles
       allowed). Four 229 replies
       then take their tail behind a segment of their flow
       without payload (an ACK, sent back to back and again with each segment
       leaving first, a bare FIN and a bare RST), with a trim of another flow
       between the trim and that segment, and their checksums must verify.
       Then come nine segments that drop a held ``PORT 1,2`` tail because
       their sequence number misses its end and whose first line is a PORT
       field, sent right behind the trimmed segment, 1 to 40 idle cycles after
       it or once it has left, and one resent from the trimmed line's start.
       Then segments that take a tail and end inside the same line, which must
       be trimmed again: ``NOOP`` CR LF ``227 E``, ``nter`` and the rest of the
       reply, each sent once the one before has left and again back to back,
       a PORT line carried through four segments, a 227 reply whose second
       tail would be 68 bytes, so that its segment passes whole, and five
       lines whose middle segment holds only the dot after a 227 reply's
       field, one bar of a 229 opener, the middle of an EPRT address, the end
       of a PORT field with its CR, or the ``29`` of a 229 keyword. Then
       SYNs without ACK whose payload is a PORT line that must be rewritten,
       on flows left inside a line or holding a ``PORT 1,2,3`` tail, sent
       right behind that segment or behind another flow's, at the tail's end
       or at another sequence number, a SYN-ACK, a FIN and an RST at another
       number whose first PORT line continues the dropped line, and a SIP SYN
       without ACK whose message is rewritten after its flow ended inside a
       line. Last, two-beat segments without a line end, cut short by a new
       first beat while their flow holds a ``PORT 1,2`` tail, at sequence
       number 77 or at the tail's end and cut by another flow or by the flow's
       own next segment, which takes the tail, and one followed by a resend
       from the line's start, which drops the slot and starts at a line start.
       Then ten PORT lines are carried after their CR, and the next segment
       starts with a letter, so the field is left unchanged, and ends 16 or
       18 bytes after the closing parenthesis of a 227 reply that the third
       segment completes (flows 104 to 113). Last before the random segments,
       twelve segments each take a short tail and end within two beats,
       right behind them a segment of another flow takes its own tail and
       is trimmed again into the slot that it took, and that flow's next
       segment takes the new tail (flows 120 to 143).
       The run ends with 600 random segments of flows 64 to 67 in both
       directions, back to back (seed 3). Each holds up to three field or
       filler lines, 60% end inside a field line of any FTP kind, and the
       next segment of that flow and direction completes the line or, in 15%
       of them, only part of it, so that it is trimmed again. Three in ten
       bindings change the text's width. A last back-to-back window sends one
       segment for each direction of flows 72 to 103, each ending inside a
       PORT line or a 227 reply with a tail of 17 to 64 bytes, so the window
       has 64 trims and no take and allows 64 held cycles. The segments that
       take these tails follow once the window has drained
     - Context and carry; design review cases of the lost tail, the shared
       context row and the carry that never ends
   * - ``test=seqmap``
     - A segment growing by 5 whose binding takes 40 cycles with two more of its
       flow right behind, retransmissions before the boundary, acknowledgments
       after and before the boundary, edits in direction 1 acknowledged by
       direction 0, a retransmitted SYN-ACK, a SYN that clears the entry and a
       first edit at 0x90000000, a SYN without ACK whose PORT field is
       rewritten (flow 36) and a SYN-ACK whose 227 reply is rewritten, a
       retransmission and a duplicate acknowledgment within four bytes below
       flow 35's boundary of 0x40000006 read from bank 3, and a ramp of
       delta_after to the 20-bit limit. The ramp is 5,458 segments of eight
       PORT lines, each line rewritten and grown by 12 bytes (the bench steps
       the sequence number of one stored segment), then five segments of
       sixteen lines (two growing, one shrinking and two growing), of which
       the first eight are rewritten (the per-segment limit at P = 2) and the
       rest pass and are counted, which leaves delta_after at 524,256. One
       more field takes it to 524,268, so the next ramp segment would pass
       524,287 and leaves unedited and counted in ``DELTA_OVERFLOWS``. A
       shrinking segment after the boundary fits again, and a copy of the
       second ramp segment is then resent below both boundaries and rewritten
       with the delta before the older one. The run ends with the
       retransmission cases of the protocol models' testbench table, each on
       its own flow: the first of two edited segments resent, the same with
       an edit of a flow with the same bits 6 to 0 in between (flows 64 and
       192), acknowledgments of
       1001 and 1023 after two edits, a resend after the slot of the next
       segment's tail aged out, the same with such an edit after the
       age (flows 65 and 193), and a line that went out raw after that age resent
       in its two segments, followed by a segment that shows the entry
       unchanged. This is the longest run
     - Flow entry; design review case of the second segment that reads the
       entry early
   * - ``test=bind``
     - A binding that times out at ``BIND_TIMEOUT`` = 200 and answers at 1,000
       cycles while 96 more requests cycle the tag pool, failures,
       out-of-order answers, ``BIND_TIMEOUT`` = 0 with a 900-cycle answer, 192
       fields at ``BIND_TIMEOUT`` = 100 of which about a third answer after 300
       to 1,500 cycles, so parked tags push requests up to tag 59, and
       ``rst_n`` with six responses in flight that come back as stale after the
       clear
     - Binding link; design review case of the reused tag
   * - ``test=backpressure,seed=1`` and ``seed=2``
     - Random FTP and SIP traffic by seed with carries, failures and slow
       answers, under random back-pressure on egress, binding and pinhole (with
       stalls long enough to fill the pinhole queue), source gaps, NAT jitter
       and background APB reads (counters may only grow)
     - Ingress and egress, pinhole queue
   * - ``test=dense``
     - Three dense 1,480-byte segments of 81 PORT lines, sent once the binding
       drain after reset is over (before it the pool has no room), each taken at
       line rate without a held cycle, with 16 fields rewritten and 65 counted
       over the limit, then malformed segments (12 bytes, data offset 4, header longer
       than the segment, cut short by a new first beat), a stray beat, an
       oversize segment on a flow with a delta, a 4,096-byte segment, and three
       oversize segments back to back (4,500, 5,620 and 4,220 bytes). Oversize
       FTP segments of 4,320 and 4,349 bytes on flows at a line start, ending
       inside a line or with CR LF, are each followed at once, after they
       have left or behind another flow by a segment whose first PORT line is
       the rest of a line, an oversize SIP segment on a flow that ended inside
       a line is followed by a message that is rewritten, and an oversize SYN
       without ACK on a flow whose delta is 3 in both directions is followed
       by a segment of each direction that leaves as it came. Last, a
       back-to-back window of 120 two-beat segments over 16 flows (flows 96 to
       111, four to a context row, SIP on every fifth), in which 90 neighbours
       share a context row, 19 follow their own flow and direction, and two
       carry a tail into their next segment. Each segment of the slow-egress
       stretch ends inside a line, and egress pauses while two 3,980-byte
       segments nearly fill staging, followed by two-beat segments of four
       flows on one context row that leave a PORT keyword in a carry slot every
       other round. The run ends with one-beat malformed segments in
       consecutive cycles into an empty engine, first two (flows 600 and 601)
       and then three, each of which must leave once
     - Design review cases of the dense segment and of six converters against
       one request a cycle; context rows at line rate; Segments
   * - ``test=reset_clk``
     - Reset values, addresses that complete with ``pslverr``, writes to
       read-only registers, upper bits of the two RW registers; ``rst_n`` alone
       at 5 cycles in mid-traffic with a segment half sent and eight responses in
       flight; ``rst_n`` in each of 46 clk cycles from the start of an APB
       transfer (reads at even offsets, writes at odd ones), each followed by an
       access in the first pclk cycle after ``rst_n`` rises; eight resets during
       the flow-table writes of a train of growing segments, each followed by a
       segment on that flow; ``rst_n`` while egress is stopped and sixteen
       two-beat segments (flows 140 to 155) wait behind it, so that the flow
       unit's context row queue holds entries, followed after the clear by a
       back-to-back window of 96 two-beat segments (flows 150 to 165) in which
       ingress may not be held for a cycle; a first segment on flow 1023 at
       sequence and acknowledgment 0xFFFFFFFF
     - Clocks, reset and test; registers
   * - ``test=reset_apb``
     - ``presetn`` alone at 4 cycles in each of 10 pclk cycles of an APB read
       and of a write, with clk traffic checked in full meanwhile, each followed
       by an access in the first pclk cycle after ``presetn`` rises, and a
       12-cycle ``presetn`` with an access held open during it
     - Clocks, reset and test
   * - ``test=reset_both,seed=1``
     - Three rounds of random traffic with background APB reads, then
       ``rst_n`` and ``presetn`` together at their minimum lengths with
       ``presetn`` starting 5 ns before to 20 ns after ``rst_n`` (by seed),
       an access in the first pclk cycle after ``presetn`` rises, reset values
       and traffic afterwards; then both resets at once in each of 46 clk
       cycles from the start of an APB transfer, as in ``test=reset_clk``
     - Clocks, reset and test

Figures
-------

The workload run prints two figures. ``bytes_per_cycle`` is 16 times the
ingress beats accepted between the start of the grouped traffic and the end
of the sustained field traffic behind it, divided by the cycles between them. The source offers a beat in every one of
those cycles, so any cycle with ``in_ready`` low lowers it, and in a window of
18,299 cycles a single one gives 15.999. ``max_latency_cycles``
is the worst latency over every segment of the run, counted from the latest of
the cycle in which the segment's last beat is accepted, the cycle after the
previous segment's last beat leaves, and the cycle after the last binding
response for it arrives, to the first cycle in which its first beat is valid at
egress. Every 2-beat segment behind a 93-beat one must meet the bound of 14
cycles, or the run fails.

The ftp run prints ``parse_fail_latency_cycles``, the worst latency, counted
the same way, over its 28 segments that end 0, 16 or 48 bytes after a field
that does not parse. In nine of them the field holds a letter or a mark that
its kind never takes, in eighteen it holds a number out of range or the wrong
count of numbers, and the last one has two failing 229 lines that both end in
its last beat. These segments do not fail the run when they miss the bound.
The figure is held to 14 by a goal of the sign-off configuration, and a miss
stands in signoff/pending with its figure. The six
segments with 64 and 80 bytes after a field with a letter or a mark fail the run
if they miss the bound.

Run time
--------

The mutant and gate-level checks repeat every run many times, so the twelve
runs are kept short. The sign-off bench check (run so-bench13b, on the RTL of
commit 579ce75 and the cases of commit b9686f3, three runs at a time) took
33.2 s in all against the 40 s that the checks allow, at a load average of 5
to 7 on the 15 cores:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Seconds
   * - ``test=workload``
     - 20,345
     - 2.80
   * - ``test=ftp``
     - 4,445
     - 0.45
   * - ``test=sip``
     - 13,258 (stopped)
     - 1.39
   * - ``test=carry``
     - 38,842 (stopped)
     - 4.64
   * - ``test=seqmap``
     - 107,403
     - 12.59
   * - ``test=bind``
     - 9,276
     - 0.94
   * - ``test=backpressure,seed=1``
     - 11,998
     - 1.33
   * - ``test=dense``
     - 11,650
     - 1.56
   * - ``test=reset_clk``
     - 30,322
     - 3.75
   * - ``test=reset_apb``
     - 4,237
     - 0.36
   * - ``test=reset_both,seed=1``
     - 22,701
     - 2.48
   * - ``test=backpressure,seed=2``
     - 11,329
     - 1.00

Four runs fail there on cases whose faults that RTL still has (signoff/pending).
Two of them stop early: sip when the engine stalls, 4,000 cycles after its last
port activity and about 4,000 cycles later than it ends once the fault is
mended, and carry at the bench's limit of 30 errors in its last checks, a few
hundred cycles before its end. The runs cost about 115 us a cycle at that load.
The same check on the cases before commit 01ec4cb (run so-bench13a, commit
b937859) took 28.2 s for about 246,000 cycles at a load average near 2. The
new cases add about 40,000 cycles, most of them the 550 segments of
sustained field traffic in workload (13,399 beats) and their copy with carries
in carry (15,397 beats), so the runs should take about 33 s on a free core.
That was not measured, because no free core was available. Beside heavier
load the runs can pass 40 s, as an earlier check at a load average near 9
showed (44.5 s on commit f2e23ea, run so-bench-final).

The seqmap ramp to the 20-bit limit adds 2,729 segments and about 52,000
cycles to seqmap. Each ramp segment takes about 19 cycles whether it grows or
shrinks (a scratch variant with a shrinking ramp to the negative limit took
106,436 cycles for the run), so no cheaper ramp was found.

The cycles that were cut checked nothing. The seqmap ramp sends only the eight
fields that a segment may rewrite, because egress limits the ramp, so each
ramp segment leaves in about 19 cycles instead of 28 with the same growth. The
carry run waits for aged slots only as long as the ``CARRY_AGE`` bound of the
interface specification needs, with about 100 cycles to spare. The segments
of the ftp run that end close to a field that does not parse wait 40 cycles
instead of 100 to be sent alone, which still finds the engine empty. The
reset rounds of reset_clk send their next train 1,060 cycles after the reset,
about 40 cycles after the binding drain ends. Quiet points need 16 quiet cycles,
the sweeps of ``rst_n`` go on as soon as ``in_ready`` rises after the clear,
and dense pauses egress for 800 cycles, which still holds the first beat that
waits for staging room for about 270 cycles.

The binding drain after power-up still costs each run except workload and
reset_clk about 650 idle cycles before its first binding, and the clear after
each of the 92 sweep resets costs 266 cycles.

Behaviour the testbench assumes
-------------------------------

Where the specifications leave a choice open, the model and the testbench
take the following behaviour. Each is exercised by the run named. A row that
names a section of a specification follows the rule given there.

.. list-table::
   :header-rows: 1

   * - Case
     - Assumed behaviour
     - Run
   * - Writes to the upper bits of ``BIND_TIMEOUT`` and ``CARRY_AGE``
     - Interface specification, Registers
     - reset_clk
   * - Counter of a field that does not parse, or of a field in a SIP message
       that is not rewritten
     - ``FIELDS_UNCHANGED``, one a field. Fields past the limit count only in
       ``FIELDS_OVER_LIMIT``
     - ftp, sip, dense
   * - A line that starts with a keyword but lacks the rest of its pattern
       (``227`` with no ``(``, ``EPRT |2|``)
     - Not a field, not counted
     - ftp
   * - Fields that count toward the 4P limit
     - Specification, Fields
     - dense
   * - Binding requests for fields of a SIP message that is not rewritten, and
       for fields of an oversize segment
     - Allowed, not required
     - sip, dense
   * - A SIP segment that starts at a line start with lines before its first
       start line (such as an empty keep-alive line)
     - Those lines are skipped, and the message after them is rewritten
     - sip
   * - ``CARRY_AGE`` written while slots are idle
     - The new value applies to every tail written after the write
     - carry
   * - SIP message without Content-Length
     - Its body is empty, so the message ends at the blank line
     - sip
   * - Content-Length of a rewritten message
     - Written again in decimal without leading zeros, also when the body
       keeps its length
     - sip
   * - Fields of an oversize segment
     - Those that end in its first 4,096 bytes count in ``FIELDS_UNCHANGED``
     - sip
   * - An FTP line undecided at the segment end
     - Specification, Context and carry. Splits in the cases are inside the
       keyword or the field, or between a field's end and its line end
     - carry
   * - End of the last new segment when the segment is trimmed
     - The end of the bytes that went out, so a segment that starts at the
       held tail's start is new
     - carry
   * - A trimmed tail and the delta
     - The trim is not a length change. A segment that takes a tail uses its
       moved-back sequence number for the boundary test and for the new
       boundary
     - carry, workload
   * - A segment whose context points at a slot that aged out, or that
       another flow has taken since
     - That segment starts mid-line, so its first line is never a field. The
       cases keep its first line free of keywords and end it at a line end. A
       segment that drops its slot for a sequence mismatch starts at a line
       start instead, as the specification's rules from the formal models give
     - carry
   * - A SYN, FIN or RST with payload that drops a held tail
     - Specification, Context and carry
     - carry
   * - A SYN without ACK on a flow with edits
     - Specification, Flow entry
     - seqmap, dense
   * - A SYN without ACK that carries fields
     - The cases bind its fields to texts of the same width, so no case
       checks that a length change in them is not recorded, as the Flow entry
       section says
     - seqmap
   * - A write abandoned by ``presetn``
     - The register holds either the old or the new value
     - reset_apb
   * - An access in flight when ``rst_n`` falls
     - Completes, either normally with correct read data or with ``pslverr``
       and zero
     - reset_clk
   * - Request and pinhole outputs while not ready
     - Interface specification, Ports
     - backpressure
   * - First APB access after ``presetn`` rises, while the synchronizer still
       holds the bridge in reset
     - Completes with the right data after wait states
     - reset_apb, reset_both
   * - ``pready`` outside an access phase
     - Never high, because the bridge answers each access with one ready cycle
     - every run
   * - Grant of a binding request
     - Interface specification, Binding link
     - bind, backpressure, workload
   * - An FTP line that ends in LF without CR, also when its field was carried
     - Not a field line, so it is neither rewritten nor counted
     - carry
   * - Back-to-back two-beat segments with carries
     - No held cycle while carries are rare (two in 120 segments)
     - dense

Coverage
--------

Line and branch coverage of the RTL over the twelve runs is measured by the
sign-off coverage check (``signoff run signoff/eslate_alg.toml --only
coverage``), which counts a line when any run executes it and a branch for each
arm of every ``if`` and ``?:`` and each ``case`` item, counts every instance of a
module as one, and leaves out constant functions and code that parameters switch
off. Its bar is 90% of each. On commits 0b49013 and 6bd3db2 it gives 99.7% of
the lines (5,651 of 5,668) and 99.3% of the branches (1,905 of 1,918) in
clean-clone runs of ``.ci/run``, and on commit dd08de6 it gave 99.5% and 99.1%.
With the shorter runs described under Run time, on the RTL of commit 5f51b20,
it gives 6,126 of 6,142 lines (99.7%) and 2,056 of 2,075 branches (99.1%).
With the two gap cases in seqmap and the delta unit that meets them (commit
5741df4 and the cases of 0b55717), it gives 6,118 of 6,134 lines (99.7%) and
2,054 of 2,073 branches (99.1%), run so-mut. On
the RTL of commit
4c4f4cd and the previous cases it gave 5,231 of 5,259 lines and 1,759 of 1,777
branches, and the 18 branches that no run reached then are listed below by
module.

.. list-table::
   :header-rows: 1

   * - Module
     - Missed branches
     - Where
   * - ``alg_scan``
     - 9
     - ``cl_seen | cl_fire`` (two), ``c_fin_free`` at the segment end,
       ``held_any`` in the carry record, a second trigger before a field end,
       ``h_bad_now`` on a held record (two), and the SIP arm of ``tail_ls`` and
       ``end_ctx``
   * - ``alg_reser``
     - 5
     - ``split_shrink`` and ``split_third`` in both pass builders, and the
       ``steer_beat_end`` else arm
   * - ``alg_flow``
     - 2
     - the write buffer draining with both entries valid
       (``drain & wb_valid[1]``), and a SYN on the second direction of a
       context row at the queue head
   * - ``alg_delta``
     - 1
     - a new Content-Length of 5,000 or more, which no rewritten message has,
       because its body lies in one segment of at most 4,096 bytes and grows
       by at most 8 bytes for each of the 4P rewritten fields
   * - ``alg_stage_write``
     - 1
     - ``os_end_late``, an oversize end while a staging word is still queued

The causes are read from the conditions. Only the ``alg_delta`` arm has been
shown unreachable by inputs that the specification allows to be rewritten. The keyword cuts of the carry run now
reach the lanes' 227 and 229 codes cut after two or three digits and the
scanner's wait-phase resume, which were missed before.

Mutants
-------

With the gap cases and the delta unit that meets them (run so-mut, 589 s) the
check caught 30 of 30 mutants over all modules (100%, bar 85%) and 18 of 20 in
control logic (90%, bar 70%). A scratch copy of commit 0b55717 without the two
gap cases had given the same 30 and 18 in 1,385 s on two threads. The body
length flag of the blank-line load (mutant 98) is caught by sip. The two survivors are the ``wb_valid`` entry in ``alg_flow`` (102) and
``c_go & dec_now`` in ``alg_scan`` (110), which are argued below to change no
output for any input.

On commit ded0433 (the tenth round's gate enables and the rule for a malformed
Content-Length value, with its cases) the check caught 30 of 30 mutants over
all modules (100%, bar 85%) and 17 of 20 in control logic (85%, bar 70%), run
mut-int10 in a scratch copy, with the same three survivors as on
commit a289931 (run mut-round9). The survivors ``c_go & dec_now`` in
``alg_scan`` and the ``wb_valid`` entry in ``alg_flow`` are argued below. The
third came with the Content-Length fix of the ninth round and is caught now.
With the shorter runs described under Run time, on the RTL of commit 5f51b20,
the check caught 30 of 30 and 17 of 20 again, with the same three survivors.
That check took 2,600 s.

On commit fc0daed (the scanner's round alone) the draw had a fourth survivor,
the split flag of the held descriptor (``held_split_valid`` in ``alg_delta``,
``sd_valid && sd_ready`` stuck at 0 in its clear condition). The flag is set
only while ``held_valid`` is 1, ``held_valid`` falls only at an issue, which
clears the flag in the same cycle, and ``sd_ready`` is ``!held_valid``, so the
term is 1 only while the flag is already 0. A scratch SBY proof on
``alg_delta`` alone (smtbmc with z3, k-induction of depth 3, clock gates taken
as wires, the module's own assertions removed) proved ``!held_split_valid ||
held_valid`` and ``!(sd_valid && sd_ready) || !held_split_valid`` from the
first cycle after ``summary_reset``, and it failed at step 2 with
``held_valid`` taken out of the set condition. The fault is therefore
equivalent.

The sign-off mutant check (``signoff run signoff/eslate_alg.toml --only
mutants``) on commit 0b49013 (the sixth timing round and its cases) caught 29
of 30 mutants over all modules (96.7%, bar 85%) and 18 of 20 in control logic
(90%, bar 70%), in a clean-clone run of ``.ci/run``. The draw follows the RTL,
so it differs from the one below. The survivors in control logic are the two
argued below. The new survivor over all modules is bit 34 of the flow table's
bank 3 in the flow unit's one-hot read select (``bank_rdata[34]`` stuck at 0
in ``read_pick[...][3] & bank_rdata[3][b]``). The bit is bit 2 of
direction 0's boundary, and it decides the mapping only for a sequence or
acknowledgment number within four bytes below the boundary, which in-order
segments never reach. The seqmap run therefore also edits flow 35, which lives
in bank 3, so that its boundary is 0x40000006, and after the write has left
the buffer it sends a retransmission and a duplicate acknowledgment in those
four bytes. A scratch build with the fault fails seqmap (``segment 20 (record
20, flow 35) beat 0``), and the check on commit 6bd3db2 catches 30 of 30 over
all modules and 18 of 20 in control logic (clean-clone ``.ci/run``).

On commit dd08de6 (the scanner's gate enables, the converter's
early reject and the cases of that revision) the check caught 30 of 30 mutants over all
modules (100%, bar 85%) and 18 of 20 in control logic (90%, bar 70%), in a
clean-clone run of ``.ci/run``. The two survivors are ``c_go & dec_now`` in
``alg_scan`` and the ``wb_valid`` entry in ``alg_flow``, both argued below. On
commit d639f58, before the last carry case, it caught 30 and 17, and the
third survivor was new with the scanner's rewrite: ``gen[j] | (prop[j] & gen[j-d])``
stuck at 0 in the prefix OR of ``alg_scan_lanes`` that feeds ``end_count_v``.
In the netlist it forces bit 7 of the first stage (``gen[7] | gen[6]``) of the
field-end count to 0, only in the copy that is used when a segment drops the
carry slot that its context points to. It therefore shows only in the first
payload beat of such a segment, and only for one field end at lane 6 or 7. The
carry run now sends four segments after dropped tails, with 32-byte headers so
that the payload starts at lane 0. In each, the first line ends at lane 0 or 1
and a short field line ends at lane 6 or 7. No field that parses fits there,
so the fault shows as four fields missing from ``FIELDS_UNCHANGED``, and a
scratch build with it fails carry. On commit 94e31e9 the check caught 30 and
18 with the cases before the scanner's rewrite. On commit 4c4f4cd with the previous
cases the check caught 30 and 17. The runs that catch the mutants that survived before are these:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - A wrong slot number from the aged-slot search in ``alg_carry``
     - All 128 slots held at once with ``CARRY_AGE`` at 8 and aged out in one
       sweep, in carry (``CARRY_DROPS`` runs away)
   * - Bit 4 of the waiting count of the carry-drop event merge stuck at 0
     - 24 SYNs without ACK sent into the age sweep of 96 other slots, in carry,
       so that about 24 drops wait to be counted
   * - An age drop not held back in the cycle after an owner check dropped the
       same slot (bit 0 of ``drop_slot_q`` stuck at 1 in the compare with
       ``old_cand_slot``, ``alg_carry``)
     - Owner checks that meet the age sweep of their own slots, in carry
       (``CARRY_DROPS`` counts even slots twice)
   * - A pinhole record taken in the issue cycle not counted as a pinhole
       field (``taken_in_segment`` in ``alg_delta``)
     - A full pinhole queue followed by segments whose only pinhole field
       answers late, in ftp, with the pinhole queue rule above
   * - The held SIP flag (``h_sip``) lost
     - A media field on a last body line without CR LF, in sip
   * - A waiting context write left out of the next write of its row
       (``pend_valid`` in ``alg_flow``)
     - Two-beat segments of one context row, with carries, while a first beat
       waits for staging room, in dense
   * - The start of a carried record that ended in the tail, loaded in the
       wrong cycle (``c_done_start`` in ``alg_scan``)
     - Fields that end in the tail with only their CR LF in the next segment,
       which follows at once behind a carry of another length, in carry
   * - The scanner's segment matched against the wrong queue entry when it
       takes its context pair from the queue head's write in the same cycle
       (bit 0 of ``head_next`` stuck at 0 in ``q_flow2_next[head_next]`` of
       ``seg_head``, ``alg_flow``)
     - The back-to-back window of dense, where the FTP flows in the first and
       last place of each context row leave their lines open and their later
       segments carry keyword text without LF. A segment that takes a
       neighbour's pair reads a line start and trims that text as a carry
   * - A carried ``2`` not completed as ``229`` (one of the 17 rest matches of
       ``rest_hit`` in ``alg_scan_lanes`` stuck at 0)
     - Each FTP keyword cut after each of its prefixes, and the 227 and 229
       replies cut at their opener, in both letter cases, with the rest at
       first payload lanes 4, 8, 12 and 0, once right behind its head and once
       read back from the slot, in carry
   * - The queue head's row taken without the pushed entry (``head_push``
       stuck at 1 in ``head_hits``, ``alg_flow``)
     - Two-beat segments of the four flows of twelve context rows, back to
       back, each leaving a PORT line in a slot, in carry
   * - The carry into bit 15 of the fourth descriptor slot's field sum
       (``g_done[3].u_fsum_add`` in ``alg_dispatch``)
     - Three PORT texts whose field sum is 0xffff, each in four segments in a
       row, in ftp

The owner-check case works as follows. The carry unit holds an age drop back
in the cycle after an owner check has dropped the same slot, so that the slot
is counted once. The fault compares the held slot number with its bit 0 set,
so for an even slot the age drop goes ahead and ``CARRY_DROPS`` counts the
slot twice. The two drops only meet if the check compares in the cycle in
which the aged-slot search finds its slot. At the end of carry, 20 flows each
hold a slot in both directions and 40 more flows hold one, in blocks of four
slots with the checked slot at a multiple of four. All 80 slots are written in
one age unit (``CARRY_AGE`` at 6), and SYNs without ACK on the 20 flows follow
one every five cycles, starting just before the sweep. The sweep takes an aged
slot every other cycle, and at this spacing once a check meets it the later
ones do too. Only one parity of the start offset meets the sweep, and which one
depends on the traffic before the case. Sent alone after a reset, the checks
meet it for even starts from 1,088 to 1,124 cycles after the write. The case is
therefore sent twice, at 1,110 and at 1,111, on flows 860 to 919 and 920 to
979. A scratch build with the fault put in by hand read ``CARRY_DROPS`` 13 and
then 27 above the model. Like the SYN burst before it, the
case assumes that the age unit starts again when ``CARRY_AGE`` is written after
a zero.

The draws differ between RTL versions. On commit d822b8f with the earlier
cases six survived, and the two new ones among them are caught by the rows
above. A scratch build with the same faults put in by hand showed that the
keyword cuts catch all 17 rest matches, where the earlier cases caught only
the four of ``PORT``. The ``head_next`` fault in the register of the head's
own pair (``head_flow2``) was already caught by carry. In the compare of the
waiting write against the head (``pend_head_pair``), which the check did not
draw, it is caught in dense, where flows 136 and 138 leave a line open in
their other direction before the stretch in which a first beat waits for
staging room.

The survivor of the earlier draw in the converter's summary path
(``sum_error`` stuck at 0 in ``parsed && !parsed_ok``, the logic of
``head_failed`` in ``alg_conv``) has no counterpart in this RTL. The parser now
reports a failing field as a one-hot vector of records from flops (``fail_hit``
in ``alg_conv_parse``). The vector is formed a cycle ahead from the stage
inputs, so it names the field in the cycle in which the first stage register
holds its error, at the latest a cycle before its result. The converter takes
the summary from that report (``head_rejected``). A fault in that path changes
no summary or text and only makes them leave later, so it shows only through
the latency bound. A scratch run with segments of 24 filler bytes, the line
``PORT 10,0,0,1a,4,1`` and then filler, each sent alone with egress ready, gave
these latencies:

.. list-table::
   :header-rows: 1

   * - Bytes after the field
     - Latency (cycles)
     - With ``head_rejected`` or ``step_fail`` stuck at 0
   * - 0
     - 18
     - 19
   * - 16
     - 17
     - 18
   * - 48
     - 15
     - 16
   * - 64
     - 14
     - 15
   * - 80
     - 13
     - 14

That run was made before the report moved to flops, when ``step_fail`` fed it
directly. In this RTL ``step_fail`` feeds only the assertion that ties
``fail_hit`` to the stage registers, and the first-step term of the report is
``step_fail_next``. The ftp run's segments with 64 bytes after such a field meet
the bound, so they would catch a fault that adds a cycle there, as both faults
in the table do. The ones with less text after the field miss it and are
measured apart (Figures above).

Three faults of the new cases were put in by hand on scratch builds, since the
check's draw has none where the cases aim:

.. list-table::
   :header-rows: 1

   * - Fault put in by hand
     - Caught by
   * - Start sum of a field that starts and ends in one beat taken from the
       beat's first trigger when it belongs to the second (``t_part_e[t]`` as
       ``t_part_e[0]`` in ``x_fsum``, ``alg_scan``)
     - Media lines of eight bytes, two fields to a beat, in sip. No run caught
       it before
   * - ``wb_valid`` holding its value in reset (``alg_flow``)
     - Resets during the flow-table writes of a train of growing segments, in
       reset_clk. Three of eight rounds fail
   * - ``wb_valid`` taking its next value in reset
     - From an all-ones start only: the first segment of reset_clk, on flow
       1023 at 0xFFFFFFFF
   * - The context row queue's count holding its value in reset
       (``q_count <= 3'd0`` removed, ``alg_flow``)
     - The reset of reset_clk that comes while the queue holds entries, and
       the back-to-back window after its clear. A scratch build with the
       fault, on the RTL of commit 39784bb, held ingress for 470 cycles in
       that window of 191 beats, where the RTL holds it for none. With the
       count instead reset to 1, 2 or 3, the window was held for 31, 141 and
       470 cycles. The count that the fault keeps is the queue's fill when
       the reset comes, so a reset of an empty queue cannot show it, and
       from Verilator's start of zeros neither can the reset at power-up.
       The four-state reset check passes on a scratch copy with the fault: it
       drives no traffic, so the unknown count reaches no control output

The survivor that the check names as the value after ``if (reset) begin``
stuck at 0 in the logic of ``wb_valid`` holds, in the netlist, the write enable
of ``wb_valid[1]`` at 0 when there is no drain, so the second entry is never
set. That is the third fault argued below, not a lost reset, and coverage
agrees, because the register behind the second entry never loads in any run.

Four survivors were worked through by hand and changed no output for any
input that the interface allowed. The check leaves each one undecided. One of
them, ``c_end_open`` in a term of ``x_now`` (``alg_scan``), went with that
term when SIP body ends moved into the lanes. The arguments for the others
are these:

* ``c_go & dec_now`` stuck at 1 as the enable of ``c_resume_dist``
  (``alg_scan``). That enable loads every register of its block
  (``c_resume_dist``, ``c_resume_rot``, ``c_resume_take``, ``c_resume_lv``,
  ``c_resume_start``, ``c_done_start``, ``c_src_n``, ``c_src_tail_cr``,
  ``c_fp_lf``, ``c_fp_payload``, and ``c_tail_sum``, which holds through
  ``tail_sum_d`` anyway). Each is read only while the resumed decision beat is
  in stage D (``c_resume`` or ``done_load`` set, and the held done record is
  copied into ``e_cand[0]`` there), so the fault shows only if that beat waits
  in D. D waits on ``e_stall``, ``desc_full`` or the SIP end hold. A splice
  needs an FTP segment (``bb_splice_ok``), so the hold, which needs a SIP beat,
  is out. In the decision cycle the beat in D is either empty or a header beat
  of the same segment, which emits no record and pushes no descriptor.
  ``e_valid`` is replaced by the beat's emits at every ``d_go`` and otherwise
  only drains, so ``e_stall`` is low in the next cycle. ``desc_full`` is
  registered from the count of held descriptors, and without a push it can
  only stay or fall, so it is low in the next cycle too.
* The second entry of the flow-table write buffer never set (``wb_valid`` in
  ``alg_flow``). The fault shows only when a write arrives while the first
  entry holds and does not drain. The delta unit issues at most every other
  cycle (``issue_room`` needs ``!issued_last``), its read goes out in the
  cycle after the issue, and its write follows the issue through stage
  registers that load every cycle, so reads and writes are each at least two
  cycles apart. The first entry holds only in a cycle with a read of its bank
  or during the bank clear. After a read it drains in the next cycle, in which
  no write can come, because the write that filled the entry came in the
  cycle before. During the clear in_ready is low and the delta unit's stages
  have held nothing since the reset, so no write comes then.
* ``advance && merge_valid`` stuck at 1 in ``tail_write`` (``alg_reser``). An
  extra write comes either from a valid tail pass held in the merge stage
  while egress stalls, which writes the row and buffer beat that it writes
  again with the same data when it advances, or from a pass left while the
  steer waited in tail mode, which writes the row and buffer beat that the
  waiting beat's pass writes next. Tail reads wait while a tail pass is in any
  of the three stages after steering.

A scratch build with the ``c_go & dec_now`` fault and one with the
``wb_valid`` fault, each with the RTL's own assertions kept, passed the eleven
runs that pass on the RTL and failed seqmap with the same 10 errors as the RTL
(its two failing cases). A scratch probe on the RTL
counted, over the twelve runs, 279 resumed decision beats in stage D, none of
them held, and 4 cycles in which the write buffer held an entry, none of them
with a second write.

The context queue's room flag (``ctx_space``) is never low, so a fault that
drops it from ``ctx_room`` changes nothing. A row enters the queue in the
cycle after a first beat passes the ingress and leaves in the cycle after the
scanner ends its segment. Until then the segment has a beat in one of the five
beat registers from the flow unit's buffer to stage C, or its next beat has not
come yet, or it ended in the cycle before. The five registers move together on
``run``, and the second buffer register loads only while the pipeline holds,
after which ``f_room`` stops the ingress. A segment that reads its row has at
least two beats, so five beats touch at most three segments, and in the cycle
after an end the four beats behind it touch at most two more. ``q_count +
rd_wait`` therefore stays at or below 3, and the RTL's assertion ties
``ctx_space`` to that sum being below 4. A probe read 3 at most in every run
and in a scratch stress case of 1,200 segments over 32 flows with egress
paused.

A scratch build with run-time checks for these conditions ran the twelve runs
on d822b8f. It never saw a SIP field decided differently by ``x_now``, a
resumed decision beat whose ``c_resume_dist`` differed from its value loaded
in every cycle, an FTP decision beat held in stage C, or the second
write-buffer entry set. The extra tail writes were 13 in backpressure seed 1
and 17 in seed 2, all from a valid pass held while egress stalled, and none
during a tail read. This supports the arguments and is not a proof. The
re-serializer's steering and select stages have changed since, and the
tail-write argument has not been worked through again on the new RTL.

The earlier survivor in ``alg_reset_stage`` (``stage | scan_mode`` stuck at 0
in the register block's copy) is applied by the check at one use of that reset
net, the clock-gate enables of the twelve counters. Held active there, it only
keeps the counter clocks running, and each counter loads its own value. The
check of this revision proved it equivalent and drew another mutant. A build
that holds the whole copy active fails every run at the first register access
after the clear.

The SYN burst in the carry run is timed for an age unit that starts again
when ``CARRY_AGE`` is written after a zero, as it does in this RTL. The
specification leaves that phase open. With another phase the run still checks
the counts, but fewer drops wait at once and the merge mutant can escape.

Delta overflow proof
--------------------

The seqmap run reaches the 20-bit limit of delta_after on one flow and at one
value, so the overflow rule of the flow entry (eslate-alg specification, Flow
entry, and the ``DELTA_OVERFLOWS`` register of the interface specification)
is also checked by a property check of the delta unit. ``make prove-delta`` runs SymbiYosys
on ``formal/delta_overflow.sby``, one task after another on one thread. A task
that fails, is undecided or leaves no status fails the target, and so do all
tasks still open after 1,800 s, when the target stops them. The wrapper
``alg_delta_overflow_check`` drives ``alg_delta`` and ``alg_regs`` from reset.
The flow table is a model of two entries that starts from any entry the rules
can leave (a half is either all zero, or has a change that is not zero and a
delta before the boundary inside 20 bits) and answers each read two cycles
later with every write made before the read's cycle. The descriptors and their
records are free values, chosen once for the run, and the wrapper holds a
reference of the rules that it updates at each segment's finalize. The
registers of the two units that have no reset start from any value.

At every finalize the wrapper asserts the overflow event exactly when
delta_after plus the change leaves 20 bits or the change leaves 12 bits, and
the flow-table write exactly when the rules make one, with the entry that they
write (boundary one above the sequence number, the new delta_after and the
change, the other half kept, and all zero for a SYN without ACK). It also
asserts the rewritten and unchanged field counts, the finalized length and
edit flag, the sequence number with the delta that the entry held before the
segment (so an overflowing segment keeps its old translation), the
acknowledgment with the other direction's delta, and the pinhole messages,
which come in field order and only for rewritten fields. Outside a finalize it
asserts that there is no event, write, field count or finalized segment.
``DELTA_OVERFLOWS`` is read over the register port two cycles after the last
finalize and compared with the reference's count. Two cycles after that read
the run ends, and the wrapper asserts that every descriptor, record and
pinhole message has been handed over and that the unit is idle. Idle means out
of reset, with no descriptor held, no finalize stage valid, no flow-table read
or write in flight, an empty finalized queue, no message waiting and no event
(``formal/alg_delta_idle.svh``).

.. list-table::
   :header-rows: 1

   * - Task
     - Run
     - Engine and depth
   * - ``single``
     - One segment of at most one record, counter read in cycle 16
     - ``abc bmc3``, 19 cycles
   * - ``pair``
     - Two segments of at most two records each, the second offered right
       after the unit takes the first, counter read in cycle 24
     - ``abc bmc3``, 27 cycles
   * - ``gap``
     - Two segments of at most one record each, the second offered three
       cycles after the unit takes the first, counter read in cycle 24
     - ``abc bmc3``, 27 cycles
   * - ``triple``
     - Three segments of at most one record each, each offered right after
       the unit takes the one before, counter read in cycle 28
     - ``abc bmc3``, 31 cycles
   * - ``late``
     - Two segments of at most one record each, whose records a free choice
       can hold back in every cycle up to cycle 5, so that a record can come
       after its descriptor
     - ``abc bmc3``, 27 cycles
   * - ``retransmission``
     - As ``single``, with a segment that may lie before its boundary
     - ``abc bmc3``, 19 cycles
   * - ``retransmission_inside``
     - As ``retransmission``, with the delta before the boundary plus the
       change of a segment before its boundary inside 20 bits
     - ``abc bmc3``, 19 cycles
   * - ``quiet``
     - The delta unit alone, idle in the first cycle with every other
       register free, offered nothing, with free read data and ready signals.
       It asserts that the unit stays idle and keeps fe_rd_valid,
       fe_wr_valid, fin_valid, pinhole_valid and its event outputs low.
     - ``abc pdr``, unbounded
   * - ``pair_reach``, ``gap_reach``, ``triple_reach``, ``late_reach``,
       ``retransmission_inside_reach``
     - The cover statements of the ``pair``, ``gap``, ``triple``, ``late``
       and ``retransmission_inside`` runs
     - ``smtbmc yices``, 27, 27, 31, 27 and 19 cycles

In every task but the two retransmission tasks, a segment whose length
changes lies after its boundary.

The runs are short, but the check has no bound. The depth of each bounded
task reaches the end of its run, so every cycle up to there is checked. From
then on the wrapper offers nothing, because every descriptor and record has
been handed over, and no finalize can come. The ``quiet`` task proves that an
idle unit that is offered nothing stays idle and keeps its outputs low in
every later cycle, whatever it reads. Outside a finalize the wrapper asserts
just that, and its other assertions name cycles inside the run, so the bounded
tasks and ``quiet`` together cover every cycle of the runs that they
describe.

The cover statements show that the runs reach the cases that matter: an
overflow above 524,287 and one below -524,288, a write of delta_after at each
limit, a ``DELTA_OVERFLOWS`` read that is not zero, the finalize of the last
segment, and a segment right behind a write of its own flow and direction
that overflows on the entry taken from the bypass. ``pair_reach`` also reaches
the bypass from the write in stage 3 and from the write on its way to the flow
unit, and ``gap_reach`` the bypass from the second write-back register alone.
``triple_reach`` reaches a read that meets two writes of its flow, one in
stage 3 and one in the second write-back register, where the younger must
win. ``late_reach`` reaches a descriptor that the unit takes before the record
of its segment, and ``retransmission_inside_reach`` a segment before its
boundary whose length changes. A cover that is not reached fails its task.

The ring, the finalized queue, the pinhole queue and the descriptor and base
registers of the delta unit, and the counters of the register block, load
through the kit's clock gate. Its behavioural model
(``formal/alg_clock_gate_model.sv``) is a latch that is open while the clock
is low and an AND of the clock with the latch. Taken as it is, the model needs
both clock phases as solver steps. In that form the proof, on commit 5f51b20,
passed step 19, the first finalize, but had not finished step 20 after six
minutes, and ``make prove-delta`` failed as undecided. In these tasks every
state element runs on the rising edge of clk and nothing else depends on the
clock, so a gate's enable can only change at that edge, and a flop behind the
gate loads at exactly those edges at which the enable (or scan_en) was high.
The proof therefore puts each gated flop on clk with that enable. The script
``formal/clock_gate_enables.py`` makes the change on the flattened netlist (59
gates and 198 flops with both units, 42 and 130 in ``quiet``). It stops, which
fails the task, when the clock reaches anything but flop and memory clock
pins, the gates' latches and ANDs and the triggers of assertions, when a gated
clock reaches anything but flop clock pins, or when a latch is not part of a
gate. On a scratch copy of the model without the latch (``GCLK = CLK & (ENA |
SE)``) it stopped with ``clock reaches $and $996 port A``, and ``single``
ended in ERROR. The proof rests on the model being true to the kit's cell,
which it does not check, and it ties scan_en low.

``make prove-delta`` on commit 3f40552, whose delta unit and register block
are those of 5088e1c, in a worktree on one core beside other jobs, took about
870 s in all and gave these results. The times are those of SymbiYosys's
status files.

.. list-table::
   :header-rows: 1

   * - Task
     - Result
     - Time
   * - ``single``
     - PASS
     - 32 s
   * - ``pair``
     - PASS
     - 115 s
   * - ``gap``
     - PASS
     - 49 s
   * - ``triple``
     - PASS
     - 168 s
   * - ``late``
     - PASS
     - 214 s
   * - ``retransmission``
     - PASS
     - 29 s
   * - ``retransmission_inside``
     - PASS
     - 34 s
   * - ``quiet``
     - PASS
     - 11 s
   * - ``pair_reach``
     - PASS, every cover reached
     - 61 s
   * - ``gap_reach``
     - PASS, every cover reached
     - 57 s
   * - ``triple_reach``
     - PASS, every cover reached
     - 54 s
   * - ``late_reach``
     - PASS, every cover reached
     - 46 s
   * - ``retransmission_inside_reach``
     - PASS, every cover reached
     - 43 s
   * - ``single`` with the early compare
     - FAIL, as it must
     - 22 s

On commit f361483, before the delta unit's change of commit 5741df4, the
``retransmission`` task failed in cycle 11. A segment before its boundary
whose delta before the boundary plus its change leaves 20 bits was passed
unedited and counted by the RTL, where the specification tests overflow on the
new delta_after and a segment before its boundary changes no delta_after. In
that counterexample the half of the segment's direction held boundary
0x500093CC, delta_after -524,158 and change 117, so the delta before the
boundary was -524,275. The segment had sequence number 0x2000834D, below the
boundary, and one field that shrinks by 20 bytes, which gives -524,295 before
the boundary. At its finalize the unit pulsed ``delta_overflow`` and left the
segment unedited, where the rules rewrite the field, translate the sequence
number to 0x1FF8835A and count nothing. Since commit 5741df4 the unit never
tests a segment before its boundary, and the task passes. The wrapper's
reference then also rewrites a SYN without ACK against the cleared entry and
compares its numbers, as the Flow entry section now says.

The target also runs ``single`` on a copy of the RTL whose 20-bit compare
flags a new delta_after from 524,287 on, one value early (the edit is
``DELTA_EARLY_EDIT`` in ``flow/prove.mk``), and it fails unless that run ends
in FAIL. It fails as well when the edit no longer matches the RTL. In the run
above the copy failed the overflow event assertion at the finalize in cycle 9,
for an entry half with delta_after 524,287 and a segment after its boundary
whose length does not change.

The runs cover at most three segments on either of two flows, with at most two
records a segment in ``pair`` and one in the others, and with egress and the
pinhole port always ready. They leave out segments with a Content-Length,
carried tails, malformed and oversize segments, a SYN without ACK whose fields
change its length, the checksum and the Content-Length text, back
pressure from egress and the pinhole port, records that resolve after cycle 6
and revision B1. A form of the wrapper in which a free choice could hold back
every descriptor and record offer up to cycle 9 had checked 14 of its 27 steps
after 229 s, and one that held back only descriptors up to cycle 7 had checked
16 after 196 s. Both were stopped, so ``gap`` takes one fixed distance
instead. With the records held back up to cycle 7, ``late`` passed in 522 s,
which is too long for the target, so it holds them up to cycle 5. The 12-bit
limit of the change cannot be reached through the unit's inputs, because the
unit sums the length changes of a segment in 10 bits. The units' own
assertions are left out, because they do not hold in the cycle before the
reset acts.

Up to commit 0cfccbd the unit also tested a segment before its boundary for
overflow, which the rules do not. The seqmap run now sends such a segment, and
the unit passes it since commit 5741df4 (Gap cases below).

Gap cases
---------

Two cases of seqmap failed on the RTL of commit 0cfccbd with 10 errors. In
both the specification gives the outcome, and the model follows it. Commit
5741df4 changed the delta unit to meet both, and seqmap passes since.

* A SYN without ACK that carries fields. The eslate-alg specification lists
  when a field is left unchanged (Fields, and SIP messages), and so does
  ``FIELDS_UNCHANGED`` in the interface specification (Registers). A SYN is
  not among the causes, and the Flow entry section only has a SYN without ACK
  clear the entry and both context entries. The SYN on flow 36 carries a PORT
  line whose binding keeps the text width, so it makes no length change that
  could race with the clear. The old RTL left the field unedited, sent no
  pinhole message and counted the field as unchanged, because
  ``stage3_edits_base`` in ``alg_delta`` was low for every SYN without ACK
  (``segment 18 (record 18, flow 36) beat 1`` and ``pinhole 10 to 10
  missing``, then ``FIELDS_REWRITTEN`` 15 against 16). The oversize SYN
  without ACK of the dense run (flow 880) leaves with its numbers as they
  came on a flow whose delta is not zero.
* A segment resent below the boundary whose delta before the boundary plus
  its change is past 20 bits. The Flow entry section says that a change which
  would take delta_after outside 20 bits is not made, and that a segment
  before its boundary is edited in the same way but leaves the entry as it
  was. Such a segment makes no change to the entry, and the rules settled by
  the formal models test overflow on the new delta_after, which it does not
  have. ``DELTA_OVERFLOWS`` counts segments left unedited because the delta
  would overflow. The model, the flow-entry Murphi model and the
  ``retransmission`` task of the proof all edit such a segment and count
  nothing. In seqmap the resent copy of the second ramp segment grows by 96
  bytes below both boundaries of its half, where the delta is 524,256. The old RTL passed
  it unedited (``segment 5491 (record 34, flow 32): 164 bytes, expected 260``)
  and counted it (``DELTA_OVERFLOWS`` 2 against 1). The Flow entry section now
  says that a segment before its boundary is never tested for overflow.

The ramp segment after the boundary that would take delta_after to 524,364
leaves unedited as the rules say, so the overflow after the boundary has a
bench case too.

Not covered
-----------

One fault of the RTL fails its cases and stands in signoff/pending.
Retransmissions after an edit are translated with one boundary a direction
and no count of the bytes that went out (seqmap run).

The segment rate of the back end was measured with scratch windows, not bench
cases, on the RTL of commit de7f5d1. Each window sends 700 segments back to
back on 16 flows in both directions, with ``out_ready`` high and the NAT
answering in one cycle with the address and port that it was asked. The table
gives the cycles with ``in_ready`` low while the source offered a beat.

.. list-table::
   :header-rows: 1

   * - Window
     - Beats
     - Held cycles
   * - f4-a: three-beat SIP messages, a start line, ``l: N`` and N body bytes
     - 2,099
     - 0
   * - f4-d: four-beat SIP messages with a Via field and ``l: N``
     - 2,799
     - 0
   * - f4-b: three-beat segments, every other one with a PORT field
     - 2,099
     - 0
   * - f4-e: three-beat segments, each with a PORT field
     - 2,099
     - 0
   * - f4-m: four-beat segments with a PORT field and two-beat ones without, in turn
     - 2,099
     - 0
   * - f4-f: three-beat segments with a PORT field and two-beat ones without, in turn
     - 1,749
     - 348
   * - f4-ff: a three-beat segment with a PORT field, then two two-beat ones without
     - 1,633
     - 385
   * - f4-f5: a three-beat segment with a PORT field, then five two-beat ones without
     - 1,520
     - 348

The last three miss the rate because the dispatch fills behind each segment
with a field (specification, Latency and throughput). Scratch builds with a
queue of 7 entries in place of 5 hold f4-f and f4-ff for no cycle and f4-f5
for 116, and one with 8 holds none of them. The build with 8 synthesizes to
151,319 cells without buffers and ties, over the size bar (size-dq10, a
scratch copy of commit 48b42e0), and the one with 7 was not synthesized. A
window with twenty two-beat segments without a field behind each three-beat
PORT segment (f4-f20, 714 segments) holds ``in_ready`` low in 272 cycles for
1,461 beats on de7f5d1, and still in 68 with a queue of 8. The four-beat
windows with a PORT field in each (f2-k) and with three-beat segments without
a field between them (f2-l) were last run on commit bc2d4cb, where neither
was held, and were not run on de7f5d1. A two-beat segment holds a field only
with a carried tail, because a 20-byte header leaves 12 bytes and the
shortest field line, a 229 reply, needs 13 with its CR LF.

A probe in a scratch build followed a PORT segment of the ftp run's window.
Counted from the cycle of its descriptor push, the record leaves the scanner
at 1 and enters its converter at 3, after the dispatch's buffer and output
register. The parse of six numbers ends at 9, the request is granted at 10
and leaves at 11, the NAT answers at 12 and the converter sees the response
at 13. The formatter's text is ready at 17, the delta unit takes the
summary at 18, and it takes the next descriptor at 21, a cycle after the
issue.

The holding register keeps its descriptor in every bench run that fills the
dispatch (ftp, sip, carry, seqmap, dense and both backpressure runs), as a
probe in a scratch build counted on commit 48b42e0. Only the sip run's last
case keeps it while a Content-Length value is due (6 cycles, 3 of them with
the arrival). A scratch window (f4-x4) of 700 three-beat PORT segments,
two-beat FTP segments and three-beat SIP messages ending in ``l: N``, in the
order PORT, two-beat, two-beat, SIP, keeps it 174 cycles with a value due and
87 in which the value arrives there, and every segment leaves right
(``in_ready`` low in 348 cycles for 1,749 beats). A scratch build that ignores
the kept fields fails the ftp run, one that drops the kept value fails the
sip run, and one whose full flag allows a push more fails the assertion that
no push meets a kept descriptor.

A scratch window (f2-t) of 480 three-beat FTP segments on 16 flows, each taking
the tail of a PORT line cut after 9 bytes and ending inside the next one, held
``in_ready`` low in 2,608 cycles on commit de7f5d1 (2,617 on commits 0b8c6c8
and bc2d4cb), where the carry cost of the specification (Context and carry)
allows 2,272 for its 480 trims and 448 takes. A take there waits until the
tail copy of the segment before has left the three stages behind steering
before its read starts, and costs about one cycle more than the stated four.

The reference model differs from the RTL where no case reaches. A malformed
SYN without ACK of more than one beat with a data offset of 5 or more resets
both context entries in the RTL and changes nothing in the model. The model does
not scan a segment cut short by a new first beat, which the specification
scans up to the cut, and the cut segments of the carry run hold no line end,
so no case compares the fields before a cut. A SIP segment
that starts inside a line (state 1) with the rest of a start line and then
that message's headers and body is taken by the RTL as a message that is not
rewritten, so its fields get binding requests and count in
``FIELDS_UNCHANGED``, and the entry is left at state 2. The model finds no message there and leaves
state 0. A scratch case (``hello``, then an INVITE with Via, Contact, ``c=``
and ``m=``, on one flow) gave four requests and counts on the RTL of commit
f826b9b and on this one, and random scratch traffic then also differed in the
state that such a segment hands on. No run holds such a segment. The model
refuses binding latencies near the time-out, so a response late by one cycle
is not tested. Fields of later SIP messages past the segment's field limit count in
FIELDS_OVER_LIMIT in the RTL and in FIELDS_UNCHANGED in the model (scratch
runs, not a case), and the lanes take ``m= 1`` as a media field without a
media name. The reference
model's resend rule does not move the next sequence number on a resend and
sets it on a SYN, where the shared record rows of the specification keep a
valid bit. No present
case changes with either.

The lanes count one body end a beat down from a Content-Length value, and
find a second one from a blank line. A message that starts behind a body end
in the same beat has no room there for a Content-Length line and its blank
line, which take 18 bytes at least, so when its blank line lies in the beat
its body is empty and ends there. The sip run holds such messages behind
body ends at every lane of a beat (flows 500 to 533), and the lines behind
them lie in no message.

A SIP segment in which a message ends and lines without a start line follow,
the last of them ending with its LF, hands on state 2 in the RTL and state 0
in the model. A next segment without a line end then keeps state 2 in the
RTL and leaves state 1 in the model, so a third segment's first line is read
as a start line by the RTL only, and its fields get binding requests. A
scratch case (``f3more``, not committed) shows it with the line end at every
lane, and no run holds such a segment.

A SIP segment whose last beat holds the end of a Content-Length field held
ingress while the value converted up to commit 39784bb. The sip run's third
window holds 700 such messages, and on the RTL of commit 5dd6004 it is held
for 1,977 cycles in 10,042 beats (run tb-cl-a0, and the same on B1 in run
tb-cl-b1), three cycles behind each segment whose Content-Length field ends
in its last beat and two behind each of the others. The present RTL holds it
for none (run bench-f3, and b1bench-f3 on B1). The window check of the sip run
counts held cycles only while the source keeps ``in_valid`` high from one
segment to the next, as it does in every window today, so a hold during a
source gap would go unseen.

The Content-Length value reaches its descriptor two cycles after the segment
closes at the latest, also when the descriptor is already in the delta unit's
register, and the delta unit first reads it a cycle after it takes the
descriptor (specification, Pipeline). A segment with a rewritten
Content-Length therefore leaves 14 cycles after its last beat, wherever the
field ends. A scratch stimulus outside the repository (run cl-lanes-f3) sent
1,008 SIP segments, each alone after the one before had left, with 0 to 6
idle cycles before it and the NAT answering in 1 to 3 cycles:

.. list-table::
   :header-rows: 1

   * - Segments
     - Count
     - Latency (cycles)
   * - ``Content-Length: 0`` last, with no field, a Via field, or a Via and a
       Contact field, the CR behind the value at each lane 0 to 15
     - 64
     - 14
   * - The same with bodies of 0 to 30 bytes and the compact form ``l:``
     - 768
     - 14
   * - Values that do not convert (``1a``, six or more digits, a space before
       the CR, none), a second Content-Length, or a Content-Length of a
       second message, each ending at every lane near the segment's end
     - 176
     - 13 or 14

The three groups pass through the delta unit's late take of the value
(``held_cl_due``) 18, 108 and 30 times, and in the third the digit check
clears ``cl_valid`` 39 times as the value arrives in the dispatch's output
register or the delta unit's register. No bench run does either, because its
SIP segments that close with their Content-Length are sent back to back, and
their descriptors wait in the dispatch while the value arrives. Scratch
builds without the late take, or without the value on ``sd`` in that cycle,
fail the first group on the checksum, and one that issues a Content-Length
segment without waiting for its split point fails the delta unit's assertion
that no segment issues while its value is due.

The sip run reaches the two parts of the later blank line and value choice
that stage C takes from start lines behind a body end (``late_first``) and
from the blank lines before the value (``value_later``). A scratch build
with ``late_first`` held at 0 fails sip on flows 384 to 391, and one
without the blank-line test of ``value_later`` fails on flows 440 to 451,
both on the lanes' assertions and, with the assertions taken out, on
unexpected binding requests and ``FIELDS_UNCHANGED``. Both passed the sip
run before these cases (runs/tb18.rst).

The carry's bad-field flag (``rb_q_bad`` in stage D of the scanner) only
forces the carried record's length to 24, and stage E loads the same test
into the length of the held record (``e_held``) in the same cycle, because
every carry comes with ``d_go``.
The flag is read only in the cycle after the carry, when that record is
still in ``e_cand``. Held at 0 it therefore changes no output for any
input, and a scratch build of it passes carry, ftp, workload, dense and
backpressure. Loaded with 1, with ``h_bad_now`` alone or with ``d_bad``
alone it can force a good record, and each fails carry.

SIP headers whose Content-Length field ends in one beat between a Via and a
Contact field of one byte each, in a message whose ``c=`` grows, have no bench
case. The RTL of commit 579ce75 took no Content-Length there and wrote the old
value, and a scratch case of four such messages passes on the RTL that takes
crowded beats in passes.

A trial RTL with a parse verdict formed in the scanner (runs/fail12.rst)
dropped a failing FTP record as the dispatch takes it, so that the finalize
does not wait for its converter. It gave 14 cycles on the cases without the
last segment and 19 with it, because it drops a failing record only when it
is the first of its beat. It placed at -152.4 ps (run place-integ12) and is not
merged.

A segment whose last summary is that of a field that does not parse can leave
more than 14 cycles after its last beat. The parser rejects a field with a
character or mark that its kind never takes in its first step, and the
converter sends its summary from that report. The rest of the wait lies in the
front and the finalize. The record reaches its converter 8 cycles after the
field's last beat is accepted, the dispatch holds the descriptor until the
converter has taken it, and the finalize issues two cycles after it takes the
last summary. Such a segment meets the bound once 64 bytes or more follow the
field.

A field that fails on a number out of range or on the count of its numbers
fails only when the parser reaches that number, and its segment leaves up to
four cycles later. A scratch copy of the bench that prints each latency gave
these on the cases of commit 481c724:

.. list-table::
   :header-rows: 1

   * - Field
     - 0 bytes after
     - 16 bytes after
     - 48 bytes after
   * - A letter or a mark (``1a``, ``1x``, ``:`` in EPRT)
     - 18
     - 17
     - 15
   * - PORT address octet 256, PORT with five numbers
     - 21
     - 20
     - 18
   * - PORT port byte 256, PORT with seven numbers, 227 number 300, EPRT
       port 65536
     - 22
     - 21
     - 19

The ftp run measured all of these segments (``parse_fail_latency_cycles``, 22
in the clean-clone ``.ci/run`` of commit 0b49013). Segments with 64 or more bytes after a field of the second
kind are not in the bench, so the length after which the bound holds for them
is not measured.

The carry run reaches the scanner's hold of a carried done record whose line
does not end at the first payload beat (``done_hold``) seven times. Two holds
come from 227 replies whose record is read from the slot behind a SIP segment.
The other five come from the carried 227 and 229 replies whose line runs on
past the first payload beat, and three of these take the record straight from
the scanner (a probe in a scratch build printed each one). Scratch builds that
drop ``done_hold`` from the load of the held record (``h_q``) or from its valid
flag (``h_valid``) fail carry. A scratch fault that drops ``done_load`` from
``h_hint`` still passes, and no input can make it fail. A done record is held
only in a beat without an LF, and in an FTP beat without an LF the lanes flag
both field ends as open (``c_end_open``), also when no field ends in the beat.
The other term of ``h_hint`` therefore opens the gate in that cycle. The same
probe saw ``c_end_open`` set for both ends and ``c_valid`` high at all seven
holds.

The scanner's registered tail sum (``c_tail_sum``), which the dispatch's
spliced sums take in place of the record mux, is held equal to the record that
stage D reads only by an assertion in the RTL, which fires on no case of the
bench runs. The assertion assumes that the lookup record does not change
between stages C and D.

No case fills the flow unit's context queue, because no input can (the
argument is under Mutants). A lost reset of the flow unit's write buffer in
the form that takes its next value is caught only from an all-ones start,
since the bench starts from zeros.

The boundary test across sequence wrap and B1's carry-overflow status bit are
covered by B1's own bench, a patched copy of this one with its own cases
(doc/eco_b1.rst, Testbench). The same-cycle rule of the status bit is held by
an assertion in B1's RTL, since the ports cannot show that cycle. The shortest field lines are
shorter than 18 bytes for the 229 reply and SDP media (``229 (|||1|)`` is 13
bytes), so more than four fields can start in 64 bytes. The ftp run checks the
result of such a segment but not its rate. The change field's 12-bit limit
(which 16 fields of at most 12 bytes of growth cannot reach) is not exercised.

Carries are not free at egress. Egress runs at the ingress rate and cannot
make up a cycle that the re-serializer spends on a tail copy or waits for a
tail, so sustained carries hold ``in_ready`` (specification, Context and
carry). The dense run's window therefore carries only two tails. The carry
run has two back-to-back windows that allow the stated cost and no more. In
the first, 30% of 550 segments end inside a PORT line, and ``in_ready`` is
low for 159 cycles against the 875 allowed. In the second, every one of 120
segments ends inside a 227 reply with a tail of 24 to 56 bytes, and
``in_ready`` is low for 335 cycles against 600 (both fn-claim17). The
workload run's measured window follows the mixed groups and their 24
back-to-back carries without a gap, and it gives 16.000 bytes a cycle with
no held cycle (fn-claim17).

The tail copy takes one pass for each 16 bytes of the tail or part of them.
Those passes take the egress cycles of the bytes that the trimmed segment no
longer sends, so a trim costs at most one cycle, whatever its tail, and the
take then sends the tail's bytes. The read of a taken tail is made while the
segment ahead is steered, and it costs cycles only behind a segment that is
too short to cover it. No bench window has trims without takes. Scratch
windows of 120 trims without a take, on the RTL of commit 511eb14, held
``in_ready`` for no cycle with tails of up to 64 bytes in segments of 60 to
570 bytes, and for at most 70 cycles of the 120 allowed where each segment's
whole payload was its tail, and longer tails held it no longer. Scratch
windows on the RTL of commit 511eb14, of 550 segments on 16 flows with 100 to
200 letters a filler line, held ``in_ready`` low for 1,264 cycles where every
segment ends inside a 227 reply with a tail of 24 to 56 bytes (550 trims and
518 takes allow 2,622), and for 36 cycles where 30% end inside a PORT line
(713 allowed). A scratch window of 600 segments in which every 227 reply is
cut in three, so that the middle segment is trimmed again and leaves with no
payload, held it for 1,539 cycles, where 410 trims, 390 takes and the old
tails of the 200 segments trimmed again allow about 2,270.

SYNs without ACK sent back to back, each on a flow that holds a slot in both
directions, freed only their own direction's slot on commit d822b8f, because
a later owner check in the carry unit replaced an earlier one before it had
read the slot's record. The carry run now ends with this case: flows 44 to 46
each hold a slot in both directions, three SYNs without ACK follow at line
rate, and the run reads the registers after a drain and again after a segment
in each direction of each flow. On d822b8f it failed at both reads
(``register CARRY_DROPS read 00000101 (pslverr 0), expected 00000104``). The
carry unit now keeps owner checks in a queue of four, each with its own slot
and owner, and the run passes.

The start sums of a beat's second trigger are checked in both sums that take
them. Scratch builds that take the first trigger's part instead, in the sum of
a field that starts and ends in one beat (``t_part_e[t]`` or ``t_part_o[t]`` as
index 0 in ``x_fsum``), fail sip on the eight-byte media lines and pass every
other run, because no FTP field line is short enough for two fields to end in
one beat. The same fault in the start sum that a capture engine keeps for a
field that ends in a later beat (``t_part_e[0]`` or ``t_part_o[0]`` for the
second trigger in ``t_nsum``) fails ftp, on the seven 13-byte 229 lines and on
the four pairs of 229 replies, and carry, on flows 60 to 63. A mutant of the
flow unit that drops the read of its registered context-queue room survived a
scratch run of the bench, because no run fills the four-entry context queue.
That is a coverage gap of the front, not yet closed.

The lowest-free tag check allows 16 cycles from a response at the pins to its
tag being free again, where the interface specification frees it from the
third cycle (Binding link). A tag that leaked for fewer cycles would pass.
