#!/bin/sh
# Build and run the top-level development bench.
#   tb/top_dev/run.sh stub|real CASE [plusargs...]
set -e
cd "$(dirname "$0")/../.."
kind=$1
name=$2
shift 2
out=build/top_dev/obj_$kind
vectors=build/top_dev/vectors/$name

if [ "$kind" = stub ]; then
  engine="tb/top_dev/engine_stub.v"
  extra="+no_egress"
else
  engine="rtl/engine/*.v"
  extra=""
fi

if [ ! -f "$vectors/engine0_in.hex" ]; then
  echo "run: writing engine vectors of $name"
  mkdir -p "$vectors"
  python3 model/gen_cases.py --engine-vectors "$vectors" --case "$name"
fi

if [ ! -x "$out/Vtop_dev_tb" ] || [ -n "$REBUILD" ]; then
  echo "run: building $out"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module top_dev_tb -Mdir "$out" \
    tb/top_dev/top_dev_tb.sv rtl/top/*.v rtl/common/*.v sim/*.v $engine > "$out.log" 2>&1 || {
      tail -30 "$out.log"
      exit 1
    }
fi

echo "run: $kind $name $*"
"$out/Vtop_dev_tb" +case=tests/cases/$name +vectors=$vectors $extra "$@"
