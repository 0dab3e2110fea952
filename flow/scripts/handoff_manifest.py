#!/usr/bin/env python3
# Manifest and README of the hand-off folder
# Usage: handoff_manifest.py HANDOFF_DIR CHECK_LOG LEVEL|SOURCES|FILE ...
import hashlib
import json
import os
import re
import subprocess
import sys

if len(sys.argv) < 4:
    print("usage: handoff_manifest.py HANDOFF_DIR CHECK_LOG LEVEL|SOURCES|FILE ...")
    sys.exit(1)
handoff, check_log = sys.argv[1], sys.argv[2]
items = [item.split("|") for item in sys.argv[3:]]
if any(len(item) != 3 for item in items):
    print("FAIL handoff: an entry is not LEVEL|SOURCES|FILE")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def replace_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path + ".new", "w") as handle:
        handle.write(text)
    os.replace(path + ".new", path)


# Commit of the work tree
# Untracked files count too, because a new script changes what the views are made with.
commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
if status.strip():
    commit += "+dirty"

# Inputs unchanged since they were read
# Every stamp lists the inputs of its step with their sums. A layout run that rewrites a database while
# the views are being written leaves a stamp that no longer matches, and the hand-off is then refused.
sums = {}
changed = []
stamps = os.path.join(handoff, "work", "stamps")
for name in sorted(os.listdir(stamps)):
    with open(os.path.join(stamps, name)) as handle:
        for line in handle:
            match = re.match(r"^([0-9a-f]{64})  (.+)$", line.rstrip("\n"))
            if not match:
                continue
            path = match.group(2)
            if path not in sums:
                sums[path] = sha256(path) if os.path.isfile(path) else None
            if sums[path] != match.group(1):
                changed.append(f"{path} ({name})")
if changed:
    print("FAIL handoff: changed since it was read, so run the hand-off again: " + ", ".join(changed[:5]))
    sys.exit(1)

# Manifest
rows = []
missing = []
for level, sources, path in items:
    if not os.path.isfile(path):
        missing.append(path)
        continue
    rows.append((os.path.relpath(path, handoff), level, sources.replace("+", " "), commit, sha256(path)))
if missing:
    print("FAIL handoff: missing " + " ".join(missing))
    sys.exit(1)
rows.sort(key=lambda row: (row[1] != "grebe_channel", row[0]))
manifest = "file\tlevel\tsource\tcommit\tsha256\n" + "".join("\t".join(row) + "\n" for row in rows)
replace_if_changed(os.path.join(handoff, "MANIFEST.tsv"), manifest)

# Reserved-track check and sign-off verdict of each level's layout
with open(check_log) as handle:
    check_lines = [line.rstrip() for line in handle if re.match(r"^(FIGURE|INFO rule c in|PASS|FAIL)", line)]
digests = {row[2]: row[4] for row in rows if row[0].endswith(".gds")}
verdicts = []
# The configuration that judged the GDS handed over: the level's own, or one that judged a later layout of
# it, such as the ECO's. Every report under build/signoff is read, and the one whose inputs hold this GDS
# with its checksum is taken; without one, the level's own report is named with "no".
reports = {}
signoff_dir = os.path.join("build", "signoff")
for name in sorted(os.listdir(signoff_dir)) if os.path.isdir(signoff_dir) else []:
    try:
        with open(os.path.join(signoff_dir, name, "report.json")) as handle:
            reports[name] = json.load(handle)
    except (OSError, ValueError):
        continue
for level in sorted({row[1] for row in rows}, key=lambda name: name != "grebe_channel"):
    gds_source = next(row[2] for row in rows if row[1] == level and row[0].endswith(".gds"))
    judged = [name for name, report in reports.items()
              if report.get("inputs", {}).get(gds_source) == digests[gds_source]
              and gds_source.startswith(os.path.join("build", name, ""))]
    name = judged[0] if judged else level
    if name not in reports:
        verdicts.append(f"   * - {level}\n     - {name}\n     - no sign-off report\n     - no")
        continue
    verdicts.append(f"   * - {level}\n     - {name}\n     - {reports[name].get('verdict', 'none')}\n"
                    f"     - {'yes' if judged else 'no'}")

# Partition views against those that the top was laid out with, one line each
notes_path = os.path.join(handoff, "checks", "views.txt")
if not os.path.isfile(notes_path):
    print(f"FAIL handoff: missing {notes_path}")
    sys.exit(1)
with open(notes_path) as handle:
    view_notes = "\n".join(f"- {line.strip()}" for line in handle if line.strip())

# README
descriptions = {
    ".gds": "layout",
    ".lef": "abstract",
    ".v": "gate netlist, with the tap, filler and decap cells",
}


def describe(path):
    name = os.path.basename(path)
    corner = re.search(r"_(slow|typical|fast)\.(lib|spef|sdc)$", name)
    if name.endswith(".lib"):
        return f"timing model at the {corner.group(1)} corner"
    if name.endswith(".spef"):
        return f"parasitics for the {corner.group(1)} corner"
    if "/sdc/" in "/" + path and name.endswith(".sdc"):
        mode = path.split("/")[-2]
        if corner:
            mode = re.search(r"_([a-z]+)_(slow|typical|fast)\.sdc$", name).group(1)
            return f"standalone constraints of {mode} mode at the {corner.group(1)} corner"
        return f"one of the files of {mode} mode, unchanged"
    return descriptions.get(os.path.splitext(name)[1], "")


tables = []
for level in sorted({row[1] for row in rows}, key=lambda name: name != "grebe_channel"):
    lines = [f"{level}\n{'-' * len(level)}\n\n", ".. list-table::\n   :header-rows: 1\n\n   * - file\n     - content\n"]
    for row in rows:
        if row[1] == level:
            lines.append(f"   * - ``{row[0]}``\n     - {describe(row[0])}\n")
    tables.append("".join(lines))

modes = {}
for row in rows:
    parts = row[0].split("/")
    if len(parts) == 4 and parts[1] == "sdc":
        modes.setdefault((row[1], parts[2]), []).append(parts[3])
mode_lines = []
for (level, mode), files in sorted(modes.items(), key=lambda entry: (entry[0][0] != "grebe_channel", entry[0][1])):
    order = next(row[2].split()[1:] for row in rows if row[1] == level and row[0].startswith(f"{level}/sdc/{level}_{mode}_"))
    mode_lines.append(f"   * - {level}\n     - {mode}\n     - {', '.join('``' + os.path.basename(name) + '``' for name in order)}\n"
                      f"     - ``{level}/sdc/{level}_{mode}_slow.sdc``, ``{level}/sdc/{level}_{mode}_fast.sdc``\n")

readme = f"""Grebe-MSC hand-off views
========================

These are the views of the channel partition (``grebe_channel``) and of the top
(``grebe``) that chip integration needs, taken from the final database of the
last layout of each level. ``MANIFEST.tsv`` lists every file with its level, the
database or source file that it comes from, the commit of the work tree
(``+dirty`` when the tree differed from it) and its SHA-256. The files come from
commit ``{commit}``.

The top's GDS is the merged layout, with the four copies of the partition in it,
so it stands alone. The top's abstract and timing models let the GPU place the
controller as one block. The partition's abstract and timing models were
written again from its final database. Each of them, against the view that
the top's own layout was made with:

{view_notes}

{chr(10).join(tables)}
Timing models
-------------

Each model was written in a session with its one corner loaded, from the flow's
constraints of the final database without the port driving cells, so that no
arc counts the driver of a port. Clock insertion inside the block is part of the
clock pin's arcs and there is no source latency. The models leave out path
exceptions given with ``-through`` or ``-to``, such as the top's maximum delays
on the APB outputs, so paths through them are timed as ordinary paths, which is
pessimistic.

Parasitics
----------

Each SPEF is extracted from the routed database in the session that writes that
corner's timing model. The kit's extraction rules hold one process corner, so
the files of one level carry the same resistances and capacitances and differ
only in the order of their internal nodes. Sign-off extracts with its own
setup, so its timing can differ slightly from timing on these files.

Constraints
-----------

Each mode is handed over twice. The folder ``sdc/MODE/`` holds the mode's own
files, unchanged, to be read in the order below, as sign-off reads them. They
source the sign-off installation's ``sdc.tcl``, which measures the mean clock
arrival of the routed tree and picks the register clock pin that every port
delay counts from, so they can only be read where sign-off is installed.

The standalone files (``sdc/LEVEL_MODE_CORNER.sdc``) source nothing. Each was
written by ``write_sdc`` in a session that read the final database at one corner,
extracted its routes and read the mode's own files, so every port delay carries
the reference pin that it resolved to (``-reference_pin``) and the clocks are
propagated. Sign-off resolves the pin at each corner on its own, and the two
corners can take different pins, so there is one file for each corner. Use the
standalone files for timing the block as it is laid out, and the mode's own
files where the layout changes.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - own files, in order
     - standalone files
{"".join(mode_lines)}
Reserved tracks
---------------

One M6 track in three over each partition is kept free for the GPU's L2-to-PHY
buses. Both abstracts leave those tracks open: the partition's over its whole
area, the top's over the partition row from the west edge to the east edge. The
check counts, for every reserved track over every copy of the partition, the M6
pin and obstruction shapes that come within half a wire and one spacing of it.

::

{chr(10).join("    " + line for line in check_lines)}

Sign-off
--------

The sign-off report of the configuration that judged each level's GDS, and
whether it was run on the GDS handed over here:

.. list-table::
   :header-rows: 1

   * - level
     - configuration
     - verdict
     - same GDS
{chr(10).join(verdicts)}
"""
replace_if_changed(os.path.join(handoff, "README"), readme)
print(f"handoff: {len(rows)} files in {os.path.join(handoff, 'MANIFEST.tsv')}, commit {commit}")
