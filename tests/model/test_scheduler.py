# ===========================================================================
# test_scheduler.py : staging stays within 48 bytes and never runs dry
# ===========================================================================

import pytest

from model import gmp
from model import scheduler


@pytest.mark.parametrize("owners", [gmp.contiguous_map(), gmp.interleaved_map()],
                         ids=["contiguous", "interleaved"])
def test_full_request_rate(owners):
    result = scheduler.run(owners, {client: 14651 for client in range(10)}, frames=6)
    assert result["underflows"] == 0
    assert result["highest"] <= scheduler.STAGE_BYTES
    assert 0.03 < result["idle_share"] < 0.05


def test_underflow_is_seen_with_a_lower_threshold(monkeypatch):
    monkeypatch.setattr(scheduler, "THRESHOLD", 24)
    result = scheduler.run(gmp.interleaved_map(), {client: 14651 for client in range(10)}, frames=4)
    assert result["underflows"] > 0
