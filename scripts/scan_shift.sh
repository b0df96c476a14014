#!/usr/bin/env bash
# Scan shift simulation of the placed, stitched netlist
set -euo pipefail
cd "$(dirname "$0")/.."

results="${ILTX_RESULTS:-build/flow/results/asap7/iltx/base}"
work="${SCAN_SHIFT_WORK:-build/scan_shift}"
threads="${SCAN_SHIFT_THREADS:-4}"
mkdir -p "$work"

fail() {
  echo "scan-shift: FAIL, $*"
  exit 1
}

for tool in openroad yosys verilator python3 timeout; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done

# Write the netlist from the placed database, unless one is given
if [ $# -ge 1 ]; then
  netlist="$1"
  [ -s "$netlist" ] || fail "no netlist at $netlist"
else
  odb="${SCAN_SHIFT_ODB:-$results/3_place.odb}"
  [ -s "$odb" ] || fail "no placed database at $odb"
  netlist="$work/3_place.v"
  echo "scan-shift: writing $netlist from $odb"
  ODB="$odb" NETLIST="$netlist" timeout 1200 openroad -no_splash -threads "$threads" -exit \
    flow/scripts/write_netlist.tcl > "$work/write_netlist.log" 2>&1 || fail "write_verilog stopped (see $work/write_netlist.log)"
fi
echo "scan-shift: netlist $netlist, $(grep -c '_ASAP7_75t_' "$netlist") cell instances"

# Rename the nets that share an instance's name, in a copy. Databases
# stitched before the end inverter's net got its own name (scan_out_inv_N_y)
# have both named scan_out_inv_N, which Verilator refuses.
python3 - "$netlist" "$work/netlist.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
names = set(re.findall(r"^\s*\w+\s+(scan_out_inv_\d+)\s*\(", text, re.M))
for name in sorted(names):
    text = re.sub(rf"(?<![\w\\]){name}(?!\w)(?!\s*\()", f"{name}_net", text)
open(sys.argv[2], "w").write(text)
print(f"scan-shift: {len(names)} nets renamed apart from their inverters")
PYTHON
input_netlist="$netlist"
netlist="$work/netlist.v"

scripts/cell_models.sh "$work/cells.v" || fail "cell models could not be written"

# Walk the chains through the netlist
walk_status=0
python3 scripts/scan_chains.py "$netlist" "$work/cells.v" "$work/chains.txt" || walk_status=$?
[ -s "$work/chains.txt" ] || fail "the chain walk gave no chains"
longest="$(awk '$2 > max { max = $2 } END { print max + 0 }' "$work/chains.txt")"
cycles=$((longest + 256))
echo "scan-shift: longest chain $longest by the walk, shifting $cycles cycles a clock"

# Build the simulation, most of the run time, unless the same inputs were
# built before. The DFG optimizer is left out because it more than doubled
# the conversion time on the placed netlist.
flags=(--binary --timing -j "$threads" -fno-dfg
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN
  --top-module iltx_scan_shift_tb --Mdir "$work/obj" -o shift
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1")
sources=("$work/cells.v" tb/models/fakeram7_64x256.sv tb/models/fakeram7_256x32.sv
  "$netlist" tb/iltx_scan_shift_tb.sv)
key="$( (echo "${flags[*]}"; cat "${sources[@]}") | sha256sum | cut -c1-16)"
if [ -x "$work/obj/shift" ] && [ "$(cat "$work/obj/inputs.key" 2>/dev/null)" = "$key" ]; then
  echo "scan-shift: reusing the build of the same inputs ($key)"
else
  start=$SECONDS
  echo "scan-shift: building with Verilator, $threads jobs"
  rm -rf "$work/obj"
  timeout 3600 verilator "${flags[@]}" "${sources[@]}" > "$work/build.log" 2>&1 \
    || fail "Verilator build stopped (see $work/build.log)"
  echo "$key" > "$work/obj/inputs.key"
  echo "scan-shift: built in $((SECONDS - start)) s"
fi

# Shift every chain
start=$SECONDS
status=0
timeout 1800 "$work/obj/shift" +cycles="$cycles" > "$work/sim.log" 2>&1 || status=$?
echo "scan-shift: simulated in $((SECONDS - start)) s"
[ "$status" -eq 0 ] || fail "simulation ended with status $status (see $work/sim.log)"
grep -E '^scan-shift: (test_mode|shifting|simulation)' "$work/sim.log" || true

# Compare each chain's simulated length and polarity with the walk
python3 - "$work/chains.txt" "$work/sim.log" <<'EOF' || walk_status=1
import re
import sys

clock = ["core_clk"] * 20 + ["rx_clk"] * 3 + ["reg_clk"]
walk = {}
for line in open(sys.argv[1]):
    chain, length, odd, sound = map(int, line.split())
    walk[chain] = (length, odd, sound)
simulated = {}
problems = {}
for line in open(sys.argv[2]):
    match = re.match(r"scan-shift: chain (\d+) length (\d+) polarity (\S+)", line)
    if match:
        simulated[int(match[1])] = (int(match[2]), match[3] == "inverting")
    match = re.match(r"scan-shift: chain (\d+) (?:length none, )?FAIL,? (.*)", line)
    if match:
        problems.setdefault(int(match[1]), []).append(match[2])

failures = 0
for chain in range(24):
    length, odd, sound = walk.get(chain, (None, None, 0))
    notes = list(problems.get(chain, []))
    if chain not in simulated:
        notes = notes or ["no length from the simulation"]
        text = "none"
    else:
        sim_length, sim_odd = simulated[chain]
        text = f"{sim_length} {'inverting' if sim_odd else 'non-inverting'}"
        if (sim_length, sim_odd) != (length, bool(odd)):
            notes.append(f"walk says {length} {'inverting' if odd else 'non-inverting'}")
    if not sound:
        notes.append("walk found a fault")
    result = "FAIL, " + "; ".join(notes) if notes else "pass"
    failures += bool(notes)
    print(f"scan-shift: chain {chain:2d} {clock[chain]:8s} length {text}: {result}")
print(f"scan-shift: {24 - failures} of 24 chains pass")
sys.exit(1 if failures else 0)
EOF

[ "$walk_status" -eq 0 ] || fail "see the chains above ($input_netlist)"
echo "scan-shift: PASS, 24 chains shift their pattern through ($input_netlist)"
