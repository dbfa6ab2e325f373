#!/usr/bin/env python3
# =============================================================================
# generate_cases.py : writes the bench cases from the reference model
# =============================================================================

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from sgw_model import (  # noqa: E402
    CFG_SEGMENT_STRIPES, CFG_STREAM_SEQUENCE, CFG_TIMEOUT, ERROR_BAD_KIND, ERROR_MISMATCH,
    ERROR_NO_EXTENT, ERROR_ZERO_LENGTH, MODE_NEVER, LANES, MAX_EXTENT_BYTES, MAX_STRIPES, PORT_BYTES, STRIPE_BYTES, SegmentWriterModel)

CASE_DIRECTORY = ROOT / "tests" / "cases"

# Small timeout of the timeout case, and the one used to close every lane at
# the end of a case once the pipeline has drained
SHORT_TIMEOUT = 2500
CLOSING_TIMEOUT = 64
RACE_MARGIN = 64

# Throughput window of the workload, from the 90th to the 810th descriptor
WORKLOAD_WINDOW = (90, 810)


# -----------------------------------------------------------------------------
# Extent traffic
# -----------------------------------------------------------------------------
class Pending:

    def __init__(self, stream, payload, mark_last=True, surplus=0, full_as_zero=False):
        self.stream = stream
        self.payload = payload
        self.sent = 0
        self.mark_last = mark_last
        self.surplus = surplus
        self.full_as_zero = full_as_zero

    @property
    def done(self):
        return self.sent >= len(self.payload)

    @property
    def beats_left(self):
        return -(-(len(self.payload) - self.sent) // PORT_BYTES)


class Writer:

    def __init__(self, model, rng):
        self.model = model
        self.rng = rng

    def open(self, stream, size, stated=None, lba=None, mark_last=True, surplus=0,
             full_as_zero=False):
        rng = self.rng
        stated = size if stated is None else stated
        lba = rng.getrandbits(32) if lba is None else lba
        self.model.descriptor(stream, stated, lba=lba, checksum=rng.getrandbits(32),
                              original_blocks=rng.randint(1, 16), filler=rng.getrandbits(424))
        return Pending(stream, rng.randbytes(size), mark_last, surplus, full_as_zero)

    def send(self, pending, beats=None):
        count = pending.beats_left if beats is None else min(beats, pending.beats_left)
        for _ in range(count):
            piece = pending.payload[pending.sent:pending.sent + PORT_BYTES]
            pending.sent += len(piece)
            last = pending.done and pending.mark_last
            if pending.done and pending.surplus:
                assert len(piece) + pending.surplus <= PORT_BYTES
                piece += self.rng.randbytes(pending.surplus)
            self.model.data(pending.stream, piece, last, filler=self.rng.randbytes(PORT_BYTES),
                            zero_means_full=pending.full_as_zero)

    def extent(self, stream, size, **options):
        pending = self.open(stream, size, **options)
        self.send(pending)
        return pending

    def stray(self, stream, size=PORT_BYTES, last=False):
        self.model.data(stream, self.rng.randbytes(size), last, filler=self.rng.randbytes(PORT_BYTES))

    def interleave(self, extents, stop_after=None, slots=None):
        # Up to four extents open at once, beats sent in random bursts. An
        # entry is a stream and a size, and may add a dictionary of options.
        queue = list(extents)
        slots = [] if slots is None else slots
        beats = 0
        while queue or slots:
            while queue and len(slots) < 4:
                stream, size, *options = queue.pop(0)
                slots.append(self.open(stream, size, **(options[0] if options else {})))
            slot = self.rng.choice(slots)
            burst = self.rng.randint(1, 6)
            self.send(slot, burst)
            beats += burst
            if slot.done:
                slots.remove(slot)
            if stop_after is not None and beats >= stop_after:
                break
        return slots


def expect_lane(model, stream, lane):
    actual = model.open_streams.get(stream)
    assert actual == lane, f"stream {stream} open on lane {actual}, planned {lane}"


def start(model):
    model.set_credit_mode(0)
    model.set_status_mode(0)


def finish(model):
    # Once nothing is in flight, a short timeout closes every idle lane
    if model.credit_mode != 0:
        model.set_credit_mode(0)
    if model.status_mode != 0:
        model.set_status_mode(0)
    model.drain(300)
    model.configure(CFG_TIMEOUT, CLOSING_TIMEOUT)
    model.idle(CLOSING_TIMEOUT + 2100)
    model.drain(500)


def same_outcome(model, cycles, action):
    # Runs the op after an idle near the timeout both ways and keeps the
    # result only if the timeout makes no difference.
    other = model.snapshot()
    model.idle(cycles, timeout_fires=False)
    action(model)
    other.idle(cycles, timeout_fires=True)
    action(other)
    assert model.fabric == other.fabric, "race outcome depends on the timeout (beats)"
    assert model.status == other.status, "race outcome depends on the timeout (records)"
    assert model.errors == other.errors


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------
def workload_traffic(model, rng, window):
    # Extent sizes: 512 B 40 %, 1024 B 30 %, 2048 B 20 %, 4096 B 10 %
    # (mean 1331 B). 900 extents on 64 streams, four open at a time, beats
    # in random bursts of one or two port beats (up to 128 bytes) to a lane.
    sizes = [512] * 4 + [1024] * 3 + [2048] * 2 + [4096]
    extent_count = 900
    writer = Writer(model, rng)
    start(model)

    streams = list(range(64))
    rng.shuffle(streams)
    slots = []
    opened = 0
    while opened < extent_count or slots:
        while opened < extent_count and len(slots) < 4:
            if opened == window[0]:
                model.window_start()
            if opened == window[1]:
                model.window_end()
            busy = {slot.stream for slot in slots}
            stream = next(s for s in streams if s not in busy)
            streams.remove(stream)
            streams.append(stream)
            slots.append(writer.open(stream, rng.choice(sizes)))
            opened += 1
        slot = rng.choice(slots)
        writer.send(slot, rng.randint(1, 2))
        if slot.done:
            slots.remove(slot)

    finish(model)


def case_workload(model, rng):
    workload_traffic(model, rng, WORKLOAD_WINDOW)


def case_core_reset(model, rng):
    writer = Writer(model, rng)
    start(model)

    # A segment closed by an exactly full stripe, reset while its parity is
    # still leaving: 512 data, 128 parity and 1 summary beat are expected, so
    # at 600 beats the summary has not left.
    model.configure(CFG_STREAM_SEQUENCE, 0x155, stream=5)
    writer.extent(5, STRIPE_BYTES)
    assert model.beats_expected == 641
    model.wait_beats(600)
    model.core_reset(10)

    # Descriptor in the first cycle after the reset: lane 0, sequence 0
    first = writer.open(5, 1000)
    expect_lane(model, 5, 0)
    writer.send(first)

    # Reset in mid-traffic after configuration writes that it must undo
    model.configure(CFG_SEGMENT_STRIPES, 2)
    model.configure(CFG_STREAM_SEQUENCE, 0x2A0, stream=9)
    traffic = [(9, 3000), (20, 2500), (21, 4000), (22, 1800), (23, 2200), (24, 1500)]
    open_slots = writer.interleave(traffic, stop_after=90)
    assert len(open_slots) == 4
    model.core_reset(10)

    # Lane 0 and sequence 0 again, the old extents are gone (code 4)
    restart = writer.open(9, 2000)
    expect_lane(model, 9, 0)
    for slot in open_slots:
        if slot.stream != 9:
            writer.stray(slot.stream)
    writer.send(restart, 16)

    # Stripes are back to 1: a new descriptor on stream 9 truncates its
    # extent (code 2), and its stated 32000 bytes do not fit after 1024, so
    # lane 0 ends segment 0 (with 2 stripes it would fit). The new extent
    # then stops after one beat (code 5).
    short = writer.open(9, 64, stated=32000)
    expect_lane(model, 9, 0)
    assert model.lanes[0].segment == 1
    writer.send(short)
    writer.extent(10, 900)

    finish(model)


def case_reset_errors(model, rng):
    # Core reset while no record can leave. Each round holds sts_ready low,
    # sends 16 beats that are each a protocol error and resets the core
    # right after the last one, so that its error is still on its way to the
    # counters when the reset acts. None of them may be reported. The port
    # is then released, and a beat presented in the first cycle after the
    # reset gives the one error of the round that is reported.
    writer = Writer(model, rng)
    rounds = (
        (ERROR_NO_EXTENT, lambda stream: writer.stray(stream)),
        (ERROR_ZERO_LENGTH, lambda stream: model.descriptor(stream, 0)),
        (ERROR_BAD_KIND, lambda stream: model.reserved(stream, rng.getrandbits(512))),
    )
    for code, error_beat in rounds:
        model.drain(300)
        model.set_status_mode(MODE_NEVER)
        before = model.errors[code]
        for stream in range(16):
            error_beat(stream)
        model.core_reset(10)
        assert model.errors[code] == before
        model.set_status_mode(0)
        error_beat(rng.randrange(64))
        assert model.errors[code] == before + 1

    writer.extent(3, 700)
    finish(model)


def case_fabric_reset(model, rng):
    writer = Writer(model, rng)
    start(model)

    # Fabric reset after a segment end, before its summary has left
    writer.extent(5, STRIPE_BYTES)
    assert model.beats_expected == 641
    model.wait_beats(600)
    model.fabric_reset(10)
    writer.extent(6, 1500)
    writer.extent(7, 2500)

    # Fabric reset in mid-traffic; the core side carries on with the same extents
    traffic = [(10, 3000), (11, 2600), (12, 4000), (13, 1800), (14, 2200), (15, 1500)]
    open_slots = writer.interleave(traffic, stop_after=70)
    model.fabric_reset(10)
    writer.interleave([(16, 1200), (17, 2100)], slots=open_slots)

    finish(model)


def case_timeouts(model, rng):
    writer = Writer(model, rng)
    start(model)
    timeout = SHORT_TIMEOUT
    model.configure(CFG_TIMEOUT, timeout)

    # Lane 0 carries the timeout tests. Lanes 2 and 3 hold open extents and
    # lane 1 pauses inside one, so new descriptors go to lane 0.
    first = writer.open(10, 6000)
    expect_lane(model, 10, 0)
    writer.send(first, 20)
    writer.extent(11, 300)
    parked_2 = writer.open(12, 700)
    parked_3 = writer.open(13, 900)
    paused = writer.open(15, 3000)
    expect_lane(model, 15, 1)
    writer.send(paused, 16)
    writer.send(first)

    # Descriptor at about the timeout: 27000 bytes do not fit after 6000, so
    # lane 0 ends segment 0 whether or not the timeout won, and the extent
    # starts segment 1 at offset 0 either way.
    lba, checksum, blocks, filler = (rng.getrandbits(32), rng.getrandbits(32),
                                     rng.randint(1, 16), rng.getrandbits(424))
    same_outcome(model, timeout - 1,
                 lambda m: m.descriptor(16, 27000, lba, checksum, blocks, filler))
    expect_lane(model, 16, 0)
    writer.send(Pending(16, rng.randbytes(27000)))

    # Descriptor presented 64 cycles after the timeout: segment 1 ends, and
    # the extent starts segment 2 in the stripe buffer of segment 0.
    model.idle(timeout + RACE_MARGIN, timeout_fires=True)
    writer.extent(17, 100)
    assert model.lanes[0].segment == 2

    # Descriptor presented 64 cycles before the timeout: its extent joins
    # segment 2 at offset 100.
    model.idle(timeout - RACE_MARGIN - 1, timeout_fires=False)
    writer.extent(18, 200)
    assert model.lanes[0].position == 300

    # Timeout inside chunk 0 of the reused buffer (10 words written, the rest
    # of P and Q must be zero). Lane 1 stays open through it.
    model.idle(timeout + 2000)
    assert model.lanes[0].segment == 3 and model.lanes[1].headers

    writer.send(paused)
    writer.send(parked_2)
    writer.send(parked_3)
    finish(model)


def case_protocol_errors(model, rng):
    writer = Writer(model, rng)
    start(model)
    writer.extent(0, 700)

    # Code 7
    model.reserved(5, rng.getrandbits(512))
    writer.extent(5, 300)

    # Code 4
    writer.stray(6, 64, last=True)
    writer.extent(6, 450)

    # Code 3, then its data under code 4
    model.descriptor(7, 0, lba=7)
    writer.stray(7, 64, last=True)
    writer.extent(7, 200)

    # Code 6 at 40000 and at 32769 bytes
    model.descriptor(8, 40000)
    writer.stray(8)
    model.descriptor(8, 32769)
    writer.stray(8, 20, last=True)
    writer.extent(8, 1000)

    # Code 1: a fifth extent is dropped and its beats fall under code 4
    opened = [writer.open(stream, size) for stream, size in
              ((10, 900), (11, 1200), (12, 640), (13, 1000))]
    for pending in opened:
        writer.send(pending, 3)
    writer.open(14, 500)
    writer.stray(14)
    writer.stray(14, 52, last=True)

    # A descriptor on an open stream while four are open truncates it
    # (code 2) and reuses its lane, with no code 1
    lane = model.open_streams[11]
    replaced = writer.open(11, 800)
    expect_lane(model, 11, lane)
    for pending in (opened[0], opened[2], opened[3], replaced):
        writer.send(pending)
    writer.extent(14, 500)

    # Back-to-back descriptors on one stream, the first truncated empty
    writer.open(20, 300)
    truncating = writer.open(20, 500)
    writer.send(truncating)

    # Code 5: last before the stated length
    writer.extent(22, 640, stated=2000)
    writer.extent(22, 300)

    # Code 5: the stated length is passed inside a beat without last (24
    # bytes dropped) and then reached exactly without last; the beats after
    # fall under code 4
    writer.extent(23, 1024, stated=1000, mark_last=False)
    writer.stray(23, 64, last=True)
    writer.extent(24, 1024, mark_last=False)
    writer.stray(24, 64, last=True)
    writer.extent(23, 1100)
    writer.extent(24, 1300)

    # Byte count 0 stands for 64
    pending = writer.open(25, 256)
    for index in range(4):
        piece = pending.payload[index * PORT_BYTES:(index + 1) * PORT_BYTES]
        model.data(25, piece, index == 3, zero_means_full=True)

    finish(model)


def case_backpressure(model, rng):
    writer = Writer(model, rng)
    start(model)

    # Timeout off while the port may stall for long
    model.configure(CFG_TIMEOUT, 0)
    writer.interleave([(stream, rng.randint(800, 2500)) for stream in range(12)])

    # Credit starvation: after a drain, 32 port beats fit in the FIFO alone
    model.drain(200)
    model.set_credit_mode(MODE_NEVER)
    writer.interleave([(stream, 448) for stream in range(20, 24)])
    model.idle(3000)
    model.set_credit_mode(0)

    # One credit every 5 cycles under traffic
    model.set_credit_mode(5)
    writer.interleave([(stream, rng.randint(1000, 2000)) for stream in range(30, 38)])
    model.set_credit_mode(0)

    # Status port held: protocol errors, then every lane closes its segment
    # by the short timeout while no record can leave. No port beat follows
    # until records can leave again, so a status path that stalls the merge
    # cannot hang the run.
    model.set_status_mode(MODE_NEVER)
    writer.interleave([(50, 1500), (51, 900)])
    writer.stray(40)
    writer.stray(41, 10, last=True)
    model.reserved(42)
    model.drain(300)
    model.configure(CFG_TIMEOUT, CLOSING_TIMEOUT)
    model.idle(CLOSING_TIMEOUT + 2100)
    assert all(not lane.headers for lane in model.lanes)
    model.drain(300)

    # One ready cycle in 17, then release
    model.set_status_mode(17)
    model.idle(500)
    model.set_status_mode(0)
    model.drain(500)


def case_hazards(model, rng):
    writer = Writer(model, rng)
    start(model)

    # One LBA written three times on stream 7, lanes 0 to 2, sequence
    # 0x3ffe, 0x3fff, 0x0000
    model.configure(CFG_STREAM_SEQUENCE, 0x3FFE, stream=7)
    for lane in range(3):
        pending = writer.open(7, 64, lba=0x00012340)
        expect_lane(model, 7, lane)
        writer.send(pending)

    # Back-to-back descriptors on stream 9, then on 30, 31, 30
    writer.open(9, 300)
    second = writer.open(9, 500)
    writer.send(second)
    first_30 = writer.open(30, 400)
    first_31 = writer.open(31, 400)
    second_30 = writer.open(30, 600)
    writer.send(first_31)
    writer.send(second_30)
    assert first_30.sent == 0

    # Sequence write right after a descriptor on that stream and right
    # before one: 0, then 0x55, and 0x1234
    pending = writer.open(20, 128)
    model.configure(CFG_STREAM_SEQUENCE, 0x55, stream=20)
    writer.send(pending)
    writer.extent(20, 200)
    model.configure(CFG_STREAM_SEQUENCE, 0x1234, stream=21)
    writer.extent(21, 256)

    # Timeout raised to 12000: an idle of 6200 closes nothing
    model.configure(CFG_TIMEOUT, 12000)
    writer.interleave([(40, 900), (41, 700), (42, 1100), (43, 500)])
    model.idle(6200)
    assert all(lane.headers for lane in model.lanes)
    writer.interleave([(44, 800), (45, 600), (46, 1000), (47, 700)])
    model.configure(CFG_TIMEOUT, 4096)

    # Stripes set to 2 in mid-traffic with three lanes busy. The free lane's
    # next descriptor states 32000 bytes, which do not fit its one-stripe
    # segment, so the lane starts a segment that takes 2. Stripes then go
    # back to 1, and the lane's next descriptor states 32768 bytes, which fit
    # only because its segment kept 2. Both extents stop after one beat
    # (code 5).
    busy = [writer.open(stream, size) for stream, size in ((50, 1500), (51, 1800), (52, 1600))]
    free = [lane.number for lane in model.lanes if lane.extent is None]
    assert len(free) == 1
    lane = model.lanes[free[0]]
    segment = lane.segment
    for pending in busy:
        writer.send(pending, 4)
    model.configure(CFG_SEGMENT_STRIPES, 2)
    first = writer.open(53, 64, stated=32000)
    assert lane.segment == segment + 1 and lane.stripes == 2
    for pending in busy:
        writer.send(pending, 3)
    writer.send(first)
    model.configure(CFG_SEGMENT_STRIPES, 1)
    second = writer.open(57, 64, stated=32768)
    expect_lane(model, 57, lane.number)
    assert lane.segment == segment + 1
    writer.send(second)
    writer.interleave([], slots=busy)

    finish(model)


def case_header_region(model, rng):
    writer = Writer(model, rng)
    start(model)

    # Lanes 1 to 3 hold open extents, so every descriptor goes to lane 0
    writer.extent(0, 128)
    parked = [writer.open(stream, 600) for stream in (61, 62, 63)]

    # Segment 0: its 64th extent of 128 bytes ends it at 8 KiB
    for index in range(63):
        writer.extent(index % 60, 128)
    assert model.lanes[0].segment == 1

    # Segment 1: 64 extents of 32 bytes, short enough to be filed while
    # segment 0 still waits for its summary, which fills the lane's 128
    # header entries
    for index in range(64):
        writer.extent((index + 3) % 60, 32)
    assert model.lanes[0].segment == 2

    # Held until segment 0's summary frees its entries
    for index in range(6):
        writer.extent((index + 7) % 60, 128)

    for pending in parked:
        writer.send(pending)
    finish(model)


def case_header_credit(model, rng):
    # Lane 0 runs out of header credit on a truncating descriptor while the
    # parity of its segment 1 is still draining. Lanes 1 to 3 hold 32 KiB
    # extents whose beats keep the merge busy throughout.
    writer = Writer(model, rng)
    start(model)
    model.configure(CFG_TIMEOUT, 0)
    filler = [writer.open(stream, STRIPE_BYTES) for stream in (50, 61, 62, 63)]
    for stream, lane in ((50, 0), (61, 1), (62, 2), (63, 3)):
        expect_lane(model, stream, lane)
    writer.send(filler.pop(0))
    assert model.lanes[0].segment == 1

    # Segment 1 takes the first 64 small extents and segment 2 the next 63.
    # The last size puts segment 2's bytes, with the 10 bytes of step 4, at
    # 48 modulo 64, inside the odd word of a pair.
    sizes = [rng.randint(1, 64) for _ in range(127)]
    sizes[-1] += (48 - 10 - sum(sizes[64:])) % 64
    if sizes[-1] > 64:
        sizes[-1] -= 64
    assert 1 <= sizes[-1] <= 64 and (sum(sizes[64:]) + 10) % 64 == 48
    for index, size in enumerate(sizes):
        pending = writer.open(index % 40, size)
        expect_lane(model, index % 40, 0)
        writer.send(pending)
        writer.send(rng.choice(filler), rng.randint(1, 6))
    assert model.lanes[0].segment == 2 and len(model.lanes[0].headers) == 63
    assert all(not pending.done for pending in filler)

    # The 64th header of segment 2, part sent, then truncated by a
    # descriptor that needs a 129th header entry
    first = writer.open(45, 100)
    writer.send(Pending(45, first.payload[:10], mark_last=False))
    truncating = writer.open(45, 20)
    expect_lane(model, 45, 0)
    assert model.lanes[0].segment == 3
    writer.send(truncating)

    for pending in filler:
        writer.send(pending)
    finish(model)


def case_segments(model, rng):
    # Lane 0 takes 8 stripes (value 12 is clamped), lane 2 takes 2 and lane 3
    # takes 1 (value 0). Lane 1 holds an open extent, so after the first
    # round descriptors go to lanes 2, 3 and 0 in turn. A drain ahead of each
    # stripes write keeps it clear of earlier beats, and a long timeout keeps
    # the drains from closing a lane.
    writer = Writer(model, rng)
    start(model)
    model.configure(CFG_TIMEOUT, 20000)
    model.configure(CFG_SEGMENT_STRIPES, 12)

    # Lane 0: an extent of exactly 32768 bytes fills stripe 0, and the
    # segment goes on
    writer.extent(1, 32768)
    assert model.lanes[0].position == STRIPE_BYTES and model.lanes[0].headers
    parked = writer.open(61, 800)
    model.drain(100)
    model.configure(CFG_SEGMENT_STRIPES, 2)
    writer.extent(2, 100)
    model.drain(100)
    model.configure(CFG_SEGMENT_STRIPES, 0)
    writer.extent(3, 200)
    writer.extent(4, 100)

    # Stated lengths against the rest of each segment; every one of these
    # extents stops after 100 bytes (code 5). Lane 2: 32768 bytes fit after
    # 100 with 2 stripes (not with 1).
    writer.extent(5, 100, stated=32768)
    assert model.lanes[2].segment == 0 and model.lanes[2].position == 200

    # Lane 3: 32700 bytes do not fit after 200, so segment 0 ends
    writer.extent(6, 100, stated=32700)
    assert model.lanes[3].segment == 1

    # Lane 0: 32768 bytes fit after 32868 with 8 stripes (not with 2)
    writer.extent(7, 100, stated=32768)
    assert model.lanes[0].segment == 0 and model.lanes[0].position == 32968

    writer.extent(8, 300)
    writer.send(parked)

    # Close every segment, then fill two-stripe segments with 1100-byte
    # extents, so that in every lane a port beat crosses offset 32768
    model.drain(300)
    model.configure(CFG_TIMEOUT, CLOSING_TIMEOUT)
    model.idle(CLOSING_TIMEOUT + 2100)
    model.configure(CFG_TIMEOUT, 0)
    model.configure(CFG_SEGMENT_STRIPES, 2)
    for index in range(128):
        writer.extent(32 + index % 16, 1100)

    # With the timeout off, an extent that fills its segment exactly must end
    # it at once: the bench waits for every beat of those segments
    order = [model.lanes[(model.pointer + step) % LANES] for step in range(LANES)]
    for lane in order:
        assert lane.stripes == 2 and lane.position == 35200
        writer.extent(50 + lane.number, lane.stripes * STRIPE_BYTES - lane.position)
        assert not lane.headers
    model.wait_beats(model.beats_expected)
    finish(model)


def case_surplus_bytes(model, rng):
    writer = Writer(model, rng)
    start(model)

    # Stated 3 bytes, last beat of 38: the extent closes at 3 bytes and 35
    # are dropped, with no error and the mismatch flag clear
    writer.send(writer.open(2, 3, surplus=35))
    assert model.errors[ERROR_MISMATCH] == 0

    # Last beats of 64 bytes, one with byte count 0, over 10 and 63 remaining
    writer.send(writer.open(3, 74, surplus=54, full_as_zero=True))
    writer.send(writer.open(4, 63, surplus=1))

    # Random traffic, about half of the extents with surplus bytes on their
    # last beat, some of those with a full beat sent as byte count 0
    traffic = []
    for index in range(160):
        size = rng.randint(1, 2500)
        tail = size - PORT_BYTES * ((size - 1) // PORT_BYTES)
        options = {}
        if tail < PORT_BYTES and rng.random() < 0.5:
            surplus = rng.randint(1, PORT_BYTES - tail)
            options = {"surplus": surplus,
                       "full_as_zero": surplus == PORT_BYTES - tail and rng.random() < 0.5}
        traffic.append((8 + index % 48, size, options))
    writer.interleave(traffic)
    assert model.errors[ERROR_MISMATCH] == 0

    # A last beat short of the stated length is still a mismatch (code 5)
    writer.extent(60, 100, stated=120)
    assert model.errors[ERROR_MISMATCH] == 1

    finish(model)


def case_fabric_reset_end(model, rng):
    writer = Writer(model, rng)
    start(model)

    # A segment end held in the FIFO: credits stop after 550 of the 641
    # beats, so at most 64 more leave and the FIFO holds the last summary
    # beat. The fabric reset drops it, and the record must be an abort.
    writer.extent(5, STRIPE_BYTES)
    assert model.beats_expected == 641
    model.wait_beats(550)
    model.set_credit_mode(MODE_NEVER)
    model.idle(500)
    model.set_credit_mode(0)
    model.fabric_reset(6)

    # Mixed traffic of 1000 to 2000-byte extents with a credit for every
    # beat. Each armed fabric reset is asserted 0 to 3 core cycles after the
    # next last summary beat on the port and held for at least 6 cycles of
    # each clock. The traffic goes on until every lane has ended a segment
    # and for 600 port beats more. A short timeout then ends every segment,
    # so that the segment ending at the next reset has no beat from before
    # this one.
    streams = list(range(64))
    rng.shuffle(streams)
    for delay in (0, 1, 2, 3):
        model.configure(CFG_TIMEOUT, 0)
        model.arm_fabric_reset(delay, 6)
        targets = [lane.segment + 1 for lane in model.lanes]
        stop = None
        slots = []
        while stop is None or model.port_beats < stop:
            if stop is None and all(lane.segment >= target
                                    for lane, target in zip(model.lanes, targets)):
                stop = model.port_beats + 600
            while len(slots) < 4:
                busy = {slot.stream for slot in slots}
                stream = next(s for s in streams if s not in busy)
                streams.remove(stream)
                streams.append(stream)
                slots.append(writer.open(stream, rng.randint(1000, 2000)))
            slot = rng.choice(slots)
            writer.send(slot, rng.randint(1, 6))
            if slot.done:
                slots.remove(slot)
        writer.interleave([], slots=slots)

        model.drain(300)
        model.configure(CFG_TIMEOUT, CLOSING_TIMEOUT)
        model.idle(CLOSING_TIMEOUT + 2100)
        assert all(not lane.headers for lane in model.lanes)
        model.drain(500)


def split_bytes(rng, total, count):
    # Sizes of count extents, 1 to 32768 bytes each, that add up to total
    assert count <= total <= count * MAX_EXTENT_BYTES
    sizes = [total // count + (index < total % count) for index in range(count)]
    for _ in range(4 * count):
        give, take = rng.sample(range(count), 2)
        amount = rng.randint(0, min(sizes[give] - 1, MAX_EXTENT_BYTES - sizes[take]))
        sizes[give] -= amount
        sizes[take] += amount
    return sizes


def lane_order(model):
    return [model.lanes[(model.pointer + step) % LANES] for step in range(LANES)]


def fill_in_turn(model, writer, plans, first_stream):
    # Every extent ends before the next descriptor, so the lanes take them
    # in turn, and extent k of each lane's plan goes to that lane
    for index in range(len(plans[0][1])):
        for lane, sizes in plans:
            stream = first_stream + lane.number
            pending = writer.open(stream, sizes[index])
            expect_lane(model, stream, lane.number)
            writer.send(pending)


def case_full_stripes(model, rng):
    # Eight-stripe segments on every lane, with the timeout off. The first
    # round fills each segment exactly, so its last beat lands on offset
    # 262144. The second ends each segment inside stripe 7 at an odd word,
    # so that the padding takes an odd number of steps up to that offset.
    writer = Writer(model, rng)
    model.configure(CFG_TIMEOUT, 0)
    model.configure(CFG_SEGMENT_STRIPES, 8)
    segment_bytes = MAX_STRIPES * STRIPE_BYTES

    order = lane_order(model)
    assert all(not lane.headers for lane in order)
    fill_in_turn(model, writer, [(lane, split_bytes(rng, segment_bytes, 12)) for lane in order], 0)
    assert all(not lane.headers for lane in order)
    model.wait_beats(model.beats_expected)

    # Ends at 1000 (a part word), 32736 (the last word, no part word),
    # 32767 (a part last word) and 101 bytes into stripe 7
    ends = [7 * STRIPE_BYTES + offset for offset in (1000, 32736, 32767, 101)]
    assert all((end // 32) % 2 == 1 for end in ends)
    fill_in_turn(model, writer, [(lane, split_bytes(rng, end, 10)) for lane, end in zip(order, ends)], 8)
    for lane, end in zip(order, ends):
        assert lane.stripes == MAX_STRIPES and lane.position == end

    # The first two lanes end by a descriptor that does not fit, the other
    # two by the closing timeout
    for lane, size in zip(order, (32000, 100)):
        segment = lane.segment
        pending = writer.open(16 + lane.number, size)
        expect_lane(model, 16 + lane.number, lane.number)
        assert lane.segment == segment + 1
        writer.send(pending)
    finish(model)


def case_fill_compare(model, rng):
    # A descriptor on an open stream closes its extent with exactly 1024
    # bytes left in the segment, which bit 10 of the remaining count alone
    # tells from a full segment. The new extent takes those 1024 bytes and
    # fills the segment.
    writer = Writer(model, rng)
    model.configure(CFG_TIMEOUT, 0)
    for stripes in (1, 2):
        model.configure(CFG_SEGMENT_STRIPES, stripes)
        order = lane_order(model)
        assert all(not lane.headers for lane in order)
        if stripes == 2:
            fill_in_turn(model, writer, [(lane, [STRIPE_BYTES]) for lane in order], 20)
        for lane in order:
            pending = writer.open(20 + lane.number, STRIPE_BYTES - rng.randint(0, 1000))
            expect_lane(model, 20 + lane.number, lane.number)
            writer.send(pending, (STRIPE_BYTES - 1024) // PORT_BYTES)
            assert lane.position == stripes * STRIPE_BYTES - 1024
        for lane in order:
            segment = lane.segment
            pending = writer.open(20 + lane.number, 1024)
            expect_lane(model, 20 + lane.number, lane.number)
            assert lane.segment == segment
            writer.send(pending)
            assert lane.segment == segment + 1 and not lane.headers
        model.wait_beats(model.beats_expected)

    # A last data beat that leaves 1024 bytes, the lane's last 32-byte beat
    # of each second extent holding 1 to 31 bytes. A 1024-byte extent then
    # fills each segment.
    model.configure(CFG_SEGMENT_STRIPES, 1)
    order = lane_order(model)
    plans = []
    for lane in order:
        first = 32 * rng.randint(1, 900) + rng.randint(1, 31)
        plans.append((lane, [first, STRIPE_BYTES - 1024 - first, 1024]))
    fill_in_turn(model, writer, [(lane, sizes[:2]) for lane, sizes in plans], 24)
    assert all(lane.position == STRIPE_BYTES - 1024 for lane in order)
    fill_in_turn(model, writer, [(lane, sizes[2:]) for lane, sizes in plans], 24)
    assert all(not lane.headers for lane in order)
    model.wait_beats(model.beats_expected)
    finish(model)

# A case is one bench run. The twelve runs that a bench may hold are all in
# use, so later parts join an existing run, each with a seed of its own.
CASES = [
    ("workload", [(0x5EED0001, case_workload)]),
    ("core_reset", [(0x5EED0002, case_core_reset),
                    (0x5EED000F, case_reset_errors)]),
    ("fabric_reset", [(0x5EED0003, case_fabric_reset)]),
    ("timeouts", [(0x5EED0004, case_timeouts)]),
    ("protocol_errors", [(0x5EED0005, case_protocol_errors)]),
    ("backpressure", [(0x5EED0006, case_backpressure)]),
    ("hazards", [(0x5EED0007, case_hazards)]),
    ("header_region", [(0x5EED0008, case_header_region)]),
    ("segments", [(0x5EED0009, case_segments),
                  (0x5EED000D, case_full_stripes),
                  (0x5EED000E, case_fill_compare)]),
    ("header_credit", [(0x5EED000A, case_header_credit)]),
    ("surplus_bytes", [(0x5EED000B, case_surplus_bytes)]),
    ("fabric_reset_end", [(0x5EED000C, case_fabric_reset_end)]),
]


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
def write_lines(path, lines):
    banner = "// Generated by tests/generate_cases.py from the reference model\n"
    path.write_text(banner + "".join(line + "\n" for line in lines))


def write_case(directory, name, model):
    write_lines(directory / f"{name}.stim", model.stimulus_lines())
    write_lines(directory / f"{name}.fab", model.fabric_lines())
    write_lines(directory / f"{name}.sts", model.status_lines())
    write_lines(directory / f"{name}.err", model.error_lines())


def build(name, parts):
    model = SegmentWriterModel()
    for seed, builder in parts:
        builder(model, random.Random(seed))
    model.end()
    write_case(CASE_DIRECTORY, name, model)
    return model


def describe(name, model):
    files = sum((CASE_DIRECTORY / f"{name}.{suffix}").stat().st_size
                for suffix in ("stim", "fab", "sts", "err"))
    beats = sum(item is not None for item in model.fabric)
    records = sum(item is not None for item in model.status)
    errors = " ".join(f"{count}" for count in model.errors[1:])
    line = (f"{name:16s} ops {len(model.stimulus):6d}  port beats {model.port_beats:6d}"
            f"  fabric beats {beats:6d}  records {records:3d}  errors {errors}"
            f"  idle {model.idle_cycles:6d}  {files / 1e6:5.2f} MB")
    if model.window_done:
        # Port bound from the window, fabric bound from the segments that
        # closed full (not by the closing timeout)
        input_bound = model.window_bytes / model.window_port_beats
        output_bound = model.window_bytes / model.window_fabric_beats
        line += (f"\n{'':16s} window user bytes {model.window_bytes}, port beats "
                 f"{model.window_port_beats}, fabric beats {model.window_fabric_beats}: "
                 f"port bound {input_bound:.2f}, fabric bound {output_bound:.2f} bytes per cycle")
    return line


def main(names):
    CASE_DIRECTORY.mkdir(parents=True, exist_ok=True)
    total = 0
    for name, parts in CASES:
        if names and name not in names:
            continue
        model = build(name, parts)
        print(describe(name, model))
        total += sum((CASE_DIRECTORY / f"{name}.{suffix}").stat().st_size
                     for suffix in ("stim", "fab", "sts", "err"))
    print(f"total {total / 1e6:.2f} MB")


if __name__ == "__main__":
    main(sys.argv[1:])
