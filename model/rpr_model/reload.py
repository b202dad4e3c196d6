import heapq

RING_PERIOD = 40.0
RX_PERIOD = 12.86


class ConfigLoad:
    """cfg_load and the domain's reset_sync, edge by edge in two clocks (times in ns)."""

    def __init__(self, ring_period=RING_PERIOD, domain_period=RX_PERIOD, domain_phase=0.0, value=0):
        self.ring_period = ring_period
        self.domain_period = domain_period
        self.domain_phase = domain_phase
        self.ring_cfg = value

        # ring side
        self.request = 0
        self.pending = 0
        self.loaded_seen = 1
        self.hold = 0
        self.hold_changed = -1e9
        self.ack_sync = [0, 0]
        self.loaded_sync = [0, 0]
        self.ring_load = False

        # domain side
        self.reset_stages = [0, 0]
        self.reset_request = True
        self.request_sync = [0, 0]
        self.ack = 0
        self.loaded = 0
        self.cfg = 0

        self.time = 0.0
        self.loads = []
        self.unsettled_samples = []
        self.history = []

    @property
    def domain_rst_n(self):
        return self.reset_stages[1] == 1 and self.reset_request

    @property
    def busy(self):
        return self.request != self.ack_sync[1]

    @property
    def ring_loaded(self):
        return self.loaded_sync[1] == 1 and not self.busy

    def ring_edge(self):
        ack_seen = self.ack_sync[1]
        loaded_seen_now = self.loaded_sync[1]
        busy = self.request != ack_seen
        fall = self.loaded_seen == 1 and loaded_seen_now == 0
        start = not busy and (self.pending or self.ring_load or fall)
        if start:
            self.hold = self.ring_cfg
            self.hold_changed = self.time
            self.request ^= 1
            self.pending = 0
        elif self.ring_load or fall:
            self.pending = 1
        self.ring_load = False
        self.loaded_seen = loaded_seen_now
        self.ack_sync = [self.ack, self.ack_sync[0]]
        self.loaded_sync = [self.loaded, self.loaded_sync[0]]

    def domain_edge(self):
        if not self.reset_request:
            return
        was_in_reset = not self.domain_rst_n
        self.reset_stages = [1, self.reset_stages[0]]
        if was_in_reset:
            return
        if self.request_sync[1] != self.ack:
            # hold must have settled one domain period before it is taken
            if self.time - self.hold_changed < self.domain_period:
                self.unsettled_samples.append(self.time)
            self.ack = self.request_sync[1]
            self.loaded = 1
            self.cfg = self.hold
            self.loads.append((self.time, self.hold))
        self.request_sync = [self.request, self.request_sync[0]]

    def assert_reset(self):
        self.reset_request = False
        self.reset_stages = [0, 0]
        self.request_sync = [0, 0]
        self.ack = 0
        self.loaded = 0
        self.cfg = 0

    def release_reset(self):
        self.reset_request = True

    def write(self, value):
        self.ring_cfg = value
        self.ring_load = True

    def run(self, until, events=()):
        """Runs to time `until`; events are (time, callable) applied before edges at that time."""
        queue = []
        for order, (time, action) in enumerate(events):
            heapq.heappush(queue, (time, 0, order, action))
        ring_time = self.ring_period
        domain_time = self.domain_phase if self.domain_phase > 0 else self.domain_period
        order = len(events)
        while True:
            next_edge = min(ring_time, domain_time)
            if queue and queue[0][0] <= next_edge:
                time, _, _, action = heapq.heappop(queue)
                self.time = time
                action(self)
                continue
            if next_edge > until:
                break
            self.time = next_edge
            if ring_time <= domain_time:
                self.ring_edge()
                ring_time += self.ring_period
            else:
                self.domain_edge()
                domain_time += self.domain_period
            self.history.append((self.time, self.domain_rst_n, self.loaded, self.cfg, self.ring_loaded))
            order += 1
        self.time = until
