# ----------------------------------------------------------------------------
# strobe_flag.py  STATUS strobe-seen flag: strobes, takes and their order
# ----------------------------------------------------------------------------

import math
from dataclasses import dataclass

# Earliest take after the last byte of a STATUS, in clk cycles (three-stage
# pointer synchronizer), and the latest with the builder idle: the reply
# starts within 200 cycles of the last byte, plus a margin for the bench's
# own drift from the script's times.
TAKE_EARLIEST = 3
TAKE_LATEST = 200 + 100


class FlagError(Exception):
    pass


@dataclass
class Take:
    """One STATUS take, or a core reset, as a window of clk cycles."""
    lo: float
    hi: float
    certain: bool            # False: a reply lost to host_rst_n, taken or not
    sent: int                # event number of the request
    closed: int = None       # event number from which the take is surely over


@dataclass
class Mark:
    """One strobe taken by the counter somewhere in lo..hi."""
    lo: float
    hi: float
    start: int               # event number at which the strobe was driven
    done: int = None         # event number by which it has surely been taken


class StrobeFlag:
    def __init__(self):
        self.event = 0
        self.loose = False
        self.reset(0)

    def tick(self):
        self.event += 1
        return self.event

    # ------------------------------------------------------------------------
    # Events
    # ------------------------------------------------------------------------

    def reset(self, time):
        """rst_n: the flag reads 0, and earlier strobes are gone."""
        event = self.tick()
        self.takes = [Take(time, time, True, event, event)]
        self.marks = []

    def strobe(self, lo, hi=None, done=True):
        event = self.tick()
        self.marks.append(Mark(lo, lo if hi is None else hi, event, event if done else None))

    def strobes_done(self):
        """Every strobe driven so far has been taken."""
        event = self.tick()
        for mark in self.marks:
            if mark.done is None:
                mark.done = event

    def status(self, lo, hi):
        take = Take(lo, hi, True, self.tick())
        self.takes.append(take)
        return take

    def lost(self, take, time):
        """host_rst_n at time finds the reply of take not yet out, or its request not yet taken."""
        take.certain = False
        take.hi = min(take.hi, time + 4)
        take.closed = self.tick()

    def maybe(self, lo, time):
        """A request complete before host_rst_n at time, which may or may not take effect."""
        event = self.tick()
        self.takes.append(Take(lo, time + 4, False, event, event))

    def settle(self, time):
        """A run of takes inside one bench command: every strobe so far is consumed, the flag reads 0."""
        event = self.tick()
        self.takes = [Take(time, time, True, event, event)]
        self.marks = [mark for mark in self.marks if mark.done is None]

    # ------------------------------------------------------------------------
    # Value carried by a reply
    # ------------------------------------------------------------------------

    @staticmethod
    def before(mark, take):
        return (mark.done is not None and mark.done < take.sent) or mark.hi < take.lo

    @staticmethod
    def after(mark, take):
        return (take.closed is not None and mark.start > take.closed) or mark.lo >= take.hi

    def close(self, take):
        """The reply of take is out: 1, 0, or None where the order of strobe and take is open."""
        take.closed = self.tick()
        index = self.takes.index(take)
        previous = self.takes[index - 1]
        last_certain = next(each for each in reversed(self.takes[:index]) if each.certain)
        one = any(self.after(mark, previous) and self.before(mark, take) for mark in self.marks)
        possible = any(not self.before(mark, last_certain) and not self.after(mark, take) for mark in self.marks)
        value = 1 if one else (None if possible else 0)
        if value is None and not self.loose:
            raise FlagError(f"strobe seen is open at the STATUS take in {take.lo:.0f}..{take.hi:.0f}")
        if take.certain:
            self.takes = self.takes[index:]
            self.marks = [mark for mark in self.marks if not self.before(mark, take)]
        return value


def window(now, count, host_cycle, idle):
    """Take window of a request of count bytes whose first byte goes out at now."""
    lo = now + math.floor((count - 1) * host_cycle) + TAKE_EARLIEST
    hi = now + math.ceil((count + 1) * host_cycle) + 1 + TAKE_LATEST if idle else math.inf
    return lo, hi
