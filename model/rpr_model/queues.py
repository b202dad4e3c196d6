from collections import deque

PTQ_WORD_BYTES = 4
STQ_WORD_BYTES = 16
QUEUE_WORDS = 512


def words_for(length, word_bytes):
    # one length word ahead of the frame's data words
    return 1 + (length + word_bytes - 1) // word_bytes


class TransitQueue:
    """Store-and-forward queue that counts its length words."""

    def __init__(self, word_bytes, words=QUEUE_WORDS):
        self.word_bytes = word_bytes
        self.capacity = words
        self.frames = deque()
        self.depth = 0
        self.dropped = 0

    def room_for(self, length):
        return self.depth + words_for(length, self.word_bytes) <= self.capacity

    def push(self, frame):
        if not self.room_for(len(frame)):
            self.dropped += 1
            return False
        self.frames.append(frame)
        self.depth += words_for(len(frame), self.word_bytes)
        return True

    def head(self):
        return self.frames[0] if self.frames else None

    def pop(self):
        frame = self.frames.popleft()
        self.depth -= words_for(len(frame), self.word_bytes)
        return frame

    def clear(self):
        self.frames.clear()
        self.depth = 0

    def __len__(self):
        return len(self.frames)


class PrimaryQueue(TransitQueue):
    def __init__(self):
        super().__init__(PTQ_WORD_BYTES)


class SecondaryQueue(TransitQueue):
    def __init__(self, low=64, medium=96, high=128, full=384):
        super().__init__(STQ_WORD_BYTES)
        self.low = low
        self.medium = medium
        self.high = high
        self.full = full

    @property
    def level(self):
        if self.depth >= self.full:
            return "full"
        if self.depth >= self.high:
            return "high"
        if self.depth >= self.medium:
            return "medium"
        if self.depth >= self.low:
            return "low"
        return "empty" if self.depth == 0 else "below_low"

    @property
    def at_low(self):
        return self.depth >= self.low

    @property
    def at_medium(self):
        return self.depth >= self.medium

    @property
    def at_high(self):
        return self.depth >= self.high

    @property
    def at_full(self):
        return self.depth >= self.full
