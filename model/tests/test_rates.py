import random

import pytest

from rpr_model.rates import RATE_WIDTHS, Shaper, committed_rate, fraction_bits, line_rate, unreserved_rate

EDGE_RATES = [0, 1, 2, 0x3FFF, 0x4000, 0x4001, 0x5555_5555, 0x8000_0000, 0xFFFF_FFFF]


def random_rates(count, seed):
    generator = random.Random(seed)
    return EDGE_RATES + [generator.randrange(1 << 32) for _ in range(count)]


@pytest.mark.parametrize("width", RATE_WIDTHS)
def test_committed_up_unreserved_down_sum_is_line(width):
    line = line_rate(width)
    for rate in random_rates(5000, width):
        committed = committed_rate(rate, width)
        unreserved = unreserved_rate(rate, width)
        assert committed * (1 << 32) >= rate * line
        assert unreserved * (1 << 32) <= ((1 << 32) - rate) * line
        assert committed + unreserved == line
        assert unreserved >= 0


def test_fraction_widths():
    assert [fraction_bits(width) for width in RATE_WIDTHS] == [6, 14, 22]


@pytest.mark.parametrize("width", RATE_WIDTHS)
def test_shaper_credit_stays_in_its_word(width):
    generator = random.Random(width)
    shaper = Shaper(width, committed_rate(0x4000_0000, width), 3232)
    sent = 0
    for clock in range(40000):
        spend = 1 if shaper.passed and generator.random() < 0.9 else 0
        shaper.update(spend)
        sent += spend
        assert shaper.in_range()
    # a quarter of the line, within the high limit
    assert abs(sent - 10000) <= 3232 + 1


@pytest.mark.parametrize("width", RATE_WIDTHS)
def test_shaper_holds_largest_limits(width):
    shaper = Shaper(width, line_rate(width), 65535, 65535)
    for _ in range(70000):
        shaper.update(0)
    assert shaper.passed and shaper.in_range()
    for _ in range(70000 * 2):
        shaper.update(2)
    assert shaper.in_range()
