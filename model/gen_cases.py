#!/usr/bin/env python3
"""Writes the testbench's stimulus and expected-output files into tests/cases/."""

import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from alg_model import (ACK, CONTACT, EPRT, EPSV, FIELD_LIMIT, FIN, FTP, MASK32, PASV, PORT, RST, SDP_C, SDP_M,
                       SIP, SYN, VIA, Engine, NatTable, Segment, tcp_header)

MAGIC = 0x414C4743

OP_SEG, OP_WAIT, OP_DRAIN, OP_APB_WRITE, OP_APB_READ, OP_REGS, OP_CFG, OP_RESET = range(1, 9)
OP_WAIT_RESET, OP_SWEEP, OP_WAIT_CLEAR, OP_MARK, OP_APB_RANDOM, OP_PRESET, OP_END, OP_RATE = range(9, 17)
OP_ANCHOR, OP_WAIT_ANCHOR = 17, 18
# 19 and 20 are revision B1's
OP_WAIT_EGRESS = 21

SEG_CUT, SEG_STRAY, SEG_LINE_RATE = 1, 2, 4
EGRESS_EXACT, EGRESS_LATENCY, EGRESS_PINHOLE_BOUND, EGRESS_PARSE_FAIL = 1, 2, 4, 8

CFG_OUT_READY, CFG_OUT_STALL, CFG_BIND_READY, CFG_PINHOLE_READY = 1, 2, 3, 4
CFG_PINHOLE_STALL, CFG_SOURCE_GAP, CFG_NAT_JITTER, CFG_MEASURE = 5, 6, 7, 8
CFG_OUT_PAUSE = 9

RESET_CLK, RESET_APB, RESET_BOTH = 1, 2, 3

ID, STATUS, BIND_TIMEOUT, CARRY_AGE = 0x000, 0x004, 0x008, 0x00C
SEGMENTS = 0x040
FIELDS_UNCHANGED = 0x048
FIELDS_OVER_LIMIT = 0x04C
SIP_UNSUPPORTED = 0x06C

# Cycles from the CARRY_AGE write to the SYN burst of the carry run. The slots written in the first age
# unit after the write age out 3 units (1,536 cycles) later, and the burst goes about 30 cycles into that
# sweep. The timing assumes that the unit starts at the write, which the specification leaves open.
SYN_BURST_WAIT = 1540

# Cycles from the CARRY_AGE write to the SYNs whose owner checks meet the age sweep of their own slots,
# on the same assumption. The slots age out 1,152 cycles after the write. The sweep takes an aged slot
# every other cycle, so only one parity of the offset meets it. Which one changes with the traffic before
# the case (a case sent alone meets it at even offsets, the carry run at odd ones), so it is sent at both.
SYN_SWEEP_WAIT = 1110

# Idle cycles before a segment that must find the engine empty. The segments of the ftp run that end close
# to a field that does not parse leave at most 22 cycles after their last beat and are at most 11 beats long.
SENT_ALONE_WAIT = 40

# Cycles from the last beat of a train of growing segments to the reset, one round for each, the train's
# length and the latency of its first binding. On this RTL the train's six flow-table writes come 71 to 85
# cycles after its last beat, the first four two cycles apart, and the flow unit's reset starts five cycles
# after the delay, so about every other round resets it with a write in its buffer.
RESET_WRITE_DELAYS = tuple(range(67, 75))
RESET_WRITE_TRAIN = 6
RESET_WRITE_LATENCY = 60

# Egress pause and reset delay of the reset_clk round that resets the context row queue while it holds
# entries. The source offers the round's sixteen segments from the start of the pause, and egress starts
# again 100 cycles after the reset, before the clear ends, so the window behind the clear finds it running.
QUEUE_RESET_PAUSE = 300
QUEUE_RESET_DELAY = 200

# Cycles from a reset round's reset to its next train. The engine sends no binding request for 1,024 cycles
# after rst_n rises, and the train's first request comes about 16 cycles after its first beat.
RESET_ROUND_CYCLES = 1060

# keyword text that starts a field or a carry at a line start, none of it ending a line
OPEN_TEXTS = (b"PORT", b"227", b"EPRT |1|", b"229 (", b"PORT 1,2,")


class Case:
    def __init__(self, name, latency=10, compress=False):
        self.name = name
        self.nat = NatTable(latency)
        self.engine = Engine(self.nat)
        self.stim = []
        self.groups = {}
        self.compress = compress
        self.cycles = 2000
        stream_ends.clear()

    # commands

    def send(self, segment, flags=0, cycles=None):
        self.engine.process(segment)
        self.encode_segment(segment, flags, 1, 0)
        self.cycles += cycles if cycles is not None else 4 + len(segment.data) // 8

    def encode_segment(self, segment, flags, count, step):
        if segment.cut:
            flags |= SEG_CUT
        if segment.stray:
            flags |= SEG_STRAY
        data = segment.data
        self.stim += [(OP_SEG << 24) | flags, segment.flow | (segment.direction << 10) | (segment.proto << 11),
                      len(data), count, step & MASK32]
        self.stim += words(data)

    def repeat(self, make, count):
        """Sends make(0) .. make(count - 1) as one stepped block; their outputs must differ only in seq."""
        first = len(self.engine.egress)
        segments = [make(i) for i in range(count)]
        for segment in segments:
            self.engine.process(segment)
        outputs = self.engine.egress[first:]
        assert len(outputs) == count
        in_step = (seq_of(segments[1].data) - seq_of(segments[0].data)) & MASK32 if count > 1 else 0
        out_step = (seq_of(outputs[1].data) - seq_of(outputs[0].data)) & MASK32 if count > 1 else 0
        for i, (segment, output) in enumerate(zip(segments, outputs)):
            assert seq_of(segment.data) == (seq_of(segments[0].data) + i * in_step) & MASK32
            assert seq_of(output.data) == (seq_of(outputs[0].data) + i * out_step) & MASK32
            assert strip(output.data) == strip(outputs[0].data) and output.in_sum == 0xFFFF
        self.groups[first] = (count, out_step)
        self.encode_segment(segments[0], 0, count, in_step)
        self.cycles += count * (4 + max(len(segments[0].data), len(outputs[0].data)) // 8)

    def wait(self, cycles):
        self.stim += [(OP_WAIT << 24) | cycles]
        self.cycles += cycles

    def drain(self):
        self.stim += [OP_DRAIN << 24]
        self.cycles += 200

    def apb_write(self, address, value, error=False):
        if not error:
            self.engine.write_register(address, value)
        self.stim += [OP_APB_WRITE << 24, address, value, int(error)]
        self.cycles += 60

    def apb_read(self, address, expected, mask=MASK32, error=False):
        self.stim += [OP_APB_READ << 24, address, expected, mask, int(error)]
        self.cycles += 60

    def regs(self):
        self.drain()
        self.stim += [OP_REGS << 24] + self.engine.registers()
        self.cycles += 16 * 60

    def cfg(self, key, value):
        self.stim += [OP_CFG << 24, key, value]

    def reset(self, kind, delay):
        """The reset fires delay cycles from here while the commands up to wait_reset go on."""
        self.reset_at = len(self.stim)
        self.stim += [(OP_RESET << 24) | kind, delay, 0, 0, 0]
        self.cycles += delay + 1400

    def wait_reset(self):
        self.engine.clk_reset()
        self.stim[self.reset_at + 2] = self.egress_records()
        self.stim[self.reset_at + 3] = len(self.pinhole_entries())
        self.stim[self.reset_at + 4] = self.engine.epoch
        self.stim += [OP_WAIT_RESET << 24]

    def sweep(self, kind, first, last, address, write=False, value=0, expected=0, step=1):
        self.stim += [(OP_SWEEP << 24) | kind, first | (step << 16), last, address, int(write), value, expected]
        self.cycles += ((last - first) // step + 1) * (120 if kind == RESET_APB else 450)

    def wait_clear(self, check_first_access=True):
        self.stim += [(OP_WAIT_CLEAR << 24) | int(check_first_access)]
        self.cycles += 400

    def mark(self, which):
        self.stim += [(OP_MARK << 24) | which]

    def rate(self, enable, held=0):
        """Between rate(True) and rate(False) the source offers a beat every cycle and at most held are held."""
        self.stim += [(OP_RATE << 24) | (held << 1) | int(enable)]

    def anchor(self):
        """Notes the cycle in which the source gets here, for wait_anchor."""
        self.stim += [OP_ANCHOR << 24]

    def wait_anchor(self, cycles):
        """Waits until the given number of cycles has passed since the last anchor."""
        self.stim += [(OP_WAIT_ANCHOR << 24) | cycles]
        self.cycles += cycles

    def wait_egress(self, idle):
        """Waits until the last segment sent has left, and then idle more cycles."""
        self.stim += [(OP_WAIT_EGRESS << 24) | idle]
        self.cycles += 40 + idle

    def apb_random(self, enable):
        self.stim += [(OP_APB_RANDOM << 24) | int(enable)]

    def preset(self, length):
        self.stim += [(OP_PRESET << 24) | length]
        self.cycles += 6 * length + 120

    # output

    def egress_records(self):
        count = 0
        index = 0
        while index < len(self.engine.egress):
            index += self.groups.get(index, (1, 0))[0]
            count += 1
        return count

    def pinhole_entries(self):
        entries = []
        for pinhole in self.engine.pinholes:
            key = (pinhole.flow, pinhole.direction, pinhole.kind, pinhole.address, pinhole.port, pinhole.epoch)
            if self.compress and entries and entries[-1][0] == key:
                entries[-1][1] += 1
            else:
                entries.append([key, 1])
        return entries

    def write(self, directory):
        self.stim += [OP_END << 24]
        egress = []
        index = 0
        count_records = 0
        while index < len(self.engine.egress):
            record = self.engine.egress[index]
            count, step = self.groups.get(index, (1, 0))
            flags = (EGRESS_EXACT if record.exact else 0) | getattr(record, "flags", 0)
            egress += [record.flow | (record.direction << 10) | (record.proto << 11) | (flags << 16),
                       len(record.data), record.in_sum, count, step]
            egress += words(record.data)
            index += count
            count_records += 1
        nat = []
        for key, binding in sorted(self.nat.entries.items()):
            flow, direction, kind, address, port = key
            nat += [flow | (direction << 10) | (kind << 11), address, port,
                    (int(binding.ok) << 31) | binding.latency, binding.address, binding.port]
        requests = []
        entries = []
        for request in self.engine.requests:
            if (self.compress and entries and entries[-1][0] == request.key
                    and entries[-1][1] == request.optional and entries[-1][2] == request.epoch):
                entries[-1][3] += 1
            else:
                entries.append([request.key, request.optional, request.epoch, 1, request.segment])
        for key, optional, epoch, count, segment in entries:
            flow, direction, kind, address, port = key
            requests += [flow | (direction << 10) | (kind << 11) | (int(optional) << 16) | (epoch << 20),
                         address, port, count, segment]
        pinholes = []
        for key, count in self.pinhole_entries():
            flow, direction, kind, address, port, epoch = key
            pinholes += [flow | (direction << 10) | (kind << 11) | (epoch << 20), address, port, count]
        header_words = 12
        sections = [self.stim, egress, nat, requests, pinholes]
        counts = [len(self.stim), count_records, len(self.nat.entries), len(entries),
                  len(self.pinhole_entries())]
        header = [MAGIC]
        offset = header_words
        for section, count in zip(sections, counts):
            header += [offset, count]
            offset += len(section)
        header += [self.cycles * 3 + 20000]
        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as out:
            out.write("// generated by model/gen_cases.py from model/alg_model.py, do not edit\n")
            for section in [header] + sections:
                for word in section:
                    out.write("%08x\n" % (word & MASK32))
        return path, offset


def words(data):
    padded = bytes(data) + b"\0" * (-len(data) % 4)
    return list(struct.unpack("<%dI" % (len(padded) // 4), padded))


def seq_of(data):
    return struct.unpack(">I", data[4:8])[0]


def strip(data):
    return data[:4] + data[8:16] + data[18:]


# traffic builders

# Sequence numbers reached on each flow in the current run. A flow taken up again by a new connection
# continues its stream, because numbers below the last new segment's end are a resend to the engine.
stream_ends = {}


class Connection:
    def __init__(self, flow, proto=FTP, seq=None):
        self.flow = flow
        self.proto = proto
        self.next = list(stream_ends.get(flow, (1000, 700000)) if seq is None else seq)

    def segment(self, direction, payload, flags=ACK, seq=None, ack=None, options=b"", error=0,
                advance=True):
        seq = self.next[direction] if seq is None else seq
        ack = self.next[1 - direction] if ack is None else ack
        header = tcp_header(self.flow, direction, seq, ack, payload, flags, options, error)
        if advance:
            self.next[direction] = (seq + len(payload) + (1 if flags & (SYN | FIN) else 0)) & MASK32
            stream_ends.setdefault(self.flow, [1000, 700000])[direction] = self.next[direction]
        return Segment(self.flow, direction, self.proto, header + payload)


def filler(length, rng, prefix=b"NOOP"):
    out = b""
    while length > 0:
        size = min(length, rng.randint(8, 40))
        if length - size in (1, 2):
            size = length if length <= 40 else size - 3
        if size >= 6:
            line = prefix + b"x" * (size - len(prefix) - 2) + b"\r\n"
        elif size >= 2:
            line = b"z" * (size - 2) + b"\r\n"
        else:
            line = b"\n"
        out += line
        length -= size
    return out


def sdp_filler(length, rng):
    out = b""
    while length > 0:
        size = min(length, rng.randint(10, 60))
        if length - size in range(1, 5):
            size = length if length <= 60 else size - 5
        if size < 5:
            out += b"\r\n" * (size // 2) + b"\n" * (size % 2)
        else:
            out += b"a=" + b"x" * (size - 4) + b"\r\n"
        length -= size
    return out


def port_line(address, port, keyword=b"PORT"):
    return b"%s %d,%d,%d,%d,%d,%d\r\n" % (keyword, address >> 24, (address >> 16) & 255, (address >> 8) & 255,
                                          address & 255, port >> 8, port & 255)


def eprt_line(address, port):
    return b"EPRT |1|%d.%d.%d.%d|%d|\r\n" % (address >> 24, (address >> 16) & 255, (address >> 8) & 255,
                                              address & 255, port)


def pasv_line(address, port):
    return b"227 Entering Passive Mode (%d,%d,%d,%d,%d,%d).\r\n" % (
        address >> 24, (address >> 16) & 255, (address >> 8) & 255, address & 255, port >> 8, port & 255)


def epsv_line(port, text=b"Entering Extended Passive Mode "):
    return b"229 %s(|||%d|)\r\n" % (text, port)


def ip(text):
    a, b, c, d = (int(part) for part in text.split("."))
    return (a << 24) | (b << 16) | (c << 8) | d


def sdp(address, port, extra=b"", session_address="10.9.9.9"):
    return (b"v=0\r\no=user 2890844526 2890844526 IN IP4 " + session_address.encode() + b"\r\ns=-\r\n"
            + b"c=IN IP4 " + address.encode() + b"\r\nt=0 0\r\n"
            + b"m=audio %d RTP/AVP 0\r\na=rtpmap:0 PCMU/8000\r\n" % port + extra)


def sip_message(start, headers, body=b"", compact=False, length=None):
    """length may be a number or the exact text of the Content-Length value."""
    length = len(body) if length is None else length
    if isinstance(length, int):
        length = b"%d" % length
    length_line = (b"l: " if compact else b"Content-Length: ") + length
    return b"\r\n".join([start] + headers + [length_line]) + b"\r\n\r\n" + body


def short_body(length, address, port, rng):
    """An SDP body of exactly length bytes, with a c= and an m= field where they fit."""
    fields = b"v=0\r\nc=IN IP4 " + address.encode() + b"\r\nm=audio %d RTP/AVP 0\r\n" % port
    if length < len(fields):
        return sdp_filler(length, rng)
    body = fields + sdp_filler(length - len(fields), rng)
    assert len(body) == length
    return body


def invite_headers(via, contact, compact=False, tag=b"1928301774"):
    if compact:
        return [b"v: SIP/2.0/UDP " + via + b";branch=z9hG4bK776asdhds", b"t: <sip:bob@example.com>",
                b"f: <sip:alice@example.com>;tag=" + tag, b"i: a84b4c76e66710", b"CSeq: 314159 INVITE",
                b"m: <sip:alice@" + contact + b">", b"c: application/sdp"]
    return [b"Via: SIP/2.0/UDP " + via + b";branch=z9hG4bK776asdhds", b"Max-Forwards: 70",
            b"To: Bob <sip:bob@example.com>", b"From: Alice <sip:alice@example.com>;tag=" + tag,
            b"Call-ID: a84b4c76e66710@example.com", b"CSeq: 314159 INVITE",
            b"Contact: <sip:alice@" + contact + b">", b"Content-Type: application/sdp"]


def hold_slots(case, rng, first_flow, count, tag):
    """Segments of count new flows that each leave the start of a PORT line in a carry slot."""
    for index in range(count):
        connection = Connection(first_flow + index)
        line = port_line(ip("10.%d.%d.%d" % (tag, index // 8, index)), 0x500 + 0x100 * tag + index)
        case.send(connection.segment(0, filler(12 + index % 5, rng) + line[:6 + index % 9]))


def keyword_cuts(case, rng):
    """FTP keywords and reply openers cut at every prefix, each rest at each first payload lane."""
    makers = ((b"PORT ", port_line), (b"EPRT |1|", eprt_line), (b"227 ", pasv_line),
              (b"229 ", lambda address, port: epsv_line(port)))
    cuts = [(make, cut, False) for keyword, make in makers for cut in range(1, len(keyword))]

    # replies cut where they wait for their opener, and inside the 229 opener
    cuts += [(pasv_line, 0, True)] + [(makers[3][1], cut, True) for cut in range(4)]
    flows = [Connection(800 + index) for index in range(len(cuts))]

    # Header options put the rest in lanes 4, 8, 12 and 0. In the odd rounds every head is sent before
    # the first rest, so the rests read their records from the slots and not from the scanner.
    for round_index, options in enumerate((b"", b"\x01" * 4, b"\x01" * 8, b"\x01" * 12)):
        direction = round_index // 2
        rests = []
        for index, (make, cut, opener) in enumerate(cuts):
            connection = flows[index]
            line = make(ip("10.8.%d.%d" % (round_index, index)), 0x800 + 32 * round_index + index)
            if opener:
                cut += line.index(b"(")
            if (index + round_index) % 2:
                line = line.lower()
            head = connection.segment(direction, filler(10 + (3 * index + round_index) % 23, rng) + line[:cut])
            rest = connection.segment(direction, line[cut:] + filler(8, rng), options=options)
            case.send(head)
            if round_index % 2:
                rests.append(rest)
            else:
                case.send(rest)
        for rest in rests:
            case.send(rest)


def syn_train(case, rng):
    """SYNs without ACK back to back, each on a flow that holds a slot in both directions."""
    flows = [Connection(44 + index) for index in range(3)]
    for index, connection in enumerate(flows):
        for direction in (0, 1):
            line = port_line(ip("10.0.%d.%d" % (44 + index, direction)), 0x540 + 2 * index + direction)
            case.send(connection.segment(direction, filler(14 + index, rng) + line[:8 + direction + index]))
    case.wait(200)
    restarts = [Connection(44 + index, seq=(90000 + 1000 * index, 95000 + 1000 * index)) for index in range(3)]
    for connection in restarts:
        case.send(connection.segment(0, b"", flags=SYN, ack=0))
    case.regs()

    # Both context entries are back at a line start, so each first line is a field again.
    for index, connection in enumerate(restarts):
        for direction in (1, 0):
            line = port_line(ip("10.0.%d.%d" % (44 + index, 8 + direction)), 0x550 + 2 * index + direction)
            case.send(connection.segment(direction, line + filler(10, rng)))
    case.regs()


def owner_checks_in_sweep(case, rng, wait, first_flow):
    """Owner checks that compare in the cycle in which the age sweep finds their own slot."""
    # Slots are taken in blocks of four: the direction 1 slot that the owner check reads (a multiple of
    # four, so even), the flow's direction 0 slot, and the slots of two other flows. All 80 are written
    # in the first age unit of 384 cycles, so they age out together at the third tick.
    case.apb_write(CARRY_AGE, 0)
    case.apb_write(CARRY_AGE, 6)
    case.anchor()
    flows = [Connection(first_flow + index) for index in range(20)]
    others = [Connection(first_flow + 20 + index) for index in range(40)]
    for index, connection in enumerate(flows):
        for direction in (1, 0):
            line = port_line(ip("10.6.%d.%d" % (index, direction)), 0xB00 + 2 * index + direction)
            case.send(connection.segment(direction, filler(12, rng) + line[:8]))
        for other in others[2 * index:2 * index + 2]:
            line = port_line(ip("10.7.%d.1" % (other.flow - first_flow - 20)), 0xC00 + other.flow)
            case.send(other.segment(0, filler(12, rng) + line[:9]))

    # One SYN every five cycles, starting just before the sweep. A live check stalls the sweep in its
    # compare cycle, and at this spacing the later checks then meet the sweep too. In this RTL, sent
    # alone after a reset, checks meet the sweep for even SYN starts from 1,088 to 1,124 cycles after the
    # write.
    case.wait_anchor(wait)
    for connection in flows:
        case.send(connection.segment(0, b"", flags=SYN, ack=0))
        case.wait(3)
    case.wait(100)
    case.engine.age_out()
    case.apb_write(CARRY_AGE, 0x100)
    case.regs()


def prologue(case, check_reset_values=False):
    case.wait_clear(check_first_access=True)
    if check_reset_values:
        case.regs()
    case.apb_read(ID, 0x414C4701)


# runs

def run_workload():
    case = Case("workload", latency=10)
    rng = random.Random(101)
    prologue(case)

    # field-free traffic while the binding drain runs out
    idle = [Connection(900 + i) for i in range(8)]
    cycles = 0
    while cycles < 900:
        beats = rng.choice((2, 3, 5, 8, 13, 20, 40))
        connection = rng.choice(idle)
        case.send(connection.segment(0, filler(beats * 16 - 20 - rng.randint(0, 15), rng)))
        cycles += beats

    case.mark(1)
    for group in range(24):
        base = 10 + 30 * (group % 20)

        # long sparse segment, then a short one right behind it
        long_flow = Connection(base)
        fields = port_line(ip("10.%d.1.1" % group), 2000 + group) + eprt_line(ip("10.%d.1.2" % group), 3000 + group)
        payload = filler(600, rng) + fields + filler(1468 - 600 - len(fields), rng)
        case.send(long_flow.segment(0, payload))
        short = Connection(base + 1).segment(0, filler(12, rng))
        case.send(short)
        case.engine.egress[-1].flags = EGRESS_LATENCY

        # dense stretch of 18-byte field lines
        dense = Connection(base + 2)
        lines = b""
        for j in range(16):
            digits = "%06d" % (group * 16 + j + 100000 * (group % 3))
            values = [int(digit) for digit in digits]
            lines += b"PORT %d,%d,%d,%d,%d,%d\r\n" % tuple(values)
        case.send(dense.segment(0, lines))

        # back-to-back segments of one flow
        train = Connection(base + 3)
        case.send(train.segment(0, filler(30, rng) + port_line(ip("10.%d.3.1" % group), 4000 + group)
                                + filler(20, rng)))
        case.send(train.segment(0, eprt_line(ip("10.%d.3.2" % group), 4100 + group) + filler(40, rng)))
        case.send(train.segment(1, pasv_line(ip("10.%d.3.3" % group), 4200 + group) + filler(8, rng)))
        case.send(train.segment(1, epsv_line(4300 + group) + filler(50, rng)))

        # carried line, trimmed at the line start and spliced into the next segment
        carry = Connection(base + 4)
        line = port_line(ip("10.%d.4.1" % group), 5000 + group)
        split = 9 + group % 5
        head_length = 16 * rng.randint(3, 6) + rng.randint(1, 9) - 20
        head = filler(head_length - split, rng) + line[:split]
        case.send(carry.segment(0, head))
        case.send(carry.segment(0, line[split:] + filler(rng.randint(20, 80), rng)))

        # one SIP message per group, same-width bindings
        sip = Connection(base + 5, SIP)
        body = sdp("10.%d.5.1" % group, 20000 + group)
        message = sip_message(b"INVITE sip:bob@example.com SIP/2.0",
                              invite_headers(b"10.%d.5.2:5060" % group, b"10.%d.5.3:5062" % group), body)
        case.send(sip.segment(0, message))

    # Field lines that stay within the P limit at line rate. A single held cycle takes the figure below 16.
    sustained_fields(case, random.Random(111), range(940, 956), 30, 60, 0.0)
    case.mark(2)
    case.cfg(CFG_MEASURE, 1)
    case.regs()
    return case


def sustained_fields(case, rng, flows, shortest, longest, carry_share, count=550, tails=None):
    """FTP segments of 60 to 570 bytes, each field line followed by a NOOP line of letters."""
    # With tails, every carried line is a 227 reply cut with that many bytes left in the segment.
    # The NAT answers in one cycle with the address and port that it was asked, so no segment changes length.
    # Half the segments hold PORT lines only, the others every FTP kind.
    connections = {flow: Connection(flow) for flow in flows}
    rests = {}
    for index in range(count):
        flow = rng.choice(flows)
        direction = rng.randint(0, 1)
        kinds = (PORT,) if index % 2 else (PORT, EPRT, PASV, EPSV)
        target = rng.randint(60, 570)
        payload = rests.pop((flow, direction), b"")
        while len(payload) < target:
            kind = rng.choice(kinds)
            address = ip("10.%d.%d.%d" % (flow & 255, rng.randint(0, 255), rng.randint(1, 254)))
            port = rng.randint(1024, 65535)
            line = {PORT: port_line, EPRT: eprt_line, PASV: pasv_line}.get(kind)
            line = line(address, port) if line else epsv_line(port)
            key_address = 0 if kind == EPSV else address
            case.nat.offer((flow, direction, kind, key_address, port), address=key_address, port=port, latency=1)
            letters = bytes(rng.choice(b"abcdefghijklmnopqrstuvwxyz") for _ in range(rng.randint(shortest, longest)))
            payload += line + b"NOOP " + letters + b"\r\n"
        if rng.random() < carry_share:
            address = ip("10.%d.%d.%d" % (flow & 255, rng.randint(0, 255), rng.randint(1, 254)))
            port = rng.randint(1024, 65535)
            kind = PORT if tails is None else PASV
            case.nat.offer((flow, direction, kind, address, port), address=address, port=port, latency=1)
            if tails is None:
                line = port_line(address, port)
                split = rng.randint(1, len(line) - 1)
            else:
                line = pasv_line(address, port)
                split = rng.randint(tails[0], min(tails[1], len(line) - 1))
            payload += line[:split]
            rests[(flow, direction)] = line[split:]
        case.send(connections[flow].segment(direction, payload))
        assert len(case.engine.egress[-1].data) == len(payload) + 20 or carry_share
    for (flow, direction), rest in sorted(rests.items()):
        case.send(connections[flow].segment(direction, rest + b"NOOP\r\n"))


def random_field_line(case, rng, flow, direction, tag):
    """One FTP field line of a random kind, whose binding keeps the text's width or changes it."""
    kind = rng.choice((PORT, PORT, EPRT, PASV, EPSV))
    address = ip("10.%d.%d.%d" % (tag, rng.randint(0, 255), rng.randint(1, 254)))
    port = rng.randint(1024, 65535)
    line = {PORT: port_line, EPRT: eprt_line, PASV: pasv_line}.get(kind)
    line = line(address, port) if line else epsv_line(port)
    key_address = 0 if kind == EPSV else address
    if rng.random() < 0.7:
        case.nat.offer((flow, direction, kind, key_address, port), address=key_address, port=port,
                       latency=rng.randint(1, 12))
    else:
        new_address = ip("%d.%d.%d.%d" % tuple(rng.randint(1, 254) for _ in range(4)))
        case.nat.offer((flow, direction, kind, key_address, port), address=0 if kind == EPSV else new_address,
                       port=rng.randint(1, 65535), latency=rng.randint(1, 12))
    return line


def random_carries(case, rng, flows, count, carry_share, part_share, longest):
    """Back-to-back FTP segments of a few flows in both directions, most of them ending inside a field line."""
    # The flow's next segment of that direction completes the line, or with part_share only part of it, so
    # that it is trimmed again.
    tag = 200
    connections = {flow: Connection(flow) for flow in flows}
    rests = {}
    for index in range(count):
        flow = rng.choice(flows)
        direction = rng.randint(0, 1)
        payload = rests.pop((flow, direction), b"")
        if len(payload) > 1 and rng.random() < part_share:
            split = rng.randint(1, len(payload) - 1)
            rests[(flow, direction)] = payload[split:]
            payload = payload[:split]
        else:
            for line in range(rng.randint(0, 3)):
                if rng.random() < 0.5:
                    payload += random_field_line(case, rng, flow, direction, tag)
                else:
                    payload += filler(rng.randint(2, longest), rng)
            if rng.random() < carry_share:
                line = random_field_line(case, rng, flow, direction, tag)
                split = rng.randint(1, len(line) - 1)
                payload += line[:split]
                rests[(flow, direction)] = line[split:]
        if not payload:
            payload = filler(rng.randint(8, longest), rng)
        case.send(connections[flow].segment(direction, payload))
    for (flow, direction), rest in sorted(rests.items()):
        case.send(connections[flow].segment(direction, rest + b"NOOP\r\n"))


def run_ftp():
    case = Case("ftp", latency=12)
    rng = random.Random(202)
    prologue(case)
    client = Connection(1)

    # growth by 8 at byte 40, across a staging word
    case.nat.set((1, 0, PORT, ip("10.0.0.1"), 0x401), address=ip("192.168.100.1"), port=5000)
    payload = b"USER anonymou\r\n" + port_line(ip("10.0.0.1"), 0x401) + filler(70, rng)
    case.send(client.segment(0, payload))

    # largest shrink, 23 to 11 bytes, at two offsets
    case.nat.set((1, 0, PORT, ip("255.255.255.255"), 65535), address=ip("1.2.3.4"), port=0x506)
    payload = b"USER anonymou\r\n" + port_line(ip("255.255.255.255"), 65535) + filler(45, rng)
    case.send(client.segment(0, payload))
    payload = filler(64 - 20 - 5 + 9, rng) + port_line(ip("255.255.255.255"), 65535) + filler(33, rng)
    case.send(client.segment(0, payload))

    # two edits in one output beat, growing and shrinking
    case.nat.set((1, 0, PORT, ip("10.0.0.2"), 0x402), address=ip("172.16.200.22"), port=0x1F90)
    case.nat.set((1, 0, PORT, ip("10.0.0.3"), 0x403), address=ip("9.0.0.3"), port=0x103)
    payload = port_line(ip("10.0.0.2"), 0x402) + port_line(ip("10.0.0.3"), 0x403) + filler(40, rng)
    case.send(client.segment(0, payload))

    # every FTP kind, both directions, pinholes
    server = Connection(2)
    case.nat.set((2, 0, EPRT, ip("10.0.0.5"), 6000), address=ip("198.51.100.77"), port=40000)
    case.send(server.segment(0, eprt_line(ip("10.0.0.5"), 6000) + filler(30, rng)))
    case.nat.set((2, 1, PASV, ip("10.0.0.7"), 6001), address=ip("203.0.113.250"), port=50001)
    case.send(server.segment(1, pasv_line(ip("10.0.0.7"), 6001)))
    case.nat.set((2, 1, EPSV, 0, 6002), address=ip("203.0.113.9"), port=7)
    case.send(server.segment(1, b"150 ok\r\n" + epsv_line(6002) + filler(24, rng)))
    case.send(server.segment(0, b"port 10,0,0,9,4,9\r\n" + b"Eprt |1|10.0.0.10|2049|\r\n"))

    # unparsable fields stay, counted
    case.send(server.segment(0, port_line(ip("10.0.0.11"), 0x401).replace(b",11,", b",256,") + filler(20, rng)))
    case.send(server.segment(0, b"EPRT |1|10.0.0.12|70000|\r\n" + b"PORT 1,2,3,4,5\r\n"))
    case.send(server.segment(0, b"EPRT |2|::1|2049|\r\n" + b"227 no address here\r\n"))

    # letters and spaces inside numbers, and texts past 23 bytes, stay as they are
    case.send(server.segment(0, b"PORT 10,0,0,1a,4,1\r\n" + b"PORT 10, 0,0,13,4,1\r\n" + filler(12, rng)))
    case.send(server.segment(1, b"227 Entering Passive Mode (10,0,0,7,2x,4).\r\n" + b"229 (|||6a1|)\r\n"))
    case.send(server.segment(0, b"EPRT |1|10.0.x.5|6000|\r\n" + b"EPRT |1|10.0.0.5|60o0|\r\n"))
    case.send(server.segment(0, b"PORT 100,100,100,100,100,1000\r\n" + b"PORT 010,000,000,001,004,001\r\n"))

    # A field that does not parse, close to the segment end. The parser rejects it after the last beat,
    # and the segment must still leave within the latency bound. With less than 64 bytes after the field
    # the RTL misses the bound, so those segments are measured into the parse_fail_latency_cycles figure,
    # which a goal holds to the bound, and the segments from 64 bytes on fail the run if they miss it.
    # These fillers come from their own generator, so the segments after them keep their bytes.
    tail_rng = random.Random(212)
    for direction, line in ((0, b"PORT 10,0,0,1a,4,1\r\n"), (1, b"227 Entering Passive Mode (10,0,0,7,4,1x).\r\n"),
                            (0, b"EPRT |1|10.0.0.5:6000|\r\n")):
        for after in (0, 16, 48, 64, 80):
            case.wait(SENT_ALONE_WAIT)
            case.send(server.segment(direction, filler(24, tail_rng) + line + filler(after, tail_rng)))
            case.engine.egress[-1].flags = EGRESS_LATENCY if after >= 64 else EGRESS_PARSE_FAIL

    # Fields whose characters are all legal but whose numbers are out of range or of the wrong count. The
    # parser finds these only when it reaches that number, so their segments leave later still, and they
    # are measured into the same figure.
    for direction, line in ((0, b"PORT 10,0,0,256,4,1\r\n"), (0, b"PORT 10,0,0,1,4,256\r\n"),
                            (0, b"PORT 10,0,0,1,4\r\n"), (0, b"PORT 10,0,0,1,4,1,7\r\n"),
                            (1, b"227 Entering Passive Mode (10,0,0,7,4,300).\r\n"),
                            (0, b"EPRT |1|10.0.0.5|65536|\r\n")):
        for after in (0, 16, 48):
            case.wait(SENT_ALONE_WAIT)
            case.send(server.segment(direction, filler(24, tail_rng) + line + filler(after, tail_rng)))
            case.engine.egress[-1].flags = EGRESS_PARSE_FAIL

    # Two failing 229 lines whose ends both fall in the segment's last beat, so that the scanner drops two
    # records of one beat.
    case.wait(SENT_ALONE_WAIT)
    case.send(server.segment(1, filler(16, random.Random(213)) + b"229 (|||1a|)\r\n" + b"229 (|||6a|)\r\n"))
    case.engine.egress[-1].flags = EGRESS_PARSE_FAIL

    # header options, a bad input checksum kept as bad
    options = Connection(3)
    case.send(options.segment(0, filler(10, rng) + port_line(ip("10.0.3.1"), 0x777) + filler(10, rng),
                              options=b"\x01\x01\x08\x0a" + b"\0" * 8))
    case.nat.set((3, 0, PORT, ip("10.0.3.2"), 0x778), address=ip("100.100.100.100"), port=0xFFFF)
    case.send(options.segment(0, port_line(ip("10.0.3.2"), 0x778) + filler(10, rng), error=0x1234))

    # short 229 lines, more than four field starts in 64 bytes
    burst = Connection(4)
    lines = b"".join(b"229 (|||%d|)\r\n" % (i + 1) for i in range(7))
    for i in range(7):
        case.nat.set((4, 1, EPSV, 0, i + 1), address=ip("203.0.113.%d" % i), port=60000 + i)
    case.send(burst.segment(1, lines))

    # Two 229 replies whose field starts fall in one beat, so that the second engine takes its start sums
    # from the beat's second trigger. The lead puts the first trigger (the last bar of the opener) at lane
    # 0, 1 or 2. The second field ends in the next beat, where those sums are used, and the bindings
    # change every port.
    for lane, port in ((0, 7), (0, 40000), (1, 40001), (2, 40002)):
        short = epsv_line(lane + 1, text=b"")
        lead = filler(16 + (lane - 20 - short.index(b"(|||") - 3) % 16, rng)
        assert (20 + len(lead) + short.index(b"(|||") + 3) % 16 == lane
        case.send(burst.segment(1, lead + short + epsv_line(port, text=b"") + filler(10, rng)))

    # one-beat and header-only segments
    case.send(Connection(5).segment(0, b""))
    case.send(Connection(5).segment(0, b"\r\n"))
    case.regs()

    # Full pinhole queue. With the port held not ready the queue fills, and every later segment with a
    # pinhole field must wait for room before it is finalized. The last four fields answer late, so each
    # of their segments is already held when its only pinhole record arrives.
    case.cfg(CFG_PINHOLE_READY, 0)
    for index in range(13):
        flow = Connection(6 + index % 2)
        address = ip("10.0.6.%d" % index)
        case.nat.set((flow.flow, 0, PORT, address, 0x600 + index), latency=40 if index >= 9 else 12)
        before = len(case.engine.pinholes)
        payload = filler(8 + 3 * index, rng) + port_line(address, 0x600 + index) + filler(6, rng)
        case.send(flow.segment(0, payload))
        case.engine.egress[-1].flags = EGRESS_PINHOLE_BOUND | (before << 8)
    case.send(Connection(8).segment(0, filler(30, rng)))
    case.wait(250)
    case.cfg(CFG_PINHOLE_READY, 100)

    # PORT texts whose ones' complement sum is 0xffff, so that the field sum's adder has every low bit
    # propagating and no carry at all. Each text goes in four segments in a row, one field each, so that the
    # four records take every entry of the dispatch's record buffer.
    for index, (address, port) in enumerate(((3253557600, 23780), (2965589846, 16548), (1297928388, 9671))):
        for copy in range(4):
            flow = Connection(40 + 4 * index + copy)
            case.nat.set((flow.flow, 0, PORT, address, port), address=ip("10.0.40.%d" % (index + 1)),
                         port=1000 + copy)
            case.send(flow.segment(0, filler(11 + 3 * copy, rng) + port_line(address, port) + filler(10, rng)))
    case.regs()
    three_beat_port_rate(case, random.Random(223))
    sip_length_ends(case, random.Random(227))
    case.regs()
    return case


def three_beat_port_rate(case, rng):
    """Three-beat FTP segments back to back, every other one a PORT line, at line rate."""
    # Field starts are 80 stream bytes apart, and the NAT answers in one cycle with the address and port
    # that it was asked, so no segment changes length.
    for index, connection, direction in rate_window(case, 832, 700, FTP):
        if index % 2:
            payload = b"NOOP " + random_letters(rng, 13, 13) + b"\r\n"
        else:
            address = ip("10.1.2.%d" % rng.randint(10, 99))
            case.nat.offer((connection.flow, direction, PORT, address, 0x506), address=address, port=0x506, latency=1)
            payload = port_line(address, 0x506)
        assert len(payload) == 20
        case.send(connection.segment(direction, payload))
        assert len(case.engine.egress[-1].data) == 40


def sip_length_ends(case, rng):
    """SIP messages sent alone whose Content-Length CR falls at each lane, which must leave within the bound."""
    # Behind the start line come no field, a Via, or a Via and a Contact, and then a Subject line whose
    # length places the CR of the closing Content-Length: 0. From lane 13 on the blank line ends in the
    # next beat. Each segment follows 0 to 6 idle cycles after the one before has left.
    for index in range(64):
        flow = Connection(340 + index, SIP)
        lane = 15 - index // 4
        group = index % 4
        start = b"BYE sip:bob@example.com SIP/2.0" if (group + lane) % 2 else b"SIP/2.0 200 OK"
        headers = []
        if group >= 2:
            via = "10.1.%d.9" % (index + 1)
            case.nat.set((flow.flow, 0, VIA, ip(via), 5060), address=ip("10.8.%d.9" % (index + 1)), port=5062,
                         latency=rng.randint(1, 3))
            headers.append(b"Via: SIP/2.0/UDP %s:5060;branch=z9hG4bK%d" % (via.encode(), index))
        if group == 3:
            contact = "10.2.3.%d" % (index + 1)
            case.nat.set((flow.flow, 0, CONTACT, ip(contact), 0), address=ip("10.9.3.%d" % (index + 1)),
                         latency=rng.randint(1, 3))
            headers.append(b"Contact: <sip:alice@%s>" % contact.encode())
        before = len(sip_message(start, headers + [b"Subject: "], length=b"0")) - 4
        letters = 4 + (lane - 24 - before) % 16
        headers.append(b"Subject: " + random_letters(rng, letters, letters))
        message = sip_message(start, headers, length=b"0")
        assert (20 + len(message) - 4) % 16 == lane
        case.wait_egress(index % 7)
        case.send(flow.segment(0, message))
        case.engine.egress[-1].flags = EGRESS_LATENCY
        assert len(case.engine.egress[-1].data) == len(message) + 20


def short_field_lines(case):
    """A PORT line whose LF falls in the last beat with two empty PORT lines, which must not stop the engine."""
    # The PORT line's CR falls at lanes 0 to 2 of a beat. Last, the PORT line's LF and both empty lines fall
    # in the last beat, behind an EPRT line, and two segments without fields follow. Each segment with
    # fields here would let the one before it go on, so this one must come last.
    for lane in range(3):
        line = port_line(ip("1.2.3.%d" % (lane + 5)), 0x506)
        payload = b"j" * (10 + lane) + b"\r\n" + line + b"PORT \r\n" * 2
        assert (20 + 12 + lane + line.index(b"\r")) % 16 == lane
        case.send(Connection(1015 + lane).segment(0, payload))
    payload = b"jjjjj\r\n" + eprt_line(ip("1.2.3.4"), 5) + port_line(ip("1.2.3.4"), 0x506) + b"PORT \r\n" * 2
    case.send(Connection(1020, seq=(100, 700000)).segment(0, payload))
    case.send(Connection(1021).segment(0, b"NOOP plain line here\r\n"))
    case.send(Connection(1022, SIP).segment(0, b"SIP/2.0 200 OK\r\nContent-Length: 0\r\n\r\n"))


def run_sip():
    case = Case("sip", latency=15)
    rng = random.Random(303)
    prologue(case)

    # No binding request is taken for 1,024 cycles after reset, which would hold the window below.
    case.wait(1024)
    short_length_rate(case, random.Random(313))
    media_end_rate(case, random.Random(317))
    empty_body_rate(case, random.Random(331))
    three_beat_rate(case, random.Random(337))
    later_message_bodies(case)
    cut_body_lines(case)

    # one-segment INVITE, body fields change length, Content-Length follows
    flow = Connection(200, SIP)
    case.nat.set((200, 0, SDP_C, ip("10.0.0.1"), 0), address=ip("192.168.200.100"))
    case.nat.set((200, 0, SDP_M, 0, 49170), port=4000)
    case.nat.set((200, 0, VIA, ip("10.0.0.1"), 5060), address=ip("203.0.113.5"), port=5060)
    case.nat.set((200, 0, CONTACT, ip("10.0.0.1"), 5060), address=ip("203.0.113.6"), port=15060)
    body = sdp("10.0.0.1", 49170)
    invite = sip_message(b"INVITE sip:bob@example.com SIP/2.0", invite_headers(b"10.0.0.1:5060", b"10.0.0.1:5060"),
                         body)
    case.send(flow.segment(0, invite))

    # compact forms, no ports, Content-Length from three to four digits
    flow = Connection(201, SIP)
    case.nat.set((201, 0, SDP_C, ip("10.0.1.1"), 0), address=ip("192.168.201.111"))
    case.nat.set((201, 0, VIA, ip("10.0.1.1"), 0), address=ip("1.1.1.1"))
    case.nat.set((201, 0, CONTACT, ip("10.0.1.2"), 0), address=ip("203.0.113.222"))
    body = sdp("10.0.1.1", 30000)
    body = body + sdp_filler(995 - len(body), rng)
    assert len(body) == 995
    message = sip_message(b"INVITE sip:carol@example.com SIP/2.0", invite_headers(b"10.0.1.1", b"10.0.1.2",
                                                                                    compact=True), body,
                          compact=True)
    case.send(flow.segment(0, message))

    # a response in the other direction
    flow = Connection(205, SIP)
    body = sdp("10.0.5.1", 31000)
    response = sip_message(b"SIP/2.0 200 OK", [b"Via: SIP/2.0/TCP 10.0.5.9:5070;branch=z9hG4bK1",
                                              b"Contact: <sip:bob@10.0.5.2:5062;transport=tcp>",
                                              b"Content-Type: application/sdp"], body)
    case.send(flow.segment(1, response))

    # an 1,800-byte INVITE over two segments passes unchanged, the next message is rewritten
    flow = Connection(202, SIP)
    body = sdp("10.0.2.1", 32000)
    headers = invite_headers(b"10.0.2.2:5060", b"10.0.2.3:5060")
    head_length = len(sip_message(b"INVITE sip:dave@example.com SIP/2.0", headers, b"", length=1000))
    body = body + sdp_filler(1800 - head_length - len(body), rng)
    message = sip_message(b"INVITE sip:dave@example.com SIP/2.0", headers, body)
    assert len(message) == 1800
    case.send(flow.segment(0, message[:1200]))
    ack = sip_message(b"ACK sip:dave@example.com SIP/2.0", [b"Via: SIP/2.0/UDP 10.0.2.2:5060;branch=z9hG4bK2",
                                                          b"CSeq: 314159 ACK"])
    case.send(flow.segment(0, message[1200:] + ack))

    # two messages in one segment, the second passes unchanged
    flow = Connection(203, SIP)
    first = sip_message(b"SIP/2.0 180 Ringing", [b"Via: SIP/2.0/UDP 10.0.3.1:5060;branch=z9hG4bK3",
                                                 b"Contact: <sip:bob@10.0.3.2>"])
    second = sip_message(b"SIP/2.0 200 OK", [b"Via: SIP/2.0/UDP 10.0.3.1:5060;branch=z9hG4bK3",
                                             b"Contact: <sip:bob@10.0.3.3>"], sdp("10.0.3.4", 33000))
    case.send(flow.segment(1, first + second))

    # host names do not parse
    flow = Connection(204, SIP)
    message = sip_message(b"OPTIONS sip:erin@example.com SIP/2.0",
                          [b"Via: SIP/2.0/TCP client.example.com:5060;branch=z9hG4bK4",
                           b"Contact: <sip:erin@10.0.4.1:5064>"])
    case.send(flow.segment(0, message))

    # Content-Length values from three to four digits and up to the largest segment
    for index, target in enumerate((530, 1007, 1650, 2049, 2600, 3100, 3650, 4040)):
        flow = Connection(207 + index, SIP)
        case.nat.set((207 + index, 0, SDP_C, ip("10.0.7.1"), 0), address=ip("192.168.200.100"))
        body = sdp("10.0.7.1", 36000 + index)
        body = body + sdp_filler(target - 7 - len(body), rng)
        if target > 3700:
            message = sip_message(b"INVITE sip:a@b SIP/2.0", [], body, compact=True)
        else:
            message = sip_message(b"INVITE sip:frank@example.com SIP/2.0",
                                  invite_headers(b"10.0.7.2:5060", b"10.0.7.3:5060"), body)
        assert 20 + len(message) + 7 <= 4096
        case.send(flow.segment(0, message))

    # a two-digit Content-Length
    flow = Connection(216, SIP)
    case.nat.set((216, 0, SDP_C, ip("10.0.7.1"), 0), address=ip("192.168.200.100"))
    case.send(flow.segment(0, sip_message(b"INVITE sip:a@b SIP/2.0", [], b"v=0\r\nc=IN IP4 10.0.7.1\r\n",
                                          compact=True)))

    # Media lines of eight bytes at lanes 0 and 8, so that the second field of every beat starts and ends in
    # that beat and takes its start sum from the beat's second trigger. Three of them change length.
    flow = Connection(218, SIP)
    for port, new_port in ((2, 41), (5, 600), (6, 12345)):
        case.nat.set((218, 0, SDP_M, 0, port), port=new_port)
    start = b"INVITE sip:iris@example.com SIP/2.0"
    headers = invite_headers(b"10.0.18.2:5060", b"10.0.18.3:5060")
    media = b"".join(b"m=a %d \r\n" % port for port in range(1, 7))
    pad = 4
    while True:
        body = b"v=0\r\na=" + b"x" * (pad - 4) + b"\r\n" + media
        message = sip_message(start, headers, body)
        if (20 + len(message) - len(media)) % 8 == 0:
            break
        pad += 1
    case.send(flow.segment(0, message))

    # letters inside a body address and a media port
    flow = Connection(215, SIP)
    body = sdp("10.0.15.1x", 37000) + b"m=video 49a70 RTP/AVP 31\r\n"
    message = sip_message(b"INVITE sip:grace@example.com SIP/2.0",
                          invite_headers(b"10.0.15.2:5060", b"10.0.15.3:5060"), body)
    case.send(flow.segment(0, message))

    # The last body line is a media line without CR LF. Its port ends a few beats before the body, and the
    # body's end then cuts the line before its CR, so the line holds no field and passes unchanged.
    flow = Connection(217, SIP)
    case.nat.set((217, 0, SDP_M, 0, 49172), port=4)
    body = (b"v=0\r\nc=IN IP4 10.0.17.1\r\nt=0 0\r\n"
            + b"m=audio 49172 RTP/AVP 0 8 18 101 96 97 98 99 100 102 103 104 105")
    message = sip_message(b"INVITE sip:henry@example.com SIP/2.0",
                          invite_headers(b"10.0.17.2:5060", b"10.0.17.3:5060"), body)
    case.send(flow.segment(0, message))

    # text before the first start line is skipped
    flow = Connection(206, SIP)
    message = sip_message(b"BYE sip:bob@example.com SIP/2.0", [b"Via: SIP/2.0/UDP 10.0.6.1:5060;branch=z9hG4bK6"])
    case.send(flow.segment(0, b"\r\n" + message))

    # BYE messages whose blank line ends at every lane of the next-to-last beat, with keep-alive CR LFs
    # that run into the last beat. A Content-Length of 00000 is a zero-length body, so the body ends at the
    # blank line itself and the Via is rewritten. 000000 has six digits, so those messages are unsupported
    # and the CR LFs after them belong to a body that runs past the segment. The third set has no
    # Content-Length, which the model takes as a zero-length body, and only that set ends the body at the
    # blank line without a length field.
    for first_flow, length in ((220, b"000000"), (300, b"00000"), (320, None)):
        for lane in range(16):
            flow = Connection(first_flow + lane, SIP)
            address = "10.0.%d.%d" % (first_flow // 10, lane + 1)
            case.nat.set((first_flow + lane, 0, VIA, ip(address), 5060),
                         address=ip("203.0.113.%d" % (100 + lane)), port=5070)
            pad = 0
            while True:
                headers = [b"Via: SIP/2.0/UDP %s:5060;branch=z9hG4bK%s" % (address.encode(), b"7" * pad),
                           b"CSeq: 2 BYE"] + ([b"Content-Length: " + length] if length else [])
                message = b"\r\n".join([b"BYE sip:bob@example.com SIP/2.0"] + headers) + b"\r\n\r\n"
                if (20 + len(message) - 1) % 16 == lane:
                    break
                pad += 1
            trailer = 16 - lane + lane % 2 + 2 * (lane % 4)
            assert 16 <= lane + trailer <= 31
            case.send(flow.segment(0, message + b"\r\n" * (trailer // 2)))
        sip_counters(case)

    content_length_cases(case, rng)
    malformed_length_cases(case, rng)
    three_ends_in_beat(case)
    later_messages(case, rng)
    late_start_blank_lines(case)
    status_lines_at_body_ends(case)
    values_behind_later_blank_lines(case)

    # A Via field that ends in a beat with a Contact field and the Content-Length, all short
    message = (b"SIP/2.0 180 Ringing\r\nm: <sip:alice@255.7.0.56>\r\n"
               b"Via: SIP/2.0/UDP 255.4.3.115;received=1.2.3.4\r\nl: 6\r\n\r\nl: 5\r\n")
    case.send(Connection(347, SIP).segment(1, message))

    # Twelve empty PORT lines are twelve fields, all of which fail to parse or pass the limit.
    case.send(Connection(348).segment(0, b"x" * 12 + b"\r\n" + b"PORT \r\n" * 12))
    case.regs()
    short_field_lines(case)
    case.regs()
    values_behind_late_binding(case, random.Random(349))
    case.regs()
    return case


def values_behind_late_binding(case, rng):
    """Three-beat messages ending in a Content-Length, back to back behind a Via field whose binding is late."""
    # The binding answers after 40 cycles, so the dispatch fills behind the Via segment and its holding
    # register keeps descriptors whose Content-Length value is still converting.
    via_flow = Connection(880, SIP)
    flows = [Connection(881 + index, SIP) for index in range(4)]
    starts = (b"SIP/2.0 200 OK", b"SIP/2.0 180 x", b"ACK sip:a SIP/2.0", b"BYE a SIP/2.0")
    for round_index in range(3):
        address = "10.1.3.%d" % (round_index + 1)
        case.nat.offer((880, 0, VIA, ip(address), 0), address=ip("203.0.113.%d" % (round_index + 7)), port=0,
                       latency=40)
        case.send(via_flow.segment(0, sip_message(b"SIP/2.0 2", [b"v: SIP/2.0/UDP " + address.encode()],
                                                  compact=True)))
        for index in range(12):
            start = starts[index % 4]
            length = rng.randint(0, min(3, 18 - len(start)))
            message = sip_message(start, [], random_letters(rng, length, length), compact=True)
            assert 23 <= len(message) <= 28
            case.send(flows[index % 4].segment(index % 2, message))
        sip_counters(case)


def later_messages(case, rng):
    """A second message behind a complete first one in a segment, which must pass unchanged."""
    # The first body is 23 to 200 bytes long, and only its c= field changes, by five bytes. Flow 300 sends
    # a 23-byte Content-Length over a 24-byte body, whose end falls before the last LF. The second message's
    # Content-Length of 46 cuts its m= line before the CR, so only its c= field counts.
    second = sip_message(b"INVITE sip:b@x SIP/2.0", [], b"v=0\r\nc=IN IP4 10.0.0.2\r\nm=audio 4000 RTP/AVP 0\r\n",
                         length=46)
    for index, (flow, length) in enumerate(((300, 23), (340, 5), (341, 40), (342, 64), (343, 100), (344, 200))):
        address = "10.0.%d.1" % (index * 40)
        case.nat.set((flow, 1, SDP_C, ip(address), 0), address=ip("192.168.%d.100" % (index * 40)), latency=1)
        body = b"v=0\r\nc=IN IP4 " + address.encode() + b"\r\n"
        if length < 23:
            body = body[:5] + sdp_filler(length - 5, rng)
        elif length > 24:
            body += sdp_filler(length - len(body), rng)
        first = sip_message(b"SIP/2.0 200 OK", [], body, length=length)
        case.send(Connection(flow, SIP).segment(1, first + second))

    # Lines of a later message that would be fields in another part of a message: Via and Contact in its
    # body, c= and m= in its headers
    first = sip_message(b"SIP/2.0 200 OK", [], length=b"0")
    body = b"v=0\r\nVia: SIP/2.0/UDP 1.2.3.4\r\nContact: <sip:x@5.6.7.8>\r\n"
    later = sip_message(b"INVITE sip:b@x SIP/2.0", [], body)
    case.send(Connection(345, SIP).segment(0, b"SIP/2.0 200 OK\r\n\r\n" + later))
    later = sip_message(b"INVITE sip:b@x SIP/2.0", [b"c=IN IP4 1.2.3.4", b"m=audio 4000 RTP/AVP 0"])
    case.send(Connection(346, SIP).segment(0, first + later))

    # Start lines that begin right at a short body's end inside a line. On flow 349 the body ends at
    # lane 0 of the beat after the blank line. On flows 350 and 351 it ends at lane 14 of the blank
    # line's own beat, and the start line runs on into the next beat.
    first = sip_message(b"SIP/2.0 200 OK", [], b"v=0\r\nab")
    later = sip_message(b"SIP/2.0 180 Ringing", [b"c=IN IP4 1.2.3.4"],
                        b"m=audio 4000 RTP/AVP 0\r\nVia: SIP/2.0/UDP 1.2.3.4\r\n")
    case.send(Connection(349, SIP).segment(1, first + later))
    first = sip_message(b"SIP/2.0 200 OK", [], b"ab", compact=True)
    for flow, start in ((350, b"INVITE sip:b@x SIP/2.0"), (351, b"SIP/2.0 180 Ringing")):
        later = sip_message(start, [b"Via: SIP/2.0/UDP 1.2.3.4"], b"v=0\r\nc=IN IP4 1.2.3.4\r\n")
        case.send(Connection(flow, SIP).segment(0, first + later))
    sip_counters(case)


def late_start_blank_lines(case):
    """Status lines that start at a later body's end inside a line, with their blank line in one beat."""
    # The INVITE's body ends inside a line at lanes 9 to 15 of a beat or at the beat's end, so the status
    # line behind it starts at no line start. It has no header line, and its blank line ends in the beat
    # in which its first eight bytes end. Its body is empty, so the Via and c= lines behind it lie in no
    # message and must get no request or count.
    first = sip_message(b"SIP/2.0 200 OK", [], length=b"0")
    for index, length in enumerate(range(18, 26)):
        later = sip_message(b"INVITE sip:b@x SIP/2.0", [], (b"v=0\r\na=" + b"x" * length)[:length])
        status = b"SIP/2.0 x\r\n\r\n"
        end = 20 + len(first + later)
        assert end % 16 in (9 + index, 0) and (end + 7) // 16 == (end + len(status) - 1) // 16
        payload = first + later + status + b"Via: SIP/2.0/UDP 10.0.0.9\r\nc=IN IP4 10.0.0.5\r\n"
        case.send(Connection(384 + index, SIP).segment(0, payload))
    sip_counters(case)


def values_behind_later_blank_lines(case):
    """A Content-Length line behind the blank line of a later message that has none, in the same beat."""
    # The INVITE has no Content-Length, so its body is empty and the l: and c= lines behind it lie in no
    # message. The blank line ends at lanes 8 and 9 and at lanes 0 to 9 of the next beat, and the value
    # ends six bytes later, as the first value of its beat.
    first = sip_message(b"SIP/2.0 200 OK", [], length=b"0")
    for index, pad in enumerate((1, 2) + tuple(range(9, 19))):
        later = b"INVITE sip:b@x SIP/2.0\r\nX: " + b"p" * pad + b"\r\n\r\n"
        blank = 20 + len(first + later) - 1
        assert blank // 16 == (blank + 6) // 16
        payload = first + later + b"l: 30\r\nc=IN IP4 10.0.0.5\r\na=" + b"z" * 20 + b"\r\n"
        case.send(Connection(440 + index, SIP).segment(0, payload))
    sip_counters(case)


def later_message_bodies(case):
    """Later messages that end at their own Content-Length, with text behind them that is in no message."""
    # The c= and m= lines behind the INVITE's body, and the BYE line inside it, are no fields and no start
    # line. Each of them has a binding, so a request for it shows in the output too. On flow 355 a third
    # message follows the second one's body, and its Via counts as a field of an unsupported message.
    first = sip_message(b"SIP/2.0 200 OK", [], length=b"0")
    payloads = [
        (352, sip_message(b"INVITE sip:b@x SIP/2.0", [], length=b"0") + b"c=IN IP4 10.0.0.5\r\n"),
        (353, sip_message(b"INVITE sip:b@x SIP/2.0", [], b"v=0\r\n")
         + b"c=IN IP4 10.0.0.6\r\nm=audio 4000 RTP/AVP 0\r\n"),
        (354, sip_message(b"INVITE sip:b@x SIP/2.0", [], b"v=0\r\nBYE sip:c@y SIP/2.0\r\na=" + b"x" * 30 + b"\r\n")),
        (355, sip_message(b"INVITE sip:b@x SIP/2.0", [], b"v=0\r\n") + b"m=audio 4002 RTP/AVP 0\r\n"
         + sip_message(b"BYE sip:c@y SIP/2.0", [b"Via: SIP/2.0/UDP 10.0.0.9:5060;branch=z9hG4bK5"])),
    ]
    assert len(payloads[2][1]) - payloads[2][1].index(b"\r\n\r\n") - 4 == 60
    for flow, _ in payloads:
        case.nat.set((flow, 0, SDP_C, ip("10.0.0.5"), 0), address=ip("192.168.100.100"), latency=1)
        case.nat.set((flow, 0, SDP_C, ip("10.0.0.6"), 0), address=ip("192.168.100.100"), latency=1)
        case.nat.set((flow, 0, SDP_M, 0, 4000), port=40000, latency=1)
        case.nat.set((flow, 0, SDP_M, 0, 4002), port=40000, latency=1)
    for flow, payload in payloads:
        case.send(Connection(flow, SIP).segment(0, first + payload))
    sip_counters(case)


def cut_body_lines(case):
    """Body lines that the body's end cuts before their CR, with short and long bodies and three endings."""
    # Every cut line would be a field if its line went on to CR LF, and the NAT has a binding of another
    # width for each, so a request or a rewrite shows at egress. The 17- and 22-byte bodies end in the
    # beats behind the blank line, the others some beats later.
    flow = 356
    behind = (b"", sip_message(b"INVITE sip:b@x SIP/2.0", [], length=b"0"), b"\r\nt=0 0\r\n")
    lines = (b"c=IN IP4 10.0.0.7", b"m=audio 4007", b"m=audio 4007 RTP/AVP")
    for session in (b"", b"s=" + b"y" * 30 + b"\r\n", b"s=" + b"y" * 110 + b"\r\n"):
        for line in lines:
            for ending in behind:
                body = b"v=0\r\n" + session + line
                case.nat.set((flow, 0, SDP_C, ip("10.0.0.7"), 0), address=ip("192.168.100.100"), port=40000,
                             latency=1)
                case.nat.set((flow, 0, SDP_M, 0, 4007), address=ip("192.168.100.100"), port=40000, latency=1)
                message = sip_message(b"SIP/2.0 200 OK", [], body)
                case.send(Connection(flow, SIP).segment(0, message + ending))
                flow += 1
    sip_counters(case)


def random_letters(rng, shortest, longest):
    return bytes(rng.choice(b"abcdefghijklmnopqrstuvwxyz") for _ in range(rng.randint(shortest, longest)))


def via_line(via, letters):
    return b"Via: SIP/2.0/UDP " + via + b":5060;branch=z9hG4bK" + letters(8, 30)


def send_unchanged(case, connection, direction, index, headers, body, bindings):
    """A 200 OK or a BYE whose fields the NAT answers in one cycle with the address and port that it was asked."""
    for kind, address, port in bindings:
        case.nat.offer((connection.flow, direction, kind, ip(address.decode()), port), address=ip(address.decode()),
                       port=port, latency=1)
    start = b"SIP/2.0 200 OK" if index % 2 else b"BYE sip:bob@example.com SIP/2.0"
    message = b"\r\n".join([start] + headers) + b"\r\n\r\n" + body
    requests = len(case.engine.requests)
    case.send(connection.segment(direction, message))
    assert len(case.engine.egress[-1].data) == len(message) + 20
    assert len(case.engine.requests) == requests + len(bindings)
    return message


def rate_window(case, first_flow, count, proto):
    """Gives each segment of a back-to-back window its index, connection and direction, 16 flows in turn."""
    connections = [Connection(first_flow + index, proto) for index in range(16)]
    case.drain()
    case.rate(True)
    for index in range(count):
        yield index, connections[index % 16], (index // 16 + index) % 2
    case.rate(False)


def sip_window(case, first_flow, count):
    yield from rate_window(case, first_flow, count, SIP)
    sip_counters(case)


def short_length_rate(case, rng):
    """Whole SIP messages with a Content-Length below 100, back to back, in which ingress is never held."""
    # 16 flows in both directions. The NAT answers in one cycle with the address and port that it was
    # asked, so no segment changes length, and field starts are at least 32 bytes apart.
    letters = lambda shortest, longest: random_letters(rng, shortest, longest)
    connections = [Connection(420 + index, SIP) for index in range(16)]
    case.drain()
    case.rate(True)
    for index in range(160):
        connection = rng.choice(connections)
        direction = rng.randint(0, 1)
        host = rng.randint(1, 254)
        via = b"10.1.%d.9" % host
        contact = b"10.2.3.%d" % rng.randint(1, 254)
        length = rng.randint(0, 99)
        bindings = []
        if length >= 80:
            address = b"10.3.%d.%d" % (host, rng.randint(1, 254))
            fields = b"v=0\r\ns=" + letters(20, 30) + b"\r\nc=IN IP4 " + address + b"\r\n"
            body = fields + sdp_filler(length - len(fields), rng) if len(fields) <= length else sdp_filler(length, rng)
            bindings = [(SDP_C, address, 0)]
        elif length >= 5:
            body = b"v=0\r\n" + sdp_filler(length - 5, rng)
        else:
            body = sdp_filler(length, rng)
        assert len(body) == length
        headers = [b"Subject: " + letters(20, 60), via_line(via, letters),
                   b"Subject: " + letters(40, 70), b"Contact: <sip:alice@" + contact + b">",
                   b"Subject: " + letters(40, 70), b"Content-Length: %d" % length, b"Subject: " + letters(40, 70)]
        bindings.append((VIA, via, 5060))
        bindings.append((CONTACT, contact, 0))
        send_unchanged(case, connection, direction, index, headers, body, bindings)
    case.rate(False)
    sip_counters(case)


def media_end_rate(case, rng):
    """Whole SIP messages whose bodies of 100 to 300 bytes end with a c= line, back to back at line rate."""
    # The CR that ends the c= field falls in the last beat unless the segment's length leaves the LF
    # alone there, and the next segment follows in the next cycle. The NAT answers in one cycle with the
    # address that it was asked, so no segment changes length, and field starts are more than 32 bytes
    # apart.
    letters = lambda shortest, longest: random_letters(rng, shortest, longest)
    for index, connection, direction in sip_window(case, 560, 60):
        via = b"10.1.%d.9" % rng.randint(1, 254)
        address = b"10.7.%d.%d" % (rng.randint(0, 255), rng.randint(0, 255))
        media = b"c=IN IP4 " + address + b"\r\n"
        length = rng.randint(100, 300)
        lines = b"v=0\r\n"
        while len(lines) + len(media) < length:
            left = length - len(lines) - len(media)
            size = left if left <= 60 else min(rng.randint(10, 60), left - 10)
            lines += b"a=" + letters(size - 4, size - 4) + b"\r\n"
        body = lines + media
        assert len(body) == length
        headers = [b"Subject: " + letters(20, 70), via_line(via, letters),
                   b"Subject: " + letters(20, 70), b"Content-Length: %d" % length, b"Subject: " + letters(20, 70)]
        send_unchanged(case, connection, direction, index, headers, body, [(VIA, via, 5060), (SDP_C, address, 0)])


def empty_body_rate(case, rng):
    """Whole SIP messages without a body, each ending with Content-Length: 0, back to back at line rate."""
    # The CR that ends the Content-Length field falls in the segment's last beat unless that beat holds
    # three bytes or fewer. One filler line keeps the segments short and their lengths spread over every
    # last-beat width.
    letters = lambda shortest, longest: random_letters(rng, shortest, longest)
    last_beat_ends = 0
    for index, connection, direction in sip_window(case, 580, 700):
        via = b"10.1.%d.9" % rng.randint(1, 254)
        contact = b"10.2.3.%d" % rng.randint(1, 254)
        headers = [via_line(via, letters), b"Subject: " + letters(20, 70), b"Contact: <sip:alice@" + contact + b">",
                   b"Content-Length: 0"]
        message = send_unchanged(case, connection, direction, index, headers, b"",
                                 [(VIA, via, 5060), (CONTACT, contact, 0)])
        last_beat_ends += (len(message) + 20) % 16 not in (1, 2, 3)
    assert last_beat_ends > 500


def three_beat_rate(case, rng):
    """Three-beat SIP segments back to back, each a whole message without fields, at line rate."""
    # Every message rewrites its Content-Length, whose value has no leading zero and keeps its length.
    starts = (b"SIP/2.0 200 OK", b"SIP/2.0 180 x", b"ACK sip:a SIP/2.0", b"BYE a SIP/2.0")
    for index, connection, direction in sip_window(case, 768, 700):
        start = rng.choice(starts)
        length = rng.randint(0, min(3, 18 - len(start)))
        message = sip_message(start, [], random_letters(rng, length, length), compact=True)
        assert 23 <= len(message) <= 28
        unsupported = case.engine.count["SIP_UNSUPPORTED"]
        requests = len(case.engine.requests)
        case.send(connection.segment(direction, message))
        assert len(case.engine.egress[-1].data) == len(message) + 20
        assert len(case.engine.requests) == requests and case.engine.count["SIP_UNSUPPORTED"] == unsupported


def status_lines_at_body_ends(case):
    """A status line with no header line right behind a later message's body end, at every lane."""
    # The INVITE's body ends at lanes 0 to 15 of a beat and the status line behind it is 13 bytes long, so
    # at the low lanes its blank line ends in the same beat. That message has an empty body, so the c= and
    # Via lines behind it lie in no message. Each has a binding of another width, so a request or a rewrite
    # shows at egress. The last two INVITEs have a zero-length body and end at their blank line.
    first = sip_message(b"SIP/2.0 200 OK", [], length=b"0")
    behind = b"c=IN IP4 10.0.0.7\r\nVia: SIP/2.0/UDP 10.0.0.8\r\n"
    laters = []
    for status in (b"SIP/2.0 x", b"x SIP/2.0"):
        for length in range(40, 56):
            body = b"v=0\r\na=" + b"x" * (length - 9) + b"\r\n"
            laters.append((sip_message(b"INVITE sip:b@x SIP/2.0", [], body), status))
    for lane, status, length_line in ((1, b"SIP/2.0 x", b"Content-Length: 0\r\n"), (2, b"x SIP/2.0", b"")):
        make = lambda pad: b"INVITE sip:b@" + b"x" * pad + b" SIP/2.0\r\n" + length_line + b"\r\n"
        pad = next(pad for pad in range(16) if (20 + len(first) + len(make(pad)) - 1) % 16 == lane)
        laters.append((make(pad), status))
    lanes = []
    for index, (later, status) in enumerate(laters):
        flow = 500 + index
        case.nat.set((flow, 0, SDP_C, ip("10.0.0.7"), 0), address=ip("192.168.100.100"), latency=1)
        case.nat.set((flow, 0, VIA, ip("10.0.0.8"), 0), address=ip("192.168.100.101"), port=5070, latency=1)
        lanes.append((20 + len(first + later) - 1) % 16)
        requests = len(case.engine.requests)
        case.send(Connection(flow, SIP).segment(0, first + later + status + b"\r\n\r\n" + behind))
        assert len(case.engine.requests) == requests
    assert sorted(lanes[:16]) == sorted(lanes[16:32]) == list(range(16)) and lanes[32:] == [1, 2], lanes
    sip_counters(case)


def three_ends_in_beat(case):
    """A Content-Length end between two other field ends in one beat, and the blank line in the last beat."""
    # The Via field ends at lane 0, and the Content-Length and Contact lines follow in the same beat, each
    # with a one-byte field that does not parse. The blank line and a five-byte body fill the last beat,
    # and the message is rewritten without a change.
    flow = Connection(400, SIP)
    start = b"INVITE sip:bob@example.com SIP/2.0\r\n"
    via = b"v: SIP/2.0/UDP x"
    pad = -(20 + len(start) + 5 + len(via)) % 16 + 16
    message = (start + b"X: " + b"a" * pad + b"\r\n" + via + b";\r\nl: 5\r\nm: @x\r\n\r\nv=0\r\n")
    case.send(flow.segment(0, message))
    sip_counters(case)


def sip_counters(case):
    case.drain()
    case.apb_read(FIELDS_UNCHANGED, case.engine.count["FIELDS_UNCHANGED"])
    case.apb_read(SIP_UNSUPPORTED, case.engine.count["SIP_UNSUPPORTED"])


def address_of_width(width, last):
    """A dotted address of width characters that ends in last (one digit)."""
    widths = [1, 1, 1, 1]
    for index in range(width - 7):
        widths[index % 3] += 1
    assert sum(widths) + 3 == width and max(widths) <= 3
    return ".".join(["9", "99", "199"][size - 1] for size in widths[:3]) + ".%d" % last


def length_message(case, rng, flow, body_length, length, compact=False, grow=1, bind=True):
    """An INVITE on its own flow with the given Content-Length, whose c= address changes width by grow."""
    address = "10.%d.%d.100" % (flow >> 8, flow & 255)
    if bind:
        case.nat.set((flow, 0, SDP_C, ip(address), 0), address=ip(address_of_width(len(address) + grow, 7)))
    body = short_body(body_length, address, 40000 + flow, rng)
    return sip_message(b"INVITE sip:kate@example.com SIP/2.0",
                       invite_headers(address.encode() + b":5060", address.encode() + b":5062", compact=compact),
                       body, compact=compact, length=length)


def content_length_cases(case, rng):
    # Each body is as long as its Content-Length modulo 8,192, so a body end taken modulo 8,192 falls on
    # the segment's end and the message looks complete. The flow's next segment starts with body text
    # and then a BYE, which is rewritten from its start line.
    flow = 240
    for compact in (False, True):
        for length in (8192, 8312, 10192, 16684, 99999):
            connection = Connection(flow, SIP)
            case.send(connection.segment(0, length_message(case, rng, flow, length % 8192, length, compact)))
            address = b"10.%d.%d.100" % (flow >> 8, flow & 255)
            bye = sip_message(b"BYE sip:bob@example.com SIP/2.0",
                              [b"Via: SIP/2.0/UDP " + address + b":5070;branch=z9hG4bK8"])
            case.send(connection.segment(0, b"a=rest of the body\r\n" + bye))
            flow += 1
    sip_counters(case)

    # bodies that end one byte before the segment's end, at its end, and one byte past it
    for compact in (False, True):
        for offset in (-1, 0, 1):
            body_length = 211 + (3 * flow) % 5
            message = length_message(case, rng, flow, body_length, body_length + offset, compact)
            case.send(Connection(flow, SIP).segment(0, message))
            flow += 1
    sip_counters(case)

    # Segments of 4,095 and 4,096 bytes whose bodies end at the segment's end, a 4,096-byte one whose
    # Content-Length is one byte more, and an oversize one of 4,097 bytes. No output passes 4,096 bytes.
    for size, offset, grow in ((4095, 0, 1), (4096, 0, -2), (4096, 1, -2), (4097, 0, 1)):
        body_length = size - 20 - len(length_message(case, rng, flow, 0, 4000, bind=False))
        message = length_message(case, rng, flow, body_length, body_length + offset, grow=grow)
        assert 20 + len(message) == size
        case.send(Connection(flow, SIP).segment(0, message))
        flow += 1
    sip_counters(case)

    # Content-Lengths around 4,096 with short bodies
    for compact in (False, True):
        for length in (4095, 4096, 4097):
            case.send(Connection(flow, SIP).segment(0, length_message(case, rng, flow, 150, length, compact)))
            flow += 1
    sip_counters(case)

    # Leading zeros count as digits. One 00146 keeps its body length and is still written again without
    # its zeros. The last two values are longer than the longest field text of 23 bytes.
    for compact, length, grow in ((False, b"000146", 1), (False, b"0000000146", 1), (False, b"00146", 1),
                                  (True, b"000146", 1), (True, b"0000000146", 1), (True, b"00146", 1),
                                  (False, b"00146", 0), (False, b"0" * 21 + b"146", 1),
                                  (True, b"0" * 27 + b"146", 1)):
        message = length_message(case, rng, flow, 146, length, compact, grow=grow)
        case.send(Connection(flow, SIP).segment(0, message))
        flow += 1
    sip_counters(case)


def malformed_length_cases(case, rng):
    # values that are not one to five digits before the CR, each on a message whose fields would
    # otherwise be rewritten
    flow = 280
    for compact, length in ((False, b""), (False, b"abc"), (False, b"12a"), (False, b"0 "),
                            (True, b""), (True, b"0 ")):
        message = length_message(case, rng, flow, 146, length, compact)
        case.send(Connection(flow, SIP).segment(0, message))
        flow += 1
    sip_counters(case)

    # An empty value followed in its segment by a whole message. That message lies in the body that runs
    # past the segment, so it passes unchanged, and the flow's next segment is scanned from the start line
    # of its BYE.
    connection = Connection(flow, SIP)
    address = "10.%d.%d.100" % (flow >> 8, flow & 255)
    headers = [b"Via: SIP/2.0/UDP %s:5070;branch=z9hG4bK9" % address.encode(),
               b"Contact: <sip:alice@%s:5072>" % address.encode()]
    info = sip_message(b"INFO sip:bob@example.com SIP/2.0", headers, short_body(60, address, 42000, rng))
    case.send(connection.segment(0, length_message(case, rng, flow, 146, b"", False) + info))
    bye = sip_message(b"BYE sip:bob@example.com SIP/2.0",
                      [b"Via: SIP/2.0/UDP %s:5074;branch=z9hG4bK10" % address.encode()])
    case.send(connection.segment(0, b"a=rest of the body\r\n" + bye))
    sip_counters(case)


def run_carry(mix_seed=3):
    case = Case("carry", latency=10)
    rng = random.Random(404)
    prologue(case)

    # a PORT line split inside the field, then in the keyword
    flow = Connection(20)
    line = port_line(ip("10.0.20.1"), 0x501)
    case.nat.set((20, 0, PORT, ip("10.0.20.1"), 0x501), address=ip("192.168.20.201"), port=0xC350)
    case.send(flow.segment(0, filler(40, rng) + line[:9]))
    case.send(flow.segment(0, line[9:] + filler(30, rng)))
    line = port_line(ip("10.0.20.2"), 0x502)
    case.send(flow.segment(0, filler(17, rng) + line[:2]))
    case.send(flow.segment(0, line[2:] + filler(3, rng)))

    # a 227 reply split in the other direction, and a whole segment that is only a tail
    line = pasv_line(ip("10.0.20.3"), 0x503)
    case.send(flow.segment(1, filler(25, rng) + line[:30]))
    case.send(flow.segment(1, line[30:]))
    line = eprt_line(ip("10.0.20.4"), 2504)
    case.send(flow.segment(0, line[:12]))
    case.send(flow.segment(0, line[12:] + filler(9, rng)))

    # SIP body without a final CRLF, then the next message
    sip = Connection(210, SIP)
    body = sdp("10.0.21.1", 34000, extra=b"a=sendrecv")
    message = sip_message(b"INVITE sip:bob@example.com SIP/2.0", invite_headers(b"10.0.21.2:5060",
                                                                                  b"10.0.21.3:5060"), body)
    case.send(sip.segment(0, message))
    message = sip_message(b"BYE sip:bob@example.com SIP/2.0", [b"Via: SIP/2.0/UDP 10.0.21.4:5060;branch=z9hG4bK7"])
    case.send(sip.segment(0, message))

    # lost segment: the tail is dropped and the later segment is not trimmed
    flow = Connection(21)
    line = port_line(ip("10.0.21.5"), 0x505)
    case.send(flow.segment(0, filler(30, rng) + line[:10]))
    flow.next[0] += 100
    partial = port_line(ip("10.0.21.6"), 0x506)
    case.send(flow.segment(0, b"lost\r\n" + port_line(ip("10.0.21.7"), 0x507) + partial[:11]))
    case.send(flow.segment(0, partial[11:] + port_line(ip("10.0.21.8"), 0x508)))

    # A dropped tail, and a 32-byte header that puts the next segment's payload at lane 0. Its first line
    # ends at once, and a short field line then ends at lane 6 or 7 of that beat, after the piece of the
    # dropped line, which the lanes mask out late. No field that parses fits there, so these four show only
    # in FIELDS_UNCHANGED.
    for index, front in enumerate((b"\nPORT \r\n", b"\r\nPORT \r\n", b"\n227 ()\r\n", b"\nPORT 1\r\n")):
        flow = Connection(60 + index)
        line = port_line(ip("10.0.60.%d" % index), 0x560 + index)
        case.nat.set((60 + index, 0, PORT, ip("10.0.60.%d" % index), 0x560 + index),
                     address=ip("192.168.60.%d" % index), port=0x1560 + index)
        case.send(flow.segment(0, b"NOOP\r\n" + line[:13]))
        flow.next[0] += 40
        case.send(flow.segment(0, front + line + b"NOOP\r\n", options=b"\x01" * 12))

    # retransmission of a trimmed segment covers the held tail
    flow = Connection(24)
    line = port_line(ip("10.0.24.1"), 0x509)
    head = filler(30, rng) + line[:10]
    case.send(flow.segment(0, head))
    case.send(flow.segment(0, head, seq=flow.next[0] - len(head)))
    case.send(flow.segment(0, line[10:] + port_line(ip("10.0.24.2"), 0x50A)))

    # A carried line resumed right behind a SIP segment, with its line end after the first payload beat.
    # The 227 fields have ended in the tail, so only the line end is left to decide.
    endings = ((b"227 Entering Passive Mode (10,0,25,1,4,1)", b"." + b" " * 14 + b"\n"),
               (b"227 Entering Passive Mode (10,0,25,1,4,2)", b"." + b" " * 14 + b"\r\n"),
               (b"PORT 10,0,25,", b"1,4,1" + b" " * 14 + b"\n"),
               (b"PORT 10,0,25,", b"1,4,1\r" + b"x" * 12 + b"\n"),
               (b"PORT 1", b"0,0,25,100,100,1\r\n"))
    for index, (head, rest) in enumerate(endings):
        flow = Connection(25 + index)
        case.send(flow.segment(0, filler(30, rng) + head))
        sip = Connection(211 + index, SIP)
        message = sip_message(b"INVITE sip:bob@example.com SIP/2.0",
                              invite_headers(b"10.0.25.%d:5060" % (index + 2), b"10.0.25.9:5060"),
                              sdp("10.0.25.1", 35000 + index))
        case.send(sip.segment(0, message))
        case.send(flow.segment(0, rest + port_line(ip("10.0.25.%d" % (10 + index)), 0x510 + index)))

    # SYN on a flow that holds a slot
    flow = Connection(22)
    line = port_line(ip("10.0.22.1"), 0x50B)
    case.send(flow.segment(0, filler(30, rng) + line[:10]))
    restart = Connection(22, seq=(77777, 88888))
    case.send(restart.segment(0, b"", flags=SYN, ack=0))
    case.send(restart.segment(1, b"", flags=SYN | ACK))
    case.send(restart.segment(0, port_line(ip("10.0.22.2"), 0x50C) + filler(12, rng)))

    # flows 8 and 9 share a context row and carry at once, with flow 8's other direction
    rows = [Connection(8), Connection(9)]
    lines = {}
    for index, (connection, direction) in enumerate(((rows[0], 0), (rows[1], 0), (rows[0], 1), (rows[1], 1))):
        line = port_line(ip("10.0.8.%d" % (index + 1)), 0x600 + index)
        lines[index] = line
        case.send(connection.segment(direction, filler(20 + 8 * index, rng) + line[:8 + index]))
    for index, (connection, direction) in enumerate(((rows[0], 0), (rows[1], 0), (rows[0], 1), (rows[1], 1))):
        case.send(connection.segment(direction, lines[index][8 + index:] + filler(16, rng)))

    keyword_cuts(case, rng)

    # no free slot: 128 tails held, the next one passes untrimmed
    # Every tail differs. Two thirds are 227 replies whose tails run to 50 to 64 bytes, with the reply
    # number in bytes 33 to 35, and a quarter of the bindings fail so their field text comes from the tail
    # too. A slot read from the wrong row of either tail macro then shows in the output.
    held = []
    for index in range(128):
        connection = Connection(300 + index)
        address = ip("10.1.%d.%d" % (index // 8, 100 + index))
        kind = PORT if index % 3 == 0 else PASV
        case.nat.set((300 + index, 0, kind, address, 0x700 + index), ok=index % 4 != 1)
        if kind == PORT:
            line = port_line(address, 0x700 + index)
            split = 9 + index % 8
        else:
            text = b"227 Entering Passive Mode, reply %03d of 128, at (" % index
            field = b"%d,%d,%d,%d,%d,%d" % (10, 1, index // 8, 100 + index, 7, index)
            line = text + field + b").\r\n"
            split = len(text) + 1 + index % min(len(field) - 1, 64 - len(text))
        assert split <= 64
        case.send(connection.segment(0, filler(12, rng) + line[:split]))
        held.append((connection, line, split))
    spare = Connection(428)
    case.send(spare.segment(0, filler(12, rng) + port_line(ip("10.1.9.9"), 0x799)[:12]))
    for connection, line, split in held:
        case.send(connection.segment(0, line[split:]))
    case.send(spare.segment(0, port_line(ip("10.1.9.9"), 0x799)[12:] + port_line(ip("10.1.9.10"), 0x79A)))
    case.regs()

    # the age drops a slot that nothing takes
    case.apb_write(CARRY_AGE, 1)
    case.apb_read(CARRY_AGE, 1)
    flow = Connection(23)
    line = port_line(ip("10.0.23.1"), 0x50D)
    case.send(flow.segment(0, filler(30, rng) + line[:10]))
    case.wait(300)
    case.engine.age_out()
    case.send(flow.segment(0, line[10:] + port_line(ip("10.0.23.2"), 0x50E)))
    case.apb_write(CARRY_AGE, 0x100)
    case.regs()

    # Fields that end in the tail, with only their CR LF in the next segment, which follows at once and
    # takes the record straight from the scanner. A carry of another length on another flow goes just
    # before each of them.
    done_lines = (port_line(ip("10.0.26.1"), 0x511), eprt_line(ip("10.0.26.2"), 2511),
                  pasv_line(ip("10.0.26.3"), 0x513), port_line(ip("100.100.26.104"), 0xFFF4))
    for index, line in enumerate(done_lines):
        other = Connection(33 + index)
        lead = port_line(ip("10.0.27.%d" % index), 0x520 + index)
        split = 7 + 3 * index
        case.send(other.segment(0, filler(20, rng) + lead[:split]))
        flow = Connection(37 + index)
        case.send(flow.segment(0, filler(30 + 5 * index, rng) + line[:-2]))
        case.send(flow.segment(0, line[-2:] + filler(20, rng)))
        case.send(other.segment(0, lead[split:] + filler(10, rng)))

    # Replies whose field ends in the tail while their line runs on past the first payload beat of the next
    # segment, so the carried record is held until the line ends. The next segment follows at once, or
    # behind a segment of another flow, which makes the record come from the slot instead of the scanner.
    # Twelve option bytes put the payload at lane 0. The last rest ends its line with a bare LF, which
    # makes it no field line.
    replies = ((pasv_line(ip("10.0.28.1"), 0x528), b"", False),
               (epsv_line(2529), b"\x01" * 12, False),
               (pasv_line(ip("10.0.28.3"), 0x52A), b"\x01" * 12, True),
               (epsv_line(2531), b"", True),
               (pasv_line(ip("10.0.28.5"), 0x52C), b"", False))
    for index, (line, options, behind) in enumerate(replies):
        flow = Connection(48 + index)
        cut = line.index(b")") + 1
        ending = b"\n" if index == len(replies) - 1 else b"\r\n"
        rest = b"." + b" Transfer will start shortly"[:12 + 5 * index] + ending
        case.send(flow.segment(1, filler(26 + 3 * index, rng) + line[:cut]))
        if behind:
            case.send(Connection(53 + index).segment(0, filler(40, rng)))
        case.send(flow.segment(1, rest + filler(18, rng), options=options))

    # A FIN and an RST whose sequence numbers match a held tail drop it instead of taking it. Their payload
    # starts with the rest of the dropped line, and the PORT line after it is rewritten. The payload ends
    # inside a line, and the entry still returns to a line start, so the next segment's first line is a
    # field again.
    for index, flags in enumerate((ACK | FIN, ACK | RST)):
        flow = Connection(58 + index)
        line = port_line(ip("10.0.58.%d" % index), 0x53A + index)
        case.send(flow.segment(0, filler(22 + 5 * index, rng) + line[:11]))
        case.send(flow.segment(0, line[11:] + port_line(ip("10.0.58.%d" % (index + 4)), 0x53C + index)
                               + b"NOOP", flags=flags))
        case.send(flow.segment(0, port_line(ip("10.0.58.%d" % (index + 8)), 0x53E + index) + filler(8, rng)))

    # A pure ACK and a bare FIN at the held tail's end sequence number have no payload, so they leave the
    # slot, and the segment after them takes the tail.
    flow = Connection(70)
    line = port_line(ip("10.0.70.1"), 0x540)
    case.send(flow.segment(0, filler(24, rng) + line[:12]))
    for flags in (ACK, ACK | FIN):
        case.send(flow.segment(0, b"", flags=flags, advance=False))
    case.send(flow.segment(0, line[12:] + filler(14, rng)))

    # a SYN without ACK on a flow that holds a slot in each direction frees both
    flow = Connection(41)
    for direction in (0, 1):
        line = port_line(ip("10.0.41.%d" % direction), 0x530 + direction)
        case.send(flow.segment(direction, filler(14, rng) + line[:8 + direction]))
    case.wait(200)
    case.send(Connection(41, seq=(55555, 66666)).segment(0, b"", flags=SYN, ack=0))
    case.wait(200)
    case.regs()

    # Two-beat segments of the four flows of a context row, back to back, each leaving a PORT line in a
    # carry slot. A write that waits for the next first beat's read reaches the macro in the cycle before
    # the next segment's own write, which must then take it from the kept row and not lose the entry.
    row_rng = random.Random(707)
    rests = []
    for index in range(12):
        row = 40 + index
        order = (0, 1, 2, 3) if index % 2 == 0 else (1, 0, 3, 2)
        for entry in order:
            connection = Connection(4 * row + entry)
            line = port_line(ip("10.9.%d.%d" % (index, entry)), 0x900 + 4 * index + entry)
            case.send(connection.segment(0, b"\r\n" + line[:10]))
            rests.append((connection, line[10:]))
    case.wait(100)
    for connection, rest in rests:
        case.send(connection.segment(0, rest + filler(10, row_rng)))

    # All 128 slots are held before the first of them ages, so the aged-slot search then goes over every
    # slot number. The age unit of 512 cycles is longer than the writes take. The last slot goes at most
    # three units after its write, plus two cycles for each other slot of its step, which is about 1,800
    # cycles after the last head.
    case.apb_write(CARRY_AGE, 8)
    hold_slots(case, rng, 500, 128, 3)
    case.wait(1900)
    case.engine.age_out()
    case.regs()

    # A burst of SYNs during an age sweep, so that drops come faster than one a cycle and about twenty
    # wait to be counted. Zero is written first, which starts the age unit again at the next write, and
    # the burst is sent into the sweep of the first 96 slots, ahead of the SYN flows' own slots.
    case.apb_write(CARRY_AGE, 0)
    case.apb_write(CARRY_AGE, 8)
    case.anchor()
    hold_slots(case, rng, 640, 96, 4)
    restarts = [Connection(740 + index) for index in range(24)]
    for index, connection in enumerate(restarts):
        line = port_line(ip("10.5.%d.1" % index), 0xA00 + index)
        case.send(connection.segment(0, filler(12 + index % 3, rng) + line[:7 + index % 4]))
    case.wait_anchor(SYN_BURST_WAIT)
    for connection in restarts:
        case.send(connection.segment(0, b"", flags=SYN, ack=0))

    # Every slot of this case was written in the first unit, so the last one goes by about 2,200 cycles
    # after the CARRY_AGE write.
    case.wait(700)
    case.engine.age_out()
    case.apb_write(CARRY_AGE, 0x100)
    case.regs()

    syn_train(case, rng)
    owner_checks_in_sweep(case, rng, SYN_SWEEP_WAIT, 860)
    owner_checks_in_sweep(case, rng, SYN_SWEEP_WAIT + 1, 920)

    # The workload's sustained field traffic with longer filler lines and carries, in a back-to-back window
    # in which a trim may cost one ingress cycle and a take four
    trims, takes = case.engine.trims, case.engine.takes
    window = len(case.stim)
    case.rate(True)
    sustained_fields(case, random.Random(112), range(1000, 1016), 100, 200, 0.3)
    case.stim[window] |= (case.engine.trims - trims + 4 * (case.engine.takes - takes)) << 1
    case.rate(False)
    case.regs()

    # Every segment ends inside a 227 reply with a tail of 24 to 56 bytes, which the flow's next segment
    # of that direction completes
    trims, takes = case.engine.trims, case.engine.takes
    window = len(case.stim)
    case.rate(True)
    sustained_fields(case, random.Random(113), range(260, 276), 100, 200, 1.0, count=120, tails=(24, 56))
    assert case.engine.trims - trims == 120
    case.stim[window] |= (case.engine.trims - trims + 4 * (case.engine.takes - takes)) << 1
    case.rate(False)
    case.regs()

    # Cases whose pinhole messages all come before those of the cases behind them
    tails_behind_empty_segments(case)
    mismatch_drops(case)
    tails_trimmed_again(case)
    control_payload_starts(case)
    cut_segments_keep_slots(case)
    done_fields_behind_other_trims(case)
    cr_tails_without_lf(case, random.Random(115))
    reads_ahead_at_start(case)

    # random carries of four flows, back to back
    random_carries(case, random.Random(mix_seed), range(64, 68), 600, 0.6, 0.15, 150)
    case.regs()

    # Segments of 32 flows in both directions that are trimmed, in a back-to-back window in which a trim
    # may cost one ingress cycle, and their successors after it
    trims_without_takes(case, random.Random(114), range(72, 104))
    case.regs()
    return case


def trims_without_takes(case, rng, flows):
    """Back-to-back segments that each leave a PORT or 227 tail of 17 to 64 bytes, taken only after the window."""
    # Each flow and direction sends one segment in the window, so no segment of it takes a tail. The 227
    # replies get more text ahead of the field where the tail needs a longer line.
    keys = [(flow, direction) for flow in flows for direction in (0, 1)]
    rng.shuffle(keys)
    connections = {flow: Connection(flow) for flow in flows}
    rests = {}
    trims, takes = case.engine.trims, case.engine.takes
    window = len(case.stim)
    case.rate(True)
    for index, (flow, direction) in enumerate(keys):
        tail = 17 + index % 48
        target = rng.randint(60, 570)
        payload = b""
        while len(payload) < target:
            address = ip("10.%d.%d.%d" % (flow & 255, rng.randint(0, 255), rng.randint(1, 254)))
            port = rng.randint(1024, 65535)
            case.nat.offer((flow, direction, PORT, address, port), address=address, port=port, latency=1)
            letters = bytes(rng.choice(b"abcdefghijklmnopqrstuvwxyz") for _ in range(rng.randint(100, 200)))
            payload += port_line(address, port) + b"NOOP " + letters + b"\r\n"
        address = ip("10.%d.%d.%d" % (flow & 255, rng.randint(0, 255), rng.randint(1, 254)))
        port = rng.randint(1024, 65535)
        line = port_line(address, port)
        if tail < len(line) and rng.random() < 0.5:
            kind = PORT
        else:
            kind = PASV
            line = pasv_line(address, port)
            if tail >= len(line):
                line = line.replace(b"Mode (", b"Mode " + b"x" * (tail + 1 - len(line)) + b" (")
        case.nat.offer((flow, direction, kind, address, port), address=address, port=port, latency=1)
        case.send(connections[flow].segment(direction, payload + line[:tail]))
        rests[(flow, direction)] = line[tail:]
    assert case.engine.trims - trims == len(keys) and case.engine.takes == takes
    case.stim[window] |= (case.engine.trims - trims) << 1
    case.rate(False)
    case.drain()
    for (flow, direction), rest in sorted(rests.items()):
        case.send(connections[flow].segment(direction, rest + b"NOOP\r\n"))


def tails_behind_empty_segments(case):
    """A tail taken behind a segment without payload of its flow, with another flow's trim in between."""
    # The checksum of the segment that takes the tail must use that tail's own sums and not those of the
    # latest trim. Flow 240 sends its segments back to back, flow 241 lets each leave first, and flows 242
    # and 243 put a bare FIN and a bare RST in front of the tail's taker.
    for flow, other, flags, alone in ((240, 995, ACK, False), (241, 996, ACK, True), (242, 997, ACK | FIN, False),
                                      (243, 998, ACK | RST, False)):
        connection = Connection(flow)
        segments = [connection.segment(0, b"NOOP\r\n229 Entering Ext"),
                    Connection(other).segment(0, b"NOOP\r\nPORT 1,2,3"),
                    connection.segment(0, b"", flags=flags, advance=False),
                    connection.segment(0, b"ended Passive Mode (|||000|)\r\n229 (|||65535|)\r\n")]
        for segment in segments:
            case.send(segment)
            if alone:
                case.drain()
    case.regs()


def tails_trimmed_again(case):
    """Segments that take a tail and end inside the same undecided line, so they are trimmed again."""
    # Flow 991 waits for each segment to leave, flow 992 sends the same back to back, and flow 993 carries
    # a PORT line through four segments. On flow 994 the line would leave a 68-byte tail, so the second
    # segment passes whole and the rest of the line is not a field. Flows 1016 to 1020 join a done 227
    # field, a 229 opener, an EPRT field, a PORT field that ends before its LF and a 229 keyword that the
    # second segment takes on from 2 to 229.
    pieces = {991: (b"NOOP\r\n227 E", b"nter", b"ing Passive Mode (1,2,3,4,5,6).\r\n"),
              992: (b"NOOP\r\n227 E", b"nter", b"ing Passive Mode (1,2,3,4,5,6).\r\n"),
              993: (b"NOOP\r\nPO", b"RT 1,", b"2,3,4,", b"5,6\r\nNOOP\r\n"),
              994: (b"NOOP\r\n227 E", b"ntering" + b"x" * 56, b"(1,2,3,4,5,6).\r\n"),
              1016: (b"NOOP\r\n227 Entering Passive Mode (1,2,3,4,5,6)", b".", b"\r\nNOOP\r\n"),
              1017: (b"NOOP\r\n229 Entering Extended Passive Mode (", b"|", b"||2121|)\r\n"),
              1018: (b"NOOP\r\nEPRT |1|10.", b"0.0", b".1|2121|\r\n"),
              1019: (b"NOOP\r\nPORT 1,2,3", b",4,5,6\r", b"\nNOOP\r\n"),
              1020: (b"NOOP\r\n2", b"29", b" Entering Extended Passive Mode (|||2122|)\r\n")}
    for flow, parts in pieces.items():
        connection = Connection(flow)
        for part in parts:
            case.send(connection.segment(0, part))
            if flow in (991, 1016, 1019):
                case.drain()
    case.regs()


def done_fields_behind_other_trims(case):
    """Carried FTP lines whose field is done before a later piece ends in CR, behind another flow's trim."""
    # The main flow's line is trimmed again after its field has ended, and a piece of it that ends in CR is
    # trimmed once more behind another flow's segment that is trimmed after a done PORT field and its CR.
    # The main flow's field must still get its binding request and pinhole. Flows 432 and 440 send a 227
    # reply in five segments, 432 once each has left and 440 back to back. Flow 448 puts the field's end in
    # its first segment and waits 30 idle cycles between segments, and on flow 456 the other flow's trim
    # comes behind the CR. Flows 464 and 472 carry a 229 reply through four segments, the field ending in
    # the second, the third only the CR and the fourth trimmed again inside a new 227 reply.
    pasv = b"NOOP\r\n227 Entering Passive Mode (10,88,184,244,212,61"
    epsv = b"NOOP\r\n229 Entering Extended Passive Mode (|||15"
    port = b"\n" + port_line(ip("10.88.184.245"), 0x2163)
    reply = (b"\n227 Entering Passive Mode (10,", b"88,184,244,212,62).\r\n")
    shapes = ((432, (pasv, b")", None, b".\r", port), "drain"),
              (440, (pasv, b")", None, b".\r", port), None),
              (448, (pasv + b")", b".", None, b"\r", port), 30),
              (456, (pasv, b")", b".\r", None, port), None),
              (464, (epsv, b"962|)", None, b"\r") + reply, None),
              (472, (epsv, b"962|)", None, b"\r") + reply, "drain"))
    for flow, pieces, spacing in shapes:
        connection = Connection(flow)
        other = Connection(flow + 5)
        for piece in pieces:
            if piece is None:
                case.send(other.segment(0, b"NOOP\r\nPORT 10,89,239,133,144,48\r"))
            else:
                case.send(connection.segment(0, piece))
            if spacing == "drain":
                case.drain()
            elif spacing:
                case.wait(spacing)
        case.send(other.segment(0, b"\nNOOP\r\n"))
    case.regs()


def cr_tails_without_lf(case, rng):
    """A PORT line carried after its CR, whose next segment does not start with LF and is trimmed again."""
    # The PORT line does not end in CR LF, so its field is left unchanged. The same segment then ends
    # inside a 227 reply whose field ended at least one beat before the segment's last byte, so the
    # field is carried as a done record that was held in stage D, and it must be rewritten with its
    # pinhole once the next segment ends the line.
    flow = 104
    for fill in (0, 3, 6, 9, 12):
        for pad in (16, 18):
            connection = Connection(flow)
            port = port_line(ip("10.0.104.%d" % flow), 0x600 + flow)
            pasv = pasv_line(ip("10.0.105.%d" % flow), 0x700 + flow)
            close = pasv.index(b")") + 1
            payload = b"x\r\n" + filler(fill, rng) + pasv[:close] + b"z" * pad
            assert close + pad <= 64 and (20 + len(payload) - pad - 1) // 16 < (20 + len(payload) - 1) // 16
            case.send(connection.segment(0, b"NOOP\r\n" + port[:-1]))
            case.send(connection.segment(0, payload))
            case.send(connection.segment(0, pasv[close:] + b"NOOP\r\n"))
            case.drain()
            flow += 1
    case.regs()


def reads_ahead_at_start(case):
    """A tail read ahead in the cycle in which its segment starts, which is then trimmed into the same slot."""
    # Flow X first leaves a PORT line in the lowest free slot and flow A one in the next. Once both have
    # left, A's next segment takes its tail and ends within two beats, so the read ahead of X's tail
    # comes in the cycle in which X's segment starts. That segment takes the slot, frees it and is trimmed
    # again inside a 227 reply, into the same slot, and X's last segment must take the new tail and not
    # the one that was read ahead.
    flow = 120
    for cut in (3, 10, 17):
        for fill in (6, 8, 10, 12):
            first, second = Connection(flow), Connection(flow + 1)
            line = port_line(ip("10.0.120.%d" % flow), 0x800 + flow)
            other = port_line(ip("10.0.121.%d" % flow), 0x900 + flow)
            reply = pasv_line(ip("10.0.122.%d" % flow), 0xA00 + flow)
            case.send(second.segment(0, b"NOOP\r\n" + other[:6]))
            case.send(first.segment(0, b"NOOP\r\n" + line[:cut]))
            case.drain()
            case.send(first.segment(0, line[cut:] + b"NOOP" + b"x" * (fill - 6) + b"\r\n"))
            case.send(second.segment(0, other[6:] + b"NOOP" + b"x" * 14 + b"\r\n" + reply[:30]))
            case.send(second.segment(0, reply[30:] + b"NOOP\r\n"))
            case.drain()
            flow += 2
    case.regs()


def mismatch_drops(case):
    """Segments that drop a held tail for a sequence mismatch and hold a field on their first line."""
    # The second segment's sequence number is 4,000 past the first one's. Flow 980 sends it right behind
    # the trimmed segment, the other flows after 1 to 40 idle cycles or once the first has left. Flow 990
    # resends from the trimmed line's start, which is where the receiver's acknowledgment stands.
    spacings = [(980, 0, None), (981, 0, 0), (982, 0, 1), (983, 1, 3), (984, 0, 7), (985, 0, 15), (986, 1, 39),
                (987, 0, "drain"), (990, 0, "resend")]
    for flow, direction, spacing in spacings:
        connection = Connection(flow)
        first = connection.next[direction]
        case.send(connection.segment(direction, b"NOOP\r\nPORT 1,2"))
        if spacing == "drain":
            case.drain()
        elif spacing == "resend":
            case.send(connection.segment(direction, b"PORT 1,2,3,4,5,6\r\n", seq=first + 6))
            continue
        elif spacing is not None:
            case.wait(spacing)
        case.send(connection.segment(direction, b"PORT 5,6,7,8,9,10\r\n", seq=first + 4000))
    case.regs()


def control_payload_starts(case):
    """Payload of a SYN without ACK at a line start, and of a SYN-ACK, FIN or RST as the rest of the line."""
    # Each flow first leaves its direction 0 inside a line: flows 230 and 231 with a NOOP line and plain
    # text, the others with a PORT line held in a slot. A SYN without ACK then starts at a line start,
    # so its PORT line is rewritten, whether it follows at once, behind another flow's segment, at the
    # tail's end or at another number. A SYN-ACK, FIN or RST at another number continues the dropped line,
    # so only its second PORT line is rewritten. The SIP flow ends inside a line outside any message, and
    # its SYN carries a whole message.
    syn_line = port_line(ip("10.2.30.7"), 0x707)
    rest_lines = port_line(ip("10.2.30.8"), 0x708) + port_line(ip("10.2.30.9"), 0x709)
    cases = ((230, False, None, SYN, False), (231, False, None, SYN, True), (232, True, "end", SYN, False),
             (233, True, "end", SYN, True), (234, True, 4000, SYN, False), (235, True, 4000, SYN, True),
             (236, True, 4000, SYN | ACK, False), (237, True, 4000, ACK | FIN, True),
             (238, True, 4000, ACK | RST, False))
    for flow, held, at, flags, behind in cases:
        connection = Connection(flow)
        first = connection.next[0]
        head = b"NOOP\r\nPORT 1,2,3" if held else b"NOOP\r\nhello there"
        case.send(connection.segment(0, head))
        if behind:
            case.send(Connection(229).segment(0, filler(20, random.Random(flow))))
        seq = first + len(head) if at == "end" else 4000
        payload = syn_line if flags == SYN else rest_lines
        case.send(connection.segment(0, payload, flags=flags, seq=seq, ack=0 if flags == SYN else None))
    sip = Connection(239, SIP)
    case.send(sip.segment(0, b"NOOP\r\nhello there"))
    message = sip_message(b"INVITE sip:bob@example.com SIP/2.0", invite_headers(b"10.2.39.1:5060",
                                                                                  b"10.2.39.2:5060"))
    case.send(sip.segment(0, message, flags=SYN, seq=4000, ack=0))


def cut_segments_keep_slots(case):
    """Segments cut short by a new first beat, which leave a held slot and the context entry alone."""
    # Each flow holds the start of a PORT line in a slot. A two-beat segment of the flow without a line
    # end, at sequence number 77 or at the tail's end, is cut short by the first beat of another flow, or
    # by the flow's own next segment on flows 218 and 219. The segment at the tail's end then takes the
    # tail, so the whole line is rewritten. On flow 220 a resend from the line's start follows instead,
    # which drops the slot for its number and starts at a line start.
    for flow, at, cutter in ((216, 77, True), (217, "end", True), (218, 77, False), (219, "end", False),
                             (220, 77, True)):
        connection = Connection(flow)
        first = connection.next[0]
        head = b"NOOP\r\nPORT 1,2"
        case.send(connection.segment(0, head))
        seq = first + len(head) if at == "end" else at
        cut = connection.segment(0, b"NOOPxxxxxxxx", seq=seq, advance=False)
        assert len(cut.data) == 32
        case.send(Segment(flow, 0, FTP, cut.data, cut=True))
        if cutter:
            case.send(Connection(228).segment(0, filler(20, random.Random(flow))))
        if flow == 220:
            case.send(connection.segment(0, b"PORT 1,2,3,4,5,6\r\n", seq=first + 6))
        else:
            case.send(connection.segment(0, b",3,4,5,6\r\n" + port_line(ip("10.3.%d.9" % flow), 0x909)))
    case.regs()


def run_seqmap():
    case = Case("seqmap", latency=10, compress=True)
    rng = random.Random(505)
    prologue(case)

    # segment 1 grows by 5 and waits 40 cycles, segment 2 follows at once
    flow = Connection(30, seq=(0x10000, 0x800000))
    case.nat.set((30, 0, PORT, ip("10.0.30.1"), 0x401), address=ip("10.100.130.1"), port=0xC801, latency=40)
    first_seq = flow.next[0]
    first = flow.segment(0, filler(20, rng) + port_line(ip("10.0.30.1"), 0x401) + filler(20, rng))
    second = flow.segment(0, port_line(ip("10.0.30.2"), 0x402) + filler(30, rng))
    third_seq = flow.next[0]
    case.nat.set((30, 0, PORT, ip("10.0.30.3"), 0x403), address=ip("10.0.30.103"), port=0x403)
    third = flow.segment(0, port_line(ip("10.0.30.3"), 0x403) + filler(10, rng))
    case.send(first)
    case.send(second)
    case.send(third)
    case.send(flow.segment(0, filler(40, rng)))

    # retransmissions before the boundary
    case.send(Segment(30, 0, FTP, third.data))
    case.send(Segment(30, 0, FTP, second.data))

    # acknowledgments in the other direction, after and before the boundary
    case.send(flow.segment(1, b"200 ok\r\n", ack=(flow.next[0] + 7) & MASK32))
    case.send(flow.segment(1, b"200 ok\r\n", ack=(third_seq + 5) & MASK32))
    case.send(flow.segment(1, b"200 ok\r\n", ack=first_seq))

    # edits in direction 1, then direction 0 acknowledges them
    case.nat.set((30, 1, PASV, ip("10.0.30.9"), 0x409), address=ip("203.0.113.199"), port=0xEA60)
    case.send(flow.segment(1, pasv_line(ip("10.0.30.9"), 0x409)))
    case.send(flow.segment(0, filler(20, rng), ack=(flow.next[1] + 9) & MASK32))

    # a retransmitted SYN-ACK mid-connection leaves the entry
    case.send(flow.segment(1, b"", flags=SYN | ACK, seq=0x800000 - 1, ack=0x10000, advance=False))
    case.send(flow.segment(0, port_line(ip("10.0.30.4"), 0x404) + filler(10, rng)))

    # SYN without ACK clears the entry, then a first edit at 0x90000000
    flow = Connection(31, seq=(0x5000, 0x900000))
    case.nat.set((31, 0, PORT, ip("10.0.31.1"), 0x401), address=ip("10.100.131.1"), port=0x401)
    case.send(flow.segment(0, port_line(ip("10.0.31.1"), 0x401)))
    case.send(flow.segment(0, b"", flags=SYN, seq=0x4000, ack=0))
    flow = Connection(31, seq=(0x90000000, 0x900000))
    case.nat.set((31, 0, PORT, ip("10.0.31.2"), 0x402), address=ip("10.0.131.2"), port=0x402)
    edited = flow.segment(0, port_line(ip("10.0.31.2"), 0x402) + filler(14, rng))
    case.send(edited)
    case.send(flow.segment(0, filler(30, rng) + port_line(ip("10.0.31.3"), 0x403)))
    case.send(Segment(31, 0, FTP, edited.data))

    # A SYN without ACK that carries fields has them rewritten like any other segment. The bindings keep
    # the text width, so the SYN makes no length change for the clear to race with.
    flow = Connection(36, seq=(0x6000, 0x960000))
    case.send(flow.segment(0, port_line(ip("10.0.36.1"), 0x401) + filler(12, rng), flags=SYN, ack=0))
    case.send(flow.segment(0, filler(16, rng) + port_line(ip("10.0.36.2"), 0x402)))
    case.send(flow.segment(1, filler(10, rng) + pasv_line(ip("10.0.36.3"), 0x403), flags=SYN | ACK))

    # A retransmission and a duplicate ack within 4 bytes below a boundary of 0x40000006 tell boundary
    # bit 2 apart. Flow 35 is in bank 3, and the wait lets the edit's write leave the buffer, so both
    # read the bank itself.
    flow = Connection(35, seq=(0x40000005, 0xA00000))
    case.nat.set((35, 0, PORT, ip("10.0.35.1"), 0x401), address=ip("10.100.135.1"), port=0xC801)
    edited = flow.segment(0, port_line(ip("10.0.35.1"), 0x401) + filler(14, rng))
    case.send(edited)
    case.send(flow.segment(0, filler(30, rng)))
    case.wait(60)
    case.send(Segment(35, 0, FTP, edited.data))
    case.send(flow.segment(1, b"200 ok\r\n", ack=0x40000005))
    case.send(flow.segment(0, filler(20, rng)))
    case.regs()

    # A ramp of delta_after to the 20-bit limit. Each field grows by 12 bytes, and a ramp segment holds
    # only the fields that the 4P limit lets it rewrite, since egress is the limit here. Five segments of
    # sixteen fields near the end also send fields past the limit.
    flow = Connection(32, seq=(0x1000, 0x2000))
    grow = (32, 0, PORT, ip("1.1.1.1"), 0x101)
    case.nat.set(grow, address=ip("255.255.255.255"), port=0xFFFF)
    shrink = (32, 0, PORT, ip("255.255.255.254"), 0xFFFF)
    case.nat.set(shrink, address=ip("1.1.1.2"), port=0x101)
    ramp_payload = port_line(ip("1.1.1.1"), 0x101) * FIELD_LIMIT
    grow_payload = port_line(ip("1.1.1.1"), 0x101) * 16
    shrink_payload = port_line(ip("255.255.255.254"), 0xFFFF) * 16
    step = 12 * FIELD_LIMIT
    sixteen = 12 * min(16, FIELD_LIMIT)
    delta_max = (1 << 19) - 1
    steps = (delta_max - 12 - 3 * sixteen) // step
    ramp_end = steps * step + 3 * sixteen
    assert ramp_end + step > delta_max
    start = flow.next[0]
    resent = flow.segment(0, ramp_payload, seq=start + len(ramp_payload), advance=False)
    case.repeat(lambda i: flow.segment(0, ramp_payload, seq=start + i * len(ramp_payload)), steps)
    flow.next[0] = start + steps * len(ramp_payload)
    case.send(flow.segment(0, grow_payload))
    case.send(flow.segment(0, grow_payload))
    case.send(flow.segment(0, shrink_payload))
    case.send(flow.segment(0, grow_payload))
    case.send(flow.segment(0, grow_payload))

    # One more field leaves delta_after less than a ramp segment's growth below the limit, so the next
    # ramp segment overflows and leaves unedited. A shrinking segment after the boundary fits again. A copy
    # of the second ramp segment is then resent below both boundaries. The rules leave the entry alone for
    # it, so no overflow is tested, and it is rewritten with the delta before the older boundary (524,256)
    # although that delta plus its growth is past 20 bits.
    case.send(flow.segment(0, port_line(ip("1.1.1.1"), 0x101) + filler(10, rng)))
    assert case.engine.entry(32)[0].delta_after == ramp_end + 12
    case.send(flow.segment(0, ramp_payload))
    assert case.engine.count["DELTA_OVERFLOWS"] == 1
    case.send(flow.segment(0, port_line(ip("255.255.255.254"), 0xFFFF) * FIELD_LIMIT))
    assert case.engine.entry(32)[0].delta(seq_of(resent.data)) + step > delta_max
    case.send(Segment(32, 0, FTP, resent.data))
    case.regs()
    resends_after_edits(case)
    return case


def resends_after_edits(case):
    """Resends and acknowledgments that meet an older edit of their flow, with the client in direction 0."""
    # A 19-byte PORT line becomes 22 bytes and a 26-byte one 22, and the NAT answers at once.
    def field(flow, index, long):
        address, port = (ip("192.168.100.%d" % (200 + index)), 0x401) if long else (ip("10.1.1.%d" % index), 0x401)
        new_address = ip("10.20.30.%d" % (40 + index)) if long else ip("100.100.1.%d" % index)
        case.nat.set((flow, 0, PORT, address, port), address=new_address, port=port, latency=1)
        line = port_line(address, port)
        assert len(line) == (26 if long else 19)
        return line

    # Stale boundary: S1 and S2 grow by 3 each, and S1 resent takes the delta before S1, not before S2.
    flow = Connection(60, seq=(1001, 5001))
    first = flow.segment(0, field(60, 1, False))
    case.send(first)
    case.send(flow.segment(0, field(60, 2, False)))
    case.send(Segment(60, 0, FTP, first.data))

    # Another flow between the edits and the resend: flow 192 has flow 64's bits 6 to 0, and its edit
    # comes between flow 64's second edit and the resend, which must still leave where its first copy did.
    flow = Connection(64, seq=(1001, 5001))
    first = flow.segment(0, field(64, 1, False))
    case.send(first)
    case.send(flow.segment(0, field(64, 2, False)))
    case.send(Connection(192, seq=(3001, 7001)).segment(0, field(192, 1, False)))
    case.send(Segment(64, 0, FTP, first.data))
    assert seq_of(case.engine.egress[-1].data) == 1001

    # Stale acknowledgment: S1 and S2 shrink by 4 each, and server acknowledgments of 1001 and 1023
    flow = Connection(61, seq=(1001, 5001))
    case.send(flow.segment(0, field(61, 1, True)))
    case.send(flow.segment(0, field(61, 2, True)))
    case.send(flow.segment(1, b"", ack=1001, advance=False))
    case.send(flow.segment(1, b"", ack=1023, advance=False))

    # Rescan and late edit: S1 shrinks by 4, and S2 ends with the first 10 bytes of a PORT line, which age
    # out of their carry slot. On flow 62 S1 is resent, which must come out as its first copy did. On flow
    # 63 the rest of the line goes out raw, and S2 and S3 resent must go out raw too and leave the entry
    # alone, which the segment after them shows. On flow 65 an edit of flow 193, which has flow 65's
    # bits 6 to 0, comes after the age, and S1 resent must still come out as its first copy did.
    case.apb_write(CARRY_AGE, 1)
    held = {}
    for flow_index in (62, 63, 65):
        flow = Connection(flow_index, seq=(1001, 5001))
        address = ip("192.168.100.%d" % (150 + flow_index))
        case.nat.set((flow_index, 0, PORT, address, 0x402), address=ip("10.20.30.%d" % flow_index), latency=1)
        line = port_line(address, 0x402)
        s1 = flow.segment(0, field(flow_index, 1, True))
        s2 = flow.segment(0, b"NOOP\r\n" + line[:10])
        case.send(s1)
        first_copy = case.engine.egress[-1].data
        case.send(s2)
        held[flow_index] = (flow, s1, s2, line[10:], first_copy)
    case.wait(300)
    case.engine.age_out()
    flow, s1, s2, rest, first_copy = held[62]
    case.send(Segment(62, 0, FTP, s1.data))
    case.send(Connection(193, seq=(3001, 7001)).segment(0, field(193, 1, True)))
    flow, s1, s2, rest, first_copy = held[65]
    case.send(Segment(65, 0, FTP, s1.data))
    assert case.engine.egress[-1].data == first_copy
    flow, s1, s2, rest, first_copy = held[63]
    s3 = flow.segment(0, rest)
    case.send(s3)
    case.send(Segment(63, 0, FTP, s2.data))
    case.send(Segment(63, 0, FTP, s3.data))
    case.send(flow.segment(0, b"NOOP\r\n"))
    case.apb_write(CARRY_AGE, 0x100)
    case.regs()


def run_bind():
    case = Case("bind", latency=20)
    rng = random.Random(606)
    prologue(case)
    case.apb_write(BIND_TIMEOUT, 200)

    # a binding that times out and answers late, then fields right behind it
    slow = Connection(40)
    case.nat.set((40, 0, PORT, ip("10.0.40.1"), 0x401), latency=1000)
    case.send(slow.segment(0, filler(20, rng) + port_line(ip("10.0.40.1"), 0x401) + filler(10, rng)))
    for index in range(24):
        connection = Connection(41 + index % 6)
        payload = b""
        for j in range(4):
            key_address = ip("10.0.%d.%d" % (41 + index, j + 1))
            latency = rng.randint(1, 60)
            ok = (index * 4 + j) % 9 != 4
            case.nat.set((connection.flow, 0, PORT, key_address, 0x500 + j), ok=ok, latency=latency)
            payload += port_line(key_address, 0x500 + j) + filler(rng.randint(0, 12), rng)
        case.send(connection.segment(0, payload))
    case.regs()

    # no time-out at 0: a slow binding is waited for
    case.apb_write(BIND_TIMEOUT, 0)
    case.nat.set((47, 0, EPRT, ip("10.0.47.1"), 2047), latency=900, address=ip("100.64.0.1"), port=47)
    case.send(Connection(47).segment(0, eprt_line(ip("10.0.47.1"), 2047)))
    case.send(Connection(48).segment(0, port_line(ip("10.0.48.1"), 0x448)))
    case.regs()

    # Late answers park tags across the pool, so new requests take tags in every group of eight and the
    # free tags below them come and go in any pattern.
    case.apb_write(BIND_TIMEOUT, 100)
    for index in range(48):
        flow = 600 + index % 12
        connection = Connection(flow, seq=(1000 + 4096 * index, 700000))
        payload = b""
        for j in range(4):
            address = ip("10.2.%d.%d" % (index, j))
            latency = rng.randint(300, 1500) if rng.random() < 0.35 else rng.randint(1, 45)
            case.nat.set((flow, 0, PORT, address, 0x600 + j), latency=latency)
            payload += port_line(address, 0x600 + j) + filler(rng.randint(0, 12), rng)
        case.send(connection.segment(0, payload))
    case.regs()

    # stale responses after a reset
    case.apb_write(BIND_TIMEOUT, 0x400)
    for index in range(6):
        connection = Connection(50 + index)
        key = (50 + index, 0, PORT, ip("10.0.50.%d" % index), 0x450)
        case.nat.set(key, latency=3000)
        case.send(connection.segment(0, port_line(ip("10.0.50.%d" % index), 0x450) + filler(20, rng)))
    case.reset(RESET_CLK, 150)
    case.wait_reset()
    for index in range(6):
        connection = Connection(60 + index)
        case.send(connection.segment(0, port_line(ip("10.0.60.%d" % index), 0x460) + filler(20, rng)))
    case.regs()
    return case


def random_traffic(case, rng, count, flows, tag):
    """Mixed FTP and SIP segments with carries, by seed."""
    connections = {}
    pending = {}
    for index in range(count):
        flow = rng.choice(flows)
        proto = SIP if flow % 5 == 4 else FTP
        connection = connections.setdefault(flow, Connection(flow, proto, seq=(rng.randint(0, 1 << 30),
                                                                               rng.randint(0, 1 << 30))))
        direction = rng.randint(0, 1)
        if proto == SIP:
            body = sdp("10.%d.%d.1" % (tag, flow % 250), rng.randint(1000, 65000))
            if rng.random() < 0.5:
                case.nat.offer((flow, direction, SDP_C, ip("10.%d.%d.1" % (tag, flow % 250)), 0),
                               address=ip("192.168.%d.%d" % (rng.randint(0, 255), rng.randint(0, 255))))
            message = sip_message(b"INVITE sip:bob@example.com SIP/2.0",
                                  invite_headers(b"10.%d.%d.2:5060" % (tag, flow % 250),
                                                 b"10.%d.%d.3" % (tag, flow % 250)), body)
            case.send(connection.segment(direction, message))
            continue
        payload = pending.pop((flow, direction), b"")
        for j in range(rng.randint(0, 5)):
            address = ip("10.%d.%d.%d" % (tag, rng.randint(0, 255), rng.randint(0, 255)))
            kind = rng.choice((PORT, PORT, EPRT, PASV, EPSV))
            port = rng.randint(1, 65535)
            line = {PORT: port_line, EPRT: eprt_line, PASV: pasv_line}.get(kind)
            line = line(address, port) if line else epsv_line(port)
            if rng.random() < 0.3:
                key_address = 0 if kind == EPSV else address
                case.nat.offer((flow, direction, kind, key_address, port),
                               address=ip("%d.%d.%d.%d" % tuple(rng.randint(0, 255) for _ in range(4))),
                               port=rng.randint(0, 65535), ok=rng.random() > 0.1,
                               latency=rng.randint(1, 100))
            payload += filler(rng.randint(0, 40), rng) + line
        payload += filler(rng.randint(0, 60), rng)
        if rng.random() < 0.25:
            line = port_line(ip("10.%d.%d.%d" % (tag, flow % 250, index % 250)), 1000 + index)
            split = rng.randint(1, len(line) - 3)
            payload += line[:split]
            pending[(flow, direction)] = line[split:]
        case.send(connection.segment(direction, payload))
    for (flow, direction), rest in pending.items():
        case.send(connections[flow].segment(direction, rest))


def run_backpressure(seed):
    case = Case("backpressure_%d" % seed, latency=30)
    rng = random.Random(700 + seed)
    prologue(case)
    case.cfg(CFG_OUT_READY, 60)
    case.cfg(CFG_OUT_STALL, 6)
    case.cfg(CFG_BIND_READY, 50)
    case.cfg(CFG_PINHOLE_READY, 30)
    case.cfg(CFG_PINHOLE_STALL, 10)
    case.cfg(CFG_SOURCE_GAP, 20)
    case.cfg(CFG_NAT_JITTER, 40)
    case.apb_random(True)
    random_traffic(case, rng, 150, list(range(70, 70 + 12)) + [74, 79], seed)
    case.apb_random(False)
    case.regs()
    case.cfg(CFG_OUT_READY, 100)
    case.cfg(CFG_PINHOLE_READY, 100)
    return case


def run_dense():
    case = Case("dense", latency=8)
    rng = random.Random(808)
    prologue(case)

    # 1,480-byte dense segments at line rate, once the binding drain after reset is over
    case.send(Connection(79).segment(0, port_line(ip("10.0.79.1"), 0x401)))
    case.drain()
    for index in range(3):
        flow = Connection(80 + index)
        lines = b""
        for j in range(81):
            digits = "%06d" % (index * 1000 + j * 7 + 10000)
            lines += b"PORT %d,%d,%d,%d,%d,%d\r\n" % tuple(int(digit) for digit in digits)
        lines += b"\r\n"
        assert 20 + len(lines) == 1480
        case.wait(40)
        case.send(flow.segment(0, lines), flags=SEG_LINE_RATE)
    case.regs()

    # malformed segments pass exactly as received
    case.send(Segment(85, 0, FTP, bytes(range(12))))
    bad = bytearray(Connection(86).segment(0, port_line(ip("10.0.86.1"), 0x401)).data)
    bad[12] = 0x40
    case.send(Segment(86, 0, FTP, bytes(bad)))
    bad = bytearray(Connection(87).segment(0, b"x" * 20).data)
    bad[12] = 0xF0
    case.send(Segment(87, 0, FTP, bytes(bad)))
    cut = Connection(88).segment(0, filler(28, rng)).data
    case.send(Segment(88, 0, FTP, cut, cut=True))
    case.send(Connection(89).segment(0, port_line(ip("10.0.89.1"), 0x401) + filler(10, rng)))
    case.send(Segment(88, 0, FTP, b"\0" * 16, stray=True))
    case.send(Connection(89).segment(0, port_line(ip("10.0.89.2"), 0x402)))

    # oversize on a flow with a delta: seq and ack move, payload stays
    flow = Connection(90)
    case.nat.set((90, 0, PORT, ip("10.0.90.1"), 0x401), address=ip("192.168.190.201"), port=0x401)
    case.send(flow.segment(0, port_line(ip("10.0.90.1"), 0x401)))
    case.send(flow.segment(0, filler(4100, rng) + port_line(ip("10.0.90.2"), 0x402)))
    line = port_line(ip("10.0.90.3"), 0x403)
    case.send(flow.segment(0, filler(4096 - 20 - len(line), rng) + line))
    assert len(case.engine.egress[-1].data) == 4096

    # oversize segments back to back, of different lengths
    case.send(Connection(91).segment(0, filler(4480, rng)))
    case.send(Connection(92).segment(0, filler(5600, rng)))
    case.send(Connection(91).segment(0, filler(4200, rng)))
    case.regs()
    oversize_context(case)
    oversize_syn(case)

    # Egress at a fifth of the rate while long and short segments arrive, so staging and the context queue
    # fill and ingress waits for room. Every segment ends inside a line, and the next one of its flow
    # starts with a PORT line that only continues it, so a context entry lost in a row merge shows as an
    # extra field. Each segment also grows by a field.
    case.drain()
    case.cfg(CFG_OUT_READY, 20)
    slow = {}
    for index in range(24):
        flow = slow.setdefault(112 + index % 8, Connection(112 + index % 8))
        direction = index % 2
        length = 1400 if index % 3 == 0 else 4 + index
        lead = port_line(ip("10.0.112.%d" % index), 0x700 + index) if index >= 8 else b""
        address = ip("10.0.113.%d" % index)
        case.nat.set((flow.flow, direction, PORT, address, 0x740 + index),
                     address=ip("192.168.113.%d" % (100 + index)))
        payload = (lead + filler(length, rng) + port_line(address, 0x740 + index)
                   + b"NOOP" + b"x" * (2 + index % 7))
        case.send(flow.segment(direction, payload))
    case.drain()
    case.cfg(CFG_OUT_READY, 100)

    # Egress stopped while two long segments nearly fill staging, then two-beat segments of flows that
    # share a context row, until a first beat waits for staging room. The segments ahead of it end while
    # the context macro is kept for that beat's read, so each entry write meets its neighbour's, which
    # is still waiting. Every other round leaves a PORT keyword in a carry slot, and the next round of
    # that flow takes it. Flows 136 and 138 have left a line open in the other direction first, so a
    # write that takes its other half from a neighbour's entry shows in the segments sent after it.
    shared = [Connection(136 + index) for index in range(4)]
    for connection in shared[::2]:
        case.send(connection.segment(1, filler(12, rng) + b"NOOPx"))
    # The first beat waits for staging room about 530 cycles into the pause.
    case.drain()
    case.cfg(CFG_OUT_PAUSE, 800)
    for index in range(2):
        case.send(Connection(134 + index).segment(0, filler(3980, rng)))
    for round_index in range(4):
        for index, connection in enumerate(shared):
            if round_index % 2 == 0:
                payload = filler(2 + (index + round_index) % 3, rng) + b"PORT"
            else:
                payload = b" %d\r\nz\r\n" % (index + round_index)
            case.send(connection.segment(0, payload))
    case.drain()
    for index, connection in enumerate(shared):
        case.send(connection.segment(1, port_line(ip("10.0.136.%d" % index), 0x560 + index) + filler(8, rng)))

    # Back-to-back two-beat segments of 16 flows, four to a context row, at full rate. Neighbours share a
    # row, some follow their own flow and direction, and a few carry a tail into their next segment. No
    # line is a field and no output segment grows past two beats, so neither a binding nor egress can
    # hold ingress. The FTP flows in the first and last place of each row leave their lines open, and
    # their later segments carry keyword text with no LF. That text only continues the open line, but an
    # entry read as a line start would cut it off as a carry, so a context entry taken from the wrong
    # place of the row shows at egress.
    flows = [Connection(96 + index, SIP if index % 5 == 4 else FTP) for index in range(16)]
    case.drain()
    case.rate(True)
    carried = {}
    opened = set()
    for index in range(120):
        if index % 6 != 5:
            flow = flows[4 * ((index // 12) % 4) + index % 4]
            direction = (index // 4) % 2
        key = (flow.flow, direction)
        if key in carried:
            payload = carried.pop(key)
        elif flow.proto == FTP and index in (21, 74):
            payload = filler(6 + index % 4, rng) + b"227"
            carried[key] = b" ok\r\n"
        elif flow.proto == FTP and flow.flow % 4 in (0, 3):
            if key in opened:
                payload = OPEN_TEXTS[index % len(OPEN_TEXTS)]
            else:
                payload = filler(1 + index % 7, rng) + b"NOOPx"
                opened.add(key)
        else:
            payload = filler(1 + index % 12, rng)
        segment = flow.segment(direction, payload)
        assert 16 < len(segment.data) <= 32
        case.send(segment)
        assert len(case.engine.egress[-1].data) <= 32
    case.rate(False)
    for (flow, direction), payload in carried.items():
        case.send(flows[flow - 96].segment(direction, payload))
    case.regs()

    # One-beat malformed segments in consecutive cycles into an empty engine, each to leave once. The
    # second one's finalize comes in the cycle in which the first leaves the queue.
    case.send(Segment(600, 0, SIP, b"\x5a"))
    case.send(Segment(601, 1, FTP, b"\xa5"))
    case.drain()
    for flow, length in ((602, 1), (603, 8), (604, 16)):
        case.send(Segment(flow, flow % 2, FTP, bytes(range(0x30, 0x30 + length))))
    case.regs()
    return case


def oversize_context(case):
    """Oversize segments leave their context entry inside a line on FTP and inside a message on SIP."""
    # Each FTP flow starts at a line start and sends 4,300 or 4,329 bytes of NOOP lines, which end inside
    # a line or with CR LF. Its next segment follows at once, after the first has left, or behind another
    # flow's segment, and its first PORT line is the rest of a line. The SIP flow ends inside a line
    # outside any message first, and after its oversize segment a whole message is rewritten.
    rng = random.Random(870)
    lines = b"".join(b"NOOP " + bytes(rng.choice(b"abcdefghij") for _ in range(30)) + b"\r\n" for _ in range(117))
    follow = port_line(ip("10.4.4.4"), 0x404) + port_line(ip("10.3.3.3"), 0x303)
    for flow, size, spacing in ((870, 4300, None), (871, 4329, None), (872, 4300, "drain"), (873, 4329, "drain"),
                                (874, 4300, "other")):
        connection = Connection(flow)
        case.send(connection.segment(0, lines[:size]))
        if spacing == "drain":
            case.drain()
        elif spacing == "other":
            case.send(Connection(869).segment(0, filler(30, rng)))
        case.send(connection.segment(0, follow))
    sip = Connection(875, SIP)
    case.send(sip.segment(0, b"hello there"))
    case.send(sip.segment(0, lines[:4300]))
    message = sip_message(b"INVITE sip:bob@example.com SIP/2.0", invite_headers(b"10.8.75.1:5060",
                                                                                  b"10.8.75.2:5060"))
    case.send(sip.segment(0, message))


def oversize_syn(case):
    """An oversize SYN without ACK clears the flow entry like any other."""
    # Both directions of flow 880 first grow by 3 bytes, so that segments after the edit would move.
    flow = Connection(880, seq=(1001, 9001))
    case.nat.set((880, 0, PORT, ip("1.2.3.4"), 0x53C), address=ip("10.20.30.4"))
    case.nat.set((880, 1, PASV, ip("1.2.3.5"), 0x53D), address=ip("10.20.30.5"))
    case.send(flow.segment(0, port_line(ip("1.2.3.4"), 0x53C)))
    case.send(flow.segment(1, pasv_line(ip("1.2.3.5"), 0x53D)))
    restart = Connection(880, seq=(50000, 60000))
    case.send(restart.segment(0, filler(4181, random.Random(880)), flags=SYN, ack=0))
    case.send(restart.segment(0, b"NOOP\r\n"))
    case.send(restart.segment(1, b"NOOP\r\n"))
    case.regs()


def run_reset_clk():
    case = Case("reset_clk", latency=20)
    rng = random.Random(909)
    prologue(case, check_reset_values=True)

    # The first segment after power-up is on flow 1023, with sequence and acknowledgment numbers at
    # 0xFFFFFFFF. From an all-ones start, a write buffer that kept its state through the reset would write
    # all ones into flow 1023's entry after the clear, which puts both boundaries at 0xFFFFFFFF with a delta
    # of -1 after them and moves both numbers.
    case.send(Connection(1023, seq=(MASK32, MASK32)).segment(0, filler(24, rng)))

    # register map errors and read-only writes
    for address in (0x010, 0x03C, 0x070, 0xFFC, 0x002, 0x041):
        case.apb_read(address, 0, error=True)
        case.apb_write(address, 0xFFFFFFFF, error=True)
    case.apb_write(ID, 0)
    case.apb_write(STATUS, 0)
    case.apb_write(SEGMENTS, 5)
    case.apb_write(BIND_TIMEOUT, 0xFFFF1234)
    case.apb_write(CARRY_AGE, 0xABCD0042)
    case.regs()

    # rst_n alone in mid-traffic with responses in flight
    for index in range(8):
        connection = Connection(100 + index)
        case.nat.set((100 + index, 0, PORT, ip("10.0.100.%d" % index), 0x401), latency=500)
        case.send(connection.segment(0, filler(100, rng) + port_line(ip("10.0.100.%d" % index), 0x401)
                                     + filler(300, rng)))
    case.reset(RESET_CLK, 60)
    for index in range(8):
        case.send(Connection(110 + index).segment(0, filler(600, rng)))
    case.wait_reset()
    for index in range(4):
        connection = Connection(120 + index)
        case.send(connection.segment(0, port_line(ip("10.0.120.%d" % index), 0x402) + filler(40, rng)))
    case.regs()

    # rst_n during the flow-table writes of a train of growing segments of one flow, a cycle later from
    # round to round. The train's first binding answers late, so the writes come in a burst at the egress
    # rate and do not stop when the NAT model stops answering for the reset. A write that is still in the
    # write buffer when the reset acts must be lost, so the field-free segment of that flow after the
    # clear leaves with its sequence number unchanged.
    for round_index, delay in enumerate(RESET_WRITE_DELAYS):
        flow = Connection(124 + round_index)
        slow = ip("10.0.124.%d" % round_index)
        fast = ip("10.0.125.%d" % round_index)
        case.nat.set((flow.flow, 0, PORT, slow, 0x404), address=ip("10.10.124.%d" % round_index),
                     latency=RESET_WRITE_LATENCY)
        case.nat.set((flow.flow, 0, PORT, fast, 0x404), address=ip("10.10.125.%d" % round_index), latency=10)
        case.send(flow.segment(0, port_line(slow, 0x404)))
        for index in range(RESET_WRITE_TRAIN - 1):
            case.send(flow.segment(0, port_line(fast, 0x404)))
        case.reset(RESET_CLK, delay)
        case.wait_reset()
        case.anchor()
        case.send(flow.segment(0, filler(20, rng), seq=flow.next[0] + 0x10000))
        case.wait_anchor(RESET_ROUND_CYCLES)
    case.regs()

    # rst_n while egress is stopped and sixteen two-beat segments wait behind it, so that segments hold
    # entries of the flow unit's context row queue when the reset comes (two entries on the RTL of commit
    # 39784bb, from a probe of the count that is not part of the bench). After the clear, back-to-back
    # two-beat segments must pass with no held cycle, which needs all four entries: a count that kept its
    # value through the reset holds ingress, and at a full queue stops it.
    case.drain()
    case.cfg(CFG_OUT_PAUSE, QUEUE_RESET_PAUSE)
    case.reset(RESET_CLK, QUEUE_RESET_DELAY)
    for index in range(16):
        case.send(Connection(140 + index).segment(index % 2, filler(1 + index % 12, rng)))
    case.wait_reset()
    case.wait_clear(False)
    case.rate(True)
    for index in range(96):
        segment = Connection(150 + index % 16).segment((index // 16) % 2, filler(1 + index % 12, rng))
        assert 16 < len(segment.data) <= 32
        case.send(segment)
    case.rate(False)
    case.regs()

    # rst_n in every clk cycle of an APB transfer, reads at even offsets and writes at odd ones
    case.sweep(RESET_CLK, 0, 44, ID, expected=0x414C4701, step=2)
    case.sweep(RESET_CLK, 1, 45, BIND_TIMEOUT, write=True, value=0x777, expected=0x400, step=2)
    case.wait_clear()
    case.engine.reset()
    case.regs()
    case.send(Connection(130).segment(0, port_line(ip("10.0.130.1"), 0x403)))
    case.regs()
    return case


def run_reset_apb():
    case = Case("reset_apb", latency=10)
    rng = random.Random(1010)
    prologue(case)
    case.apb_write(BIND_TIMEOUT, 0x321)

    # presetn alone in every pclk cycle of an access, with clk traffic going on
    for index in range(30):
        connection = Connection(140 + index % 10)
        case.send(connection.segment(index % 2, filler(rng.randint(10, 200), rng)
                                     + port_line(ip("10.0.140.%d" % index), 0x400 + index)
                                     + filler(rng.randint(0, 40), rng)))
        if index == 2:
            case.sweep(RESET_APB, 0, 9, SEGMENTS, expected=0)
        if index == 12:
            case.sweep(RESET_APB, 0, 9, CARRY_AGE, write=True, value=0x155, expected=0x100)
    case.drain()
    case.preset(12)
    case.apb_read(BIND_TIMEOUT, 0x321)
    case.apb_write(CARRY_AGE, 0x100)
    case.regs()
    return case


def run_reset_both(seed):
    case = Case("reset_both_%d" % seed, latency=25)
    rng = random.Random(1100 + seed)
    prologue(case)
    case.apb_random(True)
    for round_index in range(3):
        random_traffic(case, rng, 25, list(range(150, 160)), 20 + round_index)
        case.reset(RESET_BOTH, rng.randint(10, 300))
        random_traffic(case, rng, 10, list(range(160, 165)), 40 + round_index)
        case.wait_reset()
        case.wait_clear()
        case.apb_random(False)
        case.regs()
        case.apb_random(True)
    random_traffic(case, rng, 20, list(range(170, 180)), 50)
    case.apb_random(False)
    case.regs()

    # both resets at once in every other clk cycle of an APB read and of a write
    case.sweep(RESET_BOTH, 0, 44, ID, expected=0x414C4701, step=2)
    case.sweep(RESET_BOTH, 1, 45, BIND_TIMEOUT, write=True, value=0x777, expected=0x400, step=2)
    case.wait_clear()
    case.engine.reset()
    case.regs()
    case.send(Connection(180).segment(0, port_line(ip("10.0.180.1"), 0x403)))
    case.regs()
    return case


def main():
    directory = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    os.makedirs(directory, exist_ok=True)
    cases = [run_workload(), run_ftp(), run_sip(), run_carry(), run_seqmap(), run_bind(),
             run_backpressure(1), run_dense(), run_reset_clk(), run_reset_apb(), run_reset_both(1),
             run_backpressure(2)]
    for case in cases:
        path, size = case.write(directory)
        print("%-16s %7d words %5d segments %4d requests %4d pinholes" % (
            case.name, size, len(case.engine.egress), len(case.engine.requests), len(case.engine.pinholes)))


if __name__ == "__main__":
    main()
