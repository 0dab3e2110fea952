#!/usr/bin/env python3
# Routed-database check for CI: router violations and slow-corner setup slack
# Usage: check_route.py LEVEL REPORTS_DIR
import re
import sys

level, reports = sys.argv[1], sys.argv[2]
key = f"route_check_{level}"

# A row under this key in signoff/pending lists a known miss, which is printed and not counted.
listed = False
try:
    with open("signoff/pending") as pending:
        listed = any(line.split()[:1] == [key] for line in pending)
except FileNotFoundError:
    pass

failures = []

with open(f"{reports}/5_route_drc.rpt") as drc:
    violations = sum(1 for line in drc if line.startswith("violation type"))
print(f"{key}: {violations} router violations")
if violations:
    failures.append(f"{violations} router violations")

timing_file = f"{reports}/5_route_timing_slow_{level}_func.txt"
with open(timing_file) as timing:
    first = timing.readline()
match = re.search(r"WNS (-?[0-9.]+) ps, TNS (-?[0-9.]+) ps", first)
if not match:
    print(f"{key}: FAIL, no slack line in {timing_file}")
    sys.exit(1)
wns = float(match.group(1))
print(f"{key}: setup WNS {wns} ps, TNS {match.group(2)} ps at the slow corner")
if wns < 0:
    failures.append(f"setup WNS {wns} ps")

if not failures:
    print(f"{key}: PASS")
    sys.exit(0)
if listed:
    print(f"{key}: OPEN, listed in signoff/pending: " + "; ".join(failures))
    sys.exit(0)
print(f"{key}: FAIL: " + "; ".join(failures))
sys.exit(1)
