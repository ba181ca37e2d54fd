#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spef_whole.py  Nets whose extracted parasitics leave a pin apart
# ----------------------------------------------------------------------------

"""Reads a SPEF file and lists every net whose resistor network does not join
all of its connections (*CONN) in one piece, and every net of two or more
connections that has no resistor at all. Such a net is read by timing as
partly annotated, although its drawn wires may well join.

    spef_whole.py FILE.spef [--list OUT]

Exit 0: every net whole. Exit 1: the nets in parts are printed (and written to
OUT, one name a line). Exit 2: the file could not be read as SPEF; an unread
line is an error, never a skipped one.
"""

import argparse
import re
import sys


class SpefError(Exception):
    pass


HEADER = {'*SPEF', '*DESIGN', '*DATE', '*VENDOR', '*PROGRAM', '*VERSION', '*DESIGN_FLOW', '*DIVIDER',
          '*DELIMITER', '*BUS_DELIMITER', '*T_UNIT', '*C_UNIT', '*R_UNIT', '*L_UNIT'}


def parse(path):
    """Yields (net name, connections, resistor pairs) for each *D_NET."""
    names = {}
    net = None
    section = 'header'
    with open(path, encoding='ascii', errors='strict') as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith('//'):
                continue
            words = line.split()
            head = words[0]
            if net is None:
                if head == '*D_NET':
                    if len(words) != 3:
                        raise SpefError(f'{path}:{number}: net line {line!r}')
                    net = [words[1], [], []]
                    section = None
                elif head in ('*NAME_MAP', '*PORTS', '*POWER_NETS', '*GROUND_NETS'):
                    section = head
                elif section == 'header' and head in HEADER:
                    pass
                elif section == '*NAME_MAP' and re.fullmatch(r'\*[0-9]+', head) and len(words) == 2:
                    names[head] = words[1]
                elif section == '*PORTS' and len(words) >= 2 and words[1] in ('I', 'O', 'B'):
                    pass
                elif section in ('*POWER_NETS', '*GROUND_NETS') and not head.startswith('*'):
                    pass
                else:
                    raise SpefError(f'{path}:{number}: unread line {line!r}')
                continue
            if head in ('*CONN', '*CAP', '*RES', '*INDUC'):
                section = head
            elif head == '*END':
                yield names.get(net[0], net[0]), net[1], net[2]
                net = None
                section = None
            elif section == '*CONN':
                if head not in ('*I', '*P') or len(words) < 3:
                    raise SpefError(f'{path}:{number}: connection line {line!r}')
                net[1].append(words[1])
            elif section == '*CAP':
                if len(words) not in (3, 4):
                    raise SpefError(f'{path}:{number}: capacitance line {line!r}')
            elif section == '*RES':
                if len(words) != 4:
                    raise SpefError(f'{path}:{number}: resistor line {line!r}')
                net[2].append((words[1], words[2]))
            elif section == '*INDUC':
                continue
            else:
                raise SpefError(f'{path}:{number}: line outside a section {line!r}')
    if net is not None:
        raise SpefError(f'{path}: net {net[0]} has no *END')


def pieces(connections, resistors):
    """Number of pieces that the resistors leave the connections in."""
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in resistors:
        parent[find(a)] = find(b)
    return len({find(pin) for pin in connections})


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('spef')
    parser.add_argument('--list', help='file for the names of the nets in parts')
    args = parser.parse_args()
    try:
        split = []
        count = 0
        for name, connections, resistors in parse(args.spef):
            count += 1
            if len(set(connections)) < 2:
                continue
            if not resistors or pieces(connections, resistors) > 1:
                split.append(name)
    except (OSError, UnicodeDecodeError, SpefError) as error:
        print(f'FAIL spef_whole: {error}')
        return 2
    if count == 0:
        print(f'FAIL spef_whole: no nets in {args.spef}')
        return 2
    if args.list:
        with open(args.list, 'w', encoding='ascii') as handle:
            handle.write(''.join(f'{name}\n' for name in split))
    if split:
        for name in split:
            print(f'spef_whole: net {name} is extracted in parts')
        print(f'FAIL spef_whole: {len(split)} of {count} nets in parts in {args.spef}')
        return 1
    print(f'PASS spef_whole: {count} nets, each whole, in {args.spef}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
