#!/bin/bash
# Four-state check of the control outputs after reset
#
# Usage: scripts/xcheck.sh [FILE_LIST]
# The four-state simulator is named by FOUR_STATE_SIM, or by the hook
# tools/four_state_sim.sh. It is called as: SIM FILE_LIST EXTRA_FILE TOP SEED
# [PLUSARGS] from the project root, and must exit non-zero on $error.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
file_list=${1:-tb/tb.f}
simulator=${FOUR_STATE_SIM:-tools/four_state_sim.sh}
log_dir=${XCHECK_LOG_DIR:-build/tb}
mkdir -p "$log_dir"

# Refuse to pass without a simulator or inputs
if [ ! -x "$simulator" ] && ! command -v "$simulator" > /dev/null 2>&1; then
  echo "xcheck: FAIL, no four-state simulator ($simulator)"
  exit 1
fi
if [ ! -f "$file_list" ]; then
  echo "xcheck: FAIL, file list $file_list not found"
  exit 1
fi

# Add the watch of the clock gates' enables to the design's files
gate_watch=tests/xcheck/mre_gate_xcheck.sv
if [ ! -f "$gate_watch" ]; then
  echo "xcheck: FAIL, $gate_watch not found"
  exit 1
fi
run_list=$log_dir/xcheck.f
{ cat "$file_list"; echo; echo "$gate_watch"; } > "$run_list"
gates=$(grep -l 'mre_clock_gate u_gate' rtl/*/*.sv | wc -l)
echo "xcheck: watching the enable of every clock gate, in $gates files of the RTL"

# Clock periods of both speed grades, and first mgmt_clk edges after the resets fall, in ns
powerup_periods=${XCHECK_PERIODS:-1.0 0.909}
powerup_phases=${XCHECK_PHASES:-0.5 1.5 2.5 3.5 4.5}

# Held accesses that the management side may start with: a write of all ones to
# PORT_DISABLE_LO, and a write of 1 to COMMIT
powerup_accesses=${XCHECK_ACCESSES:-disable commit}

# Run one case and pass it only on a clean exit with the pass line and no failure line
# The log is capped, so that a run that hangs with a failing assertion cannot fill the disk.
failed=0
run_case() {
  local name=$1
  shift
  local log=$log_dir/$name.log
  timeout 900 "$simulator" "$run_list" tb/hoopoe_mre_xcheck_tb.sv hoopoe_mre_xcheck_tb 1 "$@" 2>&1 | head -c 100000000 > "$log"
  local status=${PIPESTATUS[0]}
  grep -E '^(xcheck|XCHECK)' "$log" | head -40
  if [ $status -ne 0 ] || grep -q 'XCHECK FAIL' "$log" || ! grep -q 'XCHECK PASS' "$log"; then
    echo "xcheck: FAIL in $name (exit $status), see $log"
    failed=$((failed + 1))
  fi
}

# Reset with both resets held long
echo "xcheck: simulating hoopoe_mre from reset in four states ($file_list)"
run_case xcheck

# Power-up with both resets at their minimum lengths
cases=0
for access in $powerup_accesses; do
  for period in $powerup_periods; do
    for phase in $powerup_phases; do
      echo "xcheck: power-up case at clk $period ns, first mgmt_clk edge $phase ns, held access $access"
      run_case "xcheck_powerup_${access}_${period}_${phase}" +powerup +period_ns=$period +mgmt_phase_ns=$phase +held_access=$access
      cases=$((cases + 1))
    done
  done
done
if [ $cases -eq 0 ]; then
  echo "xcheck: FAIL, no power-up case was run"
  exit 1
fi

if [ $failed -ne 0 ]; then
  echo "xcheck: FAIL, $failed of $((cases + 1)) cases failed"
  exit 1
fi
echo "xcheck: PASS, $((cases + 1)) cases"
