# ===========================================================================
# test_roundtrip.py : mapper and demapper give back every frame
# ===========================================================================

import random

import numpy as np
import pytest

from model import gfp
from model import gmp
from model import odu2
from model.kgmp_model import LineDemapper, LineMapper, frame_words

CM_VALUES = [0, 14650, 14651, 15200, 7600, 1, 12000, 14650, 14651, 15199]
LENGTHS = [64, 65, 66, 81, 97, 1500, 1985, 2000]


def _clients(owners, seed, count=150):
    rnd = random.Random(seed)
    sent = {}
    sources = {}
    for client in gmp.check_map(owners):
        stream = gfp.ClientStream()
        sent[client] = [rnd.randbytes(rnd.choice(LENGTHS + [rnd.randint(64, 2000)]))
                        for _ in range(count)]
        for frame in sent[client]:
            stream.push(frame)
        sources[client] = odu2.Odu2Builder(stream, bytes([0x30 + client]) * 64)
    return sent, sources


def _traces(owners):
    return {client: bytes([0x30 + client]) * 64 for client in gmp.check_map(owners)}


@pytest.fixture(scope="module", params=["contiguous", "interleaved"])
def line(request):
    owners = {"contiguous": gmp.contiguous_map, "interleaved": gmp.interleaved_map}[request.param]()
    sent, sources = _clients(owners, seed=len(request.param))
    mapper = LineMapper(owners, sources)
    mapper.announce = dict(enumerate(CM_VALUES))
    frames = [mapper.frame(mfas) for mfas in range(80 + 24)]
    return owners, sent, frames


def test_round_trip(line):
    owners, sent, frames = line
    demapper = LineDemapper(owners, _traces(owners))
    words = [word for frame in frames for word in frame_words(frame)]
    demapper.push_words(words, mfas=0)
    assert demapper.all_errors() == []
    for client, cm in enumerate(CM_VALUES):
        received = demapper.frames(client)
        assert received == sent[client][:len(received)]
        if cm >= 7600:
            assert len(received) >= 10
        else:
            assert received == []
        assert demapper.cm_history[client][0] == cm
        assert set(demapper.cm_history[client]) == {cm}


def test_first_multiframe_is_all_stuff(line):
    owners, _, frames = line
    for frame in frames[:80]:
        assert not frame[:, 16:3816].any()


def test_cm_zero_client_sends_only_stuff(line):
    owners, _, frames = line
    slot_owner = np.array(owners)[np.arange(15200) % 80]
    for frame in frames[80:]:
        assert not frame[:, 16:3816].ravel()[slot_owner == 0].any()


def test_line_words(line):
    _, _, frames = line
    words = frame_words(frames[5])
    assert len(words) == 956
    assert words[0][:14] == bytes(14)
    assert words[3 * 239][15] == 5
    assert words[238][8:] == bytes(8)


def test_jc_position(line):
    owners, _, frames = line
    for client in range(10):
        omfi = gmp.highest_slot(owners, client) - 1
        assert tuple(frames[omfi][0:3, 15]) == gmp.jc_bytes(CM_VALUES[client])
        assert not frames[omfi][0:3, 14].any()


def test_demapper_flags_bad_bytes(line):
    owners, _, frames = line
    slot_owner = np.array(owners)[np.arange(15200) % 80]
    bad = [frame.copy() for frame in frames[:82]]
    omfi = gmp.highest_slot(owners, 3) - 1
    bad[omfi][2, 15] ^= 0x01
    payload = bad[81][:, 16:3816].reshape(-1)
    payload[np.nonzero(slot_owner == 0)[0][0]] = 0x55
    bad[81][:, 16:3816] = payload.reshape(4, 3800)
    bad[81][3, 3820] = 0x01
    demapper = LineDemapper(owners, _traces(owners))
    for mfas, frame in enumerate(bad):
        demapper.push_frame(frame, mfas)
    errors = demapper.all_errors()
    assert "frame %d: JC CRC-8 of client 3" % omfi in errors
    assert "frame 81: stuff or unowned byte not zero" in errors
    assert "frame 81: fixed stuff not zero" in errors


def test_nominal_cm_sequence_through_boundaries():
    owners = [0] * 8 + [gmp.NO_OWNER] * 72
    sent, sources = _clients(owners, seed=9, count=400)
    mapper = LineMapper(owners, sources)
    demapper = LineDemapper(owners, _traces(owners))
    sequence = gmp.CmSequence()
    announced = []
    for mfas in range(3 * 80):
        if mfas % 80 == 0:
            announced.append(sequence.next())
            mapper.announce[0] = announced[-1]
        demapper.push_frame(mapper.frame(mfas), mfas)
    assert demapper.all_errors() == []
    assert demapper.cm_history[0] == announced == [14650, 14651, 14650]
    assert demapper.receivers[0].data_bytes == 8 * (14650 + 14651)
    received = demapper.frames(0)
    assert len(received) > 100
    assert received == sent[0][:len(received)]


def test_leaving_client_loses_nothing():
    owners = [0] * 8 + [gmp.NO_OWNER] * 72
    sent, sources = _clients(owners, seed=10, count=40)
    stream = sources[0].stream
    mapper = LineMapper(owners, sources, cm={0: 14650})
    demapper = LineDemapper(owners, _traces(owners), cm={0: 14650})
    for mfas in range(160):
        if mfas == 0:
            mapper.announce[0] = 0
            stream.start_enable = False
        demapper.push_frame(mapper.frame(mfas), mfas)
    assert demapper.all_errors() == []
    assert demapper.receivers[0].data_bytes == 8 * 14650
    received = demapper.frames(0)
    assert received == sent[0][:stream.frames_started]
