#!/usr/bin/env bash
# Revision 3 bench at LAGS 3

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

log_dir=${LOG_DIR:-$(mktemp -d "${TMPDIR:-/tmp}/eco_reload.XXXXXX")}
mkdir -p "$log_dir"

# Take the simulator command and cell models from the Makefile, the sources from the revision's design file
printf 'show-%%:\n\t@echo $($*)\n' > "$log_dir/show.mk"
simulator=$(make -s -f Makefile -f "$log_dir/show.mk" show-XSIM) || { echo "FAIL cannot read the simulator command" >&2; exit 1; }
models=$(make -s -f Makefile -f "$log_dir/show.mk" show-XSIM_MODELS) || exit 1
sources=$(python3 -c "import json; d = json.load(open('eco/metal/design.json')); print(' '.join(d['files'] + d['bench']['files']))") || exit 1
include=build/drop_eco/src/tb
if [ -z "$simulator" ] || [ ! -f "$include/cpcal_tb_eco.svh" ]; then
    echo "FAIL no simulator command, or the revision 3 sources are missing (make eco-src)" >&2
    exit 1
fi

# Lock-out and recovery at RELOAD 8 from base writes, RELOAD 3 kept by them, and the register checks
runs=(
    "+test=workload +seed=21 +drop=loading,step +eco=reload,version"
    "+test=reset_core +seed=22 +drop=reset_core:loading +eco=resets"
)

# The bench instantiates the core at its default LAGS, so a copy sets 3
bench="$log_dir/cpcal_tb.sv"
sed -e 's/^  cpcal dut (/  cpcal #(.LAGS(3)) dut (/' -e '/^endmodule/d' "$include/cpcal_tb.sv" > "$bench"

# Fill the average memory with random words, as the gate-level runs do
# The first load of an entry writes the old word plus its difference to the
# new one. That cancels in two states, but leaves X in four while the memory
# is still unwritten.
cat >> "$bench" <<'EOF'

  initial begin
    for (int word = 0; word < 64; word++)
      dut.u_avg.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = {$urandom, $urandom};
  end

endmodule
EOF
echo "eco_reload: bench copy $bench, LAGS 3, average memory filled at time 0"
grep -q 'LAGS(3)' "$bench" || { echo "FAIL cannot set LAGS in the bench copy" >&2; exit 1; }
sources=${sources/$include\/cpcal_tb.sv/$bench}

status=0
for index in "${!runs[@]}"; do
    label=lags3_run$((index + 1))
    log="$log_dir/$label.log"
    echo "eco_reload: $label (LAGS 3) ${runs[$index]}, log $log"
    # shellcheck disable=SC2086
    $simulator --top cpcal_tb -I "$include" $sources $models ${runs[$index]} > "$log" 2>&1
    code=$?
    grep -E "^BENCH FAIL|VERSION 0x|locked out from segment|RELOAD loaded with|swept over a RELOAD_WRITE" "$log" | head -20 \
        | sed "s/^/$label: /"
    if [ "$code" -ne 0 ] || ! grep -q "^BENCH PASS" "$log" || ! grep -q "LAGS 3" "$log"; then
        echo "FAIL $label (exit $code)"
        status=1
    else
        echo "PASS $label"
    fi
done
exit $status
