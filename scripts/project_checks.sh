#!/usr/bin/env bash
# Project checks on the final layout
set -u
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/iltx/base
openroad_run="openroad -no_splash -threads 8 -exit"
summary=()
failed=0

# Run one check and keep its result under its key
check() {
  local key="$1"
  shift
  echo "=== $key: $*"
  if "$@"; then
    summary+=("$key PASS")
  else
    summary+=("$key FAIL")
    failed=1
  fi
}

check floorplan env ODB=$results/6_final.odb $openroad_run scripts/check_floorplan.tcl
check vt_share scripts/check_vt.py $results/6_final.v
check utilization env ODB=$results/6_final.odb MAX=65 $openroad_run scripts/check_utilization.tcl
check no_256x128 scripts/check_no_256x128.py $results/1_2_yosys.v $results/6_final.v
check clock_report make --no-print-directory clock-report CLOCK_STAGE=6_final
check shift_simulation scripts/scan_shift.sh $results/6_final.v
check reset_xcheck scripts/reset_xcheck.sh $results/6_final.v

echo "=== Project checks"
printf '%s\n' "${summary[@]}"
exit $failed
