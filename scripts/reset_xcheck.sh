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
  --power-up LIST           power-up states of a netlist's flops and latches,
                            from x, 0 and 1 (default 0,1)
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
power_up=
case_dir=$root/tests/cases/small_frame
out=

while [ $# -gt 0 ]; do
  case $1 in
    --level) level=$2; shift 2 ;;
    --rtl) rtl=$(absolute "$2"); shift 2 ;;
    --netlist) netlist=$(absolute "$2"); shift 2 ;;
    --engine-netlist) engine_netlist=$(absolute "$2"); shift 2 ;;
    --power-up) power_up=$2; shift 2 ;;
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

# RTL registers always start at X
if [ -z "$netlist" ]; then
  [ -z "$power_up" ] || [ "$power_up" = x ] || fail "--power-up applies to a netlist only"
  power_up=x
fi
power_up=${power_up:-0,1}
power_values=$(echo "$power_up" | tr ',' ' ')
for value in $power_values; do
  case $value in
    x|0|1) ;;
    *) fail "power-up states are x, 0 or 1, not $value" ;;
  esac
done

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
  kit_files=$(ls "$cell_dir"/asap7sc7p5t_*_RVT_*.v 2>/dev/null)
  [ -n "$kit_files" ] || fail "no RVT cell models in $cell_dir"
  [ -f "$cell_dir/empty.v" ] || fail "missing $cell_dir/empty.v"
  kit_files="$kit_files $cell_dir/empty.v"

  # Start every flop and latch primitive at the given state. Synthesis can
  # build a register's clear from its own output (Q and not Q), which never
  # leaves X in a zero-delay run, so a netlist runs from 0 and from 1 instead.
  # The _err primitives only flag an unknown clock edge and stay at X.
  for value in $power_values; do
    cells=$out/cells_$value
    mkdir -p "$cells" || fail "cannot create $cells"
    for file in $kit_files; do
      name=$(basename "$file" .v)
      for flavour in R L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" | awk -v state="$value" '
          /^[[:space:]]*primitive[[:space:]]/ { name = $2; holding = 0 }
          /^[[:space:]]*reg[[:space:]]+q;/ { holding = (name !~ /_err$/) }
          /^[[:space:]]*table/ && holding { print "\tinitial q = 1'"'"'b" state ";"; holding = 0 }
          { print }
        ' > "$cells/${name}_$flavour.v" || fail "cannot write $cells"
      done
    done
  done
  say "cell models: $(echo $kit_files | wc -w) files from $cell_dir in RVT, LVT and SLVT, flops and latches at power-up ${power_values// /, }"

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
  sources=("${netlist_files[@]}" $macro_models)
fi

# Record the control outputs of every checked cycle, so that runs from
# different power-up states can be compared
cat > "$out/xcheck_trace.v" <<'EOF'
`timescale 1ps / 1ps

module idwt_engine_xcheck_trace;
  reg [8*512-1:0] path;
  integer file = 0;

  always @(negedge idwt_engine_xcheck.core_clk) begin
    if (file == 0 && $value$plusargs("trace=%s", path)) begin
      file = $fopen(path);
    end
    if (file != 0 && idwt_engine_xcheck.checking) begin
      $fdisplay(file, "core %0d stg_credit %b pix_valid %b", idwt_engine_xcheck.core_cycle, idwt_engine_xcheck.stg_credit, idwt_engine_xcheck.pix_valid);
    end
  end
endmodule

module ijiraq_idwt_xcheck_trace;
  reg [8*512-1:0] path;
  integer file = 0;

  always @(negedge ijiraq_idwt_xcheck.core_clk) begin
    if (file == 0 && $value$plusargs("trace=%s", path)) begin
      file = $fopen(path);
    end
    if (file != 0 && ijiraq_idwt_xcheck.checking) begin
      $fdisplay(file, "core %0d tready %b", ijiraq_idwt_xcheck.core_cycle, ijiraq_idwt_xcheck.tready);
    end
  end

  always @(negedge ijiraq_idwt_xcheck.egress_clk) begin
    if (file != 0 && ijiraq_idwt_xcheck.checking) begin
      $fdisplay(file, "egress %0d m_axis_tvalid %b m_axis_tlast %b", ijiraq_idwt_xcheck.core_cycle, ijiraq_idwt_xcheck.m_axis_tvalid, ijiraq_idwt_xcheck.m_axis_tlast);
    end
  end
endmodule
EOF

# Build and run each level
failed=0

for top in $levels; do
  bench=${top}_xcheck
  first_trace=

  for value in $power_values; do
    if [ -n "$netlist" ]; then
      run=${bench}_power$value
      cell_files=("$out/cells_$value"/*.v)
      say "$top with flops and latches at power-up $value"
    else
      run=$bench
      cell_files=()
    fi
    image=$out/$run.vvp
    build_log=$out/$run.build.log
    log=$out/$run.log
    trace=$out/$run.trace
    rm -f "$trace"

    say "compiling $top, log in $build_log"
    if ! iverilog $generation "${defines[@]}" -o "$image" -s "$bench" -s "${bench}_trace" \
        "tests/xcheck/$bench.v" "$out/xcheck_trace.v" "${sources[@]}" "${cell_files[@]}" > "$build_log" 2>&1; then
      tail -n 20 "$build_log"
      say "compile of $top failed"
      failed=1
      continue
    fi

    say "simulating $top, log in $log"
    vvp -n "$image" "+case=$case_dir" "+trace=$trace" 2>&1 | tee "$log" | grep --line-buffered -E '^(xcheck:|XCHECK)'
    if grep -q "^XCHECK PASS $top" "$log"; then
      say "$top passed"
    else
      say "$top failed"
      failed=1
    fi

    # Compare the control outputs with the first run's, cycle by cycle
    if [ ! -s "$trace" ]; then
      say "no control output trace in $trace"
      failed=1
    elif [ -z "$first_trace" ]; then
      first_trace=$trace
      first_value=$value
    elif cmp -s "$first_trace" "$trace"; then
      say "$top control outputs equal at power-up $first_value and $value, $(wc -l < "$trace") samples"
    else
      line=$(cmp "$first_trace" "$trace" 2>&1 | sed -n 's/.* line \([0-9]*\).*/\1/p')
      say "$top control outputs differ between power-up $first_value and $value from sample ${line:-?}"
      say "  power-up $first_value: $(sed -n "${line:-1}p" "$first_trace")"
      say "  power-up $value: $(sed -n "${line:-1}p" "$trace")"
      failed=1
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "XCHECK FAIL"
  exit 1
fi
echo "XCHECK PASS"
