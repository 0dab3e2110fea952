#!/usr/bin/env bash
# Four-state run of the top-level testbench: no control output may be unknown once reset has acted
# Usage: tests/run_four_state.sh [RUN] [PATCH]
# A PATCH (tests/cases/checks/*.patch) is applied to a copy of rtl/ first, to see the check fail.
set -u
cd "$(dirname "$0")/.."

RUN=${1:-reset_core}
PATCH=${2:-}
BUILD=build/bench/four_state
DESIGN=${FOUR_STATE_DESIGN:-designs/grebe.json}
KIT_CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LABEL=$RUN
if [ -n "$PATCH" ]; then
    LABEL="$RUN+$(basename "$PATCH" .patch)"
fi

fail() {
    echo "FAIL four-state $LABEL: $1"
    echo "0 passed, 1 failed"
    exit 1
}

# The four-state simulator's command line stands in tools/, with the other tool settings.
SIMULATE=tools/four_state_sim.sh
for file in "$DESIGN" "$KIT_CELLS" "$SIMULATE" ${PATCH:+"$PATCH"}; do
    [ -e "$file" ] || fail "missing $file"
done

# The unknown-value monitor is the bench file of that name in the design file.
MONITOR=$(python3 -c 'import json, sys; print(next(name for name in json.load(open(sys.argv[1]))["bench"]["files"] if name.endswith("/grebe_x_monitor.sv")))' "$DESIGN") ||
    fail "the design file names no unknown-value monitor"
[ -e "$MONITOR" ] || fail "missing $MONITOR"
mkdir -p "$BUILD"

# Control outputs are the ports that the unknown-value monitor watches, read from its port list.
controls=$(python3 - "$MONITOR" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header = text[text.index("("):text.index(");")]
skip = {"clk", "pclk", "cycle", "core_checked", "apb_checked", "apb_psel", "apb_penable"}
ports = re.findall(r"input\s+\w+\s*(\[[^]]*\])?\s*(\w+)", header)
print(" ".join(name + width for width, name in ports if name not in skip))
PY
) || fail "the monitor's ports could not be read"
[ -n "$controls" ] || fail "the monitor watches no output"
echo "control outputs: $controls (apb_pslverr only in the access phase)"

# Sources, with rtl/ taken from a patched copy when a patch is given
ROOT=.
if [ -n "$PATCH" ]; then
    ROOT=$BUILD/patched
    rm -rf "$ROOT"
    mkdir -p "$ROOT"
    cp -r rtl "$ROOT/rtl"
    patch -s -d "$ROOT" -p1 < "$PATCH" || fail "$PATCH does not apply"
fi

python3 - "$DESIGN" "$KIT_CELLS" "$ROOT" > "$BUILD/files.f" <<'PY' || fail "the file list could not be written"
import json, os, sys
design = json.load(open(sys.argv[1]))
root = sys.argv[3]
bench = design["bench"]["files"]
macro = os.path.join(os.path.dirname(design["files"][0]), "macro/fakeregfile_128x64.sv")
rtl = [os.path.join(root, name) if name.startswith("rtl/") else name
       for name in design["files"] + [macro]]
print("\n".join(rtl + [sys.argv[2]] + bench))
PY

log="$BUILD/$LABEL.log"
"$SIMULATE" grebe_tb "$BUILD/files.f" "+test=$RUN" +period_ns=0.8889 > "$log" 2>&1
code=$?
# The simulator may print its own notes after the bench's verdict, so the verdict is the last BENCH line.
last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
unknown=$(grep -c "BENCH FAIL unknown output" "$log")
echo "FIGURE four_state_unknown_outputs $LABEL $unknown"
if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS four-state $LABEL"
    echo "1 passed, 0 failed"
else
    fail "exit $code, $(grep -m1 'BENCH FAIL' "$log" || echo "${last:-no verdict}")"
fi
