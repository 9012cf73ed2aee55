#!/usr/bin/env bash
# Four-state Icarus run of trf_top on the RTL and on the synthesized netlists
set -u -o pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/fourstate.sh [--case tests/cases/NAME.sed]" >&2
  exit 2
}

CASE=""
while [ $# -gt 0 ]; do
  case "$1" in
    --case) [ $# -ge 2 ] || usage; CASE=$2; shift 2 ;;
    *) usage ;;
  esac
done

ROOT=$(pwd)
OUT=${OUT:-build/fourstate/${CASE:+case_}$(basename "${CASE:-main}" .sed)}
PKG=${PKG:-rtl/common/trf_pkg.sv}
SLICE_NETLIST=${SLICE_NETLIST:-build/trf_slice/1_synth.v}
TOP_NETLIST=${TOP_NETLIST:-build/trf_top/1_synth.v}
KIT=${FLOW_HOME:-}/platforms/asap7/verilog
RUN_SECONDS=${RUN_SECONDS:-1800}
BENCH=tests/fourstate/trf_fourstate_tb.sv
START=$(date +%s)

finish() {
  echo "FOURSTATE $1 ($2, $(( $(date +%s) - START )) s)"
  [ "$1" = PASS ] && exit 0
  exit 1
}

for tool in iverilog vvp iverilog-vpi; do
  command -v $tool > /dev/null || finish FAIL "$tool not found"
done
[ -d "$KIT/stdcell" ] || finish FAIL "no ASAP7 Verilog models under $KIT"
[ -z "$CASE" ] || [ -f "$CASE" ] || finish FAIL "no case file $CASE"
rm -rf "$OUT"
mkdir -p "$OUT/models"

# Kit models for Icarus. The fakeram models get two changes in our copies: their specify
# block is dropped because Icarus cannot parse its edge path, and a write replaces the word
# instead of OR-ing into it, which with an unknown start would leave every written 0 unknown.
for macro in fakeram_256x128 fakeram7_256x32; do
  sed -e '/^\s*specify/,/^\s*endspecify/d' \
      -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      "$KIT/$macro.v" > "$OUT/models/$macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$OUT/models/$macro.v" || finish FAIL "write of $macro.v not corrected"
done

# The kit has RVT cell models only; the netlists also use LVT and SLVT cells of the same
# function, so we make copies under those names without the shared primitives. Flop and latch
# outputs get a 10 ps delay in every copy: with none, a flop behind a clock gate sees its edge
# a few delta cycles late and takes data that flops on the ungated clock already changed.
CELLS=()
for file in "$KIT"/stdcell/asap7sc7p5t_*.v; do
  copy="$OUT/models/$(basename "$file")"
  sed -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.01) (\2, /' "$file" > "$copy"
  CELLS+=("$copy")
  for vt in L SL; do
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$copy" > "${copy%.v}_$vt.v"
    CELLS+=("${copy%.v}_$vt.v")
  done
done
[ "$(grep -h 'buf #(0.01)' "$OUT"/models/asap7sc7p5t_SEQ_*.v | wc -l)" -gt 60 ] || finish FAIL "flop outputs not delayed"

MACROS=(models/fakeram7_128x64.sv "$OUT/models/fakeram_256x128.v" "$OUT/models/fakeram7_256x32.v")

# start-state census
(cd "$OUT" && iverilog-vpi --name=census "$ROOT/tests/fourstate/census.c") > "$OUT/census_build.log" 2>&1 \
  || finish FAIL "census module did not build, see $OUT/census_build.log"
# The RTL's simulation-only checks sit under `ifndef SYNTHESIS and start their own
# counters in initial blocks. The run leaves them out as synthesis does, and only
# the code that remains may have no initial block.
for file in rtl/*/*.sv models/fakeram7_128x64.sv; do
  iverilog -g2012 -E -DSYNTHESIS -o "$OUT/preprocessed.sv" "$file" 2> /dev/null \
    || finish FAIL "Icarus cannot preprocess $file"
  if grep -qE '^\s*initial\b' "$OUT/preprocessed.sv"; then
    finish FAIL "an initial block in $file sets a start state"
  fi
done

# apply the case to copies
apply_case() {
  local source=$1 copy=$2
  sed -f "$CASE" "$source" > "$copy"
  ! cmp -s "$source" "$copy"
}

# simulate and judge one level
simulate() {
  local level=$1
  shift
  if ! iverilog -g2012 -o "$OUT/$level.vvp" -s trf_fourstate_tb "$@" > "$OUT/${level}_compile.log" 2>&1; then
    return 2
  fi
  timeout "$RUN_SECONDS" vvp -n -M "$OUT" -m census "$OUT/$level.vvp" > "$OUT/$level.log" 2>&1
  local status=$?
  grep '^FOURSTATE' "$OUT/$level.log" | sed "s/^FOURSTATE/  $level:/"
  [ $status -eq 124 ] && echo "  $level: timed out after $RUN_SECONDS s"
  [ $status -eq 0 ] && grep -q '^FOURSTATE PASS$' "$OUT/$level.log" && ! grep -q '^FOURSTATE FAIL ' "$OUT/$level.log"
}

# RTL, where Icarus can elaborate it
TOP_RTL=rtl/top/trf_top.sv
if [ -n "$CASE" ]; then
  TOP_RTL=$OUT/trf_top.sv
  apply_case rtl/top/trf_top.sv "$TOP_RTL" || finish FAIL "$CASE changes nothing in the RTL"
fi
RTL_FILES=("$PKG" $(ls rtl/common/*.sv | grep -v trf_pkg.sv) rtl/slice/*.sv $(ls rtl/top/*.sv | grep -v trf_top.sv)
           "$TOP_RTL")
SCAN_CHAINS=$(sed -n 's/.*localparam int \(NUM_SLICES\|SLICE_SCAN_CHAINS\|TOP_CORE_SCAN_CHAINS\|TOP_FABRIC_SCAN_CHAINS\) = \([0-9]*\);.*/\2/p' "$PKG" \
  | paste -sd' ' | awk 'NF == 4 { print $1 * $2 + $3 + $4 }')
[ -n "$SCAN_CHAINS" ] || finish FAIL "no scan chain count in $PKG"

echo "FOURSTATE rtl: $PKG, $SCAN_CHAINS scan chains"
simulate rtl -DSYNTHESIS -P trf_fourstate_tb.SCAN_CHAINS="$SCAN_CHAINS" "$BENCH" "${RTL_FILES[@]}" "${MACROS[@]}" "${CELLS[@]}"
case $? in
  0) RTL=PASS ;;
  2)
    PARSE_ERRORS="^(rtl/|$OUT/).*(error|syntax)|assert: "
    if grep -qE "$PARSE_ERRORS" "$OUT/rtl_compile.log"; then
      RTL="not run"
      echo "  rtl: not run, Icarus cannot elaborate the RTL:"
      grep -E "$PARSE_ERRORS" "$OUT/rtl_compile.log" | sort -u | head -12 | sed 's/^/    /'
    else
      tail -20 "$OUT/rtl_compile.log"
      finish FAIL "Icarus failed on the RTL bench, see $OUT/rtl_compile.log"
    fi
    ;;
  *) RTL=FAIL ;;
esac

# netlists, the slice filling the top's black box
for netlist in "$SLICE_NETLIST" "$TOP_NETLIST"; do
  [ -s "$netlist" ] || finish FAIL "rtl $RTL, netlist missing: $netlist"
done
TOP_COPY=$TOP_NETLIST
if [ -n "$CASE" ]; then
  TOP_COPY=$OUT/trf_top_netlist.v
  apply_case "$TOP_NETLIST" "$TOP_COPY" || finish FAIL "$CASE changes nothing in the top netlist"
fi
NETLIST_SCAN_CHAINS=$(sed -n 's/^\s*input \[\([0-9]*\):0\] scan_in;.*/\1/p' "$TOP_COPY" | tail -1)
[ -n "$NETLIST_SCAN_CHAINS" ] || finish FAIL "no scan_in port in $TOP_NETLIST"
NETLIST_SCAN_CHAINS=$((NETLIST_SCAN_CHAINS + 1))

echo "FOURSTATE netlist: $SLICE_NETLIST and $TOP_NETLIST, $NETLIST_SCAN_CHAINS scan chains"
simulate netlist -P trf_fourstate_tb.SCAN_CHAINS="$NETLIST_SCAN_CHAINS" "$BENCH" "$TOP_COPY" "$SLICE_NETLIST" \
  "${MACROS[@]}" "${CELLS[@]}"
case $? in
  0) NETLIST=PASS ;;
  2) tail -20 "$OUT/netlist_compile.log"; finish FAIL "rtl $RTL, Icarus failed on the netlists, see $OUT/netlist_compile.log" ;;
  *) NETLIST=FAIL ;;
esac
if ! grep -q '^FOURSTATE census: [1-9]' "$OUT/netlist.log"; then
  echo "  netlist: the census found no flop cell"
  NETLIST=FAIL
fi

if [ "$NETLIST" = PASS ] && [ "$RTL" != FAIL ]; then
  finish PASS "rtl $RTL, netlist $NETLIST"
fi
finish FAIL "rtl $RTL, netlist $NETLIST"
