# ===========================================================================
# kgmp_model.py : line mapper, demapper and case generator
# ===========================================================================

import argparse
import os
import sys

import numpy as np

from . import gfp
from . import gmp
from . import odu2

# Client contexts of the design as built (NUM_CLIENTS)
DESIGN_CLIENTS = 8


FRAME_WORDS = gmp.ROWS * gmp.ROW_WORDS
LINE_COLUMNS = odu2.COLUMNS
PAYLOAD_COLUMNS = slice(16, 16 + gmp.ROW_PAYLOAD)


def frame_words(frame):
    """An OPU4 frame as the 956 16-byte words of line_data, in request order."""
    data = frame.tobytes()
    return [data[i:i + 16] for i in range(0, len(data), 16)]


def words_frame(words):
    return np.frombuffer(b"".join(words), dtype=np.uint8).reshape(gmp.ROWS, LINE_COLUMNS)


# ---------------------------------------------------------------------------
# Mapper
# ---------------------------------------------------------------------------

class LineMapper:
    """OPU4 frames from the clients' ODU2 byte streams.

    sources maps a client to an object whose take(count) returns the next
    bytes of its ODU2.  announce maps a client to the Cm sent in the current
    multiframe; it takes effect at the next multiframe boundary.
    """

    def __init__(self, owners, sources, cm=None):
        self.owners = list(owners)
        self.clients = gmp.check_map(self.owners)
        self.sources = sources
        self.psi = gmp.psi(self.owners)
        self.slot_owner = np.array(self.owners, dtype=np.uint8)[np.arange(gmp.PSERVER) % gmp.SLOTS]
        self.jc_frame = {gmp.highest_slot(self.owners, k) - 1: k for k in self.clients}
        self.cm = {k: 0 for k in self.clients}
        if cm:
            self.cm.update(cm)
        self.announce = dict(self.cm)
        self.omfi = 0

    def frame(self, mfas=0):
        frame = np.zeros((gmp.ROWS, LINE_COLUMNS), dtype=np.uint8)

        # Data and stuff
        payload = np.zeros(gmp.ROWS * gmp.ROW_PAYLOAD, dtype=np.uint8)
        for client in self.clients:
            mask = (self.slot_owner == client) & gmp.frame_data_mask(self.omfi, self.cm[client])
            count = int(mask.sum())
            if count:
                payload[mask] = np.frombuffer(self.sources[client].take(count), dtype=np.uint8)
        frame[:, PAYLOAD_COLUMNS] = payload.reshape(gmp.ROWS, gmp.ROW_PAYLOAD)

        # Justification control, PSI and OMFI
        client = self.jc_frame.get(self.omfi)
        if client is not None:
            frame[0:3, 15] = gmp.jc_bytes(self.announce[client])
        frame[3, 14] = self.psi[mfas % 256]
        frame[3, 15] = self.omfi

        self.omfi += 1
        if self.omfi == gmp.MULTIFRAME:
            self.omfi = 0
            self.cm.update(self.announce)
        return frame


# ---------------------------------------------------------------------------
# Demapper
# ---------------------------------------------------------------------------

class ClientReceiver:
    """ODU2 and GFP receive chain of one client."""

    def __init__(self, trail_trace=None):
        self.odu2 = odu2.Odu2Receiver(trail_trace)
        self.gfp = gfp.Delineator()
        self.data_bytes = 0

    def push(self, data):
        self.data_bytes += len(data)
        self.gfp.push(self.odu2.push(data))

    @property
    def frames(self):
        return self.gfp.frames

    @property
    def errors(self):
        return self.odu2.errors + self.gfp.errors


class LineDemapper:
    """Line words back to Ethernet frames, checking every byte that is not data."""

    def __init__(self, owners, trail_traces=None, cm=None):
        self.owners = list(owners)
        self.clients = gmp.check_map(self.owners)
        self.psi = gmp.psi(self.owners)
        self.slot_owner = np.array(self.owners, dtype=np.uint8)[np.arange(gmp.PSERVER) % gmp.SLOTS]
        self.jc_frame = {gmp.highest_slot(self.owners, k) - 1: k for k in self.clients}
        traces = trail_traces or {}
        self.receivers = {k: ClientReceiver(traces.get(k)) for k in self.clients}
        self.cm = {k: 0 for k in self.clients}
        if cm:
            self.cm.update(cm)
        self.announced = dict(self.cm)
        self.cm_history = {k: [] for k in self.clients}
        self.omfi = None
        self.count = 0
        self.errors = []

    def push_words(self, words, mfas=None):
        for start in range(0, len(words) - FRAME_WORDS + 1, FRAME_WORDS):
            self.push_frame(words_frame(words[start:start + FRAME_WORDS]), mfas)
            if mfas is not None:
                mfas = (mfas + 1) % 256

    def push_frame(self, frame, mfas=None):
        index = self.count
        omfi = int(frame[3, 15])
        if self.omfi is not None and omfi != (self.omfi + 1) % gmp.MULTIFRAME:
            self.errors.append("frame %d: OMFI %d after %d" % (index, omfi, self.omfi))
        if omfi == 0 and self.omfi is not None:
            self.cm.update(self.announced)
        self.omfi = omfi
        expected = np.zeros((gmp.ROWS, 16), dtype=np.uint8)

        # Justification control
        client = self.jc_frame.get(omfi)
        if client is not None:
            cm = gmp.jc_decode(*(int(value) for value in frame[0:3, 15]))
            if cm is None:
                self.errors.append("frame %d: JC CRC-8 of client %d" % (index, client))
            else:
                self.announced[client] = cm
                self.cm_history[client].append(cm)
            expected[0:3, 15] = frame[0:3, 15]

        # Overhead columns
        expected[3, 14] = frame[3, 14] if mfas is None else self.psi[mfas]
        expected[3, 15] = omfi
        for row, column in zip(*np.nonzero(frame[:, :16] != expected)):
            self.errors.append("frame %d: row %d column %d is %02X"
                               % (index, row + 1, column + 1, frame[row, column]))
        if frame[:, 16 + gmp.ROW_PAYLOAD:].any():
            self.errors.append("frame %d: fixed stuff not zero" % index)

        # Data bytes per client, stuff and unowned bytes zero
        payload = frame[:, PAYLOAD_COLUMNS].ravel()
        data = np.zeros(gmp.PSERVER, dtype=bool)
        for client in self.clients:
            mask = (self.slot_owner == client) & gmp.frame_data_mask(omfi, self.cm[client])
            data |= mask
            if mask.any():
                self.receivers[client].push(payload[mask].tobytes())
        if payload[~data].any():
            self.errors.append("frame %d: stuff or unowned byte not zero" % index)
        self.count += 1

    def frames(self, client):
        return self.receivers[client].frames

    def all_errors(self):
        errors = list(self.errors)
        for client, receiver in self.receivers.items():
            errors += ["client %d: %s" % (client, text) for text in receiver.errors]
        return errors


# ---------------------------------------------------------------------------
# Cases for the testbench
# ---------------------------------------------------------------------------

GENERATOR = "python3 -m model.kgmp_model cases"


def _hex_file(name, purpose, width, values):
    digits = (width + 3) // 4
    lines = ["// Generated by model/kgmp_model.py (%s); do not edit." % GENERATOR,
             "// %s" % purpose]
    lines += ["%0*X" % (digits, value) for value in values]
    return name, "\n".join(lines) + "\n"


def case_files():
    files = []

    headers = [int.from_bytes(gfp.core_header(pli), "big") for pli in range(gfp.MAX_FRAME + 5)]
    files.append(_hex_file(
        "gfp_core_header.hex",
        "Core header as sent (after the B6AB31E0 XOR), one line per PLI from 0 to 2,004.",
        32, headers))

    values = []
    for cm in gmp.CmSequence().take(gmp.CM_DENOMINATOR):
        jc1, jc2, jc3 = gmp.jc_bytes(cm)
        values.append((cm << 24) | (jc1 << 16) | (jc2 << 8) | jc3)
    files.append(_hex_file(
        "gmp_cm_sequence.hex",
        "Cm of the first 237 nonzero announcements after a context clear: "
        "{Cm[15:0], JC1, JC2, JC3}.",
        40, values))

    slots = gmp.slot_table().reshape(FRAME_WORDS, gmp.LANES)
    files.append(_hex_file(
        "opu4_lane_slot.hex",
        "Tributary slot of lanes 0 to 15 (lane 0 in the top byte) of each of the 956 "
        "words of an OPU4 frame; 0 for overhead and fixed stuff.",
        128, [int.from_bytes(bytes(row.tolist()), "big") for row in slots]))

    maps = (("contiguous", gmp.contiguous_map(DESIGN_CLIENTS)),
            ("interleaved", gmp.interleaved_map(DESIGN_CLIENTS)))
    for name, owners in maps:
        files.append(_hex_file(
            "tsmap_%s.hex" % name,
            "TSMAP0 to TSMAP9 register values of the %s slot map of %d clients." % (name, DESIGN_CLIENTS),
            32, gmp.tsmap_registers(owners)))
        files.append(_hex_file(
            "opu4_psi_%s.hex" % name,
            "OPU4 PSI bytes 0 to 255 (indexed by MFAS) of the %s slot map." % name,
            8, gmp.psi(owners)))
    return files


def write_cases(directory, check=False):
    stale = []
    for name, text in case_files():
        path = os.path.join(directory, name)
        if check:
            try:
                with open(path) as handle:
                    if handle.read() != text:
                        stale.append(name)
            except FileNotFoundError:
                stale.append(name)
            continue
        with open(path, "w") as handle:
            handle.write(text)
    return stale


def read_capture(path):
    """Line words from a capture file, one 32-digit hex word per line."""
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(bytes.fromhex(line.rjust(32, "0")))
    return words


SLOT_MAPS = {"contiguous": gmp.contiguous_map, "interleaved": gmp.interleaved_map}


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.kgmp_model")
    commands = parser.add_subparsers(dest="command", required=True)

    cases = commands.add_parser("cases", help="write the generated vector files")
    cases.add_argument("--out", default=os.path.join("tests", "cases"))
    cases.add_argument("--check", action="store_true", help="fail if a file differs")

    demap = commands.add_parser("demap", help="demap a capture of line_data words")
    demap.add_argument("capture")
    demap.add_argument("--map", choices=sorted(SLOT_MAPS), default="contiguous")
    demap.add_argument("--clients", type=int, default=DESIGN_CLIENTS)
    demap.add_argument("--mfas", type=int, help="MFAS of the first frame, to check PSI")

    args = parser.parse_args(argv)

    if args.command == "cases":
        stale = write_cases(args.out, args.check)
        for name in stale:
            print("stale: %s" % name)
        return 1 if stale else 0

    owners = SLOT_MAPS[args.map](args.clients)
    demapper = LineDemapper(owners)
    words = read_capture(args.capture)
    if len(words) < FRAME_WORDS:
        print("error: capture holds %d words, less than one frame" % len(words))
        return 1
    demapper.push_words(words, args.mfas)
    for client in demapper.clients:
        receiver = demapper.receivers[client]
        print("client %2d  data bytes %8d  frames %6d  idle frames %7d"
              % (client, receiver.data_bytes, len(receiver.frames), receiver.gfp.idle_frames))
    errors = demapper.all_errors()
    for text in errors:
        print("error: %s" % text)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
