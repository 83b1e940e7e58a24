#!/usr/bin/env bash
# ENABLE toggle check of the average phase

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

quick=""
selftest=0
lags_list=()
for argument in "$@"; do
    case "$argument" in
        --quick) quick="+quick" ;;
        --selftest) selftest=1 ;;
        2|3) lags_list+=("$argument") ;;
        *) echo "run.sh: unknown argument $argument" >&2; exit 2 ;;
    esac
done
[ ${#lags_list[@]} -gt 0 ] || lags_list=(3 2)

log_dir=${LOG_DIR:-$(mktemp -d "${TMPDIR:-/tmp}/enable_toggle.XXXXXX")}
mkdir -p "$log_dir"
loop_delay=${LOOP_DELAY:-0}

# Take the simulator command, cell models and RTL list from the Makefile
printf 'show-%%:\n\t@echo $($*)\n' > "$log_dir/show.mk"
query() { make -s -f Makefile -f "$log_dir/show.mk" REVISION="${REVISION:-base}" "show-$1"; }
simulator=$(query XSIM) || { echo "FAIL cannot read the simulator command" >&2; exit 1; }
models=$(query XSIM_MODELS) || exit 1
rtl=$(query RTL) || exit 1
if [ -z "$simulator" ] || [ -z "$rtl" ]; then
    echo "FAIL simulator command or RTL list is empty" >&2
    exit 1
fi

# Run one bench in the background; its log is LABEL.log
start() {
    local label=$1 lags=$2
    shift 2
    echo "toggle: starting $label (LAGS $lags), log $log_dir/$label.log"
    # shellcheck disable=SC2086
    $simulator --top toggle_tb -GLAGS="$lags" tests/enable_toggle/toggle_tb.sv $rtl $models \
        +loop_delay="$loop_delay" "$@" > "$log_dir/$label.log" 2>&1 &
    pids+=($!)
    labels+=("$label")
}

pids=()
labels=()
status=0

if [ "$selftest" = 1 ]; then
    # Each injection must make the bench fail with an entry changed before its read
    start inject_load 3 +inject=load
    start inject_value 3 +inject=value
    for index in "${!pids[@]}"; do
        wait "${pids[$index]}"
        code=$?
        log="$log_dir/${labels[$index]}.log"
        if [ "$code" -ne 0 ] && grep -q "before its read" "$log" && grep -q "^TOGGLE FAIL" "$log"; then
            echo "PASS ${labels[$index]}: the bench failed as it should (exit $code)"
        else
            echo "FAIL ${labels[$index]}: the bench did not catch the injected change (exit $code)"
            status=1
        fi
        grep "^inject:" "$log"
    done
    exit $status
fi

# At most two benches at once, each on the simulator's own thread count
for lags in "${lags_list[@]}"; do
    start "toggle_l$lags" "$lags" $quick
done

for index in "${!pids[@]}"; do
    wait "${pids[$index]}"
    code=$?
    log="$log_dir/${labels[$index]}.log"
    grep -E "^(PASS|FAIL|toggle:|TOGGLE)" "$log" | grep -v "^PASS" | sed "s/^/${labels[$index]}: /"
    echo "${labels[$index]}: $(grep -c '^PASS' "$log") trials passed"
    if [ "$code" -ne 0 ] || ! grep -q "^TOGGLE PASS" "$log"; then
        echo "FAIL ${labels[$index]} (exit $code)"
        status=1
    else
        echo "PASS ${labels[$index]}"
    fi
done
exit $status
