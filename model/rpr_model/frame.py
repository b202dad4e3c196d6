from dataclasses import dataclass

# FRAME SIZES
FRAME_MIN = 24
FRAME_MAX = 1616
HEADER_BYTES = 18
FAIRNESS_BYTES = 24

# FRAME TYPES AND SERVICE CLASSES
FT_IDLE = 0
FT_CONTROL = 1
FT_FAIRNESS = 2
FT_DATA = 3

SC_C = 0
SC_B = 1
SC_A1 = 2
SC_A0 = 3

BROADCAST = (1 << 48) - 1

# LINE CODES
CTL_IDLE = 0
CTL_DATA = 1
CTL_LAST = 2
CTL_ABORT = 3

HEC_POLY = 0x1021
HEC_PRESET = 0xFFFF


def hec_byte(crc, data):
    for bit in range(7, -1, -1):
        feedback = ((crc >> 15) ^ (data >> bit)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= HEC_POLY
    return crc


def hec(data):
    crc = HEC_PRESET
    for byte in data:
        crc = hec_byte(crc, byte)
    return crc


@dataclass
class Header:
    ttl: int = 255
    ri: int = 0
    fe: int = 1
    ft: int = FT_DATA
    sc: int = SC_C
    we: int = 0
    parity: int = 0
    da: int = 0
    sa: int = 0
    ttl_base: int = 255
    extended: int = 0

    @property
    def control(self):
        return (self.ri << 7) | (self.fe << 6) | (self.ft << 4) | (self.sc << 2) | (self.we << 1) | self.parity

    @property
    def group(self):
        # group bit is the least significant bit of the first da byte
        return (self.da >> 40) & 1

    def encode(self):
        body = bytearray()
        body.append(self.ttl & 0xFF)
        body.append(self.control)
        body += self.da.to_bytes(6, "big")
        body += self.sa.to_bytes(6, "big")
        body.append(self.ttl_base & 0xFF)
        body.append(self.extended & 0xFF)
        check = hec(body)
        body += check.to_bytes(2, "big")
        return bytes(body)

    @classmethod
    def decode(cls, data):
        control = data[1]
        return cls(
            ttl=data[0],
            ri=(control >> 7) & 1,
            fe=(control >> 6) & 1,
            ft=(control >> 4) & 3,
            sc=(control >> 2) & 3,
            we=(control >> 1) & 1,
            parity=control & 1,
            da=int.from_bytes(data[2:8], "big"),
            sa=int.from_bytes(data[8:14], "big"),
            ttl_base=data[14],
            extended=data[15],
        )


def hec_ok(data):
    return hec(data[:16]) == int.from_bytes(data[16:18], "big")


def make_frame(header, length, fill=0):
    if length < FRAME_MIN or length > FRAME_MAX:
        raise ValueError(f"frame length {length} outside {FRAME_MIN}..{FRAME_MAX}")
    payload = bytes((fill + index) & 0xFF for index in range(length - HEADER_BYTES))
    return header.encode() + payload


def set_class_and_hec(frame, service_class):
    # add path: the MAC writes sc from tuser and fills the HEC
    data = bytearray(frame)
    data[1] = (data[1] & 0xF3) | ((service_class & 3) << 2)
    check = hec(data[:16])
    data[16:18] = check.to_bytes(2, "big")
    return bytes(data)


def fairness_frame(station, ringlet_id, fair_rate):
    # ri names the partner ringlet, whose fair rate the frame carries
    header = Header(ttl=1, ri=ringlet_id ^ 1, fe=0, ft=FT_FAIRNESS, sc=SC_A0,
                    da=BROADCAST, sa=station, ttl_base=1)
    return header.encode() + (fair_rate & 0xFFFF).to_bytes(2, "big") + bytes(4)


def fair_rate_of(frame):
    return int.from_bytes(frame[18:20], "big")


def words16(frame):
    # first byte of the frame in bits [7:0]
    words = []
    for index in range(0, len(frame), 2):
        low = frame[index]
        high = frame[index + 1] if index + 1 < len(frame) else 0
        words.append(low | (high << 8))
    return words
