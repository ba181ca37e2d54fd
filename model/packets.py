# ----------------------------------------------------------------------------
# packets.py  Host link packets, check byte and reply formats
# ----------------------------------------------------------------------------

CONFIG = 0x01
SEARCH = 0x02
STATUS = 0x03
IDENT = 0x04
REPORT = 0x81
REJECT = 0x82
STATUS_REPLY = 0x83
IDENT_REPLY = 0x84

PART = 0x5053
REVISION = 0x20

QUEUE_FULL = 1
BAD_SETTING = 2
TOO_LONG = 3
SHORT_SNAPSHOT = 4

REQUEST_LENGTH = {CONFIG: 4, SEARCH: 10, STATUS: 2, IDENT: 2}


def check_byte(body):
    return (-sum(body)) & 0xFF


def framed(body):
    return list(body) + [check_byte(body)]


def config_packet(value):
    return framed([CONFIG, (value >> 8) & 0xFF, value & 0xFF])


def config_value(enable=1, agc_auto=0, agc_shift=0, length_code=0):
    return enable | (agc_auto << 1) | (agc_shift << 2) | (length_code << 6)


def search_packet(search, reserved=0):
    return framed([SEARCH, search.ident & 0xFF, (search.base >> 8) & 0xFF, search.base & 0xFF,
                   search.windows & 0xFF, search.coherent & 0xFF, search.intervals & 0xFF,
                   search.shift & 0xFF, reserved])


def status_packet():
    return framed([STATUS])


def ident_packet():
    return framed([IDENT])


def ident_reply(part=PART, revision=REVISION):
    return framed([IDENT_REPLY, (part >> 8) & 0xFF, part & 0xFF, revision & 0xFF])


def reject_reply(ident, code):
    return framed([REJECT, ident & 0xFF, code])


def report_reply(ident, stamp, entries):
    body = [REPORT, ident & 0xFF, (stamp >> 16) & 0xFF, (stamp >> 8) & 0xFF, stamp & 0xFF, len(entries)]
    for index in range(16):
        if index < len(entries):
            offset, energy, count, phase = entries[index]
            body += [offset >> 8, offset & 0xFF, (energy >> 16) & 0xFF, (energy >> 8) & 0xFF, energy & 0xFF,
                     count & 0xFF, phase & 0xFF]
        else:
            body += [0] * 7
    return framed(body)
