# ===========================================================================
# scheduler.py : staging levels under the pick rule
# ===========================================================================

import numpy as np

from . import gmp

STAGE_BYTES = 48
THRESHOLD = 32
WORD_BYTES = 16
PICK_TO_STAGE = 7


def demand(owners, cms, frames):
    """Data bytes that each client takes from staging in each requested word."""
    clients = gmp.check_map(owners)
    plans = gmp.plan_multiframe(owners, cms)
    rows = []
    for index in range(frames):
        plan = plans[index % gmp.MULTIFRAME].reshape(-1, gmp.LANES)
        rows.append(np.stack([(plan == client).sum(axis=1) for client in clients], axis=1))
    return clients, np.concatenate(rows).tolist()


def run(owners, cms, frames=10):
    """Staging of every client with the framer requesting every cycle.

    Every client starts full and in RUN.  Each cycle the eligible client with
    the fewest staged plus in-flight bytes is picked; its 16 bytes arrive
    PICK_TO_STAGE cycles later, after that cycle's demand has been taken.
    Returns the lowest and highest level seen, the underflow count and the
    share of cycles without a pick.
    """
    clients, words = demand(owners, cms, frames)
    level = [STAGE_BYTES] * len(clients)
    in_flight = [0] * len(clients)
    last_pick = [-PICK_TO_STAGE - 1] * len(clients)
    arriving = {}
    lowest = STAGE_BYTES
    highest = 0
    underflows = 0
    bubbles = 0

    for cycle, taken in enumerate(words):

        # Pick
        best = None
        for index in range(len(clients)):
            if cycle - last_pick[index] <= PICK_TO_STAGE:
                continue
            pending = level[index] + WORD_BYTES * in_flight[index]
            if pending <= THRESHOLD and (best is None or pending < best[0]):
                best = (pending, index)
        if best is None:
            bubbles += 1
        else:
            index = best[1]
            arriving[cycle + PICK_TO_STAGE] = index
            last_pick[index] = cycle
            in_flight[index] += 1

        # Demand, then the word picked seven cycles ago
        for index, count in enumerate(taken):
            if level[index] < count:
                underflows += 1
            level[index] -= count
            lowest = min(lowest, level[index])
        index = arriving.pop(cycle, None)
        if index is not None:
            level[index] += WORD_BYTES
            in_flight[index] -= 1
            highest = max(highest, level[index])

    return {"lowest": lowest, "highest": highest, "underflows": underflows,
            "idle_share": bubbles / len(words)}
