#!/bin/sh
# Testbench runs in Verilator, built as sign-off builds them
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
build=build/tb
mkdir -p "$build"

if [ ! -f design.json ]; then
  echo "FAIL design.json is missing"
  echo "0 passed, 1 failed"
  exit 1
fi

# Lists from design.json, one item a line
json() {
  python3 -c '
import json, sys
design = json.load(open("design.json"))
bench = design.get("bench") or {}
def listed(value):
    return [] if value is None else value if isinstance(value, list) else [value]
def defines(table):
    value = table.get("defines")
    return [f"{k}={v}" for k, v in value.items()] if isinstance(value, dict) else listed(value)
clocks = listed(design.get("clocks"))
items = {
    "files": listed(design.get("files")),
    "inc": listed(design.get("inc")) + listed(bench.get("inc")),
    "bench": listed(bench.get("files")),
    "top": listed(bench.get("top")),
    "defines": defines(design) + defines(bench),
    "runs": listed(bench.get("plusargs")) or [""],
    "period": ["%g" % clocks[0]["period_ns"]] if clocks and isinstance(clocks[0], dict) and clocks[0].get("period_ns") else [],
}[sys.argv[1]]
print("\n".join(str(item) for item in items))
' "$1"
}

rtl=$(json files) || exit 1
bench=$(json bench)
top=$(json top)
period=$(json period)
if [ -z "$rtl" ] || [ -z "$bench" ] || [ -z "$top" ]; then
  echo "FAIL design.json names no RTL, bench files or bench top"
  echo "0 passed, 1 failed"
  exit 1
fi

# Models of the kit's macros and cells that the RTL instantiates
models=$build/models.sv
cells=$build/cells.sv
sram=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
: > "$models"
: > "$cells"
for name in $(cat $rtl | grep -o 'RM_IHPSG13_[A-Za-z0-9_]*' | sort -u); do
  if [ ! -f "$sram/$name.v" ]; then
    echo "FAIL no model for macro $name in $sram"
    echo "0 passed, 1 failed"
    exit 1
  fi
  printf '`default_nettype wire\n`timescale 1ns/1ps\n`include "%s"\n' "$sram/$name.v" >> "$models"
done
if [ -s "$models" ]; then
  printf '`default_nettype wire\n`timescale 1ns/1ps\n`include "%s"\n' "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" >> "$models"
fi

# The clock gate latch is open while CLK is low.
for name in $(cat $rtl | grep -o 'sg13g2_[a-z0-9_]*' | sort -u); do
  case $name in
    sg13g2_slgcp_1)
      cat >> "$cells" <<'EOF'
module sg13g2_slgcp_1 (output wire GCLK, input wire GATE, input wire CLK, input wire SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF
      ;;
    *)
      echo "FAIL no model for cell $name"
      echo "0 passed, 1 failed"
      exit 1
      ;;
  esac
done
printf '`default_nettype wire\n`timescale 1ns/1ps\n' >> "$models"

flags=""
for define in $(json defines); do flags="$flags -D$define"; done
for folder in $(json inc); do flags="$flags -I$folder"; done
for file in $rtl $bench; do flags="$flags -I$(dirname "$file")"; done

rm -rf "$build/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique --top-module "$top" --prefix Vbench -o bench \
    --Mdir "$build/obj" -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $flags \
    "$models" "$cells" $rtl $bench > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  echo "FAIL the bench does not build; see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
json runs > "$build/runs.txt"
while IFS= read -r entry; do
  name=$(echo "$entry" | sed 's/^ *+//; s/ *+/,/g')
  [ -n "$name" ] || name=default
  log=$build/run.$name.log
  start=$(date +%s.%N)
  timeout 600 "$build/obj/bench" +verilator+seed+1 $entry ${period:+"+period_ns=$period"} > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^FIGURE \|^- \|^ *$' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-50s %6.2f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 'BENCH FAIL\|%Error' "$log" || echo "exit $code, last line: $last")
    printf 'FAIL %-50s %6.2f s  %s\n' "$name" "$seconds" "$reason"
  fi
done < "$build/runs.txt"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
