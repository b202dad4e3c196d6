# A shaper credit is a RATE_WIDTH word with 18 integer bits, so one byte is
# 2**(RATE_WIDTH - 18) and every 16-bit limit register value fits with one
# frame below zero. The line rate is one byte a tx clock in these units.
CREDIT_INTEGER_BITS = 18
REGISTER_BITS = 32
RATE_WIDTHS = (24, 32, 40)


def fraction_bits(width):
    return width - CREDIT_INTEGER_BITS


def line_rate(width):
    return 1 << fraction_bits(width)


def round_up(register, bits):
    # a 32-bit fraction of the line kept to `bits` fraction bits, rounded up
    shift = REGISTER_BITS - bits
    if shift <= 0:
        return register << -shift
    return (register + (1 << shift) - 1) >> shift


def committed_rate(register, width):
    # round up, so a committed class always gets at least what was asked
    return round_up(register, fraction_bits(width))


def unreserved_rate(rate_a0, width):
    # the line less the rounded-up reservation, so the two add up to the line
    return line_rate(width) - committed_rate(rate_a0, width)


# FAIRNESS RATES
# Fairness rates are RATE_WIDTH-bit fractions of the line, all ones being the
# full line, and the 16-bit rates exchanged are their top bits.
def full_fraction(width):
    return (1 << width) - 1


def unreserved_fraction(rate_a0, width):
    # a reservation that rounds up to the whole line leaves nothing
    return max(0, full_fraction(width) - round_up(rate_a0, width))


class Shaper:
    """Credit shaper: earns its rate every tx clock, spends one byte per byte sent."""

    def __init__(self, width, rate, high_limit, low_limit=0, start_at_low=False):
        self.width = width
        self.one_byte = line_rate(width)
        self.rate = rate
        self.high = high_limit * self.one_byte
        self.low = low_limit * self.one_byte
        self.floor = -65536 * self.one_byte
        self.start_at_low = start_at_low
        self.reload()

    def reload(self):
        # D starts at its low limit so transit may leave at once after a restart
        self.credit = self.low if self.start_at_low else 0

    def update(self, bytes_sent):
        # earn, cap, then spend, all in the same clock
        earned = min(self.high, self.credit + self.rate)
        self.credit = max(self.floor, earned - bytes_sent * self.one_byte)
        return self.credit

    @property
    def passed(self):
        # every shaper passes at its low limit, and none with the limits crossed
        return self.high >= self.low and self.credit >= self.low

    def in_range(self):
        top = (1 << (self.width - 1)) - 1
        bottom = -(1 << (self.width - 1))
        return bottom <= self.credit <= top
