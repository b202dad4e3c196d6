from collections import deque

from .rates import full_fraction, unreserved_fraction

FULL_RATE = 0xFFFF

# An add start misses the add bytes of the last two clocks, because the design
# counts each byte a clock after it is sent and registers the decision.
START_LAG = 2


class Fairness:
    """Conservative-mode fairness of one ringlet, in tx clocks."""

    def __init__(self, width, rate_a0=0, enable=True, age_coef=2, lp_coef=6,
                 ramp_up_coef=6, ramp_down_coef=6, advert_interval=1000, age_interval=1000):
        self.width = width
        self.full = full_fraction(width)
        self.unreserved = unreserved_fraction(rate_a0, width)
        self.enable = enable
        self.age_coef = age_coef
        self.lp_coef = lp_coef
        self.ramp_up_coef = ramp_up_coef
        self.ramp_down_coef = ramp_down_coef
        self.advert_interval = advert_interval
        self.age_interval = age_interval

        self.add_count = 0
        self.forward_count = 0
        self.recent_adds = deque(maxlen=START_LAG)
        self.add_rate = 0
        self.forward_rate = 0
        self.lp_add_rate = 0
        self.local_fair_rate = self.full
        self.congested = False
        self.allowed = FULL_RATE
        self.age_timer = 0
        self.advert_timer = 0
        self.row = "idle"

    # COUNTING
    # One call a clock. The add limit sees the count of START_LAG calls ago.
    def count(self, added_bytes=0, forwarded_bytes=0):
        self.add_count += added_bytes
        self.forward_count += forwarded_bytes
        self.recent_adds.append(added_bytes)

    def sample(self, count):
        # count / interval as a 16-bit fraction, all ones for a full interval
        fraction = min(FULL_RATE, (count << 16) // self.age_interval)
        return fraction << (self.width - 16)

    def filtered(self, old, new, coefficient):
        return old - (old >> coefficient) + (new >> coefficient)

    # AGING
    def age(self, stq):
        self.add_rate = self.filtered(self.add_rate, self.sample(self.add_count), self.age_coef)
        self.forward_rate = self.filtered(self.forward_rate, self.sample(self.forward_count), self.age_coef)
        self.lp_add_rate = self.filtered(self.lp_add_rate, self.add_rate, self.lp_coef)
        self.add_count = 0
        self.forward_count = 0
        self.recent_adds.clear()
        self.update_local(stq)

    @property
    def transmit_rate(self):
        return self.add_rate + self.forward_rate

    # LOCAL FAIR RATE
    @staticmethod
    def step(operand, shift):
        # rounded up, so a ramp always reaches its target
        return -(-operand >> shift)

    def update_local(self, stq):
        congested = stq.at_low or self.transmit_rate > self.unreserved
        rate = self.local_fair_rate
        if not self.enable:
            self.row = "disabled"
            rate = self.unreserved
        elif not congested:
            self.row = "ramp_up"
            rate += self.step(max(0, self.unreserved - rate), self.ramp_up_coef)
        elif not self.congested:
            self.row = "congestion_start"
            rate = min(rate, self.lp_add_rate)
        elif stq.at_medium or self.transmit_rate > self.unreserved:
            # faster while the STQ is above its high threshold
            self.row = "ramp_down"
            shift = self.ramp_down_coef
            if stq.at_high and shift > 0:
                shift -= 1
            rate -= self.step(rate, shift)
        else:
            self.row = "hold"
        self.local_fair_rate = min(rate, self.unreserved)
        self.congested = self.enable and congested
        return self.local_fair_rate

    def advertised(self):
        # full once the upper 16 bits reach those of the unreserved rate, which
        # the ramp only approaches in the lower bits
        local16 = self.local_fair_rate >> (self.width - 16)
        if not self.enable or local16 >= self.unreserved >> (self.width - 16):
            return FULL_RATE
        return local16

    # ADD LIMITING
    def receive(self, fair16):
        self.allowed = fair16

    def live_add_rate(self):
        # the aged rate as the next aging would leave it, with this interval's
        # bytes up to START_LAG clocks ago
        counted = self.add_count - sum(self.recent_adds)
        return self.filtered(self.add_rate, self.sample(counted), self.age_coef)

    def add_allowed(self):
        if not self.enable or self.allowed == FULL_RATE:
            return True
        return (self.live_add_rate() >> (self.width - 16)) < self.allowed

    # CLOCK
    def tick(self, stq):
        """Returns the 16-bit advertisement at the end of an interval, else None."""
        self.age_timer += 1
        if self.age_timer >= self.age_interval:
            self.age_timer = 0
            self.age(stq)
        self.advert_timer += 1
        if self.advert_timer >= self.advert_interval:
            self.advert_timer = 0
            return self.advertised()
        return None

    def fits(self):
        values = (self.add_rate, self.forward_rate, self.lp_add_rate, self.local_fair_rate)
        return all(0 <= value <= self.full for value in values)
