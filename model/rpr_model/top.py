from collections import deque
from dataclasses import dataclass, field

BEAT_BYTES = 8
STAGING_ENTRIES = 16
RECEIVE_REGION_WORDS = 256
MASK_HOLD_CYCLES = 64
GATE_SETTLE_CYCLES = 16

# ADD REGIONS
# Region r of a ringlet's add buffer holds class 3 - r, and the regions lie in
# the SRAM in this order from word 0.
REGION_A0 = 0
REGION_A1 = 1
REGION_B = 2
REGION_C = 3
REGIONS = 4
ADD_BUFFER_WORDS = 512
RESET_REGION_WORDS = (68, 36, 204)          # A0, A1, B; C has the rest
RESET_LARGEST = (512, 256, 1616, 1616)      # bytes, A0, A1, B, C


def beats_for(length):
    return (length + BEAT_BYTES - 1) // BEAT_BYTES


def region_of(service_class):
    return 3 - service_class


def largest_words(largest):
    # the length word and the data of a largest frame
    return beats_for(largest) + 1


def largest_fitting(words):
    # the longest frame that a region of this many words still takes whole
    return (words - 1) * BEAT_BYTES


def region_words(region_a0, region_a1, region_b):
    return (region_a0, region_a1, region_b, ADD_BUFFER_WORDS - region_a0 - region_a1 - region_b)


def layout_holds_largest(words, largest):
    """Every region takes one largest frame of its class."""
    return all(size >= largest_words(length) for size, length in zip(words, largest))


def send_bits(buffers):
    """s_axis_send: bit 4N + r for region r of ringlet N."""
    bits = 0
    for ringlet, buffer in enumerate(buffers):
        for region in range(REGIONS):
            if buffer.send[region]:
                bits |= 1 << (REGIONS * ringlet + region)
    return bits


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
        return largest_words(self.largest)

    @property
    def free(self):
        return self.words - self.used - self.reserved


class AddBuffer:
    """One ringlet's add buffer with its four class regions, in core cycles."""

    def __init__(self, region_a0=RESET_REGION_WORDS[0], region_a1=RESET_REGION_WORDS[1],
                 region_b=RESET_REGION_WORDS[2], largest_a0=RESET_LARGEST[0],
                 largest_a1=RESET_LARGEST[1], largest_b=RESET_LARGEST[2], largest_c=RESET_LARGEST[3]):
        words = region_words(region_a0, region_a1, region_b)
        largest = (largest_a0, largest_a1, largest_b, largest_c)
        self.regions = [AddRegion(size, length) for size, length in zip(words, largest)]
        self.in_service = True
        self.send = [self.send_now(region) for region in range(REGIONS)]
        self.discards = 0
        self.receiving = None

    @property
    def out_of_service(self):
        return not self.in_service

    @out_of_service.setter
    def out_of_service(self, level):
        self.in_service = not level

    def holds_largest(self):
        return all(region.words >= region.largest_words for region in self.regions)

    def send_now(self, index):
        region = self.regions[index]
        return self.in_service and region.free >= region.largest_words

    def beat(self, service_class, first, last, frame_bytes=0):
        """One accepted s_axis beat; frame_bytes is the frame length, known at the last beat."""
        index = region_of(service_class)
        region = self.regions[index]
        if first:
            # reserve the largest frame, or what is left, at the first beat
            grant = min(region.largest_words, max(region.free, 0))
            region.reserved += grant
            self.receiving = {"region": index, "grant": grant, "beats": 0, "ok": self.in_service}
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
        self.send = [self.send_now(region) for region in range(REGIONS)]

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


# READ SLOT, HOLDS AND ADD STREAM
SHARED_HOLDS = 2
FORCED_READ_CYCLES = 7


def service_order(line):
    """The line's region first, then A0, A1, B, C."""
    return [line] + [region for region in range(REGIONS) if region != line]


def line_region(pulses, line):
    """Region of the latest add_credit pulse, the lowest on a tie."""
    for region in range(REGIONS):
        if pulses >> region & 1:
            return region
    return line


def sram_words(frame, service_class):
    """Add-stream words per SRAM word: the length word gives the descriptor."""
    words = [[(service_class << 14) | len(frame)]]
    for offset in range(0, len(frame), BEAT_BYTES):
        chunk = frame[offset:offset + BEAT_BYTES]
        lanes = []
        for index in range(0, len(chunk), 2):
            high = chunk[index + 1] if index + 1 < len(chunk) else 0
            lanes.append(chunk[index] | (high << 8))
        words.append(lanes)
    return words


@dataclass
class Hold:
    region: int
    words: deque
    sof: bool
    own: bool                   # the hold kept for the line's region


@dataclass
class ReadContext:
    fetch: deque                # SRAM words still to fetch
    unsent: int                 # add-stream words not yet sent


class AddStream:
    """One ringlet's read side of the add buffer, one core cycle per tick.

    A context fetches an SRAM word only when its region holds a credit for
    every add-stream word in it, and the credits are taken at the fetch. The
    fetched word waits in a hold shared by the regions, or in the one hold
    that only the line's region uses. The SRAM read latency, the ingress
    writes other than as a busy SRAM, and the hold sizes of the RTL are left
    out.
    """

    def __init__(self, shared_holds=SHARED_HOLDS):
        self.shared_holds = shared_holds
        self.queued = [deque() for _ in range(REGIONS)]
        self.context = [None] * REGIONS
        self.credits = [0] * REGIONS
        self.holds = []
        self.line = REGION_A0
        self.enabled = True
        self.starve = 0
        self.discards = 0
        self.cycle = 0
        self.sent = []          # (cycle, region, sof, word)

    def queue(self, frame, service_class):
        self.queued[region_of(service_class)].append(sram_words(frame, service_class))

    def holds_in_use(self, own):
        return sum(1 for hold in self.holds if hold.own == own)

    def hold_for(self, region):
        # True for the line's own hold, False for a shared one, None if none is free
        if region == self.line and not self.holds_in_use(True):
            return True
        if self.holds_in_use(False) < self.shared_holds:
            return False
        return None

    def next_fetch(self, region):
        context = self.context[region]
        if context is not None:
            return context.fetch[0] if context.fetch else None
        return self.queued[region][0][0] if self.queued[region] else None

    def wants_read(self, region):
        word = self.next_fetch(region)
        return (word is not None and self.credits[region] >= len(word)
                and self.hold_for(region) is not None)

    def fetch(self, region):
        context = self.context[region]
        sof = context is None
        if sof:
            words = self.queued[region].popleft()
            context = ReadContext(deque(words), sum(len(word) for word in words))
            self.context[region] = context
        word = context.fetch.popleft()
        own = self.hold_for(region)
        self.credits[region] -= len(word)
        self.holds.append(Hold(region, deque(word), sof, own))

    def emit(self):
        for region in service_order(self.line):
            for hold in self.holds:
                if hold.region == region:
                    word = hold.words.popleft()
                    self.sent.append((self.cycle, region, hold.sof, word))
                    hold.sof = False
                    if not hold.words:
                        self.holds.remove(hold)
                    context = self.context[region]
                    context.unsent -= 1
                    if context.unsent == 0:
                        self.context[region] = None
                    return region
        return None

    def tick(self, pulses=0, ingress=False):
        """pulses: add_credit bits of this cycle; ingress: an ingress write wants the SRAM."""
        if self.enabled:
            for region in range(REGIONS):
                self.credits[region] += pulses >> region & 1
            self.line = line_region(pulses, self.line)

            wanting = [region for region in service_order(self.line) if self.wants_read(region)]
            if wanting and (not ingress or self.starve == FORCED_READ_CYCLES):
                self.fetch(wanting[0])
                self.starve = 0
            elif wanting:
                self.starve += 1
            else:
                self.starve = 0
            self.emit()
        self.cycle += 1

    def stop(self):
        """add_enable low: contexts inside a frame are dropped and counted, holds emptied."""
        for region in range(REGIONS):
            if self.context[region] is not None:
                self.discards += 1
                self.context[region] = None
        self.holds.clear()
        self.credits = [0] * REGIONS
        self.line = REGION_A0
        self.enabled = False

    def restart(self):
        # credits count from 0, the partition grants them again
        self.enabled = True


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
