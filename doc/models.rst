Protocol models
===============

Two Murphi models check the rules of the flow entry and the read-modify-write
pipeline that serves it, ahead of the RTL of ``alg_flow`` and ``alg_delta``.
``flow_entry.m`` follows one flow at the level of its messages: a client, the
engine, a lossy path to a server and the server's replies coming back through
the engine. ``rmw_pipeline.m`` follows the flow unit and the delta unit cycle
by cycle, with the context macro, the flow-table banks, the write buffer and
the finalize queue. ``make model`` (``make -C murphi model``) builds each run
with rumur (Debian package ``rumur``), compiles it with ``cc -O2 -mcx16`` and
runs it on two threads with a limit of 300 s. A run either passes or must end
with one named error, and the target fails on any other outcome, on a time-out
or when rumur is missing. It is not part of CI.

Every figure below comes from one ``make -C murphi model`` run with rumur
2025.02.02 on two threads, on a machine shared with a layout run. The run took
15 min 20 s in all, generation and compilation included.

Flow-entry model
----------------

The client sends direction 0 of one flow. It opens with a SYN, sends a fixed
stream of three segments and closes with a FIN, or aborts with an RST at any
point. It resends its SYN, its FIN and any segment that is not fully
acknowledged, at any time. A resend starts at the first unacknowledged byte of
the segment and may take the next segment along with it, as stacks that
collapse segments on retransmission do. The engine applies the rules to each
segment in one step. Two lossy FIFO channels of two messages each carry
segments to the server and replies back through the engine. The server takes
bytes in order, drops a segment that leaves a gap, acknowledges cumulatively
and resends its SYN-ACK and FIN-ACK. Direction 1 carries the SYN-ACK, the ACKs
and the FIN-ACK. Its half of the entry stays zero, because under these rules
the two halves never read each other's fields.

The stream holds three lines, and each field changes length by one byte,
either way, which the start state chooses:

======  ============  =====================================
Bytes   Line          Segments
======  ============  =====================================
0-1     field line    first segment, edited whole
2       plain line    second segment, with byte 3
3-4     field line    carried from the second to the third
======  ============  =====================================

The carry pool has one slot. Rules for the other flows can take and free it at
any time, so the no-free-slot path is reached, and the age can drop a held slot
at any time.

=====================  ==================================================
Size                   Value in the model
=====================  ==================================================
Sequence space         16 numbers, boundary test built from a 3-bit low
                       compare and a top-bit select, as in the RTL
delta_after            -2 to 1, so two growing edits overflow it
change                 -1 to 1
Initial sequence       1 to 6 for A0 (no wrap), 0 to 15 for B1
Channels               two messages each way
Segments               1 or 2 bytes, resends of up to 3 bytes
=====================  ==================================================

The checks are these:

- Data. The server's stream is the client's stream with each line either
  rewritten or left whole, in order, with nothing missing or doubled, and the
  FIN is taken only at its end.
- Numbers. A resent byte goes out at the number of its first copy, and the
  engine never puts two different bytes at one number. The second check stands
  for a server that keeps out-of-order data and may keep either copy.
- Acknowledgments. The client never sees an acknowledgment of data it has not
  sent or of bytes the server does not hold. A late SYN-ACK reaches it with the
  acknowledgment number of the SYN.
- Messages. Each side treats a message that its state does not expect as an
  error (a SYN on an open connection, data before the SYN, an ACK before the
  SYN-ACK, a FIN-ACK before the FIN).
- Slots. The context entry points to the slot exactly when the flow owns it,
  and a slot is freed only by its owner.
- Progress. From every state the connection can still close with every byte
  delivered, or end with an RST (liveness).

Covers in the main runs confirm that each path is reached: a tail taken,
dropped by another segment, aged out and freed by a FIN or RST, no free slot, a
change not made for overflow, a retransmission rewritten before the boundary, a
late SYN-ACK after an edit, a reset and a full close.

Besides the rules of the specification, the model applies two rules that its
counterexamples call for (see below). A segment at or before the boundary is
scanned from a line start. A resent segment that lies after the boundary passes
unedited and untrimmed, which needs the sequence number after the last byte
that went out in each direction. The main runs exclude the two known weaknesses:
the client sends no segment that ends a field line while an edited line is
unacknowledged (case a), and after a splice it resends the carried line only
whole (case b).

The planned entry of the specification (Flow entry) is modelled by the
constant ``TWO_BOUNDARIES``. The half then keeps the older boundary and its
change, a new edit after the boundary moves the boundary and its change there,
and a number or acknowledgment before the older boundary also takes off the
older change. The runs ``flow_planned_a0`` and ``flow_planned_b1`` apply it to
the sender of the main runs without the case a limit, with every check on, and
pass. Their covers show sequence numbers and acknowledgments before the older
boundary. The stream has two field lines, so these runs cannot show a third
edit in flight, and case b stays excluded. ``flow_case_a`` and
``flow_case_a_ack`` are the same sender with one boundary.

The shared record rows that the specification weighs for these values (Flow
entry, Retransmissions) are modelled by the constant ``RECORDS`` together with
``TWO_BOUNDARIES``. The older boundary, its change and the next sequence
number then count only while the flow holds its record. A SYN clears the
record, and a new segment takes it when it starts inside a line or drops a
slot, records an edit, would overflow, is trimmed, or ends inside a field line
with no free slot. Without the record the engine applies the rules of the
128-bit entry, with no resend test, no line-start scan before the boundary and
one boundary. At an edit the older boundary comes from the entry, whether the
record was held before or not. ``flow_record_a0`` and ``flow_record_b1`` give
the sender of the ``flow_planned_*`` runs the record and pass with the same
state counts as those runs, because the first segment always records an edit,
so the flow holds its record from its first data on. ``RECORD_EVICTION`` adds
a rule by which another flow takes the record at any time, which clears those
fields. With ``QUIET_EVICTION`` the rule fires only while both channels are
empty and the receiver holds every byte that was sent, and
``flow_record_quiet`` passes with it. Without that limit
``flow_record_evicted`` ends with an error (see Counterexamples).

The record runs leave out the widths of the record's fields, the 20-bit
limit between the two boundaries, the eight flows that share a record row
(the eviction rule stands for them), and the cycles of the record's read and
write. The
engine takes each segment in one step, so a flag read before an earlier
segment's write reaches the record is not modelled. The pipeline model has the
record's read, the copy that travels to the finalize and the record writes
(see Pipeline model).

The model leaves out data and edits in direction 1, more than one field in a
segment, lines longer than two bytes, the limit of 4P fields a segment, binding
failures and time-outs, SIP and Content-Length, reordering in the network, and
a server that keeps out-of-order segments (the numbers check stands in for it).

Pipeline model
--------------

Each rule of the pipeline model is one clock cycle, in which the environment
gives a first beat, a last beat or neither, and perhaps one binding response.
Segments have at least two beats, because a TCP header fills more than one
beat, and may have idle cycles between them. Two flows share context row 2.
The row holds flow 8 in both directions and flow 9 in direction 0, and flows 8
and 9 sit in flow-table banks 0 and 1. Each segment either leaves its flow
entry alone, changes it, or is a SYN that clears it and both context entries of
its flow. Table values are one bit an entry, and every segment changes the
value of its context entry.

===========  =================================================================
Cycle        Step
===========  =================================================================
t            First beat. The context read of the row has the port.
t+1          Read data. The kept copy takes the row and any row write
             performed in this cycle.
t_l          Last beat.
t_l+3        Scanner end state ready, descriptor in the finalize queue.
from t_l+4   Row write, in segment order, in the first cycle without a read.
c            Flow-table read at the head of the queue, once its bindings are
             in, at least two cycles after the last read and not in a cycle
             that writes the same bank.
c+2          Read data, replaced by the write buffer when it holds the same
             flow, then compute.
c+3          Write to the bank and to the write buffer.
===========  =================================================================

A kept copy takes every row write performed after its read, up to its own
write. A segment takes its start state from the scanner when an earlier
segment that writes its context entry is still in flight, that is, has not
written its row before the read. Such a segment is one of the same flow and
direction or, by the rule adopted below, a SYN of the same flow.

The checks are that every flow-table read, after the bypass, sees every earlier
update of its flow, that a row write carries the latest value of every entry it
does not own, that the scanner starts each segment from its predecessor's end
state, that the idle tables hold every update, that finalize follows segment
order, that at most one row write waits for the port, and, in the run with
two segments, that the pipeline can always drain (liveness). Covers confirm
that the bypass supplies a value the bank read missed, that a read waits for a
write to its bank, that read data meets a row write, that a head waits for its
binding with a later segment of its flow queued, and that both kinds of
forwarding occur.

With the constant ``RECORDS`` the model also has the shared record rows that
the specification weighs (Flow entry, Retransmissions). Each state
macro holds one record row, which flows 8 and 9 share, as two flows with equal
index bits 6 to 0 would. Direction 0 uses the first macro and direction 1 the
second, and a record is a valid bit, a tag and a one-bit value. In the cycle
after a first beat both macros are read at that row (the carry lookup), and
the data returns a cycle later into a copy that the segment keeps, together
with any record write of that cycle. The copy takes every later record write
up to the segment's finalize, which computes the new rows from it: a segment
that changes its entry takes the record of its direction, one that holds its
record moves its value, and a SYN clears the rows that its flow holds. Record
writes wait for a cycle without a lookup, in segment order for each macro, and
a segment leaves the queue only after its record writes. The checks add that
every finalize sees the latest records and that the idle rows hold every
update, and covers confirm that read data meets a record write and that a
record is taken from the other flow. ``pipe_record_two`` (with the liveness
check) and ``pipe_record_reverse`` (with flow 8's direction 1, so that a SYN
clears rows in both macros) pass. The record runs leave out the state-record
writes of trimmed segments, the owner checks of SYNs, the second read of a
segment whose context entry holds a slot, and the hold of a first beat while
writes wait. They show that the kept copy is right, not that records keep line
rate, which rests on the access count in the specification. In a trial run the
reverse entry with the liveness check finished its 8.4 million states in about
175 s and was still proving liveness at 300 s.

The model leaves out the carry buffer and slot records, the other five entries
of the row, bank conflicts between two flows of one bank, the field-record
pool, egress and the table clear after reset. The run with three segments in
flight leaves out flow 8's direction 1 and the liveness check, and the run with
two segments has both. In trial runs at three segments, the model with
direction 1 was still exploring at 300 s (14.7 million states), and without it
the exploration ended at 4.65 million states in 129 s but the liveness proof
was unfinished at 300 s.

Results
-------

The seconds are the verifier's own run time, without generation and
compilation. A failing run stops at its first error, and with two threads the
states explored before it vary from run to run.

============================  =======  ==========  ==========  =======
Run                           Outcome  States      Rules       Seconds
============================  =======  ==========  ==========  =======
flow_a0                       pass     527,664     3,660,936   8.8
flow_b1                       pass     1,407,104   9,762,496   24.1
flow_a0_no_change_term        pass     527,664     3,660,936   9.0
flow_planned_a0               pass     1,268,256   9,169,368   24.9
flow_planned_b1               pass     3,382,016   24,451,648  80.0
flow_record_a0                pass     1,268,256   9,169,368   24.9
flow_record_b1                pass     3,382,016   24,451,648  73.1
flow_record_quiet             pass     3,440,256   24,805,440  77.2
flow_record_evicted           error    52,270      164,478     0.2
flow_a0_wrap                  error    2,692       7,248       0.0
flow_case_a                   error    157,923     503,430     0.8
flow_case_a_ack               error    39,836      124,146     0.2
flow_case_b                   error    297,556     1,228,704   1.6
flow_case_b_selective         error    171,447     659,705     1.3
flow_case_c                   error    38,467      119,936     0.2
flow_case_d                   error    1,532       3,668       0.0
flow_rescan_off               error    20,192      64,012      0.1
flow_resent_edited            error    109,525     380,429     0.7
flow_resend_keeps_next        error    583,302     2,685,442   4.5
pipe_three                    pass     4,654,316   16,070,880  110.0
pipe_two_reverse              pass     746,096     1,987,220   30.3
pipe_record_two               pass     630,592     1,626,224   32.4
pipe_record_reverse           pass     8,390,744   22,328,136  153.5
pipe_no_bypass                error    7,135       15,492      0.1
pipe_gap_one                  error    7,185       14,635      0.1
pipe_overtake                 error    10,022      20,529      0.1
pipe_no_capture_merge         error    4,265       8,176       0.1
pipe_no_merge                 error    4,280       8,656       0.1
pipe_no_forward               error    2,372       4,796       0.0
pipe_no_syn_forward           error    35,017      73,697      0.4
pipe_record_no_capture_merge  error    46,065      101,922     0.6
pipe_record_no_merge          error    9,420       19,657      0.1
============================  =======  ==========  ==========  =======

The ``pipe_no_*``, ``pipe_gap_one``, ``pipe_overtake`` and
``pipe_record_no_*`` runs each take one rule out of the pipeline (the bypass,
the two-cycle read spacing, in-order issue, the merge at read data, the merge
of later writes, same-entry forwarding, SYN forwarding, and the two merges of
record writes into the kept copy) and show that the checks catch its loss. All
run with two segments.

Counterexamples
---------------

Traces are given in the model's numbers: initial sequence number 0, so byte
*n* of the stream has sequence number *n* + 1, and F', L' are the rewritten
field lines.

Case a, two edited segments in flight (``flow_case_a``, known weakness). The
first line grows to three bytes at 1-3 (boundary 2, delta 1). The second
segment goes out as byte 2 at 4, with its field head held. The third segment
takes the head and shrinks the carried line, which sets boundary 5, delta 0,
change -1. The copy of byte 2 is lost, and the client resends the first
segment before its ACK arrives. It lies before the boundary and goes out at
1 + (0 - (-1)) = 2 instead of 1, and the server, waiting at 4, takes the third
byte of F' where byte 2 of the stream belongs. The rule stands as a known
weakness. The specification must say that a segment or acknowledgment that lies
at or before the start of any edited segment other than the last gets the wrong
delta.

Case a, acknowledgment side (``flow_case_a_ack``). Both lines shrink. F' is
lost, the server takes byte 2, leaving a gap, and sends a duplicate ACK of 1.
That ACK reaches the engine after the splice has set boundary 5, delta -2,
change -1, and the engine turns it into 2, so the client takes byte 0 as
delivered, which the server never got. Shrinking edits turn a stale acknowledgment into data loss. This
belongs to case a and is kept with it.

Case b, carried line resent in pieces (``flow_case_b``, known weakness, client
resending go-back-N). Both lines shrink. Byte 2 reaches the server, and the
spliced L' goes out at 3 (boundary 5, delta -2, change -1) and is lost. Another
flow holds the slot. The client resends bytes 2-3 from its first
unacknowledged byte, which pass untrimmed, and byte 3 goes out raw at 3 where
L' was sent. The server takes it as the raw start of the line and acknowledges
4, which comes back as 6 (after the boundary), so the client never resends
byte 4. The same loss follows when the head is resent twice with the slot free
(trimmed once, passed raw the second time). With selective resends
(``flow_case_b_selective``), the client resends byte 4 alone after L' is lost,
and it goes out raw at 5 where the server expects the start of the line. The
rule stands as a known weakness. The specification must say that after a
splice only a resend of the whole line keeps the stream.

Case c, late SYN-ACK (``flow_case_c``). With one edit in the entry, the main
runs reach a late SYN-ACK 71,808 times and it always carries the SYN's number,
so the rule holds. With two edits in flight, a SYN-ACK that the server resent
before it saw any data arrives after the first line grew and the carried line
shrank (boundary 5, delta 0, change -1), and its acknowledgment of 1 reaches
the client as 0. A host drops such a SYN-ACK on its
sequence test and ignores its acknowledgment number, so nothing is lost, but
the testbench must not expect the SYN's number there. The rule that a SYN with
ACK changes nothing in the entry holds.

Case d, B1 after a SYN (``flow_case_d``). The SYN with sequence number 8 clears
the entry to boundary 0 and change 0. Without the ``change = 0`` term, the B1
test finds 9 not after 0 (more than half the space away), so the first line is rewritten
to three bytes at 9-11 but the entry keeps delta 0, and the next segment goes
out at 11 over the rewritten line. With the term, B1 holds on every initial
sequence number. A0 gives the same results with or without the term
(``flow_a0_no_change_term``), so no A0 test can show it missing. The
specification must require the term in A0's RTL, outside the part that B1
changes.

A0 across the wrap (``flow_a0_wrap``). With initial sequence number 13 the
first line grows to three bytes at 14-0 (boundary 15). The unsigned test finds
0 not after 15, so byte 2 goes out at 0 + (1 - 1) = 0, over the rewritten line.
This is the A0 fault that B1 removes, and the A0 runs keep away from the wrap.

Retransmission scanned with a stale context (``flow_rescan_off``). The first
line shrinks to one byte at 1, the second segment goes out as byte 2 with its
head held, and the slot ages out, which leaves the context mid-line. The client
resends the first segment, the scanner takes it as the rest of a line, and it
goes out raw at 1-2 where F' was sent. The rule taken from this is that a
segment at or before the boundary is scanned from a line start, whatever the
context entry holds. It needs no storage, and the main runs apply it.

Retransmission rewritten late (``flow_resent_edited``). Another flow holds the
slot, so the second segment goes out untrimmed and the carried line passes raw
in two pieces. The client then resends bytes 2-4 in one segment. The scanner
now sees the whole line after the boundary, rewrites it, and writes boundary 4,
delta -2, change -1, so L' goes out at 3 over the raw byte 3 and every later
number moves. The same follows after an age or a dropped slot, and by reasoning
after a binding that failed or timed out on the first copy only. The rule
taken from this is that a segment that starts before the end of the last new
segment of its direction, and lies after the boundary, passes unedited and
untrimmed. The engine must keep that sequence number for each direction, which
the 128-bit flow entry has no room for. The main runs apply the rule. Without
the storage, the specification must list this as a third weakness.

Resend that sends new bytes (``flow_resend_keeps_next``). The next sequence
number counts only the bytes that went out, so that a segment which starts at
a held tail's start is new and can be edited whole. Then a resend must move
the number too. The first line grows to three bytes at 2-4 (boundary 3, delta
1), and the second segment goes out as byte 2 at 5 with byte 3 held, so the
number is 5. The client resends the second segment, which lies after the
boundary and passes raw, and its byte 3 goes out at 6 for the first time. If
the number stays at 5, the carried line resent from byte 3 is taken as new and
rewritten over that raw byte. The rule taken from this is that every segment
moves the number to the end of the bytes it sends when that lies past it.

Record lost (``flow_record_evicted``). The first line shrinks to one byte at
1 (boundary 2), which takes the record, and the second segment goes out as
byte 2 with its head held. The slot ages out, which leaves the context entry
mid-line, and another flow takes the record. The client resends the first
segment. Without the record it is not known to lie before the boundary, so
the scanner takes it as the rest of a line and it goes out raw at 1 where F'
was sent. This is the trace of ``flow_rescan_off``, reached by losing the
record instead of the rule. A lost record brings back the faults of the
128-bit entry for its flow until the flow's next record event, and the
specification gives the load at which records are lost. In
``flow_record_quiet`` the record is lost only while nothing is in flight, and
every check holds.

Record write after the lookup (``pipe_record_no_merge``). A segment of flow 8,
direction 0, changes its entry and takes the record at its finalize. A second
segment of flow 8 had read the record row in its lookup cycle before that
write reached the macro, and without the merge of later writes it is
finalized with the row as it was. ``pipe_record_no_capture_merge`` fails in
the same way on a write in the cycle in which the read data returns. The kept
copy therefore takes the record write of its capture cycle and every later
one, as the context row's copy does.

SYN and the other direction (``pipe_no_syn_forward``). A segment of flow 8,
direction 1 sets its context entry. A SYN of flow 8 follows, and a direction 1
segment of flow 8 starts two cycles after the SYN's last beat. Its read comes
before the SYN's row write, so it starts from the value the SYN clears. The
rule taken from this is that a segment also takes its start state from the
scanner when a SYN of its flow is still in flight. The main pipeline runs apply
it.

Decisions for the specification
-------------------------------

The rules did not settle the following, and the models apply them:

#. A segment without payload (a pure ACK) neither takes nor drops a carry slot
   and leaves the context entry unchanged. A FIN or RST without payload never
   takes a tail.
#. A segment that drops a slot because its sequence number is not the tail's
   end is scanned from a line start, not from the slot's state record.
#. A slot that ages out leaves the context entry mid-line, so the rest of that
   line passes unchanged.
#. A SYN without ACK frees a slot that either direction's context entry points
   to. After a FIN or RST frees a slot the entry is set to line start.
#. A trimmed segment whose whole payload is the tail goes out as a segment of
   zero length that keeps its acknowledgment.
#. The tail's range ends at the end of the trimmed segment. The segment that
   takes it is tested, translated and given its new boundary (s + 1) at the
   moved-back sequence number.
#. The acknowledgment test uses the other direction's half with the same
   ``change = 0`` term as the sequence test.
#. A segment at or before the boundary is scanned from a line start.
#. A resent segment after the boundary passes unedited and untrimmed, which
   needs the next sequence number of each direction. That number is the end
   of every byte that has gone out: a trimmed segment's bytes end where its
   tail starts, and a resend that sends bytes past the number moves it.
#. Overflow is tested on the new delta_after (20 bits) and on the change
   (12 bits). A segment that would overflow either passes unedited and is
   counted.
#. The context macro has one port, and a first beat's read takes it. A row
   write waits for the next cycle without a read, and writes go in segment
   order. With segments of at least two beats at most one write waits.
#. Context read data returns one cycle after the read. The kept copy takes the
   row write performed in that cycle and every later one until its own write,
   as whole rows.
#. A segment takes its start state from the scanner when an earlier segment
   still in flight writes its entry: one of its flow and direction, or a SYN
   of its flow. The latest such segment is the source.
#. Both directions of a flow lie in one context row, (flow mod 4) x 2 + dir,
   so a SYN clears both in its single row write.
#. Flow-table reads are at least two cycles apart and never in a cycle that
   writes the same bank. Data returns two cycles after the read, the write
   buffer holds the last write and replaces the read data when its flow
   matches, and the write follows one cycle after compute.
#. A segment that does not change its flow entry does not write it, and the
   write buffer keeps its value. A SYN is finalized through the same
   read-modify-write as an edit.
#. A segment shorter than two beats is malformed and does not use the context
   table.

Testbench cases
---------------

Each counterexample becomes a testbench case. The client is direction 0, its
SYN has sequence number 1000 and the server's 5000. A PORT line of 26 bytes
becomes 22 bytes (change -4), and one of 19 bytes becomes 22 (change +3). The
NAT model answers every request at once unless the case says otherwise.

==========  ==================================================================
Case        Input and expected output
==========  ==================================================================
stale       S1 seq 1001, 19 bytes, PORT, out seq 1001, 22 bytes. S2 seq 1020,
boundary    19 bytes, PORT, out seq 1023, 22 bytes. S1 again: out seq 1004,
            22 bytes (the known weakness; the correct number is 1001).
stale ack   S1 seq 1001 and S2 seq 1027, 26 bytes each, both rewritten to 22.
            After S2, a server ACK of 1001 goes out as 1005 (known weakness,
            4 bytes the server lacks).
carry       S1 seq 1001, 16 bytes (NOOP line, then 10 bytes of a 26-byte PORT
resent      line): out seq 1001, 6 bytes. S2 seq 1017, 16 bytes: out seq 1007,
alone       22 bytes. Then 1007, 10 bytes: out seq 1007, no payload. Again
            1007, 10 bytes: out seq 1007, the 10 bytes unchanged. Then 1017,
            16 bytes: out seq 1013 unchanged, and a server ACK of 1017 goes out
            as 1021 (known weakness).
carry       After S1 and S2 of the previous case, 1017, 16 bytes alone: out seq
follower    1013, 16 bytes unchanged, over the rewritten line (known weakness).
late        SYN 1000, SYN-ACK ack 1001. S1 1001 and S2 1027, 26 bytes each,
SYN-ACK     rewritten. A second SYN-ACK with ack 1001: out ack 1005, seq 5000,
            flow entry unchanged. With S1 alone before it: out ack 1001.
B1 after    SYN seq 0x90000000. S1 0x90000001, 19 bytes, PORT: out same seq,
SYN         22 bytes. S2 0x90000014, 10 bytes: out 0x90000017, on A0 and B1.
A0 wrap     SYN seq 0xFFFFFFF0. S1 0xFFFFFFF1, 19 bytes, PORT: out same seq,
            22 bytes. S2 0x00000004, 10 bytes: out 0x00000007 on B1 and
            0x00000004 on A0 (the A0 fault).
rescan      S1 1001, 26 bytes, rewritten. S2 1027, 16 bytes (NOOP, PORT head)
            with a short slot age so the slot ages out. S1 again: out seq
            1001, the same 22 bytes as the first copy. The rules as written
            send the 26 bytes unchanged at 1001.
record      S1 seq 1001 and S2 seq 1020, 19 bytes each, PORT, on flow 64,
lost        then an edited segment of flow 192, which has the same bits 6 to
            0. S1 again: out seq 1001, 22 bytes. A record row that flow 192
            takes from flow 64 gives 1004, as the 128-bit entry does.
record      As rescan, on flow 65, up to the age, then an edited segment of
lost,       flow 193. S1 again: out seq 1001, the same 22 bytes as its first
rescan      copy. A record row that flow 193 takes gives the 26 bytes
            unchanged, as the 128-bit entry does.
late edit   As rescan up to the age, then S3 1043, 16 bytes: out seq 1039,
            unchanged. Resent S2 and S3 (1027, 16, and 1043, 16): out seq 1023
            and 1039, all 32 bytes unchanged, entry unchanged. The rules as
            written give 1023 with 6 bytes, then 1029 with 22 rewritten bytes
            over the raw copy, and delta -8.
SYN,        Flow 8 direction 1 segment ending inside a plain line, a flow 8
reverse     SYN, then within three cycles of the SYN's last beat a flow 8
            direction 1 segment that begins with a 227 reply: the reply is
            rewritten.
==========  ==================================================================
