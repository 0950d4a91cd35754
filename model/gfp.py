# ===========================================================================
# gfp.py : GFP-F headers, scrambler and client streams
# ===========================================================================

from collections import deque

CORE_HEADER_XOR = bytes((0xB6, 0xAB, 0x31, 0xE0))
IDLE_FRAME = CORE_HEADER_XOR
ETHERNET_TYPE = bytes((0x00, 0x01))
HEADER_BYTES = 8
MIN_FRAME = 64
MAX_FRAME = 2000
WORD_BYTES = 16
HAND_BYTES = 24

SCRAMBLER_BITS = 43
SCRAMBLER_MASK = (1 << SCRAMBLER_BITS) - 1


# ---------------------------------------------------------------------------
# HEC and headers
# ---------------------------------------------------------------------------

def crc16(data, crc=0):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ 0x1021) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc


def core_header(pli, scrambled=True):
    field = pli.to_bytes(2, "big")
    header = field + crc16(field).to_bytes(2, "big")
    if scrambled:
        header = bytes(a ^ b for a, b in zip(header, CORE_HEADER_XOR))
    return header


def payload_header():
    return ETHERNET_TYPE + crc16(ETHERNET_TYPE).to_bytes(2, "big")


# ---------------------------------------------------------------------------
# x^43 + 1 self-synchronous scrambler
# ---------------------------------------------------------------------------

# The state is the last 43 scrambled bits, oldest bit in bit 42.

def scramble_serial(data, state=0):
    out = bytearray()
    for byte in data:
        value = 0
        for bit in range(7, -1, -1):
            scrambled = ((byte >> bit) & 1) ^ ((state >> 42) & 1)
            state = ((state << 1) | scrambled) & SCRAMBLER_MASK
            value = (value << 1) | scrambled
        out.append(value)
    return bytes(out), state


def descramble_serial(data, state=0):
    out = bytearray()
    for byte in data:
        value = 0
        for bit in range(7, -1, -1):
            received = (byte >> bit) & 1
            value = (value << 1) | (received ^ ((state >> 42) & 1))
            state = ((state << 1) | received) & SCRAMBLER_MASK
        out.append(value)
    return bytes(out), state


def scramble_step(chunk, state):
    """Scramble up to 16 bytes at once, as the encapsulator does per word."""
    width = 8 * len(chunk)
    mask = (1 << width) - 1
    seed = int.from_bytes(chunk, "big") ^ (((state << width) >> SCRAMBLER_BITS) & mask)
    value = seed ^ (seed >> SCRAMBLER_BITS) ^ (seed >> (2 * SCRAMBLER_BITS))
    state = ((state << width) | value) & SCRAMBLER_MASK
    return value.to_bytes(len(chunk), "big"), state


def descramble_step(chunk, state):
    width = 8 * len(chunk)
    mask = (1 << width) - 1
    received = int.from_bytes(chunk, "big")
    history = ((state << width) | received) >> SCRAMBLER_BITS
    value = (received ^ history) & mask
    state = ((state << width) | received) & SCRAMBLER_MASK
    return value.to_bytes(len(chunk), "big"), state


def scramble(data, state=0):
    out = bytearray()
    for index in range(0, len(data), WORD_BYTES):
        chunk, state = scramble_step(data[index:index + WORD_BYTES], state)
        out += chunk
    return bytes(out), state


def descramble(data, state=0):
    out = bytearray()
    for index in range(0, len(data), WORD_BYTES):
        chunk, state = descramble_step(data[index:index + WORD_BYTES], state)
        out += chunk
    return bytes(out), state


# ---------------------------------------------------------------------------
# Client data frame
# ---------------------------------------------------------------------------

def client_frame(payload, state=0):
    """GFP client data frame of one Ethernet frame; returns bytes and scrambler state."""
    area, state = scramble(payload_header() + bytes(payload), state)
    return core_header(len(payload) + 4) + area, state


def buffer_words(length):
    return (length + WORD_BYTES - 1) // WORD_BYTES


# ---------------------------------------------------------------------------
# Encapsulator of one client
# ---------------------------------------------------------------------------

class _Context:
    """Counts of one client context: what is read, what is sent."""

    def __init__(self):
        self.position = None
        self.read_words = [0, 0]
        self.hand = 0
        self.idle_left = 0

    def copy(self):
        other = _Context()
        other.position = self.position
        other.read_words = list(self.read_words)
        other.hand = self.hand
        other.idle_left = self.idle_left
        return other


class ClientStream:
    """GFP-F stream of one client, one 16-byte ODU2 payload word per pick.

    With one_read=True the context follows the encapsulator: it reads at most
    one packet-buffer word per pick, holds at most 24 frame bytes, knows the
    descriptors of the current and the next frame only, and starts a frame
    only when the frame can then be sent whole without a second read in any
    pick.  Otherwise frames follow each other back to back.
    """

    def __init__(self, one_read=True):
        self.one_read = one_read
        self.start_enable = True
        self.lengths = deque()
        self.payloads = deque()
        self.state = 0
        self.context = _Context()
        self.current = None
        self.reads = 0
        self.picks = 0
        self.frames_started = 0
        self.idle_frames = 0

    def push(self, payload):
        payload = bytes(payload)
        if not MIN_FRAME <= len(payload) <= MAX_FRAME:
            raise ValueError("frame length %d outside 64 to 2000" % len(payload))
        self.lengths.append(len(payload))
        self.payloads.append(payload)

    def pending(self):
        return len(self.lengths)

    # Count model, shared by the stream and its look-ahead

    def _read(self, context, lengths):
        if not self.one_read:
            return False
        for slot in range(min(2, len(lengths))):
            words = buffer_words(lengths[slot])
            if context.read_words[slot] < words:
                size = min(WORD_BYTES, lengths[slot] - WORD_BYTES * context.read_words[slot])
                if context.hand + size > HAND_BYTES:
                    return False
                context.read_words[slot] += 1
                context.hand += size
                return True
        return False

    def _available(self, context, lengths):
        if not self.one_read:
            return lengths[0]
        return min(lengths[0], WORD_BYTES * context.read_words[0])

    def _fill(self, context, lengths, space, may_start, segments):
        """Send space bytes from what is in hand; False on a payload underrun."""
        while space:
            if context.idle_left:
                count = min(space, context.idle_left)
                segments.append(("idle", 4 - context.idle_left, count))
                context.idle_left -= count
                space -= count
                continue

            if context.position is None:
                if lengths and may_start(context, lengths, space):
                    context.position = 0
                    segments.append(("start", 0, 0))
                else:
                    context.idle_left = 4
                    segments.append(("new_idle", 0, 0))
                continue

            end = lengths[0] + HEADER_BYTES
            limit = HEADER_BYTES + self._available(context, lengths)
            count = min(space, min(end, limit) - context.position)
            if count <= 0:
                return False
            sent_before = max(0, context.position - HEADER_BYTES)
            segments.append(("frame", context.position, count))
            context.position += count
            space -= count
            if self.one_read:
                context.hand -= max(0, context.position - HEADER_BYTES) - sent_before
            if context.position == end:
                context.position = None
                lengths.popleft()
                context.read_words = [context.read_words[1], 0]
        return True

    def _pick(self, context, lengths, may_start, segments):
        read = self._read(context, lengths)
        return read, self._fill(context, lengths, WORD_BYTES, may_start, segments)

    def _may_start(self, context, lengths, space):
        if not self.start_enable:
            return False
        if not self.one_read:
            return True

        # Look ahead until the frame is sent, with no further frame started.
        trial = context.copy()
        trial.position = 0
        head = deque(list(lengths)[:2])
        segments = []
        never = lambda *_: False
        if not self._fill(trial, head, space, never, segments):
            return False
        while trial.position is not None:
            segments.clear()
            if not self._pick(trial, head, never, segments)[1]:
                return False
        return True

    # Bytes

    def word(self):
        segments = []
        lengths = self.lengths
        read, ok = self._pick(self.context, lengths, self._may_start, segments)
        if not ok:
            raise RuntimeError("payload underrun in pick %d" % self.picks)
        self.picks += 1
        self.reads += int(read)
        out = bytearray()
        for kind, offset, count in segments:
            if kind == "new_idle":
                self.idle_frames += 1
            elif kind == "idle":
                out += IDLE_FRAME[offset:offset + count]
            elif kind == "start":
                self.current, self.state = client_frame(self.payloads[0], self.state)
                self.frames_started += 1
            else:
                out += self.current[offset:offset + count]
                if offset + count == len(self.current):
                    self.payloads.popleft()
        return bytes(out)

    def take_words(self, count):
        return b"".join(self.word() for _ in range(count))


# ---------------------------------------------------------------------------
# Delineation
# ---------------------------------------------------------------------------

class Delineator:
    """Receiver of one GFP-F stream: header hunt, descrambling, frame checks."""

    def __init__(self, state=0, hunt=False):
        self.data = bytearray()
        self.offset = 0
        self.state = state
        self.synchronized = not hunt
        self.frames = []
        self.idle_frames = 0
        self.errors = []

    def push(self, data):
        self.data += data
        self._parse()

    def _header(self, at):
        raw = bytes(a ^ b for a, b in zip(self.data[at:at + 4], CORE_HEADER_XOR))
        pli = int.from_bytes(raw[:2], "big")
        return pli, crc16(raw[:2]) == int.from_bytes(raw[2:], "big")

    def _hunt(self):
        while self.offset + 4 <= len(self.data):
            pli, good = self._header(self.offset)
            if good and (pli == 0 or pli >= 4):
                following = self.offset + 4 + pli
                if following + 4 > len(self.data):
                    return False
                if self._header(following)[1]:
                    self.synchronized = True
                    return True
            self.offset += 1
        return False

    def _parse(self):
        while True:
            if not self.synchronized and not self._hunt():
                return
            if self.offset + 4 > len(self.data):
                return
            pli, good = self._header(self.offset)
            if not good:
                self.errors.append("cHEC error at stream byte %d" % self.offset)
                self.synchronized = False
                continue
            if pli == 0:
                self.idle_frames += 1
                self.offset += 4
                continue
            end = self.offset + 4 + pli
            if end > len(self.data):
                return
            area, self.state = descramble(bytes(self.data[self.offset + 4:end]), self.state)
            if pli < 4 or area[:4] != payload_header():
                self.errors.append("payload header error at stream byte %d" % self.offset)
            else:
                self.frames.append(area[4:])
            self.offset = end
            if self.offset > 1 << 16:
                del self.data[:self.offset]
                self.offset = 0
