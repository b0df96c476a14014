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

# Run with a time-out
start=$SECONDS
status=0
timeout 1200 vvp -n "$work/sim" > "$work/sim.log" 2>&1 || status=$?
grep '^reset-x:' "$work/sim.log" || true
[ "$status" -eq 0 ] || fail "vvp ended with status $status (see $work/sim.log)"
echo "reset-x: simulated in $((SECONDS - start)) s"

# Take the verdict from the testbench's last report
verdict="$(grep -E '^reset-x: (PASS|FAIL)' "$work/sim.log" | tail -1)"
case "$verdict" in
  "reset-x: PASS"*) echo "reset-x: PASS on $netlist" ;;
  "reset-x: FAIL"*) fail "unknown control outputs on $netlist" ;;
  *) fail "no verdict in $work/sim.log" ;;
esac
