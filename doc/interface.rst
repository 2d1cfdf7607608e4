eslate-alg interface
====================

This is what chip integration and the testbench see of the block: its ports,
their protocols, the registers, and the outcome wherever two requests meet on
one address or resource. The function behind it is in the eslate-alg
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - south
     - main clock, 889 ps
   * - ``pclk``
     - in
     - 1
     - 
     - south
     - APB clock, 5 ns, asynchronous to clk
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - clk-domain reset, active low, at least 5 clk cycles
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - pclk-domain reset, active low, at least 4 pclk cycles
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - clk
     - west
     - ingress handshake
   * - ``in_data``
     - in
     - 128
     - clk
     - west
     - 16 segment bytes, byte 0 on bits 7 to 0
   * - ``in_sop``, ``in_eop``
     - in
     - 1, 1
     - clk
     - west
     - first and last beat of a segment
   * - ``in_bytes``
     - in
     - 4
     - clk
     - west
     - valid bytes in the last beat, minus one
   * - ``in_flow``, ``in_dir``, ``in_proto``
     - in
     - 10, 1, 1
     - clk
     - west
     - flow index, direction (0 from the originator), protocol (0 FTP, 1 SIP),
       held for the whole segment
   * - ``out_*``
     - 
     - 
     - clk
     - east
     - egress, the same set as ingress with the directions reversed
   * - ``bind_req_valid``, ``bind_req_ready``
     - out, in
     - 1, 1
     - clk
     - north
     - binding request handshake
   * - ``bind_req_tag``
     - out
     - 6
     - clk
     - north
     - request tag from a pool of 64
   * - ``bind_req_flow``, ``bind_req_dir``, ``bind_req_kind``
     - out
     - 10, 1, 3
     - clk
     - north
     - flow, direction and field kind code
   * - ``bind_req_addr``, ``bind_req_port``
     - out
     - 32, 16
     - clk
     - north
     - parsed address and port, 0 where the field has none
   * - ``bind_rsp_valid``
     - in
     - 1
     - clk
     - north
     - response strobe, no ready
   * - ``bind_rsp_tag``, ``bind_rsp_ok``
     - in
     - 6, 1
     - clk
     - north
     - tag of the request, and binding found
   * - ``bind_rsp_addr``, ``bind_rsp_port``
     - in
     - 32, 16
     - clk
     - north
     - external address and port
   * - ``pinhole_valid``, ``pinhole_ready``
     - out, in
     - 1, 1
     - clk
     - north
     - pinhole-create handshake
   * - ``pinhole_flow``, ``pinhole_dir``, ``pinhole_kind``
     - out
     - 10, 1, 3
     - clk
     - north
     - flow, direction and field kind
   * - ``pinhole_addr``, ``pinhole_port``
     - out
     - 32, 16
     - clk
     - north
     - external address and port of the new flow
   * - ``apb_*``
     - 
     - 
     - pclk
     - south
     - APB3 completer, 12-bit address, 32-bit data, with ``pready`` and
       ``pslverr``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - 
     - south
     - scan shift enable and test mode, both 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - clk, pclk
     - south
     - chain 7 is on pclk, chains 0 to 6 on clk

A transfer happens in every cycle in which valid and ready are both high.
``bind_req_*`` and ``pinhole_*`` keep their values while valid is high and ready
low, as egress does.
Every port is driven or captured by a flop at the block edge. The re-serializer's
egress registers hold through a select in their D path, so ``out_ready`` reaches
only flop D pins, and the ingress entries load from registered enables, so
``in_valid`` does too. The delta unit's pinhole message register loads through a
clock gate, so ``pinhole_ready`` also drives that gate's enable. ``out_data``
bytes past ``out_bytes`` in a last beat are zero.

Ingress and egress
------------------

A segment is a run of beats from one with ``in_sop`` to one with ``in_eop`` (a
one-beat segment has both). ``in_flow``, ``in_dir`` and ``in_proto`` are read at
the first beat. Every beat but the last is full. A beat without ``in_sop``
outside a segment is dropped and counted as a segment error. A first beat inside
a segment ends the open segment at the beat before it, as a malformed segment.

Segments leave in the order in which they arrived, each as one run of beats with
the same flow, direction and protocol. ``in_ready`` is low while the clk domain
is in reset and while it clears its tables after reset (256 cycles), and may
fall at any time for back-pressure. Egress holds every beat until it is taken.

Binding link
------------

Each request carries a tag that is not in use. The NAT mapping table answers
every request exactly once, in any order, with the same tag. A response whose
tag has no request waiting (after a time-out, or from before a reset) is dropped
and counted as stale. A request that has waited longer than ``BIND_TIMEOUT``
cycles from its transfer leaves its field unchanged, and its tag stays parked
until its response arrives, so a tag is never given out again while a response
can still come. After ``rst_n`` rises the engine sends no request for 1,024
cycles. The NAT table must answer every request within that time, so that no
response from before a reset can meet a new tag.

A response is in time when it arrives at most ``BIND_TIMEOUT`` cycles after its
request's transfer, each request keeping the deadline set at its own transfer.
A response that arrives later is late, also while its converter has not yet
expired the record because it expires a lower one first.
``BIND_FAILS`` counts only responses that were in time. A late response counts
once in ``BIND_TIMEOUTS`` (for its request) and once in ``STALE_RESPONSES``. A
request takes the lowest tag free when it enters the two-entry request queue, a
tag counting as free from the third cycle after its response arrives, and the
converters are served in turn. A
write to ``BIND_TIMEOUT`` applies to requests transferred from the third cycle
after it takes effect.

Pinhole
-------

Messages leave in field order, one for each rewritten field of the kinds PORT,
EPRT, 227, 229 and SDP media. The queue holds 8 messages (4P at P = 2). A
message takes its entry with the summary of its rewritten field and keeps it
until it is sent, or dropped at its segment's finalize. When the queue is full,
the summary of the next such field waits, and with it its segment's finalize and
the summaries behind it, so ingress eventually stops. Nothing is dropped.

Registers
---------

All registers are 32 bits, in the clk domain, reached through the APB bridge.
An access takes at least four pclk cycles, because the request and the
acknowledge each pass a synchronizer. From about four clk and two pclk cycles
after ``rst_n`` falls until about 36 clk and two pclk cycles after it rises, an
access completes in three pclk cycles with ``pslverr``, because the bridge then
answers it on the pclk side.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - RO
     - 0x414C4701
     - block identifier
   * - 0x004
     - STATUS
     - RO
     - 0x1 after the clear
     - bit 0 tables cleared. In revision B1, bit 1 is set by a carry overflow
       and cleared by any write to STATUS
   * - 0x008
     - BIND_TIMEOUT
     - RW
     - 0x400
     - bits 15 to 0, binding time-out in clk cycles, 0 for none. Bits 31 to 16
       ignore writes and read zero
   * - 0x00C
     - CARRY_AGE
     - RW
     - 0x100
     - bits 15 to 0, carry age unit, 0 for none. Bits 31 to 16 ignore writes
       and read zero. A slot is dropped between 2
       and 3 times ``CARRY_AGE`` x 64 cycles after it was written, and up
       to two cycles later for each other slot that ages out at the same
       step, because aged slots are dropped one every two cycles
   * - 0x040
     - SEGMENTS
     - RO
     - 0
     - segments sent
   * - 0x044
     - FIELDS_REWRITTEN
     - RO
     - 0
     - fields whose text was replaced
   * - 0x048
     - FIELDS_UNCHANGED
     - RO
     - 0
     - fields left as they were (parse error, binding failed or timed out,
       delta overflow, SIP message not rewritten, field in the first 4,096
       bytes of an oversize segment, field before the cut of a segment cut
       short)
   * - 0x04C
     - FIELDS_OVER_LIMIT
     - RO
     - 0
     - fields past the 4P limit of their segment (8 fields at P = 2)
   * - 0x050
     - BIND_FAILS
     - RO
     - 0
     - responses with ``bind_rsp_ok`` low
   * - 0x054
     - BIND_TIMEOUTS
     - RO
     - 0
     - requests that timed out
   * - 0x058
     - STALE_RESPONSES
     - RO
     - 0
     - responses with no request waiting
   * - 0x05C
     - CARRY_OVERFLOWS
     - RO
     - 0
     - carries not made for want of a free slot
   * - 0x060
     - CARRY_DROPS
     - RO
     - 0
     - slots dropped unused
   * - 0x064
     - DELTA_OVERFLOWS
     - RO
     - 0
     - segments left unedited because the delta would overflow
   * - 0x068
     - SEGMENT_ERRORS
     - RO
     - 0
     - malformed and oversize segments and stray beats
   * - 0x06C
     - SIP_UNSUPPORTED
     - RO
     - 0
     - SIP messages not rewritten because they span segments (a Content-Length
       value that is not one to five digits counts as spanning) or follow the
       first in a segment

Counters wrap at 2^32, and a read is exact up to the increments of the last two
cycles. Writes to read-only registers are ignored without error, and a write
returns read data zero. Addresses that are not word-aligned are unmapped.
An access to any other address completes with ``pslverr`` high, reads zero and
changes nothing. An access while the clk domain is in reset or clearing its
tables completes with ``pslverr`` high, reads zero and changes nothing.

Resets and the APB bridge
-------------------------

An APB access crosses to clk as a four-phase handshake of one request and one
acknowledge. The outcome of a reset of either side in each phase of that
handshake is given below. No case deadlocks, performs an access twice, or
performs one after the pclk side gave up on it, with clk at its period of 889
ps. (With clk much slower than pclk, 5 ns or more, a pclk reset alone could let
the next access take the acknowledge of the abandoned one. That ratio is outside
this block's operation.)

.. list-table::
   :header-rows: 1

   * - Reset arrives
     - rst_n (clk side)
     - presetn (pclk side)
   * - No access, or before the request
     - Every access until the clear ends completes with ``pslverr`` and reads
       zero.
     - The access is abandoned, nothing is sent.
   * - Request up, not yet taken by clk
     - The pclk side sees the clk side not ready and completes with
       ``pslverr``. The access is not performed.
     - The request falls. The clk side may still take it and performs it once.
       The APB completion is lost.
   * - Access performed, acknowledge not yet seen by pclk
     - ``pslverr``, or an ordinary completion where ready and the acknowledge
       reach pclk together. A write made just before the reset is undone by it.
     - Performed once, completion lost. The acknowledge falls when the clk side
       sees the request low.
   * - After the reset
     - The clk side takes no request until it has seen the request low.
     - The pclk side raises no request until the acknowledge is low, and the
       first access then completes normally.
   * - Both resets together
     - The access is abandoned, and any effect is undone by the clk reset. The
       first access then completes with ``pslverr`` until the clear ends.
     - 

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two segments of one flow and direction back to back
     - The second takes the first one's scanner end state and carry directly,
       and reads the flow entry after the first one's write, through the write
       buffer. Both leave in order with the right sequence numbers.
   * - Two flows on one context row (flows 8 and 9)
     - Each segment writes the whole row once at its end, with every write
       made to that row since its read merged in, so neither entry is lost.
   * - Two edits in one output beat
     - Both are spliced in the same beat. A beat that needs a third edit, or
       bytes not yet read, waits a cycle.
   * - APB access while clk is in reset or clearing
     - Completes with ``pslverr`` high, no effect.
   * - A response for a parked (timed-out) tag
     - Frees the tag, changes no text, and is counted as stale.
   * - Full pinhole queue
     - The summary of the next rewritten pinhole field waits, and so does its
       segment's finalize. Nothing is dropped.
   * - A write to STATUS in the cycle of a carry overflow (B1)
     - The bit is set: the set wins over the clear.
   * - A counter read in the cycle of its increment
     - Returns the value before or after the increment; the order is free.
