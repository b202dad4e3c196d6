from dataclasses import dataclass, field

from .frame import FRAME_MAX, FRAME_MIN, FT_FAIRNESS, HEADER_BYTES, Header, fair_rate_of, hec, hec_ok

DECISION_BYTE = 19
DECISION_ENTRY = DECISION_BYTE // 2


@dataclass
class RxCounters:
    frames: int = 0
    hec_errors: int = 0
    ttl_expired: int = 0
    aborts: int = 0


@dataclass
class RxResult:
    action: str                 # strip, copy, transit, copy_transit, consume, abort
    transit_frame: bytes = b""
    copy_frame: bytes = b""
    fair_rate: int = None
    service_class: int = 0
    entries: list = field(default_factory=list)

    @property
    def transit(self):
        return self.action in ("transit", "copy_transit")

    @property
    def copy(self):
        return self.action in ("copy", "copy_transit")


def transit_header(frame):
    # ttl - 1 and a new HEC, so the tx side sends the frame exactly as read
    data = bytearray(frame)
    data[0] = (data[0] - 1) & 0xFF
    data[16:18] = hec(data[:16]).to_bytes(2, "big")
    return bytes(data)


def fifo_entries(frame, transit, service_class, aborted=False):
    entries = []
    count = (len(frame) + 1) // 2
    for index in range(count):
        low = frame[2 * index]
        high = frame[2 * index + 1] if 2 * index + 1 < len(frame) else 0
        last = index == count - 1
        entries.append({
            "data": low | (high << 8),
            "first": index == 0,
            "last": last,
            "odd": last and len(frame) % 2 == 1,
            "abort": last and aborted,
            "dec": index == DECISION_ENTRY,
            "transit": transit if index == DECISION_ENTRY else False,
            "class": service_class if index == DECISION_ENTRY else 0,
        })
    return entries


class Receiver:
    def __init__(self, station=0, copy_enable=True, loaded=True):
        self.station = station
        self.copy_enable = copy_enable
        self.loaded = loaded
        self.counters = RxCounters()

    def receive(self, frame, aborted=False):
        if not self.loaded:
            return RxResult("strip")

        self.counters.frames += 1

        # RUNT, GIANT, ABORT
        # The decision is taken at byte 17 whatever follows, so a short or
        # aborted frame that got that far still counts a bad HEC.
        if aborted or len(frame) < FRAME_MIN or len(frame) > FRAME_MAX:
            if HEADER_BYTES <= len(frame) and not hec_ok(frame):
                self.counters.hec_errors += 1
            self.counters.aborts += 1
            return RxResult("abort", entries=fifo_entries(frame[:FRAME_MAX], False, 0, aborted=True))

        header = Header.decode(frame)
        result = self.classify(frame, header)
        result.service_class = header.sc
        carried = result.transit_frame if result.transit else frame
        result.entries = fifo_entries(carried, result.transit, header.sc)
        return result

    def classify(self, frame, header):
        if not hec_ok(frame):
            self.counters.hec_errors += 1
            return RxResult("strip")

        if header.ft == FT_FAIRNESS:
            return RxResult("consume", fair_rate=fair_rate_of(frame))

        if header.sa == self.station:
            return RxResult("strip")

        copy_frame = frame if self.copy_enable else b""
        if header.da == self.station:
            return RxResult("copy" if copy_frame else "strip", copy_frame=copy_frame)

        # a group frame past its last hop is still copied here
        wants_copy = header.group and bool(copy_frame)
        if header.ttl <= 1:
            self.counters.ttl_expired += 1
            return RxResult("copy" if wants_copy else "strip", copy_frame=copy_frame if wants_copy else b"")

        transit_frame = transit_header(frame)
        if wants_copy:
            return RxResult("copy_transit", transit_frame=transit_frame, copy_frame=copy_frame)
        return RxResult("transit", transit_frame=transit_frame)
