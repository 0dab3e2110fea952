"""Design file of the ECO: the patched design file with its sources taken from the patched copy.

Usage: design_json.py PATCHED_JSON SOURCE_DIR OUTPUT_JSON
"""
import json
import os
import sys

patched, source_dir, output = sys.argv[1:4]
design = json.load(open(patched))


def moved(path):
    copy = os.path.join(source_dir, path)
    if not os.path.exists(copy):
        sys.exit(f"design_json.py: {path} is not in {source_dir}")
    return copy


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
with open(output + ".new", "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
os.replace(output + ".new", output)
