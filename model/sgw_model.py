# =============================================================================
# sgw_model.py : transaction-level reference model of the segment writer
# =============================================================================

import copy

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------
LANES            = 4
PORT_BYTES       = 64
CHUNK_BYTES      = 4096
DATA_CHUNKS      = 8
STRIPE_BYTES     = DATA_CHUNKS * CHUNK_BYTES
STRIPE_BEATS     = STRIPE_BYTES // PORT_BYTES
CHUNK_BEATS      = CHUNK_BYTES // PORT_BYTES
MAX_STRIPES      = 8
MAX_EXTENT_BYTES = 32768
MAX_OPEN_EXTENTS = 4
SEGMENT_HEADERS  = 64
HEADERS_PER_BEAT = 4
SEQUENCE_MASK    = 0x3FFF
SEGMENT_MASK     = 0xFFFFFF
TIMEOUT_MASK     = 0xFFFFF

# -----------------------------------------------------------------------------
# Codes
# -----------------------------------------------------------------------------
KIND_DATA       = 0
KIND_DESCRIPTOR = 1
KIND_CONFIG     = 2
KIND_RESERVED   = 3

BEAT_DATA    = 0
BEAT_P       = 1
BEAT_Q       = 2
BEAT_SUMMARY = 3
CHUNK_P      = 8
CHUNK_Q      = 9

RECORD_CLOSED = 0

CFG_TIMEOUT           = 0x00
CFG_SEGMENT_STRIPES   = 0x01
CFG_STREAM_SEQUENCE   = 0x02
TIMEOUT_RESET         = 4096
SEGMENT_STRIPES_RESET = 1

ERROR_TOO_MANY_OPEN = 1
ERROR_TRUNCATED     = 2
ERROR_ZERO_LENGTH   = 3
ERROR_NO_EXTENT     = 4
ERROR_MISMATCH      = 5
ERROR_OVERSIZE      = 6
ERROR_BAD_KIND      = 7
ERROR_CODES         = 7

OP_BEAT         = 0x01
OP_IDLE         = 0x02
OP_CORE_RESET   = 0x03
OP_FABRIC_RESET = 0x04
OP_CREDIT_MODE  = 0x05
OP_STATUS_MODE  = 0x06
OP_DRAIN        = 0x07
OP_WINDOW_START = 0x08
OP_WINDOW_END   = 0x09
OP_WAIT_BEATS   = 0x0A
OP_ARM_RESET    = 0x0B
OP_END          = 0x0F

MODE_NEVER = 0xFFFFFFFF

FABRIC_MARKER = "f" * 144
STATUS_MARKER = "f" * 16

# Bench timing is known only to within this many cycles, so an idle op this
# close to the timeout could go either way
TIMEOUT_GUARD = 2000

# Rough bench cost of a port beat and of a wait of unknown length, used only
# to keep idle lanes clear of the timeout during traffic
BEAT_CYCLES         = 2
UNKNOWN_WAIT_CYCLES = 1000
UNBOUNDED           = 1 << 40


# -----------------------------------------------------------------------------
# GF(2^8), polynomial 0x11D
# -----------------------------------------------------------------------------
POLYNOMIAL = 0x11D


def gf_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= POLYNOMIAL
        b >>= 1
    return product


def _repeated(byte, length):
    return int.from_bytes(bytes([byte]) * length, "little")


LOW_SEVEN_BITS = _repeated(0x7F, CHUNK_BYTES)
LOWEST_BIT     = _repeated(0x01, CHUNK_BYTES)


def gf_double_chunk(value):
    # Each byte of a 4096-byte integer times 2. The reduction multiplies
    # 0x1D by 0 or 1 per byte, so no carry crosses a byte.
    return ((value & LOW_SEVEN_BITS) << 1) ^ (((value >> 7) & LOWEST_BIT) * (POLYNOMIAL & 0xFF))


def stripe_parity(stripe):
    chunks = [int.from_bytes(stripe[i * CHUNK_BYTES:(i + 1) * CHUNK_BYTES], "little")
              for i in range(DATA_CHUNKS)]
    p = 0
    for chunk in chunks:
        p ^= chunk

    # Horner form of the sum of chunk i times 2^i
    q = 0
    for chunk in reversed(chunks):
        q = gf_double_chunk(q) ^ chunk

    return p.to_bytes(CHUNK_BYTES, "little"), q.to_bytes(CHUNK_BYTES, "little")


# -----------------------------------------------------------------------------
# Field packing
# -----------------------------------------------------------------------------
def pack_header(checksum, lba, stored_bytes, original_blocks, stream,
                truncated, mismatch, sequence, offset):
    return (checksum
            | lba << 32
            | stored_bytes << 64
            | original_blocks << 80
            | stream << 88
            | int(truncated) << 94
            | int(mismatch) << 95
            | sequence << 96
            | offset << 110)


def unpack_header(header):
    return {
        "checksum": header & 0xFFFFFFFF,
        "lba": (header >> 32) & 0xFFFFFFFF,
        "stored_bytes": (header >> 64) & 0xFFFF,
        "original_blocks": (header >> 80) & 0xFF,
        "stream": (header >> 88) & 0x3F,
        "truncated": (header >> 94) & 1,
        "mismatch": (header >> 95) & 1,
        "sequence": (header >> 96) & SEQUENCE_MASK,
        "offset": (header >> 110) & 0x3FFFF,
    }


def beat_tag(kind, lane, segment, stripe, chunk, beat, segment_last=False, extents=0):
    return (kind << 62
            | lane << 60
            | segment << 36
            | stripe << 33
            | chunk << 29
            | beat << 23
            | int(segment_last) << 22
            | extents << 14)


def unpack_tag(tag):
    return {
        "kind": tag >> 62,
        "lane": (tag >> 60) & 3,
        "segment": (tag >> 36) & SEGMENT_MASK,
        "stripe": (tag >> 33) & 7,
        "chunk": (tag >> 29) & 0xF,
        "beat": (tag >> 23) & 0x3F,
        "segment_last": (tag >> 22) & 1,
        "extents": (tag >> 14) & 0xFF,
    }


def segment_record(kind, lane, segment, extents, stripes, user_bytes):
    return (kind << 62
            | lane << 60
            | segment << 36
            | extents << 28
            | stripes << 24
            | user_bytes)


def descriptor_data(stored_bytes, lba=0, checksum=0, original_blocks=0, filler=0):
    # Bits above original_blocks are ignored by the block
    return (checksum
            | lba << 32
            | stored_bytes << 64
            | original_blocks << 80
            | (filler << 88) & ((1 << 512) - (1 << 88)))


def config_data(address, value):
    return address | value << 32


def stimulus_word(op, arg=0, last=0, byte_count=0, kind=0, stream=0, data=0):
    return (op << 632
            | arg << 600
            | last << 527
            | byte_count << 520
            | kind << 518
            | stream << 512
            | data)


# -----------------------------------------------------------------------------
# Extent and lane state
# -----------------------------------------------------------------------------
class Extent:

    def __init__(self, stream, stored_bytes, lba, checksum, original_blocks, sequence):
        self.stream = stream
        self.stored_bytes = stored_bytes
        self.lba = lba
        self.checksum = checksum
        self.original_blocks = original_blocks
        self.sequence = sequence
        self.received = 0
        self.offset = 0


class Lane:

    def __init__(self, number, model):
        self.number = number
        self.model = model
        self.segment = 0
        self.extent = None
        self.quiet = 0
        self.may_time_out = False
        self.vouched = False
        self.clear_segment()

    def clear_segment(self):
        self.headers = []
        self.position = 0
        self.stripes = 0
        self.area = None
        self.beats_sent = 0
        self.parity_sent = 0

    @property
    def idle_with_data(self):
        return self.extent is None and bool(self.headers)

    # Lane beats
    def open(self, extent):
        if self.headers and extent.stored_bytes > self.stripes * STRIPE_BYTES - self.position:
            self.end_segment()

        # The stripe count is taken when the segment's first extent arrives
        if self.area is None:
            self.stripes = self.model.segment_stripes
            self.area = bytearray(self.stripes * STRIPE_BYTES)

        extent.offset = self.position
        self.extent = extent

    def write(self, payload):
        end = self.position + len(payload)
        assert end <= self.stripes * STRIPE_BYTES
        self.area[self.position:end] = payload
        self.position = end
        self.send_through(end)

    def close(self, truncated, mismatch):
        extent = self.extent
        header = pack_header(extent.checksum, extent.lba, extent.received,
                             extent.original_blocks, extent.stream, truncated,
                             mismatch, extent.sequence, extent.offset)
        self.headers.append(header)
        self.extent = None

        full = self.position == self.stripes * STRIPE_BYTES
        if len(self.headers) == SEGMENT_HEADERS or full:
            self.end_segment()

    # Output
    def send_through(self, limit):
        while True:
            stripe_end = (self.parity_sent + 1) * STRIPE_BYTES
            self.send_data(min(limit, stripe_end) // PORT_BYTES)
            if limit < stripe_end:
                break
            self.send_parity()

    def send_data(self, beat_limit):
        for index in range(self.beats_sent, beat_limit):
            stripe, rest = divmod(index, STRIPE_BEATS)
            chunk, beat = divmod(rest, CHUNK_BEATS)
            data = int.from_bytes(self.area[index * PORT_BYTES:(index + 1) * PORT_BYTES], "little")
            tag = beat_tag(BEAT_DATA, self.number, self.segment, stripe, chunk, beat)
            self.model.send_beat(tag, data)
        self.beats_sent = max(self.beats_sent, beat_limit)

    def send_parity(self):
        stripe = self.parity_sent
        p, q = stripe_parity(self.area[stripe * STRIPE_BYTES:(stripe + 1) * STRIPE_BYTES])
        for kind, chunk, block in ((BEAT_P, CHUNK_P, p), (BEAT_Q, CHUNK_Q, q)):
            for beat in range(CHUNK_BEATS):
                data = int.from_bytes(block[beat * PORT_BYTES:(beat + 1) * PORT_BYTES], "little")
                tag = beat_tag(kind, self.number, self.segment, stripe, chunk, beat)
                self.model.send_beat(tag, data)
        self.parity_sent += 1

    def end_segment(self):
        used = max(1, -(-self.position // STRIPE_BYTES))
        self.send_through(used * STRIPE_BYTES)

        count = len(self.headers)
        summary_beats = -(-count // HEADERS_PER_BEAT)
        for index in range(summary_beats):
            data = 0
            group = self.headers[index * HEADERS_PER_BEAT:(index + 1) * HEADERS_PER_BEAT]
            for entry, header in enumerate(group):
                data |= header << (128 * entry)
            tag = beat_tag(BEAT_SUMMARY, self.number, self.segment, 0, 0, index,
                           index == summary_beats - 1, count)
            self.model.send_beat(tag, data)

        record = segment_record(RECORD_CLOSED, self.number, self.segment, count, used, self.position)
        self.model.send_record(record)

        self.segment = (self.segment + 1) & SEGMENT_MASK
        self.clear_segment()
        self.may_time_out = False


# -----------------------------------------------------------------------------
# Block model
# -----------------------------------------------------------------------------
class TimeoutRace(Exception):
    pass


class SegmentWriterModel:

    def __init__(self):
        self.stimulus = []
        self.fabric = []
        self.status = []
        self.errors = [0] * (ERROR_CODES + 1)
        self.unsent_errors = [0] * (ERROR_CODES + 1)
        self.credit_mode = 0
        self.status_mode = 0
        self.beats_expected = 0
        self.port_beats = 0
        self.idle_cycles = 0
        self.window = None
        self.window_bytes = 0
        self.window_port_beats = 0
        self.window_fabric_beats = 0
        self.window_done = False
        self.ended = False
        self.reset_core_state()

    def reset_core_state(self):
        self.timeout = TIMEOUT_RESET
        self.segment_stripes = SEGMENT_STRIPES_RESET
        self.sequences = {}
        self.pointer = 0
        self.lanes = [Lane(number, self) for number in range(LANES)]
        self.open_streams = {}

    # Sinks
    def send_beat(self, tag, data):
        self.fabric.append((tag, data))
        self.beats_expected += 1
        if self.window is not None:
            self.window_fabric_beats += 1

    def send_record(self, record):
        self.status.append(record)

    def error(self, code):
        self.errors[code] += 1
        if self.status_mode == MODE_NEVER:
            self.unsent_errors[code] += 1

    def add_op(self, word):
        assert not self.ended, "op after END"
        self.stimulus.append(word)

    # Timeout bookkeeping
    def beat_cycles(self):
        if MODE_NEVER in (self.credit_mode, self.status_mode):
            return UNBOUNDED
        return BEAT_CYCLES * (1 + self.credit_mode)

    def pass_time(self, cycles):
        for lane in self.lanes:
            lane.quiet += cycles
        self.check_timeouts()

    def check_timeouts(self):
        for lane in self.lanes:
            if (lane.idle_with_data and not lane.vouched and self.timeout != 0
                    and lane.quiet + TIMEOUT_GUARD >= self.timeout):
                lane.may_time_out = True

    def lane_beat(self, lane):
        if lane.may_time_out and lane.extent is None:
            raise TimeoutRace(
                f"lane {lane.number} gets a beat after about {lane.quiet} quiet cycles "
                f"against a timeout of {self.timeout}")
        lane.quiet = 0
        lane.vouched = False

    # Extent port beats
    def beat(self, kind, stream, data=0, byte_count=0, last=0):
        self.add_op(stimulus_word(OP_BEAT, 0, last, byte_count, kind, stream, data))
        self.port_beats += 1
        if self.window is not None:
            self.window_port_beats += 1
            if kind == KIND_DATA:
                self.window_bytes += byte_count or PORT_BYTES
        self.pass_time(self.beat_cycles())

        if kind == KIND_RESERVED:
            self.error(ERROR_BAD_KIND)
        elif kind == KIND_CONFIG:
            self.apply_config(stream, data)
        elif kind == KIND_DESCRIPTOR:
            self.apply_descriptor(stream, data)
        else:
            self.apply_data(stream, data, byte_count or PORT_BYTES, last)

    def descriptor(self, stream, stored_bytes, lba=0, checksum=0, original_blocks=0, filler=0):
        data = descriptor_data(stored_bytes, lba, checksum, original_blocks, filler)
        self.beat(KIND_DESCRIPTOR, stream, data)

    def data(self, stream, payload, last, filler=b"", zero_means_full=False):
        count = len(payload)
        assert 1 <= count <= PORT_BYTES
        padded = bytes(payload) + bytes(filler[:PORT_BYTES - count])
        byte_count = 0 if (count == PORT_BYTES and zero_means_full) else count
        self.beat(KIND_DATA, stream, int.from_bytes(padded, "little"), byte_count, int(last))

    def configure(self, address, value, stream=0):
        self.beat(KIND_CONFIG, stream, config_data(address, value))

    def reserved(self, stream, data=0):
        self.beat(KIND_RESERVED, stream, data)

    def apply_config(self, stream, data):
        address = data & 0xFF
        value = (data >> 32) & 0xFFFFFFFF
        if address == CFG_TIMEOUT:
            self.timeout = value & TIMEOUT_MASK
            self.check_timeouts()
        elif address == CFG_SEGMENT_STRIPES:
            self.segment_stripes = min(max(value & 0xF, 1), MAX_STRIPES)
        elif address == CFG_STREAM_SEQUENCE:
            self.sequences[stream] = value & SEQUENCE_MASK

    def apply_descriptor(self, stream, data):
        checksum = data & 0xFFFFFFFF
        lba = (data >> 32) & 0xFFFFFFFF
        stored_bytes = (data >> 64) & 0xFFFF
        original_blocks = (data >> 80) & 0xFF

        # Own stream first: truncate and reuse its lane
        lane_number = self.open_streams.pop(stream, None)
        if lane_number is not None:
            lane = self.lanes[lane_number]
            self.lane_beat(lane)
            lane.close(truncated=True, mismatch=False)
            self.error(ERROR_TRUNCATED)

        if stored_bytes == 0:
            self.error(ERROR_ZERO_LENGTH)
            return
        if stored_bytes > MAX_EXTENT_BYTES:
            self.error(ERROR_OVERSIZE)
            return

        if lane_number is None:
            if len(self.open_streams) == MAX_OPEN_EXTENTS:
                self.error(ERROR_TOO_MANY_OPEN)
                return
            lane_number = self.pointer
            while self.lanes[lane_number].extent is not None:
                lane_number = (lane_number + 1) % LANES
            self.pointer = (lane_number + 1) % LANES

        sequence = self.sequences.get(stream, 0)
        self.sequences[stream] = (sequence + 1) & SEQUENCE_MASK

        lane = self.lanes[lane_number]
        self.lane_beat(lane)
        lane.open(Extent(stream, stored_bytes, lba, checksum, original_blocks, sequence))
        self.open_streams[stream] = lane_number

    def apply_data(self, stream, data, byte_count, last):
        lane_number = self.open_streams.get(stream)
        if lane_number is None:
            self.error(ERROR_NO_EXTENT)
            return

        lane = self.lanes[lane_number]
        extent = lane.extent
        self.lane_beat(lane)
        take = min(byte_count, extent.stored_bytes - extent.received)
        lane.write(data.to_bytes(PORT_BYTES, "little")[:take])
        extent.received += take

        complete = extent.received == extent.stored_bytes
        if not (complete or last):
            return

        # Surplus bytes on the last beat are dropped with no mismatch
        mismatch = not (complete and last)
        if mismatch:
            self.error(ERROR_MISMATCH)
        del self.open_streams[stream]
        lane.close(truncated=False, mismatch=mismatch)

    # Bench ops
    def idle(self, cycles, timeout_fires=None):
        # timeout_fires states the outcome of an idle placed near the timeout
        # on purpose; the caller then vouches for the timing of the next beat.
        self.add_op(stimulus_word(OP_IDLE, cycles))
        self.idle_cycles += cycles
        self.pass_time(cycles)

        stated = timeout_fires is not None
        if not stated:
            timeout_fires = self.timeout != 0 and cycles >= self.timeout + TIMEOUT_GUARD

        for lane in self.lanes:
            if not lane.idle_with_data:
                continue
            if timeout_fires:
                lane.end_segment()
            elif stated:
                lane.may_time_out = False
                lane.vouched = True

    def core_reset(self, cycles):
        # With sts_ready held low no error record has left, so the reset
        # discards every error counted since the port was held. The caller
        # drains before holding the port, so that no earlier error is pending.
        self.add_op(stimulus_word(OP_CORE_RESET, cycles))
        self.fabric.append(None)
        self.status.append(None)
        if self.status_mode == MODE_NEVER:
            self.errors = [total - lost for total, lost in zip(self.errors, self.unsent_errors)]
        self.unsent_errors = [0] * (ERROR_CODES + 1)
        self.reset_core_state()

    def fabric_reset(self, cycles):
        self.add_op(stimulus_word(OP_FABRIC_RESET, cycles))
        self.fabric.append(None)
        self.status.append(None)
        self.pass_time(cycles + UNKNOWN_WAIT_CYCLES)

    def arm_fabric_reset(self, delay, cycles):
        # The bench arms the reset and goes on. It asserts the reset delay
        # core cycles after the next last summary beat that it receives.
        self.add_op(stimulus_word(OP_ARM_RESET, cycles, data=delay))
        self.fabric.append(None)
        self.status.append(None)
        self.pass_time(UNKNOWN_WAIT_CYCLES)

    def set_credit_mode(self, mode):
        self.add_op(stimulus_word(OP_CREDIT_MODE, mode))
        self.credit_mode = mode

    def set_status_mode(self, mode):
        self.add_op(stimulus_word(OP_STATUS_MODE, mode))
        if mode == MODE_NEVER and self.status_mode != MODE_NEVER:
            self.unsent_errors = [0] * (ERROR_CODES + 1)
        self.status_mode = mode

    def drain(self, cycles):
        self.add_op(stimulus_word(OP_DRAIN, cycles))
        self.pass_time(cycles + UNKNOWN_WAIT_CYCLES)

    def window_start(self):
        assert self.window is None and not self.window_done
        self.add_op(stimulus_word(OP_WINDOW_START))
        self.window = len(self.stimulus)

    def window_end(self):
        assert self.window is not None
        self.add_op(stimulus_word(OP_WINDOW_END))
        self.window = None
        self.window_done = True

    def wait_beats(self, count):
        self.add_op(stimulus_word(OP_WAIT_BEATS, count))
        self.pass_time(UNKNOWN_WAIT_CYCLES)

    def end(self):
        busy = [lane.number for lane in self.lanes if lane.headers or lane.extent]
        if busy:
            raise ValueError(f"lanes {busy} still hold a segment or an extent at END")
        self.add_op(stimulus_word(OP_END))
        self.ended = True

    # Views
    def fabric_lines(self):
        return [FABRIC_MARKER if item is None else f"{item[0]:016x}{item[1]:0128x}"
                for item in self.fabric]

    def status_lines(self):
        return [STATUS_MARKER if item is None else f"{item:016x}" for item in self.status]

    def error_lines(self):
        return [f"{count:08x}" for count in self.errors[1:]]

    def stimulus_lines(self):
        return [f"{word:0160x}" for word in self.stimulus]

    def snapshot(self):
        return copy.deepcopy(self)
