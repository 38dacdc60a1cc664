#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist
# Usage: scan_shift.sh STITCHED_ODB SCAN_CHAINS_TXT WORK_DIR
set -euo pipefail

odb=$(realpath "$1")
chains=$(realpath "$2")
work=$3
root=$(cd "$(dirname "$0")/.." && pwd)
platform=$FLOW_HOME/platforms/asap7
threads=3

fail() {
  echo "scan-shift: FAIL ($1)"
  exit 1
}
trap 'fail "command failed at line $LINENO"' ERR

for tool in openroad yosys verilator; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -f "$odb" ] || fail "no database $odb"
[ -f "$chains" ] || fail "no chain list $chains"
rm -rf "$work"
mkdir -p "$work/liberty"

# netlist
cat > "$work/netlist.tcl" <<TCL
read_db $odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/netlist.v
TCL
openroad -exit -no_init -threads 1 -no_splash "$work/netlist.tcl" > "$work/netlist.log" 2>&1 \
  || fail "write_verilog, see $work/netlist.log"

# Cell behaviour comes from the slow-corner Liberty. read_liberty leaves out
# the clock gate, whose model is in tb/models.
script="$work/cells.ys"
: > "$script"
for lib in "$platform"/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*.lib*; do
  name=$(basename "$lib" .gz)
  case $lib in
    *.gz) zcat "$lib" > "$work/liberty/$name" ;;
    *) cp "$lib" "$work/liberty/$name" ;;
  esac
  echo "read_liberty -ignore_miss_func -ignore_miss_data_latch $work/liberty/$name" >> "$script"
done
echo "write_verilog -noattr $work/cells.v" >> "$script"
yosys -q -s "$script" > "$work/cells.log" 2>&1 || fail "cell models, see $work/cells.log"

# every cell of the netlist needs a model
models=$(grep -o '^module [A-Za-z0-9_]*' "$work/cells.v" "$root"/tb/models/ICGx1_ASAP7_75t_L.v \
  | awk '{print $2}' | sort -u)
used=$(grep -oE '^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ ' "$work/netlist.v" | tr -d ' ' | sort -u)
missing=$(comm -13 <(echo "$models") <(echo "$used"))
[ -z "$missing" ] || fail "no model for $(echo $missing)"

# chain lengths, which must cover every scan flop
plusargs=()
total=0
count=0
while read -r chain clock length first last; do
  case $chain in \#*) continue ;; esac
  plusargs+=("+length$chain=$length")
  total=$((total + length))
  count=$((count + 1))
done < "$chains"
[ "$count" -eq 17 ] || fail "$count chains listed in $chains, 17 expected"
flops=$(grep -cE '^ *SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ ' "$work/netlist.v")
[ "$total" -eq "$flops" ] || fail "chains hold $total flops, the netlist has $flops"

# build and run
start=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -j $threads \
  --top-module scan_shift_tb --timescale 1ns/1ps -Mdir "$work/obj" -o sim \
  "$work/cells.v" "$root/tb/models/ICGx1_ASAP7_75t_L.v" \
  "$platform/verilog/fakeram_256x64.v" "$platform/verilog/fakeram_256x128.v" \
  "$work/netlist.v" "$root/tb/scan_shift_tb.sv" > "$work/build.log" 2>&1 \
  || fail "verilator build, see $work/build.log"
built=$(date +%s)
"$work/obj/sim" "${plusargs[@]}" > "$work/sim.log" 2>&1 || true
finished=$(date +%s)
cat "$work/sim.log"

if grep -qx "SCAN SHIFT PASS" "$work/sim.log" && ! grep -q "SCAN SHIFT FAIL" "$work/sim.log"; then
  echo "scan-shift: PASS ($count chains, $flops flops, build $((built - start)) s, run $((finished - built)) s)"
else
  echo "scan-shift: FAIL (see $work/sim.log)"
  exit 1
fi
