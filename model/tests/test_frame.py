import random

from rpr_model.frame import (BROADCAST, FT_FAIRNESS, SC_A0, SC_B, Header, fairness_frame, hec,
                             hec_byte, hec_ok, make_frame, set_class_and_hec, words16)


def test_hec_check_value():
    # CRC-16 with 0x1021, preset 0xFFFF, no reflection and no final inversion
    assert hec(b"123456789") == 0x29B1


def test_hec_byte_is_msb_first():
    assert hec_byte(0xFFFF, 0x00) == 0xE1F0
    assert hec_byte(0x0000, 0x80) == 0x9188


def test_header_round_trip():
    header = Header(ttl=17, ri=1, fe=0, sc=SC_B, we=1, da=0x0102_0304_0506, sa=0xA0A1_A2A3_A4A5,
                    ttl_base=33, extended=0x5A)
    data = header.encode()
    assert len(data) == 18
    assert data[2] == 0x01 and data[7] == 0x06
    assert hec_ok(data)
    assert Header.decode(data) == header


def test_hec_catches_any_single_bit_error():
    data = bytearray(Header(da=5, sa=9).encode())
    for bit in range(18 * 8):
        corrupt = bytearray(data)
        corrupt[bit // 8] ^= 1 << (bit % 8)
        assert not hec_ok(corrupt)


def test_fairness_frame_layout():
    frame = fairness_frame(station=0x0000_1111_2222, ringlet_id=0, fair_rate=0x1234)
    header = Header.decode(frame)
    assert len(frame) == 24
    assert header.ttl == 1 and header.ft == FT_FAIRNESS and header.sc == SC_A0
    assert header.ri == 1
    assert header.da == BROADCAST and header.sa == 0x0000_1111_2222
    assert frame[18:20] == b"\x12\x34" and frame[20:] == bytes(4)
    assert hec_ok(frame)


def test_add_class_and_hec_filled():
    frame = bytearray(make_frame(Header(sc=0, da=3, sa=4), 64))
    frame[16:18] = b"\x00\x00"
    fixed = set_class_and_hec(bytes(frame), SC_A0)
    assert Header.decode(fixed).sc == SC_A0
    assert hec_ok(fixed)
    assert fixed[18:] == frame[18:]


def test_byte_lanes_first_byte_low():
    assert words16(bytes([0x11, 0x22, 0x33])) == [0x2211, 0x0033]


def test_random_headers_round_trip():
    generator = random.Random(7)
    for _ in range(200):
        header = Header(ttl=generator.randrange(256), ri=generator.randrange(2), fe=generator.randrange(2),
                        ft=generator.randrange(4), sc=generator.randrange(4), we=generator.randrange(2),
                        parity=generator.randrange(2), da=generator.randrange(1 << 48),
                        sa=generator.randrange(1 << 48), ttl_base=generator.randrange(256),
                        extended=generator.randrange(256))
        assert Header.decode(header.encode()) == header
