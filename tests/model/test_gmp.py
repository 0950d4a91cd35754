# ===========================================================================
# test_gmp.py : OPU4 slots, sigma-delta rule, Cm and JC bytes
# ===========================================================================

from fractions import Fraction

import numpy as np
import pytest

from model import gmp


# ---------------------------------------------------------------------------
# Tributary slots
# ---------------------------------------------------------------------------

def test_slot_positions():
    assert gmp.lane_slot(1, 1, 0) == 1
    assert gmp.lane_slot(1, 1, 15) == 16
    assert gmp.lane_slot(1, 5, 15) == 80
    assert gmp.lane_slot(2, 1, 0) == 41
    assert gmp.lane_slot(3, 1, 0) == 1
    assert gmp.lane_slot(4, 1, 0) == 41
    assert gmp.lane_slot(1, 238, 7) == 40
    assert gmp.lane_slot(1, 238, 8) == 0
    assert all(gmp.lane_slot(row, 0, lane) == 0 for row in range(1, 5) for lane in range(16))


def test_each_slot_has_190_bytes_a_frame():
    counts = np.bincount(gmp.slot_table().ravel(), minlength=81)
    assert counts[0] == 4 * 16 + 4 * 8
    assert (counts[1:] == 190).all()


@pytest.mark.parametrize("owners", [gmp.contiguous_map(), gmp.interleaved_map()])
def test_any_five_payload_words_hold_eight_bytes_per_client(owners):
    slots = gmp.slot_table()[:, 1:, :].reshape(-1)
    slots = slots[slots > 0]
    owner = np.array(owners)[slots - 1]
    for start in range(0, len(owner) - 80, 16):
        window = owner[start:start + 80]
        assert (np.bincount(window, minlength=10)[:10] == 8).all()


def test_maps():
    contiguous = gmp.contiguous_map()
    interleaved = gmp.interleaved_map()
    assert contiguous[0:8] == [0] * 8 and contiguous[72:80] == [9] * 8
    assert [slot + 1 for slot, owner in enumerate(interleaved) if owner == 3] == \
        [4, 14, 24, 34, 44, 54, 64, 74]
    assert gmp.tsmap_registers(contiguous)[1] == 0x11111111
    assert gmp.tsmap_registers(interleaved)[0] == 0x76543210
    assert gmp.tsmap_registers(interleaved)[1] == 0x54321098
    with pytest.raises(ValueError):
        gmp.check_map([0] * 9 + [gmp.NO_OWNER] * 71)


def test_psi_bytes():
    table = gmp.psi(gmp.contiguous_map(8))
    assert table[0] == 0x21 and table[1] == 0
    assert table[2] == 0x80 and table[9] == 0x80 and table[10] == 0x81
    assert table[65] == 0x87 and table[66] == 0
    assert not any(table[66:])


# ---------------------------------------------------------------------------
# Sigma-delta rule
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("cm", [0, 1, 7600, 14650, 14651, 15199, 15200])
def test_data_entities_per_multiframe_equal_cm(cm):
    total = sum(int(gmp.frame_data_mask(omfi, cm)[::80].sum()) for omfi in range(80))
    assert total == cm
    assert sum(gmp.entity_is_data(e, cm) for e in range(1, 15201)) == cm


def test_accumulator_agrees_with_closed_form():
    owners = gmp.interleaved_map()
    cms = [0, 1, 14650, 14651, 15199, 7600, 15200, 3, 12345, 100]
    plans = gmp.plan_multiframe(owners, dict(enumerate(cms)))
    slot_owner = np.array(owners)[np.arange(15200) % 80]
    for omfi in range(0, 80, 7):
        expected = np.full((4, 239, 16), gmp.NO_OWNER, dtype=np.uint8)
        for client, cm in enumerate(cms):
            index = np.nonzero(gmp.frame_data_mask(omfi, cm) & (slot_owner == client))[0]
            row, column = index // 3800, index % 3800
            expected[row, column // 16 + 1, column % 16] = client
        assert (plans[omfi] == expected).all()


def test_accumulator_counts():
    accumulator = gmp.Accumulator()
    accumulator.boundary(14650)
    assert sum(accumulator.entity() for _ in range(15200)) == 14650
    assert accumulator.value == 0


# ---------------------------------------------------------------------------
# JC bytes and Cm
# ---------------------------------------------------------------------------

def _crc8_by_division(message):
    # Remainder of message x^8 divided by x^8 + x^3 + x^2 + 1.
    value = int.from_bytes(bytes(message), "big") << 8
    generator = 0b100001101
    for shift in range(value.bit_length() - 9, -1, -1):
        if value >> (shift + 8) & 1:
            value ^= generator << shift
    return value


@pytest.mark.parametrize("cm", [0, 1, 14650, 14651, 15200, 0x3FFF])
def test_jc_bytes(cm):
    jc1, jc2, jc3 = gmp.jc_bytes(cm)
    assert jc1 == cm >> 6
    assert jc2 == (cm & 0x3F) << 2
    assert jc3 == _crc8_by_division((jc1, jc2))
    assert gmp.jc_decode(jc1, jc2, jc3) == cm
    assert gmp.jc_decode(jc1, jc2 ^ 0x04, jc3) is None


def test_jc_bytes_of_nominal_values():
    assert gmp.jc_bytes(14650)[:2] == (0xE4, 0xE8)
    assert gmp.jc_bytes(14651)[:2] == (0xE4, 0xEC)


def test_nominal_cm_from_rates():
    odu2_rate = Fraction(239, 237) * 9953280
    odu4_rate = Fraction(239, 227) * 99532800
    eight_slots = 8 * Fraction(190, 4 * 3824) * odu4_rate
    assert 15200 * odu2_rate / eight_slots == Fraction(3472192, 237)
    assert gmp.CM_NOMINAL == Fraction(3472192, 237)


def test_cm_sequence_mean():
    values = gmp.CmSequence().take(237)
    assert set(values) == {14650, 14651}
    assert Fraction(sum(values), 237) == Fraction(3472192, 237)
    assert values[:3] == [14650, 14651, 14650]


def test_cm_sequence_repeats_every_237():
    sequence = gmp.CmSequence()
    first = sequence.take(237)
    assert sequence.fraction == 0
    assert sequence.take(237) == first
    for start in range(237):
        window = (first * 2)[start:start + 237]
        assert sum(window) == 3472192
