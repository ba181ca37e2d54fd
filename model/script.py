# ----------------------------------------------------------------------------
# script.py  Bench command scripts, checked at both timing corners
# ----------------------------------------------------------------------------

import math

from world import World, FAST, SLOW, HOST_CYCLE, ScenarioError
from packets import status_packet
from strobe_flag import window


class Script:
    def __init__(self, timing, choices=None):
        self.timing = timing
        self.replay = list(choices) if choices is not None else None
        self.choices = []
        self.world = World(timing)
        self.lines = []
        self.now = 20
        self.reports = []
        self.last_strobe = -100

    def choose(self, least):
        """A time chosen from the slow corner, reused at the fast one."""
        if self.replay is None:
            self.choices.append(least)
            return least
        value = self.replay.pop(0)
        if value < least:
            raise ScenarioError("a chosen time is early at the fast corner")
        return value

    def emit(self, *words):
        self.lines.append(" ".join(str(word) for word in words))

    # ------------------------------------------------------------------------
    # Time
    # ------------------------------------------------------------------------

    def at(self, cycle):
        if cycle < self.now + 2:
            raise ScenarioError(f"at {cycle} is not ahead of {self.now}")
        self.now = cycle
        self.world.advance(cycle)
        self.emit("at", cycle)

    def wait(self, cycles):
        self.now += cycles
        self.world.advance(self.now)
        self.emit("wait", cycles)

    def figure(self, name):
        self.emit("figure", name)

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------

    def signal(self, signal):
        self.world.signal = signal
        self.emit(signal.command())

    def strobe(self, cycle):
        self.at(cycle)
        self.last_strobe = cycle
        self.emit("strobe")
        self.world.advance(cycle + 3)
        self.world.strobe(cycle + 3)

    def _last_byte(self, count):
        if self.timing is FAST:
            return self.now + math.floor(count * HOST_CYCLE)
        return self.now + math.ceil((count + 1) * HOST_CYCLE) + 1

    def _window(self, data):
        return window(self.now, len(data), HOST_CYCLE, not self.world.replies)

    def send(self, data, command="send"):
        last = self._last_byte(len(data))
        self.emit(command, " ".join(f"{value:02x}" for value in data))
        self.world.advance(last)
        self.world.parse(list(data), last + self.timing.latency, self._window(data))
        self.now = last
        return last

    def send_reset(self, data, delay_ns, kind, length):
        """Send, then assert a reset delay_ns after the last byte was taken."""
        last = self._last_byte(len(data))
        self.emit("send_reset", delay_ns, kind, length, " ".join(f"{value:02x}" for value in data))
        moment = last + delay_ns / 8.4771
        handled = last + self.timing.latency
        lo, hi = self._window(data)
        if handled < moment:
            self.world.advance(handled)
            self.world.parse(list(data), handled, (lo, hi))
        elif data == status_packet():
            self.world.flag.maybe(lo, moment)
        self.world.advance(math.ceil(moment))
        self.now = math.ceil(moment)
        self._reset(kind, length)

    def _core_reset(self):
        """rst_n, which must not meet a strobe pulse: one still high at the release would be taken again."""
        if self.now < self.last_strobe + 20:
            raise ScenarioError(f"rst_n at {self.now} within a strobe pulse from {self.last_strobe}")
        self.world.reset_core()

    def _reset(self, kind, length):
        if kind == "rst":
            self._core_reset()
            self.now += length + 4
        else:
            self.world.reset_host()
            self.now += math.ceil(length * HOST_CYCLE) + 4
        self.world.advance(self.now)

    def reset(self, kind, length):
        self.emit(kind, length)
        self._reset(kind, length)

    def both(self, core_length, host_length):
        self.emit("both", core_length, host_length)
        self._core_reset()
        self.now += max(core_length, math.ceil(host_length * HOST_CYCLE)) + 4
        self.world.advance(self.now)

    # ------------------------------------------------------------------------
    # Replies
    # ------------------------------------------------------------------------

    def _next_reply(self, limit):
        world = self.world
        end = self.now + limit
        while not world.replies:
            step = min(world.now + 2000, end)
            if world.now >= end:
                raise ScenarioError(f"no reply within {limit} cycles of {self.now}")
            world.advance(step)
        return world.pop_reply()

    def expect(self, limit=2_000_000, fast=False):
        time, tokens = self._next_reply(limit)
        self.now = max(self.now, time + self.timing.reply)
        self.emit("expect_fast" if fast else "expect", " ".join(tokens))
        if tokens[0] == "81":
            self.reports.append(self.world.finished)
        return tokens

    def tx_cut(self, after, kind, length):
        """The next reply is cut by a reset after some bytes."""
        time, tokens = self._next_reply(2_000_000)
        self.emit("tx_cut", after, kind, length)
        self.now = max(self.now, time + math.ceil(after * HOST_CYCLE) + 60)
        self.world.advance(self.now)
        self._reset(kind, length)
        return tokens

    def maybe(self, expected=None):
        """A reply that may have been lost to the reset just asserted; if given, it is exactly expected."""
        self.world.drop_replies()
        self.now += 400
        self.world.advance(self.now)
        if expected is None:
            self.emit("maybe")
        else:
            self.emit("maybe", " ".join(f"{value:02x}" for value in expected))

    def hold(self, after):
        """Wait until the chip has sent after bytes of a reply longer than that, which stays expected."""
        world = self.world
        end = self.now + 2_000_000
        while not any(len(tokens) > after for time, tokens in world.replies):
            if world.now >= end:
                raise ScenarioError(f"no reply of more than {after} bytes")
            world.advance(min(world.now + 2000, end))
        time = min(time for time, tokens in world.replies if len(tokens) > after)
        self.emit("hold", after)
        self.now = max(self.now, time + math.ceil(after * HOST_CYCLE))
        self.world.advance(self.now)

    def expect_among(self, kind):
        """The first pending reply of a type, free to come anywhere among the replies expected next."""
        for index, (time, tokens) in enumerate(self.world.replies):
            if tokens[0] == kind:
                self.world.pop_reply(index)
                break
        else:
            raise ScenarioError(f"no pending reply of type {kind}")
        self.emit("expect_among", " ".join(tokens))
        if kind == "81":
            self.reports.append(self.world.finished)
        return time, tokens

    def among_by(self, deadline):
        self.emit("among_by", deadline)

    def mark_pressure(self):
        self.emit("pressure_mark")

    def pressure(self, least):
        """host_rx_ready held the host's bytes back for at least least cycles since the mark."""
        self.emit("pressure", least)

    def quiet(self, cycles):
        self.world.advance(self.now + cycles)
        if self.world.replies:
            raise ScenarioError("a reply falls in a quiet window")
        self.now += cycles
        self.emit("quiet", cycles)

    def send_cut(self, after, kind, length, data):
        """A packet cut by a reset after some of its bytes; the host goes on with the rest."""
        self.emit("send_cut", after, kind, length, " ".join(f"{value:02x}" for value in data))
        self.now += 60
        if kind == "rst":
            self._core_reset()
        else:
            self.world.reset_host()
        self.world.advance(self.now)

    def first(self, kind, length, data, valid):
        """A packet offered as a reset ends, its first byte on the pins before the reset (held), with the pin's
        release (rising) or one host_clk cycle after it (low). Only low is taken after host_rx_valid was seen low."""
        if valid not in ("held", "rising", "low"):
            raise ScenarioError(f"unknown first-cycle case {valid}")
        self.emit("first", kind, length, valid, " ".join(f"{value:02x}" for value in data))
        self.emit("released_valid", 0 if valid == "low" else 1, 1)
        self._reset(kind, length)
        self.now += 40
        self.world.advance(self.now)
        if valid != "low":
            self.now += math.ceil(len(data) * HOST_CYCLE)
            self.world.advance(self.now)
            return
        self.now += math.ceil(HOST_CYCLE)
        last = self._last_byte(len(data))
        self.world.advance(last)
        self.world.parse(list(data), last + self.timing.latency, self._window(data))
        self.now = last

    # ------------------------------------------------------------------------
    # Strobe seen
    # ------------------------------------------------------------------------

    def loose(self, on):
        """STATUS replies whose strobe-seen bit the script cannot order are left to the bench's checker."""
        self.world.flag.loose = on

    def strobe_train(self, period, count):
        """Strobes every period cycles while the script goes on; the counter's zero is lost."""
        if self.world.capture_on:
            raise ScenarioError("a strobe train needs capture off")
        self.emit("strobe_train", period, count)
        for index in range(count):
            self.world.flag.strobe(-math.inf, math.inf, done=False)
        self.world.zero = None

    def strobe_wait(self, period, count):
        """Wait for the strobe train to end."""
        self.emit("strobe_wait")
        self.world.flag.strobes_done()
        self.now += period * count
        self.world.advance(self.now)

    def held_reset(self, kind, core_length=8, host_length=4):
        """A strobe raised two cycles into a reset and held 30 cycles past its release."""
        world = self.world
        if kind == "hrst" and world.capture_on:
            raise ScenarioError("a strobe held through host_rst_n needs capture off")
        lengths = {"rst": [core_length], "hrst": [host_length], "both": [core_length, host_length]}[kind]
        self.emit("held_reset", kind, *lengths)
        start = self.now + 1
        if kind == "hrst":
            world.reset_host()
            world.flag.strobe(start + 4, start + 6)
        else:
            self._core_reset()
        self.now = start + max(core_length if kind != "hrst" else 0,
                               math.ceil(host_length * HOST_CYCLE) if kind != "rst" else 0) + 1
        if kind != "hrst":
            world.flag.strobe(self.now + 2, self.now + 6)
        self.now += 32
        world.advance(self.now)
        world.zero = None

    def _quiet_pattern(self, name):
        world = self.world
        if world.replies or world.running or world.queue or world.capture_on:
            raise ScenarioError(f"{name} needs an idle chip with capture off")
        return world.status_pattern()

    def _sweep_end(self, name, pattern, cycles):
        self.now += cycles
        self.world.advance(self.now)
        if self.world.status_pattern() != pattern:
            raise ScenarioError(f"{name} sees the status change")
        self.world.flag.settle(self.now)
        self.world.zero = None

    def take_sweep(self, first, last):
        """STATUS pairs with a strobe swept over the first one's take, one clk cycle a step."""
        pattern = self._quiet_pattern("take sweep")
        self.emit("take_sweep", first, last, " ".join(pattern))
        self._sweep_end("take sweep", pattern, 400 + 150 * (last - first + 1))

    def hrst_sweep(self, first, last, length):
        """host_rst_n swept from a STATUS's last byte past its reply's last, one clk cycle a step."""
        pattern = self._quiet_pattern("host reset sweep")
        self.emit("hrst_sweep", first, last, length, " ".join(pattern))
        self._sweep_end("host reset sweep", pattern, 400 + (450 + last) * (last - first + 1))

    def status(self, fast=True):
        self.send(status_packet())
        return self.expect(fast=fast)

    def adc_start(self):
        world = self.world
        if not world.capture_on:
            raise ScenarioError("capture is not on")
        self.emit("adc_start", world.grid)

    def pass_cycles(self, passes):
        self.emit("pass_cycles", passes)


def build(scenario):
    """The scenario's lines; they must agree at both timing corners."""
    results = []
    choices = None
    for timing in (SLOW, FAST):
        script = Script(timing, choices)
        scenario(script)
        choices = script.choices
        decisions = [text for time, text in script.world.log if not text.startswith("reply")]
        results.append((script, decisions))
    (slow, slow_log), (fast, fast_log) = results
    if fast.lines != slow.lines or fast_log != slow_log:
        for index, (one, two) in enumerate(zip(fast.lines + fast_log, slow.lines + slow_log)):
            if one != two:
                raise ScenarioError(f"timing corners disagree at {index}: {one!r} / {two!r}")
        raise ScenarioError("timing corners disagree in length")
    return fast
