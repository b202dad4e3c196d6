#!/usr/bin/env bash
# Usage: verif/formal/run.sh PROOF OUT_DIR, from the repository root.
set -uo pipefail

proof=$1
out=$2
limit=${FORMAL_TIME_LIMIT:-600}
config=verif/formal/$proof.json
sby_file=verif/formal/$proof.sby
export TMPDIR=/tmp

tasks=$(awk '/^\[tasks\]/ { on = 1; next } /^\[/ { on = 0 } on && NF { print $1 }' "$sby_file")
if [ -z "$tasks" ]; then
  echo "$proof: no tasks in $sby_file"
  exit 1
fi

# RELEASE
# The survivors are those of release 1.0.1's mutant draw, whose cells are
# found by their source lines, so the units must be that release's RTL.
release=3bcd0d4
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["sources"]))' "$config")
for source in $sources; do
  if [ "$(git hash-object "$source" 2>/dev/null)" != "$(git rev-parse "$release:$source" 2>/dev/null)" ]; then
    echo "$proof: $source is not release 1.0.1's ($release); run the proofs in a checkout of that commit"
    exit 1
  fi
done

mkdir -p "$out"
status=0
for task in $tasks; do
  if [ "$task" = prove ]; then
    model=$out/$proof.il
  else
    model=$out/${proof}_$task.il
  fi

  # MITER
  if ! FORMAL_CONFIG=$config FORMAL_VARIANT=$task FORMAL_OUT=$model \
      yosys -q -l "$out/${proof}_$task.miter.log" -y verif/formal/miter.py > "$out/${proof}_$task.miter.txt" 2>&1; then
    echo "$proof $task: miter not built, see $out/${proof}_$task.miter.txt"
    status=1
    continue
  fi

  # PROOF
  # sby ends with 0 only when the result is the one the task expects: PASS
  # for the proof, FAIL for a task that must find a difference.
  start=$(date +%s)
  timeout "$limit" sby -f "$sby_file" -d "$out/${proof}_$task" "$task" > "$out/${proof}_$task.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$out/${proof}_$task.log" | tail -n 1)
  [ -n "$result" ] || result="no result"
  [ "$code" -eq 124 ] && result="time-out after $limit s"
  if [ "$code" -eq 0 ]; then
    echo "$proof $task: $result as expected ($seconds s)"
  else
    echo "$proof $task: $result, not as expected ($seconds s), see $out/${proof}_$task.log"
    status=1
  fi
done
exit $status
