#!/bin/bash
# Derated timing model check: a parent timed on the block's derated models
# must give the slack that it gives on the block's netlist, within 0.5 ps, on
# each path across the block's edge: setup on the latest model, hold on the
# earliest, and the inputs' hold on both. The plain model of
# write_timing_model, which sets the derates aside, must miss somewhere by
# more than that, so the comparison is seen to fail on a bad model.
# Usage: run.sh OUT_DIR LIBERTY...
set -uo pipefail
cd "$(dirname "$0")/../.."
dir=$1
shift
export CHECK_DIR=$dir CHECK_LIBS="$*"
rm -rf "$dir"
mkdir -p "$dir"
run() {
  local step=$1 model=${2:-}
  CHECK_STEP=$step CHECK_MODEL=$model sta -no_init -exit \
    tests/derated_model/check.tcl > "$dir/$step${model:+_$model}.log" 2>&1 || { echo "derated model check: FAIL, step $step $model did not run (see $dir)"; exit 1; }
}
run models
run netlist
for model in plain latest earliest; do
  run model $model
done
python3 - "$dir" <<'PY'
import sys
dir = sys.argv[1]
def read(name):
    table = {}
    for line in open(f"{dir}/{name}.txt"):
        path, side, slack = line.split()
        table[(path, side)] = float(slack)
    if len(table) != 6:
        sys.exit(f"derated model check: FAIL, {name}.txt has {len(table)} of 6 slacks")
    return table
netlist = read("netlist")
models = {name: read(name) for name in ("plain", "latest", "earliest")}
tolerance = 0.5
# Which model serves which check
judged = {("latest", "max"): ["a_in", "b_in", "y_out"], ("earliest", "min"): ["a_in", "b_in", "y_out"],
          ("latest", "min"): ["a_in", "b_in"], ("earliest", "max"): ["a_in", "b_in"]}
failed = []
for (model, side), paths in judged.items():
    for path in paths:
        miss = models[model][(path, side)] - netlist[(path, side)]
        print(f"{model:9s} {path:6s} {side}  netlist {netlist[(path, side)]:9.3f}  model {models[model][(path, side)]:9.3f}  miss {miss:7.3f}")
        if abs(miss) > tolerance:
            failed.append(f"{model} {path} {side} {miss:.3f} ps")
plain = max(abs(models["plain"][key] - netlist[key]) for key in netlist)
print(f"plain model: largest miss {plain:.3f} ps (must exceed {tolerance})")
if plain <= tolerance:
    failed.append(f"the plain model agrees within {plain:.3f} ps, so the check cannot tell a model without derates")
if failed:
    print("derated model check: FAIL: " + "; ".join(failed))
    sys.exit(1)
print("derated model check: PASS")
PY
