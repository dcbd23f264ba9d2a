# ----------------------------------------------------------------------------
# rsq_model.py
# Reference model of the slice at cell level
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

# ============================================================================
# Sizes and register defaults
# ============================================================================

BUCKETS = 512
GUARD = 16
AHEAD = 16
FREEZE = 8
SLACK = 168
FILE_LIMIT = BUCKETS - GUARD
LAG_LIMIT = FILE_LIMIT - AHEAD - FREEZE
T_LIMIT = LAG_LIMIT - SLACK
QUIET = 16
STAND_STILL = (1 << 15) - 1024
BUFFER_CELLS = 1024
PACKET_FIFO = 32
COUNTER_MAX = 0xFFFF_FFFF

MARGIN_DEFAULT = 16
WINDOW_DEFAULT = 1024
RESERVE_DEFAULT = 64
CELL_LIMIT_DEFAULT = 512
TIMEOUT_DEFAULT = 16384

COUNTERS = [
    "CRC_DROP0", "CRC_DROP1", "CRC_DROP2", "CRC_DROP3", "CELLS_IN",
    "LATE", "AHEAD", "CLAMP", "LAG_STALL", "EVICT", "LIMIT", "TIMEOUT",
    "DISCARD", "ECC_CORR", "ECC_UNCORR", "PKTS_OUT", "CELLS_OUT", "PKTS_DROP",
]

IDLE, OPEN, DISCARDING = "idle", "open", "discarding"


# ============================================================================
# Cell format and CRC
# ============================================================================

CRC_POLY = 0xEDB88320
CRC_RESIDUE = 0xDEBB20E3


def crc32_raw(data, crc=0xFFFFFFFF):
    for value in data:
        crc ^= value
        for _ in range(8):
            crc = (crc >> 1) ^ CRC_POLY if crc & 1 else crc >> 1
    return crc


def crc32(data):
    return crc32_raw(data) ^ 0xFFFFFFFF


def header(timestamp, ctx, sop, eop, size=0):
    return ((timestamp & 0xFFFF) | ((ctx >> 2) << 16) | ((ctx & 3) << 22)
            | (int(sop) << 24) | (int(eop) << 25) | ((size & 0x3F) << 26))


def cell_bytes(word, payload=b"", seq=0):
    body = word.to_bytes(4, "little") + bytes([seq & 0xFF]) + payload.ljust(55, b"\0")[:55]
    return body + crc32(body).to_bytes(4, "little")


def cell_good(data):
    return crc32_raw(data) == CRC_RESIDUE


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def beat_errors(packet):
    """pkt_err of each beat of a sent packet: an uncorrectable memory error in
    the beat, or a sequence step other than one at or before it."""
    errors = []
    gap = False
    for k, cell in enumerate(packet):
        if k > 0 and cell.seq != (packet[k - 1].seq + 1) % 256:
            gap = True
        errors.append(gap or cell.ecc == 2)
    return errors


# ============================================================================
# Slice
# ============================================================================

@dataclass
class Cell:
    ctx: int
    sop: bool
    eop: bool
    timestamp: int
    plane: int = 0
    good: bool = True
    ecc: int = 0
    ident: int = 0
    seq: int = 0


@dataclass
class Config:
    margin: int = MARGIN_DEFAULT
    window: int = WINDOW_DEFAULT
    reserve: int = RESERVE_DEFAULT
    cell_limit: int = CELL_LIMIT_DEFAULT
    timeout: int = TIMEOUT_DEFAULT


@dataclass
class Context:
    state: str = IDLE
    cells: list = field(default_factory=list)
    opened: int = 0


class Slice:
    """The rules of the interface datasheet, sections 5 to 10, without cycle timing.

    Time is the unwrapped core cycle. A cell merges at the time given to merge(),
    and advance() moves time on, releasing every cell that is due and sending every
    complete packet unless the output is held. Ages, delays and the walk lag are
    taken against the reference time of the interface datasheet, section 6.3.
    """

    def __init__(self, now=0, config=None):
        self.config = config or Config()
        self.now = now
        self.window_start = now
        self.d0 = 0
        self.d1 = 0
        self.walk = now
        self.reference = now
        self.offset = 0
        self.newest = now
        self.stalled = 0
        self.quiet = 0
        self.active = 0
        self.sequence = 0
        self.calendar = []
        self.late = []
        self.contexts = [Context() for _ in range(256)]
        self.occupancy = 0
        self.completed = []
        self.sent = []
        self.held = False
        self.inject = 0
        self.counters = dict.fromkeys(COUNTERS, 0)

    # Counters and threshold

    def count(self, name, amount=1):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    def clear(self, name):
        self.counters[name] = 0

    def raw_threshold(self):
        return self.config.margin + max(self.d0, self.d1)

    def threshold(self):
        return min(self.raw_threshold(), T_LIMIT)

    def lagging(self):
        return self.reference - self.walk > LAG_LIMIT or self.newest - self.walk > LAG_LIMIT

    def backpressure(self):
        return self.lagging() or self.walk_holds() or (self.held and bool(self.completed))

    # Plane port

    def receive(self, cell):
        if not cell.good:
            self.count(f"CRC_DROP{cell.plane}")
            return False
        return True

    def stamp(self, cell):
        """Unwrapped timestamp of a cell, taken as now when it is ahead."""
        return self.now - max(0, signed16(self.now - cell.timestamp))

    def fits(self, cell):
        """True when the cell files at or before the filing limit, so the hub
        may merge it. A cell that does not fit waits at the head of its plane."""
        return self.stamp(cell) - self.offset <= self.walk + FILE_LIMIT

    def switch(self, heads):
        """New offset, asked for when the planes show at least one head and none fits. The
        earliest head is filed at R less its delay, or just after the newest filed
        time if that is later, and every later cell takes the same offset."""
        stamp = min(self.stamp(cell) for cell in heads)
        limit = self.walk + FILE_LIMIT
        room = self.walk if self.newest < self.walk else min(self.newest + 1, limit)
        due = max(self.reference - (self.now - stamp), room)
        self.offset = max(self.offset, stamp - due)

    def merge(self, cell):
        """Merge one good cell now. False while the walk lag stalls the merge, or
        while the cell files past the limit."""
        if self.lagging() or not self.fits(cell):
            return False
        if signed16(self.now - cell.timestamp) < 0:
            self.count("AHEAD")
        due = self.stamp(cell) - self.offset
        delay = max(0, self.reference - due)
        self.d0 = max(self.d0, delay)
        if self.raw_threshold() > T_LIMIT:
            self.count("CLAMP")
        cell.ecc, self.inject = self.inject, 0
        self.count("CELLS_IN")
        self.occupancy += 1
        self.newest = max(self.newest, due)
        if due > self.reference:
            self.reference = min(due, self.walk + FILE_LIMIT)
        self.sequence += 1
        if due < self.walk:
            self.count("LATE")
            self.late.append((due, self.sequence, cell))
            self.late.sort(key=lambda entry: entry[:2])
        else:
            self.calendar.append((due, self.sequence, cell))
            self.calendar.sort(key=lambda entry: entry[:2])
        self.evict()
        return True

    # Time

    def step_reference(self):
        lag = self.reference - self.walk
        self.stalled = min(FREEZE, self.stalled + 1) if lag > LAG_LIMIT else 0
        frozen = self.stalled == FREEZE or self.reference >= self.walk + FILE_LIMIT
        if self.now - self.offset - self.reference >= STAND_STILL:
            frozen = False
        if not frozen:
            self.reference += 1
        self.reference = min(self.reference, self.now - self.offset)

    def settle(self):
        empty = not self.calendar and not self.late and not self.lagging()
        self.quiet = self.quiet + 1 if empty else 0
        if self.quiet >= QUIET and self.reference != self.now:
            self.walk += self.now - self.reference
            self.reference = self.now
            self.offset = 0
            self.newest = self.now

    def advance(self, until):
        while self.now < until:
            self.now += 1
            if self.lagging():
                self.count("LAG_STALL")
            if not self.backpressure():
                self.active += 1
            self.step_reference()
            # Windows count the steps of R, and one at most ends in a cycle
            window = max(1, self.config.window)
            if self.reference - self.window_start >= window:
                self.d1, self.d0 = self.d0, 0
                self.window_start = self.reference
            self.release()
            self.expire()
            self.send()
            self.settle()

    def walk_holds(self):
        return self.held and len(self.completed) >= PACKET_FIFO

    def release(self):
        """Late cells leave first, in filing-time order, ahead of every cell still in
        the calendar, and then every due cell in timestamp order. The design holds
        late cells until the bucket at the walk time is due and sorts the ones that
        wait together, so it can send a late cell ahead of an earlier-merged late
        cell that the model has already released. No calendar cell is due before
        that bucket, so the order of the other cells is the same."""
        if self.walk_holds():
            return
        while self.late and not self.walk_holds():
            self.reassemble(self.late.pop(0)[2])
        limit = self.reference - self.threshold()
        while self.calendar and self.calendar[0][0] <= limit and not self.walk_holds():
            due, _, cell = self.calendar.pop(0)
            self.walk = max(self.walk, due)
            self.reassemble(cell)
        if not self.walk_holds():
            edge = self.reference - T_LIMIT
            nearest = self.calendar[0][0] if self.calendar else edge + 1
            self.walk = max(self.walk, min(nearest, edge + 1))

    # Reassembly

    def reassemble(self, cell):
        context = self.contexts[cell.ctx]
        if context.state == OPEN and not cell.sop:
            if len(context.cells) + 1 > self.config.cell_limit:
                self.count("LIMIT")
                self.drop(context, DISCARDING)
                self.discard(cell)
                context.state = IDLE if cell.eop else DISCARDING
                return
            context.cells.append(cell)
            if cell.eop:
                self.complete(context)
            return
        if cell.sop:
            if context.state == OPEN:
                self.drop(context, OPEN)
            context.state = OPEN
            context.cells = [cell]
            context.opened = self.active
            if cell.eop:
                self.complete(context)
            return
        self.discard(cell)
        if context.state == DISCARDING and cell.eop:
            context.state = IDLE

    def complete(self, context):
        self.completed.append(context.cells)
        context.cells = []
        context.state = IDLE

    def drop(self, context, state):
        self.count("PKTS_DROP")
        self.occupancy -= len(context.cells)
        context.cells = []
        context.state = state

    def discard(self, cell):
        self.count("DISCARD")
        self.occupancy -= 1

    def evict(self):
        while BUFFER_CELLS - self.occupancy < self.config.reserve and not self.completed:
            open_contexts = [c for c in self.contexts if c.state == OPEN]
            if not open_contexts:
                return
            fullest = max(open_contexts, key=lambda c: len(c.cells))
            self.count("EVICT")
            self.drop(fullest, DISCARDING)

    def expire(self):
        for context in self.contexts:
            if context.state == OPEN and self.active - context.opened >= self.config.timeout:
                self.count("TIMEOUT")
                self.drop(context, DISCARDING)
        self.evict()

    # Output

    def send(self):
        if self.held:
            return
        for packet in self.completed:
            for cell in packet:
                self.count("CELLS_OUT")
                if cell.ecc == 1:
                    self.count("ECC_CORR")
                elif cell.ecc == 2:
                    self.count("ECC_UNCORR")
            self.count("PKTS_OUT")
            self.occupancy -= len(packet)
            self.sent.append(packet)
        self.completed = []

    def open_cells(self):
        return sum(len(c.cells) for c in self.contexts if c.state == OPEN)


# ============================================================================
# Directed scenarios of the testbench
# ============================================================================

# First beat to the hub's decision, with the hub's head copy
SENDER_TO_MERGE = 7


class Bench:
    """The testbench's directed stimulus: cell k of a burst starts at base + k * spacing
    on plane k mod 4 with timestamp (first beat - offset), and merges a few cycles later."""

    def __init__(self):
        self.slice = Slice(now=100)
        self.pending = []
        self.ident = 0
        self.next_seq = [0] * 256

    def burst(self, specs, spacing=1, parallel=False, gap=10):
        base = self.slice.now + gap
        cells = []
        for k, (ctx, sop, eop, good, offset) in enumerate(specs):
            start = base if parallel else base + k * spacing
            plane = k % 4
            if parallel:
                start += 4 * (k // 4)
            self.ident += 1
            seq = self.next_seq[ctx]
            self.next_seq[ctx] = (seq + 1) % 256
            cell = Cell(ctx, sop, eop, (start - offset) & 0xFFFF, plane, good, ident=self.ident, seq=seq)
            self.pending.append((start + SENDER_TO_MERGE, self.ident, cell))
            cells.append(cell)
        self.pending.sort(key=lambda entry: entry[:2])
        return cells

    def run(self, cycles):
        end = self.slice.now + cycles
        while self.slice.now < end:
            while self.pending and self.pending[0][0] <= self.slice.now:
                _, _, cell = self.pending[0]
                if cell.good and self.slice.lagging():
                    break
                self.pending.pop(0)
                if self.slice.receive(cell):
                    self.slice.merge(cell)
            self.slice.advance(self.slice.now + 1)

    def quiet(self, cycles=20):
        while self.pending:
            self.run(1)
        self.run(cycles)


def spec(ctx, sop, eop, good=True, offset=1):
    return (ctx, sop, eop, good, offset)


def packet(ctx, length, with_eop=True, bad_index=-1, offset=1):
    return [spec(ctx, k == 0, with_eop and k == length - 1, k != bad_index, offset) for k in range(length)]


def scenario_errors():
    """Run errors: CRC drops on several planes, lost cells, ECC injection, late cells."""
    bench = Bench()
    bench.burst([spec(0x01 + k, True, True, False) for k in range(4)], parallel=True)
    bench.quiet()
    bench.burst([spec(0x07, True, True), spec(0x05, True, True, False),
                 spec(0x08, True, True), spec(0x06, True, True, False)], parallel=True)
    bench.quiet()
    bench.burst([spec(0x10, True, False, False), spec(0x11, True, False), spec(0x12, True, False),
                 spec(0x10, False, False), spec(0x11, False, False, False), spec(0x12, False, False),
                 spec(0x10, False, False), spec(0x11, False, False), spec(0x12, False, True, False),
                 spec(0x10, False, True), spec(0x11, False, True)])
    bench.quiet()
    bench.burst(packet(0x12, 2))
    bench.quiet()
    bench.slice.inject = 1
    bench.burst([spec(0x20, True, True)])
    bench.quiet()
    bench.slice.inject = 2
    bench.burst(packet(0x21, 3), spacing=8)
    bench.quiet()
    bench.burst([spec(0x30 + k, True, True, True, 230) for k in range(8)], parallel=True)
    bench.quiet()
    return bench.slice


def scenario_threshold():
    """Run threshold, stages T1 to T5: falling T, nearer insert, ahead, late, clamp."""
    bench = Bench()
    model = bench.slice
    model.config.window = 128
    bench.run(300)

    bench.burst([spec(0x40, True, True, True, 200)])
    bench.run(12)
    bench.burst(packet(0x41, 24), spacing=16, gap=0)
    bench.quiet()
    bench.run(300)

    model.config.margin = 100
    bench.run(300)
    bench.burst([spec(0x42, False, True, True, 0), spec(0x42, True, False, True, 40)], parallel=True)
    bench.quiet()
    model.config.margin = 16
    bench.run(300)

    bench.burst([spec(0x43 + k, True, True, True, -60) for k in range(4)], parallel=True)
    bench.quiet()
    bench.burst([spec(0x47 + k, True, True, True, 230) for k in range(4)], parallel=True)
    bench.quiet(300)

    model.config.margin = 480
    bench.run(60)
    bench.burst([spec(0x4B + k, True, True, True, 30) for k in range(3)], spacing=4)
    while bench.pending:
        bench.run(1)
    model.config.margin = 16
    bench.quiet(300)
    return model


def scenario_limits():
    """Run limits, stages L1 to L3: cell limit, timeout, eviction of the fullest packet."""
    bench = Bench()
    model = bench.slice

    model.config.cell_limit = 8
    bench.burst(packet(0x50, 10) + packet(0x51, 8) + packet(0x52, 9) + packet(0x52, 2))
    bench.quiet()
    model.config.cell_limit = CELL_LIMIT_DEFAULT

    model.config.timeout = 200
    bench.burst(packet(0x53, 3, with_eop=False))
    bench.quiet(2 * 200 + 100)
    bench.burst([spec(0x53, False, False), spec(0x53, False, True)] + packet(0x53, 2))
    bench.quiet()
    model.config.timeout = TIMEOUT_DEFAULT

    bench.burst(packet(0x54, 20, False) + packet(0x55, 30, False) + packet(0x56, 40, False)
                + packet(0x57, 25, False))
    bench.quiet(100)
    model.config.reserve = BUFFER_CELLS - model.occupancy
    bench.burst([spec(0x58, True, False)])
    bench.quiet(100)
    bench.burst([spec(0x54, False, False), spec(0x54, False, True), spec(0x55, False, True),
                 spec(0x56, False, False), spec(0x56, False, True), spec(0x57, False, True),
                 spec(0x58, False, True)])
    bench.quiet()
    model.config.reserve = RESERVE_DEFAULT
    return model


def counter_vector(model):
    return [model.counters[name] for name in COUNTERS]
