import pytest

from rpr_model.fairness import FULL_RATE, Fairness
from rpr_model.queues import SecondaryQueue
from rpr_model.rates import RATE_WIDTHS, full_fraction, unreserved_fraction


def queue_at(depth):
    stq = SecondaryQueue()
    stq.depth = depth
    return stq


@pytest.mark.parametrize("width", RATE_WIDTHS)
def test_aging_follows_a_steady_add_rate(width):
    fairness = Fairness(width, age_interval=1000)
    empty = queue_at(0)
    for _ in range(2000):
        fairness.count(added_bytes=250)
        fairness.age(empty)
    expected = 0x4000 << (width - 16)
    assert abs(fairness.add_rate - expected) <= 1 << 8
    assert abs(fairness.lp_add_rate - expected) <= 1 << 8
    assert fairness.fits()


@pytest.mark.parametrize("width", RATE_WIDTHS)
def test_unreserved_and_reservation_make_the_full_line(width):
    for rate_a0 in (0, 1, 0x1000_0000, 0x5555_5555, 0xFFFF_FFFF):
        unreserved = unreserved_fraction(rate_a0, width)
        assert 0 <= unreserved <= full_fraction(width)
        assert unreserved * (1 << 32) <= ((1 << 32) - rate_a0) * (1 << width)
    assert unreserved_fraction(0xFFFF_FFFF, width) < 1 << max(0, width - 32)


@pytest.mark.parametrize("width", RATE_WIDTHS)
def test_ramp_up_reaches_unreserved_exactly(width):
    fairness = Fairness(width, rate_a0=0x1000_0000, ramp_up_coef=15)
    fairness.local_fair_rate = 0
    empty = queue_at(0)
    steps = 0
    while fairness.local_fair_rate != fairness.unreserved:
        fairness.update_local(empty)
        steps += 1
        assert steps < 2_000_000
    assert fairness.row == "ramp_up"


def test_truncating_ramp_stalls_short_of_target():
    # the stall that the rounded-up step avoids: 2**15 - 1 units at coefficient 15
    target = full_fraction(32)
    value = target - (1 << 20)
    for _ in range(400000):
        value += (target - value) >> 15
    assert target - value == (1 << 15) - 1


def test_rows_follow_thresholds():
    fairness = Fairness(32)
    fairness.lp_add_rate = 1000
    assert fairness.update_local(queue_at(0)) == fairness.unreserved and fairness.row == "ramp_up"
    fairness.update_local(queue_at(70))
    assert fairness.row == "congestion_start" and fairness.local_fair_rate == 1000
    fairness.update_local(queue_at(70))
    assert fairness.row == "hold" and fairness.local_fair_rate == 1000
    fairness.update_local(queue_at(100))
    assert fairness.row == "ramp_down" and fairness.local_fair_rate == 1000 - 16
    fairness.update_local(queue_at(130))
    assert fairness.local_fair_rate == 984 - 31
    fairness.enable = False
    fairness.update_local(queue_at(400))
    assert fairness.row == "disabled" and fairness.advertised() == FULL_RATE


def test_transmit_rate_above_unreserved_is_congestion():
    fairness = Fairness(32, rate_a0=0x8000_0000)
    fairness.add_rate = fairness.unreserved
    fairness.forward_rate = 10
    fairness.lp_add_rate = fairness.unreserved // 2
    fairness.update_local(queue_at(0))
    assert fairness.row == "congestion_start"
    assert fairness.local_fair_rate == fairness.unreserved // 2


@pytest.mark.parametrize("width", RATE_WIDTHS)
def test_advertisement_is_top_bits_or_full(width):
    fairness = Fairness(width, rate_a0=0x4000_0000)
    fairness.local_fair_rate = fairness.unreserved
    assert fairness.advertised() == FULL_RATE
    fairness.local_fair_rate = 0x1234 << (width - 16)
    assert fairness.advertised() == 0x1234


def test_add_limited_by_received_rate():
    fairness = Fairness(32)
    assert fairness.add_allowed()
    fairness.receive(0x4000)
    fairness.add_rate = (0x4000 << 16) - (1 << 20)
    assert fairness.add_allowed()
    fairness.count(added_bytes=fairness.age_interval)
    fairness.count()
    fairness.count()
    assert not fairness.add_allowed()
    fairness.receive(0)
    fairness.add_rate = 0
    fairness.add_count = 0
    assert not fairness.add_allowed()


@pytest.mark.parametrize("width", RATE_WIDTHS)
def test_advertisement_full_within_last_16_bit_step(width):
    # the unreserved rate has ones below its upper 16 bits, which the ramp only approaches
    fairness = Fairness(width, rate_a0=0x4000_0000)
    top = fairness.unreserved >> (width - 16)
    assert fairness.unreserved & ((1 << (width - 16)) - 1)
    fairness.local_fair_rate = top << (width - 16)
    assert fairness.local_fair_rate < fairness.unreserved
    assert fairness.advertised() == FULL_RATE
    fairness.local_fair_rate = ((top - 1) << (width - 16)) | ((1 << (width - 16)) - 1)
    assert fairness.advertised() == top - 1


def test_add_decision_misses_the_last_two_clocks():
    # at width 32 and age coefficient 2 the limit of 0x0400 is reached at 63 bytes of 1000
    fairness = Fairness(32)
    fairness.receive(0x0400)
    fairness.count(added_bytes=62)
    fairness.count()
    fairness.count()
    assert fairness.add_allowed()
    fairness.count(added_bytes=1)
    assert fairness.add_allowed()
    fairness.count()
    assert fairness.add_allowed()
    fairness.count()
    assert not fairness.add_allowed()
    fairness.age(queue_at(0))
    assert fairness.add_count == 0 and not fairness.recent_adds


def test_advertisement_every_interval():
    fairness = Fairness(32, advert_interval=100, age_interval=50)
    stq = queue_at(0)
    adverts = [clock for clock in range(1000) if fairness.tick(stq) is not None]
    assert adverts == list(range(99, 1000, 100))
