#!/usr/bin/env bash
# Speed grade landings at two periods

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

selftest=0
log_dir=""
for argument in "$@"; do
    case "$argument" in
        --selftest) selftest=1 ;;
        -*) echo "period_runs.sh: unknown option $argument" >&2; exit 2 ;;
        *) log_dir=$argument ;;
    esac
done
log_dir=${log_dir:-${LOG_DIR:-$(mktemp -d "${TMPDIR:-/tmp}/period_runs.XXXXXX")}}
mkdir -p "$log_dir"
summary="$log_dir/summary.txt"

# Set the exact period
# At exactly 6.25 ns, 2,048 core cycles are 640 clk_reg cycles, so each
# segment boundary keeps its phase to clk_reg and some landings never come.
exact_period=6.25

# List the bench's landing messages
landing_messages="no clk_reg edge reache[sd]|the edge for cycle [0-9]+ after the boundary at [0-9]+ was lost|ENABLE fell -?[0-9]+ cycles after the injector's boundary, outside|ENABLE never fell"

# Judge one log into verdict, landings and reason
# A run at the grade's period must pass the bench and land in every cycle.
# At the locked period a bench failure made only of landing messages is
# recorded as MISSED; any other failure, or a missing line, is a FAIL.
judge() {
    local run=$1 period=$2 log=$3
    local line counts count others
    verdict=PASS
    reason=""
    landings=""

    # Read the run's landing line
    if [ "$run" = swap_t5 ]; then
        line=$(grep -o "falls per cycle 0 to [0-9]* after the injector's boundary:.*" "$log" | tail -1)
        counts=${line#*boundary:}
        landings=$(echo $counts)
        if [ -z "$line" ]; then
            verdict=FAIL
            reason="no T5 line 'falls per cycle 0 to ...'"
        elif [ "$(echo $counts | wc -w)" -ne 4 ]; then
            verdict=FAIL
            reason="T5 line gives $(echo $counts | wc -w) cycles, not 4"
        else
            for count in $counts; do
                if ! [[ $count =~ ^[0-9]+$ ]] || [ "$count" -lt 1 ]; then
                    verdict=MISSED
                    reason="a T5 cycle without a fall"
                fi
            done
        fi
    else
        line=$(grep -o "ENABLE fell in [0-9]* average phases, at cycles.*" "$log" | tail -1)
        landings=$(grep -o "ENABLE fell at phase cycle -\?[0-9]*" "$log" | awk '{ printf "%s ", $NF }')
        landings=${landings% }
        if [ -z "$line" ]; then
            verdict=FAIL
            reason="no sweep line 'ENABLE fell in ... average phases'"
        elif grep -q "ENABLE never fell" "$log"; then
            verdict=MISSED
            reason="sweep cycles without a fall"
        fi
    fi
    [ -n "$landings" ] || landings="none"

    # Weigh the bench verdict
    if ! grep -q "^BENCH PASS" "$log"; then
        others=$(grep "^BENCH FAIL at" "$log" | grep -Ecv "$landing_messages")
        if [ "$verdict" = FAIL ]; then
            reason="$reason, no BENCH PASS"
        elif [ "$others" -ne 0 ] || ! grep -q "^BENCH FAIL" "$log"; then
            verdict=FAIL
            reason="no BENCH PASS, $others failures besides landings"
        else
            verdict=MISSED
            reason="no BENCH PASS, only landing failures"
        fi
    fi

    # Fail misses at the grade's period
    if [ "$verdict" = MISSED ] && [ "$period" != "$exact_period" ]; then
        verdict=FAIL
    fi
}

# Write one planted log
plant() {
    local file=$1
    shift
    printf '%s\n' "$@" > "$file"
}

if [ "$selftest" = 1 ]; then
    planted="$log_dir/planted"
    mkdir -p "$planted"
    t5="[1.0 ns] falls per cycle 0 to 3 after the injector's boundary:"
    sweep="[1.0 ns] eco_toggle: ENABLE fell in 3 average phases, at cycles 11 40 2"
    fall="[1.0 ns] eco_toggle segment 2: ENABLE fell at phase cycle 11 and rose 44 cycles later"
    edge="BENCH FAIL at 1.0 ns (core cycle 1): no clk_reg edge reaches cycle 1 after an injector boundary"
    data="BENCH FAIL at 1.0 ns (core cycle 1): eco_toggle segment 0: withheld counters 0x820 read 0x1, expected 0x2"

    # Plant logs with expected verdicts
    plant "$planted/t5_good.log" "$t5 1 2 1 1" "BENCH PASS"
    plant "$planted/t5_zero.log" "$t5 1 0 1 1" "BENCH PASS"
    plant "$planted/t5_absent.log" "[1.0 ns] resets released" "BENCH PASS"
    plant "$planted/t5_short.log" "$t5 1 1 1" "BENCH PASS"
    plant "$planted/t5_locked.log" "$edge" "$t5 1 0 1 1" "BENCH FAIL 1 errors"
    plant "$planted/t5_data.log" "$data" "$t5 1 1 1 1" "BENCH FAIL 1 errors"
    plant "$planted/sweep_good.log" "$fall" "$sweep" "BENCH PASS"
    plant "$planted/sweep_absent.log" "$fall" "BENCH FAIL 20 errors"
    cases=(
        "swap_t5 6.246 t5_good PASS"
        "swap_t5 6.246 t5_zero FAIL"
        "swap_t5 6.246 t5_absent FAIL"
        "swap_t5 6.246 t5_short FAIL"
        "swap_t5 6.246 t5_locked FAIL"
        "swap_t5 $exact_period t5_locked MISSED"
        "swap_t5 $exact_period t5_zero MISSED"
        "swap_t5 $exact_period t5_absent FAIL"
        "swap_t5 $exact_period t5_data FAIL"
        "traffic_toggle 6.246 sweep_good PASS"
        "traffic_toggle 6.246 sweep_absent FAIL"
        "traffic_toggle $exact_period sweep_absent FAIL"
    )

    # Judge each planted log
    status=0
    for entry in "${cases[@]}"; do
        read -r run period name expected <<< "$entry"
        judge "$run" "$period" "$planted/$name.log"
        if [ "$verdict" = "$expected" ]; then
            echo "PASS selftest $name at $period ns: $verdict as expected (landings $landings${reason:+; $reason})"
        else
            echo "FAIL selftest $name at $period ns: $verdict, expected $expected (landings $landings${reason:+; $reason})"
            status=1
        fi
    done
    echo "period_runs: selftest $([ $status = 0 ] && echo passed || echo failed), logs in $planted"
    exit $status
fi

# Check the grade's sources
if [ ! -f build/fast/src/applied ] || [ ! -d build/fast/src/tb ]; then
    echo "FAIL build/fast/src is missing: run make fast-src" >&2
    exit 1
fi

# Read the grade's design file
design=eco/fast/design.json
runs=(
    "+test=swap +seed=5 +drop=loading +eco=t5"
    "+test=traffic +seed=11 +drop=toggle"
)
labels=(swap_t5 traffic_toggle)
read_design() {
    python3 - "$design" "$1" "${runs[@]}" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
bench = design["bench"]
if sys.argv[2] == "period":
    print(next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core"))
elif sys.argv[2] == "top":
    print(bench["top"])
elif sys.argv[2] == "include":
    print(" ".join("-I" + folder for folder in bench["inc"]))
elif sys.argv[2] == "sources":
    print(" ".join(design["files"] + bench["files"]))
elif sys.argv[2] == "absent":
    print(" | ".join(run for run in sys.argv[3:] if run not in bench["plusargs"]))
EOF
}
grade_period=$(read_design period) || { echo "FAIL cannot read $design" >&2; exit 1; }
top=$(read_design top) || exit 1
include=$(read_design include) || exit 1
sources=$(read_design sources) || exit 1
absent=$(read_design absent) || exit 1
if [ -n "$absent" ]; then
    echo "FAIL $design does not list the run(s) $absent" >&2
    exit 1
fi
if [ "$grade_period" = "$exact_period" ]; then
    echo "FAIL $design sets clk_core to the locked period $exact_period ns" >&2
    exit 1
fi
periods=("$grade_period" "$exact_period")

# Take models from the Makefile
printf 'show-%%:\n\t@echo $($*)\n' > "$log_dir/show.mk"
models=$(make -s -f Makefile -f "$log_dir/show.mk" show-XSIM_MODELS) || { echo "FAIL cannot read the models" >&2; exit 1; }
if [ -z "$models" ]; then
    echo "FAIL the model list is empty" >&2
    exit 1
fi

# Compile as the sign-off does
# The simulator of the Makefile is four-state, and there the unwritten
# average memory turns this bench's correlator words to X. Without
# optimization the bench's one large C++ file builds in under a minute
# instead of half an hour, and each run still takes seconds.
jobs=${JOBS:-4}
binary="$log_dir/build/bench"
echo "period_runs: compiling $top with the grade's RTL in Verilator, log $log_dir/compile.log"
compile_start=$SECONDS
# shellcheck disable=SC2086
if ! verilator --binary --timing -j "$jobs" -CFLAGS -O0 --top-module "$top" -Wno-fatal -Wno-lint -Wno-style \
        $include --Mdir "$log_dir/build" -o bench $sources $models > "$log_dir/compile.log" 2>&1; then
    grep "%Error" "$log_dir/compile.log" | head -10
    echo "FAIL cannot compile the bench" >&2
    exit 1
fi
echo "period_runs: compiled in $((SECONDS - compile_start)) s"

# Start one background run
start() {
    local label=$1 period=$2 plusargs=$3
    local log="$log_dir/${label}_$period.log"
    echo "period_runs: starting $label at $period ns: $plusargs +period_ns=$period, log $log"
    (
        began=$(date +%s.%N)
        # shellcheck disable=SC2086
        "$binary" $plusargs +period_ns="$period" > "$log" 2>&1
        echo "$? $(awk -v began="$began" -v ended="$(date +%s.%N)" 'BEGIN { printf "%.1f", ended - began }')" > "$log.status"
    ) &
    pids+=($!)
}

# Run all four at once
pids=()
for period in "${periods[@]}"; do
    for index in "${!runs[@]}"; do
        start "${labels[$index]}" "$period" "${runs[$index]}"
    done
done
for pid in "${pids[@]}"; do
    wait "$pid"
done

# Report runs, write the summary
status=0
: > "$summary"
for period in "${periods[@]}"; do
    for label in "${labels[@]}"; do
        log="$log_dir/${label}_$period.log"
        read -r code seconds < "$log.status"
        judge "$label" "$period" "$log"
        echo "== $label at $period ns (exit $code, $seconds s)"
        if [ "$label" = swap_t5 ]; then
            grep -o "ENABLE fell [0-9]* times with a swap pending.*" "$log" | sed "s/^/$label: /"
            grep -o "falls per cycle 0 to.*" "$log" | sed "s/^/$label: /"
        else
            grep -oE "ENABLE fell in [0-9]+ average phases.*|ENABLE fell in every cycle.*|ENABLE never fell.*" "$log" \
                | sed "s/^/$label: /"
            echo "$label: ENABLE fell at phase cycles $landings"
        fi
        grep -E "^BENCH FAIL at" "$log" | grep -E "$landing_messages" | head -8 | sed "s/^/$label: /"
        grep -E "^BENCH FAIL at" "$log" | grep -Ev "$landing_messages" | head -4 | sed "s/^/$label: /"
        grep -E "^BENCH (PASS|FAIL [0-9])" "$log" | sed "s/^/$label: /"
        echo "$verdict $label at $period ns${reason:+: $reason}"
        echo "$period $label $verdict $landings" >> "$summary"
        [ "$verdict" = FAIL ] && status=1
    done
done
echo "period_runs: summary $summary"
cat "$summary"
exit $status
