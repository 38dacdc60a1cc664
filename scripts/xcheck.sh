#!/usr/bin/env bash
# Four-state simulation of the RTL in Icarus
# Usage: xcheck.sh WORK_DIR [SOURCE_ROOT]
# SOURCE_ROOT holds design.json's files and tb/, and defaults to this checkout.
set -euo pipefail

work=$1
root=$(cd "$(dirname "$0")/.." && pwd)
source_root=$(realpath "${2:-$root}")

fail() {
  echo "xcheck: FAIL ($1)"
  exit 1
}
trap 'fail "command failed at line $LINENO"' ERR

command -v iverilog >/dev/null || fail "iverilog not found"
mkdir -p "$work"

files=()
for file in $(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json"); do
  [ -f "$source_root/$file" ] || fail "no $source_root/$file"
  files+=("$source_root/$file")
done

iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb "$source_root"/tb/models/*.v "${files[@]}" "$source_root/tb/xcheck_tb.v" \
  > "$work/build.log" 2>&1 || fail "iverilog, see $work/build.log"
vvp -n "$work/xcheck.vvp" > "$work/sim.log" 2>&1 || true
cat "$work/sim.log"

if grep -qx "XCHECK PASS" "$work/sim.log"; then
  echo "xcheck: PASS"
else
  echo "xcheck: FAIL (see $work/sim.log)"
  exit 1
fi
