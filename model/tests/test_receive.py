from rpr_model.frame import FT_FAIRNESS, SC_A0, SC_B, Header, fairness_frame, hec_ok, make_frame
from rpr_model.receive import DECISION_ENTRY, Receiver

STATION = 0x0000_0000_0042
OTHER = 0x0000_0000_0077
GROUP = 0x0100_0000_0001


def frame(**fields):
    return make_frame(Header(**fields), 64)


def test_transit_decrements_ttl_and_renews_hec():
    receiver = Receiver(STATION)
    result = receiver.receive(frame(ttl=5, da=OTHER, sa=OTHER + 1, sc=SC_B))
    assert result.action == "transit"
    assert result.transit_frame[0] == 4
    assert hec_ok(result.transit_frame)
    assert result.transit_frame[18:] == frame(ttl=5, da=OTHER, sa=OTHER + 1)[18:]


def test_own_station_copied_and_stripped():
    result = Receiver(STATION).receive(frame(da=STATION, sa=OTHER))
    assert result.action == "copy"
    assert not result.transit


def test_own_source_stripped_first():
    result = Receiver(STATION).receive(frame(da=STATION, sa=STATION))
    assert result.action == "strip"


def test_group_copied_and_transited():
    result = Receiver(STATION).receive(frame(ttl=9, da=GROUP, sa=OTHER))
    assert result.action == "copy_transit"
    assert result.transit_frame[0] == 8


def test_ttl_expiry_counted():
    receiver = Receiver(STATION)
    for ttl in (0, 1):
        assert receiver.receive(frame(ttl=ttl, da=OTHER, sa=OTHER + 1)).action == "strip"
    assert receiver.counters.ttl_expired == 2
    assert receiver.receive(frame(ttl=1, da=GROUP, sa=OTHER)).action == "copy"


def test_hec_error_stripped_before_anything():
    data = bytearray(frame(da=STATION, sa=OTHER))
    data[5] ^= 0x10
    receiver = Receiver(STATION)
    assert receiver.receive(bytes(data)).action == "strip"
    assert receiver.counters.hec_errors == 1


def test_fairness_consumed_even_from_own_station():
    receiver = Receiver(STATION)
    result = receiver.receive(fairness_frame(STATION, 0, 0x2345))
    assert result.action == "consume" and result.fair_rate == 0x2345
    assert not result.transit


def test_runt_giant_and_abort():
    receiver = Receiver(STATION)
    assert receiver.receive(bytes(19)).action == "abort"
    assert receiver.receive(frame(da=OTHER, sa=OTHER + 1)[:23]).action == "abort"
    assert receiver.receive(frame(da=OTHER, sa=OTHER + 1) + bytes(1616 - 63)).action == "abort"
    assert receiver.receive(frame(da=OTHER, sa=OTHER + 1), aborted=True).action == "abort"
    assert receiver.counters.aborts == 4
    assert receiver.counters.frames == 4
    assert receiver.counters.hec_errors == 1


def test_giant_passes_1616_bytes_before_abort():
    result = Receiver(STATION).receive(frame(da=OTHER, sa=OTHER + 1) + bytes(1600))
    assert len(result.entries) == 808 and result.entries[-1]["abort"]


def test_fifo_entries_carry_decision_on_bytes_18_19():
    receiver = Receiver(STATION)
    result = receiver.receive(make_frame(Header(ttl=3, da=OTHER, sa=OTHER + 1, sc=SC_A0), 65))
    entries = result.entries
    assert len(entries) == 33
    assert entries[0]["first"] and entries[-1]["last"] and entries[-1]["odd"]
    assert [index for index, entry in enumerate(entries) if entry["dec"]] == [DECISION_ENTRY]
    assert entries[DECISION_ENTRY]["transit"] and entries[DECISION_ENTRY]["class"] == SC_A0
    assert entries[0]["data"] & 0xFF == 2


def test_unloaded_domain_discards():
    receiver = Receiver(STATION, loaded=False)
    assert receiver.receive(frame(da=STATION, sa=OTHER)).action == "strip"
    assert receiver.counters.frames == 0


def test_copy_disabled():
    assert Receiver(STATION, copy_enable=False).receive(frame(da=STATION, sa=OTHER)).action == "strip"
    assert Receiver(STATION, copy_enable=False).receive(frame(ttl=4, da=GROUP, sa=OTHER)).action == "transit"


def test_fairness_type_is_header_field():
    data = make_frame(Header(ft=FT_FAIRNESS, da=OTHER, sa=OTHER), 24)
    assert Receiver(STATION).receive(data).action == "consume"
