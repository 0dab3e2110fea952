#!/usr/bin/env python3
# Port slacks of the hand-off read-back against flat timing
# Usage: readback_compare.py LIMIT_PS CORNER READBACK_TABLE FLAT_TABLE [CORNER READBACK_TABLE FLAT_TABLE ...]
import math
import re
import sys
from pathlib import Path

HEADER = ["port", "setup_ps", "hold_ps"]
CHECKS = ("setup", "hold")


class TableError(Exception):
    pass


def read_table(name):
    path = Path(name)
    if not path.is_file():
        raise TableError(f"{name} is missing")
    content = path.read_text()
    if not content:
        raise TableError(f"{name} is empty")
    # Both writers end every line, so a last line without its break was cut short.
    if not content.endswith("\n"):
        raise TableError(f"{name} ends inside a line")
    lines = content.splitlines()
    if lines[0].split("\t") != HEADER:
        raise TableError(f"{name} line 1 is not the header {' '.join(HEADER)}")
    table = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3 or not re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", fields[0]):
            raise TableError(f"{name} line {number} is not parsed: {line!r}")
        values = {}
        for check, text in zip(CHECKS, fields[1:]):
            if text == "untimed":
                values[check] = None
            else:
                try:
                    values[check] = float(text)
                except ValueError:
                    values[check] = math.nan
                if not math.isfinite(values[check]):
                    raise TableError(f"{name} line {number} is not parsed: {line!r}")
        if fields[0] in table:
            raise TableError(f"{name} line {number} repeats {fields[0]}")
        table[fields[0]] = values
    if not table:
        raise TableError(f"{name} has no port")
    if all(value is None for values in table.values() for value in values.values()):
        raise TableError(f"{name} times no port")
    return table


def port_key(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def group_of(port, widths):
    """Command and completion buses are split by channel, channel 0 in the low bits, and the scan
    ports by chain group: eight chains of each partition copy, the top's four and the APB chain."""
    base, index = port_key(port)
    if index < 0:
        return base
    if base.startswith(("phy_", "cpl_")) and widths[base] % 4 == 0:
        per_channel = widths[base] // 4
        return f"{base} ch{index // per_channel}"
    if base in ("scan_in", "scan_out"):
        if index < 32:
            return f"{base} ch{index // 8}"
        return f"{base} top" if index < 36 else f"{base} apb"
    return base


def listing(names, shown=5):
    rest = len(names) - shown
    return ", ".join(names[:shown]) + (f" and {rest} more" if rest > 0 else "")


def text(value):
    return "untimed" if value is None else f"{value:.1f}"


def compare(corner, readback_name, flat_name, limit):
    """Prints the comparison of one corner and returns its failures and its count of gaps."""
    readback = read_table(readback_name)
    flat = read_table(flat_name)
    failures = []
    only_readback = sorted(set(readback) - set(flat), key=port_key)
    only_flat = sorted(set(flat) - set(readback), key=port_key)
    for ports, side in ((only_readback, "read-back"), (only_flat, "flat timing")):
        if ports:
            failures.append(f"{corner}: {len(ports)} ports in the {side} table only ({listing(ports)})")
    ports = sorted(set(readback) & set(flat), key=port_key)

    widths = {}
    for port in ports:
        base, _ = port_key(port)
        widths[base] = widths.get(base, 0) + 1
    groups = {}
    for port in ports:
        groups.setdefault(group_of(port, widths), []).append(port)

    # One line a group, with the worst slack of each side and the widest gap of any of its ports
    print(f"{'corner':6} {'group':22} {'ports':>5} {'setup rb':>9} {'flat':>9} {'gap':>7} "
          f"{'hold rb':>9} {'flat':>9} {'gap':>7}")
    gaps = []
    unchecked = []
    extra = []
    worst = {check: None for check in CHECKS}
    for group, members in groups.items():
        cells = []
        for check in CHECKS:
            sides = []
            for table in (readback, flat):
                values = [table[port][check] for port in members if table[port][check] is not None]
                sides.append(min(values) if values else None)
            widest = None
            for port in members:
                ours, theirs = readback[port][check], flat[port][check]
                if ours is None and theirs is None:
                    continue
                if ours is None:
                    unchecked.append((port, check, theirs))
                    continue
                if theirs is None:
                    extra.append((port, check, ours))
                    continue
                gap = ours - theirs
                if widest is None or abs(gap) > abs(widest):
                    widest = gap
                if worst[check] is None or abs(gap) > abs(worst[check][0]):
                    worst[check] = (gap, port)
                if abs(gap) > limit:
                    gaps.append((port, check, ours, theirs, gap))
            cells += [text(sides[0]), text(sides[1]), "-" if widest is None else f"{widest:+.1f}"]
        print(f"{corner:6} {group:22} {len(members):5} {cells[0]:>9} {cells[1]:>9} {cells[2]:>7} "
              f"{cells[3]:>9} {cells[4]:>9} {cells[5]:>7}")

    for port, check, ours, theirs, gap in gaps:
        print(f"GAP {corner} {port} {check} read-back {ours:.1f} flat {theirs:.1f} gap {gap:+.1f} ps")
    # A path that flat timing checks and the chip's session would not is a failure. The reverse is
    # only pessimism, and is listed.
    for port, check, theirs in unchecked:
        print(f"UNCHECKED {corner} {port} {check}: flat {theirs:.1f} ps, untimed in the read-back")
    if unchecked:
        names = [f"{port} {check}" for port, check, _ in unchecked]
        failures.append(f"{corner}: {len(unchecked)} checks untimed in the read-back ({listing(names)})")
    for port, check, ours in extra:
        print(f"EXTRA {corner} {port} {check}: read-back {ours:.1f} ps, untimed in flat timing")

    for check in CHECKS:
        if worst[check] is None:
            failures.append(f"{corner}: no port has a {check} slack on both sides")
            continue
        gap, port = worst[check]
        print(f"FIGURE readback_worst_{check}_gap_ps {corner} {gap:+.1f} {port}")
    print(f"FIGURE readback_gaps {corner} {len(gaps)}")
    print(f"readback {corner}: {len(ports)} ports, {len(gaps)} gaps over {limit:g} ps, "
          f"{len(unchecked)} checks untimed in the read-back, {len(extra)} in flat timing")
    return failures, len(gaps)


def main():
    arguments = sys.argv[1:]
    if len(arguments) < 4 or (len(arguments) - 1) % 3:
        print("usage: readback_compare.py LIMIT_PS CORNER READBACK_TABLE FLAT_TABLE [...]")
        return 1
    try:
        limit = float(arguments[0])
    except ValueError:
        print(f"FAIL readback: the limit {arguments[0]!r} is not a number")
        return 1
    failures = []
    gaps = 0
    for start in range(1, len(arguments), 3):
        corner, readback_name, flat_name = arguments[start:start + 3]
        try:
            corner_failures, corner_gaps = compare(corner, readback_name, flat_name, limit)
        except TableError as error:
            failures.append(f"{corner}: {error}")
            continue
        failures += corner_failures
        gaps += corner_gaps
    if failures:
        print("FAIL readback: " + "; ".join(failures))
        return 1
    # A gap over the bound is an open item, listed in its GAP lines and in signoff/pending, so the
    # comparison passes only without one. Either way it ran, and the exit code says only that.
    corners = (len(arguments) - 1) // 3
    if gaps:
        print(f"OPEN readback: {corners} corners compared, {gaps} gaps over {limit:g} ps are open items")
    else:
        print(f"PASS readback: {corners} corners compared, no gap over {limit:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
