"""The top's library port, prefetch buffers, restores, write-back order and soft-bit bus."""

from dataclasses import dataclass

LANES = 4
SOURCES = 256
HIT_LATENCY = 3            # pin strobe to restore at the lane port on a prefetch hit
DEMAND_START = 7           # pin strobe to the first demand read grant
READ_LANDS = 2             # grant to read data in the buffer
WRITE_ACCESS = 1           # grant to the write in the macros and in matching buffers
BUS_LATENCY = 3

# BUFFER STATES
EMPTY = "EMPTY"
NEED = "NEED"
FILLING = "FILLING"
FULL = "FULL"
ISSUED = "ISSUED"
HELD = "HELD"

# REQUESTER PRIORITIES
DEMAND = 1
WRITE_BACK = 2
PREFETCH = 3
HOST = 4


@dataclass
class Buffer:
    state: str = EMPTY
    slot: int = -1
    source: int = -1
    data: int = 0
    demand: bool = False
    resend: bool = False


@dataclass
class Request:
    priority: int
    eligible: int
    order: int
    kind: str                  # "read" or "write"
    lane: int = -1             # buffer of a read, lane of a write-back, -1 for the host
    source: int = 0
    data: int = 0


@dataclass
class Restore:
    cycle: int                 # cycle in which the restore is at the lane port
    lane: int
    source: int
    data: int


class Library:
    """One access a cycle: grant, access, then read data lands on the shared library data bus."""

    def __init__(self, frame_length=256, enables=0xF):
        self.states = [0] * SOURCES
        self.schedule = [0] * SOURCES
        self.frame_length = frame_length
        self.enables = enables
        self.buffers = [Buffer() for _ in range(LANES)]
        self.requests = []
        self.accesses = {}         # cycle -> granted request
        self.landings = {}         # cycle -> (lane, source, data)
        self.restores = []
        self.grants = []
        self.cycle = 0
        self.order = 0
        self.pending_prefetch = None
        self.next_slot = 0         # committed next-slot register
        self.last_strobe = None    # slot of the last strobe that met an enabled lane, None before the frame runs
        self.miss_count = 0
        self.resend_count = 0

    # SCHEDULE
    def source_of(self, slot, lane):
        return (self.schedule[slot] >> (8 * lane)) & 0xFF

    def predicted(self, slot):
        length = self.frame_length or 256
        return 0 if slot + 1 >= length else slot + 1

    # REQUESTERS
    def _request(self, priority, kind, lane=-1, source=0, data=0, eligible=None):
        self.order += 1
        self.requests.append(Request(priority, self.cycle if eligible is None else eligible,
                                     self.order, kind, lane, source, data))

    def prefetch(self, slot):
        """Tag every enabled lane's empty buffer with the slot's source."""
        for lane, buffer in enumerate(self.buffers):
            if self.enables >> lane & 1 and buffer.state == EMPTY:
                buffer.state, buffer.slot, buffer.source = NEED, slot, self.source_of(slot, lane)
                buffer.demand = False
                self._request(PREFETCH, "read", lane, buffer.source)

    def write_back(self, lane, source, data):
        self._request(WRITE_BACK, "write", lane, source, data)

    def host_write(self, source, data):
        self._request(HOST, "write", -1, source, data)

    def commit(self, next_slot):
        """cfg_commit with the committed enables and frame length: drop unstrobed buffers and prefetch.

        In a running frame the prefetch is the slot after the last strobe, and next_slot only aims the first
        slot after reset or after a commit that disables every lane.
        """
        self.next_slot = next_slot
        self._restart_prefetch()

    def schedule_write(self, slot, row):
        """Host schedule write. The row changes, and the unstrobed buffers are dropped and fetched again as at
        a commit, since a buffer filled from the old row would restore the old source at the next strobe.
        """
        self.schedule[slot] = row
        self._restart_prefetch()

    def _restart_prefetch(self):
        if not self.enables:
            self.last_strobe = None
        slot = self.next_slot if self.last_strobe is None else self.predicted(self.last_strobe)
        for lane, buffer in enumerate(self.buffers):
            if buffer.state in (NEED, FILLING, FULL) and not buffer.demand:
                buffer.state = EMPTY
        self.requests = [r for r in self.requests if r.priority != PREFETCH]
        self.pending_prefetch = slot
        self.prefetch(slot)

    def strobe(self, slot):
        """slot_strobe at the top pin in the current cycle."""
        missing = []
        for lane, buffer in enumerate(self.buffers):
            if not self.enables >> lane & 1:
                continue
            if buffer.state == FULL and buffer.slot == slot:
                self._issue(lane, self.cycle + HIT_LATENCY)
            elif buffer.state in (NEED, FILLING) and buffer.slot == slot:
                buffer.demand = True
            else:
                missing.append(lane)
        self.requests = [r for r in self.requests if not (r.priority == PREFETCH and r.lane in missing)]
        for lane in missing:
            buffer = self.buffers[lane]
            buffer.state, buffer.slot, buffer.source = NEED, slot, self.source_of(slot, lane)
            buffer.demand = True
            self.miss_count += 1
            self._request(DEMAND, "read", lane, buffer.source, eligible=self.cycle + DEMAND_START)
        self.pending_prefetch = self.predicted(slot)
        if self.enables:
            self.last_strobe = slot

    # RESTORE HANDSHAKE
    def _issue(self, lane, cycle):
        buffer = self.buffers[lane]
        buffer.state = ISSUED
        buffer.resend = False
        self.restores.append(Restore(cycle, lane, buffer.source, buffer.data))

    def acknowledge(self, lane, waiting=False):
        """restore_ack of a lane as seen by the top, with the lane's waiting level."""
        buffer = self.buffers[lane]
        if buffer.resend:
            self.resend_count += 1
            self._issue(lane, self.cycle + 1)
            return
        buffer.state = HELD if waiting else EMPTY
        if buffer.state == EMPTY and self.pending_prefetch is not None:
            self.prefetch(self.pending_prefetch)

    def release(self, lane):
        """The lane's waiting level was seen low."""
        if self.buffers[lane].state == HELD:
            self.buffers[lane].state = EMPTY
            if self.pending_prefetch is not None:
                self.prefetch(self.pending_prefetch)

    # ONE CYCLE
    def step(self):
        access = self.accesses.pop(self.cycle, None)
        landing = self.landings.pop(self.cycle, None)
        writing = access is not None and access.kind == "write"
        reading = access is not None and access.kind == "read"

        # LIBRARY DATA BUS
        if writing and landing is not None:
            raise RuntimeError(f"cycle {self.cycle}: write data meets landing read data")
        if writing:
            library_data = access.data
        elif landing is not None:
            library_data = landing[2]
        else:
            library_data = 0

        if writing:
            self._write(access.source, library_data)
        elif reading:
            # the macros are read in the access cycle
            self.landings[self.cycle + 1] = (access.lane, access.source, self.states[access.source])

        if landing is not None:
            lane, source, _ = landing
            buffer = self.buffers[lane]
            if buffer.state == FILLING and buffer.source == source:
                buffer.data = library_data
                buffer.state = FULL
                if buffer.demand:
                    self._issue(lane, self.cycle + 1)

        # GRANT
        # A write chosen while a read is in its access cycle would meet that read's data on the bus in the
        # next cycle. The cycle stays empty, and no lower requester takes it.
        eligible = [r for r in self.requests if r.eligible <= self.cycle]
        request = min(eligible, default=None, key=lambda r: (r.priority, r.eligible,
                                                            r.lane if r.lane >= 0 else LANES, r.order))
        if request is not None and request.kind == "write" and reading:
            request = None
        if request is not None:
            self.requests.remove(request)
            self.grants.append((self.cycle, request))
            self.accesses[self.cycle + WRITE_ACCESS] = request
            if request.kind == "read":
                self.buffers[request.lane].state = FILLING
        self.cycle += 1

    def _write(self, source, data):
        self.states[source] = data
        for lane, buffer in enumerate(self.buffers):
            if buffer.source != source or buffer.state not in (FILLING, FULL, ISSUED, HELD):
                continue
            buffer.data = data
            if buffer.state == ISSUED:
                buffer.resend = True
            elif buffer.state == HELD:
                self.resend_count += 1
                self._issue(lane, self.cycle + 1)

    def run(self, cycles):
        for _ in range(cycles):
            self.step()


class SoftBitBus:
    """Three stages with no reset; stages 2 and 3 load only with a valid beat."""

    def __init__(self):
        self.valid = [None] * BUS_LATENCY
        self.data = [None] * BUS_LATENCY

    def step(self, valid, data):
        """One clock edge; returns the outputs before it."""
        out = (self.valid[2], self.data[2])
        self.valid[2] = self.valid[1]
        if self.valid[1]:
            self.data[2] = self.data[1]
        self.valid[1] = self.valid[0]
        if self.valid[0]:
            self.data[1] = self.data[0]
        self.valid[0] = valid
        self.data[0] = data
        return out
