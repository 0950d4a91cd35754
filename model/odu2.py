# ===========================================================================
# odu2.py : ODU2 frames of one client, built and checked
# ===========================================================================

import numpy as np

ROWS = 4
COLUMNS = 3824
ROW_WORDS = 239
WORD_BYTES = 16
FRAME_BYTES = ROWS * COLUMNS
PAYLOAD_ROW_BYTES = COLUMNS - 16
FAS = bytes((0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28))
PM_STATUS = 0x01
PSI_GFP = 0x05


def bip8(frame):
    """BIP-8 over columns 15 to 3,824 of all four rows."""
    return int(np.bitwise_xor.reduce(frame[:, 14:].ravel()))


class Odu2Builder:
    """ODU2 of one client, filled from its GFP stream (a ClientStream)."""

    def __init__(self, stream, trail_trace=bytes(64)):
        self.stream = stream
        self.trail_trace = bytes(trail_trace).ljust(64, b"\0")
        self.count = 0
        self.sent_bip = [0, 0]
        self.pending = bytearray()

    def frame(self):
        mfas = self.count % 256
        frame = np.zeros((ROWS, COLUMNS), dtype=np.uint8)

        # Overhead
        frame[0, 0:6] = list(FAS)
        frame[0, 6] = mfas
        frame[2, 9] = self.trail_trace[mfas % 64]
        frame[2, 10] = self.sent_bip[0]
        frame[2, 11] = PM_STATUS
        frame[3, 14] = PSI_GFP if mfas == 0 else 0

        # GFP stream, 238 words a row
        for row in range(ROWS):
            words = self.stream.take_words(ROW_WORDS - 1)
            frame[row, 16:] = np.frombuffer(words, dtype=np.uint8)

        self.sent_bip = [self.sent_bip[1], bip8(frame)]
        self.count += 1
        return frame

    def take(self, count):
        """Next count bytes of the ODU2 byte stream."""
        while len(self.pending) < count:
            self.pending += self.frame().tobytes()
        out = bytes(self.pending[:count])
        del self.pending[:count]
        return out

    def words(self, frames=1):
        """The frames as 16-byte words, 239 a row, as the frame builder sends them."""
        data = b"".join(self.frame().tobytes() for _ in range(frames))
        return [data[i:i + WORD_BYTES] for i in range(0, len(data), WORD_BYTES)]


class Odu2Receiver:
    """Finds ODU2 frames in a byte stream, checks overhead, returns GFP bytes."""

    def __init__(self, trail_trace=None):
        self.trail_trace = trail_trace
        self.data = bytearray()
        self.aligned = False
        self.count = 0
        self.mfas = 0
        self.bip = []
        self.errors = []

    def push(self, data):
        self.data += data
        return self._frames()

    def _frames(self):
        payload = bytearray()
        if not self.aligned:
            found = self.data.find(FAS)
            if found < 0:
                del self.data[:max(0, len(self.data) - len(FAS) + 1)]
                return bytes(payload)
            del self.data[:found]
            self.aligned = True
        while len(self.data) >= FRAME_BYTES:
            raw = bytes(self.data[:FRAME_BYTES])
            del self.data[:FRAME_BYTES]
            frame = np.frombuffer(raw, dtype=np.uint8).reshape(ROWS, COLUMNS)
            self._check(frame)
            payload += frame[:, 16:].tobytes()
        return bytes(payload)

    def _check(self, frame):
        index = self.count
        mfas = int(frame[0, 6])
        if index and mfas != (self.mfas + 1) % 256:
            self.errors.append("frame %d: MFAS %d after %d" % (index, mfas, self.mfas))
        self.mfas = mfas

        expected = np.zeros((ROWS, 16), dtype=np.uint8)
        expected[0, 0:6] = list(FAS)
        expected[0, 6] = mfas
        expected[2, 9] = frame[2, 9] if self.trail_trace is None else self.trail_trace[mfas % 64]
        expected[2, 10] = self.bip[-2] if len(self.bip) >= 2 else 0
        expected[2, 11] = PM_STATUS
        expected[3, 14] = PSI_GFP if mfas == 0 else 0
        for row, column in zip(*np.nonzero(frame[:, :16] != expected)):
            self.errors.append("frame %d: row %d column %d is %02X, expected %02X"
                               % (index, row + 1, column + 1, frame[row, column], expected[row, column]))

        self.bip.append(bip8(frame))
        self.count += 1
