#!/bin/bash
# The bench at the word buffer's other supported depth, 16, with the widest client that depth tolerates.
# Sign-off's bench runs the default depth only, so this build defines the depth itself.
set -uo pipefail
cd "$(dirname "$0")/.."
deviation=${1:-5}
out=build/bench_depth16
mkdir -p "$out"

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cell_models" ]; then
  echo "depth 16: FAIL, no kit cell models at $cell_models"
  exit 1
fi

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -DMAPPER_BUFFER_DEPTH=16 -j 4 --Mdir "$out/obj" --top-module mapper_tb \
    -o bench --x-initial unique --x-assign unique -Itb -Irtl tb/macros/*.sv $rtl $bench -v "$cell_models" \
    > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "depth 16: FAIL, the bench does not build"
  exit 1
fi

"$out/obj/bench" +verilator+seed+1 +period_ns=1 +test=jitter +deviation="$deviation" > "$out/run.log" 2>&1
status=$?
grep -m 5 "BENCH FAIL" "$out/run.log"
if [ $status -eq 0 ] && ! grep -q "BENCH FAIL" "$out/run.log" && [ "$(grep -v '^-' "$out/run.log" | grep -v '^$' | tail -1)" = "BENCH PASS" ]; then
  echo "depth 16: PASS (+test=jitter +deviation=$deviation)"
  exit 0
fi
echo "depth 16: FAIL (+test=jitter +deviation=$deviation, exit $status), see $out/run.log"
exit 1
