#!/bin/bash
# Test command of the README: function checks of both levels with coverage, the partition through placement with its
# floorplan check, and the early constraint checks of both levels
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build

passed=0
failed=0
step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    echo "== $name: passed"
    passed=$((passed + 1))
  else
    echo "== $name: FAILED"
    failed=$((failed + 1))
  fi
}

# Reference model
step "model" python3 -m pytest model/tests -q

# Function checks with mutants and coverage, both levels in the background while the flow runs. The
# mutants take a third of the cores each, and the partition's placement the rest.
jobs=$(( $(nproc) / 3 ))
[ "$jobs" -ge 2 ] || jobs=2
for level in mapper_port mapper_top; do
  signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants -j "$jobs" --out "build/signoff/$level.function" \
    > "build/function_$level.log" 2>&1 &
  eval "function_$level=$!"
done

# Bench runs that sign-off's bench does not make: the word buffer at depth 16 with the widest client
# that depth tolerates, the framer on a random walk within its one request, and the workload run
# that ends out of frame, after its framing loss
step "bench depth 16" bash tests/bench_run.sh depth16 16 +test=jitter +deviation=5
step "bench framer walk" bash tests/bench_run.sh framer_walk 8 +test=jitter +framer=walk +seed=1
step "bench workload 7 frames" bash tests/bench_run.sh workload7 8 +test=workload +frames=7

# The partition's timing models keep the constraints' derates: checked on a small block
step "derated timing model" make check-derated-model

# Partition through global placement, which stops on an unconstrained endpoint, an SDC line that matches
# nothing, an illegal macro or an unconnected supply
export TMPDIR=/tmp
step "place mapper_port" make place-port
step "floorplan check mapper_port" openroad -python -exit flow/check_floorplan.py mapper_port build/mapper_port/placed.odb
step "early mapper_port" signoff run signoff/mapper_port.toml --early build/mapper_port/placed.odb

# The top is not placed in CI, so its early run judges the synthesized netlist
step "synthesis mapper_top" make synth-top
step "early mapper_top" signoff run signoff/mapper_top.toml --early build/mapper_top/synth.v

for level in mapper_port mapper_top; do
  eval "pid=\$function_$level"
  step "function $level" wait "$pid"
  cat "build/function_$level.log"
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
