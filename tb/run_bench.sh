#!/bin/bash
set -u

cd "$(dirname "$0")/.."
build_dir=${BUILD_DIR:-build/bench}
period_ns=${PERIOD_NS:-0.941}

# RUN LIST
if [ $# -gt 0 ]; then
    runs=("$@")
else
    if [ ! -f design.json ]; then
        echo "run_bench: design.json not found and no run given" >&2
        exit 2
    fi
    mapfile -t runs < <(python3 -c 'import json; [print(r) for r in json.load(open("design.json"))["bench"]["plusargs"]]')
fi

# BUILD
mkdir -p "$build_dir"
sources=(rtl/*.v rtl/*/*.v tb/models/*.v tb/fsc_tb.sv)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
        -Irtl --top-module fsc_tb --Mdir "$build_dir" -j 4 --build-jobs 4 -o fsc_tb \
        "${sources[@]}" > "$build_dir/build.log" 2>&1; then
    tail -n 30 "$build_dir/build.log"
    echo "run_bench: build failed" >&2
    exit 2
fi

# RUNS
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$build_dir/${name//[^A-Za-z0-9_=,.-]/_}.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 300 "$build_dir/fsc_tb" $run "+period_ns=$period_ns" > "$log" 2>&1
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        verdict=PASS
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    printf '%-24s %s  %5.1f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -m1 'BENCH FAIL' "$log")"
done

echo "$((${#runs[@]} - failed)) of ${#runs[@]} runs passed"
[ "$failed" -eq 0 ]
