from collections import deque
from dataclasses import dataclass, field

from .fairness import Fairness
from .frame import CTL_ABORT, CTL_DATA, CTL_IDLE, CTL_LAST, SC_A0, SC_A1, fairness_frame
from .queues import PrimaryQueue, SecondaryQueue
from .rates import Shaper, committed_rate, unreserved_rate

STAGING_BYTES = 32
ADD_REGIONS = ("a0", "a1", "b", "c")


@dataclass
class TxConfig:
    station: int = 0
    ringlet_id: int = 0
    fair_enable: bool = True
    stq_low: int = 64
    stq_medium: int = 96
    stq_high: int = 128
    stq_full: int = 384
    rate_a0: int = 0
    rate_a1: int = 0
    rate_b: int = 0
    age_coef: int = 2
    lp_coef: int = 6
    ramp_up_coef: int = 6
    ramp_down_coef: int = 6
    advert_interval: int = 1000
    age_interval: int = 1000
    shaper_low_limit: int = 1616
    shaper_high_limit: int = 3232


@dataclass
class WireFrame:
    source: str                 # fairness, ptq, stq, add_a0, add_a1, add_b, add_c
    service_class: int
    start: int
    data: bytearray = field(default_factory=bytearray)
    aborted: bool = False
    end: int = None
    shaper: str = None
    credit: int = None          # paying shaper's credit when selected
    fair_allowed: bool = True


@dataclass
class InFlight:
    source: str
    frame: bytes
    service_class: int
    shaper: str                 # shaper that pays for its bytes, or None
    fair_eligible: bool
    cut_through: bool = False
    also_d: bool = False        # charges shaper D as well
    index: int = 0
    limit: int = None
    record: WireFrame = None


class Transmitter:
    def __init__(self, width=32, config=None):
        self.width = width
        self.config = config or TxConfig()
        cfg = self.config

        self.ptq = PrimaryQueue()
        self.stq = SecondaryQueue(cfg.stq_low, cfg.stq_medium, cfg.stq_high, cfg.stq_full)
        self.ptq_bypass = deque()
        # one staging FIFO per add region, so no class waits on another's head
        self.add = {region: deque() for region in ADD_REGIONS}

        unreserved = unreserved_rate(cfg.rate_a0, width)
        self.shapers = {
            "a0": Shaper(width, committed_rate(cfg.rate_a0, width), cfg.shaper_high_limit, cfg.shaper_low_limit),
            "a1": Shaper(width, committed_rate(cfg.rate_a1, width), cfg.shaper_high_limit, cfg.shaper_low_limit),
            "b": Shaper(width, committed_rate(cfg.rate_b, width), cfg.shaper_high_limit, cfg.shaper_low_limit),
            "d": Shaper(width, unreserved, cfg.shaper_high_limit, cfg.shaper_low_limit, start_at_low=True),
        }
        self.fairness = Fairness(width, cfg.rate_a0, cfg.fair_enable, cfg.age_coef, cfg.lp_coef,
                                 cfg.ramp_up_coef, cfg.ramp_down_coef, cfg.advert_interval,
                                 cfg.age_interval)

        self.fair_pending = deque()
        self.advertisements = []
        self.current = None
        self.clock = 0
        self.oos = False
        self.add_discards = 0
        self.wire = []
        self.line = []

    # INPUTS
    def offer_transit(self, frame, service_class):
        if service_class in (SC_A0, SC_A1):
            # an empty PTQ lets the frame cut through
            empty = len(self.ptq) == 0
            if not self.ptq.push(frame):
                return False
            self.ptq_bypass.append(self.clock if empty else None)
            return True
        return self.stq.push(frame)

    def offer_add(self, region, frame, service_class):
        if self.oos:
            self.add_discards += 1
            return False
        self.add[region].append((frame, service_class))
        return True

    def peer_advertisement(self, fair16):
        self.fair_pending.append(fair16)

    def peer_received(self, fair16):
        self.fairness.receive(fair16)

    def set_oos(self, level):
        self.oos = level
        if not level:
            return
        for region in self.add:
            self.add_discards += len(self.add[region])
            self.add[region].clear()
        if self.current and self.current.cut_through:
            self.current.limit = self.current.index
        elif self.current and self.current.source.startswith("add"):
            # the top stops the add stream, so only the staged words remain
            self.current.limit = min(len(self.current.frame), self.current.index + STAGING_BYTES)

    @property
    def tx_idle(self):
        return self.oos and self.current is None

    # SELECTION
    def passed(self, name):
        return self.shapers[name].passed

    def select(self):
        if self.oos:
            return None

        if self.fair_pending:
            rate = self.fair_pending.popleft()
            frame = fairness_frame(self.config.station, self.config.ringlet_id, rate)
            return InFlight("fairness", frame, SC_A0, None, False)

        if len(self.ptq):
            frame = self.ptq.pop()
            arrival = self.ptq_bypass.popleft()
            # the bypass only serves a frame that wins the first selection after it arrives
            bypass = arrival == self.clock
            service_class = (frame[1] >> 2) & 3
            # class A1 transit pays D, class A0 transit is reserved
            return InFlight("ptq", frame, service_class, None, False, cut_through=bypass,
                            also_d=service_class != SC_A0)

        if self.add["a0"] and self.passed("a0"):
            frame, service_class = self.add["a0"].popleft()
            return InFlight("add_a0", frame, service_class, "a0", False)

        # A1 also pays D and waits while the STQ is full
        if self.add["a1"] and self.passed("a1") and not self.stq.at_full:
            frame, service_class = self.add["a1"].popleft()
            return InFlight("add_a1", frame, service_class, "a1", False, also_d=True)

        if self.stq.at_high and self.passed("d") and len(self.stq):
            return self.take_stq()

        if self.add["b"] and not self.stq.at_high:
            frame, service_class = self.add["b"][0]
            if self.passed("b"):
                self.add["b"].popleft()
                return InFlight("add_b", frame, service_class, "b", False, also_d=True)
            if self.passed("d") and self.fairness.add_allowed():
                self.add["b"].popleft()
                return InFlight("add_b", frame, service_class, "d", True)

        if self.add["c"] and self.passed("d") and self.fairness.add_allowed() and not self.stq.at_high:
            frame, service_class = self.add["c"].popleft()
            return InFlight("add_c", frame, service_class, "d", True)

        if len(self.stq) and self.passed("d"):
            return self.take_stq()
        return None

    def take_stq(self):
        frame = self.stq.pop()
        return InFlight("stq", frame, (frame[1] >> 2) & 3, "d", False)

    # CLOCK
    def tick(self):
        """One tx clock: returns the (byte, ctl) on the wire."""
        byte, ctl = 0, CTL_IDLE
        spent = {name: 0 for name in self.shapers}
        added = 0
        forwarded = 0

        if self.current:
            flight = self.current
            end = len(flight.frame) if flight.limit is None else flight.limit
            if flight.index >= end:
                ctl = CTL_ABORT
                flight.record.aborted = True
                self.finish(flight)
            else:
                byte = flight.frame[flight.index]
                flight.record.data.append(byte)
                flight.index += 1
                if flight.shaper:
                    spent[flight.shaper] = 1
                if flight.also_d:
                    spent["d"] = 1
                if flight.fair_eligible:
                    added = 1
                if flight.source == "stq" or (flight.source == "ptq" and flight.service_class != SC_A0):
                    forwarded = 1
                if flight.index == len(flight.frame):
                    ctl = CTL_LAST
                    self.finish(flight)
                elif flight.index == end:
                    ctl = CTL_ABORT
                    flight.record.aborted = True
                    self.finish(flight)
                else:
                    ctl = CTL_DATA

        # same-cycle credit update, then selection from the updated credits
        for name, shaper in self.shapers.items():
            shaper.update(spent[name])
        self.fairness.count(added, forwarded)
        advert = self.fairness.tick(self.stq)
        if advert is not None:
            self.advertisements.append((self.clock, advert))

        if self.current is None:
            flight = self.select()
            if flight:
                flight.record = WireFrame(flight.source, flight.service_class, self.clock + 1)
                flight.record.shaper = flight.shaper
                if flight.shaper:
                    flight.record.credit = self.shapers[flight.shaper].credit
                flight.record.fair_allowed = self.fairness.add_allowed()
                self.wire.append(flight.record)
                self.current = flight

        self.line.append((byte, ctl))
        self.clock += 1
        return byte, ctl

    def finish(self, flight):
        flight.record.end = self.clock
        self.current = None

    def run(self, clocks):
        for _ in range(clocks):
            self.tick()
