# ===========================================================================
# gmp.py : OPU4 tributary slots, GMP rule, Cm and JC bytes
# ===========================================================================

from fractions import Fraction

import numpy as np

ROWS = 4
ROW_WORDS = 239
LANES = 16
SLOTS = 80
SLOTS_PER_CLIENT = 8
ROW_PAYLOAD = 3800
PSERVER = 15200
ENTITY_BYTES = 8
MULTIFRAME = 80
ENTITIES_PER_FRAME = ROWS * ROW_PAYLOAD // SLOTS
NO_OWNER = 0xF

CM_BASE = 14650
CM_NUMERATOR = 142
CM_DENOMINATOR = 237
CM_NOMINAL = Fraction(CM_BASE * CM_DENOMINATOR + CM_NUMERATOR, CM_DENOMINATOR)

PSI_MULTIPLEX = 0x21


# ---------------------------------------------------------------------------
# Slot of every lane
# ---------------------------------------------------------------------------

def payload_index(row, word, lane):
    """Byte number j (0 to 15,199) in the frame, or None outside columns 17 to 3,816."""
    if word == 0:
        return None
    column = 16 * (word - 1) + lane
    if column >= ROW_PAYLOAD:
        return None
    return (row - 1) * ROW_PAYLOAD + column


def lane_slot(row, word, lane):
    """Tributary slot (1 to 80) of a lane, or 0 for overhead and fixed stuff."""
    index = payload_index(row, word, lane)
    return 0 if index is None else index % SLOTS + 1


def slot_table():
    """Slot of each lane of each word of a frame, shape (4, 239, 16)."""
    table = np.zeros((ROWS, ROW_WORDS, LANES), dtype=np.uint8)
    for row in range(1, ROWS + 1):
        for word in range(ROW_WORDS):
            for lane in range(LANES):
                table[row - 1, word, lane] = lane_slot(row, word, lane)
    return table


# ---------------------------------------------------------------------------
# Tributary slot maps
# ---------------------------------------------------------------------------

def contiguous_map(clients=10):
    owners = [NO_OWNER] * SLOTS
    for client in range(clients):
        for slot in range(8 * client, 8 * client + 8):
            owners[slot] = client
    return owners


def interleaved_map(clients=10):
    owners = [NO_OWNER] * SLOTS
    for client in range(clients):
        for slot in range(client, SLOTS, 10):
            owners[slot] = client
    return owners


def check_map(owners):
    counts = {}
    for owner in owners:
        if owner != NO_OWNER:
            counts[owner] = counts.get(owner, 0) + 1
    bad = {client: count for client, count in counts.items() if count != SLOTS_PER_CLIENT}
    if bad:
        raise ValueError("clients without exactly 8 slots: %s" % bad)
    return sorted(counts)


def tsmap_registers(owners):
    """TSMAP0 to TSMAP9 register values, slot 8i + 1 in bits 3 to 0 of TSMAPi."""
    values = []
    for index in range(SLOTS // 8):
        value = 0
        for nibble in range(8):
            value |= (owners[8 * index + nibble] & 0xF) << (4 * nibble)
        values.append(value)
    return values


def highest_slot(owners, client):
    return max(slot + 1 for slot, owner in enumerate(owners) if owner == client)


def psi(owners):
    """The 256 PSI bytes of the OPU4, indexed by MFAS."""
    table = bytearray(256)
    table[0] = PSI_MULTIPLEX
    for slot, owner in enumerate(owners):
        table[2 + slot] = 0x80 | owner if owner != NO_OWNER else 0
    return bytes(table)


# ---------------------------------------------------------------------------
# Sigma-delta rule
# ---------------------------------------------------------------------------

def entity_is_data(entity, cm):
    """Entity 1 to 15,200 of a multiframe carries data."""
    return (entity * cm) % PSERVER < cm


def frame_entities(omfi):
    """Entity number of every payload byte j of the frame with this OMFI."""
    return omfi * ENTITIES_PER_FRAME + np.arange(ROWS * ROW_PAYLOAD) // SLOTS + 1


def frame_data_mask(omfi, cm):
    """True for every byte j whose entity carries data at this Cm."""
    return (frame_entities(omfi) * cm) % PSERVER < cm


class Accumulator:
    """Incremental form: add Cm as each entity starts; data when the sum wraps."""

    def __init__(self, cm=0):
        self.cm = cm
        self.value = 0
        self.data = False

    def boundary(self, cm):
        self.cm = cm
        self.value = 0

    def entity(self):
        total = self.value + self.cm
        self.data = total >= PSERVER
        self.value = total - PSERVER if self.data else total
        return self.data


def plan_multiframe(owners, cms):
    """Lane plan of one multiframe in request order, the way the GMP engine walks it.

    Returns, for each frame, a (4, 239, 16) array holding the owning client of
    every data lane and NO_OWNER for every other lane.
    """
    accumulators = {client: Accumulator() for client in set(owners) if client != NO_OWNER}
    for client, accumulator in accumulators.items():
        accumulator.boundary(cms[client])
    first_slot = {client: min(slot for slot, owner in enumerate(owners) if owner == client)
                  for client in accumulators}
    lane_slots = [slot for slot in slot_table().ravel().tolist()]
    frames = []
    for _ in range(MULTIFRAME):
        plan = []
        for slot in lane_slots:
            client = owners[slot - 1] if slot else NO_OWNER
            if client == NO_OWNER:
                plan.append(NO_OWNER)
                continue
            accumulator = accumulators[client]
            if slot - 1 == first_slot[client]:
                accumulator.entity()
            plan.append(client if accumulator.data else NO_OWNER)
        frames.append(np.array(plan, dtype=np.uint8).reshape(ROWS, ROW_WORDS, LANES))
    return frames


# ---------------------------------------------------------------------------
# Cm and justification control
# ---------------------------------------------------------------------------

def crc8(data, crc=0):
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 0x80:
                crc = ((crc << 1) ^ 0x0D) & 0xFF
            else:
                crc = (crc << 1) & 0xFF
    return crc


def jc_bytes(cm):
    """JC1, JC2 and JC3 for a Cm, with II and DI zero."""
    jc1 = (cm >> 6) & 0xFF
    jc2 = (cm & 0x3F) << 2
    return jc1, jc2, crc8((jc1, jc2))


def jc_decode(jc1, jc2, jc3):
    """Cm from the JC bytes, or None when the CRC-8 fails."""
    if crc8((jc1, jc2)) != jc3:
        return None
    return (jc1 << 6) | (jc2 >> 2)


class CmSequence:
    """Integer Cm of each announcement from the 142/237 fractional accumulator."""

    def __init__(self):
        self.fraction = 0

    def next(self):
        self.fraction += CM_NUMERATOR
        if self.fraction >= CM_DENOMINATOR:
            self.fraction -= CM_DENOMINATOR
            return CM_BASE + 1
        return CM_BASE

    def take(self, count):
        return [self.next() for _ in range(count)]
