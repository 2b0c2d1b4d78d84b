#!/usr/bin/env bash
# Prove one netlist against the RTL reference: prove.sh RUN_DIR HINTS_DIR LIBERTY...
set -euo pipefail

template=$(dirname "$(realpath "$0")")/job.yaml.in

if [ ! -f "$2/hints.lec" ]; then
  echo "eqcheck: FAIL: no stages of synthesis in $2" >&2
  exit 1
fi

# The checker refuses a path through a symbolic link, and build/ is one.
run_dir=$(realpath "$1")
hints=$(realpath "$2")
shift 2
liberty=$(printf "'%s', " "$@")
stage=$(basename "$run_dir")

# Job
sed -e "s|@LIBERTY@|${liberty%, }|" \
    -e "s|@HINTS@|$hints|" \
    -e "s|@TOP@|${EQCHECK_TOP:-dcmb}|g" \
    -e "s|@THREADS@|$EQCHECK_THREADS|" \
    -e "s|@WALL@|$EQCHECK_WALL_S|" \
    -e "s|@MEMORY@|$EQCHECK_MEMORY_GB|" \
    "$template" > "$run_dir/job.yaml"

# Proof
# The outer time-out only catches a checker that overruns its own budget.
cd "$run_dir"
rm -f report.json log.txt difference.vcd
status=0
timeout --kill-after=30 $((EQCHECK_WALL_S + 120)) eqcheck --config job.yaml > stdout.txt 2>&1 || status=$?
grep -h 'Verdict' stdout.txt || tail -5 stdout.txt

case $status in
  0)
    echo "eqcheck: the $stage netlist is equal to the RTL"
    exit 0 ;;
  1)
    reason="the $stage netlist differs from the RTL, see $run_dir/log.txt and difference.vcd" ;;
  2)
    reason="no answer within ${EQCHECK_WALL_S} s or ${EQCHECK_MEMORY_GB} GB, and an undecided proof counts as a failure" ;;
  124|137)
    reason="timed out after $((EQCHECK_WALL_S + 120)) s" ;;
  *)
    reason="the check could not run (exit $status), see $run_dir/stdout.txt" ;;
esac
echo "eqcheck: FAIL: $reason" >&2
exit 1
