#!/bin/bash
# Four-state check of the control outputs after reset
#
# Usage: scripts/xcheck.sh [FILE_LIST]
# The four-state simulator is named by FOUR_STATE_SIM, or by the hook
# tools/four_state_sim.sh. It is called as: SIM FILE_LIST EXTRA_FILE TOP SEED
# from the project root, and must exit non-zero on $error.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
file_list=${1:-tb/tb.f}
simulator=${FOUR_STATE_SIM:-tools/four_state_sim.sh}
log_dir=${XCHECK_LOG_DIR:-build/tb}
log=$log_dir/xcheck.log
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

# Cap the log, so that a run that hangs with a failing assertion cannot fill the disk
echo "xcheck: simulating hoopoe_mre from reset in four states ($file_list)"
timeout 900 "$simulator" "$run_list" tb/hoopoe_mre_xcheck_tb.sv hoopoe_mre_xcheck_tb 1 2>&1 | head -c 100000000 > "$log"
status=${PIPESTATUS[0]}
grep -E '^(xcheck|XCHECK)' "$log" | head -40

# Pass only on a clean exit with the pass line and no failure line
if [ $status -ne 0 ] || grep -q 'XCHECK FAIL' "$log" || ! grep -q 'XCHECK PASS' "$log"; then
  echo "xcheck: FAIL (exit $status), see $log"
  exit 1
fi
echo "xcheck: PASS"
