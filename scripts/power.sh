#!/usr/bin/env bash
# Standard-cell power of the fetcher at TT with the bench's idle, partial-load and full-load activity
set -u -o pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/power.sh [--case tests/cases/NAME.sed]" >&2
  exit 2
}

CASE=""
while [ $# -gt 0 ]; do
  case "$1" in
    --case) [ $# -ge 2 ] || usage; CASE=$2; shift 2 ;;
    *) usage ;;
  esac
done

SLICE_NETLIST=${SLICE_NETLIST:-build/trf_slice/5_place.v}
TOP_NETLIST=${TOP_NETLIST:-build/trf_top/5_place.v}
SLICE_DB=${SLICE_DB:-build/trf_slice/5_place.odb}
TOP_DB=${TOP_DB:-build/trf_top/5_place.odb}
SLICE_SPEF=${SLICE_SPEF:-}
TOP_SPEF=${TOP_SPEF:-}
SLICE_LEF=${SLICE_LEF:-build/trf_slice/trf_slice.lef}
SLICE_LIB=${SLICE_LIB:-build/trf_slice/trf_slice_TT.lib}
OUT=${OUT:-build/power/${CASE:+case_}$(basename "${CASE:-main}" .sed)}
THREADS=${THREADS:-3}
RUN_SECONDS=${RUN_SECONDS:-1800}
START=$(date +%s)

# the specification's limits, in percent of full load
IDLE_LIMIT=15
PARTIAL_LIMIT=40
DMA_FLOPS=1088
MIN_ANNOTATED=95
PERIOD_PS=1250

finish() {
  echo "POWER $1 ($2, $(( $(date +%s) - START )) s)"
  [ "$1" = PASS ] && exit 0
  exit 1
}

for tool in verilator yosys openroad python3; do
  command -v $tool > /dev/null || finish FAIL "$tool not found"
done
for variable in FLOW_DIR PLATFORM_DIR TECH_LEF CELL_LEFS TT_LIBS MACRO_LEFS MACRO_LIBS; do
  [ -n "${!variable:-}" ] || finish FAIL "$variable is not set, run from make"
done
for file in "$SLICE_NETLIST" "$TOP_NETLIST" "$SLICE_DB" "$TOP_DB" "$SLICE_LEF" "$SLICE_LIB" $SLICE_SPEF $TOP_SPEF; do
  [ -s "$file" ] || finish FAIL "missing $file"
done
[ -z "$CASE" ] || [ -f "$CASE" ] || finish FAIL "no case file $CASE"
if [ -n "$SLICE_SPEF" ] && [ -n "$TOP_SPEF" ]; then
  ESTIMATE="extracted parasitics"
else
  ESTIMATE="placed-netlist estimate, placement parasitics"
fi
rm -rf "$OUT"
mkdir -p "$OUT"

DUT=$TOP_NETLIST
if [ -n "$CASE" ]; then
  DUT=$OUT/trf_top.v
  sed -f "$CASE" "$TOP_NETLIST" > "$DUT"
  cmp -s "$TOP_NETLIST" "$DUT" && finish FAIL "$CASE changes nothing in $TOP_NETLIST"
fi
SLICES=($(sed -n 's/^ trf_slice \\\(\S*\) .*/\1/p' "$DUT"))
[ ${#SLICES[@]} -gt 0 ] || finish FAIL "no trf_slice instance in $DUT"

# gate-level bench
scripts/scan_shift.sh --models "$OUT/models" > "$OUT/models.log" 2>&1 || finish FAIL "no cell models, see $OUT/models.log"
BENCH_FILES=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") \
  || finish FAIL "no bench in design.json"
MODELS=("$OUT/models/fakeram_256x128.v" "$OUT/models/fakeram7_256x32.v" "$OUT/models/fakeram7_128x64.sv"
        "$OUT/models/cells.v" "$OUT/models/cells_extra.v")
BUILD_START=$(date +%s)
if ! /usr/bin/time -v verilator --binary --timing --timescale 1ns/1ps --trace-saif --trace-underscore \
    -j "$THREADS" --build-jobs "$THREADS" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module power_bench --Mdir "$OUT/obj" scripts/power.sv $BENCH_FILES "$DUT" "$SLICE_NETLIST" "${MODELS[@]}" \
    > "$OUT/build.log" 2>&1; then
  grep -E '%Error' "$OUT/build.log" | head -10
  finish FAIL "Verilator build failed, see $OUT/build.log"
fi
echo "POWER bench built in $(( $(date +%s) - BUILD_START )) s," \
  "$(awk '/Maximum resident/ { print int($NF / 1024) }' "$OUT/build.log") MB"

# Windows: the full-load one is the bench's own throughput window, the partial-load
# one lies in the bench's 1,280-cycle measurement and the idle one in its 1,500
# cycles after bring-up.
WINDOWS=(
  "workload payload 2500 2500"
  "partial payload 500 1280"
  "idle reset 300 1000"
)
for window in "${WINDOWS[@]}"; do
  read -r test start warmup cycles <<< "$window"
  plusargs=$(python3 -c "
import json, sys
runs = [run for run in json.load(open('design.json'))['bench']['plusargs'] if '+test=$test' in run.split()]
print(runs[0] if len(runs) == 1 else '')") || finish FAIL "no bench run for test=$test"
  [ -n "$plusargs" ] || finish FAIL "no single bench run for test=$test in design.json"
  ( /usr/bin/time -v timeout "$RUN_SECONDS" "$OUT/obj/Vpower_bench" $plusargs +period_ns=1.25 +power_start=$start \
      +power_warmup=$warmup +power_cycles=$cycles +power_saif="$OUT/$test.saif" > "$OUT/$test.log" 2>&1 ) &
done
wait
for window in "${WINDOWS[@]}"; do
  read -r test start warmup cycles <<< "$window"
  grep -q "^POWER window closes at .*, 0 bench failures$" "$OUT/$test.log" \
    || finish FAIL "test=$test did not run its window cleanly, see $OUT/$test.log"
  echo "POWER test=$test: $(grep '^POWER window opens' "$OUT/$test.log" | sed 's/^POWER //'), $cycles cycles," \
    "$(awk '/Elapsed/ { print $NF }' "$OUT/$test.log") wall, $(awk '/Maximum resident/ { print int($NF / 1024) }' "$OUT/$test.log") MB"

  levels=(--level power_bench/bench/dut "$DUT" "$OUT/$test.top.saif")
  for index in "${!SLICES[@]}"; do
    levels+=(--level "power_bench/bench/dut/${SLICES[$index]}" "$SLICE_NETLIST" "$OUT/$test.slice$index.saif")
  done
  python3 scripts/power.py --saif "$OUT/$test.saif" --window-ps $((cycles * PERIOD_PS)) "${levels[@]}" \
    > "$OUT/$test.pins.log" 2>&1 || finish FAIL "pin activity of test=$test: $(tail -1 "$OUT/$test.pins.log")"
done

# power of each level, the top without its DMA bus flops
TOP_JOBS=""
SLICE_JOBS=""
for window in "${WINDOWS[@]}"; do
  read -r test _ <<< "$window"
  TOP_JOBS+="{$test top $OUT/$test.top.saif trf_top} "
  for index in "${!SLICES[@]}"; do
    SLICE_JOBS+="{$test slice$index $OUT/$test.slice$index.saif trf_slice} "
  done
done
(DESIGN=trf_top OUT_DIR=$OUT/sta_top CORNER=TT THREADS=1 BLOCK_LEFS=$SLICE_LEF BLOCK_LIBS=$SLICE_LIB \
  SDC=flow/sdc/trf_top.func.sdc DB=$TOP_DB SPEF=$TOP_SPEF EXCLUDE="u_dma/stage_west* u_dma/dma_out*" \
  EXCLUDE_COUNT=$DMA_FLOPS JOBS=$TOP_JOBS RESULT=$OUT/top.txt \
  /usr/bin/time -v openroad -no_init -exit scripts/power.tcl > "$OUT/sta_top.log" 2>&1) &
(DESIGN=trf_slice OUT_DIR=$OUT/sta_slice CORNER=TT THREADS=1 BLOCK_LEFS=$MACRO_LEFS BLOCK_LIBS=$MACRO_LIBS \
  SDC=flow/sdc/trf_slice.func.sdc DB=$SLICE_DB SPEF=$SLICE_SPEF EXCLUDE="" EXCLUDE_COUNT=0 JOBS=$SLICE_JOBS \
  RESULT=$OUT/slice.txt /usr/bin/time -v openroad -no_init -exit scripts/power.tcl > "$OUT/sta_slice.log" 2>&1) &
wait
for level in top slice; do
  grep -q "Exit status: 0" "$OUT/sta_$level.log" \
    || { tail -5 "$OUT/sta_$level.log"; finish FAIL "power of the $level failed, see $OUT/sta_$level.log"; }
  echo "POWER $level power in $(awk '/Elapsed/ { print $NF }' "$OUT/sta_$level.log") wall," \
    "$(awk '/Maximum resident/ { print int($NF / 1024) }' "$OUT/sta_$level.log") MB"
done
cat "$OUT/top.txt" "$OUT/slice.txt" > "$OUT/levels.txt"
[ "$(wc -l < "$OUT/levels.txt")" -eq $(( 3 * (1 + ${#SLICES[@]}) )) ] || finish FAIL "missing levels in $OUT/levels.txt"

# sums, ratios and the verdict
awk -v idle_limit=$IDLE_LIMIT -v partial_limit=$PARTIAL_LIMIT -v min_annotated=$MIN_ANNOTATED \
    -v estimate="$ESTIMATE" '
  {
    for (i = 3; i < NF; i += 2) value[$i] = $(i + 1)
    power[$1, $2] = value["power_mw"]
    total[$1] += value["power_mw"]
    dma[$1] += value["excluded_mw"]
    macros[$1] += value["macros_mw"]
    if (!($2 in seen)) { seen[$2] = 1; order[++levels] = $2 }
    if (value["annotated_pct"] < min_annotated) {
      printf "POWER %s %s: %.1f%% of pins annotated, under %d%%\n", $1, $2, value["annotated_pct"], min_annotated
      bad = 1
    }
  }
  END {
    printf "POWER %-20s %10s %10s %10s\n", "level (mW)", "idle", "partial", "full"
    for (i = 1; i <= levels; i++) {
      printf "POWER %-20s %10.3f %10.3f %10.3f\n", order[i], power["idle", order[i]], power["partial", order[i]], power["workload", order[i]]
    }
    printf "POWER %-20s %10.3f %10.3f %10.3f\n", "standard cells", total["idle"], total["partial"], total["workload"]
    printf "POWER %-20s %10.3f %10.3f %10.3f\n", "left out: DMA flops", dma["idle"], dma["partial"], dma["workload"]
    printf "POWER %-20s %10.3f %10.3f %10.3f\n", "left out: macros", macros["idle"], macros["partial"], macros["workload"]
    if (total["workload"] <= 0) { print "POWER no full-load power"; exit 1 }
    idle = 100 * total["idle"] / total["workload"]
    partial = 100 * total["partial"] / total["workload"]
    printf "POWER idle/full %.1f%% (limit %d%%), partial/full %.1f%% (limit %d%%), %s\n", idle, idle_limit, partial, partial_limit, estimate
    exit (bad || idle > idle_limit || partial > partial_limit)
  }' "$OUT/levels.txt" | tee "$OUT/power.rpt"
VERDICT=${PIPESTATUS[0]}
[ "$VERDICT" -eq 0 ] && finish PASS "$ESTIMATE"
finish FAIL "$ESTIMATE"
