#!/usr/bin/env bash
# Four-state reset check of the synthesized netlist in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

results="${ILTX_RESULTS:-build/flow/results/asap7/iltx/base}"
netlist="${1:-$results/1_2_yosys.v}"
work="${RESET_XCHECK_WORK:-build/xcheck}"
mkdir -p "$work"

fail() {
  echo "reset-x: FAIL, $*"
  exit 1
}

# Check the tools and the netlist
for tool in yosys iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -s "$netlist" ] || fail "no netlist at $netlist"

# Build the cell models
scripts/cell_models.sh "$work/cells.v" || fail "cell models could not be written"

# Compile the netlist with the cell and macro models
echo "reset-x: compiling $netlist"
start=$SECONDS
iverilog -g2012 -gno-specify -o "$work/sim" -s iltx_reset_x_tb \
  "$work/cells.v" tb/models/fakeram7_64x256.sv tb/models/fakeram7_256x32.sv \
  "$netlist" tb/iltx_reset_x_tb.sv 2>&1 | tee "$work/compile.log" | head -20
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "iverilog stopped (see $work/compile.log)"
echo "reset-x: compiled in $((SECONDS - start)) s"

# Run each reset sequence from unknown flip-flops, with a time-out
sequences="${RESET_XCHECK_SEQUENCES:-held together core-rx-reg core-reg-rx rx-core-reg rx-reg-core reg-core-rx reg-rx-core}"
failed=()
for sequence in $sequences; do
  log="$work/sim_$sequence.log"
  echo "reset-x: sequence $sequence"
  start=$SECONDS
  status=0
  timeout 1200 vvp -n "$work/sim" +sequence="$sequence" > "$log" 2>&1 || status=$?
  grep '^reset-x:' "$log" || true
  verdict="$(grep -E '^reset-x: (PASS|FAIL)' "$log" | tail -1)"
  if [ "$status" -ne 0 ]; then
    echo "reset-x: vvp ended with status $status (see $log)"
    failed+=("$sequence")
  elif [[ "$verdict" != "reset-x: PASS"* ]]; then
    [ -n "$verdict" ] || echo "reset-x: no verdict in $log"
    failed+=("$sequence")
  fi
  echo "reset-x: sequence $sequence simulated in $((SECONDS - start)) s"
done

# Take the verdict from every sequence
[ "${#failed[@]}" -eq 0 ] || fail "unknown outputs or failed traffic on $netlist in sequences ${failed[*]}"
echo "reset-x: PASS on $netlist, sequences $sequences"
