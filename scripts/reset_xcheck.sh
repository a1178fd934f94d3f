#!/usr/bin/env bash
# Reset X check
set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_dir=$flow_home/platforms/asap7/verilog/stdcell

usage() {
  cat <<EOF
usage: scripts/reset_xcheck.sh [options]

  --level top|engine|both   levels to check (default both)
  --rtl DIR                 RTL tree to simulate (default rtl)
  --netlist FILE            gate-level netlist of the level instead of RTL
  --engine-netlist FILE     engine netlist under a top netlist (default engine RTL)
  --case DIR                case whose packets are sent (default tests/cases/small_frame)
  --out DIR                 work folder (default build/xcheck/rtl or build/xcheck/netlist_LEVEL)
EOF
}

say() {
  echo "xcheck: $*"
}

fail() {
  say "$*"
  echo "XCHECK FAIL"
  exit 1
}

absolute() {
  if [ -e "$1" ]; then
    echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"
  else
    echo "$1"
  fi
}

level=both
rtl=$root/rtl
netlist=
engine_netlist=
case_dir=$root/tests/cases/small_frame
out=

while [ $# -gt 0 ]; do
  case $1 in
    --level) level=$2; shift 2 ;;
    --rtl) rtl=$(absolute "$2"); shift 2 ;;
    --netlist) netlist=$(absolute "$2"); shift 2 ;;
    --engine-netlist) engine_netlist=$(absolute "$2"); shift 2 ;;
    --case) case_dir=$(absolute "$2"); shift 2 ;;
    --out) out=$(absolute "$2"); shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; fail "unknown option $1" ;;
  esac
done

cd "$root" || fail "cannot enter $root"

case $level in
  top) levels="ijiraq_idwt" ;;
  engine) levels="idwt_engine" ;;
  both) levels="idwt_engine ijiraq_idwt" ;;
  *) fail "level must be top, engine or both" ;;
esac

if [ -n "$netlist" ] && [ "$level" = both ]; then
  fail "a netlist belongs to one level, give --level top or --level engine"
fi
if [ -n "$engine_netlist" ] && [ "$level" != top ]; then
  fail "--engine-netlist needs --level top"
fi

if [ -z "$out" ]; then
  if [ -n "$netlist" ]; then
    out=$root/build/xcheck/netlist_$level
  else
    out=$root/build/xcheck/rtl
  fi
fi
mkdir -p "$out" || fail "cannot create $out"

# Check tools and inputs
for tool in iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not found"
done
say "$(iverilog -V 2>/dev/null | head -n 1)"

for port in 0 1 2 3; do
  [ -f "$case_dir/port$port.hex" ] || fail "missing $case_dir/port$port.hex"
done
for bench in ijiraq_idwt idwt_engine; do
  [ -f "tests/xcheck/${bench}_xcheck.v" ] || fail "missing tests/xcheck/${bench}_xcheck.v"
done
macro_models=$(ls sim/fakeram*.v 2>/dev/null)
[ -n "$macro_models" ] || fail "no memory models in sim/"
[ -f sim/ICGx1_ASAP7_75t_R.v ] || fail "missing sim/ICGx1_ASAP7_75t_R.v"

# Refuse sources that preset registers or memories, which would hide X
preset_check() {
  local hits
  hits=$(grep -l -E '^[^/]*(\binitial\b|\$readmem[hb])' "$@" 2>/dev/null)
  if [ -n "$hits" ]; then
    fail "initial block or memory load in: $hits"
  fi
}

# List the modules that a netlist defines
modules_of() {
  grep -h -E '^[[:space:]]*module[[:space:]]' "$@" | sed -E 's/^[[:space:]]*module[[:space:]]+//; s/[[:space:](;].*//'
}

# Copy a netlist without the modules already defined elsewhere
drop_modules() {
  local source=$1
  local known=$2
  local target=$3
  awk -v known="$known" '
    BEGIN { while ((getline name < known) > 0) skip[name] = 1 }
    /^[[:space:]]*module[[:space:]]/ {
      name = $0
      sub(/^[[:space:]]*module[[:space:]]+/, "", name)
      sub(/[[:space:](;].*/, "", name)
      dropping = (name in skip)
      if (dropping) print "xcheck: dropped duplicate module " name > "/dev/stderr"
    }
    !dropping { print }
    /^[[:space:]]*endmodule/ { dropping = 0 }
  ' "$source" > "$target"
}

sources=()
defines=()

if [ -z "$netlist" ]; then
  rtl_files=$(ls "$rtl"/*/*.v "$rtl"/*.v 2>/dev/null)
  [ -n "$rtl_files" ] || fail "no Verilog files under $rtl"
  preset_check $rtl_files sim/*.v
  generation=-g2005
  # The FIFO reset timing check names RTL signals, so it runs on RTL only
  defines=(-DXCHECK_RTL)
  say "RTL from $rtl, $(echo "$rtl_files" | wc -l) files, models from sim/"
  sources=($rtl_files sim/*.v)
else
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  [ -d "$cell_dir" ] || fail "missing ASAP7 cell models in $cell_dir"
  preset_check "$netlist" $macro_models
  generation=-g2012

  # Kit models are RVT only, so the LVT and SLVT names are derived by renaming.
  # empty.v supplies the tap, filler and decap cells of a placed netlist, and
  # dff.v is left out because it repeats cells of the SEQ file.
  cells=$out/cells
  mkdir -p "$cells"
  kit_files=$(ls "$cell_dir"/asap7sc7p5t_*_RVT_*.v 2>/dev/null)
  [ -n "$kit_files" ] || fail "no RVT cell models in $cell_dir"
  [ -f "$cell_dir/empty.v" ] || fail "missing $cell_dir/empty.v"
  kit_files="$kit_files $cell_dir/empty.v"
  for file in $kit_files; do
    name=$(basename "$file" .v)
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$file" > "$cells/${name}_as_lvt.v" || fail "cannot write $cells"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$file" > "$cells/${name}_as_slvt.v" || fail "cannot write $cells"
  done
  cell_files=($kit_files "$cells"/*_as_lvt.v "$cells"/*_as_slvt.v)
  say "cell models: ${#cell_files[@]} files from $cell_dir, LVT and SLVT renamed"

  netlist_files=("$netlist")
  modules_of "$netlist" | sort -u > "$out/netlist_modules.txt"
  if [ "$level" = top ]; then
    if [ -n "$engine_netlist" ]; then
      [ -f "$engine_netlist" ] || fail "missing engine netlist $engine_netlist"
      preset_check "$engine_netlist"
      drop_modules "$engine_netlist" "$out/netlist_modules.txt" "$out/engine_netlist.v"
      netlist_files+=("$out/engine_netlist.v")
      say "engine from netlist $engine_netlist"
    else
      engine_rtl=()
      for file in "$rtl"/engine/*.v "$rtl"/common/*.v; do
        if ! grep -qx "$(basename "$file" .v)" "$out/netlist_modules.txt"; then
          engine_rtl+=("$file")
        fi
      done
      preset_check "${engine_rtl[@]}"
      netlist_files+=("${engine_rtl[@]}")
      say "engine from RTL, ${#engine_rtl[@]} files"
    fi
  fi
  say "netlist $netlist"
  sources=("${netlist_files[@]}" "${cell_files[@]}" $macro_models)
fi

# Build and run each level
failed=0

for top in $levels; do
  bench=${top}_xcheck
  image=$out/$bench.vvp
  build_log=$out/$bench.build.log
  log=$out/$bench.log

  say "compiling $top, log in $build_log"
  if ! iverilog $generation "${defines[@]}" -o "$image" -s "$bench" "tests/xcheck/$bench.v" "${sources[@]}" > "$build_log" 2>&1; then
    tail -n 20 "$build_log"
    say "compile of $top failed"
    failed=1
    continue
  fi

  say "simulating $top, log in $log"
  vvp -n "$image" "+case=$case_dir" 2>&1 | tee "$log" | grep --line-buffered -E '^(xcheck:|XCHECK)'
  if grep -q "^XCHECK PASS $top" "$log"; then
    say "$top passed"
  else
    say "$top failed"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "XCHECK FAIL"
  exit 1
fi
echo "XCHECK PASS"
