#!/usr/bin/env bash
# Four-state run of the top-level testbench: no control output may be unknown once reset has acted
set -u
cd "$(dirname "$0")/.."

BUILD=build/bench/four_state
DESIGN=designs/grebe.json
KIT_CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RUN=${1:-reset_core}
mkdir -p "$BUILD"

# The four-state simulator's command line stands in tools/, with the other tool settings.
SIMULATE=tools/four_state_sim.sh
for file in "$DESIGN" "$KIT_CELLS" "$SIMULATE"; do
    if [ ! -e "$file" ]; then
        echo "missing: $file"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

python3 - "$DESIGN" "$KIT_CELLS" > "$BUILD/files.f" <<'PY' || { echo "0 passed, 1 failed"; exit 1; }
import json, sys
design = json.load(open(sys.argv[1]))
bench = ["tb/grebe_ref_pkg.sv", "tb/grebe_timing_monitor.sv", "tb/grebe_scoreboard.sv",
         "tb/grebe_data_model.sv", "tb/grebe_latency_monitor.sv", "tb/grebe_x_monitor.sv",
         "tb/grebe_tb.sv"]
print("\n".join(design["files"] + ["rtl/macro/fakeregfile_128x64.sv", sys.argv[2]] + bench))
PY

log="$BUILD/$RUN.log"
"$SIMULATE" grebe_tb "$BUILD/files.f" "+test=$RUN" +period_ns=0.8889 > "$log" 2>&1
code=$?
last=$(grep -v -E '^(FIGURE |\s*$)' "$log" | tail -1)
if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS four-state $RUN"
    echo "1 passed, 0 failed"
else
    echo "FAIL four-state $RUN (exit $code): $(grep -m1 'BENCH FAIL' "$log" || echo "$last")"
    echo "0 passed, 1 failed"
    exit 1
fi
