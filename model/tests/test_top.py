import random

import pytest

from rpr_model.frame import SC_A0, SC_A1, SC_B, SC_C, Header, make_frame
from rpr_model.receive import Receiver
from rpr_model.reload import ConfigLoad
from rpr_model.top import (AddBuffer, AddStaging, OutOfService, ReceiveBuffer, beats_for,
                           region_of)
from rpr_model.transmit import Transmitter

STATION = 0x42
LARGEST = {SC_A0: 512, SC_A1: 512, SC_B: 1616, SC_C: 1616}


# SEND TIMING
def test_frame_started_while_send_high_always_fits():
    generator = random.Random(11)
    buffer = AddBuffer()
    sending = None
    started_with_send = []
    outcomes = []
    for cycle in range(60000):
        if sending is None and generator.random() < 0.6:
            service_class = generator.choice((SC_A0, SC_A1, SC_B, SC_C))
            send = buffer.send[region_of(service_class)]
            if send or generator.random() < 0.3:
                length = generator.randrange(24, LARGEST[service_class] + 1)
                sending = {"class": service_class, "length": length, "beats": beats_for(length),
                           "sent": 0, "send": send}
        if sending:
            first = sending["sent"] == 0
            sending["sent"] += 1
            last = sending["sent"] == sending["beats"]
            discards = buffer.discards
            buffer.beat(sending["class"], first, last, sending["length"] if last else 0)
            if last:
                outcomes.append((sending["send"], buffer.discards == discards))
                sending = None
        if generator.random() < 0.02:
            buffer.drain(generator.randrange(3))
        for region in buffer.regions:
            assert 0 <= region.used + region.reserved <= region.words
        buffer.clock()
    assert all(stored for send, stored in outcomes if send)
    assert any(not stored for send, stored in outcomes if not send)
    assert sum(1 for send, _ in outcomes if send) > 400


def test_send_falls_the_cycle_after_the_reserving_beat():
    buffer = AddBuffer(region_a=130)
    assert buffer.send[0]
    buffer.beat(SC_A0, True, False)
    buffer.clock()
    # 130 words less 65 reserved still hold one largest frame
    assert buffer.send[0]
    buffer.beat(SC_A0, False, True, 24)
    buffer.clock()
    buffer.beat(SC_A0, True, False)
    buffer.clock()
    assert not buffer.send[0]


def test_long_frame_and_out_of_service_discarded():
    buffer = AddBuffer()
    for beat in range(65):
        buffer.beat(SC_A1, beat == 0, beat == 64, 520)
    assert buffer.discards == 1
    buffer.out_of_service = True
    for beat in range(3):
        buffer.beat(SC_C, beat == 0, beat == 2, 24)
    assert buffer.discards == 2
    assert all(not region.stored for region in buffer.regions)


# RECEIVE BUFFER REGIONS
def long_frame(ringlet, index):
    return make_frame(Header(da=STATION, sa=0x100 + ringlet), 1616, fill=ringlet * 16 + index)


@pytest.mark.parametrize("frames_each", [1, 3])
def test_four_long_frames_finishing_together_drain(frames_each):
    buffer = ReceiveBuffer()
    feeds = {ringlet: b"".join(long_frame(ringlet, index) for index in range(frames_each))
             for ringlet in range(4)}
    positions = {ringlet: 0 for ringlet in range(4)}
    delivered = {ringlet: [] for ringlet in range(4)}
    current = {ringlet: bytearray() for ringlet in range(4)}
    finish_cycles = {ringlet: [] for ringlet in range(4)}
    cycle = 0
    while cycle < 50000:
        # a ringlet byte stream reaches the core at about two bytes every three cycles
        if cycle % 3 == 0:
            for ringlet in range(4):
                offset = positions[ringlet]
                if offset < len(feeds[ringlet]):
                    in_frame = offset % 1616
                    chunk = feeds[ringlet][offset:offset + 2]
                    last = in_frame + 2 >= 1616
                    buffer.write(ringlet, chunk, last=last)
                    positions[ringlet] += 2
                    if last:
                        finish_cycles[ringlet].append(cycle)
        beat = buffer.beat()
        if beat:
            ringlet, data, last = beat
            current[ringlet] += data
            if last:
                delivered[ringlet].append(bytes(current[ringlet]))
                current[ringlet] = bytearray()
        cycle += 1
        if all(len(delivered[ringlet]) == frames_each for ringlet in range(4)):
            break
    assert len({cycles[0] for cycles in finish_cycles.values()}) == 1
    assert buffer.drops == [0, 0, 0, 0]
    for ringlet in range(4):
        assert delivered[ringlet] == [long_frame(ringlet, index) for index in range(frames_each)]
        assert buffer.used[ringlet] == 0


def test_receive_region_overflow_drops_whole_frame():
    buffer = ReceiveBuffer(region_words=150)
    frame = long_frame(0, 0)
    for offset in range(0, 1616, 2):
        buffer.write(0, frame[offset:offset + 2], last=offset + 2 >= 1616)
    assert buffer.drops[0] == 1
    assert buffer.used[0] == 0 and buffer.beat() is None


def test_receive_abort_drops_frame():
    buffer = ReceiveBuffer()
    buffer.write(1, bytes(30))
    buffer.write(1, bytes(2), last=True, abort=True)
    assert buffer.beat() is None and buffer.used[1] == 0


# OUT OF SERVICE WITH A BLOCKED ADD FRAME
def test_out_of_service_with_blocked_add_frame():
    transmitter = Transmitter()
    transmitter.peer_received(0)
    buffer = AddBuffer()
    staging = [AddStaging() for _ in range(3)]
    sequence = OutOfService(buffer, transmitter, staging)

    blocked = make_frame(Header(sc=SC_C, da=7, sa=STATION), 200)
    transmitter.offer_add("c", blocked, SC_C)
    for word in range(16):
        staging[2].send(word, sof=word == 0)
    for beat in range(10):
        buffer.beat(SC_C, beat == 0, beat == 9, 80)
    buffer.beat(SC_C, True, False)
    transmitter.offer_transit(make_frame(Header(sc=SC_A1, da=7, sa=9), 300), SC_A1)
    transmitter.run(100)
    assert transmitter.wire[0].source == "ptq" and transmitter.current

    cycles = 0
    while sequence.state != "out_of_service":
        sequence.step(True)
        transmitter.tick()
        cycles += 1
        assert cycles < 1000
    assert sequence.log == ["stop_add", "wait_idle", "reset", "gate_off", "out_of_service"]
    # the transit frame went out through the bypass, so it is cut and aborted
    assert [record.source for record in transmitter.wire] == ["ptq"]
    assert transmitter.wire[0].aborted and transmitter.wire[0].end is not None
    assert transmitter.add_discards == 1
    assert buffer.discards == 1
    assert all(region.credits == 16 and not region.entries for region in staging)
    assert not any(region.stored for region in buffer.regions)

    while sequence.state != "in_service":
        sequence.step(False)
        transmitter.tick()
    transmitter.peer_received(0xFFFF)
    transmitter.shapers["d"].credit = transmitter.shapers["d"].high
    assert transmitter.offer_add("c", make_frame(Header(sc=SC_C, da=7, sa=STATION), 64), SC_C)
    transmitter.run(100)
    assert transmitter.wire[-1].source == "add_c" and not transmitter.wire[-1].aborted


def test_out_of_service_cuts_add_frame_on_the_wire():
    transmitter = Transmitter()
    transmitter.shapers["d"].credit = transmitter.shapers["d"].high
    transmitter.offer_add("c", make_frame(Header(sc=SC_C, da=7, sa=STATION), 400), SC_C)
    transmitter.run(50)
    transmitter.set_oos(True)
    transmitter.run(100)
    record = transmitter.wire[0]
    assert record.aborted and len(record.data) < 400
    assert transmitter.tx_idle


# STAGING CREDITS ACROSS RESETS
def test_staging_credits_survive_resets():
    generator = random.Random(5)
    staging = AddStaging()
    for cycle in range(20000):
        action = generator.random()
        if action < 0.4:
            staging.send(cycle & 0xFFFF)
        elif action < 0.7 and staging.entries:
            staging.pop()
        elif action < 0.95:
            staging.return_credits(generator.randrange(3))
        elif action < 0.96:
            staging.reset()
        assert staging.conserved()
        assert 0 <= staging.credits <= 16


# SHORT LOSS OF SIGNAL, THEN RELOAD
def test_short_los_pulse_reloads_before_traffic():
    station = 0x42
    for phase in [step * 0.7 for step in range(18)]:
        for width in (0.3, 2.0, 8.0, 20.0, 45.0, 400.0):
            for start in range(3000, 3080, 9):
                load = ConfigLoad(domain_phase=phase, value=station)
                load.run(6000, [(start, ConfigLoad.assert_reset),
                                (start + width, ConfigLoad.release_reset)])
                assert load.loaded and load.cfg == station and load.ring_loaded
                assert not load.unsettled_samples
                after = [entry for entry in load.history if entry[0] >= start]
                assert not after[0][2]
                reloaded = [time for time, rst_n, loaded, cfg, _ in after if loaded]
                assert reloaded and reloaded[0] - start - width < 400
                for time, rst_n, loaded, cfg, _ in after:
                    assert not loaded or cfg == station


def test_receive_discards_until_reloaded():
    load = ConfigLoad(value=STATION)
    load.run(3000, [(2000, ConfigLoad.assert_reset), (2003, ConfigLoad.release_reset)])
    frame = make_frame(Header(da=STATION, sa=9), 64)
    unloaded = Receiver(station=load.cfg, loaded=bool(load.loaded))
    assert load.loaded and unloaded.receive(frame).action == "copy"
    assert Receiver(station=0, loaded=False).receive(frame).action == "strip"
