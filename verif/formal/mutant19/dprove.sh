#!/bin/sh
# Usage: dprove.sh TASK [SECONDS]: ABC's dprove on the model that SymbiYosys
# writes for TASK of mutant19.sby, with a counterexample replayed on that model.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(git -C "$here" rev-parse --show-toplevel)
out="$root/build/mutant19"
task=$1
limit=${2:-2400}
model="$out/mutant19_$task/model"
work="$out/dprove_$task"

# MODEL
# SymbiYosys is stopped once its AIGER model is written; its own engine is not used here.
mkdir -p "$out"
setsid "$here/run.sh" "$task" > "$out/dprove_$task.sby.log" 2>&1 &
runner=$!
while [ ! -d "$out/mutant19_$task/engine_0" ]; do
  if ! kill -0 "$runner" 2>/dev/null; then
    echo "dprove: no model for $task, see $out/dprove_$task.sby.log" >&2
    exit 1
  fi
  sleep 1
done
kill -- "-$runner" 2>/dev/null || true

# PROOF
rm -rf "$work"
mkdir -p "$work"
cp "$model/design_aiger.aig" "$model/design_aiger.ywa" "$model/design_prep.il" "$work/"
cd "$work"
export TMPDIR=/tmp
yosys-abc -c "read_aiger design_aiger.aig; fold; strash; dprove -v -T $limit; write_cex -a trace.aiw" > dprove.log 2>&1 || true

if grep -q "Networks are equivalent" dprove.log; then
  echo "dprove $task: PASS"
  exit 0
fi
if ! grep -q "Networks are NOT EQUIVALENT" dprove.log; then
  echo "dprove $task: UNKNOWN, see $work/dprove.log" >&2
  exit 2
fi

# TRACE
yosys-witness aiw2yw trace.aiw design_aiger.ywa trace.yw > witness.log
yosys -q -l replay.log -p "read_rtlil design_prep.il; sim -hdlname -summary replay.json -r trace.yw -vcd trace.vcd"
if ! grep -q "Assertion .* failed" replay.log; then
  echo "dprove $task: the counterexample does not fail the model on replay" >&2
  exit 2
fi
python3 "$here/trace.py" trace.vcd > trace.txt
echo "dprove $task: FAIL at step $(python3 -c "import json; print(json.load(open('replay.json'))['assertions'][0]['step'])"), trace in $work/trace.txt"
exit 1
