#!/usr/bin/env python3
"""Timing at a level's pins, read from one of its Liberty views, for the integration notes.

Usage: pin_timing.py LIBERTY NAME=REGEX [NAME=REGEX ...]

For each group of pins whose names match REGEX in full, prints the worst setup and hold constraint of its inputs
(the largest value of its rise and fall tables) and the range of its outputs' clock-to-output delay at the smallest load of the
table, per related clock. Every group must match at least one pin with a timing arc, and every arc must hold a
value this script can read, or it exits with status 2 and prints nothing for that view.
"""
import re
import sys


def fail(message):
    print(f"ERROR pin_timing: {message}", file=sys.stderr)
    sys.exit(2)


def groups_of(text, keyword):
    """Yield (argument, body) of each 'keyword(argument) { body }' group in text, braces balanced."""
    for match in re.finditer(r'\b' + keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        depth, start = 1, match.end()
        position = start
        while depth:
            if position >= len(text):
                fail(f"unbalanced braces after {keyword}({match.group(1)})")
            character = text[position]
            depth += {'{': 1, '}': -1}.get(character, 0)
            position += 1
        yield match.group(1), text[start:position - 1]


def table_rows(body, table):
    """The rows of numbers of the first table group named table inside body; None when it is absent."""
    tables = list(groups_of(body, table))
    if not tables:
        return None
    found = re.search(r'values\s*\(([^)]*)\)', tables[0][1])
    if not found:
        fail(f"a {table} table without values")
    try:
        rows = [[float(value) for value in row.split(',')] for row in re.findall(r'"([^"]*)"', found.group(1))]
    except ValueError:
        fail(f"a {table} table with a value that is not a number: {found.group(1)[:60]}")
    if not rows:
        fail(f"an empty {table} table")
    return rows


def worst_constraint(body, table):
    """The largest value of a constraint table, over every input transition."""
    rows = table_rows(body, table)
    return None if rows is None else max(max(row) for row in rows)


def smallest_load_delay(body, table):
    """The delay at the table's first (smallest) load; a delay table of more than one row is not read."""
    rows = table_rows(body, table)
    if rows is None:
        return None
    if len(rows) != 1:
        fail(f"a {table} table of {len(rows)} rows, where one row indexed by load was expected")
    return rows[0][0]


def main():
    if len(sys.argv) < 3:
        fail("usage: pin_timing.py LIBERTY NAME=REGEX [NAME=REGEX ...]")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        fail(str(error))
    selections = []
    for argument in sys.argv[2:]:
        if '=' not in argument:
            fail(f"a group must be NAME=REGEX: {argument}")
        name, pattern = argument.split('=', 1)
        selections.append((name, re.compile(pattern)))

    # figures[name][(kind, clock)] = list of values
    figures = {name: {} for name, _ in selections}
    for pin, body in groups_of(text, 'pin'):
        names = [name for name, pattern in selections if pattern.fullmatch(pin)]
        if not names:
            continue
        for _, timing in groups_of(body, 'timing'):
            clock = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', timing)
            kind = re.search(r'timing_type\s*:\s*"?([^";]+)"?\s*;', timing)
            if not clock or not kind:
                fail(f"pin {pin} has a timing arc without related_pin or timing_type")
            clock, kind = clock.group(1).strip(), kind.group(1).strip()
            if kind.startswith('setup') or kind.startswith('hold'):
                values = [worst_constraint(timing, table) for table in ('rise_constraint', 'fall_constraint')]
                label = 'setup' if kind.startswith('setup') else 'hold'
            elif kind in ('rising_edge', 'falling_edge'):
                values = [smallest_load_delay(timing, table) for table in ('cell_rise', 'cell_fall')]
                label = 'clock to output'
            else:
                continue
            values = [value for value in values if value is not None]
            if not values:
                fail(f"pin {pin}: a {kind} arc with no table")
            for name in names:
                figures[name].setdefault((label, clock), []).extend(values)

    lines = []
    for name, _ in selections:
        if not figures[name]:
            fail(f"group {name} matched no pin with a timing arc in {sys.argv[1]}")
        for (label, clock), values in sorted(figures[name].items()):
            if label == 'clock to output':
                lines.append(f"{name}: clock to output from {clock} {min(values):.3f} to {max(values):.3f} ns "
                             f"at the smallest load")
            else:
                lines.append(f"{name}: {label} to {clock} worst {max(values):.3f} ns")
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
