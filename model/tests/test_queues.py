import pytest

from rpr_model.queues import PrimaryQueue, SecondaryQueue, words_for


@pytest.mark.parametrize("length, ptq, stq", [(24, 7, 3), (64, 17, 5), (65, 18, 6), (1616, 405, 102)])
def test_words_include_length_word(length, ptq, stq):
    assert words_for(length, 4) == ptq
    assert words_for(length, 16) == stq


def test_stq_thresholds_count_length_words():
    stq = SecondaryQueue()
    levels = []
    for _ in range(100):
        stq.push(bytes(64))
        levels.append((stq.depth, stq.level))
    assert (60, "below_low") in levels
    assert (65, "low") in levels
    assert (100, "medium") in levels
    assert (130, "high") in levels
    while stq.push(bytes(64)):
        pass
    assert stq.level == "full"
    assert stq.depth <= 512 and stq.dropped == 1


def test_ptq_holds_five_maximum_frames():
    ptq = PrimaryQueue()
    for _ in range(5):
        assert ptq.push(bytes(400))
    assert not ptq.push(bytes(1616))
    assert ptq.depth == 5 * 101


def test_fifo_order():
    stq = SecondaryQueue()
    for index in range(10):
        stq.push(bytes([index]) * 30)
    assert [stq.pop()[0] for _ in range(10)] == list(range(10))
    assert stq.depth == 0
