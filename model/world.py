# ----------------------------------------------------------------------------
# world.py  Chip behaviour over time: capture slots, queue, replies
# ----------------------------------------------------------------------------

import math
from collections import deque
from dataclasses import dataclass, field

from converter import PHASE_PERIOD, Signal, take_snapshot, next_agc_shift
from packets import (CONFIG, SEARCH, STATUS, IDENT, REQUEST_LENGTH, QUEUE_FULL, BAD_SETTING, TOO_LONG,
                     SHORT_SNAPSHOT, check_byte, reject_reply, report_reply, ident_reply, framed, STATUS_REPLY)
from search import Search, run_search
from strobe_flag import StrobeFlag, FlagError

CLK_NS = 8.4771
HOST_NS = 20.0
HOST_CYCLE = HOST_NS / CLK_NS
PASS_MIN = 1214
PASS_MAX = 1300


@dataclass
class Timing:
    """Bounds that the specification leaves to the design, as one corner of them."""
    latency: int        # last byte taken to packet handled, clk cycles
    pass_cycles: int
    overhead: int       # per snapshot taken by a search
    drain: int          # last pass started to report handed over
    reply: int          # reply handed over to last byte seen by the host


FAST = Timing(latency=3, pass_cycles=PASS_MIN, overhead=10, drain=1300, reply=290)
SLOW = Timing(latency=35, pass_cycles=PASS_MAX, overhead=400, drain=4000, reply=360)


class ScenarioError(Exception):
    pass


class StatusReply(list):
    """STATUS reply tokens whose strobe-seen bit is settled when the reply is out."""

    def __init__(self, take, fields):
        self.take = take
        self.fields = fields
        super().__init__(status_tokens(*fields, None))

    def settle(self, strobe_seen):
        self[:] = status_tokens(*self.fields, strobe_seen)


def status_tokens(dropped, queue, flags, mask, agc, agc_open, pass_known, strobe_seen):
    """STATUS reply as bench tokens; strobe_seen None leaves bit 4 to the bench."""
    if strobe_seen is None:
        mask &= ~0x10
    else:
        flags |= strobe_seen << 4
    body = [STATUS_REPLY, dropped, queue, flags, agc]
    tokens = [f"{value:02x}" for value in body]
    if mask != 0xFF:
        tokens[3] = f"{flags & mask:02x}/{mask:02x}"
    if agc_open:
        tokens[4] = "xx"
    if pass_known == "zero":
        tokens += ["00", "00", f"{check_byte(body + [0, 0]):02x}"]
    elif pass_known == "range":
        tokens += ["pc", "pc", "xx"]
    else:
        tokens += ["xx", "xx", "xx"]
    if "xx" in tokens[:5] or "/" in tokens[3]:
        tokens[-1] = "xx"
    return tokens


@dataclass
class Buffer:
    state: str = "free"           # free, filling, ready, used
    stamp: int = 0
    start: int = 0
    length: int = 0
    shift: int = 0
    ready_at: int = 0
    snapshot: object = None
    signal: object = None


@dataclass
class Running:
    search: Search
    chunks: list = None
    snapshots: dict = field(default_factory=dict)
    state: str = "wait"           # wait, work, end
    done_at: int = 0
    buffer: int = -1
    first_stamp: int = None
    pair: bool = False
    chunk_index: int = 0
    rejected: bool = False


class World:
    def __init__(self, timing, signal=None):
        self.timing = timing
        self.now = 0
        self.zero = None
        self.signal = signal or Signal()
        self.log = []
        self.replies = deque()
        self.flag = StrobeFlag()
        self.reset_core()

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    def reset_core(self):
        self.config = 0
        self.auto = 0
        self.capture_on = False
        self.grid = 0
        self.slot_length = 0
        self.slot_index = 0
        self.agc = 0
        self.pending = None
        self.buffers = [Buffer(), Buffer()]
        self.queue = []
        self.running = None
        self.dropped = 0
        self.pass_known = "zero"
        self.replies.clear()
        self.zero = None
        self.flag.reset(self.now)
        self.log.append((self.now, "reset core"))

    def reset_host(self):
        self.drop_replies()
        self.log.append((self.now, "reset host"))

    def drop_replies(self):
        """Replies lost to a reset, or seen before it at most."""
        for time, tokens in self.replies:
            if isinstance(tokens, StatusReply):
                self.flag.lost(tokens.take, self.now)
        self.replies.clear()

    # ------------------------------------------------------------------------
    # Replies as they leave
    # ------------------------------------------------------------------------

    def pop_reply(self, index=0):
        time, tokens = self.replies[index]
        del self.replies[index]
        if isinstance(tokens, StatusReply):
            try:
                tokens.settle(self.flag.close(tokens.take))
            except FlagError as error:
                raise ScenarioError(str(error))
        return time, tokens

    # ------------------------------------------------------------------------
    # Time
    # ------------------------------------------------------------------------

    def counter(self, time):
        if self.zero is None:
            raise ScenarioError("the counter is used before any strobe")
        return (time - self.zero) % PHASE_PERIOD

    def next_boundary(self):
        return self.grid + self.slot_length * 48 * (self.slot_index + 1) if self.capture_on else None

    def advance(self, time):
        while True:
            candidates = []
            boundary = self.next_boundary()
            if boundary is not None:
                candidates.append((boundary, 0))
            if self.running and self.running.state in ("work", "end"):
                candidates.append((self.running.done_at, 1))
            if not candidates:
                break
            when, kind = min(candidates)
            if when > time:
                break
            self.now = when
            if kind == 0:
                self.slot_boundary(when)
            else:
                self.search_step(when)
            self.try_search(when)
        self.now = max(self.now, time)
        self.try_search(self.now)

    # ------------------------------------------------------------------------
    # Capture
    # ------------------------------------------------------------------------

    def config_fields(self, value):
        length = 1536 + 512 * min((value >> 6) & 7, 5)
        shift = min((value >> 2) & 15, 10)
        return value & 1, (value >> 1) & 1, shift, length

    def slot_boundary(self, time):
        index = self.slot_index % 2
        buffer = self.buffers[index]
        if buffer.state == "filling":
            buffer.state = "ready"
            buffer.ready_at = time
            buffer.snapshot = take_snapshot(buffer.signal, buffer.stamp, buffer.length, buffer.shift)
            self.log.append((time, f"snapshot ready buffer {index} stamp {buffer.stamp} length {buffer.length} "
                                   f"shift {buffer.shift}"))
            if self.auto:
                self.agc = next_agc_shift(buffer.snapshot)

        self.slot_index += 1
        if self.pending is not None:
            value = self.pending
            self.pending = None
            enable, auto, shift, length = self.config_fields(value)
            self.auto = auto
            self.agc = shift
            if length != self.slot_length:
                if self.slot_index % 2:
                    raise ScenarioError("grid restart after a buffer 0 slot: alternation unspecified")
                self.grid = time
                self.slot_index = 0
                self.slot_length = length
                self.log.append((time, f"grid restart length {length}"))
        self.start_slot(time)

    def start_slot(self, time):
        index = self.slot_index % 2
        buffer = self.buffers[index]
        if buffer.state == "free":
            buffer.state = "filling"
            buffer.stamp = self.counter(time)
            buffer.start = time
            buffer.length = self.slot_length
            buffer.shift = self.agc
            buffer.signal = self.signal
            self.log.append((time, f"slot fills buffer {index}"))
        else:
            self.log.append((time, f"slot skipped buffer {index}"))

    def write_config(self, value, time):
        enable, auto, shift, length = self.config_fields(value)
        old = self.config
        self.config = value
        if not enable:
            if self.capture_on:
                for buffer in self.buffers:
                    if buffer.state == "filling":
                        buffer.state = "free"
                self.capture_on = False
                self.pending = None
                self.log.append((time, "capture off"))
            return
        if not self.capture_on:
            start = time + (-self.counter(time)) % 48
            self.capture_on = True
            self.auto = auto
            self.agc = shift
            self.slot_length = length
            self.grid = start
            self.slot_index = 0
            self.log.append((start, f"capture on at counter {self.counter(start)}"))
            self.now = start
            self.start_slot(start)
            return
        if value != old:
            self.pending = value

    def strobe(self, zero):
        self.flag.strobe(zero)
        if self.zero is not None and self.counter(zero) != 0:
            for buffer in self.buffers:
                if buffer.state == "filling":
                    buffer.state = "free"
                    self.log.append((zero, "slot discarded by a phase jump"))
        self.zero = zero

    # ------------------------------------------------------------------------
    # Searches
    # ------------------------------------------------------------------------

    def parse(self, data, time, window):
        """A packet from the host, taken whole at time; window bounds a STATUS take."""
        self.advance(time)
        kind = data[0]
        if kind not in REQUEST_LENGTH or len(data) != REQUEST_LENGTH[kind] or sum(data) % 256:
            self.dropped = min(self.dropped + 1, 255)
            self.log.append((time, "dropped"))
            return
        if kind == CONFIG:
            self.write_config((data[1] << 8) | data[2], time)
        elif kind == STATUS:
            self.reply(StatusReply(self.flag.status(*window), self.status_fields()), time)
        elif kind == IDENT:
            self.reply(ident_reply(), time)
        else:
            search = Search(data[1], (data[2] << 8) | data[3], data[4], data[5], data[6], data[7])
            if not (1 <= search.windows <= 64 and 1 <= search.coherent <= 16 and search.intervals >= 1
                    and search.shift <= 31):
                self.reply(reject_reply(search.ident, BAD_SETTING), time)
            elif search.span > self.config_fields(self.config)[3]:
                if self.pending is not None:
                    raise ScenarioError("length in force is ambiguous")
                self.reply(reject_reply(search.ident, TOO_LONG), time)
            elif len(self.queue) >= 4:
                self.reply(reject_reply(search.ident, QUEUE_FULL), time)
            else:
                self.queue.append(search)
                self.log.append((time, f"queued search {search.ident}"))
        self.try_search(time)

    def status_fields(self):
        flags = (1 if self.running else 0) | (2 if self.capture_on else 0)
        mask = 0xFF
        for index, buffer in enumerate(self.buffers):
            if buffer.state == "ready":
                flags |= 4 << index
            elif buffer.state == "used":
                mask &= ~(4 << index)
        return self.dropped, len(self.queue), flags, mask, self.agc, self.pending is not None, self.pass_known

    def status_pattern(self):
        """STATUS reply now, with the strobe-seen bit left to the bench."""
        return status_tokens(*self.status_fields(), None)

    def reply(self, data, time, search_end=False):
        tokens = data if isinstance(data, StatusReply) else [f"{value:02x}" for value in data]

        # A search's reply that arises before a STATUS is taken goes first and
        # holds the builder, so that take has no bound any more.
        if search_end:
            for take in self.flag.takes:
                if take.closed is None and time < take.hi:
                    take.hi = math.inf
        self.replies.append((time, tokens))
        self.log.append((time, "reply " + " ".join(tokens[:3])))

    def try_search(self, time):
        running = self.running
        if running is None:
            if not self.queue:
                return
            running = self.running = Running(self.queue.pop(0))
            self.log.append((time, f"search {running.search.ident} starts"))
        if running.state != "wait":
            return
        ready = [index for index, buffer in enumerate(self.buffers) if buffer.state == "ready"]
        if not ready:
            return
        index = min(ready, key=lambda each: self.buffers[each].ready_at)
        others = [each for each in ready if each != index]
        if others and self.buffers[others[0]].ready_at == self.buffers[index].ready_at:
            raise ScenarioError("two snapshots equally old")
        buffer = self.buffers[index]
        buffer.state = "used"
        search = running.search
        running.buffer = index
        self.log.append((time, f"search {search.ident} takes buffer {index}"))
        if running.first_stamp is None:
            running.first_stamp = buffer.stamp
        if buffer.length < search.span:
            self.log.append((time, f"search {search.ident} short snapshot"))
            buffer.state = "free"
            running.rejected = True
            running.state = "end"
            running.done_at = time + 50
            return
        if running.chunks is None:
            per_snapshot = buffer.length // search.span
            if search.intervals <= per_snapshot:
                running.chunks = [(None, search.intervals)]
            else:
                running.chunks = []
                for window in range(search.windows):
                    left = search.intervals
                    while left:
                        running.chunks.append((window, min(per_snapshot, left)))
                        left -= min(per_snapshot, left)
            running.per_snapshot = per_snapshot
        elif buffer.length // search.span != running.per_snapshot:
            raise ScenarioError("snapshots of one search differ in length")
        window, count = running.chunks[running.chunk_index]
        windows = range(search.windows) if window is None else [window]
        for each in windows:
            running.snapshots.setdefault(each, []).append(buffer.snapshot)
        passes = len(windows) * count * search.coherent
        running.pair |= passes > 1
        running.state = "work"
        running.done_at = time + self.timing.overhead + passes * self.timing.pass_cycles

    def search_step(self, time):
        running = self.running
        search = running.search
        if running.state == "work":
            self.buffers[running.buffer].state = "free"
            self.log.append((time, f"search {search.ident} releases buffer {running.buffer}"))
            running.chunk_index += 1
            if running.chunk_index < len(running.chunks):
                running.state = "wait"
                return
            running.state = "end"
            running.done_at = time + self.timing.drain
            return
        if running.rejected:
            self.reply(reject_reply(search.ident, SHORT_SNAPSHOT), time, search_end=True)
            self.pass_known = "zero" if self.pass_known == "zero" else "unknown"
            for buffer in self.buffers:
                if buffer.state == "used":
                    buffer.state = "free"
        else:
            entries, energies, saturated, largest = run_search(search, [running.snapshots[w] for w in range(search.windows)])
            running.entries, running.energies, running.saturated = entries, energies, saturated
            running.interval_max = largest
            self.reply(report_reply(search.ident, running.first_stamp, entries), time, search_end=True)
            self.pass_known = "range" if running.pair else ("zero" if self.pass_known == "zero" else "unknown")
        self.finished = running
        self.log.append((time, f"search {search.ident} ends"))
        self.running = None
