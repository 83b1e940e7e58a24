#!/usr/bin/env bash
# ENABLE sweep runs of the grade's bench, whose landing search owes a
# window that no clk_reg edge of its phase reaches to a later phase
#
#   sweep_runs.sh grade LOG_DIR       the grade's RTL at its period (must pass),
#                                     at exactly 6.25 ns (recorded), and with a
#                                     planted window that no edge can reach
#                                     (must fail on the search's bound)
#   sweep_runs.sh revision3 LOG_DIR   revision 3's RTL at its period, 7.2727 ns
#   sweep_runs.sh periods LOG_DIR     the grade's RTL from 6.20 to 7.30 ns in
#                                     steps of 0.01 ns; fails if the search
#                                     loses a window at any period
#   sweep_runs.sh --selftest LOG_DIR  planted logs are judged as expected
#
# JOBS (default 4) runs at once. Each run writes LOG_DIR/<label>.log, and
# LOG_DIR/summary.txt holds one line a run: period, label, verdict, landings.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

mode=${1:-}
log_dir=${2:-}
if [ -z "$mode" ] || [ -z "$log_dir" ]; then
    echo "usage: sweep_runs.sh grade|revision3|periods|--selftest LOG_DIR" >&2
    exit 2
fi
mkdir -p "$log_dir"
summary="$log_dir/summary.txt"
jobs=${JOBS:-4}
plusargs="+test=traffic +seed=11 +drop=toggle"
planted_window=250

# Judge one sweep log into verdict, reason and landings
# PASS   the bench passed and the sweep fell in every cycle of the phase
# BOUND  the bench failed, and the search's bound failure is among its failures
# CYCLES the bench failed only on the check of every cycle of the phase
# WINDOW the bench failed on a window: no edge found, or a window never reached
# FAIL   anything else, or a missing line
judge() {
    local log=$1
    local fails others
    verdict=FAIL
    reason=""
    landings=$(grep -o "ENABLE fell in [0-9]* average phases, at cycles.*" "$log" | tail -1 | sed 's/.*at cycles //')
    [ -n "$landings" ] || landings="none"
    if grep -q "^BENCH PASS" "$log"; then
        if ! grep -q "ENABLE fell in [0-9]* average phases, at cycles" "$log"; then
            reason="no line 'ENABLE fell in ... average phases'"
        elif ! grep -q "ENABLE fell in every cycle from 1 to" "$log"; then
            reason="no line 'ENABLE fell in every cycle'"
        else
            verdict=PASS
        fi
        return
    fi
    if ! grep -q "^BENCH FAIL [0-9]* errors" "$log"; then
        reason="neither BENCH PASS nor a BENCH FAIL count"
        return
    fi
    fails=$(grep "^BENCH FAIL at" "$log")
    if echo "$fails" | grep -q "no clk_reg edge reached phase cycles"; then
        verdict=BOUND
        reason=$(echo "$fails" | grep -o "no clk_reg edge reached phase cycles.*" | head -1)
        return
    fi
    if echo "$fails" | grep -q "no clk_reg edge reaches phase cycles\|ENABLE never fell within cycles"; then
        verdict=WINDOW
        reason=$(echo "$fails" | grep -o "no clk_reg edge reaches phase cycles.*\|ENABLE never fell within cycles.*" | head -1)
        return
    fi
    others=$(echo "$fails" | grep -cv "ENABLE never fell in cycles")
    if [ "$others" -eq 0 ]; then
        verdict=CYCLES
        reason=$(echo "$fails" | grep -o "ENABLE never fell in cycles.*" | head -1)
    else
        reason="$others failure(s) besides the sweep's: $(echo "$fails" | grep -v "ENABLE never fell in cycles" | head -1 | cut -c1-160)"
    fi
}

# Write one planted log
plant() {
    local file=$1
    shift
    printf '%s\n' "$@" > "$file"
}

if [ "$mode" = --selftest ]; then
    planted="$log_dir/planted"
    mkdir -p "$planted"
    line="[1.0 ns] eco_toggle: ENABLE fell in 3 average phases, at cycles 11 40 2"
    every="[1.0 ns] eco_toggle: ENABLE fell in every cycle from 1 to 77 of the average phase, 0 falls off their chosen cycle"
    bound="BENCH FAIL at 1.0 ns (core cycle 1): no clk_reg edge reached phase cycles 250 to 252 for the fall of ENABLE in the 32 average phases after their own"
    edge="BENCH FAIL at 1.0 ns (core cycle 1): no clk_reg edge reaches phase cycles 12 to 14 for the fall of ENABLE"
    window="BENCH FAIL at 1.0 ns (core cycle 1): eco_toggle: ENABLE never fell within cycles 12 to 14 of the average phase"
    cycles="BENCH FAIL at 1.0 ns (core cycle 1): eco_toggle: ENABLE never fell in cycles 77 of the average phase"
    data="BENCH FAIL at 1.0 ns (core cycle 1): eco_toggle segment 2: withheld counters 0x820 read 0x1, expected 0x2"
    plant "$planted/pass.log" "$line" "$every" "BENCH PASS"
    plant "$planted/pass_no_every.log" "$line" "BENCH PASS"
    plant "$planted/pass_no_line.log" "$every" "BENCH PASS"
    plant "$planted/bound.log" "$bound" "$line" "BENCH FAIL 1 errors"
    plant "$planted/edge.log" "$edge" "$data" "BENCH FAIL 2 errors"
    plant "$planted/window.log" "$line" "$window" "BENCH FAIL 1 errors"
    plant "$planted/cycles.log" "$line" "$cycles" "BENCH FAIL 1 errors"
    plant "$planted/data.log" "$line" "$cycles" "$data" "BENCH FAIL 2 errors"
    plant "$planted/crash.log" "$line"
    cases=(
        "pass PASS" "pass_no_every FAIL" "pass_no_line FAIL" "bound BOUND" "edge WINDOW" "window WINDOW"
        "cycles CYCLES" "data FAIL" "crash FAIL"
    )
    status=0
    for entry in "${cases[@]}"; do
        read -r name expected <<< "$entry"
        judge "$planted/$name.log"
        if [ "$verdict" = "$expected" ]; then
            echo "PASS selftest $name: $verdict as expected${reason:+ ($reason)}"
        else
            echo "FAIL selftest $name: $verdict, expected $expected${reason:+ ($reason)}"
            status=1
        fi
    done
    echo "sweep_runs: selftest $([ $status = 0 ] && echo passed || echo failed), logs in $planted"
    exit $status
fi

# The RTL under test and the runs
case "$mode" in
    grade) design=eco/fast/design.json ;;
    revision3) design=eco/metal/design.json ;;
    periods) design=eco/fast/design.json ;;
    *) echo "sweep_runs.sh: unknown mode $mode" >&2; exit 2 ;;
esac
if [ ! -f build/fast/src/applied ] || [ ! -f build/fast/src/tb/cpcal_tb.sv ]; then
    echo "FAIL build/fast/src is missing: run make fast-src" >&2
    exit 1
fi
read_design() {
    python3 - "$1" "$2" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
if sys.argv[2] == "period":
    print(next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core"))
else:
    print(" ".join(design["files"]))
EOF
}
period=$(read_design "$design" period) || { echo "FAIL cannot read $design" >&2; exit 1; }
rtl=$(read_design "$design" files) || exit 1
for file in $rtl; do
    [ -f "$file" ] || { echo "FAIL $file is missing: run make fast-src" >&2; exit 1; }
done

# label period expected extra-plusargs
runs=()
case "$mode" in
    grade)
        runs+=("grade_$period $period PASS")
        runs+=("grade_6.25 6.25 RECORD")
        runs+=("grade_${period}_planted $period BOUND +owe_window=$planted_window")
        ;;
    revision3)
        runs+=("revision3_$period $period PASS")
        ;;
    periods)
        for step in $(seq 0 110); do
            p=$(awk -v s="$step" 'BEGIN { printf "%.2f", 6.20 + 0.01 * s }')
            runs+=("period_$p $p NOWINDOW")
        done
        ;;
esac

# Compile the grade's bench with the RTL, as period_runs.sh does
printf 'show-%%:\n\t@echo $($*)\n' > "$log_dir/show.mk"
models=$(make -s -f Makefile -f "$log_dir/show.mk" show-XSIM_MODELS) || { echo "FAIL cannot read the models" >&2; exit 1; }
[ -n "$models" ] || { echo "FAIL the model list is empty" >&2; exit 1; }
binary="$log_dir/build/bench"
echo "sweep_runs: compiling cpcal_tb (build/fast/src/tb) with the RTL of $design, log $log_dir/compile.log"
compile_start=$SECONDS
# shellcheck disable=SC2086
if ! verilator --binary --timing -j "$jobs" -CFLAGS -O0 --top-module cpcal_tb -Wno-fatal -Wno-lint -Wno-style \
        -Ibuild/fast/src/tb --Mdir "$log_dir/build" -o bench $rtl build/fast/src/tb/cpcal_tb.sv $models \
        > "$log_dir/compile.log" 2>&1; then
    grep "%Error" "$log_dir/compile.log" | head -10
    echo "FAIL cannot compile the bench" >&2
    exit 1
fi
echo "sweep_runs: compiled in $((SECONDS - compile_start)) s"

# Run them, JOBS at a time
run_one() {
    local label=$1 p=$2 extra=$3
    # shellcheck disable=SC2086
    "$binary" $plusargs $extra +period_ns="$p" > "$log_dir/$label.log" 2>&1
    echo $? > "$log_dir/$label.log.status"
}
running=0
for entry in "${runs[@]}"; do
    read -r label p expected extra <<< "$entry"
    rm -f "$log_dir/$label.log.status"
    run_one "$label" "$p" "${extra:-}" &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

# Judge each run against what it must show
status=0
: > "$summary"
for entry in "${runs[@]}"; do
    read -r label p expected extra <<< "$entry"
    log="$log_dir/$label.log"
    if [ ! -f "$log.status" ]; then
        verdict=FAIL
        reason="the run left no exit status"
        landings=none
    else
        judge "$log"
    fi
    case "$expected" in
        RECORD) ok=1 ;;
        NOWINDOW) [ "$verdict" = PASS ] || [ "$verdict" = CYCLES ] && ok=1 || ok=0 ;;
        *) [ "$verdict" = "$expected" ] && ok=1 || ok=0 ;;
    esac
    owed=$(grep -c "a later phase owes them" "$log" 2>/dev/null)
    taken=$(grep -o "owed phase cycles [0-9]* to [0-9]* taken [0-9]* average phases*" "$log" 2>/dev/null \
        | awk '{ printf "%s%s-%s+%s", sep, $4, $6, $8; sep = "," }')
    if [ "$mode" != periods ]; then
        echo "== $label at $p ns${extra:+ ($extra)}: $verdict${reason:+ ($reason)}"
        grep -o "no clk_reg edge of this average phase reaches.*\|owed phase cycles.*\|ENABLE fell in [0-9]* average phases.*\|ENABLE fell in every cycle.*" \
            "$log" | sed "s/^/$label: /"
        grep "^BENCH" "$log" | head -4 | sed "s/^/$label: /"
    fi
    echo "$p $label $verdict owed=$owed taken=${taken:-none} ${reason:+reason=\"$reason\" }landings: $landings" >> "$summary"
    if [ "$ok" = 1 ]; then
        [ "$mode" = periods ] || echo "$( [ "$expected" = RECORD ] && echo RECORDED || echo PASS ) $label: $verdict, as it must be${expected:+ ($expected)}"
    else
        echo "FAIL $label at $p ns: $verdict, expected $expected${reason:+ ($reason)}"
        status=1
    fi
done
if [ "$mode" = periods ]; then
    awk '{ n[$3]++ } END { for (v in n) printf "sweep_runs: %d periods %s\n", n[v], v }' "$summary" | sort
fi
echo "sweep_runs: summary $summary"
exit $status
