from collections import deque
from dataclasses import dataclass, field

from .frame import SC_A0, SC_A1, SC_B

BEAT_BYTES = 8
STAGING_ENTRIES = 16
RECEIVE_REGION_WORDS = 256
MASK_HOLD_CYCLES = 64
GATE_SETTLE_CYCLES = 16


def beats_for(length):
    return (length + BEAT_BYTES - 1) // BEAT_BYTES


def region_of(service_class):
    if service_class in (SC_A0, SC_A1):
        return 0
    if service_class == SC_B:
        return 1
    return 2


# ADD BUFFER AND s_axis_send
@dataclass
class AddRegion:
    words: int
    largest: int                # bytes
    stored: deque = field(default_factory=deque)
    used: int = 0               # words of stored frames
    reserved: int = 0           # words held for the frame being received

    @property
    def largest_words(self):
        return beats_for(self.largest) + 1

    @property
    def free(self):
        return self.words - self.used - self.reserved


class AddBuffer:
    """One ringlet's add buffer with its class regions, in core cycles."""

    def __init__(self, region_a=100, region_b=206, largest_a=512, largest_b=1616, largest_c=1616):
        region_c = 512 - region_a - region_b
        self.regions = [AddRegion(region_a, largest_a), AddRegion(region_b, largest_b),
                        AddRegion(region_c, largest_c)]
        self.send = [self.send_now(region) for region in range(3)]
        self.discards = 0
        self.receiving = None
        self.out_of_service = False

    def send_now(self, index):
        region = self.regions[index]
        return region.free >= region.largest_words

    def beat(self, service_class, first, last, frame_bytes=0):
        """One accepted s_axis beat; frame_bytes is the frame length, known at the last beat."""
        index = region_of(service_class)
        region = self.regions[index]
        if first:
            # reserve the largest frame, or what is left, at the first beat
            grant = min(region.largest_words, max(region.free, 0))
            region.reserved += grant
            self.receiving = {"region": index, "grant": grant, "beats": 0, "ok": not self.out_of_service}
        state = self.receiving
        state["beats"] += 1
        if state["beats"] + 1 > state["grant"]:
            state["ok"] = False
        if last:
            region.reserved -= state["grant"]
            length_ok = frame_bytes <= region.largest
            if state["ok"] and length_ok:
                words = beats_for(frame_bytes) + 1
                region.used += words
                region.stored.append((frame_bytes, words))
            else:
                self.discards += 1
            self.receiving = None

    def drain(self, index):
        region = self.regions[index]
        if region.stored:
            length, words = region.stored.popleft()
            region.used -= words
            return length
        return None

    def clock(self):
        # send is a register computed from this cycle's state, reservation included
        self.send = [self.send_now(region) for region in range(3)]

    def discard_all(self):
        count = 0
        for region in self.regions:
            count += len(region.stored)
            region.stored.clear()
            region.used = 0
        if self.receiving:
            self.receiving["ok"] = False
        self.discards += count
        return count


# ADD STAGING CREDITS
class AddStaging:
    """Top credit counter and partition staging FIFO of one region."""

    def __init__(self):
        self.credits = STAGING_ENTRIES
        self.entries = deque()
        self.credit_in_flight = 0

    def send(self, word, sof=False):
        if self.credits == 0:
            return False
        self.credits -= 1
        self.entries.append((word, sof))
        assert len(self.entries) <= STAGING_ENTRIES
        return True

    def pop(self):
        entry = self.entries.popleft()
        self.credit_in_flight += 1
        return entry

    def return_credits(self, count=None):
        count = self.credit_in_flight if count is None else min(count, self.credit_in_flight)
        self.credit_in_flight -= count
        self.credits += count

    def reset(self):
        # a partition core or tx reset empties the staging and the top starts again at 16
        self.entries.clear()
        self.credit_in_flight = 0
        self.credits = STAGING_ENTRIES

    def conserved(self):
        return self.credits + len(self.entries) + self.credit_in_flight == STAGING_ENTRIES


# RECEIVE BUFFER
class ReceiveBuffer:
    """Four fixed per-ringlet regions, store and forward, beats interleaved by ringlet."""

    def __init__(self, region_words=RECEIVE_REGION_WORDS, ringlets=4):
        self.region_words = region_words
        self.ringlets = ringlets
        self.used = [0] * ringlets
        self.writing = [None] * ringlets
        self.ready = [deque() for _ in range(ringlets)]
        self.reading = [None] * ringlets
        self.drops = [0] * ringlets
        self.turn = 0
        self.masked = [False] * ringlets

    def write(self, ringlet, data, last=False, abort=False):
        """One rcv word (bytes) from a partition."""
        if self.masked[ringlet]:
            return
        if self.writing[ringlet] is None:
            self.writing[ringlet] = {"data": bytearray(), "words": 1, "ok": True}
            self.used[ringlet] += 1
        frame = self.writing[ringlet]
        before = beats_for(len(frame["data"]))
        frame["data"] += data
        grow = beats_for(len(frame["data"])) - before
        if frame["ok"] and self.used[ringlet] + grow <= self.region_words:
            self.used[ringlet] += grow
            frame["words"] += grow
        else:
            frame["ok"] = False
        if last:
            if frame["ok"] and not abort:
                self.ready[ringlet].append((bytes(frame["data"]), frame["words"]))
            else:
                self.used[ringlet] -= frame["words"]
                if frame["ok"] is False:
                    self.drops[ringlet] += 1
            self.writing[ringlet] = None

    def beat(self):
        """One m_axis beat (tready high): returns (tid, data, tlast) or None."""
        for step in range(self.ringlets):
            ringlet = (self.turn + step) % self.ringlets
            if self.reading[ringlet] is None and self.ready[ringlet]:
                data, words = self.ready[ringlet].popleft()
                self.reading[ringlet] = {"data": data, "offset": 0, "words": words}
            state = self.reading[ringlet]
            if state is None:
                continue
            chunk = state["data"][state["offset"]:state["offset"] + BEAT_BYTES]
            state["offset"] += BEAT_BYTES
            self.used[ringlet] -= 1
            last = state["offset"] >= len(state["data"])
            if last:
                self.used[ringlet] -= 1
                self.reading[ringlet] = None
            self.turn = (ringlet + 1) % self.ringlets
            return ringlet, chunk, last
        return None


# OUT-OF-SERVICE SEQUENCE
class OutOfService:
    """mac_clkrst sequence for one ringlet, one step per core cycle."""

    def __init__(self, add_buffer, transmitter, staging):
        self.add_buffer = add_buffer
        self.transmitter = transmitter
        self.staging = staging
        self.state = "in_service"
        self.count = 0
        self.mask = False
        self.resets = False
        self.gates = True
        self.oos_req = False
        self.log = []

    def go(self, state):
        self.state = state
        self.count = 0
        self.log.append(state)

    def step(self, request):
        if self.state == "in_service" and request:
            self.add_buffer.out_of_service = True
            self.add_buffer.discard_all()
            self.go("stop_add")
        elif self.state == "stop_add":
            self.oos_req = True
            self.transmitter.set_oos(True)
            self.go("wait_idle")
        elif self.state == "wait_idle" and self.transmitter.tx_idle:
            self.mask = True
            self.go("reset")
        elif self.state == "reset":
            self.resets = True
            for region in self.staging:
                region.reset()
            self.go("gate_off")
        elif self.state == "gate_off":
            self.gates = False
            self.go("out_of_service")
        elif self.state == "out_of_service" and not request:
            self.gates = True
            self.go("gate_on")
        elif self.state == "gate_on":
            self.count += 1
            if self.count >= GATE_SETTLE_CYCLES:
                self.resets = False
                self.oos_req = False
                self.transmitter.set_oos(False)
                self.go("unmask_wait")
        elif self.state == "unmask_wait":
            self.count += 1
            if self.count >= MASK_HOLD_CYCLES:
                self.mask = False
                for region in self.staging:
                    region.reset()
                self.add_buffer.out_of_service = False
                self.go("in_service")
