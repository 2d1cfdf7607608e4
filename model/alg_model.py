"""Reference model of the eslate-alg rewrite engine, one whole segment at a time."""

import array
import os
import re
import struct
import sys
from dataclasses import dataclass, field

def _converter_count():
    # P is set in the RTL package, and the field limit follows it
    package = os.path.join(os.path.dirname(__file__), "..", "rtl", "alg_pkg.sv")
    with open(package) as source:
        match = re.search(r"localparam int NUM_CONV = (\d+);", source.read())
    if match is None:
        raise SystemExit("NUM_CONV not found in rtl/alg_pkg.sv")
    return int(match.group(1))


CONVERTERS = _converter_count()
FIELD_LIMIT = 4 * CONVERTERS
TEXT_MAX = 23
TAIL_MAX = 64
SEGMENT_MAX = 4096
LENGTH_DIGITS = 5
CARRY_SLOTS = 128
MASK32 = 0xFFFFFFFF

FTP, SIP = 0, 1
PORT, EPRT, PASV, EPSV, SDP_C, SDP_M, VIA, CONTACT = range(8)
PINHOLE_KINDS = (PORT, EPRT, PASV, EPSV, SDP_M)
FIN, SYN, RST, ACK = 0x01, 0x02, 0x04, 0x10

ID_VALUE = 0x414C4701
REGISTERS = (
    (0x000, "ID"),
    (0x004, "STATUS"),
    (0x008, "BIND_TIMEOUT"),
    (0x00C, "CARRY_AGE"),
    (0x040, "SEGMENTS"),
    (0x044, "FIELDS_REWRITTEN"),
    (0x048, "FIELDS_UNCHANGED"),
    (0x04C, "FIELDS_OVER_LIMIT"),
    (0x050, "BIND_FAILS"),
    (0x054, "BIND_TIMEOUTS"),
    (0x058, "STALE_RESPONSES"),
    (0x05C, "CARRY_OVERFLOWS"),
    (0x060, "CARRY_DROPS"),
    (0x064, "DELTA_OVERFLOWS"),
    (0x068, "SEGMENT_ERRORS"),
    (0x06C, "SIP_UNSUPPORTED"),
)
COUNTERS = tuple(name for address, name in REGISTERS if address >= 0x040)


# checksum

def ones_sum(data, total=0):
    if len(data) & 1:
        data = bytes(data) + b"\0"
    words = array.array("H", bytes(data))
    if sys.byteorder == "little":
        words.byteswap()
    total += sum(words)
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def pseudo_header(flow, direction, length):
    source = 0x0A000000 + 2 * flow + direction
    destination = 0xC6336400 + 2 * flow + (1 - direction)
    return struct.pack(">IIBBH", source, destination, 0, 6, length)


def segment_sum(flow, direction, data):
    return ones_sum(pseudo_header(flow, direction, len(data)) + data)


def tcp_header(flow, direction, seq, ack, payload, flags=ACK, options=b"", checksum_error=0):
    offset = (20 + len(options)) // 4
    assert (20 + len(options)) % 4 == 0
    header = bytearray(struct.pack(">HHIIBBHHH", 1024 + flow, 21 + direction, seq & MASK32,
                                   ack & MASK32, offset << 4, flags, 0xFFFF, 0, 0) + options)
    data = bytes(header) + payload
    checksum = (~ones_sum(pseudo_header(flow, direction, len(data)) + data) + checksum_error) & 0xFFFF
    header[16:18] = struct.pack(">H", checksum)
    return bytes(header)


def signed_fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# address text

def parse_number(text, digits, limit):
    if not 1 <= len(text) <= digits or not text.isdigit():
        return None
    value = int(text)
    return value if value <= limit else None


def parse_dotted(text):
    parts = text.split(b".")
    if len(parts) != 4:
        return None
    octets = [parse_number(part, 3, 255) for part in parts]
    if None in octets:
        return None
    return (octets[0] << 24) | (octets[1] << 16) | (octets[2] << 8) | octets[3]


def dotted(address):
    return b"%d.%d.%d.%d" % (address >> 24, (address >> 16) & 255, (address >> 8) & 255, address & 255)


def parse_field(kind, text):
    """Returns (address, port, has_port), or None when the text does not parse."""
    if len(text) > TEXT_MAX:
        return None
    if kind in (PORT, PASV):
        parts = text.split(b",")
        if len(parts) != 6:
            return None
        values = [parse_number(part, 3, 255) for part in parts]
        if None in values:
            return None
        address = (values[0] << 24) | (values[1] << 16) | (values[2] << 8) | values[3]
        return address, (values[4] << 8) | values[5], True
    if kind == EPRT:
        parts = text.split(b"|")
        if len(parts) != 2:
            return None
        address = parse_dotted(parts[0])
        port = parse_number(parts[1], 5, 65535)
        if address is None or port is None:
            return None
        return address, port, True
    if kind in (EPSV, SDP_M):
        port = parse_number(text, 5, 65535)
        return None if port is None else (0, port, True)
    if kind == SDP_C:
        address = parse_dotted(text)
        return None if address is None else (address, 0, False)
    if kind in (VIA, CONTACT):
        if b":" in text:
            host, _, port_text = text.partition(b":")
            address = parse_dotted(host)
            port = parse_number(port_text, 5, 65535)
            if address is None or port is None:
                return None
            return address, port, True
        address = parse_dotted(text)
        return None if address is None else (address, 0, False)
    raise ValueError(kind)


def format_field(kind, address, port, has_port):
    if kind in (PORT, PASV):
        return b"%d,%d,%d,%d,%d,%d" % (address >> 24, (address >> 16) & 255, (address >> 8) & 255,
                                       address & 255, port >> 8, port & 255)
    if kind == EPRT:
        return dotted(address) + b"|%d" % port
    if kind in (EPSV, SDP_M):
        return b"%d" % port
    if kind == SDP_C:
        return dotted(address)
    text = dotted(address)
    return text + b":%d" % port if has_port else text


# NAT mapping table

def same_width(value, low, high, shift):
    return low + (value - low + shift) % (high - low + 1)


def map_octet(value):
    if value < 10:
        return same_width(value, 0, 9, 3)
    if value < 100:
        return same_width(value, 10, 99, 37)
    return same_width(value, 100, 255, 71)


def map_port(value):
    for low, high, shift in ((0, 9, 7), (10, 99, 41), (100, 999, 389), (1000, 9999, 4111),
                             (10000, 65535, 12345)):
        if value <= high:
            return same_width(value, low, high, shift)
    raise ValueError(value)


def default_binding(flow, direction, kind, address, port):
    """Same text width as the original, so the segment length does not change."""
    octets = [(address >> shift) & 255 for shift in (24, 16, 8, 0)]
    new_address = 0
    for octet in octets:
        new_address = (new_address << 8) | map_octet(octet)
    if kind in (PORT, PASV):
        new_port = (map_octet(port >> 8) << 8) | map_octet(port & 255)
    else:
        new_port = map_port(port)
    if kind in (EPSV, SDP_M):
        new_address = 0xCB007100 | ((flow + direction) & 0xFF)
    return new_address, new_port


@dataclass
class Binding:
    ok: bool
    address: int
    port: int
    latency: int


class NatTable:
    """Maps (flow, dir, kind, addr, port) to (ok, addr, port) with a response latency."""

    def __init__(self, latency=10):
        self.latency = latency
        self.entries = {}

    def set(self, key, ok=True, address=None, port=None, latency=None):
        default_address, default_port = default_binding(*key)
        binding = Binding(ok, default_address if address is None else address,
                          default_port if port is None else port,
                          self.latency if latency is None else latency)
        old = self.entries.get(key)
        if old is not None and old != binding:
            raise ValueError("conflicting binding for %r" % (key,))
        self.entries[key] = binding
        return binding

    def offer(self, key, **binding):
        if key not in self.entries:
            self.set(key, **binding)

    def lookup(self, key):
        if key not in self.entries:
            return self.set(key)
        return self.entries[key]


# scanner

@dataclass
class Field:
    kind: int
    start: int
    end: int


FTP_KEYWORDS = (b"port ", b"eprt |1|", b"227 ", b"229 ")


def ftp_line_field(line, position):
    """line runs from a line start through its LF."""
    if not line.endswith(b"\r\n"):
        return None
    body = line[:-2]
    low = body.lower()
    if low.startswith(b"port "):
        return Field(PORT, position + 5, position + len(body))
    if low.startswith(b"eprt |1|") and body.endswith(b"|") and len(body) > 9:
        return Field(EPRT, position + 8, position + len(body) - 1)
    if low.startswith(b"227 "):
        opening = body.find(b"(", 4)
        closing = body.find(b")", opening + 1) if opening >= 0 else -1
        if closing >= 0:
            return Field(PASV, position + opening + 1, position + closing)
    if low.startswith(b"229 "):
        opening = body.find(b"(|||", 4)
        closing = body.find(b"|)", opening + 4) if opening >= 0 else -1
        if closing >= 0:
            return Field(EPSV, position + opening + 4, position + closing)
    return None


def ftp_undecided(partial):
    low = partial.lower()
    return any(keyword.startswith(low) or low.startswith(keyword) for keyword in FTP_KEYWORDS)


def scan_ftp(payload, state):
    """Returns the fields, the start of an undecided last line (or None) and the end state."""
    fields = []
    position = 0
    if state != "line":
        lf = payload.find(b"\n")
        if lf < 0:
            return fields, None, "mid"
        position = lf + 1
    while True:
        lf = payload.find(b"\n", position)
        if lf < 0:
            break
        found = ftp_line_field(payload[position:lf + 1], position)
        if found:
            fields.append(found)
        position = lf + 1
    partial = payload[position:]
    if not partial:
        return fields, None, "line"
    if ftp_undecided(partial):
        return fields, position, "mid"
    return fields, None, "mid"


def first_of(text, start, stops):
    ends = [text.find(stop, start) for stop in stops]
    ends = [end for end in ends if end >= 0]
    return min(ends) if ends else -1


def sip_header_field(line, position):
    low = line.lower()
    for prefix in (b"via: sip/2.0/", b"v: sip/2.0/"):
        if low.startswith(prefix):
            start = len(prefix) + 4
            if len(line) > start and line[start - 1:start] == b" ":
                end = first_of(line, start, (b";", b" ", b"\r"))
                if end > start:
                    return Field(VIA, position + start, position + end)
            return None
    for prefix in (b"contact: ", b"m: "):
        if low.startswith(prefix):
            at = line.find(b"@", len(prefix))
            if at >= 0:
                end = first_of(line, at + 1, (b">", b";", b"\r"))
                if end > at + 1:
                    return Field(CONTACT, position + at + 1, position + end)
            return None
    return None


def content_length_field(line, position):
    """Returns (start, end, value), with value None unless one to five digits run up to the CR."""
    low = line.lower()
    for prefix in (b"content-length: ", b"l: "):
        if low.startswith(prefix):
            end = line.find(b"\r", len(prefix))
            if end < 0:
                return position + len(prefix), position + len(line), None
            text = line[len(prefix):end]
            valid = 1 <= len(text) <= LENGTH_DIGITS and text.isdigit()
            return position + len(prefix), position + end, int(text) if valid else None
    return None


def sdp_field(line, position):
    low = line.lower()
    if low.startswith(b"c=in ip4 "):
        end = first_of(line, 9, (b"\r", b"\n"))
        end = len(line) if end < 0 else end
        if end > 9:
            return Field(SDP_C, position + 9, position + end)
    if low.startswith(b"m="):
        space = line.find(b" ", 2)
        if space > 2 and line[2:space].isalpha():
            end = line.find(b" ", space + 1)
            if end > space + 1:
                return Field(SDP_M, position + space + 1, position + end)
    return None


def is_start_line(line):
    low = line.lower()
    return low.startswith(b"sip/2.0 ") or low.endswith(b" sip/2.0\r\n")


@dataclass
class Message:
    complete: bool
    fields: list = field(default_factory=list)
    length: tuple = None
    body_start: int = 0
    body_end: int = 0


def parse_message(payload, position):
    message = Message(False)
    position = payload.find(b"\n", position) + 1
    while True:
        lf = payload.find(b"\n", position)
        if lf < 0:
            return message, len(payload)
        line = payload[position:lf + 1]
        if line == b"\r\n":
            position = lf + 1
            break
        found = sip_header_field(line, position)
        if found:
            message.fields.append(found)
        length = content_length_field(line, position)
        if length and message.length is None:
            message.length = length
        position = lf + 1
    message.body_start = position
    if message.length and message.length[2] is None:
        # a value that is not one to five digits before the CR (leading zeros count) is taken as a body
        # past the segment
        message.body_end = len(payload) + 1
    else:
        message.body_end = position + (message.length[2] if message.length else 0)
    message.complete = message.body_end <= len(payload)
    end = min(message.body_end, len(payload))
    while position < end:
        lf = payload.find(b"\n", position, end)
        line_end = end if lf < 0 else lf + 1
        # a line that the body's end cuts before its CR holds no field
        if lf >= 0 or (message.complete and b"\r" in payload[position:line_end]):
            found = sdp_field(payload[position:line_end], position)
            if found:
                message.fields.append(found)
        position = line_end
    return message, end


def scan_sip(payload, state):
    messages = []
    position = 0
    skipping = state == "skip"
    if state == "mid":
        lf = payload.find(b"\n")
        if lf < 0:
            return messages, "mid"
        position = lf + 1
    while position < len(payload):
        lf = payload.find(b"\n", position)
        if lf < 0:
            return messages, "skip" if skipping else "mid"
        if not is_start_line(payload[position:lf + 1]):
            position = lf + 1
            continue
        skipping = False
        message, position = parse_message(payload, position)
        messages.append(message)
        if not message.complete:
            return messages, "skip"
    return messages, "skip" if skipping else "line"


# engine

@dataclass
class Half:
    """One direction of the flow entry, and the fields of its retransmission record while it holds one."""
    boundary: int = 0
    delta_after: int = 0
    change: int = 0
    older_boundary: int = 0
    older_change: int = 0
    next_seq: int = 0
    held: bool = False

    def after(self, sequence):
        return self.change == 0 or (sequence & MASK32) >= self.boundary

    def after_older(self, sequence):
        return self.older_change == 0 or (sequence & MASK32) >= self.older_boundary

    def delta(self, sequence):
        if self.after(sequence):
            return self.delta_after
        if self.after_older(sequence):
            return self.delta_after - self.change
        return self.delta_after - self.change - self.older_change

    def before_next(self, sequence):
        return (sequence & MASK32) < self.next_seq

    def resend(self, sequence):
        return self.held and self.before_next(sequence)

    def advance(self, end, resend):
        """A new segment sets next_seq to the end of the bytes that went out, and a resend moves it there
        when that lies past it."""
        if self.held and not (resend and self.before_next((end - 1) & MASK32)):
            self.next_seq = end & MASK32

    def release(self):
        """The record went to another flow or was cleared, which leaves the flow entry alone."""
        self.older_boundary = self.older_change = self.next_seq = 0
        self.held = False

    def edit(self, start, delta):
        """The boundary of a new edit at start, with the one before it kept as the older boundary."""
        boundary = (start + 1) & MASK32
        older_change = self.change if (boundary - self.boundary) & MASK32 < 1 << 20 else 0
        return type(self)(boundary, self.delta_after + delta, delta, self.boundary, older_change, self.next_seq,
                          self.held)

    def translate_ack(self, ack):
        """An acknowledgment of this direction's data, tested at each boundary with the delta before it."""
        if self.change == 0 or (ack - (self.delta_after - self.change)) & MASK32 >= self.boundary:
            return (ack - self.delta_after) & MASK32
        before = self.delta_after - self.change
        if self.older_change == 0 or (ack - (before - self.older_change)) & MASK32 >= self.older_boundary:
            return (ack - before) & MASK32
        return (ack - before + self.older_change) & MASK32


@dataclass
class Slot:
    tail: bytes
    end: int


@dataclass
class Segment:
    flow: int
    direction: int
    proto: int
    data: bytes
    cut: bool = False
    stray: bool = False


@dataclass
class Egress:
    flow: int
    direction: int
    proto: int
    data: bytes
    in_sum: int
    exact: bool


@dataclass
class Request:
    key: tuple
    segment: int
    optional: bool
    epoch: int


@dataclass
class Pinhole:
    flow: int
    direction: int
    kind: int
    address: int
    port: int
    epoch: int


class Engine:
    def __init__(self, nat):
        self.nat = nat
        self.epoch = 0
        self.egress = []
        self.requests = []
        self.pinholes = []
        self.reset()

    def reset(self):
        self.entries = {}
        self.context = {}
        self.slots = {}
        self.count = dict.fromkeys(COUNTERS, 0)
        self.trims = 0
        self.takes = 0
        self.bind_timeout = 0x400
        self.carry_age = 0x100

    def clk_reset(self):
        self.epoch += 1
        self.reset()

    def registers(self):
        values = {"ID": ID_VALUE, "STATUS": 1, "BIND_TIMEOUT": self.bind_timeout,
                  "CARRY_AGE": self.carry_age}
        values.update({name: value & MASK32 for name, value in self.count.items()})
        return [values[name] for address, name in REGISTERS]

    def write_register(self, address, value):
        if address == 0x008:
            self.bind_timeout = value & 0xFFFF
        elif address == 0x00C:
            self.carry_age = value & 0xFFFF

    def entry(self, flow):
        return self.entries.setdefault(flow, [Half(), Half()])

    def take_record(self, flow, direction):
        """The flow and direction hold a record of their own, which no other flow can take."""
        self.entry(flow)[direction].held = True

    def drop_records(self, flow):
        for direction in (0, 1):
            self.entry(flow)[direction].release()

    def drop_slot(self, key):
        if self.slots.pop(key, None) is not None:
            self.count["CARRY_DROPS"] += 1
            self.context[key] = "dropped"

    def age_out(self):
        for key in list(self.slots):
            self.drop_slot(key)

    def timed_out(self, latency):
        if self.bind_timeout == 0:
            return False
        if self.bind_timeout // 2 < latency < 2 * self.bind_timeout + 64:
            raise ValueError("binding latency %d too near the time-out %d" % (latency, self.bind_timeout))
        return latency > self.bind_timeout

    def emit(self, segment, data, in_sum, exact):
        self.egress.append(Egress(segment.flow, segment.direction, segment.proto, bytes(data), in_sum, exact))
        return self.egress[-1]

    def process(self, segment):
        if segment.stray:
            self.count["SEGMENT_ERRORS"] += 1
            return None
        index = len(self.egress)
        data = segment.data
        flow, direction = segment.flow, segment.direction
        in_sum = segment_sum(flow, direction, data)
        self.count["SEGMENTS"] += 1
        header_length = (data[12] >> 4) * 4 if len(data) > 12 else 0
        if segment.cut or len(data) < 20 or header_length < 20 or header_length > len(data):
            self.count["SEGMENT_ERRORS"] += 1
            return self.emit(segment, data, in_sum, True)

        header = bytearray(data[:header_length])
        payload = data[header_length:]
        seq, ack = struct.unpack(">II", data[4:12])
        flags = data[13]
        control = flags & (SYN | FIN | RST)
        restart_flow = bool(flags & SYN and not flags & ACK)
        key = (flow, direction)
        if restart_flow:
            # a SYN without ACK is translated and edited against the cleared entry
            self.entries[flow] = [Half(), Half()]
        halves = self.entry(flow)
        own, other = halves[direction], halves[1 - direction]

        # oversize: header fields only
        if len(data) > SEGMENT_MAX:
            self.count["SEGMENT_ERRORS"] += 1
            assert restart_flow or key not in self.slots
            if segment.proto == FTP:
                found_fields = scan_ftp(payload, "line")[0]
            else:
                found_fields = [found for message in scan_sip(payload, "line")[0] for found in message.fields]
            for found in found_fields:
                # The scanner stops at the segment's 4,097th byte, and the fields that it found before
                # then are counted as unchanged.
                if header_length + found.end <= SEGMENT_MAX:
                    self.count["FIELDS_UNCHANGED"] += 1
                parsed = parse_field(found.kind, payload[found.start:found.end])
                if parsed:
                    request_key = (flow, direction, found.kind, parsed[0], parsed[1])
                    self.nat.lookup(request_key)
                    self.requests.append(Request(request_key, index, True, self.epoch))
            # whatever its last byte, the entry is left inside a line (FTP) or inside a message (SIP)
            self.context[key] = "mid" if segment.proto == FTP else "skip"
            if restart_flow:
                self.restart(flow)
            else:
                # a later copy shorter than 4,096 bytes would be rewritten, so a new one takes the record
                resend = own.resend(seq)
                if payload and not resend:
                    self.take_record(flow, direction)
                own.advance(seq + len(payload), resend)
            return self.finish(segment, header, payload, seq, ack, flags, own, other, in_sum)

        # carried tail
        tail = b""
        start_state = self.context.get(key, "line")
        unchanged = self.count["FIELDS_UNCHANGED"] + self.count["FIELDS_OVER_LIMIT"]
        blocked = start_state == "dropped"
        # a segment without payload leaves the slot, except that a SYN without ACK frees both below
        slot = self.slots.pop(key, None) if payload else None
        restart = False
        if slot is not None:
            if not control and seq == slot.end:
                tail = slot.tail
            else:
                self.count["CARRY_DROPS"] += 1
                blocked = True
                # A sequence number that misses the tail's end starts at a line start. A SYN with ACK, a
                # FIN or an RST takes its payload as the rest of the dropped line, whatever its number.
                restart = not control
        # A resend before the boundary is scanned from a line start and edited as a new segment would be.
        # A resend after it went out unedited the first time, so it is neither edited nor trimmed.
        resend = own.resend(seq) and not restart_flow
        restart |= resend and not own.after(seq)
        # the payload of a SYN without ACK is the first data of a new connection
        restart |= restart_flow
        passed = resend and own.after(seq)
        state = "line" if tail or restart else ("mid" if blocked else self.context.get(key, "line"))
        spliced = tail + payload
        start = (seq - len(tail)) & MASK32

        # fields in scope
        trim_at = None
        unsupported = []
        if segment.proto == FTP:
            scoped, trim_at, end_state = scan_ftp(spliced, state)
            length_field = None
            body = None
        else:
            messages, end_state = scan_sip(spliced, state)
            rewritten = next((message for message in messages if message.complete), None)
            unsupported = [message for message in messages if message is not rewritten]
            scoped = rewritten.fields if rewritten else []
            length_field = rewritten.length if rewritten else None
            body = (rewritten.body_start, rewritten.body_end) if rewritten else None
        if passed:
            scoped, trim_at, unsupported, length_field = [], None, [], None

        for message in unsupported:
            self.count["SIP_UNSUPPORTED"] += 1
            for found in message.fields:
                self.count["FIELDS_UNCHANGED"] += 1
                parsed = parse_field(found.kind, spliced[found.start:found.end])
                if parsed:
                    request_key = (flow, direction, found.kind, parsed[0], parsed[1])
                    self.nat.lookup(request_key)
                    self.requests.append(Request(request_key, index, True, self.epoch))

        records = scoped[:FIELD_LIMIT]
        self.count["FIELDS_OVER_LIMIT"] += len(scoped) - len(records)

        # bindings
        edits = []
        for found in records:
            parsed = parse_field(found.kind, spliced[found.start:found.end])
            if parsed is None:
                self.count["FIELDS_UNCHANGED"] += 1
                continue
            address, port, has_port = parsed
            request_key = (flow, direction, found.kind, address, port)
            self.requests.append(Request(request_key, index, False, self.epoch))
            binding = self.nat.lookup(request_key)
            if not binding.ok:
                self.count["BIND_FAILS"] += 1
                self.count["FIELDS_UNCHANGED"] += 1
                continue
            if self.timed_out(binding.latency):
                self.count["BIND_TIMEOUTS"] += 1
                self.count["STALE_RESPONSES"] += 1
                self.count["FIELDS_UNCHANGED"] += 1
                continue
            text = format_field(found.kind, binding.address, binding.port, has_port)
            edits.append((found, text, binding))

        # finalize
        delta = sum(len(text) - (found.end - found.start) for found, text, binding in edits)
        length_edit = None
        if length_field and body:
            body_delta = sum(len(text) - (found.end - found.start) for found, text, binding in edits
                             if body[0] <= found.start < body[1])
            # The value is written again even when the body keeps its length, so leading zeros go.
            length_edit = (length_field[0], length_field[1], b"%d" % (length_field[2] + body_delta))
            delta += len(length_edit[2]) - (length_field[1] - length_field[0])
        out_seq = (start + own.delta(start)) & MASK32
        edited = False
        overflow = False
        if delta and own.after(start):
            new_delta = own.delta_after + delta
            if signed_fits(new_delta, 20) and signed_fits(delta, 12):
                halves[direction] = own = own.edit(start, delta)
                edited = True
            else:
                overflow = True
                self.count["DELTA_OVERFLOWS"] += 1
                self.count["FIELDS_UNCHANGED"] += len(edits)
                edits = []
                length_edit = None
        self.count["FIELDS_REWRITTEN"] += len(edits)
        for found, text, binding in edits:
            if found.kind in PINHOLE_KINDS:
                self.pinholes.append(Pinhole(flow, direction, found.kind, binding.address, binding.port,
                                             self.epoch))

        # trim and splice
        wanted = trim_at is not None
        if trim_at is not None and not blocked and not control:
            if len(spliced) - trim_at > TAIL_MAX:
                trim_at = None
            elif len(self.slots) >= CARRY_SLOTS:
                self.count["CARRY_OVERFLOWS"] += 1
                trim_at = None
        else:
            trim_at = None
        changes = sorted([(found.start, found.end, text) for found, text, binding in edits]
                         + ([length_edit] if length_edit else []))
        out_payload = bytearray()
        position = 0
        for begin, end, text in changes:
            out_payload += spliced[position:begin] + text
            position = end
        limit = len(spliced) if trim_at is None else trim_at
        assert position <= limit
        out_payload += spliced[position:limit]
        # A new segment takes its record when it starts inside a line or drops a slot, records an edit,
        # overflows, is trimmed or could not be, or leaves a field unchanged. Its first copy may then differ
        # from what a later copy would give.
        event = not tail and (start_state not in ("line", "slot") or slot is not None)
        event |= edited or overflow or wanted
        event |= self.count["FIELDS_UNCHANGED"] + self.count["FIELDS_OVER_LIMIT"] != unchanged
        if payload and event and not resend and not restart_flow:
            self.take_record(flow, direction)

        # next_seq counts the bytes that went out, so a held tail is not taken as sent
        own.advance(start + (len(spliced) if trim_at is None else trim_at), resend)
        self.takes += bool(tail)
        if trim_at is not None:
            self.trims += 1
            self.slots[key] = Slot(spliced[trim_at:], (seq + len(payload)) & MASK32)
            self.context[key] = "slot"
        elif payload:
            self.context[key] = end_state
        if slot is not None and flags & (FIN | RST):
            # a FIN or RST that frees a slot leaves the entry at a line start
            self.context[key] = "line"

        if restart_flow:
            self.restart(flow)

        return self.finish(segment, header, bytes(out_payload), out_seq, ack, flags, None, other, in_sum,
                           translated=True)

    def restart(self, flow):
        """A SYN without ACK clears the flow entry, a length change of its own included, its records and both
        slots."""
        self.drop_records(flow)
        self.entries[flow] = [Half(), Half()]
        for either in (0, 1):
            self.drop_slot((flow, either))
            self.context[(flow, either)] = "line"

    def finish(self, segment, header, payload, seq, ack, flags, own, other, in_sum, translated=False):
        if not translated:
            seq = (seq + own.delta(seq)) & MASK32
        if flags & ACK:
            ack = other.translate_ack(ack)
        header[4:12] = struct.pack(">II", seq, ack)
        header[16:18] = b"\0\0"
        data = bytes(header) + payload
        partial = segment_sum(segment.flow, segment.direction, data)
        checksum = ones_sum(struct.pack(">HH", in_sum, ~partial & 0xFFFF))
        data = data[:16] + struct.pack(">H", checksum) + data[18:]
        return self.emit(segment, data, in_sum, False)
