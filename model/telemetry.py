#!/usr/bin/env python3

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

QUEUES = 128
PIPES = 8
LFSR_MASK = 0x80200003
LFSR_RESET = 0x00000001

# configuration codes
OP_READ = 1
OP_WRITE = 2
OP_READ_CLEAR = 3
TARGET_TOP = 8
STATUS_DONE = 0
STATUS_MALFORMED = 1
STATUS_TARGET = 2
STATUS_ADDRESS = 3
STATUS_BUSY = 4
STATUS_TIMEOUT = 5

# spaces
SPACE_REGS = 0
SPACE_DEPTH = 1
SPACE_BYTES = 2
SPACE_COUNT = 3
SPACE_PROFILE = 4

# top registers
TOP_INFO = 0x00
TOP_EXPORT_FLUSH = 0x01
TOP_CFG_TIMEOUT = 0x02
TOP_TIME_NOW = 0x03
TOP_TIME_STATUS = 0x04
TOP_CFG_ERRORS = 0x05
TOP_EXPORT_BEATS = 0x06
TOP_INFO_VALUE = 0x0801
REGISTER_ROUND_TRIP = 4

# partition registers
REG_INFO = 0x00
REG_CONTROL = 0x01
REG_SWITCH_ID = 0x02
REG_PORTS = 0x03
REG_LFSR_SEED = 0x04
REG_BIST = 0x05
REG_STATUS = 0x06
REG_TELEMETRY_INSERTED = 0x08
REG_TELEMETRY_TOO_LONG = 0x09
REG_TELEMETRY_HOP_LIMIT = 0x0A
REG_PACKETS_OTHER = 0x0B
REG_REPORTS_SENT = 0x0C
REG_REPORTS_DROPPED = 0x0D
REG_BEATS_DISCARDED = 0x0E
COUNTER_REGS = range(0x08, 0x0F)

# metadata fields: (bitmap bit, bytes, name, only where MD_MAX_BYTES is 48)
FIELDS = [
    (15, 4, "switch_id", False),
    (14, 4, "ports", False),
    (13, 4, "hop_latency", False),
    (12, 4, "queue", False),
    (11, 8, "ingress", False),
    (10, 8, "egress", False),
    (9, 4, "pipe_len", True),
    (8, 4, "ts", True),
    (7, 8, "ingress_again", True),
]

TELEMETRY_SHIM_TYPE = 1
METADATA_VERSION = 2
EXCEEDED_BIT = 0x04


def lfsr_step(value):
    out = value & 1
    value >>= 1
    if out:
        value ^= LFSR_MASK
    return value


def lfsr_load(seed):
    seed &= MASK32
    return seed if seed else LFSR_RESET


def ones_add(a, b):
    total = a + b
    return (total & MASK16) + (total >> 16)


def ipv4_checksum(header):
    total = 0
    for index in range(0, len(header), 2):
        if index == 10:
            continue
        total = ones_add(total, (header[index] << 8) | header[index + 1])
    return ~total & MASK16


def checksum_update(checksum, old_words, new_words):
    # RFC 1624 eqn. 3: HC' = ~(~HC + ~m + m')
    total = ~checksum & MASK16
    for old, new in zip(old_words, new_words):
        total = ones_add(total, ~old & MASK16)
        total = ones_add(total, new & MASK16)
    return ~total & MASK16


def sign_extend32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def reconstruct_ingress(core_time, ts):
    return (core_time - sign_extend32((core_time & MASK32) - ts)) & MASK64


def ewma(average, depth, weight):
    difference = depth * 256 - average
    return average + (difference >> weight)


def mark_probability(average_int, profile):
    return min(65535, max(0, average_int - profile["min_threshold"]) * profile["slope"])


def marking_decision(average_int, profile, lfsr_high):
    """True or False, or None when the decision rests on an LFSR value not given."""
    if not profile["mark_enable"]:
        return False
    minimum = profile["min_threshold"]
    maximum = profile["max_threshold"]
    if average_int >= maximum:
        return True
    if minimum >= maximum or average_int < minimum:
        return False
    probability = mark_probability(average_int, profile)
    if probability == 0:
        return False
    if lfsr_high is None:
        return None
    return lfsr_high < probability


def unpack_profile(word):
    return {
        "min_threshold": word & 0xFFFF,
        "max_threshold": (word >> 16) & 0xFFFF,
        "slope": (word >> 32) & 0xFFF,
        "weight": (word >> 44) & 0xF,
        "sample_period": (word >> 48) & 0x7FFF,
        "mark_enable": (word >> 63) & 1,
    }


def pack_profile(min_threshold=0, max_threshold=0, slope=0, weight=0,
                 sample_period=0, mark_enable=0):
    assert 0 <= slope < 1 << 12 and 0 <= weight < 16 and 0 <= sample_period < 1 << 15
    return ((min_threshold & 0xFFFF)
            | (max_threshold & 0xFFFF) << 16
            | (slope & 0xFFF) << 32
            | (weight & 0xF) << 44
            | (sample_period & 0x7FFF) << 48
            | (mark_enable & 1) << 63)


def pack_depth(average=0, watermark=0, countdown=0):
    return (average & 0xFFFFFF) | (watermark & 0xFFFF) << 24 | (countdown & 0x7FFF) << 40


def unpack_depth(word):
    return word & 0xFFFFFF, (word >> 24) & 0xFFFF, (word >> 40) & 0x7FFF


SPACE_MASKS = {
    SPACE_DEPTH: (1 << 55) - 1,
    SPACE_BYTES: MASK64,
    SPACE_COUNT: MASK64,
    SPACE_PROFILE: MASK64,
}


class Packet:
    def __init__(self, data, queue=0, qdepth=0, port=0, ts=0):
        self.data = bytes(data)
        self.queue = queue
        self.qdepth = qdepth
        self.port = port
        self.ts = ts

    @property
    def length(self):
        return len(self.data)


class Times:
    """Core times in ns seen by one packet, or None where time is not valid."""

    def __init__(self, handshake=None, egress=None, report=None, ingress_override=None):
        self.handshake = handshake
        self.egress = egress
        self.report = report
        self.ingress_override = ingress_override


class Result:
    def __init__(self):
        self.data = b""
        self.header_length = 0
        self.ipv4 = False
        self.ecn_capable = False
        self.telemetry = False
        self.klass = "other"
        self.inserted = 0
        self.decision = False
        self.counted_mark = False
        self.lfsr_dependent = False
        self.probability = 0
        self.report = None
        self.average_int = 0
        self.offsets = {}
        self.ingress = None


def parse(data):
    """Header length L and IPv4 flag of the first beat."""
    if len(data) < 14:
        return 14, False
    ethertype = (data[12] << 8) | data[13]
    header = 14
    if ethertype == 0x8100:
        if len(data) < 18:
            return 18, False
        ethertype = (data[16] << 8) | data[17]
        header = 18
    # a frame too short for a whole IPv4 header is not parsed as IPv4
    if ethertype != 0x0800 or len(data) < header + 20:
        return header, False
    return header, (data[header] >> 4) == 4


class Pipe:
    def __init__(self, pipe_id, md_max_bytes=32):
        self.pipe_id = pipe_id
        self.md_max_bytes = md_max_bytes
        self.reset()

    # reset and memory initialization
    def reset(self):
        self.control = 0
        self.switch_id = 0
        self.ports = 0
        self.lfsr_seed = LFSR_RESET
        self.bist = 0
        self.counters = {address: 0 for address in COUNTER_REGS}
        self.initialize()

    def initialize(self):
        self.memories = {space: [0] * QUEUES for space in SPACE_MASKS}

    def run_bist(self):
        self.bist = 0xF2
        self.initialize()

    # configuration
    def access(self, op, space, address, wdata=0, busy=False):
        """(status, read data) of one request addressed to this partition."""
        if space == SPACE_REGS:
            return self._register(op, address, wdata)
        if space not in SPACE_MASKS or address >= QUEUES:
            return STATUS_ADDRESS, 0
        if busy:
            return STATUS_BUSY, 0
        words = self.memories[space]
        value = words[address]
        if op == OP_WRITE:
            words[address] = wdata & SPACE_MASKS[space]
            return STATUS_DONE, 0
        if op == OP_READ_CLEAR:
            if space == SPACE_DEPTH:
                words[address] = value & ~(0xFFFF << 24)
            elif space in (SPACE_BYTES, SPACE_COUNT):
                words[address] = 0
        return STATUS_DONE, value

    def _register(self, op, address, wdata):
        write = op == OP_WRITE
        if address == REG_INFO:
            return STATUS_DONE, self.pipe_id | (self.md_max_bytes << 8)
        if address == REG_CONTROL:
            if write:
                self.control = wdata & 1
            return STATUS_DONE, 0 if write else self.control
        if address == REG_SWITCH_ID:
            if write:
                self.switch_id = wdata & MASK32
            return STATUS_DONE, 0 if write else self.switch_id
        if address == REG_PORTS:
            if write:
                self.ports = wdata & MASK32
            return STATUS_DONE, 0 if write else self.ports
        if address == REG_LFSR_SEED:
            if write:
                self.lfsr_seed = lfsr_load(wdata)
            return STATUS_DONE, 0 if write else self.lfsr_seed
        if address == REG_BIST:
            if write:
                if wdata & 1:
                    self.run_bist()
                return STATUS_DONE, 0
            return STATUS_DONE, self.bist
        if address == REG_STATUS:
            return STATUS_DONE, 0x4
        if address in COUNTER_REGS:
            value = self.counters[address]
            if op == OP_READ_CLEAR:
                self.counters[address] = 0
            return STATUS_DONE, 0 if write else value
        return STATUS_ADDRESS, 0

    def count(self, address, amount=1):
        self.counters[address] = (self.counters[address] + amount) & MASK32

    # packet path
    def packet(self, packet, times=None, lfsr_high=None, prefer_mark=False):
        times = times or Times()
        result = Result()
        data = bytearray(packet.data)
        length = len(data)
        header, ipv4 = parse(data)
        result.header_length = header
        result.ipv4 = ipv4
        queue = packet.queue & (QUEUES - 1)

        # statistics
        profile = unpack_profile(self.memories[SPACE_PROFILE][queue])
        average, watermark, countdown = unpack_depth(self.memories[SPACE_DEPTH][queue])
        average = ewma(average, packet.qdepth & 0xFFFF, profile["weight"])
        watermark = max(watermark, packet.qdepth & 0xFFFF)
        report = False
        if profile["sample_period"]:
            if countdown == 0:
                report = True
                countdown = profile["sample_period"] - 1
            else:
                countdown -= 1
        self.memories[SPACE_DEPTH][queue] = pack_depth(average, watermark, countdown)
        average_int = average >> 8
        result.average_int = average_int

        # marking
        ecn = data[header + 1] & 3 if ipv4 else 0
        result.ecn_capable = ipv4 and ecn in (1, 2)
        decision = marking_decision(average_int, profile, lfsr_high)
        if decision is None:
            result.lfsr_dependent = True
            result.probability = mark_probability(average_int, profile)
            decision = prefer_mark
        result.decision = decision
        result.counted_mark = bool(decision and result.ecn_capable)

        self.memories[SPACE_BYTES][queue] = (self.memories[SPACE_BYTES][queue] + length) & MASK64
        count_word = self.memories[SPACE_COUNT][queue]
        packets = (count_word + 1) & MASK32
        marks = ((count_word >> 32) + result.counted_mark) & MASK32
        self.memories[SPACE_COUNT][queue] = packets | marks << 32

        # telemetry classification
        result.telemetry = self._is_telemetry(data, header, ipv4)
        ingress = None
        if times.handshake is not None:
            ingress = reconstruct_ingress(times.handshake, packet.ts)
        if times.ingress_override is not None:
            ingress = times.ingress_override
        result.ingress = ingress

        old_words = [self._word(data, header), self._word(data, header + 2)] if ipv4 else []
        insert = b""
        if result.telemetry:
            insert = self._telemetry(data, header, packet, times, ingress, result)
        if result.counted_mark:
            data[header + 1] |= 3
        if ipv4 and (result.counted_mark or (result.telemetry and result.klass == "inserted")):
            new_words = [self._word(data, header), self._word(data, header + 2)]
            checksum = self._word(data, header + 10)
            checksum = checksum_update(checksum, old_words, new_words)
            data[header + 10] = checksum >> 8
            data[header + 11] = checksum & 0xFF
        if insert or result.klass == "inserted":
            offset = header + 40
            data = data[:offset] + insert + data[offset:]
        result.data = bytes(data)
        result.inserted = len(insert)

        # packet counters
        if result.telemetry:
            self.count({"inserted": REG_TELEMETRY_INSERTED,
                        "too_long": REG_TELEMETRY_TOO_LONG,
                        "hop_limit": REG_TELEMETRY_HOP_LIMIT}[result.klass])
        elif not result.counted_mark:
            self.count(REG_PACKETS_OTHER)

        # report
        if report:
            report_time = times.report
            hop = 0
            if report_time is not None:
                hop = (report_time - (ingress or 0)) & MASK32
            result.report = make_report(self.pipe_id, queue, packet.qdepth, average_int, hop,
                                        (report_time or 0) & MASK32, length, result.counted_mark)
        return result

    @staticmethod
    def _word(data, index):
        return (data[index] << 8) | data[index + 1]

    def _is_telemetry(self, data, header, ipv4):
        if not (self.control & 1) or not ipv4:
            return False
        if len(data) < header + 40:
            return False
        if data[header] & 0x0F != 5 or data[header + 9] != 17:
            return False
        flags = self._word(data, header + 6)
        if flags & 0x2000 or flags & 0x1FFF:
            return False
        if self._word(data, header + 22) != (self.ports >> 16) & 0xFFFF:
            return False
        if data[header + 28] != TELEMETRY_SHIM_TYPE:
            return False
        return (data[header + 32] >> 4) == METADATA_VERSION

    def _telemetry(self, data, header, packet, times, ingress, result):
        bitmap = self._word(data, header + 36)
        hops = data[header + 35]
        selected = [field for field in FIELDS if bitmap >> field[0] & 1]
        length = sum(field[1] for field in selected)
        lacking = any(field[3] and self.md_max_bytes != 48 for field in selected)

        data[header + 26] = 0
        data[header + 27] = 0
        if hops == 0 or lacking or length > self.md_max_bytes:
            data[header + 32] |= EXCEEDED_BIT
            result.klass = "hop_limit" if hops == 0 else "too_long"
            return b""

        result.klass = "inserted"
        data[header + 35] = hops - 1
        total = (self._word(data, header + 2) + length) & MASK16
        data[header + 2] = total >> 8
        data[header + 3] = total & 0xFF
        udp = (self._word(data, header + 24) + length) & MASK16
        data[header + 24] = udp >> 8
        data[header + 25] = udp & 0xFF
        data[header + 30] = (data[header + 30] + length // 4) & 0xFF

        egress = times.egress
        ingress_value = ingress if ingress is not None else 0
        egress_value = egress if egress is not None else 0
        hop_latency = 0
        if egress is not None:
            hop_latency = (egress - ingress_value) & MASK32
        metadata = bytearray()
        base = header + 40
        for bit, size, name, _ in selected:
            result.offsets.setdefault(name, base + len(metadata))
            if name == "switch_id":
                value = self.switch_id
            elif name == "ports":
                value = (packet.port & 0xFFFF) << 16 | (self.ports & 0xFFFF)
            elif name == "hop_latency":
                value = hop_latency
            elif name == "queue":
                value = (packet.queue & 0x7F) << 24 | (packet.qdepth & 0xFFFF)
            elif name in ("ingress", "ingress_again"):
                value = ingress_value
            elif name == "egress":
                value = egress_value
            elif name == "pipe_len":
                value = self.pipe_id << 24 | (packet.length & 0xFFFFFF)
            else:
                value = packet.ts & MASK32
            metadata += value.to_bytes(size, "big")
        if "ingress_again" in result.offsets:
            result.offsets["ingress2"] = result.offsets.pop("ingress_again")
        return bytes(metadata)


def make_report(pipe, queue, qdepth, average_int, hop_latency, report_time, length, mark):
    return ((pipe & 7) << 125
            | (queue & 0x7F) << 118
            | (qdepth & 0xFFFF) << 102
            | (average_int & 0xFFFF) << 86
            | (hop_latency & MASK32) << 54
            | (report_time & MASK32) << 22
            | (length & 0x3FFF) << 8
            | (1 if mark else 0) << 7)


REPORT_TIME_MASK = (MASK32 << 54) | (MASK32 << 22)


def output_beats(data):
    """(data as int, valid bytes, sop, eop) for each beat of a packet."""
    beats = []
    count = max(1, (len(data) + 63) // 64)
    for index in range(count):
        chunk = data[64 * index:64 * index + 64]
        beats.append((int.from_bytes(chunk[::-1], "big"), len(chunk),
                      index == 0, index == count - 1))
    return beats


class Lfsr:
    def __init__(self):
        self.value = LFSR_RESET

    def step(self):
        self.value = lfsr_step(self.value)
        return self.value

    @property
    def high(self):
        return self.value >> 16


class CoreTime:
    """Core time in 2^-16 ns, advanced each cycle and moved to samples ahead of it."""

    STEP = (8 << 16) // 9
    AHEAD = 16 << 16

    def __init__(self):
        self.value = 0
        self.sample = None

    def cycle(self, sample=None):
        if sample is not None:
            self.sample = sample << 16
            if self.sample > self.value:
                self.value = self.sample
                return self.value >> 16
        if self.sample is not None:
            self.value = min(self.value + self.STEP, max(self.value, self.sample + self.AHEAD))
        return self.value >> 16


class ExportPacker:
    """Packs reports four to a beat, flushing a partial beat after flush cycles."""

    def __init__(self, flush=64):
        self.flush = flush
        self.lanes = []
        self.waited = 0

    def cycle(self, report=None):
        sent = None
        if report is not None:
            if not self.lanes:
                self.waited = 0
            self.lanes.append(report)
        if self.lanes and (len(self.lanes) == 4 or self.waited >= self.flush):
            sent = self.beat()
        elif self.lanes:
            self.waited += 1
        return sent

    def beat(self):
        value = 0
        for lane, report in enumerate(self.lanes):
            value |= report << (128 * lane)
        count = len(self.lanes)
        self.lanes = []
        return value, count


class Quad:
    def __init__(self, md_max_bytes=32):
        self.md_max_bytes = md_max_bytes
        self.pipes = [Pipe(index, md_max_bytes) for index in range(PIPES)]
        self.reset()

    def reset(self):
        for pipe in self.pipes:
            pipe.reset()
        self.export_flush = 64
        self.cfg_timeout = 256
        self.cfg_errors = 0
        self.export_beats = 0
        self.time_valid = True
        self.time_now = 0
        self.frame = []
        self.framing = False

    # request framing
    def word(self, data, sop, eop, busy_pipes=()):
        """Responses, as (word 0, word 1) pairs, caused by one request word."""
        responses = []
        if sop:
            if self.framing:
                responses.append(self._respond(self.frame[0], STATUS_MALFORMED, 0))
            self.frame = [data]
            self.framing = True
        elif self.framing:
            self.frame.append(data)
        else:
            return responses
        if eop:
            self.framing = False
            responses.append(self.execute(self.frame, busy_pipes))
        return responses

    def request(self, words, busy_pipes=()):
        responses = []
        for index, data in enumerate(words):
            responses += self.word(data, index == 0, index == len(words) - 1, busy_pipes)
        return responses

    def _respond(self, word0, status, rdata):
        if status not in (STATUS_DONE, STATUS_TIMEOUT):
            self.cfg_errors = (self.cfg_errors + 1) & MASK32
        word0 = (word0 & ~(0xF << 48)) | (status << 48)
        return word0, rdata if status == STATUS_DONE else 0

    def execute(self, words, busy_pipes=()):
        word0 = words[0]
        op = (word0 >> 60) & 0xF
        target = (word0 >> 56) & 0xF
        space = (word0 >> 52) & 0xF
        address = word0 & 0xFFFF
        if op not in (OP_READ, OP_WRITE, OP_READ_CLEAR):
            return self._respond(word0, STATUS_MALFORMED, 0)
        if len(words) != (2 if op == OP_WRITE else 1):
            return self._respond(word0, STATUS_MALFORMED, 0)
        wdata = words[1] if op == OP_WRITE else 0
        if target > TARGET_TOP:
            return self._respond(word0, STATUS_TARGET, 0)
        if target == TARGET_TOP:
            status, rdata = self._top(op, space, address, wdata)
            return self._respond(word0, status, 0 if op == OP_WRITE else rdata)
        if space >= 8 or address > 0xFF:
            return self._respond(word0, STATUS_ADDRESS, 0)
        late = self._late(target, space)
        status, rdata = self.partition_access(target, op, space, address, wdata,
                                              target in busy_pipes)
        if late:
            return self._respond(word0, STATUS_TIMEOUT, 0)
        return self._respond(word0, status, 0 if op == OP_WRITE else rdata)

    def _late(self, target, space):
        round_trip = REGISTER_ROUND_TRIP + 2 * (target % 4)
        if space == SPACE_REGS:
            return round_trip > self.cfg_timeout
        if self.cfg_timeout < 2:
            return True
        # a memory access takes up to 24 cycles more than a register access
        assert self.cfg_timeout >= round_trip + 24, "memory timeout not decided"
        return False

    def partition_access(self, target, op, space, address, wdata, busy):
        return self.pipes[target].access(op, space, address, wdata, busy=busy)

    def _top(self, op, space, address, wdata):
        if space != SPACE_REGS or address > TOP_EXPORT_BEATS:
            return STATUS_ADDRESS, 0
        write = op == OP_WRITE
        if address == TOP_INFO:
            return STATUS_DONE, TOP_INFO_VALUE
        if address == TOP_EXPORT_FLUSH:
            if write:
                self.export_flush = wdata & 0xFFFF
                return STATUS_DONE, 0
            return STATUS_DONE, self.export_flush
        if address == TOP_CFG_TIMEOUT:
            if write:
                self.cfg_timeout = (wdata & 0xFFFF) or 1
                return STATUS_DONE, 0
            return STATUS_DONE, self.cfg_timeout
        if address == TOP_TIME_NOW:
            return STATUS_DONE, self.time_now if self.time_valid else 0
        if address == TOP_TIME_STATUS:
            return STATUS_DONE, 1 if self.time_valid else 0
        if address == TOP_CFG_ERRORS:
            # the request being answered is not an error, so it is not in the value
            value = self.cfg_errors
            if op == OP_READ_CLEAR:
                self.cfg_errors = 0
            return STATUS_DONE, 0 if write else value
        value = self.export_beats
        if op == OP_READ_CLEAR:
            self.export_beats = 0
        return STATUS_DONE, 0 if write else value


def request_word(op, target, space, address, tag=0):
    return ((op & 0xF) << 60 | (target & 0xF) << 56 | (space & 0xF) << 52
            | (tag & 0xFFFF) << 32 | (address & 0xFFFF))


# small worked cases
def build_ipv4(total_length=46, ecn=2, protocol=17, ident=0x1C46, ttl=64,
               source=0xC0A80001, destination=0xC0A800C7):
    header = bytearray(20)
    header[0] = 0x45
    header[1] = ecn
    header[2:4] = total_length.to_bytes(2, "big")
    header[4:6] = ident.to_bytes(2, "big")
    header[8] = ttl
    header[9] = protocol
    header[12:16] = source.to_bytes(4, "big")
    header[16:20] = destination.to_bytes(4, "big")
    header[10:12] = ipv4_checksum(header).to_bytes(2, "big")
    return header


def self_test():
    # IPv4 checksum of the well-known header 4500 0073 0000 4000 4011 .... c0a8 0001 c0a8 00c7
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    assert ipv4_checksum(header) == 0xB861

    # RFC 1624: incremental update equals a full recomputation
    marked = bytearray(header)
    marked[10:12] = (0xB861).to_bytes(2, "big")
    marked[1] = 0x03
    marked[2:4] = (0x0073 + 24).to_bytes(2, "big")
    update = checksum_update(0xB861, [0x4500, 0x0073], [0x4503, 0x008B])
    assert update == ipv4_checksum(marked), hex(update)
    # RFC 1624 section 4 example: HC 0xDD2F, m 0x5555 to 0x3285
    assert checksum_update(0xDD2F, [0x5555], [0x3285]) == 0x0000

    # a total length that wraps as 4 bytes are inserted, 0xFFFC to 0x0000
    assert checksum_update(0xF244, [0xFFFC], [0x0000]) == 0xF241
    wrapped = bytearray(build_ipv4(total_length=0xFFFC, ecn=0))
    update = checksum_update(int.from_bytes(wrapped[10:12], "big"), [0xFFFC], [0x0000])
    wrapped[2:4] = b"\x00\x00"
    assert update == ipv4_checksum(wrapped), hex(update)

    # EWMA step: depth 100 cells from an average of 0 with weight 3 gives 3200 / 256
    assert ewma(0, 100, 3) == 3200
    assert ewma(3200, 0, 3) == 2800
    assert ewma(0x100, 0, 4) == 0xF0
    assert ewma(1, 0, 1) == 1 + (-1 >> 1) == 0

    # LFSR sequence start from its reset value
    lfsr = Lfsr()
    sequence = [lfsr.step() for _ in range(4)]
    assert sequence == [0x80200003, 0xC0300002, 0x60180001, 0xB02C0003], [hex(v) for v in sequence]
    assert lfsr.high == 0xB02C
    assert lfsr_load(0) == 1

    # configuration requests and their statuses
    quad = Quad()
    info = request_word(OP_READ, TARGET_TOP, SPACE_REGS, TOP_INFO, tag=7)
    assert quad.request([info]) == [(info, TOP_INFO_VALUE)]
    write = request_word(OP_WRITE, 2, SPACE_PROFILE, 9, tag=8)
    assert quad.request([write, 0x1234]) == [(write, 0)]
    read = request_word(OP_READ, 2, SPACE_PROFILE, 9)
    assert quad.request([read]) == [(read, 0x1234)]
    assert quad.request([read, 0])[0][0] >> 48 & 0xF == STATUS_MALFORMED
    assert quad.request([request_word(OP_READ, 9, 0, 0)])[0][0] >> 48 & 0xF == STATUS_TARGET
    assert quad.request([request_word(OP_READ, 2, 1, 128)])[0][0] >> 48 & 0xF == STATUS_ADDRESS
    assert quad.request([read], busy_pipes=(2,))[0][0] >> 48 & 0xF == STATUS_BUSY
    assert quad.word(write, True, False) == []
    cut = quad.word(read, True, True)
    assert [word0 >> 48 & 0xF for word0, _ in cut] == [STATUS_MALFORMED, STATUS_DONE]
    assert quad.cfg_errors == 5

    # ingress time across a 32-bit wrap
    assert reconstruct_ingress(0x5_0000_0010, 0xFFFF_FFF0) == 0x4_FFFF_FFF0
    assert reconstruct_ingress(0x4_FFFF_FFF0, 0x0000_0010) == 0x5_0000_0010

    # marking decision
    profile = unpack_profile(pack_profile(10, 20, 100, 0, 0, 1))
    assert marking_decision(9, profile, 0) is False
    assert marking_decision(20, profile, 65535) is True
    assert marking_decision(15, profile, None) is None
    assert marking_decision(15, profile, 499) is True
    assert marking_decision(15, profile, 500) is False
    assert mark_probability(15, profile) == 500
    assert mark_probability(5, profile) == 0
    assert mark_probability(700, unpack_profile(pack_profile(10, 20, 100, 0, 0, 1))) == 65535

    # a telemetry packet with every carried field inserted
    pipe = Pipe(3)
    pipe.access(OP_WRITE, SPACE_REGS, REG_CONTROL, 1)
    pipe.access(OP_WRITE, SPACE_REGS, REG_PORTS, 0x1234 << 16 | 7)
    pipe.access(OP_WRITE, SPACE_PROFILE, 5, pack_profile(4, 4, 0, 0, 0, 1))
    frame = bytearray(14) + build_ipv4(total_length=60, ecn=1)
    frame[12:14] = b"\x08\x00"
    udp = bytearray(8)
    udp[2:4] = (0x1234).to_bytes(2, "big")
    udp[4:6] = (40).to_bytes(2, "big")
    udp[6:8] = b"\xAB\xCD"
    shim = bytes([1, 0, 3, 0])
    metadata = bytes([0x20, 0, 0, 5, 0xFC, 0x00, 0, 0])
    frame += udp + shim + metadata + bytes(range(20))
    result = pipe.packet(Packet(frame, queue=5, qdepth=9, ts=950), Times(1000, 1100, 1200))
    assert result.klass == "inserted" and result.inserted == 32 and result.counted_mark
    out = result.data
    assert len(out) == len(frame) + 32
    assert out[15] & 3 == 3 and out[14 + 35] == 4
    assert ipv4_checksum(out[14:34]) == int.from_bytes(out[24:26], "big")
    assert out[14 + 26:14 + 28] == b"\x00\x00"
    hop = int.from_bytes(out[54 + 8:54 + 12], "big")
    assert hop == 1100 - 950
    assert int.from_bytes(out[54 + 16:54 + 24], "big") == 950
    assert [beat[1:] for beat in output_beats(out)] == [(64, True, False), (42, False, True)]

    # four reports fill a beat, a lone report leaves after the flush time
    packer = ExportPacker(flush=3)
    assert [packer.cycle(report) for report in (1, 2, 3)] == [None, None, None]
    assert packer.cycle(4) == (1 | 2 << 128 | 3 << 256 | 4 << 384, 4)
    assert [packer.cycle(report) for report in (5, None, None)] == [None, None, None]
    assert packer.cycle() == (5, 1)

    # core time runs at most 16 ns ahead of its last sample and follows a later one
    clock = CoreTime()
    clock.cycle(sample=1000)
    times = [clock.cycle() for _ in range(30)]
    assert times[0] == 1000 and max(times) == 1016 and times == sorted(times)
    assert clock.cycle(sample=2000) == 2000
    assert clock.cycle(sample=1500) == 2000
    return True


if __name__ == "__main__":
    self_test()
    print("model self-test passed")
