import random

import pytest

from rpr_model.frame import CTL_ABORT, CTL_IDLE, CTL_LAST, SC_A0, SC_A1, SC_B, SC_C, Header, make_frame
from rpr_model.rates import RATE_WIDTHS, line_rate
from rpr_model.transmit import Transmitter, TxConfig


REGION_CLASS = {"a0": SC_A0, "a1": SC_A1, "b": SC_B, "c": SC_C}
CLASS_REGION = {service_class: region for region, service_class in REGION_CLASS.items()}


def frame(service_class, length=64, fill=0):
    return make_frame(Header(sc=service_class, da=1, sa=2), length, fill)


def wire_frames(transmitter):
    """Cuts the line into frames, checking that every frame is one unbroken run."""
    frames = []
    current = None
    for byte, ctl in transmitter.line:
        if ctl == CTL_IDLE:
            assert current is None, "idle inside a frame"
            continue
        if current is None:
            current = bytearray()
        if ctl != CTL_ABORT or byte:
            current.append(byte)
        if ctl in (CTL_LAST, CTL_ABORT):
            frames.append((bytes(current), ctl == CTL_ABORT))
            current = None
    return frames


def test_fairness_frame_waits_for_frame_boundary():
    transmitter = Transmitter()
    transmitter.offer_add("c", frame(SC_C, 100), SC_C)
    transmitter.shapers["d"].credit = transmitter.shapers["d"].high
    transmitter.run(10)
    transmitter.peer_advertisement(0x1234)
    transmitter.run(200)
    sources = [record.source for record in transmitter.wire]
    assert sources == ["add_c", "fairness"]
    assert transmitter.wire[1].start == transmitter.wire[0].end + 1
    assert all(not aborted for _, aborted in wire_frames(transmitter))


def test_ptq_never_waits_behind_stq():
    transmitter = Transmitter()
    transmitter.shapers["d"].credit = transmitter.shapers["d"].high
    for index in range(20):
        transmitter.offer_transit(frame(SC_C, 200, index), SC_C)
    transmitter.run(50)
    transmitter.offer_transit(frame(SC_A1, 64), SC_A1)
    transmitter.run(400)
    starts = [(record.source, record.start) for record in transmitter.wire]
    first_stq_end = transmitter.wire[0].end
    assert ("ptq", first_stq_end + 1) in starts


@pytest.mark.parametrize("width", RATE_WIDTHS)
def test_no_frame_starts_without_credit(width):
    config = TxConfig(rate_a0=0x1000_0000, rate_a1=0x0800_0000, rate_b=0x1000_0000,
                      shaper_low_limit=300, shaper_high_limit=600)
    transmitter = Transmitter(width, config)
    generator = random.Random(width)
    for clock in range(30000):
        if clock % 50 == 0:
            for region, service_class in REGION_CLASS.items():
                if len(transmitter.add[region]) < 3:
                    transmitter.offer_add(region, frame(service_class, generator.randrange(24, 300)), service_class)
        # transit below the unreserved rate, so the STQ never reaches full
        if clock % 197 == 0:
            transmitter.offer_transit(frame(SC_C, generator.randrange(24, 200)), SC_C)
        transmitter.tick()
    one_byte = line_rate(width)
    paid = {record.shaper for record in transmitter.wire}
    assert {"a0", "a1", "b", "d"} <= paid
    for record in transmitter.wire:
        if record.shaper:
            assert record.credit >= 300 * one_byte
        else:
            assert record.source in ("ptq", "fairness")
    for shaper in transmitter.shapers.values():
        assert shaper.in_range()
    frames = wire_frames(transmitter)
    assert len(frames) == len([record for record in transmitter.wire if record.end is not None])


@pytest.mark.parametrize("width", RATE_WIDTHS)
def test_committed_class_held_to_its_rate(width):
    config = TxConfig(rate_a0=0x2000_0000)
    transmitter = Transmitter(width, config)
    for clock in range(40000):
        if len(transmitter.add["a0"]) < 2:
            transmitter.offer_add("a0", frame(SC_A0, 200), SC_A0)
        transmitter.tick()
    sent = sum(len(record.data) for record in transmitter.wire if record.source == "add_a0")
    # the credit starts at 0 and a frame needs the low limit
    assert sent <= 40000 // 8 + 200
    assert sent >= 40000 // 8 - 1616 - 200


@pytest.mark.parametrize("width", RATE_WIDTHS)
def test_stq_transit_held_to_unreserved_rate(width):
    config = TxConfig(rate_a0=0x4000_0000)
    transmitter = Transmitter(width, config)
    for clock in range(40000):
        if len(transmitter.stq) < 4:
            transmitter.offer_transit(frame(SC_C, 100), SC_C)
        transmitter.tick()
    sent = sum(len(record.data) for record in transmitter.wire if record.source == "stq")
    assert sent <= 40000 * 3 // 4 + 3232
    assert sent >= 40000 * 3 // 4 - 1616 - 100


def test_fair_eligible_add_stops_at_received_rate():
    # the limit acts at frame starts, so it overshoots by part of a frame per aging interval
    transmitter = Transmitter(32)
    transmitter.peer_received(0x2000)
    for clock in range(120000):
        if len(transmitter.add["c"]) < 2:
            transmitter.offer_add("c", frame(SC_C, 100), SC_C)
        transmitter.tick()
    sent = sum(len(record.data) for record in transmitter.wire if record.source == "add_c" and record.start >= 20000)
    assert 100000 // 8 <= sent <= 100000 * 115 // 800
    for record in transmitter.wire:
        if record.source == "add_c":
            assert record.fair_allowed


@pytest.mark.parametrize("first, follows", [(63, True), (64, True), (65, False)])
def test_add_follows_back_to_back_on_the_lagging_count(first, follows):
    # The limit of 0x0400 is reached at 63 bytes. A successor that follows
    # back to back misses the last two bytes of the frame ahead.
    transmitter = Transmitter(32)
    transmitter.peer_received(0x0400)
    transmitter.offer_add("c", frame(SC_C, first), SC_C)
    transmitter.offer_add("c", frame(SC_C, 24), SC_C)
    transmitter.run(300)
    starts = [record.start for record in transmitter.wire if record.source == "add_c"]
    assert starts == ([1, first + 1] if follows else [1])


@pytest.mark.parametrize("first, starts", [(62, True), (63, False)])
def test_add_after_idle_line_sees_every_byte(first, starts):
    transmitter = Transmitter(32)
    transmitter.peer_received(0x0400)
    transmitter.offer_add("c", frame(SC_C, first), SC_C)
    transmitter.run(first + 10)
    transmitter.offer_add("c", frame(SC_C, 24), SC_C)
    transmitter.run(300)
    adds = [record for record in transmitter.wire if record.source == "add_c"]
    assert len(adds) == (2 if starts else 1)


def test_oos_aborts_cut_through_and_discards_staged_add():
    transmitter = Transmitter()
    transmitter.peer_received(0)
    transmitter.offer_add("c", frame(SC_C, 300), SC_C)
    transmitter.offer_transit(frame(SC_A0, 500), SC_A0)
    transmitter.run(40)
    assert transmitter.wire[0].source == "ptq"
    transmitter.set_oos(True)
    transmitter.run(5)
    assert transmitter.tx_idle
    assert transmitter.wire[-1].aborted and len(transmitter.wire) == 1
    assert transmitter.add_discards == 1
    assert wire_frames(transmitter)[-1][1]


def test_oos_lets_stored_frame_finish():
    transmitter = Transmitter()
    transmitter.offer_transit(frame(SC_A1, 100), SC_A1)
    transmitter.offer_transit(frame(SC_A1, 100, 5), SC_A1)
    transmitter.run(110)
    assert transmitter.wire[-1].source == "ptq" and transmitter.wire[-1].end is None
    transmitter.set_oos(True)
    transmitter.run(200)
    assert not transmitter.wire[-1].aborted
    assert len(transmitter.wire) == 2 and transmitter.tx_idle


def test_every_frame_ends_and_queues_drain():
    transmitter = Transmitter(32, TxConfig(rate_a0=0x1000_0000, rate_a1=0x1000_0000, rate_b=0x1000_0000))
    generator = random.Random(3)
    offered = 0
    for clock in range(5000):
        if generator.random() < 0.01:
            service_class = generator.choice((SC_A0, SC_A1, SC_B, SC_C))
            region = CLASS_REGION[service_class]
            transmitter.offer_add(region, frame(service_class, generator.randrange(24, 400)), service_class)
            offered += 1
        if generator.random() < 0.01:
            service_class = generator.choice((SC_A0, SC_C))
            transmitter.offer_transit(frame(service_class, generator.randrange(24, 400)), service_class)
            offered += 1
        transmitter.tick()
    transmitter.run(100000)
    assert transmitter.current is None
    assert not len(transmitter.ptq) and not len(transmitter.stq)
    assert not any(transmitter.add.values())
    sent = [record for record in transmitter.wire if record.source != "fairness"]
    assert len(sent) == offered
    assert all(not aborted for _, aborted in wire_frames(transmitter))


def test_no_fairness_frame_while_out_of_service():
    transmitter = Transmitter()
    transmitter.set_oos(True)
    transmitter.peer_advertisement(0x0100)
    transmitter.run(100)
    assert transmitter.wire == [] and transmitter.tx_idle
    transmitter.set_oos(False)
    transmitter.run(30)
    assert [record.source for record in transmitter.wire] == ["fairness"]


def test_bypass_frame_that_loses_is_stored():
    transmitter = Transmitter()
    transmitter.peer_advertisement(0x0100)
    transmitter.offer_transit(frame(SC_A0, 64), SC_A0)
    transmitter.run(200)
    assert [record.source for record in transmitter.wire] == ["fairness", "ptq"]
    assert transmitter.current is None
    transmitter.offer_transit(frame(SC_A0, 64), SC_A0)
    transmitter.run(5)
    transmitter.set_oos(True)
    transmitter.run(100)
    assert len(transmitter.wire) == 3 and transmitter.wire[-1].aborted


@pytest.mark.parametrize("width", RATE_WIDTHS)
def test_committed_shapers_pass_at_low_limit(width):
    config = TxConfig(rate_a0=0x4000_0000, shaper_low_limit=100, shaper_high_limit=200)
    transmitter = Transmitter(width, config)
    transmitter.offer_add("a0", frame(SC_A0, 24), SC_A0)
    transmitter.run(390)
    assert not transmitter.wire
    transmitter.run(20)
    assert transmitter.wire[0].source == "add_a0"
    assert transmitter.wire[0].credit >= 100 * line_rate(width)


def test_crossed_limits_pass_nothing():
    config = TxConfig(rate_a0=0x4000_0000, shaper_low_limit=300, shaper_high_limit=200)
    transmitter = Transmitter(32, config)
    transmitter.offer_add("a0", frame(SC_A0, 24), SC_A0)
    transmitter.offer_transit(frame(SC_C, 24), SC_C)
    transmitter.run(2000)
    assert not transmitter.wire


# A0 UNDER A HELD A1
def backlog_a0_and_a1(transmitter, clocks, transit=None):
    for clock in range(clocks):
        # A1 first, so a shared staging FIFO would put it ahead of A0
        for region, length in (("a1", 1616), ("a0", 512)):
            if len(transmitter.add[region]) < 2:
                transmitter.offer_add(region, frame(REGION_CLASS[region], length, clock), REGION_CLASS[region])
        if transit and len(transmitter.stq) < 60:
            transmitter.offer_transit(frame(SC_C, transit, clock), SC_C)
        transmitter.tick()
    return {source: sum(len(record.data) for record in transmitter.wire if record.source == source)
            for source in ("add_a0", "add_a1", "stq")}


@pytest.mark.parametrize("width", RATE_WIDTHS)
def test_a0_keeps_its_rate_while_a1_is_held_by_its_shaper(width):
    # A1 at 1/64 of the line never earns the 1616-byte low limit in the run
    clocks = 40000
    config = TxConfig(rate_a0=0x4000_0000, rate_a1=0x0400_0000)
    sent = backlog_a0_and_a1(Transmitter(width, config), clocks)
    assert sent["add_a1"] == 0
    # the A0 credit starts at 0 and a frame starts at the low limit
    assert sent["add_a0"] >= clocks // 4 - 1616 - 512
    assert sent["add_a0"] <= clocks // 4 + 512


def test_a0_keeps_its_rate_while_a1_waits_for_the_stq():
    # transit keeps the STQ at or above full, which stops A1 and not A0
    clocks = 40000
    config = TxConfig(rate_a0=0x4000_0000, rate_a1=0x4000_0000)
    transmitter = Transmitter(32, config)
    sent = backlog_a0_and_a1(transmitter, clocks, transit=1000)
    assert transmitter.stq.at_full
    assert sent["add_a1"] == 0 and sent["stq"] > clocks // 2
    assert sent["add_a0"] >= clocks // 4 - 1616 - 512
