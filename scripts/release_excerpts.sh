#!/bin/bash
# Release excerpts
# Writes runs/excerpts/ from a release run: the verdict lines of make signoff and of the release
# runs, each level's storm IR report and power breakdown, and copies the IR pictures.
# Arguments: the run's log folder (chain.txt, signoff.log, release_NAME.log), its build folder, the
# clone that it ran in, and the release (4.1). Paths of the clone and the build are written as build/.
set -u
if [ $# -ne 4 ]; then echo "usage: release_excerpts.sh LOGS BUILD CLONE RELEASE" >&2; exit 2; fi
logs=$1; build=$2; clone=$3; release=$4
tag=${release//./_}
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/runs/excerpts
strip() { sed -e "s#$clone/##g" -e "s#$build/#build/#g"; }

commit=$(sed -n 's/^commit //p' $logs/chain.txt | cut -c1-7)
seconds=$(sed -n 's/^make signoff exit 0 after \([0-9]*\) s$/\1/p' $logs/chain.txt)
if [ -z "$commit" ] || [ -z "$seconds" ]; then echo "release_excerpts: FAIL, no commit or no passed make signoff in $logs/chain.txt" >&2; exit 1; fi

# Verdict lines of make signoff, then of each release run
{
  echo "# Verdict lines of make signoff on a clean clone of $commit beside the lock (THREADS=8, $(python3 -c "print(round($seconds / 60, 1))") min), then of the release runs; written by scripts/release_excerpts.sh"
  echo
  grep -E "^signoff: |^(PASS|FAIL|OPEN) |^SIGNOFF |^so_[a-z_]+: (PASS|FAIL)|^xcheck: |^check_trace: |^arrival_table: (PASS|FAIL|MISS)|^spare_reach: (PASS|FAIL)|^spare-reach: |^gating-proof: (PASS|FAIL)|^counter-preset: |^counter-preset at |^fold-proof: [0-9]|^count_cells: .*placed cells|^ir_report: done" $logs/signoff.log
  for name in mre_egress hoopoe_mre mre_egress_1100 hoopoe_mre_1100; do
    echo "release: signoff run signoff/$name.toml --release"
    grep -E "^SIGNOFF " $logs/release_$name.log || echo "release: no verdict in $logs/release_$name.log"
  done
} | strip > $out/release_${tag}_verdicts.txt

# Storm IR reports and pictures
for folder in ir/mre_egress ir/hoopoe_mre ir_1100/mre_egress_1100 ir_1100/hoopoe_mre_1100; do
  name=$(basename $folder)
  { echo "# Storm IR report of $name, release $release run on a clean clone of $commit (make ir-report); written by scripts/release_excerpts.sh"; echo; head -40 $build/$folder/ir.rpt; } | strip > $out/ir_$name.txt
  cp $build/$folder/ir.png $root/runs/pictures/ir_$name.png
done

# Power breakdowns
for grade in 1000 1100; do
  suffix=$([ $grade = 1000 ] || echo _$grade)
  for level in mre_egress hoopoe_mre; do
    { echo "# Storm power by class of $level$suffix, release $release run on a clean clone of $commit (make power-breakdown GRADE=$grade); written by scripts/release_excerpts.sh"; echo; cat $build/power_breakdown$suffix/$level.txt; } | strip > $out/power_breakdown_${tag}_$level$suffix.txt
  done
done
echo "release_excerpts: wrote runs/excerpts/ from the run of $commit"
