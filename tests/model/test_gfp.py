# ===========================================================================
# test_gfp.py : GFP-F headers, scrambler and client stream
# ===========================================================================

import random

import pytest

from model import gfp


# ---------------------------------------------------------------------------
# Values typed in from ITU-T G.7041
# ---------------------------------------------------------------------------

def test_crc16_check_value():
    # CRC-16 with generator 0x1021, initial value 0, no inversion, of "123456789"
    assert gfp.crc16(b"123456789") == 0x31C3


def test_core_header_of_64_byte_frame():
    assert gfp.core_header(64 + 4, scrambled=False) == bytes((0x00, 0x44, 0x08, 0x40))
    assert gfp.core_header(64 + 4) == bytes((0xB6, 0xEF, 0x39, 0xA0))


def test_idle_frame():
    assert gfp.core_header(0) == bytes((0xB6, 0xAB, 0x31, 0xE0))
    assert gfp.IDLE_FRAME == bytes((0xB6, 0xAB, 0x31, 0xE0))


def test_payload_header():
    assert gfp.payload_header() == bytes((0x00, 0x01, 0x10, 0x21))


def test_client_frame_layout():
    payload = bytes(range(64))
    frame, _ = gfp.client_frame(payload)
    assert len(frame) == 72
    assert frame[:4] == bytes((0xB6, 0xEF, 0x39, 0xA0))
    assert frame[4:8] == bytes((0x00, 0x01, 0x10, 0x21))


# ---------------------------------------------------------------------------
# x^43 + 1 scrambler
# ---------------------------------------------------------------------------

def test_scrambler_impulse_response():
    # One set bit repeats every 43 bits in the scrambled sequence.
    data = bytearray(16)
    data[0] = 0x80
    out, _ = gfp.scramble_serial(bytes(data))
    bits = "".join("{:08b}".format(byte) for byte in out)
    assert [i for i, bit in enumerate(bits) if bit == "1"] == [0, 43, 86]


@pytest.mark.parametrize("length", [0, 1, 5, 6, 15, 16, 17, 31, 43, 100, 257])
def test_word_form_agrees_with_serial(length):
    rnd = random.Random(length)
    data = rnd.randbytes(length)
    state = rnd.getrandbits(43)
    assert gfp.scramble(data, state) == gfp.scramble_serial(data, state)
    scrambled, end = gfp.scramble(data, state)
    assert gfp.descramble(scrambled, state) == (data, end)
    assert gfp.descramble_serial(scrambled, state) == (data, end)


def test_step_form_of_every_width():
    rnd = random.Random(7)
    for width in range(1, 17):
        for _ in range(20):
            chunk = rnd.randbytes(width)
            state = rnd.getrandbits(43)
            assert gfp.scramble_step(chunk, state) == gfp.scramble_serial(chunk, state)


def test_descrambler_resynchronizes():
    data = random.Random(3).randbytes(64)
    scrambled, _ = gfp.scramble(data, 0x5A5A5A5A5A5)
    recovered, _ = gfp.descramble(scrambled, 0)
    assert recovered[:5] != data[:5]
    assert recovered[6:] == data[6:]


# ---------------------------------------------------------------------------
# Client stream and delineation
# ---------------------------------------------------------------------------

def _frames(seed, count, lengths):
    rnd = random.Random(seed)
    return [rnd.randbytes(rnd.choice(lengths)) for _ in range(count)]


@pytest.mark.parametrize("one_read", [True, False])
def test_stream_round_trip(one_read):
    frames = _frames(1, 120, [64, 65, 66, 81, 97, 1500, 1985, 2000])
    stream = gfp.ClientStream(one_read=one_read)
    for frame in frames:
        stream.push(frame)
    receiver = gfp.Delineator()
    while stream.pending():
        receiver.push(stream.word())
    receiver.push(stream.take_words(4))
    assert receiver.errors == []
    assert receiver.frames == frames


def test_scrambler_state_carries_across_frames():
    frames = _frames(2, 3, [64])
    stream = gfp.ClientStream(one_read=False)
    for frame in frames:
        stream.push(frame)
    data = stream.take_words(20)
    first, state = gfp.client_frame(frames[0])
    second, _ = gfp.client_frame(frames[1], state)
    assert data.startswith(first + second)


def test_hunt_finds_frames_after_garbage():
    frames = _frames(4, 10, [64, 100, 300])
    stream = gfp.ClientStream(one_read=False)
    for frame in frames:
        stream.push(frame)
    receiver = gfp.Delineator(hunt=True)
    receiver.push(bytes(range(37)) + stream.take_words(120))
    assert receiver.frames == frames


def test_corrupted_header_is_reported():
    stream = gfp.ClientStream(one_read=False)
    for frame in _frames(5, 4, [64]):
        stream.push(frame)
    data = bytearray(stream.take_words(20))
    data[73] ^= 0x01
    receiver = gfp.Delineator()
    receiver.push(bytes(data))
    assert receiver.errors


def test_runt_is_refused():
    with pytest.raises(ValueError):
        gfp.ClientStream().push(bytes(63))


# ---------------------------------------------------------------------------
# One buffer read per pick
# ---------------------------------------------------------------------------

def _steady(length, count=200):
    stream = gfp.ClientStream()
    for _ in range(count):
        stream.push(bytes(length))
    while stream.pending() > 10:
        stream.word()
    return stream


def test_back_to_back_65_byte_frames_need_idles():
    # 5 buffer words per frame against 73 stream bytes: one read per pick
    # cannot keep up without idle frames between the frames.
    assert gfp.buffer_words(65) * 16 > 65 + 8
    stream = _steady(65)
    assert stream.reads <= stream.picks
    assert stream.idle_frames > stream.frames_started


@pytest.mark.parametrize("length", [65, 66, 81, 97, 1985])
def test_start_rule_stays_within_the_idle_budget(length):
    # A 65-byte frame occupies 85 byte times at 10GbE and needs 73 stream
    # bytes, so at most 12 bytes of idle frames per frame fit.
    stream = _steady(length)
    idle_bytes = 4 * stream.idle_frames / stream.frames_started
    assert idle_bytes <= 12
    assert stream.reads <= stream.picks


def test_start_rule_never_underruns_random_lengths():
    frames = _frames(6, 400, list(range(64, 140)) + [1000, 1985, 2000])
    stream = gfp.ClientStream()
    for frame in frames:
        stream.push(frame)
    receiver = gfp.Delineator()
    while stream.pending():
        receiver.push(stream.word())
    receiver.push(stream.take_words(2))
    assert receiver.frames == frames
    assert stream.reads <= stream.picks


def test_start_enable_holds_frames_back():
    stream = gfp.ClientStream()
    stream.start_enable = False
    stream.push(bytes(64))
    assert stream.take_words(8) == gfp.IDLE_FRAME * 32
    assert stream.pending() == 1
