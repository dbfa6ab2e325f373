# =============================================================================
# test_model.py : checks of the reference model against hand values
# =============================================================================

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import sgw_model as sgw  # noqa: E402

CASE_DIRECTORY = ROOT / "tests" / "cases"


# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
def payload(size, seed):
    return bytes((seed + 7 * index) & 0xFF for index in range(size))


def send_extent(model, stream, data, stated=None, lba=0):
    model.descriptor(stream, len(data) if stated is None else stated, lba=lba)
    for start in range(0, len(data), sgw.PORT_BYTES):
        piece = data[start:start + sgw.PORT_BYTES]
        model.data(stream, piece, start + sgw.PORT_BYTES >= len(data))


def beats_of(model, kind, lane=None):
    return [(sgw.unpack_tag(tag), data) for tag, data in
            (item for item in model.fabric if item is not None)
            if tag >> 62 == kind and (lane is None or (tag >> 60) & 3 == lane)]


def park_lanes(model, streams=(61, 62, 63)):
    # One descriptor each on lanes 1 to 3, left open
    for stream in streams:
        model.descriptor(stream, 1000)


# -----------------------------------------------------------------------------
# GF(2^8) and parity
# -----------------------------------------------------------------------------
def test_gf_product_table():
    hand_values = {
        (0x02, 0x80): 0x1D,
        (0x04, 0x80): 0x3A,
        (0x80, 0x80): 0x13,
        (0xFF, 0x02): 0xE3,
        (0xFF, 0x04): 0xDB,
        (0xFF, 0x08): 0xAB,
        (0x53, 0x01): 0x53,
        (0x00, 0x9C): 0x00,
    }
    for (a, b), product in hand_values.items():
        assert sgw.gf_mul(a, b) == product
        assert sgw.gf_mul(b, a) == product

    coefficients = [sgw.gf_mul(1, 1 << chunk) for chunk in range(8)]
    assert coefficients == [0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80]

    column = bytes(range(256)) * 16
    doubled = sgw.gf_double_chunk(int.from_bytes(column, "little")).to_bytes(4096, "little")
    assert list(doubled[:256]) == [sgw.gf_mul(value, 2) for value in range(256)]


def test_parity_of_tiny_stripe():
    stripe = bytearray(sgw.STRIPE_BYTES)
    stripe[0 * 4096 + 0] = 0x01
    stripe[1 * 4096 + 0] = 0x01
    stripe[7 * 4096 + 0] = 0x80
    stripe[3 * 4096 + 5] = 0xFF
    stripe[2 * 4096 + 4095] = 0x10

    p, q = sgw.stripe_parity(stripe)

    # Q byte 0 = 1*1 ^ 1*2 ^ 0x80*0x80 = 0x01 ^ 0x02 ^ 0x13
    assert (p[0], q[0]) == (0x80, 0x10)
    assert (p[5], q[5]) == (0xFF, 0xAB)
    assert (p[4095], q[4095]) == (0x10, 0x40)
    touched = {0, 5, 4095}
    assert all(p[i] == 0 and q[i] == 0 for i in range(4096) if i not in touched)


# -----------------------------------------------------------------------------
# Summaries and segment rules
# -----------------------------------------------------------------------------
def test_summary_layout():
    model = sgw.SegmentWriterModel()
    send_extent(model, 3, payload(100, 1), lba=0x1000)
    park_lanes(model)
    sizes = [200, 64, 1, 300]
    for index, size in enumerate(sizes):
        send_extent(model, 10 + index, payload(size, index), lba=0x2000 + index)
    model.idle(sgw.TIMEOUT_RESET + sgw.TIMEOUT_GUARD)

    summary = beats_of(model, sgw.BEAT_SUMMARY, lane=0)
    assert len(summary) == 2
    for index, (tag, _) in enumerate(summary):
        assert tag == {"kind": 3, "lane": 0, "segment": 0, "stripe": 0, "chunk": 0,
                       "beat": index, "segment_last": index == 1, "extents": 5}

    # Fifth header alone in bytes 0..15 of the second beat
    header = sgw.unpack_header(summary[1][1] & ((1 << 128) - 1))
    assert summary[1][1] >> 128 == 0
    assert header["stream"] == 13
    assert header["lba"] == 0x2003
    assert header["stored_bytes"] == 300
    assert header["offset"] == 100 + 200 + 64 + 1
    assert header["sequence"] == 0
    assert (header["truncated"], header["mismatch"]) == (0, 0)

    # Second header in bytes 16..31 of the first beat
    second = sgw.unpack_header((summary[0][1] >> 128) & ((1 << 128) - 1))
    assert (second["stream"], second["offset"], second["stored_bytes"]) == (10, 100, 200)

    record = next(item for item in model.status if item is not None and (item >> 60) & 3 == 0)
    assert record == sgw.segment_record(0, 0, 0, 5, 1, 665)
    assert len(beats_of(model, sgw.BEAT_DATA, lane=0)) == sgw.STRIPE_BEATS


def test_segment_ends_at_64_headers():
    model = sgw.SegmentWriterModel()
    send_extent(model, 0, payload(128, 0))
    park_lanes(model)
    for index in range(63):
        send_extent(model, index % 60, payload(128, index))

    records = [item for item in model.status if item is not None]
    assert records == [sgw.segment_record(0, 0, 0, 64, 1, 64 * 128)]
    assert len(beats_of(model, sgw.BEAT_SUMMARY, lane=0)) == 16
    assert model.lanes[0].segment == 1


# -----------------------------------------------------------------------------
# Steering rules
# -----------------------------------------------------------------------------
def test_own_stream_checked_before_four_open():
    model = sgw.SegmentWriterModel()
    model.configure(sgw.CFG_STREAM_SEQUENCE, 40, stream=21)
    for stream in (20, 21, 22, 23):
        model.descriptor(stream, 500)
    model.data(21, payload(64, 5), last=False)

    # Fifth stream: dropped; stream 21 again: truncates and reopens lane 1
    model.descriptor(24, 500)
    model.descriptor(21, 300)

    assert model.errors[sgw.ERROR_TOO_MANY_OPEN] == 1
    assert model.errors[sgw.ERROR_TRUNCATED] == 1
    assert model.open_streams == {20: 0, 21: 1, 22: 2, 23: 3}
    assert model.lanes[1].extent.sequence == 41
    assert model.lanes[1].extent.offset == 64
    assert model.pointer == 0

    truncated = sgw.unpack_header(model.lanes[1].headers[0])
    assert (truncated["stream"], truncated["stored_bytes"], truncated["sequence"]) == (21, 64, 40)
    assert (truncated["truncated"], truncated["mismatch"]) == (1, 0)


def test_core_reset_discards_unsent_errors():
    model = sgw.SegmentWriterModel()
    model.data(3, payload(64, 1), last=False)
    model.core_reset(10)
    assert model.errors[sgw.ERROR_NO_EXTENT] == 1

    # Held port: the reset discards the errors counted since, and only those
    model.set_status_mode(sgw.MODE_NEVER)
    model.data(4, payload(64, 2), last=False)
    model.reserved(5)
    model.core_reset(10)
    assert model.errors[sgw.ERROR_NO_EXTENT] == 1
    assert model.errors[sgw.ERROR_BAD_KIND] == 0

    model.reserved(6)
    model.set_status_mode(0)
    model.drain(300)
    model.core_reset(10)
    assert model.errors[sgw.ERROR_BAD_KIND] == 1


def test_surplus_bytes_on_last_beat():
    model = sgw.SegmentWriterModel()
    park_lanes(model)
    model.descriptor(2, 3, lba=0x77)
    model.data(2, payload(38, 9), last=True)
    model.descriptor(4, 50)
    model.data(4, payload(40, 3), last=True)
    model.idle(sgw.TIMEOUT_RESET + sgw.TIMEOUT_GUARD)

    # 35 bytes dropped with no error, a short last beat still a mismatch
    assert model.errors[sgw.ERROR_MISMATCH] == 1
    summary = beats_of(model, sgw.BEAT_SUMMARY, lane=3)
    surplus = sgw.unpack_header(summary[0][1] & ((1 << 128) - 1))
    short = sgw.unpack_header((summary[0][1] >> 128) & ((1 << 128) - 1))
    assert (surplus["stream"], surplus["stored_bytes"], surplus["mismatch"]) == (2, 3, 0)
    assert (short["stream"], short["stored_bytes"], short["mismatch"]) == (4, 40, 1)
    data = beats_of(model, sgw.BEAT_DATA, lane=3)[0][1].to_bytes(64, "little")
    assert data[:3] == payload(3, 9) and data[3:43] == payload(40, 3)


# -----------------------------------------------------------------------------
# Committed case files
# -----------------------------------------------------------------------------
def read_case(name, suffix):
    path = CASE_DIRECTORY / f"{name}.{suffix}"
    assert path.is_file(), f"{path} missing: run tests/generate_cases.py"
    lines = path.read_text().splitlines()
    return [line.strip() for line in lines if line.strip() and not line.startswith("//")]


def test_reused_buffer_parity_in_timeout_case():
    # Lane 0 segment 2 holds 300 bytes in chunk 0 of a buffer that held a
    # full chunk 0 before; P and Q must follow the data and be zero beyond it
    beats = {}
    for line in read_case("timeouts", "fab"):
        if line == sgw.FABRIC_MARKER:
            continue
        tag = sgw.unpack_tag(int(line[:16], 16))
        if tag["kind"] != sgw.BEAT_SUMMARY and (tag["lane"], tag["segment"]) == (0, 2):
            beats[(tag["chunk"], tag["beat"])] = int(line[16:], 16).to_bytes(64, "little")

    assert len(beats) == 10 * sgw.CHUNK_BEATS
    for beat in range(sgw.CHUNK_BEATS):
        p = bytearray(64)
        q = bytearray(64)
        for chunk in range(sgw.DATA_CHUNKS):
            for column, value in enumerate(beats[(chunk, beat)]):
                p[column] ^= value
                q[column] ^= sgw.gf_mul(value, 1 << chunk)
        assert beats[(sgw.CHUNK_P, beat)] == bytes(p)
        assert beats[(sgw.CHUNK_Q, beat)] == bytes(q)

    data = b"".join(beats[(0, beat)] for beat in range(sgw.CHUNK_BEATS))
    assert any(data[:300]) and not any(data[300:])
    assert not any(any(beats[(chunk, beat)]) for chunk in (sgw.CHUNK_P, sgw.CHUNK_Q)
                   for beat in range(5, sgw.CHUNK_BEATS))


def test_case_file_formats():
    names = sorted(path.stem for path in CASE_DIRECTORY.glob("*.stim"))
    assert names, "no cases: run tests/generate_cases.py"
    for name in names:
        stimulus = read_case(name, "stim")
        assert all(len(line) == 160 for line in stimulus)
        assert int(stimulus[-1][:2], 16) == sgw.OP_END
        assert all(len(line) == 144 for line in read_case(name, "fab"))
        assert all(len(line) == 16 for line in read_case(name, "sts"))
        errors = read_case(name, "err")
        assert len(errors) == sgw.ERROR_CODES and all(len(line) == 8 for line in errors)

        resets = sum(int(line[:2], 16) in (sgw.OP_CORE_RESET, sgw.OP_FABRIC_RESET, sgw.OP_ARM_RESET)
                     for line in stimulus)
        assert read_case(name, "fab").count(sgw.FABRIC_MARKER) == resets
        assert read_case(name, "sts").count(sgw.STATUS_MARKER) == resets
