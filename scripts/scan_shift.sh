#!/usr/bin/env bash
# Scan shift simulation of one level's netlist in Verilator
set -u -o pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/scan_shift.sh trf_slice|trf_top [--case tests/cases/NAME.sed]" >&2
  echo "       scripts/scan_shift.sh --models DIR" >&2
  exit 2
}

LIB_DIR=${FLOW_HOME:-}/platforms/asap7/lib/NLDM
KIT_VERILOG=${FLOW_HOME:-}/platforms/asap7/verilog
START=$(date +%s)

# Cell models at TT from the kit's Liberty, which Yosys turns into Verilog. It
# leaves out the clock gates, so they get a latch model here, and the
# physical-only cells get empty modules. The fakeram models lose their specify
# block, and a write replaces the word instead of OR-ing into it.
write_models() {
  local dir=$1 vt group lib
  mkdir -p "$dir/lib"
  for vt in R L SL; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      lib=$(ls "$LIB_DIR"/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib* 2> /dev/null | head -1)
      [ -n "$lib" ] || { echo "no $group ${vt}VT Liberty at TT in $LIB_DIR"; return 1; }
      zcat -f "$lib" > "$dir/lib/${group}_$vt.lib" || return 1
    done
  done
  # Cells are not traced: a power run takes each net's activity from the netlist's own nets.
  echo '/* verilator tracing_off */' > "$dir/cells.v"
  yosys -q -p "read_liberty -ignore_miss_func $dir/lib/*.lib; write_verilog -noattr $dir/cells_liberty.v" || return 1
  cat "$dir/cells_liberty.v" >> "$dir/cells.v"
  grep -q '^module SDFHx1_ASAP7_75t_R(' "$dir/cells.v" || { echo "no scan flop model in $dir/cells.v"; return 1; }

  {
    echo '/* verilator tracing_off */'
    for cell in $(sed -n 's/^\s*cell (\(ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\)).*/\1/p' "$dir"/lib/SEQ_*.lib); do
      cat <<EOF
module $cell (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
    done
    for vt in R L SL; do
      for cell in TAPCELL TAPCELL_WITH_FILLER FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10; do
        echo "module ${cell}_ASAP7_75t_$vt; endmodule"
      done
    done
  } > "$dir/cells_extra.v"
  grep -q '^module ICGx1_ASAP7_75t_R ' "$dir/cells_extra.v" || { echo "no ICGx1 in the Liberty"; return 1; }

  for macro in fakeram_256x128 fakeram7_256x32; do
    sed -e '/^\s*specify/,/^\s*endspecify/d' \
        -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
        "$KIT_VERILOG/$macro.v" > "$dir/$macro.v" || return 1
    grep -q 'mem\[addr_in\] <= wd_in;' "$dir/$macro.v" || { echo "write of $macro.v not corrected"; return 1; }
  done
  cp models/fakeram7_128x64.sv "$dir/fakeram7_128x64.sv"
}

[ $# -ge 1 ] || usage
if [ "$1" = --models ]; then
  [ $# -eq 2 ] || usage
  write_models "$2"
  exit
fi
LEVEL=$1
shift
CASE=""
while [ $# -gt 0 ]; do
  case "$1" in
    --case) [ $# -ge 2 ] || usage; CASE=$2; shift 2 ;;
    *) usage ;;
  esac
done
case $LEVEL in
  trf_slice|trf_top) ;;
  *) usage ;;
esac

NETLIST=${NETLIST:-build/$LEVEL/5_place.v}
CHAIN_REPORT=${CHAIN_REPORT:-build/$LEVEL/reports/scan_chains.txt}
SLICE_NETLIST=${SLICE_NETLIST:-build/trf_slice/5_place.v}
SLICE_CHAIN_REPORT=${SLICE_CHAIN_REPORT:-build/trf_slice/reports/scan_chains.txt}
OUT=${OUT:-build/scan_shift/$LEVEL${CASE:+_$(basename "$CASE" .sed)}}
THREADS=${THREADS:-3}
RUN_SECONDS=${RUN_SECONDS:-1200}

finish() {
  echo "SCAN-SHIFT $LEVEL $1 ($2, $(( $(date +%s) - START )) s)"
  [ "$1" = PASS ] && exit 0
  exit 1
}

for tool in verilator yosys; do
  command -v $tool > /dev/null || finish FAIL "$tool not found"
done
REPORTS=("$CHAIN_REPORT")
[ "$LEVEL" = trf_top ] && REPORTS+=("$SLICE_CHAIN_REPORT")
for file in "$NETLIST" "${REPORTS[@]}"; do
  [ -s "$file" ] || finish FAIL "missing $file"
done
[ "$LEVEL" = trf_slice ] || [ -s "$SLICE_NETLIST" ] || finish FAIL "missing $SLICE_NETLIST"
[ -z "$CASE" ] || [ -f "$CASE" ] || finish FAIL "no case file $CASE"
rm -rf "$OUT"
mkdir -p "$OUT"

# netlist, with the case applied to a copy
DUT=$NETLIST
if [ -n "$CASE" ]; then
  DUT=$OUT/netlist.v
  sed -f "$CASE" "$NETLIST" > "$DUT"
  cmp -s "$NETLIST" "$DUT" && finish FAIL "$CASE changes nothing in $NETLIST"
fi
CHAINS=$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;.*/\1/p' "$DUT" | head -1)
[ -n "$CHAINS" ] || finish FAIL "no scan_in port in $NETLIST"
CHAINS=$((CHAINS + 1))

write_models "$OUT/models" > "$OUT/models.log" 2>&1 || finish FAIL "no cell models, see $OUT/models.log"

# Chain table. Every SDFH flop inverts, so a chain inverts when it holds an odd
# number of flops; a slice chain seen from the top takes the slice's length.
table() {
  awk -v chains="$1" -v slice_report="${2:-}" '
    BEGIN {
      if (slice_report != "") {
        while ((getline line < slice_report) > 0) {
          split(line, field, " ")
          if (field[1] == "chain" && field[5] == "flops") slice[field[2]] = field[6]
        }
      }
    }
    $1 == "chain" && $5 == "flops" { length_of[$2] = $6 }
    $1 == "chain" && $3 == "inside" {
      if (!($NF in slice)) { print "no slice chain " $NF > "/dev/stderr"; exit 1 }
      length_of[$2] = slice[$NF]
    }
    END {
      longest = 0
      for (k = 0; k < chains; k++) {
        if (!(k in length_of)) { print "no chain " k " in the report" > "/dev/stderr"; exit 1 }
        lengths = lengths (k ? ", " : "") length_of[k]
        inverted = inverted (k ? ", " : "") (length_of[k] % 2)
        if (length_of[k] > longest) longest = length_of[k]
      }
      if (length(length_of) != chains) { print length(length_of) " chains in the report, " chains " ports" > "/dev/stderr"; exit 1 }
      printf "localparam int CHAINS = %d;\nlocalparam int LONGEST = %d;\n", chains, longest
      printf "localparam int LENGTH [CHAINS] = %s{%s};\n", "\047", lengths
      printf "localparam bit INVERTED [CHAINS] = %s{%s};\n", "\047", inverted
    }'
}

SOURCES=("$DUT")
DEFINES=()
if [ "$LEVEL" = trf_slice ]; then
  table "$CHAINS" < "$CHAIN_REPORT" > "$OUT/scan_chains.svh" 2> "$OUT/table.log" \
    || finish FAIL "chain table: $(cat "$OUT/table.log")"
  SOURCES+=("$OUT/models/fakeram_256x128.v" "$OUT/models/fakeram7_256x32.v" "$OUT/models/fakeram7_128x64.sv")
else
  # The top runs with a shift model of each slice, built from the slice's own
  # chain table: a register of each chain's length, inverted as the chain is.
  SLICE_CHAINS=$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;.*/\1/p' "$SLICE_NETLIST" | head -1)
  [ -n "$SLICE_CHAINS" ] || finish FAIL "no scan_in port in $SLICE_NETLIST"
  SLICE_CHAINS=$((SLICE_CHAINS + 1))
  table "$SLICE_CHAINS" < "$SLICE_CHAIN_REPORT" > "$OUT/slice_chains.svh" 2> "$OUT/table.log" \
    || finish FAIL "slice chain table: $(cat "$OUT/table.log")"
  table "$CHAINS" "$SLICE_CHAIN_REPORT" < "$CHAIN_REPORT" > "$OUT/scan_chains.svh" 2> "$OUT/table.log" \
    || finish FAIL "chain table: $(cat "$OUT/table.log")"
  {
    sed -n '/^module trf_slice /,/;$/p' "$SLICE_NETLIST"
    sed -n '/^module trf_slice /,/^endmodule/{/^ *\(input\|output\) /p}' "$SLICE_NETLIST"
    cat <<'EOF'
  `include "slice_chains.svh"

  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    logic [LENGTH[k]-1:0] flops;
    always @(posedge core_clk) begin
      if (scan_en) begin
        flops <= {flops, scan_in[k]};
      end
    end
    assign scan_out[k] = flops[LENGTH[k]-1] ^ INVERTED[k];
  end
endmodule
EOF
  } > "$OUT/trf_slice_shift.sv"
  SOURCES+=("$OUT/trf_slice_shift.sv")
  DEFINES+=(-DTOP)
fi

# build and run
if ! /usr/bin/time -v verilator --binary --timing -j "$THREADS" --build-jobs "$THREADS" -Wno-fatal -Wno-lint \
    -Wno-style -Wno-MULTIDRIVEN --top-module scan_shift_tb -I"$OUT" --Mdir "$OUT/obj" "${DEFINES[@]}" \
    scripts/scan_shift.sv "${SOURCES[@]}" "$OUT/models/cells.v" "$OUT/models/cells_extra.v" \
    > "$OUT/build.log" 2>&1; then
  grep -E '%Error' "$OUT/build.log" | head -10
  finish FAIL "Verilator build failed, see $OUT/build.log"
fi
BUILD_MB=$(awk '/Maximum resident/ { print int($NF / 1024) }' "$OUT/build.log")
timeout "$RUN_SECONDS" "$OUT/obj/Vscan_shift_tb" > "$OUT/run.log" 2>&1
STATUS=$?
grep '^SCAN-SHIFT' "$OUT/run.log"
[ $STATUS -eq 124 ] && finish FAIL "timed out after $RUN_SECONDS s"
[ $STATUS -eq 0 ] || finish FAIL "simulation exited with $STATUS, see $OUT/run.log"
grep -q '^SCAN-SHIFT PASS$' "$OUT/run.log" || finish FAIL "$DUT, $CHAINS chains, build ${BUILD_MB} MB"
finish PASS "$DUT, $CHAINS chains, build ${BUILD_MB} MB"
