# ===========================================================================
# test_odu2.py : ODU2 overhead, BIP-8 and trail trace
# ===========================================================================

import functools
import operator
import random

import pytest

from model import gfp
from model import odu2

TRACE = bytes(range(0x40, 0x80))


@pytest.fixture(scope="module")
def frames():
    stream = gfp.ClientStream()
    rnd = random.Random(11)
    for _ in range(40):
        stream.push(rnd.randbytes(rnd.randint(64, 2000)))
    builder = odu2.Odu2Builder(stream, TRACE)
    return [builder.frame() for _ in range(4)]


def test_row_one_overhead(frames):
    for index, frame in enumerate(frames):
        assert bytes(frame[0, 0:6]) == bytes((0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28))
        assert frame[0, 6] == index
        assert not frame[0, 7:14].any()


def test_path_monitoring(frames):
    for index, frame in enumerate(frames):
        assert frame[2, 9] == TRACE[index % 64]
        assert frame[2, 11] == 0x01


def test_psi(frames):
    assert frames[0][3, 14] == 0x05
    assert all(frame[3, 14] == 0 for frame in frames[1:])


def test_bip8_two_frames_later(frames):
    def parity(frame):
        return functools.reduce(operator.xor, frame[:, 14:].ravel().tolist(), 0)
    assert frames[0][2, 10] == 0 and frames[1][2, 10] == 0
    assert frames[2][2, 10] == parity(frames[0])
    assert frames[3][2, 10] == parity(frames[1])


def test_other_overhead_is_zero(frames):
    used = {(0, c) for c in range(7)} | {(2, 9), (2, 10), (2, 11), (3, 14)}
    for frame in frames:
        for row in range(4):
            for column in range(16):
                if (row, column) not in used:
                    assert frame[row, column] == 0


def test_word_order():
    stream = gfp.ClientStream()
    words = odu2.Odu2Builder(stream).words()
    assert len(words) == 4 * 239
    assert words[0][:6] == bytes((0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28))
    assert words[1][:4] == gfp.IDLE_FRAME


def test_receiver_accepts_and_flags(frames):
    data = b"".join(frame.tobytes() for frame in frames)
    receiver = odu2.Odu2Receiver(TRACE)
    receiver.push(bytes(100) + data)
    assert receiver.count == 4
    assert receiver.errors == []

    broken = bytearray(data)
    broken[odu2.FRAME_BYTES + 5000] ^= 0x10
    receiver = odu2.Odu2Receiver(TRACE)
    receiver.push(bytes(broken))
    assert receiver.errors == ["frame 3: row 3 column 11 is %02X, expected %02X"
                               % (frames[3][2, 10], frames[3][2, 10] ^ 0x10)]
