import random
from collections import deque

import pytest

from rpr_model.frame import SC_A0, SC_A1, SC_B, SC_C, Header, make_frame, words16
from rpr_model.receive import Receiver
from rpr_model.reload import ConfigLoad
from rpr_model.top import (REGION_A0, REGION_A1, REGION_B, REGION_C, REGIONS, RESET_LARGEST,
                           AddBuffer, AddStaging, AddStream, OutOfService, ReceiveBuffer,
                           beats_for, largest_fitting, largest_words, layout_holds_largest,
                           line_region, region_of, region_words, send_bits, service_order)
from rpr_model.transmit import Transmitter

STATION = 0x42
LARGEST = {SC_A0: 512, SC_A1: 256, SC_B: 1616, SC_C: 1616}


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
            buffer.drain(generator.randrange(REGIONS))
        for region in buffer.regions:
            assert 0 <= region.used + region.reserved <= region.words
        buffer.clock()
    assert all(stored for send, stored in outcomes if send)
    assert any(not stored for send, stored in outcomes if not send)
    assert sum(1 for send, _ in outcomes if send) > 400


def test_send_falls_the_cycle_after_the_reserving_beat():
    buffer = AddBuffer(region_a0=130, region_b=203, largest_c=1024)
    assert buffer.holds_largest()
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


def add_frame(buffer, service_class, length):
    """One client frame at one beat a cycle; True if it was stored."""
    discards = buffer.discards
    beats = beats_for(length)
    for beat in range(beats):
        buffer.beat(service_class, beat == 0, beat == beats - 1, length)
        buffer.clock()
    return buffer.discards == discards


# REGIONS AND SEND BITS
def test_region_is_three_less_the_class():
    assert [region_of(service_class) for service_class in (SC_A0, SC_A1, SC_B, SC_C)] \
        == [REGION_A0, REGION_A1, REGION_B, REGION_C]


def test_send_bit_4n_plus_r():
    buffers = [AddBuffer() for _ in range(4)]
    assert send_bits(buffers) == 0xFFFF
    # a 24-byte frame leaves region A1 of ringlet 2 with 32 words against W = 33
    assert add_frame(buffers[2], SC_A1, 24)
    buffers[3].out_of_service = True
    buffers[3].clock()
    assert send_bits(buffers) == 0x0FFF & ~(1 << 9)


def test_reset_layout_holds_one_largest_frame_of_every_class():
    words = region_words(68, 36, 204)
    assert words == (68, 36, 204, 204)
    widths = [largest_words(largest) for largest in RESET_LARGEST]
    assert widths == [65, 33, 203, 203] and sum(widths) == 504
    assert layout_holds_largest(words, RESET_LARGEST)
    buffer = AddBuffer()
    assert buffer.holds_largest()
    for service_class in (SC_A0, SC_A1, SC_B, SC_C):
        assert buffer.send[region_of(service_class)]
        assert add_frame(buffer, service_class, LARGEST[service_class])
    assert buffer.discards == 0
    assert [len(region.stored) for region in buffer.regions] == [1, 1, 1, 1]


def test_a1_limit_left_by_b_and_c_at_1616_bytes():
    left = 512 - largest_words(512) - 2 * largest_words(1616)
    assert left == 41 and largest_fitting(left) == 320
    assert layout_holds_largest(region_words(65, 41, 203), (512, 320, 1616, 1616))
    assert not layout_holds_largest(region_words(65, 41, 203), (512, 321, 1616, 1616))
    assert not layout_holds_largest(region_words(65, 42, 203), (512, 328, 1616, 1616))
    buffer = AddBuffer(region_a0=65, region_a1=41, region_b=203, largest_a1=320)
    assert buffer.holds_largest()
    assert add_frame(buffer, SC_A1, 320)


def test_frame_that_does_not_fit_its_region_is_discarded_and_counted():
    buffer = AddBuffer()
    assert add_frame(buffer, SC_A1, 200)
    assert not buffer.send[REGION_A1]
    # 10 words left in region A1 against 26
    assert not add_frame(buffer, SC_A1, 200)
    assert buffer.discards == 1
    # longer than the class's largest frame, with room to spare
    assert not add_frame(buffer, SC_A0, 520)
    assert buffer.discards == 2
    # the other regions go on taking frames
    assert add_frame(buffer, SC_B, 1616) and add_frame(buffer, SC_C, 1616)
    assert add_frame(buffer, SC_A0, 512)
    assert [len(region.stored) for region in buffer.regions] == [1, 1, 1, 1]
    assert buffer.discards == 2


# ADD STREAM
def test_line_region_and_service_order():
    assert line_region(0, REGION_B) == REGION_B
    assert line_region(0b1000, REGION_A0) == REGION_C
    assert line_region(0b0110, REGION_C) == REGION_A1
    assert service_order(REGION_B) == [REGION_B, REGION_A0, REGION_A1, REGION_C]
    assert service_order(REGION_A0) == [REGION_A0, REGION_A1, REGION_B, REGION_C]


class Partition:
    """Partition side of one ringlet's add stream, in core cycles.

    Each region's staging takes the descriptor and two data words of its next
    frame out of its FIFO, on the line or not, and every entry taken returns a
    credit a few cycles later, one pulse a cycle per region. Frames start only
    in the regions that on_line(cycle) names, so the others are held.
    """

    LINE_CYCLES = 3             # two transmit clocks a word
    RETURN_CYCLES = 4

    def __init__(self, stream, on_line):
        self.stream = stream
        self.on_line = on_line
        self.fifo = [deque() for _ in range(REGIONS)]
        self.descriptor = [None] * REGIONS
        self.slot = [deque() for _ in range(REGIONS)]
        self.returns = deque([0] * self.RETURN_CYCLES)
        self.owed = [16] * REGIONS          # the initial grants, then entries taken
        self.line = None
        self.left = 0
        self.dry = 0
        self.words = {region: [] for region in range(REGIONS)}
        self.received = [0] * REGIONS
        self.taken = 0

    def cycle(self, cycle):
        for _, region, sof, word in self.stream.sent[self.taken:]:
            self.fifo[region].append((sof, word))
            self.received[region] += 1
            assert len(self.fifo[region]) <= 16, "word sent without a staging entry"
        self.taken = len(self.stream.sent)

        for region in range(REGIONS):
            fifo = self.fifo[region]
            if not fifo:
                continue
            sof, word = fifo[0]
            if sof and self.descriptor[region] is None:
                self.descriptor[region] = word
            elif not sof and len(self.slot[region]) < 2:
                self.slot[region].append(word)
            else:
                continue
            fifo.popleft()
            self.owed[region] += 1

        if self.line is None:
            for region in self.on_line(cycle):
                if self.descriptor[region] is not None and self.slot[region]:
                    self.line = region
                    self.left = ((self.descriptor[region] & 0x7FF) + 1) // 2
                    self.descriptor[region] = None
                    break
        elif cycle % self.LINE_CYCLES == 0:
            slot = self.slot[self.line]
            if slot:
                self.words[self.line].append(slot.popleft())
                self.left -= 1
                if self.left == 0:
                    self.line = None
            else:
                self.dry += 1

        # add_credit pulses at most once a cycle per region
        pulses = 0
        for region in range(REGIONS):
            if self.owed[region]:
                self.owed[region] -= 1
                pulses |= 1 << region
        self.returns.append(pulses)
        return self.returns.popleft()


def run_stream(frames, on_line, cycles, ingress_busy=True, later=()):
    """on_line: the regions whose frames may start, or a function of the cycle
    giving them. later: frames (cycle, class, length) queued at that cycle."""
    if not callable(on_line):
        on_line = (lambda regions: lambda cycle: regions)(on_line)
    stream = AddStream()
    arrivals = [(0, service_class, length) for service_class, length in frames] + list(later)
    partition = Partition(stream, on_line)
    for cycle in range(cycles):
        for when, service_class, length in arrivals:
            if when == cycle:
                stream.queue(make_frame(Header(sc=service_class, da=7, sa=STATION), length), service_class)
        pulses = partition.cycle(cycle)
        # ingress writes take seven SRAM cycles in eight
        stream.tick(pulses, ingress=ingress_busy and cycle % 8 != 0)
        assert all(0 <= credits <= 16 for credits in stream.credits)
    return stream, partition


@pytest.mark.parametrize("line", [REGION_A0, REGION_A1, REGION_B, REGION_C])
def test_line_region_never_starved_by_other_regions(line):
    line_class = 3 - line
    others = [service_class for service_class in (SC_A0, SC_A1, SC_B, SC_C) if service_class != line_class]
    frames = [(service_class, 200) for service_class in others for _ in range(3)]
    frames += [(line_class, LARGEST[line_class])] * 2
    stream, partition = run_stream(frames, [line], 12000)
    assert partition.dry == 0
    expected = make_frame(Header(sc=line_class, da=7, sa=STATION), LARGEST[line_class])
    assert partition.words[line] == words16(expected) * 2
    # regions not on the line have their 16 credits and the 3 entries taken ahead
    for region in range(REGIONS):
        if region != line:
            assert partition.received[region] + stream.credits[region] == 19


def test_a0_flows_while_a1_has_no_credit():
    frames = [(SC_A1, 256)] * 4 + [(SC_A0, 512)] * 8
    stream, partition = run_stream(frames, [REGION_A0], 30000)
    assert partition.dry == 0
    assert len(partition.words[REGION_A0]) == 8 * 256
    assert partition.received[REGION_A1] + stream.credits[REGION_A1] == 19
    # no hold ever waits on credit, so A1 holds nothing once its credits are gone
    assert not any(hold.region == REGION_A1 for hold in stream.holds)


def test_words_of_a_held_region_never_block_the_line():
    # A1 is on the line first and then held with its next frames queued, and
    # A0 frames arrive once A1 has filled its staging
    frames = [(SC_A1, 256)] * 6
    later = [(1000, SC_A0, 512)] * 4

    def on_line(cycle):
        return [REGION_A1] if cycle < 600 else [REGION_A0]

    stream, partition = run_stream(frames, on_line, 20000, later=later)
    assert partition.dry == 0
    assert len(partition.words[REGION_A0]) == 4 * 256
    assert not stream.holds


def test_stop_inside_four_frames_counts_four():
    frames = [(service_class, 400) for service_class in (SC_A0, SC_A1, SC_B, SC_C)]
    stream, partition = run_stream(frames, [], 200, ingress_busy=False)
    assert all(context is not None for context in stream.context)
    stream.stop()
    assert stream.discards == 4
    assert not stream.holds and stream.credits == [0] * REGIONS and stream.line == REGION_A0
    # pulses are ignored while the stream is stopped
    sent = len(stream.sent)
    for _ in range(20):
        stream.tick(0b1111)
    assert len(stream.sent) == sent and stream.credits == [0] * REGIONS
    stream.restart()
    stream.queue(make_frame(Header(sc=SC_B, da=7, sa=STATION), 24), SC_B)
    for _ in range(40):
        stream.tick(0b0100)
    assert [sof for _, region, sof, _ in stream.sent[sent:]].count(True) == 1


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
    staging = [AddStaging() for _ in range(REGIONS)]
    sequence = OutOfService(buffer, transmitter, staging)

    blocked = make_frame(Header(sc=SC_C, da=7, sa=STATION), 200)
    transmitter.offer_add("c", blocked, SC_C)
    for word in range(16):
        staging[REGION_C].send(word, sof=word == 0)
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
